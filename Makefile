# Skathi-BCR

.PHONY: help
help:
	@echo "flow: kit, quad-STAGE and top-STAGE for each of"
	@echo "      $(STAGES)"
	@echo "      quad-abstract, views, ci-flow, signoff"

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

# Stages of both levels, in order. The report after detail_place is a side
# stage; abstract (partition only) takes the routed database unless
# ABSTRACT_SOURCE=detail_place, which CI uses.
STAGES = synth floorplan pins pdn global_place scan repair detail_place report cts global_route detail_route eco final final_report gds

.PHONY: $(addprefix quad-,$(STAGES) abstract) $(addprefix top-,$(STAGES))
$(addprefix quad-,$(STAGES) abstract): quad-%:
	$(FLOW_RUN) bcr_quad $*

# the top reads the partition's views
$(addprefix top-,$(STAGES)): top-%: quad-abstract
	$(FLOW_RUN) skathi_bcr $*

# old names
.PHONY: quad-global-place quad-place top-global-place top-place
quad-global-place: quad-global_place
quad-place: quad-detail_place
top-global-place: top-global_place
top-place: top-detail_place

# partition through global placement; the stages stop on the flow checks
.PHONY: ci-flow
ci-flow:
	$(FLOW_RUN) bcr_quad global_place

# hand-off views of both levels in build/views
.PHONY: views views-selftest
views: quad-gds quad-final_report quad-abstract top-gds top-final_report
	for level in bcr_quad skathi_bcr; do \
	  LEVEL=$$level LEVEL_DIR=$(CURDIR)/build/$$level BUILD_DIR=$(CURDIR)/build FLOW_DIR=$(CURDIR)/flow \
	  KIT_DIR=$(CURDIR)/build/kit/ihp-sg13g2 STAGE=views TMPDIR=/tmp QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/views.tcl > build/$$level/views.log 2>&1 \
	  || { tail -n 20 build/$$level/views.log; exit 1; }; \
	  grep -E "^(sdc|lef|lib|stage) " build/$$level/views.log; done

# a LEF without antenna data and a Liberty without capacitance limits must fail
views-selftest:
	mkdir -p build/views_selftest
	sed '/ANTENNAGATEAREA/d' build/views/bcr_quad/bcr_quad.lef > build/views_selftest/bcr_quad.lef
	! openroad -python -exit flow/scripts/pin_views.py check-lef build/kit/ihp-sg13g2/lef/sg13g2_tech.lef \
	  build/views_selftest/bcr_quad.lef build/bcr_quad/views_ports.txt > build/views_selftest/lef.txt
	grep -q "MISS lef: input clk has no ANTENNAGATEAREA" build/views_selftest/lef.txt
	sed '/max_capacitance/d' build/views/skathi_bcr/skathi_bcr_fast.lib > build/views_selftest/top_fast.lib
	! python3 flow/scripts/pin_views.py check-lib build/views_selftest/top_fast.lib \
	  build/skathi_bcr/views_ports.txt build/skathi_bcr/views_ports.txt > build/views_selftest/lib.txt
	grep -q "MISS lib: output log_data\[0\] has no max_capacitance" build/views_selftest/lib.txt
	@echo "views-selftest: 2 passed, 0 failed"

# each level's ports timed by its Liberty and by its netlist with SPEF
VIEWS_SELFTEST = build/check_views_selftest
VIEWS_STA = sta -no_init -exit scripts/check_views.tcl
VIEWS_CASE = LEVEL=bcr_quad SDC=tests/cases/views/case.sdc

.PHONY: check-views check-views-selftest
check-views: LEVEL ?= bcr_quad
check-views:
	LEVEL=$(LEVEL) WORK=build/check_views/$(LEVEL) $(VIEWS_STA)

