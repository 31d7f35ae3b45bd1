#!/usr/bin/env python3
"""Sustained-video window of a level's workload run, checked against its [power] from_ns and to_ns.

usage: power_window.py CONFIG DUMP PERIOD_NS
The window runs from the first rise of vin_valid to the last fall of vout_valid in DUMP (a VCD of the
workload run on the RTL). The committed window in CONFIG may differ from either edge by at most one clk period.
"""
import re
import sys
import tomllib


def fail(message):
    print(f"WINDOW FAIL: {message}")
    sys.exit(1)


def edges(path):
    with open(path) as dump:
        text = dump.read()
    header, marker, body = text.partition("$enddefinitions $end")
    if not marker:
        fail(f"{path}: no $enddefinitions")
    match = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", header)
    if not match:
        fail(f"{path}: no $timescale")
    scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]

    # the bench's own copies of the two ports, one scope below the root
    codes = {}
    depth = 0
    for token in re.findall(r"\$scope\s+\w+\s+\S+\s+\$end|\$upscope\s+\$end|\$var\s+\w+\s+\d+\s+\S+\s+\S+", header):
        if token.startswith("$scope"):
            depth += 1
        elif token.startswith("$upscope"):
            depth -= 1
        else:
            _, _, width, code, name = token.split()
            if depth == 1 and width == "1" and name in ("vin_valid", "vout_valid"):
                codes[code] = name
    if sorted(codes.values()) != ["vin_valid", "vout_valid"]:
        fail(f"{path}: expected vin_valid and vout_valid in the bench's scope, found {sorted(codes.values())}")

    values = {}
    first_rise = None
    last_fall = None
    time = 0
    tokens = iter(body.split())
    for token in tokens:
        if token.startswith("#"):
            time = int(token[1:])
        elif token[0] in "bBrR":
            next(tokens)
        elif token.startswith("$"):
            continue
        elif token[0] in "01xXzZ":
            name = codes.get(token[1:])
            if name is None:
                continue
            old = values.get(name)
            values[name] = token[0]
            if name == "vin_valid" and token[0] == "1" and old != "1" and first_rise is None:
                first_rise = time * scale
            if name == "vout_valid" and token[0] != "1" and old == "1":
                last_fall = time * scale
        else:
            fail(f"{path}: unparsed token {token!r}")
    if first_rise is None:
        fail(f"{path}: vin_valid never rises")
    if last_fall is None:
        fail(f"{path}: vout_valid never falls after a pixel")
    return first_rise, last_fall


def main():
    if len(sys.argv) != 4:
        fail("usage: power_window.py CONFIG DUMP PERIOD_NS")
    config, dump, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    if not isinstance(power.get("from_ns"), (int, float)) or not isinstance(power.get("to_ns"), (int, float)):
        fail(f"{config}: [power] needs numeric from_ns and to_ns")
    start, end = edges(dump)
    print(f"first pixel in  {start:.3f} ns, clk cycle {start / period:.1f}")
    print(f"last pixel out  {end:.3f} ns, clk cycle {end / period:.1f}")
    print(f"committed       from_ns {power['from_ns']}, to_ns {power['to_ns']}")
    status = 0
    for label, committed, found in (("from_ns", power["from_ns"], start), ("to_ns", power["to_ns"], end)):
        if abs(committed - found) > period:
            print(f"{label} {committed} differs from the dump's {found:.3f} by more than one clk period ({period} ns)")
            status = 1
    if status:
        fail(f"{config}: the power window is not the workload's sustained video")
    print("WINDOW PASS")


if __name__ == "__main__":
    main()
