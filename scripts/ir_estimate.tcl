# Grid drop estimate at placement

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(DESIGN_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [lindex [sta::scenes] 0]
set report_dir $::env(REPORT_DIR)
set supply 0.63

# Find the regions
# The bank rows and the central channel between them span the banks' x range; the west and
# east regions lie beside it.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 8} {
  error "ir_estimate: found [llength $banks] banks, not 8"
}
set bank_left [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set bank_right [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set core [$block getCoreArea]
set bank_bottom [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set bank_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set middle [expr {($bank_bottom + $bank_top) / 2}]
set channel_bottom [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box yMax] < $middle ? [$box yMax] : [$core yMin]}}]]
set channel_top [tcl::mathfunc::min {*}[lmap box $banks {expr {[$box yMin] > $middle ? [$box yMin] : [$core yMax]}}]]

proc region_of {box} {
  upvar bank_left bank_left bank_right bank_right channel_bottom channel_bottom channel_top channel_top
  upvar bank_bottom bank_bottom bank_top bank_top
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $bank_bottom} {
    return south
  }
  if {$y > $bank_top} {
    return north
  }
  if {$x < $bank_left} {
    return west
  }
  if {$x > $bank_right} {
    return east
  }
  if {$y > $channel_bottom && $y < $channel_top} {
    return channel
  }
  return banks
}

# Price the virus load
# Every net toggles IR_ACTIVITY times a cycle at SS, and each SRAM adds its own virus share on
# top of what its Liberty charges at the clock pin.
set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5
set_power_activity -input -activity $::env(IR_ACTIVITY) -duty 0.5
set macro_extra {}
foreach pair $::env(IR_MACRO_MW) {
  lassign [split $pair :] master extra
  dict set macro_extra $master [expr {$extra * 1e-3}]
}
set region_power [dict create west 0.0 banks 0.0 channel 0.0 east 0.0 south 0.0 north 0.0]
set region_area [dict create west 0.0 banks 0.0 channel 0.0 east 0.0 south 0.0 north 0.0]
set macro_power {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} {
    continue
  }
  set power [lindex [sta::instance_power $sta_inst $scene] 3]
  if {[$master isBlock]} {
    if {[dict exists $macro_extra [$master getName]]} {
      set power [expr {$power + [dict get $macro_extra [$master getName]]}]
    }
    dict set macro_power [$inst getName] $power
    continue
  }
  set region [region_of [$inst getBBox]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set region_power $region [expr {[dict get $region_power $region] + $power}]
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  lappend cells [list [$inst getName] $region $area]
}

# Hold the load to at least the planned virus power
# The clock tree is not built at placement, so the cells' share is raised to the plan's figure
# where the estimate falls short of it.
set cell_total [tcl::mathop::+ {*}[dict values $region_power]]
set macro_total [tcl::mathop::+ {*}[dict values $macro_power]]
set floor [expr {$::env(IR_LOAD_FLOOR_MW) * 1e-3}]
set scale [expr {max(1.0, ($floor - $macro_total) / $cell_total)}]
puts [format "ir_estimate: load %.1f mW of cells and %.1f mW of SRAMs, cells scaled by %.3f" \
  [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] $scale]
set span [expr {($bank_right - $bank_left) / double($dbu * $dbu)}]
set channel_area [expr {$span * ($channel_top - $channel_bottom)}]
set outline [dict create \
  west [expr {($bank_left - [$core xMin]) * ($bank_top - $bank_bottom) / double($dbu * $dbu)}] \
  banks [expr {$span * ($bank_top - $bank_bottom) - $channel_area}] \
  channel $channel_area \
  east [expr {([$core xMax] - $bank_right) * ($bank_top - $bank_bottom) / double($dbu * $dbu)}] \
  south [expr {($bank_bottom - [$core yMin]) * [$core dx] / double($dbu * $dbu)}] \
  north [expr {([$core yMax] - $bank_top) * [$core dx] / double($dbu * $dbu)}]]
dict for {region power} $region_power {
  if {[dict get $outline $region] <= 0} {
    continue
  }
  puts [format "ir_estimate: region %-7s %5.1f mW in %6.0f um2 of cells over %6.0f um2, %.2f W/mm2" $region \
    [expr {$power * $scale * 1e3}] [dict get $region_area $region] [dict get $outline $region] \
    [expr {$power * $scale / [dict get $outline $region] * 1e6}]]
}

# Spread each region's load over its cells
foreach cell $cells {
  lassign $cell name region area
  set density [expr {[dict get $region_power $region] * $scale / [dict get $region_area $region]}]
  set_pdnsim_inst_power -inst $name -power [expr {$density * $area}]
}
dict for {name power} $macro_power {
  set_pdnsim_inst_power -inst $name -power $power
}