# the good case passes, and a late arc, an early shortest-path arc, a missing
# pin and a missing SPEF fail
check-views-selftest:
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)
	OUT=$(VIEWS_SELFTEST) sta -no_init -exit tests/cases/views/build_case.tcl > $(VIEWS_SELFTEST)/build.log
	$(VIEWS_CASE) VIEWS=$(VIEWS_SELFTEST)/good WORK=$(VIEWS_SELFTEST)/run_good $(VIEWS_STA)
	! $(VIEWS_CASE) VIEWS=$(VIEWS_SELFTEST)/late_arc WORK=$(VIEWS_SELFTEST)/run_late_arc $(VIEWS_STA) > $(VIEWS_SELFTEST)/late_arc.txt
	cat $(VIEWS_SELFTEST)/late_arc.txt
	grep -q "MISS difference: slow: 1 of 5 ports beyond 0.020 ns, worst data_out max +0.05" $(VIEWS_SELFTEST)/late_arc.txt
	! $(VIEWS_CASE) VIEWS=$(VIEWS_SELFTEST)/early_arc WORK=$(VIEWS_SELFTEST)/run_early_arc $(VIEWS_STA) > $(VIEWS_SELFTEST)/early_arc.txt
	cat $(VIEWS_SELFTEST)/early_arc.txt
	grep -q "MISS difference: slow: 1 of 5 ports beyond 0.020 ns, worst data_out min -0.04" $(VIEWS_SELFTEST)/early_arc.txt
	! $(VIEWS_CASE) VIEWS=$(VIEWS_SELFTEST)/no_pin WORK=$(VIEWS_SELFTEST)/run_no_pin $(VIEWS_STA) > $(VIEWS_SELFTEST)/no_pin.txt
	cat $(VIEWS_SELFTEST)/no_pin.txt
	grep -q "MISS missing: slow: 1 port of the netlist not in the view: thru_out" $(VIEWS_SELFTEST)/no_pin.txt
	! $(VIEWS_CASE) VIEWS=$(VIEWS_SELFTEST)/no_spef WORK=$(VIEWS_SELFTEST)/run_no_spef $(VIEWS_STA) > $(VIEWS_SELFTEST)/no_spef.txt
	cat $(VIEWS_SELFTEST)/no_spef.txt
	grep -q "MISS inputs: $(VIEWS_SELFTEST)/no_spef/bcr_quad_slow.spef is missing" $(VIEWS_SELFTEST)/no_spef.txt
	@echo "check-views-selftest: 5 passed, 0 failed"

# no instance of the withdrawn macro in any netlist that make builds
.PHONY: find-withdrawn find-withdrawn-selftest
find-withdrawn:
	scripts/find_withdrawn.sh

# the new log passes, and the old one and a missing netlist fail
find-withdrawn-selftest:
	mkdir -p build/find_withdrawn
	scripts/find_withdrawn.sh tests/cases/withdrawn/log_new.v
	! scripts/find_withdrawn.sh tests/cases/withdrawn/log_new.v tests/cases/withdrawn/log_old.v \
	  tests/cases/withdrawn/absent.v > build/find_withdrawn/bad.txt
	cat build/find_withdrawn/bad.txt
	grep -q "MISS tests/cases/withdrawn/log_old.v: 1 instances of RM_IHPSG13_1P_1024x64_c2_bm_bist" build/find_withdrawn/bad.txt
	grep -q "MISS tests/cases/withdrawn/absent.v: missing or empty" build/find_withdrawn/bad.txt
	@echo "find-withdrawn-selftest: 2 passed, 0 failed"

# pin orders for the neighbours, from the top's routed DEF
PIN_ORDERS_SELFTEST ?= build/pin_orders_selftest
PIN_ORDERS_BAD = cp -r $(PIN_ORDERS_SELFTEST)/good $(PIN_ORDERS_SELFTEST)/$(1) && ! python3 scripts/pin_orders.py --def $(PIN_ORDERS_SELFTEST)/$(1).def --out $(PIN_ORDERS_SELFTEST)/$(1) \
  > $(PIN_ORDERS_SELFTEST)/$(1).txt && grep -q $(2) $(PIN_ORDERS_SELFTEST)/$(1).txt && test ! -e $(PIN_ORDERS_SELFTEST)/$(1)/west.csv

.PHONY: pin-orders pin-orders-selftest
pin-orders: DEF ?= build/skathi_bcr/final.def
pin-orders: OUT ?= build/pin_orders
pin-orders:
	python3 scripts/pin_orders.py --def $(DEF) --out $(OUT)

