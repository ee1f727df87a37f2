#!/usr/bin/env bash
# Applies each deliberate fault to a scratch copy of the sources, builds the
# top-level bench against it and runs every bench run. A fault is caught when
# at least one run does not end in BENCH PASS. Usage: run_faults.sh [NAME...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tb/faults
threads=${THREADS:-4}
mkdir -p "$work"

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  for patch in "$root"/tests/faults/*.patch; do
    names+=("$(basename "$patch" .patch)")
  done
fi

read_design() {
  python3 - "$root/design.json" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "files":
    print(" ".join(bench["files"] + design["files"]))
elif sys.argv[2] == "inc":
    print(" ".join("-I" + path for path in bench["inc"] + design["inc"]))
elif sys.argv[2] == "top":
    print(bench["top"])
else:
    for entry in bench["plusargs"]:
        print(entry)
EOF
}

files=$(read_design files)
includes=$(read_design inc)
top=$(read_design top)
mapfile -t runs < <(read_design plusargs)
missed=0

for name in "${names[@]}"; do
  scratch=$work/$name
  rm -rf "$scratch"
  mkdir -p "$scratch"
  cp -r "$root/rtl" "$root/tb" "$root/design.json" "$scratch/"
  if ! patch -s -p1 -d "$scratch" < "$root/tests/faults/$name.patch"; then
    echo "$name: patch does not apply"
    missed=$((missed + 1))
    continue
  fi

  (cd "$scratch" && verilator --binary --timing -Wno-fatal --top-module "$top" $includes $files \
     --Mdir obj -o bench -j "$threads" > build.log 2>&1)
  if [ ! -x "$scratch/obj/bench" ]; then
    echo "$name: build failed, see $scratch/build.log"
    missed=$((missed + 1))
    continue
  fi

  caught=()
  for entry in "${runs[@]}"; do
    log=$scratch/run_$(echo "$entry" | tr -c 'A-Za-z0-9=\n' '_').log
    (cd "$scratch" && timeout 120 ./obj/bench $entry +period_ns=0.690 > "$log" 2>&1)
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      first=$(grep -m 1 "ERROR\|BENCH FAIL" "$log" | cut -c 1-160)
      caught+=("$entry")
      echo "$name: caught by '$entry': $first"
    fi
  done
  if [ ${#caught[@]} -eq 0 ]; then
    echo "$name: not caught"
    missed=$((missed + 1))
  else
    echo "$name: caught by ${#caught[@]} of ${#runs[@]} runs"
  fi
done

exit $((missed > 0))
