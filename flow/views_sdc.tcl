# Constraints of one mode

# Read the libraries at both corners
# The SRAMs' single view serves both corners.
define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib $::env(CELL_LIBS) {
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner fast $lib
}

# Read the layout and its parasitics
read_db $::env(DESIGN_INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_DIR)/epf_$corner.spef
}

# Read the constraints of the mode
# The port budgets count from the register nearest the tree's mean arrival at both corners, and
# the written file names that register as a fixed reference pin.
set mode $::env(EPF_MODE)
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*not found.*$} $messages unmatched]} {
  error "the $mode constraints name something that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]

# Write them flat
write_sdc $::env(VIEW_DIR)/epf_$mode.sdc
puts [format "views: %s setup worst %.1f ps, hold worst %.1f ps, constraints epf_%s.sdc" $mode \
  [worst_slack -max] [worst_slack -min] $mode]
