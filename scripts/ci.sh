#!/usr/bin/env bash
# every check of a landing, each one run even when an earlier one fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "ci: $name started"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, see build/ci/$name.log"
  fi
}

# the bank table and the cases are generated files: regenerate and compare
bank_table() {
  python3 model/bank_table.py && git diff --exit-code -- model/bank_table.json rtl/common/dtu_bank_table_pkg.sv
}

# the top is judged early on its synthesized netlist, the lane on its placed database
top_early() {
  make build/dtu_top/synth.v && signoff run signoff/dtu_top.toml --early build/dtu_top/synth.v --out build/signoff/ci_top_early
}

step model python3 model/dtu_model.py --check
step bank_table bank_table
step cases python3 model/gen_cases.py --check
step bounds python3 model/check_bounds.py
step transform bash tests/transform/run.sh
step lane_loop bash tests/lane/run.sh
step fourstate sh tests/fourstate/run.sh
step arming bash tests/arming/run.sh
step held_route bash tests/held_route/run.sh
step signoff_lane signoff run signoff/dtu_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane
step signoff_top signoff run signoff/dtu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step lane_place make ci-place
step scan_lane sh tests/scan/run.sh lane
step floorplan make check-floorplan
step lane_early signoff run signoff/dtu_lane.toml --early build/dtu_lane/place.odb --out build/signoff/ci_lane_early
step top_early top_early

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
