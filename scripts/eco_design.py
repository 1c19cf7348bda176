#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py                 Design description of the ECO revision
# ----------------------------------------------------------------------
# Writes the sign-off's design description of the counter ECO from the
# committed one: RTL, bench and model files are taken from the patched
# copy, and the flow's settings from the ECO's configuration. A path of
# the RTL, bench or model that the copy lacks stops it.
#
#   eco_design.py DESIGN_JSON PATCHED_COPY FLOW_CONFIG OUT
import json
import os
import sys


def moved(path, copy):
    if path.split("/")[0] not in ("rtl", "tb", "model"):
        return path
    new = os.path.join(copy, path)
    if not os.path.isfile(new):
        sys.exit(f"eco_design: {new} is missing from the patched copy")
    return new


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_design.py DESIGN_JSON PATCHED_COPY FLOW_CONFIG OUT")
    source, copy, config, out = sys.argv[1:]
    design = json.load(open(source))
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], copy)
    design["flow"]["config"] = config
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as target:
        json.dump(design, target, indent=1)
        target.write("\n")
    print(f"eco_design: wrote {out}")


if __name__ == "__main__":
    main()
