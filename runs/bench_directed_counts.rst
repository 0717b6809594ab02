Directed cases that count what they reach
=========================================

The bench's directed cases build a condition and then check the outcome
against the reference model: a full write buffer before a drain, an empty pool
under waiting allocations, every recall slot busy, a port filled by hits. A
case that misses its condition still passes, because the outcome is then
ordinary. The write burst and the exhaust bursts did not check that they
reached their condition, and several ``corners`` rounds relied on the order in
which the bank hands out in-flight entries and the pool hands out recall slots.

The directed cases of ``races``, ``vector``, ``exhaust`` and ``corners``, and
those of ``recall`` for DR8, DR21 and DR24, now count their condition, print
the count and fail the run when the condition was not reached. The counts come
from the ports only: the credit pulses give the acceptance cycle of every
request, the snoop trackers give the in-flight entry (bank) or recall slot
(pool) of every snoop, and the bench knows when it returns each
acknowledgment. The sign-off command does not let the bench reach
inside the design, and its gate-level and mutant runs would not find internal
names, so no internal signal is probed.

Counts
------

Run at commit 2b787e7 with ``make sim BUILD=build/h_bench THREADS=6``, whose
twelve runs take 0.4 to 2.2 s each (9.6 s together, ``exhaust`` the longest)
after a build of about 4 minutes. ``make sim-four-state BUILD=build/h_bench`` passes the same twelve
runs with the same counts. The DR10, DR21 and write burst rows come from
``make sim THREADS=4`` at commit 9fd067d with the derived checks below.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - condition counted
     - from
     - count
   * - ``races``
     - DR1, three cases
     - acceptance spacing equal to the one sent
     - credit pulses
     - 1, 2 and 3 cycles
   * - ``races``
     - DR2, two misses into a full set
     - acceptance spacing
     - credit pulses
     - 1, 2 and 10 cycles
   * - ``races``
     - DR2, miss into a full set
     - ways whose read own is accepted and not yet answered
     - credit pulses, responses
     - 4 of 8
   * - ``races``
     - DR3, write into a victim's word
     - write accepted before the victim's acknowledgment
     - credit pulses, snoops
     - 4 cycles after the invalidate
   * - ``races``
     - DR9 and DR24 crossings
     - both requests accepted before either is answered
     - credit pulses, responses
     - 36 of 36 pairs
   * - ``races``
     - DR20
     - four allocations accepted within two cycles
     - credit pulses
     - 2 cycles
   * - ``vector``
     - DR4 pairs
     - pairs accepted in one cycle
     - credit pulses
     - 8 of 8
   * - ``vector``
     - DR10 readers
     - readers accepted in the first eight cycles, before the in-flight stop
     - credit pulses
     - 7 of 8
   * - ``vector``
     - DR10 readers
     - readers accepted before the reader ahead is answered
     - credit pulses, responses
     - 6 of 7
   * - ``vector``
     - DR28
     - fourth sharer accepted one cycle behind the third
     - credit pulses
     - 4 of 4
   * - ``vector``
     - merge stream
     - longest run of back-to-back vector-mode hits, cycles port 1 stopped
     - credit pulses
     - 6, and 0 cycles on each of 8 lines
   * - ``recall``
     - DR8, miss into a set under recall
     - acceptance spacing after the watermark
     - credit pulses
     - 0, 3, 6 and 12 cycles
   * - ``recall``
     - DR21, hot line
     - read owns of the line accepted and not answered at the first recall
       snoop of the bank's vectors
     - credit pulses, responses, snoops
     - 8
   * - ``recall``
     - DR24, recall beside a read own
     - rounds in which the recall invalidates the sharer before its read own
       is answered
     - snoops, responses
     - 6 of 6
   * - ``exhaust``
     - pool empty
     - vectors in use
     - bench model of the responses
     - 1,024 of 1,024
   * - ``exhaust``
     - allocations waiting
     - allocations accepted before the first recall acknowledgment
     - credit pulses, acknowledgments
     - 8 in each bank
   * - ``exhaust``
     - allocations and invalidate-alls with the pool empty
     - recalls that follow, sharers invalidated by the pool
     - snoops
     - 4 recalls, 12 sharers
   * - ``exhaust``
     - watermark 1,024
     - recalls against the vectors in use
     - snoops
     - 873 of 826
   * - ``corners``
     - write burst
     - writes that the write buffer held at once
     - credit pulses
     - 6
   * - ``corners``
     - vector hit in every way
     - hits answered in cycle 13 with port 0 taking a request in every cycle but the held one
     - credit pulses, responses
     - 8 of 8
   * - ``corners``
     - replayed miss
     - distinct in-flight entries of the replays' evictions
     - snoop trackers
     - entries 1, 2, 3 and 4
   * - ``corners``
     - recalled ways
     - recall slots busy when the miss is sent
     - snoop trackers
     - 6
   * - ``corners``
     - recalled victim
     - rounds with the invalidate-all held, the recall in slot 3 and the
       vector-mode hit one cycle behind
     - snoops, snoop trackers, credit pulses
     - 3 of 4