# the whole case passes twice with equal bytes; each bad one fails on its fault
# and removes the pin orders that an earlier run left in its folder
pin-orders-selftest:
	rm -rf $(PIN_ORDERS_SELFTEST)
	for case in good north south inside shapeless unparsed missing nopins; do \
	  python3 tests/cases/pins/build_case.py $$case --out $(PIN_ORDERS_SELFTEST) || exit 1; done
	python3 scripts/pin_orders.py --def $(PIN_ORDERS_SELFTEST)/good.def --out $(PIN_ORDERS_SELFTEST)/good
	python3 scripts/pin_orders.py --def $(PIN_ORDERS_SELFTEST)/good.def --out $(PIN_ORDERS_SELFTEST)/again
	diff -r $(PIN_ORDERS_SELFTEST)/good $(PIN_ORDERS_SELFTEST)/again
	grep -q "^ts_fine_time\[1023\],input,west,Metal5,240.000,0.300,15,63$$" $(PIN_ORDERS_SELFTEST)/good/west.csv
	$(call PIN_ORDERS_BAD,north,"ERROR ts_edge_mask\[1\] is on the north edge but west.csv")
	$(call PIN_ORDERS_BAD,south,"ERROR scan_in\[0\] is on the south edge")
	$(call PIN_ORDERS_BAD,inside,"ERROR log_valid is not on the die's edge")
	$(call PIN_ORDERS_BAD,shapeless,"ERROR rec_lock\[3\] has no shape")
	$(call PIN_ORDERS_BAD,unparsed,"ERROR unparsed PINS entry for clk at '+ WEIGHT'")
	$(call PIN_ORDERS_BAD,missing,"ERROR rec_phase has 175 of 176 bits")
	$(call PIN_ORDERS_BAD,nopins,"ERROR .*nopins.def has no PINS section")
	@echo "pin-orders-selftest: 8 passed, 0 failed"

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

# the good cases must pass, and the bad ones must fail on each of their faults
check-floorplan-selftest:
	mkdir -p $(FLOORPLAN_CASES)
	CASE=good OUT=$(FLOORPLAN_CASES) openroad -exit -no_init tests/cases/floorplan/build_case.tcl > $(FLOORPLAN_CASES)/build_good.log
	CASE=bad OUT=$(FLOORPLAN_CASES) openroad -exit -no_init tests/cases/floorplan/build_case.tcl > $(FLOORPLAN_CASES)/build_bad.log
	CASE=good OUT=$(FLOORPLAN_CASES) openroad -exit -no_init tests/cases/floorplan/build_top_case.tcl > $(FLOORPLAN_CASES)/build_top_good.log
	CASE=bad OUT=$(FLOORPLAN_CASES) openroad -exit -no_init tests/cases/floorplan/build_top_case.tcl > $(FLOORPLAN_CASES)/build_top_bad.log
	LEVEL=bcr_quad ODB=$(FLOORPLAN_CASES)/bcr_quad_good.odb PLAN=tests/cases/floorplan/plan.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	! LEVEL=bcr_quad ODB=$(FLOORPLAN_CASES)/bcr_quad_bad.odb PLAN=tests/cases/floorplan/plan_bad.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_CASES)/bad.txt
	cat $(FLOORPLAN_CASES)/bad.txt
	grep -q "MISS macros: log_hi_odd is R0" $(FLOORPLAN_CASES)/bad.txt
	grep -q "MISS pins: ts_edge_mask\[1\] is on the north edge" $(FLOORPLAN_CASES)/bad.txt
	grep -q "MISS layers: rec_phase\[0\] has a pin on TopMetal2" $(FLOORPLAN_CASES)/bad.txt
	grep -q "MISS layers: the plan routes signals on 'Metal2-TopMetal2'" $(FLOORPLAN_CASES)/bad.txt
	LEVEL=skathi_bcr ODB=$(FLOORPLAN_CASES)/skathi_bcr_good.odb PLAN=tests/cases/floorplan/plan_top.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	! LEVEL=skathi_bcr ODB=$(FLOORPLAN_CASES)/skathi_bcr_bad.odb PLAN=tests/cases/floorplan/plan_top.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_CASES)/top_bad.txt
	cat $(FLOORPLAN_CASES)/top_bad.txt
	grep -q "MISS channels: nw to sw is 50.16 um wide" $(FLOORPLAN_CASES)/top_bad.txt
	grep -q "MISS channels: ne to se is 50.16 um wide" $(FLOORPLAN_CASES)/top_bad.txt
	grep -q "MISS layers: bcr_quad has pins or obstructions on TopMetal2" $(FLOORPLAN_CASES)/top_bad.txt
	@echo "check-floorplan-selftest: 4 passed, 0 failed"

