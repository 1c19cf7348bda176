# ----------------------------------------------------------------------
# chain_compare.py             Scan chain order of two revisions compared
# ----------------------------------------------------------------------
"""Run as: python3 scripts/chain_compare.py LEVEL BASE.txt REDUCED.txt

Both files come from scripts/check_floorplan.tcl (CHECK_SCAN_ORDER): a
header, then one line for each flop with its chain, its position from
scan_in (1 first) and its instance name. The reduced revision starts
from the base revision's scan-inserted netlist, so each chain must hold
the same flops in the same order. Prints every difference and a verdict;
the exit status is 1 on a difference or on an input that cannot be read.
"""
import sys

HEADER = ["chain", "position", "flop"]
SHOWN = 20


def read_order(path, problems):
    """Chains by number, each a list of flop names from scan_in."""
    chains = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        problems.append(f"{path}: cannot read ({error})")
        return chains
    if not lines:
        problems.append(f"{path}: empty file")
        return chains
    if lines[0].split() != HEADER:
        problems.append(f"{path}:1: header is not '{' '.join(HEADER)}'")
        return chains
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            problems.append(f"{path}:{number}: not 'chain position flop': {line.strip()}")
            continue
        chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
        flops = chains.setdefault(chain, [])
        if position != len(flops) + 1:
            problems.append(f"{path}:{number}: chain {chain} position {position}, expected {len(flops) + 1}")
            continue
        flops.append(flop)
    if not chains and not problems:
        problems.append(f"{path}: no flops listed")
    return chains


def compare(base, reduced):
    """Differences between the chains of the two revisions."""
    differences = []
    for chain in sorted(set(base) | set(reduced)):
        if chain not in reduced:
            differences.append(f"chain {chain}: only in the base revision")
            continue
        if chain not in base:
            differences.append(f"chain {chain}: only in the reduced revision")
            continue
        old, new = base[chain], reduced[chain]
        if len(old) != len(new):
            differences.append(f"chain {chain}: {len(old)} flops in the base, {len(new)} in the reduced revision")
        for position, (a, b) in enumerate(zip(old, new), 1):
            if a != b:
                differences.append(f"chain {chain} position {position}: {a} -> {b}")
    return differences


def main(argv):
    if len(argv) != 4:
        print("FAIL chain order: usage chain_compare.py LEVEL BASE.txt REDUCED.txt")
        return 1
    level, base_path, reduced_path = argv[1:]
    problems = []
    base = read_order(base_path, problems)
    reduced = read_order(reduced_path, problems)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL chain order {level}: unreadable input, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1

    differences = compare(base, reduced)
    for difference in differences[:SHOWN]:
        print(f"  {difference}")
    if len(differences) > SHOWN:
        print(f"  ... and {len(differences) - SHOWN} more")
    if differences:
        print(f"FAIL chain order {level}: {len(differences)} differences")
        return 1
    flops = sum(len(flops) for flops in base.values())
    lengths = ", ".join(f"{chain}:{len(base[chain])}" for chain in sorted(base))
    print(f"  chains (number:flops) {lengths}")
    print(f"PASS chain order {level}: {len(base)} chains, {flops} flops in the same order")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
