include flow/settings.mk
-include model/murphi/model.mk
-include mk/checks.mk
-include mk/ci.mk
-include mk/views.mk
-include mk/paths.mk
-include mk/grade.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

DESIGN_JSON ?= design.json
BUILD ?= build/vds

# SPEED GRADE
# A build folder named after the 900 MHz grade takes its settings
ifeq ($(notdir $(BUILD)),vds_900)
include flow/settings_900.mk
endif

TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["flow"]["sdc"]))' $(DESIGN_JSON))

export THREADS TOP RTL_FILES SDC_FILES PRIMARY_TAG
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SYNTH_LIBS FLOP_LIBS SLOW_LIBS FAST_LIBS RC_TCL
export DONT_USE_CELLS TIE_HIGH TIE_LOW TAP_CELL SITE CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN TAP_DISTANCE MACRO_HALO PAIR_CHANNEL PAIR_ROW_CENTRE HOLD_ROOM HOLD_ROOM_DENSITY
export PLACE_DENSITY SCAN_CHAINS SLVT_LIMIT_PCT MACRO_NAMES
export CLOSE_SLOW_LIBS CLOSE_FAST_LIBS CLOSE_TYPICAL_LIBS SHIFT_SDC CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_FEED_LEVEL SETUP_MARGIN_PS HOLD_MARGIN_PS
export RCX_RULES ROUTE_LAYER_ADJUSTMENT ROUTE_SETUP_FLOOR_PS ROUTE_HOLD_FLOOR_PS ROUTE_END_ITERATION
export ROUTED_SETUP_MARGIN_PS ROUTED_HOLD_MARGIN_PS ROUTED_SLEW_MARGIN_PCT ROUTED_REROUTE_REACH_UM ECO_REPAIR_ROUNDS RESERVE_A_PS RESERVE_S_PS
export FIX_REACH_UM FIX_ROUNDS FIX_LOCAL_MAX
export FILL_CELLS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY CLOCK_INSERTION_LIMIT_PS CLOCK_SKEW_LIMIT_PS
export YOSYS_MAX_THREADS := $(THREADS)
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth floorplan pdn place cts route repair fix final clocks ci-flow model bench bench-periods clean-flow FORCE
all: place

# STAGE INPUTS
# A stage reruns when the hash of its input files and settings changes, whatever their dates
synth_inputs := $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl
synth_settings := THREADS TOP VT_LIST SYNTH_LIBS MACRO_LIBS DONT_USE_CELLS CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW

floorplan_inputs := $(BUILD)/synth/$(TOP)_synth.v flow/common.tcl flow/floorplan.tcl flow/pin_order.tcl flow/scan_swap.tcl
floorplan_settings := THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CORE_WIDTH CORE_HEIGHT CORE_MARGIN TAP_DISTANCE TAP_CELL TIE_LOW SITE MACRO_HALO PAIR_CHANNEL PAIR_ROW_CENTRE HOLD_ROOM HOLD_ROOM_DENSITY

pdn_inputs := $(BUILD)/floorplan/$(TOP)_floorplan.odb flow/common.tcl flow/pdn.tcl
pdn_settings := THREADS MACRO_NAMES

place_inputs := $(BUILD)/pdn/$(TOP)_pdn.odb $(SDC_FILES) flow/common.tcl flow/timing.tcl flow/place.tcl flow/scan_stitch.tcl
place_settings := THREADS SLOW_LIBS FAST_LIBS RC_TCL DONT_USE_CELLS TIE_HIGH TIE_LOW PLACE_DENSITY SCAN_CHAINS SLVT_LIMIT_PCT

cts_inputs := $(BUILD)/place/$(TOP)_place.odb $(SDC_FILES) $(SHIFT_SDC) flow/common.tcl flow/timing.tcl flow/cts.tcl
cts_settings := THREADS CLOSE_SLOW_LIBS CLOSE_FAST_LIBS RC_TCL DONT_USE_CELLS CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_FEED_LEVEL SETUP_MARGIN_PS HOLD_MARGIN_PS SLVT_LIMIT_PCT