# Feed each rail at its bumps
# Bumps sit on a BUMP_PITCH grid from BUMP_OFFSET at the die's lower-left corner, VDD where
# i + j is even. A bump feeds its rail's M9 straps inside its pad at points no more than 4 um apart.
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set offset $::env(BUMP_OFFSET)
set half [expr {$::env(BUMP_PAD) / 2.0}]
set source_lists {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {[$wire getDX] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  set sources [open $report_dir/ir_$net.loc w]
  set feeds {}
  set points 0
  set bumps 0
  for {set i 0} {$offset + $i * $pitch + $half <= [$die xMax] / double($dbu)} {incr i} {
    for {set j 0} {$offset + $j * $pitch + $half <= [$die yMax] / double($dbu)} {incr j} {
      if {(($i + $j) % 2 == 0) != ($net eq "VDD")} {
        continue
      }
      incr bumps
      set cx [expr {$offset + $i * $pitch}]
      set cy [expr {$offset + $j * $pitch}]
      foreach strap $straps {
        lassign $strap x width y0 y1
        if {abs($x - $cx) > $half || $y0 > $cy - $half || $y1 < $cy + $half} {
          continue
        }
        for {set y [expr {$cy - $half}]} {$y <= $cy + $half} {set y [expr {$y + 4.0}]} {
          puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net eq "VDD" ? $supply : 0.0}]]
          lappend feeds [format {["M9", %.3f, %.3f]} $x $y]
          incr points
        }
      }
    }
  }
  close $sources
  dict set source_lists $net $feeds
  puts "ir_estimate: $net fed by $bumps bumps at $points points on M9"
  if {$points == 0} {
    error "ir_estimate: no M9 strap of $net lies under its pads"
  }
}

# Write the same feed points for the sign-off configuration's [power] table
set toml [open $report_dir/power_sources.toml w]
dict for {net feeds} $source_lists {
  puts $toml "sources.$net = \[[join $feeds {, }]\]"
}
close $toml

# Solve both rails
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set limit $::env(IR_LIMIT_PCT)
set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $report_dir/ir_$net.loc -voltage_file $report_dir/ir_$net.csv

  # Read the worst drop, at the die's corners too
  set file [open $report_dir/ir_$net.csv]
  gets $file
  set worst 0.0
  set worst_at {}
  set corners {sw {0 0} se {1 0} nw {0 1} ne {1 1}}
  set corner_drop [dict create sw 0.0 se 0.0 nw 0.0 ne 0.0]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set tiles {}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      continue
    }
    set x [lindex $fields end-2]
    set y [lindex $fields end-1]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $x $y]
    }
    dict for {corner place} $corners {
      lassign $place east north
      if {abs($x - $east * $width) < 25 && abs($y - $north * $height) < 25} {
        dict set corner_drop $corner [expr {max([dict get $corner_drop $corner], $drop)}]
      }
    }
    set tile [list [expr {int($x / 25)}] [expr {int($y / 25)}]]
    if {![dict exists $tiles $tile] || [dict get $tiles $tile] < $drop} {
      dict set tiles $tile $drop
    }
  }
  close $file
  if {$worst_at eq {}} {
    error "ir_estimate: $report_dir/ir_$net.csv holds no pin voltages"
  }
  set percent [expr {100 * $worst / $supply}]
  puts [format "ir_estimate: %s worst drop %.2f mV (%.2f%%) at (%.1f, %.1f); limit %.1f%%" \
    $net [expr {$worst * 1e3}] $percent {*}$worst_at $limit]
  puts [format "ir_estimate: %s corners sw %.2f%%, se %.2f%%, nw %.2f%%, ne %.2f%%" $net \
    {*}[lmap corner {sw se nw ne} {expr {100 * [dict get $corner_drop $corner] / $supply}}]]

  # Draw the map
  # Each character is a 25 um tile, north up: the worst drop in it in quarters of a percent,
  # so 8 is the 2% limit; tiles without cell pins show a dot.
  set map [open $report_dir/ir_$net.map w]
  puts $map "$net drop by 25 um tile, north up, in steps of 0.25% of the supply"
  for {set row [expr {int($height / 25)}]} {$row >= 0} {incr row -1} {
    set text ""
    for {set column 0} {$column <= int($width / 25)} {incr column} {
      set tile [list $column $row]
      append text [expr {[dict exists $tiles $tile] ? min(9, int(400 * [dict get $tiles $tile] / $supply)) : "."}]
    }
    puts $map $text
  }
  close $map
  if {$percent > $limit} {
    set failed 1
  }
}
if {$failed} {
  error "ir_estimate: the drop exceeds $limit% of the supply"
}
puts "ir_estimate: PASS"
