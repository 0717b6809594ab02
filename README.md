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

**Status: release 1.2.** Every level is signed off. Release 1.2 lowers the
top's spine from 100.17 to 50.22 um, so that the die's bounding box is
164,104 um2 (359.64 by 456.30 um), within the top's area goal of at most
176,000 um2, with the RTL, the bench and the partitions' layouts unchanged.
One `make -j2 signoff` from an empty build folder at commit 9bd1083 built all
three levels to GDS and ran their whole sign-off runs, which end in SIGNOFF
PASS (`dir_bank`, `dir_pool`, then `betelgeuse_dir`), and the project's own
checks, which pass and reject their bad cases. `make release` (`signoff run
--release`) then passed at every level on the same layouts, its record check
comparing every figure with that run (see the [whole sign-off
record](runs/whole_signoff.rst)), and `signoff/pending` is empty. Every
figure below comes from the run at 9bd1083 unless its row names another. The
commits after 9bd1083 add run records, the sign-off record and documents, and
change no file that the layout stages or the sign-off runs take as input.

One target is not met: a trace in this release found that a vector-mode hit
decided in the cycle after its line's grant answers in up to 19 cycles,
against the bound of 14 (review row DR33). The bench's own checks do not see
it; `make vector-window` does and fails, and the fix changes the bank
partition, which this release keeps frozen. What each release changed, and
how long its runs took, is given in the [release notes](doc/release_notes.rst).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns | sign-off: bank +74.6 ps, pool +27.9 ps, top +93.2 ps (between registers; the `rst_n` bound +265.0 ps), TNS 0; flat across the levels +55.9 ps (inside the pool) | whole_signoff, flat_timing |
| hold at SS and FF | 0 ps slack | sign-off at FF: bank +19.3 ps, pool +19.9 ps, top +10.5 ps; at SS +47.7, +56.8 and +38.2 ps; flat at FF +11.1 ps | whole_signoff, flat_timing |
| flat timing of all four bank contexts and the pool, both modes | met | every path met; across a partition's edge at least +106.2 ps of setup at SS and +31.8 ps of hold at FF | whole_signoff (`make flat-timing`) |
| scan shift | 100 MHz | mode `shift` meets at every level's sign-off (setup +4.95 ns bank, +5.10 ns pool); every chain shifts in simulation (14 a bank, 12 in the pool, 92 at the top, of which 24 are the top's own) | whole_signoff |
| uncertainty | 35 ps setup, 8 ps hold | in every constraint set | `constraints/` |
| port budgets (request in 500, response out 550, snoop out 650, acknowledgment in 600, hint out 450 ps) | as stated | the sdc check passes at every level | whole_signoff |
| partition pin budgets in the flat layout | each pin's budget | every functional pin of every context within its group's budget; nearest the pool's lane inputs (897.6 ps against 975) and `pr_data` (376.3 against 425) | whole_signoff (`make port-budgets`) |
| hit latency from acceptance | 8 cycles | 7 | bench `workload` |
| vector-mode hit latency | 14 cycles | **not met**: up to 19 cycles for a hit decided in the cycle after its line's grant, which the bench does not check (DR33; `make vector-window` fails 6 of 6 runs). Worst 13 over every hit the bench checks: its runs at every level, `make relay-seeds` (16), `relay-draw` (64) and `relay-removals` (18) | `make vector-window`; bench; `make relay-seeds` (run record `relay_backlog`) |
| lookups accepted per 1,000 cycles, plain hits over the banks | 2,000 | 2,000 (1,748 with random banks) | bench `workload` |
| tag compare and hit select in the SRAM read cycle | cycle 3 | flat, SRAM read data to the hit registers: +291.8 ps at SS in every bank context (an estimate, since the SRAM view is typical only) | whole_signoff (`make port-slack`) |
| SLVT share | at most 28% | 0% at every level | whole_signoff (`make vt-report`) |
| static IR drop, 1% per partition, 2% top | 3% per rail | sign-off: bank 0.12%, pool 0.16%, top 0.80% VDD and 1.00% VSS, fed at the bump points of the new outline (estimates: SRAM power as stated) | whole_signoff |
| die area of the top | at most 176,000 um2 | 164,104 um2 (359.64 by 456.30 um, spine 50.22 um; release 1.1: 182,068 um2) | whole_signoff (goals) |
| cells (estimate) | bank 21,000, pool 20,000, top 12,000 | synthesized 22,175, 27,776, 25,399; placed and routed 27,768, 34,085, 44,804 with scan, taps and buffers | whole_signoff |
| starting utilization | bank 54%, pool 52% | 54.3%, 52.4% | layout check |
| channels between partitions | at most 12 um | 11.56, 11.88 and 11.61 um | layout check |
| routing layers | partitions M6, top M7 | held by the layout check and the routing check | layout check, whole_signoff |
| clock at the partition boundary | the project's 20 ps | partition register means -5.4 to +11.6 ps from the top's at SS | whole_signoff (`make clock-report`) |
| coverage | 90% of lines and branches | top 99.90% of lines, 99.2% of branches; bank 99.81%, 98.56%; pool 99.59%, 98.56% | whole_signoff |
| mutants | 26 of 30, 14 of 20 in control | bank 30 and 14, pool 29 and 15, top 26 and 19 | whole_signoff, mutant_survivors |

