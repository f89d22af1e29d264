Integration notes
=================

``mgr_top`` is handed to chip integration as one hard block that holds eight placements of
the hardened bank ``mgr_bank``. Ports, table layout and behaviour at the ports are defined
in :doc:`interface`. The design is not signed off, and the items still open are listed at
the end of this chapter.

Views
-----

``make signoff`` builds every view from the repository. Nothing in ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - view
     - bank
     - top
   * - routed netlist
     - ``build/mgr_bank/6_final.v``
     - ``build/mgr_top/6_final.v`` (banks as instances)
   * - SPEF
     - ``build/mgr_bank/6_final.spef``
     - ``build/mgr_top/6_final.spef``, banks excluded
   * - GDS
     - ``build/mgr_bank/6_final.gds``
     - ``build/mgr_top/6_final.gds``, with the bank's stream merged
   * - abstract LEF
     - ``build/mgr_bank/views/mgr_bank.lef``
     - ``build/mgr_top/views/mgr_top.lef``
   * - Liberty, one file per corner
     - ``build/mgr_bank/views/mgr_bank_{slow,typical,fast}.lib``
     - ``build/mgr_top/views/mgr_top_{slow,typical,fast}.lib``
   * - pin order
     - ``flow/mgr_bank/pin_order.tsv``, placed as ``build/mgr_bank/pin_order.txt``
     - ``flow/mgr_top/pin_order.tsv``, placed as ``build/mgr_top/mgr_top.pins.tcl``
   * - constraints
     - ``constraints/mgr_bank_func.sdc``, ``constraints/mgr_bank_shift.sdc``
     - ``constraints/mgr_top_func.sdc``, ``constraints/mgr_top_shift.sdc``

The memories have no layout in the kit, so their cells are empty in both streams. Their
timing comes from the fakeram's typical-only model, and every figure that depends on it is
an estimate, marked (est.) below.

The bank's Liberty gives every input pin, clocks included, the kit's input slew limit of
320 ps at each corner (``max_transition``), so the chip's electrical check judges the edge
that the chip's wiring delivers to each bank pin.

Outline and pins
----------------

The top is 689.688 x 416.340 um. The banks stand in two rows of four, 152.496 x 153.360 um
each, with 10.044 um channels, a 20.034 um west strip and a 29.538 um east strip. The spine
between the rows runs from y = 157.41 to 246.78 um, and a 16.2 um strip lies along the north
edge. Banks 0 to 3 form the north row and are mirrored about the x axis, so every bank's
pin edge faces the spine.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pins
   * - west
     - M4
     - y 157.41 to 246.78
     - ``req0_*``, ``req1_*``
   * - east
     - M4
     - y 157.41 to 246.78
     - ``desc0_*``, ``desc1_*``, ``desc_credit_init``, ``credit_return``
   * - north
     - M5
     - x 20.0 to 172.4 (over bank 0)
     - ``ring_in_*``, ``ring_out_*``
   * - north
     - M5
     - x 340.9 to 348.9
     - ``core_clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
   * - north
     - M5
     - x 352.9 to 416.9
     - ``link_state``
   * - north
     - M5
     - x 314.9 to 336.9
     - ``scan_en``, ``scan_mode``, ``scan_in[8]``, ``scan_in[9]``, ``scan_out``
   * - north
     - M5
     - over bank column k (k = 0 to 3)
     - ``scan_in[k]``, ``scan_in[k+4]``

The south edge has no pins. The top routes signals on M1 to M7 and its supply on M8 and M9.
The bank routes on M1 to M6, has all its pins on M5 along one edge, and ends its grid on M6.

Clocks
------

Both clocks enter at the middle of the north edge. ``core_clk`` and ``ring_clk`` are
asynchronous to each other, and in shift mode both run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - clock
     - period, func / shift
     - insertion at SS (mean of early and late arrival)
     - run
   * - ``core_clk``
     - 941 ps / 10 ns
     - top registers 669.5 to 742.1 ps (mean 697.3 ps); bank registers at means of 680.9 to 705.6 ps
     - clock-level check (``make check-clock-levels``) on the final netlists of the thirteenth pass, ``66902fd``
   * - ``ring_clk``
     - 5.0 ns / 10 ns
     - top registers 531.7 to 567.2 ps (mean 549.1 ps); bank means 565.7 to 582.2 ps
     - as above
   * - ``core_clk`` / ``ring_clk`` inside the bank
     - 
     - 248.5 ps / 141.4 ps (est.), the mean of the shortest and longest clock path of the routed bank's slow view
     - bank views of ``56ddc82``

