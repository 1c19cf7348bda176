#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_check.py              The hand-off SDCs, read as delivered
# ----------------------------------------------------------------------
# Reads every hand-off SDC of one revision, level by level, mode by mode
# and corner by corner, in a fresh timer session (scripts/handoff_check.tcl)
# with that level's handed-off netlist, SPEF, LEF and Liberty views, the
# kit's LEF and Liberty, and at the top the partition's handed-off views.
# Each session starts from an empty environment whose PATH holds only
# /usr/bin and /bin, so that no sign-off installation or project
# variable can reach it. A level, mode and corner passes when
#   - the SDC holds only comments and plain SDC commands: no source, no
#     Tcl variable or command substitution, no environment, and a
#     comment right above every exception;
#   - the reading of the SDC gives no message at all, so that every
#     constraint matched an object;
#   - check_setup finds no unconstrained endpoint, clock fault or loop;
#   - the worst setup and hold slack equal the sign-off run's of that
#     layout, mode and corner within 2 ps; the table names the DEF that
#     the run read, and a handed-off DEF of other content fails.
# Any session that fails, times out or prints no figure fails the level.
#
# The kit's clock gate cells (ICG*) carry a when condition on their clock
# arc, with which the timer passes no clock edge once case analysis holds
# the gate's enable or test enable, as shift mode does: the registers
# behind the project's clock gates would then go untimed. Each session
# reads a copy of the Liberty without that condition, made in the work
# folder, as the sign-off's timing does (doc/integration.rst, section 2).
#
#   handoff_check.py --handoff DIR --revision base|reduced|eco --reference CSV
#                    --timer PATH --kit-lefs "..." --libs-slow "..."
#                    --libs-typical "..." --libs-fast "..." --work DIR
#                    [--jobs N] [--sdc LEVEL:MODE:FILE]
import argparse
import concurrent.futures
import csv
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ("oduxc_port", "oduxc")
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
TOLERANCE_PS = 2.0
TIMEOUT_S = 1200

COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_disable_timing", "set_clock_groups",
    "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
EXCEPTIONS = {
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_disable_timing", "set_clock_groups",
}


def lint(path):
    """Faults of the SDC text itself, as a list of strings."""
    faults = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    previous = ""
    command = ""
    start = 0
    kinds = {}
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not command:
            if not stripped or stripped.startswith("#"):
                previous = stripped
                continue
            start = number
        command += stripped.rstrip("\\") + " "
        if stripped.endswith("\\"):
            continue
        words = command.split()
        name = words[0]
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if name not in COMMANDS:
            kinds.setdefault("is no SDC command of the hand-off", []).append((start, name))
        elif re.search(r"\$|\[\s*(source|exec|open|set|expr|info|glob)\b|::env|\benv\(", bare):
            kinds.setdefault("holds a variable or Tcl command", []).append((start, name))
        elif name in EXCEPTIONS and not previous.startswith("#"):
            kinds.setdefault("has no reason on the line above", []).append((start, name))
        previous = stripped
        command = ""
    if command:
        faults.append("the file ends inside a command")
    for kind, places in kinds.items():
        names = sorted({name for _, name in places})
        faults.append(f"{len(places)} commands {kind}: {', '.join(names[:8])}"
                      f"{' and more' if len(names) > 8 else ''} (first at line {places[0][0]})")
    return faults


ICG_WHEN = 'when : "(ENA) + (!ENA * SE)";'


def unconditioned(libs, work):
    """The libraries, those with a clock gate's when condition replaced by
    copies without it; and the count of conditions dropped."""
    folder = os.path.join(work, "liberty")
    os.makedirs(folder, exist_ok=True)
    chosen, dropped = [], 0
    for path in libs:
        if path.endswith(".gz"):
            chosen.append(path)
            continue
        text = open(path).read()
        count = text.count(ICG_WHEN)
        if count == 0:
            chosen.append(path)
            continue
        copy = os.path.join(folder, os.path.basename(path))
        kept = [line for line in text.splitlines(keepends=True) if line.strip() != ICG_WHEN]
        if len(text.splitlines()) - len(kept) != count:
            raise ValueError(f"{path}: a clock gate's when condition shares a line with other text")
        with open(copy, "w") as out:
            out.writelines(kept)
        chosen.append(copy)
        dropped += count
    return chosen, dropped


