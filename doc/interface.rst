Interface
=========

This document gives every port of ``betelgeuse_dir``, ``dir_bank`` and
``dir_pool``, the formats of the messages that cross them, the credit rules
and the behaviour in and after reset. Field encodings are defined once, in the
package ``rtl/dir_pkg.sv``; the names below are those of the package. Bit
ranges are given most significant first.

All ports belong to the clock ``clk``. A cycle number *n* in this document is
the clock period during which the combinational work happens; the result is
captured at the rising edge that ends it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - clock, 1.25 ns in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous reset, active low
   * - ``req0_valid``, ``req0_data``
     - in
     - 1, 72
     - west
     - request channel 0
   * - ``req0_credit``
     - out
     - 1
     - west
     - returns one entry of ingress queue 0
   * - ``req1_valid``, ``req1_data``, ``req1_credit``
     - in, in, out
     - 1, 72, 1
     - west
     - request channel 1
   * - ``rsp0_valid``, ``rsp0_data``
     - out
     - 1, 32
     - west
     - response channel 0
   * - ``rsp0_credit``
     - in
     - 1
     - west
     - returns one entry of the receiver's response buffer 0
   * - ``rsp1_valid``, ``rsp1_data``, ``rsp1_credit``
     - out, out, in
     - 1, 32, 1
     - west
     - response channel 1
   * - ``snp_valid``, ``snp_data``
     - out
     - 1, 80
     - south
     - snoop channel
   * - ``snp_credit``
     - in
     - 1
     - south
     - returns one entry of the receiver's snoop buffer
   * - ``ack_valid``, ``ack_data``
     - in
     - 1, 16
     - south
     - acknowledgment channel
   * - ``ack_credit``
     - out
     - 1
     - south
     - returns one entry of the acknowledgment input buffer
   * - ``mh_valid``, ``mh_data``
     - out
     - 1, 56
     - notch
     - miss hint, no flow control
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, low in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - west
     - scan chains; the lowest 4 x ``BANK_CHAINS`` bits are the banks' (``BANK_CHAINS`` each, bank 0
       lowest), the next ``POOL_CHAINS`` the pool's, the last ``TOP_CHAINS``
       the top's own

Messages
--------

