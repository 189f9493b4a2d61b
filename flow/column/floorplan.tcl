# Floorplan, column derivative

source [file join [file dirname [info script]] .. setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Sum the design's area
# A flop counts at the area of the scan flop that replaces it.
set scan_twin {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^(\w+?x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt] && [dict exists $scan_twin $base]} {
    set master [[ord::get_db] findMaster "[dict get $scan_twin $base]_ASAP7_75t_$vt"]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Make the die
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find the banks and the split-horizon tables
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

set banks [macros_of fakeram7_256x256]
set tables [macros_of fakeram7_256x32]
if {[llength $banks] != 8 || [llength $tables] != 4} {
  error "floorplan: expected 8 banks and 4 split-horizon tables, found [llength $banks] and [llength $tables]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set table_master [[lindex $tables 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

proc place_fixed {inst x y orient label} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at (%.3f, %.3f) %s" $label [$inst getName] $x $y $orient]
}

# Place the banks in facing pairs across the core
# The pairs stand at the core's west and east edges with the central column between them, and
# the pair channel takes what the column leaves. MY and R180 turn a bank's pins east, and the
# south row is flipped so that every bank's read data faces the central channel.
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set pair_channel [snap [expr {($core_width - 4 * $bank_width - $::env(CENTRAL_COLUMN)) / 2}] $site_width]
set pair_width [expr {2 * $bank_width + $pair_channel}]
set south_y [snap [expr {$core_bottom + $::env(SOUTH_REGION)}] $row_height]
set north_y [snap [expr {$south_y + $bank_height + $::env(CENTRAL_CHANNEL)}] $row_height]
set north_top [expr {$north_y + $bank_height}]
foreach pair {0 1} {
  set west_x [expr {$pair == 0 ? $core_left : $core_right - $pair_width}]
  set east_x [expr {$west_x + $bank_width + $pair_channel}]
  set slots [list \
    [expr {2 * $pair + 1}] $west_x $north_y MY \
    [expr {2 * $pair}] $east_x $north_y R0 \
    [expr {4 + 2 * $pair + 1}] $west_x $south_y R180 \
    [expr {4 + 2 * $pair}] $east_x $south_y MX]
  foreach {index x y orient} $slots {
    place_fixed [lindex $banks $index] $x $y $orient "bank $index"
  }
}
set column_left [expr {$core_left + $pair_width}]
set column_right [expr {$core_right - $pair_width}]
puts [format "floorplan: pair channels %.3f um, central column %.3f to %.3f um, central channel %.2f to %.2f um" \
  $pair_channel $column_left $column_right [expr {$south_y + $bank_height}] $north_y]
puts [format "floorplan: regions south %.2f um, bank rows %.0f um, central channel %.2f um, north %.2f um high" \
  [expr {$south_y - $core_bottom}] $bank_height [expr {$north_y - $south_y - $bank_height}] [expr {$core_top - $north_top}]]

# Place one split-horizon table per lane
# Each table stands in its lane's quarter of the north region, just above the north row, with its
# pins facing the lane's reorder buffer: lanes 0 and 1 at the west end of the quarter (MY),
# lanes 2 and 3 at the east end (R0).
set quarter [expr {$core_width / 4}]
set table_y [snap [expr {$north_top + $::env(MACRO_HALO) + $::env(TABLE_GAP)}] $row_height]
foreach lane {0 1 2 3} {
  if {$lane < 2} {
    set x [expr {$core_left + $lane * $quarter}]
    set orient MY
  } else {
    set x [expr {$core_left + ($lane + 1) * $quarter - $table_width}]
    set orient R0
  }
  place_fixed [lindex $tables $lane] [snap $x $site_width] $table_y $orient "lane $lane table"
}

# Cut the rows and place the taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Place the lane pins
# Lanes run from 0 in the west to 3 in the east on both edges, each in its quarter of the core.
proc place_row_pins {pins layer y x0 x1} {
  set step [expr {($x1 - $x0) / [llength $pins]}]
  set x [expr {$x0 + $step / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set lane_layer $::env(PIN_LAYER_LANES)
foreach lane {0 1 2 3} {
  set x0 [expr {$core_left + $lane * $quarter}]
  set x1 [expr {$x0 + $quarter}]
  set south [list in_valid\[$lane\]]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend south in_desc\[$bit\]
  }
  lappend south in_ready\[$lane\]
  place_row_pins $south $lane_layer 0 $x0 $x1
  set north [list out_valid\[$lane\] out_ready\[$lane\]]
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend north out_data\[$bit\]
  }
  place_row_pins $north $lane_layer $die_height $x0 $x1
}

# Place the clocks at the southwest corner
set west_layer $::env(PIN_LAYER_WEST)
set clock_y [expr {$core_bottom + $::env(CLOCK_PIN_OFFSET)}]
place_pin -pin_name clk -layer $west_layer -location [list 0 $clock_y] -force_to_die_boundary
place_pin -pin_name scan_clk -layer $west_layer -location [list 0 [expr {$clock_y + 1}]] -force_to_die_boundary

# Place the test and reset pins on the west edge
# The control pins follow the clocks. The scan ports are spread in chain order from south to
# north along the stretches of the edge that no macro covers, each chain's two ports side by side.
set control_y [expr {$clock_y + 3}]
foreach pin {test_mode rst_n scan_en} {
  place_pin -pin_name $pin -layer $west_layer -location [list 0 $control_y] -force_to_die_boundary
  set control_y [expr {$control_y + 2}]
}
set halo $::env(MACRO_HALO)
set west_macros {}
foreach inst [concat $banks $tables] {
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) < $core_left + 1} {
    lappend west_macros [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set stretches {}
set y $control_y
foreach span [lsort -real -index 0 $west_macros] {
  lassign $span bottom top
  if {$bottom - $halo - $y >= 4} {
    lappend stretches $y [expr {$bottom - $halo}]
  }
  set y [expr {$top + $halo}]
}
lappend stretches $y [expr {$core_top - 2}]
set free 0.0
foreach {a b} $stretches {
  set free [expr {$free + $b - $a}]
}
set chains $::env(SCAN_CHAINS)
set spacing [expr {$free / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set along [expr {($chain + 0.5) * $spacing}]
  foreach {a b} $stretches {
    if {$along <= $b - $a} {
      set y [expr {$a + $along}]
      break
    }
    set along [expr {$along - ($b - $a)}]
  }
  place_pin -pin_name scan_in\[$chain\] -layer $west_layer -location [list 0 [expr {$y - 0.5}]] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $west_layer -location [list 0 [expr {$y + 0.5}]] -force_to_die_boundary
}

# Report the utilization
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set tap_total [expr {$tap_total + [$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "floorplan: utilization %.2f%% (cells as scan flops %.0f, taps %.0f, macros %.0f um2 over %.0f um2)" \
  [expr {100 * ($cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}] \
  $cell_area $tap_total $macro_area [expr {$core_width * $core_height}]]

# Check the macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed [concat $banks $tables]
set core [$block getCoreArea]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Swap in the scan flops
source [file join [file dirname [info script]] .. scan.tcl]
swap_scan_flops

# Fence the ingress units into the south region
# Without a fence the placer draws the ingress registers and replay queues towards the crossbar,
# which leaves the south region almost empty. Each lane's ingress unit and replay queue keep to
# the lane's quarter of the south region. The reorder buffers, the egress units and the
# configuration unit stay unfenced, because fences in the north region overfilled its routes.
# A fence keeps every other cell out, so it leaves a strip along the south edge for the port
# buffers and the southwest corner for the clock mux and the trunk's root. The scan flops replace
# the flops first, since a swapped cell would leave its fence.
proc fence {name x0 y0 x1 y1 pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      odb::dbRegion_addInst $region $inst
      incr members
    }
  }
  puts [format "floorplan: fence %-11s %4d cells in (%.2f, %.2f) to (%.2f, %.2f)" $name $members $x0 $y0 $x1 $y1]
}

set south_top [expr {$south_y - $::env(MACRO_HALO)}]
set fence_bottom [expr {$core_bottom + $::env(PORT_STRIP)}]
foreach lane {0 1 2 3} {
  set x0 [expr {$lane == 0 ? $core_left + $::env(CLOCK_CORNER) : $core_left + $lane * $quarter}]
  fence lane${lane}_south $x0 $fence_bottom [expr {$core_left + ($lane + 1) * $quarter}] $south_top \
    "^lane\\\[$lane\\\]\\.u_(ingress|replay_queue)\\."
}

# Build the power grid
source [file join [file dirname [info script]] .. pdn.tcl]

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
