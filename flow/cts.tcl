# Clock tree

source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Put the macro pins on the M4 tracks
# A macro flipped in y can leave its pins half a track off the M4 grid, where the router finds
# no access to them. Such a macro moves up by the remainder, within its halo, and the grid is
# built again so that its supply vias follow it.
set m4_origin [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY] 0]
set m4_pitch [expr {[lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY] 1] - $m4_origin}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm rd_out\[0\]] getBBox]
  set remainder [expr {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch}]
  if {$remainder} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $m4_pitch - $remainder}]
    $inst setPlacementStatus FIRM
    puts "cts: moved [$inst getName] up by [expr {$m4_pitch - $remainder}] nm onto the M4 tracks"
    incr moved
  }
}
if {$moved} {
  pdngen -ripup
  source [file join [file dirname [info script]] pdn.tcl]
}

# Buffer the ports
# Every input whose net reaches a cell other than a buffer or inverter, and every output driven
# by one, gets a buffer of its own, which the sign-off's port rules ask for; the clock ports
# get strong ones. The port nets and their buffers are kept from later repairs, which would
# otherwise join logic straight to a port again.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set cell [expr {[$bterm getName] in {clk scan_clk} ? "BUFx12f_ASAP7_75t_$::env(CLOCK_VT)" : "BUFx2_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer -net_name port_buffer
    incr port_buffers
  }
  set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
  foreach iterm [[$bterm getNet] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
puts "cts: buffered $port_buffers ports"
detailed_placement

# Find the clock mux
# The mux is the one cell that both clock ports feed through their port buffers.
proc port_loads {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match port_buffer* [$inst getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    } else {
      lappend loads $inst
    }
  }
  return $loads
}
set clock_mux ""
foreach inst [port_loads clk] {
  if {$inst in [port_loads scan_clk]} {
    set clock_mux $inst
  }
}
if {$clock_mux eq ""} {
  error "cts: found no cell that both clk and scan_clk feed"
}
set root_net [output_net $clock_mux]
puts "cts: clock mux [$clock_mux getName] drives [llength [$root_net getITerms]] pins on [$root_net getName]"

# Give the clock mux the clock tree's threshold
# The AND-OR cell passes the clock, so it takes the same threshold as the tree's buffers.
set mux_master [regsub {_[A-Z]+$} [[$clock_mux getMaster] getName] "_$::env(CLOCK_VT)"]
$clock_mux swapMaster [[ord::get_db] findMaster $mux_master]
puts "cts: clock mux is $mux_master"

# Move the clock mux to the southwest corner
$clock_mux setLocation [expr {[$core xMin] + round(1.0 * $dbu)}] [expr {[$core yMin] + round(1.08 * $dbu)}]
$clock_mux setPlacementStatus PLACED

# Find the regions
# The banks' outline gives the west region, the two bank pairs with their channels, the
# central channel between the rows and the east region.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set bank_lefts [lsort -real -unique [lmap box $bank_boxes {lindex $box 0}]]
set bank_rights [lsort -real -unique [lmap box $bank_boxes {lindex $box 2}]]
if {[llength $bank_lefts] != 4} {
  error "cts: expected the banks in four columns, found [llength $bank_lefts]"
}
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set middle [expr {([tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]] \
  + [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]) / 2}]
set channel_bottom [tcl::mathfunc::max {*}[lmap box $bank_boxes {expr {[lindex $box 3] < $middle ? [lindex $box 3] : 0}}]]
set channel_top [tcl::mathfunc::min {*}[lmap box $bank_boxes {expr {[lindex $box 1] > $middle ? [lindex $box 1] : 1e9}}]]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set bank_left [lindex $bank_lefts 0]
set bank_right [lindex $bank_rights end]
set pair_split [expr {([lindex $bank_rights 1] + [lindex $bank_lefts 2]) / 2}]
set pair_x [list [expr {([lindex $bank_rights 0] + [lindex $bank_lefts 1]) / 2}] \
  [expr {([lindex $bank_rights 2] + [lindex $bank_lefts 3]) / 2}]]
set west_x [expr {($core_left + $bank_left) / 2}]
set east_x [expr {($bank_right + $core_right) / 2}]
puts [format "cts: central channel at y %.2f, pair channels at x %.2f and %.2f" $channel_y {*}$pair_x]

proc region_at {x {y 0}} {
  upvar #0 bank_left bank_left bank_right bank_right pair_split pair_split
  if {$x < $bank_left} {
    return west
  } elseif {$x < $pair_split} {
    return pair0
  } elseif {$x < $bank_right} {
    return pair1
  }
  return east
}

