# Supply drop ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc report_timing_state {stage} {
  puts [format "ir_eco: %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

set supply [setting IR_SUPPLY_V 0.63]
set goal_pct [setting IR_GOAL_PCT 1.6]
set hot_mv [expr {[setting IR_HOT_SHARE 0.9] * $goal_pct * $supply * 10.0}]
set tile [setting IR_TILE_UM 2.0]
set voltage_dir [setting IR_VOLTAGE_DIR ""]
set hotspot_file [setting IR_HOTSPOTS [file join [setting REPORT_DIR .] ir_hotspots.json]]

# Read the drop map of each rail
# Each tile holds the worst drop in mV of the pins inside it.
set drop_map {}
if {$voltage_dir ne ""} {
  foreach net {VDD VSS} {
    set path [file join $voltage_dir $net.voltage.csv]
    if {![file exists $path]} {
      error "ir_eco: $path is missing"
    }
    set file [open $path]
    gets $file
    set tiles {}
    set worst {0.0 0 0}
    while {[gets $file line] >= 0} {
      lassign [lrange [split $line ,] end-2 end] x y volts
      set drop [expr {1000.0 * ($net eq "VDD" ? $supply - $volts : $volts)}]
      set key "[expr {int($x / $tile)}],[expr {int($y / $tile)}]"
      if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop} {
        dict set tiles $key $drop
      }
      if {$drop > [lindex $worst 0]} {
        set worst [list $drop $x $y]
      }
    }
    close $file
    if {[dict size $tiles] == 0} {
      error "ir_eco: $path holds no pin voltages"
    }
    dict set drop_map $net $tiles
    puts [format "ir_eco: %s worst drop at the start %.2f mV (%.2f%%) at (%.1f, %.1f)" $net \
      [lindex $worst 0] [expr {[lindex $worst 0] / $supply / 10.0}] [lindex $worst 1] [lindex $worst 2]]
  }
}

proc tile_drop {net x y} {
  set key "[expr {int($x / $::tile)}],[expr {int($y / $::tile)}]"
  if {[dict exists $::drop_map $net $key]} {
    return [dict get $::drop_map $net $key]
  }
  return 0.0
}

# Find the hot windows
# The hot spot report names windows and their worst drop; without it, tiles over the threshold
# are joined with their neighbours into windows.
proc json_value {} {
  global json_tokens json_next
  set token [lindex $json_tokens $json_next]
  incr json_next
  if {$token eq "\{" || $token eq "\["} {
    set result {}
    while {[lindex $json_tokens $json_next] ni {"\}" "\]"}} {
      if {$token eq "\{"} {
        set key [json_value]
        incr json_next
        dict set result $key [json_value]
      } else {
        lappend result [json_value]
      }
      if {[lindex $json_tokens $json_next] eq ","} {
        incr json_next
      }
    }
    incr json_next
    return $result
  }
  if {[string index $token 0] eq "\""} {
    return [subst -nocommands -novariables [string range $token 1 end-1]]
  }
  return $token
}

# Read the hot spot report
# The router's Tcl has no JSON package, so the report is read by the small reader above.
set windows {}
if {[file exists $hotspot_file]} {
  set file [open $hotspot_file]
  set json_tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|-?[0-9][0-9.eE+-]*|true|false|null|[][{}:,]} [read $file]]
  close $file
  set json_next 0
  set report [json_value]
  dict for {net rail} [dict get $report rails] {
    foreach spot [dict get $rail hot_spots] {
      if {[dict get $spot drop_mv] < $hot_mv} {
        continue
      }
      set box [dict get $spot window]
      lappend windows [list $net [dict get $box x0] [dict get $box y0] [dict get $box x1] [dict get $box y1] \
        [dict get $spot drop_mv] [dict get $spot x] [dict get $spot y]]
    }
  }
  puts "ir_eco: [llength $windows] hot windows from $hotspot_file"
} elseif {$voltage_dir ne ""} {
  foreach net {VDD VSS} {
    set hot {}
    dict for {key drop} [dict get $drop_map $net] {
      if {$drop >= $hot_mv} {
        dict set hot $key $drop
      }
    }
    while {[dict size $hot]} {
      set seed [lindex [dict keys $hot] 0]
      set group [list $seed]
      set queue [list $seed]
      dict unset hot $seed
      while {[llength $queue]} {
        lassign [split [lindex $queue 0] ,] i j
        set queue [lrange $queue 1 end]
        foreach di {-1 0 1} {
          foreach dj {-1 0 1} {
            set key "[expr {$i + $di}],[expr {$j + $dj}]"
            if {[dict exists $hot $key]} {
              lappend group $key
              lappend queue $key
              dict unset hot $key
            }
          }
        }
      }
      set columns [lmap key $group {lindex [split $key ,] 0}]
      set rows [lmap key $group {lindex [split $key ,] 1}]
      set worst [lindex [lsort -real -decreasing -index 1 [lmap key $group {list $key [dict get $drop_map $net $key]}]] 0]
      lassign [split [lindex $worst 0] ,] wi wj
      lappend windows [list $net [expr {[tcl::mathfunc::min {*}$columns] * $tile}] [expr {[tcl::mathfunc::min {*}$rows] * $tile}] \
        [expr {([tcl::mathfunc::max {*}$columns] + 1) * $tile}] [expr {([tcl::mathfunc::max {*}$rows] + 1) * $tile}] \
        [lindex $worst 1] [expr {($wi + 0.5) * $tile}] [expr {($wj + 0.5) * $tile}]]
    }
  }
  puts "ir_eco: [llength $windows] hot windows from the voltage files in $voltage_dir"
} else {
  error "ir_eco: neither $hotspot_file nor IR_VOLTAGE_DIR gives the hot spots"
}
foreach window $windows {
  puts [format "ir_eco: hot window %s (%.1f, %.1f) to (%.1f, %.1f), %.2f mV at (%.1f, %.1f)" {*}$window]
}

