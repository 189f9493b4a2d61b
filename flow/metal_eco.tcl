# Metal-only ECO of revision 1.2

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_timing_state {stage} {
  puts [format "metal_eco: %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Read the patch's nets and pins
set patch_nets {}
set patch_pins {}
set file [open $::env(METAL_PATCH)]
foreach line [split [read $file] \n] {
  if {[regexp {^(connect_pin|disconnect_pin) \{?([^{} ]+)\}? \{?([^{} ]+)\}?$} $line -> command net pin]} {
    dict set patch_nets $net 1
    dict set patch_pins $pin 1
  } elseif {[regexp {^make_net (\S+)$} $line -> net]} {
    dict set patch_nets $net 1
  }
}
close $file
set decode_pins [lmap pin [dict keys $patch_pins] {
  expr {[string match spare_* $pin] ? [continue] : [string map {[ \\[ ] \\]} $pin]}
}]
puts "metal_eco: the patch touches [dict size $patch_nets] nets and [dict size $patch_pins] pins"

# Time e03 on its extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_state "e03 extracted:"
report_checks -path_delay max -through [get_pins $decode_pins] -group_path_count 4 -format full_clock_expanded

# Time e03 on placement estimates
# The changed nets have no wires before routing, so the cut is judged by the change that the
# estimates show against e03 under the same estimates, with the spares where they stand.
estimate_parasitics -placement
report_timing_state "e03 estimated:"
set start_slack [worst_slack -max]

# Record every cell
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Apply the patch
source $::env(METAL_PATCH)

# Check that no cell was added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "metal_eco: $name was added"
    incr changed
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal_eco: $name was moved, turned or resized"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal_eco: the patch changed $changed cells"
}

# Time the patched netlist on placement estimates
estimate_parasitics -placement
report_timing_state "m01 estimated:"
report_checks -path_delay max -through [get_pins -of_objects [get_nets routed_gate_*]] -group_path_count 8 -format full_clock_expanded
report_checks -path_delay min -through [get_pins -of_objects [get_nets routed_gate_*]] -group_path_count 4 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "metal_eco: setup worst changed by %.1f ps under the estimates" \
  [expr {[worst_slack -max] - $start_slack}]]

# Save the patched layout and the nets to route
set nets_file [open $::env(STAGE_OUTPUT).nets w]
foreach net [lsort [dict keys $patch_nets]] {
  if {[$block findNet $net] eq "NULL"} {
    error "metal_eco: net $net is not in the design"
  }
  puts $nets_file $net
}
close $nets_file
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
puts "metal_eco: [dict size $patch_nets] nets to route"
