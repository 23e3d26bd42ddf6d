#!/usr/bin/env python3
# ============================================================================
# handoff_results.py : timing and IR results of one sign-off run
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import sys


def fail(text):
    print(f"handoff_results: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--level", help="the level that the run must be of")
parser.add_argument("--modes", default="func shift capture")
parser.add_argument("--corners", default=os.environ.get("VIEW_CORNERS", ""))
parser.add_argument("--rails", default="VDD VSS")
parser.add_argument("--layout", action="append", default=[],
                    help="a file that the run must have read, as it stands now")
parser.add_argument("--slew-dir", required=True, help="logs of the slew check, LEVEL_CORNER_MODE.log")
parser.add_argument("--slew-level", help="LEVEL of the slew logs, by default the run's level")
parser.add_argument("--spares", required=True, help="spare report of the level's layout")
args = parser.parse_args()

modes = args.modes.split()
corners = args.corners.split()
rails = args.rails.split()
if not modes or not corners:
    fail("no modes or corners given")

report_path = os.path.join(args.run, "report.json")
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")

for key in ("name", "verdict", "figures", "checks"):
    if key not in report:
        fail(f"{report_path} has no {key}")
figures = report["figures"]
checks = report["checks"]

# Levels that share a layout read the same DEF and GDS, so the run's level
# is checked by name as well.
if args.level and report["name"] != args.level:
    fail(f"{report_path} is a run of {report['name']}, not of {args.level}")

# The run must be of the layout that is handed off, so that no results of
# an earlier layout travel with it.
inputs = report.get("inputs", {})
for path in args.layout:
    try:
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if path not in inputs:
        fail(f"{report_path} did not read {path}")
    if inputs[path] != digest:
        fail(f"{report_path} read another {path} than the one handed off")


def figure(key):
    if key not in figures or not isinstance(figures[key], (int, float)):
        fail(f"{report_path} has no figure {key}")
    return float(figures[key])


def item(check, name):
    if check not in checks:
        fail(f"{report_path} has no check {check}")
    for entry in checks[check].get("items", []):
        if entry.get("name") == name:
            return entry
    fail(f"{report_path} has no item {name} in check {check}")


def parse(pattern, text, where):
    match = re.search(pattern, text)
    if not match:
        fail(f"cannot parse {where}: {text!r}")
    return match


# ============================================================================
# Endpoint slacks of the run's timer
# ============================================================================

# The run's timing folder holds the worst slack of every endpoint, one
# line each, from which the total negative slack is summed. Its worst
# slack must equal the report's, so that the folder is of the same run.
def endpoint_slacks(mode, corner):
    path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
    slacks = {"max": [], "min": []}
    worst = {}
    sinks = {}
    finished = False
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "slack":
                    slacks[fields[1]].append(float(fields[4]))
                elif kind == "worst":
                    worst[fields[1]] = float(fields[2])
                elif kind == "sink":
                    sinks.setdefault(fields[1], []).append(float(fields[3]))
                elif kind == "end":
                    finished = True
            except (IndexError, KeyError, ValueError):
                fail(f"unparsed line in {path}: {line.strip()!r}")
    if not finished:
        fail(f"{path} is not complete (no end line)")
    for side in ("max", "min"):
        if not slacks[side] or side not in worst:
            fail(f"{path} has no {side} slacks")
    return path, slacks, worst, sinks


timing = {}
clock_tree = {}
for mode in modes:
    for corner in corners:
        path, slacks, worst, sinks = endpoint_slacks(mode, corner)
        row = {"source": path}
        for side, check_name in (("max", "setup"), ("min", "hold")):
            wns = figure(f"{check_name}_slack_{mode}_{corner}_ns")
            if abs(min(slacks[side]) - worst[side]) > 1e-5 or abs(worst[side] - wns) > 1e-5:
                fail(f"{path} gives worst {check_name} slack {worst[side]} ns, "
                     f"the report {wns} ns: the folder is not of this run")
            row[check_name] = (wns, sum(min(0.0, slack) for slack in slacks[side]),
                               sum(1 for slack in slacks[side] if slack < 0), len(slacks[side]))
        timing[mode, corner] = row
        if mode == modes[0]:
            clock_tree[corner] = (path, sinks)

# ============================================================================
# Slew and capacitance
# ============================================================================
electrical = {}
for mode in modes:
    for corner in corners:
        row = {}
        for kind in ("slew", "capacitance"):
            name = f"{kind}/{mode}/{corner}"
            text = item("electrical", name)["text"]
            match = parse(r"^(\d+) pins over; worst (\S+) ([-0-9.e]+) (ns|fF) \(at most ([-0-9.e]+)\)",
                          text, f"item {name}")
            row[kind] = (int(match.group(1)), match.group(2), float(match.group(3)),
                         match.group(4), float(match.group(5)))
        electrical[mode, corner] = row

# ============================================================================
# Largest transition
# ============================================================================

