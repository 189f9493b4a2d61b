# Revision 1.2: routed copies as a metal-only ECO (layout m01)
# The revision 1.2 patch is applied after the block mask patch to a copy under build/metal, which
# is synthesized on its own. The change is made on e03 with its spare cells: only connections
# change, on M1 to M4, and every other net and every cell stays as it is.

METAL := build/metal
METAL_RTL_FILES := $(addprefix $(METAL)/,$(RTL_FILES))
METAL_START ?= $(BUILD)/spare_eco
METAL_DIR := $(BUILD)/metal_eco
METAL_SIGNOFF_OUT := build/signoff/epf_metal
METAL_LAYERS := M2 M4
METAL_HELD_LAYERS := M5,M6,M7,M8,M9,V4,V5,V6,V7,V8,V9
# Cut of the source port decode and its gates
METAL_CUT := fewest
METAL_SPLIT := 0
METAL_FAST := all

.PHONY: metal-rtl metal-synth metal-eco metal-equivalence metal-compare metal-compare-bad metal-signoff \
        metal-own-checks

# Apply both patches to a copy
metal-rtl: $(METAL)/patched.stamp

$(METAL)/patched.stamp: $(call sums,eco/block_mask.patch eco/routed_copy.patch $(BLOCK_SOURCES))
	rm -rf $(METAL)/rtl $(METAL)/model $(METAL)/tb
	mkdir -p $(METAL)
	cp -r rtl model tb $(METAL)/
	patch -p1 -s -d $(METAL) < eco/block_mask.patch
	patch -p1 -s -d $(METAL) < eco/routed_copy.patch
	touch $@
	@echo "metal-rtl: eco/block_mask.patch and eco/routed_copy.patch applied to a copy in $(METAL)"

# Synthesize the patched copy
metal-synth: $(METAL)/synth.v

$(METAL_RTL_FILES): $(METAL)/patched.stamp ;

$(METAL)/synth.v: $(call sums,$(METAL_RTL_FILES) $(SDC_FILE) $(SYNTH_TOOL_FILES)) \
                  $(call values,ROB_DEPTH DONT_USE CELL_LIBS MACRO_LIBS)
	@mkdir -p $(METAL)/logs $(METAL)/reports
	@echo "metal-synth: log in $(METAL)/logs/synth.log"
	rm -rf $(METAL)/synth_stages
	RTL_FILES="$(METAL_RTL_FILES)" SYNTH_OUTPUT=$@ SYNTH_STAGES=$(METAL)/synth_stages $(SYNTH_RUN) \
	  > $(METAL)/logs/synth.log 2>&1 || { tail -30 $(METAL)/logs/synth.log; exit 1; }
	python3 scripts/cell_stats $@ > $(METAL)/reports/synth_cells.txt || { cat $(METAL)/reports/synth_cells.txt; exit 1; }
	cat $(METAL)/reports/synth_cells.txt

# Layout
metal-eco: $(BUILD)/metal_eco.def $(BUILD)/metal_eco.gds $(BUILD)/metal_eco.png $(METAL_DIR)/timing.txt

# Find the cut in e03's netlist and map it onto spares
$(METAL_DIR)/patch.tcl $(METAL_DIR)/patch.json $(METAL_DIR)/used.txt &: $(call sums,$(METAL_START).v $(METAL_START).def scripts/metal_eco_patch) \
                  $(call values,CELL_LIBS METAL_CUT METAL_SPLIT METAL_FAST)
	@mkdir -p $(METAL_DIR) $(LOGS)
	python3 scripts/metal_eco_patch $(METAL_START).v $(METAL_START).def $(METAL_DIR)/patch.tcl $(METAL_DIR)/patch.json \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --lib $(CELL_LIBS) --cut $(METAL_CUT) --split $(METAL_SPLIT) --fast $(METAL_FAST) --used $(METAL_DIR)/used.txt \
	  > $(LOGS)/metal_eco_patch.log 2>&1 || { tail -20 $(LOGS)/metal_eco_patch.log; exit 1; }
	grep '^metal_eco_patch: ' $(LOGS)/metal_eco_patch.log

