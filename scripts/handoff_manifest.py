#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : file list and origin of a hand-off folder
# ============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


def fail(text):
    print(f"handoff_manifest: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--run", required=True)
args = parser.parse_args()

# ============================================================================
# Commit and sign-off run
# ============================================================================
try:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"git gives no commit: {error}")
changed = [line for line in changes.splitlines() if line.strip()]
tree = "clean" if not changed else f"not clean, {len(changed)} files changed or untracked"

report_path = os.path.join(args.run, "report.json")
try:
    report = json.load(open(report_path))
    verdict = f"SIGNOFF {report['verdict']} for {report['name']}"
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the verdict of {report_path}: {error}")

# ============================================================================
# Files
# ============================================================================
target = os.path.join(args.folder, "MANIFEST.txt")
rows = []
for root, folders, files in os.walk(args.folder):
    folders.sort()
    for name in sorted(files):
        path = os.path.join(root, name)
        relative = os.path.relpath(path, args.folder)
        if relative in ("MANIFEST.txt", "MANIFEST.txt.tmp") or relative.endswith(".run"):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as channel:
            for block in iter(lambda: channel.read(1 << 20), b""):
                digest.update(block)
        rows.append((digest.hexdigest(), os.path.getsize(path), relative))
if not rows:
    fail(f"{args.folder} holds no files")

width = max(len(str(size)) for _, size, _ in rows)
lines = [
    f"# MANIFEST.txt : hand-off files of {os.path.basename(os.path.normpath(args.folder))}",
    "# Written by scripts/handoff_manifest.py.",
    f"commit    {commit} (tree {tree})",
    f"sign-off  {verdict}",
    f"run       {os.path.normpath(args.run)} ({os.path.realpath(args.run)})",
    f"files     {len(rows)}, {sum(size for _, size, _ in rows)} bytes",
    "",
    f"{'sha256':64}  {'bytes':>{width}}  file",
]
lines += [f"{digest}  {size:>{width}}  {relative}" for digest, size, relative in rows]
with open(target + ".tmp", "w") as channel:
    channel.write("\n".join(lines) + "\n")
os.replace(target + ".tmp", target)
print(f"handoff_manifest: {target}, {len(rows)} files, {verdict}, commit {commit[:12]} ({tree})")
