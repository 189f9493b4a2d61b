# Column derivative
# The derivative is a new layout of revision 1.2 in a 2:3 outline with the lanes on the south and
# north edges. It has a build folder of its own and starts from the revision 1.2 netlist. Its
# floorplan, clock plan, scan stitch and spare placement are files of its own under flow/column;
# every other stage runs the base script with the derivative's settings.

include flow/column/config.mk

COLUMN := build/column
COLUMN_FLOW := $(COLUMN)/flow
COLUMN_LOGS := $(COLUMN_FLOW)/logs
COLUMN_REPORTS := $(COLUMN_FLOW)/reports
COLUMN_SETTINGS := flow/config.mk flow/column/config.mk
COLUMN_SIGNOFF_OUT := build/signoff/epf_column

.PHONY: column column-floorplan column-place column-ir-estimate column-early

# Run a layout stage: $(call column_stage,OUTPUT,SCRIPT,INPUT,PREFIX,EXTRA_ENV)
column_stage = @mkdir -p $(COLUMN_LOGS) $(COLUMN_REPORTS); echo "column $(1): log in $(COLUMN_LOGS)/$(1).log"; \
  $(COLUMN_ENV) $(5) DESIGN_INPUT=$(3) STAGE_OUTPUT=$(COLUMN_FLOW)/$(1) REPORT_DIR=$(COLUMN_REPORTS) \
  $(PNR_RUN) $(2) > $(COLUMN_LOGS)/$(1).log 2>&1 || { tail -30 $(COLUMN_LOGS)/$(1).log; exit 1; }; \
  grep -E '^($(4)): ' $(COLUMN_LOGS)/$(1).log | tee $(COLUMN_REPORTS)/$(1)_summary.txt

# Floorplan, pins, grid and scan swap
column-floorplan: $(COLUMN_FLOW)/floorplan.def

$(COLUMN_FLOW)/floorplan.odb $(COLUMN_FLOW)/floorplan.def &: $(call sums,$(METAL)/synth.v $(SDC_FILE) $(COLUMN_SETTINGS) \
                  flow/setup.tcl flow/column/floorplan.tcl flow/pdn.tcl flow/scan.tcl)
	$(call column_stage,floorplan,flow/column/floorplan.tcl,$(METAL)/synth.v,floorplan|grid)

# Placement with the chains left open
column-place: $(COLUMN_FLOW)/placed.def

$(COLUMN_FLOW)/placed.odb $(COLUMN_FLOW)/placed.def $(COLUMN_FLOW)/placed.v &: $(call sums,$(COLUMN_FLOW)/floorplan.odb \
                  $(SDC_FILE) $(COLUMN_SETTINGS) flow/setup.tcl flow/place.tcl flow/scan.tcl)
	$(call column_stage,placed,flow/place.tcl,$(COLUMN_FLOW)/floorplan.odb,place,SCAN_AFTER_CLOCK_TREE=1)

# Drop estimate at placement and the derivative's bump feed points
column-ir-estimate: $(COLUMN_FLOW)/placed.odb
	@mkdir -p $(COLUMN_REPORTS)
	$(COLUMN_ENV) DESIGN_INPUT=$(COLUMN_FLOW)/placed.odb REPORT_DIR=$(COLUMN_REPORTS) \
	  $(PNR_RUN) scripts/ir_estimate.tcl > $(COLUMN_LOGS)/ir_estimate.log 2>&1 || { tail -30 $(COLUMN_LOGS)/ir_estimate.log; exit 1; }
	grep '^ir_estimate: ' $(COLUMN_LOGS)/ir_estimate.log
