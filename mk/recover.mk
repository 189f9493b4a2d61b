# Scan and hold recovery: layout p01
# The chains of m01 are restitched locally where a link needs delay, so that its flops share their
# clock down to a leaf or its parent, and the hold buffers that the new links no longer need go.
# The changed nets are routed with every other net held; hold is then judged on the extracted
# wires and repaired where it still falls short of the base flow's margin.

RECOVER_START ?= $(BUILD)/metal_eco
RECOVER_DIR := $(BUILD)/recover_eco
RECOVER_REPAIR := $(RECOVER_DIR)/repair
RECOVER_SIGNOFF_OUT := build/signoff/epf_recover
RECOVER_LAYERS := M2 M7
# Hold margin of the base flow's repairs on extracted wires, and the guard that the plan keeps over
# it, since it judges a link without its buffers from the arrivals at their ends. On m01's first
# restitch 99% of the buffered links read at least 0.4 ps more than that judgement.
RECOVER_HOLD_MARGIN_PS := 5
RECOVER_GUARD_PS := 1
# Hold buffer of the repair, as the base flow's repairs chose for the chain links
RECOVER_HOLD_CELL := BUFx2_ASAP7_75t_R
RECOVER_CRITICAL_PS := 60
RECOVER_RADIUS_UM := 15
export RECOVER_HOLD_MARGIN_PS RECOVER_HOLD_CELL

.PHONY: recover-eco recover-plan recover-signoff recover-own-checks recover-compare recover-equivalence \
        recover-clock-caps recover-clock-splice recover-clock-splice-bad

recover-eco: $(BUILD)/recover_eco.def $(BUILD)/recover_eco.gds $(BUILD)/recover_eco.png

# Time m01 as sign-off times it
# The restitch reads the launch slacks at SS, the SI hold slacks at FF and the arrivals at FF.
RECOVER_START_STA := $(RECOVER_DIR)/start_sta
RECOVER_LAUNCH := $(RECOVER_START_STA)/func_slow/scan_flops.tsv
RECOVER_SI_SLACK := $(RECOVER_START_STA)/shift_fast/endpoints.tsv

$(RECOVER_LAUNCH) $(RECOVER_SI_SLACK) $(RECOVER_START_STA)/epf.spef &: \
                  $(call sums,$(RECOVER_START).odb $(RECOVER_START).def $(SDC_FILE) flow/eco_sta.tcl $(STA_TOOL_HOOK))
	$(MAKE) --no-print-directory eco-sta STA_INPUT=$(RECOVER_START).odb STA_DIR=$(RECOVER_START_STA)

$(RECOVER_DIR)/arrivals.tsv: $(call sums,$(RECOVER_START).odb $(RECOVER_START_STA)/epf.spef $(SDC_FILE) \
                  $(STA_TOOL_HOOK) flow/clock_arrivals.tcl)
	@mkdir -p $(RECOVER_DIR) $(LOGS)
	DESIGN_INPUT=$(RECOVER_START).odb ARRIVAL_FILE=$@ STA_SPEF=$(RECOVER_START_STA)/epf.spef STA_TOOL_HOOK=$(STA_TOOL_HOOK) \
	  $(PNR_RUN) flow/clock_arrivals.tcl > $(LOGS)/recover_arrivals.log 2>&1 || { tail -20 $(LOGS)/recover_arrivals.log; exit 1; }
	grep '^clock_arrivals: ' $(LOGS)/recover_arrivals.log

# Plan the restitch
recover-plan: $(RECOVER_DIR)/patch.tcl