# Connect the spares and time the cut before routing
$(METAL_DIR)/placed.odb $(METAL_DIR)/placed.def $(METAL_DIR)/placed.nets &: \
                  $(call sums,$(METAL_START).odb $(METAL_DIR)/patch.tcl $(SDC_FILE) flow/config.mk flow/corners.tcl \
                  flow/metal_eco.tcl)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "metal_eco: log in $(LOGS)/metal_eco.log"
	DESIGN_INPUT=$(METAL_START).odb METAL_PATCH=$(METAL_DIR)/patch.tcl STAGE_OUTPUT=$(METAL_DIR)/placed \
	  REPORT_DIR=$(METAL_DIR) \
	  $(PNR_RUN) flow/metal_eco.tcl > $(LOGS)/metal_eco.log 2>&1 || { tail -30 $(LOGS)/metal_eco.log; exit 1; }
	grep '^metal_eco: ' $(LOGS)/metal_eco.log | tee $(BUILD)/reports/metal_eco_summary.txt

# Route the changed nets on M2 to M4 with every other net held
# A changed net keeps its wires from M5 up as they are, and its new route joins their V4 vias.
$(METAL_DIR)/routed.def: $(call sums,$(METAL_DIR)/placed.def $(METAL_DIR)/placed.nets scripts/held_route \
                  flow/route_held.tcl) $(call values,METAL_LAYERS)
	$(call held_route,$(METAL_DIR),$(METAL_LAYERS),metal_eco,--keep-layers $(METAL_HELD_LAYERS))

$(BUILD)/metal_eco.odb $(BUILD)/metal_eco.def $(BUILD)/metal_eco.v &: \
                  $(call sums,$(METAL_DIR)/routed.def flow/held_finish.tcl)
	$(call held_finish,$(METAL_DIR),$(BUILD)/metal_eco,metal_eco)

# Time the routed change
$(METAL_DIR)/timing.txt: $(call sums,$(BUILD)/metal_eco.odb $(SDC_FILE) flow/corners.tcl flow/eco_timing.tcl)
	DESIGN_INPUT=$(BUILD)/metal_eco.odb ECO_NETS="routed_gate_*" \
	  $(PNR_RUN) flow/eco_timing.tcl > $(LOGS)/metal_eco_timing.log 2>&1 || { tail -30 $(LOGS)/metal_eco_timing.log; exit 1; }
	grep '^eco_timing: ' $(LOGS)/metal_eco_timing.log | tee $@

$(BUILD)/metal_eco.gds: $(call sums,$(BUILD)/metal_eco.def scripts/gds_merge.py)
	@echo "metal_eco: merging the GDS, log in $(LOGS)/metal_eco_gds.log"
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/metal_eco.def $@ \
	  "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" "$(GDS_FILES)" > $(LOGS)/metal_eco_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/metal_eco_gds.log; exit 1; }
	grep '^gds_merge: ' $(LOGS)/metal_eco_gds.log

# Compare m01 with e03: the cells, fill and special wiring, every net but the changed ones, and
# every shape on M5 and above must be the same
metal-compare: $(BUILD)/metal_eco.def $(METAL_START).def $(METAL_DIR)/placed.nets
	python3 scripts/held_route compare $(METAL_START).def $(BUILD)/metal_eco.def --nets $(METAL_DIR)/placed.nets \
	  --layers-held $(METAL_HELD_LAYERS)

# Equivalence of the metal ECO's netlist with the revision 1.2 RTL
metal-equivalence: $(BUILD)/metal_eco.v $(METAL)/synth.v
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(BUILD)/metal_eco.v EQUIV_RTL="$(METAL_RTL_FILES)" \
	  EQUIV_SYNTH=$(METAL)/synth.v EQUIV_STAGES=$(METAL)/synth_stages EQUIV_DIR=$(METAL)/equivalence

