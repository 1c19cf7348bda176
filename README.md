# ODUXC cross-connect slice

The ODUXC slice cross-connects lower-order ODUs among six 100G ports. Each
port takes one HO ODU4 stream of 128-bit words from its line framer, demaps
every tributary by GMP into a buffer of eight 128x64 macros, and returns one
stream whose output slots are filled from any port's buffer through a 6x6
crossbar, with the justification regenerated for the output rate. The slice
is built on ASAP7 at 1.40 GHz as six hardened port partitions (`oduxc_port`)
and a top (`oduxc`) that holds the crossbar, the multiframe timing, the
calendar check and the head of the register ring. It is delivered in two
revisions of the same RTL and scan-inserted netlist: the base outline and a
reduced outline whose north edge lies 10% lower.

![Floorplan of the routed slice, base revision: the six partitions along the south edge with their eight buffer macros each, the spine's logic above them](doc/images/oduxc_floorplan.png)

The picture shows the routed top-31 with the routed port-22 in each of its
six instances: the die, each partition's outline (blue) with its buffer
macros (orange), and the placed logic of both levels as grey density in 2
um tiles, fill, decap and tap cells left out; signal wiring is not drawn
(`make picture`, `make picture REVISION=reduced` for the reduced revision's
`doc/images/oduxc_reduced_floorplan.png`). These are the layouts that
signoff-13 signed off.

## Releases

Release 1.0.1 is commit 4c890dd. It changes the hand-off, CI and documents
of release 1.0 and nothing of the design or the layouts: the RTL stays
frozen at 571e234, and the layouts, figures and sign-off of signoff-13
stand for it. That rests on a build from a clean checkout. In CI run ci-08,
a fresh clone of 4c890dd rebuilt all four layouts from an empty `build/`,
and `make check-rebuilt` found each one's DEF, netlist, SPEF and GDS (its
dates set aside) equal to those that signoff-13 signed off
(`runs/signoff-13-layouts.csv`). Since release 1.0:

- `make handoff` delivers an SDC of each mode for each level,
  `LEVEL_func.sdc` and `LEVEL_shift.sdc`, that stands alone, and a SPEF
  with the kit's via resistances; a check reads every SDC as delivered and
  finds each level, mode and corner within 2 ps of sign-off's slack
  (handoff-02, from the ci-08 clone, both revisions);
- the check that the installed tools are present stands in `tools/`;
- the picture is the floorplan of the signed-off layouts;
- CI runs in three lanes and takes 48 minutes instead of 79 (ci-01).

Later commits make the layout comparison digest each layout once (0a48f82)
and run the hand-off check and its faulty cases one after the other, and
add records and documents.

