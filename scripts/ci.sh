#!/usr/bin/env bash
# runs every step even after a failure, so one landing shows all that is broken
set -u
cd "$(dirname "$0")/.."

# thread budget
total_threads=${CI_THREADS:-15}
flow_threads=${FLOW_THREADS:-8}
function_threads=$((total_threads - flow_threads - 3))
if [ "$flow_threads" -lt 2 ] || [ "$function_threads" -lt 1 ]; then
  echo "ci: CI_THREADS must exceed FLOW_THREADS by 4 or more, and FLOW_THREADS be 2 or more"
  exit 1
fi
routing_threads=$(((flow_threads + 1) / 2))
constrained_threads=$((flow_threads - routing_threads))

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
steps=()
trap 'trap - INT TERM; kill 0' INT TERM

# step NAME NEEDS AFTER COMMAND...: runs COMMAND into NAME.log once every step of NEEDS has passed and
# every step of AFTER has ended, and writes NAME.status. AFTER hands over threads and folders, not data.
# A step whose need failed is not run and counts as failed, because its make would rebuild the flow
# beside the other steps
step() {
  local name=$1 needs=$2 after=$3
  shift 3
  steps+=("$name")
  (
    for other in ${needs//,/ } ${after//,/ }; do
      until [ -f "$log_dir/$other.status" ]; do sleep 5; done
    done
    for other in ${needs//,/ }; do
      if ! grep -q '^passed' "$log_dir/$other.status"; then
        echo "not run, as $other failed" > "$log_dir/$name.log"
        echo "failed 0" > "$log_dir/$name.status"
        echo "ci: $name not run, as $other failed"
        exit 0
      fi
    done
    echo "ci: $name started at $SECONDS s"
    local started=$SECONDS result=failed
    "$@" > "$log_dir/$name.log" 2>&1 && result=passed
    echo "$result $((SECONDS - started))" > "$log_dir/$name.status"
    echo "ci: $name $result in $((SECONDS - started)) s"
  ) &
}

# a sign-off run with --only or --early passes when its verdict is PARTIAL or OPEN
# $1 configuration, $2 cores, then the run's options
signoff_partial() {
  local config=$1 cores=$2
  shift 2
  signoff run "signoff/$config.toml" -j "$cores" "$@"
}

# CI has the cores for one full-size layout at the thread count of make signoff, which a release's routed
# database depends on. It lays out release 2.0, the compact derivative, judges its database, and keeps the
# lock, design and bench of all six releases. The layouts of releases 1.0 to 1.4 are left to make signoff,
# which rebuilds them and holds them to the digests of their release runs, and so is the comparison of
# release 2.0's ports and pin order with release 1.3's (its own check and sign-off's frozen check), since
# release 1.3 is not built here.
# At CI_THREADS=15 and FLOW_THREADS=8, the model tests (1 thread) and the function steps (4 and 3) run
# beside place and flow (8), and floorplan (1) and early (2) on the placed design. The flow's 8 threads then
# go to routing (4) and constrained (4), and routing's 4 to routed once it ends; the floorplan step's one
# goes to rules, equivalence and own_checks in turn.
# On a clean checkout of commit 3d681bb with an empty home folder and nothing else running, all 19 steps
# passed in 2436 s (40.6 min), routed waiting for the function steps and the unit step (1757 s) and taking
# their threads; it now follows routing (ended at 1061 s), so the longest chain there would be place, flow
# and constrained (1785 s). Commit 68c00c9 passed all 19 in 2865 s on the same machine while the host took
# up to 13% of its time away (steal), every step slower than before, with that chain the longest.

step model "" "" python3 -m pytest -q tests/model
step function "" "" signoff_partial classifier "$function_threads" --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function
step sources "" "" make fast-design fast2-design eco2-design compact-design
step function_releases sources function signoff_partial classifier_eco1 "$function_threads" --only lock,design,bench \
  --out build/signoff/ci_function_eco1
step function_fast sources function_releases signoff_partial classifier_fast "$function_threads" --only lock,design,bench \
  --out build/signoff/ci_function_fast
step function_fast2 sources function_fast signoff_partial classifier_fast2 "$function_threads" --only lock,design,bench \
  --out build/signoff/ci_function_fast2
step function_eco2 sources function_fast2 signoff_partial classifier_eco2 "$function_threads" --only lock,design,bench \
  --out build/signoff/ci_function_eco2
step function_compact sources function_eco2 signoff_partial classifier_compact "$function_threads" \
  --only lock,design,bench --out build/signoff/ci_function_compact
step unit sources function_compact make THREADS=2 eco2-unit eco2-model eco3-unit eco3-model

# release 2.0 at full size: placement, then detailed routing, the final database and views
step place sources "" make THREADS="$flow_threads" compact-run-place
step flow place "" make THREADS="$flow_threads" compact

# placed design against the floorplan and scan targets, and constraints before routing
step floorplan place "" make THREADS=1 compact-run-check-floorplan compact-run-check-floorplan-bad
step early place model signoff_partial classifier_compact 2 --early build/compact/flow/place/classifier.def \
  --out build/signoff/ci_early

# routed design: every net routed with no open or short, slack, structure, constraints that reach every
# endpoint and match real paths, legal macros and a connected grid
step routing flow "" signoff_partial classifier_compact "$routing_threads" --only routing --out build/signoff/ci_routing
step constrained flow "" signoff_partial classifier_compact "$constrained_threads" --only constrained,exceptions \
  --out build/signoff/ci_constrained
step routed flow routing signoff_partial classifier_compact "$routing_threads" --only slack,structure,macros,grid \
  --out build/signoff/ci_routed

# routed design: manufacturability rules, equivalence to the RTL, own checks. own_checks comes after
# equivalence, which writes the routed netlist that both read
step rules flow floorplan make THREADS=1 compact-run-check-rules compact-run-check-rules-bad
step equivalence flow rules make THREADS=1 compact-run-equiv-place
step own_checks flow equivalence make THREADS=1 compact-ci-checks

wait

# a step that left no status was stopped from outside
status_of() {
  cat "$log_dir/$1.status" 2>/dev/null || echo "failed 0"
}

passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  read -r result seconds < <(status_of "$name")
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/  /'
  fi
done

echo "ci: times"
for name in "${steps[@]}"; do
  read -r result seconds < <(status_of "$name")
  printf 'ci:   %-16s %-7s %5d s\n' "$name" "$result" "$seconds"
done
printf 'ci:   %-16s %-7s %5d s\n' whole "" "$SECONDS"

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
