.DEFAULT_GOAL := help

include flow/flow.mk

.PHONY: help
help:
	@echo "flow:   synth-ctx floorplan-ctx place-ctx cts-ctx route-ctx finish-ctx views-ctx"
	@echo "        synth-rx  floorplan-rx  place-rx  cts-rx  route-rx  finish-rx"
	@echo "checks: ci-place check-place-ctx check-place-rx check-floorplan-ctx check-floorplan-rx"
	@echo "        check-floorplan-fault"
	@echo "clean:  clean-ctx clean-rx"

# CONTINUOUS INTEGRATION
# The landing checks: model self-test, lock, design, bench and mutants of both
# levels, the partition through global placement with its checks, and the early
# constraint checks of both levels.
.PHONY: ci
ci:
	bash scripts/ci.sh
