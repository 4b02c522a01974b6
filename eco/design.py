"""Write the patched design's description: design.json with its RTL, testbench and model read
from the patched copy."""

import json
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
