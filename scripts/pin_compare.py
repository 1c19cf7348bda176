# ----------------------------------------------------------------------
# pin_compare.py               Pins of two outline revisions compared
# ----------------------------------------------------------------------
"""Run as: python3 scripts/pin_compare.py LEVEL BASE.csv REDUCED.csv

Both tables come from scripts/pin_list.tcl. Only the north edge may
move: its pins keep layer, x and width and their west-to-east order,
and all of them share one y in each revision. Every other pin keeps its
layer, edge and rectangle.
"""
import csv
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

COLUMNS = ["name", "direction", "layer", "x_um", "y_um", "edge",
           "x0_um", "y0_um", "x1_um", "y1_um"]
NUMBERS = ["x_um", "y_um", "x0_um", "y0_um", "x1_um", "y1_um"]
EDGES = ["south", "west", "east", "north", "inside"]


def read_table(path, problems):
    """Pins by name: direction and a sorted list of shapes."""
    pins = {}
    try:
        with open(path, newline="") as file:
            lines = list(csv.reader(file))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        problems.append(f"{path}: cannot read ({error})")
        return pins
    if not lines:
        problems.append(f"{path}: empty file")
        return pins

    header = [column.strip() for column in lines[0]]
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        problems.append(f"{path}:1: missing column {', '.join(missing)}")
        return pins
    index = {column: header.index(column) for column in COLUMNS}

    for number, row in enumerate(lines[1:], 2):
        if not row or all(not field.strip() for field in row):
            continue
        if len(row) != len(header):
            problems.append(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            continue
        fields = {column: row[index[column]].strip() for column in COLUMNS}
        if not fields["name"] or not fields["direction"] or not fields["layer"]:
            problems.append(f"{path}:{number}: empty name, direction or layer")
            continue
        if fields["edge"] not in EDGES:
            problems.append(f"{path}:{number}: unknown edge '{fields['edge']}'")
            continue
        try:
            values = {column: Decimal(fields[column]) for column in NUMBERS}
        except InvalidOperation:
            problems.append(f"{path}:{number}: a coordinate is not a number")
            continue
        if not all(value.is_finite() for value in values.values()):
            problems.append(f"{path}:{number}: a coordinate is not a number")
            continue
        if not (values["x0_um"] < values["x1_um"] and values["y0_um"] < values["y1_um"]
                and values["x0_um"] <= values["x_um"] <= values["x1_um"]
                and values["y0_um"] <= values["y_um"] <= values["y1_um"]):
            problems.append(f"{path}:{number}: centre and rectangle of {fields['name']} disagree")
            continue

        shape = (fields["edge"], fields["layer"], values["x0_um"], values["x1_um"],
                 values["y0_um"], values["y1_um"], values["x_um"], values["y_um"])
        pin = pins.setdefault(fields["name"], {"direction": fields["direction"], "shapes": []})
        if pin["direction"] != fields["direction"]:
            problems.append(f"{path}:{number}: {fields['name']} is both {pin['direction']} and {fields['direction']}")
            continue
        pin["shapes"].append(shape)

    if not pins and not problems:
        problems.append(f"{path}: no pins listed")
    for pin in pins.values():
        pin["shapes"].sort()
    return pins


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def number(value):
    return f"{value:f}"


def point(x, y):
    return f"({number(x)}, {number(y)})"


def compare_shape(name, base, reduced):
    """Differences between two shapes of one pin."""
    edge, layer, x0, x1, y0, y1, x, y = base
    new_edge, new_layer, new_x0, new_x1, new_y0, new_y1, new_x, new_y = reduced
    if edge != new_edge:
        return [f"pin {name}: edge {edge} -> {new_edge}"]
    found = []
    if layer != new_layer:
        found.append(f"pin {name}: {edge} layer {layer} -> {new_layer}")

    if edge == "north":
        if x != new_x:
            found.append(f"pin {name}: north x {number(x)} -> {number(new_x)} um")
        if x1 - x0 != new_x1 - new_x0:
            found.append(f"pin {name}: north width {number(x1 - x0)} -> {number(new_x1 - new_x0)} um")
        elif x0 != new_x0 and x == new_x:
            found.append(f"pin {name}: north span {number(x0)}..{number(x1)} -> "
                         f"{number(new_x0)}..{number(new_x1)} um")
        return found

    details = []
    if (x, y) != (new_x, new_y):
        details.append(f"centre {point(x, y)} -> {point(new_x, new_y)}")
    if (x1 - x0, y1 - y0) != (new_x1 - new_x0, new_y1 - new_y0):
        details.append(f"size {number(x1 - x0)} x {number(y1 - y0)} -> "
                       f"{number(new_x1 - new_x0)} x {number(new_y1 - new_y0)}")
    if not details and (x0, y0, x1, y1) != (new_x0, new_y0, new_x1, new_y1):
        details.append(f"rectangle {point(x0, y0)} {point(x1, y1)} -> "
                       f"{point(new_x0, new_y0)} {point(new_x1, new_y1)}")
    if details:
        found.append(f"pin {name}: {edge} moved, " + ", ".join(details) + " um")
    return found


def north_edge(label, pins):
    """The common y of the north pins and any pin off it."""
    heights = Counter()
    for pin in pins.values():
        for shape in pin["shapes"]:
            if shape[0] == "north":
                heights[shape[7]] += 1
    if not heights:
        return None, []
    edge_y = heights.most_common(1)[0][0]
    found = []
    for name, pin in sorted(pins.items()):
        for shape in pin["shapes"]:
            if shape[0] == "north" and shape[7] != edge_y:
                found.append(f"{label}: pin {name} north at y {number(shape[7])}, "
                             f"the other north pins at {number(edge_y)} um")
    return edge_y, found


def north_order(pins):
    shapes = [(shape[6], name) for name, pin in pins.items()
              for shape in pin["shapes"] if shape[0] == "north"]
    return [name for _, name in sorted(shapes)]


def main():
    if len(sys.argv) != 4:
        print("usage: python3 scripts/pin_compare.py LEVEL BASE.csv REDUCED.csv")
        print("FAIL pin comparison ?: bad command line")
        return 1
    level, base_path, reduced_path = sys.argv[1:]

    # Tables
    problems = []
    base = read_table(base_path, problems)
    reduced = read_table(reduced_path, problems)
    if problems:
        for problem in problems:
            print(problem)
        print(f"FAIL pin comparison {level}: unreadable input, {plural(len(problems), 'problem')}")
        return 1

    # Names, directions and shapes
    differences = []
    for name in sorted(base.keys() - reduced.keys()):
        differences.append(f"pin {name}: missing from the reduced revision")
    for name in sorted(reduced.keys() - base.keys()):
        differences.append(f"pin {name}: not in the base revision")
    for name in sorted(base.keys() & reduced.keys()):
        old, new = base[name], reduced[name]
        if old["direction"] != new["direction"]:
            differences.append(f"pin {name}: direction {old['direction']} -> {new['direction']}")
        if len(old["shapes"]) != len(new["shapes"]):
            differences.append(f"pin {name}: {len(old['shapes'])} shapes -> {len(new['shapes'])}")
            continue
        for old_shape, new_shape in zip(old["shapes"], new["shapes"]):
            differences.extend(compare_shape(name, old_shape, new_shape))

    # North edge
    base_y, found = north_edge("base", base)
    differences.extend(found)
    reduced_y, found = north_edge("reduced", reduced)
    differences.extend(found)
    base_order, reduced_order = north_order(base), north_order(reduced)
    for position in range(max(len(base_order), len(reduced_order))):
        old = base_order[position] if position < len(base_order) else "nothing"
        new = reduced_order[position] if position < len(reduced_order) else "nothing"
        if old != new:
            differences.append(f"north order: place {position + 1} from the west holds {old} -> {new}")

    for difference in differences:
        print(difference)
    if differences:
        print(f"FAIL pin comparison {level}: {plural(len(differences), 'difference')}")
        return 1

    edges = Counter(shape[0] for pin in base.values() for shape in pin["shapes"])
    counts = ", ".join(f"{edge} {edges[edge]}" for edge in EDGES if edges[edge] or edge != "inside")
    shift = "no north pins" if base_y is None else f"north edge y {number(base_y)} -> {number(reduced_y)} um"
    print(f"PASS pin comparison {level}: {len(base)} pins, {sum(edges.values())} shapes "
          f"({counts}), {shift}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
