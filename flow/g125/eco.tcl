# Routed-database ECO, 1.25 GHz grade

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. corners.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_stage {stage} {
  puts [format "eco: %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "eco: no clk arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $pins]}
}

# Measure a branch's mean and latest slow-corner arrival
proc arrival_range {pins} {
  set total 0.0
  set latest 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "eco: no clk arrival at $pin"
    }
    set middle [expr {($early + $late) / 2}]
    set total [expr {$total + $middle}]
    set latest [expr {max($latest, $middle)}]
  }
  list [expr {$total / [llength $pins]}] $latest
}

# Collect the registers behind a clock net, short of any clock gate
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
      continue
    }
    if {[string match BUF* $master]} {
      lappend found {*}[registers_behind [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Collect the branches
# A branch is a register tap's free registers or a clock gate's registers, with the chain of pad
# buffers that the clock tree stage put in front of its input, nearest first.
proc collect_branches {block} {
  set branches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clock_tap_* [$inst getName]]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      continue
    }
    set pads {}
    set pad [driver_of [$input getNet]]
    while {$pad ne "NULL" && [string match clock_balance* [$pad getName]]} {
      lappend pads $pad
      set pad [driver_of [[$pad findITerm A] getNet]]
    }
    set registers [registers_behind [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]]
    if {[llength $registers]} {
      dict set branches [$inst getName] [list $input $pads $registers]
    }
  }
  return $branches
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rebalance the branches on the extracted wires
# The placement estimate misjudges long pad chains, whose routed delay at the slow corner runs
# above the estimate, and the tree stage pads every branch up to its latest one at that
# estimate. Each round extracts the routed wires as sign-off does and takes every branch's
# mean arrival at the slow corner and the delay of its pad chain. The target is the latest
# branch less its pads, the earliest that all branches can share. A branch more than
# CLOCK_LATE_PS late for it loses as many pads as its lag holds of its own measured pad delay,
# rounded up, and one more than 20 ps early gains pads at 25 ps each. The changed nets are routed
# again before the next round. At 800 ps the banks' read-modify-write gates, whose 256 registers
# spread up to 12 ps along the channel, were left up to 11 ps late inside the released script's
# 12 ps, so their latest registers reached the 350 ps insertion limit. The grade's tolerance is
# tighter, and a branch whose latest register is later than CLOCK_LATEST_PS loses pads too.
set late_tolerance $::env(CLOCK_LATE_PS)
set latest_limit $::env(CLOCK_LATEST_PS)
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {$round == 1} {
    report_stage "routed"
  }
  set branches [collect_branches $block]
  set all_registers [concat {*}[lmap branch [dict values $branches] {lindex $branch 2}]]
  set register_mean [mean_arrival $all_registers]
  set means {}
  set latests {}
  set chains {}
  dict for {name branch} $branches {
    lassign $branch input pads registers
    lassign [arrival_range $registers] mean latest
    dict set means $name $mean
    dict set latests $name $latest
    set chain 0.0
    if {[llength $pads]} {
      set first [lindex $pads end]
      set chain [expr {[mean_arrival [list [pin_name $input]]] - [mean_arrival [list [pin_name [$first findITerm A]]]]}]
    }
    dict set chains $name $chain
  }
  set target [tcl::mathfunc::max {*}[lmap {name mean} $means {expr {$mean - [dict get $chains $name]}}]]
  set offsets [dict map {name mean} $means {expr {$mean - $target}}]
  set late [tcl::mathfunc::max {*}[dict values $offsets]]
  set early [tcl::mathfunc::min {*}[dict values $offsets]]
  puts [format "eco: round %d, %d branches, %d registers, slow-corner mean %.1f ps, target %.1f ps, branches %+.1f to %+.1f ps, latest register %.1f ps" \
    $round [dict size $branches] [llength $all_registers] $register_mean $target $early $late \
    [tcl::mathfunc::max {*}[dict values $latests]]]
  set removed 0
  set added 0
  set changes {}
  dict for {name branch} $branches {
    lassign $branch input pads registers
    set offset [dict get $offsets $name]
    set excess [expr {[dict get $latests $name] - $latest_limit}]
    if {($offset > $late_tolerance || $excess > 0) && [llength $pads]} {
      set lag [expr {max($offset > $late_tolerance ? $offset : 0.0, $excess)}]
      set pad_delay [expr {max(10.0, [dict get $chains $name] / [llength $pads])}]
      set count [expr {min([llength $pads], int(ceil($lag / $pad_delay)))}]
      if {$count > 0} {
        dict set changes $name [list remove $count]
      }
    } elseif {$offset < -20} {
      dict set changes $name [list add [expr {int(round(-$offset / 25.0))}]]
    }
  }
  if {[dict size $changes] == 0} {
    break
  }
  global_route -start_incremental
  dict for {name change} $changes {
    lassign [dict get $branches $name] input pads registers
    lassign $change kind count
    if {$kind eq "remove"} {
      foreach pad [lrange $pads 0 [expr {$count - 1}]] {
        set upper [[$pad findITerm A] getNet]
        set lower [[$pad findITerm Y] getNet]
        foreach iterm [$lower getITerms] {
          if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $upper
          }
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $lower
        incr removed
      }
    } else {
      set box [[$input getInst] getBBox]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_$::env(CLOCK_VT) -load_pins [get_pins [pin_name $input]] \
          -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
          -buffer_name clock_balance -net_name clock_balance
        incr added
      }
    }
  }
  puts "eco: round $round took out $removed pad buffers and added $added"
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/eco_balance_drc.rpt -verbose 0
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
global_route -start_incremental

# Repair what the routed wires show
# The repairs time the extracted wires; hold keeps 5 ps in hand at both corners.
repair_timing -hold -hold_margin 5
repair_timing -setup -copy_registers off
detailed_placement
check_placement -verbose

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1

# Save the stage
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# Time the routed wires again
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage "after the ECO"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
