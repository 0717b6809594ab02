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

A probe of the crossbar's dispatches, each bank's pool sends (from its
decision or from an in-flight entry), the relay's buffers and lanes, the
pool's vector responses and the ports, compiled with the bench into a scratch
build of commit 642bff0 and not committed, shows how the late hits of seven
failing seeds came about (``+test=corners +seed=N +probe``). A hit is late
when its add-sharer waits in the relay or leaves its bank late, since its
response then misses the slot that its hold-back freed.

.. list-table::
   :header-rows: 1

   * - seed
     - late hit
     - how it came about
   * - 4
     - read shared of ``00000300372`` by agent 38, bank 2
     - three add-sharers in one cycle: bank 0's was a read shared of its
       removal line by agent 40, dispatched 20 cycles before, which had waited
       behind that line's remove-sharer (rule 2) and was replayed
   * - 5
     - read shared of ``0000030437b`` by agent 5, bank 3
     - a relay credit: bank 3 had sent four operations in four cycles while
       its remove-sharer waited five cycles in the relay behind vector-mode
       hits, so the hit's add-sharer waited two cycles in an in-flight entry,
       and its notice, hold-back and response followed it by two cycles
   * - 6
     - read shared of ``00000304377`` by agent 32, bank 3
     - three add-sharers in one cycle: bank 2's was a replayed read shared of
       its removal line, dispatched 27 cycles before; bank 3's add-sharers of
       the next three cycles then waited one cycle each
   * - 8
     - a hit of bank 3, relay wait 3 cycles
     - a replayed read shared of bank 3's removal line, dispatched 18 cycles
       before, beside two dispatched hits
   * - 14
     - two hits of bank 2, relay wait 1 cycle
     - a replayed read shared of bank 1's removal line, dispatched 28 cycles
       before, beside two dispatched hits
   * - 9, 16
     - one hit each, relay wait 1 cycle
     - a wait carried from an earlier cycle, not traced further

The third add-sharer was a replay after a rule 2 wait in four seeds and a
wait for a relay credit in one. No write-buffer stop took part. The credit
wait needs no third add-sharer: a bank whose older operation waits in the
relay behind vector-mode hits of other banks runs out of its four credits when
it sends an operation in every cycle, because a credit comes back four cycles
after it is spent only while the operation leaves the relay at once.

Choice of fix
-------------

.. list-table::
   :header-rows: 1

   * - option
     - where
     - weighed
   * - a third lane into the pool
     - pool partition
     - changes the pool and its lane budgets; four banks can still replay at
       once, and the credit wait stays
   * - a bank that decides no replayed vector-mode hit beside two dispatched
       ones
     - bank partition
     - the credit wait stays
   * - a second free slot for each vector-mode hit
     - top
     - costs a dispatch per vector-mode hit; a relay wait longer than the
       slot's margin and the credit wait stay
   * - vector-mode responses take freed slots in order of acceptance, or each
       the slot that its own hold-back freed
     - top
     - absorbs a relay wait of up to four cycles, but replays of every bank
       can keep a dispatched hit's add-sharer waiting longer under round
       robin, and a credit wait moves the hold-back with the add-sharer, so
       its own slot is late too
   * - lanes to the oldest add-sharers across the banks
     - top
     - favours replayed add-sharers, which are the oldest and answer late
       anyway, over dispatched ones
   * - due add-sharers first, with their own hold-back, response queue and
       first claim on free slots, credits returned as operations arrive, and a
       relay stop
     - top
     - covers both causes, and leaves the partitions as signed off

The last was made. The relay keeps each bank's dispatches for five cycles and
marks an add-sharer with a response as due when it arrives five cycles after
its request's dispatch with the request's port, agent and transaction ID, so
when its bank decided it in cycle 4 and sent it at once. Due add-sharers take
the lanes first; at most two arrive in a cycle, one a port from different
banks, since that is what the crossbar dispatches. The crossbar holds back a
due notice's dispatch in the notice's own cycle and the others' in the next
cycles without one. The merge keeps due responses in a queue of their own per
port and gives them every free slot first, so each leaves by the slot that its
own hold-back freed. Each bank's buffer is now a register at the bank's pins
and an eight-entry queue in order of arrival; a due add-sharer leaves from the
register. Credits go back as operations arrive while the buffer can take all
that the bank could send, and a relay stop keeps dispatches from a bank while
more than one operation waits in its buffer or a credit is owed, so that every
dispatched request finds a credit at its decision. The specification's
section on acceptance, pipeline and latency gives the argument and the
numbers.

