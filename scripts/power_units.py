#!/usr/bin/env python3
# usage: power_units.py INSTANCES_TSV [MARKDOWN_OUT]
# Power by unit and cell group from signoff's power/instances.tsv. Registers, SRAMs and clock gates keep their unit's
# name; the tree's buffers, delay cells and pads are named by the flow, and every other cell is unnamed logic.
import collections
import re
import sys

CLOCK_CELLS = re.compile(r"^(clkbuf_|clkload|delaybuf_|clock_balance_|sram_clock|aclk_pad_|leaf_delay|useful_skew)")
LEAF = re.compile(r"^clkbuf_leaf_")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: power_units.py INSTANCES_TSV [MARKDOWN_OUT]")
    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    tree = {"tree cells, internal": 0.0, "tree nets above the leaves": 0.0, "leaf nets": 0.0}
    rows = 0
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{sys.argv[1]}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{sys.argv[1]}:{number}: unparsed line")
            name, cell = fields[0], fields[1]
            internal, switching, _, total = (float(value) * 1e3 for value in fields[2:])
            rows += 1
            if cell.startswith("RM_IHPSG13_1P_"):
                group = "SRAM macros"
            elif "lgcp" in cell:
                group = "clock gates"
            elif CLOCK_CELLS.match(name):
                group = "clock tree buffers and delay cells"
                tree["tree cells, internal"] += internal
                tree["leaf nets" if LEAF.match(name) else "tree nets above the leaves"] += switching
            elif re.match(r"sg13g2_(s?dfr|dll|dlh|sdf)", cell):
                group = "flip-flops and latches"
            elif re.match(r"sg13g2_(fill|decap|antenna)", cell):
                group = "fill, decap and antenna cells"
            else:
                group = "logic, repair and hold buffers"
            groups[group][0] += 1
            groups[group][1] += total
            if group in ("SRAM macros", "flip-flops and latches", "clock gates"):
                unit = name.split(".", 1)[0] if "." in name else "top level"
                units[(unit, group)][0] += 1
                units[(unit, group)][1] += total
    if rows == 0:
        sys.exit(f"{sys.argv[1]}: no instances")

    lines = ["| Group | Cells | mW |", "|---|---:|---:|"]
    for group, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1]):
        lines.append(f"| {group} | {count} | {power:.2f} |")
    lines.append(f"| total | {sum(count for count, _ in groups.values())} | "
                 f"{sum(power for _, power in groups.values()):.2f} |")
    lines += ["", "| Clock tree part | mW |", "|---|---:|"]
    lines += [f"| {part} | {power:.2f} |" for part, power in tree.items()]
    lines += ["", "| Unit | Kind | Cells | mW |", "|---|---|---:|---:|"]
    for (unit, group), (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        if power >= 0.05:
            lines.append(f"| {unit} | {group} | {count} | {power:.2f} |")
    text = "\n".join(lines)
    print(text)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.write(text + "\n")


if __name__ == "__main__":
    main()
