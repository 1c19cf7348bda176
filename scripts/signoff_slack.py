#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_slack.py              Slack of sign-off runs, as a table
# ----------------------------------------------------------------------
# Writes the worst setup and hold slack of each mode and corner that
# each named sign-off run reported, with the level's DEF that the run read, as
# the table that scripts/handoff_check.py compares the hand-off with.
# A run that did not end in SIGNOFF PASS, or lacks a figure, stops it.
#
#   signoff_slack.py RUN_LABEL OUT NAME=REPORT_JSON...
import csv
import json
import sys

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: signoff_slack.py RUN_LABEL OUT NAME=REPORT_JSON...")
    label, out_path = sys.argv[1:3]
    rows = []
    for item in sys.argv[3:]:
        name, _, path = item.partition("=")
        report = json.load(open(path))
        if report.get("verdict") != "PASS":
            sys.exit(f"signoff_slack: {path} ended {report.get('verdict')}, not PASS")
        # An ECO's run also reads the layout it started from: take the
        # DEF of the named level's own build folder
        defs = [key for key in report["inputs"]
                if key.endswith("/6_final.def") and key.startswith(f"build/{name}/")]
        if len(defs) != 1:
            sys.exit(f"signoff_slack: {path} names {len(defs)} DEFs, not one")
        figures = report["figures"]
        for mode in ("func", "shift"):
            for corner, role in CORNERS.items():
                try:
                    setup = figures[f"setup_slack_{mode}_{corner}_ns"] * 1000.0
                    hold = figures[f"hold_slack_{mode}_{corner}_ns"] * 1000.0
                except KeyError as missing:
                    sys.exit(f"signoff_slack: {path} has no figure {missing}")
                rows.append([name, report["inputs"][defs[0]], mode, role, f"{setup:.2f}", f"{hold:.2f}"])
    with open(out_path, "w", newline="") as out:
        out.write(f"# Worst slack in ps of sign-off run {label}, by level, mode and corner,\n")
        out.write("# written by scripts/signoff_slack.py from the runs' reports.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["layout", "def_sha256", "mode", "corner", "setup_ps", "hold_ps"])
        writer.writerows(rows)
    print(f"signoff_slack: wrote {out_path}, {len(rows)} rows")


if __name__ == "__main__":
    main()
