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
build recorded as port-18 and top-21). Both levels went on through routing.

## Targets and results

The table below gives each target of the specification against the figure
measured so far, with the run that measured it. Timing is at SS, 0.63 V,
100 C with 5% OCV and 20 ps setup uncertainty, hold at FF, on the routed
layouts with extracted parasitics. Flow figures come from runs port-19 and
top-22 (commit 3b7d0b3); sign-off figures name their run in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 714 ps | 714 ps in every run | all |
| Partition setup WNS, routed | not negative | +20.8 ps (flow), +31.6 ps (sign-off) | port-19, signoff-03 |
| Partition hold WNS, routed, FF | not negative | +11.3 ps (flow), +11.1 ps (sign-off) | port-19, signoff-03 |
| Top setup WNS, routed | not negative | +17.9 ps (flow); +7.6 ps in sign-off on the earlier top-21 | top-22, signoff-01 |
| Top hold WNS, routed, FF | not negative | +12.1 ps (flow); +9.7 ps in sign-off on top-21 | top-22, signoff-01 |
| Flat setup WNS of the placed hierarchy | no worse than -36 ps | +8.6 ps | flat timing, f55e47b |
| Insertion delay, flat, core_clk and ring_clk | at most 650 ps | 447.1 ps and 483.2 ps | project-checks-02 |
| Skew across partitions and top, flat | at most 120 ps | 74.1 ps (core_clk), 52.5 ps (ring_clk) | project-checks-02 |
| Cells per partition | about 47,000 | 42,153 synthesized, 46,475 placed, 51,775 routed | port-07, port-19 |
| Cells of the top | about 25,000 | 6,818 synthesized, 23,631 routed | top-09, top-22 |
| Partition utilization, routed | at most 60% | 53.6% | port-19 |
| Channels between partitions | at most 12 um | 10.42 um | project-checks-02 |
| Die | about 4:1, partitions in a row | 932.2 x 226.8 um | top-22 |
| SLVT share | at most 28% of cells | 5.6% (partition), 15.6% (top) | port-19, top-22 |
| Scan chains | at most 2,000 flops, one domain | 10 x 1,266 + 1 x 89 per partition; 663, 663, 179 at the top | port-07, top-09 |
| Router violations, overflow | none | 0 and 0 at both levels | port-19, top-22 |
| Equivalence of the final netlists to the RTL | proved | equivalent at both levels | equiv-01, rebuilt at 3b7d0b3 |
| Slew at SS | at most 0.32 ns | 12 pins over in the partition's scan_en tree, worst 0.359 ns (open) | signoff-03 |
| Static IR drop, partition share | at most 1.0% | 0.58% | signoff-03 |
| Coverage of lines and branches | at least 90% | 100% and 98.0% (partition), 100% and 98.1% (top) | bench with the entries run |
| Mutants caught, all and control | 85% and 70% | partition 80% and 85%; top 43% and 45% (open) | bench with the entries run |
| Throughput | 1,000 words per 1,000 cycles | 1,000 | bench run workload |

Insertion delay and skew are judged on the late arrivals at the slow corner.
Measured against the early arrivals, with both derates, the core_clk skew is
125.8 ps and the ring_clk skew 103.2 ps (`runs/project-checks-02.rst`).

## Status

Closed: the specification and its review, the RTL at full size
(`NUM_TRIB` = 40 from the first cell count), the reference model and the
self-checking testbench with its twelve runs, constraints of both modes, both
levels taken through scan, clock trees, routing and GDS at 714 ps with the
final netlists proved equal to the RTL, the project's own checks, and
coverage.

The partition's full sign-off run ends SIGNOFF OPEN with 25 checks passed
and two open (`runs/signoff-03.rst`).

Open: the partition's slew miss on the scan_en tree, which case analysis
holds constant,
the mutant bars (the top draws its mutants in each partition instance, and
the bench exercises every entry of two ports only), the full sign-off run of
the top, the RTL freeze, `make signoff`, and the outline revision. The open
sign-off items and their figures are listed in `signoff/pending`. The design
is not signed off.

## Building and testing

The test command, which CI runs on every landing, is

    bash scripts/ci.sh

It runs the sign-off command's lock, design, bench and mutant checks, builds
both levels at full size through routing and GDS, proves the final netlists
equal to the RTL, runs the early sign-off on both placed layouts, the
floorplan checks and the project's own checks with their bad inputs, and ends
with a count of passed and failed checks. `make signoff` is not yet written;
the full sign-off runs are made by hand with `signoff run signoff/LEVEL.toml`.

| Target | What it does |
|---|---|
| `make place` | Synthesis and placement of the partition, its views, then the top |
| `make route gds` | Clock trees, routing and GDS of both levels, the top merged |
| `make equiv` | Proves both final netlists equal to the RTL |
| `make check-port check-top` | Holds each placed level to the floorplan and scan rules |
| `make own-checks` | Scan shift, reset X, Vt mix, utilization and clock checks |
| `make flat-timing` | Times the placed hierarchy flat |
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
