# Kempten-EPF constraints, 1.25 GHz grade

source /opt/signoff/sdc.tcl

# Mode
# The flow leaves scan_en and test_mode free (EPF_MODE unset); func and shift hold them.
set epf_mode flow
if {[info exists ::env(EPF_MODE)]} {
  set epf_mode $::env(EPF_MODE)
}
if {$epf_mode ni {flow func shift}} {
  error "EPF_MODE must be func or shift, not $epf_mode"
}

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Clock mux
# While test_mode is free both clocks reach every register through the clock mux, but only one
# of them drives it at a time, so they are never timed against each other.
if {$epf_mode eq "flow"} {
  set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

  # test_mode changes only in reset, so the mux's AND-OR cell gets no inferred clock-gating check
  # on its select inputs, which would hold test_mode to half a scan_clk period.
  set_disable_inferred_clock_gating [get_cells {u_clock_mux.u_select}]
}

# Test mode
# func runs on clk with scan off; shift selects scan_clk and holds every chain in shift.
if {$epf_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$epf_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Derates
# The SRAMs have a typical view only, so their delays carry 10% either way.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Lanes
# The lanes run on clk; while the chains shift they are held to a fifth of scan_clk instead.
set lane_inputs [get_ports {in_valid[*] in_desc[*] out_ready[*]}]
set lane_outputs [get_ports {in_ready[*] out_valid[*] out_data[*]}]
if {$epf_mode eq "shift"} {
  set lane_clock [at_mean_arrival scan_clk]
  set lane_input_delay 2000
  set lane_output_delay 2000
} else {
  set lane_clock [at_mean_arrival clk]
  set lane_input_delay 355
  set lane_output_delay 445
}
set_input_delay {*}$lane_clock -max $lane_input_delay $lane_inputs
set_input_delay {*}$lane_clock -min 0 $lane_inputs
set_output_delay {*}$lane_clock -max $lane_output_delay $lane_outputs
set_output_delay {*}$lane_clock -min 0 $lane_outputs

# Scan ports
# The chains shift on scan_clk. In func the ports still reach the first SI pins and leave the last
# flops, so they are held to the lanes' budgets on clk.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$epf_mode eq "func"} {
  set scan_clock [at_mean_arrival clk]
  set scan_input_delay 355
  set scan_output_delay 445
} else {
  set scan_clock [at_mean_arrival scan_clk]
  set scan_input_delay 2000
  set scan_output_delay 2000
}
set_input_delay {*}$scan_clock -max $scan_input_delay $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max $scan_output_delay $scan_outputs
set_output_delay {*}$scan_clock -min 0 $scan_outputs

# Test controls
# scan_en and test_mode are static in each mode and free only in the flow, where they are timed on
# scan_clk so that the scan_en tree is repaired to its clock. They count from the registers' mean
# arrival like the scan ports, since from the bare clock edge their hold would ask for the whole
# insertion delay on every path to a scan enable and to the scan outputs.
if {$epf_mode eq "flow"} {
  set test_inputs [get_ports {scan_en test_mode}]
  set test_clock [at_mean_arrival scan_clk]
  set_input_delay {*}$test_clock -max 2000 $test_inputs
  set_input_delay {*}$test_clock -min 0 $test_inputs
}

# Reset
# rst_n is asynchronous and enters only the reset synchronizer, so its wire is bounded to one
# clock period and has no hold check. The zero input delay only starts that bound at the pin.
set reset_clock [expr {$epf_mode eq "shift" ? "scan_clk" : "clk"}]
set_input_delay -clock $reset_clock 0 [get_ports rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
