# ODUXC cross-connect slice

The ODUXC slice cross-connects lower-order ODUs among six 100G ports. Each
port takes one HO ODU4 stream of 128-bit words from its line framer, demaps
every tributary by GMP into a buffer of eight 128x64 macros, and returns one
stream whose output slots are filled from any port's buffer through a 6x6
crossbar, with the justification regenerated for the output rate. The slice
is built on ASAP7 at 1.40 GHz as six hardened port partitions (`oduxc_port`)
and a top (`oduxc`) that holds the crossbar, the multiframe timing, the
calendar check and the head of the register ring.

![Placed slice: six partitions along the south edge, the spine above them](doc/images/oduxc_place.png)

The picture shows the placed top with the placed partition drawn in each
of its six instances (`make picture`, drawn from the placed DEFs of the
builds recorded as port-20 and top-27). Both levels went on through
routing and GDS.

## Targets and results

The table below gives each target of the specification against the figure
measured, with the run that measured it. Timing is at SS, 0.63 V, 100 C
with 5% OCV and 20 ps setup uncertainty, hold at FF, on the routed layouts
with extracted parasitics. The layouts are port-20 and top-28 (commit
a4482b9). Sign-off figures come from signoff-04 (partition, full),
signoff-05 (top-27, full) and signoff-06 (top-28, the layout checks), whose
records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 714 ps | 714 ps in every run | all |
| Partition setup WNS, routed | not negative | +22.2 ps (sign-off), +16.1 ps (flow) | signoff-04, port-20 |
| Partition hold WNS, routed, FF | not negative | +11.1 ps (sign-off), +11.6 ps (flow) | signoff-04, port-20 |
| Top setup WNS, routed | not negative | +23.8 ps (top-28); +16.8 ps (top-27) | signoff-06, signoff-05 |
| Top hold WNS, routed, FF | not negative | +11.6 ps (top-28); +10.4 ps (top-27) | signoff-06, signoff-05 |
| Flat setup WNS of the routed hierarchy, SS, func and shift | not negative | +16.0 ps and +233.0 ps | project-checks-04 |
| Flat hold WNS of the routed hierarchy, FF, func and shift | not negative | +11.6 ps and +11.6 ps | project-checks-04 |
| Insertion delay, flat, core_clk and ring_clk | at most 650 ps | 414.5 ps and 444.3 ps | project-checks-04 |
| Skew across partitions and top, flat | at most 120 ps | 59.7 ps (core_clk), 42.8 ps (ring_clk) | project-checks-04 |
| Cells per partition | about 47,000 | 43,570 synthesized, 51,933 routed | signoff-04, port-20 |
| Cells of the top | about 25,000 | 6,818 synthesized, 21,973 routed | signoff-05, top-28 |
| Partition utilization, routed | at most 60% | 53.6% of the core | signoff-04 |
| Channels between partitions | at most 12 um | 10.42 um | project-checks-04 |
| Die | about 4:1, partitions in a row | 932.2 x 226.8 um | top-28 |
| SLVT share | at most 28% of cells | 5.6% (partition), 12.6% (top) | project-checks-04 |
| Scan chains | at most 2,000 flops, one domain | 10 x 1,266 + 1 x 89 per partition; 663, 663, 179 at the top, all shifted | project-checks-04 |
| Router violations, overflow | none | 0 and 0 at both levels | port-20, top-28 |
| Equivalence of the final netlists to the RTL | proved | equivalent at both levels | equiv-02, equiv-03 |
| Slew at SS | at most 0.32 ns | met at both levels | signoff-04, signoff-06 |
| Static IR drop, partition and top shares | 1.0% and 2.0% | 0.56% (partition), 0.42% (top) | signoff-04, signoff-06 |
| Coverage of lines and branches | at least 90% | 100% and 98.0% (partition), 100% and 98.4% (top) | signoff-04, signoff-05 |
| Mutants caught, all and control | 85% and 70% | partition 80% and 85% (open); top 86.7% and 90% | signoff-04, signoff-05 |
| Throughput | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| DRC | no class beyond a stock block's | none beyond a stock block's at either level | signoff-04, signoff-06 |
| Power on the workload | none set | 23.9 mW per partition, 6.5 mW in the top | signoff-04, signoff-05 |

