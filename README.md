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

## Status: release 1.4

Release 1.4 is release 1.2's design with two ECOs of the bank partition, each
a patch to the RTL and its bench in `eco/`. Release 1.3's six gates let a
vector-mode hit decided right after its line's grant answer within 14 cycles
(review row DR33). Release 1.4 lets a read shared decided one to five cycles
after the grant, and the joiner's replay, pass each other's add-sharers
(DR41); the bank was placed and routed again from the patched netlist with
the frozen scripts and pins, so its abstract, the pool and the top's own
layout are release 1.2's ([ECO of the bank for DR41](runs/eco_bank_2.rst),
[routed bank](doc/images/dir_bank_eco_routed.png)).

One `make -j2 signoff` from an empty build folder at commit a96f668 built the
frozen design and the ECO and ran the five sign-off configurations, and
`make release` (`signoff run --release`) ran the partitions again on the same
layouts ([whole sign-off](runs/whole_signoff.rst)):

| configuration | whole run | release run |
| --- | --- | --- |
| `dir_bank`, `dir_pool` | SIGNOFF PASS | SIGNOFF PASS |
| `dir_bank_eco` (release 1.4's bank) | SIGNOFF PASS | SIGNOFF PASS |
| `betelgeuse_dir_eco` (release 1.4's top) | SIGNOFF PASS | not run |
| `betelgeuse_dir` (frozen top) | SIGNOFF PASS (run again alone) | not run |

The frozen top's whole run was killed by the machine running out of memory,
with the partitions' release runs beside it; started again alone on the
same layouts and with the same command, it ended in SIGNOFF PASS. The own checks of the layout
passed on the frozen set; on the ECO's set they were still running.The
release runs of both tops were not run at this commit, so release 1.4 is not
closed by `make release`; its layouts equal release 1.3's but for the bank.
Every figure below comes from the whole run unless its row names another;
the commits after a96f668 add records and documents only. Each release's
changes are in the [release notes](doc/release_notes.rst).

## Targets and results

Bank figures are release 1.4's (`dir_bank_eco`); the frozen bank's are in the
[whole sign-off record](runs/whole_signoff.rst).

| target | limit | measured | record |
| --- | --- | --- | --- |
| setup at SS, 5% OCV | 1.25 ns | bank +75.5, pool +27.9, top +93.2 ps; flat +55.9 ps | whole_signoff, flat_timing |
| hold at FF (SS) | 0 ps | bank +19.0 (+50.7), pool +19.9 (+56.8), top +10.5 (+38.2) ps; flat +11.1 ps | whole_signoff |
| flat timing, four bank contexts, both modes | met | met; inside each changed bank +60.7 ps | eco_bank_2 |
| scan shift | 100 MHz | met at every level; every chain shifts in simulation | whole_signoff |
| port budgets at the top | as stated | sdc check passes at every level | whole_signoff |
| partition pin budgets, flat | each group's | every pin within; nearest: pool lane inputs 897.6 of 975 ps | whole_signoff |
| hit latency | 8 cycles | 7 | bench `workload` |
| vector-mode hit latency | 14 cycles | worst 13; read after grant worst 9 (release 1.3: 24) | eco_bank_2 |
| lookups per 1,000 cycles | 2,000 | 2,000 (1,748 with random banks) | bench `workload` |
| tag compare in the SRAM read cycle | cycle 3 | +291.8 ps at SS (estimate) | whole_signoff |
| SLVT share | at most 28% | 0% | whole_signoff |
| static IR drop | 3% per rail | bank 0.13%, pool 0.16%, top 1.00% | whole_signoff |
| top die area | at most 176,000 um2 | 164,104 um2 | whole_signoff |
| cells (estimates 21,000, 20,000, 12,000) | estimate | synthesized 22,089, 27,776, 25,399 | [in-flight sizing](runs/inflight_sizing.rst) |
| channels between partitions | at most 12 um | 11.56, 11.88, 11.61 um | layout check |
| clock at the partition boundary | 20 ps | register means -5.3 to +11.7 ps from the top's | whole_signoff |
| coverage | 90% lines and branches | at least 99.59% and 98.56% at every level | whole_signoff |
| mutants (all, control) | 26 of 30, 14 of 20 | bank 28, 15 (frozen bank 29, 14); pool 29, 15; top 26, 19 | whole_signoff |

| level | die (um) | standard cells | setup SS | hold FF | drop |
| --- | --- | --- | --- | --- | --- |
| `dir_bank` (release 1.4) | 117.29 x 126.63 | 27,417 | +75.5 ps | +19.0 ps | 0.13% |
| `dir_pool` | 97.31 x 136.89 | 34,085 | +27.9 ps | +19.9 ps | 0.16% |
| `betelgeuse_dir` | L in 359.64 x 456.30 | 44,804 own | +93.2 ps | +10.5 ps | 1.00% |

## Open items

- A read shared from an agent that the allocation lists waits until the
  allocation retires (DR43); reads behind a waiting evict wait one by one
  (DR44). Both are rule 2 waits ([design review](doc/design_review.rst)).
- DR45 and DR46: the evict chain and the joiners' fill of the in-flight table
  ([design review](doc/design_review.rst)).
- Survivors in the bank: two hand mutants of release 1.4's term and five
  control mutants of the draw, argued but not proved unobservable; mutants 8
  and 24 of the draw, not traced ([eco_bank_2](runs/eco_bank_2.rst),
  [survivors](runs/mutant_survivors.rst)).
- The bench round that kills mutant 94 rests on a two-cycle window found with
  internal probes ([eco_bank_2](runs/eco_bank_2.rst)).
- The message model keeps release 1.3's rule 2 ([protocol
  models](doc/models.rst)).
