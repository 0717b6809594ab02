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

## Status: release 1.5

Release 1.5 is release 1.2's design with three ECOs of the bank partition,
each a patch to the RTL and its bench in `eco/`. Release 1.3's six gates let
a vector-mode hit decided right after its line's grant answer within 14
cycles (review row DR33). Release 1.4 lets a read shared decided one to five
cycles after the grant, and the joiner's replay, pass each other's
add-sharers (DR41). Release 1.5 accepts writing lookups spread over the banks
two a cycle (DR47) and replays the reads that one recall retried in their
order of acceptance (DR48). From release 1.4 on the bank is placed and routed
again from the patched netlist with the frozen scripts and pins, so its
abstract, the pool and the top's own layout are release 1.2's ([ECO of the
bank for DR47 and DR48](runs/eco_bank_3.rst), [routed
bank](doc/images/dir_bank_eco_routed.png)).

The layouts of this release were built from an empty build folder by the
steps of `make -j2 signoff` at commit a8a05b2, whose bank takes `req_valid`
into its need of free cycles as a select, so that the bank's timing view
times that path as flat timing does. That run passed 60 of its 61 steps:
every own check of the layout and its bad case, the view timing of the
changed bank included, and the whole runs of the frozen configurations and
of `dir_bank_eco`; the ECO top's draw caught 25 of 30 mutants (bar 26).
Commit 1d9b0d8 adds a bench case that catches the new survivor, and the
ECO's two configurations ran their whole runs again on the same layouts
([whole sign-off](runs/whole_signoff.rst)):

| configuration | whole run | release run |
| --- | --- | --- |
| `dir_bank`, `dir_pool`, `betelgeuse_dir` (frozen) | SIGNOFF PASS at a8a05b2 | SIGNOFF PASS at f9a3ab6 |
| `dir_bank_eco` (release 1.5's bank) | SIGNOFF PASS at 1d9b0d8 | SIGNOFF PASS at f9a3ab6 |
| `betelgeuse_dir_eco` (release 1.5's top) | SIGNOFF PASS at f9a3ab6 | SIGNOFF PASS at 9159b27 |

All five configurations end in SIGNOFF PASS in their whole and release runs,
and every own check of the layout passed with its bad case; `signoff/pending`
is empty. One `make signoff` run has not passed every step at a single
commit: the ECO's whole runs were run again by their own targets
(`make signoff-dir_bank_eco`, `signoff-betelgeuse_dir_eco`) after the bench
case, on the layouts of a8a05b2, and the own checks and bench steps of
`make signoff` ran at a8a05b2 only.

Every figure below comes from these whole runs unless its row names another;
the commits after them add records and documents only. Each release's
changes are in the [release notes](doc/release_notes.rst).

The trial that shows why the bank is placed and routed again (`make
eco-trial`, `flow/eco_trial.tcl`) is no longer part of `make signoff` or CI.
It stays in the tree as a target run by hand, and ran at commit 2e7559f on
release 1.3's routed bank (0 of 8 inner nets found by name).

## Targets and results

Bank figures are release 1.5's (`dir_bank_eco`); the frozen bank's are in the
[whole sign-off record](runs/whole_signoff.rst).

| target | limit | measured | record |
| --- | --- | --- | --- |
| setup at SS, 5% OCV | 1.25 ns | bank +71.0, pool +27.9, top +93.2 ps; flat +55.9 ps | whole_signoff, eco_bank_3 |
| hold at FF (SS) | 0 ps | bank +21.3 (+52.4), pool +19.9 (+56.8), top +10.5 (+38.2) ps; flat +11.1 ps | whole_signoff |
| flat timing, four bank contexts, both modes | met | met; inside each changed bank +57.2 ps (`u_lookup.op_entry[1]` to `u_write_buffer.count[3]`) | eco_bank_3 |
| scan shift | 100 MHz | met at every level; every chain shifts in simulation | whole_signoff |
| port budgets at the top | as stated | sdc check passes at every level | whole_signoff |
| partition pin budgets, flat | each group's | every pin within; nearest: pool lane inputs 897.6 of 975 ps | whole_signoff |
| hit latency | 8 cycles | 7 | bench `workload` |
| vector-mode hit latency | 14 cycles | worst 13; read after grant worst 9 | bench `vector` |
| lookups per 1,000 cycles, spread over the banks | 2,000 | hits 2,000; writing lookups 2,000 (release 1.4: 1,778), also in runs of two and five to a bank, one port 1,000; 1,748 with random banks | bench `workload`, eco_bank_3 |
| tag compare in the SRAM read cycle | cycle 3 | +291.8 ps at SS (estimate) | whole_signoff |
| SLVT share | at most 28% | 0% | whole_signoff |
| static IR drop | 3% per rail | bank 0.11%, pool 0.16%, top 1.00% | whole_signoff |
| top die area | at most 176,000 um2 | 164,104 um2 | whole_signoff |
| cells (estimates 21,000, 20,000, 12,000) | estimate | synthesized 22,418, 27,776, 25,399 | [in-flight sizing](runs/inflight_sizing.rst), whole_signoff |
| channels between partitions | at most 12 um | 11.56, 11.88, 11.61 um | layout check |
| clock at the partition boundary | 20 ps | register means -15.5 to +5.9 ps from the top's (frozen banks -5.4 to +11.8 ps) | whole_signoff |
| coverage | 90% lines and branches | at least 99.28% and 98.26% at every level | whole_signoff |
| mutants (all, control) | 26 of 30, 14 of 20 | bank 29, 14 (frozen bank 29, 14); pool 29, 15; top 26, 18 (frozen top 26, 19) | whole_signoff |

| level | die (um) | standard cells | setup SS | hold FF | drop |
| --- | --- | --- | --- | --- | --- |
| `dir_bank` (release 1.5) | 117.29 x 126.63 | 28,462 | +71.0 ps | +21.3 ps | 0.11% |
| `dir_pool` | 97.31 x 136.89 | 34,085 | +27.9 ps | +19.9 ps | 0.16% |
| `betelgeuse_dir` | L in 359.64 x 456.30 | 44,804 own | +93.2 ps | +10.5 ps | 1.00% |

## Open items

- A read shared from an agent that the allocation lists waits until the
  allocation retires (DR43); reads behind a waiting evict wait one by one
  (DR44). Both are rule 2 waits ([design review](doc/design_review.rst)).
- DR45 and DR46: the evict chain and the joiners' fill of the in-flight table
  ([design review](doc/design_review.rst)).
- Mutant survivors, argued but not proved unobservable: in the changed bank
  mutant 8 and six control mutants of the draw, four hand mutants of release
  1.5's change and two of release 1.4's term; in both tops mutants 0, 1, 10
  and 17 of the draw ([eco_bank_3](runs/eco_bank_3.rst),
  [eco_bank_2](runs/eco_bank_2.rst), [survivors](runs/mutant_survivors.rst)).
- The bench round that kills mutant 94 rests on a two-cycle window found with
  internal probes ([eco_bank_2](runs/eco_bank_2.rst)). Which reads a recall
  retries in the `recall_order` round rests on fixed offsets, and its two
  cases with joiners alone do not tell release 1.4 from 1.5
  ([eco_bank_3](runs/eco_bank_3.rst)).
- The message model keeps release 1.3's rule 2 ([protocol
  models](doc/models.rst)).