# Collect the supply shapes
proc supply_boxes {net layer kind} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne $kind} {
        continue
      }
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

proc supply_vias_at {net x y} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      lassign [$box getViaXY] vx vy
      if {abs($vx - $x) <= 2 && abs($vy - $y) <= 2} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M1"} {
          lappend found $via
        }
      }
    }
  }
  return $found
}

proc via_layer_boxes {via x y} {
  set found {}
  foreach box [$via getBoxes] {
    lappend found [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $found
}

# Collect the signal shapes in an area, vias as their layer boxes
proc signal_shapes {x0 y0 x1 y1} {
  set found {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL" || [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] vx vy
        foreach layer_box [via_layer_boxes $via $vx $vy] {
          lappend found [list $net {*}$layer_box]
        }
      } else {
        lappend found [list $net [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

proc conflicts {shapes additions} {
  set nets {}
  foreach addition $additions {
    lassign $addition layer x0 y0 x1 y1 gap
    foreach shape $shapes {
      lassign $shape net shape_layer sx0 sy0 sx1 sy1
      if {$shape_layer eq $layer && $sx1 > $x0 - $gap && $sx0 < $x1 + $gap && $sy1 > $y0 - $gap && $sy0 < $y1 + $gap} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Find a strap's stack of rail vias and its via to M6
# The new straps copy the vias that the grid already has where a strap of the same width meets a
# rail or an M6 strap of its net, with the fill patches that square off the M3 pads of each stack,
# since M3 takes rectangles only.
proc fill_patches_at {net x y} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      if {abs(([$box xMin] + [$box xMax]) / 2 - $x) <= 2 && abs(([$box yMin] + [$box yMax]) / 2 - $y) <= 2} {
        lappend found [list [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
  }
  return $found
}

proc strap_stacks {net width} {
  set rails [supply_boxes $net M2 FOLLOWPIN]
  set straps [supply_boxes $net M5 STRIPE]
  set upper [supply_boxes $net M6 STRIPE]
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx1 - $sx0 != $width} {
      continue
    }
    set cx [expr {($sx0 + $sx1) / 2}]
    set rail_stack {}
    set upper_via {}
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set cy [expr {($ry0 + $ry1) / 2}]
      if {$rx0 < $cx && $rx1 > $cx && $cy > $sy0 && $cy < $sy1} {
        set rail_stack [supply_vias_at $net $cx $cy]
        set patches [fill_patches_at $net $cx $cy]
        if {[llength $rail_stack] >= 3} {
          break
        }
      }
    }
    foreach band $upper {
      lassign $band ux0 uy0 ux1 uy1
      set cy [expr {($uy0 + $uy1) / 2}]
      if {$ux0 < $cx && $ux1 > $cx && $cy > $sy0 && $cy < $sy1} {
        set upper_via [supply_vias_at $net $cx $cy]
        if {[llength $upper_via]} {
          break
        }
      }
    }
    if {[llength $rail_stack] >= 3 && [llength $upper_via]} {
      return [list $rail_stack $patches [lindex $upper_via 0]]
    }
  }
  error "ir_eco: no strap of [$net getName] [microns $width] um wide meets both a rail and an M6 strap"
}

# Add M5 straps at the open ends of hot rails
# A rail carries its cells' current on 18 nm of M1 and M2 to the nearest M5 strap of its net, so a
# row end that lies further than IR_RAIL_REACH_UM from such a strap gets a strap of its own from
# the nearest M6 strap of the net past the hot rails. Its place is the one, on the M5 track pitch
# within reach of the row end, that displaces the fewest signal nets; those nets are routed again.
set reach [dbu [setting IR_RAIL_REACH_UM 3.0]]
lassign $::env(GRID_M5) strap_width_um
set strap_width [dbu $strap_width_um]
set strap_gap [dbu 0.072]
set other_gap [dbu 0.5]
set track [[$tech findLayer M5] getPitch]
set added_straps 0
set added_vias 0
set displaced {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach window $windows {
  lassign $window net_name wx0 wy0 wx1 wy1
  set net [$block findNet $net_name]
  set wx0 [dbu $wx0]
  set wy0 [dbu $wy0]
  set wx1 [dbu $wx1]
  set wy1 [dbu $wy1]
  set straps [supply_boxes $net M5 STRIPE]
  set bands [supply_boxes $net M6 STRIPE]

  # Find the rail ends out of reach
  set needs {}
  foreach rail [supply_boxes $net M2 FOLLOWPIN] {
    lassign $rail rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2}]
    if {$y < $wy0 || $y > $wy1 || $rx1 < $wx0 || $rx0 > $wx1} {
      continue
    }
    set ties {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set cx [expr {($sx0 + $sx1) / 2}]
      if {$cx > $rx0 && $cx < $rx1 && $y >= $sy0 && $y <= $sy1} {
        lappend ties $cx
      }
    }
    set ties [lsort -integer $ties]
    foreach {end side} [list $rx0 west $rx1 east] {
      if {$end < $wx0 - $reach || $end > $wx1 + $reach} {
        continue
      }
      set nearest [expr {[llength $ties] ? ($side eq "west" ? [lindex $ties 0] - $rx0 : $rx1 - [lindex $ties end]) : $rx1 - $rx0}]
      if {$nearest <= $reach} {
        continue
      }
      if {[dict size $drop_map] && [tile_drop $net_name [microns $end] [microns $y]] < $hot_mv} {
        continue
      }
      dict lappend needs "$side $end" $y
    }
  }

  dict for {key ys} $needs {
    lassign $key side end
    set ys [lsort -integer $ys]
    set low [lindex $ys 0]
    set high [lindex $ys end]
    if {$side eq "west"} {
      set first [expr {$end + $strap_gap}]
      set last [expr {$end + $reach - $strap_width}]
    } else {
      set first [expr {$end - $reach}]
      set last [expr {$end - $strap_gap - $strap_width}]
    }

    # Reach the nearest M6 strap of the net past the hot rails
    set below {}
    set above {}
    foreach band $bands {
      lassign $band bx0 by0 bx1 by1
      if {$bx0 > $first || $bx1 < $last + $strap_width} {
        continue
      }
      if {$by1 <= $low && ($below eq {} || $by0 > [lindex $below 0])} {
        set below [list $by0 $by1]
      }
      if {$by0 >= $high && ($above eq {} || $by1 < [lindex $above 1])} {
        set above [list $by0 $by1]
      }
    }
    if {$below eq {} && $above eq {}} {
      puts "ir_eco: no M6 strap of $net_name reaches the $side end at [microns $end] um; left as it is"
      continue
    }
    lassign [strap_stacks $net $strap_width] stack patches upper_via
    foreach layer_box [concat {*}[lmap via $stack {via_layer_boxes $via 0 0}]] {
      if {[lindex $layer_box 0] eq "M5"} {
        lassign [lrange $layer_box 2 end] pad_bottom - pad_top
      }
    }
    set y0 [expr {$below ne {} ? [lindex $below 0] : $low + $pad_bottom}]
    set y1 [expr {$above ne {} ? [lindex $above 1] : $high + $pad_top}]
    set band_y [expr {$below ne {} ? ([lindex $below 0] + [lindex $below 1]) / 2 : ([lindex $above 0] + [lindex $above 1]) / 2}]
    set rails {}
    foreach rail [supply_boxes $net M2 FOLLOWPIN] {
      lassign $rail rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if {$y > $y0 && $y < $y1 && $rx0 <= $first && $rx1 >= $last + $strap_width} {
        lappend rails $y
      }
    }

    # Pick the place that displaces the fewest nets
    set shapes [signal_shapes [expr {$first - $strap_gap}] [expr {$y0 - $strap_gap}] \
      [expr {$last + $strap_width + $strap_gap}] [expr {$y1 + $strap_gap}]]
    set others {}
    foreach other [$block getNets] {
      if {[$other getSigType] in {POWER GROUND} && $other ne $net} {
        foreach box [supply_boxes $other M5 STRIPE] {
          lassign $box ox0 oy0 ox1 oy1
          if {$oy1 > $y0 && $oy0 < $y1} {
            lappend others [list $ox0 $ox1]
          }
        }
      }
    }
    set best {}
    set step [expr {$track / 2}]
    for {set x [expr {$first + ($step - $first % $step) % $step}]} {$x <= $last} {incr x $step} {
      set clear 1
      foreach other $others {
        lassign $other ox0 ox1
        if {$ox1 > $x - $other_gap && $ox0 < $x + $strap_width + $other_gap} {
          set clear 0
        }
      }
      foreach macro $macros {
        if {[$macro xMax] > $x && [$macro xMin] < $x + $strap_width && [$macro yMax] > $y0 && [$macro yMin] < $y1} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set cx [expr {$x + $strap_width / 2}]
      set additions [list [list M5 $x $y0 [expr {$x + $strap_width}] $y1 $strap_gap]]
      foreach y $rails {
        foreach via $stack {
          foreach layer_box [via_layer_boxes $via $cx $y] {
            lappend additions [list {*}$layer_box [[$tech findLayer [lindex $layer_box 0]] getSpacing]]
          }
        }
      }
      set hit [conflicts $shapes $additions]
      set distance [expr {abs($cx - $end)}]
      if {$best eq {} || [llength $hit] < [llength [lindex $best 1]] ||
          ([llength $hit] == [llength [lindex $best 1]] && $distance < [lindex $best 2])} {
        set best [list $x $hit $distance]
      }
    }
    if {$best eq {}} {
      puts "ir_eco: no room for an M5 strap of $net_name at the $side end at [microns $end] um"
      continue
    }
    lassign $best x hit

    # Draw the strap and its vias
    set swire [odb::dbSWire_create $net ROUTED]
    set cx [expr {$x + $strap_width / 2}]
    odb::dbSBox_create $swire [$tech findLayer M5] $x $y0 [expr {$x + $strap_width}] $y1 STRIPE
    foreach y $rails {
      foreach via $stack {
        odb::dbSBox_create $swire $via $cx $y STRIPE
        incr added_vias
      }
      foreach patch $patches {
        lassign $patch layer px0 py0 px1 py1
        odb::dbSBox_create $swire $layer [expr {$cx + $px0}] [expr {$y + $py0}] [expr {$cx + $px1}] [expr {$y + $py1}] DRCFILL
      }
    }
    odb::dbSBox_create $swire $upper_via $cx $band_y STRIPE
    incr added_vias
    incr added_straps
    foreach other $hit {
      dict set displaced [$other getName] $other
    }
    set line [format "%s M5 strap at x %.3f um from %.3f to %.3f um, %d rails, %d nets displaced" $net_name \
      [microns $cx] [microns $y0] [microns $y1] [llength $rails] [llength $hit]]
    puts "ir_eco: $line"
  }
}
puts "ir_eco: $added_straps straps and $added_vias vias added, [dict size $displaced] signal nets displaced"

# Time the routed wires before the changes
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_state "start"

proc pad_arrival {inst} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins "[$inst getName]/Y"]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "ir_eco: no clk arrival at [$inst getName]/Y"
  }
  return $late
}

# Open the incremental route and free the rows
global_route -start_incremental
foreach net [dict values $displaced] {
  odb::dbWire_destroy [$net getWire]
}
remove_fillers

# Spread the clock pad buffers that cluster in hot windows
# A cluster moves as a group IR_SPREAD_UM away, to the coolest tile of the drop map in that
# ring clear of the macros, and its buffers are set out there on a grid of IR_PAD_GAP_UM in the
# order of their arrival, so that each chain of pads stays short. Only they are legalized, and
# their nets stay as they are.
set spread [dbu [setting IR_SPREAD_UM 5.0]]
set pad_gap [dbu [setting IR_PAD_GAP_UM 1.5]]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set pads {}
foreach inst [$block getInsts] {
  if {[string match clock_balance* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend pads $inst
  }
}
set arrivals {}
foreach inst $pads {
  dict set arrivals $inst [pad_arrival $inst]
}
set moved {}
foreach window $windows {
  lassign $window net_name wx0 wy0 wx1 wy1 drop hx hy
  set cluster {}
  foreach inst $pads {
    lassign [$inst getLocation] x y
    if {[microns $x] >= $wx0 && [microns $x] <= $wx1 && [microns $y] >= $wy0 && [microns $y] <= $wy1 && ![dict exists $moved $inst]} {
      lappend cluster [list $inst [dict get $arrivals $inst]]
    }
  }
  if {[llength $cluster] < 2} {
    continue
  }
  set cluster [lmap entry [lsort -real -index 1 $cluster] {lindex $entry 0}]
  set cx [expr {round([tcl::mathop::+ {*}[lmap inst $cluster {lindex [$inst getLocation] 0}]] / double([llength $cluster]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap inst $cluster {lindex [$inst getLocation] 1}]] / double([llength $cluster]))}]
  set columns [expr {int(ceil(sqrt([llength $cluster])))}]
  set rows [expr {int(ceil([llength $cluster] / double($columns)))}]
  set half_x [expr {($columns - 1) * $pad_gap / 2 + [dbu 1.0]}]
  set half_y [expr {($rows - 1) * 2 * $row_height / 2 + [dbu 1.0]}]
  set best {}
  for {set step 0} {$step < 16} {incr step} {
    set angle [expr {$step * acos(-1) / 8}]
    set tx [expr {round($cx + $spread * cos($angle))}]
    set ty [expr {round($cy + $spread * sin($angle))}]
    if {$tx - $half_x < [$core xMin] || $tx + $half_x > [$core xMax] ||
        $ty - $half_y < [$core yMin] || $ty + $half_y > [$core yMax]} {
      continue
    }
    set clear 1
    foreach macro $macros {
      if {$tx + $half_x > [$macro xMin] - [dbu 1.0] && $tx - $half_x < [$macro xMax] + [dbu 1.0] &&
          $ty + $half_y > [$macro yMin] - [dbu 1.0] && $ty - $half_y < [$macro yMax] + [dbu 1.0]} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    if {[dict size $drop_map]} {
      set score [tile_drop $net_name [microns $tx] [microns $ty]]
    } else {
      set score [expr {-hypot([microns $tx] - $hx, [microns $ty] - $hy)}]
    }
    if {$best eq {} || $score < [lindex $best 2]} {
      set best [list $tx $ty $score]
    }
  }
  if {$best eq {}} {
    puts "ir_eco: no place for the [llength $cluster] clock pad buffers of the window at ($hx, $hy)"
    continue
  }
  lassign $best tx ty
  set index 0
  foreach inst $cluster {
    set row [expr {$index / $columns}]
    set column [expr {$row % 2 ? $columns - 1 - $index % $columns : $index % $columns}]
    set x [expr {$tx - ($columns - 1) * $pad_gap / 2 + $column * $pad_gap}]
    set y [expr {$ty - ($rows - 1) * $row_height + $row * 2 * $row_height}]
    dict set moved $inst [list [$inst getLocation] [dict get $arrivals $inst]]
    $inst setLocation $x $y
    incr index
  }
}

# Legalize only the moved cells and the repairs
# Every other cell is held LOCKED around each legalization and given its old state after it.
proc legalize_new {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_insts $inst] && ![dict exists $::moved $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts $inst 1
}
legalize_new
set distances {}
dict for {inst before} $moved {
  lassign [lindex $before 0] x y
  lassign [$inst getLocation] nx ny
  lappend distances [microns [expr {abs($nx - $x) + abs($ny - $y)}]]
  puts [format "ir_eco: moved %s from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
    [microns $x] [microns $y] [microns $nx] [microns $ny]]
}
puts "ir_eco: [dict size $moved] clock pad buffers moved"

# Route the changed nets
global_route -end_incremental
set drc_report [file join [setting REPORT_DIR .] ir_eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# Repair only what the changes broke
# The repair pads every narrowly met hold endpoint too, so it runs only when the extracted wires
# show a setup miss or hold under 5 ps, and its changes are routed in a second round.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_state "routed"
if {[worst_slack -max] < 0 || [worst_slack -min] < 5} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 5
  repair_timing -setup -copy_registers off
  legalize_new
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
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
puts "ir_eco: $violations router violations"

# Time the routed wires again
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_state "after the ECO"
dict for {inst before} $moved {
  puts [format "ir_eco: %s output arrival at slow %.1f ps, was %.1f ps" [$inst getName] [pad_arrival $inst] [lindex $before 1]]
}
set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts $inst] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    incr added_cells
  }
}
puts [format "ir_eco: summary %d straps, %d vias, %d pad buffers moved (up to %.2f um), %d cells added, %d nets displaced, %d router violations" \
  $added_straps $added_vias [dict size $moved] [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}] \
  $added_cells [dict size $displaced] $violations]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
