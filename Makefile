# Kempten-EPF build

BUILD := build/flow
# Layout that the own checks judge
LAYOUT := $(BUILD)/final
LOGS := $(BUILD)/logs
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILE := constraints/epf.sdc
export RTL_FILES SDC_FILE

include flow/config.mk
include flow/ir_eco.mk
include tools/tools.mk
-include mk/model.mk
-include mk/verify.mk

export ROB_DEPTH

# Test command: make ci
.PHONY: ci function-ci tools-check all synth floorplan place cts route eco final signoff views early check-floorplan check-floorplan-bad \
        ir-estimate flow-ci clock-report own-checks scan-sim-final floorplan-final clock-report-final \
        cells-final hold-census signoff-figures signoff-figures-bad ir-hotspots ir-eco clean FORCE
all: place

# Content stamps
# A stage reruns when the content of an input file or the value of a setting changes, not its date:
# each stamp is rewritten only when the sum or value it holds differs. The new sum is written under
# a name of its own, since the sign-off runs two make processes side by side.
STAMPS := $(BUILD)/stamps
sums = $(addprefix $(STAMPS)/file/,$(addsuffix .sum,$(1)))
values = $(addprefix $(STAMPS)/value/,$(addsuffix .value,$(1)))

$(STAMPS)/file/%.sum: % FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $< | cut -d' ' -f1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(STAMPS)/value/%.value: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; echo '$($*)' > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(call sums,$(RTL_FILES) $(SDC_FILE) $(SYNTH_TOOL_FILES)) \
                  $(call values,ROB_DEPTH DONT_USE CELL_LIBS MACRO_LIBS)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "synth: ROB_DEPTH=$(or $(ROB_DEPTH),the RTL default), log in $(LOGS)/synth.log"
	rm -rf $(BUILD)/synth_stages
	SYNTH_OUTPUT=$@ SYNTH_STAGES=$(BUILD)/synth_stages $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 \
	  || { tail -30 $(LOGS)/synth.log; exit 1; }
	python3 scripts/cell_stats $@ > $(BUILD)/reports/synth_cells.txt || { cat $(BUILD)/reports/synth_cells.txt; exit 1; }
	cat $(BUILD)/reports/synth_cells.txt

# Floorplan, power grid and scan swap
floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(call sums,$(BUILD)/synth.v $(SDC_FILE) flow/config.mk \
                  flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl)
	@mkdir -p $(LOGS)
	@echo "floorplan: log in $(LOGS)/floorplan.log"
	DESIGN_INPUT=$(BUILD)/synth.v STAGE_OUTPUT=$(BUILD)/floorplan \
	  $(PNR_RUN) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -30 $(LOGS)/floorplan.log; exit 1; }
	grep '^floorplan: [cu]' $(LOGS)/floorplan.log

# Placement and scan stitching
place: $(BUILD)/placed.def

$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/placed.v &: $(call sums,$(BUILD)/floorplan.odb $(SDC_FILE) \
                  flow/config.mk flow/setup.tcl flow/place.tcl flow/scan.tcl)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "place: log in $(LOGS)/place.log"
	DESIGN_INPUT=$(BUILD)/floorplan.odb STAGE_OUTPUT=$(BUILD)/placed \
	  $(PNR_RUN) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -30 $(LOGS)/place.log; exit 1; }
	grep '^place: ' $(LOGS)/place.log | tee $(BUILD)/reports/place_summary.txt

# Checks on the placed design
# With FLOORPLAN_SPARES set, the layout must hold the spare cell clusters; SPARES_USED names a list
# of spares that a later change took into use, which need not be tied off.
FLOORPLAN_DEF ?= $(BUILD)/placed.def
FLOORPLAN_SPARES ?=
SPARES_USED ?=
check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan $(FLOORPLAN_DEF)$(if $(FLOORPLAN_REFERENCE), --reference $(FLOORPLAN_REFERENCE))$(if \
	  $(FLOORPLAN_SPARES), --spares)$(if $(SPARES_USED), --spares-used $(SPARES_USED))

# The same check on a DEF as it stands, without remaking it
.PHONY: check-floorplan-as-built
check-floorplan-as-built:
	python3 scripts/check_floorplan $(FLOORPLAN_DEF)$(if $(FLOORPLAN_REFERENCE), --reference $(FLOORPLAN_REFERENCE))$(if \
	  $(FLOORPLAN_SPARES), --spares)$(if $(SPARES_USED), --spares-used $(SPARES_USED))

