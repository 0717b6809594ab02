Mutant survivors of the partitions
==================================

The sign-off command's mutant draw over each partition's own modules caught
24 (bank) and 25 (pool) of 30 at commit c2d915d, against a bar of 26. The
bench reached every surviving mutant but did not observe its effect. The RTL
was not changed. A new run, ``+test=corners``, and one more step of
``exhaust`` were added, each starting from a reset, so that the allocation
order, the victim pointer, the in-flight entry numbers and the recall slots
are known::

    signoff run signoff/dir_bank.toml -j 4 --only mutants --out build/h_mut_bank
    signoff run signoff/dir_pool.toml -j 4 --only mutants --out build/h_mut_pool

Both failed only on the pending rows, which had nothing left under them and
are removed.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before and after
     - bar
   * - ``dir_bank``
     - 24 of 30
     - 30 of 30
     - 14 of 20
     - 26 and 14
   * - ``dir_pool``
     - 25 of 30
     - 28 of 30
     - 14 of 20
     - 26 and 14

.. list-table:: Survivors and the tests that now catch them
   :header-rows: 1

   * - mutant
     - test
   * - bank: clock gate of write-buffer entry 5, test enable stuck at 1
     - ``corners``: ten pointer additions to ten sets of bank 0 fill six
       write-buffer entries; entry 5 is overwritten and the read-own probes
       after it fail
   * - bank: pool-credit input register stuck at 1
     - ``exhaust``: with the pool empty, eight allocations wait in every bank
       and each freed vector resends them from all four at once; bank 0
       overflows its relay buffer and the relay's assertion fires
   * - bank: bit 6 of the claimed-way mask
     - ``corners``: ways 0 to 5 of a set are under recall, so a miss must
       evict way 6, and the evicted line is checked
   * - bank: an in-flight action bit stuck at 0
     - ``corners``: a miss whose vector-mode victim is recalled between the
       victim choice and its invalidate-all must resume the eviction, not
       replay it; the mutant sends a second hint
   * - bank: the early-response load stuck at 0
     - ``corners``: a miss replays behind the eviction of its own line and must
       be answered while its new victim's acknowledgment is held, repeated
       with zero to three entries busy so that entry 4 takes it
   * - bank: way 2 of the vector-read select
     - ``corners``: a vector hit in each of the eight ways while plain hits
       fill the port, each answered in 13 cycles (14 under the mutant)
   * - pool: slot 3's recall flag in the retry check
     - ``corners``: the same victim case with the recall in slot 3 and the
       invalidate-all on relay lane 1
   * - pool: bit 33 of the removal mask
     - ``corners``: all 48 agents read one vector-mode line in each pool SRAM,
       all but one evict, and the last one's read own must send no invalidate
   * - pool: slot 3's requester bit 4
     - ``corners``: the recalled victim has agent 47 as a sharer, whose
       invalidate must arrive

Two pool mutants survived that draw.

* Entry 12 of update queue 1 left out of the reset. The entry is always
  written before it is read, and its stale value reaches only the SRAM's
  address and data pins while the SRAM is disabled. No test can observe it.
* The merge condition of removals inverted. A removal and an addition to the
  same vector never wait in one queue together, because the bank holds the
  read behind the pending removal, so the mutant only stops two additions
  from merging. It costs throughput: one vector in SRAM 3 took 192 hits in
  400 cycles against 213.

Merge of two additions
----------------------

The specification now bounds the merge (Pool operations): additions to one
vector that arrive one a cycle occupy at most three entries of a queue that no
other operation uses, so a stream of vector-mode hits on one line never raises
``pool_hold``. The ``vector`` run checks it at the ports. Port 0 sends
vector-mode hits on one line, six back to back between its hold-backs, while
port 1 sends plain hits to the other three banks, which are stopped only by
``pool_hold``. The run fails if port 1 takes no request in a cycle while three
or more of its requests wait. This is done for eight lines in turn. With the
merge, port 1 is never stopped. With the mutant, which sits in queue 3, the
two lines whose vectors are in SRAM 3 stop port 1 for 8 cycles each and the
run fails. The ports do not show which SRAM a vector is in. The eight lines
are allocated one at a time after a reset, and they land two in each SRAM
only because the allocator moves to the next SRAM after every grant.

The draws were repeated on the new bench at the same seed, at commit
2b787e7::

    signoff run signoff/dir_bank.toml -j 6 --only bench,coverage,mutants --out build/h_bench/bank
    signoff run signoff/dir_pool.toml -j 6 --only bench,coverage,mutants --out build/h_bench/pool
    signoff run signoff/betelgeuse_dir.toml -j 6 --only bench,coverage,mutants --out build/h_bench/top

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
     - bar
   * - ``dir_bank``
     - 30 of 30
     - 30 of 30
     - 14 of 20
     - 14 of 20
     - 26 and 14
   * - ``dir_pool``
     - 28 of 30
     - 29 of 30
     - 14 of 20
     - 15 of 20
     - 26 and 14
   * - ``betelgeuse_dir``
     - 26 of 30
     - 26 of 30
     - 19 of 20
     - 19 of 20
     - 26 and 14

