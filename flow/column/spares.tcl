# Spare gates, column derivative

source [file join [file dirname [info script]] .. corners.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lift the fences
# The ingress fences have served the placement, and a fenced cell needs nothing more of them. The
# legalizer keeps every other cell out of a fence, so they would push the spares and the later
# repair buffers out of the south region, and the DEF readers of the drop analysis take no
# REGION statements.
set fences 0
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr fences
}
puts "spares: lifted $fences fences"

# Read the plan
set clusters {}
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] cluster unit x y
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    error "spares: $::env(SPARE_PLAN) has a line without a point: $line"
  }
  dict set clusters $cluster [list $unit $x $y]
}
close $plan
if {![dict size $clusters]} {
  error "spares: $::env(SPARE_PLAN) plans no cluster"
}
puts "spares: [dict size $clusters] clusters read from $::env(SPARE_PLAN)"

# Check the cells of a cluster
# The spare flop joins each cluster after the clock tree is built.
set roles {
  tielo TIELOx1_ASAP7_75t_R    tiehi TIEHIx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R    nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R      inv_1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R        and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R        aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R    xor2 XOR2x1_ASAP7_75t_R
  fast_nand2 NAND2x2_ASAP7_75t_L
  fast_nor2 NOR2x2_ASAP7_75t_L
  fast_inv INVx2_ASAP7_75t_L
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {role name} $roles {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: the libraries have no $name"
  }
  if {[$master getHeight] != $row_height} {
    error "spares: $name is not one row high"
  }
}

# Record the design's places
set start {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $::env(TAP_CELL)} {
    dict set start $inst [$inst getLocation]
  }
}

# Make each cluster's cells on its point and tie their inputs low
# The tie net is dont_touch as well, so that repair leaves its 30 loads on the one tie cell.
set spare_area 0
dict for {cluster entry} $clusters {
  lassign $entry unit x y
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set low [odb::dbNet_create $block ${cluster}_low]
  if {$low eq "NULL"} {
    error "spares: net ${cluster}_low exists already"
  }
  foreach {role name} $roles {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${cluster}_$role]
    if {$inst eq "NULL"} {
      error "spares: instance ${cluster}_$role exists already"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($role eq "tielo" && [$iterm isOutputSignal])} {
        $iterm connect $low
      }
    }
    $inst setLocation [expr {$point_x - [$master getWidth] / 2}] [expr {$point_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  $low setDoNotTouch 1
}
global_connect
set cluster_cells [expr {[llength $roles] / 2}]
puts [format "spares: %d cells in %d clusters of %d (%d gates, 2 ties), %.1f um2" \
  [expr {[dict size $clusters] * $cluster_cells}] [dict size $clusters] $cluster_cells [expr {$cluster_cells - 2}] \
  [expr {$spare_area / double($dbu * $dbu)}]]

# Legalize
detailed_placement
check_placement -verbose

# Report the design cells' displacement
set moved 0
set total 0.0
set worst 0.0
set worst_cell none
dict for {inst location} $start {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
  if {$distance > 0} {
    incr moved
    set total [expr {$total + $distance}]
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_cell [$inst getName]
  }
}
puts [format "spares: %d of %d design cells moved, by %.2f um on average, worst %.2f um (%s)" \
  $moved [dict size $start] [expr {$moved ? $total / $moved : 0}] $worst $worst_cell]

# Report the spares' spread and the clusters' reach
# A cluster's centre is the mean of its cells' centres, as the floorplan check takes it.
set spread 0.0
set centres {}
dict for {cluster entry} $clusters {
  lassign $entry unit x y
  set xs {}
  set ys {}
  foreach {role name} $roles {
    set box [[$block findInst ${cluster}_$role] getBBox]
    set cell_x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set cell_y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    set spread [expr {max($spread, hypot($cell_x - $x, $cell_y - $y))}]
    lappend xs $cell_x
    lappend ys $cell_y
  }
  lappend centres [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set reach 0.0
set far_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  set nearest Inf
  foreach {centre_x centre_y} $centres {
    set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
  }
  if {$nearest > $reach} {
    set reach $nearest
    set far_cell [$inst getName]
  }
}
puts [format "spares: worst spare %.2f um from its cluster's point; worst standard cell %.2f um from the nearest cluster (%s)" \
  $spread $reach $far_cell]

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