# Turn bank 5 from R180 to R0, the case of review finding R15, and expect the check to fail
check-floorplan-bad: $(BUILD)/placed.def
	sed -E '/^ *- bank\\\[5\\\]\S* fakeram7_256x256 /s/\) S ;/) N ;/' $(BUILD)/placed.def > $(BUILD)/flipped.def
	cmp -s $(BUILD)/placed.def $(BUILD)/flipped.def && { echo "check-floorplan-bad: bank 5 was not turned"; exit 1; } || true
	if python3 scripts/check_floorplan $(BUILD)/flipped.def; then echo "check-floorplan-bad: the check passed a turned bank"; exit 1; fi
	@echo "check-floorplan-bad: the check failed on the turned bank, as it must"
	sed -E 's/^( *- scan_out_gate_3 )AND2(x[0-9]+_ASAP7_75t_[A-Z]+)/\1OR2\2/' $(BUILD)/placed.def > $(BUILD)/scan_gate_or.def
	cmp -s $(BUILD)/placed.def $(BUILD)/scan_gate_or.def && { echo "check-floorplan-bad: no scan-out gate was changed"; exit 1; } || true
	python3 scripts/check_floorplan $(BUILD)/scan_gate_or.def > $(BUILD)/scan_gate_or.txt || true
	grep -q 'FAIL scan chains.*chain 3 forks or breaks' $(BUILD)/scan_gate_or.txt \
	  || { echo "check-floorplan-bad: the check passed chain 3 through an OR gate"; exit 1; }
	@echo "check-floorplan-bad: the check failed on chain 3 leaving through an OR gate, as it must"

# Take one input of a scheduler spare off its tie net, then remove every cluster of bank 3 with its
# tie nets, from a layout with spares, and expect the spare rules to fail on each
SPARE_BAD ?= $(basename $(FLOORPLAN_DEF))_spare_bad
SPARE_FLOATING ?= spare_scheduler_0_nand2_1
SPARE_FLOATING_PIN ?= B
SPARE_REMOVED ?= bank3
.PHONY: check-floorplan-spare-bad
check-floorplan-spare-bad: $(FLOORPLAN_DEF)
	@mkdir -p $(SPARE_BAD)
	sed -E 's/ \( $(SPARE_FLOATING) $(SPARE_FLOATING_PIN) \)//' $(FLOORPLAN_DEF) > $(SPARE_BAD)/floating.def
	cmp -s $(FLOORPLAN_DEF) $(SPARE_BAD)/floating.def && { echo "check-floorplan-spare-bad: no spare input was untied"; exit 1; } || true
	if python3 scripts/check_floorplan $(SPARE_BAD)/floating.def --spares > $(SPARE_BAD)/floating.txt; then \
	  echo "check-floorplan-spare-bad: the check passed a floating spare input"; exit 1; fi
	grep 'FAIL spare ties.*: $(SPARE_FLOATING)/$(SPARE_FLOATING_PIN) is floating' $(SPARE_BAD)/floating.txt \
	  || { echo "check-floorplan-spare-bad: the check did not name the floating input"; exit 1; }
	@echo "check-floorplan-spare-bad: the check failed on the floating input $(SPARE_FLOATING)/$(SPARE_FLOATING_PIN), as it must"
	perl -ne '$$drop = 1 if /^\s*- spare_$(SPARE_REMOVED)_\d+_/; print unless $$drop; $$drop = 0 if /;\s*$$/' \
	  $(FLOORPLAN_DEF) > $(SPARE_BAD)/removed.def
	cmp -s $(FLOORPLAN_DEF) $(SPARE_BAD)/removed.def && { echo "check-floorplan-spare-bad: no $(SPARE_REMOVED) cluster was removed"; exit 1; } || true
	if python3 scripts/check_floorplan $(SPARE_BAD)/removed.def --spares > $(SPARE_BAD)/removed.txt; then \
	  echo "check-floorplan-spare-bad: the check passed a unit without spares"; exit 1; fi
	grep 'FAIL spare count.*: unit $(SPARE_REMOVED) has no spare cluster' $(SPARE_BAD)/removed.txt \
	  || { echo "check-floorplan-spare-bad: the check did not name $(SPARE_REMOVED)"; exit 1; }
	@echo "check-floorplan-spare-bad: the check failed on $(SPARE_REMOVED) without a cluster, as it must"

# Comparison with a reference layout
# With FLOORPLAN_REFERENCE set, check-floorplan also requires the die area, every macro's position,
# orientation and status, and every pin's side and layer to equal the reference's. Compare final
# DEFs only, because the clock tree stage raises six macros by 24 nm after the floorplan.
FLOORPLAN_REFERENCE ?=
FLOORPLAN_MOVED ?= $(BUILD)/floorplan_moved

