Interface
=========

The multicast group resolver ``mgr_top`` accepts up to two multicast lookups per
``core_clk`` cycle on its west edge and returns up to two copy descriptors per cycle on
its east edge. Tables are written over a register ring on ``ring_clk``. This chapter
gives what is seen at the ports of ``mgr_top`` and of the bank partition ``mgr_bank``,
the table layout, and the outcome wherever two requests meet on one resource. It is
written to verify from.

Top ports
---------

All times are in ``core_clk`` cycles unless a port is on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - 1
     - 
     - core-domain reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - 
     - 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - 
     - ring-domain reset, active low, asserted asynchronously
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - core
     - lookup request on lane 0 or 1
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - core
     - lane can take a request in this cycle (registered)
   * - ``reqN_mgid``
     - in
     - 128
     - core
     - multicast GID
   * - ``reqN_pkey``
     - in
     - 16
     - core
     - P_Key; bit 15 is the membership bit
   * - ``reqN_sl``
     - in
     - 4
     - core
     - service level of the packet
   * - ``reqN_src_port``
     - in
     - 7
     - core
     - ingress port of the packet
   * - ``reqN_handle``
     - in
     - 16
     - core
     - packet handle, returned on every descriptor
   * - ``desc0_valid``, ``desc1_valid``
     - out
     - 1
     - core
     - descriptor on lane 0 or 1 (no ready)
   * - ``descN_port``
     - out
     - 7
     - core
     - egress port
   * - ``descN_lrh``
     - out
     - 64
     - core
     - new local route header, byte 0 in bits 63:56
   * - ``descN_vcrc``
     - out
     - 16
     - core
     - VCRC state after the eight LRH bytes
   * - ``descN_handle``
     - out
     - 16
     - core
     - handle of the request
   * - ``descN_last``
     - out
     - 1
     - core
     - final descriptor of the request
   * - ``descN_drop``
     - out
     - 1
     - core
     - no copy is made for this descriptor
   * - ``descN_count``
     - out
     - 8
     - core
     - copies of the request after masking (0 to 127)
   * - ``desc_credit_init``
     - out
     - 1
     - core
     - high from reset until the egress credit counters take returns
   * - ``credit_return``
     - in
     - 128
     - core
     - bit N returns one credit of egress port N in this cycle
   * - ``link_state``
     - in
     - 128
     - core
     - bit N is set while the link of egress port N is up (level)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring
     - ring words into the block
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - every ring node is out of reset (registered)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring
     - ring words back out of the block
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - scan shift enable and test mode; both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - 
     - scan chains (see the chain plan in the specification)

``N`` is 0 or 1. A request is accepted at a rising edge of ``core_clk`` where ``reqN_valid``
and ``reqN_ready`` are both 1. A descriptor is delivered at each rising edge where
``descN_valid`` is 1. The two lanes are equal, and a lane's requests are independent of
the other lane's.

Port budgets
~~~~~~~~~~~~

Delays outside the block, counted from the mean clock arrival at the block's registers.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay (min, max)
     - output delay (min, max)
   * - ``req*``
     - func
     - 0, 376 ps
     - 0, 376 ps
   * - ``credit_return``
     - func
     - 0, 470 ps
     - 
   * - ``desc*``
     - func
     - 
     - 0, 470 ps
   * - ``link_state``
     - func
     - 0, 518 ps
     - 
   * - ``ring_in*``, ``ring_out*``
     - func
     - 0, 2.25 ns
     - 0, 2.25 ns
   * - ``scan_*``
     - func
     - 0, 40% of the period
     - 0, 40% of the period
   * - every port
     - shift (10 ns on both clocks)
     - 0, 4.0 ns
     - 0, 4.0 ns

Lookup
------

Hash
~~~~

The block holds eight banks of 256 buckets of two ways, 4,096 groups in all. Let ``x`` be
the 143-bit vector ``{pkey[14:0], mgid[127:0]}``. The hash is the exclusive OR of its
thirteen 11-bit slices,

``h = x[10:0] ^ x[21:11] ^ ... ^ x[142:132]``

and the request goes to bank ``h[2:0]``, bucket ``h[10:3]``. The membership bit
``pkey[15]`` is left out, so full and limited members of one group meet in one bucket.
Software places groups with the same function.

