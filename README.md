# betelgeuse-dir

betelgeuse-dir is one slice of the sparse coherence directory in the home agent
of a chiplet server I/O die. It takes requests on two ports, looks each line up
in one of four bank partitions (`dir_bank`), keeps lines with more than two
sharers in a vector from a shared pool partition (`dir_pool`), and answers with
responses, snoops to the caching agents and miss hints to the memory
controller's scheduler. It is built in ASAP7 for 800 MHz (1.25 ns at the slow
corner) in two levels: the top `betelgeuse_dir` holds the four banks, the pool
and its own ingress, crossbar, merge and relay logic.

![routed top level: banks 0 and 1 in the west arm, the pool and banks 2 and 3 in the south arm, the spine between, bank 1's wires over bank 0 on M7](doc/images/betelgeuse_dir_routed.png)

**Status.** Every level reaches GDS and is signed off: the whole runs of
`dir_bank`, `dir_pool` and `betelgeuse_dir` end in SIGNOFF PASS
(`runs/whole_signoff.rst`), and `signoff/pending` is empty. The open items of
the project, which the sign-off command does not judge, follow the table.

The RTL is frozen at commit c2d915d. Any later RTL change names the report,
review finding or failing test that calls for it.

## Targets and results

The partitions' sign-off comes from their whole runs at commit 327f935 on the
layouts of their RTL of commit 7bb0273 (unchanged since), the top's sign-off,
flat timing and own checks from the layout of commit 8904bdb (RTL of
c2d915d). The placement figures come from commit c9bc198, the bench figures
from the workload run. Each row names its record in `runs/`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | sign-off: bank +70.6 ps, pool +17.8 ps, top +135.6 ps, TNS 0; flat across the levels +48.6 ps (inside the pool) | whole_signoff, top_crossbar_layout |
| hold at SS and FF | 0 ps slack | sign-off at FF: bank +13.5 ps, pool +21.8 ps, top +21.5 ps; flat +20.6 ps | whole_signoff, top_crossbar_layout |
| scan shift | 100 MHz | mode `shift` meets at every level's sign-off (setup +4.96 ns bank, +5.07 ns pool); all 110 chains shift in simulation | whole_signoff, layout_checks |
| uncertainty | 35 ps setup, 8 ps hold | in every constraint set | `constraints/` |
| port budgets (request in 500, response out 550, snoop out 650, acknowledgment in 600, hint out 450 ps) | as stated | the sdc check passes at every level | whole_signoff |
| hit latency from acceptance | 8 cycles | 7 | bench `workload` |
| vector-mode hit latency | 14 cycles | 13 | bench `workload`, `vector`, `corners` |
| lookups accepted per 1,000 cycles, plain hits over the banks | 2,000 | 2,000 (1,748 with random banks) | bench `workload` |
| tag compare and hit select in the SRAM read cycle | cycle 3 | by construction; +434 ps estimated at synthesis | bank RTL |
| SLVT share | at most 28% | 0% at every level and over the whole design | layout_checks |
| static IR drop, 1% per partition, 2% top | 3% per rail | sign-off: bank 0.11%, pool 0.16%, top 0.80% VDD and 1.00% VSS | whole_signoff, top_upper_grid |
| cells (estimate) | bank 21,000, pool 20,000, top 12,000 | first synthesis: 22,086 (`INFLIGHT` 8), 28,055, 19,369; routed: 27,632, 34,692, 39,966 with taps and buffers | inflight_sizing, layout_checks |
| starting utilization | bank 54%, pool 52% | 54.3%, 52.4% | placement_all_levels |
| channels between partitions | at most 12 um | 11.56, 11.88 and 11.61 um | top_crossbar_layout (layout check) |
| routing layers | partitions M6, top M7 | held by the layout check and the routing check | layout check, whole_signoff |
| coverage | 90% of lines and branches | top 99.54% of lines, 98.52% of branches; bank 99.35%, 98.19%; pool 98.97%, 98.08% | whole_signoff |
| mutants | 26 of 30, 14 of 20 in control | bank 30 and 14, pool 28 and 14, top 26 and 19 | mutant_survivors, whole_signoff |

`INFLIGHT` is 8: each in-flight entry costs about 1,200 cells, and 8 comes
nearest the 21,000-cell estimate of a bank (31,441 cells at 16, 41,854 at
24). The pool and the top are 40% and 61% over their estimates; the reasons
are in `runs/inflight_sizing.rst`.

| level | die (um) | die area (um2) | core (um) | standard cells | setup at SS | hold at FF | static drop |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `dir_bank` | 117.29 x 126.63 | 14,852 | 115.13 x 124.47 | 27,632 | +70.6 ps | +13.5 ps | 0.11% |
| `dir_pool` | 97.31 x 136.89 | 13,320 | 95.15 x 134.73 | 34,692 | +17.8 ps | +21.8 ps | 0.16% |
| `betelgeuse_dir` | L in 359.64 x 506.25 | 182,068 box, 119,020 L | L in 355.32 x 501.93, 115,298 um2 | 39,966 own | +135.6 ps | +21.5 ps | 1.00% |

## Open items

- The partitions' port budgets have not been rebudgeted after the first flat
  run, as the specification asks before the design is closed. The flat run
  meets every boundary path with at least 133 ps of setup and 91 ps of hold
  at SS.
- Two pool mutants survive the draw (a queue entry left out of the reset,
  which no output can show, and the merge of two additions, which costs
  throughput only); `runs/mutant_survivors.rst`.
- Banks 0 and 2 are clocked 35 ps before the top's own registers, within the
  40 ps that the clock report allows (`make clock-report`).
- DR18: a parity error cannot be injected from the ports (doc/design_review.rst).
- The scan ports stand on the west edge, not in the south channel as the plan
  draws them (`runs/top_crossbar_layout.rst`).
- The sign-off command's DRC deck runs on a sample of windows (368 of the
  top's 1,836); the rest of the GDS has not been checked by it.

## Documents

| document | content |
| --- | --- |
| `doc/specification.rst` | behaviour, entry formats, protocol table, ordering rules, latency |
| `doc/interface.rst` | ports of every level, message formats, agent rules, credits and reset |
| `doc/design_review.rst` | review findings with their fixes and the runs that cover them |
| `doc/models.rst` | the Murphi models of the protocol and the bank pipeline |
| `doc/constraints.rst` | constraints by mode and the derivation of the partition budgets |
| `doc/floorplan.rst` | outlines, pins, power grid, scan chains, clock tree and routing |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and the step each one runs |

## Building

The flow needs the machine's EDA tools on `PATH`, the sign-off command
`signoff`, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(default `/opt/orfs/flow`). Every result goes to `build/`. A stage is redone
when the content of its inputs changes, not their dates.

| command | result |
| --- | --- |
| `make synth-dir_bank` (also `dir_pool`, `betelgeuse_dir`) | synthesized netlist and reports in `build/LEVEL/synth/` |
| `make place-dir_bank` | floorplan, power grid, scan and placement |
| `make route-dir_bank`, `make gds-dir_bank` | clock tree, routing, repair and fill; the GDS |
| `make picture-LEVEL`, `make final-picture-LEVEL` | the placed or routed layout as a PNG |
| `make sim` | every run of the bench in Verilator |
| `make sim-four-state` | every run of the bench in the four-state simulator |
| `make equivalence-bank` | equivalence of the bank's netlists with its RTL |
| `make early` | the sign-off command's early checks on every level |
| `make signoff-dir_bank` | a whole sign-off run of one level |
| `make signoff` | every level from its sources to GDS, the whole sign-off of the partitions and then the top, and the checks below with their bad cases |
| `make flat-timing` | setup and hold across the levels flat, both modes, every bank context |
| `make clock-report` | clock arrival of every register across the levels, and each partition against its views |
| `make scan-shift` | a pattern shifted through every chain of the routed netlists |
| `make xcheck` | the top from power-up in the four-state simulator: no control output unknown after reset |
| `make vt-report` | the SLVT share of every level |
| `make handoff` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, extracted wires and constraints of every level in `build/handoff/`, each read back (`make handoff-case` shows the read-back rejecting a cut Liberty view and a missing constraint file) |
| `make bump-sources` | copies the top's bump feed points from its power grid into its sign-off configuration |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

The pictures in `doc/images/` were written by `make picture-LEVEL` and
`make final-picture-LEVEL` with `RESOLUTION=0.25` (partitions) and `0.4`
(top). Each own check has a bad case that it must reject (`make
flat-timing-case`, `clock-report-case`, `scan-shift-case`, `xcheck-case`,
`vt-report-case`, `layout-check-case`); `make signoff` runs them all.

## Testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench in the four-state simulator and the reset check of the
top's control outputs with its bad case, then, at every level, the sign-off
command's lock, design, bench, coverage and mutant checks, then the bank's
layout flow through placement with its checks,
the layout check of both partitions and of a bad case that it must reject, the
SLVT share's bad case, the
equivalence of the placed bank with its RTL and of a netlist with a swapped
gate that it must reject, and the early sign-off checks of every level. The
last line counts the steps that passed and failed, and the command fails if
any step failed. It takes about 21 minutes on 15 cores.

## Tools

Synthesis, placement and routing, simulation and equivalence run on the
team's tools, which are named only in `tools/`. See `tools/README.rst`. The
sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs a level off.