# Take the SRAMs off the clock
# The tree builder would put the macros on a tree of their own; they join the register tree
# once it stands.
set srams {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend srams [$iterm getInst]
  }
}
foreach sram $srams {
  [$sram findITerm clk] disconnect
}
puts "cts: took [llength $srams] SRAM clock pins off the clock"

# Add a clock buffer
proc add_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # Name the net apart from its driver, since a netlist cannot hold a wire and a cell of one name
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Build the trunk
# The trunk climbs the west region from the mux to the central channel and runs east along it
# to the east region, with a buffer beside the mux, at the channel's west end, in the middle
# of the channel and in the east region, about 117 um apart. Fewer, longer stages keep the
# insertion down, since a stage costs about 30 ps before its wire, and no trunk buffer stands
# in the crossbar's corner of the channel.
set trunk_cell BUFx24_ASAP7_75t_$::env(CLOCK_VT)
set mux_point [center_of $clock_mux]
set trunk_points [list \
  root [list [expr {[lindex $mux_point 0] + 1.5}] [lindex $mux_point 1]] \
  west [list $west_x $channel_y] \
  middle [list [expr {($west_x + $east_x) / 2}] $channel_y] \
  east [list $east_x $channel_y]]

# Place the taps on the trunk
# Each region's taps stand where the trunk passes it and hang on the stage that passes there.
set tap_points [list west [list $west_x $channel_y] pair0 [list [lindex $pair_x 0] $channel_y] \
  pair1 [list [lindex $pair_x 1] $channel_y] east [list $east_x $channel_y]]
set tap_feeds [dict create west west pair0 west pair1 middle east east]

# Take a layout's own clock plan
# A layout in another outline gives its own regions, trunk stages, taps, gate feeds and gate
# groups here.
set gate_key {{inst x y} {return $y}}
if {[info exists ::env(CLOCK_PLAN)]} {
  source $::env(CLOCK_PLAN)
}
if {![info exists gate_feeds]} {
  set gate_feeds $tap_feeds
}

# Lay the trunk buffers
# Each stage takes the one before it, unless the plan gives it a stage of its own in trunk_feeds.
set trunk_nets [list $root_net]
set trunk_buffers {}
set node_net $root_net
dict for {node point} $trunk_points {
  if {[info exists trunk_feeds] && [dict exists $trunk_feeds $node]} {
    set node_net [dict get $node_nets [dict get $trunk_feeds $node]]
  }
  set node_net [add_clock_buffer clock_trunk_$node $trunk_cell {*}$point $node_net]
  lappend trunk_nets $node_net
  lappend trunk_buffers [$block findInst clock_trunk_$node]
  dict set node_nets $node $node_net
}

# Move the clock gates to their registers
# The placer puts a gate near its enable logic, which can be a bank pair away from the 128 or
# 256 registers it clocks, so each gate moves to the centre of its registers before the regions
# are sorted. The legalizer finds it a site afterwards.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center_of [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}
detailed_placement

# Sort the sinks into regions
set moves {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $clock_mux || $inst in $trunk_buffers} {
    continue
  }
  set region [region_at {*}[center_of $inst]]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
  dict lappend moves $region/$kind $iterm
}

# Add the register taps
# A region's free registers hang on its register tap, which the tree builder expands.
set tap_cell BUFx12f_ASAP7_75t_$::env(CLOCK_VT)
set tap_nets {}
dict for {key iterms} $moves {
  lassign [split $key /] region kind
  if {$kind ne "registers"} {
    continue
  }
  lassign [dict get $tap_points $region] x y
  set net [add_clock_buffer clock_tap_$region $tap_cell $x [expr {$y - 1.08}] [dict get $node_nets [dict get $tap_feeds $region]]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
  lappend trunk_buffers [$block findInst clock_tap_$region]
  puts [format "cts: register tap %-6s drives %5d clock pins" $region [llength $iterms]]
}

# Size up the clock gates
# An ICGx1 cannot drive a branch of 128 or 256 registers without a buffer level of its own, so
# every gate takes the ICGx4, in the clock tree's threshold, which has the same pins and function.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {^ICGx1_(ASAP7_75t)_[A-Z]+$} $master "ICGx4_\\1_$::env(CLOCK_VT)" larger]} {
    $inst swapMaster [[ord::get_db] findMaster $larger]
  }
}

