Multicast group resolver
========================

The multicast group resolver ``mgr_top`` turns a multicast lookup into a stream of
per-member copy descriptors for a 128-port InfiniBand router, which carries four of them,
one per group of 32 ingress ports. Requests arrive on two lanes at the west edge. A hash
picks one of eight table banks and a bucket in it, and each bank matches the group, masks
its egress bitmap and walks the set bits at one copy per cycle. A response crossbar merges
the eight banks onto two descriptor lanes at the east edge, gated by per-egress-port
credits. Tables are written over a register ring on a clock of its own.

The block is built in ASAP7 as two levels: the bank partition ``mgr_bank``, hardened once
and placed eight times as ``u_bank0`` to ``u_bank7``, and the top ``mgr_top``. Ports,
table layout and the behaviour seen at the ports are given in :doc:`interface`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``core_clk``
     - 0.941 ns (1.0625 GHz)
     - lookups, copies, crossbars, credits
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - register ring and its port registers

There are two modes. In ``func`` both scan inputs are 0. In ``shift`` both clock ports run
at 100 MHz with ``scan_en`` and ``scan_mode`` at 1, and the scan chains shift.

``core_clk`` enters at the middle of the north edge, where a BUFx12 beside the pin takes the
port's load, and is carried to the centre of the spine, which is the root of the top's
register tree (BUFx12 root and branches, clustered leaves). The eight bank clock pins are
taken off that tree and hang on a trunk of their own along the spine's centre line: a root
buffer on the input buffer's net midway between the outermost bank pins, a buffer midway
between the pins of each half, and a BUFx12 tap 4 um from each bank pin, so every bank pin
sits at the same wire length from the root. A leaf net whose slowest register clock pin
exceeds 40 ps at SS is cut into groups no wider than 40 um (half the perimeter of their box),
each behind a BUFx12 at the group's centre; on ``ring_clk`` this is the port registers'
leaves, which span the ring pins and banks 0 and 4. Once the trunk is in, the top's register
tree is balanced by hand: each clock gate, then each leaf driver, gets a chain of BUFx2 delay
cells that brings its registers' mean arrival at SS to a common target (the latest group
mean, leaving out the latest 2% of groups), and each bank's pin gets a chain that brings it
to that target less the bank's own insertion delay (the mean of the minimum and maximum clock
tree paths of its slow timing view, which is timed on the bank's extracted wires), so the
banks' registers meet the top's. The chains of a bank pin go ahead of its tap. ``ring_clk``
has its own input buffer, tree and trunk, built the same way (``flow/scripts/top_balance.tcl``).
The estimates use layer and via figures fitted to the routed top's extraction
(``flow/scripts/wire_rc.tcl``, ``runs/wire_rc.rst``). After detailed routing the balance is
taken again on the extracted wires, at SS and at FF (``flow/scripts/top_eco_lib.tcl``). The
extraction rules are the same at every corner, so a group whose delay lies in long wires keeps
it at FF while the cells around it get faster: the link state's port registers, at the mean at
SS, came 35 to 50 ps after it at FF. A chain cell adds about 30 ps at SS and 15 ps at FF, so
chains cannot remove that difference; the balance instead tries targets from the clock stage's
(the latest group at SS, 2% aside) to 60 ps later, sets each group's chain from its gap at SS
and moves it by up to three cells towards the FF mean, and takes the earliest target within
2 ps of the least predicted distance of any group from the mean, at either corner. Bank taps
get chains to the target less the bank's insertion, as before. A group whose leaf driver sees an
edge over 50 ps at its input (the end of a long wire) takes no chain: a chain cell there takes
the slow edge off the leaf driver instead of adding its delay, and in the sixth pass the link
state's seven such groups came out 23 ps (SS) and 27 ps (FF) earlier than predicted. The
post-route repair routes every net again, which moves the tree's own wires (the input ports'
register tree came out up to 23 ps earlier at SS below its second level), so the threshold
stage that follows reads the rerouted database's own extraction and trims each clock by
threshold swaps on the clock buffers of the groups furthest from the mean: a slower threshold
for an early group, a faster one for a late group, never on a bank pin's path
(``flow/scripts/top_trim.tcl``). A swap moves no cell and no wire, and changes a buffer's delay
by about a fifth at SS and a seventh at FF.