The bench counts the writes of the burst less the cycles in which one could
have drained, from the acceptance cycles of the burst, which is the bank's only
traffic. Each pointer addition writes its word at the end of its cycle 4, and a
write can drain only in a cycle that carries no lookup address, which is cycle
2 of a dispatch. The count is a lower bound of what the buffer holds, and it
equals it when the buffer drains in every cycle that it can.

Derived counts
--------------

Three counts had been set at the values first observed: DR10 (6 of 7
readers), DR21 (8 waiting read owns) and the write burst (6 held writes). They
are now derived from the specification. The derivation needs the rule by which
a bank raises ``sched_stop``, the size of its write buffer and the in-flight
entry that a vector-mode hit holds until the pool replies, which the
specification did not give. They are now stated there (Acceptance, pipeline
and latency), as the RTL implements them. The bank stops dispatches when its
entries in use plus the requests in cycles 2 to 4, or its buffered words plus
the lookups in cycles 2 to 4, would exceed 8 with the four dispatches that the
stop cannot yet hold back.

In all three cases the requests reach the bank one a cycle from cycle 0. The
stop computed in cycle 6 is then the first one raised, and it holds back the
dispatch of cycle 8.

.. list-table::
   :header-rows: 1

   * - count
     - derivation
     - value
     - specification
   * - DR10, readers accepted before the stop
     - A vector-mode hit holds an in-flight entry until its ``PR_ADD_DONE``
       returns. In cycle 6, two entries, three requests in cycles 2 to 4 and
       four make 9. The hold-back of reader 0's vector-mode hit takes cycle 6.
     - exactly 7 of 8
     - Acceptance, pipeline and latency
   * - DR10, readers accepted before the reader ahead is answered
     - The seven readers before the stop are accepted at most two cycles
       apart, and a vector-mode hit is answered in its cycle 9 at the
       earliest. The eighth waits until three entries retire, and the cycles
       between a ``PR_ADD_DONE`` and the release of its entry are not
       specified, so the eighth is not counted on.
     - at least 6 of 7, the bound that the specification guarantees
     - Acceptance, pipeline and latency
   * - DR21, read owns waiting at the first recall
     - Read owns of one line all wait, one in each entry. The stop of cycle 6
       lets the dispatches of cycles 0 to 7 through, eight read owns for the
       eight entries, and it stays raised until only four entries are in
       use, so no ninth waits.
     - exactly 8, ``INFLIGHT``
     - Acceptance, pipeline and latency, Sizes and margins (``INFLIGHT``),
       and Ordering rules and hazards (rule 2)
   * - write burst, writes held at once
     - In cycle 6, two buffered words, three lookups and four make 9. The
       dispatch of cycle 8 is held back, so cycle 10 is the first without a
       lookup address, when the writes of the six requests of cycles 0 to 5
       are held. In cycles 10 and 11 one word drains as one arrives.
     - exactly 6 of 8 words
     - Acceptance, pipeline and latency

