#!/usr/bin/env bash
# the checks of a landing, each step counted; the last line is the count
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL"
  fi
}

signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)"
}

mkdir -p build/ci
for level in stripe_channel pavonite_rce; do
  step "$level function" signoff_step build/ci/$level.function.log signoff/$level.toml \
    --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci/$level.function -j "$CI_CORES"
done
step "four-state reset simulation" make --no-print-directory reset-sim
step "reset simulation on a netlist without a reset" make --no-print-directory reset-sim-faults
step "stripe_channel global placement" make --no-print-directory ci-place
step "pavonite_rce synthesis" make --no-print-directory top-netlist
step "stripe_channel early" signoff_step build/ci/stripe_channel.early.log signoff/stripe_channel.toml \
  --early "$CHANNEL_PLACED" -j "$CI_CORES"
step "pavonite_rce early" signoff_step build/ci/pavonite_rce.early.log signoff/pavonite_rce.toml \
  --early "$TOP_SYNTH" -j "$CI_CORES"
step "stripe_channel floorplan" make --no-print-directory check-floorplan-channel
step "floorplan check on a faulty layout" make --no-print-directory check-floorplan-faults

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
