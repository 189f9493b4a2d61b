# Flow settings, column derivative

# The derivative takes every setting of flow/config.mk and the revision 1.2 netlist, and changes
# only those below. Its stages read them from the environment that COLUMN_ENV gives.

# Outline
# The core keeps p01's die area at about 2:3 with its long side north-south, on whole row pairs
# and sites.
COLUMN_CORE_WIDTH := 203.04
COLUMN_CORE_HEIGHT := 305.64

# Regions from south to north
# The south region holds the ingress registers, the north region the reorder buffers, and the
# central channel between the bank rows the crossbar where it meets the central column.
COLUMN_SOUTH_REGION := 22.14
COLUMN_CENTRAL_CHANNEL := 35.1
COLUMN_CENTRAL_COLUMN := 35.0
COLUMN_TABLE_GAP := 1.08

# Pins
# The lane pins stand on M5, which runs north-south, and the clock, test and reset pins on M4.
COLUMN_PIN_LAYER_LANES := M5
COLUMN_PIN_LAYER_WEST := M4
COLUMN_PORT_STRIP := 3.24
COLUMN_CLOCK_CORNER := 10.8

COLUMN_ENV = CORE_WIDTH=$(COLUMN_CORE_WIDTH) CORE_HEIGHT=$(COLUMN_CORE_HEIGHT) \
  SOUTH_REGION=$(COLUMN_SOUTH_REGION) CENTRAL_CHANNEL=$(COLUMN_CENTRAL_CHANNEL) \
  CENTRAL_COLUMN=$(COLUMN_CENTRAL_COLUMN) TABLE_GAP=$(COLUMN_TABLE_GAP) \
  PIN_LAYER_LANES=$(COLUMN_PIN_LAYER_LANES) PIN_LAYER_WEST=$(COLUMN_PIN_LAYER_WEST) PORT_STRIP=$(COLUMN_PORT_STRIP) CLOCK_CORNER=$(COLUMN_CLOCK_CORNER)

# Spare cells
# The clusters are planned within 23 um of every placed cell and signal pin, so that the hold and
# repair buffers that come later stay within the 25 um of the spare rule.
COLUMN_SPARE_REACH := 23