The bench now checks the exact values and the DR10 bound. The DR10 readers
were accepted in cycles 0 to 5, 7 and 16 after the first, and the eighth in
the cycle in which the seventh was answered, so the seventh pair does not
overlap in this design.

DR21 relied on a random delay. At commit 9fd067d the owner of the hot line,
agent 47, acknowledged the first forward after a delay drawn from 10 to 30
cycles. The forward left 9 cycles after the first read own was accepted, the
first recall invalidate 29 cycles after it and the first response 37 cycles
after it, so a short draw would have answered the first read own before the
recall and left 7 waiting. The case now holds agent 47's acknowledgment for
60 cycles. The first recall invalidate still comes 22 cycles after the
watermark is accepted (29 after the first read own), and the first read own is
now answered 79 cycles after its acceptance.

The merge stream, the sustained hits of DR29 and the removal round allocate
their vectors one at a time after a reset. The specification (Pool
operations) states that the SRAM tried first moves on by one in every cycle
with a grant, so grants in separate cycles take the four SRAMs in turn from
any start: the eight stream lines take two vectors in each SRAM, vectors 0, 4,
8 and 12 of ``vector`` share one, and the four removal lines take one each.
The three cases now cite that statement. The ports still do not show a
vector's SRAM, so the bench does not check it.

The bench passed all twelve runs of ``make sim THREADS=4`` and of ``make
sim-four-state``, with the same counts in both, and the sign-off
command's draws were repeated at commit 9fd067d with these changes::

    signoff run signoff/betelgeuse_dir.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/top.ci
    signoff run signoff/dir_bank.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/bank.ci
    signoff run signoff/dir_pool.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/pool.ci

All five checks passed at each level, in 796 s (top), 381 s (bank) and 398 s
(pool) for the mutants.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all and control, before
     - after
     - lines and branches, after
   * - ``dir_bank``
     - 30 of 30, 14 of 20
     - 30 of 30, 14 of 20
     - 99.81%, 98.56%
   * - ``dir_pool``
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
     - 98.97%, 98.08%
   * - ``betelgeuse_dir``
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 99.54%, 98.52%

The survivors are the same mutants as in the released sign-off run, and no
new one appears. Coverage is unchanged.

Cause and fix
-------------

Six cases did not reach what their comments or the design review stated.

* ``exhaust``: the step of invalidate-alls and allocations "with the pool
  empty" found 11 vectors free, which the probes and the surplus recalls of the
  step before had left, so its allocations were granted at once. The burst of
  waiting allocations found 2 free. New vector-mode lines now take the free
  vectors before each of the two steps, and the run fails unless the pool is
  empty then.
* ``recall``: none of the six rounds of a recall beside a sharer's read own
  (DR24) had a recall of the line. The recall hand, left elsewhere by the
  earlier steps, had not reached the line's vector when the watermark went
  back to 8, and the read own's invalidate-all ran alone. Each round now
  starts from a reset, so the line's vector is the only one and its recall
  starts at once, and all six rounds invalidate the sharer while its read own
  waits.
* ``recall``: the hot line of DR21 had 2 read owns waiting when the first
  recall of the bank's vectors showed, or none once the watermark was queued
  behind the read owns on port 0. The case now starts from a reset, sends the
  read owns on port 0 and the watermark on port 1 once four are accepted, and
  eight read owns, one for each in-flight entry, wait at the first recall.
* ``races``: the miss "into a set whose eight ways are all claimed" met 4
  claimed ways, because the bank stops dispatches before its in-flight table
  is full. ``recall`` claims all eight, as the DR2 row says. The case now
  requires at least one claimed way, and its comment says so.
