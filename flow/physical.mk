# PHYSICAL CHECKS ON THE FINAL LAYOUTS
PHYSICAL_DIR   ?= build/physical
TOP_FINAL      ?= build/lpc_top/final.odb
SLICE_FINAL    ?= build/lpc_slice/final.odb
SIGNOFF_TOP    ?= build/signoff/lpc_top
SIGNOFF_SLICE  ?= build/signoff/lpc_slice
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= SS FF
PHYSICAL_THREADS := 4

# The colour scale of each map is the level's IR limit, and the top's VDD_PC and VSS maps, which add each
# slice's own drop, use the sum of both limits.
IR_SUPPLY      ?= 0.7
IR_LIMIT        = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/$(1).limits.toml", "rb"))["limits"]["ir_drop_pct"])')
IR_TOP_LIMIT   := $(call IR_LIMIT,lpc_top)
IR_SLICE_LIMIT := $(call IR_LIMIT,lpc_slice)
IR_SUM_LIMIT   := $(shell python3 -c 'print(round($(IR_TOP_LIMIT) + $(IR_SLICE_LIMIT), 3))')
IR_MAP          = $(or $(PYTHON_EXE),python3) scripts/ir_map.py --supply $(IR_SUPPLY)

# The specification's limit is on the flat drop, the top's and a slice's added, at 1.25 times the peak
# workload's power, at which sign-off does not solve.
IR_FLAT_LIMIT  := 3
IR_POWER_SCALE := 1.25
IR_FLAT         = --flat-limit $(IR_FLAT_LIMIT) --power-scale $(IR_POWER_SCALE)

CLAMP_CHECK = CLAMP_TOP_ODB=$(TOP_FINAL) CLAMP_SLICE_ODB=$(SLICE_FINAL) openroad -no_init -no_splash -exit scripts/check_clamps.tcl
CELL_CHECK  = CELLS_TOP_ODB=$(TOP_FINAL) CELLS_SLICE_ODB=$(SLICE_FINAL) openroad -no_init -no_splash -exit scripts/check_cells.tcl
FLAT_TIMING = FLAT_TOP=$(SIGNOFF_TOP) FLAT_SLICE=$(SIGNOFF_SLICE) FLAT_BUILD=$(PHYSICAL_DIR)/flat \
              sta -no_init -no_splash -threads $(PHYSICAL_THREADS) -exit scripts/flat_timing.tcl

.PHONY: clamp-check clamp-check-case cell-check cell-check-case ir-maps ir-maps-case ir-flat-case flat-timing \
        flat-timing-case slice-boundary slice-boundary-case physical-checks

physical-checks: clamp-check cell-check ir-maps flat-timing

# CLAMPS AND RAILS
clamp-check:
	@mkdir -p $(PHYSICAL_DIR)
	@$(CLAMP_CHECK) > $(PHYSICAL_DIR)/clamps.log 2>&1; status=$$?; cat $(PHYSICAL_DIR)/clamps.log; exit $$status

clamp-check-case:
	@mkdir -p $(PHYSICAL_DIR)
	@if CLAMP_CASE=tests/cases/clamps_bypass_series.tcl $(CLAMP_CHECK) > $(PHYSICAL_DIR)/clamps_case.log 2>&1; then \
	  echo "clamp-check-case: the check passed a bypassed clamp"; exit 1; fi
	@grep -q "^clamps_u_slice2 *FAIL .*rsp_data\[5\] to" $(PHYSICAL_DIR)/clamps_case.log \
	  || { echo "clamp-check-case: the bypassed clamp of u_slice2 did not fail"; exit 1; }
	@grep -q "^clamps_u_slice1 *FAIL .*rsp_valid at case_second_clamp" $(PHYSICAL_DIR)/clamps_case.log \
	  || { echo "clamp-check-case: the clamps in series on u_slice1 did not fail"; exit 1; }
	@grep -q "^rails_top *FAIL .*u_clamp VDD on VDD_PC" $(PHYSICAL_DIR)/clamps_case.log \
	  || { echo "clamp-check-case: the top cell on VDD_PC did not fail"; exit 1; }
	@grep -q "^rails_slice *FAIL .*VSS on VDD" $(PHYSICAL_DIR)/clamps_case.log \
	  || { echo "clamp-check-case: the slice cell with VSS on VDD did not fail"; exit 1; }
	@if grep -q "^clamps_u_slice[03] *FAIL" $(PHYSICAL_DIR)/clamps_case.log; then \
	  echo "clamp-check-case: untouched slices failed as well"; exit 1; fi
	@echo "clamp-check-case: the bad clamps and rails fail as they should"