# Sign-off ranks pins by slack against each pin's own limit, so its worst
# pin is an SRAM address pin, which the kit's view limits to 0.04 ns. The
# largest transition of the design is read from the slew check's logs
# (make check-sram-slew), which cover every pin and signal port. A log
# must give the run's figure where both name the same SRAM pin, and its
# largest transition can never lie below the run's worst pin.
slew_level = args.slew_level or args.level or report["name"]
largest = {}
for mode in modes:
    for corner in corners:
        path = os.path.join(args.slew_dir, f"{slew_level}_{corner}_{mode}.log")
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path} (make check-sram-slew writes it): {error}")
        if not re.search(r"^PASS$", text, re.M):
            fail(f"the slew check in {path} did not pass")
        top = parse(rf"(?m)^largest slew {corner} {mode} ([0-9.]+) ns at (\S+)$", text, f"largest slew in {path}")
        sram = parse(rf"(?m)^sram slew {corner} {mode}: .* worst ([0-9.]+) ns at (\S+) \(limit", text,
                     f"SRAM slew in {path}")
        value, pin = float(top.group(1)), top.group(2)
        _, run_pin, run_slew, _, limit = electrical[mode, corner]["slew"]
        if value < run_slew - 0.001:
            fail(f"{path} gives a largest transition of {value} ns, below the run's {run_slew} ns at {run_pin}")
        if sram.group(2) == run_pin and abs(float(sram.group(1)) - run_slew) > 0.001:
            fail(f"{path} gives {sram.group(1)} ns at {run_pin}, the run {run_slew} ns: "
                 f"the log is not of this layout")
        if value > limit:
            fail(f"{path} gives {value} ns at {pin}, over sign-off's limit of {limit} ns")
        largest[mode, corner] = (value, pin, limit, path)

# ============================================================================
# Clock insertion delay and skew
# ============================================================================

# Insertion delay is the mean arrival at the registers that the report
# gives. Skew is the spread of all register arrivals of the clock at the
# corner, from the same timing folder, whose mean must agree.
clocks = {}
for corner in corners:
    path, sinks = clock_tree[corner]
    if not sinks:
        fail(f"{path} has no clock sinks")
    for clock, arrivals in sorted(sinks.items()):
        mean = figure(f"clock_arrival_{clock}_{modes[0]}_{corner}_ns")
        if abs(sum(arrivals) / len(arrivals) - mean) > 1e-4:
            fail(f"{path} gives a mean arrival of {sum(arrivals) / len(arrivals):.6f} ns for {clock}, "
                 f"the report {mean:.6f} ns")
        port = item("clocks", f"port_skew/{modes[0]}/{corner}/{clock}")["text"]
        port_skew = float(parse(r"^([-0-9.e]+) ns \(at most ([-0-9.e]+)\)", port,
                                f"port skew of {clock} at {corner}").group(1))
        clocks[corner, clock] = (mean, min(arrivals), max(arrivals), max(arrivals) - min(arrivals),
                                 len(arrivals), port_skew)

# ============================================================================
# IR drop
# ============================================================================
drops = {}
for rail in rails:
    text = item("ir", f"drop/{rail}")["text"]
    match = parse(r"^([-0-9.e]+) % \(at most ([-0-9.e]+)\), ([-0-9.e]+) mV at (.+)$", text, f"IR drop of {rail}")
    drops[rail] = (float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4))

# ============================================================================
# Results file
# ============================================================================
name = report["name"]
verdict = report["verdict"]
statuses = {}
for check in checks.values():
    statuses[check.get("status", "none")] = statuses.get(check.get("status", "none"), 0) + 1
not_run = report.get("not_run") or []
run_folder = os.path.normpath(args.run)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