* ``vector``: the eight readers of DR10 are not accepted within eight cycles.
  Seven are, and the bank's in-flight stop holds the eighth until the first
  pool answers return (16 cycles after the first). The case now counts the
  readers that met the add-sharer of the reader ahead of them.
* ``vector``: the fourth sharer of DR28 was sent with no delay or one cycle of
  delay, and both were accepted one cycle behind the third. The check is one
  cycle for both.

The replayed-miss and recalled-victim rounds of ``corners`` keep their
sequences, but read the in-flight entry and the recall slot from the snoop
trackers and fail if the rounds do not reach the entries and the slot they
aim at.

Bad case
--------

``tests/cases/short_write_burst.f`` defines ``WRITE_BURST`` as 7 instead of
10. Seven pointer additions are dispatched in cycles 0 to 6, so cycle 9 carries
no lookup address while five writes are held, and the buffer never holds six.
The bench built with it must fail ``corners``::

    make build/sim/files.f
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module betelgeuse_dir_tb \
      -Mdir build/short_burst -o Vbench -f build/sim/files.f -f tests/cases/short_write_burst.f
    ! build/short_burst/Vbench +test=corners +period_ns=1.25

With the exact check, at commit 9fd067d with the changes of this record, it
fails as it must::

    write burst: 7 pointer additions, at least 5 held in the write buffer at once
    BENCH FAIL write burst: 5 writes certainly held at once, not 6 (cycle 482)
    %Error: dir_tb_pkg.sv:12: Assertion failed in dir_tb_pkg.bench_fail: write burst: 5 writes certainly held at once, not 6

Parity and merge runs
---------------------

The SRAM simulation models invert a stored bit at a given cycle when a run
names it (``+sram_flipN=CYCLE:WORD:BIT:PATH``, every word for ``-1``, in every
model whose instance path holds the names of ``PATH`` in a row). The ``parity`` run flips bit 81
of word 72 in SRAM 1 of bank 0 (an empty way), bit 17 of word 73 in SRAM 0 of
bank 2 (the way of a line) and bit 10 of every pool word, all at cycle 3000::

    parity: 6 requests to set 72 of bank 0 answered ST_ERR_PARITY
    parity: 6 requests to set 73 of bank 2 answered ST_ERR_PARITY
    parity: read owns of the two lines whose pool words were flipped invalidated 44 and 47 agents
    probe after the flipped vectors were freed: 1023 vectors free, as expected

The first read own invalidates every agent but its requester and the three
sharers that evicted, the second every agent but its requester. Both outcomes
are those of the specification (Protocol table, last row, and Pool
operations), so the RTL shows no defect here. The run passes at every
level, in both simulators and on the netlists.

The first gate-level run of ``parity`` failed at the bank level: the flattened
bank netlist names its SRAM instances ``u_u_sram1.u_macro`` where the RTL has
``u_sram1.u_macro``, so the bank 0 flip found no model and the request to set
72 was answered ``ST_SHARED_MEM``. The models now match each name of ``PATH``
as part of an instance's name, and the runs below pass::

    signoff run signoff/dir_bank.toml -j 6 --only gatesim --out build/h_bench/bank_gates
    signoff run signoff/dir_pool.toml -j 6 --only gatesim --out build/h_bench/pool_gates
    signoff run signoff/betelgeuse_dir.toml -j 6 --only gatesim --out build/h_bench/top_gates

    PASS  gatesim      22 of 22 items passed, 218 s
    PASS  gatesim      22 of 22 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 185 s

