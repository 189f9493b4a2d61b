# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place once for the chains
global_placement -density $::env(PLACE_DENSITY)

# Stitch the scan chains
# A layout that stitches its chains after the clock tree leaves them open here.
if {![info exists ::env(SCAN_AFTER_CLOCK_TREE)]} {
  stitch_scan_chains
}

# Check that every endpoint is constrained
# The chains are in, so scan_in and scan_out now have paths too.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
if {[info exists ::env(SCAN_AFTER_CLOCK_TREE)]} {
  # Open chains leave every scan input untimed, and nothing else may be
  set setup_messages [regsub -all -line {^  \S+/SI$} $setup_messages ""]
  set setup_messages [regsub -line {^Warning: There are \d+ unconstrained endpoints\.$} $setup_messages ""]
}
if {[string trim $setup_messages] ne ""} {
  error "place: the constraints leave part of the design untimed"
}

# Place for timing
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout
# This also builds scan_en's own buffer tree, since the port drives every scan flop.
estimate_parasitics -placement
repair_design

# Repair setup timing
# Flops keep their names and are not copied, so the netlist still pairs with the RTL.
repair_timing -setup -copy_registers off
detailed_placement
check_placement -verbose

# Check the supply pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5
report_design_area

# Summarize the stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] ne $::env(TAP_CELL)} {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "place: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts [format "place: %d cells and macros without taps, utilization %.2f%% of %.0f um2" \
  $cells [expr {100 * $area / $core_area}] $core_area]

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(STAGE_OUTPUT).v
