#!/usr/bin/env bash
# usage: [RTL_DIR=rtl] [TB_DIR=tb] [BUILD=build] scripts/power_window.sh CONFIG TEST [OUT]
set -euo pipefail
cd "$(dirname "$0")/.."

config=$1
test=$2
rtl=${RTL_DIR:-rtl}
tb=${TB_DIR:-tb}
out=${3:-${BUILD:-build}/power_window/$(basename "$config" .toml)}
period=6.734
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# a build that fails must not leave the last run's program or dump behind
rm -rf "$out/obj" "$out/window.vcd"
verilator --binary --timing --trace --trace-depth 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -O1 --Mdir "$out/obj" -o bench \
    "$rtl"/lsg_pkg.sv $(ls "$rtl"/*.sv | grep -v /lsg_pkg.sv) "$tb"/lsg_tb.sv scripts/power_window_probe.sv scripts/clock_gate_model.sv \
    "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "WINDOW FAIL: the bench did not build"; exit 1; }
"$out/obj/bench" +test="$test" +period_ns=$period +window_dump="$out/window.vcd" > "$out/run.log" 2>&1 || true
if [ "$(tail -n 1 "$out/run.log")" != "BENCH PASS" ] && ! grep -q '^BENCH PASS' "$out/run.log"; then
    tail -5 "$out/run.log"; echo "WINDOW FAIL: the workload run did not pass"; exit 1
fi
python3 scripts/power_window.py "$config" "$out/window.vcd" $period
