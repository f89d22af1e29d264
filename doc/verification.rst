Verification
============

The resolver is verified at the top level by one self-checking testbench, ``mgr_tb``
(``tb/mgr_tb.sv`` and ``tb/mgr_tb_pkg.sv``), written from :doc:`interface`. The banks are
tested where they stand, inside the top. Every descriptor is checked against the reference
model ``model/mgr_model.sv``, a SystemVerilog package that holds the eight tables of each
bank and computes the hash, match, masking, rank, MLID index with wrap, SL, VL, LRH and
VCRC seed of a request, and so its expected descriptor list.

The bench writes every table row it needs over the ring, with ``ring_in_ready``, the
result codes, status polling and resending of refused frames, as software would. It
matches descriptors to requests by handle, and checks per request the ascending port order
and a single ``last``, and per lane and bank the order of acceptance. At the end of a run
every accepted request must have all its descriptors and no descriptor may be left
unexplained. A VL-queue model per egress port returns credits, fails on an overrun, and
keeps its occupied slots through a core reset. Where the interface leaves an outcome free
(a link changing in flight, a lookup and a write on one row), every stated outcome and only
those are accepted.

The bench state and tests live in a class, because Verilator copies module-level tasks into
every caller. The first version, written as module tasks, gave a 44 MB C++ file that did
not compile in 35 minutes; as a class the bench builds in under a minute.

Runs
----

The sign-off command builds the bench with Verilator and runs it once per entry, and takes
at most twelve entries. An entry can name several tests separated by commas; each starts
from its own power-up reset, and the run ends with ``BENCH PASS`` after the last. Each run
has a watchdog. The sign-off bench may not reach inside the design, so the bank's own port
rule (``cpy_last`` and ``cpy_drop`` only with ``cpy_valid``) is an assertion in
``rtl/mgr_bank.v``, which a failing run reports. It is checked at the falling edge of
``core_clk``, once a rising edge has written the bank's output registers. The sign-off's
simulation of the top's netlist keeps the banks' RTL and starts every net at a random value,
so the bank's clock can fall at time zero, before any register is written; the assertion is
not judged at time zero in simulation (a ``SYNTHESIS`` switch inside the assertion, which
synthesis removes in any case).

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - figures
   * - ``test=workload``
     - both lanes valid every cycle, one-copy groups spread so the lanes never want one bank in a cycle, credits returned at once; gives the activity for power
     - ``lookups_per_cycle``, ``copies_per_cycle`` over 2,000 steady cycles
   * - ``test=random``
     - random traffic over all groups; every port-table row of every bank; dense and random bitmaps with wrapping lists; link pairs swept over all ports; scarce and late credits; a 127-copy walk in every bank
     - ``random_lookups_per_cycle``
   * - ``test=latency``
     - one uncontended request to each bank in turn
     - ``first_copy_latency_bank0`` to ``_bank7``, ``first_copy_latency``
   * - ``test=groups``
     - 128-member group, misses, empty masks, source-port and link masking, retired way, both ways matching, limited member, pointer wrap
     - ``large_group_walk_cycles``
   * - ``test=credit_loop``
     - full-rate streams to banks 3 and 7; 9 spaced lookups to an idle bank; each bank held by a copy with no credit while both lanes keep sending to it
     - ``east_lookups_per_cycle``
   * - ``test=list_write``
     - MLID-list writes during 128-copy walks; ten walks take exactly 10 x 127 cycles plus one per write
     - 
   * - ``test=fence,held_fence,overlap_fence``
     - the group update procedure with one port's credits held; a fence on every bank, idle and behind a held walk; then a fence behind 14 held lookups across a ring reset, which must keep busy set and hold off the list rewrite until the lookups have left with the old entries; then such a fence with both resets low together, either first, for 31 to 31.95 ring cycles at the ports, which must keep it until it completes once after the core reset, and for 38 to 38.5, which must drop it
     - 
   * - ``test=link_down``
     - a waiting copy whose link goes down leaves as a drop with handle, count and ``last`` kept
     - 
   * - ``test=core_reset,reset_edge``
     - ``rst_n`` alone in mid-traffic and inside a write stream; refused writes resent; a write and a lookup in the first cycle after release; VL queues holding slots across the reset; then ``rst_n`` in streams of one-copy lookups and drops to two banks, where the bank's port assertion (``cpy_last`` and ``cpy_drop`` 0 while ``cpy_valid`` is low) sees the reset edge
     - 
   * - ``test=ring_reset,held_write,overlap_write``
     - ``ring_rst_n`` alone in mid-frame and in a write stream while lookups run; a frame in the first cycle of ``ring_in_ready``; the release edge of ``ring_in_ready``; then a write held over a core reset with a ring reset inside it, which status must show busy until the write is performed once after the release; then the same with the resets low together for 31 to 31.95 ring cycles, which keeps the write, and for 38 to 38.5, which drops it and leaves the old bitmap
     - 
   * - ``test=write_stream``
     - one lookup per cycle to two banks while all their tables are written back to back
     - ``write_stream_lookups_per_cycle``
   * - ``test=table_race``
     - a lookup and a write on one row; a port-table read and write of one row; both lanes on one bank; two lanes on one port with one credit; descriptors of every pair of banks for different ports with a credit each, and for one port with two credits
     - 

