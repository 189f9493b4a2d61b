# Speed grade 1.25 GHz
# The grade is a new layout of revision 1.1 in e02's outline, macros and pins. It has a build
# folder of its own, and its constraints, settings, grid and clock scripts are files of its own,
# so no released layout's inputs change. The other stage scripts are shared as they are.

include flow/g125/config.mk

G125 := build/g125
G125_SRC := $(G125)/src
G125_FLOW := $(G125)/flow
G125_LOGS := $(G125_FLOW)/logs
G125_REPORTS := $(G125_FLOW)/reports
G125_RTL_FILES := $(addprefix $(G125_SRC)/,$(RTL_FILES))
G125_SETTINGS := flow/config.mk flow/g125/config.mk
G125_SIGNOFF_OUT := build/signoff/epf_g125
G125_REFERENCE := $(BUILD)/block_eco.def

.PHONY: g125 g125-rtl g125-synth g125-place g125-cts g125-route g125-views g125-views-commit \
        g125-equivalence g125-early g125-ci g125-signoff g125-own-checks

g125: $(G125_FLOW)/final.def $(G125_FLOW)/final.gds $(G125_FLOW)/layout.png $(G125_FLOW)/layout_vt.png

# Copy the revision 1.1 RTL and apply the grade's patches
g125-rtl: $(G125_SRC)/patched.stamp

$(G125_SRC)/patched.stamp: $(BLOCK)/patched.stamp $(call sums,$(G125_PATCHES))
	rm -rf $(G125_SRC)
	mkdir -p $(G125_SRC)
	cp -r $(BLOCK)/rtl $(BLOCK)/model $(BLOCK)/tb $(G125_SRC)/
	for patch in $(G125_PATCHES); do patch -p1 -s -d $(G125_SRC) < $$patch || exit 1; done
	touch $@
	@echo "g125-rtl: revision 1.1 copy in $(G125_SRC)$(if $(G125_PATCHES), with $(G125_PATCHES))"

$(G125_RTL_FILES): $(G125_SRC)/patched.stamp ;

# Synthesis at 800 ps
g125-synth: $(G125_FLOW)/synth.v

$(G125_FLOW)/synth.v: $(call sums,$(G125_RTL_FILES) $(G125_SDC) $(SYNTH_TOOL_FILES)) \
                      $(call values,DONT_USE CELL_LIBS MACRO_LIBS)
	@mkdir -p $(G125_LOGS) $(G125_REPORTS)
	@echo "g125-synth: log in $(G125_LOGS)/synth.log"
	rm -rf $(G125_FLOW)/synth_stages
	RTL_FILES="$(G125_RTL_FILES)" $(G125_ENV) SYNTH_OUTPUT=$@ SYNTH_STAGES=$(G125_FLOW)/synth_stages $(SYNTH_RUN) \
	  > $(G125_LOGS)/synth.log 2>&1 || { tail -30 $(G125_LOGS)/synth.log; exit 1; }
	python3 scripts/cell_stats $@ > $(G125_REPORTS)/synth_cells.txt || { cat $(G125_REPORTS)/synth_cells.txt; exit 1; }
	cat $(G125_REPORTS)/synth_cells.txt

# Run a layout stage: $(call g125_stage,OUTPUT,SCRIPT,INPUT,PREFIX,EXTRA_ENV)
g125_stage = @mkdir -p $(G125_LOGS) $(G125_REPORTS); echo "g125 $(1): log in $(G125_LOGS)/$(1).log"; \
  $(G125_ENV) $(5) DESIGN_INPUT=$(3) STAGE_OUTPUT=$(G125_FLOW)/$(1) REPORT_DIR=$(G125_REPORTS) \
  $(PNR_RUN) $(2) > $(G125_LOGS)/$(1).log 2>&1 || { tail -30 $(G125_LOGS)/$(1).log; exit 1; }; \
  grep -E '^($(4)): ' $(G125_LOGS)/$(1).log | tee $(G125_REPORTS)/$(1)_summary.txt