- The relay stop costs 3% of vector-mode hits under the backlog round
  ([relay backlog](runs/relay_backlog.rst)).
- The top's `rst_n` pin net is left to the repairs (DR38, [top reset
  net](runs/top_reset_net.rst)); spine cells spread into two channels (DR37).
- The sign-off DRC deck judges a sample of windows (332 of the top's 1,656).
- Timing views were compared with flat timing in mode `func` only ([view
  timing](runs/view_timing.rst)). The view writer leaves out a cell's arc
  from one output pin to another (full and half adders); no worst path
  from an input of the changed bank takes one (`make ECO=1
  view-slew-probe-inputs` at a8a05b2: 137 of 152 input pins measured, each
  view within 0.6 ps of the bank's own timing, 15 with no result), and
  outputs and the frozen views were not probed
  ([eco_bank_3](runs/eco_bank_3.rst), [tools](tools/README.rst)).
- Two hand mutants of the need of free cycles (`req_valid` always taken as
  a dispatch; one free cycle more counted) still pass the workload run,
  which was the only run tried on them ([eco_bank_3](runs/eco_bank_3.rst)).
- `make -j2 signoff` has not run again end to end since the bench case of
  1d9b0d8; at a8a05b2 it passed 60 of 61 steps ([whole
  sign-off](runs/whole_signoff.rst)).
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
| `make eco-sources`, `eco-layout` | the patched copies and the ECO's layouts in `build/eco/` |
| `make eco-trial` | the trial on release 1.3's routed bank, by hand only |
| `make eco-NAME` | target NAME on the ECO's copies and layouts |
| `make -j2 signoff` | every level to GDS, the five whole sign-off runs (writing `runs/signoff.csv`) and the own checks with their bad cases |
| `make release` | `signoff run --release` of the five configurations |
| `make flat-timing`, `port-budgets`, `clock-report`, `scan-shift`, `view-timing`, `handoff` | own checks of the layout, each with a bad case `NAME-case` |
| `make view-slew-probe`, `view-slew-probe-inputs` | measurements by hand: one bank input's setup constraint, or every input's, in the bank's own timing and in its view |
| `make need-form-proof`, `need-form-proof-case` | by hand: release 1.5's need of free cycles in its present form proved equal to its first form, which it reads from the repository's history; the case must fail |
| `make model` | the Murphi models (needs the Debian package rumur) |

## Testing

The test command, which CI runs through `.ci/run`, is

    make ci

Its 28 steps run the bench in both simulators, the relay round with 16 seeds,
the top's reset check, the sign-off command's lock, design, bench, coverage
and mutant checks of every configuration, the bank's flow through placement
with its layout and equivalence checks, the early checks, the ECO's vector
window check, and the bad cases on the RTL of releases 1.3 and 1.4 and on
the frozen RTL, which must fail. A table of every step's verdict and time
closes the run. A clean clone of 9159b27 with an empty `HOME` passed all 28
steps in 2,069 s, beside the release runs of both tops; the commits after it
change records and documents only.

## Tools

Synthesis, placement and routing, simulation and equivalence run on the
team's tools, which are named only in `tools/`; see [tools](tools/README.rst).
The sign-off command `signoff` is a tool the project needs; only its verdict
SIGNOFF PASS signs a level off.
