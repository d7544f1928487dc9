#!/usr/bin/env bash
# an ECO constraint file against its base: only the hold uncertainty and the data transition limit differ
set -u
base=$1
eco=$2
hold_ps=${HOLD_PS:-10}
transition_ps=${TRANSITION_PS:-110}

fail() {
  echo "eco sdc: FAIL, $eco: $1"
  exit 1
}

for file in "$base" "$eco"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

limits='^set_clock_uncertainty -hold |^set_max_transition [0-9.]+ \[current_design\]'
grep -Eq "^set_clock_uncertainty -hold $hold_ps \[get_clocks clk\]$" "$eco" || fail "no hold uncertainty of $hold_ps ps"
grep -Eq "^set_max_transition $transition_ps \[current_design\]$" "$eco" || fail "no transition limit of $transition_ps ps"
if ! difference=$(diff <(grep -Ev "$limits" "$base") <(grep -Ev "$limits" "$eco")); then
  echo "$difference"
  fail "differs from $base in $(grep -c '^[<>]' <<< "$difference") lines beside the two limits"
fi
echo "eco sdc: PASS, $eco is $base with $hold_ps ps of hold uncertainty and $transition_ps ps of data transition"
