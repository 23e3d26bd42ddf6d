#!/usr/bin/env python3
# ============================================================================
# mutants_saturated.py : testbench runs on mutants of STATUS.saturated
# ============================================================================
import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The clock gate cell is the only kit cell in the RTL. This model opens its
# latch while the clock is low, as the cell does.
CLOCK_GATE_MODEL = """\
module sky130_fd_sc_hd__sdlclkp_1 (output wire GCLK, input wire SCE, input wire GATE, input wire CLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# The testbench is built as the sign-off command builds it, but its C++ is
# compiled without optimization, which halves the build time.
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
    "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0",
]

SRAM_MODELS = [
    "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
    "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
]


class ListError(Exception):
    pass


# ============================================================================
# Mutation list
# ============================================================================
def read_list(path):
    mutants = []
    entry = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, value = text.partition(" ")
        value = value.strip()
        if key not in ("name", "file", "from", "to") or not value:
            raise ListError(f"{path}:{number}: cannot read '{text}'")
        if key == "name":
            entry = {"name": value, "line": number}
            mutants.append(entry)
        elif entry is None or key in entry:
            raise ListError(f"{path}:{number}: '{key}' outside a mutation or given twice")
        else:
            entry[key] = value
    for entry in mutants:
        missing = [key for key in ("file", "from", "to") if key not in entry]
        if missing:
            raise ListError(f"{path}:{entry['line']}: {entry['name']} lacks {', '.join(missing)}")
    names = [entry["name"] for entry in mutants]
    if len(set(names)) != len(names):
        raise ListError(f"{path}: a name is used twice")
    if not mutants:
        raise ListError(f"{path}: no mutation")
    return mutants


# ============================================================================
# Build and run
# ============================================================================
def prepare(folder, design, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    source = folder / "src"
    for name in design["files"]:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
    if mutant is not None:
        target = source / mutant["file"]
        if not target.exists():
            raise ListError(f"{mutant['name']}: {mutant['file']} is not a design file")
        text = target.read_text()
        count = text.count(mutant["from"])
        if count != 1:
            raise ListError(f"{mutant['name']}: the text to replace occurs {count} times in {mutant['file']}")
        target.write_text(text.replace(mutant["from"], mutant["to"]))
    (folder / "cells.sv").write_text(CLOCK_GATE_MODEL)
    return source


def build(folder, source, design, jobs):
    files = [str(folder / "cells.sv")] + [str(ROOT / name) for name in SRAM_MODELS]
    files += [str(source / name) for name in design["files"]]
    files += [str(ROOT / name) for name in design["bench"]["files"]]
    command = ["verilator"] + VERILATOR_FLAGS + [
        "--top-module", design["bench"]["top"], "-o", "bench", "--Mdir", str(folder / "obj"),
        "-j", str(jobs), f"-I{ROOT / 'tb'}", f"-I{source / 'rtl'}",
    ] + files
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run(folder, plusargs, period, timeout):
    bench = folder / "obj" / "bench"
    command = [str(bench), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    label = plusargs.replace("+", "").replace(" ", ",")
    log_path = folder / f"run.{label}.log"
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        passed = (result.returncode == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
                  and "%Error" not in output and "Assertion failed" not in output)
    except subprocess.TimeoutExpired as stop:
        output = stop.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += "\nBENCH FAIL time-out\n"
        passed = False
    log_path.write_text(output)
    first_fail = next((line for line in output.splitlines() if "BENCH FAIL" in line), "")
    return passed, first_fail


def judge(name, mutant, args, design, period):
    folder = args.out / name
    started = time.time()
    source = prepare(folder, design, mutant)
    if not build(folder, source, design, args.build_jobs):
        return {"name": name, "state": "build failed", "detail": str(folder / "build.log"),
                "seconds": time.time() - started}
    failed = []
    detail = ""
    for plusargs in args.run:
        passed, first_fail = run(folder, plusargs, period, args.timeout)
        if not passed:
            failed.append(plusargs)
            detail = detail or first_fail

    # The compiled bench takes about 180 MB a mutant, so only its logs are kept.
    shutil.rmtree(folder / "obj")
    return {"name": name, "state": "failed" if failed else "passed", "runs": failed, "detail": detail,
            "seconds": time.time() - started}


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Run the testbench on each mutant of a list.")
    parser.add_argument("--list", type=pathlib.Path, default=ROOT / "tests/cases/mutants_saturated.txt")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/mutants_saturated")
    parser.add_argument("--run", action="append", help="plusargs of a testbench run (default +test=saturate)")
    parser.add_argument("--jobs", type=int, default=2, help="mutants built and run side by side")
    parser.add_argument("--build-jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=120.0)
    args = parser.parse_args()
    args.run = args.run or ["+test=saturate"]
    args.out = args.out.resolve()
    started = time.time()

    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    try:
        mutants = read_list(args.list)
        for mutant in mutants:
            prepare(args.out / "check" / mutant["name"], design, mutant)
    except ListError as error:
        print(f"FAIL {error}")
        return 1
    shutil.rmtree(args.out / "check")

    jobs = [("unmutated", None)] + [(mutant["name"], mutant) for mutant in mutants]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: judge(job[0], job[1], args, design, period), jobs))

    # verdicts
    lines = [f"{'mutant':28s} {'verdict':10s} {'seconds':>7s}  first failure"]
    failures = 0
    for result in results:
        unmutated = result["name"] == "unmutated"
        if result["state"] == "build failed":
            verdict = "ERROR"
        elif unmutated:
            verdict = "pass" if result["state"] == "passed" else "FAIL"
        else:
            verdict = "caught" if result["state"] == "failed" else "SURVIVED"
        failures += verdict in ("ERROR", "FAIL", "SURVIVED")
        detail = result["detail"] if not unmutated or verdict != "pass" else ""
        lines.append(f"{result['name']:28s} {verdict:10s} {result['seconds']:7.1f}  {detail}")
    caught = sum(1 for result in results[1:] if result["state"] == "failed")
    lines.append(f"runs: {' '.join(args.run)}")
    lines.append(f"{caught} of {len(mutants)} mutants caught in {time.time() - started:.0f} s")
    report = "\n".join(lines)
    print(report)
    (args.out / "report.txt").write_text(report + "\n")
    if failures:
        print("FAIL mutants of STATUS.saturated")
        return 1
    print("PASS mutants of STATUS.saturated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
