YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_splash -threads 6
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

RTL := $(wildcard rtl/*.sv)
BUILD ?= build
LANE := $(BUILD)/lane
TOP := $(BUILD)/top
CORNERS := SS TT FF
# Detailed routing's thread count per level, pinned because the router's
# result depends on it (flow/detail_route.tcl).
ROUTE_THREADS_lane := 12
ROUTE_THREADS_top := 14

export RTL_FILES := $(RTL)
export PARTITION_DIR := $(LANE)
.PHONY: all synth-lane place-lane cts-lane grt-lane route-lane eco-route-lane final-lane cts-top grt-top route-top eco-route-top final-top abstract-lane synth-top place-top images ci-flow early check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:

all: place-lane place-top

synth-lane: $(LANE)/1_synth.v
place-lane: $(LANE)/5_place.odb
abstract-lane: $(LANE)/peq_lane.lef
synth-top: $(TOP)/1_synth.v
place-top: $(TOP)/5_place.odb
cts-lane: $(LANE)/6_cts.odb
grt-lane: $(LANE)/7_grt.odb
route-lane: $(LANE)/8_route.odb
eco-route-lane: $(LANE)/8_eco.odb
final-lane: $(LANE)/9_final.odb $(LANE)/9_final.gds
cts-top: $(TOP)/6_cts.odb
grt-top: $(TOP)/7_grt.odb
route-top: $(TOP)/8_route.odb
eco-route-top: $(TOP)/8_eco.odb
final-top: $(TOP)/9_final.odb $(TOP)/9_final.gds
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

# Every stage after synthesis reads the level's settings and, at the top, the
# lane's views: a stage whose own input database is unchanged still reruns
# when a lane view changes. A stage's hash lists only the hook that its
# script runs (the second argument, flow/hooks/LEVEL.POINT.tcl), so that a
# change to a later stage's hook leaves the earlier stages as they are.
SETTINGS = flow/platform.tcl flow/common.tcl flow/$(1).tcl constraints/peq_$(1).func.sdc $(wildcard flow/hooks/$(1).$(2).tcl) $(VIEWS_$(1))
LANE_VIEWS := $(LANE)/peq_lane.lef $(foreach role,slow typical fast,$(LANE)/peq_lane_$(role).lib)
VIEWS_lane :=
VIEWS_top = $(LANE_VIEWS)

# The supply via stacks' procedures: the routed ECO and the kit-update
# ECO's route of both levels mend shorts to them (flow/stacks.tcl), and the
# top's detailed route stage and kit-update repair keep cells out of them
# through their hooks (flow/stack_keepout.tcl, which reads flow/stacks.tcl).
KEEPOUT_lane :=
KEEPOUT_top := flow/stack_keepout.tcl
STACKS_lane :=
STACKS_top := flow/stacks.tcl $(KEEPOUT_top)

# A level's synthesis depends on all of rtl/: a list taken from the last
# synthesis would differ from the first run's on a fresh checkout and run it
# twice. An unchanged netlist stops the rebuild at the floorplan's hash.
sources = $(RTL)

define level_rules
# SYNTHESIS
$(BUILD)/$(1)/1_synth.hash: $$(call sources,$(1)) flow/synth.tcl flow/abc.script flow/platform.tcl flow/$(1).tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/synchronizers.txt &: $(BUILD)/$(1)/1_synth.hash
	$$(call run,$(YOSYS) -c flow/synth.tcl,$(1),synth)
	@grep -A3 "design hierarchy" $(BUILD)/$(1)/synth_stat.txt | tail -1

# FLOORPLAN
$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(call SETTINGS,$(1),floorplan) FORCE
	$$(stamp)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	$$(call run,$(OPENROAD) flow/floorplan.tcl,$(1),floorplan)

# POWER GRID
$(BUILD)/$(1)/3_pdn.hash: $(BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl $(call SETTINGS,$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.hash
	$$(call run,$(OPENROAD) flow/pdn.tcl,$(1),pdn)

# GLOBAL PLACEMENT AND SCAN CHAINS
# The scan stitch reads the synchronizers' paths that synthesis wrote.
$(BUILD)/$(1)/4_global.hash: $(BUILD)/$(1)/3_pdn.odb $(BUILD)/$(1)/synchronizers.txt flow/global_place.tcl flow/scan_stitch.tcl $(call SETTINGS,$(1),global_place) FORCE
	$$(stamp)
$(BUILD)/$(1)/4_global.odb: $(BUILD)/$(1)/4_global.hash
	$$(call run,$(OPENROAD) flow/global_place.tcl,$(1),global_place)
	@cat $(BUILD)/$(1)/reports/4_global.txt

# REPAIR AND DETAILED PLACEMENT
# The mirroring runs in a session of its own, here and after the tree, since
# in the legalization's session its result varied from run to run
# (flow/cts.tcl).
$(BUILD)/$(1)/5_place.hash: $(BUILD)/$(1)/4_global.odb flow/place.tcl flow/place_mirror.tcl $(call SETTINGS,$(1),place) FORCE
	$$(stamp)
$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.hash
	$$(call run,$(OPENROAD) flow/place.tcl,$(1),place)
	$$(call run,$(OPENROAD) flow/place_mirror.tcl,$(1),place_mirror)
	@cat $(BUILD)/$(1)/reports/5_place.txt
endef

# CLOCK TREE, ROUTING AND FINISH
# Both levels go on from their placement to a routed, filled database.
define route_rules
$(BUILD)/$(1)/6_cts.hash: $(BUILD)/$(1)/5_place.odb flow/cts.tcl flow/cts_mirror.tcl flow/corners.tcl $(call SETTINGS,$(1),cts) FORCE
	$$(stamp)
$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/6_cts.hash
	$$(call run,$(OPENROAD) flow/cts.tcl,$(1),cts)
	$$(call run,$(OPENROAD) flow/cts_mirror.tcl,$(1),cts_mirror)
	@cat $(BUILD)/$(1)/reports/6_cts.txt

$(BUILD)/$(1)/7_grt.hash: $(BUILD)/$(1)/6_cts.odb flow/global_route.tcl flow/corners.tcl $(call SETTINGS,$(1),global_route) FORCE
	$$(stamp)
$(BUILD)/$(1)/7_grt.odb: $(BUILD)/$(1)/7_grt.hash
	$$(call run,$(OPENROAD) flow/global_route.tcl,$(1),global_route)
	@cat $(BUILD)/$(1)/reports/7_grt.txt

$(BUILD)/$(1)/8_route.hash: $(BUILD)/$(1)/7_grt.odb flow/detail_route.tcl flow/corners.tcl $(STACKS_$(1)) $(call SETTINGS,$(1),detail_route) FORCE
	$$(stamp)
$(BUILD)/$(1)/8_route.odb: $(BUILD)/$(1)/8_route.hash
	$$(call run,ROUTE_THREADS=$(ROUTE_THREADS_$(1)) $(OPENROAD) flow/detail_route.tcl,$(1),detail_route)
	@cat $(BUILD)/$(1)/reports/8_route.txt

# The routed ECO: a database without timing or slew misses passes unchanged
# (flow/eco.tcl).
$(BUILD)/$(1)/8_eco.hash: $(BUILD)/$(1)/8_route.odb flow/eco.tcl flow/stacks.tcl flow/corners.tcl $(call SETTINGS,$(1),eco) FORCE
	$$(stamp)
# A mend stopped by a pin without an access point lists the pin's net, and
# the next session, from the routed database again, routes it too.
$(BUILD)/$(1)/8_eco.odb: $(BUILD)/$(1)/8_eco.hash
	@rm -f $(BUILD)/$(1)/reports/8_eco.access.txt
	$$(call run,ECO_STEP=measure $(OPENROAD) flow/eco.tcl,$(1),eco_measure)
	@echo "ECO_STEP=mend $(OPENROAD) flow/eco.tcl $(1)"
	@for session in 1 2 3; do \
	  log=$(BUILD)/$(1)/logs/eco_$$$$session.log; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ECO_STEP=mend ROUTE_THREADS=$(ROUTE_THREADS_$(1)) $(OPENROAD) flow/eco.tcl > $$$$log 2>&1 && break; \
	  if test $$$$session -eq 3 || ! grep -q "listed for the next session" $$$$log; then tail -40 $$$$log; exit 1; fi; \
	  grep "listed for the next session" $$$$log; \
	done
	@cat $(BUILD)/$(1)/reports/8_eco.txt

$(BUILD)/$(1)/9_final.hash: $(BUILD)/$(1)/8_eco.odb flow/finish.tcl flow/corners.tcl $(call SETTINGS,$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/9_final.odb: $(BUILD)/$(1)/9_final.hash
	$$(call run,$(OPENROAD) flow/finish.tcl,$(1),finish)
endef
$(eval $(call route_rules,lane))
$(eval $(call route_rules,top))

# GDS
# The routed DEF with the cells' layouts, through the tool's own stream
# script. The register files and the pilot RAM have no layout in the kit, so
# their cells stay empty. The via cells then take the level's name, so that
# the top's stream keeps the lane's vias apart from its own.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define gds_rule
$(BUILD)/$(4)/9_final.gds: $(BUILD)/$(4)/9_final.odb flow/gds_cells.py $(3)
	@echo "gds $(1)"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(4)/klayout.lyt --reference-dir $(BUILD)/$(4) \
	  --lef-files $(KIT_LEFS) $(2) > $(BUILD)/$(4)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=peq_$(1) -rd in_def=$(BUILD)/$(4)/9_final.def \
	  -rd in_files="$(KIT_GDS) $(3)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(4)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(4)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(4)/logs/gds.log; rm -f $$@; exit 1; }
	@$(PYTHON_EXE) flow/gds_cells.py $$@ peq_$(1) >> $(BUILD)/$(4)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(4)/logs/gds.log; rm -f $$@; exit 1; }
endef
$(eval $(call gds_rule,lane,$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef,,lane))
$(eval $(call gds_rule,top,$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE)/peq_lane.lef,$(LANE)/9_final.gds,top))

$(eval $(call level_rules,lane))
$(eval $(call level_rules,top))

# LANE ABSTRACT
# One session for each corner's Liberty: with several corners loaded, every
# view would get the slow corner's clock-to-output.
$(LANE)/abstract.hash: $(LANE)/9_final.odb flow/abstract.tcl $(call SETTINGS,lane) FORCE
	$(stamp)
$(LANE_VIEWS) &: $(LANE)/abstract.hash
	@for corner in $(CORNERS); do \
	  echo "abstract $$corner"; \
	  LEVEL=lane BUILD_DIR=$(LANE) CORNER=$$corner $(OPENROAD) flow/abstract.tcl > $(LANE)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -40 $(LANE)/logs/abstract_$$corner.log; exit 1; }; \
	done

# BUMPS
# The top's supply feed points for sign-off, from the bump array in
# flow/top.tcl. The file is committed, so sign-off runs without a build.
.PHONY: bumps
bumps:
	$(PYTHON_EXE) flow/bumps.py flow/top.tcl signoff/peq_top.bumps.toml

# PICTURES
# Both levels from their routed databases.
runs/peq_lane.png: $(LANE)/9_final.odb
runs/peq_top.png: $(TOP)/9_final.odb
runs/peq_%.png: flow/image.tcl flow/image.py
	$(call run,STAGE=9_final $(OPENROAD) flow/image.tcl,$*,image)
	$(PYTHON_EXE) flow/image.py $(BUILD)/$*/image_boxes.txt $@

# CHECKS
# CI: the lane through global placement, then its constraints and macros.
ci-flow: $(LANE)/4_global.odb
	$(call run,$(OPENROAD) flow/ci_checks.tcl,lane,ci_checks)
	@tail -12 $(LANE)/logs/ci_checks.log

# Both levels run, and the target fails if either does.
early: $(LANE)/5_place.odb $(TOP)/5_place.odb
	@status=0; \
	$(SIGNOFF) run signoff/peq_lane.toml --early $(LANE)/5_place.odb || status=1; \
	$(SIGNOFF) run signoff/peq_top.toml --early $(TOP)/5_place.odb || status=1; \
	exit $$status

check-floorplan: $(LANE)/5_place.odb $(TOP)/5_place.odb
	$(call run,$(OPENROAD) flow/check_floorplan.tcl,lane,check_floorplan)
	@tail -20 $(LANE)/logs/check_floorplan.log
	$(call run,$(OPENROAD) flow/check_floorplan.tcl,top,check_floorplan)
	@tail -20 $(TOP)/logs/check_floorplan.log

clean-flow:
	rm -rf $(LANE) $(TOP)

# RESET CHECK
# Four-state simulation from unknown registers through each reset.
RESET_DIR := $(BUILD)/checks/reset
RESET_MODELS := sim/fakeregfile_64x64.sv sim/fakeregfile_32x46.sv sim/fakeram7_256x32.sv sim/ICGx1_ASAP7_75t_L.sv
RESET_SOURCES := rtl/peq_pkg.sv $(filter-out rtl/peq_pkg.sv,$(RTL)) $(RESET_MODELS) checks/reset/peq_reset_tb.sv

.PHONY: check-reset
check-reset:
	@mkdir -p $(RESET_DIR)
	@iverilog -g2012 -s peq_reset_tb -o $(RESET_DIR)/peq_reset_tb.vvp $(RESET_SOURCES) > $(RESET_DIR)/compile.log 2>&1 \
	  || { cat $(RESET_DIR)/compile.log; exit 1; }
	@cd $(RESET_DIR) && vvp -n peq_reset_tb.vvp > reset.log 2>&1; \
	  status=$$?; \
	  tail -12 reset.log; \
	  test $$status -eq 0 && test "$$(tail -1 reset.log)" = "RESET PASS"

# SCAN SHIFT CHECK
# Shifts a pattern through every chain of a placed database, in its netlist
# with the kit's cell models; the top's lanes run in the lane's netlist.
# SCAN_FAULT=cut, short or cross first breaks chain 1 in a copy of the
# database, and the check must then fail. The C++ is built unoptimized, which
# saves minutes of compiling for seconds of simulation.
SCAN_DIR := $(BUILD)/checks/scan
SCAN_FAULT ?=
SCAN_OPENROAD := openroad -exit -no_splash -threads 3
SCAN_VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: check-scan-lane check-scan-top

$(SCAN_DIR)/cells.v: checks/scan/cell_models.tcl
	@mkdir -p $(@D)
	tclsh $< $@

# Netlist of a level: level, folder, settings
define scan_netlist
@mkdir -p $(2)
@echo "scan netlist $(1)"
@SCAN_DATABASE=$(BUILD)/$(1)/5_place.odb SCAN_CHAINS=$(BUILD)/$(1)/scan_chains.txt SCAN_WORK=$(2) $(3) \
  $(SCAN_OPENROAD) checks/scan/netlist.tcl > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
@grep '^scan ' $(2)/netlist.log
endef

# Simulation: level, sources
define scan_simulation
@echo "scan simulation $(1)"
@$(SCAN_VERILATOR) --top-module scan_tb -I$(SCAN_DIR)/$(1) -Mdir $(SCAN_DIR)/$(1)/obj $(2) checks/scan/scan_tb.sv \
  > $(SCAN_DIR)/$(1)/verilate.log 2>&1 || { tail -20 $(SCAN_DIR)/$(1)/verilate.log; exit 1; }
@$(SCAN_DIR)/$(1)/obj/Vscan_tb > $(SCAN_DIR)/$(1)/scan.log 2>&1; \
  status=$$?; \
  grep -v '^- ' $(SCAN_DIR)/$(1)/scan.log | tail -20; \
  test $$status -eq 0 && test "$$(grep -v '^- ' $(SCAN_DIR)/$(1)/scan.log | tail -1)" = "SCAN PASS"
endef

check-scan-lane: $(LANE)/5_place.odb $(SCAN_DIR)/cells.v
	$(call scan_netlist,lane,$(SCAN_DIR)/lane,SCAN_FAULT=$(SCAN_FAULT))
	$(call scan_simulation,lane,$(SCAN_DIR)/cells.v $(SCAN_DIR)/lane/peq_lane_macros.v $(SCAN_DIR)/lane/peq_lane.v)

check-scan-top: $(LANE)/5_place.odb $(TOP)/5_place.odb $(SCAN_DIR)/cells.v
	$(call scan_netlist,lane,$(SCAN_DIR)/top/lane,SCAN_FAULT=)
	$(call scan_netlist,top,$(SCAN_DIR)/top,SCAN_FAULT=$(SCAN_FAULT) SCAN_PARTITIONS=peq_lane SCAN_PARTITION_CHAINS=$(LANE)/scan_chains.txt)
	$(call scan_simulation,top,+define+SCAN_TOP $(SCAN_DIR)/cells.v \
	  $(SCAN_DIR)/top/lane/peq_lane_macros.v $(SCAN_DIR)/top/lane/peq_lane.v $(SCAN_DIR)/top/peq_top_macros.v $(SCAN_DIR)/top/peq_top.v)

# FLAT TIMING
# The whole design across the hierarchy, from the netlist and SPEF that each
# level's final stage writes: setup at SS and hold at FF, one session each,
# in every mode.
FLAT_DIR := $(BUILD)/checks/flat
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: check-flat check-targets check-ir

check-flat: $(LANE)/9_final.odb $(TOP)/9_final.odb
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  BUILD=$(BUILD) FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -exit -no_splash -threads 2 checks/flat_timing.tcl \
	    > $(FLAT_DIR)/$$run.log 2>&1; \
	  tail -14 $(FLAT_DIR)/$$run.log; \
	  grep -qx "flat_timing $$mode $$corner pass" $(FLAT_DIR)/$$run.log || status=1; \
	done; \
	exit $$status

# TARGETS
# Utilization, channels, aspect and SLVT share of the final databases, and the
# counts of the cells that the kit update bans.
check-targets: $(LANE)/9_final.odb $(TOP)/9_final.odb
	@mkdir -p $(BUILD)/checks
	@BUILD=$(BUILD) openroad -exit -no_splash -threads 2 checks/targets.tcl > $(BUILD)/checks/targets.log 2>&1; \
	  status=$$?; \
	  grep -v '^target \(xp33\|slvt_sequential\)\.[A-Z]' $(BUILD)/checks/targets.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(BUILD)/checks/targets.log)" = "targets pass"

