#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LIMIT_NS = 0.010


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder with one folder per revision")
    parser.add_argument("--revision", action="append", required=True, metavar="NAME=REPORT",
                        help="revision folder and its sign-off report.json")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--cell-libs", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--sram-libs", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    return parser.parse_args()


def only(pattern):
    found = glob.glob(pattern)
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} files match {pattern}")
    return found[0]


def figure(figures, side, mode, corner):
    # the sign-off corner's full name, as in setup_slack_func_slow_1p08V_125C_ns
    names = [key for key in figures if re.fullmatch(rf"{side}_slack_{mode}_{corner}_\w+_ns", key)]
    if len(names) != 1:
        raise RuntimeError(f"report.json has {len(names)} {side} figures for {mode} at {corner}")
    return figures[names[0]], names[0][len(f"{side}_slack_{mode}_"):-len("_ns")]


def endpoint_slacks(rows):
    slacks = {}
    for side, end, value in rows:
        key = (side, end)
        slacks[key] = min(float(value), slacks.get(key, float("inf")))
    return slacks


def signoff_endpoints(path):
    # sign-off's slack rows: side, check role, port flag, slack, endpoint, startpoint
    rows = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise RuntimeError(f"unreadable slack row in {path}: {line.strip()}")
                rows.append((fields[1], fields[5], fields[4]))
    if not rows:
        raise RuntimeError(f"no slack rows in {path}")
    return endpoint_slacks(rows)


def plain_endpoints(path):
    rows = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("max", "min"):
                raise RuntimeError(f"unreadable line in {path}: {line.strip()}")
            rows.append(tuple(fields))
    if not rows:
        raise RuntimeError(f"no endpoints in {path}")
    return endpoint_slacks(rows)


def compare_endpoints(result, ours, theirs):
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))
    apart = sorted(((abs(ours[key] - theirs[key]), key) for key in set(ours) & set(theirs)
                    if abs(ours[key] - theirs[key]) > LIMIT_NS), reverse=True)
    result["endpoints"] = len(set(ours) | set(theirs))
    result["apart"] = len(apart) + len(only_ours) + len(only_theirs)
    if only_ours:
        result["problems"].append(f"{len(only_ours)} endpoints timed here but not by sign-off, first {only_ours[0][1]} ({only_ours[0][0]})")
    if only_theirs:
        result["problems"].append(f"{len(only_theirs)} endpoints timed by sign-off but not here, first {only_theirs[0][1]} ({only_theirs[0][0]})")
    if apart:
        difference, (side, end) = apart[0]
        result["problems"].append(f"{len(apart)} endpoint slacks differ from sign-off by more than {LIMIT_NS * 1000:.0f} ps, "
                                  f"most at {end} ({side}, {difference * 1000:.1f} ps)")


