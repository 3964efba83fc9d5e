#!/usr/bin/env bash
# Usage: tests/scan/run.sh DESIGN NETLIST ODB WORK [BLOCK BLOCK_NETLIST BLOCK_ODB]
# Fails unless SCAN PASS is printed. BLOCK names the hardened block whose
# chains the design's chains pass through.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
design=$1
netlist=$2
odb=$3
work=$4
block=${5:-}
block_netlist=${6:-}
block_odb=${7:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
inputs=("$netlist" "$odb" "$root/tests/scan/${design}_scan_tb.sv")
netlists=("$netlist")
if [[ -n $block ]]; then
  inputs+=("$block_netlist" "$block_odb")
  netlists+=("$block_netlist")
fi
for input in "${inputs[@]}"; do
  [[ -f $input ]] || { echo "SCAN FAIL: $input not found"; exit 1; }
done

# CELL MODELS
# Yosys turns each Liberty cell function into a model, with flops written
# as nonblocking assignments, so a zero-delay clock tree does not race the
# data. Liberty describes the clock gates by a state table, which Yosys
# leaves out, so their model is written here.
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -n 1)")
  done
done
if [[ ! -s $work/cells.v ]]; then
  TMPDIR=/tmp yosys -q -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}") write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; echo "SCAN FAIL: cell models"; exit 1; }
fi
: > "$work/clock_gates.v"
for cell in $(grep -oh '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "${netlists[@]}" | sort -u); do
  cat >> "$work/clock_gates.v" <<EOF
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
done

# CHAINS
# The block's chains are traced first, and the design's trace adds them to
# every chain that passes through a block.
trace=(openroad -no_init -exit "$root/scripts/scan_chains.tcl")
if [[ -n $block ]]; then
  SCAN_ODB=$block_odb SCAN_CHAINS=$work/block_chains.txt "${trace[@]}" > "$work/block_chains.log" 2>&1 \
    || { cat "$work/block_chains.log"; echo "SCAN FAIL: chain trace of $block"; exit 1; }
  export SCAN_BLOCK=$block SCAN_BLOCK_CHAINS=$work/block_chains.txt
fi
SCAN_ODB=$odb SCAN_CHAINS=$work/chains.txt "${trace[@]}" > "$work/chains.log" 2>&1 \
  || { cat "$work/chains.log"; echo "SCAN FAIL: chain trace"; exit 1; }
plusargs=()
while read -r chain length inversions; do
  plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
done < "$work/chains.txt"

# SIMULATION
iverilog -g2012 -I "$root/tests/scan" -o "$work/scan.vvp" -s "${design}_scan_tb" "$work/cells.v" "$work/clock_gates.v" \
  "$root"/models/*.v "${netlists[@]}" "$root/tests/scan/${design}_scan_tb.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; echo "SCAN FAIL: build"; exit 1; }
vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^SCAN PASS" "$work/run.log" || { echo "scan: failed"; exit 1; }