# Floorplan with the grade's grid
$(G125_FLOW)/floorplan.odb $(G125_FLOW)/floorplan.def &: $(call sums,$(G125_FLOW)/synth.v $(G125_SDC) $(G125_SETTINGS) \
                  flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/g125/floorplan.tcl flow/g125/pdn.tcl)
	$(call g125_stage,floorplan,flow/g125/floorplan.tcl,$(G125_FLOW)/synth.v,floorplan|grid)

# Placement and scan stitching
g125-place: $(G125_FLOW)/placed.def

$(G125_FLOW)/placed.odb $(G125_FLOW)/placed.def $(G125_FLOW)/placed.v &: $(call sums,$(G125_FLOW)/floorplan.odb \
                  $(G125_SDC) $(G125_SETTINGS) flow/setup.tcl flow/place.tcl flow/scan.tcl)
	$(call g125_stage,placed,flow/place.tcl,$(G125_FLOW)/floorplan.odb,place)

# Clock tree with the pad chains spread
g125-cts: $(G125_FLOW)/cts.def

$(G125_FLOW)/cts.odb $(G125_FLOW)/cts.def &: $(call sums,$(G125_FLOW)/placed.odb $(G125_SDC) $(G125_SETTINGS) \
                  flow/corners.tcl flow/g125/cts.tcl flow/g125/pdn.tcl flow/pdn.tcl $(PNR_TOOL_FILES))
	$(call g125_stage,cts,flow/g125/cts.tcl,$(G125_FLOW)/placed.odb,cts)

# Routing
g125-route: $(G125_FLOW)/route.def

$(G125_FLOW)/route.odb $(G125_FLOW)/route.def &: $(call sums,$(G125_FLOW)/cts.odb $(G125_SDC) $(G125_SETTINGS) \
                  flow/corners.tcl flow/route.tcl)
	$(call g125_stage,route,flow/route.tcl,$(G125_FLOW)/cts.odb,route)

# ECO on the routed database with the grade's tighter clock balance
$(G125_FLOW)/eco.odb $(G125_FLOW)/eco.def &: $(call sums,$(G125_FLOW)/route.odb $(G125_SDC) $(G125_SETTINGS) \
                  flow/corners.tcl flow/g125/eco.tcl)
	$(call g125_stage,eco,flow/g125/eco.tcl,$(G125_FLOW)/route.odb,eco)

# Fill, final layout, netlist, GDS and picture
$(G125_FLOW)/final.odb $(G125_FLOW)/final.def $(G125_FLOW)/final.v &: \
                  $(call sums,$(G125_FLOW)/eco.odb $(G125_SDC) $(G125_SETTINGS) flow/corners.tcl flow/finish.tcl) \
                  $(call values,FILL_CELLS)
	$(call g125_stage,final,flow/finish.tcl,$(G125_FLOW)/eco.odb,final,VIEW_DIR=$(G125_FLOW)/views)

$(G125_FLOW)/final.gds: $(call sums,$(G125_FLOW)/final.def scripts/gds_merge.py)
	@echo "g125: merging the GDS, log in $(G125_LOGS)/gds.log"
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(G125_FLOW)/final.def $@ \
	  "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" "$(GDS_FILES)" > $(G125_LOGS)/gds.log 2>&1 || { tail -20 $(G125_LOGS)/gds.log; exit 1; }
	grep '^gds_merge: ' $(G125_LOGS)/gds.log

$(G125_FLOW)/layout.png $(G125_FLOW)/layout_clock.png &: $(call sums,$(G125_FLOW)/final.def scripts/layout_picture.tcl)
	PICTURE_DEF=$(G125_FLOW)/final.def PICTURE_PNG=$(G125_FLOW)/layout.png CLOCK_PICTURE_PNG=$(G125_FLOW)/layout_clock.png \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(G125_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(G125_LOGS)/picture.log; exit 1; }
	@test -s $(G125_FLOW)/layout.png -a -s $(G125_FLOW)/layout_clock.png || { echo "g125: no picture written"; exit 1; }

# Hand-off views of the grade
# The views of the grade's final layout are built by the same rules as e02's, from its own
# constraints, into build/g125/flow/views/final, and committed under views/g125.
G125_VIEW_MAKE = $(MAKE) --no-print-directory VIEW_SOURCE=$(G125_FLOW)/final.odb VIEWS=$(G125_FLOW)/views \
  SDC_FILE=$(G125_SDC) LOGS=$(G125_LOGS)

