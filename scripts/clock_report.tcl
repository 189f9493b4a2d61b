# Clock tree report

# Limits
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0
set slew_limit 60.0
set slvt_limit 25.0

# Read the libraries at three corners
# Insertion, skew and port balance are judged at every corner, clock-pin slew at typical.
define_corners slow typical fast
foreach corner {slow typical fast} suffix {_SS_ _TT_ _FF_} {
  foreach lib $::env(CELL_LIBS) {
    read_liberty -corner $corner [string map [list _SS_ $suffix] $lib]
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# Read the layout
# A stage database or a DEF with the kit's LEFs.
set design $::env(DESIGN_INPUT)
puts "clock_report: reading $design"
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]

# Read the functional constraints with the tree built
set ::env(EPF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Price the wires
# A routed layout is extracted, a placed one estimated, unless parasitics are given.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# Name the parasitics of each corner
# CLOCK_REPORT_SPEF_SLOW, _TYPICAL and _FAST name a file per corner, CLOCK_REPORT_SPEF one for all.
set spefs {}
foreach corner {slow typical fast} {
  set name CLOCK_REPORT_SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    dict set spefs $corner $::env($name)
  } elseif {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    dict set spefs $corner $::env(CLOCK_REPORT_SPEF)
  }
}

# Read the given parasitics
# Every file must hold one net for each routed net and name nothing that the layout lacks. A file
# that is missing, cut short or of another layout fails the report, and the report never falls
# back on its own extraction, since its figures would then no longer be sign-off's.
if {[dict size $spefs]} {
  set failures {}
  foreach corner {slow typical fast} {
    if {![dict exists $spefs $corner]} {
      lappend failures "no $corner parasitics named, only [join [dict keys $spefs] {, }]"
      continue
    }
    set spef [dict get $spefs $corner]
    if {$spef eq "" || ![file isfile $spef] || ![file readable $spef]} {
      lappend failures "cannot read the $corner parasitics '$spef'"
      continue
    }

    # Read the file into its corner
    if {[catch {with_output_to_variable text [list read_spef -corner $corner $spef]} message]} {
      set errors [regexp -all -line -inline {^\[ERROR.*$} $text]
      lappend failures "the $corner parasitics $spef could not be read: [join [concat $errors [list $message]] {, }]"
      continue
    }
    set warnings [regexp -all -line -inline {^\[WARNING.*$} $text]
    if {[llength $warnings]} {
      lappend failures "the $corner parasitics $spef do not fit the layout (warnings: [llength $warnings], the first: [lindex $warnings 0])"
    }

    # Count the nets and take the date
    set channel [open $spef]
    set nets 0
    set date unknown
    while {![eof $channel]} {
      set chunk [read $channel 8000000]
      append chunk [gets $channel]
      if {$date eq "unknown"} {
        regexp -line {^\*DATE\s+"([^"]*)"} $chunk -> date
      }
      incr nets [regexp -all -line {^\*D_NET } $chunk]
    }
    close $channel
    puts "clock_report: reading the $corner parasitics $spef, $nets nets, dated $date"
    if {$nets != $routed} {
      lappend failures "the $corner parasitics $spef hold $nets nets, the layout $routed routed nets"
    }
  }
  if {[llength $failures]} {
    foreach failure $failures {
      puts "clock_report: FAIL $failure"
    }
    puts "clock_report: not timed, since the named parasitics failed"
    exit 1
  }
} elseif {$routed} {
  puts "clock_report: extracting the routed wires, the cuts at the kit's resistance in ohms"
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  puts "clock_report: estimating the placed wires"
  estimate_parasitics -placement
}

# Find the register clock pins
# Rising-edge registers of clk count; SRAMs and clock gates are no sinks of the tree.
set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set master [get_property [get_lib_cells -of_objects [$pin instance]] name]
  if {[string match fakeram* $master] || [string match ICG* $master]} {
    continue
  }
  lappend sinks [get_full_name $pin]
}
if {[llength $sinks] == 0} {
  error "clock_report: found no register clocked by clk"
}
puts "clock_report: [llength $sinks] register clock pins on clk"

# Find the registers on port paths
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_clk test_mode scan_en}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    dict set port_registers "[file dirname $name]/CLK" 1
  }
}
set port_pins {}
foreach pin [dict keys $port_registers] {
  if {$pin in $sinks} {
    lappend port_pins $pin
  }
}
puts "clock_report: [llength $port_pins] registers on port paths"

# Take the arrivals
# Each pin counts midway between its early and late arrival, as the port budgets do.
proc arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock_report: no clk arrival at $pin in $corner"
    }
    dict set found $pin [list [expr {($early + $late) / 2}] $late]
  }
  return $found
}

set failures {}
foreach corner {slow typical fast} {
  set found [arrivals $sinks $corner]
  set middles [lmap {pin times} $found {lindex $times 0}]
  set lates [lmap {pin times} $found {lindex $times 1}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set earliest [tcl::mathfunc::min {*}$middles]
  set latest [tcl::mathfunc::max {*}$middles]
  set latest_late [tcl::mathfunc::max {*}$lates]
  set skew [expr {$latest - $earliest}]
  set latest_pin ""
  dict for {pin times} $found {
    if {[lindex $times 0] == $latest} {
      set latest_pin $pin
      break
    }
  }
  set port_gap 0.0
  set port_worst ""
  foreach pin $port_pins {
    set gap [expr {abs([lindex [dict get $found $pin] 0] - $mean)}]
    if {$gap > $port_gap} {
      set port_gap $gap
      set port_worst $pin
    }
  }
  puts [format "clock_report: %-7s insertion mean %.1f ps, latest %.1f ps (late %.1f), earliest %.1f ps" \
    $corner $mean $latest $latest_late $earliest]
  puts [format "clock_report: %-7s latest register %s" $corner $latest_pin]
  puts [format "clock_report: %-7s skew %.1f ps, port registers within %.1f ps of the mean (worst %s)" \
    $corner $skew $port_gap $port_worst]
  if {$corner eq "slow" && $latest > $insertion_limit} {
    lappend failures [format "insertion %.1f ps at slow, limit %.0f" $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps at %s, limit %.0f" $skew $corner $skew_limit]
  }
  if {$port_gap > $port_limit} {
    lappend failures [format "port register %s %.1f ps off the mean at %s, limit %.0f" $port_worst $port_gap $corner $port_limit]
  }
}

# Measure the clock-pin slew at typical
set typical_slew -1.0
set slew_pin ""
foreach pin $sinks {
  with_output_to_variable text [list report_slews -scenes typical -digits 2 [get_pins $pin]]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "clock_report: no typical slew at $pin"
  }
  foreach slew [list $rise $fall] {
    if {$slew > $typical_slew} {
      set typical_slew $slew
      set slew_pin $pin
    }
  }
}
puts [format "clock_report: clock-pin slew %.1f ps at typical at %s" $typical_slew $slew_pin]
if {$typical_slew > $slew_limit} {
  lappend failures [format "clock-pin slew %.1f ps at typical, limit %.0f" $typical_slew $slew_limit]
}

# Count the SLVT share of the instances
# Taps and fillers are left out, since they carry no logic.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "clock_report: SLVT %d of %d instances, %.1f%%" $slvt $cells $share]
if {$share > $slvt_limit} {
  lappend failures [format "SLVT share %.1f%%, limit %.0f%%" $share $slvt_limit]
}

# Judge
if {[llength $failures]} {
  foreach failure $failures {
    puts "clock_report: FAIL $failure"
  }
  puts "clock_report: [llength $failures] targets missed"
  exit 1
}
puts "clock_report: PASS"
