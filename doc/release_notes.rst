Release notes
=============

The releases of the slice are listed newest first. A figure in a release's
section comes from the run that the section names first, unless it names
another.

Release 1.1
-----------

Release 1.1 follows release 1.0.1 (commit 642bff0). Its figures come from one
``make -j2 signoff`` from an empty build folder at commit d241c2b and from
``make release`` on the same layouts.

The release changes the top's relay, merge and crossbar so that every
vector-mode hit that its bank decides in its fixed cycle answers within 13
cycles, under any relay backlog (commit 5301d86). This is the second change to
the RTL since release 1.0, made for the failing ``make relay-seeds``. The
partitions' layouts equal those of release 1.0.1 file for file (netlist, DEF,
database and GDS). The top was laid out anew around the changed relay.

Against release 1.0.1 the release changes:

- **Vector-mode hits within 14 cycles under a relay backlog.** Traced on
  seven failing seeds, a hit answered in 15 cycles when a replayed request's
  add-sharer met two dispatched ones in the relay, or when its bank had run
  out of relay credits because an older operation waited in the relay. Every
  add-sharer that its bank sends in its request's decision cycle is now due.
  The relay knows it by the request dispatched to that bank five cycles
  before and sends it first, the crossbar holds back the dispatch of its
  notice's own cycle, and the merge gives due responses a queue of their own
  and the first free slots. The relay returns credits as operations arrive,
  into an eight-deep buffer behind a register at the bank's pins, and a relay
  stop keeps a credit for every dispatched request. The specification gives
  the argument in its section Acceptance, pipeline and latency. The change
  lies in the top alone (commit 5301d86, review row DR31).
- **Tests of the bound.** ``make relay-seeds`` passes (16 of 16, was 9 of 16)
  and runs in CI and in ``make signoff``. ``make relay-draw`` ran 64 seeds
  with a third of the requests on the removal lines and a recall every 400
  cycles and checked 35,859 hits, worst 13 (15 of the 64 failed, worst 16,
  on the RTL of release 1.0.1). The round takes its length, removal share and
  recall period as plusargs and prints its hit rates.
- **The model of the relay.** ``model/relay.m`` checks that every due hit
  answers within 13 cycles and that every dispatched request finds a relay
  credit at its decision, with four fault runs that break it (`Protocol
  models <models.rst>`__, section Relay model).
- **A recall after an evict clean.** The scratch run left undecided in
  release 1.0.1 was a fault of the bench model. A remove-sharer that meets a
  recall is retried and leaves its bit in the vector, so the recall may
  invalidate an agent that has evicted the line. ``make relay-removals``
  keeps that load as a case (review row DR32).
- **Bank 3's pool outputs within their budget.** The relay takes each bank's
  ``pq_valid`` and ``pq_data`` into a register at the pins, and ``make
  port-budgets`` now holds every functional pin of every context against its
  budget from the partition's constraints, and fails on one over it (bank 3's
  ``pq_valid`` had needed 824.7 ps against 800).
- **The reset bound seen by two timers.** The 10.5 ps between the flat timer
  and sign-off on release 1.0.1's ``rst_n`` bound lies in the top's
  parasitics. The router's extraction reads 1.14 times sign-off's capacitance
  at the median, and with sign-off's SPEF the flat timer reads 89.93 against
  89.96 ps (run record `Top reset net <../runs/top_reset_net.rst>`__).

The due path added 3,325 synthesized cells to the top. Its flops rose from
7,272 to 10,344, so it takes 24 scan chains instead of 16 (run record
`In-flight table size <../runs/inflight_sizing.rst>`__).

At commit d241c2b, ``make -j2 signoff`` took 121 minutes on 15 cores, with CI
sharing the machine for its first 49, and ``make release`` took 72 minutes
(bank 23 and pool 40 side by side, then the top 32). At the same commit
``make ci`` on a clean clone with an empty ``HOME`` passed all 18 steps in 49
minutes at low priority beside the closing run.

Release 1.0.1
-------------

Release 1.0.1 follows release 1.0. Its figures come from the run at commit
642bff0. It made the hand-off constraints plain SDC, recorded that ASAP7
defines no antenna values, held the timing views against flat timing
(``make view-timing``), caught the top's ``~pool_hold`` mutant, derived the
bench's directed counts and walked the reset net (``make reset-tree``).

It also gave each bank a relay buffer in which a vector-mode hit's add-sharer
passes older operations of other kinds (commit dfb1719). This was the first
change to the RTL since release 1.0, made for the failing relay backlog round
of the ``corners`` run. The relay buffers added 2,800 synthesized cells to the
top.

Release 1.0
-----------

The RTL was frozen at commit c2d915d for release 1.0.