# IR DROP
# The two levels' drops add; each level's own sign-off run writes its figure.
check-ir:
	$(PYTHON_EXE) checks/ir_sum.py $(BUILD)/signoff/peq_lane $(BUILD)/signoff/peq_top

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails; the last line counts them.
CI_STEPS := ci-function-lane ci-function-top ci-flow ci-early ci-floorplan check-reset

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-lane:
	$(SIGNOFF) run signoff/peq_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci_lane

ci-function-top:
	$(SIGNOFF) run signoff/peq_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci_top

# CI places only the lane, so the top is judged on its synthesized netlist.
ci-early: $(LANE)/5_place.odb $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/peq_lane.toml --early $(LANE)/5_place.odb -j 6 --out $(BUILD)/signoff/ci_lane_early
	$(SIGNOFF) run signoff/peq_top.toml --early $(TOP)/1_synth.v -j 6 --out $(BUILD)/signoff/ci_top_early

# Keep-outs are judged on legal placement, so this takes the placed lane.
ci-floorplan: $(LANE)/5_place.odb
	$(call run,$(OPENROAD) flow/check_floorplan.tcl,lane,check_floorplan)
	@tail -20 $(LANE)/logs/check_floorplan.log

# KIT UPDATE
# The banned and allowed cells, their twins and the layer RC with 12% more
# capacitance on M1 to M5, derived by flow/kit_update.py from the installed
# kit into $(KIT_DIR). The hash covers the script and the kit's views.
KIT_DIR := $(BUILD)/kit
KIT_OUTPUTS := $(addprefix $(KIT_DIR)/,banned_cells.txt allowed_cells.txt no_twin.txt twins.txt decompositions.txt setRC.tcl rcx_patterns.rules)
KIT_VIEWS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_*.lib*) $(wildcard $(PLATFORM_DIR)/lef/asap7*.lef) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: kit-update check-kit-update

