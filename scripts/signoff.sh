#!/usr/bin/env bash
# Full sign-off of the routed design
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
variant=${FLOW_VARIANT:-base}
results=build/flow/results/asap7/sikkim_ddp/$variant
reports=build/flow/reports/asap7/sikkim_ddp/$variant
passed=0
failed=0

# Run one check and count it
step() {
  local name=$1
  shift
  echo "signoff: $name"
  local start=$SECONDS
  if "$@"; then
    echo "signoff: $name passed ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "signoff: $name FAILED ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

# Pass the step only on the command's own SIGNOFF PASS; SIGNOFF OPEN, a
# crash or a missing verdict fails it
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  grep -q '^SIGNOFF PASS' "$log"
}

mkdir -p build/tests

# The sign-off command on the final database
# RECORD=1 renews runs/signoff.csv from this run's figures.
step command verdict build/tests/signoff_full.log \
  signoff run signoff/sikkim_ddp.toml -D results=$results --out build/signoff/full -j "$cores" ${RECORD:+--record}

# The project's own checks on the final database and netlist
step floorplan scripts/check_floorplan $results/6_final.odb
step cells scripts/cell_report.tcl $results/6_final.odb
step clock_tree test -s $reports/4_cts_clock.txt
step scan_shift scripts/scan_shift.sh $results/6_final.v
step reset_xcheck scripts/reset_xcheck.sh $results/6_final.v

echo "signoff: $passed passed, $failed failed"
[[ $failed == 0 ]]
