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

The picture shows the placed top of run top-21 with the placed partition of
run port-18 drawn in each of its six instances (`make picture`, commit
a6108ca). Both runs went on through routing.

## Targets and results

The table below gives each target of the specification against the figure
measured so far, with the run that measured it. Timing is at SS, 0.63 V,
100 C with 5% OCV and 20 ps setup uncertainty, hold at FF, on the routed
layouts with extracted parasitics. The flow figures come from runs port-18
and top-21 (RTL 1f58183, whose synthesized netlists are byte for byte those
of the later, logic-equivalent RTL); the sign-off figures from the sign-off
command's `--only slack` runs recorded in `runs/signoff-01.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 714 ps | 714 ps in every run | all |
| Partition setup WNS, routed | not negative | +20.8 ps (flow), +31.6 ps (sign-off) | port-18 |
| Partition hold WNS, routed, FF | not negative | +7.3 ps (flow), +7.5 ps (sign-off) | port-18 |
| Top setup WNS, routed | not negative | +25.2 ps (flow), +7.6 ps (sign-off) | top-21 |
| Top hold WNS, routed, FF | not negative | +10.0 ps (flow), +9.7 ps (sign-off) | top-21 |
| Flat setup WNS of the placed hierarchy | no worse than -36 ps | +8.6 ps | flat timing, f55e47b |
| Insertion delay, flat, core_clk and ring_clk | at most 650 ps | 405.4 ps and 461.2 ps | own checks, 08:11 build |
| Skew across partitions and top, flat | at most 120 ps | 61.6 ps (core_clk), 66.7 ps (ring_clk) | own checks, 08:11 build |
| Cells per partition | about 47,000 | 42,153 synthesized, 46,475 placed, 50,939 routed | port-07, port-18 |
| Cells of the top | about 25,000 | 6,818 synthesized, 23,846 routed | top-21 |
| Partition utilization, routed | at most 60% | 53.2% | port-18 |
| Channels between partitions | at most 12 um | 10.42 um | own checks |
| Die | about 4:1, partitions in a row | 932.2 x 226.8 um | top-21 |
| SLVT share | at most 28% of cells | 5.7% (partition), 14.3% (top) | port-18, top-21 |
| Scan chains | at most 2,000 flops, one domain | 10 x 1,266 + 1 x 89 per partition; 663, 663, 179 at the top | port-07, top-09 |
| Router violations, overflow | none | 0 and 0 at both levels | port-18, top-21 |
| Equivalence of the final netlists to the RTL | proved | equivalent at both levels | equiv-01 |
| Throughput | 1,000 words per 1,000 cycles | 1,000 | bench run workload |

Insertion delay and skew are judged on the late arrivals at the slow corner.
Measured against the early arrivals, with both derates, the core_clk skew is
110.2 ps, close to the limit (`runs/project-checks-01.rst`).

## Status

Closed: the specification and its review, the RTL at full size
(`NUM_TRIB` = 40 from the first cell count), the reference model and the
self-checking testbench, constraints of both modes, and both levels taken
through scan, clock trees, routing and GDS at 714 ps, with the final netlists
proved equal to the RTL and the project's own checks passing.

Open: the bench does not yet meet the mutant and coverage bars, so the RTL is
not frozen, the partition's full sign-off run is not PASS and the top's
level check waits on it; the outline revision has not started. The open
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
