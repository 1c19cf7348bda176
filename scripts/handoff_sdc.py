#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_sdc.py                The hand-off SDC of one level and mode
# ----------------------------------------------------------------------
# Turns the constraints that the timer wrote from the routed level
# (flow/handoff_sdc.tcl) into an SDC that stands alone: plain SDC
# commands with numbers and named objects, no Tcl variable, no source
# and no environment. Driving cells lose the library name, so that each
# corner's library supplies the cell. Exact repeats are dropped. Every
# exception gets its written reason on the line above; an exception
# without a reason below, or a command outside the SDC set, stops the
# script with an error, so that nothing reaches the hand-off unread.
#
#   handoff_sdc.py RAW LEVEL MODE REVISION OUT
import re
import sys

# Commands that may stand in a hand-off SDC
ALLOWED = {
    "current_design", "set_units", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_disable_timing", "set_clock_groups",
    "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
}

# Exceptions, each of which needs a reason
EXCEPTIONS = {
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_disable_timing", "set_clock_groups",
}

# (pattern on the command, reason); the first that matches gives it
REASONS = [
    (r"^set_max_delay -ignore_clock_latency -from \[get_clocks \{(core_clk|ring_clk)\}\] "
     r"-to \[get_clocks \{(core_clk|ring_clk)\}\] 714\.0000$",
     "core_clk and ring_clk are asynchronous. Every crossing is a request or "
     "acknowledge level into a two-flop synchronizer, or address, data and read "
     "data that are held while the synchronized level is steady. One core period "
     "bounds their wires, well inside the two destination cycles that the "
     "synchronizer takes."),
    (r"^set_false_path -hold -from \[get_clocks \{(core_clk|ring_clk)\}\] "
     r"-to \[get_clocks \{(core_clk|ring_clk)\}\]$",
     "No hold check across the asynchronous crossing between core_clk and "
     "ring_clk; the bound above holds its wires."),
    (r"^set_max_delay -from \[list( \[get_ports \{scan_in\[\d+\]\}\])+\] 10000\.0000$",
     "func: scan inputs reach only scan data pins, whose data counts in shift "
     "alone, so they get the shift period; a false path would leave the chain "
     "heads without any check."),
    (r"^set_false_path -to \[list( \[get_ports \{scan_out\[\d+\]\}\])+\]$",
     "func: the chain ends carry shift data only, so scan outputs have no "
     "functional path while scan_en is held low."),
    (r"^set_max_delay -ignore_clock_latency -from \[get_ports \{rst_n\}\] \d+\.\d+$",
     "Beyond its budget at the pin, the core reset reaches its synchronizer "
     "within one core period, far inside the two cycles of the synchronizer."),
    (r"^set_max_delay -ignore_clock_latency -from \[get_ports \{ring_rst_n\}\] \d+\.\d+$",
     "The same bound for the ring reset beyond its own budget."),
    (r"^set_max_delay -ignore_clock_latency -from \[list \[get_ports \{(rst_n|ring_rst_n)\}\] "
     r"\[get_ports \{(rst_n|ring_rst_n)\}\]\] \d+\.\d+$",
     "Beyond their budgets at the pins, the core and ring resets reach their "
     "synchronizers within one core period, far inside the two cycles of the "
     "synchronizers; in shift both budgets and so both bounds are the same."),
    (r"^set_false_path -hold -from \[list \[get_ports \{(rst_n|ring_rst_n)\}\] "
     r"\[get_ports \{(rst_n|ring_rst_n)\}\]\]$",
     "No hold check on a reset that changes without a clock."),
    (r"^set_case_analysis 0 \[get_ports \{scan_en\}\]$",
     "func: scan enable is held low, so that this mode times only the "
     "functional path through the scan flops."),
    (r"^set_case_analysis 1 \[get_ports \{scan_en\}\]$",
     "shift: scan enable is held high, so that this mode times only the "
     "shift path through the scan flops."),
]

REVISIONS = {"base": "base", "reduced": "reduced", "eco": "counter ECO"}

MODES = {
    "func": "functional mode: core_clk at 714 ps (1.40 GHz), ring_clk at 5,000 ps, scan_en held low",
    "shift": "scan shift mode: core_clk and ring_clk at 10,000 ps, scan_en held high",
}


def fail(text):
    print(f"handoff_sdc: {text}", file=sys.stderr)
    sys.exit(1)


