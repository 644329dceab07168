#!/usr/bin/env bash
# Continuation checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

# Run one named check and keep score
run_check() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Judge a signoff verdict from its last line
signoff_check() {
  local log="build/ci/$1.log"
  shift
  mkdir -p build/ci
  signoff run "$@" -j "${threads}" 2>&1 | tee "${log}"
  local verdict
  verdict="$(tail -n 1 "${log}")"
  case "${verdict}" in
    "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return 0 ;;
    *) return 1 ;;
  esac
}

# Check function and coverage at every level
for level in tru_slice tru_filter tru; do
  run_check "function-${level}" signoff_check "function-${level}" \
    "signoff/${level}.toml" --only lock,design,bench,mutants,coverage --out "build/signoff-ci/${level}.function"
done

# See the bench's slice clock and round-robin checks fail on their bad inputs
run_check "bench-cases" make -s bench-cases SIM_THREADS=3

# Write the budget views of the committed slice view, and see the writer refuse an arc that no budget covers
# At a mean latency of 346.8 ps and the slice's and the top's constraints, the early side's outputs leave at
# (346.8 + 8 + 3 - 5) / 0.95 ps, and every input's setup check is 1000 - 25 - 346.8 - 775 + 3 ps and its hold
# check 346.8 + 20 - 8 + 5 ps.
budget_view_case() {
  local dir=build/ci/budget_view
  mkdir -p "${dir}"
  printf 'mean 346.80\n' > "${dir}/tru_slice_SS.latency"
  python3 flow/budget_view.py views/tru_slice_SS.lib "${dir}/tru_slice_SS.latency" constraints/tru_slice.func.sdc \
    constraints/tru.func.sdc min "${dir}/good.lib" || return 1
  head -n 1 "${dir}/good.lib" | grep -q 'clock to output 371.37 ps, input setup -143.80 ps, input hold 363.80 ps' || {
    echo "budget view: unexpected values: $(head -n 1 "${dir}/good.lib")"; return 1; }
  sed '0,/timing_type : rising_edge;/s//timing_type : combinational;/' views/tru_slice_SS.lib > "${dir}/bad_view.lib"
  if python3 flow/budget_view.py "${dir}/bad_view.lib" "${dir}/tru_slice_SS.latency" constraints/tru_slice.func.sdc \
      constraints/tru.func.sdc min "${dir}/bad.lib" > "${dir}/bad.log" 2>&1; then
    echo "budget view: a combinational arc was not refused"; return 1
  fi
  grep -q 'which the budget does not cover' "${dir}/bad.log" || { cat "${dir}/bad.log"; return 1; }
  echo "budget view: values as expected, and the bad view refused: $(tail -n 1 "${dir}/bad.log")"
}
run_check "budget-view" budget_view_case

# Build both partitions through placement, and synthesize the top
# The filter is placed so that its early check sees the scan chains, which the functional mode's scan-input
# exception needs to match a path.
run_check "flow-tru_slice" make -s place-tru_slice THREADS="${threads}"
run_check "flow-tru_filter" make -s place-tru_filter THREADS="${threads}"
run_check "synth-tru" make -s synth-tru THREADS="${threads}"

# Hold the placed slice to the floorplan and scan targets
run_check "floorplan-tru_slice" openroad -no_init -no_splash -exit -python scripts/check_floorplan.py tru_slice

# See the floorplan check fail on settings that break the targets
expect_failure() {
  if "$@"; then
    echo "expected a failure and saw none"
    return 1
  fi
  return 0
}
run_check "floorplan-bad-settings" expect_failure openroad -no_init -no_splash -exit -python \
  scripts/check_floorplan.py tru_slice --settings tests/cases/check_floorplan_bad_slice.tcl

# Judge constraints early at every level
run_check "early-tru_slice" signoff_check early-tru_slice \
  signoff/tru_slice.toml --early build/tru_slice/3_place.odb
run_check "early-tru_filter" signoff_check early-tru_filter \
  signoff/tru_filter.toml --early build/tru_filter/3_place.odb
run_check "early-tru" signoff_check early-tru \
  signoff/tru.toml --early build/tru/1_synth.v

echo "failed checks: ${failures[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
