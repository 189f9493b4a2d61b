# Timing view of one corner

# Read the libraries of the corner
# Each corner's view is written in a session of its own, since a session with several corners
# gives the fast view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach lib $::env(CELL_LIBS) {
  read_liberty [string map [list _SS_ $suffix] $lib]
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_INPUT)
set views $::env(VIEW_DIR)

# Check the cut resistances
# The flow gives V1 to V9 their resistance before the layout is saved, and the database carries
# it. A database without it would have every via priced at zero.
foreach name {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {[[[ord::get_db_tech] findLayer $name] getResistance] <= 0} {
    error "$name has no resistance in $::env(DESIGN_INPUT)"
  }
}

# Write the abstract
# It is the same at every corner, so only the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/epf.lef
}

# Extract the parasitics
# The kit has one set of extraction rules, so every corner extracts the same wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/epf_$corner.spef
read_spef $views/epf_$corner.spef

# Read the hand-off constraints
# They are the functional constraints without the input driving cells, since the timing model
# would count the clock port's driver into every arc. They are read after the parasitics, so
# that the port budgets count from the extracted tree's mean arrival.
set ::env(EPF_MODE) func
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(VIEW_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*not found.*$} $messages unmatched]} {
  error "the hand-off constraints name something that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]

# Write the view
write_timing_model -library_name epf_$corner -cell_name epf $views/epf_$corner.lib
puts [format "views: %s setup worst %.1f ps, hold worst %.1f ps, model epf_%s.lib" $corner \
  [worst_slack -max] [worst_slack -min] $corner]
