#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--table", default=None)
parser.add_argument("--plusargs", default="+test=workload")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--power", default=None)
parser.add_argument("--gate-activity", default=None)
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)
design = json.load(open(os.path.join(root, "design.json")))
clocks = [clock["port"] for clock in design["clocks"]]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
environment = dict(os.environ, DESIGN_JSON=os.path.join(root, "design.json"), CENSUS_BUILD=out)

# gate names are checked against the synthesized netlist, or against the frontend's own flattening when
# the netlist is missing or older than the RTL
netlist = os.path.join(root, "build", "flow", "synth.v")
if args.gate_activity:
    newest_source = max(os.path.getmtime(os.path.join(root, path)) for path in design["files"])
    if not os.path.exists(netlist) or os.path.getmtime(netlist) < newest_source:
        netlist = None
        environment["CENSUS_NAMES"] = os.path.join(out, "gate_names.txt")


def run(command, log):
    with open(os.path.join(out, log), "w") as handle:
        result = subprocess.run(command, cwd=root, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"{command[0]} failed, see {os.path.join(out, log)}")


# flat registers from yosys
run(["yosys", "-q", "-c", "flow/enable_census.tcl", "-l", os.path.join(out, "registers.log")], "registers.out")
module = json.load(open(os.path.join(out, "flat.json")))["modules"][design["top"]]
cells = module["cells"]

names = collections.defaultdict(list)
for name, net in module["netnames"].items():
    for offset, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            names[bit].append((net["hide_name"], len(name), name, offset + net.get("offset", 0), offset))

drivers = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = name

root_clock = {}
for port in clocks:
    root_clock[module["ports"][port]["bits"][0]] = port


def public_name(bit):
    if not isinstance(bit, int):
        return f"constant {bit}"
    visible = sorted(entry for entry in names.get(bit, []) if entry[0] == 0)
    if not visible:
        return None
    _, _, name, index, _ = visible[0]
    width = len(module["netnames"][name]["bits"])
    return name if width == 1 else f"{name}[{index}]"


def describe(bit, depth=2):
    # a readable name for a net, else its driver with named inputs
    name = public_name(bit)
    if name or depth == 0 or bit not in drivers:
        return name or "?"
    cell = cells[drivers[bit]]
    operands = []
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            for input_bit in bits[:4]:
                operands.append(describe(input_bit, depth - 1))
    return cell["type"].lstrip("$") + "(" + ", ".join(dict.fromkeys(operands)) + ")"


def reference(bit):
    # a name that yosys's connect command accepts for one bit
    for hidden, _, name, index, offset in sorted(names.get(bit, [])):
        if " " in name:
            continue
        width = len(module["netnames"][name]["bits"])
        return name if width == 1 else f"{name}[{offset}]"
    return None


# clock gates
gates = {}
for name, cell in cells.items():
    if cell["type"] == "sg13g2_slgcp_1":
        connections = cell["connections"]
        gates[connections["GCLK"][0]] = {"name": name, "clk": connections["CLK"][0], "gate": connections["GATE"][0]}

flop_types = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}


def split(register):
    if "." not in register:
        return design["top"], register
    # instance path ends at the last dot outside brackets
    depth = 0
    cut = -1
    for index, character in enumerate(register):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = index
    return register[:cut], register[cut + 1:]


# module of every instance, to name a register where it is written
hierarchy = json.load(open(os.path.join(out, "hierarchy.json")))["modules"]
module_of = {}


def walk(path, name):
    module_of[path] = name
    for instance, cell in hierarchy[name]["cells"].items():
        if cell["type"] in hierarchy and not cell["type"].startswith("$"):
            walk(f"{path}.{instance}" if path else instance, cell["type"])


walk("", design["top"])

# clock gate instances, each with its kit cell and the clock port at its root
gate_cells = {}
for name, cell in cells.items():
    if cell["type"] == "sg13g2_slgcp_1":
        gate_cells[name.removesuffix(".u_cell")] = cell
