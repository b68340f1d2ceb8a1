# LATE CHANGES
# Each revision is made from the base's final database: the patch applied to a copy of the sources, the
# patched RTL synthesized with the base's script, the changed cones copied into the base, and the
# routing, repair and final stages of the base on the result. A second make with ECO on its command
# line builds the revision's stages in its own folder.
ECO_NAMES := a b
ECO_BASE ?= build/vds
.PHONY: eco $(foreach name,$(ECO_NAMES),eco-$(name) eco-checks-$(name) signoff-eco-$(name))

ifndef ECO
eco: $(addprefix eco-,$(ECO_NAMES))

define eco_rule
eco-$(1): final
	scripts/eco_source.sh $(1) build/vds_eco_$(1)
	scripts/eco_mark.sh $(1) build/vds_eco_$(1)
	$$(MAKE) --no-print-directory synth DESIGN_JSON=build/vds_eco_$(1)/design.json BUILD=build/vds_eco_$(1)
	$$(MAKE) --no-print-directory synth DESIGN_JSON=build/vds_eco_$(1)/marked/base/design.json BUILD=build/vds_eco_$(1)/marked/base
	$$(MAKE) --no-print-directory synth DESIGN_JSON=build/vds_eco_$(1)/marked/patched/design.json BUILD=build/vds_eco_$(1)/marked/patched
	$$(MAKE) --no-print-directory final DESIGN_JSON=build/vds_eco_$(1)/design.json BUILD=build/vds_eco_$(1) ECO=$(1) ECO_BASE=$(BUILD)
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_rule,$(name))))

# CHECKS OF A REVISION
# Clock insertion and skew, the four-state reset check on the patched RTL and on the final netlist, the
# checks of the final database and its worst paths
define eco_checks
eco-checks-$(1): eco-$(1)
	$$(MAKE) --no-print-directory clocks DESIGN_JSON=build/vds_eco_$(1)/design.json BUILD=build/vds_eco_$(1) ECO=$(1)
	scripts/four_state.sh build/four_state_eco_$(1) build/vds_eco_$(1)/src/rtl
	scripts/four_state.sh --netlist build/vds_eco_$(1)/final/$(TOP)_final.v build/four_state_gl/vds_eco_$(1)_final
	$$(call final_checks,build/vds_eco_$(1),eco_$(1),build/vds_eco_$(1)/route/scan_chains.rpt)
	$$(MAKE) --no-print-directory worst-paths DESIGN_JSON=build/vds_eco_$(1)/design.json BUILD=build/vds_eco_$(1) ECO=$(1)

signoff-eco-$(1): eco-checks-$(1)
	signoff run signoff/vds_eco_$(1).toml -j $(THREADS) --out build/signoff/vds_eco_$(1)
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_checks,$(name))))

else
eco_base_odb := $(ECO_BASE)/final/$(TOP)_final.odb

# CONES
# Connectivity of the base and of the three netlists, then the edits that carry the change into the base
cones_inputs := $(eco_base_odb) $(BUILD)/synth/$(TOP)_synth.v $(BUILD)/marked/base/synth/$(TOP)_synth.v \
	$(BUILD)/marked/patched/synth/$(TOP)_synth.v eco/$(ECO)/points flow/common.tcl flow/eco_dump.tcl scripts/eco_cones.py
cones_settings := THREADS CLOSE_SLOW_LIBS

$(BUILD)/cones/inputs.sha: FORCE
	$(call write_stamp,cones)

eco_dump = STAGE_DIR=$(@D) BUILD_DIR=$(BUILD) $(1) DUMP_OUT=$(@D)/$(2).dump \
	openroad -no_init -no_splash -exit -threads $(THREADS) flow/eco_dump.tcl > $(@D)/$(2)_dump.log 2>&1 \
	|| { tail -n 5 $(@D)/$(2)_dump.log; exit 1; }

$(BUILD)/cones/changes.tcl: $(BUILD)/cones/inputs.sha
	$(call eco_dump,DUMP_ODB=$(eco_base_odb),base)
	$(call eco_dump,DUMP_VERILOG=$(BUILD)/synth/$(TOP)_synth.v,patched)
	$(call eco_dump,DUMP_VERILOG=$(BUILD)/marked/base/synth/$(TOP)_synth.v,marked_base)
	$(call eco_dump,DUMP_VERILOG=$(BUILD)/marked/patched/synth/$(TOP)_synth.v,marked_patched)
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(@D)/runtime.txt python3 scripts/eco_cones.py \
		--base $(@D)/base.dump --patched $(@D)/patched.dump \
		--marked-base $(@D)/marked_base.dump --marked-patched $(@D)/marked_patched.dump --points eco/$(ECO)/points \
		--liberty $(CLOSE_SLOW_LIBS) --prefix eco_$(ECO)_ --changes $@.new --report $(@D)/cones.rpt 2>&1 | tee $(@D)/cones.log
	mv $@.new $@

# PATCH AND ROUTE
# In place of the base's route stage: the edits, placement of the new cells, their clocks and scan,
# and routing of the changed nets
eco_route_inputs := $(BUILD)/cones/changes.tcl $(eco_base_odb) $(ECO_BASE)/place/scan_chains.rpt $(SDC_FILES) $(SHIFT_SDC) \
	flow/common.tcl flow/timing.tcl flow/reroute.tcl flow/eco_patch.tcl
eco_route_settings := THREADS CLOSE_SLOW_LIBS CLOSE_FAST_LIBS RC_TCL DONT_USE_CELLS RCX_RULES ROUTED_REROUTE_REACH_UM ROUTE_END_ITERATION

$(BUILD)/route/inputs.sha: $(BUILD)/cones/changes.tcl FORCE
	$(call write_stamp,eco_route)

$(BUILD)/route/$(TOP)_route.odb: $(BUILD)/route/inputs.sha
	ECO_BASE_ODB=$(eco_base_odb) ECO_CHANGES=$(BUILD)/cones/changes.tcl ECO_CHAIN_REPORT=$(ECO_BASE)/place/scan_chains.rpt \
		$(call openroad_stage,eco_patch)
endif