Release 1.0 is commit a64ab51: RTL frozen at 571e234, both revisions'
layouts, constraints, sign-off configurations and checks. One `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit (signoff-13,
2026-12-21) ended SIGNOFF PASS in release mode at all four levels, with
every project check, the pin comparison and the chain order comparison
passing in the same run, in 4 hours 7 minutes.

## Targets and results

The tables give each target of the specification against the figure
measured, with the run that measured it; the records are in `runs/`.
Timing is at SS, 0.63 V, 100 C with 5% OCV and 20 ps setup uncertainty,
hold at FF, on the routed layouts with extracted parasitics. Sign-off
figures come from full runs of the sign-off command, flat figures from
the project's own checks over the routed hierarchy.

### Base revision

Layouts port-22 and top-31 (commit 22437be for the layouts; rebuilt byte
for byte at a64ab51). Sign-off runs signoff-13 (both levels, release, clean
checkout of a64ab51), before it signoff-07 and signoff-08; own checks
project-checks-06, repeated with the same figures in signoff-13.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict, release | SIGNOFF PASS | PASS, 28 checks and the lock N/A in the clone | PASS, 29 checks and the lock N/A in the clone | signoff-13 |
| Setup WNS, func and shift, SS | not negative | +34.1 ps, +399.0 ps | +31.9 ps, +212.9 ps | signoff-13 (partition shift: signoff-07) |
| TNS, func and shift, SS | 0 | 0, 0 | 0, 0 | signoff-07, signoff-08 |
| Hold WNS, FF | not negative | +10.9 ps | +11.8 ps | signoff-13 |
| Flat setup WNS, func and shift, SS | not negative | +27.5 ps, +210.5 ps | | project-checks-06 |
| Flat hold WNS, func and shift, FF | not negative | +11.0 ps, +11.0 ps | | project-checks-06 |
| Insertion delay, flat, core_clk and ring_clk | at most 650 ps | 433.8 ps, 430.9 ps | | project-checks-06 |
| Skew, flat, core_clk and ring_clk | at most 120 ps | 67.1 ps, 31.3 ps (119.9, 79.8 ps early) | | project-checks-06 |
| Die area | at most 18,750 and 205,000 um2 | 143.802 x 130.140 um, 18,714.4 um2 | 932.202 x 219.780 um, 204,879 um2 | signoff-13 |
| Partition utilization, routed | at most 60% | 59.1% | | project-checks-06 |
| Channels | at most 12 um | | 10.42 um | project-checks-06 |
| Cells, routed | about 47,000 and 25,000 | 51,775 | 22,362 | signoff-07, signoff-08 |
| SLVT share | at most 28% | 7.9% | 16.5% | project-checks-06 |
| Static IR drop | 1.0% and 2.0% | 0.46% | 1.43% (the partitions' power counted) | signoff-13 |
| Slew, capacitance, fanout | within the kit's limits | met | met | signoff-13 |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | DRC and LVS pass | signoff-13 |
| Coverage, lines and branches | at least 90% | 99.4%, 97.7% (the partition's shorter entries run) | 100%, 98.4% | signoff-13 |
| Mutants caught, all and control | 85% and 70% | 86.7%, 85% | 86.7%, 90%, by the design's bench alone | signoff-13 |
| Power on the workload | none set | 24.0 mW (13.6 mW in macros, signoff-07) | 150.9 mW, 144.3 mW of it in the partitions (signoff-08) | signoff-13 |
| Scan chains | at most 2,000 flops, one domain | 10 x 1,267 (last 1,259) and 89, all shifted | 663, 663, 183, all 69 shifted | project-checks-06 |
| Equivalence to the RTL | proved | equivalent | equivalent | equiv-04 |

### Reduced revision

Layouts port-r03 and top-r06, laid out from the base revision's
scan-inserted netlists (commit 22437be; rebuilt byte for byte at a64ab51).
Sign-off run signoff-13 (both levels, release, clean checkout of a64ab51),
before it signoff-09 and signoff-10; own checks project-checks-06 and
project-checks-07, repeated with the same figures in signoff-13; pin
comparison pins-01, repeated in signoff-13.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict, release | SIGNOFF PASS | PASS, 29 checks and the lock N/A in the clone | PASS, 30 checks and the lock N/A in the clone | signoff-13 |
| Setup WNS, func and shift, SS | not negative | +25.6 ps, +393.2 ps | +34.0 ps, +193.8 ps | signoff-13 (partition shift: signoff-09) |
| Hold WNS, FF | not negative | +10.7 ps | +11.9 ps | signoff-13 |
| Flat setup WNS, func and shift, SS | not negative | +20.9 ps, +238.4 ps | | project-checks-06 |
| Flat hold WNS, func and shift, FF | not negative | +10.4 ps, +10.4 ps | | project-checks-06 |
| Insertion delay, flat, core_clk and ring_clk | at most 650 ps | 398.9 ps, 434.7 ps | | project-checks-06 |
| Skew, flat, core_clk and ring_clk | at most 120 ps | 51.5 ps, 32.3 ps (100.8, 81.1 ps early) | | project-checks-06 |
| Die area | the reduced outline: at most 18,250 and 184,400 um2 | 143.802 x 126.630 um, 18,209.7 um2 | 932.202 x 197.802 um, 184,391 um2 | signoff-13 |
| Partition utilization, routed | at most 66% | 61.0% | | project-checks-06 |
| SLVT share | at most 28% | 6.9% | 14.6% | project-checks-06 |
| Static IR drop | 1.0% and 2.0% | 0.44% | 1.39% (the partitions' power counted) | signoff-13 |
| Power on the workload | none set | 23.4 mW | 147.0 mW | signoff-13 |
| Frozen logic, ports and pin order | unchanged | pass | pass | signoff-13 |
| DRC, LVS | clean | pass | pass | signoff-13 |
| Coverage, lines and branches | at least 90% | 99.4%, 97.7% | 100%, 98.4% | signoff-13 |
| Mutants caught, all and control | 85% and 70% | 86.7%, 85% | 86.7%, 90% | signoff-13 |
| Pin comparison with the base | south, west, east unchanged; north in order at the same x | pass | pass | pins-01 |
| Free spine tracks, whole cut of 1,200 wires | 1.5 times | | 1,819, 1.52 times | revision-01 |
| Equivalence to the RTL | proved | equivalent | equivalent | equiv-04 |

### Counter ECO revision (release 1.1, not yet released)

The ECO revision makes the three event counters clear on their read
(interface, section 8.1) by a scripted ECO on the reduced revision's routed
layouts, port-r03 and top-r06 (`make eco`; `runs/eco-01.rst`). Its RTL and
bench changes are patches in `eco/` that the build applies to a copy, so
release 1.0 still builds from `rtl/` as it was. The ECO partition's figures
are from its full sign-off runs: in release mode every check passed but the
record of a new configuration, and a recording run ended SIGNOFF PASS
(eco-01). The top's recording run ended SIGNOFF PASS with 30 checks
(eco-01). Neither level has had a release-mode run against that record.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Cells added, moved, removed; nets rerouted | goals: 4 and 1, 0, 0; 13 and 6 | 4, 0, 0; 13 | 1, 0, 0; 6 | eco-01 |
| Setup WNS, func and shift, SS | not negative | +21.1 ps, +393.1 ps | +18.2 ps, +193.6 ps | eco-01 |
| Hold WNS, FF | not negative | +10.8 ps | +11.9 ps | eco-01 |
| Flat setup, func and shift, SS | not negative | +10.7 ps, +238.4 ps | | eco-01 |
| Flat hold, func and shift, FF | not negative | +10.4 ps, +10.4 ps | | eco-01 |
| Insertion delay and skew, flat | 650 ps, 120 ps | 398.9 and 434.7 ps; 51.5 ps (100.8 early), 32.2 ps | | eco-01 |
| Utilization, SLVT share | at most 66%, 28% | 61.0%, 6.9% | 14.6% SLVT | eco-01 |
| Static IR drop, power | 1.0% and 2.0%; none set | 0.44%, 23.5 mW | 1.40%, 148.5 mW | eco-01 |
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks (recording run) | PASS, 30 checks (recording run) | eco-01 |
| DRC, LVS, router violations | clean | pass, pass, 0 | pass, pass, 0 | eco-01 |
| Frozen: placement, clock tree, ports, pins, outline | unchanged | pass | pass | eco-01 |
| Pin and chain order comparison with the reduced revision | unchanged | pass | pass | eco-01 |
| Scan shift, reset X check | every chain; no X | pass | pass | eco-01 |
| Coverage, lines and branches | at least 90% | 99.4%, 97.7% | 100%, 98.4% | eco-01 |
| Mutants caught, all and control | 85% and 70% | 90%, 85% | 86.7%, 90% | eco-01 |
| Equivalence to the patched RTL | proved | equivalent | equivalent | eco-01 |

Timed alone, each top's flow figures include the layout's port margins of
30 ps on outputs and 20 ps on line and ring input hold, which keep the
budgets met when the hierarchy is timed flat (`runs/flat-01.rst`). Insertion
delay and skew are judged on the late arrivals at the slow corner; against
the early arrivals, with both derates, the base revision's core_clk skew is
119.9 ps, inside the 120 ps by 0.1 ps.

## Status

The RTL is frozen at commit 571e234 (specification, section 13). No run
since asked for an RTL change.

Closed: both levels at the 60% outline (specification, section 11), with
their die area goals met, and the reduced revision laid out from the base
revision's scan-inserted netlists, its partitions 13 rows shorter so that
the spine keeps 1.5 times the tracks of its centre cut (section 12). The
plan of the revision was reviewed from the requirements and the
specification alone (design review, section 3). One `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of a64ab51 (signoff-13)
rebuilt all four layouts and ended SIGNOFF PASS in release mode at every
level of both revisions, the reduced top included, with the own checks of
both revisions, the pin comparison and the chain order comparison passing
in the same run; release 1.0 is named on it. Release 1.0.1 adds hand-off
SDCs that stand alone, checked as delivered (handoff-02), and faster CI
(ci-01), with the same layouts. The final netlists are proved
equal to the RTL (equiv-04, and the equivalence check of every sign-off
run). The design's own bench, which alone counts at a release, catches 26
of 30 drawn mutants and 18 of 20 in control logic at each top (86.7% and
90%, bars 85% and 70%; signoff-13).

