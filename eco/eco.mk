# Second stepping of the match lane, built from a patched copy of the sources

SHELL := /bin/bash
PYTHON ?= python3
RESPIN := build/respin
SRC := $(RESPIN)/src
PATCHES := eco/early_exit.patch eco/not_like.patch
THREADS := 3

.PHONY: model src compare synth clean

# The patched model's own checks, and its cases against tests/cases
model: src
	cd $(SRC) && $(PYTHON) model/check_model.py
	rm -rf $(RESPIN)/cases
	cd $(SRC) && $(PYTHON) model/gen_cases.py --out ../cases
	names=$$(cd $(SRC)/model && $(PYTHON) -c 'import gen_cases; print(" ".join(gen_cases.CASE_NAMES))'); \
	for name in $$names; do diff -r $(RESPIN)/cases/$$name $(SRC)/tests/cases/$$name || exit 1; done

# Copy and patch. A patch that does not apply exactly stops the build and
# leaves no stamp, so the next run starts again from a fresh copy.
SOURCES := $(shell find rtl model tb doc tests -type f -not -name '*.pyc')

src: $(SRC)/.patched

$(SRC)/.patched: $(PATCHES) $(SOURCES) eco/eco.mk
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -a rtl model tb doc tests $(SRC)/
	for patch in $(PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "FAIL $$patch does not apply to the copy in $(SRC)"; exit 1; }; \
	done
	touch $@

# Benches for the comparison: the patched testbench and the step probes,
# once over the frozen RTL and once over the patched RTL
COMPARE := $(RESPIN)/compare
RTL_FILES = $(sort $(wildcard $(1)/rtl/common/*.v)) $(sort $(wildcard $(1)/rtl/lane/*.v)) \
	$(sort $(wildcard $(1)/rtl/manager/*.v)) $(sort $(wildcard $(1)/rtl/top/*.v))
BENCH_FILES = tb/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard rtl/macros/*.v)) \
	$(SRC)/tb/pme_tb.sv $(SRC)/tb/pme_settle_probe.sv
VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module pme_tb \
	-o bench --x-initial unique --x-assign unique --output-groups $(THREADS) --output-split-cfuncs 1000

$(COMPARE)/base/obj/bench: $(SRC)/.patched $(call RTL_FILES,.)
	rm -rf $(COMPARE)/base && mkdir -p $(COMPARE)/base
	$(VERILATOR) --Mdir $(COMPARE)/base/obj $(BENCH_FILES) $(call RTL_FILES,.) > $(COMPARE)/base/build.log 2>&1
	make -s -C $(COMPARE)/base/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(COMPARE)/base/build.log 2>&1

$(COMPARE)/respin/obj/bench: $(SRC)/.patched
	rm -rf $(COMPARE)/respin && mkdir -p $(COMPARE)/respin
	$(VERILATOR) --Mdir $(COMPARE)/respin/obj $(BENCH_FILES) $(call RTL_FILES,$(SRC)) > $(COMPARE)/respin/build.log 2>&1
	make -s -C $(COMPARE)/respin/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(COMPARE)/respin/build.log 2>&1

# Each new test must fail on the frozen RTL and pass on the patched RTL. The
# early exit changes no bit, so its run passes the bench on both, and its
# test is the step count, which must equal the model's.
CASES := $(SRC)/tests/cases

compare: $(COMPARE)/base/obj/bench $(COMPARE)/respin/obj/bench
	status=0; \
	run() { \
		name=$$1; rtl=$$2; shift 2; log=$(COMPARE)/$$rtl/$$name.log; \
		timeout 600 $(COMPARE)/$$rtl/obj/bench +verilator+seed+1 "$$@" +period_ns=1.111 > $$log 2>&1; \
		verdict=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log || echo "BENCH FAIL no verdict"); \
		if [ $$name = early_exit ]; then \
			$(PYTHON) $(SRC)/model/settle.py $(CASES)/respin/early_exit $$log > $$log.settle; \
			verdict="$$verdict, $$(grep -E '^(FIGURE settle_steps |PASS|FAIL)' $$log.settle | tr '\n' ' ')"; \
		fi; \
		case $$verdict in *FAIL*) result=FAIL ;; *) result=PASS ;; esac; \
		echo "$$name on the $$rtl RTL: $$result ($$verdict)"; \
		if [ $$rtl = base ] && [ $$result = PASS ]; then status=1; fi; \
		if [ $$rtl = respin ] && [ $$result = FAIL ]; then status=1; fi; \
	}; \
	$(PYTHON) $(SRC)/model/settle.py $(CASES)/respin/early_exit; \
	for rtl in base respin; do \
		run not_like $$rtl +test=sparse +casedir=$(CASES)/respin/not_like; \
		run not_parity $$rtl +test=patterns +casedir=$(CASES)/patterns; \
		run early_exit $$rtl +test=random +casedir=$(CASES)/respin/early_exit; \
	done; \
	exit $$status

# The project's synthesis of the patched lane, for the physical ECO, and of
# the top, whose own logic the respin leaves as it is. Each level runs in a
# folder of its own with rtl linked to the patched copy, so that the
# netlists carry the same source names as the base's.
synth: $(RESPIN)/pme_lane/synth.v $(RESPIN)/pme_top/synth.v

$(RESPIN)/%/synth.v: $(SRC)/.patched flow/synth.tcl flow/platform.tcl flow/%.tcl
	rm -rf $(RESPIN)/synth/$* && mkdir -p $(RESPIN)/synth/$*/build/$* $(RESPIN)/$*
	cp -a flow $(RESPIN)/synth/$*/
	ln -s ../../src/rtl $(RESPIN)/synth/$*/rtl
	cd $(RESPIN)/synth/$* && LEVEL=$* yosys -c flow/synth.tcl > ../../$*/synth.log 2>&1
	cp $(RESPIN)/synth/$*/build/$*/synth.v $(RESPIN)/synth/$*/build/$*/synth.stat $(RESPIN)/$*/

clean:
	rm -rf $(RESPIN)