# Move bank 1 east by one site, then turn table 2 from R0 to MX, and expect the comparison to fail
# on each, naming the macro
.PHONY: check-floorplan-moved
check-floorplan-moved: $(FLOORPLAN_DEF)
	@test -n "$(FLOORPLAN_REFERENCE)" || { echo "check-floorplan-moved: FLOORPLAN_REFERENCE is not set"; exit 1; }
	@mkdir -p $(FLOORPLAN_MOVED)
	perl -pe 's/^( *- bank\\\[1\\\]\S* fakeram7_256x256 \+ \w+ \( )(-?\d+)/$$1 . ($$2 + 54)/e' \
	  $(FLOORPLAN_DEF) > $(FLOORPLAN_MOVED)/bank_moved.def
	cmp -s $(FLOORPLAN_DEF) $(FLOORPLAN_MOVED)/bank_moved.def && { echo "check-floorplan-moved: bank 1 was not moved"; exit 1; } || true
	if python3 scripts/check_floorplan $(FLOORPLAN_MOVED)/bank_moved.def --reference $(FLOORPLAN_REFERENCE) \
	  > $(FLOORPLAN_MOVED)/bank_moved.txt; then echo "check-floorplan-moved: the check passed a moved bank"; exit 1; fi
	grep 'FAIL macros as in the reference.*: bank\[1\]\.u_bank\.u_vlan_ram\.u_macro stands at' $(FLOORPLAN_MOVED)/bank_moved.txt \
	  || { echo "check-floorplan-moved: the check did not name the moved bank"; exit 1; }
	@echo "check-floorplan-moved: the check failed on bank 1 moved by one site, as it must"
	sed -E '/^ *- lane\\\[2\\\]\S* fakeram7_256x32 /s/\) N ;/) FS ;/' $(FLOORPLAN_DEF) > $(FLOORPLAN_MOVED)/table_turned.def
	cmp -s $(FLOORPLAN_DEF) $(FLOORPLAN_MOVED)/table_turned.def && { echo "check-floorplan-moved: table 2 was not turned"; exit 1; } || true
	if python3 scripts/check_floorplan $(FLOORPLAN_MOVED)/table_turned.def --reference $(FLOORPLAN_REFERENCE) \
	  > $(FLOORPLAN_MOVED)/table_turned.txt; then echo "check-floorplan-moved: the check passed a turned table"; exit 1; fi
	grep 'FAIL macros as in the reference.*: lane\[2\]\.u_egress\.u_sh_ram\.u_macro is MX' $(FLOORPLAN_MOVED)/table_turned.txt \
	  || { echo "check-floorplan-moved: the check did not name the turned table"; exit 1; }
	@echo "check-floorplan-moved: the check failed on table 2 turned to MX, as it must"

ir-estimate: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/reports
	DESIGN_INPUT=$(BUILD)/placed.odb REPORT_DIR=$(BUILD)/reports \
	  $(PNR_RUN) scripts/ir_estimate.tcl > $(LOGS)/ir_estimate.log 2>&1 || { tail -30 $(LOGS)/ir_estimate.log; exit 1; }
	grep '^ir_estimate: ' $(LOGS)/ir_estimate.log

early: $(BUILD)/placed.def
	signoff run signoff/epf.toml --early $(BUILD)/placed.def

# The flow through placement and its checks, for continuous integration
flow-ci: place check-floorplan check-floorplan-bad ir-estimate equivalence early

# Function checks of the sign-off command
# The revision 1.1 and 1.2 copies' benches run too, and the 1.25 GHz grade's at 800 ps; their
# coverage and mutants run in make signoff.
function-ci: block-rtl metal-rtl g125-rtl
	signoff run signoff/epf.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	signoff run signoff/epf_block.toml --only lock,design,bench --out build/signoff/function_block
	signoff run signoff/epf_metal.toml --only lock,design,bench --out build/signoff/function_metal
	signoff run signoff/epf_g125.toml --only lock,design,bench --out build/signoff/function_g125

# Test command of the continuous integration
ci: tools-check function-ci flow-ci verify-ci g125-ci column-ci

# Clock tree and repair at both corners
cts: $(BUILD)/cts.def

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(call sums,$(BUILD)/placed.odb $(SDC_FILE) flow/config.mk \
                  flow/corners.tcl flow/cts.tcl $(PNR_TOOL_FILES))
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "cts: log in $(LOGS)/cts.log"
	DESIGN_INPUT=$(BUILD)/placed.odb STAGE_OUTPUT=$(BUILD)/cts \
	  $(PNR_RUN) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -30 $(LOGS)/cts.log; exit 1; }
	grep '^cts: ' $(LOGS)/cts.log | tee $(BUILD)/reports/cts_summary.txt

# Global and detailed routing
# The stage stops after global routing when any overflow is left.
route: $(BUILD)/route.def

$(BUILD)/route.odb $(BUILD)/route.def &: $(call sums,$(BUILD)/cts.odb $(SDC_FILE) flow/config.mk \
                  flow/corners.tcl flow/route.tcl)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "route: log in $(LOGS)/route.log"
	DESIGN_INPUT=$(BUILD)/cts.odb STAGE_OUTPUT=$(BUILD)/route REPORT_DIR=$(BUILD)/reports \
	  $(PNR_RUN) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -30 $(LOGS)/route.log; exit 1; }
	grep '^route: ' $(LOGS)/route.log | tee $(BUILD)/reports/route_summary.txt

# ECO on the routed database
# The clock branches are measured on the extracted wires, with the cuts priced as sign-off prices
# them, and rebalanced in rounds; the last violations that the extracted wires show are mended by
# script, and the changed nets are routed again.
eco: $(BUILD)/eco.def

$(BUILD)/eco.odb $(BUILD)/eco.def &: $(call sums,$(BUILD)/route.odb $(SDC_FILE) flow/config.mk \
                  flow/corners.tcl flow/eco.tcl)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "eco: log in $(LOGS)/eco.log"
	DESIGN_INPUT=$(BUILD)/route.odb STAGE_OUTPUT=$(BUILD)/eco REPORT_DIR=$(BUILD)/reports \
	  $(PNR_RUN) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -30 $(LOGS)/eco.log; exit 1; }
	grep '^eco: ' $(LOGS)/eco.log | tee $(BUILD)/reports/eco_summary.txt