The change is confined to the top (commit 5301d86). Its synthesized cells
grow from 22,074 to 25,404 and its flops from 7,272 to 10,344, so the top
takes 24 scan chains of at most 431 flops instead of 16.

A trial layout of the top at commit 5301d86, on the partitions of release
1.0.1, met timing at the finish stage with +107.2 ps of setup at SS and
+15.0 ps of hold at FF (``make THREADS=8 build/betelgeuse_dir/final.odb``),
and ``make port-budgets`` found every pin within its budget. Its DEF equals
that of the whole sign-off of release 1.1 (``final.def`` sha256
``b70ca57c5a6a3fff...``).

Assertions in the RTL check the argument in simulation: a due add-sharer
leaves in the cycle after it arrives (``due_leaves_at_once``), every request
dispatched to a bank finds a relay credit there in its decision cycle
(``credit_at_decision``), at most one due notice reaches a port in a cycle,
and the due queue holds at most four responses. The bench's Verilator build
leaves assertions out, so a scratch build with ``--assert`` ran the twelve
bench runs and ``corners`` with seeds 4, 5, 6 and 8 at commit 5301d86's RTL:
every run passed and no assertion failed.

Result
------

.. list-table:: Vector-mode hits later than 14 cycles in the relay backlog round
   :header-rows: 1

   * - run
     - commit 642bff0
     - commit 5301d86
   * - ``corners``, the round's own seed
     - none, worst 14
     - none, worst 13
   * - ``make relay-seeds`` (``corners`` with ``+seed=2`` to ``+seed=17``)
     - 7 of 16 runs fail, worst 15
     - ``relay seeds: 16 passed, 0 failed``, worst 13 in every run

``make THREADS=4 relay-seeds`` at commit 6e366bc took 4 minutes 30 seconds
with the bench's build. ``make THREADS=4 sim`` passes all twelve runs, and
``corners`` prints::

    relay backlog: 1871 vector-mode hits and 345 removals over 3000 cycles, 2 recalled lines; 1621 hits checked, 0 later than 14 cycles, worst 13

``make relay-seeds`` now runs in CI and in ``make signoff``.

Options of the round
--------------------

Three plusargs of ``+test=corners`` change the round. Their defaults give the
round described above, and with them the committed runs print what they
printed before (``make sim THREADS=4`` at commit 62093fb with the bench of
commit 9ce4445: the same lines in every run but the two new ones).

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - effect
   * - ``+relay_cycles=N``
     - 3000
     - cycles of traffic
   * - ``+relay_removals=P``
     - 25
     - percentage of requests that go to the removal lines
   * - ``+relay_recall_period=N``
     - 0
     - 0 gives the single window from the middle of the round; N raises the
       watermark to one above the free count from cycle N/2 of every N
       cycles, for N/2 cycles or 300, whichever is less

After its result line the round prints the vector-mode hits checked and sent
per 1,000 cycles of traffic, and the recall invalidates that reached an agent
whose last request to that removal line was an evict clean already answered.

Wider draw and rates
--------------------

``make relay-draw`` runs the round with a third of the requests on the
removal lines and a recall window every 400 cycles, seeds 1 to 64, and sums
the rounds' result lines. It stays outside CI and was run once on commit
9ce4445's RTL and again with the bench model of commit a86200f::

    relay draw: 64 runs, 79876 vector-mode hits sent and 35859 checked over 192000 cycles, 0 later than 14 cycles, worst 13
    relay draw: 64 passed, 0 failed

