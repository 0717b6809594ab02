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

**Status: release 1.0.1.** Every level is signed off. One `make -j2 signoff`
from an empty build folder at commit 642bff0 built all three levels to GDS
and ran their whole sign-off runs, which end in SIGNOFF PASS (`dir_bank`,
`dir_pool`, then `betelgeuse_dir`), and the project's own checks, which pass
and reject their bad cases. `make release` (`signoff run --release`) then
passed at every level on the same layouts, and `signoff/pending` is empty.
Commit 642bff0 differs from the release's last design commit, dfb1719,
in documents and run records only; its layouts and recorded figures equal
those of the closing run at dfb1719 (`runs/whole_signoff.rst`). Every figure
below comes from the run at 642bff0 unless its row names another. The
commits after 642bff0 add documents, run records and the `make relay-seeds`
target, and change no file that the layout stages or the sign-off runs take
as input.

One target is not met: under a relay backlog a vector-mode hit can answer in
15 cycles against the bound of 14 (open items).

The RTL was frozen at commit c2d915d for release 1.0. It changed once after
the freeze, at commit dfb1719, for a failing test: the relay buffer of each
bank (`rtl/top_relay_buffer.sv`) lets a vector-mode hit's add-sharer leave
ahead of older operations of other kinds.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | sign-off: bank +74.6 ps, pool +27.9 ps, top +90.0 ps (the bound on `rst_n`; +108.9 ps between registers), TNS 0; flat across the levels +55.9 ps (inside the pool) | whole_signoff, flat_timing |
| hold at SS and FF | 0 ps slack | sign-off at FF: bank +19.3 ps, pool +19.9 ps, top +16.4 ps; at SS +47.7, +56.8 and +46.7 ps; flat at FF +16.0 ps | whole_signoff, flat_timing |
| flat timing of all four bank contexts and the pool, both modes | met | every path met; across a partition's edge at least +93.5 ps of setup at SS and +37.0 ps of hold at FF | whole_signoff (`make flat-timing`) |
| scan shift | 100 MHz | mode `shift` meets at every level's sign-off (setup +4.95 ns bank, +5.10 ns pool); every chain shifts in simulation (14 a bank, 12 in the pool, 84 at the top) | whole_signoff |
| uncertainty | 35 ps setup, 8 ps hold | in every constraint set | `constraints/` |
| port budgets (request in 500, response out 550, snoop out 650, acknowledgment in 600, hint out 450 ps) | as stated | the sdc check passes at every level | whole_signoff |
| partition pin budgets in the flat layout | each pin's budget | met but one: `u_bank3` `pq_valid` needs 824.7 ps outside against 800 (flat slack +194.2 ps) | whole_signoff (`make port-budgets`) |
| hit latency from acceptance | 8 cycles | 7 | bench `workload` |
| vector-mode hit latency | 14 cycles | 13 without a relay backlog; worst 14 over the bench's runs at every level; **15, not met**, in 7 of 16 extra seeds of the relay backlog round (`corners +seed=4`, 5, 6, 8, 9, 14, 16) | bench `workload`, `vector`, `corners`; `make relay-seeds` |
| lookups accepted per 1,000 cycles, plain hits over the banks | 2,000 | 2,000 (1,748 with random banks) | bench `workload` |
| tag compare and hit select in the SRAM read cycle | cycle 3 | flat, SRAM read data to the hit registers: +291.8 ps at SS in every bank context (an estimate, since the SRAM view is typical only) | whole_signoff (`make port-slack`) |
| SLVT share | at most 28% | 0% at every level | whole_signoff (`make vt-report`) |
| static IR drop, 1% per partition, 2% top | 3% per rail | sign-off: bank 0.12%, pool 0.16%, top 0.80% VDD and 1.00% VSS (estimates: SRAM power as stated) | whole_signoff |
| cells (estimate) | bank 21,000, pool 20,000, top 12,000 | synthesized 22,175, 27,776, 22,074; placed and routed 27,768, 34,085, 40,548 with scan, taps and buffers | whole_signoff |
| starting utilization | bank 54%, pool 52% | 54.3%, 52.4% | layout check |
| channels between partitions | at most 12 um | 11.56, 11.88 and 11.61 um | layout check |
| routing layers | partitions M6, top M7 | held by the layout check and the routing check | layout check, whole_signoff |
| clock at the partition boundary | the project's 20 ps | partition register means -8.5 to +10.6 ps from the top's at SS | whole_signoff (`make clock-report`) |
| coverage | 90% of lines and branches | top 99.90% of lines, 99.02% of branches; bank 99.81%, 98.56%; pool 99.59%, 98.56% | whole_signoff |
| mutants | 26 of 30, 14 of 20 in control | bank 30 and 14, pool 29 and 15, top 27 and 19 | whole_signoff, mutant_survivors |

