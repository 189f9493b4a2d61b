# Floorplan, 1.25 GHz grade

# Take the base floorplan
# The base script sizes the core, places the macros, taps and pins by query, swaps in the scan
# flops and builds the stock grid, so the grade's floorplan is e02's.
source [file join [file dirname [info script]] .. floorplan.tcl]

# Build the grade's grid in place of the stock one
pdngen -ripup
pdngen -reset
source [file join [file dirname [info script]] pdn.tcl]

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
