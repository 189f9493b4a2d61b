# Database of a held-routed ECO

# Read the kit and the routed DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_ROUTED_DEF)
set block [ord::get_db_block]

# Give the layers the start database's resistance and capacitance
# A database read from DEF takes the technology LEF's layers, which carry none, so the layers get
# the values that the flow set on the start database, as flow/corners.tcl sets them. The first
# library sets the units that the values are given in.
read_liberty [lindex $::env(CELL_LIBS) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Check the rows and the supply
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the layout
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(STAGE_OUTPUT).v

# Count the cells
set cells 0
set fillers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $::env(FILL_CELLS)} {
    incr fillers
  } elseif {$name ne $::env(TAP_CELL)} {
    incr cells
  }
}
puts "held_finish: $cells cells and macros without taps and fillers, $fillers fillers"