def commands(raw):
    """Joined commands of a write_sdc file, comments and blank lines left out."""
    found = []
    current = ""
    for number, line in enumerate(raw.splitlines(), 1):
        stripped = line.strip()
        if not current and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            current += stripped[:-1].rstrip() + " "
            continue
        current += stripped
        found.append((number, " ".join(current.split())))
        current = ""
    if current:
        fail("the written constraints end inside a command")
    return found


def reason_of(command):
    for pattern, reason in REASONS:
        if re.match(pattern, command):
            return reason
    return None


def wrap(text, width=76):
    lines, line = [], "#"
    for word in text.split():
        if len(line) + 1 + len(word) > width:
            lines.append(line)
            line = "#"
        line += " " + word
    lines.append(line)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 6:
        fail("usage: handoff_sdc.py RAW LEVEL MODE REVISION OUT")
    raw_path, level, mode, revision, out_path = sys.argv[1:]
    if mode not in MODES:
        fail(f"unknown mode {mode}")
    try:
        raw = open(raw_path).read()
    except OSError as error:
        fail(f"cannot read {raw_path}: {error}")

    seen = set()
    kept = []
    for number, command in commands(raw):
        name = command.split()[0]
        if name not in ALLOWED:
            fail(f"{raw_path}:{number}: {name} is not a command of the hand-off SDC")
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if re.search(r"\$|\[\s*(source|exec|open|set|expr|info)\b|::env", bare):
            fail(f"{raw_path}:{number}: a variable or Tcl command in: {command[:80]}")
        if name == "set_driving_cell":
            command = re.sub(r" -library \S+", "", command)
        if command in seen:
            continue
        seen.add(command)
        kept.append(command)

    if not any(c.startswith("create_clock ") for c in kept):
        fail("no clock in the written constraints")
    if sum(c.startswith("current_design ") for c in kept) != 1:
        fail("the written constraints do not name the design once")

    sections = [
        ("Design and units", lambda c: c.split()[0] in {"current_design", "set_units"}),
        ("Clocks: period, uncertainty and propagation", lambda c: c.split()[0] in
         {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
          "set_clock_transition", "set_propagated_clock"}),
        ("Mode", lambda c: c.split()[0] == "set_case_analysis"),
        ("On-chip variation: 5% on cells and nets, 10% on the buffer macros, "
         "which have a typical view only", lambda c: c.split()[0] == "set_timing_derate"),
        ("Drivers and loads", lambda c: c.split()[0] in
         {"set_driving_cell", "set_load", "set_input_transition"}),
        ("Port budgets. Each counts from the clock arrival at the named register, the "
         "one nearest the mean arrival of its clock's registers at every corner "
         "(specification, section 8)", lambda c: c.split()[0] in {"set_input_delay", "set_output_delay"}),
        ("Design rules", lambda c: c.split()[0] in {"set_max_transition", "set_max_capacitance", "set_max_fanout"}),
        ("Exceptions, each with its reason", lambda c: c.split()[0] in EXCEPTIONS - {"set_case_analysis"}),
    ]
    placed = set()
    body = []
    for title, test in sections:
        members = [c for c in kept if test(c) and c not in placed]
        if not members:
            continue
        body.append("")
        body.append("# " + "-" * 70)
        body.append(wrap(title))
        body.append("# " + "-" * 70)
        for command in members:
            placed.add(command)
            if command.split()[0] in EXCEPTIONS:
                reason = reason_of(command)
                if reason is None:
                    fail(f"no written reason for the exception: {command[:120]}")
                body.append(wrap(reason))
            if command.startswith("current_design "):
                body.append(command)
                body.append("set_units -time ps -capacitance fF")
                continue
            body.append(command)
    missed = [c for c in kept if c not in placed]
    if missed:
        fail(f"a command in no section: {missed[0][:80]}")

    header = [
        "# " + "=" * 70,
        f"# {level}_{mode}.sdc",
        "# " + "=" * 70,
        wrap(f"Timing constraints of {level}, {REVISIONS.get(revision, revision)} revision, "
             f"{MODES[mode]}. Times in ps, capacitance in fF."),
        wrap("Written from the routed layout: the project's constraints were read "
             "with propagated clocks and every corner loaded, and written out as "
             "the timer held them; the port budgets name their reference register. "
             "Read this file with this level's netlist and SPEF of the same "
             "hand-off, at each corner with that corner's Liberty (and the "
             "partition's view of that corner at the top). The hand-off's "
             "commit.txt names the commit it was made from."),
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(header + body) + "\n")
    print(f"handoff_sdc: wrote {out_path}, {len(kept)} commands")


if __name__ == "__main__":
    main()