The top's tree is balanced on its extracted arrivals after routing (``doc/spec.rst``,
Clocking). In the thirteenth pass the eight banks' ``core_clk`` means lie from 16.4 ps before
to 8.3 ps after the top registers' mean at SS, and the clock-level check passes at 43.2 ps
against 50; on ``ring_clk`` they lie 16.6 to 33.1 ps after it, and that check fails at
64.4 ps (banks 0 and 4 lie 13 to 17 ps before the other six).

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each may be asserted
at any time and must be held for at least 16 cycles of its own clock with that clock
running. The block synchronizes each once in the north strip (asynchronous assertion,
synchronous release) and carries it through equal register stages to every bank and to the
top's own logic, so every register of a domain leaves reset at the same edge.

.. list-table::
   :header-rows: 1

   * - event
     - seen at the ports
   * - ``rst_n`` falls
     - ``reqN_ready`` and ``descN_valid`` 0, ``desc_credit_init`` 1, within 4 cycles
   * - ``rst_n`` rises
     - ``reqN_ready`` rises and ``desc_credit_init`` falls within 16 cycles
   * - ``ring_rst_n`` falls
     - ``ring_in_ready`` and ``ring_out_valid`` 0 within 4 ring cycles
   * - ``ring_rst_n`` rises
     - ``ring_in_ready`` rises within 12 ring cycles, once every ring node has left reset

A reset of one domain leaves the other running and the tables unchanged. While
``desc_credit_init`` is 1, ``credit_return`` is ignored. After it falls, each VL queue
announces the slots that are free at that moment and then returns one credit per drained
descriptor. The sender on the ring starts a frame only while ``ring_in_ready`` is 1, and
resends a frame cut by a ring reset. A write or fence that a bank accepted survives a reset
of either domain, or of both while they overlap for less than 32 ring cycles at the ports,
and is performed once, and the bank's status shows busy until then. An overlap of 41 ring
cycles or more clears the command, whichever reset rises first, and between the two either
can happen. At power-up both resets are held low together for at least 48 ring cycles,
which clears any command in the banks, and then released. The tables are written over the ring once ``ring_in_ready`` is 1 (a bank
refuses writes while its core domain is in reset), and lookups start after that.

Hand-off
~~~~~~~~

``make handoff`` copies the views that chip integration takes over into ``build/handoff``,
one folder per level, after bringing both levels' builds up to date. The top's views
describe the top with its eight banks inside, as one block for the chip to place. Its
netlist instantiates ``mgr_bank``, whose netlist, SPEF and Liberty are in the bank's folder.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/LEVEL/``
     - copied from
   * - GDS
     - ``LEVEL.gds``
     - ``6_final.gds``
   * - abstract LEF
     - ``LEVEL.lef``
     - ``views/LEVEL.lef``
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``views/``
   * - routed netlist
     - ``LEVEL.v``
     - ``6_final.v``
   * - SPEF
     - ``LEVEL.spef``
     - ``6_final.spef``
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``constraints/``

The Liberty views carry no on-chip variation inside their level. OpenROAD's timing model
leaves out the SDC's 5% derate on the level's own paths, and its setup and hold checks at
the inputs are single values, whatever the edge at the pin. A path into a bank through its
view can therefore read some 40 ps better than the same path in flat timing (43 ps on the
worst path into ``u_bank7`` in the eleventh pass), and the top's flow times the banks'
``core_clk`` checks with 40 ps more setup uncertainty while it repairs. A chip that times
the top through its own view should allow as much at the top's inputs.

The kit has one set of extraction rules, so each level has one SPEF, and it serves the
slow, typical and fast corners alike. The constraints source the sign-off command's
``sdc.tcl`` for the mean clock arrival that the port budgets count from, so they must be
read where that file is installed.

Flat timing of the top with its banks reads the top's constraints of the mode together with
the bank constraints' ``set_max_delay`` and ``set_false_path -hold`` lines between
``core_clk`` and ``ring_clk`` and its memory derates. ``set_clock_groups`` would drop the
one-core-period bound that the table-write crossing needs.

