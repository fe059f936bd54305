#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--level top|part|both] [--swap FILE]... [--tag NAME]" >&2
  echo "  --swap FILE  simulate FILE in place of the RTL file of the same name" >&2
  echo "  --tag NAME   put the run under build/xprop/NAME (default rtl, or swap with --swap)" >&2
  exit 2
}

# Parse options
level=both
tag=
swaps=()
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=${2:-}; shift 2 ;;
    --swap) swaps+=("${2:-}"); shift 2 ;;
    --tag) tag=${2:-}; shift 2 ;;
    *) usage ;;
  esac
done
case "$level" in
  top) levels=(top) ;;
  part) levels=(part) ;;
  both) levels=(top part) ;;
  *) usage ;;
esac
if [ -z "$tag" ]; then
  if [ ${#swaps[@]} -gt 0 ]; then tag=swap; else tag=rtl; fi
fi

# Check the tools
status=0
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "xprop: $tool is not on PATH" >&2
    status=1
  fi
done
[ $status -eq 0 ] || { echo "xprop: FAIL"; exit 1; }

# Refuse an older Icarus, whose SystemVerilog support is narrower
version=$(iverilog -V 2>&1 | sed -nE '1s/.*version ([0-9]+)\..*/\1/p')
echo "xprop: $(command -v iverilog), version ${version:-unknown}"
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "xprop: Icarus Verilog 13 or later is needed" >&2
  echo "xprop: FAIL"
  exit 1
fi

# Collect the sources, package first
sources=(rtl/mdx_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/mdx_pkg.sv ] || sources+=("$file")
done

# Put the swapped files in place of their RTL namesakes
for swap in ${swaps[@]+"${swaps[@]}"}; do
  [ -f "$swap" ] || { echo "xprop: swap file $swap not found" >&2; echo "xprop: FAIL"; exit 1; }
  target=rtl/$(basename "$swap")
  found=0
  for i in "${!sources[@]}"; do
    if [ "${sources[$i]}" = "$target" ]; then
      sources[$i]=$swap
      found=1
    fi
  done
  [ $found -eq 1 ] || { echo "xprop: $target does not exist, nothing to swap" >&2; echo "xprop: FAIL"; exit 1; }
  echo "xprop: $target replaced by $swap"
done
sources+=(sim/macros/*.sv sim/cells/*.sv)

out=build/xprop/$tag
mkdir -p "$out"

# Build and run one level, one vvp process each
run_level() {
  local name=xprop_$1_tb
  rm -f "$out/$1.vvp" "$out/$1_compile.log" "$out/$1_sim.log"
  echo "xprop: building $1"
  if ! iverilog -g2012 -Wall -Wno-timescale -s "$name" -o "$out/$1.vvp" \
      "${sources[@]}" "tests/xprop/$name.sv" >"$out/$1_compile.log" 2>&1 \
      || [ ! -s "$out/$1.vvp" ]; then
    grep -E ': error:|syntax error' "$out/$1_compile.log" | sort -u | head -20 >&2
    echo "xprop: $1 does not compile, see $out/$1_compile.log" >&2
    return 1
  fi
  echo "xprop: running $1"
  timeout "${XPROP_TIMEOUT:-1800}" vvp -n "$out/$1.vvp" >"$out/$1_sim.log" 2>&1
  local code=$?
  [ $code -eq 124 ] && echo "xprop: $1 timed out" >&2
  [ $code -eq 0 ] || echo "xprop: vvp exited with $code on $1" >&2
  return $code
}

# Run the levels side by side on two cores
start=$(date +%s)
pids=()
for lvl in "${levels[@]}"; do
  run_level "$lvl" &
  pids+=($!)
done
codes=()
for pid in "${pids[@]}"; do
  wait "$pid"
  codes+=($?)
done

# Judge each level from its log
for i in "${!levels[@]}"; do
  lvl=${levels[$i]}
  log=$out/${lvl}_sim.log
  if [ ! -s "$log" ]; then
    echo "xprop: $lvl FAIL (no simulation log)"
    status=1
    continue
  fi
  grep -E '^xprop_'"$lvl"': ' "$log"
  summary=$(grep -E '^xprop_'"$lvl"': [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  verdict=$(grep -E '^xprop_'"$lvl"': (PASS|FAIL)$' "$log" | tail -1)
  assertions=$(sed -n '/^xprop_'"$lvl"': reset released$/,$p' "$log" | grep -c '^ERROR')
  if [ "$assertions" -gt 0 ]; then
    echo "xprop: $lvl has $assertions assertion errors after reset, see $log"
    sed -n '/^xprop_'"$lvl"': reset released$/,$p' "$log" | grep -A1 '^ERROR' | head -6
  fi
  released=$(grep -c '^xprop_'"$lvl"': reset released$' "$log")
  failed=$(echo "$summary" | sed -nE 's/.* ([0-9]+) failed$/\1/p')
  passed=$(echo "$summary" | sed -nE 's/.*: ([0-9]+) passed.*/\1/p')
  if [ "${codes[$i]}" -ne 0 ] || [ -z "$summary" ] || [ "$verdict" != "xprop_$lvl: PASS" ] \
      || [ "$failed" != 0 ] || [ "${passed:-0}" -eq 0 ] || [ "$assertions" -ne 0 ] \
      || [ "$released" -ne 1 ]; then
    echo "xprop: $lvl FAIL"
    status=1
  else
    echo "xprop: $lvl PASS"
  fi
done

echo "xprop: $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then echo "xprop: PASS"; else echo "xprop: FAIL"; fi
exit $status
