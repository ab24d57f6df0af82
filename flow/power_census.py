#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# the port's own net has no driving instance, so its switching is worked out here at the typical supply
TYPICAL_VOLTAGE = 1.20

# tree cells by the names that the tree builder and the clock stage give them, first match wins
ORIGINS = (
    ("clkbuf_leaf_", "tree builder, leaf buffers"),
    ("clkbuf_regs_", "tree builder, register root"),
    ("clkbuf_", "tree builder, level buffers"),
    ("delaybuf_", "tree builder, delay buffers"),
    ("clksplit_", "clock stage, fanout split"),
    ("clktrunk_", "clock stage, trunk"),
    ("sramclk_", "clock stage, memory branches"),
    ("clkbalance_", "clock stage, gated-branch balance"),
)

CELL_ORDER = ("sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_buf_4", "sg13g2_buf_2", "sg13g2_buf_1", "sg13g2_dlygate4sd3_1",
              "sg13g2_slgcp_1")


def read_table(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def short(cell):
    return cell.replace("sg13g2_", "")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def by_cell(counter):
    order = {cell: index for index, cell in enumerate(CELL_ORDER)}
    cells = sorted(counter, key=lambda cell: (order.get(cell, len(order)), cell))
    return ", ".join(f"{counter[cell]:,} {short(cell)}" for cell in cells)


def mean(values):
    return sum(values) / len(values) if values else 0.0


def rst_table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line) for line in [header] + [row[index] for row in rows]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def register_units(design, source, libraries, work):
    """Unit of every register bit of the RTL, under each name that the bit's net carries."""
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang --top {design['top']} {' '.join(str(source / name) for name in design['files'])}; "
    script += f"proc; memory -nomap; memory_map; opt_clean; write_json {work.resolve()}/rtl.json"
    subprocess.run(["yosys", "-q", "-l", str(work / "rtl.log"), "-p", script], check=True)
    module = json.load(open(work / "rtl.json"))["modules"][design["top"]]

    # the elaborated registers are named after the hierarchical signal that they drive
    bit_units = {}
    for name, cell in module["cells"].items():
        if not re.search(r"dff|dlatch", cell["type"]):
            continue
        match = re.match(r"^\$(?:driver\$|memory\\)(.*)$", name)
        if not match:
            continue
        unit = match.group(1).split(".")[0] if "." in match.group(1) else "top"
        for bit in cell["connections"]["Q"]:
            bit_units[bit] = unit

    # synthesis names a register after one of the names of its net, often that of another unit or of the top
    name_units = {}
    for name, wire in module["netnames"].items():
        offset = wire.get("offset", 0)
        for index, bit in enumerate(wire["bits"]):
            if bit in bit_units:
                name_units[name, offset + index] = bit_units[bit]
    return name_units


def register_unit(name, name_units):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    key = (match.group(1), int(match.group(2))) if match else (base, 0)
    if key in name_units:
        return name_units[key], "rtl"
    if name.startswith("u_"):
        return name.split(".")[0], "prefix"
    return None, None


