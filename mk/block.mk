# Revision 1.1: egress block mask as a functional ECO
# The frozen RTL, model and bench stay as they are. The patch is applied to a copy under
# build/block, which is synthesized on its own and proved against the ECO layout.

BLOCK := build/block
BLOCK_SOURCES := $(RTL_FILES) $(wildcard model/*.sv) tb/epf_tb.sv
BLOCK_RTL_FILES := $(addprefix $(BLOCK)/,$(RTL_FILES))

.PHONY: block-rtl block-synth

# Apply the patch to a copy
block-rtl: $(BLOCK)/patched.stamp

$(BLOCK)/patched.stamp: $(call sums,eco/block_mask.patch $(BLOCK_SOURCES))
	rm -rf $(BLOCK)/rtl $(BLOCK)/model $(BLOCK)/tb
	mkdir -p $(BLOCK)
	cp -r rtl model tb $(BLOCK)/
	patch -p1 -s -d $(BLOCK) < eco/block_mask.patch
	touch $@
	@echo "block-rtl: eco/block_mask.patch applied to a copy in $(BLOCK)"

# Synthesize the patched copy
block-synth: $(BLOCK)/synth.v

# Only a change of the patched RTL's content resynthesizes, not one of the bench
$(BLOCK_RTL_FILES): $(BLOCK)/patched.stamp ;

$(BLOCK)/synth.v: $(call sums,$(BLOCK_RTL_FILES) $(SDC_FILE) $(SYNTH_TOOL_FILES)) \
                  $(call values,ROB_DEPTH DONT_USE CELL_LIBS MACRO_LIBS)
	@mkdir -p $(BLOCK)/logs $(BLOCK)/reports
	@echo "block-synth: log in $(BLOCK)/logs/synth.log"
	rm -rf $(BLOCK)/synth_stages
	RTL_FILES="$(BLOCK_RTL_FILES)" SYNTH_OUTPUT=$@ SYNTH_STAGES=$(BLOCK)/synth_stages $(SYNTH_RUN) \
	  > $(BLOCK)/logs/synth.log 2>&1 || { tail -30 $(BLOCK)/logs/synth.log; exit 1; }
	python3 scripts/cell_stats $@ > $(BLOCK)/reports/synth_cells.txt || { cat $(BLOCK)/reports/synth_cells.txt; exit 1; }
	cat $(BLOCK)/reports/synth_cells.txt

# Layout ECO on the hand-off layout
# The netlist patch is found in the hand-off netlist and written as network edits, which the
# layout script applies to the hand-off database before it places, clocks, stitches and routes
# the new cells.
BLOCK_ECO_START ?= $(BUILD)/ir_eco
BLOCK_ECO_DIR := $(BUILD)/block_eco
BLOCK_SIGNOFF_OUT := build/signoff/epf_block
.PHONY: block-eco
block-eco: $(BUILD)/block_eco.def $(BUILD)/block_eco.gds $(BUILD)/block_eco.png $(BUILD)/block_eco_added.png

$(BLOCK_ECO_DIR)/patch.tcl $(BLOCK_ECO_DIR)/patch.json &: $(call sums,$(BLOCK_ECO_START).v scripts/block_eco_patch) \
                  $(call values,CELL_LIBS)
	@mkdir -p $(BLOCK_ECO_DIR) $(LOGS)
	python3 scripts/block_eco_patch $(BLOCK_ECO_START).v $(BLOCK_ECO_DIR)/patch.tcl $(BLOCK_ECO_DIR)/patch.json \
	  $(CELL_LIBS) > $(LOGS)/block_eco_patch.log 2>&1 || { tail -20 $(LOGS)/block_eco_patch.log; exit 1; }
	grep '^block_eco_patch: ' $(LOGS)/block_eco_patch.log

$(BUILD)/block_eco.odb $(BUILD)/block_eco.def $(BUILD)/block_eco.v $(BUILD)/reports/block_eco_cells.txt &: \
                  $(call sums,$(BLOCK_ECO_START).odb $(BLOCK_ECO_DIR)/patch.tcl $(SDC_FILE) flow/config.mk \
                  flow/corners.tcl flow/block_eco.tcl)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "block_eco: log in $(LOGS)/block_eco.log"
	DESIGN_INPUT=$(BLOCK_ECO_START).odb STAGE_OUTPUT=$(BUILD)/block_eco REPORT_DIR=$(BUILD)/reports \
	  BLOCK_ECO_PATCH=$(BLOCK_ECO_DIR)/patch.tcl \
	  $(PNR_RUN) flow/block_eco.tcl > $(LOGS)/block_eco.log 2>&1 || { tail -30 $(LOGS)/block_eco.log; exit 1; }
	grep '^block_eco: ' $(LOGS)/block_eco.log | tee $(BUILD)/reports/block_eco_summary.txt

$(BUILD)/block_eco.gds: $(call sums,$(BUILD)/block_eco.def scripts/gds_merge.py)
	@echo "block_eco: merging the GDS, log in $(LOGS)/block_eco_gds.log"
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/block_eco.def $@ \
	  "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" "$(GDS_FILES)" > $(LOGS)/block_eco_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/block_eco_gds.log; exit 1; }
	grep '^gds_merge: ' $(LOGS)/block_eco_gds.log

$(BUILD)/block_eco.png $(BUILD)/block_eco_clock.png &: $(call sums,$(BUILD)/block_eco.def scripts/layout_picture.tcl)
	PICTURE_DEF=$(BUILD)/block_eco.def PICTURE_PNG=$(BUILD)/block_eco.png CLOCK_PICTURE_PNG=$(BUILD)/block_eco_clock.png \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/block_eco_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/block_eco_picture.log; exit 1; }
	@test -s $(BUILD)/block_eco.png -a -s $(BUILD)/block_eco_clock.png || { echo "block_eco: no picture written"; exit 1; }

# Equivalence of the ECO netlist with the patched RTL
.PHONY: block-equivalence
block-equivalence: $(BUILD)/block_eco.v $(BLOCK)/synth.v
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(BUILD)/block_eco.v EQUIV_RTL="$(BLOCK_RTL_FILES)" \
	  EQUIV_SYNTH=$(BLOCK)/synth.v EQUIV_STAGES=$(BLOCK)/synth_stages EQUIV_DIR=$(BLOCK)/equivalence

# Picture of the ECO with its added cells in red
$(BUILD)/block_eco_added.png: $(call sums,$(BUILD)/block_eco.def $(BUILD)/reports/block_eco_cells.txt scripts/block_picture.py)
	$(PYTHON_EXE) scripts/block_picture.py $(BUILD)/block_eco.def $(BUILD)/reports/block_eco_cells.txt $@ 900 \
	  $(CELL_LEFS) $(MACRO_LEFS) > $(LOGS)/block_eco_added.log 2>&1 || { tail -20 $(LOGS)/block_eco_added.log; exit 1; }
	grep '^block_picture: ' $(LOGS)/block_eco_added.log
