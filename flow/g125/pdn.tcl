# Power grid with closed rail ends

# Build the stock grid
source [file join [file dirname [info script]] .. pdn.tcl]

# Close the rail ends out of reach
# A rail carries its cells' current on 18 nm of M1 and M2 to the nearest M5 strap of its net that
# has a via stack on it, so every row end further than IR_RAIL_REACH_UM from such a strap gets an
# M5 strap of its own, on the M5 tracks within reach of the end. The strap runs from the nearest
# M6 strap of the net below those rails to the nearest above them, with the grid's own via stacks.
# The M2 rails stand for the M1 rails, which the grid draws on the same lines. The work runs
# inside a namespace, since the clock stage sources this file among variables of its own.
namespace eval rail_ends {
  variable block [ord::get_db_block]
  variable tech [ord::get_db_tech]
  variable dbu [$block getDbUnitsPerMicron]

  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    return $default
  }

  proc dbu {microns} {
    variable dbu
    return [expr {round($microns * $dbu)}]
  }

  proc microns {value} {
    variable dbu
    return [expr {$value / double($dbu)}]
  }

  proc via_master {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return $via
  }

  # Sort a supply net's shapes
  # Rail vias are listed by rail y, strap vias (M4 to M5) keyed by their point, and the M6
  # shapes of each strap line are merged into spans.
  proc read_net {net} {
    set rails {}
    set straps {}
    set lines {}
    set rail_vias {}
    set strap_vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          switch [[[via_master $box] getBottomLayer] getName] {
            M2 {dict lappend rail_vias $y $x}
            M4 {dict set strap_vias $x,$y 1}
          }
          continue
        }
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch -- "[[$box getTechLayer] getName] [$box getWireShapeType]" {
          "M2 FOLLOWPIN" {lappend rails $corners}
          "M5 STRIPE" {lappend straps $corners}
          "M6 STRIPE" {dict lappend lines "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]}
        }
      }
    }
    set bands {}
    dict for {line spans} $lines {
      set merged {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
        } else {
          lappend merged $span
        }
      }
      foreach span $merged {
        lassign $span x0 x1
        lappend bands [list $x0 [lindex $line 0] $x1 [lindex $line 1]]
      }
    }
    return [dict create rails $rails straps $straps bands $bands rail_vias $rail_vias strap_vias $strap_vias]
  }

  # Find the rail ends out of reach
  # Each result is a side, the end's x and the rail y values, one run of adjacent rails each.
  proc open_ends {net reach} {
    variable block
    set shapes [read_net $net]
    set needs {}
    foreach rail [dict get $shapes rails] {
      lassign $rail x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
      set ties {}
      if {[dict exists $shapes rail_vias $y]} {
        foreach x [dict get $shapes rail_vias $y] {
          if {$x > $x0 && $x < $x1 && [dict exists $shapes strap_vias $x,$y]} {
            lappend ties $x
          }
        }
      }
      if {![llength $ties]} {
        dict lappend needs "west $x0" $y
        dict lappend needs "east $x1" $y
        continue
      }
      if {[tcl::mathfunc::min {*}$ties] - $x0 > $reach} {
        dict lappend needs "west $x0" $y
      }
      if {$x1 - [tcl::mathfunc::max {*}$ties] > $reach} {
        dict lappend needs "east $x1" $y
      }
    }
    set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set runs {}
    dict for {key ys} $needs {
      set run {}
      foreach y [lsort -integer $ys] {
        if {[llength $run] && $y - [lindex $run end] > $rail_pitch} {
          lappend runs [list {*}$key $run]
          set run {}
        }
        lappend run $y
      }
      lappend runs [list {*}$key $run]
    }
    return $runs
  }

  # Find the grid's via stack on a rail and its via to M6
  # A strap of the same width gives the rail vias, the M3 fill patches that square off their
  # pads, and the M5 to M6 via.
  proc grid_stacks {net width} {
    set shapes [read_net $net]
    set vias {}
    set patches {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          dict lappend vias [join [$box getViaXY] ,] [via_master $box]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          set cx [expr {([$box xMin] + [$box xMax]) / 2}]
          set cy [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend patches $cx,$cy [list [$box getTechLayer] \
            [expr {[$box xMin] - $cx}] [expr {[$box yMin] - $cy}] [expr {[$box xMax] - $cx}] [expr {[$box yMax] - $cy}]]
        }
      }
    }
    foreach strap [dict get $shapes straps] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 - $sx0 != $width} {
        continue
      }
      set cx [expr {($sx0 + $sx1) / 2}]
      set rail_stack {}
      set rail_patches {}
      set upper_via {}
      foreach rail [dict get $shapes rails] {
        lassign $rail rx0 ry0 rx1 ry1
        set cy [expr {($ry0 + $ry1) / 2}]
        if {$rx0 < $cx && $rx1 > $cx && $cy > $sy0 && $cy < $sy1 && [dict exists $vias $cx,$cy]} {
          foreach via [dict get $vias $cx,$cy] {
            if {[[$via getBottomLayer] getName] in {M2 M3 M4}} {
              lappend rail_stack $via
            }
          }
          if {[dict exists $patches $cx,$cy]} {
            set rail_patches [dict get $patches $cx,$cy]
          }
          break
        }
      }
      foreach band [dict get $shapes bands] {
        lassign $band bx0 by0 bx1 by1
        set cy [expr {($by0 + $by1) / 2}]
        if {$bx0 < $cx && $bx1 > $cx && $cy > $sy0 && $cy < $sy1 && [dict exists $vias $cx,$cy]} {
          foreach via [dict get $vias $cx,$cy] {
            if {[[$via getBottomLayer] getName] eq "M5"} {
              set upper_via $via
            }
          }
          break
        }
      }
      if {[llength $rail_stack] == 3 && $upper_via ne ""} {
        return [list $rail_stack $rail_patches $upper_via]
      }
    }
    error "grid: no [microns $width] um strap of [$net getName] meets both a rail and an M6 strap"
  }

  proc layer_box {vias layer_name} {
    foreach via $vias {
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    error "grid: no via of the stack has an $layer_name shape"
  }

  # Collect what a new strap must keep clear of
  proc m5_obstacles {} {
    variable block
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    return $found
  }

  proc macro_keepouts {} {
    variable block
    set halo [dbu $::env(MACRO_HALO)]
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend found [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
    return $found
  }

  proc overlaps {boxes x0 y0 x1 y1 gap} {
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $x0 - $gap && $bx0 < $x1 + $gap && $by1 > $y0 - $gap && $by0 < $y1 + $gap} {
        return 1
      }
    }
    return 0
  }

  # Add one strap at a run of open rail ends
  # The strap starts 72 nm inside the rail end and takes the nearest M5 track that keeps 0.5 um
  # from every other M5 shape and pin, as the drop ECO's straps do, and stays out of the macro
  # halos. An M6 strap of the net that stops short of it is drawn on to its far edge, as the
  # stock grid ends each M6 strap at its last M5 strap.
  proc add_strap {net side end ys reach stacks obstacles keepouts} {
    variable block
    variable tech
    lassign $stacks rail_stack patches upper_via
    lassign $::env(GRID_M5) width_um
    set width [dbu $width_um]
    set end_gap [dbu 0.072]
    set strap_gap [dbu 0.5]
    if {$side eq "west"} {
      set first [expr {$end + $end_gap}]
      set last [expr {$end + $reach - $width}]
    } else {
      set first [expr {$end - $reach}]
      set last [expr {$end - $end_gap - $width}]
    }
    set shapes [read_net $net]
    set low [lindex $ys 0]
    set high [lindex $ys end]

    # Pick the M6 straps past the rails
    # Each must reach past the pad of the last rail's via, so the strap ends on its far edge.
    lassign [layer_box $rail_stack M5] - pad_bottom - pad_top
    set y0 [expr {$low + $pad_bottom}]
    set y1 [expr {$high + $pad_top}]
    set below {}
    set above {}
    foreach band [dict get $shapes bands] {
      lassign $band bx0 by0 bx1 by1
      if {$by0 <= $y0 && ($below eq {} || $by0 > $below)} {
        set below $by0
      }
      if {$by1 >= $y1 && ($above eq {} || $by1 < $above)} {
        set above $by1
      }
    }
    if {$below ne {}} {
      set y0 $below
    }
    if {$above ne {}} {
      set y1 $above
    }

    # Find the nearest clear track
    set grid [[$block findTrackGrid [$tech findLayer M5]] getGridX]
    set origin [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $origin}]
    set candidates {}
    for {set cx [expr {$origin + $pitch * int(ceil(($first + $width / 2 - $origin) / double($pitch)))}]} \
        {$cx - $width / 2 <= $last} {incr cx $pitch} {
      lappend candidates [list $cx [expr {abs($cx - $end)}]]
    }
    set x {}
    foreach candidate [lsort -integer -index 1 $candidates] {
      set cx [lindex $candidate 0]
      set sx0 [expr {$cx - $width / 2}]
      set sx1 [expr {$sx0 + $width}]
      if {![overlaps $obstacles $sx0 $y0 $sx1 $y1 $strap_gap] && ![overlaps $keepouts $sx0 $y0 $sx1 $y1 0]} {
        set x $cx
        break
      }
    }
    if {$x eq {}} {
      error [format "grid: no clear M5 track for a %s strap at the %s rail end at x %.3f um, y %.3f to %.3f um" \
        [$net getName] $side [microns $end] [microns $low] [microns $high]]
    }
    set cx $x
    set sx0 [expr {$cx - $width / 2}]
    set sx1 [expr {$sx0 + $width}]

    # Collect the rails and M6 straps that the strap crosses
    lassign [layer_box $rail_stack M2] via_x0 - via_x1
    set rails {}
    foreach rail [dict get $shapes rails] {
      lassign $rail rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if {$y > $y0 && $y < $y1 && $rx0 <= $cx + $via_x0 && $rx1 >= $cx + $via_x1} {
        lappend rails $y
      }
    }
    set lines {}
    foreach band [dict get $shapes bands] {
      lassign $band bx0 by0 bx1 by1
      if {$by0 >= $y0 && $by1 <= $y1} {
        dict lappend lines "$by0 $by1" [list $bx0 $bx1]
      }
    }
    if {![dict size $lines]} {
      error [format "grid: no M6 strap of %s lies along the strap at x %.3f um" [$net getName] [microns $cx]]
    }

    # Draw the strap and its vias
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M5] $sx0 $y0 $sx1 $y1 STRIPE
    set vias 0
    foreach y $rails {
      foreach via $rail_stack {
        odb::dbSBox_create $swire $via $cx $y STRIPE
        incr vias
      }
      foreach patch $patches {
        lassign $patch layer px0 py0 px1 py1
        odb::dbSBox_create $swire $layer [expr {$cx + $px0}] [expr {$y + $py0}] [expr {$cx + $px1}] [expr {$y + $py1}] DRCFILL
      }
    }
    set extended 0
    dict for {line spans} $lines {
      lassign $line by0 by1
      set nearest {}
      foreach span $spans {
        lassign $span bx0 bx1
        set gap [expr {max($bx0 - $sx0, $sx1 - $bx1, 0)}]
        if {$nearest eq {} || $gap < [lindex $nearest 2]} {
          set nearest [list $bx0 $bx1 $gap]
        }
      }
      lassign $nearest bx0 bx1 gap
      if {$gap > 0} {
        if {$bx0 > $sx0} {
          odb::dbSBox_create $swire [$tech findLayer M6] $sx0 $by0 $bx0 $by1 STRIPE
        } else {
          odb::dbSBox_create $swire [$tech findLayer M6] $bx1 $by0 $sx1 $by1 STRIPE
        }
        incr extended
      }
      odb::dbSBox_create $swire $upper_via $cx [expr {($by0 + $by1) / 2}] STRIPE
      incr vias
    }
    puts [format "grid: %s M5 strap at x %.3f um from %.3f to %.3f um, %d rails" \
      [$net getName] [microns $cx] [microns $y0] [microns $y1] [llength $rails]]
    if {$extended} {
      puts [format "grid: %s %d M6 straps drawn on to the strap at x %.3f um" \
        [$net getName] $extended [microns $cx]]
    }
    return [list [list $sx0 $y0 $sx1 $y1] $vias]
  }

  proc add_straps {} {
    variable block
    set reach [dbu [setting IR_RAIL_REACH_UM 3.0]]
    lassign $::env(GRID_M5) width_um
    set obstacles [m5_obstacles]
    set keepouts [macro_keepouts]
    set straps 0
    set vias 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set stacks [grid_stacks $net [dbu $width_um]]
      foreach run [open_ends $net $reach] {
        lassign [add_strap $net {*}$run $reach $stacks $obstacles $keepouts] box count
        lappend obstacles $box
        incr straps
        incr vias $count
      }

      # Check that no rail end is left out of reach
      foreach run [open_ends $net $reach] {
        lassign $run side end ys
        error [format "grid: the %s %s rail end at x %.3f um, y %.3f um, is still out of reach" \
          $net_name $side [microns $end] [microns [lindex $ys 0]]]
      }
    }
    puts "grid: $straps straps and $vias vias added at rail ends out of reach"
  }

  # Close the core edges out of reach of M6
  # The M6 straps of a net stand a pitch apart, so a net's outermost rail at the top or bottom of
  # the core can lie farther than the reach from the net's nearest M6 strap, and the edge rows'
  # current then runs along M5 to it; the base layout's worst VSS spot was such a row. That edge
  # gets an M6 strap of the net over its outermost rail, as long as the net's nearest M6 strap,
  # with the grid's own vias to every M5 and M7 strap of the net that it crosses.
  proc add_edge_bands {} {
    variable block
    variable tech
    set reach [dbu [setting IR_RAIL_REACH_UM 3.0]]
    set core [$block getCoreArea]
    lassign $::env(GRID_M6) width_um
    set half [expr {[dbu $width_um] / 2}]
    set added 0
    set vias 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set shapes [read_net $net]
      set rail_ys [lsort -integer -unique [lmap rail [dict get $shapes rails] {
        expr {([lindex $rail 1] + [lindex $rail 3]) / 2}}]]
      set bands [dict get $shapes bands]
      if {![llength $rail_ys] || ![llength $bands]} {
        error "grid: $net_name has no rails or no M6 straps"
      }

      # Take the via masters from the grid's own crossings
      set masters {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            continue
          }
          set via [via_master $box]
          set bottom [[$via getBottomLayer] getName]
          if {$bottom ni {M5 M6}} {
            continue
          }
          lassign [$box getViaXY] x y
          foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq ($bottom eq "M5" ? "M5" : "M7")
                && [$wire xMin] < $x && [$wire xMax] > $x && [$wire yMin] < $y && [$wire yMax] > $y} {
              dict set masters "$bottom [expr {[$wire xMax] - [$wire xMin]}]" $via
            }
          }
        }
      }

      foreach edge {bottom top} {
        set rail_y [expr {$edge eq "top" ? [lindex $rail_ys end] : [lindex $rail_ys 0]}]
        set nearest ""
        foreach band $bands {
          lassign $band bx0 by0 bx1 by1
          set distance [expr {abs(($by0 + $by1) / 2 - $rail_y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $bx0 $bx1]
          }
        }
        lassign $nearest distance bx0 bx1
        if {$distance <= $reach} {
          continue
        }
        set cy [expr {$edge eq "top" ? min($rail_y, [$core yMax] - $half) : max($rail_y, [$core yMin] + $half)}]
        set y0 [expr {$cy - $half}]
        set y1 [expr {$cy + $half}]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$tech findLayer M6] $bx0 $y0 $bx1 $y1 STRIPE
        set count 0
        foreach other [$net getSWires] {
          foreach wire [$other getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
              continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {M5 M7} || [$wire yMin] > $y0 || [$wire yMax] < $y1} {
              continue
            }
            set cx [expr {([$wire xMin] + [$wire xMax]) / 2}]
            if {$cx <= $bx0 || $cx >= $bx1} {
              continue
            }
            set key "[expr {$layer eq "M5" ? "M5" : "M6"}] [expr {[$wire xMax] - [$wire xMin]}]"
            if {![dict exists $masters $key]} {
              error [format "grid: no via of the grid joins a %s strap %.3f um wide to M6 on %s" \
                $layer [microns [lindex $key 1]] $net_name]
            }
            odb::dbSBox_create $swire [dict get $masters $key] $cx $cy STRIPE
            incr count
          }
        }
        if {$count == 0} {
          error [format "grid: the %s M6 strap at the %s edge meets no strap of its net" $net_name $edge]
        }
        puts [format "grid: %s M6 strap at the %s edge at y %.3f um, %.1f um from the net's nearest, %d vias" \
          $net_name $edge [microns $cy] [microns $distance] $count]
        incr added
        incr vias $count
      }
    }
    puts "grid: $added M6 straps and $vias vias added at core edges out of reach"
  }
}
rail_ends::add_straps
rail_ends::add_edge_bands

# Check the grid again
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
