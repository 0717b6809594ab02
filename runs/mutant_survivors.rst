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

Two pool mutants still survive.

* Entry 12 of update queue 1 left out of the reset. The entry is always
  written before it is read, and its stale value reaches only the SRAM's
  address and data pins while the SRAM is disabled. No test can observe it.
* The merge condition of removals inverted. A removal and an addition to the
  same vector never wait in one queue together, because the bank holds the
  read behind the pending removal, so the mutant only stops two additions
  from merging. It costs throughput: one vector in SRAM 3 took 192 hits in
  400 cycles against 213. No stated bound covers this, and the bench does not
  test it.

Several ``corners`` cases depend on the implementation's order of
allocation, recall slots and relay lanes and on the victim pointer being 0
after reset. The recalled-victim rounds fail the run if none of them reaches
its case. The write burst and the exhaust burst do not check that they
reached theirs. A probe showed that they did, and it was then removed.
The bench's runs take 6.1 s (bank), 6.1 s (pool) and 7.4 s (top) together,
under the 40 s limit, and random seeds 1 to 50 pass.
