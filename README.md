# betelgeuse-dir

betelgeuse-dir is one slice of the sparse coherence directory in the home agent
of a chiplet server I/O die. It takes requests on two ports, looks each line up
in one of four bank partitions (`dir_bank`), keeps lines with more than two
sharers in a vector from a shared pool partition (`dir_pool`), and answers with
responses, snoops to the caching agents and miss hints to the memory
controller's scheduler. It is built in ASAP7 for 800 MHz (1.25 ns at the slow
corner) in two levels: the top `betelgeuse_dir` holds the four banks, the pool
and its own ingress, crossbar and merge logic.

The design is not signed off. What is still open stands in `signoff/pending`.

## Documents

| document | content |
| --- | --- |
| `doc/specification.rst` | behaviour, protocol table, ordering rules, latency |
| `doc/interface.rst` | ports of every level, message formats, credits and reset |
| `doc/constraints.rst` | constraints by mode and the derivation of the partition budgets |
| `doc/floorplan.rst` | outlines, pins, power grid and scan chains |
| `tools/README.rst` | the tools, their versions and the step each one runs |

## Building

The flow needs the machine's EDA tools on `PATH` and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`). Every
result goes to `build/`. A stage is redone when the content of its inputs
changes, not their dates.

| command | result |
| --- | --- |
| `make synth-dir_bank` (also `dir_pool`, `betelgeuse_dir`) | synthesized netlist and reports in `build/LEVEL/synth/` |
| `make place-dir_bank` | floorplan, power grid, scan and global placement |
| `make sim` | every run of the bench in Verilator |
| `make sim-four-state` | every run of the bench in the four-state simulator |
| `make equivalence-bank` | equivalence of the bank's netlists with its RTL |
| `make early` | the sign-off command's early checks on every level |
| `make signoff-dir_bank` | a whole sign-off run of one level |
| `make model` | the protocol models |

## Testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, at every level, the sign-off command's lock, design and bench checks,
then the bank's layout flow through global placement with its checks, the
equivalence of the placed bank with its RTL, the early sign-off checks of every
level and the layout check. The last line counts the steps that passed and
failed, and the command fails if any step failed.

## Tools

Synthesis, placement, simulation and equivalence run on the team's tools,
which are named only in `tools/`. See `tools/README.rst`.
