# CONTINUOUS INTEGRATION
# The bench, its mutants and coverage, the flow through placement, the early sign-off on the placed
# database, and the floorplan and scan check
.PHONY: ci ci-bench early

ci-bench:
	signoff run signoff/vds.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-ci

early: place
	signoff run signoff/vds.toml -j $(THREADS) --early $(BUILD)/place/$(TOP)_place.odb --out build/signoff-early

ci: ci-bench four-state four-state-bad ci-flow early check-floorplan check-floorplan-bad scan-shift

# FOUR-STATE RESET CHECK
# Icarus, with every register unknown at the start. four-state-bad removes the reset of the queue's
# valid register in a copy of the RTL and must fail.
.PHONY: four-state four-state-bad
four-state:
	scripts/four_state.sh build/four_state

four-state-bad:
	rm -rf build/four_state_bad
	mkdir -p build/four_state_bad/rtl
	cp rtl/*.sv build/four_state_bad/rtl/
	sed -i "/q_valid <= '0;/d" build/four_state_bad/rtl/vds_dqueue.sv
	! scripts/four_state.sh build/four_state_bad build/four_state_bad/rtl

# SIGN-OFF
# Every stage to GDS, the project's own checks, then the whole sign-off run
.PHONY: signoff
signoff: final clocks four-state check-floorplan scan-shift
	signoff run signoff/vds.toml -j $(THREADS) --out build/signoff/vds