kit-update: $(KIT_OUTPUTS)

$(KIT_DIR)/kit_update.hash: flow/kit_update.py $(KIT_VIEWS) FORCE
	$(stamp)
$(KIT_OUTPUTS) &: $(KIT_DIR)/kit_update.hash
	@echo "kit update"
	@$(PYTHON_EXE) flow/kit_update.py $(PLATFORM_DIR) $(KIT_DIR) > $(KIT_DIR)/logs/kit_update.log 2>&1 \
	  || { cat $(KIT_DIR)/logs/kit_update.log; exit 1; }
	@grep '^\(banned\|twins\|decompositions\)' $(KIT_DIR)/logs/kit_update.log

# The script runs on the kit, which must pass, then on each bad input of
# tests/cases/kit_update, which must stop it for its own reason and leave no
# output folder behind.
KIT_CASES := tests/cases/kit_update
KIT_CHECK_DIR := $(KIT_DIR)/check

check-kit-update:
	@rm -rf $(KIT_CHECK_DIR)
	@mkdir -p $(KIT_CHECK_DIR)
	@$(PYTHON_EXE) flow/kit_update.py $(PLATFORM_DIR) $(KIT_CHECK_DIR)/kit > $(KIT_CHECK_DIR)/kit.log 2>&1 \
	  || { cat $(KIT_CHECK_DIR)/kit.log; echo "kit: fail"; echo "check-kit-update fail"; exit 1; }
	@for file in $(notdir $(KIT_OUTPUTS)); do \
	  test -s $(KIT_CHECK_DIR)/kit/$$file || { echo "kit: fail, no $$file"; echo "check-kit-update fail"; exit 1; }; \
	done
	@echo "kit: pass, $$(grep '^banned:' $(KIT_CHECK_DIR)/kit.log)"
	@status=0; \
	for case in bad_cell set_rc_without_m3 rules_short_table rules_layer_count decomposition_crossed; do \
	  case $$case in \
	    bad_cell) options="--extra-liberty $(KIT_CASES)/bad_cell.lib"; reason="cannot classify AO21x9_ASAP7_75t_R";; \
	    set_rc_without_m3) options="--set-rc $(KIT_CASES)/set_rc_without_m3.tcl"; reason="no set_layer_rc capacitance for M3";; \
	    rules_short_table) options="--rules $(KIT_CASES)/rules_short_table.rules"; reason="table ends 1 rows short";; \
	    rules_layer_count) options="--rules $(KIT_CASES)/rules_layer_count.rules"; reason="LayerCount 9, but";; \
	    decomposition_crossed) options="--decompositions $(KIT_CASES)/decomposition_crossed.txt"; reason="decomposition of OAI322xp33_ASAP7_75t_SL does not match";; \
	  esac; \
	  log=$(KIT_CHECK_DIR)/$$case.log; \
	  if $(PYTHON_EXE) flow/kit_update.py $$options $(PLATFORM_DIR) $(KIT_CHECK_DIR)/$$case > $$log 2>&1; then \
	    echo "$$case: fail, the script passed"; status=1; \
	  elif ! grep -q "error: .*$$reason" $$log; then \
	    echo "$$case: fail, stopped for another reason:"; cat $$log; status=1; \
	  elif test -e $(KIT_CHECK_DIR)/$$case; then \
	    echo "$$case: fail, output written to $(KIT_CHECK_DIR)/$$case"; status=1; \
	  else \
	    echo "$$case: pass, $$(grep -o 'error: .*' $$log)"; \
	  fi; \
	done; \
	if test $$status -eq 0; then echo "check-kit-update pass"; else echo "check-kit-update fail"; exit 1; fi