Results
-------

Figures from ``signoff run signoff/mgr_top.toml --only lock,design,bench`` on commit
``be16b5f`` (``RQ_DEPTH`` 8); the twelve runs take about 14 s after a build of about 50 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - ``bench_lookups_per_cycle``
     - 2.000
     - at least 2.0
   * - ``bench_copies_per_cycle``
     - 2.000
     - at least 2.0
   * - ``bench_first_copy_latency`` (every bank)
     - 12
     - at most 14
   * - ``bench_east_lookups_per_cycle`` (banks 3 and 7)
     - 2.000
     - 
   * - ``bench_random_lookups_per_cycle``
     - 1.199
     - none; multi-copy groups and random credits limit it
   * - ``bench_large_group_walk_cycles``
     - 125
     - one copy per cycle
   * - ``bench_write_stream_lookups_per_cycle``
     - 0.986
     - 

``RQ_DEPTH`` is 6 in the committed RTL, and the bench cannot override parameters. All
twelve runs passed under the sign-off command at depth 8 (commit ``be16b5f``) and at depth
6 (the CI run of commit ``fac0db6``, with the same figures except
``bench_random_lookups_per_cycle`` 1.215 and ``bench_write_stream_lookups_per_cycle``
0.984). At depth 10, built locally with the default edited, the workload, ``credit_loop``,
``write_stream`` and ``random`` runs pass (``runs/rq_depth.rst``).

Start-up holds both resets together for 60 ring cycles since commit ``5ce3dda``, which
moves the random sequences: in the CI run of commit ``d9c96be`` ``bench_random_lookups_per_cycle`` reads
1.059, and the other figures are unchanged.

Coverage and mutants
--------------------

All runs together cover 100% of the RTL's lines (656 of 656) and branches (208 of 208),
with no exclusions, by ``signoff run signoff/mgr_top.toml -j 2 --only coverage`` on commit
``9664d7b``.

The first mutant run, on the bench of commit ``7f3ee46``, caught 26 of 30 mutants over all
modules and 16 of 20 in control logic, which passes the bars (85% and 70%), and left eight
survivors. The bench was then extended until four were left, two in each draw. Two of them
showed outcomes that the interface left open, and the interface now states both: the
release edge of ``ring_in_ready`` and the pairing of two copies for one port (the order
table in :doc:`interface`). The bench checks the release edge at every ring reset, start-up
included, and ``test=table_race`` sends one copy from each of two banks to port 112 for
every ordered pair of banks.