route_inputs := $(BUILD)/cts/$(TOP)_cts.odb $(SDC_FILES) $(SHIFT_SDC) flow/common.tcl flow/timing.tcl flow/route.tcl
route_settings := THREADS CLOSE_SLOW_LIBS CLOSE_FAST_LIBS RC_TCL DONT_USE_CELLS RCX_RULES SETUP_MARGIN_PS HOLD_MARGIN_PS ROUTE_LAYER_ADJUSTMENT ROUTE_SETUP_FLOOR_PS ROUTE_HOLD_FLOOR_PS ROUTE_END_ITERATION

repair_inputs := $(BUILD)/route/$(TOP)_route.odb $(BUILD)/route/$(TOP)_route.spef $(SDC_FILES) $(SHIFT_SDC) flow/common.tcl flow/timing.tcl \
	flow/reroute.tcl $(if $(ECO),flow/eco_repair.tcl,flow/stages.tcl flow/repair.tcl)
repair_settings := THREADS CLOSE_SLOW_LIBS CLOSE_FAST_LIBS RC_TCL DONT_USE_CELLS RCX_RULES ROUTED_SETUP_MARGIN_PS ROUTED_HOLD_MARGIN_PS ROUTED_SLEW_MARGIN_PCT ROUTED_REROUTE_REACH_UM ROUTE_END_ITERATION $(if $(ECO),ECO_REPAIR_ROUNDS,RESERVE_A_PS RESERVE_S_PS)

fix_inputs := $(BUILD)/repair/$(TOP)_repair.odb $(BUILD)/repair/drc.rpt flow/common.tcl flow/timing.tcl flow/reroute.tcl flow/fix.tcl
fix_settings := THREADS CLOSE_SLOW_LIBS CLOSE_FAST_LIBS RC_TCL RCX_RULES ROUTE_END_ITERATION FIX_REACH_UM FIX_ROUNDS FIX_LOCAL_MAX

final_inputs := $(BUILD)/fix/$(TOP)_fix.odb flow/common.tcl flow/final.tcl
final_settings := THREADS FILL_CELLS TECH_LEF CELL_LEFS MACRO_LEFS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY SLVT_LIMIT_PCT

# A stage that was stopped before its end (its runtime.txt opened but empty) also reruns, since its
# database may hold an intermediate save written under the stage's final name
define write_stamp
	@mkdir -p $(@D)
	@{ $(foreach v,$($(1)_settings),echo '$(v) = $($(v))';) sha256sum $($(1)_inputs); } > $@.new
	@if test -f $(@D)/runtime.txt && ! test -s $(@D)/runtime.txt; then mv $@.new $@; echo "$(1): last run stopped before its end"; \
	elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call write_stamp,synth)
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP)_synth.v FORCE
	$(call write_stamp,floorplan)
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP)_floorplan.odb FORCE
	$(call write_stamp,pdn)
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP)_pdn.odb FORCE
	$(call write_stamp,place)
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP)_place.odb FORCE
	$(call write_stamp,cts)
ifndef ECO
$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP)_cts.odb FORCE
	$(call write_stamp,route)
endif
$(BUILD)/repair/inputs.sha: $(BUILD)/route/$(TOP)_route.odb FORCE
	$(call write_stamp,repair)
$(BUILD)/fix/inputs.sha: $(BUILD)/repair/$(TOP)_repair.odb FORCE
	$(call write_stamp,fix)
$(BUILD)/final/inputs.sha: $(BUILD)/fix/$(TOP)_fix.odb FORCE
	$(call write_stamp,final)

# STAGES
timed = /usr/bin/time -f '%e s wall, %M kB peak' -o $(@D)/runtime.txt
openroad_stage = STAGE_DIR=$(@D) BUILD_DIR=$(BUILD) $(timed) openroad -no_init -no_splash -exit \
	-threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(@D)/$(1).log

