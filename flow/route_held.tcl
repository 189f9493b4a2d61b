# Held-net routing

# Read the kit and the scratch design
# The scratch DEF holds every other net as special wiring, which the router keeps as it is.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

# Find the nets to route
set nets {}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend nets $net
  }
}
puts "route_held: nets to route [llength $nets], nets held as special $held"
if {[llength $nets] == 0} {
  error "route_held: $::env(HELD_DEF) has no regular net with two or more pins"
}

# Check the pseudo pins at kept vias
# Each one marks where kept upper wiring of a listed net comes down, so it must lie on a layer
# the router may use.
set min_layer [expr {[info exists ::env(ROUTE_MIN_LAYER)] ? $::env(ROUTE_MIN_LAYER) : "M2"}]
set max_layer [expr {[info exists ::env(ROUTE_MAX_LAYER)] ? $::env(ROUTE_MAX_LAYER) : "M4"}]
set tech [ord::get_db_tech]
set min_level [[$tech findLayer $min_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set pseudo_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^held_pin_[0-9]+_[0-9]+$} [$bterm getName]]} {
    continue
  }
  incr pseudo_pins
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $min_level || $level > $max_level} {
        error "route_held: pseudo pin [$bterm getName] is on [[$box getTechLayer] getName],\
          outside $min_layer-$max_layer"
      }
    }
  }
}
puts "route_held: pseudo pins at kept vias $pseudo_pins"

# Route on the allowed layers
set_routing_layers -signal $min_layer-$max_layer
global_route

if {[info exists ::env(REPORT_DIR)]} {
  set drc_report [file join $::env(REPORT_DIR) route_held_drc.rpt]
} else {
  set drc_report [file rootname $::env(HELD_ROUTED_DEF)]_drc.rpt
}
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1

# Count the router's violations
# A missing report is an error, since the router writes one even when it is clean.
if {![file exists $drc_report]} {
  error "route_held: the router wrote no violation report $drc_report"
}
set report [open $drc_report]
set text [read $report]
close $report
set records {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*violation type:\s*(.*)$} $line -> kind]} {
    lappend records [dict create kind [string trim $kind] sources {} layer "?"]
  } elseif {[llength $records] > 0 && [regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    lset records end [dict replace [lindex $records end] sources [regexp -all -inline {\S+} $sources]]
  } elseif {[llength $records] > 0 && [regexp {on Layer (\S+)} $line -> layer]} {
    lset records end [dict replace [lindex $records end] layer $layer]
  }
}

# Set apart violations on kept wiring alone
# Such a violation lies on fixed shapes of a listed net (held_keep_<n>) that the router cannot
# change. It is listed by type and layer and stays in the spliced DEF. A minimum area violation
# is not set apart, because the landings of kept vias are pseudo pins that the router wires.
set violations 0
set kept_violations 0
set kept_kinds {}
foreach record $records {
  set sources [dict get $record sources]
  set others [lsearch -all -inline -not -regexp $sources {^net:held_keep_[0-9]+$}]
  if {[llength $sources] > 0 && [llength $others] == 0 && [dict get $record kind] ne "Min Area"} {
    incr kept_violations
    dict incr kept_kinds "[dict get $record kind] on [dict get $record layer]"
  } else {
    incr violations
    if {[dict get $record kind] eq "Min Area"} {
      puts "route_held: Min Area on [dict get $record layer] of $sources"
    }
  }
}

# Check the wires and their layers
set open_nets {}
set high_nets {}
set levels {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend open_nets [$net getName]
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    dict incr levels [$layer getName]
    if {[$layer getRoutingLevel] > $max_level} {
      lappend high_nets [$net getName]
    }
  }
}
set high_nets [lsort -unique $high_nets]
puts "route_held: nets routed [expr {[llength $nets] - [llength $open_nets]}] of [llength $nets]"
puts "route_held: wire and via shapes by top layer: $levels"
puts "route_held: router violations $violations (from $drc_report)"
if {$kept_violations > 0} {
  puts "route_held: violations on kept wiring only $kept_violations, left as they are:"
  dict for {kind count} $kept_kinds {
    puts "route_held:   $kind $count"
  }
}
if {$violations > 0} {
  error "route_held: the router left $violations violations"
}
if {[llength $open_nets] > 0} {
  error "route_held: nets without wires: [lrange $open_nets 0 9]"
}
if {[llength $high_nets] > 0} {
  error "route_held: nets above $max_layer: [lrange $high_nets 0 9]"
}

# Save the routed scratch design
write_def $::env(HELD_ROUTED_DEF)
puts "route_held: wrote $::env(HELD_ROUTED_DEF)"