# ---------------------------------------------------------------------------
# Clock tree targets
# ---------------------------------------------------------------------------
# LEVEL picks the level; CLOCK_TREE_ODB and CLOCK_TREE_SPEF default to its
# routed database and the extraction written with it.
CLOCK_TREE_CASES = build/check_clock_tree

.PHONY: check-clock-tree check-clock-tree-selftest
check-clock-tree: LEVEL ?= bcr_quad
check-clock-tree: CLOCK_TREE_ODB ?= build/$(LEVEL)/final.odb
check-clock-tree: CLOCK_TREE_SPEF ?= build/$(LEVEL)/final.spef
check-clock-tree:
	LEVEL=$(LEVEL) ODB=$(CLOCK_TREE_ODB) SPEF=$(CLOCK_TREE_SPEF) WORK=build/check_clock_tree/$(LEVEL) \
	  openroad -exit -no_init scripts/check_clock_tree.tcl

# the good tree must pass, the bad one must miss its skew and SRAM advance,
# and a missing database, a SPEF that lacks clock wires and a missing SPEF
# must fail
check-clock-tree-selftest:
	mkdir -p $(CLOCK_TREE_CASES)
	CASE=good OUT=$(CLOCK_TREE_CASES) openroad -exit -no_init tests/cases/clock_tree/build_case.tcl > $(CLOCK_TREE_CASES)/build_good.log
	CASE=bad OUT=$(CLOCK_TREE_CASES) openroad -exit -no_init tests/cases/clock_tree/build_case.tcl > $(CLOCK_TREE_CASES)/build_bad.log
	LEVEL=bcr_quad SDC=tests/cases/clock_tree/bcr_quad.sdc WORK=$(CLOCK_TREE_CASES) \
	  ODB=$(CLOCK_TREE_CASES)/bcr_quad_good.odb SPEF=$(CLOCK_TREE_CASES)/bcr_quad_good.spef \
	  openroad -exit -no_init scripts/check_clock_tree.tcl
	! LEVEL=bcr_quad SDC=tests/cases/clock_tree/bcr_quad.sdc WORK=$(CLOCK_TREE_CASES) \
	  ODB=$(CLOCK_TREE_CASES)/bcr_quad_bad.odb SPEF=$(CLOCK_TREE_CASES)/bcr_quad_bad.spef \
	  openroad -exit -no_init scripts/check_clock_tree.tcl > $(CLOCK_TREE_CASES)/bad.txt
	cat $(CLOCK_TREE_CASES)/bad.txt
	grep -q "MISS skew: core_clk slow" $(CLOCK_TREE_CASES)/bad.txt
	grep -q "MISS skew: core_clk fast" $(CLOCK_TREE_CASES)/bad.txt
	grep -q "MISS advance: log_lo_even/A_CLK slow" $(CLOCK_TREE_CASES)/bad.txt
	! LEVEL=bcr_quad SDC=tests/cases/clock_tree/bcr_quad.sdc WORK=$(CLOCK_TREE_CASES) \
	  ODB=$(CLOCK_TREE_CASES)/absent.odb SPEF=$(CLOCK_TREE_CASES)/bcr_quad_good.spef \
	  openroad -exit -no_init scripts/check_clock_tree.tcl > $(CLOCK_TREE_CASES)/absent.txt
	grep -q "MISS inputs: $(CLOCK_TREE_CASES)/absent.odb is missing" $(CLOCK_TREE_CASES)/absent.txt
	! LEVEL=bcr_quad SDC=tests/cases/clock_tree/bcr_quad.sdc WORK=$(CLOCK_TREE_CASES) \
	  ODB=$(CLOCK_TREE_CASES)/bcr_quad_good.odb SPEF=$(CLOCK_TREE_CASES)/bcr_quad_partial.spef \
	  openroad -exit -no_init scripts/check_clock_tree.tcl > $(CLOCK_TREE_CASES)/partial.txt
	cat $(CLOCK_TREE_CASES)/partial.txt
	grep -q "MISS parasitics: slow: 2 of 8 clock nets .*, first clock_leaf_2/X" $(CLOCK_TREE_CASES)/partial.txt
	grep -q "MISS parasitics: fast: 2 of 8 clock nets .*, first clock_leaf_2/X" $(CLOCK_TREE_CASES)/partial.txt
	! LEVEL=bcr_quad SDC=tests/cases/clock_tree/bcr_quad.sdc WORK=$(CLOCK_TREE_CASES) \
	  ODB=$(CLOCK_TREE_CASES)/bcr_quad_good.odb SPEF=$(CLOCK_TREE_CASES)/absent.spef \
	  openroad -exit -no_init scripts/check_clock_tree.tcl > $(CLOCK_TREE_CASES)/absent_spef.txt
	grep -q "MISS inputs: $(CLOCK_TREE_CASES)/absent.spef is missing" $(CLOCK_TREE_CASES)/absent_spef.txt
	@echo "check-clock-tree-selftest: 5 passed, 0 failed"

