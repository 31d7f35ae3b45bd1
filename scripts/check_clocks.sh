#!/usr/bin/env bash
# clock insertion, skew and the clk/aclk match in every mode at every corner: scripts/check_clocks.sh ODB SPEF LOG
set -uo pipefail
cd "$(dirname "$0")/.."

odb=$1
spef=$2
log=$3
mkdir -p "$(dirname "$log")"
: > "$log"

# one corner a session, so that no corner's delays leak into another's
status=0
for mode in ${CLOCK_MODES:-func shift}; do
    for corner in ${CLOCK_CORNERS:-slow typ fast}; do
        # the slow and fast corners take their own capacitance (flow/extract.tcl), typical the nominal
        corner_spef=$spef
        if [ -n "$spef" ] && [ "$corner" != typ ]; then
            corner_spef=${spef%.spef}.$corner.spef
        fi
        if ! INPUT_ODB=$odb SPEF=$corner_spef CORNER=$corner MODE=$mode MODE_SDC=flow/lsg_$mode.sdc \
                openroad -exit -no_init scripts/check_clocks.tcl > "$log.$mode.$corner" 2>&1; then
            status=1
        fi
        grep -E '^CLOCK ' "$log.$mode.$corner" >> "$log"
        if ! grep -q "^CLOCK $mode $corner aclk - clk" "$log.$mode.$corner"; then
            echo "CLOCK FAIL: no figures for $mode at $corner, see $log.$mode.$corner" >> "$log"
            status=1
        fi
    done
done

# func again from sharp edges at the two pins, for the lead that the integration notes give the chip
sed '/^set_driving_cell/d' flow/lsg_func.sdc > "$log.pins.sdc"
for corner in ${CLOCK_CORNERS:-slow typ fast}; do
    corner_spef=$spef
    if [ -n "$spef" ] && [ "$corner" != typ ]; then
        corner_spef=${spef%.spef}.$corner.spef
    fi
    if ! PIN_EDGES=1 INPUT_ODB=$odb SPEF=$corner_spef CORNER=$corner MODE="func from the pins" \
            MODE_SDC=$log.pins.sdc openroad -exit -no_init scripts/check_clocks.tcl > "$log.pins.$corner" 2>&1; then
        status=1
    fi
    grep -E '^CLOCK ' "$log.pins.$corner" >> "$log"
    if ! grep -q "^CLOCK func from the pins $corner aclk - clk" "$log.pins.$corner"; then
        echo "CLOCK FAIL: no figures from the pins at $corner, see $log.pins.$corner" >> "$log"
        status=1
    fi
done

cat "$log"
if [ $status -ne 0 ]; then
    echo "CLOCK CHECK FAIL"
    exit 1
fi
echo "CLOCK CHECK PASS"
