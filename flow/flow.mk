# Flow stages for one level: make place LEVEL=pme_lane, or make pme_lane_place.
# A stage reruns when the content of its inputs changes (flow/stage.sh keeps
# a hash of them beside its output), whatever the files' dates.

LEVEL ?= pme_lane
LEVELS := pme_lane pme_manager pme_top
PARTITIONS := pme_lane pme_manager

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
STAGE := sh flow/stage.sh
OPENROAD := env LEVEL=$(LEVEL) openroad -exit -no_init -threads 4
YOSYS := env LEVEL=$(LEVEL) yosys -c

RTL_pme_lane := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/lane/*.v))
RTL_pme_manager := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/manager/*.v))
RTL_pme_top := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v)) \
	rtl/lane/pme_lane.v rtl/manager/pme_manager.v
SDC := $(wildcard constraints/$(LEVEL).*sdc)
SETTINGS := flow/platform.tcl flow/load.tcl flow/$(LEVEL).tcl

# The top is floorplanned with the placed partitions' views
VIEWS_pme_top := $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p)_ss.lib build/$(p)/$(p)_ff.lib \
	build/$(p)/$(p)_tt.lib)
VIEWS := $(VIEWS_$(LEVEL))

.PHONY: synth floorplan scan taps pdn spares global_place detail_place timing place abstract partitions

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

detail_place: global_place
	$(STAGE) $(BUILD)/place.odb $(LOGS)/detail_place.log flow/detail_place.tcl $(SETTINGS) \
		$(SDC) $(VIEWS) $(BUILD)/global_place.odb -- $(OPENROAD) flow/detail_place.tcl

# Placed timing in both modes at both corners
TIMING_RUNS := func_ss func_ff shift_ss shift_ff
timing: detail_place
	$(foreach run,$(TIMING_RUNS),$(STAGE) $(BUILD)/timing/$(run).summary $(LOGS)/timing_$(run).log \
		flow/timing.tcl $(SETTINGS) $(SDC) $(VIEWS) $(BUILD)/place.odb \
		-- env MODE=$(word 1,$(subst _, ,$(run))) CORNER=$(word 2,$(subst _, ,$(run))) \
		$(OPENROAD) flow/timing.tcl &&) true
	cat $(addprefix $(BUILD)/timing/,$(addsuffix .summary,$(TIMING_RUNS)))

place: detail_place timing

# A partition's LEF and Liberty views for the top
abstract: detail_place
	$(STAGE) $(BUILD)/$(LEVEL)_ss.lib $(LOGS)/abstract_ss.log flow/abstract.tcl $(SETTINGS) $(SDC) \
		$(BUILD)/place.odb -- env CORNER=ss $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(BUILD)/$(LEVEL)_ff.lib $(LOGS)/abstract_ff.log flow/abstract.tcl $(SETTINGS) $(SDC) \
		$(BUILD)/place.odb -- env CORNER=ff $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(BUILD)/$(LEVEL)_tt.lib $(LOGS)/abstract_tt.log flow/abstract.tcl $(SETTINGS) $(SDC) \
		$(BUILD)/place.odb -- env CORNER=tt $(OPENROAD) flow/abstract.tcl

partitions:
	$(foreach p,$(PARTITIONS),$(MAKE) -f flow/flow.mk abstract LEVEL=$(p) &&) true

# Per-level targets, such as pme_lane_place or pme_top_floorplan
STAGES := synth floorplan scan taps pdn spares global_place detail_place timing place abstract
$(foreach l,$(LEVELS),$(foreach s,$(STAGES),$(eval .PHONY: $(l)_$(s))$(eval $(l)_$(s): ; $$(MAKE) -f flow/flow.mk $(s) LEVEL=$(l))))
