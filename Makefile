# PME build: reference model, testbench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
LEVELS := pme_lane pme_manager pme_top

.PHONY: all model cases ci signoff release clean pictures settle-bound chunk-turns

all: model

# Reference model and generated test cases
model:
	$(PYTHON) model/check_model.py
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	for name in $$(ls build/cases); do diff -r build/cases/$$name tests/cases/$$name || exit 1; done

cases:
	$(PYTHON) model/gen_cases.py

-include flow/flow.mk
-include flow/handoff.mk

# Pictures of each level's placed checkpoint
KIT_LEFS := --lef '$$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef' \
	--lef '$$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
	--lef '$$FLOW_HOME/platforms/asap7/lef/fakeram*.lef' \
	--lef 'build/pme_lane/pme_lane.lef' --lef 'build/pme_manager/pme_manager.lef'
PICTURE_STAGE ?= place

pictures:
	mkdir -p build/pictures
	for level in $(LEVELS); do \
		DB=build/$$level/$(PICTURE_STAGE).odb DEF=build/pictures/$$level.def \
			openroad -exit -no_init flow/write_def.tcl > build/pictures/$$level.log 2>&1 || exit 1; \
		$${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/$$level.def \
			build/pictures/$${level}_$(PICTURE_STAGE).png $(KIT_LEFS) || exit 1; \
	done

# The release bars at every level and for the second stepping, after make
# signoff, each run in a folder of its own so that the sign-off runs' reports,
# which the tops read, stay. An open item fails a release run.
release:
	mkdir -p build/release
	status=0; \
	for run in pme_lane pme_manager pme_lane_respin; do \
		signoff run signoff/$$run.toml -j 4 --release --out build/release/$$run \
			> build/release/release_$$run.log 2>&1 & \
	done; \
	wait; \
	for run in pme_top pme_top_respin; do \
		signoff run signoff/$$run.toml -j 6 --release --out build/release/$$run \
			> build/release/release_$$run.log 2>&1 & \
	done; \
	wait; \
	for run in pme_lane pme_manager pme_lane_respin pme_top pme_top_respin; do \
		tail -n 1 build/release/release_$$run.log; \
		grep -q '^SIGNOFF PASS' build/release/release_$$run.log || status=1; \
	done; \
	exit $$status

# The settle bound row by row. The bench is built as sign-off's RTL runs
# build it, with a probe bound into every lane, and runs each case below at
# full rate. Every row of up to 64 bytes that a lane starts must then settle
# within ceil(n / 32) + s + 1 cycles of the lane's decision before it, gaps
# and the lane's own waits for ring data included. Only waits for result
# space and for a batch that has not closed are left out. The probe reaches
# inside the lanes, so it stays out of the sign-off bench.
BOUND_DIR := build/settle_bound
BOUND_CASES := settle settle_chain settle_random settle_after rate patterns random
settle-bound:
	rm -rf $(BOUND_DIR)
	mkdir -p $(BOUND_DIR)
	$(PYTHON) -c 'import json; design = json.load(open("designs/pme_top.json")); \
		print(" ".join(design["files"] + design["bench"]["files"])); print(design["clocks"][0]["period_ns"])' \
		> $(BOUND_DIR)/design.txt
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique --top-module pme_tb --prefix Vbench -o bench --Mdir $(BOUND_DIR)/obj \
		-Itb $$(sed -n 1p $(BOUND_DIR)/design.txt) tb/pme_settle_bound.sv rtl/macros/*.v tb/cells/ICGx1_ASAP7_75t_R.v \
		> $(BOUND_DIR)/build.log 2>&1 || { tail -n 5 $(BOUND_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(BOUND_DIR)/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
		> $(BOUND_DIR)/compile.log 2>&1 || { tail -n 5 $(BOUND_DIR)/compile.log; exit 1; }
	for name in $(BOUND_CASES); do \
		$(BOUND_DIR)/obj/bench +verilator+seed+1 +test=full_rate +case=$$name \
			+period_ns=$$(sed -n 2p $(BOUND_DIR)/design.txt) > $(BOUND_DIR)/$$name.log 2>&1; \
		echo $$? > $(BOUND_DIR)/$$name.status; \
	done
	$(PYTHON) scripts/settle_bound.py --logs $(BOUND_DIR) $(BOUND_CASES)

# The rate over all parts of the chunk_rate case, with the turns between
# them, which the sign-off bench prints but does not judge
TURNS_DIR := build/chunk_turns
chunk-turns:
	rm -rf $(TURNS_DIR)
	mkdir -p $(TURNS_DIR)
	$(PYTHON) -c 'import json; design = json.load(open("designs/pme_top.json")); \
		print(" ".join(design["files"] + design["bench"]["files"])); print(design["clocks"][0]["period_ns"])' \
		> $(TURNS_DIR)/design.txt
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module pme_tb \
		--prefix Vbench -o bench --Mdir $(TURNS_DIR)/obj -Itb $$(sed -n 1p $(TURNS_DIR)/design.txt) rtl/macros/*.v \
		tb/cells/ICGx1_ASAP7_75t_R.v > $(TURNS_DIR)/build.log 2>&1 || { tail -n 5 $(TURNS_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(TURNS_DIR)/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
		> $(TURNS_DIR)/compile.log 2>&1 || { tail -n 5 $(TURNS_DIR)/compile.log; exit 1; }
	$(TURNS_DIR)/obj/bench +verilator+seed+1 +test=workload +turns +max_errors=8 \
		+period_ns=$$(sed -n 2p $(TURNS_DIR)/design.txt) > $(TURNS_DIR)/workload.log 2>&1; \
		status=$$?; grep -E '^all parts|^ERROR|^chunk turns|^BENCH' $(TURNS_DIR)/workload.log; exit $$status

# Checks run on every landing
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*

# Full sign-off: every level rebuilt to GDS, the sign-off command at every
# level, and the project's own checks, then the same for the second
# stepping. It takes hours and runs outside CI. The two partitions are
# built side by side, and their sign-off runs while the top is built. The
# respin's metal-only flow runs on the routed lane and top while the base
# top is signed off. Each run's output goes to build/release.
SIGNOFF_THREADS ?= 6
SIGNOFF_JOBS ?= 8
# Flags for every sign-off run, such as --record for the run whose figures
# go into runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff:
	mkdir -p build/release build/feed
	rm -f build/release/signoff_pme_lane_respin.log build/release/signoff_pme_top_respin.log
	$(MAKE) -f flow/flow.mk abstract LEVEL=pme_lane > build/release/flow_pme_lane.log 2>&1 & lane=$$!; \
	$(MAKE) -f flow/flow.mk abstract LEVEL=pme_manager > build/release/flow_pme_manager.log 2>&1 & manager=$$!; \
	wait $$lane; lane_status=$$?; wait $$manager; manager_status=$$?; \
	[ $$lane_status -eq 0 ] && [ $$manager_status -eq 0 ]
	status=0; \
	python3 scripts/mutant_proof.py --out build/checks/mutant_proofs > build/release/mutant_proofs.log 2>&1 & proofs=$$!; \
	partition_runs=""; \
	for level in pme_lane pme_manager; do \
		signoff run signoff/$$level.toml -j 4 $(SIGNOFF_FLAGS) > build/release/signoff_$$level.log 2>&1 & \
		partition_runs="$$partition_runs $$!"; \
	done; \
	$(MAKE) -f flow/flow.mk route LEVEL=pme_top > build/release/flow_pme_top.log 2>&1 || status=1; \
	wait $$partition_runs; \
	[ $$status -eq 0 ] || exit 1; \
	FEED_DIR=build/feed openroad -exit -no_init scripts/feed_points.tcl > build/feed/feed_points.log 2>&1 || exit 1; \
	for level in $(LEVELS); do diff build/feed/$$level.feed.toml signoff/$$level.feed.toml || exit 1; done; \
	$(MAKE) -f flow/respin.mk top_gds timing > build/release/flow_respin.log 2>&1 & respin=$$!; \
	signoff run signoff/pme_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/release/signoff_pme_top.log 2>&1; \
	for level in $(LEVELS); do tail -n 1 build/release/signoff_$$level.log; \
		grep -q '^SIGNOFF PASS' build/release/signoff_$$level.log || status=1; done; \
	respin_runs=""; \
	if wait $$respin; then \
		{ signoff run signoff/pme_lane_respin.toml -j 4 $(SIGNOFF_FLAGS) > build/release/signoff_pme_lane_respin.log 2>&1; \
		signoff run signoff/pme_top_respin.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/release/signoff_pme_top_respin.log 2>&1; } & \
		respin_runs=$$!; \
		$(MAKE) -k -f flow/respin.mk xor xor_bad > build/release/xor_respin.log 2>&1 || status=1; \
		for name in pme_lane pme_top bad; do \
			echo "XOR $$name: $$(grep -h -E '^(PASS|FAIL)' build/respin/xor/$$name.txt)"; done; \
	else \
		tail -n 5 build/release/flow_respin.log; status=1; \
	fi; \
	bash scripts/scan_shift.sh || status=1; \
	for mode in func shift; do for corner in ss ff; do \
		CORNER=$$corner MODE=$$mode FLAT_OUT=build/flat sta -no_init -no_splash -exit -threads $(SIGNOFF_THREADS) \
			scripts/flat_timing.tcl > build/flat_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' build/flat_$${mode}_$$corner.log; \
	done; done; \
	THREADS=$(SIGNOFF_THREADS) bash scripts/check_levels.sh || status=1; \
	$(MAKE) handoff > build/release/handoff.log 2>&1 || status=1; \
	tail -n 1 build/release/handoff.log; \
	if [ -n "$$respin_runs" ]; then \
		$(MAKE) handoff HANDOFF_BUILD=build/respin > build/release/handoff_respin.log 2>&1 || status=1; \
		tail -n 1 build/release/handoff_respin.log; \
		wait $$respin_runs; \
	fi; \
	for run in pme_lane_respin pme_top_respin; do tail -n 1 build/release/signoff_$$run.log; \
		grep -q '^SIGNOFF PASS' build/release/signoff_$$run.log || status=1; done; \
	wait $$proofs || status=1; \
	tail -n 1 build/release/mutant_proofs.log; \
	exit $$status
