# Hand-off views of every level from the final databases of one build

# HANDOFF_BUILD=build/respin takes the respin's databases and writes to
# build/handoff_respin. The respin leaves the manager as it is, so its views
# come from the base build.
HANDOFF_BUILD ?= build
HANDOFF_DIR ?= build/handoff$(if $(filter build,$(HANDOFF_BUILD)),,_$(notdir $(HANDOFF_BUILD)))
HANDOFF_UNCHANGED ?= $(if $(filter build,$(HANDOFF_BUILD)),,pme_manager)
HANDOFF_LEVELS := pme_lane pme_manager pme_top
HANDOFF_PARTITIONS := pme_lane pme_manager
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1
HANDOFF_STAGE := sh flow/stage.sh

# Set in each level's recipe, where $* is the level
HANDOFF_FROM = $(if $(filter $*,$(HANDOFF_UNCHANGED)),build,$(HANDOFF_BUILD))
HANDOFF_DB = $(HANDOFF_FROM)/$*
HANDOFF_OUT = $(HANDOFF_DIR)/$*
HANDOFF_LOGS = $(HANDOFF_DIR)/logs/$*
HANDOFF_SETTINGS = flow/platform.tcl flow/load.tcl flow/$*.tcl flow/handoff.tcl $(wildcard constraints/$*.*sdc)
HANDOFF_OPENROAD = env LEVEL=$* THREADS=$(HANDOFF_THREADS) HANDOFF_BUILD=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) \
	openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_PARTITION_LIBS = $(foreach p,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(p)/$(p)_$(corner).lib))

# Every file of a level, as the manifest lists them
HANDOFF_FILES = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1)_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

HANDOFF_TARGETS := $(addprefix handoff_,$(HANDOFF_LEVELS))
.PHONY: handoff $(HANDOFF_TARGETS)

handoff_pme_top: handoff_pme_lane handoff_pme_manager

# Copies where the flow has the view already. The partitions' LEF and Liberty
# come from their abstract stage, and the top's are written here.
$(HANDOFF_TARGETS): handoff_%:
	$(HANDOFF_STAGE) $(HANDOFF_OUT)/$*.gds $(HANDOFF_LOGS)/gds.log $(HANDOFF_DB)/final.gds \
		-- cp $(HANDOFF_DB)/final.gds $(HANDOFF_OUT)/$*.gds
	$(HANDOFF_STAGE) $(HANDOFF_OUT)/$*_physical.v $(HANDOFF_LOGS)/netlist_physical.log $(HANDOFF_DB)/final.v \
		-- cp $(HANDOFF_DB)/final.v $(HANDOFF_OUT)/$*_physical.v
	$(HANDOFF_STAGE) $(HANDOFF_OUT)/$*.v $(HANDOFF_LOGS)/netlist.log flow/handoff_netlist.tcl $(HANDOFF_SETTINGS) \
		$(HANDOFF_DB)/final.odb -- $(HANDOFF_OPENROAD) flow/handoff_netlist.tcl
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAGE) $(HANDOFF_OUT)/$*_$(corner).spef $(HANDOFF_LOGS)/spef_$(corner).log \
		$(HANDOFF_DB)/final.spef -- cp $(HANDOFF_DB)/final.spef $(HANDOFF_OUT)/$*_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STAGE) $(HANDOFF_OUT)/$*.$(mode).sdc $(HANDOFF_LOGS)/sdc_$(mode).log \
		flow/handoff_sdc.tcl $(HANDOFF_SETTINGS) $(if $(filter $*,$(HANDOFF_PARTITIONS)),,$(HANDOFF_PARTITION_LIBS)) \
		$(HANDOFF_DB)/final.odb $(HANDOFF_DB)/final.spef -- env MODE=$(mode) $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl &&) true
	$(if $(filter $*,$(HANDOFF_PARTITIONS)), \
		$(HANDOFF_STAGE) $(HANDOFF_OUT)/$*.lef $(HANDOFF_LOGS)/lef.log $(HANDOFF_DB)/$*.lef \
			-- cp $(HANDOFF_DB)/$*.lef $(HANDOFF_OUT)/$*.lef, \
		$(HANDOFF_STAGE) $(HANDOFF_OUT)/$*.lef $(HANDOFF_LOGS)/lef.log flow/handoff_lef.tcl $(HANDOFF_SETTINGS) \
			$(HANDOFF_DB)/final.odb -- $(HANDOFF_OPENROAD) flow/handoff_lef.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(if $(filter $*,$(HANDOFF_PARTITIONS)), \
		$(HANDOFF_STAGE) $(HANDOFF_OUT)/$*_$(corner).lib $(HANDOFF_LOGS)/lib_$(corner).log $(HANDOFF_DB)/$*_$(corner).lib \
			-- cp $(HANDOFF_DB)/$*_$(corner).lib $(HANDOFF_OUT)/$*_$(corner).lib, \
		$(HANDOFF_STAGE) $(HANDOFF_OUT)/$*_$(corner).lib $(HANDOFF_LOGS)/lib_$(corner).log flow/handoff_lib.tcl \
			$(HANDOFF_SETTINGS) $(HANDOFF_PARTITION_LIBS) $(HANDOFF_OUT)/$*.func.sdc $(HANDOFF_DB)/final.odb $(HANDOFF_DB)/final.spef \
			-- env CORNER=$(corner) $(HANDOFF_OPENROAD) flow/handoff_lib.tcl) &&) true

# Manifest of every view, which fails on a view that is missing or empty
handoff: $(HANDOFF_TARGETS)
	commit=$$(git describe --always --dirty) || exit 1; \
	{ \
		echo "PME hand-off views from $(HANDOFF_BUILD), commit $$commit"; \
		$(if $(HANDOFF_UNCHANGED),echo "Taken from build as they are: $(HANDOFF_UNCHANGED)";) \
		echo; \
		for file in $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call HANDOFF_FILES,$(level)))); do \
			if [ ! -s $(HANDOFF_DIR)/$$file ]; then echo "handoff: $$file is missing or empty" >&2; exit 1; fi; \
			printf '%-32s %12s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
				$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1); \
		done; \
	} > $(HANDOFF_DIR)/MANIFEST.txt.tmp
	mv $(HANDOFF_DIR)/MANIFEST.txt.tmp $(HANDOFF_DIR)/MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt
