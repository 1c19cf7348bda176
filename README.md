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

The picture shows the routed top-32 with the routed port-23 in each of its
six instances: the die, each partition's outline (blue) with its buffer
macros (orange), and the placed logic of both levels as grey density in 2
um tiles, fill, decap and tap cells left out; signal wiring is not drawn
(`make picture`, `make picture REVISION=reduced` for the reduced revision's
`doc/images/oduxc_reduced_floorplan.png`). These are the layouts of the
mended RTL that signoff-14 signs off.

## Releases

Release 1.0.2 is not yet named. It is meant to carry the RTL of commit
8621a9e, which mends five faults of the RTL of releases 1.0 and 1.0.1
(`runs/mend-01.rst`): output tributary state moved after a `tx_en` clear,
and ingress words in flight were taken against a stopped data register
after an `rx_en` clear; every pointer reload marked the requests in flight
stale, which could give a false slip and drop a new connection's Cm; and a
core reset could turn a station's register read into success with data 0,
or have an access executed that had been answered with an error. Each
fault has a bench check that fails with it (tb/README.rst, section 5). Both
revisions were laid out again from that RTL, and signoff-14's recording
runs ended SIGNOFF PASS at all four levels, and all four passed release
runs against that record (release-03, release-04), each run on its own from
a clean clone. The release needs one `make signoff SIGNOFF_ARGS=--release`
from a clean checkout, which rebuilds every level and signs all of them off
in one run (requirements: the design is signed off by such a run). That run
was made from a clean checkout of 9c05d57 (signoff-15): it rebuilt all six
layouts, the four of the base and reduced revisions byte for byte those of
signoff-14, and both partitions of release 1.0.2, the ECO partition, the
base top and the ECO top ended SIGNOFF PASS in it, with every record figure
within its bar and the own checks passing; the reduced top's run was killed
when the machine's memory ran out, three top runs and the own checks being
at once, so the target failed and neither release is named. A second run
of the reduced top by hand in the same build passed 26 checks and was
stopped unfinished. The order of `make signoff` has since been changed so
that the tops start at least 30 minutes apart (commit 967c75f); the whole
run is still to be made with it.

Releases 1.0 (commit a64ab51, signoff-13) and 1.0.1 (commit 4c890dd, the
same layouts with stand-alone hand-off SDCs, faster CI and the tool check
in `tools/`) carry the RTL of commit 571e234 with those faults.

## Targets and results

The tables give each target of the specification against the figure
measured, with the run that measured it; the records are in `runs/`.
Timing is at SS, 0.63 V, 100 C with 5% OCV and 20 ps setup uncertainty,
hold at FF, on the routed layouts with extracted parasitics. Sign-off
figures come from full runs of the sign-off command, flat figures from
the project's own checks over the routed hierarchy. All figures are of
the layouts of the RTL of 8621a9e (commit 0389346 for the layouts'
digests).

### Base revision

Layouts port-23 and top-32. Sign-off runs signoff-14 (recording runs from
a clean clone of 307e508 with the layouts built at 0389346); own checks of
the same layouts (mend-01).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 27 checks (recording run); PASS, 29 checks (release run) | PASS, 28 checks (recording run); PASS, 30 checks (release run) | signoff-14, release-03 |
| Setup WNS, func and shift, SS | not negative | +22.4 ps, +382.2 ps | +43.5 ps, +222.9 ps | signoff-14 |
| Hold WNS, FF | not negative | +9.3 ps | +11.7 ps | signoff-14 |
| Flat setup WNS, func and shift, SS | not negative | +15.6 ps, +221.5 ps | | mend-01 |
| Flat hold WNS, func and shift, FF | not negative | +10.2 ps, +10.2 ps | | mend-01 |
| Insertion delay, flat, core_clk and ring_clk | at most 650 ps | 425.1 ps, 418.4 ps | | mend-01 |
| Skew, flat, core_clk and ring_clk | at most 120 ps | 71.5 ps, 31.7 ps (114.4, 79.0 ps early) | | mend-01 |
| Die area | at most 18,750 and 205,000 um2 | 143.802 x 130.140 um, 18,714 um2 | 932.202 x 219.780 um, 204,879 um2 | signoff-14 |
| Partition utilization, routed | at most 60% | 59.5% | | mend-01 |
| Channels | at most 12 um | | 10.42 um | mend-01 |
| Cells, routed | about 47,000 and 25,000 | 52,149 | 23,583 | port-23, top-32 |
| SLVT share | at most 28% | 4.5% | 18.1% | mend-01 |
| Static IR drop | 1.0% and 2.0% | 0.38% (VDD), 0.34% (VSS) | 1.43% (VDD), 1.37% (VSS), the partitions' power counted | signoff-14 |
| Slew, capacitance, fanout | within the kit's limits | met | met | signoff-14 |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | DRC and LVS pass | signoff-14 |
| Coverage, lines and branches | at least 90% | 100%, 98.0% (the partition's shorter entries run) | 100%, 98.4% | signoff-14 |
| Mutants caught, all and control | 85% and 70% | 90%, 85% | 86.7%, 90%, by the design's bench alone | signoff-14 |
| Power on the workload | none set | 24.0 mW | 151.2 mW | signoff-14 |
| Scan chains | at most 2,000 flops, one domain | 11 chains, 12,753 flops, all shifted | 69 chains, all shifted | mend-01 |
| Equivalence to the RTL | proved | equivalent | equivalent | mend-01, signoff-14 |

### Reduced revision

Layouts port-r04 and top-r07, laid out from the scan-inserted netlists of
port-23 and top-32. Sign-off runs signoff-14 (recording runs); own checks,
pin and chain order comparisons of the same layouts (mend-01).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks (recording run); PASS, 30 checks (release run) | PASS, 29 checks (recording run); PASS, 31 checks (release run) | signoff-14, release-03, release-04 |
| Setup WNS, func and shift, SS | not negative | +32.2 ps, +417.8 ps | +30.6 ps, +235.5 ps | signoff-14 |
| Hold WNS, FF | not negative | +11.6 ps | +11.9 ps | signoff-14 |
| Flat setup WNS, func and shift, SS | not negative | +26.0 ps, +245.7 ps | | mend-01 |
| Flat hold WNS, func and shift, FF | not negative | +12.2 ps, +12.2 ps | | mend-01 |
| Insertion delay, flat, core_clk and ring_clk | at most 650 ps | 401.3 ps, 407.8 ps | | mend-01 |
| Skew, flat, core_clk and ring_clk | at most 120 ps | 67.7 ps, 27.9 ps (113.9, 73.9 ps early) | | mend-01 |
| Die area | the reduced outline: at most 18,250 and 184,400 um2 | 143.802 x 126.630 um, 18,210 um2 | 932.202 x 197.802 um, 184,391 um2 | signoff-14 |
| Partition utilization, routed | at most 66% | 60.7% | | mend-01 |
| SLVT share | at most 28% | 8.2% | 14.8% | mend-01 |
| Static IR drop | 1.0% and 2.0% | 0.41% (VDD), 0.54% (VSS) | 1.44% (VDD), 1.38% (VSS), the partitions' power counted | signoff-14 |
| Power on the workload | none set | 24.2 mW | 151.4 mW | signoff-14 |
| Frozen logic, ports and pin order | unchanged | pass | pass | signoff-14 |
| DRC, LVS | clean | pass | pass | signoff-14 |
| Coverage, lines and branches | at least 90% | 100%, 98.0% | 100%, 98.4% | signoff-14 |
| Mutants caught, all and control | 85% and 70% | 90%, 85% | 86.7%, 90% | signoff-14 |
| Pin comparison with the base | south, west, east unchanged; north in order at the same x | pass, 688 pins | pass, 1,771 pins | mend-01 |
| Chain order against the base | same flops in the same order | 11 chains, 12,753 flops | 3 chains, 1,511 flops | mend-01 |
| Equivalence to the RTL | proved | equivalent | equivalent | mend-01, signoff-14 |

Timed alone, each top's flow figures include the layout's port margins of
30 ps on outputs and 20 ps on line and ring input hold, which keep the
budgets met when the hierarchy is timed flat (`runs/flat-01.rst`). Insertion
delay and skew are judged on the late arrivals at the slow corner; against
the early arrivals, with both derates, the base revision's core_clk skew is
114.4 ps, inside the 120 ps.

### Counter ECO revision (release 1.1, not yet released)

The ECO revision makes the three event counters clear on their read
(interface, section 8.1) by a scripted ECO on the reduced revision's routed
layouts, port-r04 and top-r07 (`make eco`; `runs/eco-02.rst`). Its RTL and
bench changes are patches in `eco/` that the build applies to a copy, so
release 1.0.2 still builds from `rtl/` as it is. Layouts port-e01 and
top-e02. Both levels' figures are from full recording runs that ended
SIGNOFF PASS. The edit tables and bench patch of the same ECO as drawn on
release 1.0's reduced layouts, which the present layouts no longer need,
are kept in `eco/release-1.0/`, outside the build and CI; they run at commit
0e6354d (eco-01).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks (recording run); PASS, 30 checks (release run) | PASS, 30 checks (recording run); PASS, 31 checks (release run) | eco-02, release-04 |
| Cells added, moved, removed; nets rerouted | goals: 4 and 2, 0, 0; 14 and 8 | 4, 0, 0; 14 | 2, 0, 0; 8 | eco-02 |
| Setup WNS, func and shift, SS | not negative | +32.2 ps, +417.8 ps | +30.6 ps, +235.5 ps | eco-02 |
| Hold WNS, FF | not negative | +11.6 ps | +11.9 ps | eco-02 |
| Flat setup, func and shift, SS | not negative | +24.4 ps, +245.7 ps | | eco-02 |
| Flat hold, func and shift, FF | not negative | +12.2 ps, +12.2 ps | | eco-02 |
| Insertion delay and skew, flat | 650 ps, 120 ps | 401.3 and 407.9 ps; 67.7 ps (113.9 early), 27.8 ps | | eco-02 |
| Utilization, SLVT share | at most 66%, 28% | 60.7%, 8.2% | 14.8% SLVT | eco-02 |
| Static IR drop, power | 1.0% and 2.0%; none set | 0.41% (VDD), 0.54% (VSS); 24.3 mW | 1.45% (VDD), 1.39% (VSS); 152.9 mW | eco-02 |
| DRC, LVS, router violations | clean | pass, pass, 0 | pass, pass, 0 | eco-02 |
| Frozen: placement, clock tree, ports, pins, outline | unchanged | pass | pass | eco-02 |
| Pin and chain order comparison with the reduced revision | unchanged | pass | pass | eco-02 |
| Scan shift, reset X check | every chain; no X | pass | pass | eco-02 |
| Coverage, lines and branches | at least 90% | 100%, 98.0% | 100%, 98.4% | eco-02 |
| Mutants caught, all and control | 85% and 70% | 90%, 85% | 86.7%, 90% | eco-02 |
| Equivalence to the patched RTL | proved | equivalent | equivalent | eco-02 |
| Hand-off SDCs read as delivered | within 2 ps of sign-off's slack | 6 of 6, 0.89 ps at most | 6 of 6, 0.28 ps at most | eco-02 |

## Status

The RTL is frozen at commit 8621a9e (specification, section 13), after the
five mends of mend-01.

Closed: both levels at the 60% outline (specification, section 11), with
their die area goals met, and the reduced revision laid out from the base
revision's scan-inserted netlists, its partitions 13 rows shorter so that
the spine keeps 1.5 times the tracks of its centre cut (section 12). The
plan of the revision was reviewed from the requirements and the
specification alone (design review, section 3). The five faults of
mend-01 are mended, each with a bench check seen to fail with it. All four
layouts of the mended RTL route clean with positive slack, their final
netlists are proved equal to the RTL, and their own checks, the pin
comparison and the chain order comparison pass (mend-01). Both partitions
and both tops ended SIGNOFF PASS in signoff-14's recording runs, each run
in full with DRC, LVS, IR drop, coverage and mutants, and both partitions
and both tops then ended SIGNOFF PASS in release runs against that record
(release-03, release-04). The counter ECO revision's partition and top
ended SIGNOFF PASS in full recording runs (eco-02) and then in release runs
against that record (release-04).
`make handoff` read each level's SDC of both modes as delivered, for both
revisions, and all 24 readings lay within 2 ps of signoff-14's slack
(`runs/signoff-14-slack.csv`, written by `scripts/signoff_slack.py`): the
largest difference was 1.63 ps in the base revision (the top's func setup
at the fast corner) and 0.70 ps in the reduced one (the partition's func
setup at the typical corner). `make handoff REVISION=eco` read all 12 of the ECO
revision's within 0.89 ps of eco-02's slack (`runs/eco-02-slack.csv`). Both
faulty SDCs were refused each time.

Open:

- `make signoff` from a clean checkout of the mended RTL has not passed,
  so the design is not signed off by the requirements' rule and releases
  1.0.2 and 1.1 are not named. In its one run (signoff-15, clean checkout
  of 9c05d57) five of the six levels ended SIGNOFF PASS in release mode;
  the reduced top's run was killed when memory ran out. Each of
  the six levels has ended SIGNOFF PASS in a recording run and in a release
  run of its own (signoff-14, eco-02, release-03, release-04).
- The top's mutant survivors 20 and 107 (signoff-14) have no bench check.
  Survivor 20 holds the egress delay line's request bits at 1, which the
  crossbar's answers make invisible at the ports; survivor 107 shows only
  with a core reset in one ring cycle of the station's handshake.
- Weakness: the bench takes 107 to 131 s for its twelve runs (signoff-14),
  over the 40 s guideline, which the sign-off notes as slowing its gatesim
  and mutants checks.
- Weakness: the checks of the mended faults reach some effects only (the
  fill error and Cm after a resume, a new connection announcing Cm 0 in
  ARMED and an ingress word moving a writer after a clear are not seen at
  the ports), and the station's error rule relies on `core_clk` being the
  faster clock (tb/README.rst, section 4).
- Weakness: the base spine holds 1.95 times the tracks of the whole centre
  cut of 1,200 wires (2.13 times the 1,100 port wires), not twice, since the
  die goal of 205,000 um2 allows no taller spine.
- The partition's mutant survivors 5 and 6 change only the macros'
  activity, which the sign-off's bench cannot observe; the project's macro
  check catches both.
- A whole `make signoff` took about 4 hours on the 15 cores and 47 GB of
  the machine that ran it (signoff-13), before the ECO was back in it. In
  signoff-15, with the ECO's two levels beside the other revisions, the
  layouts took 17 minutes at `NUM_CORES=14`, the three partitions 87 to
  99 minutes side by side at `-j 5`, and the base and ECO tops 2 hours 59
  minutes and 2 hours 55 minutes at `-j 5` beside the other tops (DRC alone
  10,750 and 10,507 s); the whole run 4 hours 53 minutes. Three tops that started
  within 11 minutes, with the own checks beside them, ran out of memory: a
  top's run held up to 17 GB in its first 27 minutes and about 9 GB after
  them. The tops now start at least 30 minutes apart, after the own checks,
  which run beside the partitions (commit 967c75f; tried only with a
  stand-in for the sign-off command and the sub-makes). A whole run is
  estimated at about 5 hours 30 minutes with that order.
- CI took 48 minutes against its aim of 30 (ci-01), held by the top's
  mutant check, whose bench is now longer.
- An SDC of the hand-off names one reference register for all corners, so
  its port budgets can differ from sign-off's, which picks one a corner, by
  up to 2.0 ps (handoff-02, on release 1.0's layouts).

`signoff/pending` lists no open sign-off item.

## Building and testing

The test command, which CI runs on every landing, is

    bash scripts/ci.sh

It builds both revisions at full size through routing and GDS, and the
counter ECO on the reduced layouts, proves the final netlists equal to the
RTL (the ECO's to the patched RTL), runs the early sign-off on the placed
layouts, the floorplan checks, the base revision's own checks with their
bad inputs, the pin and chain order comparisons of the two revisions, and the sign-off
command's lock, design, bench, coverage and mutant checks, and ends with a
count of passed and failed checks, and compares all four layouts with the
digests in `runs/signoff-14-layouts.csv`. The function checks run beside the layout of
both revisions, each lane at a pinned thread count. `.ci/run` on a clean
clone of commit 4c890dd, with an empty HOME, passed all 16 checks in 2,856 s
(48 minutes, limit 180) on a machine running nothing else, against 4,726 s
for the 15 checks run one after another at 7024ca0 (ci-01). With the two
ECO steps, `.ci/run` on a clean clone of commit 3743726 passed all 18
checks in 3,006 s (50 minutes), the top's function lane the longest at
2,851 s. Later commits change only the `make signoff` recipe, which CI does
not run, the run records and the documents; CI was not run again on them
here.

`make signoff` from a clean checkout of a64ab51 took 4 hours 7 minutes
(signoff-13).

`make signoff` rebuilds both revisions and the counter ECO to GDS and runs
the sign-off command in full on the three partitions (base, reduced, ECO)
side by side, with the project's own checks of the three revisions beside
them, then on each top once its own partition's run and the own checks have
ended, each top at least `SIGNOFF_TOP_GAP` (1,800) seconds after the one
before. It ends with the pin and chain order comparisons; it fails unless
every level ends SIGNOFF PASS and every check passes. `make signoff
SIGNOFF_ARGS=--release` makes each run a release run. A top counts each
partition with the power of that partition's own run and needs that run to
have passed, so it cannot start beside it (signoff-12); four sign-off runs
at once (signoff-11), and three tops started within 11 minutes with the own
checks beside them (signoff-15), needed more than the 47 GB of the machine
that ran them.

`REVISION=reduced` on any level target picks the reduced revision, and
`REVISION=eco` picks the ECO revision for the views, the hand-off and the
own checks.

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
| `make check-rebuilt` | Compares all four layouts with the digests of those that signoff-14 signs off |
| `make eco` | The counter ECO on the reduced revision's routed layouts, to GDS |
| `make equiv-eco` | Proves both ECO netlists equal to the patched RTL |
| `make signoff` | Both revisions and the ECO to GDS, full sign-off of each level, and the own checks |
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
| `eco/` | The counter ECO: RTL and bench patches, edit tables and layout script; `eco/release-1.0/` holds its tables for release 1.0's layouts, outside the build |
| `rtl/` | SystemVerilog of both levels and the macro's simulation model |
| `model/`, `tb/` | Reference model, the top-level testbench and the macro checker |
| `constraints/` | SDC of each level, both modes |
| `flow/`, `scripts/`, `tools/` | Floorplan, grid, scan, placement and check scripts |
| `signoff/` | Sign-off limits and configurations of both revisions, open items |
| `runs/` | Table of runs and a record of each run that decided something |