# SLVT SHARE, UTILIZATION AND CHANNELS
cell-check:
	@mkdir -p $(PHYSICAL_DIR)
	@$(CELL_CHECK) > $(PHYSICAL_DIR)/cells.log 2>&1; status=$$?; cat $(PHYSICAL_DIR)/cells.log; exit $$status

cell-check-case:
	@mkdir -p $(PHYSICAL_DIR)
	@if CELLS_CASE=tests/cases/cells_slvt_wide_channel.tcl $(CELL_CHECK) > $(PHYSICAL_DIR)/cells_case.log 2>&1; then \
	  echo "cell-check-case: the check passed a third of SLVT cells and a wide channel"; exit 1; fi
	@for item in slvt_top slvt_slice slvt_all channels; do \
	  grep -q "^$$item *FAIL" $(PHYSICAL_DIR)/cells_case.log || { echo "cell-check-case: $$item did not fail"; exit 1; }; \
	done
	@echo "cell-check-case: the SLVT share and the wide channel fail as they should"

# IR MAPS
# Sign-off's ir check writes one voltage file a rail and level. The slice's VDD is VDD_PC at the top, and
# VDD itself lies only in the top. Every map is drawn, and the target fails after them if a rail's flat
# drop is over the limit or an input is missing.
ir-maps:
	@mkdir -p $(PHYSICAL_DIR)
	@failed=""; \
	$(IR_MAP) --voltages $(SIGNOFF_TOP)/ir/VDD.voltage.csv --def $(SIGNOFF_TOP)/layout/final.def \
	  --rail VDD $(IR_FLAT) --limit $(IR_TOP_LIMIT) --title "lpc_top VDD" --png doc/images/ir_lpc_top_VDD.png \
	  || failed="$$failed lpc_top_VDD"; \
	$(IR_MAP) --voltages $(SIGNOFF_TOP)/ir/VDD_PC.voltage.csv --def $(SIGNOFF_TOP)/layout/final.def \
	  --inner $(SIGNOFF_SLICE)/ir/VDD.voltage.csv --inner-def $(SIGNOFF_SLICE)/layout/final.def \
	  --rail VDD_PC --inner-rail VDD $(IR_FLAT) --limit $(IR_SUM_LIMIT) --title "lpc_top VDD_PC with slices" \
	  --png doc/images/ir_lpc_top_VDD_PC.png || failed="$$failed lpc_top_VDD_PC"; \
	$(IR_MAP) --voltages $(SIGNOFF_TOP)/ir/VSS.voltage.csv --def $(SIGNOFF_TOP)/layout/final.def \
	  --inner $(SIGNOFF_SLICE)/ir/VSS.voltage.csv --inner-def $(SIGNOFF_SLICE)/layout/final.def \
	  --rail VSS $(IR_FLAT) --limit $(IR_SUM_LIMIT) --title "lpc_top VSS with slices" \
	  --png doc/images/ir_lpc_top_VSS.png || failed="$$failed lpc_top_VSS"; \
	$(IR_MAP) --voltages $(SIGNOFF_SLICE)/ir/VDD.voltage.csv --def $(SIGNOFF_SLICE)/layout/final.def \
	  --rail VDD --limit $(IR_SLICE_LIMIT) --title "lpc_slice VDD" --png doc/images/ir_lpc_slice_VDD.png \
	  || failed="$$failed lpc_slice_VDD"; \
	$(IR_MAP) --voltages $(SIGNOFF_SLICE)/ir/VSS.voltage.csv --def $(SIGNOFF_SLICE)/layout/final.def \
	  --rail VSS --limit $(IR_SLICE_LIMIT) --title "lpc_slice VSS" --png doc/images/ir_lpc_slice_VSS.png \
	  || failed="$$failed lpc_slice_VSS"; \
	if [ -n "$$failed" ]; then echo "ir maps failed:$$failed"; exit 1; fi

