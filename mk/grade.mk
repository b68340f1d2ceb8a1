# 900 MHZ GRADE
# The base's RTL, floorplan, pins and clock structure closed at 1.111 ns in build/vds_900. A second make
# with that folder as BUILD reads flow/settings_900.mk and builds the grade's stages there.
GRADE_BUILD := build/vds_900
.PHONY: grade grade-design grade-checks grade-evidence signoff-grade early-grade

grade:
	$(MAKE) --no-print-directory grade-design final BUILD=$(GRADE_BUILD)

# The grade's design description for sign-off, written again only when its content changes
grade-design:
	$(if $(GRADE_PERIOD_NS),,$(error grade-design needs BUILD=$(GRADE_BUILD)))
	@mkdir -p $(BUILD)
	scripts/grade_design.py --base $(DESIGN_JSON) --clock clk --period-ns $(GRADE_PERIOD_NS) \
		--sdc $(SDC_FILES) --out $(BUILD)/design.json.new
	@if cmp -s $(BUILD)/design.json.new $(BUILD)/design.json; then rm $(BUILD)/design.json.new; \
	else mv $(BUILD)/design.json.new $(BUILD)/design.json; fi

# EVIDENCE
# The base's final database and parasitics timed with the grade's constraints, as worst-paths times it
grade-evidence: final
	$(MAKE) --no-print-directory worst-paths SDC_FILES=constraints/vds_900_func.sdc WORST_PATHS_OUT=$(GRADE_BUILD)/evidence

# CHECKS OF THE GRADE
# Clock insertion and skew, the four-state reset check on the final netlist, the checks of the final
# database and its worst paths
grade-checks: grade
	$(MAKE) --no-print-directory clocks worst-paths BUILD=$(GRADE_BUILD)
	scripts/four_state.sh --netlist $(GRADE_BUILD)/final/$(TOP)_final.v build/four_state_gl/vds_900_final
	$(call final_checks,$(GRADE_BUILD),900,$(GRADE_BUILD)/place/scan_chains.rpt)

signoff-grade: grade-checks
	signoff run signoff/vds_900.toml -j $(THREADS) --out build/signoff/vds_900

# EARLY SIGN-OFF IN CI
# The grade's constraints against its limits on its placed database, because the shift SDC names the
# scan flops, which the floorplan stage puts in
early-grade:
	$(MAKE) --no-print-directory grade-design place BUILD=$(GRADE_BUILD)
	signoff run signoff/vds_900.toml -j $(THREADS) --early $(GRADE_BUILD)/place/$(TOP)_place.odb --out build/signoff-early-900
