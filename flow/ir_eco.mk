# Drop ECO settings
# They stay apart from the base's settings, so that a change here reruns only the ECO.

# A 2 um tile is hot above IR_HOT_SHARE of the goal; a rail end farther than IR_RAIL_REACH_UM from
# an M5 strap of its net gets a strap, and clock pad buffers in a hot window move IR_SPREAD_UM
# out of it, IR_PAD_GAP_UM apart.
export IR_SUPPLY_V = 0.63
export IR_GOAL_PCT = 1.6
export IR_HOT_SHARE = 0.9
export IR_TILE_UM = 2.0
export IR_RAIL_REACH_UM = 3.0
export IR_SPREAD_UM = 5.0
export IR_PAD_GAP_UM = 1.5