The top's flow figures (+20.7 ps setup, +12.2 ps hold on top-28) include
the layout's port margins of 30 ps on outputs and 20 ps on input hold,
which keep the budgets met when the hierarchy is timed flat
(`runs/flat-01.rst`). Insertion delay and skew are judged on the late
arrivals at the slow corner; against the early arrivals, with both
derates, the skews are 109.7 ps (core_clk) and 90.3 ps (ring_clk).

## Status

The RTL is frozen at commit 571e234 (specification, section 13). After it
an RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and its review, the RTL at full size
(`NUM_TRIB` = 40 from the first cell count), the reference model and the
self-checking testbench, constraints of both modes, both levels taken
through scan, clock trees, routing and GDS at 714 ps with the final
netlists proved equal to the RTL, the flat timing of the routed hierarchy
and the project's other checks, coverage, the hand-off views
(`make handoff`) and `make signoff`.

The partition's full sign-off (signoff-04) ends SIGNOFF OPEN with 27
checks passed and its mutant bar open. The top's first full sign-off on
top-27 (signoff-05) ended SIGNOFF FAIL with 26 checks passed: its rtl check,
which passes with twelve crossbar registers listed as resting on the random
runs, and 60,353 V6 spacing markers in the power grid's via stacks. On the
rebuilt top-28, DRC, slack, electrical, LVS, IR, routing, rtl and crossings
all pass (signoff-06). The top's mutants met both bars. The top's levels item stays open while the partition's run
is open.

Open: the partition's mutant bar (24 of 30 caught, 80%, against 85%),
five of whose six survivors change nothing the ports show and one needs a
read in the one cycle a register changes; the top's levels item that follows from it;
a full sign-off run of top-28 and a new one of the partition on its
present GDS; and the outline revision. The open sign-off items and
their figures are listed in `signoff/pending`. The design is not signed
off.

## Building and testing

The test command, which CI runs on every landing, is

    bash scripts/ci.sh

It builds both levels at full size through routing and GDS, proves the
final netlists equal to the RTL, runs the early sign-off on both placed
layouts, the floorplan checks, the project's own checks with their bad
inputs, and the sign-off command's lock, design, bench, coverage and
mutant checks, and ends with a count of passed and failed checks.
`make signoff` rebuilds both levels to GDS, runs the sign-off command in
full on the partition and then the top, and the project's own checks; it
fails unless each level ends SIGNOFF PASS.

| Target | What it does |
|---|---|
| `make place` | Synthesis and placement of the partition, its views, then the top |
| `make route gds` | Clock trees, routing and GDS of both levels, the top merged |
| `make equiv` | Proves both final netlists equal to the RTL |
| `make check-port check-top` | Holds each placed level to the floorplan and scan rules |
| `make own-checks` | Scan shift, reset X, Vt mix, utilization, clock tree and flat timing checks |
| `make own-check-cases` | Each of those checks on its bad input, which it must refuse |
| `make flat-timing` | Times the placed hierarchy flat |
| `make handoff` | GDS, netlist, DEF, SPEF, LEF, Liberty, SDC and pin table of both levels |
| `make signoff` | Both levels to GDS, full sign-off of each, and the own checks |
| `make picture` | Redraws the layout picture above |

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
| `model/`, `tb/` | Reference model and the top-level testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/`, `scripts/`, `tools/` | Floorplan, grid, scan, placement and check scripts |
| `signoff/` | Sign-off limits and configurations, open items |
| `runs/` | Table of runs and a record of each run that decided something |