# Final stage settings
export FILL_CELLS = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
GDS_FILES = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# Fill, final layout, netlist, GDS and picture
# The GDS merges the kit's cell layouts into the routed DEF; the SRAMs have no layout in the kit.
final: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/layout.png

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(VIEWS)/epf.lef $(VIEWS)/epf.spef &: \
                  $(call sums,$(BUILD)/eco.odb $(SDC_FILE) flow/config.mk flow/corners.tcl flow/finish.tcl) \
                  $(call values,FILL_CELLS)
	@mkdir -p $(LOGS) $(BUILD)/reports $(VIEWS)
	@echo "final: log in $(LOGS)/final.log"
	DESIGN_INPUT=$(BUILD)/eco.odb STAGE_OUTPUT=$(BUILD)/final REPORT_DIR=$(BUILD)/reports VIEW_DIR=$(VIEWS) \
	  $(PNR_RUN) flow/finish.tcl > $(LOGS)/final.log 2>&1 || { tail -30 $(LOGS)/final.log; exit 1; }
	grep '^final: ' $(LOGS)/final.log | tee $(BUILD)/reports/final_summary.txt

$(BUILD)/final.gds: $(call sums,$(BUILD)/final.def scripts/gds_merge.py)
	@echo "final: merging the GDS, log in $(LOGS)/gds.log"
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/final.def $@ \
	  "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" "$(GDS_FILES)" > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	grep '^gds_merge: ' $(LOGS)/gds.log

$(BUILD)/layout.png $(BUILD)/layout_clock.png &: $(call sums,$(BUILD)/final.def scripts/layout_picture.tcl)
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/layout.png CLOCK_PICTURE_PNG=$(BUILD)/layout_clock.png \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	@test -s $(BUILD)/layout.png -a -s $(BUILD)/layout_clock.png || { echo "final: no picture written"; exit 1; }

# Hand-off views
# The views come from the database VIEW_SOURCE and the netlist and GDS beside it, into a folder
# named after it; the hand-off database is the scan and hold recovery's (p01). Each corner's session extracts the
# layout and writes that corner's Liberty from
# the functional constraints without the input driving cells; the slow session writes the abstract
# too. Each mode's constraints are written flat in a session of their own.
VIEW_SOURCE ?= $(BUILD)/recover_eco.odb
VIEW_MODES := func shift
view_layout = $(basename $(VIEW_SOURCE))
HANDOFF = $(VIEWS)/$(notdir $(view_layout))
view_log = $(LOGS)/views_$(notdir $(view_layout))_$*.log
view_mark = sed -i '1s|generated-by: [^*]*[^* ]|Generated by make views from $(VIEW_SOURCE)|'
HANDOFF_FILES = $(addprefix $(HANDOFF)/,epf.lef epf.v epf.gds epf_scan_chains.txt \
  $(foreach corner,$(VIEW_CORNERS),epf_$(corner).lib epf_$(corner).spef) $(foreach mode,$(VIEW_MODES),epf_$(mode).sdc))

views: $(HANDOFF_FILES)
	ls -l $(HANDOFF)

$(VIEWS)/handoff.sdc: $(call sums,$(SDC_FILE))
	@mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $(SDC_FILE) > $@.new
	@! grep -n 'set_driving_cell' $@.new || { echo "views: a driving cell is left in $@.new"; exit 1; }
	mv $@.new $@

$(HANDOFF)/epf_%.lib $(HANDOFF)/epf_%.spef: $(call sums,$(VIEW_SOURCE) $(VIEWS)/handoff.sdc flow/views.tcl)
	@mkdir -p $(HANDOFF) $(LOGS)
	@echo "views: $* corner of $(VIEW_SOURCE), log in $(view_log)"
	DESIGN_INPUT=$(VIEW_SOURCE) VIEW_DIR=$(HANDOFF) VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/handoff.sdc \
	  $(PNR_RUN) flow/views.tcl > $(view_log) 2>&1 || { tail -20 $(view_log); exit 1; }
	$(view_mark) $(HANDOFF)/epf_$*.lib
	grep '^views: ' $(view_log)

$(HANDOFF)/epf.lef: $(HANDOFF)/epf_slow.lib
	@test -s $@ || { echo "views: the slow session wrote no abstract $@"; exit 1; }
	$(view_mark) $@

$(HANDOFF)/epf_%.sdc: $(call sums,$(VIEW_SOURCE) $(SDC_FILE) $(HANDOFF)/epf_slow.spef $(HANDOFF)/epf_fast.spef \
                      flow/views_sdc.tcl)
	@echo "views: $* constraints of $(VIEW_SOURCE), log in $(view_log)"
	EPF_MODE=$* DESIGN_INPUT=$(VIEW_SOURCE) VIEW_DIR=$(HANDOFF) \
	  $(PNR_RUN) flow/views_sdc.tcl > $(view_log) 2>&1 || { tail -20 $(view_log); exit 1; }
	grep '^views: ' $(view_log)

$(HANDOFF)/epf.v: $(call sums,$(view_layout).v)
	@mkdir -p $(HANDOFF)
	cp $(view_layout).v $@

$(HANDOFF)/epf.gds: $(call sums,$(view_layout).gds)
	@mkdir -p $(HANDOFF)
	cp $(view_layout).gds $@

