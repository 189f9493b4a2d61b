# Scan stitch, column derivative

source [file join [file dirname [info script]] .. scan.tcl]

# Find the net at a cell's input, or a clock gate's clock
proc input_net {inst} {
  set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# Find the middle of a port
proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the centre of a set of flops
proc centroid {insts places} {
  set xs [lmap inst $insts {lindex [dict get $places $inst] 0}]
  set ys [lmap inst $insts {lindex [dict get $places $inst] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Connect a pin, lifting dont_touch for the change
proc join_net {iterm net} {
  set inst [$iterm getInst]
  set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $kept 0]
  $inst setDoNotTouch [lindex $kept 1]
}

# Order points on a short path between two ends
# Each point is {key x y}. A nearest-neighbour walk from the start is shortened by 2-opt moves
# with both ends held. The legs from the start and to the finish count reach times their length.
proc order_path {points start finish {reach 1}} {
  lassign $start x y
  set walk [list [list start {*}$start]]
  while {[llength $points]} {
    set nearest 0
    set best 1e18
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set point [lindex $points $nearest]
    lappend walk $point
    set points [lreplace $points $nearest $nearest]
    lassign $point -> x y
  }
  lappend walk [list finish {*}$finish]
  set xs [lmap point $walk {lindex $point 1}]
  set ys [lmap point $walk {lindex $point 2}]
  set last [expr {[llength $walk] - 1}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 2} {incr i} {
      set b [expr {$i + 1}]
      set near [expr {$i == 0 ? $reach : 1}]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set k [expr {$j + 1}]
        set far [expr {$k == $last ? $reach : 1}]
        set gain [expr {($near * (abs([lindex $xs $i] - [lindex $xs $b]) + abs([lindex $ys $i] - [lindex $ys $b]))
          + $far * (abs([lindex $xs $j] - [lindex $xs $k]) + abs([lindex $ys $j] - [lindex $ys $k]))
          - $near * (abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j]))
          - $far * (abs([lindex $xs $b] - [lindex $xs $k]) + abs([lindex $ys $b] - [lindex $ys $k])))}]
        if {$gain > 1e-6} {
          foreach list {walk xs ys} {
            set $list [concat [lrange [set $list] 0 $i] [lreverse [lrange [set $list] $b $j]] [lrange [set $list] $k end]]
          }
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  lmap point [lrange $walk 1 end-1] {lindex $point 0}
}

# Pair each synchronizer's first stage with its second
set followers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && [string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    dict set followers $inst [next_stage $inst]
  }
}
set held [dict values $followers]

# Sort the scan flops by leaf
# A leaf is the clock net at a flop's clock pin, and its parent the net that feeds the leaf's
# driver. A synchronizer's second stage joins no leaf, since it follows its first stage.
set leaf_flops {}
set clock_paths {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan: SI of [$inst getName] is connected before the stitch"
  }
  set driver [driver_of $leaf]
  dict set clock_paths $inst [list $leaf [expr {$driver eq "NULL" ? "NULL" : [input_net $driver]}]]
  if {$inst ni $held} {
    dict lappend leaf_flops $leaf $inst
  }
}

# Group the leaves by parent
# A net that feeds other leaves and also clocks flops of its own keeps those flops in its own
# group, beside the leaves that it feeds.
set parents {}
dict for {leaf flops} $leaf_flops {
  dict set parents [lindex [dict get $clock_paths [lindex $flops 0]] 1] 1
}
set group_leaves {}
dict for {leaf flops} $leaf_flops {
  set parent [lindex [dict get $clock_paths [lindex $flops 0]] 1]
  dict lappend group_leaves [expr {[dict exists $parents $leaf] || $parent eq "NULL" ? $leaf : $parent}] $leaf
}
puts "scan: [dict size $clock_paths] scan flops on [dict size $leaf_flops] leaves in [dict size $group_leaves] parent groups,\
  [dict size $followers] synchronizers, $spares spare flops left out"

# Find the centres of flops and groups
set places {}
foreach inst [dict keys $clock_paths] {
  dict set places $inst [center_of $inst]
}
set group_centres {}
dict for {group leaves} $group_leaves {
  dict set group_centres $group [centroid [concat {*}[lmap leaf $leaves {dict get $leaf_flops $leaf}]] $places]
}

# Deal the flops into chains from south to north
# Groups are dealt by the height of their centre, a group's leaves by theirs and a leaf's flops
# by their own, so a leaf is split only where a chain's share ends. Chain i then lies nearest its
# ports, which the floorplan placed in the same order. A synchronizer takes two places.
set chains $::env(SCAN_CHAINS)
set total [dict size $clock_paths]
set bands {}
set dealt 0
foreach group_entry [lsort -real -index {1 1} [lmap {group centre} $group_centres {list $group $centre}]] {
  set group_parts {}
  set leaves [dict get $group_leaves [lindex $group_entry 0]]
  foreach leaf_entry [lsort -real -index {1 1} [lmap leaf $leaves {list $leaf [centroid [dict get $leaf_flops $leaf] $places]}]] {
    set leaf_parts {}
    set flops [dict get $leaf_flops [lindex $leaf_entry 0]]
    foreach flop [lmap entry [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [dict get $places $flop] 1]}]] {
        lindex $entry 0}] {
      dict lappend leaf_parts [expr {$dealt * $chains / $total}] $flop
      incr dealt [expr {[dict exists $followers $flop] ? 2 : 1}]
    }
    dict for {chain piece} $leaf_parts {
      dict lappend group_parts $chain $piece
    }
  }
  dict for {chain clusters} $group_parts {
    dict lappend bands $chain $clusters
  }
}