A second repair round follows (``6_eco2``, ``6_vt4``). It reads the first round's final
database on its own extraction, moves no register group's clock, and first re-aims the banks:
the first round aimed each bank pin at the registers' late-arrival target less the bank view's
clock tree path, which carries no derate, so every bank was aimed 0.05 x 248.5 = 12.4 ps late
at SS, and the top's groups then came out about 17 ps earlier than predicted; the flat
clock-level check of the seventh pass read the banks' registers 19 to 37 ps after the top's.
The second round takes each bank's registers as its pin's late arrival plus the view's path
with the late derate, and moves every bank that lies more than 4 ps after the top registers'
mean at SS onto it, by taking chain cells out of its tap's path (about 28 ps each) and swapping
the rest to a faster threshold (about 6 ps each). It then repairs slew, setup (sizing only) and
hold on those wires, routes every net again, and its threshold stage adds, after the trim and
the data swaps, clock swaps driven by the endpoints that still miss
(``flow/scripts/top_skew.tcl``): each failing endpoint's clock path, and that of its worst
path's launching register, is offered a threshold swap in the direction that helps, and the
timer keeps it only if the slack at the data and output pins of every register below the cell
improves, the design's worst setup and hold do not fall, no register moves more than 12 ps and
no port register ends more than 40 ps from its clock's mean.

.. list-table::
   :header-rows: 1

   * - clock
     - top registers at SS
     - bank pins at SS
     - bank insertion
     - delay cells
   * - ``core_clk``
     - group means 726.2 to 778.5 ps, mean 739.3 ps (11,730 registers, 1,072 groups)
     - 501.7 to 504.4 ps
     - 248.5 ps
     - 1,096 for both clocks, 28 leaf cut buffers
   * - ``ring_clk``
     - group means 578.5 to 602.9 ps, mean 586.2 ps (80 registers, 18 groups)
     - 456.1 to 458.4 ps
     - 141.4 ps
     - 

These are the estimates of the clock tree stage of the build of commit ``393824f``
(``runs/top_route.rst``); the extracted figures of the routed top are in that record.

A clock gate with more than 24 registers and less than 300 ps of enable slack on ideal
clocks is cloned before the tree is built, one clone for each group of at most 24 registers
placed at the group's centre, so that the gate is clocked at its registers' own level. The
descriptor buffers' head gates and six of the request slot gates were cloned this way in the
fourth pass (74 clones). Since then a head gate opens whenever a descriptor waits, and the pop
selects the load at the head registers, because the pop arrives too late for a gate that is
clocked a subtree ahead of the registers that launch it.

Clock gates are ICG cells with a test enable, behind the wrapper ``mgr_clock_gate``, with
``scan_en`` on the test enable. They gate the wide register groups: the bank's read-data
registers, input-buffer and result-queue entries, and the top's lane-buffer and
descriptor-buffer entries.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is synchronized
once in the north strip by ``mgr_reset_sync`` (asynchronous assertion, synchronous
release), then carried through two register stages to every bank tap and into the bank's
own reset register. The top's own logic takes its reset from a third stage of the same
depth, so every register of a domain leaves reset at the same edge. ASAP7 has no scan flop
with an asynchronous reset, so functional registers use a synchronous reset or none. Only
the reset synchronizers hold asynchronous flops, and they are left off the scan chains.

Credits start at zero. Each credit announcer (the bank's lookup credits, the top's copy
credits) waits 4 cycles after it leaves reset before its first pulse, so no pulse meets a
counter still in reset. ``desc_credit_init`` covers the egress credits in the same way
towards the VL queues.