# Move one M5 segment of a changed net in a copy of m01 and expect the comparison to fail
METAL_COMPARE_BAD := $(METAL_DIR)/compare_bad
metal-compare-bad: $(BUILD)/metal_eco.def $(METAL_START).def $(METAL_DIR)/placed.nets
	@mkdir -p $(METAL_COMPARE_BAD)
	perl -pe 'if (!$$done && /^(\s+NEW M5 \( )(\d+) (\d+)( \).*)$$/) { $$_ = $$1 . $$2 . " " . ($$3 + 144) . $$4 . "\n"; $$done = 1 }' \
	  $(BUILD)/metal_eco.def > $(METAL_COMPARE_BAD)/moved.def
	cmp -s $(BUILD)/metal_eco.def $(METAL_COMPARE_BAD)/moved.def && { echo "metal-compare-bad: no M5 segment was moved"; exit 1; } || true
	if python3 scripts/held_route compare $(METAL_START).def $(METAL_COMPARE_BAD)/moved.def --nets $(METAL_DIR)/placed.nets \
	  --layers-held $(METAL_HELD_LAYERS) > $(METAL_COMPARE_BAD)/moved.txt 2>&1; then \
	  echo "metal-compare-bad: the comparison passed a moved M5 segment"; exit 1; fi
	grep 'FAIL.*M5' $(METAL_COMPARE_BAD)/moved.txt \
	  || { echo "metal-compare-bad: the comparison did not fail on M5"; tail -5 $(METAL_COMPARE_BAD)/moved.txt; exit 1; }
	@echo "metal-compare-bad: the comparison failed on a moved M5 segment, as it must"

# Own checks on m01
# They are e03's, with the spares that the change used exempt from the tie rule, the proof
# against the revision 1.2 RTL, and the comparison of the wiring with e03's.
METAL_OWN_MAKE = $(MAKE) --no-print-directory LAYOUT=$(BUILD)/metal_eco SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) \
  OWN_REPORTS=$(METAL_DIR)/reports FLOORPLAN_SPARES=1 FLOORPLAN_DEF=$(BUILD)/metal_eco.def \
  SPARES_USED=$(METAL_DIR)/used.txt HOLD_REFERENCE=$(BUILD)/block_eco.v FIGURES_BAD=$(METAL_DIR)/figures_bad \
  SCAN_RTL=$(METAL)/rtl

metal-own-checks: $(BUILD)/metal_eco.def $(BUILD)/metal_eco.v $(BUILD)/block_eco.v $(METAL_DIR)/used.txt
	$(METAL_OWN_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) metal-compare metal-compare-bad metal-equivalence"

# Whole sign-off of m01 and its own checks
metal-signoff: metal-eco
	@status=0; signoff run signoff/epf_metal.toml --out $(METAL_SIGNOFF_OUT) || status=$$?; \
	  $(MAKE) --no-print-directory metal-own-checks || status=1; \
	  exit $$status

# Picture of m01: spare cells in red, those that the change used in blue
$(BUILD)/metal_eco.png: $(call sums,$(BUILD)/metal_eco.def $(BUILD)/reports/spare_eco_cells.txt $(METAL_DIR)/used.txt \
                  scripts/block_picture.py)
	awk 'NR == FNR { used[$$1] = 1; next } /_tie(lo|hi)$$/ { next } { print $$1 ($$1 in used ? " used" : "") }' \
	  $(METAL_DIR)/used.txt $(BUILD)/reports/spare_eco_cells.txt > $(METAL_DIR)/picture_cells.txt
	$(PYTHON_EXE) scripts/block_picture.py $(BUILD)/metal_eco.def $(METAL_DIR)/picture_cells.txt $@ 900 \
	  $(CELL_LEFS) $(MACRO_LEFS) > $(LOGS)/metal_eco_picture.log 2>&1 || { tail -20 $(LOGS)/metal_eco_picture.log; exit 1; }
	grep '^block_picture: ' $(LOGS)/metal_eco_picture.log
