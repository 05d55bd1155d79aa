#!/usr/bin/env bash
# landing checks in three lanes side by side: the layouts with their checks
# on eight threads, and the benches, mutants and proofs beside them; each step
# runs even when an earlier one failed, and the last line counts them
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out/lanes"

step() {
  local lane=$1
  local name=$2
  shift 2
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - started))" >> "$out/lanes/$lane.status"
  else
    echo "FAIL $name $((SECONDS - started))" >> "$out/lanes/$lane.status"
  fi
}

# layouts at full size and the project's checks on them
layouts() {
  step layouts layout make gds
  step layouts floorplan-check make check-floorplan
  step layouts top-tm2-gds make top-check-gds
  step layouts partition-route-check python3 scripts/check_route.py --level sct_partition --build build/sct_partition
  step layouts top-route-check python3 scripts/check_route.py --level sct_top --build build/sct_top
  step layouts flat-timing make flat-timing
  step layouts spare-check make spare-check
  step layouts equivalence make equiv
  step layouts scan-shift make scan-check
  step layouts reset-unknown make reset-check
  step layouts views make views

  # the kit update by ECO at both levels, and the checks on its databases
  step layouts kit-update-eco make eco
  step layouts eco-checks make eco-checks

  # revision 2 by metal only on the top after the kit update, its checks and
  # each check seen to fail on its fault
  step layouts rev2-layout make rev2-synth rev2
  step layouts rev2-checks make rev2-checks
  step layouts rev2-probes make rev2-probes
  step layouts power-sources make power-sources

  # the released layouts rebuilt byte for byte
  step layouts released-layouts make released-layouts

  # revision 3 from synthesis on the updated kit, its joint-detector views,
  # the project's checks and the tree and macro-clock checks seen to fail;
  # the strict antenna deck (30 minutes) and the figure table, which needs
  # every hand-off view, run in make signoff
  step layouts rev3-layout make rev3
  step layouts rev3-views make views-sct_top_rev3
  step layouts rev3-checks make -k rev3-route-check rev3-equiv rev3-scan-check rev3-reset-check rev3-flat-timing \
    rev3-top-tree-flat rev3-floorplan-check rev3-spare-check rev3-grid-check rev3-banned-check rev3-power-sources
  step layouts rev3-macro-clocks make rev3-macro-clocks rev3-macro-clock-probe
  step layouts rev3-tree-probe make rev3-tree-probe
  step layouts rev3-scan-enable-probe make rev3-scan-enable-probe

  # constraints and taps on the placed layouts
  step layouts partition-early signoff run signoff/sct_partition.toml --early build/sct_partition/results/3_place.def --out "$out/signoff/sct_partition.early"
  step layouts top-early signoff run signoff/sct_top.toml --early build/sct_top/results/3_place.def --out "$out/signoff/sct_top.early"
}

# the model, and the benches, coverage and mutants of both revisions on the RTL
function_runs() {
  step function model python3 -m pytest -q model
  step function partition-function signoff run signoff/sct_partition.toml --only lock,design,bench,coverage --out "$out/signoff/sct_partition"
  step function top-function signoff run signoff/sct_top.toml -j 2 --only lock,design,bench,coverage,mutants --out "$out/signoff/sct_top"
  step function rev2-model python3 -m pytest -q build/rev2/src/model
  step function rev2-function signoff run signoff/sct_top_rev2.toml --only lock,design,bench,coverage --out "$out/signoff/sct_top_rev2"
  step function rev3-partition-function signoff run signoff/sct_partition_rev3.toml -j 2 --only lock,design,bench,coverage,mutants --out "$out/signoff/sct_partition_rev3"
  step function rev3-top-function signoff run signoff/sct_top_rev3.toml -j 2 --only lock,design,bench,coverage,mutants --out "$out/signoff/sct_top_rev3"
}

# revision 3 against revision 2: gate proofs, equivalence with cut points,
# each seen to fail on a dropped enable term, and the register traces of
# every locked run; then the sign-off figure checks seen to fail
proofs() {
  step proofs rev3-proofs make rev3-proofs
  step proofs rev3-rtl-equiv make rev3-rtl-equiv
  step proofs rev3-proof-probes make rev3-proof-probes proof-open-probe
  step proofs rev3-trace make rev3-trace -o build/rev2/src/applied -o build/rev3/src/applied
}

# the revisions' sources are patched once, ahead of the lanes that read them
step prepare sources make rev2-src rev3-src

layouts &
function_runs &
proofs &
wait

# the figure checks read the layouts' DEF, so they run after the lanes
step figures signoff-figure-probes make signoff-figure-probes

passed=0
failed=0
failures=()
for lane in prepare layouts function proofs figures; do
  echo "== lane $lane"
  if [ ! -s "$out/lanes/$lane.status" ]; then
    echo "   FAILED: the lane recorded no step"
    failed=$((failed + 1))
    failures+=("lane-$lane")
    continue
  fi
  while read -r verdict name seconds; do
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
      echo "   $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "   $name FAILED in $seconds s, last lines of $out/$name.log:"
      tail -25 "$out/$name.log" | sed 's/^/   | /'
    fi
  done < "$out/lanes/$lane.status"
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
