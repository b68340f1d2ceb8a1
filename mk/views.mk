# HAND-OFF VIEWS
# Built from what make final wrote, which views reads as it stands and does not rebuild. Each view is
# made again when the content of its inputs or its settings changes.
.PHONY: views

# The Makefile reads this file before it sets BUILD and TOP, so views starts a second make with both
# on its command line, and only that make reads the rules below
ifneq ($(origin VIEWS_TOP),command line)
views:
	@$(MAKE) --no-print-directory BUILD=$(BUILD) VIEWS_TOP=$(TOP) views
else

views_dir := $(BUILD)/views
views_work := $(views_dir)/work
final_prefix := $(BUILD)/final/$(VIEWS_TOP)_final
view_prefix := $(views_dir)/$(VIEWS_TOP)
view_files := $(addprefix $(view_prefix),.lef .spef _ss.lib _ff.lib _func.sdc _shift.sdc .v .gds)

# INPUTS
views_abstract_inputs := $(final_prefix).odb flow/common.tcl flow/views_abstract.tcl
views_abstract_settings := THREADS RCX_RULES

views_timing_inputs := $(final_prefix).odb $(view_prefix).spef flow/common.tcl flow/views.tcl
views_ss_inputs := $(views_timing_inputs) $(SDC_FILES)
views_ss_settings := THREADS CLOSE_SLOW_LIBS
views_ff_inputs := $(views_timing_inputs) $(SDC_FILES)
views_ff_settings := THREADS CLOSE_FAST_LIBS
views_func_inputs := $(views_timing_inputs) $(SDC_FILES)
views_func_settings := THREADS CLOSE_SLOW_LIBS CLOSE_FAST_LIBS
views_shift_inputs := $(views_timing_inputs) $(SHIFT_SDC)
views_shift_settings := THREADS CLOSE_SLOW_LIBS CLOSE_FAST_LIBS

views_netlist_inputs := $(final_prefix).v
views_gds_inputs := $(final_prefix).gds

# A missing or empty input stops the view here, before its stamp is written
define views_stamp
	@mkdir -p $(views_work)
	@for file in $($(1)_inputs); do \
		[[ -s $$file ]] || { echo "VIEWS FAILED: $$file is missing or empty"; exit 1; }; \
	done
	$(call write_stamp,$(1))
endef

openroad_view = STAGE_DIR=$(views_dir) BUILD_DIR=$(BUILD) VIEW=$(1) \
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(views_work)/$(1).time \
	openroad -no_init -no_splash -exit -threads $(THREADS) flow/$(2).tcl 2>&1 | tee $(views_work)/$(1).log

# STAMPS
$(views_work)/abstract.sha: FORCE
	$(call views_stamp,views_abstract)

$(views_work)/netlist.sha: FORCE
	$(call views_stamp,views_netlist)

$(views_work)/gds.sha: FORCE
	$(call views_stamp,views_gds)

# ss and ff for the models, func and shift for the constraints
$(views_work)/%.sha: $(view_prefix).spef FORCE
	$(call views_stamp,views_$*)

# PARASITICS AND ABSTRACT
$(view_prefix).spef $(view_prefix).lef &: $(views_work)/abstract.sha
	$(call openroad_view,abstract,views_abstract)

# TIMING MODELS AND CONSTRAINTS
$(view_prefix)_%.lib: $(views_work)/%.sha
	$(call openroad_view,$*,views)

$(view_prefix)_%.sdc: $(views_work)/%.sha
	$(call openroad_view,$*,views)

# NETLIST AND LAYOUT
$(view_prefix).v: $(views_work)/netlist.sha
	cp $(final_prefix).v $@

$(view_prefix).gds: $(views_work)/gds.sha
	cp $(final_prefix).gds $@

views: $(view_files)
	@ls -l $(view_files)

endif
