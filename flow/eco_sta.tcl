# Timing of a layout as sign-off times it

# Extract the layout
# The router's own extractor reads some 15% more capacitance than the sign-off extraction on the
# same wires, so the parasitics come from a session of the open tool on the layout's DEF, with the
# rules and cut resistances that sign-off takes. The kit has one rules set for every corner.
if {$::env(STA_STEP) eq "extract"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(STA_DEF)
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STA_SPEF)
  puts "eco_sta: extracted $::env(STA_DEF) into $::env(STA_SPEF)"
  exit
}

# Read the libraries of the corner
# One mode and one corner a session, since a session with both corners picks the port budgets'
# reference register for both at once. The SRAMs' single view serves every corner.
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
if {$mode ni {func shift}} {
  error "STA_MODE must be func or shift, not $mode"
}
set suffix [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach lib $::env(CELL_LIBS) {
  read_liberty [string map [list _SS_ $suffix] $lib]
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_INPUT)
set out $::env(STA_OUT)
file mkdir $out

# Apply the timer's own settings
# The sign-off timer times the inputs of a gate one at a time; the hook sets the router's timer alike.
source $::env(STA_TOOL_HOOK)

# Read the parasitics
read_spef $::env(STA_SPEF)

# Hold the output budgets back until the parasitics are final
# The router's timer prices an output's reference register as a capture clock, early for setup
# and late for hold with reconvergence credit; the sign-off timer adds the register's late arrival
# for setup and its early arrival for hold, without credit. Each such budget is therefore set after
# the parasitics are read again, counted from the register's arrival as sign-off counts it.
set referenced_outputs {}
rename set_output_delay sta_set_output_delay
proc set_output_delay {args} {
  if {[lsearch -exact $args -reference_pin] >= 0} {
    lappend ::referenced_outputs $args
    return
  }
  sta_set_output_delay {*}$args
}

# Keep scan_en off the clock gates in shift
# The router's timer may pass no clock through a clock gate whose SE pin is held at 1, which would
# leave the registers behind the 72 gates unclocked. The constant is therefore put on every other
# load of the scan_en tree after the constraints are read, and the gates' SE pins stay free (they
# then count as 72 unconstrained endpoints).
set scan_en_case {}
if {$mode eq "shift"} {
  rename set_case_analysis sta_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      lappend ::scan_en_case $value
      return
    }
    sta_set_case_analysis $value $objects
  }
}

# Read the constraints
set ::env(EPF_MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*not found.*$} $messages unmatched]} {
  error "the $mode constraints name something that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
# A port budget taken from the clock arrival leaves each net's reduced model in place, which the
# constraints' later output loads do not reach until the parasitics are read again.
read_spef $::env(STA_SPEF)

# Set the output budgets from their reference registers
rename set_output_delay {}
rename sta_set_output_delay set_output_delay
foreach call $referenced_outputs {
  set options {}
  set positional {}
  set reference ""
  set clock ""
  set side ""
  for {set index 0} {$index < [llength $call]} {incr index} {
    set word [lindex $call $index]
    switch -- $word {
      -reference_pin { set reference [lindex $call [incr index]] }
      -clock { set clock [lindex $call [incr index]]; lappend options -clock $clock }
      -max - -min { set side $word; lappend options $word }
      default { lappend positional $word }
    }
  }
  lassign $positional delay ports
  if {$side eq "" || [llength $positional] != 2} {
    error "an output budget with a reference pin must give -max or -min, a delay and ports: $call"
  }
  with_output_to_variable arrivals [list report_arrival -digits 6 $reference]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
    error "no rising $clock arrival at the reference pin [get_full_name $reference]"
  }
  set_output_delay {*}$options [expr {$delay - ($side eq "-max" ? $late : $early)}] $ports
}
puts "eco_sta: [llength $referenced_outputs] output budgets set from their reference registers"