def session(args, level, mode, corner, sdc):
    """One timer session: (faults, setup ps, hold ps, log path)."""
    here = os.path.join(args.handoff, level)
    lefs = args.kit_lefs.split()
    libs = list(args.unconditioned[corner])
    if level == "oduxc":
        lefs.append(os.path.join(args.handoff, "oduxc_port", "oduxc_port.lef"))
        libs.append(os.path.join(args.handoff, "oduxc_port", f"oduxc_port_{corner}.lib"))
    inputs = lefs + libs + [os.path.join(here, f"{level}.v"), os.path.join(here, f"{level}.spef"), sdc]
    missing = [path for path in inputs if not os.path.isfile(path)]
    log = os.path.join(args.work, f"{level}_{mode}_{corner}.log")
    if missing:
        return [f"missing input {missing[0]}"], None, None, log
    home = os.path.join(args.work, "home")
    os.makedirs(home, exist_ok=True)
    env = {
        "PATH": "/usr/bin:/bin",
        "HOME": home,
        "CHECK_LEFS": " ".join(lefs),
        "CHECK_LIBS": " ".join(libs),
        "CHECK_NETLIST": os.path.join(here, f"{level}.v"),
        "CHECK_TOP": level,
        "CHECK_SPEF": os.path.join(here, f"{level}.spef"),
        "CHECK_SDC": sdc,
    }
    command = [args.timer, "-no_init", "-no_splash", "-threads", "2", "-exit", args.script]
    try:
        result = subprocess.run(command, env=env, cwd=args.work, capture_output=True, text=True,
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return [f"the timer did not end within {TIMEOUT_S} s"], None, None, log
    text = result.stdout + result.stderr
    with open(log, "w") as out:
        out.write(text)
    faults = []
    if result.returncode != 0:
        faults.append(f"the timer ended with {result.returncode}")
    lines = text.splitlines()

    def between(first, last):
        try:
            begin = lines.index(f"handoff_check: {first}")
            end = lines.index(f"handoff_check: {last}")
        except ValueError:
            faults.append(f"no mark '{first}' or '{last}' in the timer's output")
            return []
        return [line for line in lines[begin + 1:end] if line.strip()]

    for line in between("reading begins", "reading ends"):
        faults.append(f"reading the SDC: {line.strip()}")
    # check_setup prints a summary line for each kind of fault, then the
    # objects; the summaries are reported, with the first objects
    found = between("unconstrained begins", "unconstrained ends")
    summaries = [line.strip() for line in found if re.match(r"^\s*(\[?WARNING|\[?ERROR|Warning|Error)", line)]
    objects = [line.strip() for line in found if line.strip() not in summaries]
    for line in summaries:
        faults.append(f"check_setup: {line}")
    if found and not summaries:
        faults.append(f"check_setup: {len(found)} lines without a summary, first: {found[0].strip()}")
    if objects:
        faults.append(f"check_setup: {len(objects)} objects listed, first: {', '.join(objects[:3])}")
    figures = {}
    for line in lines:
        found = re.match(r"^handoff_check: (setup|hold) (-?\d+\.\d+) ps$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    if set(figures) != {"setup", "hold"}:
        faults.append("no setup or hold slack in the timer's output")
    return faults, figures.get("setup"), figures.get("hold"), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--revision", required=True, choices=("base", "reduced", "eco"))
    parser.add_argument("--reference", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "handoff_check.tcl"))
    parser.add_argument("--kit-lefs", required=True)
    parser.add_argument("--libs-slow", required=True)
    parser.add_argument("--libs-typical", required=True)
    parser.add_argument("--libs-fast", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sdc", action="append", default=[],
                        help="LEVEL:MODE:FILE, an SDC read in place of the hand-off's")
    parser.add_argument("--only", action="append", default=[],
                        help="LEVEL:MODE:CORNER, the readings made (default: all)")
    args = parser.parse_args()
    args.handoff = os.path.abspath(args.handoff)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    reference = {}
    try:
        with open(args.reference) as table:
            rows = csv.DictReader(line for line in table if not line.startswith("#"))
            for row in rows:
                key = (row["layout"], row["mode"], row["corner"])
                reference[key] = (row["def_sha256"], float(row["setup_ps"]), float(row["hold_ps"]))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL handoff check: unreadable reference {args.reference}: {error}")
        return 1

    args.unconditioned = {}
    for corner in CORNERS:
        try:
            libs, dropped = unconditioned(getattr(args, f"libs_{corner}").split(),
                                          os.path.join(args.work, corner))
        except (OSError, ValueError) as error:
            print(f"FAIL handoff check: {error}")
            return 1
        if dropped == 0:
            print(f"FAIL handoff check: no clock gate arc condition found in the {corner} Liberty")
            return 1
        args.unconditioned[corner] = libs
        print(f"handoff check: {corner} Liberty read with {dropped} clock gate arc conditions dropped")

    chosen = {}
    for item in args.sdc:
        level, mode, path = item.split(":", 2)
        chosen[(level, mode)] = os.path.abspath(path)

    failed = 0
    jobs = []
    results = {}
    for level in LEVELS:
        layout = level if args.revision == "base" else f"{level}_{args.revision}"
        def_path = os.path.join(args.handoff, level, f"{level}.def")
        try:
            digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
        except OSError:
            digest = None
        for mode in MODES:
            sdc = chosen.get((level, mode), os.path.join(args.handoff, level, f"{level}_{mode}.sdc"))
            faults = lint(sdc)
            for corner in CORNERS:
                if args.only and f"{level}:{mode}:{corner}" not in args.only:
                    continue
                key = (layout, mode, corner)
                own = list(faults)
                if key not in reference:
                    own.append(f"no sign-off figure for {layout} {mode} {corner}")
                elif digest != reference[key][0]:
                    own.append(f"the handed-off DEF {def_path} is not the layout that sign-off read")
                results[(level, mode, corner)] = own
                jobs.append((level, mode, corner, sdc))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(session, args, *job): job for job in jobs}
        outcome = {}
        for future in concurrent.futures.as_completed(futures):
            outcome[futures[future][:3]] = future.result()

    for level, mode, corner, sdc in jobs:
        layout = level if args.revision == "base" else f"{level}_{args.revision}"
        faults = results[(level, mode, corner)]
        more, setup, hold, log = outcome[(level, mode, corner)]
        faults += more
        signed = reference.get((layout, mode, corner))
        text = ""
        if setup is not None and hold is not None and signed:
            text = (f"setup {setup:+.2f} ps (sign-off {signed[1]:+.2f}), "
                    f"hold {hold:+.2f} ps (sign-off {signed[2]:+.2f})")
            if abs(setup - signed[1]) > TOLERANCE_PS:
                faults.append(f"setup {setup:+.2f} ps is {setup - signed[1]:+.2f} ps from sign-off's")
            if abs(hold - signed[2]) > TOLERANCE_PS:
                faults.append(f"hold {hold:+.2f} ps is {hold - signed[2]:+.2f} ps from sign-off's")
        name = f"{layout} {mode} {corner}"
        if faults:
            failed += 1
            print(f"FAIL handoff {name}: {text}; log {log}")
            for fault in faults[:12]:
                print(f"    {fault}")
            if len(faults) > 12:
                print(f"    and {len(faults) - 12} more")
        else:
            print(f"PASS handoff {name}: {text}, every constraint matched, no unconstrained endpoint")

    total = len(jobs)
    if total == 0:
        print("FAIL handoff check: no reading chosen")
        return 1
    if failed:
        print(f"FAIL handoff check {args.revision}: {failed} of {total} level, mode and corner readings failed")
        return 1
    print(f"PASS handoff check {args.revision}: {total} of {total} readings "
          f"within {TOLERANCE_PS:.0f} ps of sign-off's slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
