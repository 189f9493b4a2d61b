# Block mask ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_timing_state {stage} {
  puts [format "block_eco: %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

proc centre {insts} {
  set xs [lmap inst $insts {expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}}]
  set ys [lmap inst $insts {expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] / 2}}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clear the wires of every net on the given cells
# A net that lost a pin keeps its old wire otherwise, which the router leaves open at that pin.
proc clear_wires {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

# Time the hand-off layout
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_state "start"

# Open the incremental route and free the rows
global_route -start_incremental
remove_fillers
set start_insts {}
set start_locations {}
foreach inst [$block getInsts] {
  dict set start_insts $inst 1
  dict set start_locations $inst [$inst getLocation]
}

# Apply the netlist patch
# The patch's edits come from the hand-off netlist and the kit's cell functions.
source $::env(BLOCK_ECO_PATCH)
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts $inst]} {
    lappend new_insts $inst
  }
}
set mask_flops [lsort -dictionary [lmap inst $new_insts {
  expr {[string match u_config.block_q* [$inst getName]] ? $inst : [continue]}
}]]
puts "block_eco: [llength $new_insts] cells from the patch, [llength $mask_flops] mask flops"

# Place each new cell between the cells it drives and the driver of its first input
# The patch gives each gate's timing-critical net to its first input. A cell that drives only new
# cells takes the centre of all its neighbours until those are placed.
proc is_placed {inst} {
  return [expr {[dict exists $::start_insts $inst] || [dict exists $::placed $inst]}]
}
set placed {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set anchors {}
    set neighbours {}
    set first [lindex [lsort [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getMTerm] getName] : [continue]}
    }]] 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![is_placed $other_inst]} {
          continue
        }
        lappend neighbours $other_inst
        if {[$iterm isOutputSignal] || ($pin eq $first && [$other isOutputSignal])} {
          lappend anchors $other_inst
        }
      }
    }
    if {[llength $anchors]} {
      set neighbours $anchors
    }
    if {[llength $neighbours]} {
      lassign [centre $neighbours] x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  error "block_eco: [expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour"
}
set mask_centre [centre $mask_flops]
puts [format "block_eco: mask register centred at (%.1f, %.1f) um" \
  [expr {[lindex $mask_centre 0] / double($dbu)}] [expr {[lindex $mask_centre 1] / double($dbu)}]]

# Clock the mask flops from a leaf buffer of their own
# The buffer hangs on the east register tap's net one level above the leaves, beside the leaf
# buffer nearest the register, and takes that buffer's size, so it arrives with the tap's leaves.
set nearest {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clock_tap_east_out [$net getName]]} {
    continue
  }
  set leaf [[$net get1stITerm] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set away [distance [centre [list $leaf]] $mask_centre]
  if {$nearest eq {} || $away < [lindex $nearest 1]} {
    set nearest [list $leaf $away]
  }
}
set sibling [lindex $nearest 0]
set parent_net {}
foreach iterm [$sibling getITerms] {
  if {[$iterm isInputSignal]} {
    set parent_net [$iterm getNet]
  }
}
set clock_net [make_net block_mask_clock]
set leaf [make_instance block_mask_clock_leaf [[$sibling getMaster] getName]]
connect_pin [$parent_net getName] block_mask_clock_leaf/A
connect_pin block_mask_clock block_mask_clock_leaf/Y
foreach flop $mask_flops {
  connect_pin block_mask_clock [$flop getName]/CLK
}
set leaf [$block findInst block_mask_clock_leaf]
lassign [centre $mask_flops] x y
$leaf setLocation $x $y
$leaf setPlacementStatus PLACED
lappend new_insts $leaf
puts "block_eco: clock leaf [[$leaf getMaster] getName] on [$parent_net getName], beside [$sibling getName]"