# KIT-UPDATE ECO
# Each level's signed-off routed database goes through flow/kit_eco.tcl into
# a folder of its own (build/lane_kit, build/top_kit), laid out like the
# level's: kit_repair.odb after the swaps and the repair at global route,
# kit_route.odb after the detailed route, kit_mend.odb, .def and .v after
# the mend of the route's shorts and the fill, then 9_final.odb, .def and .v
# after the routed ECO of the last slew, capacitance, setup and hold misses
# (flow/kit_hold.tcl), then 9_final.spef from the scaled extraction rules.
# The lane's ECO views, written as the frozen lane's by flow/abstract.tcl,
# are the top ECO's partition.
# Nothing here changes a frozen stage: make still rebuilds the signed-off
# databases, and the ECO starts from them.
LANE_KIT := $(BUILD)/lane_kit
TOP_KIT := $(BUILD)/top_kit
KIT_THREADS_lane := 12
KIT_THREADS_top := 14
KIT_PARTITION_lane := $(LANE)
KIT_PARTITION_top := $(LANE_KIT)
KIT_ABSTRACT_lane := $(LANE)/peq_lane.lef
KIT_ABSTRACT_top :=
LANE_KIT_VIEWS := $(LANE_KIT)/peq_lane.lef $(foreach role,slow typical fast,$(LANE_KIT)/peq_lane_$(role).lib)
KIT_VIEWS_lane :=
KIT_VIEWS_top := $(LANE_KIT_VIEWS)
KIT_SETTINGS = flow/platform.tcl flow/common.tcl flow/$(1).tcl constraints/peq_$(1).func.sdc \
  $(wildcard flow/hooks/$(1).$(2).tcl) $(KIT_VIEWS_$(1))

.PHONY: eco-lane eco-abstract-lane eco-top eco

eco-lane: $(LANE_KIT)/9_final.spef $(LANE_KIT)/9_final.gds
eco-abstract-lane: $(LANE_KIT_VIEWS)
eco-top: $(TOP_KIT)/9_final.spef $(TOP_KIT)/9_final.gds
eco: eco-lane eco-abstract-lane eco-top

# One session of flow/kit_eco.tcl: step, level
define kit_run
@echo "kit eco $(2) $(1)"
@mkdir -p $(BUILD)/$(2)_kit/logs
@LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2)_kit PARTITION_DIR=$(KIT_PARTITION_$(2)) KIT_DIR=$(KIT_DIR) KIT_STEP=$(1) \
  KIT_DATABASE=$(BUILD)/$(2)/9_final.odb ROUTE_THREADS=$(KIT_THREADS_$(2)) \
  $(OPENROAD) flow/kit_eco.tcl > $(BUILD)/$(2)_kit/logs/kit_$(1).log 2>&1 \
  || { tail -40 $(BUILD)/$(2)_kit/logs/kit_$(1).log; exit 1; }