The same 64 runs with the RTL of commit 62093fb and the bench of commit
9ce4445 (the model with every listed agent), built in a scratch folder, had 15
failing runs, 21 hits later than 14 cycles and a worst of 16 cycles, with
80,271 hits sent and 34,560 checked. With two requests in five on the
removal lines, seeds 1 to 600 with the single window and seeds 1 to 120 with
a window every 400 cycles all pass at commit a86200f, worst 13 (683,349 and
50,235 hits checked).

Lookups per 1,000 cycles stay at 2,000 in ``workload`` (1,748 with random
banks). The relay stop and the due path change the round's own rate:

.. list-table:: Vector-mode hits per 1,000 cycles of the round, ``corners``
   :header-rows: 1

   * - run
     - sent
     - checked
     - worst latency
   * - commit 62093fb's RTL, bench of commit 9ce4445
     - 643.3
     - 599.7
     - 14
   * - commit 5301d86's RTL, bench of commit a86200f
     - 623.7
     - 540.3
     - 13

The relay stop holds back dispatches to a bank while more than one of its
operations waits in the relay, which costs the round 3% of the hits sent.
Fewer hits are checked because the recall window of the default run took
two hit lines instead of one (see Hits the bench does not check).

Hits the bench does not check
-----------------------------

The round checks a vector-mode hit only when the bench model took it as a
vector add and no recall invalidate reached its line at any time in the round.
Nothing else is left out: a hit on a recalled line is skipped whether or not
the recall met it. Each skipped hit was classified from what its bank and the
pool did with it. The bank's decision (cycle 4) and every replay were read
from the bank's decision stage, and the add-sharer retries and recall blocks
from the pool messages at the bank's input register. Each hit takes the first
class that applies, in the order of the table, and the probe fails the run
unless the hits checked and the classes add up to the hits sent.

The probe is a scratch copy of the bench with these counters added, kept in a
scratch folder and not committed. It observes only, and the bench's own lines
of every run below equal those of the bench of release 1.1. The bench of
release 1.1 compiled unchanged against the RTL of commit 62093fb. Both builds
use the bench's Verilator options. The runs are ``+test=corners`` with the
defaults, which gave the rates above, and ``+test=corners +seed=N
+relay_removals=33 +relay_recall_period=400 +period_ns=1.25`` for N from 1 to
64 (the runs of ``make relay-draw``), each on the RTL of commits 62093fb and
5301d86.

.. list-table:: Vector-mode hits of the relay backlog round by class: count, per 1,000 cycles, worst latency in cycles
   :header-rows: 1

   * - class
     - ``corners``, RTL of 62093fb
     - ``corners``, RTL of 5301d86
     - draw of 64, RTL of 62093fb
     - draw of 64, RTL of 5301d86
   * - checked by the round
     - 1,799, 599.7, 14
     - 1,621, 540.3, 13
     - 34,560, 180.0, 16
     - 35,859, 186.8, 13
   * - add-sharer retried for a vector under recall (rule 9)
     - 1, 0.3, 169
     - 3, 1.0, 185
     - 172, 0.9, 1,161
     - 168, 0.9, 1,082
   * - held by a recall block of its line (rule 8)
     - 4, 1.3, 163
     - 4, 1.3, 193
     - 1,406, 7.3, 1,160
     - 1,355, 7.1, 1,145
   * - waited for a free way (rule 3)
     - 0
     - 0
     - 0
     - 0
   * - waited behind a pending remove (rule 2)
     - 0
     - 0
     - 0
     - 0
   * - waited behind another request of its line (rule 2)
     - 1, 0.3, 32
     - 2, 0.7, 62
     - 297, 1.5, 83
     - 309, 1.6, 72
   * - joined an allocation in flight (rule 2), answered at once
     - 0
     - 1, 0.3, 7
     - 159, 0.8, 7
     - 172, 0.9, 7
   * - decided in cycle 4, add-sharer not sent in that cycle (DR33)
     - 0
     - 0
     - 9, 0.05, 15
     - 4, 0.02, 16
   * - decided after the recall, as a miss
     - 0
     - 0
     - 708, 3.7, 7
     - 725, 3.8, 7
   * - sent its add-sharer in cycle 4, on a line recalled at another time
     - 125, 41.7, 14
     - 240, 80.0, 13
     - 42,960, 223.8, 16
     - 41,284, 215.0, 13
   * - all hits not checked
     - 131, 43.7
     - 250, 83.3
     - 45,711, 238.1
     - 44,017, 229.3
   * - sent
     - 1,930, 643.3
     - 1,871, 623.7
     - 80,271, 418.1
     - 79,876, 416.0