# Scan chain order of the hand-off netlist
# The chip's scan patterns are built from this order, so it is traced from the netlist that is
# handed off, and the script writes nothing when a chain breaks, forks or misses a scan flop.
$(HANDOFF)/epf_scan_chains.txt: $(call sums,$(view_layout).v scripts/scan_chains)
	@mkdir -p $(HANDOFF)
	python3 scripts/scan_chains order $(view_layout).v $@
	sed -i '1s|by scripts/scan_chains order from \(.*\)|by make views from \1 with scripts/scan_chains order|' $@

# Move one SI pin in a copy of the hand-off netlist, so that one flop drops out of chain 3, and
# expect the order to fail and write nothing
SCAN_ORDER_BAD := $(BUILD)/scan_order_bad
.PHONY: scan-order-bad
scan-order-bad:
	@test -s $(view_layout).v || { echo "scan-order-bad: FAIL $(view_layout).v is missing"; exit 1; }
	@rm -rf $(SCAN_ORDER_BAD) && mkdir -p $(SCAN_ORDER_BAD)
	python3 scripts/scan_chains trace $(view_layout).v $(SCAN_ORDER_BAD) > $(SCAN_ORDER_BAD)/trace.txt \
	  || { tail -5 $(SCAN_ORDER_BAD)/trace.txt; exit 1; }
	python3 scripts/scan_chains break $(view_layout).v $(SCAN_ORDER_BAD) 3 100 $(SCAN_ORDER_BAD)/broken.v
	@if python3 scripts/scan_chains order $(SCAN_ORDER_BAD)/broken.v $(SCAN_ORDER_BAD)/epf_scan_chains.txt \
	    > $(SCAN_ORDER_BAD)/order.txt; then echo "scan-order-bad: FAIL the order was written from a broken chain"; exit 1; fi
	@grep 'FAIL' $(SCAN_ORDER_BAD)/order.txt
	@grep -q 'FAIL 1 scan flops on no chain' $(SCAN_ORDER_BAD)/order.txt \
	  || { echo "scan-order-bad: FAIL the order did not name the flop that dropped out"; exit 1; }
	@test ! -e $(SCAN_ORDER_BAD)/epf_scan_chains.txt \
	  || { echo "scan-order-bad: FAIL the order left a file from the broken netlist"; exit 1; }
	@echo "scan-order-bad: the order failed on the broken chain, as it must"

# Committed views
# The abstract, the timing models and the scan chain order are committed under views/ exactly as
# built. The tool's first line gives way to a note of the generator when they are built, not when
# they are copied, because the sign-off's comparison of the abstracts counts their comment lines.
COMMITTED_VIEWS := epf.lef $(foreach corner,$(VIEW_CORNERS),epf_$(corner).lib) epf_scan_chains.txt
.PHONY: views-commit
views-commit: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	@for view in $(COMMITTED_VIEWS); do \
	  head -1 $(HANDOFF)/$$view | grep -q 'Generated by make views from' \
	    || { echo "views-commit: $(HANDOFF)/$$view does not name its generator"; exit 1; }; \
	  cp $(HANDOFF)/$$view views/$$view && echo "views-commit: views/$$view from $(HANDOFF)/$$view"; \
	done

# Clock tree report on a stage
# The report extracts a routed stage and estimates a placed one itself, unless CLOCK_REPORT_SPEF
# names one SPEF for every corner or CLOCK_REPORT_SPEF_SLOW, _TYPICAL and _FAST one for each.
CLOCK_REPORT_INPUT ?= $(BUILD)/cts.odb
clock-report:
	@mkdir -p $(OWN_REPORTS) $(LOGS)
	DESIGN_INPUT=$(CLOCK_REPORT_INPUT) $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1; \
	  status=$$?; grep '^clock_report: ' $(LOGS)/clock_report.log | tee $(OWN_REPORTS)/clock_report.txt; \
	  if [ $$status -ne 0 ]; then echo "clock-report: FAIL (exit $$status)"; exit 1; fi

# Later stages
# Whole sign-off
# The base layout is rebuilt from the committed files where their inputs changed, judged whole in
# both modes at every corner and by the project's own checks. The drop ECO is then made on it from
# that run's drop, the block mask ECO of revision 1.1 on the drop ECO's layout, the spare cells on
# the block mask ECO's, revision 1.2 as a metal-only change on the spare layout, and the scan and
# hold recovery on that, whose hand-off views are built too. The 1.25 GHz grade is built beside that
# chain, since it needs nothing of it. The column derivative, a new layout of revision 1.2, is
# built beside the chain once the revision 1.2 netlist stands; its hot-spot stage takes a drop
# run of its own. The five ECO layouts, the grade and the derivative are then judged whole, the
# recovery, the grade and the derivative with the release bars, SIGNOFF_PARALLEL runs side by side with
# SIGNOFF_CORES cores each. The grade's run waits for the chain, because it compares the grade's
# floorplan with e02's. A whole run on all 15 cores held 11 to 28 GB (run rec1), each run's own
# process about 10 GB of it, and four runs side by side ran out of the 48 GB, so no more than two
# run at a time. The own checks of each layout run one after another once the runs have ended,
# since they share the simulators' folders. The target fails when a verdict is FAIL or any own
# check fails; each run and own check goes ahead whatever the others gave. Last, the final DEF and
# netlist of every layout of release 1.4 are compared with its checksums.
SIGNOFF_OUT := build/signoff/epf
SIGNOFF_PARALLEL := 2
SIGNOFF_CORES := 7
SIGNOFF_BASE_CORES := 10
SIGNOFF_STATUS := $(LOGS)/signoff_status
OWN_REPORTS = $(BUILD)/reports
OWN_CHECKS := scan-sim-final xcheck-final floorplan-final clock-report-final clock-report-spef-bad cells-final hold-census \
              signoff-figures signoff-figures-bad