endef

define kit_rules
$(BUILD)/$(1)_kit/kit_repair.hash: $(BUILD)/$(1)/9_final.odb flow/kit_eco.tcl flow/stacks.tcl flow/macro_shorts.tcl $(KEEPOUT_$(1)) flow/corners.tcl $(KIT_OUTPUTS) $(call KIT_SETTINGS,$(1),kit_repair) FORCE
	$$(stamp)
$(BUILD)/$(1)_kit/kit_repair.odb: $(BUILD)/$(1)_kit/kit_repair.hash
	$$(call kit_run,repair,$(1))
	@grep '^\(banned_before\.\|grt_\|changed_\|stack_\|clock_\)' $(BUILD)/$(1)_kit/reports/kit_eco.repair.txt

$(BUILD)/$(1)_kit/kit_route.hash: $(BUILD)/$(1)_kit/kit_repair.odb flow/kit_eco.tcl flow/stacks.tcl flow/macro_shorts.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)_kit/kit_route.odb: $(BUILD)/$(1)_kit/kit_route.hash
	$$(call kit_run,route,$(1))
	@grep '^router_markers' $(BUILD)/$(1)_kit/reports/kit_eco.route.txt

$(BUILD)/$(1)_kit/kit_mend.hash: $(BUILD)/$(1)_kit/kit_route.odb flow/kit_eco.tcl flow/stacks.tcl flow/macro_shorts.tcl FORCE
	$$(stamp)
# The mend writes 9_final.odb, .def and .v, which take the mend's names here,
# so the routed ECO stage's outputs of an earlier build are gone: its hash
# goes too, so that the stage runs again even where make still holds the
# removed files' dates.
$(BUILD)/$(1)_kit/kit_mend.odb $(BUILD)/$(1)_kit/kit_mend.def $(BUILD)/$(1)_kit/kit_mend.v &: $(BUILD)/$(1)_kit/kit_mend.hash
	$$(call kit_run,mend,$(1))
	@grep '^\(router_markers\|stack_\|macro_\|mend_\)' $(BUILD)/$(1)_kit/reports/kit_eco.mend.txt
	@for suffix in odb def v; do mv $(BUILD)/$(1)_kit/9_final.$$$$suffix $(BUILD)/$(1)_kit/kit_mend.$$$$suffix; done
	@rm -f $(BUILD)/$(1)_kit/kit_hold.hash

# A partition's wires outside its frozen abstract, routed again inside it
# (flow/kit_keep.tcl); the top passes on.
$(BUILD)/$(1)_kit/kit_keep.hash: $(BUILD)/$(1)_kit/kit_mend.odb $(BUILD)/$(1)_kit/kit_mend.def $(BUILD)/$(1)_kit/kit_mend.v \
  flow/kit_keep.tcl flow/abstract_keep.tcl flow/platform.tcl flow/common.tcl flow/$(1).tcl $(KIT_ABSTRACT_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)_kit/kit_keep.odb $(BUILD)/$(1)_kit/kit_keep.def $(BUILD)/$(1)_kit/kit_keep.v &: $(BUILD)/$(1)_kit/kit_keep.hash
	@echo "kit keep $(1)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)_kit $(if $(KIT_ABSTRACT_$(1)),KIT_ABSTRACT=$(KIT_ABSTRACT_$(1))) \
	  ROUTE_THREADS=$(KIT_THREADS_$(1)) $(OPENROAD) flow/kit_keep.tcl > $(BUILD)/$(1)_kit/logs/kit_keep.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)_kit/logs/kit_keep.log; exit 1; }
	@cat $(BUILD)/$(1)_kit/reports/kit_keep.txt

# The routed ECO of the kit update (flow/kit_hold.tcl): its last slew,
# capacitance, setup and hold misses under the scaled rules, or the database
# as it is.
$(BUILD)/$(1)_kit/kit_hold.hash: $(BUILD)/$(1)_kit/kit_keep.odb $(BUILD)/$(1)_kit/kit_keep.def $(BUILD)/$(1)_kit/kit_keep.v \
  flow/kit_hold.tcl flow/corners.tcl $(KIT_OUTPUTS) $(call KIT_SETTINGS,$(1),kit_hold) $(wildcard flow/hooks/$(1).eco.tcl) FORCE
	$$(stamp)
$(BUILD)/$(1)_kit/9_final.odb $(BUILD)/$(1)_kit/9_final.def $(BUILD)/$(1)_kit/9_final.v &: $(BUILD)/$(1)_kit/kit_hold.hash
	@echo "kit hold $(1)"
	@rm -f $(BUILD)/$(1)_kit/reports/kit_hold.access.txt
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)_kit PARTITION_DIR=$(KIT_PARTITION_$(1)) KIT_DIR=$(KIT_DIR) HOLD_STEP=measure \
	  ROUTE_THREADS=$(KIT_THREADS_$(1)) $(OPENROAD) flow/kit_hold.tcl > $(BUILD)/$(1)_kit/logs/kit_hold_measure.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)_kit/logs/kit_hold_measure.log; exit 1; }
	@for session in 1 2 3; do \
	  log=$(BUILD)/$(1)_kit/logs/kit_hold_repair_$$$$session.log; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)_kit PARTITION_DIR=$(KIT_PARTITION_$(1)) KIT_DIR=$(KIT_DIR) HOLD_STEP=repair \
	    ROUTE_THREADS=$(KIT_THREADS_$(1)) $(OPENROAD) flow/kit_hold.tcl > $$$$log 2>&1 && break; \
	  if test $$$$session -eq 3 || ! grep -q "listed for the next session" $$$$log; then tail -40 $$$$log; exit 1; fi; \
	  grep "listed for the next session" $$$$log; \
	done
	@cat $(BUILD)/$(1)_kit/reports/kit_hold.txt

$(BUILD)/$(1)_kit/kit_final.hash: $(BUILD)/$(1)_kit/9_final.odb flow/kit_eco.tcl flow/corners.tcl $(KIT_OUTPUTS) $(call KIT_SETTINGS,$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)_kit/9_final.spef: $(BUILD)/$(1)_kit/kit_final.hash
	$$(call kit_run,final,$(1))
	@cat $(BUILD)/$(1)_kit/reports/9_final.txt
endef
$(eval $(call kit_rules,lane))
$(eval $(call kit_rules,top))

$(eval $(call gds_rule,lane,$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef,,lane_kit))
$(eval $(call gds_rule,top,$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE_KIT)/peq_lane.lef,$(LANE_KIT)/9_final.gds,top_kit))