The target also writes ``manifest.json`` and a readable copy, ``manifest.txt``, with
``scripts/handoff_manifest.py``. They give every view's level, kind, corner or mode, size and
sha256, the commit of the tree with a flag when tracked files differ from it, and for each
level the run: its final database with date and sha256, and the content stamp of its
finish stage. The manifest fails on a missing, empty or unexpected file.
``HANDOFF_LEVELS=mgr_bank`` writes the bank's part alone.

``make handoff-readback`` reads the folder back against its manifest and rebuilds nothing.
Each view is read in a fresh tool session:

.. list-table::
   :header-rows: 1

   * - session
     - reads
     - reports
   * - KLayout, one per level
     - GDS
     - cell count, top cell and its box
   * - OpenROAD, one per level
     - tech LEF, the level's LEF and its three Liberty corners, with
       ``tests/cases/handoff/LEVEL_shell.v``
     - the block placed in a floorplan of its own, every LEF pin with its layer and a
       Liberty port at each corner, the clock-to-output arc to ``cpy_valid`` (bank) or
       ``desc0_valid`` (top)
   * - OpenSTA, one per mode and corner
     - netlist, SPEF, the mode's SDC, the cell Liberty and, for the top, the bank's
     - worst setup and hold slack beside the sign-off run's figures from
       ``build/signoff/LEVEL/report.json``

The read-back fails on a file that is missing or differs from the manifest, a tool error,
a driven net without parasitics, a register without a clock, or a report without its
figures. Reports and logs are written to ``build/handoff_readback``.

Bank port budgets
-----------------

Every functional bank port is registered at its pin on the bank's side, so each port path
is one top register, the top's logic and wire, and the bank's pin-to-register stage. The
period is shared at one ratio in all eight placements. The top keeps 60% as the bank's
input and output delay, and the bank keeps the rest less the setup uncertainty (28 ps). The delays count from the mean clock arrival at the bank's registers, so the
insertion delay cancels and what the top must also carry is the skew between the bank's
registers and its own. The minimum delays are 0, so every bank input meets hold by its own
pin-to-register delay.

The top's share was estimated from the floorplan at SS with the 5% late derate. A wire
repeated with BUFx4 every 100 to 150 um takes 1.12 ps/um on the flow's average signal
layer and 0.86 ps/um on M7, and an ``SDFHx1`` has a clock-to-output of 67 ps and a setup
time of 42 ps (``scripts/wire_delay.tcl``). Distances run from the bank's pin span to the
farthest place where the top unit that it talks to can stand (the Top section of
:doc:`spec`), across half the spine.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - mode
     - bank
     - top
     - reason
   * - ``lkp_*`` (180)
     - in
     - func
     - 348 ps
     - 565 ps
     - Driven by the west station (columns 0 and 1) or the mid station (columns 2 and 3) through the tap's lane mux. Up to about 310 um, so about 365 ps of wire plus 67 ps and one gate.
   * - ``lkp_credit``
     - out
     - func
     - 348 ps
     - 565 ps
     - Taken by the credit counters at the west end (columns 0 and 1) or the mid station's credit register, up to about 310 um away, and then by the counters' adder.
   * - ``cpy_*`` (89)
     - out
     - func
     - 348 ps
     - 565 ps
     - Taken by the response mid station (columns 0 and 1) or the descriptor buffer entries at the east end (columns 2 and 3). Up to about 265 um, so about 310 ps plus 42 ps of setup.
   * - ``cpy_credit``
     - in
     - func
     - 348 ps
     - 565 ps
     - Driven by the descriptor buffer's credit register, through the mid station for columns 0 and 1, up to about 285 um away.
   * - ``link_state`` (128)
     - in
     - func
     - 348 ps
     - 565 ps
     - Driven by the column register in the north strip and dropped on M7 across the north row. About 285 um to the south row, so about 330 ps with the register.
   * - ``rst_n``
     - in
     - func
     - 348 ps
     - 565 ps
     - Driven by the reset tap on the spine, under 60 um away. Hold limits it, because the banks' registers arrive late.
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - in, out
     - func
     - 1,972 ps
     - 3,000 ps
     - On ``ring_clk``. The hops run bank to bank with no top register, so the two banks' shares leave about 1.0 ns for a wire of about 160 um between neighbours in a row and 90 um from bank 3 to bank 7. The hop from bank 4 to the ring port is 250 to 390 um on M7, under 0.4 ns.
   * - ``scan_*``
     - in, out
     - func
     - 60% of the period less 28 ps
     - 40% of the period
     - Static in functional mode. ``scan_en`` drives the clock gates' test enables and the scan flops directly, without a register at the pin, so the bank keeps the larger share.
   * - every port
     - in, out
     - shift
     - 5,972 ps
     - 4,000 ps
     - Both clocks at 10 ns. The longest hop runs from a bank's last core chain to the first top flop of its chain, which can stand anywhere on the die (at most about 1,100 um, about 1.3 ns). Hold limits the bank-to-bank hops of chains 8 and 9.

