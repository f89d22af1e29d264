Hand-off views and read-back
============================

The bank's hand-off was written by ``make handoff HANDOFF_LEVELS=mgr_bank`` at commit
``512d74b`` from a bank build of the RTL of commit ``6ea27f8`` with the stage scripts of
commit ``86561c6``, whose content stamps matched the tree, so nothing was rebuilt. The final
database is dated 2026-12-22 21:50 UTC. The top was not built, so its part of the target
and of the read-back has not run. Every tool ran on 2 threads.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
   * - ``mgr_bank.gds``
     - 43,039,412
   * - ``mgr_bank.lef``
     - 79,554
   * - ``mgr_bank_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 347,010, 346,508, 346,273
   * - ``mgr_bank.v``
     - 3,296,432
   * - ``mgr_bank.spef``
     - 45,986,544
   * - ``mgr_bank_func.sdc``, ``mgr_bank_shift.sdc``
     - 3,958, 2,947

Read-back
---------

``make handoff-readback HANDOFF_LEVELS=mgr_bank`` passed in about 4 minutes. KLayout read
175 cells with ``mgr_bank`` as the only top cell, 152.388 x 153.360 um, and the four
memories as empty cells. OpenROAD read the LEF and the three Liberty corners, placed the
block in ``tests/cases/handoff/mgr_bank_shell.v`` and matched all 481 signal pins (353 in,
128 out) to a Liberty port at each corner::

    core_clk -> cpy_valid Reg Clk to Q
      ^ -> ^ 293.80:293.80:212.44:212.44:166.21:166.21

OpenSTA read the netlist, the SPEF and each mode's SDC, one session per mode and corner.
The sign-off figures are from ``signoff run signoff/mgr_bank.toml --only slack -j 2`` on
the same database, which passed 36 of 36 items.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, read-back (ps)
     - setup, sign-off (ps)
     - hold, read-back (ps)
     - hold, sign-off (ps)
   * - func, slow
     - 6.7
     - 6.7
     - 16.8
     - 16.8
   * - func, typical
     - 195.3
     - 195.4
     - 10.2
     - 10.2
   * - func, fast
     - 235.6
     - 235.6
     - 3.3
     - 3.3
   * - shift, slow
     - 127.3
     - 127.3
     - 31.0
     - 16.8
   * - shift, typical
     - 317.1
     - 317.1
     - 15.7
     - 10.2
   * - shift, fast
     - 430.9
     - 430.9
     - 7.1
     - 3.3

Setup agrees in every session and hold agrees in functional mode. In shift mode the sign-off
run's hold figures equal its functional ones, at the functional worst endpoint
(``u_result_queue.entry[0].data[354]``), while the read-back times the shift SDC as written,
with ``scan_en`` at 1, and finds its worst hold on a shift hop (``u_match.mgid[52]``, ``SI``).
The cause of the difference was not traced.

Bad inputs
----------

With the LEF cut to its first 2,000 lines and the manifest written over it, the read-back
failed once, in the OpenROAD session, and the timing sessions passed::

    mgr_bank_place failed: [ERROR ODB-0292] LEF data from .../mgr_bank.lef is discarded due to errors
    FAIL  mgr_bank_place: [ERROR ODB-0292] LEF data from .../mgr_bank.lef is discarded due to errors

With the same cut LEF and the manifest left as it was, the read-back stopped before any tool
ran (``mgr_bank.lef differs from the manifest``). Without ``mgr_bank_fast.lib`` the
manifest was not written (``HANDOFF MANIFEST FAIL``).

The first of these runs also showed that ``make handoff`` kept the cut LEF, since it was
newer than its source. Every copy is now compared with its source on each call, and a
second ``make handoff`` restored the LEF.

Release 1.0 hand-off
--------------------

``make handoff handoff-readback`` on the release build (branch ``pass4``, ``9faf02f``), with
the bank's final files held as built (``make -o``, ``make_signoff.rst``), wrote 18 views of
both levels and read every one back::

    hand-off of 9faf02f, written 2026-12-23 06:25:08 UTC, 18 views of mgr_bank, mgr_top
    mgr_bank run: build/mgr_bank/6_final.odb, sha256 3c5952ca6f6cd88f, stage inputs d253dab3b7cb23fa
    mgr_top run: build/mgr_top/6_final.odb, sha256 6e7a8148787813b3, stage inputs 7ec2aba3d1faa962
    pass  hand-off read-back, 18 views of mgr_bank, mgr_top