A reset of one domain alone leaves the tables and the other domain running. The table
write crossing is built so that neither reset alone invents or repeats a write (see
`Table writes`_).

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - job
   * - request lanes (2)
     - west end
     - hash on entry, 4-entry buffer with registered ``ready``; each lane issues its oldest entry whose bank is free and has a lookup credit
   * - request crossbar
     - spine
     - per-bank lookup credit counters, lane arbitration (one lookup per bank per cycle, round robin per bank when both lanes want it), west station, mid station for columns 2 and 3, a 2-to-1 lane mux at each bank's tap
   * - response crossbar
     - spine, east end
     - mid station for columns 0 and 1, per-bank descriptor buffers of ``DESC_DEPTH`` entries, merge of eight banks onto two lanes, LRH assembly
   * - egress credits
     - east end
     - 128 counters fed by ``credit_return``, taken by each copy sent; both lanes take one port in a cycle only with two credits
   * - link state
     - north strip, east end
     - registered at its pins, then once per bank column in the north strip and again in each bank; registered at the east end for the merge
   * - ring port
     - north strip
     - port registers and ``ring_in_ready``; the ring runs north port, banks 0, 1, 2, 3, 7, 6, 5, 4, north port
   * - reset distribution
     - north strip, spine
     - one synchronizer per domain, then equal register stages to every bank and to the top's logic

The banks are numbered 0 to 3 in the north row and 4 to 7 in the south row, west to east,
so bank ``b`` is in column ``b mod 4``. Banks in columns 0 and 1 take a mid station on the
response side, and banks in columns 2 and 3 on the request side, so that every bank has the
same latency.

A copy whose egress link is down when it reaches the merge leaves as a drop descriptor,
with its handle, count and ``last`` kept. Link state is therefore registered at the east
end as well, and a copy waiting on a dead port cannot hold its bank.

Bank
----

Each bank holds 256 buckets of two ways in eight memories.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per bucket or row
   * - MGID tags, ways 0 and 1
     - 2 x ``fakeram_256x128``
     - 128-bit tag
   * - status
     - ``fakeram7_256x34``
     - per way: P_Key[14:0], member, valid
   * - bitmaps, ways 0 and 1
     - 2 x ``fakeram_256x128``
     - 128-bit egress bitmap
   * - list pointer
     - ``fakeram7_256x32``
     - per way: list pointer (11 bits), group SL (4), SL override (1)
   * - MLID list
     - ``fakeram_256x128``
     - 8 MLIDs of 16 bits; 2,048 entries
   * - port table
     - ``fakeregfile_128x64`` (two-port)
     - per egress port: SL-to-VL map (16 x 3 bits), port LID (16)

Each macro sits behind a wrapper (``mgr_sram_256x128``, ``mgr_sram_256x34``,
``mgr_sram_256x32``, ``mgr_regfile_128x64``). The behavioural models in ``macros/``
overwrite a written word and return the old word on a read of the row being written,
because the kit's models OR a write into the old word and its register-file model has
other ports than its LEF.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - B0
     - bank input registers
   * - B1
     - the six lookup memories take the bucket address
   * - B2
     - read data registered at the macro pins
   * - B3
     - match, way select, mask with link state and source port, partial counts per 8-bit slice
   * - B4
     - result queue, bypassed when empty; the next-bit loop selects a port
   * - B5
     - rank and MLID index; the MLID list and the port table take the address
   * - B6
     - MLID row and port entry registered
   * - B7
     - DLID select, VL lookup, LRH fields and VCRC seed; bank output registers

A lookup enters B1 only with a result-queue slot reserved. Until then it waits in the
bank's input buffer, which has ``RQ_DEPTH + LKP_BUFFER`` entries, one for every lookup
credit. The bank announces ``RQ_DEPTH + LKP_BUFFER`` lookup credits (10 at the chosen
depth of 6) and returns one each time an entry enters the copy engine, bypass included. A
buffer of only ``LKP_BUFFER`` entries would overflow when table writes delay B1 while the
top still holds credits, and an accepted lookup would be lost.

