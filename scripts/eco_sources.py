import json
import sys

# PATCHED DESIGN DESCRIPTION
# Sources and bench files point into the patched copy; data, model and documents stay where they are.
# A third argument names the flow settings of a derivative; a fourth and fifth, a speed grade's
# functional constraints and its core clock period in ns.
path, copy = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
if len(sys.argv) > 3:
    design["flow"]["config"] = sys.argv[3]
if len(sys.argv) > 5:
    design["flow"]["sdc"] = [sys.argv[4]]
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = clock["target_ns"] = float(sys.argv[5])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