The bank's figures are those of the first read-back above. The top's stream holds 230 cells
(the memories' four empty), its LEF and Liberty placed in a test design, and its netlist,
SPEF and SDC timed in OpenSTA against the top's sign-off run:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - sign-off
     - hold (ps)
     - sign-off
   * - func
     - slow
     - -100.5
     - -100.7
     - -5.0
     - -5.0
   * - func
     - typical
     - +27.5
     - +28.1
     - -24.8
     - -24.8
   * - func
     - fast
     - +105.3
     - +105.4
     - -36.9
     - -36.9
   * - shift
     - slow
     - +5,243.5
     - +5,262.1
     - -5.0
     - -5.0
   * - shift
     - typical
     - +5,416.8
     - +5,416.8
     - -24.8
     - -24.8
   * - shift
     - fast
     - +5,516.9
     - +5,516.9
     - -36.9
     - -36.9

Hold agrees everywhere and setup within 0.6 ps, except in shift mode at SS, where the
read-back's worst (``ring_out_data[2]``) is 18.6 ps below sign-off's; that difference was
not traced. The arc from ``core_clk`` to ``desc0_valid`` in the top's Liberty reads 726.2
ps at slow, 550.9 ps at typical and 450.0 ps at fast.

Thirteenth pass hand-off
------------------------

``make handoff handoff-readback`` on main at ``270bfb3`` (the thirteenth pass: flow of
``66902fd``, the bank of ``0e4492f`` signed off on ``5671548``) wrote 18 views of both levels
after the top's whole sign-off run of ``66902fd``, with nothing rebuilt, and read every one
back on 2 threads in about 10 minutes::

    hand-off of 270bfb3, written 2026-12-26 09:35:59 UTC, 18 views of mgr_bank, mgr_top
    mgr_top gds 170,236,992 bytes, lef 160,048, liberty slow / typical / fast 637,113 / 635,023 / 634,747
    mgr_top netlist 9,573,046, spef 125,452,147, sdc func 3,950, shift 2,326
    pass  hand-off read-back, 18 views of mgr_bank, mgr_top

The top's stream holds 255 cells with ``mgr_top`` as the only top cell, 689.688 x 416.340
um, the memories' four cells empty; its abstract has 649 inputs and 275 outputs. The arc
from ``core_clk`` to ``desc0_valid`` of the test placement reads 949.7 ps at slow, 711.0 ps
at typical and 574.7 ps at fast. OpenSTA timed the top's netlist, SPEF and SDC of each mode
and corner against the sign-off run:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - sign-off
     - hold (ps)
     - sign-off
   * - func
     - slow
     - -2.6
     - -1.6
     - +8.7
     - +8.9
   * - func
     - typical
     - +144.3
     - +144.3
     - +3.7
     - +3.9
   * - func
     - fast
     - +205.6
     - +204.8
     - -2.6
     - -1.1
   * - shift
     - slow
     - +5,282.9
     - +5,291.9
     - +8.7
     - +8.9
   * - shift
     - typical
     - +5,433.8
     - +5,443.1
     - +3.7
     - +3.9
   * - shift
     - fast
     - +5,532.0
     - +5,539.6
     - -0.3
     - -1.1

Setup at SS is the same path in both (into ``u_request_crossbar.station_request0[0]``), 1.0
ps apart; hold at FF is the same ``link_state`` input path, 1.5 ps worse in the read-back.
The cause of the two differences was not traced.

Eleventh pass hand-off
----------------------

``make handoff`` on main at ``0f05efa`` (the eleventh pass: flow of ``7e0ad9f``, the bank of
``d9c96be`` signed off again at ``ff2455a``) wrote 18 views of both levels from a clean tree
after the top's sign-off run of ``bb1c887``, and ``make handoff-readback HANDOFF_THREADS=4``
read every one back; both took 9 min 7 s::

    hand-off of 0f05efa, written 2026-12-25 22:54:42 UTC, 18 views of mgr_bank, mgr_top
    mgr_top gds 167,289,152 bytes, lef 159,688, liberty slow / typical / fast 637,524 / 635,056 / 634,781
    mgr_top netlist 9,263,755, spef 120,503,293, sdc func 3,950, shift 2,326
    pass  hand-off read-back, 18 views of mgr_bank, mgr_top

The manifest dates the top's final database 22:43 UTC: its file was touched after the
placement was run again at 12 threads (``make_signoff.rst``), its content being that of the
final stage of 20:23. The bank's stream holds 176 cells, 152.496 x 153.360 um; the top's 258
cells with ``mgr_top`` as the only top cell, 690.174 x 416.340 um, the memories' four cells
empty. The arc from ``core_clk`` to ``desc0_valid`` of the test placement reads 1,018.5 ps at
slow, 764.1 ps at typical and 618.9 ps at fast. OpenSTA timed the top's netlist, SPEF and SDC
of each mode and corner against the sign-off run of ``bb1c887``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - sign-off
     - hold (ps)
     - sign-off
   * - func
     - slow
     - -18.1
     - -18.1
     - -1.5
     - -1.6
   * - func
     - typical
     - +135.0
     - +132.8
     - +3.1
     - +3.0
   * - func
     - fast
     - +207.9
     - +209.2
     - -8.6
     - -8.6
   * - shift
     - slow
     - +5,302.1
     - +5,300.8
     - +5.3
     - -1.6
   * - shift
     - typical
     - +5,447.0
     - +5,437.1
     - +9.4
     - +3.0
   * - shift
     - fast
     - +5,530.5
     - +5,521.9
     - -5.6
     - -8.6

Functional mode agrees within 2.2 ps on the same worst endpoints at SS and FF. Shift mode
differs as in the earlier passes (sign-off's hold figures there equal its functional ones);
not traced. The bank's read-back matched its sign-off figures within 1 ps in functional mode.

Tenth pass hand-off
-------------------

``make handoff`` on main at ``39d7d85`` (post-route stages of ``e0c1c3a`` and ``39d7d85``; the
bank of ``56ddc82``, ``SIGNOFF PASS``) wrote 18 views of both levels from a clean tree after the
tenth pass's sign-off run, and ``make handoff-readback HANDOFF_THREADS=4`` read every one back::

    commit 39d7d854fb5f372cd8e613e4aac42f41643085fb (39d7d85, branch main)
    mgr_top gds 168,665,142 bytes, lef 160,048, liberty slow / typical / fast 636,615 / 635,026 / 634,763
    mgr_top netlist 9,348,140, spef 122,344,685, sdc func 3,950, shift 2,326
    pass  hand-off read-back, 18 views of mgr_bank, mgr_top

The top's stream holds 256 cells with ``mgr_top`` as the only top cell, 689.742 x 416.340 um,
and the memories' four cells empty. The arc from ``core_clk`` to ``desc0_valid`` of the test
placement reads 1,011.1 ps at slow, 765.5 ps at typical and 625.1 ps at fast. OpenSTA timed the
netlist, SPEF and SDC of each mode and corner against the tenth pass's sign-off run:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - sign-off
     - hold (ps)
     - sign-off
   * - func
     - slow
     - -1.9
     - -2.3
     - -1.5
     - -1.6
   * - func
     - typical
     - +140.4
     - +140.5
     - +1.5
     - +1.4
   * - func
     - fast
     - +212.5
     - +212.4
     - -1.1
     - -0.8
   * - shift
     - slow
     - +5,298.0
     - +5,314.2
     - +22.0
     - -1.6
   * - shift
     - typical
     - +5,458.8
     - +5,469.9
     - +17.1
     - +1.4
   * - shift
     - fast
     - +5,554.6
     - +5,563.6
     - +6.9
     - -0.8

Functional mode agrees within 0.4 ps, though the worst setup at SS lies on different endpoints:
``gen_buffer[1]``'s ``head_descriptor[85]`` in the read-back (-1.9 ps), ``req0_valid`` into a
request slot's gate at sign-off (-2.3 ps); the difference was not traced. Shift mode
differs as in the eighth pass (sign-off's hold figures there equal its functional ones); not
traced. The bank's read-back matched its sign-off figures in functional mode.

Eighth pass hand-off
--------------------

``make handoff`` on main at ``ced9626`` (post-route stages of ``e0c1c3a``; the bank of
``56ddc82``, ``SIGNOFF PASS``) wrote 18 views of both levels from a clean tree, and
``make handoff-readback HANDOFF_THREADS=4`` read every one back in 10 minutes::

    commit ced9626fc23952f9d431cae93504150b36c1f6e2 (ced9626, branch main)
    mgr_top gds 168,461,076 bytes, lef 160,048, liberty slow / typical / fast 636,595 / 635,026 / 634,765
    mgr_top netlist 9,342,791, spef 122,121,783, sdc func 3,950, shift 2,326
    pass  hand-off read-back, 18 views of mgr_bank, mgr_top

The top's stream holds 253 cells with ``mgr_top`` as the only top cell, 689.742 x 416.340 um,
and the memories' four cells empty. OpenROAD read its LEF and Liberty and placed it in the test
design (649 inputs, 275 outputs); the arc from ``core_clk`` to ``desc0_valid`` reads 1,016.1 ps
at slow, 769.2 ps at typical and 628.4 ps at fast. OpenSTA timed the netlist, SPEF and SDC of
each mode and corner against the eighth pass's sign-off run:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - sign-off
     - hold (ps)
     - sign-off
   * - func
     - slow
     - -5.6
     - -5.0
     - 0.0
     - +0.2
   * - func
     - typical
     - +147.8
     - +148.0
     - +5.6
     - +5.7
   * - func
     - fast
     - +217.1
     - +217.1
     - -13.6
     - -13.5
   * - shift
     - slow
     - +5,304.0
     - +5,318.8
     - +28.3
     - +0.2
   * - shift
     - typical
     - +5,451.9
     - +5,459.8
     - +18.2
     - +5.7
   * - shift
     - fast
     - +5,541.9
     - +5,549.2
     - -1.9
     - -13.5

Functional mode agrees within 0.6 ps. In shift mode the sign-off run's hold figures equal its
functional ones, as for the bank above, while the read-back times the shift SDC as written and
finds its worst on the ring port's shift hops (and -1.9 ps at FF on ``link_pin[13]``); setup in
shift mode reads up to 14.8 ps below sign-off's on the ring outputs. Those differences were not
traced. The bank's read-back in the same run matched its sign-off figures in functional mode
(setup +33.9 ps at SS, hold +3.2 ps at FF).
