#!/usr/bin/env bash
# Checks run at every landing; each step is a make target. A step that fails
# or cannot run counts as failed, and the script exits non-zero.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# model and unit tests
step model-check make -s model-check
step cases make -s cases
step unit make -s unit
step formal-mutant94 make -s formal-mutant94
step bench-lanes make -s bench-lanes

# bench, mutants and the specification's limits
step bench make -s bench
step bench-assertions bash tests/faults/bench_assertions.sh
step mid-brick-cases bash tests/faults/mid_brick_cases.sh
step bench-kplane make -s bench-kplane
step status-check make -s status-check
step status-release24 bash tests/faults/status_release24.sh
step powerup-check make -s powerup-check
step powerup-release24 bash tests/faults/powerup_release24.sh
step signoff-function make -s signoff-ci

# layout at full size through detailed routing
step synth make -s synth
step place make -s place
step signoff-early make -s signoff-early
step targets make -s targets
step route make -s route views
step view-check make -s view-check
step route-check python3 scripts/check_route.py --log build/cinclodes_tsdf/eco.log
step hold-buffers make -s hold-buffers
step clock-check make -s clock-check
step slices-routed make -s slices-check SLICES_DEF=build/cinclodes_tsdf/final.def
step hash-channel make -s hash-channel
step supply-check make -s supply-check
step spare-report make -s spare-report
step metal-eco-trial bash scripts/trial_eco.sh apb
step metal-eco-trial-lane bash scripts/trial_eco.sh lane
step scan-faults bash tests/faults/scan_faults.sh build/trials/lane/build/cinclodes_tsdf/metal_eco trial_lane
step metal-eco-pclk bash tests/faults/scan_pclk.sh
step spare-reset-path bash tests/faults/spare_reset_path.sh
step metal-eco-refusal bash tests/faults/metal_eco_refusal.sh
step footprint-fault bash tests/faults/footprint_check.sh
step grade-configs bash -c 'for config in signoff/cinclodes_tsdf.toml signoff/cinclodes_tsdf_1p5ghz.toml; do signoff validate $config || exit 1; done; make -s -n GRADE=1p5ghz views > build/ci/grade_1p5ghz_plan.txt'
step equivalence make -s equivalence

echo "$passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
  exit 1
fi
