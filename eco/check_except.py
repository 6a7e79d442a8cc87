#!/usr/bin/env python3
"""The [frozen] exceptions of the ECO's sign-off configuration against the cells that the import removed and the
flops that it added, so that a rebuild that numbers its cells otherwise fails here, by name."""

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--import-report", required=True)
parser.add_argument("--changes", required=True)
args = parser.parse_args()

with open(args.config, "rb") as handle:
    listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))

removed = set()
section = None
removed_section = False
with open(args.import_report) as report:
    for line in report:
        if line.startswith("cells removed"):
            section = "removed"
            removed_section = True
        elif not line.startswith("  "):
            section = None
        elif section == "removed":
            removed.add(line.split()[0])

added = set()
change_lines = 0
with open(args.changes) as changes:
    for line in changes:
        words = line.split()
        change_lines += bool(words)
        if words and words[0] == "register":
            added.add(words[1])

# an ECO may remove no cell and add no flop, but it always changes something and reports what it removed
if not removed_section or not change_lines:
    sys.exit(f"FAIL frozen exceptions: no change list or removed cells read from {args.import_report} and {args.changes}")

expected = removed | added
problems = [f"{name} is not listed" for name in sorted(expected - listed)]
problems += [f"{name} is listed but neither removed nor added" for name in sorted(listed - expected)]
if problems:
    print(f"FAIL frozen exceptions: {len(problems)} faults: {'; '.join(problems)}")
    sys.exit(1)
print(f"PASS frozen exceptions: {len(removed)} removed cells and {len(added)} new flops, as listed")
