Vector-mode hit latency under a relay backlog
=============================================

The specification gave 13 cycles for a vector-mode hit while the pool relay
has no backlog, against a bound of 14, and no mechanism that keeps a hit within
14 cycles when the relay has one. The ``corners`` run reached 14, the bound
itself. The ``corners`` run now ends with a round that loads the relay as hard
as the ports allow. On the frozen RTL the round failed: a vector-mode hit
answered 15 cycles after acceptance. The relay's buffers were changed so that
an add-sharer with a response no longer waits behind older operations of its
bank, and the round passes, but the same round with other seeds still answers
some hits in 15 cycles.

The round
---------

After a reset, each bank gets four vector-mode lines for hits and one removal
line that all 48 agents share. For 3,000 cycles both ports keep three requests
queued. Three requests in four are vector-mode hits on a random line of a
random bank, each by the next agent. The fourth goes to the removal line of a
random bank, as an evict clean from a random agent above 2 that holds the line
or as a new read from one that left it, so the sharer count never reaches
zero. Halfway through, the watermark is set one above the free count for 300
cycles, which starts recalls. The round draws from a seed of its own, so the
rounds before it in ``corners`` do not move its traffic.

Every vector-mode hit is held to 14 cycles. Until the watermark changes the
bench model does this, as for every hit that it takes as a vector-mode hit.
After it the model takes no hit as one, and the round checks every read shared
of a hit line itself, leaving out the lines that a recall invalidated.

Result on the frozen RTL
------------------------

``make sim THREADS=4`` at commit 9fd067d with the bench of this record, build
folder ``build/sim``, passes eleven runs and fails ``corners``::

    FAIL  +test=corners (build/sim/verilator/run8.log)
    BENCH FAIL read shared of line 00000304378 by agent 6 answered 15 cycles after acceptance, bound 14 (cycle 12702)

The sign-off command's run of the bench, coverage and mutant checks on the
same worktree fails for the same reason::

    signoff run signoff/betelgeuse_dir.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/top.ci

    FAIL  bench        14 of 15 items passed, 118 s
    ERROR coverage     1 of 2 items passed, 118 s
    ERROR mutants      0 of 1 items passed, 200 s
            error run: with no mutant on, run test=corners of betelgeuse_dir_tb does not pass on the RTL as Yosys reads it

The bench's twelve runs took 8.5 s together, under the 40 s limit. The figure
``bench_vector_hit_latency`` is 13, and so is its maximum over the runs,
because ``corners`` stops at the late hit and prints no figure.

The model stops the run at the first late hit. To see how far the round goes,
a copy of the bench model that prints a late answer (``LATE``) instead of
failing was built outside the project, with the rest of the bench unchanged.
Its ``corners`` run gives::

    LATE read shared of line 00000304378 by agent 6 answered 15 cycles after acceptance, bound 14
    LATE read shared of line 00000304382 by agent 20 answered 15 cycles after acceptance, bound 14
    LATE read shared of line 00000304379 by agent 41 answered 15 cycles after acceptance, bound 14
    relay backlog: 1942 vector-mode hits and 347 removals over 3000 cycles, 2 recalled lines; 1814 hits checked, 4 later than 14 cycles, worst 15

With ``+seed=2`` to ``+seed=17``, which move the round's seed too, the round
had hits later than 14 cycles in 9 of the 16 runs, and the latest answered
after 16 cycles (``+seed=5``).

Cause
-----

A hit is late when its add-sharer waits in the relay. The trace below comes
from the failing run, with the relay's buffers and lanes and the crossbar's
dispatches printed from inside the design by a probe that was compiled with
the bench only for this purpose. Cycles count from the dispatch of the late
hit, a read shared of line ``00000304378`` by agent 6 on port 0, in bank 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - -3, -2
     - port 0, then port 1 dispatch an evict clean of bank 0's removal line
   * - 0
     - port 0 dispatches the hit (acceptance)
   * - 4
     - the first removal enters bank 0's relay buffer, which it leaves in the
       next cycle
   * - 5
     - the second removal enters bank 0's buffer, and add-sharers of banks 2
       and 3 enter theirs: three operations for two lanes
   * - 6
     - both lanes take the add-sharers; the removal waits, and the hit's
       add-sharer enters bank 0's buffer behind it
   * - 7
     - the removal leaves; the add-sharer, due to leave now, waits
   * - 8
     - the add-sharer is at the head beside add-sharers of banks 1 and 3, and
       round robin gives the lanes to banks 1 and 3
   * - 9
     - the add-sharer leaves, two cycles late
   * - 15
     - the response, one cycle after the bound

The add-sharer waited two cycles in the relay, and its response reached the
response merge after the slot that its hold-back had freed. The two
vector-mode hits that port 0 accepted next took that slot and the one after it
and answered in 12 cycles, and the late response took the third.

Two properties of the relay combine. Removals, allocations, invalidate-alls and
frees leave the bank from in-flight entries a cycle or more after their
decision, so more than two operations can reach the relay in one cycle although
the crossbar dispatches two. An operation that loses the lane holds back the
add-sharers behind it in its bank's buffer, and add-sharers are preferred only
when they are at a buffer's head. Nothing stops a dispatch while an add-sharer
waits, and the port's later slots are already taken by later dispatches.

Fix
---

