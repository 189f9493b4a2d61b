# Column derivative checks

# Floorplan and scan check
# The DEF is judged as it stands; make column-place remakes the placed one. With
# COLUMN_FLOORPLAN_ONLY set the scan part is left out, as it must be until the chains are stitched
# after the clock tree. COLUMN_FLOORPLAN_SPARES and COLUMN_SPARES_USED work as FLOORPLAN_SPARES and
# SPARES_USED do for the base layout.
COLUMN_FLOORPLAN_DEF ?= $(COLUMN_FLOW)/placed.def
COLUMN_FLOORPLAN_ONLY ?=
COLUMN_FLOORPLAN_SPARES ?=
COLUMN_SPARES_USED ?=
COLUMN_FLOORPLAN_BAD := $(COLUMN_FLOW)/floorplan_bad
column_check_floorplan = $(COLUMN_ENV) python3 scripts/check_floorplan --column

.PHONY: column-check-floorplan column-check-floorplan-bad
column-check-floorplan:
	@test -f $(COLUMN_FLOORPLAN_DEF) || { echo "column-check-floorplan: $(COLUMN_FLOORPLAN_DEF) is missing"; exit 1; }
	$(column_check_floorplan) $(COLUMN_FLOORPLAN_DEF)$(if $(COLUMN_FLOORPLAN_ONLY), --floorplan-only)$(if \
	  $(COLUMN_FLOORPLAN_SPARES), --spares)$(if $(COLUMN_SPARES_USED), --spares-used $(COLUMN_SPARES_USED))

# Break the floorplan four ways and expect the check to fail on each, naming the fault
# Each copy is judged on its floorplan parts only, after the unchanged DEF has passed them, so that
# the one failure is the fault's and not the open chains'.
column-check-floorplan-bad:
	@test -f $(COLUMN_FLOORPLAN_DEF) || { echo "column-check-floorplan-bad: $(COLUMN_FLOORPLAN_DEF) is missing"; exit 1; }
	@mkdir -p $(COLUMN_FLOORPLAN_BAD)
	@echo "column-check-floorplan-bad: judging the unchanged DEF"
	$(column_check_floorplan) $(COLUMN_FLOORPLAN_DEF) --floorplan-only > $(COLUMN_FLOORPLAN_BAD)/unchanged.txt \
	  || { cat $(COLUMN_FLOORPLAN_BAD)/unchanged.txt; echo "column-check-floorplan-bad: the unchanged DEF fails already"; exit 1; }

	@echo "column-check-floorplan-bad: turning bank 4 from MX to R0"
	sed -E '/^ *- bank\\\[4\\\]\S* fakeram7_256x256 /s/\) FS ;/) N ;/' $(COLUMN_FLOORPLAN_DEF) > $(COLUMN_FLOORPLAN_BAD)/bank_turned.def
	cmp -s $(COLUMN_FLOORPLAN_DEF) $(COLUMN_FLOORPLAN_BAD)/bank_turned.def && { echo "column-check-floorplan-bad: bank 4 was not turned"; exit 1; } || true
	if $(column_check_floorplan) $(COLUMN_FLOORPLAN_BAD)/bank_turned.def --floorplan-only > $(COLUMN_FLOORPLAN_BAD)/bank_turned.txt; then \
	  echo "column-check-floorplan-bad: the check passed a turned bank"; exit 1; fi
	grep 'FAIL read data facing the central channel.*: bank 4 read data reach' $(COLUMN_FLOORPLAN_BAD)/bank_turned.txt \
	  || { echo "column-check-floorplan-bad: the check did not name bank 4's read data"; exit 1; }
	@echo "column-check-floorplan-bad: the check failed on bank 4's read data facing away from the central channel, as it must"

	@echo "column-check-floorplan-bad: moving clk 60 um north along the west edge"
	sed -E '/^ *- clk \+ NET clk /,/;/s/FIXED \( (-?[0-9]+) -?[0-9]+ \)/FIXED ( \1 60000 )/' \
	  $(COLUMN_FLOORPLAN_DEF) > $(COLUMN_FLOORPLAN_BAD)/clock_moved.def
	cmp -s $(COLUMN_FLOORPLAN_DEF) $(COLUMN_FLOORPLAN_BAD)/clock_moved.def && { echo "column-check-floorplan-bad: clk was not moved"; exit 1; } || true
	if $(column_check_floorplan) $(COLUMN_FLOORPLAN_BAD)/clock_moved.def --floorplan-only > $(COLUMN_FLOORPLAN_BAD)/clock_moved.txt; then \
	  echo "column-check-floorplan-bad: the check passed a moved clk"; exit 1; fi
	grep 'FAIL pin edges.*: clk lies [0-9.]* um from the southwest corner' $(COLUMN_FLOORPLAN_BAD)/clock_moved.txt \
	  || { echo "column-check-floorplan-bad: the check did not name clk"; exit 1; }
	@echo "column-check-floorplan-bad: the check failed on clk away from the southwest corner, as it must"

	@echo "column-check-floorplan-bad: moving out_data[200] of lane 1 to the south edge"
	sed -E '/^ *- out_data\[200\] \+ NET /,/;/s/FIXED \( (-?[0-9]+) -?[0-9]+ \)/FIXED ( \1 42 )/' \
	  $(COLUMN_FLOORPLAN_DEF) > $(COLUMN_FLOORPLAN_BAD)/output_south.def
	cmp -s $(COLUMN_FLOORPLAN_DEF) $(COLUMN_FLOORPLAN_BAD)/output_south.def && { echo "column-check-floorplan-bad: out_data[200] was not moved"; exit 1; } || true
	if $(column_check_floorplan) $(COLUMN_FLOORPLAN_BAD)/output_south.def --floorplan-only > $(COLUMN_FLOORPLAN_BAD)/output_south.txt; then \
	  echo "column-check-floorplan-bad: the check passed a lane output on the south edge"; exit 1; fi
	grep 'FAIL pin edges.*: out_data\[200\] at .* is not on the north edge' $(COLUMN_FLOORPLAN_BAD)/output_south.txt \
	  || { echo "column-check-floorplan-bad: the check did not name out_data[200]"; exit 1; }
	@echo "column-check-floorplan-bad: the check failed on out_data[200] on the south edge, as it must"

	@echo "column-check-floorplan-bad: moving in_valid[0] into lane 3's quarter of the south edge"
	sed -E '/^ *- in_valid\[0\] \+ NET /,/;/s/FIXED \( -?[0-9]+ (-?[0-9]+) \)/FIXED ( 180000 \1 )/' \
	  $(COLUMN_FLOORPLAN_DEF) > $(COLUMN_FLOORPLAN_BAD)/lane_order.def
	cmp -s $(COLUMN_FLOORPLAN_DEF) $(COLUMN_FLOORPLAN_BAD)/lane_order.def && { echo "column-check-floorplan-bad: in_valid[0] was not moved"; exit 1; } || true
	if $(column_check_floorplan) $(COLUMN_FLOORPLAN_BAD)/lane_order.def --floorplan-only > $(COLUMN_FLOORPLAN_BAD)/lane_order.txt; then \
	  echo "column-check-floorplan-bad: the check passed a broken lane order"; exit 1; fi
	grep 'FAIL pin edges.*: lane 0 pins on the south edge reach past lane 1' $(COLUMN_FLOORPLAN_BAD)/lane_order.txt \
	  || { echo "column-check-floorplan-bad: the check did not name the lane order"; exit 1; }
	@echo "column-check-floorplan-bad: the check failed on lane 0 reaching past lane 1 on the south edge, as it must"