# Add the gate taps
# The clock gates of a region are cut by height into groups of at most 16, each driven by a
# gate tap of its own at the group's centre straight from the trunk stage that feeds the
# region, so every gate sits at one depth and the gated branches start level with the free ones.
set gated_nets {}
dict for {key iterms} $moves {
  lassign [split $key /] region kind
  if {$kind ne "gates"} {
    continue
  }
  set gates [lsort -real -index 1 [lmap iterm $iterms {list $iterm [apply $gate_key [$iterm getInst] {*}[center_of [$iterm getInst]]]}]]
  set groups [expr {([llength $gates] + 15) / 16}]
  set size [expr {([llength $gates] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $gates [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 0}]
    set xs [lmap iterm $members {lindex [center_of [$iterm getInst]] 0}]
    set ys [lmap iterm $members {lindex [center_of [$iterm getInst]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name clock_gates_${region}_$group
    set net [add_clock_buffer $name $tap_cell $x $y [dict get $node_nets [dict get $gate_feeds $region]]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lappend gated_nets [output_net [$iterm getInst]]
    }
    lappend trunk_buffers [$block findInst $name]
    puts [format "cts: gate tap %-16s drives %3d clock gates at (%.1f, %.1f)" $name [llength $members] $x $y]
  }
}
global_connect

# Keep the trunk on M6 and M7
# The trunk nets get double width and double spacing, and the trunk and tap buffers stay as
# placed, since the tree builder would otherwise size and move them.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M2:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
source $::env(TRUNK_LAYER_HOOK)
keep_nets_on_layers [lmap net $trunk_nets {$net getName}] M6-M7
detailed_placement
foreach inst [concat $clock_mux $trunk_buffers] {
  set_dont_touch [get_cells [$inst getName]]
}

# Build the trees below the taps
# Every register tap and every clock gate's output is listed, so the tree builder builds a tree
# on each of them and leaves the trunk and the gate taps as they stand.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets $gated_nets] {$net getName}] \
  -buf_list [lmap cell {BUFx4 BUFx6f BUFx8 BUFx12f} {string cat $cell _ASAP7_75t_ $::env(CLOCK_VT)}] \
  -sink_clustering_size 40 -sink_clustering_max_diameter 50 -max_skew 25 -apply_ndr none
set_propagated_clock [all_clocks]
foreach inst [concat $clock_mux $trunk_buffers] {
  unset_dont_touch [get_cells [$inst getName]]
}

# Collect the registers behind a clock net
# The walk goes through tree buffers and stops at clock gates, which start branches of their own.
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
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend found {*}[registers_behind [output_net $inst]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}

# Measure the mean slow-corner arrival at a set of clock pins
# Each pin counts midway between its early and late arrival, as the port budgets do.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no clk arrival at [lindex $pins 0] and the rest of its branch"
  }
  expr {$total / $count}
}

# Collect the branches
# A branch is padded at its own input: a region's free registers at the register tap, a gate's
# registers at the gate's clock pin. Each branch aims at the latest, less its lead.
set branches {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [[$iterm getInst] getName]
    }
  }
  dict set branches $tap [list "$tap/A" [registers_behind $net] 0.0]
}
foreach net $gated_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      dict set branches [$gate getName] [list "[$gate getName]/CLK" [registers_behind $net] 0.0]
    }
  }
}

# Hang the SRAMs on the trunk
# Each region's SRAMs get a feed buffer at the region's taps, on the trunk stage that feeds
# them, and each SRAM a clock buffer of its own beside its clock pin, so that neither the
# pins' 25 fF nor their wires load the trunk or a register branch. Each SRAM is then a branch
# of its own that the balancing sets 50 ps ahead of the registers' mean, so that its pin hold
# is met by arrival rather than by hold buffers. The SRAMs never see a gated clock.
set sram_lead 50.0
set sram_feeds {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set region [region_at $x $y]
  if {![dict exists $sram_feeds $region]} {
    lassign [dict get $tap_points $region] feed_x feed_y
    dict set sram_feeds $region [add_clock_buffer clock_sram_feed_$region $tap_cell $feed_x \
      [expr {$feed_y + 2.16}] [dict get $node_nets [dict get $tap_feeds $region]]]
  }
  set name clock_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
  set net [add_clock_buffer $name BUFx6f_ASAP7_75t_$::env(CLOCK_VT) $x $y [dict get $sram_feeds $region]]
  $pin connect $net
  dict set branches $name [list "$name/A" [list "[$sram getName]/clk"] $sram_lead]
  puts [format "cts: SRAM %s clocked from the %s trunk stage through %s" [$sram getName] \
    [dict get $tap_feeds $region] $name]
}
global_connect

