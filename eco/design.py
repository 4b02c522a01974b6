"""Write the patched design's description: design.json with its RTL, testbench and model read
from the patched copy, and the testbench's cases from the folder that the patched model wrote."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="the release's design.json")
parser.add_argument("copy", help="folder of the patched copy of rtl/, model/ and tb/")
parser.add_argument("target", help="design JSON to write")
parser.add_argument("--cases", help="case folder of the patched testbench")
parser.add_argument("--frozen-rtl", action="store_true",
                    help="keep the release's RTL, for a run of the patched testbench and model on it")
args = parser.parse_args()
design = json.load(open(args.source))


def moved(path):
    return f"{args.copy}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path


if not args.frozen_rtl:
    design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if args.cases:
    design["bench"]["data"] = [args.cases]
design["model"] = moved(design["model"])
json.dump(design, open(args.target, "w"), indent=2)
open(args.target, "a").write("\n")