$(BUILD)/synth/$(TOP)_synth.v: $(BUILD)/synth/inputs.sha
	STAGE_DIR=$(@D) $(timed) yosys -c flow/synth.tcl 2>&1 | tee $(@D)/synth.log > /dev/null
	@tail -n 4 $(@D)/units.rpt

$(BUILD)/floorplan/$(TOP)_floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call openroad_stage,floorplan)

$(BUILD)/pdn/$(TOP)_pdn.odb: $(BUILD)/pdn/inputs.sha
	$(call openroad_stage,pdn)

$(BUILD)/place/$(TOP)_place.odb: $(BUILD)/place/inputs.sha
	$(call openroad_stage,place)

$(BUILD)/cts/$(TOP)_cts.odb: $(BUILD)/cts/inputs.sha
	$(call openroad_stage,cts)

ifndef ECO
$(BUILD)/route/$(TOP)_route.odb: $(BUILD)/route/inputs.sha
	$(call openroad_stage,route)
endif

$(BUILD)/repair/$(TOP)_repair.odb: $(BUILD)/repair/inputs.sha
	$(call openroad_stage,$(if $(ECO),eco_repair,repair))

$(BUILD)/fix/$(TOP)_fix.odb: $(BUILD)/fix/inputs.sha
	$(call openroad_stage,fix)

$(BUILD)/final/$(TOP)_final.odb $(BUILD)/final/$(TOP)_final.gds $(BUILD)/final/$(TOP)_final.v &: $(BUILD)/final/inputs.sha
	$(call openroad_stage,final)

synth: $(BUILD)/synth/$(TOP)_synth.v
floorplan: $(BUILD)/floorplan/$(TOP)_floorplan.odb
pdn: $(BUILD)/pdn/$(TOP)_pdn.odb
place: $(BUILD)/place/$(TOP)_place.odb
cts: $(BUILD)/cts/$(TOP)_cts.odb
route: $(BUILD)/route/$(TOP)_route.odb
repair: $(BUILD)/repair/$(TOP)_repair.odb
fix: $(BUILD)/fix/$(TOP)_fix.odb
final: $(BUILD)/final/$(TOP)_final.gds

# CLOCK REPORT
# Insertion and skew of a stage's database against the limits. make fails when one is broken, and the
# log keeps the figures.
.SECONDEXPANSION:
$(BUILD)/%/clocks.rpt: $(BUILD)/%/$(TOP)_$$*.odb $(SDC_FILES) flow/common.tcl flow/timing.tcl scripts/clock_report.tcl flow/settings.mk
	DATABASE=$< REPORT=$@ STAGE_DIR=$(@D) BUILD_DIR=$(BUILD) openroad -no_init -no_splash -exit \
		-threads $(THREADS) scripts/clock_report.tcl 2>&1 | tee $(@D)/clock_report.log > /dev/null
	@tail -n +2 $@

# A revision made by an ECO has no tree stage of its own
clocks: $(if $(ECO),,$(BUILD)/cts/clocks.rpt) $(BUILD)/final/clocks.rpt

# CHECKS
ci-flow: place
	@cat $(BUILD)/place/summary.rpt
	@for stage in synth floorplan pdn place; do printf '%-10s %s\n' $$stage "$$(cat $(BUILD)/$$stage/runtime.txt)"; done

# The model's own rules come from its fragment
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model/murphi/model.mk is missing, so there is no model to build"; exit 1
endif

bench:
	signoff run signoff/vds.toml -j $(THREADS) --only lock,design,bench --out build/signoff-bench

# The testbench's twelve runs at every clk period from 1.111 to 1.250 ns in 1 ps steps (a measurement,
# not part of sign-off; runs/bench_periods.rst)
bench-periods:
	scripts/bench_periods.sh 1111 1250 1 build/bench_periods

clean-flow:
	rm -rf $(BUILD)

FORCE:

# The late changes' rules name BUILD and TOP as they are set above
include mk/eco.mk