def spread_units(units, nets, excluded):
    """Logic takes the unit of the registers and memories that it feeds, nearest first, and else of its drivers."""
    feeds = collections.defaultdict(set)
    fed_by = collections.defaultdict(set)
    for row in nets:
        drivers = [name for name in row["drivers"].split() if not name.startswith("port:")]
        loads = [name for name in row["loads"].split() if not name.startswith("port:")]
        for driver in drivers:
            feeds[driver].update(loads)
            for load in loads:
                fed_by[load].add(driver)

    for forward in (False, True):
        frontier = set(units)
        while frontier:
            candidates = set()
            for name in frontier:
                for neighbour in (feeds if forward else fed_by)[name]:
                    if neighbour not in units and neighbour not in excluded:
                        candidates.add(neighbour)
            for name in sorted(candidates):
                votes = collections.Counter(units[other] for other in (fed_by if forward else feeds)[name]
                                            if other in units and other not in candidates)
                if votes:
                    units[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = {name for name in candidates if name in units}


def origin(name, cell):
    if cell == "sg13g2_slgcp_1":
        return "clock gates of the RTL"
    for prefix, label in ORIGINS:
        if name.startswith(prefix):
            return label
    if "_pad_" in name:
        return "clock stage, root pad"
    return "other (repair)"


def main():
    parser = argparse.ArgumentParser(description="Power census tables from the census listings of one database.")
    parser.add_argument("census", help="folder of the census listings")
    parser.add_argument("--signoff", required=True, help="sign-off folder whose power figure the census repeats")
    parser.add_argument("--source", default=".", help="checkout whose design.json and RTL built the database")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"))
    arguments = parser.parse_args()
    census = Path(arguments.census)
    signoff = Path(arguments.signoff)
    source = Path(arguments.source)
    design = json.load(open(source / "design.json"))

    instances = {row["instance"]: row for row in read_table(census / "instances.tsv")}
    power = {name: {part: float(row[f"{part}_w"]) for part in ("internal", "switching", "leakage", "total")}
             for name, row in instances.items()}
    nets = read_table(census / "clock_nets_typ.tsv")
    slow = {(row["clock"], row["net"]): row for row in read_table(census / "clock_nets_slow.tsv")}
    sinks = read_table(census / "clock_sinks_typ.tsv")
    wire = {}
    for line in open(census / "clock_wire.txt").read().splitlines()[1:]:
        fields = line.split()
        wire[fields[1].replace("\\", "")] = float(fields[2])

    total = sum(entry["total"] for entry in power.values())
    figures = json.load(open(signoff / "report.json"))["figures"]
    failures = []
    if abs(total * 1e3 - figures["power_mw"]) > 0.001:
        failures.append(f"census total {total * 1e3:.3f} mW, sign-off's power_mw {figures['power_mw']:.3f} mW")

    # tree cells, clock gates and the registers below them
    tree = {}
    for row in nets:
        if row["cell"] != "-":
            tree[row["driver"]] = row
    gated = {}
    sinks_gate = {}
    for row in sinks:
        if row["kind"] == "register":
            gated[row["instance"]] = row["gate"] != "-"
            sinks_gate[row["instance"]] = row["gate"]
    registers = [name for name, row in instances.items() if row["kind"] == "register"]
    macros = [name for name, row in instances.items() if row["kind"] == "macro"]
    unclocked = [name for name in registers if name not in gated]
    if unclocked:
        failures.append(f"{len(unclocked)} registers on no traced clock, first {unclocked[0]}")
    gates = {row["gate"] for row in sinks if row["gate"] != "-"}
    odd_gates = sorted(gate for gate in gates if instances[gate]["cell"] != "sg13g2_slgcp_1")
    if odd_gates:
        failures.append(f"clock passes {len(odd_gates)} cells other than buffers, inverters and slgcp, first {odd_gates[0]}")

    # units
    work = census / "rtl"
    work.mkdir(exist_ok=True)
    libraries = [arguments.kit + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [f"{arguments.kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design.get("macros", [])]
    name_units = register_units(design, source, libraries, work)
    sources = collections.Counter()
    units = {}
    for name in registers:
        unit, found_by = register_unit(name, name_units)
        if unit is not None:
            units[name] = unit
            sources[found_by] += 1
        if found_by == "rtl" and not name.startswith("u_"):
            sources["unprefixed"] += 1
        elif found_by == "rtl" and name.split(".")[0] != unit:
            sources["misleading"] += 1
    for name in macros:
        units[name] = name.split(".")[0]
    spread_units(units, read_table(census / "nets.tsv"), set(tree))
    logic = [name for name, row in instances.items() if row["kind"] == "cell" and name not in tree]
    physical = [name for name, row in instances.items() if row["kind"] == "physical"]

    # power by group, the tree split at its clock gates
    # a gate's own cell hangs from the free-running tree, while the net that it drives is behind it
    def behind_gate(name):
        return tree[name]["gate"] not in ("-", name)

    cell_free = sum(power[name]["internal"] + power[name]["leakage"] for name in tree if not behind_gate(name))
    cell_gated = sum(power[name]["internal"] + power[name]["leakage"] for name in tree if behind_gate(name))
    net_free = sum(power[name]["switching"] for name in tree if tree[name]["gate"] == "-")
    net_gated = sum(power[name]["switching"] for name in tree if tree[name]["gate"] != "-")
    port_nets = [row for row in nets if row["cell"] == "-"]
    port_switching = {row["clock"]: 0.5 * (float(row["pin_ff"]) + float(row["wire_ff"])) * 1e-15 * TYPICAL_VOLTAGE ** 2
                      * float(row["toggles_per_s"]) for row in port_nets}
    gated_registers = [name for name in registers if gated.get(name)]
    free_registers = [name for name in registers if not gated.get(name)]
    register_free = sum(power[name]["total"] for name in free_registers)
    register_gated = sum(power[name]["total"] for name in gated_registers)
    group_rows = [
        ("Clock-tree cells, internal and leakage", f"{len(tree):,}", cell_free, cell_gated),
        ("Clock nets of levels 1 and below, switching", f"{len(tree):,}", net_free, net_gated),
        ("Registers", f"{len(free_registers):,} / {len(gated_registers):,}", register_free, register_gated),
        ("Combinational logic", f"{len(logic):,}", None, sum(power[name]["total"] for name in logic)),
        ("SRAMs", f"{len(macros):,}", None, sum(power[name]["total"] for name in macros)),
        ("Fill and antenna cells", f"{len(physical):,}", None, sum(power[name]["total"] for name in physical)),
    ]
    group_sum = sum((free or 0.0) + gated for _, _, free, gated in group_rows)
    if abs(group_sum - total) > 1e-9:
        failures.append(f"groups add up to {group_sum * 1e3:.3f} mW, instances to {total * 1e3:.3f} mW")
    tables = ["Power by group", ""]
    tables.append(rst_table(
        ["Group", "Instances", "Free-running (mW)", "Behind a gate (mW)", "Total (mW)"],
        [(label, count, mw(free) if free is not None else "", mw(gated) if free is not None else "",
          mw((free or 0.0) + gated)) for label, count, free, gated in group_rows]
        + [("Total", f"{len(instances):,}", "", "", mw(total))]))
    tables.append("")
    tables.append(f"Sign-off's figures: power_mw {figures['power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, "
                  f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
                  f"macro {figures['macro_power_mw']:.3f} mW.")
    tables.append("Port nets, switching outside the total: " + ", ".join(
        f"{clock} {watts * 1e3:.4f} mW" for clock, watts in port_switching.items()) + ".")

    # core tree by level
    core = design["clocks"][0]["port"]
    levels = collections.defaultdict(list)
    for row in nets:
        if row["clock"] == core:
            levels[int(row["level"])].append(row)
    power_rows = []
    electrical_rows = []
    for level in sorted(levels):
        rows = levels[level]
        drivers = [row["driver"] for row in rows if row["cell"] != "-"]
        loads = [int(row["loads"]) for row in rows]
        capacitance = [float(row["pin_ff"]) + float(row["wire_ff"]) for row in rows]
        slews = [float(row["load_slew_ns"]) * 1e3 for row in rows]
        slow_slews = [float(slow[core, row["net"]]["load_slew_ns"]) * 1e3 for row in rows]
        lengths = [wire.get(row["net"], 0.0) for row in rows]
        if drivers:
            cells = by_cell(collections.Counter(instances[name]["cell"] for name in drivers))
            cell_power = mw(sum(power[name]["internal"] + power[name]["leakage"] for name in drivers))
            switching = mw(sum(power[name]["switching"] for name in drivers))
        else:
            cells = "port"
            cell_power = "-"
            switching = f"({port_switching[core] * 1e3:.3f})"
        sinks_here = sum(int(row["registers"]) + int(row["srams"]) for row in rows)
        power_rows.append((level, len(rows), cells, sinks_here, cell_power, switching))
        electrical_rows.append((level, f"{mean(loads):.1f} / {max(loads)}",
                                f"{mean(capacitance):.1f} / {max(capacitance):.1f}",
                                f"{mean(slews):.0f} / {max(slews):.0f}", f"{max(slow_slews):.0f}",
                                f"{mean(lengths):.0f} / {max(lengths):.0f}", f"{sum(lengths):,.0f}"))
    tables += ["", f"Core tree ({core}) by level, power", ""]
    tables.append(rst_table(["Level", "Nets", "Driving cells", "Sinks", "Cells (mW)", "Nets (mW)"], power_rows))
    tables += ["", f"Core tree ({core}) by level, loads, slew and wire", ""]
    tables.append(rst_table(["Level", "Fanout mean / max", "Load fF mean / max", "Slew ps mean / max",
                             "Slow slew ps max", "Wire um mean / max", "Wire um total"], electrical_rows))

    # core tree cells by origin, the loads counted on the free-running tree alone
    origins = collections.defaultdict(collections.Counter)
    origin_gated = collections.Counter()
    origin_loads = collections.defaultdict(list)
    origin_power = collections.defaultdict(lambda: [0.0, 0.0])
    for name, row in tree.items():
        if row["clock"] != core:
            continue
        label = origin(name, row["cell"])
        origins[label][row["cell"]] += 1
        origin_gated[label] += behind_gate(name)
        origin_power[label][behind_gate(name)] += power[name]["total"]
        if not behind_gate(name):
            origin_loads[label].append(int(row["loads"]))
    columns = [cell for cell in CELL_ORDER if any(cell in counter for counter in origins.values())]
    all_cells = collections.Counter()
    for counter in origins.values():
        all_cells.update(counter)
    origin_rows = []
    for label in sorted(origins, key=lambda key: -sum(origins[key].values())):
        origin_rows.append([label] + [f"{origins[label][cell]:,}" if origins[label][cell] else "" for cell in columns]
                           + [f"{sum(origins[label].values()):,}", f"{origin_gated[label]:,}",
                              f"{mean(origin_loads[label]):.1f}" if origin_loads[label] else "",
                              mw(origin_power[label][0]), mw(origin_power[label][1])])
    free_loads = [load for loads in origin_loads.values() for load in loads]
    origin_rows.append(["Total"] + [f"{all_cells[cell]:,}" for cell in columns]
                       + [f"{sum(all_cells.values()):,}", f"{sum(origin_gated.values()):,}", f"{mean(free_loads):.1f}",
                          mw(sum(entry[0] for entry in origin_power.values())),
                          mw(sum(entry[1] for entry in origin_power.values()))])
    tables += ["", f"Core tree ({core}) cells by origin", ""]
    tables.append(rst_table(["Origin"] + [short(cell) for cell in columns]
                            + ["All", "Behind a gate", "Free loads mean", "Free (mW)", "Behind a gate (mW)"], origin_rows))
    everywhere = collections.Counter(row["cell"] for row in instances.values())
    in_trees = collections.Counter(row["cell"] for row in tree.values())
    tables.append("")
    tables.append(f"sg13g2_buf_8 in the design: {everywhere['sg13g2_buf_8']:,}, in the three trees "
                  f"{in_trees['sg13g2_buf_8']:,}, in the core tree {all_cells['sg13g2_buf_8']:,}.")

    # the other trees, one line each
    other_rows = []
    for clock in [entry["port"] for entry in design["clocks"][1:]]:
        rows = [row for row in nets if row["clock"] == clock]
        drivers = [row["driver"] for row in rows if row["cell"] != "-"]
        other_rows.append((
            clock, by_cell(collections.Counter(instances[name]["cell"] for name in drivers)),
            max(int(row["level"]) for row in rows), sum(int(row["registers"]) + int(row["srams"]) for row in rows),
            max(int(row["loads"]) for row in rows),
            f"{max(float(row['load_slew_ns']) for row in rows) * 1e3:.0f} / "
            f"{max(float(slow[clock, row['net']]['load_slew_ns']) for row in rows) * 1e3:.0f}",
            f"{sum(wire.get(row['net'], 0.0) for row in rows):,.0f}",
            mw(sum(power[name]["total"] for name in drivers))))
    tables += ["", "Sample and fabric trees", ""]
    tables.append(rst_table(["Tree", "Cells", "Levels", "Sinks", "Fanout max", "Slew ps typ / slow max",
                             "Wire um", "Power (mW)"], other_rows))

    # clock gates, by name with the indices of generate loops dropped
    # a gate is open for the share of clock edges that its output passes on
    port_toggles = {row["clock"]: float(row["toggles_per_s"]) for row in port_nets}
    gate_groups = collections.defaultdict(lambda: {"gates": 0, "registers": 0, "open": [], "power": 0.0})
    for name, row in tree.items():
        if row["gate"] == "-":
            continue
        entry = gate_groups[re.sub(r"\[\d+\]", "[*]", row["gate"])]
        entry["power"] += power[name]["total"]
        if row["gate"] == name:
            entry["gates"] += 1
            entry["open"].append(float(row["toggles_per_s"]) / port_toggles[row["clock"]])
    for name in gated_registers:
        entry = gate_groups[re.sub(r"\[\d+\]", "[*]", sinks_gate[name])]
        entry["registers"] += 1
        entry["power"] += power[name]["total"]
    gate_rows = [(group, entry["gates"], f"{entry['registers']:,}",
                  f"{100 * mean(entry['open']):.3f} / {100 * max(entry['open']):.3f}", mw(entry["power"]))
                 for group, entry in sorted(gate_groups.items())]
    tables += ["", "Clock gates", ""]
    tables.append(rst_table(["Gate", "Gates", "Registers", "Open % mean / max", "Gate, branch and registers (mW)"],
                            gate_rows))

    # units
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in registers:
        unit = units.get(name, "unattributed")
        side = "gated" if gated.get(name) else "free"
        by_unit[unit][side + "_count"] += 1
        by_unit[unit][side] += power[name]["total"]
    for name in logic:
        unit = units.get(name, "unattributed")
        by_unit[unit]["logic_count"] += 1
        by_unit[unit]["logic"] += power[name]["total"]
    for name in macros:
        by_unit[units[name]]["sram"] += power[name]["total"]
    for unit in by_unit:
        by_unit[unit]["total"] = sum(by_unit[unit][part] for part in ("gated", "free", "logic", "sram"))
    unit_rows = []
    for unit in sorted(by_unit, key=lambda key: -by_unit[key]["total"]):
        entry = by_unit[unit]
        unit_rows.append((unit, f"{int(entry['gated_count']):,}", mw(entry["gated"]), f"{int(entry['free_count']):,}",
                          mw(entry["free"]), f"{int(entry['logic_count']):,}", mw(entry["logic"]),
                          mw(entry["sram"]) if entry["sram"] else "", mw(entry["total"])))
    totals = {part: sum(entry[part] for entry in by_unit.values())
              for part in ("gated_count", "gated", "free_count", "free", "logic_count", "logic", "sram", "total")}
    unit_rows.append(("Total", f"{int(totals['gated_count']):,}", mw(totals["gated"]), f"{int(totals['free_count']):,}",
                      mw(totals["free"]), f"{int(totals['logic_count']):,}", mw(totals["logic"]), mw(totals["sram"]),
                      mw(totals["total"])))
    tables += ["", "Registers and logic by unit", ""]
    tables.append(rst_table(["Unit", "Gated", "Gated (mW)", "Free", "Free (mW)", "Logic cells", "Logic (mW)",
                             "SRAM (mW)", "Total (mW)"], unit_rows))
    tables.append("")
    neighbours = sum(1 for name in registers if name in units) - sources["rtl"] - sources["prefix"]
    unattributed = sum(1 for name in registers + logic if name not in units)
    tables.append(f"Registers placed by the RTL's driver {sources['rtl']:,}, by their own name's prefix "
                  f"{sources['prefix']:,}, by their neighbours {neighbours:,}; cells left unattributed {unattributed:,}. "
                  f"Of those placed by the RTL, {sources['unprefixed']:,} bear no unit's name and {sources['misleading']:,} "
                  f"another unit's.")

    (census / "census.rst").write_text("\n".join(tables) + "\n")
    summary = {
        "power_mw": total * 1e3,
        "groups_mw": {label: [(free or 0.0) * 1e3, gated * 1e3] for label, _, free, gated in group_rows},
        "units": {unit: dict(entry) for unit, entry in by_unit.items()},
        "core_cells": dict(all_cells),
        "core_levels": [list(row) for row in power_rows],
    }
    (census / "census.json").write_text(json.dumps(summary, indent=1, default=float) + "\n")
    print("\n".join(tables))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("POWER CENSUS FAIL")
        return 1
    print(f"POWER CENSUS PASS: {total * 1e3:.3f} mW, sign-off's power_mw {figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