# One configuration's run, its verdict's exit status kept for the summary
# The folders are looked up when the recipe runs, since the ECO includes below set them.
SIGNOFF_RUN_NAMES := epf_ir epf_block epf_spare epf_metal epf_recover epf_g125 epf_column
SIGNOFF_RUN_TARGETS := $(addprefix signoff-run-,$(SIGNOFF_RUN_NAMES))
signoff_folder_epf_ir = $(IR_SIGNOFF_OUT)
signoff_folder_epf_block = $(BLOCK_SIGNOFF_OUT)
signoff_folder_epf_spare = $(SPARE_SIGNOFF_OUT)
signoff_folder_epf_metal = $(METAL_SIGNOFF_OUT)
signoff_folder_epf_recover = $(RECOVER_SIGNOFF_OUT)
signoff_folder_epf_g125 = $(G125_SIGNOFF_OUT)
signoff_folder_epf_column = $(COLUMN_SIGNOFF_OUT)
signoff_bars_epf_recover = --release
signoff_bars_epf_g125 = --release
signoff_bars_epf_column = --release
.PHONY: $(SIGNOFF_RUN_TARGETS)
$(SIGNOFF_RUN_TARGETS): signoff-run-%:
	@mkdir -p $(SIGNOFF_STATUS)
	@test -n "$(signoff_folder_$*)" || { echo "signoff: no output folder for $*"; echo 2 > $(SIGNOFF_STATUS)/$*; exit 1; }
	@echo "signoff: $* started, log in $(LOGS)/signoff_$*.log"
	@signoff run signoff/$*.toml $(signoff_bars_$*) -j $(SIGNOFF_CORES) --out $(signoff_folder_$*) \
	  > $(LOGS)/signoff_$*.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$*; tail -1 $(LOGS)/signoff_$*.log

signoff: final
	@mkdir -p $(LOGS); rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS); status=0; \
	  $(MAKE) --no-print-directory g125 g125-views > $(LOGS)/signoff_g125_build.log 2>&1 & \
	  grade=$$!; \
	  signoff run signoff/epf.toml -j $(SIGNOFF_BASE_CORES) --out $(SIGNOFF_OUT) || status=$$?; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory ir-eco || exit 1; \
	  $(MAKE) --no-print-directory block-rtl block-synth block-eco || exit 1; \
	  $(MAKE) --no-print-directory spare-eco || exit 1; \
	  $(MAKE) --no-print-directory metal-rtl metal-synth || exit 1; \
	  $(MAKE) --no-print-directory column column-views > $(LOGS)/signoff_column_build.log 2>&1 & \
	  column=$$!; \
	  $(MAKE) --no-print-directory metal-eco || exit 1; \
	  $(MAKE) --no-print-directory recover-eco || exit 1; \
	  $(MAKE) --no-print-directory views VIEW_SOURCE=$(BUILD)/recover_eco.odb || exit 1; \
	  wait $$grade || { tail -20 $(LOGS)/signoff_g125_build.log; exit 1; }; \
	  wait $$column || { tail -20 $(LOGS)/signoff_column_build.log; exit 1; }; \
	  $(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) --keep-going $(SIGNOFF_RUN_TARGETS); \
	  $(MAKE) --no-print-directory own-checks LAYOUT=$(BUILD)/ir_eco SIGNOFF_OUT=$(IR_SIGNOFF_OUT) || status=1; \
	  $(MAKE) --no-print-directory own-checks LAYOUT=$(BUILD)/block_eco SIGNOFF_OUT=$(BLOCK_SIGNOFF_OUT) \
	    OWN_CHECKS="$(OWN_CHECKS) block-equivalence" || status=1; \
	  $(MAKE) --no-print-directory spare-own-checks || status=1; \
	  $(MAKE) --no-print-directory metal-own-checks || status=1; \
	  $(MAKE) --no-print-directory recover-own-checks || status=1; \
	  $(MAKE) --no-print-directory g125-own-checks || status=1; \
	  $(MAKE) --no-print-directory column-own-checks || status=1; \
	  $(MAKE) --no-print-directory release-compare || status=1; \
	  for run in $(SIGNOFF_RUN_NAMES); do \
	    code=$$(cat $(SIGNOFF_STATUS)/$$run 2>/dev/null || echo missing); \
	    echo "signoff: $$run exit $$code"; [ "$$code" = 0 ] || status=1; done; \
	  exit $$status

# Released layouts against release 1.4
# runs/release_1.4.sha256 holds the SHA-256 of the final DEF and netlist of r10, e01, e02, e03,
# m01, p01 and the grade as release 1.4's run built them.
RELEASE_SUMS := runs/release_1.4.sha256
.PHONY: release-compare release-compare-bad
release-compare:
	sha256sum -c $(RELEASE_SUMS)