The ``vector`` run ends with the merge stream of the specification's bound
(Pool operations): vector-mode hits on one line from port 0 beside plain hits
to the other banks on port 1, for eight lines. Port 1 is stopped in no cycle,
and the pool mutant that disables the merge in queue 3 stops it for 8 cycles
on each of the two lines in SRAM 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - lines, before
     - lines, after
     - branches, before
     - branches, after
     - mutants, before
     - mutants, after
   * - ``dir_bank``
     - 99.35%
     - 99.81%
     - 98.19%
     - 98.56%
     - 30 and 14
     - 30 and 14
   * - ``dir_pool``
     - 98.97%
     - 98.97%
     - 98.08%
     - 98.08%
     - 28 and 14
     - 29 and 15
   * - ``betelgeuse_dir``
     - 99.54%
     - 99.54%
     - 98.52%
     - 98.52%
     - 26 and 19
     - 26 and 19

From ``signoff run LEVEL.toml -j 6 --only bench,coverage,mutants`` at commit
2b787e7 with ``--out build/h_bench/bank``, ``pool`` and ``top``, all three
passing; the bench's runs take 7.4, 7.2 and 9.2 s together. The
bank's coverage rises because the ``parity`` run reaches the decision's parity
branch, whose coverage exclusion at the top is removed. At the top the
``parity`` run replaces ``random`` with seed 4 (twelve runs at most), with no
loss. The mutant changes are given in the record of the mutant survivors.

Not checked
-----------

* The pool SRAM of a vector is not visible at the ports. The merge stream, the
  removal round and the sustained hits of DR29 rest on the allocation order
  that the specification states (Pool operations), which the bench does not
  check. The comment above ``allocate_together`` still says that four
  allocations accepted within two cycles take four different SRAMs, while the
  specification gives vectors 0, 1, 5 and 2 for them. That case checks only
  the acceptance spacing and the snoops.
* The eighth DR10 reader and the release of an in-flight entry after its pool
  reply are not checked against a cycle.
* The relay lane of an operation is not visible at the ports. The
  recalled-victim rounds count the spacing of the vector-mode hit beside the
  miss, not the lane that the invalidate-all takes.
* The recall cases of DR11, DR12 and DR25 and the steps of ``protocol``,
  ``reset`` and ``workload`` were not given counts.

Pool hold at the top
--------------------

The ``vector`` run ends with two rounds that raise ``pool_hold`` from the
ports and count it there. After a reset, 24 vector-mode lines in banks 0 to 2
are allocated one at a time, so lines 0, 4, 8, 12, 16 and 20 take vectors in
pool SRAM 0, since the allocator turns to the next SRAM after every grant.
Every agent shares lines 12, 16 and 20. One port carries the load: vector-mode
hits on lines 0, 4 and 8 between evict cleans of lines 12, 16 and 20, which
the SRAM applies more slowly than they arrive. The other port is the witness
and sends hits of listed pointer sharers in bank 3, which neither write nor
take an in-flight entry, so only ``pool_hold`` can stop it. A round counts the
cycles in which the witness had three or more requests waiting and took none.
It fails if there is no such cycle, if the load port took a request in one of
them, if a vector-mode hit answered after more than 14 cycles, or if the
witness took fewer than eight requests after its last stop. The second round
swaps the ports.

.. list-table::
   :header-rows: 1

   * - load port
     - evict cleans, vector-mode hits
     - latest hit
     - witness stopped, longest stop
     - load port's requests in a stop
     - witness requests after the last stop
   * - 0
     - 47, 48
     - 13 cycles
     - 92 cycles, 13 in a row
     - 0
     - 22
   * - 1
     - 47, 48
     - 13 cycles
     - 92 cycles, 13 in a row
     - 0
     - 22

In a simulation with a probe of the crossbar outside the bench, each of the
100 cycles in which an earlier version of the round stopped the witness was a
cycle in which the crossbar saw ``pool_hold``, and the update queue of SRAM 0
held up to 10 entries. The same probe showed that ``pool_hold`` already rose
for 253 cycles in the ``vector`` run before these rounds, during the sustained
hits of DR29, with no check that could see it. Like the merge stream, the
rounds rely on the allocator's SRAM order and fail, rather than pass, if
lines 0 to 20 do not share an SRAM.