# ---------------------------------------------------------------------------
# Flat timing across the hierarchy
# ---------------------------------------------------------------------------
# Reads the sign-off runs' final netlists and parasitics of both levels; see
# the script's head for the settings.
FLAT_DIR = build/flat_timing
FLAT_SELFTEST = build/flat_timing_selftest
FLAT_CASE = TOP_NETLIST=$(FLAT_SELFTEST)/skathi_bcr.v QUAD_NETLIST=$(FLAT_SELFTEST)/bcr_quad.v \
  TOP_PARASITICS=$(FLAT_SELFTEST)/top QUAD_PARASITICS=$(FLAT_SELFTEST)/quad SDC=tests/cases/flat_timing/case.sdc \
  QUAD_SDC=tests/cases/flat_timing/quad.sdc QUAD_ABSTRACT=$(FLAT_SELFTEST)/abstract
FLAT_STA = sta -no_init -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	RESET_PATH=1 WORK=$(FLAT_DIR) $(FLAT_STA)

# The top's netlist with every partition's rst_n moved back onto the port, as
# in release 1.0, must fail the reset path with no synchronizer flop timed
# from the top's reset register.
.PHONY: flat-reset-selftest
flat-reset-selftest:
	mkdir -p build/flat_reset_selftest
	perl -0pe 's/(bcr_quad\s+u_quad_\w+\s*\((?:(?!\);).)*?\.rst_n\()[^)]*\)/$${1}rst_n)/gs' \
	  build/signoff/skathi_bcr/layout/final.v > build/flat_reset_selftest/skathi_bcr.v
	test $$(grep -c "\.rst_n(rst_n)" build/flat_reset_selftest/skathi_bcr.v) -ge 4
	! TOP_NETLIST=build/flat_reset_selftest/skathi_bcr.v RESET_PATH=1 MODES=func WORK=build/flat_reset_selftest \
	  $(FLAT_STA) > build/flat_reset_selftest.txt
	grep "reset" build/flat_reset_selftest.txt
	grep -q "MISS reset: func slow: recovery timed from u_core_reset/u_sync/q.* to 0 of 8 partition synchronizer flops" \
	  build/flat_reset_selftest.txt
	grep -q "MISS reset: func fast: removal timed from u_core_reset/u_sync/q.* to 0 of 8 partition synchronizer flops" \
	  build/flat_reset_selftest.txt
	@echo "flat-reset-selftest: 1 passed, 0 failed"

