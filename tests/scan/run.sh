#!/usr/bin/env bash
# Usage: tests/scan/run.sh NETLIST ODB WORK ; fails unless SCAN PASS is printed.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
odb=$2
work=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
for input in "$netlist" "$odb"; do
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
for cell in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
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
SCAN_ODB=$odb SCAN_CHAINS=$work/chains.txt openroad -no_init -exit "$root/scripts/scan_chains.tcl" \
  > "$work/chains.log" 2>&1 || { cat "$work/chains.log"; echo "SCAN FAIL: chain trace"; exit 1; }
plusargs=()
while read -r chain length inversions; do
  plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
done < "$work/chains.txt"

# SIMULATION
iverilog -g2012 -o "$work/scan.vvp" -s aps_slice_scan_tb "$work/cells.v" "$work/clock_gates.v" \
  "$root"/models/*.v "$netlist" "$root/tests/scan/aps_slice_scan_tb.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; echo "SCAN FAIL: build"; exit 1; }
vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^SCAN PASS" "$work/run.log" || { echo "scan: failed"; exit 1; }
