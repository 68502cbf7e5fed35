# Flow stages for one level: make place LEVEL=pme_lane, or make pme_lane_place.
# A stage reruns when the content of its inputs changes (flow/stage.sh keeps
# a hash of them beside its output), whatever the files' dates.

LEVEL ?= pme_lane
LEVELS := pme_lane pme_manager pme_top
PARTITIONS := pme_lane pme_manager

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
STAGE := sh flow/stage.sh
# Pinned: placement, the tree and the router give results that depend on
# the thread count, so every build runs each stage with the same count
override THREADS := 6
OPENROAD := env LEVEL=$(LEVEL) THREADS=$(THREADS) openroad -exit -no_init -threads $(THREADS)
YOSYS := env LEVEL=$(LEVEL) yosys -c

RTL_pme_lane := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/lane/*.v))
RTL_pme_manager := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/manager/*.v))
RTL_pme_top := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v)) \
	rtl/lane/pme_lane.v rtl/manager/pme_manager.v
SDC := $(wildcard constraints/$(LEVEL).*sdc)
SETTINGS := flow/platform.tcl flow/load.tcl flow/$(LEVEL).tcl
# Routing settings, which only the stages from global routing on read
ROUTE_SETTINGS := $(SETTINGS) flow/$(LEVEL).route.tcl
ROUTE_OPENROAD := env ROUTE_SETTINGS=1 $(OPENROAD)

# The top is floorplanned with the placed partitions' views
VIEWS_pme_top := $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p)_ss.lib build/$(p)/$(p)_ff.lib \
	build/$(p)/$(p)_tt.lib)
VIEWS := $(VIEWS_$(LEVEL))

.PHONY: synth floorplan scan taps pdn spares global_place stitch detail_place timing place cts global_route \
	detail_route clock_trim eco final gds route abstract partitions

synth:
	$(STAGE) $(BUILD)/synth.v $(LOGS)/synth.log flow/synth.tcl $(SETTINGS) $(RTL_$(LEVEL)) \
		-- $(YOSYS) flow/synth.tcl

ifeq ($(LEVEL),pme_top)
floorplan: partitions
endif
floorplan: synth
	$(STAGE) $(BUILD)/floorplan.odb $(LOGS)/floorplan.log flow/floorplan.tcl flow/checks.tcl \
		flow/$(LEVEL).floorplan.tcl $(SETTINGS) $(SDC) $(VIEWS) $(BUILD)/synth.v \
		-- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	$(STAGE) $(BUILD)/scan.odb $(LOGS)/scan.log flow/scan.tcl $(SETTINGS) $(SDC) $(VIEWS) \
		$(BUILD)/floorplan.odb -- $(OPENROAD) flow/scan.tcl

taps: scan
	$(STAGE) $(BUILD)/taps.odb $(LOGS)/taps.log flow/taps.tcl $(SETTINGS) $(SDC) $(VIEWS) \
		$(BUILD)/scan.odb -- $(OPENROAD) flow/taps.tcl

pdn: taps
	$(STAGE) $(BUILD)/pdn.odb $(LOGS)/pdn.log flow/pdn.tcl $(SETTINGS) $(SDC) $(VIEWS) \
		$(BUILD)/taps.odb -- $(OPENROAD) flow/pdn.tcl

spares: pdn
	$(STAGE) $(BUILD)/spares.odb $(LOGS)/spares.log flow/spares.tcl $(SETTINGS) $(SDC) $(VIEWS) \
		$(BUILD)/pdn.odb -- $(OPENROAD) flow/spares.tcl

global_place: spares
	$(STAGE) $(BUILD)/global_place.odb $(LOGS)/global_place.log flow/global_place.tcl \
		flow/checks.tcl $(SETTINGS) $(SDC) $(VIEWS) $(BUILD)/spares.odb \
		-- $(OPENROAD) flow/global_place.tcl

stitch: global_place
	$(STAGE) $(BUILD)/stitch.odb $(LOGS)/stitch.log flow/stitch.tcl flow/chains.tcl $(SETTINGS) $(SDC) $(VIEWS) \
		$(BUILD)/global_place.odb -- $(OPENROAD) flow/stitch.tcl

detail_place: stitch
	$(STAGE) $(BUILD)/place.odb $(LOGS)/detail_place.log flow/detail_place.tcl $(SETTINGS) \
		$(SDC) $(VIEWS) $(BUILD)/stitch.odb -- $(OPENROAD) flow/detail_place.tcl

# Placed timing in both modes at both corners
TIMING_RUNS := func_ss func_ff shift_ss shift_ff
timing: detail_place
	$(foreach run,$(TIMING_RUNS),$(STAGE) $(BUILD)/timing/$(run).summary $(LOGS)/timing_$(run).log \
		flow/timing.tcl $(SETTINGS) $(SDC) $(VIEWS) $(BUILD)/place.odb \
		-- env MODE=$(word 1,$(subst _, ,$(run))) CORNER=$(word 2,$(subst _, ,$(run))) \
		$(OPENROAD) flow/timing.tcl &&) true
	cat $(addprefix $(BUILD)/timing/,$(addsuffix .summary,$(TIMING_RUNS)))

place: detail_place timing

cts: detail_place
	$(STAGE) $(BUILD)/cts.odb $(LOGS)/cts.log flow/cts.tcl flow/clock.tcl flow/chains.tcl \
		$(wildcard flow/$(LEVEL).clock.tcl) $(SETTINGS) $(SDC) $(VIEWS) \
		$(BUILD)/place.odb -- $(OPENROAD) flow/cts.tcl

global_route: cts
	$(STAGE) $(BUILD)/global_route.odb $(LOGS)/global_route.log flow/global_route.tcl $(ROUTE_SETTINGS) \
		$(SDC) $(VIEWS) $(BUILD)/cts.odb -- $(ROUTE_OPENROAD) flow/global_route.tcl

detail_route: global_route
	$(STAGE) $(BUILD)/route.odb $(LOGS)/detail_route.log flow/detail_route.tcl $(ROUTE_SETTINGS) \
		$(SDC) $(VIEWS) $(BUILD)/global_route.odb -- $(ROUTE_OPENROAD) flow/detail_route.tcl

# Padding and delay chains trimmed on the routed clock, where a level has them
clock_trim: detail_route
	$(STAGE) $(BUILD)/clock_trim.odb $(LOGS)/clock_trim.log flow/clock_trim.tcl flow/clock_swap.tcl flow/clock.tcl \
		$(wildcard flow/$(LEVEL).clock.tcl) $(ROUTE_SETTINGS) $(SDC) $(VIEWS) $(BUILD)/route.odb \
		-- sh -c '$(ROUTE_OPENROAD) flow/clock_trim.tcl && $(ROUTE_OPENROAD) flow/clock_swap.tcl'

# Slew, capacitance and hold repaired on the extracted routed design, and
# the changed nets routed again
eco: clock_trim
	$(STAGE) $(BUILD)/eco.odb $(LOGS)/eco.log flow/eco.tcl flow/extract.tcl flow/clock.tcl $(wildcard flow/$(LEVEL).eco.tcl) \
		$(ROUTE_SETTINGS) $(SDC) $(VIEWS) $(BUILD)/clock_trim.odb -- $(ROUTE_OPENROAD) flow/eco.tcl

final: eco
	$(STAGE) $(BUILD)/final.odb $(LOGS)/final.log flow/final.tcl $(ROUTE_SETTINGS) $(SDC) $(VIEWS) \
		$(BUILD)/eco.odb -- $(ROUTE_OPENROAD) flow/final.tcl

# GDS from the final DEF, with the partitions' own GDS at the top
GDS_BLOCKS_pme_top := $(foreach p,$(PARTITIONS),build/$(p)/final.gds)
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32,$(KIT)/lef/$(sram).lef) \
	$(foreach p,$(GDS_BLOCKS_$(LEVEL):%/final.gds=%),$(p)/$(notdir $(p)).lef)
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: final
	$(STAGE) $(BUILD)/final.gds $(LOGS)/gds.log flow/gds.py $(BUILD)/final.def $(GDS_BLOCKS_$(LEVEL)) \
		-- $(PYTHON_EXE) flow/gds.py $(LEVEL) $(BUILD)/final.def $(BUILD)/final.gds \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(GDS_LEFS) --cells $(GDS_CELLS) \
		--blocks $(GDS_BLOCKS_$(LEVEL))

route: gds

# A partition's LEF and Liberty views for the top, from its final database
abstract: gds
	$(STAGE) $(BUILD)/$(LEVEL)_ss.lib $(LOGS)/abstract_ss.log flow/abstract.tcl flow/view_budget.tcl $(SETTINGS) $(SDC) \
		$(BUILD)/final.odb $(BUILD)/final.spef -- env CORNER=ss $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(BUILD)/$(LEVEL)_ff.lib $(LOGS)/abstract_ff.log flow/abstract.tcl flow/view_budget.tcl $(SETTINGS) $(SDC) \
		$(BUILD)/final.odb $(BUILD)/final.spef -- env CORNER=ff $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(BUILD)/$(LEVEL)_tt.lib $(LOGS)/abstract_tt.log flow/abstract.tcl flow/view_budget.tcl $(SETTINGS) $(SDC) \
		$(BUILD)/final.odb $(BUILD)/final.spef -- env CORNER=tt $(OPENROAD) flow/abstract.tcl

partitions:
	$(foreach p,$(PARTITIONS),$(MAKE) -f flow/flow.mk abstract LEVEL=$(p) &&) true

# Per-level targets, such as pme_lane_place or pme_top_floorplan
STAGES := synth floorplan scan taps pdn spares global_place stitch detail_place timing place cts global_route \
	detail_route clock_trim eco final gds route abstract
$(foreach l,$(LEVELS),$(foreach s,$(STAGES),$(eval .PHONY: $(l)_$(s))$(eval $(l)_$(s): ; $$(MAKE) -f flow/flow.mk $(s) LEVEL=$(l))))
