#!/usr/bin/env python3
"""Design description of a patched copy, with its paths from the project's root"""

import json
import sys

tree, source, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def prefixed(paths):
    return [f"{tree}/{path}" for path in paths]


# Point every file of the copy at the copy. The specification stays the project's own, which
# describes the ECO.
design["files"] = prefixed(design["files"])
design["inc"] = prefixed(design["inc"])
bench = design["bench"]
bench["files"] = prefixed(bench["files"])
bench["inc"] = prefixed(bench["inc"])
bench["data"] = prefixed(bench["data"])
if design.get("model"):
    design["model"] = f"{tree}/{design['model']}"

# The bench runs from the project's root, so it is told where the copy's cases are.
bench["plusargs"] = [f"{plusargs} +case_dir={tree}/tests/cases" for plusargs in bench["plusargs"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco: wrote {target} for the copy in {tree}")
