# Top of the build. Flow stages live in flow/*.mk, the protocol models in model/.
SHELL := /bin/bash
BUILD ?= build
export BUILD

.PHONY: all model bench bench-seeds bench-case function ci signoff integration-tables mutant-proofs proof-case
all: slice-place top-place

include flow/lpc_slice.mk
include flow/lpc_top.mk
include flow/checks.mk
include flow/netsim.mk
include flow/physical.mk
include flow/handoff.mk

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# FUNCTION CHECKS
bench:
	signoff run signoff/lpc_top.toml --only lock,design,bench --out $(BUILD)/signoff/lpc_top.bench

# The bench with its coverage and mutants, as CI runs it.
function:
	signoff run signoff/lpc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/lpc_top.function

# BENCH AT MORE SEEDS (outside CI)
# Every run of design.json at each seed, built with Verilator on the typical cell models. The summary lists
# every failing seed.
BENCH_DIR   ?= $(BUILD)/bench
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
BENCH_RUN    = python3 scripts/bench/run_bench.py --cells $(CHECKS_CELLS)

bench-seeds: $(CHECKS_CELLS)
	$(BENCH_RUN) --build $(BENCH_DIR)/seeds --seeds $(BENCH_SEEDS)

# A core acknowledge that rises while rst_n is asserted must fail reset_edges, a router that reg_rst_n
# stops must fail the hit stream of reset_min, a flush retry that waits for the staging register after
# its slot was taken over must fail the flush bound of the flush run, and so must the flush of 256 lines in
# every slice when the write channel sends one W beat every five cycles instead of three.
# The next five cases are mutants of sign-off's slice control draw, and the last is one of the top's control
# draw. They also drop the RTL's assertions, as sign-off's mutants do, so that only the bench's own checks
# can catch them. The slice's wb_pending is read only by the sequencer, where the flush already waits for
# it, so its case runs the slice's own bench (the extra bench of signoff/lpc_slice.toml).
# The top's mutant sits in u_slice3 alone, so its edit gives lpc_slice and lpc_plru a parameter for the set
# whose pseudo-LRU bits take every touch of the slice and sets it on that instance only.
bench-case: $(CHECKS_CELLS)
	$(BENCH_RUN) --build $(BENCH_DIR)/case_ack --seeds 1 --runs reset_edges \
	  --edit tests/cases/reg_ack_during_reset.sed --expect 'raised during rst_n'
	$(BENCH_RUN) --build $(BENCH_DIR)/case_router --seeds 1 --runs reset_min \
	  --edit tests/cases/router_stopped_by_reg_reset.sed --expect 'of a hit stream during reg_rst_n'
	$(BENCH_RUN) --build $(BENCH_DIR)/case_flush_retry --seeds 1 --runs flush \
	  --edit tests/cases/flush_retry_waits_for_staging.sed --expect 'taken over at its start'
	$(BENCH_RUN) --build $(BENCH_DIR)/case_write_beat --seeds 1 --runs flush \
	  --edit tests/cases/write_beat_every_five_cycles.sed --expect 'flush of 256 lines in every slice was busy'
	$(BENCH_RUN) --build $(BENCH_DIR)/case_entry2_answer --seeds 1 --runs misses \
	  --edit tests/cases/entry2_answered_by_other_slot.sed --expect 'while its write-back is outstanding'
	$(BENCH_RUN) --build $(BENCH_DIR)/case_queue_full --seeds 1 --runs misses \
	  --edit tests/cases/queue_full_from_write_slot.sed --expect 'which is not outstanding'
	$(BENCH_RUN) --build $(BENCH_DIR)/case_flush_error --seeds 1 --runs flush \
	  --edit tests/cases/flush_error_after_walk.sed --expect 'behind its walk failed'
	$(BENCH_RUN) --build $(BENCH_DIR)/case_retry_way --seeds 1 --runs errors \
	  --edit tests/cases/retry_moves_slot_way.sed --expect 'expected the eviction after two failed writes'
	$(BENCH_RUN) --build $(BENCH_DIR)/case_wb_pending --extra-bench signoff/lpc_slice.toml \
	  --edit tests/cases/wb_pending_stuck_low.sed --expect 'wb_pending low while'
	$(BENCH_RUN) --build $(BENCH_DIR)/case_plru_set84 --seeds 1 --runs misses \
	  --edit tests/cases/plru_set84_takes_every_touch.sed --expect 'victim after misses in other sets'

