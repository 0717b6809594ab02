# betelgeuse-dir

betelgeuse-dir is one slice of the sparse coherence directory in the home agent
of a chiplet server I/O die. It takes requests on two ports, looks each line up
in one of four bank partitions (`dir_bank`), keeps lines with more than two
sharers in a vector from a shared pool partition (`dir_pool`), and answers with
responses, snoops to the caching agents and miss hints to the memory
controller's scheduler. It is built in ASAP7 for 800 MHz (1.25 ns at the slow
corner) in two levels: the top `betelgeuse_dir` holds the four banks, the pool
and its own ingress, crossbar, merge and relay logic.

![placed top level: banks 0 and 1 in the west arm, the pool and banks 2 and 3 in the south arm, the spine between](doc/images/betelgeuse_dir_placed.png)

**The design is not signed off.** Both partitions reach GDS and have had a
whole sign-off run; the top places and builds its clock tree but does not yet
route. Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures come from the sources of commit c9bc198 unless a row says otherwise.
Placement figures are at the slow corner with ideal clocks
(`runs/placement_all_levels.rst`); sign-off figures are the sign-off command's
own (`runs/partition_signoff.rst`, partitions at commit 7bb0273, whose RTL
equals c9bc198's for the partitions).

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | placed WNS: bank +67.6 ps, pool +71.5 ps, top +68.4 ps; signed off routed: bank +70.6 ps, pool +17.8 ps; top not routed | placement_all_levels, partition_signoff |
| hold at SS and FF | 0 ps slack | routed partitions +13.5 ps (bank, FF), +21.8 ps (pool, FF); top after tree +25.0 ps (estimated wires) | partition_signoff, top_spine_routing |
| scan shift | 100 MHz | shift constraints hold at both partitions' sign-off; no shift simulation yet | partition_signoff |
| uncertainty | 35 ps setup, 8 ps hold | in every constraint set | `constraints/` |
| port budgets (request in 500, response out 550, snoop out 650, acknowledgment in 600, hint out 450 ps) | as stated | the early sign-off checks pass at every level | CI |
| hit latency from acceptance | 8 cycles | 7 | bench `workload` |
| vector-mode hit latency | 14 cycles | 13 | bench `workload`, `vector` |
| lookups accepted per 1,000 cycles, plain hits over the banks | 2,000 | 2,000 (1,748 with random banks) | bench `workload` |
| tag compare and hit select in the SRAM read cycle | cycle 3 | by construction; +434 ps estimated at synthesis | bank RTL |
| SLVT share | at most 28% | 0% at every level | placement_all_levels |
| static IR drop, 1% per partition, 2% top | 3% per rail | signed off: bank 0.11%, pool 0.16%; top estimate 2.14% (over its share, open) | partition_signoff, placement_all_levels |
| cells (estimate) | bank 21,000, pool 20,000, top 12,000 | first synthesis: 22,086 (`INFLIGHT` 8), 28,055, 19,369 | inflight_sizing |
| starting utilization | bank 54%, pool 52% | 54.3%, 52.4% | placement_all_levels |
| channels between partitions | at most 12 um | held by the layout check | layout check |
| routing layers | partitions M6, top M7 | held by the layout check and the route stage | layout check |

`INFLIGHT` is 8: each in-flight entry costs about 1,200 cells, and 8 comes
nearest the 21,000-cell estimate of a bank (31,441 cells at 16, 41,854 at
24). The pool and the top are 40% and 61% over their estimates; the reasons
are in `runs/inflight_sizing.rst`.

## Open items

- The top does not route: 114 router violations remain at the miss-hint pins
  on the notch edge, so the top has no GDS and no whole sign-off run.
- Gate-level runs of the partitions stop in their first cycles on assertions
  of the top's RTL, which see the reset copies before reset has reached them.
- Mutants: the partitions' draws catch 80% to 83% over all modules (bar 85%)
  and 65% in control logic (bar 70%); the survivors get better tests.
- The top's clock tree reaches bank 1's channel registers only over bank 0,
  up to 519 ps against a mean of 404 ps.
- Not yet written: flat timing across the hierarchy, the scan shift
  simulation through every chain, the four-state check of control outputs
  after reset, and the rebudget after the first flat run.
- Coverage is measured but not yet judged in CI (from RTL freeze on); the RTL
  is not frozen.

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

The pictures in `doc/images/` were written by `make picture-LEVEL` with
`RESOLUTION=0.25` (partitions) and `0.4` (top).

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
