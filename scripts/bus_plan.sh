#!/usr/bin/env bash
# Transport bus plan
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --odb TOP.odb --timing DIR [--out FILE]" >&2
  echo "  --timing DIR  output of scripts/flat_timing.sh, whose func slow session timed the segments" >&2
  exit 2
}

fail() {
  echo "bus_plan: FAIL: $*"
  exit 1
}

# Parse options
odb=
timing=
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --odb) odb=${2:-}; shift 2 ;;
    --timing) timing=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$odb" ] && [ -n "$timing" ] || usage
[ -n "$out" ] || out=$timing/bus_plan.txt
segments=$timing/func_slow/segments.tsv

command -v openroad >/dev/null || fail "openroad is not on PATH"
[ -f "$odb" ] || fail "no database $odb"
[ -f "$segments" ] || fail "no segment timing $segments; run scripts/flat_timing.sh with mode func and corner slow"
grep -q "^flat_timing: done" "$timing/func_slow/sta.log" 2>/dev/null \
  || fail "the flat timing session that wrote $segments did not finish"

# Report the plan from the database and the segment timing
echo "bus_plan: $odb with $segments"
start=$(date +%s)
BUS_PLAN_ODB=$odb BUS_PLAN_SEGMENTS=$segments BUS_PLAN_REPEATERS=${out%.txt}_repeaters.tsv \
  openroad -exit -no_splash -threads 1 scripts/bus_plan.tcl >"$out" 2>&1
status=$?
echo "bus_plan: report in $out, repeaters in ${out%.txt}_repeaters.tsv, $(( $(date +%s) - start )) s"
grep -vE "^(\[INFO|\[WARNING|OpenROAD|Features|This program|license|Copyright)" "$out" | sed '/^$/N;/^\n$/D'
grep -qE "^(\[ERROR|Error)" "$out" && fail "openroad reported errors"
[ $status -eq 0 ] || fail "openroad exited with $status"
grep -q "^bus_plan: PASS" "$out" || fail "no result in $out"
