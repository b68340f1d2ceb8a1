# CONTINUOUS INTEGRATION
# The bench, its mutants and coverage, the flow through placement, the early sign-off on the placed
# database, and the floorplan and scan check
.PHONY: ci ci-bench early

ci-bench:
	signoff run signoff/vds.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-ci

early: place
	signoff run signoff/vds.toml -j $(THREADS) --early $(BUILD)/place/$(TOP)_place.odb --out build/signoff-early

ci: ci-bench ci-flow early check-floorplan