Cell counts against the estimates are explained in the run record
[In-flight table size](runs/inflight_sizing.rst).

| level | die (um) | die area (um2) | core (um) | standard cells | setup at SS | hold at FF | static drop |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `dir_bank` | 117.29 x 126.63 | 14,852 | 115.13 x 124.47 | 27,768 | +74.6 ps | +19.3 ps | 0.12% |
| `dir_pool` | 97.31 x 136.89 | 13,320 | 95.15 x 134.73 | 34,085 | +27.9 ps | +19.9 ps | 0.16% |
| `betelgeuse_dir` | L in 359.64 x 456.30 | 164,104 box, 101,056 L | L in 355.32 x 451.98 | 44,804 own | +93.2 ps | +10.5 ps | 1.00% |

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
- A vector-mode hit whose line had its grant applied in the cycle before its
  decision leaves its add-sharer queued and answers in 15 to 19 cycles,
  past the bound of 14, and a younger add-sharer of its line passes it
  (review row DR33). The fault lies in the bank (`rtl/bank_lookup.sv`), whose
  layout this release keeps frozen. `make vector-window` binds a check into
  every bank and the top, fails all six of its runs on this RTL and passed on
  a scratch copy with the fix; it stays outside CI while it fails. The
  bench's own latency checks skip these hits (run record [Vector-mode hit
  latency under a relay backlog](runs/relay_backlog.rst), section Hits the
  bench does not check).
- The top's `rst_n` net is built by the flow's own tree (five buffers, its
  last flop at 273.9 ps at SS). The net from the pin to the pin's buffer is
  left to the repairs, which at 45.09 um buffered it (review row DR38). The
  project's flat timer reads the bound on the router's extraction, +252.3 ps
  against sign-off's +265.0 ps, a gap that the run record [Top reset
  net](runs/top_reset_net.rst) explains for an earlier layout.
- On the lower spine the ingress, crossbar and relay cells spread into the
  channel between the pool and bank 2 and between banks 0 and 1, since only
  registers with no logic of their own are fenced (review row DR37). Every
  path and budget meets.
- The spine's height was set by trials at one placement each (run record
  [Spine height of release 1.2](runs/top_spine_area.rst)); 45.09 um missed a
  pool budget by 0.6 ps. The flow holds partition pins to their budgets only
  in its repair sessions, against each partition's register mean as the
  views give it; `make port-budgets` checks the routed layout.
- The sign-off command's DRC deck judges a sample of windows (332 of the
  top's 1,656); the rest of the GDS has not been checked by it.
- Mutants that survive the draw (run record [Mutant survivors of the
  partitions](runs/mutant_survivors.rst)): in the pool a queue entry left out
  of the reset, which no output can show; at the top four of 30, one of them a
  bit of the relay buffer's fill count that no reachable state sets; the
  control survivors are listed there with the reason each is not observed.
- The top's bench drops its fourth random seed for the parity run, since a
  bench takes at most 12 runs.
- The timing views were compared with flat timing at SS and FF in mode
  `func` only, and the hand-off constraints with the build's at SS setup and
  FF hold only (run records [Timing views against flat
  timing](runs/view_timing.rst), [Hand-off views of every
  level](runs/handoff_views.rst)).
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
| `make vector-window` | `corners` with three seeds and the relay draw with three, with a check bound into every bank and the top that each vector-mode hit decided in cycle 4 sends its add-sharer at once and answers within 14 cycles; fails on the current RTL (DR33), outside CI |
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
| `make spine-measure` | nets across the top's spine by owner and layer, tracks and density of its squares, cells by unit and kind (`SPINE_LAYOUT` names the build to measure) |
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
Alone on an idle machine, a clean clone with an empty `HOME` passed all 18
steps in 501 s (commit 635f18c, after the release runs).

## Tools

Synthesis, placement and routing, simulation and equivalence run on the
team's tools, which are named only in `tools/`. See
[Tools](tools/README.rst) for the tool that runs each step. The
sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs a level off.
