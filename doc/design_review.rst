Design review
=============

The plan was reviewed before any design work, by reading it against the requirements and
working concrete cases through it. A second review of the plan brought the cases S1 to S6.
Each row gives the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Bench runs are named by their plusargs (``test=NAME``); their
results are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lanes stream one-copy lookups to banks 3 and 7 at ``RQ_DEPTH`` 6. A credit comes back 9 cycles after it was taken, so each bank takes 6/9 lookups per cycle. A lookup that bypasses the queue freed no slot, so an idle bank stopped after ``RQ_DEPTH`` lookups.
     - high
     - Input buffer ahead of B1, B1 only with a queue slot reserved, ``RQ_DEPTH + LKP_BUFFER`` credits (at least 10), credit returned on entry to the copy engine, bypass included.
     - ``test=credit_loop`` (banks 3 and 7 at full rate, and 9 spaced lookups to one idle bank) at the committed depth of 6; depths 8 and 10 from local builds, in ``runs/rq_depth.rst``
   * - R2
     - A ring write to another group's MLID row arrives in the middle of a 128-copy walk. Either a copy reads a stale row, or the write waits for an idle cycle that never comes and the next write overwrites the held word.
     - high
     - A list write is flagged a cycle ahead and stalls the next-bit loop for that cycle. The ring node refuses a command while one is pending.
     - ``test=list_write``
   * - R3
     - Group A is mid-walk while its port has no credit for 20,000 cycles. Software invalidates A, waits a fixed time and reuses A's list entries for group C, and A's late copies carry C's MLIDs.
     - high
     - Per-bank fence over the ring, done once every lookup that passed B1 before it has sent its last descriptor from the bank.
     - ``test=fence``
   * - R4
     - A ring reset alone resets the crossing toggle, the core side sees a change and writes a zeroed held word. Writes delivered during a core reset are dropped or replayed.
     - high
     - The core side follows the toggle while it sees the ring reset, and holds a pending command through a core reset and performs it after. The ring node refuses commands while the core domain is in reset.
     - ``test=ring_reset``, ``test=core_reset``
   * - R5
     - A core reset alone zeroes an egress counter while the VL queue is not reset, and a copy to that port waits for good. A bank's reset releases a cycle before the top's and its first credit pulse is lost.
     - high
     - ``desc_credit_init``; one synchronizer per domain and equal register stages to every bank; announcers wait 4 cycles after release.
     - ``test=core_reset`` with a VL-queue model that ``rst_n`` does not reset
   * - R6
     - About 1,270 horizontal wires cross the cut between columns 2 and 3, 73% of the M4 and M6 tracks of a 64 um spine.
     - high
     - Spine of about 90 um, descriptor buses narrowed to the LRH's variable fields, link state, ring and scan on M7 across the north row; bank about 145 um square, die about 660 x 400 um.
     - spine of 89.37 um sized by ``flow/scripts/top_floorplan.tcl`` from the 976 wires counted at the cut; the top's global route ends with no overflow, 11.5% of M2 to M7 used (``runs/top_route.rst``)
   * - R7
     - With head-only issue, both lane heads want one bank with probability 1/8, which caps random traffic at 1.875 lookups per cycle.
     - medium
     - Hash on entry into a 4-entry lane buffer; each lane issues its oldest entry whose bank is free and has a credit.
     - ``test=random`` (``random_lookups_per_cycle``)
   * - R8
     - The top needs about 21,000 cells, not 17,500.
     - medium
     - Area and IR budgeted at about 21,000 top cells, corrected from the first synthesis.
     - ``mgr_top`` synthesis: 46,228 cells besides the banks (``runs/top_place.rst``), the plan corrected in the specification
   * - R9
     - The six lookup memories need about 97 um with channels, against a 69 um half of the bank.
     - medium
     - Lookup group of about 97 um at the west, copy group of about 33 um at the east, pin edge divided at the same place.
     - ``flow/scripts/bank_floorplan.tcl``; the floorplan check in CI (macro columns, pin-edge channels, pin sides)
   * - N1
     - Port registers on a balanced tree seem to miss the 470 ps descriptor budget by 158 ps.
     - not taken
     - Port budgets count from the mean clock arrival at the top's registers, so insertion delay cancels, leaving each port register's skew and the derate on its latency.
     - the bank's port registers meet their budgets in its sign-off run (``runs/bank_route.rst``); the top after its first tree misses setup by 165.8 ps at the descriptor buffers' clock gates, with its registers spread over 200 ps (``runs/top_route.rst``); flat timing is not run yet
   * - S1
     - At ``RQ_DEPTH`` 8 a column 0 bank takes one lookup per cycle while table writes to its lookup memories each delay B1 by a cycle. With a 4-entry input buffer the backlog grows by one per write, and at the fifth write a lookup arriving at B0 has nowhere to go.
     - high
     - Input buffer of ``RQ_DEPTH + LKP_BUFFER`` entries, one for every credit, with the credit count unchanged.
     - ``test=write_stream``
   * - S2
     - A copy for port 9 waits at the head of its descriptor buffer with no credit, and port 9's link goes down. Sending overruns the VL queue, dropping needs link state at the merge, and holding hangs the bank and then both lanes.
     - high
     - Link state registered at the east end; a copy whose link is down at the merge leaves as a drop descriptor, keeping handle, count and ``last``, with no credit.
     - ``test=link_down``
   * - S3
     - A VL queue of 8 slots holds 5 descriptors when the resolver's core domain alone is reset. It announces 8 credits after ``desc_credit_init`` falls, and 5 descriptors are lost or overwrite others.
     - high
     - The interface states that each VL queue announces only its free slots when ``desc_credit_init`` falls, then one credit per descriptor drained. The block needs no change.
     - ``test=core_reset`` (queue model holding occupied slots across the reset)
   * - S4
     - The sender starts a frame in the cycle after ``ring_rst_n`` rises. The header is lost while the nodes are still in reset, and a data word is decoded as a header.
     - high
     - Registered output ``ring_in_ready``, low until every ring node is out of reset; frames start only while it is high, and a frame cut by a reset is sent again.
     - ``test=ring_reset``
   * - S5
     - A write is taken and reported accepted, and the core domain alone is reset a cycle later. The write is never performed, and a later fence reports done while the old way is still valid.
     - high
     - A command taken before a core reset is held through the reset and performed after it; busy is reported until the core side's acknowledgement returns, and commands are refused while the core domain is in reset.
     - ``test=core_reset``
   * - S6
     - The copy-credit loop of columns 0 and 1 is 10 cycles with the two mid stations, so 9 descriptor-buffer entries give 9 copies in 10 cycles.
     - medium
     - ``DESC_DEPTH`` of 10, loop table corrected.
     - ``test=random`` (a 127-copy walk in every bank at one copy per cycle) and ``test=groups``
