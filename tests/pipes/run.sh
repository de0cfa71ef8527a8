#!/usr/bin/env bash
# ============================================================================
# run.sh : top-level testbench at other FMA pipe counts
# ============================================================================
# Usage: tests/pipes/run.sh [PIPES:RUN ...]
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/pipes"

# Runs as PIPES:RUN, where RUN is the value of +test=
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(4:shared_bank 4:workload 4:same_bank 3:shared_bank)
fi

for tool in verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: FAIL: $tool not found"
    exit 1
  fi
done

# The clock gate wrapper instantiates a kit cell, simulated from the kit's model
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_model" ]; then
  echo "run.sh: FAIL: cell model $cell_model not found"
  exit 1
fi

cd "$root"
mkdir -p "$out"
sources=(rtl/cau_pkg.sv rtl/cau_fp_schedule_pkg.sv)
for file in rtl/cau*.sv; do
  case "$file" in
    rtl/cau_pkg.sv | rtl/cau_fp_schedule_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(rtl/macro_models/*.sv "$cell_model" tb/cau_tb.sv)

# ----------------------------------------------------------------------------
# Builds, one for each pipe count, side by side on 4 cores
# ----------------------------------------------------------------------------
counts=()
for run in "${runs[@]}"; do
  pipes="${run%%:*}"
  case " ${counts[*]} " in *" $pipes "*) ;; *) counts+=("$pipes") ;; esac
done
jobs=$((4 / ${#counts[@]}))
[ "$jobs" -ge 1 ] || jobs=1

builds=()
# The testbench's main process becomes one very large C++ function, so the
# model is compiled without optimization: it builds in about 2 minutes
# instead of 8, and each run still takes seconds
for pipes in "${counts[@]}"; do
  verilator --binary --timing -j "$jobs" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -DCAU_FMA_PIPES="$pipes" --top-module cau_tb -Mdir "$out/obj_$pipes" -o cau_tb \
    "${sources[@]}" > "$out/build_$pipes.log" 2>&1 &
  builds+=("$!")
done
for index in "${!counts[@]}"; do
  if ! wait "${builds[$index]}"; then
    echo "run.sh: FAIL: build at ${counts[$index]} pipes, see $out/build_${counts[$index]}.log"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes when its last BENCH line is BENCH PASS and it printed no
# BENCH FAIL
failures=0
for run in "${runs[@]}"; do
  pipes="${run%%:*}"
  name="${run#*:}"
  log="$out/${name//,/_}_$pipes.log"
  start=$SECONDS
  timeout 300 "$out/obj_$pipes/cau_tb" "+test=$name" +period_ns=0.943 > "$log" 2>&1
  status=$?
  grep -E "^(FIGURE|BENCH FAIL)|interval" "$log" | head -n 8 | sed "s/^/  /"
  if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$log" || [ "$(grep -E "^BENCH" "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "run.sh: FAIL: $name at $pipes pipes ($((SECONDS - start)) s), see $log"
    failures=$((failures + 1))
  else
    echo "run.sh: pass: $name at $pipes pipes ($((SECONDS - start)) s)"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "run.sh: FAIL: $failures of ${#runs[@]} runs"
  exit 1
fi
echo "run.sh: PASS: ${#runs[@]} of ${#runs[@]} runs"
