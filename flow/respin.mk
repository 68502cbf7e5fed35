# Second stepping of the match lane, as metal-only changes on the base
# build's routed lane: make -f flow/respin.mk [synth edit route timing gds views top top_gds xor xor_bad]

BASE := build/pme_lane
BASE_TOP := build/pme_top
RESPIN := build/respin
LANE := $(RESPIN)/pme_lane
TOP := $(RESPIN)/pme_top
STAGE := sh flow/stage.sh

# The router's result depends on the thread count, so the respin keeps its own
override THREADS := 2
OPENROAD := env LEVEL=pme_lane THREADS=$(THREADS) ROUTE_SETTINGS=1 openroad -exit -no_init -threads $(THREADS)
VIEWS_OPENROAD := env LEVEL=pme_lane THREADS=$(THREADS) RESPIN_DIR=$(LANE) openroad -exit -no_init -threads $(THREADS)
PYTHON_EXE ?= python3

# Changes in the order they are made
CHANGES ?= early_exit not_like
START ?= $(BASE)/final.odb
START_SPEF ?= $(START:.odb=.spef)

SETTINGS := flow/platform.tcl flow/load.tcl flow/pme_lane.tcl flow/pme_lane.route.tcl
SDC := $(wildcard constraints/pme_lane.*sdc)

KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32,$(KIT)/lef/$(sram).lef)
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS := $(PYTHON_EXE) flow/gds.py
XOR := $(PYTHON_EXE) scripts/gds_xor.py --lyp $(KIT)/KLayout/asap7.lyp --lyt $(KIT)/KLayout/asap7.lyt \
	--threads $(THREADS)

.PHONY: all synth edit route_once route timing gds views top top_gds xor xor_bad

all: synth timing gds views top_gds xor xor_bad

# Patched RTL, synthesized by the base flow's own script in eco/eco.mk
synth:
	$(MAKE) -f eco/eco.mk synth

# Spares wired in, the rerouted nets' global routes and their access points.
# The router keeps its access points for the session that found them, so
# the edited points are routed in a second session.
RESPIN_RUN := env RESPIN_BASE=$(START) RESPIN_BASE_SPEF=$(START_SPEF) RESPIN_DIR=$(LANE) RESPIN_CHANGES="$(CHANGES)"
edit:
	$(STAGE) $(LANE)/edit.odb $(LANE)/logs/edit.log flow/respin.tcl $(SETTINGS) $(SDC) $(START) $(START_SPEF) \
		$(wildcard $(LANE)/reroute_pins.txt) \
		-- $(RESPIN_RUN) RESPIN_STEP=edit $(OPENROAD) flow/respin.tcl

# Detailed route of the rerouted nets, then the final views. The router can
# stop on DRT-1231 at a pin that nothing touched, or rip up an untouched net
# and put a new M1 pad outside one of its pins. The net of each such pin
# joins the rerouted nets and both steps run again, three times at most.
route_once: edit
	$(STAGE) $(LANE)/final.odb $(LANE)/logs/route.log flow/respin.tcl $(SETTINGS) $(SDC) $(LANE)/edit.odb \
		$(LANE)/edit_state.tcl \
		-- $(RESPIN_RUN) RESPIN_STEP=route $(OPENROAD) flow/respin.tcl

# A database whose pads stay outside their pins after the last route, or
# after their nets were routed again, is kept for the XOR to judge, and its
# hash is noted so that later runs do not route it again
route:
	for attempt in 1 2 3 4; do \
		if $(MAKE) -f flow/respin.mk route_once; then \
			pins=$$(cat $(LANE)/outside_pins.txt) || exit 1; \
			[ -z "$$pins" ] && exit 0; \
			cmp -s $(LANE)/final.odb.hash $(LANE)/outside_kept.hash && exit 0; \
			reason="new M1 pads outside their pins"; \
		else \
			pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LANE)/logs/route.log | tail -n 1); \
			[ -n "$$pins" ] || exit 1; \
			reason="DRT-1231"; \
		fi; \
		again=""; \
		for pin in $$pins; do grep -qxF "$$pin" $(LANE)/reroute_pins.txt 2>/dev/null && again="$$again $$pin"; done; \
		if [ -n "$$again" ] || [ $$attempt -eq 4 ]; then \
			if [ -n "$$again" ]; then echo "$$reason again at$$again, whose nets were routed again already"; \
			else echo "$$reason after four routes, at $$pins"; fi; \
			[ "$$reason" = DRT-1231 ] && exit 1; \
			cp $(LANE)/final.odb.hash $(LANE)/outside_kept.hash; exit 0; \
		fi; \
		echo "route attempt $$attempt: $$reason at $$pins, whose nets are routed again next"; \
		printf '%s\n' $$pins >> $(LANE)/reroute_pins.txt; \
	done

