# Top-level targets: model, unit, bench, flow, ci, signoff
.PHONY: all model unit bench flow ci ci-parts ci-scan-check ci-reset-check signoff signoff-frozen signoff-frozen-run eco-half signoff-function checks-final checks-final-run release clean

all: flow

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= build/signoff
# Extra flags of the whole sign-off runs: make release sets --release, and six jobs for each of the
# two runs that it puts side by side.
SIGNOFF_FLAGS ?=
RELEASE_JOBS ?= 6

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/views.mk
include flow/checks.mk
include eco/eco.mk
include $(wildcard tests/unit/*.mk)

# CHECKS ON EVERY LANDING
# make ci runs its parts side by side: the function checks beside synthesis and placement, the reset
# check once synthesis is done, and the placed checks together. The job counts keep each phase
# within 15 cores: the function checks on 5 and placement on the flow's 8 threads beside the reset
# and floorplan checks, then the early run on 6 and the scan check beside the placement check. -k
# lets every part finish, so that one run shows every failure, and make still fails.
CI_JOBS ?= 6
CI_SIGNOFF_JOBS ?= 5

ci:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target --no-print-directory ci-parts SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)

ci-parts: model signoff-function flow-ci ci-scan-check ci-reset-check

# The reset check runs again on the stitched netlist that the scan check writes, because the chain
# ends decide whether scan_out is known after reset and the synthesized netlist has no chains.
ci-scan-check: $(FLOW_BUILD)/3_place.odb
	$(MAKE) --no-print-directory scan-check
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(CHECKS_BUILD)/scan/imd_scan.v CHECKS_BUILD=$(CHECKS_BUILD)/placed

ci-reset-check: $(FLOW_BUILD)/1_synth.v
	$(MAKE) --no-print-directory reset-check

signoff-function:
	signoff run signoff/imd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/imd.function

# FULL SIGN-OFF
# SUBMAKE keeps make -n from running the sign-off line, which it would for a line naming $(MAKE).
SUBMAKE = $(MAKE)

# The scan shift and reset checks run again on the routed netlist, then the clock, cell and power
# checks that need the extracted database. Each runs whatever the others give.
checks-final: flow
	$(SUBMAKE) checks-final-run

checks-final-run:
	status=0; \
	$(MAKE) -k checks SCAN_ODB=$(FLOW_BUILD)/6_final.odb RESET_NETLIST=$(FLOW_BUILD)/6_final.v || status=1; \
	$(MAKE) -k clock-check cell-check power-check || status=1; \
	exit $$status

# make signoff builds the flow, then runs two halves side by side. The frozen half writes its views
# beside the sign-off of the frozen database and then runs its own checks. The ECO half builds the ECO
# and then writes its views and runs the audit and sign-off beside the ECO's own checks. The views are
# deliverables that neither sign-off reads, so no sign-off waits for them. Each part runs whatever the
# others give, and make still fails if any part fails. The frozen sign-off (six jobs) goes beside the
# ECO (eight threads), and its own checks (four threads) beside the ECO's sign-off and own checks.
signoff: flow
	$(SUBMAKE) -k -j 2 --no-print-directory signoff-frozen eco-half

signoff-frozen:
	status=0; \
	$(SUBMAKE) -k -j 2 --no-print-directory views signoff-frozen-run || status=1; \
	$(SUBMAKE) checks-final-run || status=1; \
	exit $$status

signoff-frozen-run:
	signoff run signoff/imd.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/imd

eco-half:
	$(SUBMAKE) --no-print-directory eco
	$(SUBMAKE) -k -j 4 --no-print-directory eco-views eco-final-run

# RELEASE
# The whole sign-off of both configurations with the release bars, from a clean checkout.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=$(RELEASE_JOBS)

clean:
	rm -rf build/*
