# Hold repair of the restitched layout

# Read the fast libraries
# Hold is judged at the fast corner alone, as sign-off judges it, so no slow delay enters it.
foreach lib $::env(CELL_LIBS) {
  read_liberty [string map {_SS_ _FF_} $lib]
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_INPUT)
set block [ord::get_db_block]

# Read the parasitics and the timer's settings
# The parasitics are the sign-off extraction's, written by flow/eco_sta.tcl.
source $::env(STA_TOOL_HOOK)
read_spef $::env(STA_SPEF)

# Read the constraints with scan_en and test_mode free
# Both clocks then reach every register and every clock gate passes its clock, so the chain links
# and the functional paths are judged in one session. The parasitics are read again after them,
# since the port budgets' reference leaves reduced models that later loads do not reach otherwise.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(STA_SPEF)
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Count the hold misses against the margin
set margin $::env(RECOVER_HOLD_MARGIN_PS)
proc hold_state {stage} {
  global margin
  set short 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
    incr short
  }
  puts [format "recover_hold: %s hold worst %.1f ps, %d endpoints under %s ps" $stage \
    [worst_slack -min] $short $margin]
  return $short
}
set short [hold_state "restitched, extracted:"]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded

# Record every start cell
set start_state {}
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Repair hold with the base flow's margin
# Each SI pin under the margin takes a hold buffer of its own, and the layout is timed again, up
# to three rounds, the new buffers' short nets without wires. The router's own repair is kept for any other endpoint, because it also pads
# endpoints that already meet the margin.
set added 0
for {set round 1} {$round <= 3 && $short} {incr round} {
  set others 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      incr others
      continue
    }
    incr added
    insert_buffer -buffer_cell $::env(RECOVER_HOLD_CELL) -load_pins $pin \
      -buffer_name hold_recover_$added -net_name hold_recover_net_$added
  }
  if {$others} {
    repair_timing -hold -hold_margin $margin
  }
  set short [hold_state "repair round $round:"]
}

# Legalize the new cells with every start cell held
# They go into the sites that the removed buffers left; nothing else can move.
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_state [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name]} {
    $inst setPlacementStatus [lindex [dict get $start_state $name] 2]
  }
}
set moved 0
dict for {name state} $start_state {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "recover_hold: the repair removed the start cell $name"
  }
  if {[$inst getLocation] ne [lindex $state 0] || [$inst getOrient] ne [lindex $state 1]} {
    incr moved
  }
}
if {$moved} {
  error "recover_hold: $moved start cells moved"
}
puts "recover_hold: [llength $new_cells] hold buffers added and legalized, no start cell moved"

# Fill the free sites
# Only the sites of the removed buffers are free, so the new fill stands only there.
filler_placement -prefix RECOVERFILL_ $::env(FILL_CELLS)
set filled 0
foreach inst [$block getInsts] {
  if {[string match RECOVERFILL_* [$inst getName]]} {
    incr filled
  }
}

# Join the supply pins of the new cells
# A database read from DEF has no connection rules, so they are given again as the grid gives them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply} {
  error "recover_hold: $open_supply supply pins are still open"
}
check_placement -verbose
puts "recover_hold: $filled fill cells added"

# List the nets to route
# Every net of a new buffer is routed again.
set nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
}
set nets [lsort -unique $nets]
set file [open $::env(STAGE_OUTPUT).nets w]
puts $file [join $nets \n]
close $file
puts "recover_hold: [llength $nets] nets to route"

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
