# Scan and reset simulations

include tools/sim.mk

VERIFY := build/verify
SIM_CACHE = $(VERIFY)/cache
KIT_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SRAM_MODELS = model/fakeram7_256x256.sv model/fakeram7_256x32.sv
RTL_CELL_MODELS = $(sort $(wildcard tests/cells/*.sv))
SCAN_NETLIST ?= $(BUILD)/placed.v
SCAN_SEED ?= 1
XCHECK_SEED ?= 1

# RTL copy that predicts the capture of each scan flop
# A netlist of revision 1.1 takes the patched copy it was synthesized from, which is $(BLOCK)/rtl for
# the block mask ECO and $(G125_SRC)/rtl for the 1.25 GHz grade. Give SCAN_RTL for a copy elsewhere.
scan_rtl_copy = $(if $(filter $(BUILD)/block_eco.v,$(1)),$(BLOCK)/rtl,$(if $(and $(G125),$(filter $(G125)/%,$(1))),$(G125_SRC)/rtl,rtl))
SCAN_RTL ?= $(call scan_rtl_copy,$(SCAN_NETLIST))
SCAN_RTL_FILES ?= $(patsubst rtl/%,$(SCAN_RTL)/%,$(RTL_FILES))

# Flop of the chain that scan-sim-bad cuts out
BROKEN_CHAIN ?= 5
BROKEN_FLOP ?= 400

# Flop whose D pin scan-sim-capture-bad ties to the value it must not capture
TIED_FLOP ?= u_config.iso_q[7]

.PHONY: scan-sim scan-sim-bad scan-sim-capture-bad xcheck xcheck-bad xcheck-placed xcheck-final verify-ci

# Copy a netlist onto the kit's cell models
# The kit models its cells in RVT only, so the LVT and SLVT cells take the RVT model of the same
# function.
gate_copy = sed -E 's/\b(\w+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' $(1) > $(2)

check_models = test -n "$(KIT_CELL_MODELS)" || { echo "$@: no cell models under $$FLOW_HOME"; exit 1; }

# Run a bench and pass only on exit 0 with its PASS line: $(call bench,FILES,TOP,LOG,NAME,OPTIONS,SEED)
bench = status=0; $(call sim_run,$(1),$(2),$(SIM_CACHE),$(6)) $(5) > $(3) 2>&1 || status=$$?; \
  grep -E '(^|: )$(4): ' $(3); grep '^ERROR' $(3) | grep -v ': $(4): ' | head -3; \
  test $$status -eq 0 && grep -q '^$(4): PASS' $(3)

# Simulate a netlist copy with the vectors of a folder: $(call scan_bench,DIR,NETLIST)
scan_bench = printf '%s\n' $(KIT_CELL_MODELS) $(SRAM_MODELS) $(2) tests/scan/scan_tb.sv > $(1)/files.f; \
  $(call bench,$(1)/files.f,scan_tb,$(1)/sim.log,scan,$(SIM_GATE_OPTIONS) +vectors=$(1)/vectors.mem \
  +desc=$(1)/desc.mem +observed=$(1)/observed.txt,$(SCAN_SEED))

# Predict the capture from the RTL in a folder that holds the chains: $(call scan_predict,DIR)
scan_predict = ( for file in $(SCAN_RTL_FILES); do test -f $$file || { echo "$@: no RTL file $$file"; exit 1; }; done; \
  python3 scripts/scan_chains state $(1) $(SCAN_SEED) || exit 1; \
  printf '%s\n' $(SCAN_RTL_FILES) $(RTL_CELL_MODELS) $(SRAM_MODELS) $(1)/capture_state.sv tests/scan/capture_tb.sv \
    > $(1)/capture.f; \
  echo "$@: predicting the capture from the RTL in $(SCAN_RTL), log in $(1)/capture.log"; \
  { $(call bench,$(1)/capture.f,capture_tb,$(1)/capture.log,capture,+desc=$(1)/desc.mem +state=$(1)/rtl_capture.txt,$(SCAN_SEED)); } \
    || { grep -i 'error' $(1)/capture.log | grep -v '^ERROR' | head -5; \
         echo "$@: the RTL bench failed; does $(SCAN_RTL) hold every register of the netlist?"; exit 1; }; \
  python3 scripts/scan_chains vectors $(1) $(SCAN_SEED) )

# Shift every chain of the placed netlist, capture once and unload
scan-sim: $(SCAN_NETLIST)
	@$(check_models)
	@rm -rf $(VERIFY)/scan
	@mkdir -p $(VERIFY)/scan
	python3 scripts/scan_chains trace $(SCAN_NETLIST) $(VERIFY)/scan
	@$(call scan_predict,$(VERIFY)/scan) || { echo "scan-sim: FAIL"; exit 1; }
	$(call gate_copy,$(SCAN_NETLIST),$(VERIFY)/scan/netlist.v)
	@echo "scan-sim: simulating, log in $(VERIFY)/scan/sim.log"
	@$(call scan_bench,$(VERIFY)/scan,$(VERIFY)/scan/netlist.v) || { echo "scan-sim: FAIL"; exit 1; }
	@python3 scripts/scan_chains report $(VERIFY)/scan || { echo "scan-sim: FAIL"; exit 1; }
	@echo "scan-sim: PASS"

# Cut one flop out of a chain in a copy of the netlist and expect the trace, the bench and the
# report to fail on it
scan-sim-bad: $(SCAN_NETLIST)
	@$(check_models)
	@rm -rf $(VERIFY)/scan_bad
	@mkdir -p $(VERIFY)/scan_bad/trace
	python3 scripts/scan_chains trace $(SCAN_NETLIST) $(VERIFY)/scan_bad
	@$(call scan_predict,$(VERIFY)/scan_bad)
	python3 scripts/scan_chains break $(SCAN_NETLIST) $(VERIFY)/scan_bad $(BROKEN_CHAIN) $(BROKEN_FLOP) \
	  $(VERIFY)/scan_bad/broken.v
	@if python3 scripts/scan_chains trace $(VERIFY)/scan_bad/broken.v $(VERIFY)/scan_bad/trace; then \
	  echo "scan-sim-bad: the trace passed the broken chain"; exit 1; fi
	$(call gate_copy,$(VERIFY)/scan_bad/broken.v,$(VERIFY)/scan_bad/netlist.v)
	@echo "scan-sim-bad: simulating the broken copy, log in $(VERIFY)/scan_bad/sim.log"
	@if $(call scan_bench,$(VERIFY)/scan_bad,$(VERIFY)/scan_bad/netlist.v); then \
	  echo "scan-sim-bad: the bench passed the broken chain"; exit 1; fi
	@status=0; python3 scripts/scan_chains report $(VERIFY)/scan_bad > $(VERIFY)/scan_bad/report.txt || status=$$?; \
	  grep -v ' ok ' $(VERIFY)/scan_bad/report.txt; \
	  if [ $$status -eq 0 ] || ! grep -Eq 'FAIL chain +$(BROKEN_CHAIN):' $(VERIFY)/scan_bad/report.txt; then \
	    echo "scan-sim-bad: the report does not find chain $(BROKEN_CHAIN) broken"; exit 1; fi
	@echo "scan-sim-bad: the trace, the bench and the report failed on the broken chain, as they must"

# Tie one flop's D pin in a copy of the netlist and expect the bench and the report to fail on its capture
scan-sim-capture-bad: $(SCAN_NETLIST)
	@$(check_models)
	@rm -rf $(VERIFY)/scan_tied
	@mkdir -p $(VERIFY)/scan_tied
	python3 scripts/scan_chains trace $(SCAN_NETLIST) $(VERIFY)/scan_tied
	@$(call scan_predict,$(VERIFY)/scan_tied)
	python3 scripts/scan_chains tie $(SCAN_NETLIST) $(VERIFY)/scan_tied '$(TIED_FLOP)' $(VERIFY)/scan_tied/tied.v
	$(call gate_copy,$(VERIFY)/scan_tied/tied.v,$(VERIFY)/scan_tied/netlist.v)
	@echo "scan-sim-capture-bad: simulating the tied copy, log in $(VERIFY)/scan_tied/sim.log"
	@if $(call scan_bench,$(VERIFY)/scan_tied,$(VERIFY)/scan_tied/netlist.v); then \
	  echo "scan-sim-capture-bad: the bench passed the tied flop"; exit 1; fi
	@status=0; python3 scripts/scan_chains report $(VERIFY)/scan_tied > $(VERIFY)/scan_tied/report.txt || status=$$?; \
	  grep -v ' ok ' $(VERIFY)/scan_tied/report.txt; \
	  register=$$(echo '$(TIED_FLOP)' | sed 's/\[[0-9]*\]$$//'); \
	  if [ $$status -eq 0 ] || ! grep -Fq ": 1 flops of $$register captured other than predicted" $(VERIFY)/scan_tied/report.txt; then \
	    echo "scan-sim-capture-bad: the report does not find the capture of $(TIED_FLOP) wrong"; exit 1; fi
	@echo "scan-sim-capture-bad: the bench and the report failed on the tied flop $(TIED_FLOP), as they must"

# Reset the RTL and the synthesized netlist from X and look for unknown outputs
xcheck: $(BUILD)/synth.v
	@$(check_models)
	@rm -rf $(VERIFY)/xcheck
	@mkdir -p $(VERIFY)/xcheck
	@printf '%s\n' $(RTL_FILES) $(RTL_CELL_MODELS) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv > $(VERIFY)/xcheck/rtl.f
	@echo "xcheck: simulating the RTL, log in $(VERIFY)/xcheck/rtl.log"
	@$(call bench,$(VERIFY)/xcheck/rtl.f,xcheck_tb,$(VERIFY)/xcheck/rtl.log,xcheck,,$(XCHECK_SEED)) \
	  || { echo "xcheck: FAIL on the RTL"; exit 1; }
	$(call gate_copy,$(BUILD)/synth.v,$(VERIFY)/xcheck/synth.v)
	@printf '%s\n' $(KIT_CELL_MODELS) $(SRAM_MODELS) $(VERIFY)/xcheck/synth.v tests/xcheck/xcheck_tb.sv \
	  > $(VERIFY)/xcheck/synth.f
	@echo "xcheck: simulating $(BUILD)/synth.v, log in $(VERIFY)/xcheck/synth.log"
	@$(call bench,$(VERIFY)/xcheck/synth.f,xcheck_tb,$(VERIFY)/xcheck/synth.log,xcheck,$(SIM_GATE_OPTIONS),$(XCHECK_SEED)) \
	  || { echo "xcheck: FAIL on the synthesized netlist"; exit 1; }
	@echo "xcheck: PASS on the RTL and on the synthesized netlist"

# Take the reset off the reorder buffers' done flags in a copy of the RTL and expect a failure
xcheck-bad:
	@$(check_models)
	@rm -rf $(VERIFY)/xcheck_bad
	@mkdir -p $(VERIFY)/xcheck_bad
	cp -r rtl $(VERIFY)/xcheck_bad/
	patch -s -d $(VERIFY)/xcheck_bad -p1 < tests/xcheck/no_done_reset.patch
	@printf '%s\n' $(addprefix $(VERIFY)/xcheck_bad/,$(RTL_FILES)) $(RTL_CELL_MODELS) $(SRAM_MODELS) \
	  tests/xcheck/xcheck_tb.sv > $(VERIFY)/xcheck_bad/rtl.f
	@echo "xcheck-bad: simulating the patched RTL, log in $(VERIFY)/xcheck_bad/rtl.log"
	@if $(call bench,$(VERIFY)/xcheck_bad/rtl.f,xcheck_tb,$(VERIFY)/xcheck_bad/rtl.log,xcheck,,$(XCHECK_SEED)); then \
	  echo "xcheck-bad: the check passed the RTL without the reset"; exit 1; fi
	@grep -Eq '^xcheck: edges with an unknown bit: in_ready ([1-9]|0, out_valid [1-9])' $(VERIFY)/xcheck_bad/rtl.log \
	  || { echo "xcheck-bad: the check failed without finding an unknown in_ready or out_valid"; exit 1; }
	@echo "xcheck-bad: the check failed on the RTL without the done flags' reset, as it must"

# Reset the placed netlist from X, where each scan output follows the last flop of its chain
xcheck-placed: $(BUILD)/placed.v
	@$(check_models)
	@rm -rf $(VERIFY)/xcheck_placed
	@mkdir -p $(VERIFY)/xcheck_placed
	$(call gate_copy,$(BUILD)/placed.v,$(VERIFY)/xcheck_placed/placed.v)
	@printf '%s\n' $(KIT_CELL_MODELS) $(SRAM_MODELS) $(VERIFY)/xcheck_placed/placed.v tests/xcheck/xcheck_tb.sv \
	  > $(VERIFY)/xcheck_placed/placed.f
	@echo "xcheck-placed: simulating $(BUILD)/placed.v, log in $(VERIFY)/xcheck_placed/placed.log"
	@$(call bench,$(VERIFY)/xcheck_placed/placed.f,xcheck_tb,$(VERIFY)/xcheck_placed/placed.log,xcheck,$(SIM_GATE_OPTIONS),$(XCHECK_SEED)) \
	  || { echo "xcheck-placed: FAIL on the placed netlist"; exit 1; }
	@echo "xcheck-placed: PASS on the placed netlist"

# Reset the final netlist from X, with its repair and hold buffers
xcheck-final: $(LAYOUT).v
	@$(check_models)
	@rm -rf $(VERIFY)/xcheck_final
	@mkdir -p $(VERIFY)/xcheck_final
	$(call gate_copy,$(LAYOUT).v,$(VERIFY)/xcheck_final/final.v)
	@printf '%s\n' $(KIT_CELL_MODELS) $(SRAM_MODELS) $(VERIFY)/xcheck_final/final.v tests/xcheck/xcheck_tb.sv \
	  > $(VERIFY)/xcheck_final/final.f
	@echo "xcheck-final: simulating $(LAYOUT).v, log in $(VERIFY)/xcheck_final/final.log"
	@$(call bench,$(VERIFY)/xcheck_final/final.f,xcheck_tb,$(VERIFY)/xcheck_final/final.log,xcheck,$(SIM_GATE_OPTIONS),$(XCHECK_SEED)) \
	  || { echo "xcheck-final: FAIL on the final netlist"; exit 1; }
	@echo "xcheck-final: PASS on the final netlist"

verify-ci: scan-sim scan-sim-bad scan-sim-capture-bad xcheck xcheck-bad xcheck-placed