``vector`` catches the merge mutant. ``exhaust`` now also catches a pool
control mutant that survived before (the second push of queue 2 inverted): a
recall of one of the lines that now refill the pool invalidates an agent that
is not a sharer.

The pool's survivor left is entry 12 of update queue 1 without its reset, for
the reason given above. The six bank control survivors, the pool's other four
control survivors and the top's five survivors are the same mutants as
before. At the top the ``parity`` run takes the place of ``random`` with seed
4, since a bench has twelve runs at most, and the top's scores and coverage
(99.54% of lines, 98.52% of branches) are unchanged.

Directed cases that may miss their case
---------------------------------------

The directed cases of ``races``, ``vector``, ``exhaust`` and ``corners``, and
those of ``recall`` for DR8, DR21 and DR24, now count the condition they aim
at from the ports and fail when the count falls short (run record
``bench_directed_counts``). The write burst counts the writes that the write
buffer must have held at once (6), and the exhaust steps count the
allocations waiting with the pool empty. The ``corners`` rounds read the
in-flight entry and the recall slot from the snoop trackers rather than
assuming an order. The pool SRAM of a vector and the relay lane of an
operation are not visible at the ports, so the removal round and the
recalled-victim rounds still rely on the allocator's and the relay's order,
as their comments say.

The bench's runs take 7.4 s (bank), 7.2 s (pool) and 9.2 s (top) together in
the sign-off command, under the 40 s limit, and random seeds 1 to 50 pass.

The crossbar's stop on pool_hold
--------------------------------

The top's survivor ``~pool_hold`` stuck at 1 (``top_crossbar.sv``, line 144,
in ``target_ready``) lets the crossbar dispatch to banks while ``pool_hold``
is high. ``pool_hold`` did rise in the ``vector`` run, during the sustained
hits of DR29, but nothing that the run checked changed when a dispatch went
through it. The mutant does not lift the stop for every bank. Repeated from
the draw's own files, it still stopped the bank 3 witness of the new rounds
(104 cycles against 92), and it survived a first version of the rounds that
checked the witness alone.

The ``vector`` run now ends with the pool hold rounds of the run record
``bench_directed_counts``. A round fails if the load port takes a request in a
cycle in which ``pool_hold`` stops the witness port, and that catches the
mutant. The draw is unchanged.

On the frozen RTL the ``corners`` run failed its relay backlog round (run
record ``relay_backlog``), and the sign-off command then judges no mutant, so
the draw was first repeated without that round
(``build/signoff/top_hold2.ci``). With the relay's buffers changed, the round
passes and the draw ran on the whole bench at commit dfb1719::

    signoff run signoff/betelgeuse_dir.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/top.pre

    PASS  bench        15 of 15 items passed, 92 s
    PASS  coverage     5 of 5 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 603 s

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before and after
     - bar
   * - ``betelgeuse_dir``
     - 26 of 30
     - 27 of 30
     - 19 of 20
     - 26 and 14

Mutant 21 (``rtl/top_crossbar.sv:144: '~pool_hold' stuck at 1``) is caught by
``test=vector``. The top's survivors left are the three others of the all draw
(``bank_decision.sv:244``, ``bank_inflight.sv:316`` and ``pool_ops.sv:115``)
and the control survivor in the pool engine (``pool_engine.sv:402``), as
listed before. Coverage rose from 99.54% to 99.90% of lines and from 98.52%
to 99.02% of branches. The new rounds reach three points that no run had
reached: a remove-sharer under recall (``pool_ops.sv:124``) and the crossbar's
hold-back of a starved response (``top_crossbar.sv:133`` and ``:135``).

The due path of release 1.1
---------------------------

The relay, merge and crossbar changes of commit 5301d86 move the top's draw,
which the sign-off command takes from the RTL. In the whole sign-off at
commit d241c2b the top's all draw caught 26 of 30 and the control draw 19 of
20, with two mutants proved equivalent. Three survivors are those listed
above (``bank_decision.sv:244``, ``bank_inflight.sv:316``,
``pool_ops.sv:115``), as is the control survivor (``pool_engine.sv:402``).
The fourth is new:

    survivor 10 (all): rtl/top_relay_buffer.sv:100: u_relay.g_bank[0].u_buffer.reach[5] stuck at 0 in 'reach <= (FILL_W+2)'(DEPTH)', in the logic of u_relay.g_bank[0].u_buffer.give

``reach`` is the buffer's fill after the cycle's departures, plus the credits
that the bank may still spend, plus one. The fill is at most eight, which the
assertion ``queue_has_room`` checks, and the credits at most four, so
``reach`` never exceeds 13 and its bit 5 (32) is 0 in every reachable state.
The mutant changes no value that the design can reach, so no run can catch
it, and it stays a survivor: the sign-off command marked the two mutants of
the reset copies equivalent, but not this one. The draw and the design were
not changed.