# Hold the loads of the scan_en tree
proc scan_en_loads {net value} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[scan_en_loads [[$inst findITerm Y] getNet] $value]
    } elseif {[string match INV* $master]} {
      lappend loads {*}[scan_en_loads [[$inst findITerm Y] getNet] [expr {1 - $value}]]
    } else {
      lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $value]
    }
  }
  return $loads
}
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename sta_set_case_analysis set_case_analysis
  if {$scan_en_case ne {1}} {
    error "the shift constraints should hold scan_en at 1, not '$scan_en_case'"
  }
  set block [ord::get_db_block]
  set loads [scan_en_loads [[$block findBTerm scan_en] getNet] 1]
  foreach load $loads {
    set_case_analysis [lindex $load 1] [get_pins [lindex $load 0]]
  }
  puts "eco_sta: scan_en held at [llength $loads] loads, clock gates' SE pins free"
}

# Count the unclocked registers
# A register clock pin that no clock reaches, unless a constant holds it, has its checks unjudged.
set unclocked 0
set file [open $out/unclocked.txt w]
puts $file "# Generated by flow/eco_sta.tcl from $::env(DESIGN_INPUT), mode $mode, corner $corner"
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    puts $file [get_full_name $pin]
    incr unclocked
  }
}
close $file
check_setup -verbose -unconstrained_endpoints -no_clock > $out/check_setup.txt

# Write every endpoint's slack
set endpoints {}
foreach pin [sta::endpoints] {
  lappend endpoints [list [get_full_name $pin] $pin]
}
set file [open $out/endpoints.tsv w]
puts $file "# Generated by flow/eco_sta.tcl from $::env(DESIGN_INPUT), mode $mode, corner $corner"
puts $file "endpoint\tsetup_ps\thold_ps"
foreach entry [lsort -dictionary -index 0 $endpoints] {
  lassign $entry name pin
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $file [format "%s\t%s\t%s" $name \
    [expr {[string is double -strict $setup] ? [format %.2f $setup] : "-"}] \
    [expr {[string is double -strict $hold] ? [format %.2f $hold] : "-"}]]
}
close $file

# Write each scan flop's launch slack
if {$mode eq "func" && $corner eq "slow"} {
  set file [open $out/scan_flops.tsv w]
  puts $file "# Generated by flow/eco_sta.tcl from $::env(DESIGN_INPUT), worst setup slack of the paths each scan flop launches (at its QN)"
  puts $file "instance\tsetup_ps"
  foreach inst [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] { get_full_name $cell }]] {
    set slack [get_property [get_pins $inst/QN] slack_max]
    puts $file [format "%s\t%s" $inst [expr {[string is double -strict $slack] ? [format %.2f $slack] : "-"}]]
  }
  close $file
}

# Report the worst paths
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $out/hold.rpt
write_sdc $out/constraints.sdc

# Time the paths through the named nets
# Each net's worst setup and hold slack is that of its driver pin.
if {[info exists ::env(STA_NETS)] && $::env(STA_NETS) ne ""} {
  set nets [lsort -dictionary [lmap net [get_nets $::env(STA_NETS)] { get_full_name $net }]]
  if {![llength $nets]} {
    error "no net matches $::env(STA_NETS)"
  }
  set file [open $out/nets.tsv w]
  puts $file "# Generated by flow/eco_sta.tcl from $::env(DESIGN_INPUT), mode $mode, corner $corner"
  puts $file "net\tdriver\tsetup_ps\thold_ps"
  set report [open $out/nets.rpt w]
  close $report
  foreach net $nets {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "$net has [llength $driver] drivers"
    }
    set slacks [lmap side {slack_max slack_min} {
      set slack [get_property $driver $side]
      expr {[string is double -strict $slack] ? [format %.2f $slack] : "-"}
    }]
    puts $file [join [list $net [get_full_name $driver] {*}$slacks] \t]
    report_checks -path_delay max -through $driver -format full_clock_expanded >> $out/nets.rpt
    report_checks -path_delay min -through $driver -format full_clock_expanded >> $out/nets.rpt
  }
  close $file
  puts "eco_sta: [llength $nets] nets of $::env(STA_NETS) timed into $out/nets.tsv"
}

# Write the summary
set summary [format "eco_sta: %s %s setup worst %.1f ps, hold worst %.1f ps, unclocked endpoints %d" \
  $mode $corner $setup $hold $unclocked]
set file [open $out/summary.txt w]
puts $file $summary
close $file
puts $summary