# MUTANT PROOFS (outside CI)
# Each surviving mutant that the bench cannot catch is compared with the RTL it came from, over a scope of
# the design and under the assumptions of its proof. The top's proofs use k-induction
# (scripts/formal/mutant_proof.py). The slice's proofs check one clock cycle at a time with the flops that
# both copies share held once (scripts/formal/step_proof.py), because the slice's two copies were too
# large for k-induction. The slice's reset outputs are proved on their own, since the proof of top mutant
# 102 assumes them.
# proof-case runs each proof on a change that is not equivalent, which must fail. The clamp case needs the
# power-up sequence before its change shows, so its base case runs deeper, and the slice-10 case runs
# three cycles from reset, so that its failure is a real difference.
PROOF_RUN   = python3 scripts/formal/mutant_proof.py --build $(BUILD)/formal
STEP_RUN    = python3 scripts/formal/step_proof.py --build $(BUILD)/formal
RESET_PROOF = $(abspath $(BUILD))/formal/slice_reset_outputs
RESET_CASE  = $(abspath $(BUILD))/formal/case_reset_outputs

mutant-proofs:
	$(PROOF_RUN) top15
	$(PROOF_RUN) top102
	cd scripts/formal && sby -f slice_reset_outputs.sby -d $(RESET_PROOF)
	$(STEP_RUN) slice10
	$(STEP_RUN) slice93

proof-case:
	$(PROOF_RUN) top15 --mutation tests/cases/proof_wb_hi_never_read.sed --expect-fail
	$(PROOF_RUN) top102 --mutation tests/cases/proof_clamp_east3_shut.sed --expect-fail --depth 24
	$(STEP_RUN) slice10 --mutation tests/cases/proof_replay_pick_reset_high.sed --expect-fail --bounded 3
	$(STEP_RUN) slice93 --mutation tests/cases/proof_tag2_bist_read_inverse.sed --expect-fail
	rm -rf $(RESET_CASE) && mkdir -p $(RESET_CASE)/scripts
	cp -r rtl $(RESET_CASE)/ && cp -r scripts/formal $(RESET_CASE)/scripts/
	sed -i -f tests/cases/proof_wb_valid_unreset.sed $(RESET_CASE)/rtl/lpc_wb_queue.sv
	cd $(RESET_CASE)/scripts/formal && sby -f slice_reset_outputs.sby -d $(RESET_CASE)/work; \
	  test $$? -eq 2 && grep -q 'counterexample trace \[basecase\]' $(RESET_CASE)/work/logfile.txt

# INTEGRATION NOTES
# The outline, bump and pin tables of doc/integration.rst, from the top's floorplan stage. TABLES_RUN names
# the run that made the database in the text above the tables.
TABLES_RUN ?= the floorplan stage in $(TOP_DIR)
integration-tables:
	TABLES_ODB=$(TOP_DIR)/2_floorplan.odb TABLES_BUMPS=$(TOP_DIR)/bumps.tsv TABLES_DOC=doc/integration.rst \
	  TABLES_RUN="$(TABLES_RUN)" openroad -no_init -no_splash -threads 1 -exit scripts/integration_tables.tcl

# CONTINUOUS INTEGRATION
ci: function slice-ci top-ci slice-boundary-case

# SIGN-OFF (outside CI)
# Both levels from synthesis to GDS, the sign-off command on the slice and then the top, and the project's
# own scripts. Every step runs even when an earlier one failed, so that one run gives the whole list of
# misses; the summary gives each step's result and time, and the target fails if any step failed.
# Groups run one after another. Within a group the lanes (joined by +) run side by side and the steps of a
# lane (joined by commas) one after another, each step with its own log: the top's synthesis needs no
# slice, the slice's sign-off run reads nothing that the top's layout writes, and the own scripts read
# the final databases and netlists. The IR maps, flat timing and the slice boundary read what the top's
# sign-off run writes.
# The sign-off steps take the layouts as built (SIGNOFF_BUILT), so that a stage that failed is not run
# again by every later step.
SIGNOFF_STEPS := slice-layout+top-synth slice-signoff+top-final \
                 top-signoff+scan-sim,reset-sim,rail-off-sim,bist-sim,clamp-check,cell-check \
                 ir-maps,flat-timing+slice-boundary

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/summary.txt
	@for group in $(SIGNOFF_STEPS); do \
	  for lane in $${group//+/ }; do \
	    ( for step in $${lane//,/ }; do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory SIGNOFF_BUILT=1 $$step > $(BUILD)/signoff/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	        verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(BUILD)/signoff/$$step.log | tail -1); \
	        printf '%-16s %s %6d s  %s\n' $$step $$result $$(( $$(date +%s) - start )) "$$verdict" \
	          | tee -a $(BUILD)/signoff/summary.txt; \
	      done ) & \
	  done; \
	  wait; \
	done
	@! grep -q ' FAIL ' $(BUILD)/signoff/summary.txt
