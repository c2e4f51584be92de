#!/usr/bin/env bash
# Runs the landing checks of both levels and prints one line per check with a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
flow_cores=${CI_FLOW_CORES:-6}
signoff_cores=${CI_SIGNOFF_CORES:-3}

# STEP RUNNER
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start)) s" > "$out/$name.result"
  else
    echo "FAIL $name $((SECONDS - start)) s (see $out/$name.log)" > "$out/$name.result"
    tail -n 20 "$out/$name.log"
  fi
}

signoff_checks() {
  signoff run "signoff/$1.toml" --only "$2" -j "$signoff_cores" --out "$out/$1.$3"
}

# The top's mutants set the length of CI, so its coverage runs after the partition's checks
partition_chain() {
  run_step function_topaz_ctx signoff_checks topaz_ctx lock,design,bench,coverage,mutants function
  run_step coverage_topaz_rx signoff_checks topaz_rx coverage coverage
}

flow_chain() {
  run_step ci_place make --no-print-directory ci-place NUM_CORES="$flow_cores"
  run_step derated_model_fault make --no-print-directory derated-model-fault NUM_CORES=1
  run_step early_topaz_ctx signoff run signoff/topaz_ctx.toml --early build/topaz_ctx/results/3_3_place_gp.odb \
    --out "$out/topaz_ctx.early"
  run_step synth_topaz_rx make --no-print-directory synth-rx VIEW_STAGE=3_3_place_gp NUM_CORES="$flow_cores"
  run_step early_topaz_rx signoff run signoff/topaz_rx.toml --early build/topaz_rx/results/1_2_yosys.v \
    --out "$out/topaz_rx.early"
}

rm -f "$out"/*.result

# CHECKS
run_step model /usr/bin/python3 -m pytest -q -p no:cacheprovider model/test_model.py &
run_step function_topaz_rx signoff_checks topaz_rx lock,design,bench,mutants function &
partition_chain &
flow_chain &
wait

# SUMMARY
passed=0
failed=0
for name in model function_topaz_rx function_topaz_ctx coverage_topaz_rx ci_place derated_model_fault early_topaz_ctx synth_topaz_rx early_topaz_rx; do
  if [ ! -f "$out/$name.result" ]; then
    echo "FAIL $name did not run"
    failed=$((failed + 1))
    continue
  fi
  cat "$out/$name.result"
  case $(cut -d' ' -f1 "$out/$name.result") in
    pass) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
grep -h "^SIGNOFF" "$out"/function_*.log "$out"/coverage_*.log "$out"/early_*.log 2>/dev/null || true
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