Both draws were run with ``signoff run signoff/mgr_top.toml -j 2 --only
lock,design,bench,mutants``, adding ``--seed 2`` for the second draw. The runs before the
change are of commit ``86561c6``, run from an export of the commit and so without
``lock``. The runs after are of commit ``9664d7b``.

.. list-table::
   :header-rows: 1

   * - draw
     - commit
     - all
     - control
     - survivors
   * - first
     - ``86561c6``
     - 28 of 30 (93.3%)
     - 20 of 20
     - 7, 21
   * - first
     - ``9664d7b``
     - 29 of 30 (96.7%)
     - 20 of 20
     - 7
   * - second
     - ``86561c6``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 16, 99
   * - second
     - ``9664d7b``
     - 29 of 30 (96.7%)
     - 20 of 20
     - 16
   * - first, top
     - ``d9c96be`` (CI)
     - 29 of 30 (96.7%)
     - 20 of 20
     - 7
   * - first, bank
     - ``d9c96be`` (CI)
     - 30 of 30
     - 20 of 20
     - none

The change to the descriptor buffers' head gate (``edae5fa``, the pop taken off the gate's
enable and put on the head registers' load) was run through ``--only
lock,design,bench,coverage,mutants`` of ``mgr_top`` before it was committed: every bench
entry passed, coverage held, and the mutants check passed in the default draw. The second
draw (``--seed 2``) on the same RTL caught 29 of 30 (96.7%) and 20 of 20 control mutants,
with mutant 16 left, the clock gate enable stuck at 1 listed below.

The longer start-up of ``5ce3dda`` let two mutants through that the random runs had
caught: way 1's member bit of bank 2 taken as 1, and bit 2 of bank 0's status-memory row
address stuck at 0. ``test=groups`` now sends a limited-member key and a full-member key to
a limited group in each way of every bank, and one request to each of 18 groups per bank
in a bucket and its eight one-bit neighbours, each with its own key, port, list row and
MLID. A sweep of every row-address bit of the seven table memories, stuck at 0 and at 1, in
each bank, made at run time in a local copy of the RTL, was caught 896 times of 896 by
``test=groups``.

Mutant 21 leaves the first stage of the ring reset synchronizer
(``u_reset_distribution.u_ring_sync.first_stage``) without a reset, so ``ring_in_ready``
rises at the fifth ring edge after release. Each run checks the release at start-up and
fails on it, and the report names ``test=link_down``::

    BENCH FAIL link_down: ring_in_ready rose at ring edge 5 after release, not 6

Mutant 99 holds ``next_two_left`` of bank 7's descriptor buffer at 0, so a freshly loaded
head in bank 7 never offers the port's second credit. When the merge picks bank 7 first, the
other bank's copy for the same port leaves two cycles later::

    BENCH FAIL table_race: copies of banks 0 and 7 to port 112, with two credits or more,
    left at cycles 22491 and 22489

Two mutants cannot be caught at the ports, and are listed here as weaknesses of the bench.
Both are clock-gate enables stuck at 1, which the tool's proof did not decide.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - why no port check sees it
   * - 7, way-1 bitmap read register of bank 0 loaded every cycle
     - extra loads
     - the match uses that register only in the cycle after a real load, when both hold the same word
   * - 16 (second draw), port-table read register of bank 7 loaded every cycle
     - extra loads
     - as above

Netlist checks
--------------

Four checks of the project's own run on the netlists and layouts, since the sign-off command
does not measure them. ``make signoff`` runs them after the two sign-off runs.

