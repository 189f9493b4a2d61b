# Flow settings, 1.25 GHz grade

# The grade takes every setting of flow/config.mk, so its outline, macros, pins, grid straps and
# scan chains are e02's, and changes only those below. Its stages read them from the
# environment that G125_ENV gives.

# Constraints
G125_SDC := constraints/epf_g125.sdc

# RTL patches of the grade
# Each is applied in order to the revision 1.1 copy.
G125_PATCHES :=

# Power grid
# A rail end farther than G125_RAIL_REACH_UM from an M5 strap of its net gets a strap of its own.
G125_RAIL_REACH_UM := 3.0

# Clock tree
# A chain of clock pad buffers within G125_PAD_EDGE_UM of the core's top or bottom edge is set out
# G125_PAD_GAP_UM apart.
G125_PAD_GAP_UM := 1.5
G125_PAD_EDGE_UM := 12

# ECO on the routed database
# A clock branch more than G125_CLOCK_LATE_PS late for the common target, or with a register later
# than G125_CLOCK_LATEST_PS at SS, loses pads; the insertion limit is 350 ps.
G125_CLOCK_LATE_PS := 6
G125_CLOCK_LATEST_PS := 344

G125_ENV = SDC_FILE=$(G125_SDC) IR_RAIL_REACH_UM=$(G125_RAIL_REACH_UM) IR_PAD_GAP_UM=$(G125_PAD_GAP_UM) \
  IR_PAD_EDGE_UM=$(G125_PAD_EDGE_UM) CLOCK_LATE_PS=$(G125_CLOCK_LATE_PS) \
  CLOCK_LATEST_PS=$(G125_CLOCK_LATEST_PS)