# Change one byte of a copy of p01's netlist and expect the comparison to fail on it
RELEASE_BAD := $(BUILD)/release_bad
release-compare-bad:
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)/build/flow
	sed '0,/wire /s/wire /wire  /' $(BUILD)/recover_eco.v > $(RELEASE_BAD)/build/flow/recover_eco.v
	grep 'recover_eco.v' $(RELEASE_SUMS) > $(RELEASE_BAD)/sums
	@if (cd $(RELEASE_BAD) && sha256sum -c sums); then echo "release-compare-bad: a changed netlist passed"; exit 1; fi
	@echo "release-compare-bad: the comparison failed on the changed netlist, as it must"

own-checks:
	@failed=""; for target in $(OWN_CHECKS); do \
	  echo "own-checks: $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; echo "own-checks: PASS"

scan-sim-final: $(LAYOUT).v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LAYOUT).v

floorplan-final: $(LAYOUT).def
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(LAYOUT).def

# Clock tree report on a layout, on its sign-off run's parasitics
# Insertion is a mission target, so the layout is timed as sign-off timed it, each corner on its
# own file of the run. A file that is missing or cut short fails the report. A run folder that
# kept only the slow file can be named corner by corner (CLOCK_FINAL_SPEF_TYPICAL=.../SS.spef).
CLOCK_FINAL_SPEF_SLOW = $(SIGNOFF_OUT)/parasitics/SS.spef
CLOCK_FINAL_SPEF_TYPICAL = $(SIGNOFF_OUT)/parasitics/TT.spef
CLOCK_FINAL_SPEF_FAST = $(SIGNOFF_OUT)/parasitics/FF.spef
clock-report-final: $(LAYOUT).odb
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_INPUT=$(LAYOUT).odb \
	  CLOCK_REPORT_SPEF_SLOW=$(CLOCK_FINAL_SPEF_SLOW) CLOCK_REPORT_SPEF_TYPICAL=$(CLOCK_FINAL_SPEF_TYPICAL) \
	  CLOCK_REPORT_SPEF_FAST=$(CLOCK_FINAL_SPEF_FAST)

# Give the clock report a run folder with broken parasitics and expect a failure
# The slow file is cut after 1000 whole nets, the typical file in the middle of a line, and the
# fast file is left out. The inner make is told not to remake the layout (-o), because options of
# that kind do not pass down and a newer stage script would rebuild the layout under the test.
CLOCK_SPEF_BAD := $(BUILD)/clock_spef_bad
.PHONY: clock-report-spef-bad
clock-report-spef-bad: $(LAYOUT).odb
	@rm -rf $(CLOCK_SPEF_BAD) && mkdir -p $(CLOCK_SPEF_BAD)/run/parasitics
	awk '/^\*D_NET / && ++nets > 1000 { exit } { print }' $(SIGNOFF_OUT)/parasitics/SS.spef \
	  > $(CLOCK_SPEF_BAD)/run/parasitics/SS.spef
	head -c 50000000 $(SIGNOFF_OUT)/parasitics/TT.spef > $(CLOCK_SPEF_BAD)/run/parasitics/TT.spef
	@if $(MAKE) --no-print-directory -o $(LAYOUT).odb clock-report-final SIGNOFF_OUT=$(CLOCK_SPEF_BAD)/run \
	  LOGS=$(CLOCK_SPEF_BAD) OWN_REPORTS=$(CLOCK_SPEF_BAD) > $(CLOCK_SPEF_BAD)/make.log 2>&1; then \
	  echo "clock-report-spef-bad: the report passed on broken parasitics"; exit 1; fi
	@grep 'FAIL' $(CLOCK_SPEF_BAD)/clock_report.txt
	@for corner in slow typical fast; do grep -q "FAIL .*the $$corner parasitics" $(CLOCK_SPEF_BAD)/clock_report.txt \
	  || { echo "clock-report-spef-bad: no failure of the $$corner parasitics"; exit 1; }; done
	@if grep -q 'insertion' $(CLOCK_SPEF_BAD)/clock_report.txt; then \
	  echo "clock-report-spef-bad: the report timed the layout anyway"; exit 1; fi
	@echo "clock-report-spef-bad: the report failed on each broken corner, as it must"

cells-final: $(LAYOUT).v
	python3 scripts/cell_stats $(LAYOUT).v

# Hold buffers of the final netlist by the class of path they delay
# With HOLD_REFERENCE set, the census stands beside that netlist's and traces each class that grew.
HOLD_REFERENCE ?=
hold-census: $(LAYOUT).v
	@mkdir -p $(OWN_REPORTS)
	python3 scripts/hold_census $(LAYOUT).v $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --csv $(OWN_REPORTS)/hold_census.csv $(if $(HOLD_REFERENCE),--reference $(HOLD_REFERENCE)) \
	  > $(OWN_REPORTS)/hold_census.txt; \
	  status=$$?; cat $(OWN_REPORTS)/hold_census.txt; exit $$status

# Latency, SRAM power, the worst drop per rail and the drop map, from the sign-off run's files
# FIGURES_POWER names the limits file and the 256x256's specified power at the signed-off clock.
FIGURES_POWER ?=
signoff-figures:
	@mkdir -p $(OWN_REPORTS)
	python3 scripts/signoff_figures $(SIGNOFF_OUT) $(OWN_REPORTS) $(FIGURES_POWER)