Request (``request_t``, 72 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [71:64]
     - opcode
   * - [63:22]
     - line address; [1:0] of it select the bank, [9:2] the set, [41:10] are the tag
   * - [21:16]
     - agent, 0 to 47 valid
   * - [15:0]
     - transaction ID

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - destination
   * - 0x01
     - read shared
     - bank
   * - 0x02
     - read own
     - bank
   * - 0x03
     - evict clean
     - bank
   * - 0x04
     - write back
     - bank
   * - 0x10
     - configuration write
     - pool
   * - any other
     - illegal
     - bank, answered with ``ST_ERR_OPCODE``

A configuration write carries the register number in line-address bits [7:0]
and the value in line-address bits [41:10]. Bits [9:8] are ignored. Register 0
is the recall watermark (11 bits, reset value 8). A value above 1,024 or an
unknown register number is answered with ``ST_ERR_CONFIG`` and changes
nothing. The opcode is checked first, then the agent, and the register and
value of a configuration write last. An illegal opcode is therefore answered
with ``ST_ERR_OPCODE`` whatever its agent, and a legal one with an agent above
47 with ``ST_ERR_AGENT`` whatever its register and value.

Response (``response_t``, 32 bits): transaction ID [31:16], agent [15:10],
status [9:6] and source agent [5:0]. The source is the owner that supplies the
data for the two forward statuses and 0 otherwise.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0x0
     - ``ST_DONE``
     - completed (evict clean, configuration write, a read by the line's
       owner); for a write back from the owner the home agent writes its data
       to memory
   * - 0x1
     - ``ST_SHARED_MEM``
     - shared copy, the home agent supplies data from memory
   * - 0x2
     - ``ST_OWN_MEM``
     - only copy, data from memory, every other copy invalidated
   * - 0x3
     - ``ST_SHARED_FWD``
     - shared copy, data supplied by the owner ``source``
   * - 0x4
     - ``ST_OWN_FWD``
     - only copy, data and ownership supplied by the owner ``source``
   * - 0x5
     - ``ST_DONE_STALE``
     - a write back from an agent that is not the owner: completed, and the
       home agent must drop its data, which is older than memory
   * - 0x8
     - ``ST_ERR_OPCODE``
     - illegal opcode, nothing changed
   * - 0x9
     - ``ST_ERR_AGENT``
     - agent above 47, nothing changed
   * - 0xA
     - ``ST_ERR_CONFIG``
     - unknown register or value out of range, nothing changed
   * - 0xB
     - ``ST_ERR_PARITY``
     - a way of the set failed its parity check, nothing changed

Snoop (``snoop_t``, 80 bits): kind [79:78], target agent [77:72], line address
[71:30], requester [29:24], transaction ID [23:8] and tracker [7:0]. The
requester and transaction ID are those of the request that a forward serves.
In ``SNP_INVALIDATE`` and ``SNP_INVALIDATE_OWNER`` they carry no defined
value.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - the target agent
   * - 0
     - ``SNP_INVALIDATE``
     - drops its shared copy and acknowledges at once (``ACK_INVALIDATED``),
       even with a read of the line outstanding
   * - 1
     - ``SNP_FORWARD_SHARED``
     - as owner, sends the data to the requester, keeps a shared copy,
       acknowledges with the data for memory (``ACK_FORWARDED``), since later
       readers of the shared line read memory
   * - 2
     - ``SNP_FORWARD_OWN``
     - as owner, sends data and ownership to the requester, drops its copy,
       acknowledges (``ACK_FORWARDED``)
   * - 3
     - ``SNP_INVALIDATE_OWNER``
     - as owner, writes its data back with the acknowledgment
       (``ACK_WITH_DATA``) and drops the line

Acknowledgment (``ack_t``, 16 bits): tracker [15:8], agent [7:2] and kind
[1:0] (``ACK_INVALIDATED``, ``ACK_WITH_DATA``, ``ACK_FORWARDED``). An agent
acknowledges each snoop with the kind that the snoop table names, and any other
kind is forbidden. The directory counts every acknowledgment alike, and the
kind is for the home agent.
The tracker's bits [7:5] name the unit (0 to 3 a bank, 4 the pool) and bits
[4:0] the bank's in-flight entry or the pool's recall slot. An agent always
returns the tracker of the snoop it answers.

Miss hint (``hint_t``, 56 bits): opcode [55:48], line address [47:6] and agent
[5:0] of a read shared or read own that found no entry.

Agent rules
-----------

These rules bind the caching agents and are obeyed by the testbench's agent
models.

1. An agent that holds a shared copy answers ``SNP_INVALIDATE`` at once, also
   while it has a read own of the line outstanding.
2. An agent with a read of a line outstanding holds a forward or an
   ``SNP_INVALIDATE_OWNER`` for that line until the response to its read has
   arrived, then serves it. An agent without a copy that receives
   ``SNP_INVALIDATE`` acknowledges it at once. If that agent has a read shared
   of the line outstanding, it uses the data of that read once when it
   arrives and does not keep the line, because the invalidate may have
   overtaken the response. An owner never reads its own line, and serves a
   forward for it at once.
3. An owner that has sent a write back keeps the data, and serves forwards and
   ``SNP_INVALIDATE_OWNER`` for the line, until the write back is answered.
4. Each agent sends at most one request per line at a time, and waits for its
   response before the next one to that line. Agents may have requests to
   different lines outstanding at once, without limit.
5. Snoops to an agent are answered in any order, each exactly once.

Ordering and outcomes at the ports
----------------------------------

Requests from one port are accepted in the order in which they arrived.
Requests from different ports have no defined order between them, also when
they meet on one line. Requests to one line complete in the order of
acceptance: each sees the entry as the earlier ones left it. Reads shared of a
line in vector mode may take effect in either order (specification, rule 2).
Responses leave in no fixed order; the transaction ID and agent identify them.

A request is accepted in the cycle in which the crossbar dispatches it, and
that cycle carries the pulse on ``reqN_credit`` that returns its queue entry.
Every request receives exactly one response, and every read shared or read own
that finds no entry produces at most one miss hint.

Credits and reset
-----------------

Every credit is a one-cycle pulse that returns one buffer entry. A sender
starts with no credit after reset and counts the pulses it receives.

.. list-table::
   :header-rows: 1

   * - channel
     - sender
     - buffer behind the credit
     - pulses after reset
   * - ``req0``, ``req1``
     - outside
     - ingress queue, 8 entries each
     - 8 on each port, once the banks have cleared their SRAMs
   * - ``ack``
     - outside
     - acknowledgment input buffer
     - ``ACK_CREDITS`` (4), once the banks have cleared their SRAMs
   * - ``rsp0``, ``rsp1``
     - the slice
     - outside
     - the receiver's buffer size, at least 1, sent after the receiver's reset
   * - ``snp``
     - the slice
     - outside
     - the receiver's buffer size, at least 1, sent after the receiver's reset

The first eight pulses on a request port announce the ingress queue and mark no
acceptance, so the n-th request on a port is accepted at that port's pulse
n+8. The slice drives no valid and no credit while ``rst_n`` is low or while
the banks clear their SRAMs (256 cycles after the synchronized reset ends), and
ignores ``reqN_valid`` and ``ack_valid`` until it has sent its first credit on
that channel. A sender must not send without a credit. The slice counts
``rsp`` and ``snp`` credits from zero after every reset, so the receiver
returns its buffer size again after each reset of the slice. The sender's
counters of the outside agents are reset with the slice. The ``ack_credit``
pulse that returns the entry of an acknowledgment taken in cycle *n* comes in
cycle *n*\ +3 at the earliest. No latest cycle is promised, because owed
credits leave one a cycle and a pulse waits behind those still owed, such as
the initial credits after reset.

Reset aborts every transaction in flight: no response, snoop or hint is sent
for a request accepted before reset, and all directory state is lost. The
first request after reset is accepted at the ninth pulse of its port.

``mh`` has no flow control. The hint merge holds eight hints and sends one a
cycle. Hints that arrive in a cycle see the hints held at the start of that
cycle, so the hint that leaves in the same cycle frees no place for them. Of
hints that arrive together, the lower-numbered bank's is taken first, and a
hint that finds no place is dropped.

Bank partition ``dir_bank``
---------------------------

The port edge faces the top's spine. Every input is registered at the port and
every output is driven from a register. Inputs are taken in every cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronized reset, active low, used as a synchronous reset
   * - ``bank_id``
     - in
     - 2
     - strapped bank number
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``BANK_CHAINS``, ``BANK_CHAINS``
     - scan
   * - ``req_valid``, ``req_port``, ``req_data``
     - in
     - 1, 1, 72
     - request dispatched by the crossbar, and the top port it came from
   * - ``rsp_valid``, ``rsp_late``, ``rsp_port``, ``rsp_data``
     - out
     - 1, 1, 1, 32
     - response; ``rsp_late`` low for a slotted response
   * - ``rsp_credit``
     - in
     - 1
     - returns one late-response entry, ``BANK_LATE_CREDITS`` at reset
   * - ``vhit_valid``, ``vhit_port``
     - out
     - 1, 1
     - a vector-mode hit sent its add-sharer operation in this cycle
   * - ``sched_free``
     - out
     - 1
     - asks for one cycle without a dispatch
   * - ``sched_stop``
     - out
     - 1
     - asks for no dispatch at all
   * - ``init_done``
     - out
     - 1
     - the SRAMs are cleared
   * - ``snp_valid``, ``snp_data``
     - out
     - 1, 80
     - snoop, sent with a credit
   * - ``snp_credit``
     - in
     - 1
     - returns one snoop-arbiter entry, ``BANK_SNP_CREDITS`` at reset
   * - ``ack_valid``, ``ack_data``
     - in
     - 1, 16
     - acknowledgment whose tracker names this bank
   * - ``mh_valid``, ``mh_data``
     - out
     - 1, 56
     - miss hint, no flow control
   * - ``pq_valid``, ``pq_data``
     - out
     - 1, ``PQ_W``
     - pool operation (``pool_op_t``), sent with a credit
   * - ``pq_credit``
     - in
     - 1
     - returns one pool-relay entry, ``PQ_CREDITS`` at reset
   * - ``pr_valid``, ``pr_data``
     - in
     - 1, ``PR_W``
     - pool message to this bank (``pool_msg_t``)
   * - ``rcl_valid``, ``rcl_data``
     - out
     - 1, ``RCL_W``
     - answer to a recall block (``recall_answer_t``), no credit

Internal credit counters reset to the size of the buffer behind them, which
the package gives; the top's buffers are empty at the same edge, because the
reset synchronizer gives every partition the same reset depth.

Timing of the bank channel. Cycle *n* is the clock period in which a stage
computes; its register is loaded at the edge that ends cycle *n* and drives its
output in cycle *n+1*. A request dispatched in cycle 0 loads the top's channel
register at the end of cycle 0 and the bank's input register at the end of
cycle 1. The bank presents the SRAM address in cycle 2, compares tags in
cycle 3 and loads its output register at the end of cycle 4. A bank output
loaded at the end of cycle *k* loads the top's channel register at the end of
cycle *k+1*, and the crossbar acts on it in cycle *k+2*. So a ``sched_free``
pulse loaded at the end of cycle *k* keeps the crossbar from dispatching to
the bank in cycle *k+2*, and the bank's SRAM port is free in cycle *k+4*, the
cycle in which that missing request would have presented its address. A
``vhit_valid`` loaded at the end of cycle 4 makes the crossbar hold back one
dispatch of port ``vhit_port`` in cycle 6, which frees the response slot of
cycle 13 on that port.

Slotted responses are those that the decision stage forms in the lookup's own
cycle 4: the crossbar reserved the response slot on the request's port at
dispatch. Every other response from a bank is late (``rsp_late`` high): it
needs a credit and the response merge places it in a free slot. A bank drives
one response in a cycle at most, and a slotted one wins.

A bank sends one pool operation in a cycle at most, each with a relay credit.
The add-sharer of a vector-mode hit is loaded into the output register at the
end of the hit's cycle 4 and goes ahead of all other operations. Any other
operation waits in its in-flight entry until it is sent: allocations,
remove-sharers, invalidate-alls, frees, and add-sharers decided without a
credit. The cycle in which such a queued operation leaves is not defined. The
bank may hold it in a cycle in which it has a credit and sends nothing, and
does so in each cycle whose decision takes a read shared of a vector-mode
entry, also when that read waits and sends no add-sharer. A queued operation
leaves with a credit, never in a cycle that sends an add-sharer from cycle 4,
and after the operations of its line that ordering rule 2 makes it wait for.
No latency bound applies to it, and a check at the ports must not expect it
in the first cycle that has a credit.

Pool partition ``dir_pool``
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``POOL_CHAINS``, ``POOL_CHAINS``
     - scan
   * - ``req_valid``, ``req_port``, ``req_data``
     - in
     - 1, 1, 72
     - configuration write dispatched by the crossbar
   * - ``rsp_valid``, ``rsp_port``, ``rsp_data``
     - out
     - 1, 1, 32
     - slotted response to a configuration write, cycle 4 after its dispatch
   * - ``vrsp_valid``, ``vrsp_port``, ``vrsp_data``
     - out
     - 2, 2, 64
     - two lanes of responses to vector-mode hits; lane *i* uses bit *i* and
       ``vrsp_data[32*i +: 32]``
   * - ``pq0_valid``, ``pq0_bank``, ``pq0_data``
     - in
     - 1, 2, ``PQ_W``
     - pool operation from the relay, lane 0
   * - ``pq1_valid``, ``pq1_bank``, ``pq1_data``
     - in
     - 1, 2, ``PQ_W``
     - pool operation from the relay, lane 1, never the same bank as lane 0
   * - ``pr_valid``, ``pr_data``
     - out
     - 4, 4 x ``PR_W``
     - one message to each bank; bank *b* uses bit *b* and
       ``pr_data[PR_W*b +: PR_W]``; ``PR_WAKE`` is sent to all four together
   * - ``rcl_valid``, ``rcl_data``
     - in
     - 4, 4 x ``RCL_W``
     - recall answers, one lane a bank
   * - ``snp_valid``, ``snp_data``
     - out
     - 1, 80
     - invalidates of the engine, sent with a credit
   * - ``snp_credit``
     - in
     - 1
     - returns one snoop-arbiter entry, ``POOL_SNP_CREDITS`` at reset
   * - ``ack_valid``, ``ack_data``
     - in
     - 1, 16
     - acknowledgment whose tracker names the pool
   * - ``pool_hold``
     - out
     - 1
     - an update queue can take only the operations already dispatched:
       stop dispatches to the banks
   * - ``init_done``
     - out
     - 1
     - the pool SRAMs are cleared

The pool takes both operation lanes in every cycle; no operation waits at its
input. A configuration write dispatched in cycle 0 loads the pool's input
register at the end of cycle 1, and its slotted response loads the pool's
output register at the end of cycle 4, as a bank's does. An operation that a
bank loads into its output register at the end of cycle *k* loads the relay
register at the end of cycle *k+1* and the pool's input register at the end of
cycle *k+2*, unless it waits in the relay behind other operations. A message
that the pool loads into its output register at the end of cycle *k* loads
the relay register at the end of *k+1* and the bank's input register at the
end of *k+2*. A vector-mode hit response goes from the pool's output register
straight to the response merge beside it, which can place it on the port in
the following cycle.
