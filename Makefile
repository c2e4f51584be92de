.DEFAULT_GOAL := help

include flow/flow.mk

.PHONY: help
help:
	@echo "flow:   synth-ctx floorplan-ctx place-ctx cts-ctx route-ctx finish-ctx views-ctx eco-ctx"
	@echo "        synth-rx  floorplan-rx  place-rx  cts-rx  route-rx  finish-rx  eco-rx"
	@echo "        finish-all handoff handoff-views signoff"
	@echo "checks: ci-place check-place-ctx check-place-rx check-floorplan-ctx check-floorplan-rx"
	@echo "        check-reset-4state check-stage-count power-idle scan-sim-ctx scan-sim-rx"
	@echo "        clock-trees gray-buses gray-buses-table flat-timing ir-current handoff-readback"
	@echo "faults: check-floorplan-fault check-floorplan-rx-fault check-scan-fault check-lockup-fault scan-sim-fault own-checks-fault"
	@echo "        phys-checks-fault handoff-readback-fault power-idle-routed-fault"
	@echo "clean:  clean-ctx clean-rx"

# CONTINUOUS INTEGRATION
# The landing checks: model self-test, lock, design, bench and mutants of both
# levels, the partition through global placement with its checks, and the early
# constraint checks of both levels.
.PHONY: ci
ci:
	bash scripts/ci.sh
