YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_splash -threads 6
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

RTL := $(wildcard rtl/*.sv)
BUILD ?= build
LANE := $(BUILD)/lane
TOP := $(BUILD)/top
CORNERS := SS TT FF

export RTL_FILES := $(RTL)
export PARTITION_DIR := $(LANE)
.PHONY: all synth-lane place-lane abstract-lane synth-top place-top images ci-flow early check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:

all: place-lane place-top

synth-lane: $(LANE)/1_synth.v
place-lane: $(LANE)/5_place.odb
abstract-lane: $(LANE)/peq_lane.lef
synth-top: $(TOP)/1_synth.v
place-top: $(TOP)/5_place.odb
images: runs/peq_lane.png runs/peq_top.png

# STAGE INPUTS
# A stage runs again when the content of one of its inputs changes. Each stage
# keeps a hash of its inputs, rewritten only when it differs, so dates of a
# fresh checkout don't matter.
define stamp
@mkdir -p $(@D)/logs
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a flow script for the level in the target's folder.
define run
@echo "$(1) $(2)"
@LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2) $(1) > $(BUILD)/$(2)/logs/$(notdir $(basename $(3))).log 2>&1 \
  || { tail -40 $(BUILD)/$(2)/logs/$(notdir $(basename $(3))).log; exit 1; }
endef

SETTINGS = flow/platform.tcl flow/common.tcl flow/$(1).tcl constraints/peq_$(1).func.sdc
LANE_VIEWS := $(LANE)/peq_lane.lef $(foreach role,slow typical fast,$(LANE)/peq_lane_$(role).lib)

# A level's sources are those its last synthesis read, or else all of rtl/.
sources = $(or $(wildcard $(file < $(BUILD)/$(1)/sources.txt)),$(RTL))

define level_rules
# SYNTHESIS
$(BUILD)/$(1)/1_synth.hash: $$(call sources,$(1)) flow/synth.tcl flow/abc.script flow/platform.tcl flow/$(1).tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	$$(call run,$(YOSYS) -c flow/synth.tcl,$(1),synth)
	@grep -A3 "design hierarchy" $(BUILD)/$(1)/synth_stat.txt | tail -1

# FLOORPLAN
$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(call SETTINGS,$(1)) $(2) FORCE
	$$(stamp)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	$$(call run,$(OPENROAD) flow/floorplan.tcl,$(1),floorplan)

# POWER GRID
$(BUILD)/$(1)/3_pdn.hash: $(BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl $(call SETTINGS,$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.hash
	$$(call run,$(OPENROAD) flow/pdn.tcl,$(1),pdn)

# GLOBAL PLACEMENT AND SCAN CHAINS
$(BUILD)/$(1)/4_global.hash: $(BUILD)/$(1)/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(call SETTINGS,$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/4_global.odb: $(BUILD)/$(1)/4_global.hash
	$$(call run,$(OPENROAD) flow/global_place.tcl,$(1),global_place)
	@cat $(BUILD)/$(1)/reports/4_global.txt

# REPAIR AND DETAILED PLACEMENT
$(BUILD)/$(1)/5_place.hash: $(BUILD)/$(1)/4_global.odb flow/place.tcl $(call SETTINGS,$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.hash
	$$(call run,$(OPENROAD) flow/place.tcl,$(1),place)
	@cat $(BUILD)/$(1)/reports/5_place.txt
endef

# The top's floorplan reads the lane's views.
$(eval $(call level_rules,lane,))
$(eval $(call level_rules,top,$(LANE_VIEWS)))

# LANE ABSTRACT
# One session for each corner's Liberty: with several corners loaded, every
# view would get the slow corner's clock-to-output.
$(LANE)/abstract.hash: $(LANE)/5_place.odb flow/abstract.tcl $(call SETTINGS,lane) FORCE
	$(stamp)
$(LANE_VIEWS) &: $(LANE)/abstract.hash
	@for corner in $(CORNERS); do \
	  echo "abstract $$corner"; \
	  LEVEL=lane BUILD_DIR=$(LANE) CORNER=$$corner $(OPENROAD) flow/abstract.tcl > $(LANE)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -40 $(LANE)/logs/abstract_$$corner.log; exit 1; }; \
	done

# PICTURES
runs/peq_%.png: $(BUILD)/%/5_place.odb flow/image.tcl flow/image.py
	$(call run,$(OPENROAD) flow/image.tcl,$*,image)
	$(PYTHON_EXE) flow/image.py $(BUILD)/$*/image_boxes.txt $@

# CHECKS
# CI: the lane through global placement, then its constraints and macros.
ci-flow: $(LANE)/4_global.odb
	$(call run,$(OPENROAD) flow/ci_checks.tcl,lane,ci_checks)
	@tail -12 $(LANE)/logs/ci_checks.log

early: $(LANE)/5_place.odb $(TOP)/5_place.odb
	$(SIGNOFF) run signoff/peq_lane.toml --early $(LANE)/5_place.odb
	$(SIGNOFF) run signoff/peq_top.toml --early $(TOP)/5_place.odb

check-floorplan: $(LANE)/5_place.odb $(TOP)/5_place.odb
	$(call run,$(OPENROAD) flow/check_floorplan.tcl,lane,check_floorplan)
	@tail -20 $(LANE)/logs/check_floorplan.log
	$(call run,$(OPENROAD) flow/check_floorplan.tcl,top,check_floorplan)
	@tail -20 $(TOP)/logs/check_floorplan.log

clean-flow:
	rm -rf $(LANE) $(TOP)
