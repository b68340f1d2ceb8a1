# FLOORPLAN AND SCAN CHECKS
# Both read the placed database, netlist and chain report as the flow writes them. This file is read
# before BUILD and TOP are set, so the paths expand only in the recipes.
CHECK_DIR := build/checks
CHECK_ODB = $(BUILD)/place/$(TOP)_place.odb
CHECK_NETLIST = $(BUILD)/place/$(TOP)_place.v
CHECK_CHAINS = $(BUILD)/place/scan_chains.rpt
CHECK_JOBS ?= 6
check_openroad := timeout 300 openroad -no_init -no_splash -exit

export PLATFORM_DIR CORE_WIDTH CORE_HEIGHT MACRO_HALO PAIR_CHANNEL SCAN_CHAINS PLACED_UTILISATION_PCT

.PHONY: check-floorplan check-floorplan-bad scan-shift scan-shift-bad

check-floorplan: place
	@mkdir -p $(CHECK_DIR)
	FLOORPLAN_ODB=$(CHECK_ODB) $(check_openroad) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/check_floorplan.log

# Every variant must fail, and with the message of the rule that it breaks
check-floorplan-bad: place
	rm -rf $(CHECK_DIR)/bad
	mkdir -p $(CHECK_DIR)/bad
	VARIANT_SOURCE=$(CHECK_ODB) VARIANT_DIR=$(CHECK_DIR)/bad $(check_openroad) scripts/check_floorplan_variants.tcl \
		> $(CHECK_DIR)/bad/variants.log 2>&1 || { tail -n 5 $(CHECK_DIR)/bad/variants.log; exit 1; }
	ls $(CHECK_DIR)/bad/*.expect | sed 's/\.expect$$//' | xargs -P $(CHECK_JOBS) -I {} bash -c \
		'env FLOORPLAN_ODB={}.odb $$(cat {}.env) $(check_openroad) scripts/check_floorplan.tcl > {}.log 2>&1; echo $$? > {}.status'
	@wrong=0; count=0; \
	for expect in $(CHECK_DIR)/bad/*.expect; do \
		variant=$${expect%.expect}; name=$$(basename $$variant); count=$$((count + 1)); \
		rule=$$(sed -n 1p $$expect); message=$$(sed -n 2p $$expect); \
		line=$$(grep -F "FAILED  $$rule: " $$variant.log || true); \
		if [[ $$(cat $$variant.status) == 0 ]]; then \
			echo "$$name: passed, but it breaks $$rule"; wrong=$$((wrong + 1)); \
		elif [[ $$line != *"$$message"* ]]; then \
			echo "$$name: no '$$rule: $$message' in $$variant.log"; wrong=$$((wrong + 1)); \
		else \
			printf '%-22s %s\n' $$name "$${line:0:150}"; \
		fi; \
	done; \
	if ((wrong > 0 || count == 0)); then echo "CHECK-FLOORPLAN-BAD FAILED: $$wrong of $$count variants"; exit 1; fi; \
	rm -f $(CHECK_DIR)/bad/*.odb; \
	echo "CHECK-FLOORPLAN-BAD PASSED: all $$count variants fail with their rule's message"

scan-shift: place
	@mkdir -p $(CHECK_DIR)
	SCAN_NETLIST=$(CHECK_NETLIST) SCAN_CHAIN_REPORT=$(CHECK_CHAINS) SCAN_WORK=$(CHECK_DIR)/scan_shift \
		scripts/scan_shift.sh 2>&1 | tee $(CHECK_DIR)/scan_shift.log

# CHECKS OF A FINAL DATABASE
# The floorplan and scan check and the scan shift through all chains on a level's final database and
# netlist, held to the specification's utilisation, not the placed share. Arguments: the level's build
# folder, a name for the logs and its chain report.
define final_checks
	@mkdir -p $(CHECK_DIR)
	FLOORPLAN_ODB=$(1)/final/$(TOP)_final.odb PLACED_UTILISATION_PCT=$(FINAL_UTILISATION_PCT) \
		$(check_openroad) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/check_floorplan_$(2).log
	SCAN_NETLIST=$(1)/final/$(TOP)_final.v SCAN_CHAIN_REPORT=$(3) \
		SCAN_WORK=$(CHECK_DIR)/scan_shift_$(2) scripts/scan_shift.sh 2>&1 | tee $(CHECK_DIR)/scan_shift_$(2).log
endef

.PHONY: final-checks
final-checks: final
	$(call final_checks,$(BUILD),final,$(BUILD)/place/scan_chains.rpt)

# A copy of the netlist with the scan input of one flop, in the middle of the list, tied low
scan-shift-bad: place
	rm -rf $(CHECK_DIR)/scan_shift_bad
	mkdir -p $(CHECK_DIR)/scan_shift_bad
	@line=$$(grep -n '\.SI(' $(CHECK_NETLIST) | awk -F: -v middle=$$(grep -c '\.SI(' $(CHECK_NETLIST)) 'NR == int(middle / 2) { print $$1 }'); \
	[[ -n $$line ]] || { echo "no scan input in $(CHECK_NETLIST)"; exit 1; }; \
	sed "$${line}s/\.SI([^)]*)/.SI(1'b0)/" $(CHECK_NETLIST) > $(CHECK_DIR)/scan_shift_bad/$(TOP)_place.v; \
	flop=$$(awk -v last=$$line 'NR <= last && /^ [A-Za-z0-9_]+ / { name = $$2 } NR == last { print name; exit }' $(CHECK_NETLIST)); \
	echo "scan input of $$flop tied low, line $$line of $(CHECK_NETLIST)"; \
	if SCAN_NETLIST=$(CHECK_DIR)/scan_shift_bad/$(TOP)_place.v SCAN_CHAIN_REPORT=$(CHECK_CHAINS) \
		SCAN_WORK=$(CHECK_DIR)/scan_shift_bad/work scripts/scan_shift.sh > $(CHECK_DIR)/scan_shift_bad/scan_shift.log 2>&1; then \
		echo "SCAN-SHIFT-BAD FAILED: the bench passed with a broken chain"; exit 1; \
	fi; \
	grep -m 3 '^chain [0-9]*: edge' $(CHECK_DIR)/scan_shift_bad/scan_shift.log || true; \
	if ! grep -q '^SCAN SHIFT FAILED: 1 of $(SCAN_CHAINS) chains' $(CHECK_DIR)/scan_shift_bad/scan_shift.log; then \
		tail -n 3 $(CHECK_DIR)/scan_shift_bad/scan_shift.log; \
		echo "SCAN-SHIFT-BAD FAILED: the bench failed, but not on exactly one chain"; exit 1; \
	fi; \
	echo "SCAN-SHIFT-BAD PASSED: the bench fails on the broken chain alone"
