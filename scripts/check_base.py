#!/usr/bin/env python3
# ============================================================================
# check_base.py : rebuilt base layout against flow/base.txt
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as channel:
            for block in iter(lambda: channel.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return sha.hexdigest()


# GDS records BGNLIB (0x0102) and BGNSTR (0x0502) hold two dates each.
def dated_records(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    dated = 0
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4:
            break
        if kind in (0x0102, 0x0502) and any(data[position + 4:position + length]):
            dated += 1
        position += length
    return dated


# ============================================================================
# Tools and kit
# ============================================================================

def version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot run {' '.join(command)}: {error}")
    text = " ".join((result.stdout + result.stderr).split())
    if result.returncode != 0 or not text:
        fail(f"{' '.join(command)} ended with status {result.returncode} and gave no version")
    return text.replace(" ", "_")


# The kit files that make gds reads: the platform, the cell libraries and
# layouts, the SRAM macros and the extraction rules.
def kit_files():
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A")
    folders = [
        ("platform", platform),
        ("cells/lib", os.path.join(kit, "libs.ref", "sky130_fd_sc_hd", "lib")),
        ("cells/gds", os.path.join(kit, "libs.ref", "sky130_fd_sc_hd", "gds")),
        ("sram", os.path.join(kit, "libs.ref", "sky130_sram_macros")),
    ]
    files = []
    for label, folder in folders:
        if not os.path.isdir(folder):
            fail(f"kit folder {folder} is missing")
        for root, _, names in os.walk(folder):
            for name in names:
                path = os.path.join(root, name)
                files.append((os.path.join(label, os.path.relpath(path, folder)), path))
    rules = os.path.join(kit, "libs.tech", "openlane")
    for corner in ("min", "nom", "max"):
        name = f"rules.openrcx.sky130A.{corner}.calibre"
        files.append((os.path.join("rules", name), os.path.join(rules, name)))
    return sorted(files)


def kit_digest():
    listing = "".join(f"{digest(path)}  {label}\n" for label, path in kit_files())
    return hashlib.sha256(listing.encode()).hexdigest()


def environment(tools_file):
    return {
        "tools": digest(tools_file),
        "klayout": version(["klayout", "-v"]),
        "openroad": version(["openroad", "-version"]),
        "kit": kit_digest(),
    }


# ============================================================================
# Base file
# ============================================================================
KEYS = ("commit", "def", "gds", "tools", "klayout", "openroad", "kit")
NOTES = {
    "def": "build/flow/11_finish.def",
    "gds": "build/flow/dfb.gds",
    "tools": "SHA-256 of the output of make tool-versions",
    "kit": "SHA-256 of the kit files that make gds reads",
}


def read_base(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 2 or fields[0] not in KEYS or fields[0] in values:
            fail(f"{path}:{number}: unparsed line {line!r}")
        values[fields[0]] = fields[1]
    missing = [key for key in KEYS if key not in values]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    if values["commit"] == "none":
        fail(f"{path} names no base commit yet (make base-record writes it after the release build)")
    if not re.fullmatch(r"[0-9a-f]{40}", values["commit"]):
        fail(f"{path}: commit {values['commit']} is not a full commit hash")
    return values


def compare(path, base, rebuilt):
    differ = 0
    for key, value in rebuilt.items():
        if base[key] == value:
            print(f"equal {key:<9} {value}")
        else:
            print(f"FAIL {key}: {value} rebuilt, {base[key]} in {path}")
            differ += 1
    return differ


def record(args):
    dated = dated_records(args.gds)
    if dated:
        fail(f"{args.gds} carries {dated} dated records, so no rebuild can repeat it")
    values = {"commit": args.commit, "def": digest(args.def_file), "gds": digest(args.gds)}
    values.update(environment(args.tools))
    print("# " + "=" * 76)
    print("# base.txt : base layout of the metal-only change")
    print("# " + "=" * 76)
    print("# Written by scripts/check_base.py (make base-record).")
    for key in KEYS:
        note = NOTES.get(key, "")
        print(f"{key:<9} {values[key]:<64}  {note}".rstrip())


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=("commit", "environment", "compare", "record"))
parser.add_argument("--base", default="flow/base.txt")
parser.add_argument("--tools", help="output of make tool-versions")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--gds")
parser.add_argument("--commit")
args = parser.parse_args()

if args.action in ("environment", "compare", "record") and not args.tools:
    fail(f"{args.action} needs --tools")
if args.action in ("compare", "record") and not (args.def_file and args.gds):
    fail(f"{args.action} needs --def and --gds")

if args.action == "record":
    if not args.commit or not re.fullmatch(r"[0-9a-f]{40}", args.commit):
        fail("record needs --commit with a full commit hash")
    record(args)
    sys.exit(0)

base = read_base(args.base)
if args.action == "commit":
    print(base["commit"])
    sys.exit(0)

# A rebuild with other tools or another kit gives other files, so these are
# compared before the flow is run.
rebuilt = environment(args.tools)
if args.action == "compare":
    rebuilt = {"def": digest(args.def_file), "gds": digest(args.gds), **rebuilt}
differ = compare(args.base, base, rebuilt)
if args.action == "compare" and rebuilt["gds"] != base["gds"]:
    dated = dated_records(args.gds)
    if dated:
        print(f"FAIL {args.gds} carries {dated} dated records, written by a GDS script that dates its output")
if differ:
    print(f"FAIL {differ} of {len(rebuilt)} figures differ from {args.base} for commit {base['commit']}")
    sys.exit(1)
what = "DEF, GDS, tools and kit" if args.action == "compare" else "tools and kit"
print(f"pass {what} equal {args.base} for commit {base['commit']}")