title = f"Sign-off Results of {name}"
text = [
    ".. " + "=" * 75,
    f".. results.rst : timing and IR results of {name}",
    ".. " + "=" * 75,
    f".. Written by scripts/handoff_results.py from {run_folder}.",
    "",
    "=" * len(title),
    title,
    "=" * len(title),
    "",
    "1 Verdict",
    "=========",
    "",
    f"The sign-off run in ``{run_folder}`` gave SIGNOFF {verdict} for ``{name}``. "
    f"Its checks ended as follows: "
    + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
    + ". " + (f"Checks not run: {', '.join(map(str, not_run))}." if not_run else "Every check was run."),
    "",
    "2 Timing",
    "========",
    "",
    "Worst (WNS) and total negative slack (TNS) are listed below for each mode and "
    "corner, in ns. WNS is the report's figure. TNS is the sum of the negative "
    "endpoint slacks in the run's own ``timing/MODE/CORNER/sta.tsv``, whose worst "
    "slack was checked against the report's. Setup includes recovery and output "
    "checks, and hold includes removal and output checks.",
    "",
    table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Endpoints (setup / hold)"],
          [[mode, corner,
            f"{timing[mode, corner]['setup'][0]:+.3f}", f"{timing[mode, corner]['setup'][1]:.3f}",
            f"{timing[mode, corner]['hold'][0]:+.3f}", f"{timing[mode, corner]['hold'][1]:.3f}",
            f"{timing[mode, corner]['setup'][3]} / {timing[mode, corner]['hold'][3]}"]
           for mode in modes for corner in corners]),
    "",
    "3 Transition and Capacitance",
    "============================",
    "",
    "The largest transition of the design in each mode and corner is listed below, "
    "with its pin and the limit that the run's electrical check states there. It is "
    "read over every pin and signal port by the slew check, on the final layout's "
    f"extracted wires (``{os.path.normpath(args.slew_dir)}/{slew_level}_CORNER_MODE.log``).",
    "",
    table(["Mode", "Corner", "Largest transition (ns)", "Limit (ns)", "Pin"],
          [[mode, corner, f"{largest[mode, corner][0]:.3f}", f"{largest[mode, corner][2]:.1f}",
            largest[mode, corner][1]]
           for mode in modes for corner in corners]),
    "",
    "The run's electrical check ranks pins by slack against each pin's own limit. "
    "Its least-slack pin for transition, which need not be the pin of the largest "
    "transition, and its worst pin for capacitance are listed below as the report "
    "gives them. The SRAM address and mask pins lead the transition ranking, because "
    "the kit's view limits them to 0.04 ns, and the run holds them to the limit shown.",
    "",
    table(["Mode", "Corner", "Least-slack transition pin", "Slew (ns)", "Limit", "Cap (fF)", "Limit",
           "Capacitance pin"],
          [[mode, corner, electrical[mode, corner]["slew"][1],
            f"{electrical[mode, corner]['slew'][2]:.4f}", f"{electrical[mode, corner]['slew'][4]:.1f}",
            f"{electrical[mode, corner]['capacitance'][2]:.3f}", f"{electrical[mode, corner]['capacitance'][4]:g}",
            electrical[mode, corner]["capacitance"][1]]
           for mode in modes for corner in corners]),
    "",
    "4 Clocks",
    "========",
    "",
    f"Insertion delay and skew at the register clock pins in mode {modes[0]} are "
    "listed below, in ns. The mean is the report's figure. Minimum, maximum and "
    "skew (their spread) come from the register arrivals in the run's "
    f"``timing/{modes[0]}/CORNER/sta.tsv``, and port skew is the report's clock check.",
    "",
    table(["Corner", "Clock", "Mean", "Minimum", "Maximum", "Skew", "Port skew", "Sinks"],
          [[corner, clock, f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[2]:.3f}",
            f"{values[3]:.3f}", f"{values[5]:.3f}", values[4]]
           for (corner, clock), values in clocks.items()]),
    "",
    "5 IR Drop",
    "=========",
    "",
    "The static drop of each rail is listed below, as the report's IR check gives it.",
    "",
    table(["Rail", "Drop (%)", "Limit (%)", "Drop (mV)", "Worst at"],
          [[rail, f"{values[0]:.4f}", f"{values[1]:g}", f"{values[2]:.2f}", values[3]]
           for rail, values in drops.items()]),
    "",
]

# The spare report's inventory, reach and area sections are copied as
# they stand, after a check that the report passed on this level's DEF.
try:
    spare_text = open(args.spares).read()
except OSError as error:
    fail(f"cannot read {args.spares}: {error}")
spare_layout = re.match(r"Spare cells of (\S+)\n", spare_text)
if not spare_layout:
    fail(f"{args.spares} does not name its layout")
if args.layout and os.path.normpath(spare_layout.group(1)) not in [os.path.normpath(path) for path in args.layout]:
    fail(f"{args.spares} is of {spare_layout.group(1)}, not of {', '.join(args.layout)}")
spare_sections = re.findall(r"^={10,}\n([^\n]+)\n={10,}\n(.*?)(?=^={10,}\n|\Z)", spare_text, re.S | re.M)
spare_wanted = ["Inventory by kind", "Used spares", "Reach from the registers", "Area"]
spare_found = {heading: body.strip("\n") for heading, body in spare_sections}
missing = [heading for heading in spare_wanted if heading not in spare_found]
if missing:
    fail(f"{args.spares} has no section {', '.join(missing)}")
text += [
    "6 Spare Cells",
    "=============",
    "",
    "The spare cells of the layout, for a metal-only change, are listed below as "
    f"``scripts/report_spares.py`` gives them for ``{spare_layout.group(1)}``. "
    "Distances are from each register to the nearest spare of a kind, in um.",
    "",
]
for heading in spare_wanted:
    text += [f"**{heading}**", "", "::", ""]
    text += ["  " + line if line else "" for line in spare_found[heading].splitlines()]
    text += [""]

os.makedirs(args.out, exist_ok=True)
target = os.path.join(args.out, "results.rst")
with open(target + ".tmp", "w") as channel:
    channel.write("\n".join(text))
shutil.copyfile(report_path, os.path.join(args.out, "report.json"))
os.replace(target + ".tmp", target)
print(f"handoff_results: {target}, SIGNOFF {verdict} for {name} from {run_folder}")