# The ECO lane's views, one corner a session, from its scaled extraction
# The frozen lane's LEF then stands for the ECO lane's where the ECO's
# obstructions lie within it (flow/abstract_compare.tcl): the top's ECO is
# built on the frozen lane's master.
$(LANE_KIT)/abstract.hash: $(LANE_KIT)/9_final.odb $(LANE_KIT)/9_final.spef flow/abstract.tcl \
  flow/abstract_compare.tcl flow/abstract_keep.tcl $(LANE)/peq_lane.lef $(call SETTINGS,lane) FORCE
	$(stamp)
$(LANE_KIT_VIEWS) &: $(LANE_KIT)/abstract.hash
	@for corner in $(CORNERS); do \
	  echo "abstract $$corner lane_kit"; \
	  LEVEL=lane BUILD_DIR=$(LANE_KIT) CORNER=$$corner $(OPENROAD) flow/abstract.tcl > $(LANE_KIT)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -40 $(LANE_KIT)/logs/abstract_$$corner.log; exit 1; }; \
	done
	@NEW_LEF=$(LANE_KIT)/peq_lane.lef FROZEN_LEF=$(LANE)/peq_lane.lef $(OPENROAD) flow/abstract_compare.tcl \
	  > $(LANE_KIT)/logs/abstract_compare.log 2>&1 || { tail -5 $(LANE_KIT)/logs/abstract_compare.log; exit 1; }
	@grep '^abstract:' $(LANE_KIT)/logs/abstract_compare.log

# The abstract comparison of the ECO lane's views (flow/abstract_compare.tcl)
# on three copies of the frozen lane's LEF: one obstruction grown and one
# pin rectangle's text changed, each of which must stop it, and one obstruction
# shrunk, which it must take and replace by the frozen LEF.
ABSTRACT_CHECK_DIR := $(BUILD)/checks/abstract
.PHONY: check-abstract
check-abstract: $(LANE)/peq_lane.lef
	@rm -rf $(ABSTRACT_CHECK_DIR)
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	@status=0; \
	sed '/^  OBS/,/^  END/ s/RECT  0 0 \([0-9.]*\) \([0-9.]*\) ;/RECT  0 0 \1 71.250 ;/' $(LANE)/peq_lane.lef > $(ABSTRACT_CHECK_DIR)/grown.lef; \
	awk 'done == 0 && /^    PORT/ { port = 1 } port && /RECT/ && done == 0 { sub(/RECT  /, "RECT  0.001 "); done = 1 } { print }' \
	  $(LANE)/peq_lane.lef | sed 's/RECT  0.001 \([0-9.]*\) /RECT  /' > $(ABSTRACT_CHECK_DIR)/pin.lef; \
	sed '/^  OBS/,/^  END/ s/RECT  0 0 \([0-9.]*\) \([0-9.]*\) ;/RECT  0 0 \1 71.100 ;/' $(LANE)/peq_lane.lef > $(ABSTRACT_CHECK_DIR)/shrunk.lef; \
	for case in grown pin shrunk; do \
	  cmp -s $(ABSTRACT_CHECK_DIR)/$$case.lef $(LANE)/peq_lane.lef && { echo "$$case: fail, the copy is not changed"; status=1; continue; }; \
	  NEW_LEF=$(ABSTRACT_CHECK_DIR)/$$case.lef FROZEN_LEF=$(LANE)/peq_lane.lef $(OPENROAD) flow/abstract_compare.tcl \
	    > $(ABSTRACT_CHECK_DIR)/$$case.log 2>&1; result=$$?; \
	  if test $$case = shrunk; then \
	    if test $$result -eq 0 && cmp -s $(ABSTRACT_CHECK_DIR)/$$case.lef $(LANE)/peq_lane.lef; then echo "$$case: pass, taken and replaced"; \
	    else echo "$$case: fail"; status=1; fi; \
	  elif test $$result -ne 0 && grep -q 'abstract: ' $(ABSTRACT_CHECK_DIR)/$$case.log; then \
	    echo "$$case: pass, $$(grep -o 'abstract: .*' $(ABSTRACT_CHECK_DIR)/$$case.log | head -1)"; \
	  else echo "$$case: fail, not stopped"; status=1; fi; \
	done; \
	if test $$status -eq 0; then echo "check-abstract pass"; else echo "check-abstract fail"; exit 1; fi

# ECO CHECKS
# The project's own checks on the ECO databases: flat timing from the ECO
# netlists and their scaled extraction, the IR sum of the ECO sign-off runs,
# the targets, and the banned cells, macros, outline and pins against the
# start databases (checks/kit_eco.tcl).
.PHONY: check-flat-eco check-ir-eco check-targets-eco

check-flat-eco: $(LANE_KIT)/9_final.spef $(TOP_KIT)/9_final.spef
	@mkdir -p $(FLAT_DIR)_eco
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  BUILD=$(BUILD) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_TOP_NETLIST=$(TOP_KIT)/9_final.v FLAT_LANE_NETLIST=$(LANE_KIT)/9_final.v \
	  FLAT_TOP_SPEF=$(TOP_KIT)/9_final.spef FLAT_LANE_SPEF=$(LANE_KIT)/9_final.spef \
	  sta -exit -no_splash -threads 2 checks/flat_timing.tcl > $(FLAT_DIR)_eco/$$run.log 2>&1; \
	  tail -14 $(FLAT_DIR)_eco/$$run.log; \
	  grep -qx "flat_timing $$mode $$corner pass" $(FLAT_DIR)_eco/$$run.log || status=1; \
	done; \
	exit $$status

check-ir-eco:
	$(PYTHON_EXE) checks/ir_sum.py $(BUILD)/signoff/peq_lane_eco $(BUILD)/signoff/peq_top_eco

check-targets-eco: $(LANE_KIT)/9_final.odb $(TOP_KIT)/9_final.odb
	@mkdir -p $(BUILD)/checks
	@BUILD=$(BUILD) TARGETS_LANE_DB=$(LANE_KIT)/9_final.odb TARGETS_TOP_DB=$(TOP_KIT)/9_final.odb \
	  openroad -exit -no_splash -threads 2 checks/targets.tcl > $(BUILD)/checks/targets_eco.log 2>&1; \
	  status=$$?; \
	  grep -v '^target \(xp33\|slvt_sequential\)\.[A-Z]' $(BUILD)/checks/targets_eco.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(BUILD)/checks/targets_eco.log)" = "targets pass"

# HAND-OFF VIEWS
# For each level, frozen and ECO: the routed database (OpenDB and DEF), GDS,
# LEF, Liberty per corner, netlist, SPEF and SDC per mode, gathered into
# build/handoff with their sizes and checksums. The kit's extraction rules
# have one RC corner, so one SPEF serves every corner, as in sign-off. The
# top's own views come from flow/top_views.tcl.
HANDOFF := $(BUILD)/handoff
TOP_VIEW_FILES = $(1)/views/peq_top.lef $(foreach role,slow typical fast,$(1)/views/peq_top_$(role).lib)