# Order each chain from its scan_in port back to its scan_out port
# The chain's parts of groups, the leaves of each part and each leaf's flops are ordered in turn,
# each from where the order stands towards the next one's centre. The legs from and to the ports
# count three times, so that a chain ends beside its ports rather than at the far end of its band.
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $bands $chain]} {
    error "scan: chain $chain takes no flops"
  }
  set parts [dict get $bands $chain]
  set part_centres [lmap clusters $parts {centroid [concat {*}$clusters] $places}]
  set points {}
  foreach centre $part_centres {
    lappend points [list [llength $points] {*}$centre]
  }
  set point [port_point scan_in\[$chain\]]
  set out_point [port_point scan_out\[$chain\]]
  set order {}
  set part_order [order_path $points $point $out_point 3]
  foreach index $part_order next [lrange $part_order 1 end] {
    set part_aim [expr {$next eq "" ? $out_point : [lindex $part_centres $next]}]
    set clusters [lindex $parts $index]
    set cluster_centres [lmap flops $clusters {centroid $flops $places}]
    set points {}
    foreach centre $cluster_centres {
      lappend points [list [llength $points] {*}$centre]
    }
    set cluster_order [order_path $points $point $part_aim]
    foreach cluster $cluster_order next_cluster [lrange $cluster_order 1 end] {
      set cluster_aim [expr {$next_cluster eq "" ? $part_aim : [lindex $cluster_centres $next_cluster]}]
      set flops [lindex $clusters $cluster]
      foreach flop [order_path [lmap flop $flops {list $flop {*}[dict get $places $flop]}] $point $cluster_aim] {
        lappend order $flop
        if {[dict exists $followers $flop]} {
          lappend order [dict get $followers $flop]
        }
      }
      set point [dict get $places [lindex $order end]]
    }
  }
  lappend orders $order
}
set lengths [lmap order $orders {llength $order}]
if {[tcl::mathop::+ {*}$lengths] != $total} {
  error "scan: the chains hold [tcl::mathop::+ {*}$lengths] of $total scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  error "scan: chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Find test_mode behind its port buffer
set test_mode_net NULL
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set test_mode_net [output_net [$iterm getInst]]
  }
}
if {$test_mode_net eq "NULL"} {
  error "scan: test_mode reaches no buffer"
}

# Stitch the chains
set totals {leaf 0 parent 0 neither 0}
set total_length 0.0
set constants 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Count the links by the clock they share
  set shares {leaf 0 parent 0 neither 0}
  set length 0.0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    lassign [dict get $clock_paths $launch] launch_leaf launch_parent
    lassign [dict get $clock_paths $capture] capture_leaf capture_parent
    if {$launch_leaf eq $capture_leaf} {
      dict incr shares leaf
    } elseif {($launch_parent ne "NULL" && $launch_parent in [list $capture_leaf $capture_parent])
              || $launch_leaf eq $capture_parent} {
      dict incr shares parent
    } else {
      dict incr shares neither
    }
    lassign [dict get $places $launch] x0 y0
    lassign [dict get $places $capture] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  dict for {share count} $shares {
    dict incr totals $share $count
  }
  set total_length [expr {$total_length + $length}]

  # Start the chain at scan_in
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $in_net
  }

  # Link the flops
  set net $in_net
  foreach inst $order {
    join_net [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  # Take the constant off scan_out
  # The netlist ties the port low through a buffer. Each driver back to the tie cell goes, as
  # long as it drives nothing else.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out\[$chain\]]
    $scan_out connect $out_net
  }
  set driven $out_net
  while {[set driver [driver_of $driven]] ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|TIE)} $master]} {
      error "scan: scan_out\[$chain\] is driven by [$driver getName] ($master), not by a constant"
    }
    set input [expr {[string match TIE* $master] ? "NULL" : [input_net $driver]}]
    $driven setDoNotTouch 0
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    incr constants
    if {$driven ne $out_net} {
      odb::dbNet_destroy $driven
    }
    if {$input eq "NULL" || [llength [$input getBTerms]]} {
      break
    }
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    set driven $input
  }

  # Gate the chain's end with test_mode
  set last [lindex $order end]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] scan_out_gate_$chain]
  join_net [$gate findITerm A] $net
  join_net [$gate findITerm B] $test_mode_net
  join_net [$gate findITerm Y] $out_net
  set box [$last getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED

  puts [format "scan: chain %2d holds %d flops from (%.1f, %.1f) to (%.1f, %.1f); links share a leaf %d, the parent %d,\
    neither %d; %.0f um flop to flop" $chain [llength $order] {*}[dict get $places [lindex $order 0]] \
    {*}[dict get $places $last] {*}[dict values $shares] $length]
}
puts "scan: removed $constants cells that held scan_out constant"

# Buffer the scan ports
# The ports were buffered before the chains joined them, so they get their buffers and dont_touch
# now in the same way.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  unset_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer -net_name port_buffer
    incr port_buffers
  }
  set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
  foreach iterm [[$bterm getNet] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
puts "scan: buffered $port_buffers scan ports"
detailed_placement

# Report the chains
set links [tcl::mathop::+ {*}[dict values $totals]]
puts [format "scan: %d chains of %d to %d flops, %d links: %d share a leaf, %d the parent, %d neither; %.0f um flop to flop" \
  $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $links {*}[dict values $totals] $total_length]
