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

Not run
-------

The top's hand-off and read-back wait for its build (``top-final``, ``top-views``). Its
OpenROAD session uses ``tests/cases/handoff/mgr_top_shell.v`` and its timing sessions read
the bank's Liberty from the bank's folder; neither has been run.
