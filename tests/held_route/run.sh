#!/usr/bin/env bash
# The ECO's held route (flow/lib/held_route.tcl) on the flow's gcd example: two of every three routed signal nets are
# retyped as clock nets and held with their wires, the third loses its wires and is routed again, a routed net is
# given a short across a held wire (tests/cases/held_route_short.tcl), the rule check's markers between held and
# routed nets are routed again, none may be left, and every held net must keep its wire segments.
set -u
cd "$(dirname "$0")/../.."

work=$PWD/build/held_route
flow=${FLOW_HOME:-/opt/orfs/flow}
threads=4
for tool in openroad make python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "held route: FAIL, no $tool"
    exit 1
  fi
done
if [ ! -f "$flow/designs/asap7/gcd/config.mk" ]; then
  echo "held route: FAIL, no gcd example at $flow/designs/asap7/gcd"
  exit 1
fi
rm -rf $work
mkdir -p $work

# the example routed by the flow, in a folder of its own
if ! (cd $flow && timeout 1800 make DESIGN_CONFIG=designs/asap7/gcd/config.mk WORK_HOME=$work/gcd NUM_CORES=$threads \
    route) > $work/gcd.log 2>&1; then
  tail -n 20 $work/gcd.log
  echo "held route: FAIL, the gcd example did not route"
  exit 1
fi
routed=$work/gcd/results/asap7/gcd/base/5_2_route.odb
if [ ! -f "$routed" ]; then
  echo "held route: FAIL, no routed database $routed"
  exit 1
fi

if ! ROUTED=$routed WORK=$work timeout 1800 openroad -exit -no_init -threads $threads tests/held_route/prepare.tcl \
    > $work/prepare.log 2>&1; then
  tail -n 20 $work/prepare.log
  echo "held route: FAIL, step prepare"
  exit 1
fi
if ! WORK=$work timeout 3600 openroad -exit -no_init -threads $threads tests/held_route/route.tcl > $work/route.log 2>&1; then
  tail -n 20 $work/route.log
  echo "held route: FAIL, step route"
  exit 1
fi
grep -E '^(held route|prepare)' $work/prepare.log $work/route.log | sed 's|^[^:]*:||'

# the case's short must be found, and no marker between clock and signal nets may be left
if ! grep -q '^held route: check of injected.odb in [0-9]* windows, [1-9][0-9]* markers between clock and signal nets.*Short' $work/route.log; then
  echo "held route: FAIL, the rule check did not find the case's short"
  exit 1
fi
if ! grep -q '^held route: 0 markers between clock and signal nets left, 0 on' $work/route.log; then
  echo "held route: FAIL, markers between held and routed nets remain"
  exit 1
fi
status=0
python3 scripts/check_eco_clock_routes.py $work/held.def $work/final.def \
  $flow/platforms/asap7/lef/asap7_tech_1x_201209.lef > $work/check.log 2>&1 || status=1
tail -n 1 $work/check.log
if [ $status -ne 0 ] || ! tail -n 1 $work/check.log | grep -q ': PASS'; then
  echo "held route: FAIL, held nets routed differently"
  exit 1
fi
echo "held route: PASS"
