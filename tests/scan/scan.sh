#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

usage() {
  echo "usage: $0 [--report MODULE=FILE]... [--chains LIST] OUT_DIR TOP NETLIST..." >&2
  echo "scan: FAIL (bad arguments)"
  exit 2
}
reports=()
chains=()
while [ $# -gt 0 ]; do
  case $1 in
    --report) [ $# -ge 2 ] || usage; reports+=(--report "$2"); shift 2 ;;
    --chains) [ $# -ge 2 ] || usage; chains=(--chains "$2"); shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 3 ] || usage
out=$1
top=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
macros=$(ls "$here"/../../sim/macros/*.sv)
stdcell=${FLOW_HOME:?scan: FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit_seq=$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_comb=$(ls "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v)
seconds=${SCAN_SECONDS:-3600}
jobs=${SCAN_JOBS:-2}

# Find the tools and the files
for tool in python3 verilator iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan: FAIL ($tool not found)"
    exit 1
  fi
done
for file in "$here"/scan_tb.sv "$here"/scan_cells.v "$here"/scan_cells_tb.sv "$here"/scan_trace.py \
    "$kit_seq" $kit_comb "$stdcell/empty.v" $macros "$@"; do
  if [ ! -s "$file" ]; then
    echo "scan: FAIL ($file is missing or empty)"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out/netlist"
began=$SECONDS

# Trace the chains from the netlists
echo "scan: tracing the chains of $top in $*"
if ! python3 "$here/scan_trace.py" --top "$top" --models "$kit_seq" $kit_comb "$stdcell/empty.v" $macros \
    "${reports[@]}" "${chains[@]}" --table "$out/chains.txt" --wrapper "$out/scan_dut.sv" "$@" 2>&1 |
    tee "$out/trace.log"; then
  echo "scan: FAIL (chain trace, see $out/trace.log)"
  exit 1
fi
width=$(sed -n 's/^ *input  logic \[\([0-9]*\):0\] scan_in,$/\1/p' "$out/scan_dut.sv")
if [ -z "$width" ]; then
  echo "scan: FAIL (no scan_in width in $out/scan_dut.sv)"
  exit 1
fi
width=$((width + 1))

# Check the own sequential models against the kit's
echo "scan: comparing the sequential models of $(basename "$here")/scan_cells.v with the kit's"
sed -E 's/^([[:space:]]*module[[:space:]]+)([A-Za-z0-9_]+_ASAP7_75t_R)\b/\1kit_\2/' "$kit_seq" > "$out/kit_seq.v"
if ! iverilog -g2012 -o "$out/cells.vvp" -s scan_cells_tb "$here/scan_cells_tb.sv" "$here/scan_cells.v" \
    "$out/kit_seq.v" > "$out/cells_compile.log" 2>&1; then
  grep -i -m 20 error "$out/cells_compile.log" || tail -20 "$out/cells_compile.log"
  echo "scan: FAIL (model check compile error, see $out/cells_compile.log)"
  exit 1
fi
timeout 300 vvp -n "$out/cells.vvp" > "$out/cells.log" 2>&1 || true
grep "^scan_cells:" "$out/cells.log" || true
if ! grep -q "^scan_cells: PASS" "$out/cells.log"; then
  echo "scan: FAIL (the sequential models differ from the kit's, see $out/cells.log)"
  exit 1
fi

# Rename LVT and SLVT cells to the RVT models
# The kit ships Verilog for RVT cells only, and the flavours differ only in timing.
design=()
for netlist in "$@"; do
  copy=$out/netlist/$(basename "$netlist")
  if [ -e "$copy" ]; then
    copy=$out/netlist/${#design[@]}_$(basename "$netlist")
  fi
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  design+=("$copy")
done

# Build the bench with Verilator
# The C++ is compiled without optimization, which halved the top's build, while the shift itself takes
# about a second.
echo "scan: building the bench for $width scan pins with Verilator, $jobs jobs, at most $seconds s"
built=$SECONDS
if ! timeout "$seconds" verilator --binary --timing -j "$jobs" --Mdir "$out/obj" --top-module scan_tb -GCHAINS="$width" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$here/scan_tb.sv" "$out/scan_dut.sv" "${design[@]}" "$here/scan_cells.v" $kit_comb "$stdcell/empty.v" \
    $macros > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log" || tail -20 "$out/build.log"
  echo "scan: FAIL (Verilator build error or time-out after $seconds s, see $out/build.log)"
  exit 1
fi
echo "scan: built in $((SECONDS - built)) s"

# Shift with a time limit
# Only the bench's own PASS line counts, so a crash cannot pass.
echo "scan: shifting, at most $seconds s"
shifted=$SECONDS
status=0
timeout "$seconds" "$out/obj/Vscan_tb" +chains="$out/chains.txt" > "$out/sim.log" 2>&1 || status=$?
grep "^scan:" "$out/sim.log" || true
echo "scan: shifted in $((SECONDS - shifted)) s, $((SECONDS - began)) s in all"
if [ "$status" -eq 124 ]; then
  echo "scan: FAIL (time-out after $seconds s)"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^scan: PASS" "$out/sim.log"; then
  grep -q "^scan: FAIL" "$out/sim.log" ||
    echo "scan: FAIL (simulation ended with status $status and no result, see $out/sim.log)"
  exit 1
fi