Open:

- Weakness: the bench takes 87 to 119 s for its twelve runs (signoff-13),
  over the 40 s guideline, which the sign-off notes as slowing its gatesim
  and mutants checks; a gate-level entries run of the partition took 8 to
  12 minutes.
- Weakness: the base spine holds 1.95 times the tracks of the whole centre
  cut of 1,200 wires (2.13 times the 1,100 port wires), not twice, since the
  die goal of 205,000 um2 allows no taller spine.
- The partition's mutant survivors 5 and 6 change only the macros'
  activity, which the sign-off's bench cannot observe; the project's macro
  check catches both.
- A whole `make signoff` takes about 4 hours on the 15 cores and 47 GB of
  the machine that ran it; four sign-off runs at once need more memory than
  that (signoff-11), so the tops wait for their partitions (signoff-12).
- CI takes 48 minutes against its aim of 30 (ci-01). The top's mutant
  check holds it: 38 minutes at 8 threads, of which 24 run the 52 mutants,
  each on the bench that takes 119 s for its twelve runs.
- An SDC of the hand-off names one reference register for all corners, so
  its port budgets can differ from sign-off's, which picks one a corner, by
  up to 2.0 ps (the reduced partition's shift hold at the slow corner;
  0.26 ps at the fast one, where hold is signed off; handoff-02). The
  hand-off's readings were made with OpenSTA in OpenROAD alone.

