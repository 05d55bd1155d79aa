#!/usr/bin/env bash
# landing checks in five lanes side by side: the layouts of revision 3 on
# eight threads and those of the frozen levels and the kit update on six,
# each with its checks, and the benches, mutants and proofs beside them; each
# step runs even when an earlier one failed, and the last line counts them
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

# revision 3 from synthesis on the updated kit, its joint-detector views,
# the project's checks and the tree, macro-clock and scan_en checks seen to
# fail; the strict antenna deck (30 minutes), the hand-off views and the
# figure table run in make signoff. The register traces follow, once the
# layouts have left the cores.
layouts() {
  step layouts rev3-layout make rev3
  step layouts rev3-views make views-sct_top_rev3
  step layouts rev3-checks make -k rev3-route-check rev3-equiv rev3-scan-check rev3-reset-check rev3-flat-timing \
    rev3-top-tree-flat rev3-floorplan-check rev3-spare-check rev3-grid-check rev3-banned-check rev3-power-sources
  step layouts rev3-macro-clocks make rev3-macro-clocks rev3-macro-clock-probe
  step layouts rev3-tree-probe make rev3-tree-probe
  step layouts rev3-scan-enable-probe make rev3-scan-enable-probe

  # constraints and taps on the placed layouts
  step layouts partition-early signoff run signoff/sct_partition_rev3.toml --early build/sct_partition_rev3/results/3_place.def --out "$out/signoff/sct_partition_rev3.early"
  step layouts top-early signoff run signoff/sct_top_rev3.toml --early build/sct_top_rev3/results/3_place.def --out "$out/signoff/sct_top_rev3.early"

  step layouts rev3-trace make rev3-trace -o build/rev2/src/applied -o build/rev3/src/applied
}

# the frozen levels and the kit update by ECO on them, their views and the
# project's checks; the partition's two layouts must rebuild byte for byte
# as released, since no mend reached its RTL
released() {
  step released frozen-layout make gds eco THREADS=6
  step released frozen-views make views-sct_top views-sct_top_eco
  step released frozen-checks make -k released-layouts frozen-checks eco-checks power-sources THREADS=6
  step released frozen-early signoff run signoff/sct_top.toml --early build/sct_top/results/3_place.def --out "$out/signoff/sct_top.early"
}

# the model, and the benches, coverage and mutants of every revision on the
# RTL: revision 3's in one lane, revisions 1 and 2 in another
function_runs() {
  step function model python3 -m pytest -q model
  step function partition-function signoff run signoff/sct_partition.toml --only lock,design,bench,coverage --out "$out/signoff/sct_partition"
  step function rev3-partition-function signoff run signoff/sct_partition_rev3.toml -j 2 --only lock,design,bench,coverage,mutants --out "$out/signoff/sct_partition_rev3"
  step function rev3-top-function signoff run signoff/sct_top_rev3.toml -j 2 --only lock,design,bench,coverage,mutants --out "$out/signoff/sct_top_rev3"
}

earlier_revisions() {
  step earlier top-function signoff run signoff/sct_top.toml -j 2 --only lock,design,bench,coverage,mutants --out "$out/signoff/sct_top"
  step earlier rev2-model python3 -m pytest -q build/rev2/src/model
  step earlier rev2-function signoff run signoff/sct_top_rev2.toml --only lock,design,bench,coverage --out "$out/signoff/sct_top_rev2"
}

# revision 3 against revision 2: gate proofs, then the equivalence with cut
# points, which reads their results, and both seen to fail on a dropped
# enable term
proofs() {
  step proofs rev3-proofs make rev3-proofs
  step proofs rev3-rtl-equiv make rev3-rtl-equiv
  step proofs rev3-proof-probes make rev3-proof-probes proof-open-probe
}

# the revisions' sources are patched, and the kit's views and the kit
# update written, once ahead of the lanes that read them
step prepare sources make rev2-src rev3-src sram-views kit-update

layouts &
released &
function_runs &
earlier_revisions &
proofs &
wait

# the figure checks read the layouts' DEF, so they run after the lanes
step figures signoff-figure-probes make signoff-figure-probes

passed=0
failed=0
failures=()
for lane in prepare layouts released function earlier proofs figures; do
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
