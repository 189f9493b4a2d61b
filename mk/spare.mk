# Spare cells: layout e03
# The spare clusters are placed on the hand-off layout e02 in free sites among each unit's own
# cells. Only their tie nets are routed, with every other net's wiring held as it is.

SPARE_START ?= $(BUILD)/block_eco
SPARE_DIR := $(BUILD)/spare_eco
SPARE_SIGNOFF_OUT := build/signoff/epf_spare
SPARE_LAYERS := M2 M4

.PHONY: spare-eco spare-signoff spare-own-checks spare-compare spare-equivalence
spare-eco: $(BUILD)/spare_eco.def $(BUILD)/spare_eco.gds $(BUILD)/spare_eco.png

# Plan the clusters from the units' cells
$(SPARE_DIR)/plan.tsv $(SPARE_DIR)/plan.txt &: $(call sums,$(SPARE_START).def scripts/spare_plan)
	@mkdir -p $(SPARE_DIR) $(LOGS)
	python3 scripts/spare_plan $(SPARE_START).def $(SPARE_DIR)/plan.tsv $(SPARE_DIR)/plan.txt \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(LOGS)/spare_plan.log 2>&1 || { tail -20 $(LOGS)/spare_plan.log; exit 1; }
	grep '^spare_plan: ' $(LOGS)/spare_plan.log

# Place the clusters and tie their inputs
$(SPARE_DIR)/placed.odb $(SPARE_DIR)/placed.def $(SPARE_DIR)/placed.nets &: \
                  $(call sums,$(SPARE_START).odb $(SPARE_DIR)/plan.tsv flow/config.mk flow/spare_eco.tcl) \
                  $(call values,FILL_CELLS)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "spare_eco: log in $(LOGS)/spare_eco.log"
	DESIGN_INPUT=$(SPARE_START).odb SPARE_PLAN=$(SPARE_DIR)/plan.tsv STAGE_OUTPUT=$(SPARE_DIR)/placed \
	  REPORT_DIR=$(BUILD)/reports \
	  $(PNR_RUN) flow/spare_eco.tcl > $(LOGS)/spare_eco.log 2>&1 || { tail -30 $(LOGS)/spare_eco.log; exit 1; }
	grep '^spare_eco: ' $(LOGS)/spare_eco.log | tee $(BUILD)/reports/spare_eco_summary.txt

# Route the tie nets with every other net held
$(SPARE_DIR)/routed.def: $(call sums,$(SPARE_DIR)/placed.def $(SPARE_DIR)/placed.nets scripts/held_route \
                  flow/route_held.tcl) $(call values,SPARE_LAYERS)
	$(call held_route,$(SPARE_DIR),$(SPARE_LAYERS),spare_eco)

# Database, netlist and checks of the routed layout
$(BUILD)/spare_eco.odb $(BUILD)/spare_eco.def $(BUILD)/spare_eco.v &: \
                  $(call sums,$(SPARE_DIR)/routed.def flow/held_finish.tcl)
	$(call held_finish,$(SPARE_DIR),$(BUILD)/spare_eco,spare_eco)

$(BUILD)/spare_eco.gds: $(call sums,$(BUILD)/spare_eco.def scripts/gds_merge.py)
	@echo "spare_eco: merging the GDS, log in $(LOGS)/spare_eco_gds.log"
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/spare_eco.def $@ \
	  "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" "$(GDS_FILES)" > $(LOGS)/spare_eco_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/spare_eco_gds.log; exit 1; }
	grep '^gds_merge: ' $(LOGS)/spare_eco_gds.log

# Picture of e03 with its spare cells in red
$(BUILD)/spare_eco.png: $(call sums,$(BUILD)/spare_eco.def $(BUILD)/reports/spare_eco_cells.txt scripts/block_picture.py)
	$(PYTHON_EXE) scripts/block_picture.py $(BUILD)/spare_eco.def $(BUILD)/reports/spare_eco_cells.txt $@ 900 \
	  $(CELL_LEFS) $(MACRO_LEFS) > $(LOGS)/spare_eco_picture.log 2>&1 || { tail -20 $(LOGS)/spare_eco_picture.log; exit 1; }
	grep '^block_picture: ' $(LOGS)/spare_eco_picture.log

