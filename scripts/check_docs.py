#!/usr/bin/env python3
# ============================================================================
# check_docs.py : render every document, check section numbering
# ============================================================================

import argparse
import io
import re
import subprocess
import sys

try:
    import docutils.core
    from docutils import nodes
except ImportError as error:
    print(f"FAIL docutils cannot be imported: {error}")
    sys.exit(1)

parser = argparse.ArgumentParser()
parser.add_argument("documents", nargs="*",
                    help="documents to check, by default every .rst file that git tracks")
args = parser.parse_args()

documents = args.documents
if not documents:
    listing = subprocess.run(["git", "ls-files", "*.rst"], capture_output=True, text=True)
    if listing.returncode != 0:
        print(f"FAIL git ls-files: {listing.stderr.strip()}")
        sys.exit(1)
    documents = listing.stdout.split()
if not documents:
    print("FAIL no documents to check")
    sys.exit(1)

number_pattern = re.compile(r"^(\d+(?:\.\d+)*) \S")
message_pattern = re.compile(r"^(.*?):(\d+)?:? ?\((WARNING|ERROR|SEVERE)/\d\) (.*)$")


# A number may open a subsection (2.1 after 2), follow its sibling
# (2.2 after 2.1) or close subsections (3 after 2.1).
def follows(previous, number):
    if previous is None:
        return number == [1]
    depth = len(number)
    if depth == len(previous) + 1:
        return number[:-1] == previous and number[-1] == 1
    if depth <= len(previous):
        return number[:-1] == previous[:depth - 1] and number[-1] == previous[depth - 1] + 1
    return False


def section_titles(doctree):
    for section in doctree.findall(nodes.section):
        title = section.next_node(nodes.title)
        if title is not None:
            yield title.astext(), title.line or section.line or 0


# ============================================================================
# Render and collect messages
# ============================================================================
settings = {
    "report_level": 2,
    "halt_level": 5,
    "doctitle_xform": False,
    "input_encoding": "utf-8",
}

faults = 0
sections = 0
for path in documents:
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        faults += 1
        continue

    stream = io.StringIO()
    try:
        doctree = docutils.core.publish_doctree(
            text, source_path=path, settings_overrides=dict(settings, warning_stream=stream))
        docutils.core.publish_from_doctree(
            doctree, writer_name="html5", settings_overrides=dict(settings, warning_stream=stream))
    except Exception as error:
        print(f"FAIL {path}: rendering stopped: {error}")
        faults += 1
        continue

    # A message may carry the offending source lines after it.
    in_message = False
    for line in stream.getvalue().splitlines():
        match = message_pattern.match(line)
        if match:
            print(f"FAIL {path}:{match.group(2) or '?'}: {match.group(3)}: {match.group(4)}")
            faults += 1
            in_message = True
        elif in_message:
            if line.strip():
                print(f"     {line}")
        elif line.strip():
            print(f"FAIL {path}: unread message line: {line.strip()}")
            faults += 1

    # numbered titles in document order
    previous = None
    previous_title = "the start"
    for title, line in section_titles(doctree):
        match = number_pattern.match(title)
        if not match:
            continue
        number = [int(part) for part in match.group(1).split(".")]
        sections += 1
        if not follows(previous, number):
            print(f"FAIL {path}:{line}: section '{title}' follows '{previous_title}'")
            faults += 1
        previous = number
        previous_title = title

print(f"check_docs: {len(documents)} documents, {sections} numbered sections, {faults} faults")
sys.exit(1 if faults else 0)
