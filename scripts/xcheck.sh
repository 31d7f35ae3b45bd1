#!/usr/bin/env bash
# four-state run after reset: [RTL_DIR=rtl] [TB_DIR=tb] scripts/xcheck.sh [--netlist FILE] [--skip-reset]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/xcheck
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

rtl=${RTL_DIR:-rtl}
tb=${TB_DIR:-tb}
design=("$rtl"/lsg_pkg.sv $(ls "$rtl"/*.sv | grep -v /lsg_pkg.sv))
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) design=("$2"); shift 2 ;;
        --skip-reset) plusargs+=(+skip_reset); shift ;;
        *) echo "xcheck: unknown argument $1"; exit 2 ;;
    esac
done

# a compile that fails must not leave the last run's program to pass
rm -f "$out/xcheck.vvp"
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s xcheck_tb \
    "$tb"/xcheck_tb.sv "${design[@]}" \
    "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v 2>&1 | grep -v "warning\|sorry" || true
vvp -n "$out/xcheck.vvp" "${plusargs[@]}" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
