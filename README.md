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

**Status: release 1.1.** Every level is signed off and every target of the
requirements is met. One `make -j2 signoff` from an empty build folder at
commit d241c2b built all three levels to GDS and ran their whole sign-off
runs, which end in SIGNOFF PASS (`dir_bank`, `dir_pool`, then
`betelgeuse_dir`), and the project's own checks, which pass and reject their
bad cases. `make release` (`signoff run --release`) then passed at every
level on the same layouts, and `signoff/pending` is empty. Every figure
below comes from the run at d241c2b unless its row names another. The
commits after d241c2b add run records, the relay model and documents, and
change no file that the layout stages or the sign-off runs take as input.
What each release changed, and how long its runs took, is given in the
[release notes](doc/release_notes.rst).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | sign-off: bank +74.6 ps, pool +27.9 ps, top +121.9 ps (between registers; the `rst_n` bound +175.7 ps), TNS 0; flat across the levels +55.9 ps (inside the pool) | whole_signoff, flat_timing |
| hold at SS and FF | 0 ps slack | sign-off at FF: bank +19.3 ps, pool +19.9 ps, top +14.2 ps; at SS +47.7, +56.8 and +37.4 ps; flat at FF +15.0 ps | whole_signoff, flat_timing |
| flat timing of all four bank contexts and the pool, both modes | met | every path met; across a partition's edge at least +138.1 ps of setup at SS and +40.4 ps of hold at FF | whole_signoff (`make flat-timing`) |
| scan shift | 100 MHz | mode `shift` meets at every level's sign-off (setup +4.95 ns bank, +5.10 ns pool); every chain shifts in simulation (14 a bank, 12 in the pool, 92 at the top, of which 24 are the top's own) | whole_signoff |
| uncertainty | 35 ps setup, 8 ps hold | in every constraint set | `constraints/` |
| port budgets (request in 500, response out 550, snoop out 650, acknowledgment in 600, hint out 450 ps) | as stated | the sdc check passes at every level | whole_signoff |
| partition pin budgets in the flat layout | each pin's budget | every functional pin of every context within its group's budget; nearest the pool's `pr_data` (415.8 ps against 425) and `vrsp_valid` (863.2 against 875) | whole_signoff (`make port-budgets`) |
| hit latency from acceptance | 8 cycles | 7 | bench `workload` |
| vector-mode hit latency | 14 cycles | worst 13 over the bench's runs at every level, the 16 seeds of `make relay-seeds`, the 64 of `make relay-draw`, the 18 of `make relay-removals` and 720 more of the relay backlog round with more removals | bench; `make relay-seeds`, `relay-draw` (run record `relay_backlog`) |
| lookups accepted per 1,000 cycles, plain hits over the banks | 2,000 | 2,000 (1,748 with random banks) | bench `workload` |
| tag compare and hit select in the SRAM read cycle | cycle 3 | flat, SRAM read data to the hit registers: +291.8 ps at SS in every bank context (an estimate, since the SRAM view is typical only) | whole_signoff (`make port-slack`) |
| SLVT share | at most 28% | 0% at every level | whole_signoff (`make vt-report`) |
| static IR drop, 1% per partition, 2% top | 3% per rail | sign-off: bank 0.12%, pool 0.16%, top 0.80% VDD and 1.00% VSS (estimates: SRAM power as stated) | whole_signoff |
| cells (estimate) | bank 21,000, pool 20,000, top 12,000 | synthesized 22,175, 27,776, 25,399; placed and routed 27,768, 34,085, 49,666 with scan, taps and buffers | whole_signoff |
| starting utilization | bank 54%, pool 52% | 54.3%, 52.4% | layout check |
| channels between partitions | at most 12 um | 11.56, 11.88 and 11.61 um | layout check |
| routing layers | partitions M6, top M7 | held by the layout check and the routing check | layout check, whole_signoff |
| clock at the partition boundary | the project's 20 ps | partition register means -16.5 to +8.2 ps from the top's at SS | whole_signoff (`make clock-report`) |
| coverage | 90% of lines and branches | top 99.90% of lines, 99.2% of branches; bank 99.81%, 98.56%; pool 99.59%, 98.56% | whole_signoff |
| mutants | 26 of 30, 14 of 20 in control | bank 30 and 14, pool 29 and 15, top 26 and 19 | whole_signoff, mutant_survivors |

