In-flight table size
====================

The plan sizes a bank at 21,000 cells with 16 in-flight entries and accepts
8 to 24. The complete bank RTL (commit 0f02a84, the first synthesis of every
unit) was synthesized by the project's synthesis script and constraints at
three values of ``INFLIGHT``, each from a copy of ``rtl/`` with only the
parameter's default changed.

.. list-table::
   :header-rows: 1

   * - INFLIGHT
     - cells
     - LVT share
     - cell area (um2)
     - ideal-clock WNS before placement (ps)
   * - 8
     - 22,086
     - 8.2 %
     - 8,698
     - -75.7
   * - 16
     - 31,441
     - 10.4 %
     - 9,950
     - -112.7
   * - 24
     - 41,854
     - 10.5 %
     - 11,357
     - -83.6

Each entry costs about 1,200 cells: the line address, set, way, waiting links
and pending counts of an entry are compared against every lookup in cycle 2
and against every other entry at retirement, so the match logic grows with
the table. No value of the range reaches 21,000; 8 is the nearest, at 5% over
the estimate, and is the default of ``dir_bank``. The ideal-clock figures are
taken before buffering and sizing and only show that no value breaks the
clock by far; placement timing is recorded in the placement runs.

The other levels at their first complete synthesis, with the same script:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - estimate
   * - ``dir_bank`` (INFLIGHT 8)
     - 22,086
     - 21,000
   * - ``dir_pool``
     - 28,055
     - 20,000
   * - ``betelgeuse_dir`` own logic
     - 19,369
     - 12,000

The pool is 40% over its estimate. Its 1,024-bit free map with four ready
indices, the eight recall slots with their 48-bit vectors and request fields,
and 80 update-queue entries of 20 per SRAM (the depth that keeps every
accepted vector-mode hit inside its bound, see the specification) hold about
5,400 flops. The top is 61% over. Its two eight-entry ingress queues of 72-bit
requests, the channel registers in both directions for five partitions, the
relay buffers of four operations per bank, the merge queues and the hint
queue hold about 7,300 flops, every one with a synchronous reset. Nothing was
padded or cut to move these figures.

Release 1.1 gives the relay an eight-operation buffer behind a register at
each bank's pins, keeps each bank's dispatches of the last five cycles and
adds a due-response queue per port to the merge (run record
``relay_backlog``). The top's flops rose from 7,272 to 10,344 and its
synthesized cells from 22,074 to 25,399 (whole sign-off at commit d241c2b),
112% over the estimate. The partitions did not change.