g125-views: $(G125_FLOW)/final.odb $(G125_FLOW)/final.v $(G125_FLOW)/final.gds
	$(G125_VIEW_MAKE) views

g125-views-commit: g125-views
	@mkdir -p views/g125
	@for view in $(COMMITTED_VIEWS); do \
	  head -1 $(G125_FLOW)/views/final/$$view | grep -q 'Generated by make views from' \
	    || { echo "g125-views-commit: $$view does not name its generator"; exit 1; }; \
	  cp $(G125_FLOW)/views/final/$$view views/g125/$$view && echo "g125-views-commit: views/g125/$$view"; \
	done

# Equivalence of the grade's final netlist with its RTL copy
g125-equivalence: $(G125_FLOW)/final.v $(G125_FLOW)/synth.v
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(G125_FLOW)/final.v EQUIV_RTL="$(G125_RTL_FILES)" \
	  EQUIV_SYNTH=$(G125_FLOW)/synth.v EQUIV_STAGES=$(G125_FLOW)/synth_stages EQUIV_DIR=$(G125)/equivalence

# Own checks on the grade
# They are the released layouts' checks, on the grade's layout, constraints and sign-off run,
# with the floorplan compared with e02's, the hold census set beside r10's, the SRAM power taken
# at 1.25 GHz (6.67 mW a 256x256) and the proof of the final netlist against the grade's RTL.
G125_OWN_MAKE = $(MAKE) --no-print-directory LAYOUT=$(G125_FLOW)/final SIGNOFF_OUT=$(G125_SIGNOFF_OUT) \
  SDC_FILE=$(G125_SDC) LOGS=$(G125_LOGS) OWN_REPORTS=$(G125_REPORTS) FLOORPLAN_REFERENCE=$(G125_REFERENCE) \
  FLOORPLAN_MOVED=$(G125_FLOW)/floorplan_moved HOLD_REFERENCE=$(BUILD)/final.v FIGURES_BAD=$(G125_FLOW)/figures_bad \
  FIGURES_POWER="signoff/epf_g125.limits.toml 6.67" SCAN_RTL=$(G125_SRC)/rtl

g125-own-checks: $(G125_FLOW)/final.def $(G125_FLOW)/final.v $(BUILD)/final.v $(BUILD)/block_eco.def
	$(G125_OWN_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) check-floorplan-moved g125-equivalence" \
	  FLOORPLAN_DEF=$(G125_FLOW)/final.def

# Early sign-off run on the grade's placement
g125-early: $(G125_FLOW)/placed.def
	signoff run signoff/epf_g125.toml --early $(G125_FLOW)/placed.def --out build/signoff/epf_g125_early

# The grade through placement, for continuous integration
# The floorplan and scan check needs no reference here, since the placed macros stand before the
# clock tree stage raises six of them onto the M4 tracks.
g125-ci: g125-place g125-early
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(G125_FLOW)/placed.def

# Whole sign-off of the grade with the release bars and its own checks
g125-signoff: g125 g125-views
	@status=0; signoff run signoff/epf_g125.toml --release --out $(G125_SIGNOFF_OUT) || status=$$?; \
	  $(MAKE) --no-print-directory g125-own-checks || status=1; \
	  exit $$status

# Picture of the grade with its LVT and SLVT cells in red
$(G125_FLOW)/layout_vt.png: $(call sums,$(G125_FLOW)/final.def scripts/block_picture.py)
	grep -oE '^ *- \S+ \S+_ASAP7_75t_(L|SL) ' $(G125_FLOW)/final.def \
	  | awk '$$3 !~ /^(TAPCELL|FILLER)/ {print $$2}' > $(G125_REPORTS)/fast_vt_cells.txt
	$(PYTHON_EXE) scripts/block_picture.py $(G125_FLOW)/final.def $(G125_REPORTS)/fast_vt_cells.txt $@ 900 \
	  $(CELL_LEFS) $(MACRO_LEFS) > $(G125_LOGS)/layout_vt.log 2>&1 || { tail -20 $(G125_LOGS)/layout_vt.log; exit 1; }
	grep '^block_picture: ' $(G125_LOGS)/layout_vt.log
