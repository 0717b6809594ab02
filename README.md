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

**The design is not signed off.** Every level reaches GDS and has had a
whole sign-off run. The partitions fail only their mutant bars; the top fails
its static IR drop, and its placement legality check is open. Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

The placement and bench figures come from the sources of commit c9bc198 and
c2d915d, the partitions' sign-off from commit 7bb0273 (whose partition RTL is
unchanged since), the top's sign-off and the flat timing from the layout of
commit 51d0e5b. Each row names its record in `runs/`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | signed off: bank +70.6 ps, pool +17.8 ps, top +122.9 ps; flat across the levels +48.6 ps; placed (c9bc198): bank +67.6, pool +71.5, top +68.4 ps, TNS 0 | partition_signoff, top_signoff, flat_timing, placement_all_levels |
| hold at SS and FF | 0 ps slack | signed off: bank +13.5 ps, pool +21.8 ps, top +12.8 ps (FF); flat +15.2 ps | partition_signoff, top_signoff, flat_timing |
| scan shift | 100 MHz | shift mode meets at every level's sign-off; no shift simulation through the chains yet | partition_signoff, top_signoff |
| uncertainty | 35 ps setup, 8 ps hold | in every constraint set | `constraints/` |
| port budgets (request in 500, response out 550, snoop out 650, acknowledgment in 600, hint out 450 ps) | as stated | the sdc check passes at every level | top_signoff, CI |
| hit latency from acceptance | 8 cycles | 7 | bench `workload` |
| vector-mode hit latency | 14 cycles | 13 | bench `workload`, `vector` |
| lookups accepted per 1,000 cycles, plain hits over the banks | 2,000 | 2,000 (1,748 with random banks) | bench `workload` |
| tag compare and hit select in the SRAM read cycle | cycle 3 | by construction; +434 ps estimated at synthesis | bank RTL |
| SLVT share | at most 28% | 0% at every level | placement_all_levels |
| static IR drop, 1% per partition, 2% top | 3% per rail | signed off: bank 0.11%, pool 0.16%, top 2.61% VDD and 2.20% VSS (over its share, open) | partition_signoff, top_signoff |
| cells (estimate) | bank 21,000, pool 20,000, top 12,000 | first synthesis: 22,086 (`INFLIGHT` 8), 28,055, 19,369 | inflight_sizing |
| starting utilization | bank 54%, pool 52% | 54.3%, 52.4% | placement_all_levels |
| channels between partitions | at most 12 um | held by the layout check | layout check |
| routing layers | partitions M6, top M7 | held by the layout check and the routing check | layout check, top_signoff |
| coverage | 90% of lines and branches | 99.95% of lines, 98.86% of branches (coverage run at b2ad161) | bench |

`INFLIGHT` is 8: each in-flight entry costs about 1,200 cells, and 8 comes
nearest the 21,000-cell estimate of a bank (31,441 cells at 16, 41,854 at
24). The pool and the top are 40% and 61% over their estimates; the reasons
are in `runs/inflight_sizing.rst`.

## Open items

- Static IR drop of the top: 2.61% on VDD and 2.20% on VSS against its 2%
  share; wider straps alone do not reach it, and more bumps near the
  partitions' centres are not laid out yet.
- The top's placement legality check stops in OpenROAD on the rows that the
  west arm's banks leave out (a fault of the check, listed as `tool:`); the
  router's own placement check stands in. The top's DRC passed in a run of
  its own (2,001 s), since the whole run was cut during it.
- Mutants: the draws over the partitions' own modules catch 24 (bank) and 25
  (pool) of 30 against a bar of 26; the top's draw passes.
- The top has not been laid out again since the crossbar fix of c2d915d.
- Not yet written: the scan shift simulation through every chain, the
  four-state check of control outputs after reset, the rebudget after the
  first flat run, and the RTL freeze.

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
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

The pictures in `doc/images/` were written by `make picture-LEVEL` and
`make final-picture-LEVEL` with `RESOLUTION=0.25` (partitions) and `0.4`
(top). `make flat-timing` times all levels flat from their routed netlists and
extracted wires.

## Testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench in the four-state simulator, then, at every level, the
sign-off command's lock, design, bench and mutant checks, then the bank's
layout flow through placement with its checks,
the layout check of both partitions and of a bad case that it must reject, the
equivalence of the placed bank with its RTL and of a netlist with a swapped
gate that it must reject, and the early sign-off checks of every level. The
last line counts the steps that passed and failed, and the command fails if
any step failed. It takes about 20 minutes on 15 cores.

## Tools

Synthesis, placement and routing, simulation and equivalence run on the
team's tools, which are named only in `tools/`. See `tools/README.rst`. The
sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs a level off.