`INFLIGHT` is 8: each in-flight entry costs about 1,200 cells, and 8 comes
nearest the 21,000-cell estimate of a bank (31,441 cells at 16, 41,854 at
24). The pool and the top are 39% and 112% over their estimates, for the
reasons given in the run record
[In-flight table size](runs/inflight_sizing.rst).

| level | die (um) | die area (um2) | core (um) | standard cells | setup at SS | hold at FF | static drop |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `dir_bank` | 117.29 x 126.63 | 14,852 | 115.13 x 124.47 | 27,768 | +74.6 ps | +19.3 ps | 0.12% |
| `dir_pool` | 97.31 x 136.89 | 13,320 | 95.15 x 134.73 | 34,085 | +27.9 ps | +19.9 ps | 0.16% |
| `betelgeuse_dir` | L in 359.64 x 506.25 | 182,068 box, 119,020 L | L in 355.32 x 501.93 | 49,666 own | +121.9 ps | +14.2 ps | 1.00% |

## Open items and known weaknesses

- The relay stop, which keeps a relay credit for every dispatched request,
  holds back dispatches to a bank while more than one of its operations waits
  in the relay. Under the relay backlog round it costs 3% of the vector-mode
  hits sent (643.3 to 623.7 per 1,000 cycles); its cost was measured on that
  round only (run record [Vector-mode hit latency under a relay
  backlog](runs/relay_backlog.rst)).
- The latency bound of 14 cycles holds for every request that its bank
  decides in its fixed cycle. A request that waits in its bank (ordering
  rules 2, 3 and 8) answers late, as the specification states, and the
  bench holds no bound on it.
- The top's `rst_n` net is the router's repair tree, not a planned one (ten
  buffers in release 1.0.1, run record [Top reset
  net](runs/top_reset_net.rst)). The project's flat timer reads its bound on
  the router's extraction, which has more capacitance than sign-off's:
  +167.0 ps in this release against sign-off's +175.7 ps. The record explains
  the 10.5 ps gap of release 1.0.1 and why the sign-off figure holds; the
  flow's extraction was not changed.
- The sign-off command's DRC deck judges a sample of windows (368 of the
  top's 1,836); the rest of the GDS has not been checked by it.
- Mutants that survive the draw (run record [Mutant survivors of the
  partitions](runs/mutant_survivors.rst)): in the pool a queue entry left out
  of the reset, which no output can show; at the top four of 30, one of them a
  bit of the relay buffer's fill count that no reachable state sets; the
  control survivors are listed there with the reason each is not observed.
- The top's bench drops its fourth random seed for the parity run, since a
  bench takes at most 12 runs.
- The timing views were compared with flat timing at SS (setup and hold) and
  FF (hold) in mode `func` only; TT and mode `shift` were not compared (run
  record [Timing views against flat timing](runs/view_timing.rst)). The
  hand-off constraints match the build constraints at SS setup and FF hold
  only (run record [Hand-off views of every level](runs/handoff_views.rst)).
- The port budget report holds the scan groups to no budget in mode `func`,
  since scan data is captured in mode `shift` only.
- SRAM timing and power rest on typical-only views with a 10% derate and on
  the power the specification states, so every figure that touches an SRAM
  is an estimate.
- The scan ports stand on the west edge, not in the south channel as the plan
  draws them (run record [Top layout on the crossbar
  fix](runs/top_crossbar_layout.rst)).

## Documents

