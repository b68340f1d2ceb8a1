# CONTINUOUS INTEGRATION
# The bench, its mutants and coverage, the flow through placement, the early sign-off on the placed
# database, and the floorplan and scan check
.PHONY: ci ci-bench early

ci-bench:
	signoff run signoff/vds.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-ci

early: place
	signoff run signoff/vds.toml -j $(THREADS) --early $(BUILD)/place/$(TOP)_place.odb --out build/signoff-early

ci: ci-bench four-state four-state-bad ci-flow four-state-netlist four-state-netlist-bad early early-grade check-floorplan check-floorplan-bad scan-shift

# FOUR-STATE RESET CHECK
# Icarus, with every register unknown at the start. four-state-bad removes the reset of the queue's
# valid register in a copy of the RTL and must fail. The netlist checks run the same bench on gates with
# the kit's cell models. four-state-netlist-bad ties the data input of one valid flop to its own output
# in a copy of the netlist, so that the flop keeps its unknown start value, and must fail on it.
NETLIST ?= $(BUILD)/synth/$(TOP)_synth.v
FOUR_STATE_BAD_FLOP := u_queue0.q_valid[0]_reg
FOUR_STATE_BAD_DIR := build/four_state_gl_bad

# The default netlist is built first. One named on the command line is taken as it is.
four_state_netlist_source := $(if $(filter command line environment,$(origin NETLIST)),,synth)

.PHONY: four-state four-state-bad four-state-netlist four-state-netlist-bad four-state-final
four-state:
	scripts/four_state.sh build/four_state

# A copy of the RTL whose queue valid registers keep their value in reset. The check must fail on queue
# 0's outputs, not on a compile error. Icarus takes the else branch of an unknown reset, so the valid
# bits may come out known over unknown payload.
four-state-bad:
	rm -rf build/four_state_bad
	mkdir -p build/four_state_bad/rtl
	cp rtl/*.sv build/four_state_bad/rtl/
	sed -i "s/q_valid <= '0;/q_valid <= q_valid;/" build/four_state_bad/rtl/vds_dqueue.sv
	grep -q 'q_valid <= q_valid;' build/four_state_bad/rtl/vds_dqueue.sv
	@if scripts/four_state.sh build/four_state_bad build/four_state_bad/rtl > build/four_state_bad/four_state.log 2>&1; then \
		echo "FOUR-STATE-BAD FAILED: the check passed a queue valid register without reset"; exit 1; \
	fi; \
	grep -m 1 '^unknown' build/four_state_bad/seed1.log || true; \
	if ! grep -qE '^unknown (core control output .* c0_q_valid [01x]*x|payload on c0 slot)' build/four_state_bad/seed1.log \
		|| ! grep -qE '^FOUR-STATE FAIL: [0-9]+ unknown values' build/four_state_bad/seed1.log; then \
		tail -n 3 build/four_state_bad/four_state.log; \
		echo "FOUR-STATE-BAD FAILED: the check failed, but not on queue 0's outputs"; exit 1; \
	fi; \
	echo "FOUR-STATE-BAD PASSED: the check fails on the queue valid register without reset"

four-state-netlist: $(four_state_netlist_source)
	scripts/four_state.sh --netlist $(NETLIST) build/four_state_gl/$(basename $(notdir $(NETLIST)))

four-state-final: final
	scripts/four_state.sh --netlist $(BUILD)/final/$(TOP)_final.v build/four_state_gl/$(TOP)_final

four-state-netlist-bad: $(four_state_netlist_source)
	rm -rf $(FOUR_STATE_BAD_DIR)
	mkdir -p $(FOUR_STATE_BAD_DIR)
	scripts/four_state_drop_reset.py $(NETLIST) '$(FOUR_STATE_BAD_FLOP)' $(FOUR_STATE_BAD_DIR)/netlist.v
	@if scripts/four_state.sh --netlist $(FOUR_STATE_BAD_DIR)/netlist.v $(FOUR_STATE_BAD_DIR) \
		> $(FOUR_STATE_BAD_DIR)/four_state.log 2>&1; then \
		echo "FOUR-STATE-NETLIST-BAD FAILED: the check passed a valid flop without reset"; exit 1; \
	fi; \
	grep -m 1 '^unknown core control output' $(FOUR_STATE_BAD_DIR)/seed1.log || true; \
	grep '^FOUR-STATE FAIL' $(FOUR_STATE_BAD_DIR)/four_state.log || true; \
	if ! grep -qE '^unknown core control output .* c0_q_valid [01x]{3}x ' $(FOUR_STATE_BAD_DIR)/seed1.log \
		|| ! grep -qE '^FOUR-STATE FAIL: [0-9]+ unknown values' $(FOUR_STATE_BAD_DIR)/seed1.log; then \
		echo "FOUR-STATE-NETLIST-BAD FAILED: the check failed, but not on an unknown c0_q_valid[0]"; exit 1; \
	fi; \
	rm -f $(FOUR_STATE_BAD_DIR)/netlist.v $(FOUR_STATE_BAD_DIR)/four_state.vvp; \
	echo "FOUR-STATE-NETLIST-BAD PASSED: the check fails on the flop without reset"

# SIGN-OFF
# Every stage to GDS, the project's own checks, then the whole sign-off run, for the base, each late
# change and the 900 MHz grade in turn. The levels run one after another, because the routing and repair
# stages of two levels would not fit in memory together.
.PHONY: signoff signoff-base
signoff-base: final clocks four-state four-state-final final-checks worst-paths
	signoff run signoff/vds.toml -j $(THREADS) --out build/signoff/vds

signoff: signoff-base
	$(MAKE) --no-print-directory $(addprefix signoff-eco-,$(ECO_NAMES))
	$(MAKE) --no-print-directory signoff-grade