define top_views_rule
$(1)/views/views.hash: $(1)/9_final.odb $(1)/9_final.spef flow/top_views.tcl $(call SETTINGS,top) $(2) FORCE
	@mkdir -p $$(@D)
	$$(stamp)
$$(call TOP_VIEW_FILES,$(1)) &: $(1)/views/views.hash
	@for corner in $(CORNERS); do \
	  echo "top views $$$$corner $(1)"; \
	  LEVEL=top BUILD_DIR=$(1) PARTITION_DIR=$(3) VIEWS_DIR=$(1)/views CORNER=$$$$corner $(OPENROAD) flow/top_views.tcl \
	    > $(1)/logs/top_views_$$$$corner.log 2>&1 || { tail -40 $(1)/logs/top_views_$$$$corner.log; exit 1; }; \
	done
endef
$(eval $(call top_views_rule,$(TOP),$(LANE_VIEWS),$(LANE)))
$(eval $(call top_views_rule,$(TOP_KIT),$(LANE_KIT_VIEWS),$(LANE_KIT)))

# Files of one design: folder, level, views folder
handoff_files = $(1)/9_final.odb $(1)/9_final.def $(1)/9_final.gds $(1)/9_final.v $(1)/9_final.spef \
  $(if $(filter lane,$(2)),$(1)/peq_lane.lef $(foreach role,slow typical fast,$(1)/peq_lane_$(role).lib),$(call TOP_VIEW_FILES,$(1)))