$(RECOVER_DIR)/patch.tcl $(RECOVER_DIR)/nets.txt $(RECOVER_DIR)/plan.json $(RECOVER_DIR)/links.tsv \
  $(RECOVER_DIR)/picture_cells.txt &: \
                  $(call sums,$(RECOVER_START).def $(RECOVER_DIR)/arrivals.tsv $(RECOVER_LAUNCH) $(RECOVER_SI_SLACK) \
                  scripts/restitch_plan) \
                  $(call values,SCAN_CHAINS RECOVER_CRITICAL_PS RECOVER_RADIUS_UM RECOVER_HOLD_MARGIN_PS RECOVER_GUARD_PS)
	python3 scripts/restitch_plan $(RECOVER_START).def $(RECOVER_DIR) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --chains $(SCAN_CHAINS) --arrivals $(RECOVER_DIR)/arrivals.tsv --launch-slack $(RECOVER_LAUNCH) \
	  --si-slack $(RECOVER_SI_SLACK) --critical-ps $(RECOVER_CRITICAL_PS) --radius-um $(RECOVER_RADIUS_UM) \
	  --margin-ps $(RECOVER_HOLD_MARGIN_PS) --guard-ps $(RECOVER_GUARD_PS) \
	  > $(LOGS)/restitch_plan.log 2>&1 || { tail -20 $(LOGS)/restitch_plan.log; exit 1; }
	grep '^restitch_plan: ' $(LOGS)/restitch_plan.log

# Restitch and remove the buffers
$(RECOVER_DIR)/placed.odb $(RECOVER_DIR)/placed.def $(RECOVER_DIR)/placed.nets &: \
                  $(call sums,$(RECOVER_START).odb $(RECOVER_DIR)/patch.tcl $(RECOVER_DIR)/nets.txt \
                  $(METAL_DIR)/placed.nets flow/recover_eco.tcl)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "recover_eco: log in $(LOGS)/recover_eco.log"
	DESIGN_INPUT=$(RECOVER_START).odb RECOVER_PATCH=$(RECOVER_DIR)/patch.tcl RECOVER_NETS=$(RECOVER_DIR)/nets.txt \
	  RECOVER_WHOLE_NETS=$(METAL_DIR)/placed.nets STAGE_OUTPUT=$(RECOVER_DIR)/placed \
	  $(PNR_RUN) flow/recover_eco.tcl > $(LOGS)/recover_eco.log 2>&1 || { tail -30 $(LOGS)/recover_eco.log; exit 1; }
	grep '^recover_eco: ' $(LOGS)/recover_eco.log | tee $(BUILD)/reports/recover_eco_summary.txt

# Route the changed nets with every other net held
$(RECOVER_DIR)/routed.def: $(call sums,$(RECOVER_DIR)/placed.def $(RECOVER_DIR)/placed.nets scripts/held_route \
                  flow/route_held.tcl) $(call values,RECOVER_LAYERS)
	$(call held_route,$(RECOVER_DIR),$(RECOVER_LAYERS),recover_eco)

$(RECOVER_DIR)/restitched.odb $(RECOVER_DIR)/restitched.def $(RECOVER_DIR)/restitched.v &: \
                  $(call sums,$(RECOVER_DIR)/routed.def flow/held_finish.tcl)
	$(call held_finish,$(RECOVER_DIR),$(RECOVER_DIR)/restitched,recover_eco)

# Time the restitched layout as sign-off times it
RECOVER_MID_STA := $(RECOVER_DIR)/restitched_sta
$(RECOVER_MID_STA)/epf.spef $(RECOVER_MID_STA)/func_slow/summary.txt &: \
                  $(call sums,$(RECOVER_DIR)/restitched.odb $(RECOVER_DIR)/restitched.def $(SDC_FILE) flow/eco_sta.tcl \
                  $(STA_TOOL_HOOK))
	$(MAKE) --no-print-directory eco-sta STA_INPUT=$(RECOVER_DIR)/restitched.odb STA_DIR=$(RECOVER_MID_STA)

# Repair hold on the extracted wires
$(RECOVER_REPAIR)/placed.odb $(RECOVER_REPAIR)/placed.def $(RECOVER_REPAIR)/placed.nets &: \
                  $(call sums,$(RECOVER_DIR)/restitched.odb $(RECOVER_MID_STA)/epf.spef $(SDC_FILE) $(STA_TOOL_HOOK) \
                  flow/recover_hold.tcl) $(call values,RECOVER_HOLD_MARGIN_PS RECOVER_HOLD_CELL FILL_CELLS)
	@mkdir -p $(RECOVER_REPAIR) $(LOGS)
	@echo "recover_hold: log in $(LOGS)/recover_hold.log"
	DESIGN_INPUT=$(RECOVER_DIR)/restitched.odb STA_SPEF=$(RECOVER_MID_STA)/epf.spef STA_TOOL_HOOK=$(STA_TOOL_HOOK) \
	  STAGE_OUTPUT=$(RECOVER_REPAIR)/placed \
	  $(PNR_RUN) flow/recover_hold.tcl > $(LOGS)/recover_hold.log 2>&1 || { tail -30 $(LOGS)/recover_hold.log; exit 1; }
	grep '^recover_hold: ' $(LOGS)/recover_hold.log | tee $(BUILD)/reports/recover_hold_summary.txt

