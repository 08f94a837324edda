# Skathi-BCR

.PHONY: help
help:
	@echo "flow: kit quad-synth quad-floorplan quad-pins quad-pdn quad-global-place quad-repair quad-place quad-report"
	@echo "      quad-abstract top-synth top-floorplan top-pins top-pdn top-global-place top-repair top-place top-report"
	@echo "      ci-flow"

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------
# Each stage reruns only when its inputs changed; FORCE=1 reruns the stage named.
# QUAD_VERILOG, QUAD_SDC, TOP_VERILOG and TOP_SDC override the sources.

NUM_CORES ?= 4
export NUM_CORES
FLOW_RUN = python3 flow/run.py $(if $(FORCE),--force)

.PHONY: kit kit-withdrawn
kit:
	flow/setup_kit.sh

# an instance of the withdrawn macro must fail synthesis
kit-withdrawn:
	flow/check_withdrawn.sh

# bcr_quad partition
QUAD_STAGES = synth floorplan pins pdn global-place repair place report abstract

.PHONY: $(addprefix quad-,$(QUAD_STAGES))
quad-synth:
	$(FLOW_RUN) bcr_quad synth
quad-floorplan:
	$(FLOW_RUN) bcr_quad floorplan
quad-pins:
	$(FLOW_RUN) bcr_quad pins
quad-pdn:
	$(FLOW_RUN) bcr_quad pdn
quad-global-place:
	$(FLOW_RUN) bcr_quad global_place
quad-repair:
	$(FLOW_RUN) bcr_quad repair
quad-place:
	$(FLOW_RUN) bcr_quad detail_place
quad-report:
	$(FLOW_RUN) bcr_quad report
quad-abstract:
	$(FLOW_RUN) bcr_quad abstract

# skathi_bcr top
.PHONY: top-synth top-floorplan top-pins top-pdn top-global-place top-repair top-place top-report
top-synth: quad-abstract
	$(FLOW_RUN) skathi_bcr synth
top-floorplan: quad-abstract
	$(FLOW_RUN) skathi_bcr floorplan
top-pins: quad-abstract
	$(FLOW_RUN) skathi_bcr pins
top-pdn: quad-abstract
	$(FLOW_RUN) skathi_bcr pdn
top-global-place: quad-abstract
	$(FLOW_RUN) skathi_bcr global_place
top-repair: quad-abstract
	$(FLOW_RUN) skathi_bcr repair
top-place: quad-abstract
	$(FLOW_RUN) skathi_bcr detail_place
top-report: quad-abstract
	$(FLOW_RUN) skathi_bcr report

# partition through global placement; the stages stop on the flow checks
.PHONY: ci-flow
ci-flow:
	$(FLOW_RUN) bcr_quad global_place

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
# FLOORPLAN_LEVEL and FLOORPLAN_ODB pick the database; the plan is flow/<level>/plan.tcl.
FLOORPLAN_LEVEL ?= bcr_quad
FLOORPLAN_ODB ?= build/$(FLOORPLAN_LEVEL)/detail_place.odb
FLOORPLAN_CASES = build/check_floorplan

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan:
	LEVEL=$(FLOORPLAN_LEVEL) ODB=$(FLOORPLAN_ODB) openroad -exit -no_init scripts/check_floorplan.tcl

# the good case must pass, and the bad one must fail on each of its faults
check-floorplan-selftest:
	mkdir -p $(FLOORPLAN_CASES)
	CASE=good OUT=$(FLOORPLAN_CASES) openroad -exit -no_init tests/cases/floorplan/build_case.tcl > $(FLOORPLAN_CASES)/build_good.log
	CASE=bad OUT=$(FLOORPLAN_CASES) openroad -exit -no_init tests/cases/floorplan/build_case.tcl > $(FLOORPLAN_CASES)/build_bad.log
	LEVEL=bcr_quad ODB=$(FLOORPLAN_CASES)/bcr_quad_good.odb PLAN=tests/cases/floorplan/plan.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	! LEVEL=bcr_quad ODB=$(FLOORPLAN_CASES)/bcr_quad_bad.odb PLAN=tests/cases/floorplan/plan_bad.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_CASES)/bad.txt
	cat $(FLOORPLAN_CASES)/bad.txt
	grep -q "MISS macros: log_hi_odd is R0" $(FLOORPLAN_CASES)/bad.txt
	grep -q "MISS pins: ts_edge_mask\[1\] is on the north edge" $(FLOORPLAN_CASES)/bad.txt
	grep -q "MISS layers: rec_phase\[0\] has a pin on TopMetal2" $(FLOORPLAN_CASES)/bad.txt
	grep -q "MISS layers: the plan routes signals on 'Metal2-TopMetal2'" $(FLOORPLAN_CASES)/bad.txt
	@echo "check-floorplan-selftest: 2 passed, 0 failed"