# Join each mask flop's scan enable to that of the nearest scan flop
set scan_flops {}
foreach inst [dict keys $start_insts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
foreach flop $mask_flops {
  set best {}
  foreach other $scan_flops {
    set away [distance [$other getLocation] [$flop getLocation]]
    if {$best eq {} || $away < [lindex $best 1]} {
      set best [list $other $away]
    }
  }
  connect_pin [[[[lindex $best 0] findITerm SE] getNet] getName] [$flop getName]/SE
}

# Trace the chains from the scan inputs
# A link runs from a flop's QN, through any buffers, to the next flop's SI.
proc next_link {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth > 20} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [next_link [$output getNet] [expr {$depth + 1}]]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}

proc trace_chain {net} {
  set flops {}
  while {[set link [next_link $net 0]] ne {}} {
    set flop [$link getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Stitch two mask flops into each chain
# They go in ahead of the chain's flop nearest the register, so every chain grows by two.
set chain_count 0
set chain_lengths {}
set mask_order [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $mask_flops]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set flops [trace_chain [$bterm getNet]]
  set best {}
  foreach flop $flops {
    set away [distance [$flop getLocation] $mask_centre]
    if {$best eq {} || $away < [lindex $best 1]} {
      set best [list $flop $away]
    }
  }
  set target [lindex $best 0]
  set first [lindex $mask_order [expr {2 * $chain}]]
  set second [lindex $mask_order [expr {2 * $chain + 1}]]
  set link [[$target findITerm SI] getNet]
  disconnect_pin [$link getName] [$target getName]/SI
  connect_pin [$link getName] [$first getName]/SI
  connect_pin [[[$first findITerm QN] getNet] getName] [$second getName]/SI
  connect_pin [[[$second findITerm QN] getNet] getName] [$target getName]/SI
  dict set chain_lengths $chain [expr {[llength $flops] + 2}]
  incr chain_count
}
if {$chain_count * 2 != [llength $mask_flops]} {
  error "block_eco: $chain_count chains for [llength $mask_flops] mask flops"
}
puts "block_eco: chain lengths [lsort -integer -unique [dict values $chain_lengths]]"

# Legalize only the new cells
# Every start cell is held LOCKED around each legalization and given its old state after it.
proc legalize_new {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_insts $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize_new
check_placement -verbose

# Check that every pin of the new cells is joined
foreach inst [concat $new_insts $mask_flops] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "block_eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Route the changed nets
puts "block_eco: wires of [clear_wires [concat $new_insts $mask_flops]] changed nets cleared"
global_route -end_incremental
set drc_report [file join $::env(REPORT_DIR) block_eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# Repair what the patch broke
# Start cells are held as they are, so only the new cells are sized and only new buffers go in.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_state "routed"
# The repair also shifts start cells it may not resize, so they stay LOCKED until it is done.
set held {}
foreach inst [dict keys $start_insts] {
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -copy_registers off
repair_timing -hold -hold_margin 5
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set patch_insts {}
foreach inst $new_insts {
  dict set patch_insts $inst 1
}
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts $inst] && ![dict exists $patch_insts $inst]} {
    lappend repair_insts $inst
  }
}
puts "block_eco: [llength $repair_insts] repair cells, wires of [clear_wires $repair_insts] nets cleared"
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1

# Check that no start cell moved
set moved 0
dict for {inst location} $start_locations {
  if {[$inst getLocation] ne $location} {
    puts "block_eco: [$inst getName] moved from $location to [$inst getLocation]"
    incr moved
  }
}
if {$moved} {
  error "block_eco: $moved start cells moved"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the stage
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(STAGE_OUTPUT).v

# Count the router's violations
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match -nocase "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}

# Time the routed wires again
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_state "after the ECO"
set added {}
set added_file [open [file join $::env(REPORT_DIR) block_eco_cells.txt] w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_insts $inst] && $master ni $::env(FILL_CELLS)} {
    dict incr added [regsub {_ASAP7_75t_\w+$} $master {}]
    puts $added_file [$inst getName]
  }
}
close $added_file
puts "block_eco: cells added [tcl::mathop::+ {*}[dict values $added]]: [join [lmap {kind count} $added {list $kind $count}] {, }]"
puts "block_eco: $violations router violations"
report_checks -path_delay max -through [get_pins block_mask_*/Y] -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -through [get_pins block_mask_*/Y] -group_path_count 5 -format full_clock_expanded
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
