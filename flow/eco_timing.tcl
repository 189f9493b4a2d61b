# Timing of an ECO layout on its extracted wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

# Extract and time
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "eco_timing: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
  set pins [get_pins -of_objects [get_nets $::env(ECO_NETS)]]
  puts "eco_timing: paths through [llength $pins] pins of the nets $::env(ECO_NETS)"
  report_checks -path_delay max -through $pins -group_path_count 8 -format full_clock_expanded
  report_checks -path_delay min -through $pins -group_path_count 8 -format full_clock_expanded
}
