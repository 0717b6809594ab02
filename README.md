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

**Status.** Every level is signed off. One `make -j2 signoff` from an empty
build folder at commit 2b787e7 built all three levels to GDS and ran their
whole sign-off runs, which end in SIGNOFF PASS (`dir_bank`, `dir_pool`, then
`betelgeuse_dir`), and the project's own checks, which pass and reject their
bad cases. `signoff run --release` passes at every level on the same
layouts, and `signoff/pending` is empty. Every figure below comes from that
run unless its row names another. The partitions' port budgets were
rebudgeted once from the first flat run (doc/constraints.rst, rebudget
record), and the design was closed with the new budgets.

The RTL is frozen at commit c2d915d and has not changed since.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | sign-off: bank +74.6 ps, pool +27.9 ps, top +105.2 ps, TNS 0; flat across the levels +55.9 ps (inside the pool) | whole_signoff, rebudget |
| hold at SS and FF | 0 ps slack | sign-off at FF: bank +19.3 ps, pool +19.9 ps, top +20.0 ps; flat +20.4 ps | whole_signoff, rebudget |
| flat timing of all four bank contexts and the pool, both modes | met | every path met; across a partition's edge at least +87.8 ps of setup at SS and +40.5 ps of hold at FF | rebudget |
| scan shift | 100 MHz | mode `shift` meets at every level's sign-off (setup +4.95 ns bank, +5.10 ns pool); all 110 chains shift in simulation | whole_signoff |
| uncertainty | 35 ps setup, 8 ps hold | in every constraint set | `constraints/` |
| port budgets (request in 500, response out 550, snoop out 650, acknowledgment in 600, hint out 450 ps) | as stated | the sdc check passes at every level | whole_signoff |
| hit latency from acceptance | 8 cycles | 7 | bench `workload` |
| vector-mode hit latency | 14 cycles | 13 | bench `workload`, `vector`, `corners` |
| lookups accepted per 1,000 cycles, plain hits over the banks | 2,000 | 2,000 (1,748 with random banks) | bench `workload` |
| tag compare and hit select in the SRAM read cycle | cycle 3 | flat, SRAM read data to the hit registers: +291.8 ps at SS in every bank context (an estimate, since the SRAM view is typical only) | rebudget |
| SLVT share | at most 28% | 0% at every level | whole_signoff (`make vt-report`) |
| static IR drop, 1% per partition, 2% top | 3% per rail | sign-off: bank 0.12%, pool 0.16%, top 0.80% VDD and 1.00% VSS (estimates: SRAM power as stated) | whole_signoff |
| cells (estimate) | bank 21,000, pool 20,000, top 12,000 | synthesized 22,175, 27,776, 19,272; placed and routed 27,768, 34,085, 38,007 with scan, taps and buffers | whole_signoff |
| starting utilization | bank 54%, pool 52% | 54.3%, 52.4% | layout check |
| channels between partitions | at most 12 um | 11.56, 11.88 and 11.61 um | layout check |
| routing layers | partitions M6, top M7 | held by the layout check and the routing check | layout check, whole_signoff |
| clock at the partition boundary | the project's 20 ps | partition register means -8.8 to +19.8 ps from the top's at SS | top_clock_balance |
| coverage | 90% of lines and branches | top 99.54% of lines, 98.52% of branches; bank 99.81%, 98.56%; pool 98.97%, 98.08% | whole_signoff |
| mutants | 26 of 30, 14 of 20 in control | bank 30 and 14, pool 29 and 15, top 26 and 19 | whole_signoff, mutant_survivors |

`INFLIGHT` is 8: each in-flight entry costs about 1,200 cells, and 8 comes
nearest the 21,000-cell estimate of a bank (31,441 cells at 16, 41,854 at
24). The pool and the top are 39% and 61% over their estimates; the reasons
are in `runs/inflight_sizing.rst`.

| level | die (um) | die area (um2) | core (um) | standard cells | setup at SS | hold at FF | static drop |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `dir_bank` | 117.29 x 126.63 | 14,852 | 115.13 x 124.47 | 27,768 | +74.6 ps | +19.3 ps | 0.12% |
| `dir_pool` | 97.31 x 136.89 | 13,320 | 95.15 x 134.73 | 34,085 | +27.9 ps | +19.9 ps | 0.16% |
| `betelgeuse_dir` | L in 359.64 x 506.25 | 182,068 box, 119,020 L | L in 355.32 x 501.93 | 38,007 own | +105.2 ps | +20.0 ps | 1.00% |