The copy engine keeps the remaining mask of the entry it is walking. Its next-bit loop is
one cycle and holds only find-first-set on the 128-bit mask, clearing that bit, and the
stall. The loop stalls while the bank has no copy credit, or when an MLID-list write is due
in the next cycle. When the mask is empty the engine takes the next entry and issues its
first descriptor at the same edge, so each entry takes ``max(1, count)`` cycles and
one-copy groups follow at one per cycle.

A 127-bit popcount does not fit one stage at RVT, so the match stage takes partial counts
of the masked and unmasked bitmaps per slice. The copy count is summed from them, and the
rank of a selected bit is the sum of the unmasked counts of the slices below it plus the
count below the bit in its own slice.

Table writes
~~~~~~~~~~~~

Each bank's ring node takes the frames addressed to it (:doc:`interface`) and holds one
command, a row write or a fence. The command crosses to ``core_clk`` as a held word
qualified by a toggle: the ring side writes the data words into the held word as they
arrive, which is safe because a frame is only taken when no command is pending, and flips
``request_toggle`` on the last one; and the core side performs the command when the synchronized toggle differs from
its own ``seen_toggle``, then copies it. The core side's ``seen_toggle`` returns through a
synchronizer as the acknowledgement, and the ring node reports busy until it has arrived.

.. list-table::
   :header-rows: 1

   * - event
     - core side
   * - core or ring reset
     - ``seen_toggle`` holds, so a command taken before the reset is performed once after it, or during a ring reset alone
   * - cold reset
     - ``seen_toggle`` and the ring side's ``request_toggle`` are cleared, so a command taken but not performed is dropped
   * - neither
     - the command is performed, then ``seen_toggle`` follows the toggle

The ring side refuses a command while busy or while the core domain is in reset, so the
held word never changes under a pending command. A ring reset clears the frame count and
the refused bit but not ``request_toggle``, so a status frame after it still shows busy for
an open command.

Neither reset alone can set the toggles at power-up, because each must keep an open
command. The ring node therefore takes a cold reset when both resets have been seen
together for 38 ring cycles: a 38-bit shift register fills with ones while both are
asserted and empties when either is released, so it reaches a known state from any
power-up contents. Its last stage clears ``request_toggle`` and, through a synchronizer,
``seen_toggle``, and holds off ``command_valid`` while it lasts.

Each reset reaches the node through the top's synchronizer, the distribution stage and the
bank's port register, and the core reset crosses to ``ring_clk`` through one more
synchronizer. Depending on the phases of the two clocks and on a synchronizer taking an edge
late, an overlap of D ring cycles at the ports is seen at the node for about D - 1 to D + 1
ring edges when ``rst_n`` rises first, and for up to D + 3 when ``ring_rst_n`` rises first.
The cold reset therefore never starts for an overlap of less than 32 ring cycles at the
ports. Where it starts, it does so less than 41 ring cycles after the later reset falls at
the ports, and reaches the core domain at most two core cycles later, while the core domain leaves reset
more than four core cycles after ``rst_n`` rises and performs a held command at once. With
``rst_n`` released first, or released soon after ``ring_rst_n``, the core domain can
therefore perform a held command before the cold reset reaches it; the command is then
performed once, and the cold reset clears both toggles after it. An overlap of 41 ring
cycles or more (40.6 in the worst phases) always drops the command, whichever reset rises
first. Ring resets of 16 to 19 cycles inside a core reset stay well under 32, and power-up holds
both resets together for at least 48 ring cycles, so the cold reset lasts long enough for
both toggles to settle.

A write to one of the six lookup memories takes one cycle of them, and the lookup that
meets it waits in the input buffer. A write to the MLID list is flagged a cycle ahead and
stalls the next-bit loop for that cycle, so a walk loses one cycle and no copy reads a
half-written row. The port table has its own write port.

A fence counts the lookups that have passed B1 and not yet sent their last descriptor from
the bank, and completes when that count has run down to zero. Lookups pass a bank in
order, so the count covers exactly those taken before the fence.

Pipeline and latency
--------------------