`INFLIGHT` is 8: each in-flight entry costs about 1,200 cells, and 8 comes
nearest the 21,000-cell estimate of a bank (31,441 cells at 16, 41,854 at
24). The pool and the top are 39% and 84% over their estimates; the reasons
are in `runs/inflight_sizing.rst` (the top's relay buffers of release 1.0.1
added 2,800 synthesized cells).

| level | die (um) | die area (um2) | core (um) | standard cells | setup at SS | hold at FF | static drop |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `dir_bank` | 117.29 x 126.63 | 14,852 | 115.13 x 124.47 | 27,768 | +74.6 ps | +19.3 ps | 0.12% |
| `dir_pool` | 97.31 x 136.89 | 13,320 | 95.15 x 134.73 | 34,085 | +27.9 ps | +19.9 ps | 0.16% |
| `betelgeuse_dir` | L in 359.64 x 506.25 | 182,068 box, 119,020 L | L in 355.32 x 501.93 | 40,548 own | +90.0 ps | +16.4 ps | 1.00% |

## Open items and known weaknesses

- **Vector-mode hit latency under a relay backlog (a listed miss).** When
  add-sharers of three banks are decided in one cycle and one of them was
  decided later than its dispatch allows (a replay, say), its hit answers in
  15 cycles. The round of `corners` with its own seed passes (worst 14), but
  7 of 16 other seeds give 15: `make relay-seeds` runs them and fails
  (`relay seeds: 9 passed, 7 failed` at commit 642bff0; outside CI;
  `runs/relay_backlog.rst`, review row DR31). A fix needs a change to the
  bank, to the pool's lanes or to the dispatch slots, and is not made.
- Bank 3's pool output `pq_valid` needs 824.7 ps outside the bank in the
  top's layout, 24.7 ps over its budget of 800 ps; the flat timing meets the
  pin with +194.2 ps, and the budget was not changed (`doc/constraints.rst`).
- The top's `rst_n` net is the router's repair tree, not a planned one: ten
  buffers, bound met with +90.0 ps at SS (`runs/top_reset_net.rst`). The
  project's flat timer reads that bound 10.5 ps tighter (+79.4 ps), a gap not
  looked into.
- The sign-off command's DRC deck judges a sample of windows (368 of the
  top's 1,836); the rest of the GDS has not been checked by it.
- Mutants that survive the draw (`runs/mutant_survivors.rst`): in the pool a
  queue entry left out of the reset, which no output can show; at the top
  three of 30; the control survivors are listed there with the reason each
  is not observed.
- The top's bench drops its fourth random seed for the parity run, since a
  bench takes at most 12 runs.
- The timing views were compared with flat timing at SS (setup and hold) and
  FF (hold) in mode `func` only; TT and mode `shift` were not compared
  (`runs/view_timing.rst`). The hand-off constraints match the build
  constraints at SS setup and FF hold only (`runs/handoff_views.rst`).
- SRAM timing and power rest on typical-only views with a 10% derate and on
  the power the specification states, so every figure that touches an SRAM
  is an estimate.
- The scan ports stand on the west edge, not in the south channel as the plan
  draws them (`runs/top_crossbar_layout.rst`).

## Release 1.0.1

Release 1.0.1 follows a review of release 1.0 (commit 2b787e7). The
partitions' layouts are those of release 1.0, DEF for DEF; the top was laid
out anew around the changed relay. Against release 1.0 it changes:

- **Hand-off constraints stand alone.** `make handoff` writes each level's
  SDC of both modes as plain SDC: every port delay counts from one register
  clock pin, and a comment gives the mean clock arrival at SS, TT and FF.
  The read-back runs where the sign-off installation can't be seen, rejects
  an SDC that sources or calls an outside file, and matches the build
  constraints within 1 ps per port group (setup at SS, hold at FF):
  `handoff check: 237 passed, 0 failed` (`runs/handoff_views.rst`).
- **Antenna values.** The abstracts carry none because ASAP7 defines none:
  no `ANTENNA` statement in the technology, cell or SRAM LEFs, no antenna
  rule in the kit's DRC deck, no diode cell (`doc/integration.rst`).
- **Timing views against flat timing.** `make view-timing` holds the
  partitions' views in every bank context and the top's own view against flat
  timing; no view is more than 1.2 ps optimistic, and the top's `rst_n`
  arcs, which were 372.9 ps optimistic, are now written against the ideal
  clock (`runs/view_timing.rst`).