# Route the repair's nets with every other net held
# Where the repair added nothing, only fill changed and the placed layout is the routed one.
$(RECOVER_REPAIR)/routed.def: $(call sums,$(RECOVER_REPAIR)/placed.def $(RECOVER_REPAIR)/placed.nets \
                  scripts/held_route flow/route_held.tcl) $(call values,RECOVER_LAYERS)
	@if grep -q . $(RECOVER_REPAIR)/placed.nets; then $(MAKE) --no-print-directory recover-repair-route; \
	  else echo "recover_hold: no net to route"; cp $(RECOVER_REPAIR)/placed.def $@; fi

.PHONY: recover-repair-route
recover-repair-route:
	$(call held_route,$(RECOVER_REPAIR),$(RECOVER_LAYERS),recover_hold)

$(BUILD)/recover_eco.odb $(BUILD)/recover_eco.def $(BUILD)/recover_eco.v &: \
                  $(call sums,$(RECOVER_REPAIR)/routed.def flow/held_finish.tcl)
	$(call held_finish,$(RECOVER_REPAIR),$(BUILD)/recover_eco,recover_hold)

$(BUILD)/recover_eco.gds: $(call sums,$(BUILD)/recover_eco.def scripts/gds_merge.py)
	@echo "recover_eco: merging the GDS, log in $(LOGS)/recover_eco_gds.log"
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/recover_eco.def $@ \
	  "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" "$(GDS_FILES)" > $(LOGS)/recover_eco_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/recover_eco_gds.log; exit 1; }
	grep '^gds_merge: ' $(LOGS)/recover_eco_gds.log

# Picture of p01: the SI hold buffers that stay in red, the flops whose SI link changed in blue
$(BUILD)/recover_eco.png: $(call sums,$(BUILD)/recover_eco.def $(RECOVER_DIR)/patch.tcl scripts/block_picture.py)
	$(PYTHON_EXE) scripts/block_picture.py $(BUILD)/recover_eco.def $(RECOVER_DIR)/picture_cells.txt $@ 900 \
	  $(CELL_LEFS) $(MACRO_LEFS) > $(LOGS)/recover_eco_picture.log 2>&1 || { tail -20 $(LOGS)/recover_eco_picture.log; exit 1; }
	grep '^block_picture: ' $(LOGS)/recover_eco_picture.log

# Equivalence of p01's netlist with the revision 1.2 RTL
recover-equivalence: $(BUILD)/recover_eco.v $(METAL)/synth.v
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(BUILD)/recover_eco.v EQUIV_RTL="$(METAL_RTL_FILES)" \
	  EQUIV_SYNTH=$(METAL)/synth.v EQUIV_STAGES=$(METAL)/synth_stages EQUIV_DIR=$(RECOVER_DIR)/equivalence

# Compare p01 with m01: no start cell moved or changed, only the listed nets rewired
recover-compare: $(BUILD)/recover_eco.def $(RECOVER_DIR)/placed.def $(RECOVER_DIR)/placed.nets
	python3 scripts/held_route compare $(RECOVER_DIR)/placed.def $(RECOVER_DIR)/routed.def --nets $(RECOVER_DIR)/placed.nets

# Clock nets of p01 against m01's
# The wiring of every clock net, and the capacitance that sign-off's extraction gives each, in the
# two layouts' whole sign-off runs. A report, not a check: it fails only when it cannot read them.
RECOVER_CLOCK_DIR := $(RECOVER_DIR)/clock_caps
recover-clock-caps:
	python3 scripts/clock_net_caps $(BUILD)/metal_eco.def $(METAL_SIGNOFF_OUT)/parasitics/SS.spef \
	  $(BUILD)/recover_eco.def $(RECOVER_SIGNOFF_OUT)/parasitics/SS.spef