Match
~~~~~

Way ``w`` of the bucket matches when all of these hold:

- its valid bit is set,
- its tag equals ``mgid``,
- its stored P_Key equals ``pkey[14:0]``,
- its member bit or ``pkey[15]`` is set.

A way with valid clear and member set is retired after memory test and never matches.
When both ways match, way 0 is taken. When neither matches, the request is a miss.

Copies
~~~~~~

For a match on way ``w`` the egress bitmap of the way is masked by ``link_state`` as the
bank sees it and by clearing bit ``src_port``. The copy count ``count`` is the number of
set bits left. One descriptor is sent for each set bit ``p`` in ascending order of ``p``:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``port``
     - ``p``
   * - rank ``r``
     - number of set bits of the unmasked bitmap below bit ``p``
   * - MLID index
     - ``(pointer + r) mod 2048``
   * - ``DLID``
     - MLID list entry at the index
   * - ``SL``
     - the way's group SL if its SL override bit is set, else the request's ``sl``
   * - ``VL``
     - entry ``SL`` of the SL-to-VL map of port ``p``
   * - ``SLID``
     - port LID of port ``p``
   * - ``handle``, ``count``
     - from the request and the masking
   * - ``last``
     - 1 on the descriptor of the highest set bit
   * - ``drop``
     - 0, unless the link of ``p`` is down at the merge (see below)

A miss, or a match whose mask leaves no bit set, gives a single drop descriptor:
``drop`` 1, ``last`` 1, ``count`` 0, and ``port``, ``lrh`` and ``vcrc`` all zero. Every
accepted request therefore yields at least one descriptor, and exactly one with ``last``
set.

