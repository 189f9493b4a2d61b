# Tool commands and options

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
export SYNTH_THREADS

# Synthesis
# The script reads the libraries one file at a time with the SRAM views last.
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl

# Place and route
# Stage scripts under flow/ hold only OpenROAD commands.
PNR_RUN = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# Layer hook of the clock trunk
# The trunk's nets are held to M6 and M7 by the router's own per-net command.
export TRUNK_LAYER_HOOK = tools/trunk_layers.tcl
PNR_TOOL_FILES = tools/trunk_layers.tcl

# Equivalence of the placed netlist with the RTL
# The job is written from tools/eqcheck.yaml.in into a real folder, with its inputs one folder
# below, since the checker refuses paths through links and inputs in its working folder. The
# scan outputs come off both designs, and scan_en is held at 0.
EQUIV_NETLIST ?= $(BUILD)/placed.v
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_SYNTH ?= $(BUILD)/synth.v
EQUIV_STAGES ?= $(BUILD)/synth_stages
EQUIV_DIR ?= $(BUILD)/eqcheck
EQUIV_LIBS = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)')))
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(EQUIV_SYNTH)
	@echo "eqcheck: proving $(EQUIV_NETLIST) against the RTL"
	set -e; \
	mkdir -p $(EQUIV_DIR); dir=$$(cd $(EQUIV_DIR) && pwd -P); \
	rm -rf $$dir; mkdir -p $$dir/in; \
	gatesyn ref --top epf $(if $(ROB_DEPTH),-G ROB_DEPTH=$(ROB_DEPTH)) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $$dir/in/ref.findings -o $$dir/in/ref.v $(EQUIV_RTL) > $$dir/ref.log 2>&1 \
	  || { tail -20 $$dir/ref.log; exit 1; }; \
	python3 tools/remove_port.py scan_out $(EQUIV_NETLIST) $$dir/in/net.v; \
	cp -r $(EQUIV_STAGES) $$dir/in/stages; \
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|; s|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL_S)|" \
	  tools/eqcheck.yaml.in > $$dir/job.yaml; \
	status=0; (cd $$dir && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	grep -h "Verdict" $$dir/eqcheck.log || tail -5 $$dir/eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status), see $$dir/eqcheck.log"; exit 1; fi
	@echo "eqcheck: PASS"

# Installed tools
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: gatesyn $$(gatesyn --version | cut -d' ' -f2), laypnr $$(laypnr -version | cut -d' ' -f1), eqcheck $$(eqcheck --version | cut -d' ' -f2)"