- **`pool_hold` at the top.** The `vector` run loads one pool SRAM's update
  queue from one port at a time and counts the stops at the ports; the top's
  mutant `~pool_hold` is now caught (review row DR30).
- **Bench counts derived.** The DR10, DR21 and write-burst counts follow
  from the specification, and the cases that rely on the allocator's order
  cite it (`runs/bench_directed_counts.rst`).
- **Reset net.** `make reset-tree` walks the top's `rst_n` from its port to
  its 16 loads and gives the cause of the repair's chain and why it stands
  (`runs/top_reset_net.rst`).
- **Relay backlog.** The `corners` run ends with a round that loads the relay
  as hard as the ports allow and holds every vector-mode hit to 14 cycles; on
  the frozen RTL it failed, and the relay buffer was changed (commit dfb1719,
  review rows DR30 and DR31). The miss that remains is an open item.

## Rebuilding a release

To rebuild from a fresh clone, with `build/` empty or a link to an empty
folder:

    make -j2 signoff      # every level to GDS, whole sign-off runs, own checks, hand-off
    make release          # the release bars on the same layouts
    make handoff          # the hand-off views alone, after a layout

At commit 642bff0, `make -j2 signoff` took 107 minutes
on 15 cores, with CI sharing the machine for its first 34, and
`make release` 75 minutes (bank 24 and pool 43 side by side, then the top
32). The hand-off
views are built, not committed: `make handoff` writes the GDS, LEF abstract,
Liberty at SS, TT and FF, netlist, SPEF and SDC of each level into
`build/handoff/LEVEL/` and reads each one back. The release's known limits are
the open items above.

## Documents

| document | content |
| --- | --- |
| `doc/specification.rst` | behaviour, entry formats, protocol table, ordering rules, latency |
| `doc/interface.rst` | ports of every level, message formats, agent rules, credits and reset |
| `doc/design_review.rst` | review findings with their fixes and the runs that cover them |
| `doc/models.rst` | the Murphi models of the protocol and the bank pipeline |
| `doc/constraints.rst` | constraints by mode, the partition budgets and their rebudget record |
| `doc/floorplan.rst` | outlines, pins, power grid, scan chains, clock tree and routing |
| `doc/integration.rst` | what the engineer who places the slice needs: outline, pins, supply, power, clock, reset, scan and the limits of the views |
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
| `make relay-seeds` | the relay backlog round of `corners` with 16 other seeds; fails while a vector-mode hit answers late (a listed miss) |
| `make equivalence-bank` | equivalence of the bank's netlists with its RTL |
| `make early` | the sign-off command's early checks on every level |
| `make signoff-dir_bank` | a whole sign-off run of one level |
| `make -j2 signoff` | every level from its sources to GDS, the whole sign-off of the partitions side by side and then the top (writing `runs/signoff.csv`), the checks below with their bad cases, and the hand-off |
| `make release` | `signoff run --release` of the partitions and then the top, on the layouts in `build/` |
| `make flat-timing` | setup and hold across the levels flat, both modes, every bank context |
| `make port-budgets`, `make port-slack` | the outside time of every partition pin in the flat layout, and each port group's slack in the partition alone |
| `make clock-report` | clock arrival of every register across the levels, and each partition against its views |
| `make scan-shift` | a pattern shifted through every chain of the routed netlists |
| `make xcheck` | the top from power-up in the four-state simulator: no control output unknown after reset |
| `make vt-report` | the SLVT share of every level |
| `make reset-tree` | the top's `rst_n` net from its port through its buffers to each load, with place and arrival |
| `make view-timing` | the partitions' and the top's timing views against flat timing, per port group |
| `make handoff` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, extracted wires and plain SDC of every level in `build/handoff/`, each read back where the sign-off installation can't be seen |
| `make bump-sources` | copies the top's bump feed points from its power grid into its sign-off configuration |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

The pictures in `doc/images/` were written by `make picture-LEVEL` and
`make final-picture-LEVEL`. Each own check has a bad case that it must
reject (`make flat-timing-case`, `port-budgets-case`, `clock-report-case`,
`scan-shift-case`, `xcheck-case`, `vt-report-case`, `layout-check-case`,
`handoff-case`, `view-timing-case`); `make signoff` runs them all but
`layout-check-case`, which CI runs.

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
any step failed. At commit 642bff0 a clean clone with an empty `HOME`
passed all 17 steps in 34 minutes at low priority beside the
closing run, and at commit 4c517da, which adds `make relay-seeds`
(outside CI) and documents, in 23 minutes alone.

## Tools

Synthesis, placement and routing, simulation and equivalence run on the
team's tools, which are named only in `tools/`. See `tools/README.rst`. The
sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs a level off.
