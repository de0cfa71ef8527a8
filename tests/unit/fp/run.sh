#!/usr/bin/env bash
# ============================================================================
# run.sh : FP unit benches (cau_fma, cau_recip, cau_fp_seq)
# ============================================================================
# Usage: tests/unit/fp/run.sh [--corrupt fma|recip|candidate] [--seed N]
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="$root/build/fp/unit"
corrupt="none"
seed=1

while [ $# -gt 0 ]; do
  case "$1" in
    --corrupt) corrupt="$2"; shift 2 ;;
    --seed)    seed="$2"; shift 2 ;;
    *)         echo "run.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: FAIL: $tool not found" >&2
    exit 1
  fi
done

# The clock gate wrapper instantiates a kit cell, simulated from the kit's model
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_model" ]; then
  echo "run.sh: FAIL: cell model $cell_model not found" >&2
  exit 1
fi

mkdir -p "$out"
cd "$root"

# Schedule package matches its generator
python3 scripts/gen_fp_schedule.py --check > "$out/schedule.log"
tail -n 1 "$out/schedule.log"

# Vectors, checked against the reference model when it is present
python3 tests/unit/fp/fp_vectors.py --out "$out/vectors" --seed "$seed" --corrupt "$corrupt"

rtl=(rtl/cau_pkg.sv rtl/cau_fp_schedule_pkg.sv rtl/cau_clock_gate.sv "$cell_model"
     rtl/cau_fma.sv rtl/cau_recip.sv rtl/cau_operand_file.sv rtl/cau_fp_seq.sv)

build() {
  local name="$1" top="$2"
  shift 2
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$out/obj_$name" "$@" "${rtl[@]}" "tests/unit/fp/$top.sv" \
    > "$out/build_$name.log" 2>&1 || { echo "run.sh: FAIL: build of $name, see $out/build_$name.log"; return 1; }
}

failures=0

run() {
  local name="$1" top="$2"
  shift 2
  local log="$out/run_$name.log"
  if ! timeout 60 "$out/obj_$name/V$top" "+seed=$seed" "$@" > "$log" 2>&1; then
    echo "run.sh: FAIL: $name crashed or timed out, see $log"
    failures=$((failures + 1))
    return
  fi
  grep -E "^(FAIL|cau_|  )" "$log" | head -n 12
  if grep -q "^FAIL" "$log" || ! grep -q "^PASS$" "$log"; then
    echo "run.sh: FAIL: $name"
    failures=$((failures + 1))
  else
    echo "run.sh: pass: $name"
  fi
}

build fma cau_fma_tb
build recip cau_recip_tb
for pipes in 2 3 4; do
  build "seq$pipes" cau_fp_seq_tb "-GPIPES=$pipes"
done

run fma cau_fma_tb "+vectors=$out/vectors/fma.hex"
run recip cau_recip_tb "+vectors=$out/vectors/recip.hex"
for pipes in 2 3 4; do
  run "seq$pipes" cau_fp_seq_tb "+vectors=$out/vectors/candidates.hex"
done

if [ "$failures" -ne 0 ]; then
  echo "run.sh: FAIL: $failures of 5 benches"
  exit 1
fi
echo "run.sh: PASS: 5 of 5 benches"
