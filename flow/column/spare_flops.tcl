# Spare flops, column derivative

# Read the plan
set spare_points {}
set spare_plan [open $::env(SPARE_PLAN)]
foreach line [split [read $spare_plan] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] cluster unit x y
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    error "spares: $::env(SPARE_PLAN) has a line without a point: $line"
  }
  dict set spare_points $cluster [list $x $y]
}
close $spare_plan
if {![dict size $spare_points]} {
  error "spares: $::env(SPARE_PLAN) plans no cluster"
}

# Record the design's places
set spare_start {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $::env(TAP_CELL)} {
    dict set spare_start $inst [$inst getLocation]
  }
}

# Add each cluster's flop on its point with every input on the tie net
# The tie net is dont_touch, which also refuses new pins, so it is released while the flop joins.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
if {$flop_master eq "NULL"} {
  error "spares: the libraries have no SDFHx1_ASAP7_75t_R"
}
dict for {cluster point} $spare_points {
  set low [$block findNet ${cluster}_low]
  set tielo [$block findInst ${cluster}_tielo]
  if {$low eq "NULL" || $tielo eq "NULL"} {
    error "spares: $cluster has no tie net or tie cell; the spare stage has not run"
  }
  set flop [odb::dbInst_create $block $flop_master ${cluster}_flop]
  if {$flop eq "NULL"} {
    error "spares: instance ${cluster}_flop exists already"
  }
  $low setDoNotTouch 0
  foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    }
  }
  $low setDoNotTouch 1
  lassign $point x y
  $flop setLocation [expr {round($x * $dbu) - [$flop_master getWidth] / 2}] \
    [expr {round($y * $dbu) - [$flop_master getHeight] / 2}]
  $flop setPlacementStatus PLACED
  $flop setDoNotTouch 1
}
global_connect
puts [format "spares: %d spare flops added, %.1f um2, every input on its cluster's tie net" \
  [dict size $spare_points] [expr {[dict size $spare_points] * [$flop_master getWidth] * [$flop_master getHeight] / double($dbu * $dbu)}]]

# Legalize
detailed_placement
check_placement -verbose

# Check the flops' ties
set spare_faults {}
dict for {cluster point} $spare_points {
  foreach iterm [[$block findInst ${cluster}_flop] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} {
      lappend spare_faults "${cluster}_flop/[[$iterm getMTerm] getName]"
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend spare_faults "${cluster}_flop/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $spare_faults]} {
  error "spares: spare flop pins off their tie net or driving a net: [lrange $spare_faults 0 9]"
}

# Report the displacement
set spare_moved 0
set spare_total 0.0
set spare_worst 0.0
set spare_worst_cell none
dict for {inst location} $spare_start {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
  if {$distance > 0} {
    incr spare_moved
    set spare_total [expr {$spare_total + $distance}]
  }
  if {$distance > $spare_worst} {
    set spare_worst $distance
    set spare_worst_cell [$inst getName]
  }
}
set spare_spread 0.0
dict for {cluster point} $spare_points {
  lassign [center_of [$block findInst ${cluster}_flop]] x y
  set spare_spread [expr {max($spare_spread, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
}
puts [format "spares: %d of %d cells moved, by %.2f um on average, worst %.2f um (%s); worst flop %.2f um from its cluster's point" \
  $spare_moved [dict size $spare_start] [expr {$spare_moved ? $spare_total / $spare_moved : 0}] \
  $spare_worst $spare_worst_cell $spare_spread]