Cycle 0 is the edge at which a request is accepted at the west edge.

.. list-table::
   :header-rows: 1

   * - cycle (columns 0, 1)
     - cycle (columns 2, 3)
     - stage
   * - 0
     - 0
     - lane buffer, hash computed on entry
   * - 1
     - 1
     - issue, arbitration, credit check, west station
   * - 
     - 2
     - request mid station
   * - 2
     - 3
     - B0
   * - 3
     - 4
     - B1
   * - 4
     - 5
     - B2
   * - 5
     - 6
     - B3
   * - 6
     - 7
     - B4
   * - 7
     - 8
     - B5
   * - 8
     - 9
     - B6
   * - 9
     - 10
     - B7
   * - 10
     - 
     - response mid station
   * - 11
     - 11
     - descriptor buffer
   * - 12
     - 12
     - merge, credit check, east output register

The first copy leaves 12 cycles after acceptance at every bank, against the bound of 14.
No station can be added without taking a cycle out of this table.

Credit loops
~~~~~~~~~~~~

A loop's length is the number of cycles from the edge that takes a credit to the first edge
that can use it again.

.. list-table::
   :header-rows: 1

   * - loop
     - path
     - length
     - covered by
   * - lookup credit, columns 0 and 1
     - issue (1), B4 entry (6), counter (7), issue (8)
     - 7
     - ``RQ_DEPTH + LKP_BUFFER`` = 10
   * - lookup credit, columns 2 and 3
     - issue (1), B4 entry (7), mid station (8), counter (9), issue (10)
     - 9
     - ``RQ_DEPTH + LKP_BUFFER`` = 10
   * - copy credit, columns 0 and 1
     - B4 (t), B7 (t+3), mid station (t+4), buffer (t+5), merge and credit pulse (t+6), mid station (t+7), bank port register (t+8), counter (t+9), B4 (t+10)
     - 10
     - ``DESC_DEPTH`` = 10
   * - copy credit, columns 2 and 3
     - as above without the two mid stations
     - 8
     - ``DESC_DEPTH`` = 10

Every loop is covered, so the peak rate is one lookup and one copy per bank per cycle at
any ``RQ_DEPTH`` from 6 to 10. The result-queue depth sets only how long a bank keeps taking
lookups behind a large group.

Scan
----

Every functional flop is a scan flop (``SDFH``, swapped in after synthesis). ASAP7's scan
flop has only an inverted output, so a chain inverts at each cell.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - content
   * - ``mgr_bank``
     - 0 to 3
     - ``core_clk``
     - the bank's core flops, split by location
   * - ``mgr_bank``
     - 4
     - ``ring_clk``
     - the ring node and its port registers
   * - ``mgr_top``
     - 0 to 7
     - ``core_clk``
     - chains 0 to 3 of bank ``k``, then a share of the top's core flops
   * - ``mgr_top``
     - 8
     - ``ring_clk``
     - chain 4 of banks 0 to 3, then the top's ring flops
   * - ``mgr_top``
     - 9
     - ``ring_clk``
     - chain 4 of banks 4 to 7

A chain never mixes clocks without a lockup latch (``DLLx1``) and never ends on a
synchronizer's first stage. The reset synchronizers are off the chains.

The chains are stitched once the clock tree is built. Flops on one leaf of the tree follow
each other, so a shift hop between them sees no variation of the tree. In the bank the
leaves follow each other from the latest clock arrival to the earliest, so no hop between
leaves is launched earlier than it is captured. At the top the leaves follow a snake over
20 um columns from west to east, which is cut into eight equal shares of the core flops.
Each of chains 0 to 7 ends on one of the eight core flops nearest the scan ports, so that
``scan_out`` is driven from beside its pin in functional mode. A share is given to the
chain, and run the way, that gives the least sum of hops from the bank's ``scan_out`` pin
to the share and from the share to the chain's last flop.
The scan ports of both levels have a buffer at the pin.

Floorplan
---------

The sizes below are derived from the plan's estimates and are replaced by the figures of
the first synthesis as runs record them.