.. list-table::
   :header-rows: 1

   * - check
     - method
     - fails on
   * - scan shift (``scripts/scan_shift_sim.py``)
     - Verilator, with own models of the sequential cells and the platform's combinational
       models; both clocks from one 10 ns clock, ``scan_en`` and ``scan_mode`` at 1; a seeded
       random pattern as long as all scan flops plus 256 cycles
     - a chain whose pattern never appears at its ``scan_out`` or does not match bit for bit
       after the fill, or chain lengths that do not add up to the scan flops of the netlist
   * - reset (``scripts/reset_sim.py``)
     - Icarus, four-state, every flop starting unknown; both resets held for 20 core and 16
       ring cycles, released, then each reset alone while the other domain runs
     - a control output unknown after the first reset, or away from the level that the
       interface gives it at a release or at the end of a phase
   * - flat timing (``scripts/flat_timing.py``)
     - OpenSTA with both netlists linked flat, the top's SPEF and the bank's SPEF at each
       instance, the top's constraints of the mode plus the bank's memory derate and clock
       crossing exceptions, one session per mode and corner; for each bank the worst setup
       and hold path to every endpoint from the top's registers and ports, from the bank to
       them, and from the banks (ring hops and scan chains), written to
       ``boundary_by_bank.csv``; the slew of every pin against its Liberty limit, with
       each bank's inputs read at the loads inside the bank
     - negative setup or hold slack, a pin over its slew limit, an unconstrained
       endpoint, a cell without a timing view, a loaded net without parasitics, a bank
       left as a black box, or a bank without a setup and a hold path from the top and
       to the top
   * - clock levels (``scripts/flat_timing.py --clock-levels``)
     - the same flat session; insertion delay at the top's registers, at each bank's
       registers and port registers, and the skew between each bank port register and the
       register on the other side
     - a port-register pair more than 50 ps from its clock's mean skew at the slow corner
   * - latency (``scripts/check_latency.py``)
     - the bench log of the top's sign-off run
     - a missing, unreadable or late per-bank first-copy latency

Each check was seen to fail on a bad input: the scan check on a small bank with one cut
``SI`` (``tests/cases/scan_shift/mini_bank_broken.v``), the reset check on a small bank
whose ``cpy_valid`` register has no reset (``tests/cases/reset_sim_cut_valid_reset.v``),
flat timing and clock levels on a missing SPEF and on a bank netlist without the
``mgr_bank`` module, flat timing on a small top whose second bank is connected to the first
bank alone (``tests/cases/flat_timing/mini_top_detached.v``, without parasitics and with
ideal clocks, which fails in all four sessions while ``mini_top.v`` passes), flat timing
on a small top whose ``lookup_buffer`` is a hold buffer loaded by three large inverters
(``tests/cases/flat_timing/mini_top_slow.v``, run the same way, which fails in all four
sessions on six pins over the 320 ps slew limit, both banks' ``lkp_valid`` loads among
them at 729 ps at the slow corner), and the
latency check on a log without bank 6 and on one where bank 3 takes 15 cycles
(``tests/cases/latency_*.txt``). The floorplan check fails on a bank pin order file with
``link_state`` moved to the head of its span and on a top file with ``desc0_lrh`` moved to
the head of its lane (``tests/cases/*_pin_order_moved.tsv``). ``make
test-floorplan-order``, part of ``make test``, repeats the bank's case on the placed bank and
passes only if the check fails once more than with the committed file, on the order, and
``make test-floorplan-order-top`` does the same on the top's floorplan.

The hand-off's manifest failed on a missing Liberty corner, and its read-back on a cut LEF
and on a view that differs from the manifest (``runs/handoff.rst``).

The reset check found ``cpy_last`` and ``cpy_drop`` unknown after reset on the placed bank,
since both were registered without reset or qualification. They are now cleared while
``cpy_valid`` is low, and the interface says so.

The checks have these known limits. The scan shift check runs without delays, so it finds
no hold fault, and it does not tell the two clocks apart, so a chain stitched on the wrong
clock would pass. The reset check drives idle inputs only, and a memory model treats an
unknown enable as low. The boundary groups of flat timing count endpoints, one worst path
each, and a path between two banks is counted only at the bank that captures it. In shift
mode, flat timing holds every register's scan enable at 1 in place of ``scan_en``, because
OpenSTA keeps only the clock gates' conditional arc with ``scan_en`` at 1, which the
library gives for the falling edge alone.