Local route header
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``lrh`` bits
     - byte
     - content
   * - 63:60
     - 0
     - VL, ``{1'b0, VL[2:0]}``
   * - 59:56
     - 0
     - LVer, 0
   * - 55:52
     - 1
     - SL
   * - 51:50
     - 1
     - reserved, 0
   * - 49:48
     - 1
     - LNH, ``2'b11``
   * - 47:32
     - 2, 3
     - DLID
   * - 31:27
     - 4
     - reserved, 0
   * - 26:16
     - 4, 5
     - PktLen, 0
   * - 15:0
     - 6, 7
     - SLID

PktLen is not known to the block. The egress fills it in and adds its term to the VCRC,
which is linear.

VCRC seed
~~~~~~~~~

``vcrc`` is the state of the CRC with polynomial 0x100B after the 64 bits of ``lrh``,
starting from 0xFFFF. The bits are taken from bit 63 down to bit 0, and each step is

``feedback = crc[15] ^ bit; crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h100B : 16'h0000)``

with no reflection and no final inversion. The egress continues the same register over
the rest of the packet.

Egress credits
--------------

The block keeps one credit counter per egress port, 6 bits wide. The counters are zero
after reset. ``desc_credit_init`` is 1 from reset until the counters take returns, and
falls at most 16 cycles after ``rst_n`` rises, once the counters have left reset. While it
is 1, ``credit_return`` is ignored. Each cycle, bit N of ``credit_return`` adds one credit to port N.

A descriptor with ``drop`` 0 takes one credit of its port when it is sent. It is sent only
while its port holds a credit, and the two lanes send to one port in the same cycle only
when the port holds two. A drop descriptor needs no credit.

Each VL queue announces, after ``desc_credit_init`` falls, only the slots that are free
at that moment, and then returns one credit for each descriptor that it drains. The
credits held by the block plus the slots occupied in a queue never exceed the queue's
depth, which is at most 63. Whether a credit returned at an edge can cover a descriptor
sent at that same edge is free. No descriptor is sent without a credit returned at or
before its edge.

Link state
----------

``link_state`` is a level. The bank masks the bitmap with the value it sees at its match
stage (B3). The response crossbar registers ``link_state`` once more at the east end, and
a copy whose port is down there when it reaches the merge is sent as a drop descriptor.
It keeps its ``port``, ``lrh``, ``vcrc``, ``handle``, ``count`` and ``last``, takes no
credit, and needs none. A copy waiting on a port whose link goes down is therefore never
held.

A change of ``link_state`` reaches the banks' match stage 3 cycles after it is sampled at
the north edge, and the merge 3 cycles after. For a port whose link changes while a
request is in flight, either outcome (masked out, sent, or sent as a drop) is correct. The
outcome is exact for ports whose link state is stable from acceptance of the request until
its last descriptor.

Order
-----

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - descriptors of one request
     - ascending port order, ``last`` on the final one
   * - requests of one lane to one bank
     - resolved in order of acceptance
   * - requests of both lanes to one bank in one cycle
     - one per cycle; the lanes take turns (round robin per bank); the order between the lanes is free
   * - requests to different banks
     - no order between them
   * - two lanes sending to one egress port in one cycle
     - only when the port holds two credits; otherwise one waits
   * - two buffered descriptors of different banks for different ports, each port holding a credit
     - both leave in one cycle
   * - two buffered descriptors of different banks for one port, no other descriptor waiting, the port holding two credits returned at least three edges earlier and no descriptor sent to it at the edge before
     - both leave at one edge, in either lane order
   * - head descriptors of several banks that can leave
     - taken in round-robin order of the banks; each is sent within 7 cycles
   * - a descriptor waiting on credits
     - holds its bank's later descriptors; other banks go on
   * - a lane whose oldest request waits on its bank
     - later requests of that lane to other banks may go ahead of it

A lane holds up to four requests. It issues its oldest request whose bank has a lookup
credit and is not taken by the other lane in that cycle.

Latency and throughput
----------------------

Latency is counted from the rising edge that accepts a request to the rising edge that
launches its first descriptor onto ``descN_*``. A receiver sampling at rising edges sees
the descriptor one edge later. Without contention and with credits available, the latency
is 12 cycles for every bank. The bound is 14.

The block accepts two requests per cycle and sends two descriptors per cycle when the
requests spread over the banks. A bank resolves one request per cycle and sends one copy
per cycle. The source port is always masked, so a group of 128 members gives 127 copies and
holds its bank for 127 cycles, while other banks go on.

Tables and the ring
-------------------

Table layout
~~~~~~~~~~~~

Each bank has eight tables, written over the ring and read only by lookups.

.. list-table::
   :header-rows: 1

   * - table
     - name
     - rows
     - row content
   * - 0
     - tag, way 0
     - 256
     - MGID, 128 bits
   * - 1
     - tag, way 1
     - 256
     - MGID, 128 bits
   * - 2
     - status
     - 256
     - way ``w`` in bits ``17w+16:17w``: P_Key[14:0] in 14:0, member in 15, valid in 16
   * - 3
     - bitmap, way 0
     - 256
     - egress bitmap, bit N for port N
   * - 4
     - bitmap, way 1
     - 256
     - egress bitmap
   * - 5
     - list pointer
     - 256
     - way ``w`` in bits ``16w+15:16w``: pointer in 10:0, group SL in 14:11, SL override in 15
   * - 6
     - MLID list
     - 256
     - entries ``8r`` to ``8r+7``, entry ``8r+i`` in bits ``16i+15:16i``
   * - 7
     - port table
     - 128
     - egress port ``p``: SL-to-VL map in 47:0 (VL of SL ``s`` in ``3s+2:3s``), port LID in 63:48

The row of a table is its bucket, except for the MLID list (entry index divided by 8) and
the port table (egress port; row bit 7 is ignored). Bits above a table's width are ignored.
The tables have no reset, so every row that a lookup can reach must be written before use.

Ring words
~~~~~~~~~~

The ring carries frames of 32-bit words. A word is transferred at each rising edge of
``ring_clk`` where ``ring_in_valid`` is 1. Words of a frame may be separated by idle
cycles. The first word is the header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - opcode
     - 1 write, 2 fence, 3 status; any other value is a one-word frame passed on unchanged
   * - 27:25
     - position
     - ring position of the target bank
   * - 24:22
     - table
     - table number (write)
   * - 21:14
     - row
     - row (write)
   * - 13:2
     - reserved
     - 0, passed on unchanged
   * - 1:0
     - result
     - 0 as sent; the target writes 1 (accepted) or 2 (refused)

A write frame is the header and four data words, the row's bits 31:0 first. A fence frame
is the header alone. A status frame is the header and one word, which the target replaces
with its status. The target of a status frame always writes result 1. In fence and status
frames, table and row are ignored and passed on unchanged.

The ring runs from the north port through the banks in the order 0, 1, 2, 3, 7, 6, 5, 4 and
back to the north port. Ring position ``k`` is the ``k``-th bank in that order, so
positions 0 to 7 name banks 0, 1, 2, 3, 7, 6, 5 and 4. For a write, fence or status frame
whose result is 0, each bank takes the frame if its position is 0 and otherwise passes it
on with the position decremented. Other frames pass unchanged. Every frame returns on ``ring_out_*``, in order and with
gaps kept: a word taken at ``ring_in_*`` at edge ``t`` leaves on ``ring_out_*`` so that
it is sampled at edge ``t + 18``. Data words are passed on unchanged.

Status word:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - busy
     - a write or fence taken by this bank has not completed
   * - 1
     - core reset
     - the bank's core domain is in reset
   * - 2
     - refused
     - a write or fence was refused since the last status frame to this bank
   * - 31:3
     - 
     - 0

Commands
~~~~~~~~

A bank holds one command (write or fence) at a time. It refuses a write or fence, and
ignores its data words, when it is busy or its core domain is in reset. A refused command
has no effect, and software sends it again.

A write is performed once, some cycles after the frame is taken. It is complete when a
later status frame shows busy clear. While the core domain is out of reset, a write is
performed, and busy clears, at most 4 ring cycles after the bank takes its last data word,
so a status frame sent after the write frame has come back on ``ring_out`` shows it
complete. A write to a lookup table (0 to 5) takes one cycle of
the memories, and the lookup that meets it waits one cycle. A write to the MLID list is
announced one cycle ahead and holds the copy engine for one cycle, so a walk loses one
cycle and no copy reads a half-written row. A write to the port table does not disturb
lookups. A read and a write of one port-table row in one cycle return the old entry.

A lookup reads each table at one moment. For a write and a lookup that meet on one row,
the lookup sees either the whole old row or the whole new row of each table, and which
one is free. Writes to several tables are not atomic, and a request waiting in the copy
engine reads the MLID list and the port table long after its match.

A fence completes when every request that passed the bank's memory stage (B1) before the
fence was taken has sent its last descriptor from the bank. Software changes a group in
this order:

#. clear the valid bits of its way (table 2),
#. send a fence to the bank and wait for busy clear,
#. rewrite the way's tag, bitmap, pointer and list entries,
#. set the valid bits.

Retiring a way after memory test writes valid 0 and member 1. Such a way never matches.
The pointer plus rank wraps at 2,048, so a list may run past the last row into row 0.

Reset
-----

Each reset is synchronized once at the top and reaches every bank through the same number
of register stages, so all logic of a domain leaves reset in the same cycle. Both resets
must be held for at least 16 cycles of their own clock, with that clock running. At
power-up they must be low together for at least 48 ring cycles. The scan inputs must be 0
in functional mode.

.. list-table::
   :header-rows: 1

   * - event
     - what is seen
   * - ``rst_n`` low
     - ``reqN_ready`` 0, ``descN_valid`` 0, ``desc_credit_init`` 1 from at most 4 cycles after the fall; requests and descriptors in flight are lost
   * - ``rst_n`` rises
     - ``reqN_ready`` rises within 16 cycles; ``desc_credit_init`` falls within 16 cycles, and credits start from zero
   * - ``rst_n`` alone
     - tables keep their contents; the ring goes on; writes and fences to the banks are refused until their core domain has left reset; a command taken before the reset is held and performed after it
   * - ``ring_rst_n`` low
     - ``ring_in_ready`` 0 and ``ring_out_valid`` 0 within 4 ring cycles; frames in flight or half taken are lost; a command whose last word a bank has taken is kept, and status frames to that bank show busy until it has been performed; the refused bit is cleared
   * - ``ring_rst_n`` rises
     - ``ring_in_ready`` rises at the sixth rising edge of ``ring_clk`` after the release, once every ring node is out of reset
   * - ``ring_rst_n`` alone
     - lookups and descriptors go on; a command taken before the reset is performed once, and a fence still waits for its lookups; no write is invented
   * - both low together for less than 32 ring cycles
     - a command taken before the resets is kept, status frames show busy until it has been performed, and it is performed once after the core reset
   * - both low together for 41 ring cycles or more, as at power-up, in either release order
     - every bank drops a command taken but not performed, and its status shows busy 0
   * - both low together for 32 to 41 ring cycles
     - either of the two outcomes above, decided for each bank

Counts start at the first rising edge of the reset's own clock after the reset port
changes, which is edge 1: the outputs named show their reset values from edge 4, and
``reqN_ready`` rises and ``desc_credit_init`` falls by edge 16.

The count starts at the first rising edge of ``ring_clk`` after ``ring_rst_n`` rises,
which is edge 1. A rise inside the synchronizer's recovery and removal window may be
taken one edge later, and ``ring_in_ready`` then rises at the seventh edge. It never rises
before the sixth.

The sender starts a frame only while ``ring_in_ready`` is 1, and sends again any frame
that a ring reset cut. A bank performs a write or fence whose last word it took before the
cut all the same, so the copy sent again is refused while that command is open, or else
writes the same row a second time. The core domain takes requests in the first cycle that
``reqN_ready`` is 1. The first lookup credits reach the request lanes a few cycles after
release, so a request taken then waits in its lane until its bank has a credit.

Bank partition
--------------

The bank ``mgr_bank`` is hardened once and placed eight times. All its pins are on one
edge, which faces the spine in both rows. Every functional input goes to a register with
at most a buffer between, and every output comes from a register, so one netlist meets its
port budgets in every placement. The scan inputs are the exception: ``scan_en`` drives the
clock gates' test enables and the scan flops directly.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - resets, already synchronized, registered once more in the bank
   * - ``lkp_valid``
     - in
     - 1
     - lookup for this bank, at most one per cycle
   * - ``lkp_bucket``
     - in
     - 8
     - bucket, ``h[10:3]``
   * - ``lkp_mgid``, ``lkp_pkey``, ``lkp_sl``, ``lkp_src_port``, ``lkp_handle``
     - in
     - 128, 16, 4, 7, 16
     - request fields
   * - ``lkp_credit``
     - out
     - 1
     - one pulse each time a request enters the copy engine; ``RQ_DEPTH + LKP_BUFFER`` pulses after reset
   * - ``cpy_valid``
     - out
     - 1
     - descriptor, sent only against a copy credit
   * - ``cpy_port``, ``cpy_vl``, ``cpy_sl``, ``cpy_dlid``, ``cpy_slid``, ``cpy_vcrc``
     - out
     - 7, 3, 4, 16, 16, 16
     - variable fields of the LRH and the VCRC seed
   * - ``cpy_handle``, ``cpy_last``, ``cpy_drop``, ``cpy_count``
     - out
     - 16, 1, 1, 8
     - as on the top's descriptor; ``cpy_last`` and ``cpy_drop`` are 0 while ``cpy_valid`` is low
   * - ``cpy_credit``
     - in
     - 1
     - one pulse per freed slot of this bank's descriptor buffer
   * - ``link_state``
     - in
     - 128
     - link state
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring words in (``ring_clk``)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring words out (``ring_clk``)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - chains 0 to 3 on ``core_clk``, chain 4 on ``ring_clk``

``rst_n`` and ``ring_rst_n`` are synchronous to their clocks. Each acts from the second
rising edge at which it is sampled low, and ends at the second rising edge at which it is
sampled high. A ring word taken at edge ``t`` is sampled on ``ring_out_*`` at edge
``t + 2``. On a drop, ``cpy_port``, ``cpy_vl``, ``cpy_sl``, ``cpy_dlid``, ``cpy_slid`` and
``cpy_vcrc`` are 0.

The bank's lookup credit counter at the top and its copy credit counter in the bank start
at zero, and each announcer waits 4 cycles after it leaves reset before sending its
first pulse. ``RQ_DEPTH`` is 6, so a bank announces 10 lookup credits. The descriptor
buffer announces ``DESC_DEPTH`` (10) copy credits.