# the good case must pass, and each bad one must fail on its fault
flat-timing-selftest:
	mkdir -p $(FLAT_SELFTEST)
	OUT=$(FLAT_SELFTEST) tclsh tests/cases/flat_timing/build_case.tcl
	$(FLAT_CASE) WORK=$(FLAT_SELFTEST)/good $(FLAT_STA)
	! $(FLAT_CASE) SDC=tests/cases/flat_timing/tight.sdc WORK=$(FLAT_SELFTEST)/slack $(FLAT_STA) > $(FLAT_SELFTEST)/slack.txt
	cat $(FLAT_SELFTEST)/slack.txt
	grep -q "MISS setup: func slow: worst slack -" $(FLAT_SELFTEST)/slack.txt
	! $(FLAT_CASE) QUAD_PARASITICS=$(FLAT_SELFTEST)/absent WORK=$(FLAT_SELFTEST)/missing $(FLAT_STA) > $(FLAT_SELFTEST)/missing.txt
	cat $(FLAT_SELFTEST)/missing.txt
	grep -q "MISS inputs: $(FLAT_SELFTEST)/absent/slow_1p08V_125C.spef is missing" $(FLAT_SELFTEST)/missing.txt
	! $(FLAT_CASE) QUAD_NETLIST=$(FLAT_SELFTEST)/no_partition.v WORK=$(FLAT_SELFTEST)/link $(FLAT_STA) > $(FLAT_SELFTEST)/link.txt
	cat $(FLAT_SELFTEST)/link.txt
	grep -q "MISS link: func slow: $(FLAT_SELFTEST)/no_partition.v holds no module bcr_quad" $(FLAT_SELFTEST)/link.txt
	! $(FLAT_CASE) QUAD_PARASITICS=$(FLAT_SELFTEST)/quad_partial WORK=$(FLAT_SELFTEST)/partial $(FLAT_STA) \
	  > $(FLAT_SELFTEST)/partial.txt
	cat $(FLAT_SELFTEST)/partial.txt
	grep -q "MISS parasitics: func slow: 4 loaded nets have no parasitics" $(FLAT_SELFTEST)/partial.txt
	! $(FLAT_CASE) QUAD_NETLIST=$(FLAT_SELFTEST)/bcr_quad_wire.v QUAD_PARASITICS=$(FLAT_SELFTEST)/quad_wire \
	  WORK=$(FLAT_SELFTEST)/wire $(FLAT_STA) > $(FLAT_SELFTEST)/wire.txt
	cat $(FLAT_SELFTEST)/wire.txt
	grep -q "MISS parasitics: func slow: 2 partition ports are joined to another port by wire alone" $(FLAT_SELFTEST)/wire.txt
	! $(FLAT_CASE) QUAD_NETLIST=$(FLAT_SELFTEST)/bcr_quad_single.v QUAD_PARASITICS=$(FLAT_SELFTEST)/quad_single \
	  WORK=$(FLAT_SELFTEST)/single $(FLAT_STA) > $(FLAT_SELFTEST)/single.txt
	cat $(FLAT_SELFTEST)/single.txt
	grep -q "MISS paths: func slow: no setup inside a partition path" $(FLAT_SELFTEST)/single.txt
	! $(FLAT_CASE) SDC=tests/cases/flat_timing/cut.sdc WORK=$(FLAT_SELFTEST)/cut $(FLAT_STA) > $(FLAT_SELFTEST)/cut.txt
	cat $(FLAT_SELFTEST)/cut.txt
	grep -q "MISS endpoints: func slow: 22 timed flat, .* = 23, but 1 timed alone is not timed flat: u_quad_ne/state/D" \
	  $(FLAT_SELFTEST)/cut.txt
	! $(FLAT_CASE) SDC=tests/cases/flat_timing/open.sdc WORK=$(FLAT_SELFTEST)/open $(FLAT_STA) > $(FLAT_SELFTEST)/open.txt
	cat $(FLAT_SELFTEST)/open.txt
	grep -q "MISS unconstrained: func slow: 1 endpoint is unconstrained, first data_out" $(FLAT_SELFTEST)/open.txt
	@echo "flat-timing-selftest: 9 passed, 0 failed"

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
BENCH_RUNS = workload latency hazards relock frequency resets snapshots loop_hold loop_edge loop_beyond long_readout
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
# Scan shift simulation
# ---------------------------------------------------------------------------
# LEVEL picks the level; the top links the partition's netlist, so that
# chains 0 to 15 shift through the partitions as well.
SCAN_LEVEL ?= bcr_quad
SCAN_DIR ?= build/scan_sim
SCAN_NETLIST ?= build/$(SCAN_LEVEL)/final.v
SCAN_CHAINS ?= build/$(SCAN_LEVEL)/scan_chains.txt
SCAN_QUAD_NETLIST ?= build/bcr_quad/final.v
SCAN_QUAD_CHAINS ?= build/bcr_quad/scan_chains.txt
SCAN_PARTITION = $(if $(filter skathi_bcr,$(SCAN_LEVEL)),--partition-netlist $(SCAN_QUAD_NETLIST) --partition-chains $(SCAN_QUAD_CHAINS))

.PHONY: scan-sim scan-sim-selftest
scan-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_PARTITION) --work $(SCAN_DIR)/$(SCAN_LEVEL)