The bank's budgets are its own constraints: ``set_input_delay`` and ``set_output_delay``
of 0.6 x 941 ps on ``lkp_*``, ``cpy_*``, ``link_state`` and ``rst_n``, 0.6 x 5.0 ns on the
ring ports, 0.4 of the period on the scan ports in functional mode, and 0.4 x 10 ns on every
port in shift mode, all with a minimum of 0. The estimates leave about 100 ps of the top's
565 ps for the lookup ports and the lookup credit, and more for the others. The 90 ps by
which the banks' ``core_clk`` registers trail the top's costs the bank outputs that much
and gives it to the inputs. Hold is the tighter side: at the banks' reset inputs the flat
run missed hold by up to 111 ps (third pass of ``runs/top_route.rst``), and on ``ring_clk``
the bank means spread over 101 ps, which every bank-to-bank ring hop and scan hop must
cover.

Eight placements
~~~~~~~~~~~~~~~~

Flat timing of the thirteenth pass (``boundary_by_bank.csv`` of ``scripts/flat_timing.py`` on the
final netlists of ``66902fd``, both netlists with every bank's SPEF) gives the worst slack of each
bank's boundary paths over its groups (from the top, to the top, from other banks), with the
group in parentheses. The bank netlist is the same at all eight placements, so the differences
come from the top's wires and the clock arrival at each bank.

.. list-table::
   :header-rows: 1

   * - bank instance
     - mode
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``u_bank0``
     - func
     - slow
     - +91.4 (from top)
     - +47.3 (to top)
   * - ``u_bank0``
     - func
     - fast
     - +234.2 (from top)
     - +32.0 (to top)
   * - ``u_bank0``
     - shift
     - slow
     - +5324.4 (from top)
     - +47.3 (to top)
   * - ``u_bank0``
     - shift
     - fast
     - +5548.6 (from top)
     - +32.0 (to top)
   * - ``u_bank1``
     - func
     - slow
     - +59.2 (from top)
     - -0.5 (to top)
   * - ``u_bank1``
     - func
     - fast
     - +224.3 (from top)
     - -6.0 (to top)
   * - ``u_bank1``
     - shift
     - slow
     - +5493.8 (from top)
     - -0.5 (to top)
   * - ``u_bank1``
     - shift
     - fast
     - +5654.8 (from top)
     - -6.0 (to top)
   * - ``u_bank2``
     - func
     - slow
     - +43.3 (to top)
     - +12.4 (to top)
   * - ``u_bank2``
     - func
     - fast
     - +252.1 (from top)
     - +17.6 (from top)
   * - ``u_bank2``
     - shift
     - slow
     - +5516.4 (from top)
     - +12.4 (to top)
   * - ``u_bank2``
     - shift
     - fast
     - +5682.6 (from top)
     - +17.6 (from top)
   * - ``u_bank3``
     - func
     - slow
     - +50.0 (to top)
     - +47.5 (to top)
   * - ``u_bank3``
     - func
     - fast
     - +312.6 (from top)
     - +27.9 (to top)
   * - ``u_bank3``
     - shift
     - slow
     - +5620.2 (from top)
     - +47.5 (to top)
   * - ``u_bank3``
     - shift
     - fast
     - +5743.0 (from top)
     - +27.9 (to top)
   * - ``u_bank4``
     - func
     - slow
     - +41.2 (from top)
     - +17.2 (to top)
   * - ``u_bank4``
     - func
     - fast
     - +220.8 (from top)
     - +2.1 (to top)
   * - ``u_bank4``
     - shift
     - slow
     - +5260.2 (from top)
     - +17.2 (to top)
   * - ``u_bank4``
     - shift
     - fast
     - +5511.5 (from top)
     - +2.1 (to top)
   * - ``u_bank5``
     - func
     - slow
     - +58.4 (from top)
     - +0.6 (to top)
   * - ``u_bank5``
     - func
     - fast
     - +216.9 (from top)
     - -2.3 (to top)
   * - ``u_bank5``
     - shift
     - slow
     - +5493.0 (from top)
     - +0.6 (to top)
   * - ``u_bank5``
     - shift
     - fast
     - +5647.4 (from top)
     - -2.3 (to top)
   * - ``u_bank6``
     - func
     - slow
     - +48.8 (from top)
     - +18.9 (to top)
   * - ``u_bank6``
     - func
     - fast
     - +208.3 (from top)
     - +7.6 (from top)
   * - ``u_bank6``
     - shift
     - slow
     - +5483.4 (from top)
     - +18.9 (to top)
   * - ``u_bank6``
     - shift
     - fast
     - +5638.7 (from top)
     - +7.6 (from top)
   * - ``u_bank7``
     - func
     - slow
     - +39.0 (from top)
     - +0.8 (to top)
   * - ``u_bank7``
     - func
     - fast
     - +264.8 (from top)
     - +12.5 (to top)
   * - ``u_bank7``
     - shift
     - slow
     - +5321.3 (to top)
     - +0.8 (to top)
   * - ``u_bank7``
     - shift
     - fast
     - +5559.5 (to top)
     - +12.5 (to top)

Every path from the top into a bank meets setup (at least +39.0 ps at SS, into ``u_bank7``).
Hold misses on paths from banks 1 and 5 to the top: from ``u_bank1`` by 0.5 ps at SS and
6.0 ps at FF, from ``u_bank5`` by 2.3 ps at FF (their ``cpy_port`` and ``cpy_slid`` outputs
into the response crossbar's ``middle_descriptor`` registers); no path into a bank misses.
The budgets above therefore do not yet hold at every placement; the causes are in
``runs/top_route.rst`` (thirteenth pass).

Latency by bank
---------------

The first copy of a lookup leaves the descriptor lanes a fixed number of ``core_clk`` cycles
after the lookup is accepted, the same at every bank. The testbench measures it at each
bank in its sustained workload (``scripts/check_latency.py`` holds it to 14 cycles).

.. list-table::
   :header-rows: 1

   * - bank
     - first-copy latency (cycles)
   * - ``u_bank0`` to ``u_bank7``
     - 12 each

Run: the bench of the bank's sign-off run on ``5671548``, which tests the banks through the
top (figures ``bench_first_copy_latency_bank0`` to ``_bank7``); the top's own sign-off bench
gave the same on ``66902fd`` (thirteenth pass; ``scripts/check_latency.py`` passes on it).

Software
--------

Tables are written over the register ring on ``ring_clk`` and have no reset, so every row
that a lookup can reach must be written before lookups start: the status rows of every
bucket with valid clear, then each group. Words are 32 bits, taken at each edge where
``ring_in_valid`` is 1, and every frame returns on ``ring_out_*`` 18 ring cycles later with
its result field filled in.

.. list-table::
   :header-rows: 1

   * - frame
     - words
     - use
   * - write (opcode 1)
     - header with position, table and row, then four data words, bits 31:0 first
     - one table row
   * - fence (opcode 2)
     - header
     - completes once every lookup that passed the bank's memories before it has sent its last descriptor
   * - status (opcode 3)
     - header and one word
     - returns busy (bit 0), core reset (bit 1) and refused (bit 2)

Ring positions 0 to 7 name banks 0, 1, 2, 3, 7, 6, 5 and 4. A bank holds one command at a
time and refuses a write or fence while it is busy or its core domain is in reset, so
software sends a command, polls status until busy is clear, and resends a refused command.
Commands to different banks may overlap.

A group is changed in this order:

#. write its way's status row with valid clear,
#. send a fence to the bank and poll until busy is clear,
#. rewrite the way's tag, bitmap, list pointer and MLID list entries,
#. write the status row with valid set.

The fence waits for lookups however long egress credits hold them, so no copy of the old
group reads the new list. A way that fails memory test is retired by writing its status
with valid 0 and member 1, and such a way never matches.

Scan
----

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. In
functional mode both must be 0. Every functional flop is an ``SDFH`` scan flop, whose
output is inverted, so a chain inverts at every cell. The reset synchronizers are not on
a chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - order from ``scan_in`` to ``scan_out``
     - flops
   * - ``k`` = 0 to 7
     - ``core_clk``
     - chains 0 to 3 of bank ``k``, then a share of the top's core flops
     - 7,891 (4 x about 1,606 in the bank, 1,466 at the top)
   * - 8
     - ``ring_clk``
     - chain 4 of banks 0 to 3, then the top's ring flops
     - 950 (4 x 218, 78)
   * - 9
     - ``ring_clk``
     - chain 4 of banks 4 to 7
     - 872 (4 x 218)

The chain lengths are those of the scan shift check in the first pass of
``runs/top_route.rst``, where chains 0 to 7 have an odd number of inversions and chains 8
and 9 an even number. The third pass shifted all ten chains (64,950 flops) on the final
netlists. The banks' chains are wired in the RTL (``rtl/mgr_top.v``), and the top's flops
are stitched once its clock tree is built.

Power
-----

The grid is fed from a checkerboard of 16 um bumps on M9, a bump every 50 um for each
rail: VDD at x = 25 to 675 um and y = 25 to 375 um (112 bumps), VSS at x = 52.5 to 652.5 um
and y = 52.5 to 402.5 um (104 bumps). M8 and M9 straps, 1.4 um wide, repeat every 5 um for
each rail, and every pad is centred on a crossing of its own rail's straps, so it feeds 3 by
3 crossings. M7 straps, 0.544 um wide, also repeat every 5 um for each rail, and the banks'
M6 supply pins join every M7 strap that crosses them.

The static drop is shared between the levels, since their drops add. The limits are 0.5%
in the bank and 1.5% at the top, 2.0% in all.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - ``fakeram_256x128`` (five per bank)
     - 1.2 mW
     - macro power in the bank's limits
   * - ``fakeram7_256x34``, ``fakeram7_256x32``
     - 0.5 mW each
     - as above
   * - ``fakeregfile_128x64``
     - 0.6 mW
     - as above
   * - bank power on the workload
     - 40.5 mW, 34.4 mW of it in the memories (est.)
     - bank sign-off run, ``runs/bank_route.rst`` (``5671548``)
   * - bank static drop
     - 0.35%, limit 0.5%
     - as above
   * - top static drop
     - 1.57% VDD (11.0 mV in ``u_bank4``), 1.80% VSS (12.6 mV in ``u_bank6``), limit 1.5%
     - release 1.0, ``signoff --only ir``, fourth pass of ``runs/top_route.rst`` (``9faf02f``)

The top's figure is read at one node for each bank. The drop analysis sinks the bank's
whole current at the middles of its 28 M6 pins of each rail, so the figure holds the run
along the 0.288 um pins to the nearest M7 strap, which is why the M7 straps are close. The
release's grid had M7 straps every 10 um and VSS pads on 2 by 2 crossings, and its two
levels together read about 1.9% (VDD) and 2.1% (VSS) against the 2.0% budget. On the
present grid the top reads 1.13% (VDD) and 1.24% (VSS) on the release's placement and
routing (fourth pass of ``runs/top_route.rst``), about 1.5% and 1.6% with the bank's.

Open items
----------

Each item below stands in ``signoff/pending`` with its figure. The bank of main signs off
(``SIGNOFF PASS`` on ``5671548``). The top's thirteenth pass, the layout of the current RTL
(``runs/top_route.rst``), does not yet: its figures below are from the whole sign-off run and
the own checks on ``66902fd``, whose other checks pass. Release 1.0's views carry the older figures of
that record's fourth pass.

.. list-table::
   :header-rows: 1

   * - level
     - item
     - state
   * - top
     - slack
     - setup -1.6 ps at SS (1 endpoint); hold passes at SS and TT, -1.1 ps at FF on 7 ``link_state`` inputs; from the bank's views
   * - top
     - clocks
     - ``core_clk`` port skew at FF 48.5 ps against 47.05 ps (27 port registers over, worst the link state's ``link_pin[77]``)
   * - top
     - electrical
     - 2 pins over the 320 ps slew limit at SS (worst 332.3 ps), none at TT or FF; no bank pin over
   * - top
     - flat timing
     - setup -2.6 ps at SS; hold -0.5 ps at SS and -6.0 ps at FF (banks 1 and 5 into the response crossbar); none inside a bank
   * - top
     - clock levels
     - ``ring_clk`` 64.4 ps from the mean skew at SS, limit 50 ps; ``core_clk`` passes at 43.2 ps
   * - top
     - record
     - the top has no passing run, and ``make signoff`` has not run in one go