# Compare e03 with its placed copy: only the tie nets may have new wiring
spare-compare: $(BUILD)/spare_eco.def $(SPARE_DIR)/placed.def $(SPARE_DIR)/placed.nets
	python3 scripts/held_route compare $(SPARE_DIR)/placed.def $(BUILD)/spare_eco.def --nets $(SPARE_DIR)/placed.nets

# Equivalence of e03's netlist with the revision 1.1 RTL
spare-equivalence: $(BUILD)/spare_eco.v $(BLOCK)/synth.v
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(BUILD)/spare_eco.v EQUIV_RTL="$(BLOCK_RTL_FILES)" \
	  EQUIV_SYNTH=$(BLOCK)/synth.v EQUIV_STAGES=$(BLOCK)/synth_stages EQUIV_DIR=$(SPARE_DIR)/equivalence

# Own checks on e03
# They are e02's, with the spare rules of the floorplan check and their failing cases, the hold
# census beside e02's, the wiring comparison and the proof against the revision 1.1 RTL.
SPARE_OWN_MAKE = $(MAKE) --no-print-directory LAYOUT=$(BUILD)/spare_eco SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) \
  OWN_REPORTS=$(SPARE_DIR)/reports FLOORPLAN_SPARES=1 FLOORPLAN_DEF=$(BUILD)/spare_eco.def \
  HOLD_REFERENCE=$(BUILD)/block_eco.v FIGURES_BAD=$(SPARE_DIR)/figures_bad SCAN_RTL=$(BLOCK)/rtl

spare-own-checks: $(BUILD)/spare_eco.def $(BUILD)/spare_eco.v $(BUILD)/block_eco.v
	$(SPARE_OWN_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) check-floorplan-spare-bad spare-compare spare-equivalence"

# Whole sign-off of e03 with its own checks
spare-signoff: spare-eco
	@status=0; signoff run signoff/epf_spare.toml --out $(SPARE_SIGNOFF_OUT) || status=$$?; \
	  $(MAKE) --no-print-directory spare-own-checks || status=1; \
	  exit $$status

# Held routing of an ECO's changed nets
# The nets that the ECO changed are routed in a scratch copy of its DEF in which every other
# routed net is special wiring, on the given layers only, and their new wiring is then spliced
# into the ECO's DEF. held_route compares the result with the start so no other wire moved. Extra
# options in the fourth argument go to both steps.
define held_route
	@echo "$(3): routing the nets of $(1)/placed.nets with every other net held, log in $(LOGS)/$(3)_route.log"
	python3 scripts/held_route hold $(1)/placed.def $(1)/placed.nets $(1)/held.def $(4) > $(LOGS)/$(3)_route.log 2>&1 \
	  || { tail -20 $(LOGS)/$(3)_route.log; exit 1; }
	HELD_DEF=$(1)/held.def HELD_ROUTED_DEF=$(1)/held_routed.def ROUTE_MIN_LAYER=$(word 1,$(2)) \
	  ROUTE_MAX_LAYER=$(word 2,$(2)) REPORT_DIR=$(1) \
	  $(PNR_RUN) flow/route_held.tcl >> $(LOGS)/$(3)_route.log 2>&1 || { tail -30 $(LOGS)/$(3)_route.log; exit 1; }
	python3 scripts/held_route splice $(1)/placed.def $(1)/held_routed.def $(1)/placed.nets $(1)/routed.def $(4) \
	  >> $(LOGS)/$(3)_route.log 2>&1 || { tail -20 $(LOGS)/$(3)_route.log; exit 1; }
	grep -h '^route_held: \|^held_route: ' $(LOGS)/$(3)_route.log
endef

define held_finish
	@echo "$(3): database and netlist of $(1)/routed.def, log in $(LOGS)/$(3)_finish.log"
	HELD_ROUTED_DEF=$(1)/routed.def STAGE_OUTPUT=$(2) \
	  $(PNR_RUN) flow/held_finish.tcl > $(LOGS)/$(3)_finish.log 2>&1 || { tail -30 $(LOGS)/$(3)_finish.log; exit 1; }
	grep '^held_finish: ' $(LOGS)/$(3)_finish.log
endef
