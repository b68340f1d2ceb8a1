# HAND-OFF VIEWS
# Built from what make final and the routing fix stage wrote, which views reads as it stands and never
# rebuilds. Each view is made again when the content of its inputs or its settings changes.
VIEWS_REVISIONS ?= build/vds build/vds_eco_a build/vds_eco_b build/vds_900
.PHONY: views views-all

# The Makefile reads this file before it sets BUILD and TOP, so views starts a second make with both
# on its command line, and only that make reads the rules below
ifneq ($(origin VIEWS_TOP),command line)

# Every input of the revisions in $(1) is checked before any view is built
views_check = missing=0; \
	for build in $(1); do \
		for file in final/$(TOP)_final.odb final/$(TOP)_final.v final/$(TOP)_final.gds fix/$(TOP)_fix.spef; do \
			[[ -s $$build/$$file ]] || { echo "VIEWS FAILED: $$build/$$file is missing or empty"; missing=1; }; \
		done; \
	done; \
	if (( missing )); then echo "VIEWS FAILED: every revision needs its final stage first (make final, eco-a, eco-b or grade)"; exit 1; fi

views:
	@$(call views_check,$(BUILD))
	@$(MAKE) --no-print-directory BUILD=$(BUILD) VIEWS_TOP=$(TOP) views

# ALL REVISIONS
views-all:
	@$(call views_check,$(VIEWS_REVISIONS))
	@for build in $(VIEWS_REVISIONS); do \
		echo "views of $$build"; \
		$(MAKE) --no-print-directory BUILD=$$build VIEWS_TOP=$(TOP) views || exit 1; \
	done

	@base=$(firstword $(VIEWS_REVISIONS))/views/$(TOP)_pins.txt; \
	for build in $(wordlist 2,$(words $(VIEWS_REVISIONS)),$(VIEWS_REVISIONS)); do \
		if ! cmp -s $$base $$build/views/$(TOP)_pins.txt; then \
			{ diff $$base $$build/views/$(TOP)_pins.txt || true; } | head -n 10; \
			echo "VIEWS FAILED: $$build/views/$(TOP)_pins.txt differs from $$base"; exit 1; \
		fi; \
	done; \
	echo "pin tables of $(VIEWS_REVISIONS) are the same"
else

views_dir := $(BUILD)/views
views_work := $(views_dir)/work
final_prefix := $(BUILD)/final/$(VIEWS_TOP)_final
fix_spef := $(BUILD)/fix/$(VIEWS_TOP)_fix.spef
view_prefix := $(views_dir)/$(VIEWS_TOP)
view_files := $(addprefix $(view_prefix),.gds .lef .v .spef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc _pins.txt)

# INPUTS
# The thread count is in no stamp, because no view depends on it
views_gds_inputs := $(final_prefix).gds
views_netlist_inputs := $(final_prefix).v
views_spef_inputs := $(fix_spef)
views_abstract_inputs := $(final_prefix).odb flow/common.tcl flow/views_abstract.tcl
views_pins_inputs := $(final_prefix).odb flow/pin_order.tcl scripts/pin_table.tcl

views_timing_inputs := $(final_prefix).odb $(fix_spef) flow/common.tcl flow/views.tcl
views_ss_inputs := $(views_timing_inputs) $(SDC_FILES)
views_ss_settings := CLOSE_SLOW_LIBS
views_tt_inputs := $(views_timing_inputs) $(SDC_FILES)
views_tt_settings := CLOSE_TYPICAL_LIBS
views_ff_inputs := $(views_timing_inputs) $(SDC_FILES)
views_ff_settings := CLOSE_FAST_LIBS
views_func_inputs := $(views_timing_inputs) $(SDC_FILES)
views_func_settings := CLOSE_SLOW_LIBS CLOSE_FAST_LIBS
views_shift_inputs := $(views_timing_inputs) $(SHIFT_SDC)
views_shift_settings := CLOSE_SLOW_LIBS CLOSE_FAST_LIBS

# A missing or empty input stops the view here, before its stamp is written
define views_stamp
	@for file in $($(1)_inputs); do \
		[[ -s $$file ]] || { echo "VIEWS FAILED: $$file is missing or empty"; exit 1; }; \
	done
	$(call write_stamp,$(1))
endef

$(views_work)/%.sha: FORCE
	$(call views_stamp,views_$*)

view_timed = /usr/bin/time -f '%e s wall, %M kB peak' -o $(views_work)/$(1).time
openroad_view = STAGE_DIR=$(views_dir) BUILD_DIR=$(BUILD) VIEW=$(1) $(call view_timed,$(1)) \
	openroad -no_init -no_splash -exit -threads $(THREADS) flow/$(2).tcl 2>&1 | tee $(views_work)/$(1).log

# LAYOUT, NETLIST AND PARASITICS
$(view_prefix).gds: $(views_work)/gds.sha
	cp $(final_prefix).gds $@

$(view_prefix).v: $(views_work)/netlist.sha
	cp $(final_prefix).v $@

$(view_prefix).spef: $(views_work)/spef.sha
	cp $(fix_spef) $@

# ABSTRACT AND PIN TABLE
$(view_prefix).lef: $(views_work)/abstract.sha
	$(call openroad_view,abstract,views_abstract)

$(view_prefix)_pins.txt: $(views_work)/pins.sha
	DATABASE=$(final_prefix).odb PIN_TABLE=$@ $(call view_timed,pins) \
		openroad -no_init -no_splash -exit scripts/pin_table.tcl 2>&1 | tee $(views_work)/pins.log

# TIMING MODELS AND CONSTRAINTS
# One session for each corner's model and each mode's constraints
$(view_prefix)_%.lib: $(views_work)/%.sha
	$(call openroad_view,$*,views)

$(view_prefix)_%.sdc: $(views_work)/%.sha
	$(call openroad_view,$*,views)

# A model written with another corner's libraries would break the order of the clock insertion
views: $(view_files)
	@insertion=$$(for corner in ss tt ff; do \
		awk '/pin\("clk"\)/ { clock = 1 } clock && /max_clock_tree_path/ { found = 1 } \
			found && /values/ { gsub(/[^0-9.]/, ""); print; exit }' $(view_prefix)_$$corner.lib; \
	done); \
	echo "clk insertion in the models, SS TT FF:" $$insertion ps; \
	echo $$insertion | awk 'NF != 3 || !($$1 > $$2 && $$2 > $$3) { exit 1 }' || \
		{ echo "VIEWS FAILED: the clk insertion does not fall from SS to TT to FF"; exit 1; }
	@ls -l $(view_files)

endif
