#!/usr/bin/env bash
# Girder-MDX landing checks
#
# Steps run in four parallel lanes: the bench at each level (with mutants at the top), the partition's
# flow to global placement with its checks, and the top's flow to placement
# with its checks. CI_CORES is the machine's share for the whole run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cores=${CI_CORES:-$(nproc)}
work=${CI_WORK:-$root/build/flow_top/ci}
flow_cores=$(( cores >= 12 ? (cores - 2) / 3 : (cores >= 4 ? cores / 2 : 1) ))
bench_cores=$(( cores >= 12 ? 2 : 1 ))
rm -rf "$work"
mkdir -p "$work/steps"
: "${FLOW_HOME:?ci: FLOW_HOME is not set}"
# Run every make below as a fresh one, outside the make that started CI
unset MAKEFLAGS MFLAGS MAKELEVEL
dont_use=$(make -s --eval 'show-dont-use: ; @echo $(FLOW_DONT_USE)' -f flow/common/dont_use.mk show-dont-use)
[ -n "$dont_use" ] || { echo "ci: no FLOW_DONT_USE in flow/common/dont_use.mk"; exit 1; }
start=$(date +%s)

# Run one step, log it and record its verdict
step() {
  local name=$1
  shift
  local log=$work/steps/$name.log
  local begin
  begin=$(date +%s)
  echo "ci: start $name"
  if "$@" >"$log" 2>&1; then
    echo pass >"$work/steps/$name.status"
    echo "ci: pass  $name ($(( $(date +%s) - begin )) s)"
    return 0
  fi
  echo fail >"$work/steps/$name.status"
  echo "ci: FAIL  $name ($(( $(date +%s) - begin )) s), last lines of $log:"
  tail -5 "$log" | sed 's/^/ci:   /'
  return 1
}

# Mark a step that could not start because an earlier one failed
skipped() {
  echo fail >"$work/steps/$1.status"
  echo "ci: FAIL  $1 (not run: $2 failed)"
}

# Fail on any match of a pattern in the named logs
no_match() {
  local what=$1 pattern=$2
  shift 2
  local found file
  for file in "$@"; do
    [ -f "$file" ] || { echo "no log $file to search for $what"; return 1; }
  done
  found=$(grep -HnE "$pattern" "$@" | head -20)
  if [ -n "$found" ]; then
    echo "$what:"
    echo "$found"
    return 1
  fi
  echo "no $what in $*"
}

# Bench and coverage on the RTL, and at the top its mutants, which draw over
# every module of both levels
signoff_bench() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$bench_cores" --only lock,design,bench,coverage \
    --out "$work/signoff_${level}_bench"
}

signoff_mutants() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$flow_cores" --only lock,design,bench,coverage,mutants \
    --out "$work/signoff_${level}_mutants"
}

# Partition: flow through global placement to a legal placement, then its
# checks, which need cells on their rows
part_results=$work/flow_part/results/asap7/mdx_part/base
part_logs=$work/flow_part/logs/asap7/mdx_part/base
part_orfs=(make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/mdx_part/config.mk" WORK_HOME="$work/flow_part"
  NUM_CORES="$flow_cores" DONT_USE_CELLS="$dont_use")

