# Scan restitch on the routed layout

read_db $::env(DESIGN_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Record every start cell
set start_state {}
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "recover_eco: [dict size $start_state] start cells recorded"

# Find a cell or net by its name
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "recover_eco: no instance $name"
  }
  return $inst
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "recover_eco: no net $name"
  }
  return $net
}

# Take a link apart
# The capture's SI pin leaves its net, and the link's own hold buffers go with the nets they
# drive.
set removed_buffers 0
set removed_nets 0
set freed_area 0
proc unlink_si {capture buffers} {
  global removed_buffers removed_nets freed_area
  set pin [[instance $capture] findITerm SI]
  if {[$pin getNet] eq "NULL"} {
    error "recover_eco: $capture/SI is already open"
  }
  $pin disconnect
  set outputs {}
  foreach name $buffers {
    set buffer [instance $name]
    lappend outputs [[$buffer findITerm Y] getNet]
    set master [$buffer getMaster]
    set freed_area [expr {$freed_area + [$master getWidth] * [$master getHeight]}]
    odb::dbInst_destroy $buffer
    incr removed_buffers
  }
  foreach output $outputs {
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
      incr removed_nets
    }
  }
}

# Join a capture's SI pin to the launch's QN net
set new_links 0
proc link_si {net_name capture hop} {
  global new_links
  set pin [[instance $capture] findITerm SI]
  if {[$pin getNet] ne "NULL"} {
    error "recover_eco: $capture/SI is still on [[$pin getNet] getName]"
  }
  $pin connect [net $net_name]
  incr new_links
}

# Apply the plan
source $::env(RECOVER_PATCH)
set dbu [$block getDbUnitsPerMicron]
puts [format "recover_eco: %d hold buffers removed (%.2f um2), %d of their nets removed, %d links made" \
  $removed_buffers [expr {double($freed_area) / $dbu / $dbu}] $removed_nets $new_links]

# Check that every SI pin is joined
set open_si 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL" && ![string match spare_* [$inst getName]]} {
    puts "recover_eco: [$inst getName]/SI is open"
    incr open_si
  }
}
if {$open_si} {
  error "recover_eco: $open_si SI pins are open"
}

# Find the looped nets of the metal-only change
# A net of that change that still has wiring above M4 joins it at kept V4 vias; it is routed
# whole here, since this layout is not bound to the upper layers.
set looped {}
if {[info exists ::env(RECOVER_WHOLE_NETS)] && $::env(RECOVER_WHOLE_NETS) ne ""} {
  set file [open $::env(RECOVER_WHOLE_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    set wire [[net $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set upper 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] >= 5} {
        set upper 1
        break
      }
    }
    if {$upper} {
      lappend looped $name
    }
  }
  close $file
  puts "recover_eco: [llength $looped] nets of the metal-only change keep wiring above M4 and are routed whole"
}

# Check that no start cell moved or changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_state $name]} {
    continue
  }
  lassign [dict get $start_state $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
if {$moved || $resized} {
  error "recover_eco: $moved start cells moved and $resized changed master"
}

# List the nets to route
set nets {}
set file [open $::env(RECOVER_NETS)]
foreach name [split [string trim [read $file]] \n] {
  net $name
  lappend nets $name
}
close $file
set nets [lsort -unique [concat $nets $looped]]
set file [open $::env(STAGE_OUTPUT).nets w]
puts $file [join $nets \n]
close $file
puts "recover_eco: [llength $nets] nets to route"

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