# the partition passes whole, and with one scan input cut fails on that chain alone
scan-sim-selftest:
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift_sim.py $(SCAN_QUAD_NETLIST) $(SCAN_QUAD_CHAINS) --work $(SCAN_DIR)/bcr_quad
	! python3 scripts/scan_shift_sim.py $(SCAN_QUAD_NETLIST) $(SCAN_QUAD_CHAINS) \
	  --break tests/cases/scan/broken_chain.txt --work $(SCAN_DIR)/bcr_quad_break > $(SCAN_DIR)/break.txt
	cat $(SCAN_DIR)/break.txt
	grep -q "^chain2: .*: FAIL" $(SCAN_DIR)/break.txt
	grep -q "^scan-shift: 3 chains passed, 1 failed" $(SCAN_DIR)/break.txt
	@echo "scan-sim-selftest: 2 passed, 0 failed"

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------
RESET_SIM_DIR = build/reset_sim

.PHONY: reset-sim reset-sim-selftest
reset-sim:
	bash scripts/reset_sim.sh --out $(RESET_SIM_DIR)

# the clean copy must pass, and each patched copy must fail on the outputs it names
reset-sim-selftest:
	bash scripts/reset_sim.sh --selftest --out $(RESET_SIM_DIR)

# ---------------------------------------------------------------------------
# Reset study
# ---------------------------------------------------------------------------
# Each synchronizer whose reset rises near a clk edge resolves the release on
# that edge or the next, in every pattern; the ports are compared with the
# model and the release edges with the specification. Release 1.1 has the
# partitions two edges behind the top. The self-test runs release 1.0, which
# must fail under a split and pass when all resolve alike.
.PHONY: reset-study reset-study-selftest
reset-study:
	bash scripts/reset_study.sh --lag 2 --out build/reset_study/run

reset-study-selftest:
	bash scripts/reset_study.sh --selftest

# ---------------------------------------------------------------------------
# Reset crossing
# ---------------------------------------------------------------------------
# No register that the other clock domain samples, and no SRAM macro pin, may
# change under a reset while it can be sampled. Icarus benches sweep a ring
# reset across the core half's take of a write with wire delays on the request
# fields, a core reset across the acknowledge's crossing, and a core reset
# across a log write on macros whose clock leads by 1.0 ns. The self-test puts
# the old RTL back from tests/cases/reset_crossing, and it must fail.
RESET_CROSSING_DIR = build/reset_crossing

.PHONY: reset-crossing reset-crossing-selftest
reset-crossing:
	bash scripts/reset_crossing.sh --out $(RESET_CROSSING_DIR)

reset-crossing-selftest:
	bash scripts/reset_crossing.sh --selftest --out $(RESET_CROSSING_DIR)