wrappers = {path for path, name in module_of.items() if re.split(r"[$(]", name.lstrip("\\$"))[0] == "clock_gate"}
if args.gate_activity:
    if set(gate_cells) != wrappers:
        sys.exit("clock gate cells and clock_gate instances differ: "
                 + ", ".join(sorted(set(gate_cells) ^ wrappers)))
    if netlist:
        listed = re.findall(r"^\s*sg13g2_slgcp_1\s+\\?(\S+)", open(netlist).read(), re.MULTILINE)
    else:
        listed = [line.strip().split("/", 1)[1] for line in open(environment["CENSUS_NAMES"]) if "/" in line]
    expected = {f"{instance}.u_cell" for instance in gate_cells}
    if len(listed) != len(set(listed)) or set(listed) != expected:
        sys.exit(f"clock gate names differ from {netlist or 'the flattened RTL'}: "
                 + ", ".join(sorted(set(listed) ^ expected)))


def gate_clock(cell):
    bit = cell["connections"]["CLK"][0]
    if bit in root_clock:
        return root_clock[bit]
    driver = cells.get(drivers.get(bit), {})
    if driver.get("type") == "sg13g2_slgcp_1":
        return gate_clock(driver)
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_of(bit, source):
    visible = [entry for entry in names.get(bit, []) if entry[0] == 0]
    if not visible:
        return None, None
    written = os.path.splitext(os.path.basename(source.split(":")[0]))[0] if source else None

    def rank(entry):
        instance = split(entry[2])[0]
        module = module_of.get("" if instance == design["top"] else instance, "")
        return (re.split(r"[$(]", module.lstrip("\\$"))[0] != written, -instance.count("."), entry[1], entry[2])

    best = min(visible, key=rank)
    return best[2], best[3]


def clear_of(cell):
    # a multiplexer with a constant side at D is a synchronous clear
    found = set()
    for bit in cell["connections"]["D"]:
        if bit not in drivers:
            continue
        driver = cells[drivers[bit]]
        if driver["type"] != "$mux":
            continue
        for side, level in (("A", 0), ("B", 1)):
            if all(not isinstance(value, int) for value in driver["connections"][side]):
                found.add((driver["connections"]["S"][0], level))
    return found


groups = {}
unit_totals = collections.defaultdict(lambda: [0, 0, 0])
unnamed = 0
for name, cell in cells.items():
    if cell["type"] not in flop_types:
        continue
    parameters = cell["parameters"]
    connections = cell["connections"]
    clock_bit = connections["CLK"][0]
    gate = gates.get(clock_bit)
    domain = root_clock.get(gate["clk"] if gate else clock_bit, "other")
    enable = None
    if "EN" in connections:
        enable = (connections["EN"][0], int(parameters["EN_POLARITY"], 2))
    reset = None
    if "SRST" in connections and cell["type"] != "$sdffce":
        reset = (connections["SRST"][0], int(parameters["SRST_POLARITY"], 2))
    clears = clear_of(cell)
    if reset:
        clears.add(reset)
    registers = collections.OrderedDict()
    for bit in connections["Q"]:
        register, index = register_of(bit, cell["attributes"].get("src"))
        if register is None:
            unnamed += 1
            register, index = name, 0
        registers.setdefault(register, []).append((index, bit))
    for register, members in registers.items():
        instance, short = split(register)
        unit = instance.split(".")[0] if instance != design["top"] else design["top"]
        totals = unit_totals[(unit, domain)]
        totals[0] += len(members)
        totals[1 if gate else 2] += len(members)
        key = (instance, clock_bit, enable, reset)
        group = groups.setdefault(key, {"instance": instance, "unit": unit, "domain": domain, "gate": gate,
                                         "enable": enable, "reset": reset, "registers": collections.OrderedDict(),
                                         "clears": set(), "width": 0, "bits": []})
        group["registers"].setdefault(short, []).extend(index for index, _ in members)
        group["bits"].extend(bit for _, bit in members)
        group["clears"] |= clears
        group["width"] += len(members)

# probes on enables, synchronous resets and gate enables
probes = {}


def probe(bit):
    if not isinstance(bit, int):
        return None
    if bit not in probes:
        probes[bit] = len(probes)
    return probes[bit]


for group in groups.values():
    group["probes"] = []
    if group["enable"]:
        group["probes"].append((probe(group["enable"][0]), group["enable"][1]))
    if group["reset"]:
        group["probes"].append((probe(group["reset"][0]), group["reset"][1]))
    if group["gate"]:
        group["gate_probe"] = probe(group["gate"]["gate"])