# p01 timed with m01's clock-net parasitics
# p01's sign-off parasitics with the clock nets' sections of m01's spliced in, and the clock report
# of p01 on them, against the clock report of m01 on its own sign-off parasitics. The two must be
# equal but for the files read and the instance count, so that the clock report's difference
# between the layouts is that of the clock nets' extraction alone.
# recover-clock-splice-bad times p01 on its own parasitics, which must differ.
RECOVER_CLOCK_SPEF = $(RECOVER_CLOCK_DIR)/p01_with_m01_clock.spef
recover-clock-splice recover-clock-splice-bad:
	@mkdir -p $(RECOVER_CLOCK_DIR)
	python3 scripts/clock_net_caps $(BUILD)/metal_eco.def $(METAL_SIGNOFF_OUT)/parasitics/SS.spef \
	  $(BUILD)/recover_eco.def $(RECOVER_SIGNOFF_OUT)/parasitics/SS.spef --splice $(RECOVER_CLOCK_SPEF)
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_INPUT=$(BUILD)/metal_eco.odb \
	  CLOCK_REPORT_SPEF=$(METAL_SIGNOFF_OUT)/parasitics/SS.spef LOGS=$(RECOVER_CLOCK_DIR)/m01 OWN_REPORTS=$(RECOVER_CLOCK_DIR)/m01
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_INPUT=$(BUILD)/recover_eco.odb \
	  CLOCK_REPORT_SPEF=$(if $(filter %-bad,$@),$(RECOVER_SIGNOFF_OUT)/parasitics/SS.spef,$(RECOVER_CLOCK_SPEF)) \
	  LOGS=$(RECOVER_CLOCK_DIR)/p01 OWN_REPORTS=$(RECOVER_CLOCK_DIR)/p01
	@for layout in m01 p01; do grep -v -e ': reading ' -e ': SLVT ' $(RECOVER_CLOCK_DIR)/$$layout/clock_report.txt \
	  > $(RECOVER_CLOCK_DIR)/$$layout.txt; done
	@test -s $(RECOVER_CLOCK_DIR)/m01.txt || { echo "$@: no clock report of m01"; exit 1; }
	@if diff $(RECOVER_CLOCK_DIR)/m01.txt $(RECOVER_CLOCK_DIR)/p01.txt; then same=1; else same=0; fi; \
	  if [ "$@" = recover-clock-splice ]; then \
	    [ $$same = 1 ] && echo "$@: PASS, p01 on m01's clock-net parasitics gives m01's clock report" \
	      || { echo "$@: FAIL, p01 on m01's clock-net parasitics differs from m01's clock report"; exit 1; }; \
	  else \
	    [ $$same = 0 ] && echo "$@: PASS, p01 on its own parasitics differs from m01's clock report, as it must" \
	      || { echo "$@: FAIL, p01 on its own parasitics gives m01's clock report"; exit 1; }; \
	  fi

# Own checks on p01
# They are m01's, with the hold census beside m01's, the proof against the revision 1.2 RTL and
# the comparison of the held wiring.
RECOVER_OWN_MAKE = $(MAKE) --no-print-directory LAYOUT=$(BUILD)/recover_eco SIGNOFF_OUT=$(RECOVER_SIGNOFF_OUT) \
  OWN_REPORTS=$(RECOVER_DIR)/reports FLOORPLAN_SPARES=1 FLOORPLAN_DEF=$(BUILD)/recover_eco.def \
  SPARES_USED=$(METAL_DIR)/used.txt HOLD_REFERENCE=$(BUILD)/metal_eco.v FIGURES_BAD=$(RECOVER_DIR)/figures_bad \
  SCAN_RTL=$(METAL)/rtl

recover-own-checks: $(BUILD)/recover_eco.def $(BUILD)/recover_eco.v $(BUILD)/metal_eco.v $(METAL_DIR)/used.txt
	$(RECOVER_OWN_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) recover-compare recover-equivalence"

# Whole sign-off of p01 with the release bars and its own checks
recover-signoff: recover-eco
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(BUILD)/recover_eco.odb
	@status=0; signoff run signoff/epf_recover.toml --release --out $(RECOVER_SIGNOFF_OUT) || status=$$?; \
	  $(MAKE) --no-print-directory recover-own-checks || status=1; \
	  exit $$status