# ---------------------------------------------------------------------------
# Full rebuild and sign-off
# ---------------------------------------------------------------------------
# Every level from synthesis to GDS and its views, then the sign-off command
# on the partition and the top, then the project's own scripts. The
# partition's sign-off runs beside the top's flow, since it needs only the
# partition's views, and the own scripts run in three groups. Each step runs
# even when an earlier one failed, and the summary counts them.
# SIGNOFF_FLAGS=--release applies the release bars. A release run compares its
# figures with runs/signoff.csv and may not write it, so it follows a recorded
# run of the same inputs.
SIGNOFF_DIR = build/signoff_all
QUAD_CORES ?= 14
TOP_CORES ?= 8
QUAD_SIGNOFF_CORES ?= 6
TOP_SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(findstring --release,$(SIGNOFF_FLAGS)),,--record)

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_DIR)
	mkdir -p $(SIGNOFF_DIR)
	@start=$$(date +%s); \
	step() { name=$$1; shift; echo "== signoff: $$name"; begin=$$(date +%s); \
	  if "$$@" > $(SIGNOFF_DIR)/$$name.log 2>&1; then result=pass; else result=FAIL; fi; \
	  minutes=$$(( ($$(date +%s) - begin) / 60 )); \
	  echo "$$result $$minutes" > $(SIGNOFF_DIR)/$$name.result; \
	  echo "signoff $$name: $$result in $$minutes min"; \
	  if [ $$result = FAIL ]; then tail -n 20 $(SIGNOFF_DIR)/$$name.log; else tail -n 1 $(SIGNOFF_DIR)/$$name.log; fi; }; \
	step quad-flow $(MAKE) quad-gds quad-final_report quad-abstract NUM_CORES=$(QUAD_CORES); \
	step quad-signoff signoff run signoff/bcr_quad.toml $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) -j $(QUAD_SIGNOFF_CORES) & \
	quad_signoff=$$!; \
	step top-flow $(MAKE) top-gds top-final_report NUM_CORES=$(TOP_CORES); \
	step views $(MAKE) views NUM_CORES=$(TOP_CORES); \
	step views-selftest $(MAKE) views-selftest; \
	step pin-orders $(MAKE) pin-orders; \
	wait $$quad_signoff; \
	step top-signoff signoff run signoff/skathi_bcr.toml $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_CORES); \
	{ step quad-view-check $(MAKE) check-views LEVEL=bcr_quad; \
	  step top-view-check $(MAKE) check-views LEVEL=skathi_bcr; } & \
	{ step flat-timing $(MAKE) flat-timing; \
	  step flat-reset-selftest $(MAKE) flat-reset-selftest; } & \
	step find-withdrawn $(MAKE) find-withdrawn; \
	step quad-floorplan $(MAKE) check-floorplan FLOORPLAN_LEVEL=bcr_quad FLOORPLAN_ODB=build/bcr_quad/final.odb; \
	step top-floorplan $(MAKE) check-floorplan FLOORPLAN_LEVEL=skathi_bcr FLOORPLAN_ODB=build/skathi_bcr/final.odb; \
	step quad-clock-tree $(MAKE) check-clock-tree LEVEL=bcr_quad CLOCK_TREE_ODB=build/bcr_quad/final.odb; \
	step top-clock-tree $(MAKE) check-clock-tree LEVEL=skathi_bcr CLOCK_TREE_ODB=build/skathi_bcr/final.odb; \
	step reset-sim $(MAKE) reset-sim; \
	step reset-study $(MAKE) reset-study; \
	step reset-study-selftest $(MAKE) reset-study-selftest; \
	step reset-crossing $(MAKE) reset-crossing; \
	step quad-scan-sim $(MAKE) scan-sim SCAN_LEVEL=bcr_quad; \
	step top-scan-sim $(MAKE) scan-sim SCAN_LEVEL=skathi_bcr; \
	step scan-sim-selftest $(MAKE) scan-sim-selftest; \
	wait; \
	passed=$$(cat $(SIGNOFF_DIR)/*.result | grep -c '^pass'); \
	failed=$$(cat $(SIGNOFF_DIR)/*.result | grep -vc '^pass'); \
	echo "signoff: $$passed passed, $$failed failed in $$(( ($$(date +%s) - start) / 60 )) min"; test $$failed -eq 0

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
	step function signoff run signoff/skathi_bcr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function; \
	step quad-coverage signoff run signoff/bcr_quad.toml --only coverage --out build/signoff/ci_quad_coverage; \
	step prefetch-proof $(MAKE) prefetch-proof; \
	step reset-sim $(MAKE) reset-sim; \
	step reset-sim-selftest $(MAKE) reset-sim-selftest; \
	step reset-study $(MAKE) reset-study; \
	step reset-study-selftest $(MAKE) reset-study-selftest; \
	step reset-crossing $(MAKE) reset-crossing; \
	step reset-crossing-selftest $(MAKE) reset-crossing-selftest; \
	step quad-place $(MAKE) quad-report; \
	step floorplan $(MAKE) check-floorplan FLOORPLAN_LEVEL=bcr_quad; \
	step floorplan-selftest $(MAKE) check-floorplan-selftest; \
	step clock-tree-selftest $(MAKE) check-clock-tree-selftest; \
	step flat-timing-selftest $(MAKE) flat-timing-selftest; \
	step find-withdrawn-selftest $(MAKE) find-withdrawn-selftest; \
	step pin-orders-selftest $(MAKE) pin-orders-selftest; \
	step check-views-selftest $(MAKE) check-views-selftest; \
	step early-quad signoff run signoff/bcr_quad.toml --early build/bcr_quad/detail_place.odb --out build/signoff/ci_early_quad; \
	step top-synth $(MAKE) quad-abstract top-synth ABSTRACT_SOURCE=detail_place; \
	step early-top signoff run signoff/skathi_bcr.toml --early build/skathi_bcr/synth.v --out build/signoff/ci_early_top; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0
