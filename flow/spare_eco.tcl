# Spare cell ECO

read_db $::env(DESIGN_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Read the plan
set clusters {}
set file [open $::env(SPARE_PLAN)]
set line_number 0
foreach line [split [read $file] \n] {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  lassign $fields name unit x y
  if {[llength $fields] != 4 || ![regexp {^spare_\w+_\d+$} $name] || ![string is double -strict $x] \
      || ![string is double -strict $y]} {
    error "spare_eco: line $line_number of $::env(SPARE_PLAN) is not a cluster: $line"
  }
  if {[dict exists $clusters $name]} {
    error "spare_eco: cluster $name is planned twice"
  }
  dict set clusters $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file
if {[dict size $clusters] == 0} {
  error "spare_eco: $::env(SPARE_PLAN) plans no cluster"
}
puts "spare_eco: [dict size $clusters] clusters read from $::env(SPARE_PLAN)"

# Cells of a cluster
set spare_roles {
  nand2_0 NAND2x1_ASAP7_75t_R  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R    nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R      inv_1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R        and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R        aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R    xor2 XOR2x1_ASAP7_75t_R
  fast_nand2 NAND2x2_ASAP7_75t_L
  fast_nor2 NOR2x2_ASAP7_75t_L
  fast_inv INVx2_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_R
}
set tie_roles {tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {role master_name} [concat $tie_roles $spare_roles] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_eco: the libraries have no $master_name"
  }
  if {[$master getHeight] != $row_height} {
    error "spare_eco: $master_name is not one row high"
  }
}

# Record the fill and remove it
set fill_masters $::env(FILL_CELLS)
set fill_records {}
set insts_before 0
foreach inst [$block getInsts] {
  incr insts_before
  set master [$inst getMaster]
  if {[$master getName] in $fill_masters} {
    lappend fill_records [list [$inst getName] [$master getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType] [$master getWidth]]
  }
}
remove_fillers
set insts_after [llength [$block getInsts]]
if {$insts_before - $insts_after != [llength $fill_records]} {
  error "spare_eco: removing the fill took [expr {$insts_before - $insts_after}] cells,\
    not the [llength $fill_records] of FILL_CELLS"
}
puts "spare_eco: [llength $fill_records] fill cells recorded and removed"

# Record every start cell
set start_state {}
foreach inst [$block getInsts] {
  dict set start_state $inst [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Make each cluster's cells and tie its inputs low
# The cells of a cluster start in rows of about a quarter of their total width, centred on the
# cluster's point, and the legalizer then spreads them to the free sites nearest it.
set spares {}
set cluster_cells {}
set tie_nets {}
dict for {cluster point} $clusters {
  set low [odb::dbNet_create $block ${cluster}_low]
  if {$low eq "NULL"} {
    error "spare_eco: net ${cluster}_low exists already"
  }
  $low setSigType SIGNAL
  lappend tie_nets ${cluster}_low
  set members {}
  set total_width 0
  foreach {role master_name} [concat $tie_roles $spare_roles] {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${cluster}_$role]
    if {$inst eq "NULL"} {
      error "spare_eco: instance ${cluster}_$role exists already"
    }
    lappend members $inst
    incr total_width [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tielo" || [$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  dict set cluster_cells $cluster $members
  lappend spares {*}$members

  set row_width [expr {$total_width / 4 + 4 * $site_width}]
  lassign $point cx cy
  set x 0
  set row 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x > 0 && $x + $width > $row_width} {
      set x 0
      incr row
    }
    $inst setLocation [expr {$cx - $row_width / 2 + $x}] [expr {$cy - 2 * $row_height + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr x $width
  }
}

# Legalize only the spares
# Every start cell is held LOCKED through the legalization and given its old status after it.
set held {}
dict for {inst state} $start_state {
  if {[lindex $state 2] ni {FIXED LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement

# Index the routed M2 shapes by row
# The scan flop and the XOR have pins and blockages on M2, and every tied pin needs a way up to
# M2, where a routed layout may run wires over the fill. The tie nets are later routed with every
# other net held, so the spares must leave room. Each row's list holds every M2 wire and via
# enclosure of a signal net.
set m2 [[ord::get_db_tech] findLayer M2]
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
proc row_of {y} {
  return [expr {int(floor(($y - $::row_origin) / double($::row_height)))}]
}
proc add_m2_shape {x0 y0 x1 y1} {
  for {set row [row_of $y0]} {$row <= [row_of [expr {$y1 - 1}]]} {incr row} {
    dict lappend ::m2_rows $row [list $x0 $y0 $x1 $y1]
  }
}
set m2_rows {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m2} {
          add_m2_shape [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]
        }
      }
    } elseif {[$shape getTechLayer] eq $m2} {
      add_m2_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# Collect each spare master's M2 shapes and the M1 shapes of its tied pins
# Only the tie-low's output and the spares' inputs are wired later. A pin with an M2 shape is
# reached on M2, and the others need a via from M1 up to a free M2 track.
set m1 [[ord::get_db_tech] findLayer M1]
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set master_m2 {}
set master_pins {}
foreach {role master_name} [concat $tie_roles $spare_roles] {
  if {[dict exists $master_m2 $master_name] || [dict exists $master_pins $master_name]} {
    continue
  }
  set master [$db findMaster $master_name]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m2} {
      dict lappend master_m2 $master_name [box_list $box]
    }
  }
  foreach mterm [$master getMTerms] {
    set tied [expr {[$mterm getSigType] ni {POWER GROUND} && ([$mterm getIoType] eq "INPUT" || $role eq "tielo")}]
    set m1_boxes {}
    set on_m2 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m2} {
          dict lappend master_m2 $master_name [box_list $box]
          set on_m2 1
        } elseif {[$box getTechLayer] eq $m1} {
          lappend m1_boxes [box_list $box]
        }
      }
    }
    if {$tied && !$on_m2} {
      dict lappend master_pins $master_name $m1_boxes
    }
  }
}

# Index the M2 tracks by row
set m2_tracks {}
foreach track [[$block findTrackGrid $m2] getGridY] {
  dict lappend m2_tracks [row_of $track] $track
}

# Place a master's box on an instance
proc placed_box {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
  }
  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# Count the routed M2 shapes too near an M2 box
# A shape on the same track must keep the end-of-line margin. One on a neighbouring track may run
# beside the box, but its end must keep the corner margin from the box's end.
set end_margin [expr {round(0.1 * $dbu)}]
set corner_margin [expr {round(0.04 * $dbu)}]
set track_gap [expr {round(0.02 * $dbu)}]
proc box_clashes {box} {
  lassign $box x0 y0 x1 y1
  set clashes 0
  for {set row [row_of [expr {$y0 - $::track_gap}]]} {$row <= [row_of [expr {$y1 + $::track_gap}]]} {incr row} {
    if {![dict exists $::m2_rows $row]} {
      continue
    }
    foreach shape [dict get $::m2_rows $row] {
      lassign $shape sx0 sy0 sx1 sy1
      set x_gap [expr {max($sx0 - $x1, $x0 - $sx1)}]
      set y_gap [expr {max($sy0 - $y1, $y0 - $sy1)}]
      if {($y_gap < 0 && $x_gap < $::end_margin) \
          || ($y_gap >= 0 && $y_gap <= $::track_gap && $x_gap >= 0 && $x_gap < $::corner_margin)} {
        incr clashes
      }
    }
  }
  return $clashes
}

# Count a spare's M2 shapes that clash and its tied M1 pins that no free M2 track reaches
# A pin is reached where a via's M2 pad, centred on an M2 track over one of its M1 shapes, clears
# the routed M2.
set via_half_width [expr {round(0.014 * $dbu)}]
set via_half_height [expr {round(0.009 * $dbu)}]
proc m2_clashes {inst} {
  set name [[$inst getMaster] getName]
  set clashes 0
  if {[dict exists $::master_m2 $name]} {
    foreach box [dict get $::master_m2 $name] {
      incr clashes [box_clashes [placed_box $inst $box]]
    }
  }
  if {![dict exists $::master_pins $name]} {
    return $clashes
  }
  foreach pin [dict get $::master_pins $name] {
    set reached 0
    foreach box $pin {
      lassign [placed_box $inst $box] x0 y0 x1 y1
      set xs [list [expr {($x0 + $x1) / 2}]]
      if {$x1 - $x0 > 4 * $::via_half_width} {
        lappend xs [expr {$x0 + $::via_half_width}] [expr {$x1 - $::via_half_width}]
      }
      foreach track [dict get $::m2_tracks [row_of $y0]] {
        if {$track < $y0 || $track > $y1} {
          continue
        }
        foreach x $xs {
          set pad [list [expr {$x - $::via_half_width}] [expr {$track - $::via_half_height}] \
            [expr {$x + $::via_half_width}] [expr {$track + $::via_half_height}]]
          if {[box_clashes $pad] == 0} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      incr clashes
    }
  }
  return $clashes
}

# Move the spares that clash with routed M2
# Each round gives every clashing spare the next target on a spiral around its cluster's
# point, nearest first, and legalizes it there with every other cell held.
set cluster_of {}
dict for {cluster members} $cluster_cells {
  foreach inst $members {
    dict set cluster_of $inst $cluster
  }
}
# Targets lie every half micron and every row out to 8 um, and more sparsely out to 20 um.
set targets {}
for {set dy -74} {$dy <= 74} {incr dy} {
  for {set dx -40} {$dx <= 40} {incr dx} {
    set x [expr {$dx * $dbu / 2}]
    set y [expr {$dy * $row_height}]
    set away [expr {hypot($x, $y)}]
    if {$away <= 8 * $dbu || ($away <= 20 * $dbu && $dx % 2 == 0 && $dy % 2 == 0)} {
      lappend targets [list $away $x $y]
    }
  }
}
set targets [lmap target [lsort -real -index 0 $targets] {lrange $target 1 2}]
set clashing [lmap inst $spares {expr {[m2_clashes $inst] ? $inst : [continue]}}]
puts "spare_eco: [llength $clashing] of [llength $spares] cells clash with routed M2 or have a shut-in pin\
  after legalization"
set first_clashing [llength $clashing]
for {set round 1} {[llength $clashing] && $round < [llength $targets]} {incr round} {
  foreach inst $spares {
    $inst setPlacementStatus LOCKED
  }
  foreach inst $clashing {
    set master [$inst getMaster]
    lassign [dict get $clusters [dict get $cluster_of $inst]] cx cy
    lassign [lindex $targets $round] dx dy
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$cx + $dx - [$master getWidth] / 2}] [expr {$cy + $dy - [$master getHeight] / 2}]
  }
  # Keep the legalizer's report of each round out of the log
  sta::redirect_string_begin
  detailed_placement
  sta::redirect_string_end
  set clashing [lmap inst $clashing {expr {[m2_clashes $inst] ? $inst : [continue]}}]
  if {$round % 100 == 0} {
    puts "spare_eco: round $round, clashing cells left: [llength $clashing]"
  }
}
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
puts "spare_eco: $first_clashing cells moved clear of routed M2 in [expr {$round - 1}] rounds,\
  clashing cells left: [llength $clashing]"

dict for {inst state} $start_state {
  $inst setPlacementStatus [lindex $state 2]
}
puts "spare_eco: [llength $held] start cells held through the legalization"

# Check the spares' places
set worst_displacement {0 {}}
set worst_extent {0 0 {}}
dict for {cluster members} $cluster_cells {
  lassign [dict get $clusters $cluster] cx cy
  set x0 {}
  foreach inst $members {
    if {![$inst isPlaced]} {
      error "spare_eco: [$inst getName] was left unplaced"
    }
    lassign [centre $inst] x y
    set away [expr {hypot($x - $cx, $y - $cy)}]
    if {$away > [lindex $worst_displacement 0]} {
      set worst_displacement [list $away [$inst getName]]
    }
    set box [$inst getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {max($x1 - $x0, $y1 - $y0) > max([lindex $worst_extent 0], [lindex $worst_extent 1])} {
    set worst_extent [list [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cluster]
  }
}

# Put back the fill that no spare covers
# A spare is one row high, so it can only overlap fill on its own row.
set spare_rows {}
foreach inst $spares {
  set box [$inst getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set freed_sites {}
foreach record $fill_records {
  lassign $record name master_name x y orient status source width
  set covered 0
  if {[dict exists $spare_rows $y]} {
    foreach span [dict get $spare_rows $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    for {set site $x} {$site < $x + $width} {incr site $site_width} {
      dict set freed_sites $site,$y 1
    }
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setSourceType $source
  incr restored
}
set removed [expr {[llength $fill_records] - $restored}]

# Fill the gaps left beside the spares
# Only a start layout with fill gets new fill, so the layout's fill state is kept.
set added_fill 0
if {[llength $fill_records]} {
  filler_placement -prefix SPAREFILL_ $fill_masters
  foreach inst [$block getInsts] {
    if {[string match SPAREFILL_* [$inst getName]]} {
      incr added_fill
      set box [$inst getBBox]
      for {set site [$box xMin]} {$site < [$box xMax]} {incr site $site_width} {
        if {![dict exists $freed_sites $site,[$box yMin]]} {
          error "spare_eco: new fill [$inst getName] stands where no fill was removed"
        }
      }
    }
  }
}
puts "spare_eco: fill removed $removed, restored $restored, added $added_fill"

# Join the supply pins
# A start cell whose supply pins were still open gets them joined too, and is counted.
set open_supply 0
dict for {inst state} $start_state {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
global_connect
if {$open_supply} {
  puts "spare_eco: global_connect also joined $open_supply open supply pins of start cells"
}
check_placement -verbose

# Check that no start cell moved
set moved 0
dict for {inst state} $start_state {
  if {[$inst getLocation] ne [lindex $state 0] || [$inst getOrient] ne [lindex $state 1]} {
    puts "spare_eco: [$inst getName] moved from [lindex $state 0] [lindex $state 1]\
      to [$inst getLocation] [$inst getOrient]"
    incr moved
  }
}
if {$moved} {
  error "spare_eco: $moved start cells moved"
}

# Check the spares' pins
dict for {cluster members} $cluster_cells {
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      set tied [expr {$net ne "NULL" && [$net getName] eq "${cluster}_low"}]
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL"} {
          error "spare_eco: [$inst getName]/[$mterm getName] has no supply"
        }
      } elseif {[$mterm getIoType] eq "INPUT" || [$inst getName] eq "${cluster}_tielo"} {
        if {!$tied} {
          error "spare_eco: [$inst getName]/[$mterm getName] is not on ${cluster}_low"
        }
      } elseif {$net ne "NULL"} {
        error "spare_eco: output [$inst getName]/[$mterm getName] is connected"
      }
    }
  }
}

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
set file [open $::env(STAGE_OUTPUT).nets w]
puts $file [join $tie_nets \n]
close $file
set file [open [file join $::env(REPORT_DIR) spare_eco_cells.txt] w]
foreach inst $spares {
  puts $file [$inst getName]
}
close $file

set tie_count [llength [lmap inst $spares {expr {[string match TIE* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
puts "spare_eco: [dict size $clusters] clusters, [expr {[llength $spares] - $tie_count}] spares, $tie_count ties,\
  [llength $tie_nets] tie nets left unrouted"
puts [format "spare_eco: worst displacement %.2f um (%s) from its cluster's point" \
  [microns [lindex $worst_displacement 0]] [lindex $worst_displacement 1]]
puts [format "spare_eco: worst cluster extent %.2f x %.2f um (%s)" \
  [microns [lindex $worst_extent 0]] [microns [lindex $worst_extent 1]] [lindex $worst_extent 2]]
puts "spare_eco: done in [expr {[clock seconds] - $start_time}] s"