# a gate is open when enable or test enable is high at its clock's rising edge
gate_terms = {}
if args.gate_activity:
    for instance in sorted(gate_cells, key=natural):
        terms = []
        for port in ("GATE", "SCE"):
            bit = gate_cells[instance]["connections"][port][0]
            if bit == "1":
                terms = ["1'b1"]
                break
            if bit != "0":
                index = probe(bit)
                if index is None:
                    sys.exit(f"{instance}: {port} is {bit}")
                terms.append(f"tb.dut.census_probe_{index} == 1'b1")
        gate_terms[instance] = terms or ["1'b0"]

script = [f"read_rtlil {out}/flat.il"]
for bit, number in probes.items():
    target = reference(bit)
    if target is None:
        sys.exit(f"no name for net {bit}")
    script.append(f"add -wire census_probe_{number} 1")
    script.append(f"connect -set census_probe_{number} {target}")
script += ["setattr -set keep 1 w:census_probe_*", "bmuxmap", "demuxmap", "bwmuxmap", "opt_clean",
           f"write_verilog -noattr {out}/flat.v"]
with open(os.path.join(out, "probes.ys"), "w") as handle:
    handle.write("\n".join(script) + "\n")
run(["yosys", "-q", "-s", os.path.join(out, "probes.ys")], "probes.log")

# counting top around the locked testbench
lines = ["`timescale 1ns/1ps", "", "// generated by flow/enable_census.py", "module census_top;", "",
         "    reacq_tb tb ();", ""]
for port in clocks:
    lines.append(f"    longint unsigned cycles_{port} = 0;")
    lines.append(f"    always @(posedge tb.dut.{port}) cycles_{port} <= cycles_{port} + 1;")
counted = []
for number, group in enumerate(groups.values()):
    terms = [f"tb.dut.census_probe_{index} == 1'b{level}" for index, level in group["probes"]]
    if group["domain"] == "other" or not terms:
        continue
    clock = group["domain"]
    lines.append(f"    longint unsigned count_{number} = 0;")
    lines.append(f"    always @(posedge tb.dut.{clock}) if ({' || '.join(terms)}) count_{number} <= count_{number} + 1;")
    counted.append(number)
gate_numbers = {}
for number, group in enumerate(groups.values()):
    if group["gate"] and group["domain"] != "other":
        index = group["gate_probe"]
        if index is None or index in gate_numbers:
            continue
        gate_numbers[index] = group["domain"]
        clock = group["domain"]
        lines.append(f"    longint unsigned gate_{index} = 0;")
        lines.append(f"    always @(posedge tb.dut.{clock}) if (tb.dut.census_probe_{index} == 1'b1) gate_{index} <= gate_{index} + 1;")
for number, instance in enumerate(gate_terms):
    clock = gate_clock(gate_cells[instance])
    if clock is None:
        sys.exit(f"{instance}: clock not traced to a clock port")
    lines.append(f"    longint unsigned open_{number} = 0;")
    lines.append(f"    always @(posedge tb.dut.{clock}) if ({' || '.join(gate_terms[instance])}) open_{number} <= open_{number} + 1;")
lines.append("")
lines.append("    final begin")
for port in clocks:
    lines.append(f'        $display("CENSUS clock {port} %0d", cycles_{port});')
for number in counted:
    lines.append(f'        $display("CENSUS group {number} %0d", count_{number});')
for index in gate_numbers:
    lines.append(f'        $display("CENSUS gate {index} %0d", gate_{index});')
for number in range(len(gate_terms)):
    lines.append(f'        $display("CENSUS open {number} %0d", open_{number});')