- The relay stop costs 3% of vector-mode hits under the backlog round
  ([relay backlog](runs/relay_backlog.rst)).
- The top's `rst_n` pin net is left to the repairs (DR38, [top reset
  net](runs/top_reset_net.rst)); spine cells spread into two channels (DR37).
- The sign-off DRC deck judges a sample of windows (332 of the top's 1,656).
- Timing views were compared with flat timing in mode `func` only ([view
  timing](runs/view_timing.rst)).
- SRAM timing and power rest on typical-only views: every SRAM figure is an
  estimate.
- The scan ports stand on the west edge, not in the south channel ([top
  crossbar layout](runs/top_crossbar_layout.rst)).

## Documents

[Specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [protocol models](doc/models.rst),
[constraints](doc/constraints.rst), [floorplan](doc/floorplan.rst),
[integration](doc/integration.rst), [release notes](doc/release_notes.rst),
[run records](runs/) with the [table of runs](runs/runs.csv), and
[tools](tools/README.rst).

## Building

The flow needs the machine's EDA tools on `PATH` ([tools](tools/README.rst)),
the sign-off command `signoff`, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`). Results
go to `build/`; a stage is redone when its inputs' content changes. A release
is rebuilt from a fresh clone with `build/` empty by `make -j2 signoff` and
then `make release`.

| command | result |
| --- | --- |
| `make synth-LEVEL`, `place-LEVEL`, `route-LEVEL`, `gds-LEVEL` | one level's stages in `build/LEVEL/` |
| `make final-picture-LEVEL` | the routed layout as a PNG |
| `make sim`, `make sim-four-state` | the bench in Verilator, in the four-state simulator |
| `make relay-seeds`, `relay-draw`, `vector-window`, `wait-causes` | load rounds and the vector-mode checks |
| `make eco-sources`, `eco-trial`, `eco-layout` | the patched copies, the trial on release 1.3's bank, the ECO's layouts in `build/eco/` |
| `make eco-NAME` | target NAME on the ECO's copies and layouts |
| `make -j2 signoff` | every level to GDS, the five whole sign-off runs (writing `runs/signoff.csv`) and the own checks with their bad cases |
| `make release` | `signoff run --release` of the five configurations |
| `make flat-timing`, `port-budgets`, `clock-report`, `scan-shift`, `view-timing`, `handoff` | own checks of the layout, each with a bad case `NAME-case` |
| `make model` | the Murphi models (needs the Debian package rumur) |

## Testing

The test command, which CI runs through `.ci/run`, is

    make ci

Its 26 steps run the bench in both simulators, the relay round with 16 seeds,
the top's reset check, the sign-off command's lock, design, bench, coverage
and mutant checks of every configuration, the bank's flow through placement
with its layout and equivalence checks, the early checks, the ECO's vector
window check, and the bad cases on release 1.3's and the frozen RTL, which
must fail. A table of every step's verdict and time closes the run. A clean clone of a96f668 with an empty `HOME`
passed all 26 steps in 2,286 s, beside the first hour of the whole sign-off
run (release 1.3's 24 steps took 903 s alone on an idle machine).

## Tools

Synthesis, placement and routing, simulation and equivalence run on the
team's tools, which are named only in `tools/`; see [tools](tools/README.rst).
The sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs a level off.