part_lane() {
  step part_flow "${part_orfs[@]}" "$part_results/3_place.odb" || {
    for name in part_constraints part_macros part_supply part_early part_floorplan; do skipped $name part_flow; done
    return
  }
  local libs
  libs=$("${part_orfs[@]}" -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
  step part_constraints flow_constraints "$part_logs" "$part_results/3_place.odb" "$root/constraints/mdx_part.sdc" "$libs" ""
  step part_macros flow_macros "$part_logs" "$part_results/3_place.odb" 3_5_place_dp.log
  step part_supply flow_supply "$part_logs" "$part_results/3_place.odb"
  step part_early signoff run signoff/mdx_part.toml -j "$flow_cores" --early "$part_results/3_place.odb" \
    --out "$work/signoff_mdx_part_early"
  step part_floorplan openroad -exit -no_splash -threads "$flow_cores" -python scripts/check_floorplan.py \
    --odb "$part_results/3_place.odb" --config flow/mdx_part/config.mk
}

# Top: flow to placement on the partition's stand-in views, then its checks
top_results=$work/flow_top/results/asap7/mdx_top/base
top_logs=$work/flow_top/logs/asap7/mdx_top/base
top_orfs=(make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/mdx_top/config.mk" WORK_HOME="$work/flow_top"
  NUM_CORES="$flow_cores" DONT_USE_CELLS="$dont_use" PART_VIEWS="$work/standin")

top_lane() {
  step top_standin python3 flow/mdx_top/standin_part.py "$work/standin" || return
  step top_flow "${top_orfs[@]}" "$top_results/3_place.odb" || {
    for name in top_constraints top_macros top_supply top_early top_floorplan; do skipped $name top_flow; done
    return
  }
  local libs
  libs=$("${top_orfs[@]}" -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
  step top_constraints flow_constraints "$top_logs" "$top_results/3_place.odb" "$root/constraints/mdx_top.sdc" "$libs" \
    CLK_PERIOD_PS=943
  step top_macros flow_macros "$top_logs" "$top_results/3_place.odb" 3_5_place_dp.log
  step top_supply flow_supply "$top_logs" "$top_results/3_place.odb"
  step top_early signoff run signoff/mdx_top.toml -j "$flow_cores" -D part_views="$work/standin" \
    --early "$top_results/3_place.odb" --out "$work/signoff_mdx_top_early"
  step top_floorplan openroad -exit -no_splash -threads "$flow_cores" -python scripts/check_top_floorplan.py \
    --odb "$top_results/3_place.odb" --config flow/mdx_top/config.mk
}

# Flow logs and databases: constraints, macros and supplies
# Each takes the stage logs and the placed database. The constraints are
# read in func, as sign-off reads them.
flow_constraints() {
  local logs=$1 odb=$2 sdc=$3 libs=$4 vars=$5
  no_match "unmatched constraints" "\[(WARNING|ERROR) STA-0[0-9]{3}\].*(not found|no valid objects)|\[ERROR STA-" \
    "$logs"/2_1_floorplan.log "$logs"/3_*.log || return 1
  ODB=$odb SDC=$sdc LIBS=$libs SDC_MODE=func SDC_VARS=$vars CHECK=constraints \
    openroad -exit -no_splash -threads 1 "$root/flow/mdx_top/ci_checks.tcl"
}

flow_macros() {
  local logs=$1 odb=$2 last=$3
  no_match "macro placement errors" "\[(WARNING|ERROR) (MPL|DPL)-" "$logs"/2_2_floorplan_macro.log "$logs/$last" || return 1
  ODB=$odb CHECK=macros openroad -exit -no_splash -threads 1 "$root/flow/mdx_top/ci_checks.tcl"
}

flow_supply() {
  local logs=$1 odb=$2
  no_match "supply warnings" "\[(WARNING|ERROR) PDN-" "$logs"/2_4_floorplan_pdn.log || return 1
  ODB=$odb CHECK=supply openroad -exit -no_splash -threads 1 "$root/flow/mdx_top/ci_checks.tcl"
}

export -f step skipped no_match flow_constraints flow_macros flow_supply
export work root

# Start the four lanes
step top_mutants signoff_mutants mdx_top &
step part_bench signoff_bench mdx_part &
part_lane &
top_lane &
wait

# Count the verdicts
passed=0
failed=0
for status in "$work"/steps/*.status; do
  [ -e "$status" ] || continue
  if [ "$(cat "$status")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: failed step $(basename "$status" .status)"
  fi
done
expected=15
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: $((passed + failed)) of $expected steps reported a verdict"
  failed=$((failed + expected - passed - failed))
fi
echo "ci: $(( $(date +%s) - start )) s on $cores cores"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
