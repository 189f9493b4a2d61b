# Clock plan, column derivative

# Find the column and the bank rows
set column_left [lindex $bank_rights 1]
set column_right [lindex $bank_lefts 2]
set column_x [expr {($column_left + $column_right) / 2}]
set rows_bottom [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]]
set rows_top [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]
set core_top [microns [$core yMax]]
set quarter [expr {($core_right - $core_left) / 4}]
puts [format "cts: central column %.2f to %.2f um, bank rows %.2f to %.2f um" $column_left $column_right $rows_bottom $rows_top]

# Cut the core into regions
# The bank rows are cut at the central channel into south and north halves of the west pair,
# the column and the east pair, so that no tree below a tap spans more than about a third of
# the block, and the north region into the lanes' quarters, since a tap for each half of it
# drove over 1,000 registers and ended the latest branch at the first route.
proc region_at {x {y 0}} {
  upvar #0 column_left column_left column_right column_right column_x column_x
  upvar #0 rows_bottom rows_bottom rows_top rows_top channel_y channel_y core_left core_left quarter quarter
  if {$y < $rows_bottom} {
    return south
  }
  if {$y > $rows_top} {
    return north[expr {min(3, max(0, int(($x - $core_left) / $quarter)))}]
  }
  set half [expr {$y < $channel_y ? "south" : "north"}]
  if {$x < $column_left} {
    return pair0_$half
  }
  if {$x > $column_right} {
    return pair1_$half
  }
  return column_$half
}

# Run the trunk up the central column
# The mux feeds two stages at the column: one at the height of the south row's middle for the
# south region and the bank rows' south halves, and one at the central channel's south edge,
# clear of the crossbar in the middle of the junction. The channel stage feeds only the gate taps
# of the reorder buffers, a stage at the height of the north row's middle for the rows' north
# halves, and one in the north region, which lies farthest from the clock pin. The reorder
# buffers' entries spread over the pair channels and the column, so their gated trees are the
# deepest, and their gate taps sit on the lightest net one stage from the mux.
set south_y [expr {($core_bottom + $rows_bottom) / 2}]
set lower_y [expr {($rows_bottom + $channel_y) / 2}]
set upper_y [expr {($channel_y + $rows_top) / 2}]
set north_y [expr {($rows_top + $core_top) / 2}]
set trunk_points [list \
  root [list [expr {[lindex $mux_point 0] + 1.5}] [lindex $mux_point 1]] \
  lower [list $column_x $lower_y] \
  channel [list $column_x [expr {$channel_bottom + 2.16}]] \
  upper [list $column_x $upper_y] \
  north [list $column_x [expr {$rows_top + 12}]]]
set trunk_feeds [dict create channel root north channel]

# Place the taps
# The south region and the bank rows' south halves hang on the lower stage, their north halves on
# the upper stage and the north region's quarters on the north stage.
set tap_points [list \
  south [list $column_x $south_y] \
  pair0_south [list [lindex $pair_x 0] $lower_y] pair0_north [list [lindex $pair_x 0] $upper_y] \
  column_south [list $column_x $lower_y] column_north [list $column_x $upper_y] \
  pair1_south [list [lindex $pair_x 1] $lower_y] pair1_north [list [lindex $pair_x 1] $upper_y] \
  north0 [list [expr {$core_left + 0.5 * $quarter}] $north_y] north1 [list [expr {$core_left + 1.5 * $quarter}] $north_y] \
  north2 [list [expr {$core_left + 2.5 * $quarter}] $north_y] north3 [list [expr {$core_left + 3.5 * $quarter}] $north_y]]
set tap_feeds [dict create south lower north0 north north1 north north2 north north3 north]
foreach half {south north} stage {lower upper} {
  foreach region {pair0 column pair1} {
    dict set tap_feeds ${region}_$half $stage
  }
}

# Feed the reorder buffers' gate taps from the channel stage
set gate_feeds $tap_feeds
foreach region {pair0_north column_north pair1_north} {
  dict set gate_feeds $region channel
}

# Group the gates by lane
# A region's gates are cut into groups of at most 16 in this order, so that the 16 entry gates of
# a lane's reorder buffer share a gate tap.
set gate_key {{inst x y} {
  if {[regexp {^lane\[(\d)\]\.u_reorder_buffer} [string map {\\ ""} [$inst getName]] -> lane]} {
    return [expr {$lane * 1000 + $y}]
  }
  return [expr {4000 + $y}]
}}