HANDOFF_INPUTS := $(call handoff_files,$(LANE),lane) $(call handoff_files,$(TOP),top) \
  $(call handoff_files,$(LANE_KIT),lane) $(call handoff_files,$(TOP_KIT),top) \
  $(wildcard constraints/*.sdc) flow/kit_update.py $(KIT_OUTPUTS)

.PHONY: handoff
handoff: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF)
	@for design in frozen:$(LANE):lane frozen:$(TOP):top eco:$(LANE_KIT):lane eco:$(TOP_KIT):top; do \
	  set -- $$(echo $$design | tr : ' '); variant=$$1; folder=$$2; level=$$3; \
	  out=$(HANDOFF)/$$variant/peq_$$level; \
	  mkdir -p $$out; \
	  cp $$folder/9_final.odb $$out/peq_$$level.odb; \
	  cp $$folder/9_final.def $$out/peq_$$level.def; \
	  cp $$folder/9_final.gds $$out/peq_$$level.gds; \
	  cp $$folder/9_final.v $$out/peq_$$level.v; \
	  cp $$folder/9_final.spef $$out/peq_$$level.spef; \
	  views=$$folder; test $$level = top && views=$$folder/views; \
	  cp $$views/peq_$$level.lef $$views/peq_$$level\_slow.lib $$views/peq_$$level\_typical.lib $$views/peq_$$level\_fast.lib $$out/; \
	  cp constraints/peq_$$level.func.sdc constraints/peq_$$level.shift.sdc $$out/; \
	done
	@mkdir -p $(HANDOFF)/eco/kit
	@cp flow/kit_update.py $(KIT_OUTPUTS) $(HANDOFF)/eco/kit/
	@cd $(HANDOFF) && find . -type f | sort > ../handoff.files \
	  && xargs sha256sum < ../handoff.files > MANIFEST.sha256 \
	  && xargs stat -c '%s %n' < ../handoff.files > MANIFEST.sizes
	@wc -l < $(HANDOFF)/MANIFEST.sizes | xargs echo "handoff: files"

# The record of a hand-off build in runs/: the commit, then each file's size
# in bytes and SHA-256 checksum from build/handoff's manifests. It stops if
# the two manifests do not list the same files.
HANDOFF_RECORD := runs/handoff_manifest.txt
.PHONY: handoff-record
handoff-record:
	@test -f $(HANDOFF)/MANIFEST.sizes && test -f $(HANDOFF)/MANIFEST.sha256 \
	  || { echo "handoff-record: no manifest in $(HANDOFF); run make handoff"; exit 1; }
	@cut -d' ' -f2 $(HANDOFF)/MANIFEST.sizes > $(BUILD)/handoff.sizes.names; \
	  sed 's/^[0-9a-f]\{64\}  //' $(HANDOFF)/MANIFEST.sha256 > $(BUILD)/handoff.sha256.names; \
	  cmp -s $(BUILD)/handoff.sizes.names $(BUILD)/handoff.sha256.names \
	  || { echo "handoff-record: the manifests list different files"; exit 1; }
	@{ echo "# Generated by 'make handoff-record' (Makefile, HAND-OFF VIEWS) from"; \
	  echo "# build/handoff/MANIFEST.sizes and MANIFEST.sha256, written by 'make handoff'."; \
	  echo "# commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with changes')"; \
	  echo "# columns: bytes, SHA-256, file under build/handoff"; \
	  paste -d' ' $(HANDOFF)/MANIFEST.sizes $(HANDOFF)/MANIFEST.sha256 | awk '{ print $$1, $$3, $$2 }'; \
	} > $(HANDOFF_RECORD)
	@echo "handoff-record: $$(grep -vc '^#' $(HANDOFF_RECORD)) files in $(HANDOFF_RECORD)"

# WHOLE SIGN-OFF
# Every level to GDS, the ECOs included, the hand-off views and their record
# in runs/, then the four sign-off runs in the order that the levels check
# needs, and the project's own checks. Every step runs even when an earlier
# one fails; the last line counts them.
SIGNOFF_RUNS := peq_lane peq_lane_eco peq_top peq_top_eco
SIGNOFF_CHECKS := check-flat check-ir check-targets check-scan-lane check-scan-top check-kit-update check-kit-views \
  check-flat-eco check-ir-eco check-targets-eco check-kit-eco check-abstract
.PHONY: signoff
signoff: final-lane abstract-lane final-top eco kit-views handoff
	@$(MAKE) --no-print-directory handoff-record
	@passed=0; failed=0; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "== signoff $$run"; \
	  if $(SIGNOFF) run signoff/$$run.toml -j 12 --record; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED signoff $$run"; fi; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FURTHER DRC DRAWS
# Sign-off's DRC runs the deck on a draw of 10 um windows, a fifth of the die
# and at least 36. drc-draws runs signoff run --only drc --seed N for each
# configuration in DRC_CONFIGS and each N in DRC_SEEDS, into
# build/signoff/drc_CONFIG_seedN (no sign-off: the verdict is PARTIAL), and
# then drc-windows counts the distinct windows that those runs and the whole
# run's own draw reached (checks/drc_windows.py), and stops if any of them
# has no pass from DRC.
DRC_CONFIGS := peq_lane peq_lane_eco peq_top peq_top_eco
DRC_SEEDS := 1 2 3
DRC_JOBS := 4
.PHONY: drc-draws drc-windows
drc-draws:
	@for config in $(DRC_CONFIGS); do \
	  for seed in $(DRC_SEEDS); do \
	    echo "drc $$config seed $$seed"; \
	    $(SIGNOFF) run signoff/$$config.toml --only drc --seed $$seed -j $(DRC_JOBS) \
	      --out $(BUILD)/signoff/drc_$${config}_seed$$seed > $(BUILD)/signoff/drc_$${config}_seed$$seed.log 2>&1; \
	    tail -1 $(BUILD)/signoff/drc_$${config}_seed$$seed.log; \
	  done; \
	done
	@$(MAKE) --no-print-directory drc-windows

drc-windows:
	@status=0; for config in $(DRC_CONFIGS); do \
	  echo "== $$config"; \
	  $(PYTHON_EXE) checks/drc_windows.py $(BUILD)/signoff/$$config \
	    $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_$${config}_seed$(seed)) || status=1; \
	done; exit $$status

# Each level's ECO database and netlist against its signed-off routed
# database (checks/kit_eco.tcl). No prerequisites, so that the check never
# starts a rebuild: a database that isn't there fails it.
.PHONY: check-kit-eco
check-kit-eco:
	@mkdir -p $(BUILD)/checks
	@BUILD=$(BUILD) KIT_ECO_BANNED=$(KIT_DIR)/banned_cells.txt openroad -exit -no_splash -threads 2 checks/kit_eco.tcl \
	  > $(BUILD)/checks/kit_eco.log 2>&1; \
	  status=$$?; \
	  cat $(BUILD)/checks/kit_eco.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(BUILD)/checks/kit_eco.log)" = "kit_eco pass"

# KIT VIEWS
# The kit's cell LEF, GDS and Liberty views of the L, R and SL flavours
# without the banned masters, written by flow/kit_views.py into
# $(KIT_DIR)/views for the ECO sign-off, so that no banned master can be read
# there. The hash covers the script, the banned list and the kit's views.
KIT_REDUCED_VIEWS := $(KIT_DIR)/views/views.txt

.PHONY: kit-views check-kit-views

kit-views: $(KIT_REDUCED_VIEWS)

$(KIT_DIR)/kit_views.hash: flow/kit_views.py flow/kit_update.py $(KIT_DIR)/banned_cells.txt $(KIT_VIEWS) $(KIT_GDS) FORCE
	$(stamp)
$(KIT_REDUCED_VIEWS): $(KIT_DIR)/kit_views.hash
	@echo "kit views"
	@$(PYTHON_EXE) flow/kit_views.py $(KIT_DIR)/banned_cells.txt $(PLATFORM_DIR) $(KIT_DIR)/views > $(KIT_DIR)/logs/kit_views.log 2>&1 \
	  || { cat $(KIT_DIR)/logs/kit_views.log; exit 1; }
	@grep '^kit_views: [0-9]* of ' $(KIT_DIR)/logs/kit_views.log

# The script runs on the kit with the banned list, which must pass, then on
# each bad input of tests/cases/kit_views, which must stop it for its own
# reason and leave no output folder behind.
KIT_VIEW_CASES := tests/cases/kit_views
KIT_VIEW_CHECK_DIR := $(KIT_DIR)/check_views

check-kit-views: $(KIT_DIR)/banned_cells.txt
	@rm -rf $(KIT_VIEW_CHECK_DIR)
	@mkdir -p $(KIT_VIEW_CHECK_DIR)
	@$(PYTHON_EXE) flow/kit_views.py $(KIT_DIR)/banned_cells.txt $(PLATFORM_DIR) $(KIT_VIEW_CHECK_DIR)/kit \
	  > $(KIT_VIEW_CHECK_DIR)/kit.log 2>&1 \
	  || { cat $(KIT_VIEW_CHECK_DIR)/kit.log; echo "kit: fail"; echo "check-kit-views fail"; exit 1; }
	@echo "kit: pass, $$(grep '^kit_views: [0-9]* of ' $(KIT_VIEW_CHECK_DIR)/kit.log)"
	@status=0; \
	for case in unknown_master macro_name tap_cell buffer_calls_banned open_subckt; do \
	  case $$case in \
	    unknown_master) options="$(KIT_VIEW_CASES)/unknown_master.txt"; reason="no LEF of the kit holds: INVxp20_ASAP7_75t_L";; \
	    macro_name) options="$(KIT_VIEW_CASES)/macro_name.txt"; reason="'fakeregfile_64x64' is not a master name";; \
	    tap_cell) options="$(KIT_VIEW_CASES)/tap_cell.txt"; reason="TAPCELL_ASAP7_75t_L (not in Liberty LVT SS";; \
	    buffer_calls_banned) options="--netlist $(KIT_VIEW_CASES)/buffer_calls_banned.sp $(KIT_DIR)/banned_cells.txt"; \
	      reason="instance X1 of BUFx2_ASAP7_75t_L still calls it";; \
	    open_subckt) options="--netlist $(KIT_VIEW_CASES)/open_subckt.sp $(KIT_DIR)/banned_cells.txt"; \
	      reason="ends inside .SUBCKT INVx1_ASAP7_75t_L";; \
	  esac; \
	  log=$(KIT_VIEW_CHECK_DIR)/$$case.log; \
	  if $(PYTHON_EXE) flow/kit_views.py $$options $(PLATFORM_DIR) $(KIT_VIEW_CHECK_DIR)/$$case > $$log 2>&1; then \
	    echo "$$case: fail, the script passed"; status=1; \
	  elif ! grep -q '^kit_views: error: ' $$log || ! grep -qF "$$reason" $$log; then \
	    echo "$$case: fail, stopped for another reason:"; cat $$log; status=1; \
	  elif test -e $(KIT_VIEW_CHECK_DIR)/$$case; then \
	    echo "$$case: fail, output written to $(KIT_VIEW_CHECK_DIR)/$$case"; status=1; \
	  else \
	    echo "$$case: pass, $$(grep -o 'error: .*' $$log)"; \
	  fi; \
	done; \
	if test $$status -eq 0; then echo "check-kit-views pass"; else echo "check-kit-views fail"; exit 1; fi

# LONG BENCH RUNS
# make bench-startup, bench-singular, bench-handover and bench-sample, kept
# out of the sign-off bench list.
include tb/extra_runs.mk