def run(args, revision, report, mode, corner):
    result = {"revision": revision, "mode": mode, "corner": corner, "problems": []}
    try:
        with open(report) as file:
            figures = json.load(file)["figures"]
        result["signoff_setup"], full = figure(figures, "setup", mode, corner)
        result["signoff_hold"], _ = figure(figures, "hold", mode, corner)
        signoff_ends = signoff_endpoints(os.path.join(os.path.dirname(report), "timing", mode, full, "sta.tsv"))
        folder = os.path.join(args.handoff, revision)
        libs = [only(os.path.join(args.cell_libs, f"sg13g2_stdcell_{full}.lib"))]
        libs += [only(os.path.join(args.sram_libs, f"{macro}_{corner}_*.lib")) for macro in args.macros]
        env = dict(os.environ,
                   PLAIN_SDC=only(os.path.join(folder, f"reacq_{mode}_{corner}.sdc")),
                   PLAIN_LIBS=" ".join(libs),
                   PLAIN_NETLIST=only(os.path.join(folder, "reacq.v")),
                   PLAIN_SPEF=only(os.path.join(folder, f"reacq_{corner}.spef")),
                   PLAIN_REPORTS=os.path.join(args.logs, f"{revision}_{mode}_{corner}"))
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        result["problems"].append(str(error))
        return result

    log = os.path.join(args.logs, f"{revision}_{mode}_{corner}.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "plain_sta.tcl")]
    try:
        done = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        result["problems"].append("sta timed out")
        return result
    with open(log, "w") as file:
        file.write(done.stdout)

    reading = False
    for line in done.stdout.splitlines():
        if line.startswith("plain sta: reading"):
            reading = True
        elif line.startswith("plain sta: read"):
            reading = False
        elif line.startswith("PLAIN STA FAIL") or line.startswith("Error"):
            result["problems"].append(line)
        elif "not found" in line or (reading and re.search("warning", line, re.IGNORECASE)):
            result["problems"].append(line.strip())
        match = re.match(r"worst slack (max|min) (-?[0-9.]+)$", line)
        if match:
            result["setup" if match[1] == "max" else "hold"] = float(match[2])
    if done.returncode:
        result["problems"].append(f"sta exited with {done.returncode}")
    if "plain sta: done" not in done.stdout:
        result["problems"].append("sta stopped before the slacks")
    try:
        compare_endpoints(result, plain_endpoints(os.path.join(args.logs, f"{revision}_{mode}_{corner}.ends.tsv")), signoff_ends)
    except (OSError, RuntimeError) as error:
        result["problems"].append(str(error))
    for side in ("setup", "hold"):
        if side not in result:
            result["problems"].append(f"no worst {side} slack in {log}")
        elif abs(result[side] - result[f"signoff_{side}"]) > LIMIT_NS:
            result["problems"].append(f"{side} differs from sign-off by more than {LIMIT_NS * 1000:.0f} ps")
    return result


def cell(result, side):
    if side not in result or f"signoff_{side}" not in result:
        return f"{'-':>9} {'-':>9} {'-':>8}"
    ours, theirs = result[side], result[f"signoff_{side}"]
    return f"{ours:9.4f} {theirs:9.4f} {(ours - theirs) * 1000:+8.2f}"


def main():
    args = parse_args()
    os.makedirs(args.logs, exist_ok=True)
    jobs = []
    for entry in args.revision:
        revision, _, report = entry.partition("=")
        for mode in args.modes:
            for corner in args.corners:
                jobs.append((revision, report, mode, corner))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run(args, *job), jobs))

    lines = [
        f"Worst slack in ns, hand-off (plain sta) / sign-off / difference in ps, and endpoints whose slack lies over the "
        f"limit from sign-off's or that only one side times; limit {LIMIT_NS * 1000:.0f} ps",
        f"cell libraries: {args.cell_libs}",
        "",
        f"{'revision':<10} {'mode':<6} {'corner':<7} {'setup':>9} {'sign-off':>9} {'ps':>8}   {'hold':>9} {'sign-off':>9} {'ps':>8}   "
        f"{'endpoints':>9} {'apart':>6}   verdict",
    ]
    for result in results:
        verdict = "FAIL" if result["problems"] else "PASS"
        lines.append(f"{result['revision']:<10} {result['mode']:<6} {result['corner']:<7} {cell(result, 'setup')}   "
                     f"{cell(result, 'hold')}   {result.get('endpoints', '-'):>9} {result.get('apart', '-'):>6}   {verdict}")
    failed = [result for result in results if result["problems"]]
    if failed:
        lines.append("")
    for result in failed:
        for problem in result["problems"]:
            lines.append(f"FAIL {result['revision']} {result['mode']} {result['corner']}: {problem}")
    lines.append("")
    lines.append(f"PLAIN STA {'FAIL' if failed else 'PASS'}: {len(results) - len(failed)} of {len(results)} sets")
    text = "\n".join(lines) + "\n"
    with open(args.table, "w") as file:
        file.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
