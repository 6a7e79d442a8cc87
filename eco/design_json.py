#!/usr/bin/env python3
"""Design description of the patched copy: the release's, with every source, bench and model file taken from the
copy and the patch's own bench runs added."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True)
parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/, tb/ and model/")
parser.add_argument("--test", action="append", default=[], help="bench run that the patch adds")
parser.add_argument("--bench-file", action="append", default=[], help="bench file that the patch adds")
parser.add_argument("--core-period", type=float, help="clk_core period of a speed grade, in ns")
parser.add_argument("--flow-sdc", action="append", default=[], help="constraints that the flow reads in place of the release's")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.release))


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        return f"{args.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]] + [moved(path) for path in args.bench_file]
bench["inc"] = [moved(path) for path in bench["inc"]]
for test in args.test:
    plusarg = f"+test={test}"
    if plusarg in bench["plusargs"]:
        raise SystemExit(f"design_json.py: {plusarg} is a release run already")
    bench["plusargs"].append(plusarg)

if args.core_period:
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        raise SystemExit("design_json.py: no single clk_core entry in the release's clocks")
    clocks[0]["period_ns"] = args.core_period
    clocks[0]["target_ns"] = args.core_period

if args.flow_sdc:
    design["flow"]["sdc"] = args.flow_sdc

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