# Lower one VDD pin to 0.60 V (4.8% of drop) in a copy of the run's files and expect a failure
FIGURES_BAD := $(BUILD)/figures_bad
signoff-figures-bad:
	@rm -rf $(FIGURES_BAD) && mkdir -p $(FIGURES_BAD)/run/ir
	ln -s $(abspath $(SIGNOFF_OUT))/report.json $(abspath $(SIGNOFF_OUT))/power $(FIGURES_BAD)/run/
	ln -s $(abspath $(SIGNOFF_OUT))/ir/VSS.voltage.csv $(FIGURES_BAD)/run/ir/
	awk -F, 'NR == 2 { OFS = ","; $$6 = "0.600000" } { print }' $(SIGNOFF_OUT)/ir/VDD.voltage.csv > $(FIGURES_BAD)/run/ir/VDD.voltage.csv
	@if python3 scripts/signoff_figures $(FIGURES_BAD)/run $(FIGURES_BAD) $(FIGURES_POWER) > $(FIGURES_BAD)/figures.txt; then \
	  echo "signoff-figures-bad: the script passed a 4.8% drop"; exit 1; fi
	@grep 'FAIL VDD' $(FIGURES_BAD)/figures.txt
	@echo "signoff-figures-bad: the script failed on the lowered pin, as it must"

# Hot spots of the static drop per rail, with the grid, bumps and load around each, from the
# sign-off run's files and the final DEF that it judged
ir-hotspots:
	@mkdir -p $(BUILD)/reports
	python3 scripts/ir_hotspots $(LAYOUT).def $(SIGNOFF_OUT) $(BUILD)/reports

# Drop ECO on the base layout
# The base's sign-off run gives the drop per rail, the hot-spot analysis finds where it gathers
# and why, and the ECO adds straps and vias there and moves the clock pad buffers that cluster in
# them. The base's files stay as they are, so make rebuilds the base unchanged. The base's run is
# named apart from SIGNOFF_OUT, which the own checks of the ECO layout point at the ECO's run.
IR_BASE_RUN ?= build/signoff/epf
IR_SIGNOFF_OUT := build/signoff/epf_ir
ir-eco: $(BUILD)/ir_eco.def $(BUILD)/ir_eco.gds $(BUILD)/ir_eco.png

$(BUILD)/ir_eco.odb $(BUILD)/ir_eco.def $(BUILD)/ir_eco.v &: \
                  $(call sums,$(BUILD)/final.odb $(BUILD)/final.def $(IR_BASE_RUN)/ir/VDD.voltage.csv \
                  $(IR_BASE_RUN)/ir/VSS.voltage.csv scripts/ir_hotspots flow/ir_eco.mk flow/corners.tcl flow/ir_eco.tcl)
	@mkdir -p $(LOGS) $(BUILD)/reports
	python3 scripts/ir_hotspots $(BUILD)/final.def $(IR_BASE_RUN) $(BUILD)/reports > $(LOGS)/ir_hotspots.log 2>&1 \
	  || { tail -20 $(LOGS)/ir_hotspots.log; exit 1; }
	@echo "ir_eco: log in $(LOGS)/ir_eco.log"
	DESIGN_INPUT=$(BUILD)/final.odb STAGE_OUTPUT=$(BUILD)/ir_eco REPORT_DIR=$(BUILD)/reports \
	  IR_VOLTAGE_DIR=$(IR_BASE_RUN)/ir IR_HOTSPOTS=$(BUILD)/reports/ir_hotspots.json \
	  $(PNR_RUN) flow/ir_eco.tcl > $(LOGS)/ir_eco.log 2>&1 || { tail -30 $(LOGS)/ir_eco.log; exit 1; }
	grep '^ir_eco: ' $(LOGS)/ir_eco.log | tee $(BUILD)/reports/ir_eco_summary.txt

$(BUILD)/ir_eco.png $(BUILD)/ir_eco_clock.png &: $(call sums,$(BUILD)/ir_eco.def scripts/layout_picture.tcl)
	PICTURE_DEF=$(BUILD)/ir_eco.def PICTURE_PNG=$(BUILD)/ir_eco.png CLOCK_PICTURE_PNG=$(BUILD)/ir_eco_clock.png \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/ir_eco_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/ir_eco_picture.log; exit 1; }
	@test -s $(BUILD)/ir_eco.png -a -s $(BUILD)/ir_eco_clock.png || { echo "ir_eco: no picture written"; exit 1; }

$(BUILD)/ir_eco.gds: $(call sums,$(BUILD)/ir_eco.def scripts/gds_merge.py)
	@echo "ir_eco: merging the GDS, log in $(LOGS)/ir_eco_gds.log"
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/ir_eco.def $@ \
	  "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" "$(GDS_FILES)" > $(LOGS)/ir_eco_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/ir_eco_gds.log; exit 1; }
	grep '^gds_merge: ' $(LOGS)/ir_eco_gds.log

# Revision 1.1
include mk/block.mk

# Spare cells and revision 1.2
include mk/spare.mk
include mk/metal.mk

# Timing as sign-off times it, and the scan and hold recovery of layout p01
include mk/timing.mk
include mk/recover.mk

# Speed grade 1.25 GHz
include mk/g125.mk

# Column derivative
include mk/column.mk

clean:
	rm -rf $(BUILD)