The sums match the bench's own lines::

    relay backlog: 1930 vector-mode hits and 344 removals over 3000 cycles, 2 recalled lines; 1799 hits checked, 0 later than 14 cycles, worst 14
    relay backlog: 1871 vector-mode hits and 345 removals over 3000 cycles, 2 recalled lines; 1621 hits checked, 0 later than 14 cycles, worst 13
    relay draw: 64 runs, 80271 vector-mode hits sent and 34560 checked over 192000 cycles, 21 later than 14 cycles, worst 16
    relay draw: 64 runs, 79876 vector-mode hits sent and 35859 checked over 192000 cycles, 0 later than 14 cycles, worst 13

Two further classes stayed empty in every run: a hit that the model did not
take as a vector add on a line never recalled, and a hit whose decision the
probe did not see. No hit that sent its add-sharer in cycle 4 was open while
a recall blocked its line. The waits behind a pending remove are empty
because the round's hit lines receive no evict clean, and the model never
held a pending remove on one.

The fall of the checked rate in ``corners`` comes from the choice of the lines
recalled, not from hits held longer. The single recall window took one hit
line and one removal line on the RTL of 62093fb, and two hit lines on that of
5301d86. Each recalled hit line takes every hit of the round off the check,
about 125 of them. Of the 119 added unchecked hits, 115 sent their add-sharer
in cycle 4 and answered within 13 cycles. Of such hits, 73 and 129 were
accepted before their line's recall began. The hits that the design held for
the recall or behind another request of their line went from 6 to 10.

Over the 64 runs of the draw nothing grew. The hits held by a recall block,
retried by the pool or waiting behind another request of their line are
2,755 on the RTL of 62093fb and 2,733 on that of 5301d86, and the recalled hit
lines 593 and 571 of 1,024. The relay stop and the due path therefore do not
hold requests into a recall window or behind a pending remove in this round.
The recall of a whole hit line for all 3,000 cycles is the main reason a hit
goes unchecked (94% of them on either RTL), and the round could check those
hits outside the recall if it left out only the hits that a recall block, a
retry or a replay met.

One class needed a trace. On the RTL of 5301d86, four hits of the draw
(``+seed=27``, ``+seed=58``, ``+seed=60``, ``+seed=64``) were decided in cycle
4 as vector-mode hits and did not send their add-sharer in that cycle. The
probe took them as waits for a relay credit, but a trace showed that each
bank held credits (four in seed 27, two in seed 64). The line of each hit had
its grant applied in cycle 3 of the same request, so the bank took the entry
as vector-mode only after its fixed cycle, queued the add-sharer instead of
sending it, and the relay did not take it as due. Two of the four answered
16 cycles after acceptance, past the bound of 14. The round skipped all four
because each came after a recall of its line. The fault and its
reproductions are DR33 of the design review record. The bench's Verilator
build keeps the RTL's assertions, and the four seeds also passed in the
four-state simulator with assertions, since ``credit_at_decision`` holds and
``due_leaves_at_once`` only covers add-sharers taken as due.

The probe's sum check was seen to fail. With ``+probe_drop=11``, which leaves
out the class of the hits that sent their add-sharer in cycle 4 on a recalled
line, the ``corners`` run on the RTL of 5301d86 ends with::

    probe sum: 1621 checked and 10 in the other classes make 1631, of 1871 sent over 3000 cycles
    BENCH FAIL probe: the classes sum to 1631 hits, 1871 were sent (cycle 15582)

Not checked
^^^^^^^^^^^

* The four hits of the last class were traced on seeds 27 and 64 only; seeds
  58 and 60 showed the same pattern in the trace's summary and answered in 13
  and 11 cycles.