# The case's voltage file has a row whose voltage is not a number.
ir-maps-case:
	@mkdir -p $(PHYSICAL_DIR)
	@if $(IR_MAP) --voltages tests/cases/ir_bad.voltage.csv --log tests/cases/ir_bad_report.txt \
	    --def tests/cases/ir_bad.def --limit 1 --title case \
	    --png $(PHYSICAL_DIR)/ir_case.png > $(PHYSICAL_DIR)/ir_case.log 2>&1; then \
	  echo "ir-maps-case: the map was drawn from a broken voltage file"; exit 1; fi
	@grep -q "FAIL: .*line 3: not a number" $(PHYSICAL_DIR)/ir_case.log \
	  || { cat $(PHYSICAL_DIR)/ir_case.log; echo "ir-maps-case: the bad row was not reported"; exit 1; }
	@echo "ir-maps-case: the broken voltage file fails as it should"

# In the case u_slice0 sees 1.90% at its supply pins and 0.56% inside (a filler cell with more is not
# counted), 2.46% at peak power, which is under 3% until the 1.25 scale is applied (3.07%). The second run
# leaves out the slice's report.
IR_FLAT_CASE = $(IR_MAP) --voltages tests/cases/ir_flat_top.voltage.csv --log tests/cases/ir_flat_top_report.txt \
               --def tests/cases/ir_flat_top.def --inner tests/cases/ir_flat_slice.voltage.csv \
               --inner-def tests/cases/ir_flat_slice.def --rail VDD_PC --inner-rail VDD $(IR_FLAT) --limit 1 \
               --title case --png $(PHYSICAL_DIR)/ir_flat_case.png

ir-flat-case:
	@mkdir -p $(PHYSICAL_DIR)
	@if $(IR_FLAT_CASE) --inner-log tests/cases/ir_flat_slice_report.txt > $(PHYSICAL_DIR)/ir_flat_case.log 2>&1; then \
	  cat $(PHYSICAL_DIR)/ir_flat_case.log; echo "ir-flat-case: a flat drop of 3.07% passed"; exit 1; fi
	@grep -q "^flat VDD_PC: 21.50 mV (3.071%) at 1.25 times peak power .* at u_slice0/.*: FAIL" $(PHYSICAL_DIR)/ir_flat_case.log \
	  || { cat $(PHYSICAL_DIR)/ir_flat_case.log; echo "ir-flat-case: the flat drop of u_slice0 was not reported"; exit 1; }
	@if $(IR_FLAT_CASE) --inner-log $(PHYSICAL_DIR)/no_such_report.txt > $(PHYSICAL_DIR)/ir_flat_case_missing.log 2>&1; then \
	  echo "ir-flat-case: the flat drop was judged without the slice's report"; exit 1; fi
	@grep -q "FAIL: missing .*no_such_report.txt" $(PHYSICAL_DIR)/ir_flat_case_missing.log \
	  || { cat $(PHYSICAL_DIR)/ir_flat_case_missing.log; echo "ir-flat-case: the missing report was not named"; exit 1; }
	@echo "ir-flat-case: the flat drop over 3% and the missing report fail as they should"

# FLAT TIMING
# One sta session for each mode and corner. All of them run, and the target fails if any failed.
flat-timing:
	@mkdir -p $(PHYSICAL_DIR)/flat
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat timing: $$mode $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_TIMING) > $(PHYSICAL_DIR)/flat/$${mode}_$$corner.log 2>&1 \
	      || failed="$$failed $${mode}_$$corner"; \
	    grep -E '^(FAIL|parasitics|setup worst|hold worst|flat timing)' $(PHYSICAL_DIR)/flat/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# SLICE BOUNDARY
# The worst hold and setup slack through each slice input pin, flat and with the slices as their Liberty
# views as the top's sign-off times them, in each mode at each corner, and the two compared
# (scripts/slice_boundary.py). The check fails if the view reads a pin's hold better than flat timing by
# more than the hold margin that the top's ECO keeps at the slices' clk pins (flow/lpc_top/extracted.tcl).
# Each mode's four sessions run side by side.
SLICE_VIEWS_DIR ?= build/lpc_slice/views
BOUNDARY_DIR    := $(PHYSICAL_DIR)/boundary
SLICE_HOLD_MARGIN := $(shell sed -n 's/^set slice_hold_margin \([0-9.]*\) .*/\1/p' flow/lpc_top/extracted.tcl)
# Four sessions at a time, beside flat timing in make signoff.
BOUNDARY_THREADS := 2
BOUNDARY_STA     = FLAT_TOP=$(SIGNOFF_TOP) FLAT_SLICE=$(SIGNOFF_SLICE) \
                   sta -no_init -no_splash -threads $(BOUNDARY_THREADS) -exit scripts/flat_timing.tcl
