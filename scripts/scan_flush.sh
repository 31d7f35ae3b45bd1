#!/usr/bin/env bash
# shift random bits through every scan chain of a stitched database: [TB_DIR=tb] scripts/scan_flush.sh ODB CHAIN_LOG
# CHAIN_LOG holds the floorplan check's "scan chain N: L registers" lines, which give the lengths to expect
set -euo pipefail
cd "$(dirname "$0")/.."

odb=$1
chain_log=$2
out=${BUILD:-build}/scan_flush
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

echo "read_db $odb
write_verilog $out/lsg.v" > "$out/write.tcl"
openroad -exit -no_init "$out/write.tcl" > "$out/write.log" 2>&1

plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    length=$(sed -n "s/^scan chain $chain: \([0-9]*\) registers.*/\1/p" "$chain_log")
    if [ -z "$length" ]; then
        echo "scan_flush: no length for chain $chain in $chain_log"
        exit 1
    fi
    plusargs+=("+length$chain=$length")
done

# The kit's models have no delay, so behind a clock tree a flip-flop whose clock passes more buffers samples its
# neighbour's new value. A working copy gives every flip-flop 0.1 ns from clock to Q.
sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' "$cells"/sg13g2_stdcell.v > "$out/sg13g2_stdcell.v"

iverilog -g2012 -DFUNCTIONAL -o "$out/scan.vvp" -s scan_flush_tb "${TB_DIR:-tb}"/scan_flush_tb.sv "$out/lsg.v" \
    "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$out"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v > "$out/compile.log" 2>&1 || { tail "$out/compile.log"; exit 1; }
vvp -n "$out/scan.vvp" "${plusargs[@]}" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log"