* The classes come from one probe of the banks' decision stage and pool
  inputs. A hit that waited for several reasons counts once, in the first
  class of the table that applies.
* Only the round was classified. Other runs of the bench were not.

Recall of an agent after its evict clean
----------------------------------------

In one scratch run of the round with two requests in five on the removal
lines, a recall of a removal line invalidated an agent whose evict clean had
been answered 45 cycles before, and the bench model failed the run. With the
options above the load was run again on commit 62093fb (bench of commit
9ce4445 with the earlier model). With ``+relay_removals=40
+relay_recall_period=400`` each removal line is recalled several times, and
19 of seeds 1 to 120 failed the recall check, for example::

    BENCH FAIL recall of line 00000300370 invalidates agent 11, which is not a sharer (cycle 14065)

A probe of the pool's input register, its messages, its recall slots and the
banks' pool outputs, compiled with the bench in a scratch build and not
committed, gives the sequence for ``+seed=29`` on bank 0's removal line,
which an earlier recall had left unknown to the model.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 13955
     - port 1 accepts an evict clean of the line by agent 11
   * - 13961
     - the pool's hand takes vector 20 into recall slot 2
   * - 13963
     - ``PR_RECALL_BLOCK`` leaves the pool for bank 0
   * - 13967
     - bank 0 sends the remove-sharer of agent 11 for vector 20
   * - 13969
     - it reaches the pool with the vector under recall, and
       ``PR_REMOVE_RETRY`` follows
   * - 13974
     - the evict clean is answered with ``ST_DONE``
   * - 13981
     - slot 2 reads vector 20 with bit 11 set
   * - 14065
     - the pool sends ``SNP_INVALIDATE`` to agent 11, 91 cycles after the
       answer

The design is right and the bench model was wrong. A remove-sharer that
arrives for a vector under recall is answered with retry and retires, because
the recall invalidates every sharer (specification, Ordering rules and
hazards, rules 8 and 9), so the agent's bit stays in the vector that the
recall reads. An agent that holds no copy acknowledges the invalidate at once
(interface document, Agent rules). On a line that an earlier recall had left
unknown, the model had taken the evicting agent out of the agents that a
recall may invalidate. It now checks every recall's invalidates against every
agent ever listed on the line (commit 9ce4445). Over the 18 failing seeds of
that run, a probe found 44 such invalidates: in 42 the remove-sharer had been
retried, and in 2 the block reached the bank before it sent one. None
followed a ``PR_REMOVE_DONE``.

``make relay-removals`` keeps the load as a case outside CI: ``+test=corners
+relay_removals=40 +relay_recall_period=400`` for 18 seeds that each reach at
least one such invalidate at commit 9ce4445's RTL, and it fails unless every
seed passes and reaches one. It prints ``relay removals: 18 passed, 0
failed`` at commit a86200f. With the earlier model and commit 62093fb's RTL,
each of the 18 seeds that reached such an invalidate then failed the recall
check.

The same load with the single window found a second fault of the model, at
commit 9ce4445: in seed 569 of 600, a read shared of bank 2's removal line
was answered after 45 cycles against the bound of 14. Bank 2 held it, as rule
2 asks, behind older reads of the line that were waiting, and the oldest of
them had met a pending remove. The model held reads behind a pending remove to
no bound but did not take them as waiting, so the next read was held to 14
cycles. The model now takes such a read as waiting (commit a86200f), and all
600 seeds pass.

Not checked
-----------

* The scratch run itself, with its invalidate 45 cycles after the answer, was
  not reproduced: its bench was not kept.
* The round was not run on the netlists or in the four-state simulator, apart
  from the committed ``corners`` run in the sign-off command's bench.
* The assertions of the relay, the merge and the crossbar were run in a
  scratch Verilator build with ``--assert`` on the twelve bench runs and
  four seeds of ``corners`` only.
* How long a recall can take to reach its last sharer was not bounded; the
  latest invalidate seen came 563 cycles after the evict clean's answer.
* The relay stop's cost was measured on this round only.