## Open items and known weaknesses

- The sign-off command's DRC deck judges a sample of windows (368 of the
  top's 1,836); the rest of the GDS has not been checked by it.
- Mutants that survive the draw (`runs/mutant_survivors.rst`): in the pool a
  queue entry left out of the reset, which no output can show, and at the top
  `~pool_hold` stuck at 1, which no run raises; the control survivors are
  listed there with the reason each is not observed.
- Some directed counts of the bench are set at the values observed (DR10, 6
  of 7 readers; DR21, 8 waiting read owns; the write burst, exactly 6 held
  writes), and three cases still assume the allocator's SRAM order
  (`runs/bench_directed_counts.rst`). The top's bench drops its fourth random
  seed for the parity run, since a bench takes at most 12 runs.
- The top's bound on the asynchronous `rst_n` keeps +106.8 ps, behind a
  chain of twelve repair buffers whose cause was not looked into
  (`runs/whole_signoff.rst`).
- The pool's clock is 19.8 ps after the top's registers at SS, 0.2 ps inside
  the 20 ps that the clock report allows, because its routed branch is longer
  than the clock stage estimates. The flat run shows that the offset costs no
  timing (`runs/top_clock_balance.rst`).
- SRAM timing and power rest on typical-only views with a 10% derate and on
  the power the specification states, so every figure that touches an SRAM
  is an estimate.
- The hand-off abstracts carry no antenna values, the timing views were not
  compared with flat timing, and the shipped constraints source the sign-off
  command's `sdc.tcl` (`runs/handoff_views.rst`).
- The scan ports stand on the west edge, not in the south channel as the plan
  draws them (`runs/top_crossbar_layout.rst`).

## Release 1.0

Release 1.0 is the slice as signed off at commit 2b787e7: the RTL and bench,
constraints of both modes, the flow that builds every level to GDS, and the
sign-off configurations. The commits after it add only documents, run records
and the record of figures (`runs/signoff.csv`). The hand-off
views are built, not committed: `make handoff` writes the GDS, LEF abstract,
Liberty at SS, TT and FF, netlist, SPEF and SDC of each level into
`build/handoff/LEVEL/` and reads each one back.

To rebuild it from a fresh clone, with `build/` empty or a link to an empty
folder:

    make -j2 signoff      # every level to GDS, whole sign-off runs, own checks, hand-off
    make release          # the release bars on the same layouts
    make handoff          # the hand-off views alone, after a layout

`make -j2 signoff` took 94 minutes on 15 cores with other runs sharing the
machine, and the release runs 25 (bank), 42 (pool) and 40 minutes (top). From a fresh clone with
an empty `build/`, `make handoff` alone builds every level first and then the
views; at commit 1f0d0f1 it ended with `handoff check: 117 passed, 0 failed`
after 37 minutes at low priority. Every figure of this README comes from the
run of commit 2b787e7 (`runs/whole_signoff.rst`). The release's known limits
are the open items above.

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
| `make handoff` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, extracted wires and constraints of every level in `build/handoff/`, each read back (`make handoff-case` shows the read-back rejecting a cut Liberty view and a missing constraint file) |
| `make bump-sources` | copies the top's bump feed points from its power grid into its sign-off configuration |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

The pictures in `doc/images/` were written by `make picture-LEVEL` and
`make final-picture-LEVEL`. Each own check has a bad case that it must
reject (`make flat-timing-case`, `port-budgets-case`, `clock-report-case`,
`scan-shift-case`, `xcheck-case`, `vt-report-case`, `layout-check-case`,
`handoff-case`); `make signoff` runs them all.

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
any step failed. It took about 21 minutes alone on 15 cores at commit
148febc; at commit 2b787e7 a clean clone with an empty `HOME` passed all 17
steps while other runs shared the machine.

## Tools

Synthesis, placement and routing, simulation and equivalence run on the
team's tools, which are named only in `tools/`. See `tools/README.rst`. The
sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs a level off.