# Balance the branches
# Each branch whose mean arrival, plus its lead, trails the latest branch by more than the
# tolerance gets a chain of small buffers at its input, one per 40 ps of lag, and the arrivals
# are taken again until every branch is within the tolerance. A pad buffer gives 17 to 40 ps at the slow corner
# by its load, so a round falls short rather than overshoots, and the tolerance is kept near
# one pad's delay, since a branch padded past the latest one moves the target for all.
set pad_cell BUFx2_ASAP7_75t_$::env(CLOCK_VT)
set tolerance 20.0
proc balance_branches {branches pad_cell tolerance rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    set aims {}
    dict for {name branch} $branches {
      set mean [mean_arrival [lindex $branch 1]]
      dict set means $name $mean
      dict set aims $name [expr {$mean + [lindex $branch 2]}]
    }
    set target [tcl::mathfunc::max {*}[dict values $aims]]
    set padded 0
    dict for {name aim} $aims {
      set lag [expr {$target - $aim}]
      if {$lag <= $tolerance} {
        continue
      }
      set pin [lindex [dict get $branches $name] 0]
      set location [center_of [[ord::get_db_block] findInst [file dirname $pin]]]
      for {set step 0} {$step < max(1, int($lag / 40))} {incr step} {
        insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -location $location \
          -buffer_name clock_balance -net_name clock_balance
        incr padded
      }
    }
    puts [format "cts: balance round %d, branch aims %.1f to %.1f ps, %d pad buffers" $round \
      [tcl::mathfunc::min {*}[dict values $aims]] $target $padded]
    if {$padded == 0} {
      return
    }
  }
}
balance_branches $branches $pad_cell $tolerance 10
detailed_placement

# Balance again once the pads are legal
balance_branches $branches $pad_cell $tolerance 2
detailed_placement

# Balance the registers on port paths
# The port budgets count from the registers' mean arrival, so each register that a port
# reaches or that drives a port is brought within 20 ps of the mean: an early one gets a pad
# buffer at its clock pin, a late one moves up to the input of its leaf buffer.
estimate_parasitics -placement
set all_registers [lsort -unique [concat {*}[lmap branch [dict values $branches] {lindex $branch 1}]]]
set all_registers [lsearch -all -inline -not $all_registers */clk]
set register_mean [mean_arrival $all_registers]
set port_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {clk scan_clk test_mode scan_en} ? [continue] : $port}}]
set timer_names {}
foreach pin $all_registers {
  dict set timer_names [get_full_name [get_pins $pin]] $pin
}
set port_registers {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  set clock_pin "[file dirname [get_full_name $pin]]/CLK"
  if {[dict exists $timer_names $clock_pin]} {
    dict set port_registers [dict get $timer_names $clock_pin] 1
  }
}
set moved_up 0
set padded 0
foreach pin [dict keys $port_registers] {
  set offset [expr {[mean_arrival [list $pin]] - $register_mean}]
  if {$offset < -20} {
    set location [center_of [$block findInst [file dirname $pin]]]
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -location $location \
      -buffer_name clock_balance -net_name clock_balance
    incr padded
  } elseif {$offset > 20} {
    set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
    set leaf [driver_of [$iterm getNet]]
    if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]] && $leaf ni $trunk_buffers} {
      set upper [[$leaf findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper
      incr moved_up
    }
  }
}
puts "cts: [dict size $port_registers] registers on port paths, $padded padded, $moved_up moved up a level"
detailed_placement

# Report the SRAMs' lead
estimate_parasitics -placement
set register_mean [mean_arrival [lsort -unique $all_registers]]
foreach sram $srams {
  puts [format "cts: SRAM %s arrives %.1f ps ahead of the registers' mean of %.1f ps" [$sram getName] \
    [expr {$register_mean - [mean_arrival [list [$sram getName]/clk]]}] $register_mean]
}

# Run a layout's own steps on the built tree
# A layout that adds its spare flops or stitches its chains along the tree's leaves does so here,
# before the data paths are repaired.
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}

# Read the constraints for the built tree
# The port budgets now count from the registers' mean arrival at each corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: before repair, setup worst %.1f ps, hold worst %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# Repair the data paths at both corners
# Hold keeps 10 ps in hand for the wires to come, at every input of the SRAMs too.
repair_design
repair_timing -setup -copy_registers off
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} {
    incr cells
  }
}
puts [format "cts: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps; %d cells and macros without taps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells]

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
