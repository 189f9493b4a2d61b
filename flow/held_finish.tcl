# Database of a held-routed ECO

# Read the kit and the routed DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_ROUTED_DEF)
set block [ord::get_db_block]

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
