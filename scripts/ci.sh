#!/usr/bin/env bash
# landing checks: each step runs even when an earlier one failed, and the last line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - started)) s, last lines of $out/$name.log:"
    tail -25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# reference model
step model python3 -m pytest -q model

# function: lock, design description, bench and coverage at both levels, mutants at the top
step partition-function signoff run signoff/sct_partition.toml --only lock,design,bench,coverage --out "$out/signoff/sct_partition"
step top-function signoff run signoff/sct_top.toml --only lock,design,bench,coverage,mutants --out "$out/signoff/sct_top"

# layout at full size to GDS at both levels, then its own targets
step layout make gds
step floorplan-check make check-floorplan
step top-tm2-gds make top-check-gds
step partition-route-check python3 scripts/check_route.py --level sct_partition --build build/sct_partition
step top-route-check python3 scripts/check_route.py --level sct_top --build build/sct_top
step flat-timing make flat-timing
step spare-check make spare-check

# the flow's last netlists against the RTL, scan shift through every chain, reset from unknown
step equivalence make equiv
step scan-shift make scan-check
step reset-unknown make reset-check

# the joint-detector pin order and black box against the committed views
step views make views

# the kit update by ECO at both levels, and the project's checks on the ECO databases
step kit-update-eco make eco
step eco-checks make eco-checks

# revision 2 by metal only on the top after the kit update, its checks, each
# check seen to fail on its fault, and its bench and coverage
step rev2-layout make rev2-synth rev2
step rev2-model python3 -m pytest -q build/rev2/src/model
step rev2-checks make rev2-checks
step rev2-probes make rev2-probes
step rev2-function signoff run signoff/sct_top_rev2.toml --only lock,design,bench,coverage --out "$out/signoff/sct_top_rev2"
step power-sources make power-sources

# the released layouts rebuilt byte for byte
step released-layouts make released-layouts

# constraints and taps on the placed layouts
step partition-early signoff run signoff/sct_partition.toml --early build/sct_partition/results/3_place.def --out "$out/signoff/sct_partition.early"
step top-early signoff run signoff/sct_top.toml --early build/sct_top/results/3_place.def --out "$out/signoff/sct_top.early"

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