Bank
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - macros
     - 8,030 um\ :sup:`2`
     - 5 x 16.72 x 84.0, 8.93 x 42.0, 8.36 x 42.0, 8.36 x 33.6 um
   * - cells
     - about 2,900 um\ :sup:`2`
     - 18,000 cells at about 0.16 um\ :sup:`2`
   * - outline
     - about 145 x 145 um
     - (cells + macros) / 0.52
   * - lookup memory group
     - about 97 um wide
     - four 256x128 macros and the stacked 256x34 and 256x32, with 8 um shared channels
   * - copy memory group
     - about 33 um wide
     - MLID list and port table

The fakeram pins all lie on one edge on M4, so macros are paired pin edge to pin edge
across a shared channel, where the read-data registers are placed. The six lookup memories
sit at the west of the bank and the MLID list and port table at the east. All bank pins lie
on the bank's north edge, the lookup pins over the lookup group and the copy pins over the
copy group, so that both divide the edge at the same place. The bank routes on M1 to M6 and
its power grid ends on M6.

With the synthesized cells of ``RQ_DEPTH`` 6 the outline is 152.388 x 153.360 um (a core of
150.228 x 151.20 um at 52% utilization), and the routed bank fills 54.6% of its core.

Top
~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - channel between banks
     - 10 um
     - at most 12 um
   * - spine height
     - about 90 um
     - about 970 horizontal wires at the cut between columns 2 and 3 (two request lanes of 183 bits, six copy buses of 89 bits, credits and resets); M4 and M6 give 36.5 horizontal tracks per um, so 90 um holds them at 30% of those tracks
   * - die
     - about 660 x 400 um (1.65:1)
     - four banks, three channels, a 20 um west strip and a 29.5 um east strip; two banks, the spine, a 16 um north strip and a 4 um south margin

With that bank the die is 689.688 x 416.340 um (287,144 um2, 1.66:1), with channels of 10.03 to 10.08 um
and a spine of 89.4 um.

The north row is mirrored about the x axis, as the bank's pin order file gives, so every
bank's pin edge faces the spine and the pin order along the edge is the same in both rows. The west edge holds the request lanes,
the east edge the descriptor lanes and credit returns, and the north edge the ring, link
state, scan, clocks and resets. Link state, ring and scan cross the north row vertically on
M7 and take no spine tracks. The top routes on M1 to M7, and M8 and M9 carry its power
grid, fed from a bump array.

IR drop is shared between the levels, since their drops add: 0.5% in the bank and 1.5% at
the top.

Pin order
~~~~~~~~~

The pins of each level are placed from its pin order file, ``flow/mgr_bank/pin_order.tsv``
and ``flow/mgr_top/pin_order.tsv``, which the floorplan stage and the floorplan check both
read (``flow/scripts/pin_order.tcl``). Each line holds one record, its fields separated by
tabs or spaces, and lines that begin with ``#`` are comments. A line that does not parse
stops the floorplan and the check.

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``span``
     - name, edge, layer, from, to, spread, least
     - a stretch of one edge on one layer, from one mark of the floorplan to another; a mark
       may carry a distance in um (``middle-30``). An ``even`` span spreads its pins evenly
       and moves each to the nearest track of its layer. A ``placer`` span is given to the
       pin placer as one group kept in order. The least spacing is in um or tracks.
   * - ``bus``
     - span, port
     - a port with all its bits in index order. Buses fill their span in the order of the
       file, from the west end of a north or south span and from the south end of an east or
       west span.
   * - ``pin``
     - layer, width, depth
     - the pin shape on a layer, which every ``even`` span needs
   * - ``facing``
     - row, orientation, edge
     - bank only: the bank's orientation in the top's north or south row, and the bank edge
       that then faces the spine