- Release 1.1 is not named. Both ECO levels passed a recording run
  (eco-01), but not yet a release-mode run against that record, nor one
  `make signoff` from a clean checkout over all six levels. The hand-off of the ECO revision (`make
  handoff REVISION=eco`) needs the ECO's sign-off slack table, which that
  run writes, and was not run.
- The ECO's bench leaves unchecked the saturation of `SLIP_COUNT` and
  `CRC_COUNT` (about 67,000 and 2.7 million cycles), a read or write at
  0xFFFF with no event in its cycle, and an event placed at the clear edge
  of stations 2, 4, 5 and 6, which are held to the access window's bounds
  only. A copy of the RTL whose clear loads 0 whatever the event was not
  simulated.
- The ECO costs the partition 4.5 ps of setup and the flat hierarchy 10.2
  ps, on the path from the station's `cfg_valid` register, whose output
  now drives nine loads, and the top 15.8 ps on the multiframe error
  decode into `error_count[0]`, through the new AO21 (eco-01).

`signoff/pending` lists no open sign-off item.

## Building and testing

The test command, which CI runs on every landing, is

    bash scripts/ci.sh

It builds both revisions at full size through routing and GDS, proves the
final netlists equal to the RTL, runs the early sign-off on the placed
layouts, the floorplan checks, the base revision's own checks with their
bad inputs, the pin and chain order comparisons of the two revisions, and the sign-off
command's lock, design, bench, coverage and mutant checks, and ends with a
count of passed and failed checks, and compares all four layouts with those
that signoff-13 signed off. The function checks run beside the layout of
both revisions, each lane at a pinned thread count. `.ci/run` on a clean
clone of commit 4c890dd, with an empty HOME, passed all 16 checks in 2,856 s
(48 minutes, limit 180) on a machine running nothing else, against 4,726 s
for the 15 checks run one after another at 7024ca0 (ci-01).

`make signoff` from a clean checkout of a64ab51 took 4 hours 7 minutes
(signoff-13).

`make signoff` rebuilds both revisions to GDS and runs the sign-off command
in full on both partitions side by side, then on each top as soon as its
own partition's run has ended, beside the project's own checks of both
revisions, and ends with the pin and chain order comparisons; it fails
unless every level ends SIGNOFF PASS and every check passes. `make signoff
SIGNOFF_ARGS=--release` makes each run a release run. A top counts each
partition with the power of that partition's own run and needs that run to
have passed, so it cannot start beside it (signoff-12); four sign-off runs
at once needed more than the 47 GB of the machine that ran them
(signoff-11).

`REVISION=reduced` on any level target picks the reduced revision.

| Target | What it does |
|---|---|
| `make place` | Synthesis and placement of the partition, its views, then the top |
| `make route gds` | Clock trees, routing and GDS of both levels, the top merged |
| `make equiv` | Proves both final netlists equal to the RTL |
| `make check-port check-top` | Holds each placed level to the floorplan and scan rules |
| `make own-checks` | Scan shift, reset X, Vt mix, utilization, clock tree, flat timing and macro checks |
| `make own-check-cases` | Each of those checks on its bad input, which it must refuse |
| `make check-pins` | Compares the pin tables of the two revisions at both levels |
| `make check-chain-order` | Compares the scan chains of the two revisions, flop by flop in order |
| `make spine-tracks` | Counts the free long-wire tracks across the routed top's spine |
| `make handoff` | GDS, netlist, DEF, SPEF, LEF, Liberty, an SDC of each mode and pin table of both levels, then reads each SDC as delivered |
| `make check-rebuilt` | Compares all four layouts with those signed off in signoff-13 |
| `make signoff` | Both revisions to GDS, full sign-off of each level, and the own checks |
| `make picture` | Redraws the floorplan picture of the revision |

The build needs these installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform, KLayout, Yosys,
Verilator, and the four programs that `tools/` names for synthesis, layout,
simulation and equivalence (`tools/README.rst` gives their versions and the
step each one runs). `build/` holds every generated file and may be a link
to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review and integration notes |
| `rtl/` | SystemVerilog of both levels and the macro's simulation model |
| `model/`, `tb/` | Reference model, the top-level testbench and the macro checker |
| `constraints/` | SDC of each level, both modes |
| `flow/`, `scripts/`, `tools/` | Floorplan, grid, scan, placement and check scripts |
| `signoff/` | Sign-off limits and configurations of both revisions, open items |
| `runs/` | Table of runs and a record of each run that decided something |