The plan asks the relay for two operations per cycle with vector-mode hits
first, and the first cause above defeats that order: an add-sharer with a
response waits behind an older removal at the head of its bank's buffer. Each
bank's buffer is now ``rtl/top_relay_buffer.sv``, a queue of ``PQ_CREDITS``
entries from which the oldest add-sharer with a response leaves first, and
otherwise the oldest operation. A pop closes the gap, and the credits are
unchanged, so no bank port changes. Add-sharers keep their order among
themselves and so do the other operations. An add-sharer can pass only
operations of other lines or another agent's add-sharer without a response to
the same vector, because the bank holds a later request to a line behind its
other unanswered pool operations (specification, Ordering rules and hazards,
rule 2). The change is confined to the top.

.. list-table:: Vector-mode hits later than 14 cycles in the relay backlog round
   :header-rows: 1

   * - run
     - frozen RTL
     - relay buffer with add-sharers first
   * - ``corners``, the round's own seed
     - 4 hits, worst 15 (fails)
     - none, worst 14 (passes)
   * - ``corners`` with ``+seed=2`` to ``+seed=17``
     - 9 of 16 runs, worst 16
     - 7 of 16 runs (seeds 4, 5, 6, 8, 9, 14, 16), worst 15

With the fix, ``make sim THREADS=4`` passes all twelve runs, and the round
prints::

    relay backlog: 1930 vector-mode hits and 344 removals over 3000 cycles, 2 recalled lines; 1799 hits checked, 0 later than 14 cycles, worst 14

The seeds were run with the bench binary of that build, ``+test=corners
+seed=N``, one run each. In the failing ones the bench stops at the first late
hit, so the count of late hits in them is not known, and each gave 15.

``make relay-seeds`` runs the same sixteen seeds and fails while any of them
has a late hit. It stays in as a listed miss, outside CI, until the cause
below is fixed. At commit 642bff0 (RTL of dfb1719), ``make THREADS=4
relay-seeds`` on an empty ``build/sim`` took 5 minutes 44 seconds with the
bench's build and printed::

    FAIL  +test=corners +seed=4 (build/sim/verilator/relay_seed4.log)
    BENCH FAIL read shared of line 00000300372 by agent 38 answered 15 cycles after acceptance, bound 14 (cycle 13715)
    FAIL  +test=corners +seed=5 (build/sim/verilator/relay_seed5.log)
    BENCH FAIL read shared of line 0000030437b by agent 5 answered 15 cycles after acceptance, bound 14 (cycle 13159)
    FAIL  +test=corners +seed=6 (build/sim/verilator/relay_seed6.log)
    BENCH FAIL read shared of line 00000304377 by agent 32 answered 15 cycles after acceptance, bound 14 (cycle 13712)
    FAIL  +test=corners +seed=8 (build/sim/verilator/relay_seed8.log)
    BENCH FAIL relay backlog: 1 vector-mode hits answered later than 14 cycles after acceptance, the latest after 15 (cycle 15537)
    FAIL  +test=corners +seed=9 (build/sim/verilator/relay_seed9.log)
    BENCH FAIL relay backlog: 1 vector-mode hits answered later than 14 cycles after acceptance, the latest after 15 (cycle 15566)
    FAIL  +test=corners +seed=14 (build/sim/verilator/relay_seed14.log)
    BENCH FAIL relay backlog: 2 vector-mode hits answered later than 14 cycles after acceptance, the latest after 15 (cycle 15540)
    FAIL  +test=corners +seed=16 (build/sim/verilator/relay_seed16.log)
    BENCH FAIL relay backlog: 1 vector-mode hits answered later than 14 cycles after acceptance, the latest after 15 (cycle 15546)
    relay seeds: 9 passed, 7 failed

The nine seeds that pass print ``pass  +test=corners +seed=N``. Four of the
failing runs stop at the late hit itself; the other three stop at the round's
end, where the round counts the late hits of the reads that it checks itself
after the watermark changed.

Remaining cause
---------------

A probe of the relay and of each bank's output register, compiled with the
bench only, shows the late hit of ``+seed=4`` (a read shared of line
``00000300372`` by agent 38, answered at cycle 13715). In one cycle banks 0, 1
and 2 each sent an add-sharer with a response from their decision, each with
relay credits to spare, so none of them waited for a credit. The three entered
the relay buffers together, round robin gave the two lanes to banks 0 and 1,
and the add-sharer of bank 2 left one cycle later. Its response took the next
free slot after the one that its hold-back had freed. Three decisions of
vector-mode hits in one cycle need one request that did not follow its
dispatch by the pipeline's fixed four cycles, for example one that waited in
its bank and was replayed (specification, Ordering rules and hazards, rule 2);
which of the three it was was not traced. Keeping the bound then needs either
a third lane into the pool, which changes the pool partition, a bank that
never decides a replayed vector-mode hit beside two dispatched ones, which
changes the bank partition, or a second free slot for a late response, which
costs dispatch slots. None was made in this release, and the bound of 14 stays
open under a relay backlog (specification, Acceptance, pipeline and latency).

Not checked
-----------

* The worst latency that the relay can cause was not bounded. With the fix,
  the round and the seeds above give 15 at most.
* The round was not run on the netlists or in the four-state simulator.
* In one scratch run of the round with two in five requests on the removal
  lines, a recall of a removal line invalidated an agent whose evict clean had
  been answered 45 cycles before, and the bench model, which no longer lists
  such an agent, failed the run. Whether the model or the design is wrong there
  was not decided; the round as committed does not meet it.