| document | content |
| --- | --- |
| [Specification](doc/specification.rst) | behaviour, entry formats, protocol table, ordering rules, latency |
| [Interface](doc/interface.rst) | ports of every level, message formats, agent rules, credits and reset |
| [Design review](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [Protocol models](doc/models.rst) | the Murphi models of the protocol, the bank pipeline and the relay |
| [Constraints](doc/constraints.rst) | constraints by mode, the partition budgets and their rebudget record |
| [Floorplan](doc/floorplan.rst) | outlines, pins, power grid, scan chains, clock tree and routing |
| [Integration](doc/integration.rst) | what the engineer who places the slice needs: outline, pins, supply, power, clock, reset, scan and the limits of the views |
| [Release notes](doc/release_notes.rst) | what each release changed, and how long its runs took |
| [Run records](runs/) | the [table of runs](runs/runs.csv) and a record of each run that decided something |
| [Tools](tools/README.rst) | the tools, their versions and the step each one runs |

## Building

The flow needs the machine's EDA tools on `PATH`, the sign-off command
`signoff`, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(default `/opt/orfs/flow`). Every result goes to `build/`. A stage is redone
when the content of its inputs changes, not their dates. A release is rebuilt
from a fresh clone, with `build/` empty or a link to an empty folder, by
`make -j2 signoff` and then `make release`. The hand-off views are built, not
committed.

| command | result |
| --- | --- |
| `make synth-dir_bank` (also `dir_pool`, `betelgeuse_dir`) | synthesized netlist and reports in `build/LEVEL/synth/` |
| `make place-dir_bank` | floorplan, power grid, scan and placement |
| `make route-dir_bank`, `make gds-dir_bank` | clock tree, routing, repair and fill; the GDS |
| `make picture-LEVEL`, `make final-picture-LEVEL` | the placed or routed layout as a PNG |
| `make sim` | every run of the bench in Verilator |
| `make sim-four-state` | every run of the bench in the four-state simulator |
| `make relay-seeds` | the relay backlog round of `corners` with 16 other seeds; fails while a vector-mode hit answers later than 14 cycles |
| `make relay-draw` | 64 seeds of that round with a third of the requests on the removal lines and a recall every 400 cycles, summed (outside CI) |
| `make relay-removals` | 18 seeds of that round with two requests in five on the removal lines, each of which must see a recall invalidate an agent after its evict clean (outside CI) |
| `make equivalence-bank` | equivalence of the bank's netlists with its RTL |
| `make early` | the sign-off command's early checks on every level |
| `make signoff-dir_bank` | a whole sign-off run of one level |
| `make -j2 signoff` | every level from its sources to GDS, the whole sign-off of the partitions side by side and then the top (writing `runs/signoff.csv`), the checks below with their bad cases, and the hand-off |
| `make release` | `signoff run --release` of the partitions and then the top, on the layouts in `build/` |
| `make flat-timing` | setup and hold across the levels flat, both modes, every bank context |
| `make port-budgets`, `make port-slack` | the outside time of every partition pin in the flat layout against its group's budget, and each port group's slack in the partition alone |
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

It runs the bench in the four-state simulator, the relay backlog round with
16 seeds (`make relay-seeds`) and the reset check of the top's control
outputs with its bad case, at every level the sign-off
command's lock, design, bench, coverage and mutant checks, the bank's
layout flow through placement with its checks,
the layout check of both partitions and of a bad case that it must reject, the
SLVT share's bad case, the
equivalence of the placed bank with its RTL and of a netlist with a swapped
gate that it must reject, and the early sign-off checks of every level.

The 18 steps run side by side, at most `CI_JOBS` at a time (4), and every
tool that a step starts takes `CI_THREADS` threads (3, and 8 for the top's
design checks). A step that reads what another step builds waits for it.
Each step writes its output to `build/ci/STEP.log` as it runs and prints it
whole when it ends. A table of every step's verdict and time closes the run,
its last line counts the steps that passed and failed, and the command fails
if any step failed or left no verdict.

## Tools

Synthesis, placement and routing, simulation and equivalence run on the
team's tools, which are named only in `tools/`. See
[Tools](tools/README.rst) for the tool that runs each step. The
sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs a level off.