slice-boundary:
	@mkdir -p $(BOUNDARY_DIR)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$corner in SS) role=slow;; TT) role=typical;; FF) role=fast;; esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_BUILD=$(BOUNDARY_DIR)/flat_$${mode}_$$corner \
	      FLAT_PINS=$(BOUNDARY_DIR)/flat_$${mode}_$$corner.txt $(BOUNDARY_STA) > $(BOUNDARY_DIR)/flat_$${mode}_$$corner.log 2>&1 & \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_BUILD=$(BOUNDARY_DIR)/view_$${mode}_$$corner \
	      FLAT_SLICE_VIEW=$(SLICE_VIEWS_DIR)/lpc_slice_$$role.lib FLAT_PINS=$(BOUNDARY_DIR)/view_$${mode}_$$corner.txt \
	      $(BOUNDARY_STA) > $(BOUNDARY_DIR)/view_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@python3 scripts/slice_boundary.py $(BOUNDARY_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --hold-margin $(SLICE_HOLD_MARGIN) | tee $(BOUNDARY_DIR)/summary.txt; exit $${PIPESTATUS[0]}

# The comparison must fail on a pin that one file lacks and on a hold difference over the margin.
slice-boundary-case:
	@mkdir -p $(PHYSICAL_DIR)
	@python3 scripts/slice_boundary.py tests/cases/slice_boundary_good --modes func --corners FF --hold-margin 7.5 \
	  > $(PHYSICAL_DIR)/slice_boundary_case.log 2>&1 \
	  || { cat $(PHYSICAL_DIR)/slice_boundary_case.log; echo "slice-boundary-case: the good files failed"; exit 1; }
	@if python3 scripts/slice_boundary.py tests/cases/slice_boundary_good --modes func --corners FF --hold-margin 7.4 \
	    > $(PHYSICAL_DIR)/slice_boundary_case.log 2>&1; then \
	  echo "slice-boundary-case: a hold difference of 7.5 ps passed a margin of 7.4 ps"; exit 1; fi
	@grep -q "^FAIL: the hold margin of 7.4 ps does not cover +7.5 ps (func FF u_slice0/scan_in\[0\])" \
	  $(PHYSICAL_DIR)/slice_boundary_case.log \
	  || { cat $(PHYSICAL_DIR)/slice_boundary_case.log; echo "slice-boundary-case: the difference was not reported"; exit 1; }
	@if python3 scripts/slice_boundary.py tests/cases/slice_boundary_bad --modes func --corners FF --hold-margin 24 \
	    > $(PHYSICAL_DIR)/slice_boundary_case.log 2>&1; then \
	  echo "slice-boundary-case: a pin in one file only passed"; exit 1; fi
	@grep -q "^FAIL: func FF: 1 pins in one file only" $(PHYSICAL_DIR)/slice_boundary_case.log \
	  || { cat $(PHYSICAL_DIR)/slice_boundary_case.log; echo "slice-boundary-case: the missing pin was not reported"; exit 1; }
	@echo "slice-boundary-case: the difference over the margin and the missing pin fail as they should"

flat-timing-case:
	@mkdir -p $(PHYSICAL_DIR)/flat
	@if FLAT_CASE=tests/cases/flat_unannotated.tcl FLAT_MODE=func FLAT_CORNER=SS $(FLAT_TIMING) \
	    > $(PHYSICAL_DIR)/flat/case.log 2>&1; then \
	  echo "flat-timing-case: the run passed a net without parasitics"; exit 1; fi
	@grep -q "^ *without parasitics: case_buffer/Y" $(PHYSICAL_DIR)/flat/case.log \
	  || { echo "flat-timing-case: the unannotated buffer was not reported"; exit 1; }
	@echo "flat-timing-case: the net without parasitics fails as it should"
	@if FLAT_SDC=tests/cases/flat_slice_reference.sdc FLAT_MODE=func FLAT_CORNER=SS $(FLAT_TIMING) \
	    > $(PHYSICAL_DIR)/flat/case_reference.log 2>&1; then \
	  echo "flat-timing-case: the run passed port budgets counted from a slice register"; exit 1; fi
	@grep -q '^ *not a top register: u_slice0/b_err_q\$$_DFF_P_/CLK' $(PHYSICAL_DIR)/flat/case_reference.log \
	  || { echo "flat-timing-case: the slice register as reference was not reported"; exit 1; }
	@echo "flat-timing-case: port budgets counted from a slice register fail as they should"
