# Timing as sign-off times it
# The layout's DEF beside STA_INPUT is extracted once by the open tool, as sign-off extracts it, and
# each mode and corner is then timed in a router session of its own, up to four at a time. The
# layout is only read here, so STA_INPUT is no prerequisite and no stage is remade for it.
STA_INPUT ?= $(BUILD)/metal_eco.odb
STA_DEF ?= $(basename $(STA_INPUT)).def
STA_DIR ?= $(BUILD)/eco_sta/$(notdir $(basename $(STA_INPUT)))
STA_TOOL_HOOK ?= tools/sta_hook.tcl
# Nets whose paths are reported apart: on m01, the outputs of the revision 1.2 gates
STA_NETS ?= $(if $(filter %metal_eco.odb,$(STA_INPUT)),routed_gate_*)
STA_EXTRACT_RUN = openroad -no_init -no_splash -threads $(PNR_THREADS) -exit
STA_SESSIONS ?= func_slow func_fast shift_slow shift_fast
STA_PARALLEL := 4
TIMING_SIGNOFF ?= build/signoff/met_slack
TIMING_BAD := $(STA_DIR)_bad

.PHONY: eco-sta timing-correlate timing-correlate-bad

# Each session runs on four threads
eco-sta: PNR_THREADS = 4
eco-sta:
	@for file in $(STA_INPUT) $(STA_DEF) $(STA_TOOL_HOOK); do \
	  test -s $$file || { echo "eco-sta: $$file does not exist"; exit 1; }; done
	@mkdir -p $(STA_DIR)
	@rm -f $(STA_DIR)/epf.spef
	@echo "eco-sta: extracting $(STA_DEF), log in $(STA_DIR)/extract.log"
	@STA_STEP=extract STA_DEF=$(STA_DEF) STA_SPEF=$(STA_DIR)/epf.spef \
	  $(STA_EXTRACT_RUN) flow/eco_sta.tcl > $(STA_DIR)/extract.log 2>&1 && test -s $(STA_DIR)/epf.spef \
	  || { tail -20 $(STA_DIR)/extract.log; echo "eco-sta: FAIL extraction"; exit 1; }
	@set -- $(STA_SESSIONS); status=0; \
	while [ $$# -gt 0 ]; do \
	  jobs=""; \
	  for slot in $$(seq $(STA_PARALLEL)); do \
	    [ $$# -gt 0 ] || break; session=$$1; shift; \
	    rm -rf $(STA_DIR)/$$session; \
	    echo "eco-sta: $$session of $(STA_INPUT), log in $(STA_DIR)/$$session.log"; \
	    STA_STEP=time STA_MODE=$${session%_*} STA_CORNER=$${session#*_} DESIGN_INPUT=$(STA_INPUT) \
	      STA_SPEF=$(STA_DIR)/epf.spef STA_TOOL_HOOK=$(STA_TOOL_HOOK) STA_NETS="$(STA_NETS)" STA_OUT=$(STA_DIR)/$$session \
	      $(PNR_RUN) flow/eco_sta.tcl > $(STA_DIR)/$$session.log 2>&1 & \
	    jobs="$$jobs $$!:$$session"; \
	  done; \
	  for job in $$jobs; do \
	    session=$${job#*:}; \
	    if wait $${job%%:*} && [ -s $(STA_DIR)/$$session/summary.txt ]; then cat $(STA_DIR)/$$session/summary.txt; \
	    else tail -20 $(STA_DIR)/$$session.log; echo "eco-sta: FAIL $$session, see $(STA_DIR)/$$session.log"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# Comparison with a sign-off run's timing
timing-correlate:
	python3 scripts/timing_compare $(STA_DIR) $(TIMING_SIGNOFF) --sessions "$(STA_SESSIONS)" \
	  --table $(STA_DIR)/correlation.tsv

# Raise the worst setup slack of func at slow by 5 ps in a copy and expect the comparison to fail
timing-correlate-bad:
	@rm -rf $(TIMING_BAD) && mkdir -p $(TIMING_BAD)
	@for session in $(STA_SESSIONS); do \
	  mkdir -p $(TIMING_BAD)/$$session; \
	  ln -s $(abspath $(STA_DIR))/$$session/summary.txt $(abspath $(STA_DIR))/$$session/endpoints.tsv $(TIMING_BAD)/$$session/; \
	done
	rm $(TIMING_BAD)/func_slow/endpoints.tsv
	awk -F'\t' 'NR == FNR { if ($$2 ~ /^-?[0-9.]+$$/ && (worst == "" || $$2 + 0 < worst)) { worst = $$2 + 0; line = FNR }; next } \
	  FNR == line { OFS = "\t"; $$2 = sprintf("%.2f", $$2 + 5); print $$1 > "$(TIMING_BAD)/shifted.txt" } { print }' \
	  $(STA_DIR)/func_slow/endpoints.tsv $(STA_DIR)/func_slow/endpoints.tsv > $(TIMING_BAD)/func_slow/endpoints.tsv
	@test -s $(TIMING_BAD)/shifted.txt || { echo "timing-correlate-bad: no slack was shifted"; exit 1; }
	@if python3 scripts/timing_compare $(TIMING_BAD) $(TIMING_SIGNOFF) --sessions "$(STA_SESSIONS)" > $(TIMING_BAD)/compare.txt; then \
	  echo "timing-correlate-bad: the comparison passed a slack shifted by 5 ps"; exit 1; fi
	@grep -F "FAIL func slow setup $$(cat $(TIMING_BAD)/shifted.txt):" $(TIMING_BAD)/compare.txt \
	  || { echo "timing-correlate-bad: the comparison did not name the shifted endpoint"; tail -5 $(TIMING_BAD)/compare.txt; exit 1; }
	@echo "timing-correlate-bad: the comparison failed on $$(cat $(TIMING_BAD)/shifted.txt) shifted by 5 ps, as it must"