# ---------------------------------------------------------------------------
# Wire allowances of the partition budgets
# ---------------------------------------------------------------------------
.PHONY: wire-delays
wire-delays:
	LENGTH=1700 COUNT=2 LAYER=Metal3 CELL=sg13g2_buf_4 openroad -exit -no_init flow/scripts/wire_delay.tcl | grep RESULT
	LENGTH=1700 COUNT=2 LAYER=Metal3 CELL=sg13g2_buf_8 openroad -exit -no_init flow/scripts/wire_delay.tcl | grep RESULT
	LENGTH=840 COUNT=2 LAYER=Metal2 CELL=sg13g2_buf_4 openroad -exit -no_init flow/scripts/wire_delay.tcl | grep RESULT
	LENGTH=100 COUNT=1 LAYER=Metal3 CELL=sg13g2_buf_4 openroad -exit -no_init flow/scripts/wire_delay.tcl | grep RESULT

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
BENCH_RUNS = workload latency hazards relock frequency resets snapshots
BENCH_DIR = build/bench
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/skathi_bcr.json'))['files']))")

.PHONY: bench
bench:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style --top-module skathi_bcr_tb \
	  -Mdir $(BENCH_DIR)/obj -o bench +define+FUNCTIONAL tb/sim_cells.sv \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(RTL_FILES) $(wildcard tb/bcr_model*.sv) tb/skathi_bcr_tb.sv $(wildcard tb/bcr_tb_*.sv) > $(BENCH_DIR)/build.log 2>&1
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/obj/bench +test=$$run +period_ns=8.695 > $(BENCH_DIR)/$$run.log 2>&1; \
	  if tail -n 5 $(BENCH_DIR)/$$run.log | grep -q "^BENCH PASS"; then passed=$$((passed+1)); echo "bench $$run: pass"; \
	  else failed=$$((failed+1)); echo "bench $$run: FAIL"; grep -v "^-" $(BENCH_DIR)/$$run.log | tail -n 3; fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; test $$failed -eq 0

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
CI_DIR = build/ci

.PHONY: ci prefetch-proof
prefetch-proof:
	python3 tests/prefetch_schedule.py --bursts 6
	! python3 tests/prefetch_schedule.py --bursts 6 --first-read 1

ci:
	mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	step() { name=$$1; shift; echo "== ci: $$name"; \
	  if "$$@" > $(CI_DIR)/$$name.log 2>&1; then passed=$$((passed+1)); echo "ci $$name: pass"; \
	  else failed=$$((failed+1)); echo "ci $$name: FAIL"; tail -n 30 $(CI_DIR)/$$name.log; fi; }; \
	step lock signoff lock; \
	step function signoff run signoff/skathi_bcr.toml --only lock,design,bench,mutants --out build/signoff/ci_function; \
	step prefetch-proof $(MAKE) prefetch-proof; \
	step quad-place $(MAKE) quad-report; \
	step floorplan $(MAKE) check-floorplan FLOORPLAN_LEVEL=bcr_quad; \
	step floorplan-selftest $(MAKE) check-floorplan-selftest; \
	step early-quad signoff run signoff/bcr_quad.toml --early build/bcr_quad/detail_place.odb --out build/signoff/ci_early_quad; \
	step top-synth $(MAKE) quad-abstract top-synth; \
	step early-top signoff run signoff/skathi_bcr.toml --early build/skathi_bcr/synth.v --out build/signoff/ci_early_top; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0
