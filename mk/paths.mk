# WORST PATHS
# Reads the final database and the routing fix stage's SPEF as they stand and never rebuilds them. This file may be
# read before BUILD and TOP are set, so the paths expand only in the recipe.
WORST_PATHS_SPEF ?=
WORST_PATHS_OUT ?=
WORST_PATHS_THREADS ?= 4
worst_paths_odb = $(BUILD)/final/$(TOP)_final.odb
worst_paths_spef = $(or $(WORST_PATHS_SPEF),$(BUILD)/fix/$(TOP)_fix.spef)
worst_paths_dir = $(or $(WORST_PATHS_OUT),$(BUILD)/final)/worst_paths
worst_paths_report = $(or $(WORST_PATHS_OUT),$(BUILD)/final)/worst_paths.rpt

.PHONY: worst-paths

# One session for each corner, SS for setup and the groups, FF for hold
worst-paths:
	@rm -rf $(worst_paths_report) $(worst_paths_dir)
	@mkdir -p $(worst_paths_dir)
	@for corner in ss ff; do \
		CORNER=$$corner DATABASE=$(worst_paths_odb) SPEF=$(worst_paths_spef) THREADS=$(WORST_PATHS_THREADS) \
		STAGE_DIR=$(worst_paths_dir) BUILD_DIR=$(BUILD) \
		/usr/bin/time -f "$$corner %e s wall, %M kB peak" -a -o $(worst_paths_dir)/runtime.txt \
		openroad -no_init -no_splash -exit -threads $(WORST_PATHS_THREADS) scripts/worst_paths.tcl \
			> $(worst_paths_dir)/$$corner.log 2>&1 \
		|| { grep -h 'FLOW CHECK FAILED\|ERROR' $(worst_paths_dir)/$$corner.log || true; \
			echo "worst-paths failed at $$corner, see $(worst_paths_dir)/$$corner.log"; exit 1; }; \
	done
	cat $(addprefix $(worst_paths_dir)/,setup.rpt hold.rpt groups.rpt) > $(worst_paths_report)
	@cat $(worst_paths_report) $(worst_paths_dir)/runtime.txt

# FREEZE TRIALS
# Bounds on the slack that threshold swaps and sizing can give stages A and S of the frozen database,
# each in a session of its own on the SS view. Nothing is written back.
FREEZE_TRIAL_MARGIN_PS ?= 420
FREEZE_TRIAL_PASSES ?= 20
FREEZE_TRIALS ?= threshold sizing
freeze_trial_dir = $(BUILD)/final/freeze_trial

.PHONY: freeze-trial
freeze-trial:
	@rm -f $(freeze_trial_dir)/runtime.txt $(foreach trial,$(FREEZE_TRIALS),$(freeze_trial_dir)/$(trial).rpt $(freeze_trial_dir)/$(trial).log)
	@mkdir -p $(freeze_trial_dir)
	@for trial in $(FREEZE_TRIALS); do \
		TRIAL=$$trial TRIAL_MARGIN_PS=$(FREEZE_TRIAL_MARGIN_PS) TRIAL_PASSES=$(FREEZE_TRIAL_PASSES) \
		CORNER=ss DATABASE=$(worst_paths_odb) SPEF=$(worst_paths_spef) THREADS=$(WORST_PATHS_THREADS) \
		STAGE_DIR=$(freeze_trial_dir) BUILD_DIR=$(BUILD) \
		/usr/bin/time -f "$$trial %e s wall, %M kB peak" -a -o $(freeze_trial_dir)/runtime.txt \
		openroad -no_init -no_splash -exit -threads $(WORST_PATHS_THREADS) scripts/freeze_trial.tcl \
			> $(freeze_trial_dir)/$$trial.log 2>&1 \
		|| { grep -h 'FLOW CHECK FAILED\|ERROR' $(freeze_trial_dir)/$$trial.log || true; \
			echo "freeze-trial failed at $$trial, see $(freeze_trial_dir)/$$trial.log"; exit 1; }; \
	done
	@cat $(foreach trial,$(FREEZE_TRIALS),$(freeze_trial_dir)/$(trial).rpt) $(freeze_trial_dir)/runtime.txt