.. list-table::
   :header-rows: 1

   * - level
     - marks
   * - ``mgr_bank``
     - ``die_west``, ``die_east``, ``die_south``, ``die_north``, ``core_west``, ``core_east``,
       and ``divide``, midway between the lookup and copy memory groups
   * - ``mgr_top``
     - ``die_west``, ``die_east``, ``die_south``, ``die_north``, ``middle`` (of the north
       edge), ``spine_bottom``, ``spine_top``, and ``column0_west`` to ``column3_east``, the
       edges of the bank columns

The pin placer takes one layer for each direction and one least spacing, so every
``placer`` span on the east and west edges must give the same layer, as must those on the
north and south edges. Spans of the top that share a stretch of an edge follow each other
in an order of the placer's choosing: ``req0`` lies south of ``req1``, and ``credit`` south
of ``desc0`` and ``desc1``.

The floorplan check holds the placed design to these files. Every pin of a span must have
one shape on the span's edge and layer, lie between the span's ends (within 1 nm in the
bank and 0.1 um at the top, where banks are moved onto tracks from the columns that the
floorplan computes) and follow the order of the file, and no pin of another span may lie
among them. Every signal pin must be in a span, and each row's orientation must turn the
bank's ``facing`` edge to the spine, with every bank pin on that edge on the spine side of
its bank.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - basis
   * - ``mgr_bank``
     - about 18,000
     - requirements; synthesis gives 20,622 cells at ``RQ_DEPTH`` 8 and 19,005 at 6
   * - ``mgr_top``
     - about 47,000
     - flat mapping: 46,827 cells and 11,810 flops besides the eight banks, by unit in the table below

The planned size is corrected from synthesis, never met by padding or cutting the function.
``RQ_DEPTH`` is set to 6, the depth within 6 to 10 nearest the bank's planned size. Its 10
lookup credits cover the longest lookup-credit loop (9 cycles), so the peak rate is
unchanged.

The top's cells by unit are given below. Each unit is mapped whole, with the units below it
flattened into it, and the banks are black boxes.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flops
     - area (um²)
     - mostly
   * - request lane
     - ``u_request_lane0``, ``u_request_lane1``
     - 2,731 each
     - 759 each
     - 398.2 each
     - four request slots of 187 bits and the multiplexer that reads out the issued slot
   * - request crossbar
     - ``u_request_crossbar``
     - 5,000
     - 792
     - 596.6
     - station and middle registers for both lanes' 179-bit requests, and the lane multiplexer at each of the eight bank taps
   * - reset distribution
     - ``u_reset_distribution``
     - 67
     - 26
     - 10.9
     - reset synchronizers and one tap per bank
   * - link state
     - ``u_link_state``
     - 1,280
     - 640
     - 214.6
     - 128 pin registers and their four column copies, kept as written, each flop with an inverter on its output
   * - ring port
     - ``u_ring_port``
     - 137
     - 67
     - 22.8
     - ring input and output registers
   * - egress credits
     - ``u_egress_credits``
     - 7,237
     - 897
     - 928.6
     - 128 six-bit credit counters with their update and level logic
   * - response crossbar
     - ``u_response_crossbar``
     - 29,497
     - 7,870
     - 4,503.0
     - eight descriptor buffers, each with nine 88-bit queue entries (6,336 flops in all), their read multiplexers and six 128-way lookups of credit and link state by head port
   * - sum of units
     -
     - 48,680
     - 11,810
     - 7,072.8
     -
   * - flat mapping
     -
     - 46,827
     - 11,810
     - 6,960.9
     -

The figures are made by ``make top-units`` at commit ``97c8632``. It maps the RTL of the flow
with the flow's slow-corner libraries, dont-use list and 941 ps target, once with the units
kept and once flat. The flat mapping is 1,853 cells (4%) below the sum, since it can optimize
and buffer across the units' boundaries. How that difference divides among the units is not
known. The flops are the same in both. Neither run is the flow's own synthesis, which takes
the banks from their Liberty view and was not counted again for these figures.

The top is more than twice the requirements' estimate of 17,500 cells, and the response
crossbar holds 61% of it (29,497 of 48,680 cells), because each copy is buffered at the east
end with all its variable fields (88 bits) for the whole copy-credit loop.
