# ----------------------------------------------------------------------
# check_flow.py                 Routed level against the flow's fault rules
# ----------------------------------------------------------------------
"""Run as: python3 scripts/check_flow.py LEVEL SUMMARY PENDING [DESIGN]

SUMMARY is the routed summary that flow/report_route.tcl writes, of
DESIGN, which is LEVEL unless given (oduxc for the level oduxc_reduced). Each
rule below names an item; a failing item passes the check only if its
name opens a line of PENDING. The exit status is 1 if any item fails
unlisted, and 2 if an input cannot be read or a figure is missing.
"""
import sys

# item, summary keys, and the test that fails it
RULES = [
    ("constrained:unconstrained_endpoints", ["unconstrained_endpoints"], lambda v: v[0] > 0),
    ("sdc:unmatched", ["unmatched_constraints"], lambda v: v[0] > 0),
    ("macros:illegal", ["illegal_macros", "placement_faults"], lambda v: v[0] > 0 or v[1] > 0),
    ("grid:unconnected_supply", ["unconnected_supply_pins", "supply_grid_faults"], lambda v: v[0] > 0 or v[1] > 0),
    ("routing:opens", ["wiring_faults", "routed"], lambda v: v[0] > 0 or v[1] != 1),
    ("routing:router_violations", ["router_violations"], lambda v: v[0] > 0),
    ("slack:setup/func/slow", ["setup_wns_ps"], lambda v: v[0] < 0),
    ("slack:hold/func/fast", ["hold_wns_ps"], lambda v: v[0] < 0),
]


def stop(text):
    print(f"check_flow: {text}")
    sys.exit(2)


def read_summary(path):
    figures = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if not line.strip():
                    continue
                parts = line.split()
                if len(parts) < 2:
                    stop(f"{path}:{number}: cannot parse '{line.rstrip()}'")
                figures[parts[0]] = " ".join(parts[1:])
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    return figures


def read_pending(path):
    rows = {}
    try:
        with open(path) as file:
            for line in file:
                text = line.strip()
                if text and not text.startswith("#"):
                    name, _, note = text.partition(" ")
                    rows[name] = note.strip()
    except FileNotFoundError:
        print(f"check_flow: {path} does not exist, so nothing is pending")
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    return rows


def main():
    if len(sys.argv) not in (4, 5):
        stop("usage: check_flow.py LEVEL SUMMARY PENDING [DESIGN]")
    level, summary_path, pending_path = sys.argv[1:4]
    design = sys.argv[4] if len(sys.argv) == 5 else level
    figures = read_summary(summary_path)
    pending = read_pending(pending_path)
    if figures.get("design") != design:
        stop(f"{summary_path} is of design {figures.get('design')}, not {design}")

    failed = 0
    for item, keys, fails in RULES:
        values = []
        for key in keys:
            if key not in figures:
                stop(f"{summary_path} has no figure {key}")
            try:
                values.append(float(figures[key]))
            except ValueError:
                stop(f"{summary_path}: {key} is '{figures[key]}', not a number")
        name = f"{level}:{item}"
        shown = ", ".join(f"{key} {figures[key]}" for key in keys)
        if not fails(values):
            print(f"PASS     {name:48s} {shown}")
        elif name in pending:
            print(f"PENDING  {name:48s} {shown} ({pending[name]})")
        else:
            print(f"FAIL     {name:48s} {shown}")
            failed += 1

    if failed:
        print(f"check_flow: {level} FAILED, {failed} items")
        sys.exit(1)
    print(f"check_flow: {level} passed")


if __name__ == "__main__":
    main()
