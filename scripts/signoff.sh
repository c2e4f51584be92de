#!/usr/bin/env bash
# Runs the sign-off command at the levels named (both by default) and, with --checks, the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
jobs=${SIGNOFF_JOBS:-8}
failed=0

levels=()
run_checks=0
for argument in "$@"; do
  case "$argument" in
    --checks) run_checks=1 ;;
    topaz_ctx|topaz_rx) levels+=("$argument") ;;
    *) echo "signoff.sh: unknown argument $argument"; exit 2 ;;
  esac
done
if [ "${#levels[@]}" -eq 0 ] && [ "$run_checks" -eq 0 ]; then
  levels=(topaz_ctx topaz_rx)
  run_checks=1
fi

# SIGN-OFF COMMAND
for level in "${levels[@]}"; do
  start=$(date +%s)
  # SIGNOFF_RECORD=1 renews runs/signoff.csv from this run (--record)
  record=()
  [ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
  signoff run "signoff/$level.toml" -j "$jobs" "${record[@]}" --out "$out/$level" > "$out/$level.log" 2>&1
  status=$?
  verdict=$(grep -h '^SIGNOFF' "$out/$level.log" | tail -n 1)
  echo "$level: ${verdict:-no verdict} (exit $status, $(( ($(date +%s) - start) / 60 )) min)"
  [ "$status" -eq 0 ] || failed=$((failed + 1))
done

# PROJECT CHECKS
# The routed power run writes the workload activity that the IR check reads
default_checks="own-checks ir-current clock-trees gray-buses flat-timing scan-sim-ctx scan-sim-rx
  check-floorplan-ctx check-floorplan-rx"
if [ "$run_checks" -eq 1 ]; then
  checks=(${SIGNOFF_CHECKS:-$default_checks})
  for check in "${checks[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$check" POWER_STAGE=6_final SCAN_STAGE=6_final > "$out/$check.log" 2>&1; then
      echo "pass $check ($(( ($(date +%s) - start) / 60 )) min)"
    else
      echo "FAIL $check (see $out/$check.log)"
      failed=$((failed + 1))
    fi
  done
fi

echo "signoff: $failed failed"
[ "$failed" -eq 0 ]