# Setup of the existing paths that the edit touched, before the edit, as
# the edit predicted it and on the route, and the paths through the changed
# cells (the log)
timing: route
	$(STAGE) $(LANE)/timing.txt $(LANE)/logs/timing.log flow/respin.tcl $(SETTINGS) $(SDC) $(LANE)/final.odb \
		$(LANE)/final.spef $(LANE)/edit_state.tcl \
		-- $(RESPIN_RUN) RESPIN_STEP=timing $(OPENROAD) flow/respin.tcl

gds: route
	$(STAGE) $(LANE)/final.gds $(LANE)/logs/gds.log flow/gds.py $(LANE)/final.def \
		-- $(GDS) pme_lane $(LANE)/final.def $(LANE)/final.gds --tech $(KIT)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --cells $(GDS_CELLS)

# Liberty at each corner, one corner a session, and the LEF, as the base
# lane's abstract stage writes them
VIEWS_INPUTS := flow/respin_views.tcl flow/view_budget.tcl flow/platform.tcl flow/load.tcl flow/pme_lane.tcl $(SDC) \
	$(LANE)/final.odb $(LANE)/final.spef
views: route
	$(foreach corner,ss ff tt,$(STAGE) $(LANE)/pme_lane_$(corner).lib $(LANE)/logs/views_$(corner).log $(VIEWS_INPUTS) \
		-- env CORNER=$(corner) $(VIEWS_OPENROAD) flow/respin_views.tcl &&) true

# The top's own cells and wires are the base's. Its synthesis from the
# patched sources and the lane's LEF must equal the base's, and the base
# top's database, netlist and parasitics then stand for the respin's.
top: synth views
	cmp $(TOP)/synth.v $(BASE_TOP)/synth.v
	cmp $(LANE)/pme_lane.lef $(BASE)/pme_lane.lef
	$(foreach file,final.odb final.def final.v final.spef,$(STAGE) $(TOP)/$(file) $(TOP)/logs/copy_$(file).log \
		$(BASE_TOP)/$(file) -- cp $(BASE_TOP)/$(file) $(TOP)/$(file) &&) true

# The top streamed again around the respin lane
top_gds: gds top
	$(STAGE) $(TOP)/final.gds $(TOP)/logs/gds.log flow/gds.py $(TOP)/final.def $(LANE)/final.gds \
		$(LANE)/pme_lane.lef build/pme_manager/final.gds \
		-- $(GDS) pme_top $(TOP)/final.def $(TOP)/final.gds --tech $(KIT)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) $(LANE)/pme_lane.lef build/pme_manager/pme_manager.lef --cells $(GDS_CELLS) \
		--blocks $(LANE)/final.gds build/pme_manager/final.gds

# Every layer up to M1 against the base, for the lane and for the top. Both
# are compared before the target fails, so that both reports are written.
xor: gds top_gds
	mkdir -p $(RESPIN)/xor
	status=0; \
	$(XOR) $(BASE)/final.gds $(LANE)/final.gds --report $(RESPIN)/xor/pme_lane.txt || status=1; \
	$(XOR) $(BASE_TOP)/final.gds $(TOP)/final.gds --report $(RESPIN)/xor/pme_top.txt || status=1; \
	exit $$status

# The check on a bad input: the base lane with one cell moved and one resized
xor_bad:
	mkdir -p $(RESPIN)/xor
	$(PYTHON_EXE) tests/cases/xor/make_bad_gds.py $(BASE)/final.gds $(RESPIN)/xor/bad.gds
	if $(XOR) $(BASE)/final.gds $(RESPIN)/xor/bad.gds --report $(RESPIN)/xor/bad.txt; then \
		echo "the XOR passed a moved and a resized cell"; exit 1; fi
	grep -q '^FAIL [1-9]' $(RESPIN)/xor/bad.txt