lines.append("    end")
lines.append("")
lines.append("endmodule")
with open(os.path.join(out, "census_top.sv"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

# behavioural latch gate, as the kit's cell
with open(os.path.join(out, "cells.sv"), "w") as handle:
    handle.write("""`timescale 1ns/1ps
// generated by flow/enable_census.py
module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
    logic open_latch;
    always_latch if (!CLK) open_latch = GATE | SCE;
    assign GCLK = CLK & open_latch;
endmodule
""")

bench = design["bench"]
memories = [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in design["macros"]]
memories.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
memories.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
memories = [path for path in memories if os.path.exists(path)]
sources = [os.path.join(out, "cells.sv")] + memories + [os.path.join(out, "flat.v")]
sources += [os.path.join(root, path) for path in bench["files"]] + [os.path.join(out, "census_top.sv")]
run(["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal",
     "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
     "--x-initial", "unique", "--x-assign", "unique", "-O1", "-j", str(args.threads), "--top-module",
     "census_top", "--Mdir", os.path.join(out, "obj"), "-o", "census"] + sources, "build.log")
period = design["clocks"][0]["period_ns"]
run([os.path.join(out, "obj", "census")] + args.plusargs.split() + [f"+period_ns={period}"], "run.log")

# read counts
log = open(os.path.join(out, "run.log")).read()
if "BENCH PASS" not in log:
    sys.exit("the workload run did not pass on the flat netlist")
cycles = {match[0]: int(match[1]) for match in re.findall(r"CENSUS clock (\S+) (\d+)", log)}
counts = {int(match[0]): int(match[1]) for match in re.findall(r"CENSUS group (\d+) (\d+)", log)}
gate_counts = {int(match[0]): int(match[1]) for match in re.findall(r"CENSUS gate (\d+) (\d+)", log)}
open_counts = {int(match[0]): int(match[1]) for match in re.findall(r"CENSUS open (\d+) (\d+)", log)}

# the report port's output and skid registers take rpt_ready in their enable, at the pin
skid_units = {"u_report_port"}

# internal power of each flop in the sign-off run, found by any name of its output
flop_power = {}
if args.power:
    for line in open(args.power):
        fields = line.rstrip("\n").split("\t")
        if len(fields) > 2 and "dfrbp" in fields[1]:
            flop_power[fields[0].split("$")[0]] = float(fields[2])


def power_of(bits):
    total = 0.0
    for bit in bits:
        for hidden, _, name, index, _ in names.get(bit, []):
            width = len(module["netnames"][name]["bits"])
            key = name if width == 1 else f"{name}[{index}]"
            if key in flop_power:
                total += flop_power[key]
                break
    return total


# collapse generate indices, so that repeated instances make one row
rows = collections.OrderedDict()
for number, group in enumerate(groups.values()):
    if group["width"] < 8 or not (group["enable"] or group["gate"]):
        continue
    pattern = re.sub(r"\[\d+\]", "[*]", group["instance"])
    registers = ", ".join(group["registers"])
    state = "yes" if group["gate"] else "no"
    duty = None
    if number in counts and cycles.get(group["domain"]):
        duty = 100.0 * counts[number] / cycles[group["domain"]]
    gate_duty = None
    if group["gate"] and group.get("gate_probe") in gate_counts:
        gate_duty = 100.0 * gate_counts[group["gate_probe"]] / cycles[group["domain"]]
    enable = describe(group["enable"][0]) if group["enable"] else "none"
    if group["enable"] and group["enable"][1] == 0:
        enable = "!" + enable
    clears = "; ".join(sorted(("" if level else "!") + describe(bit) for bit, level in group["clears"])) or "-"
    if group["gate"]:
        verdict = "gated already"
    elif group["unit"] in skid_units or re.search(r"sync", group["instance"]):
        verdict = "keep, stream port skid or synchroniser"
    elif group["width"] < 16:
        verdict = "keep, under 16 bits"
    elif duty is None or duty >= 50.0:
        verdict = "keep, enable high half the cycles or more"
    else:
        verdict = "gate"
    key = (pattern, registers, group["width"], group["domain"], state, verdict)
    row = rows.setdefault(key, {"count": 0, "duties": [], "gate_duties": [], "enables": set(), "clears": set(),
                                "unit": group["unit"], "power": 0.0})
    row["count"] += 1
    row["power"] += power_of(group["bits"])
    if duty is not None:
        row["duties"].append(duty)
    if gate_duty is not None:
        row["gate_duties"].append(gate_duty)
    row["enables"].add(enable)
    row["clears"].add(clears)


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.2f}" if high - low < 0.005 else f"{low:.2f}-{high:.2f}"


output = []
output.append("register enable census, generated by flow/enable_census.py")
output.append(f"run: {args.plusargs} +period_ns={period}, whole run; clock cycles: "
              + ", ".join(f"{port} {cycles.get(port, 0)}" for port in clocks))
output.append("")
output.append("groups of 8 bits or more with one load enable (rows merge instances of a generate loop)")
header = ["unit", "instance", "registers", "width", "instances", "domain", "gated", "enable %", "gate enable %",
          "verdict", "flop internal mW", "load enable", "synchronous clear"]
table = [header]
for (pattern, registers, width, domain, state, verdict), row in sorted(rows.items(), key=lambda item: (item[1]["unit"], item[0])):
    table.append([row["unit"], pattern, registers, str(width), str(row["count"]), domain, state,
                  span(row["duties"]), span(row["gate_duties"]), verdict,
                  f"{row['power'] * 1e3:.3f}" if args.power else "-", " | ".join(sorted(row["enables"]))[:120],
                  " | ".join(sorted(row["clears"]))[:120]])
for line in table:
    output.append("\t".join(line))
if args.power:
    candidates = sum(row["power"] for key, row in rows.items() if key[5] == "gate")
    matched = power_of([bit for group in groups.values() for bit in group["bits"]])
    output.append(f"flop internal power from {args.power}: groups to gate {candidates * 1e3:.3f} mW, all flops found "
                  f"{matched * 1e3:.3f} mW of {sum(flop_power.values()) * 1e3:.3f} mW in the table")
output.append("")
output.append("registers of 16 bits or more without a load enable (clocked every cycle, not candidates)")
output.append("\t".join(["unit", "instance", "registers", "width", "instances", "domain", "gated"]))
free = collections.OrderedDict()
for group in groups.values():
    if group["enable"] or group["gate"] or group["width"] < 16:
        continue
    pattern = re.sub(r"\[\d+\]", "[*]", group["instance"])
    key = (group["unit"], pattern, ", ".join(group["registers"]), group["width"], group["domain"])
    free[key] = free.get(key, 0) + 1
for (unit, pattern, registers, width, domain), count in sorted(free.items()):
    output.append("\t".join([unit, pattern, registers, str(width), str(count), domain, "no"]))
output.append("")
output.append("flops by unit and domain")
output.append("\t".join(["unit", "domain", "flops", "gated", "free-running"]))
for (unit, domain), totals in sorted(unit_totals.items()):
    output.append("\t".join([unit, domain, str(totals[0]), str(totals[1]), str(totals[2])]))
all_flops = sum(totals[0] for totals in unit_totals.values())
all_gated = sum(totals[1] for totals in unit_totals.values())
output.append("\t".join(["total", "", str(all_flops), str(all_gated), str(all_flops - all_gated)]))
output.append("")
output.append("not measured: data toggles (only enable cycles), flops that synthesis adds, removes or merges, "
              "clock tree and gate power, scan shift activity, enables of groups below 8 bits (counted in the unit "
              f"totals only), and {unnamed} flop bits without a register name (counted under their cell name)")
text = "\n".join(output) + "\n"
with open(os.path.join(out, "census.tsv"), "w") as handle:
    handle.write(text)
if args.table:
    with open(args.table, "w") as handle:
        handle.write(text)
print(text)

# activity of every gated clock for the power tools
# set_power_activity takes -density per library time unit, so densities are written per ns
if args.gate_activity:
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    commands = [f"# generated by flow/enable_census.py from {args.plusargs} over the whole run, densities per ns"]
    tally = collections.Counter()
    for number, instance in enumerate(gate_terms):
        clock = gate_clock(gate_cells[instance])
        if number not in open_counts or not cycles.get(clock):
            sys.exit(f"{instance}: no count of open cycles on {clock}")
        density = 2 * open_counts[number] / (cycles[clock] * periods[clock])
        duty = 0.5 * open_counts[number] / cycles[clock]
        commands.append(f"set_power_activity -pins [get_pins {{{instance}.u_cell/GCLK}}] "
                        f"-density {density:.6g} -duty {duty:.6g}")
        tally[clock] += 1
    with open(args.gate_activity, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    print(f"gate activity: {sum(tally.values())} clock gates in {args.gate_activity} ("
          + ", ".join(f"{clock} {tally[clock]}" for clock in clocks if tally[clock]) + ")")
