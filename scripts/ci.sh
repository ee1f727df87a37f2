#!/usr/bin/env bash
# runs every step even after a failure, so one landing shows all that is broken
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - started)) s, last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/  /'
  fi
}

# a sign-off run with --only passes when its verdict is PARTIAL or OPEN
signoff_partial() {
  signoff run signoff/classifier.toml -j "$threads" "$@"
}

# reference model
step model python3 -m pytest -q tests/model

# testbench, coverage and mutants on the RTL
step function signoff_partial --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# layout at full size through detailed routing, and the final database
step flow make THREADS="$threads" final gds views

# placed design against the floorplan and scan targets, and constraints before routing
step floorplan make THREADS="$threads" check-floorplan check-floorplan-bad
step early signoff_partial --early build/flow/place/classifier.def --out build/signoff/ci_early

# routed design: manufacturability rules, equivalence to the RTL, own checks
step rules make THREADS="$threads" check-rules check-rules-bad
step equivalence make THREADS="$threads" equiv-place CHECK_DATABASE=build/flow/final/classifier.odb
step own_checks make THREADS="$threads" own-checks CHECK_DATABASE=build/flow/final/classifier.odb

# the routed design: slack, structure, constraints that reach every endpoint and match real paths, legal
# macros and a connected grid. On a clean checkout at 6 threads this step took 17 minutes, most of it the
# timing audit behind constrained and exceptions, and the whole of CI 38 minutes, over its 30-minute aim.
# The routing check would add 16 minutes more, so unrouted nets, opens and shorts are judged by the whole
# sign-off run of make signoff, and the router's own markers by own_checks here
step routed signoff_partial --only slack,structure,constrained,exceptions,macros,grid --out build/signoff/ci_routed

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
