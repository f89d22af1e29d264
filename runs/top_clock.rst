Top clock structure
===================

The first full pass balanced the top's tree on placement estimates and left the
port-register pairs 218.7 ps from the mean skew across the levels (50 ps allowed), the top's
port skew at 103 ps (47 ps locked), 5,587 hold buffers, hold -32.2 ps at the banks'
``ring_rst_n`` and -111.4 ps in flat timing. This record follows that class.

Wire figures of the estimate
----------------------------

On the routed top of the first pass (``86a0cf0``) each clock net was estimated again with
the figures of one layer after another (``set_wire_rc -clock -layer``), and the mean
arrival of the top's registers and of the banks' clock pins at SS was compared with the
arrival on the extracted SPEF of the same database.

.. list-table::
   :header-rows: 1

   * - clock wire figures
     - top registers, estimate less extraction
     - bank clock pins, estimate less extraction
   * - platform's clock default
     - +172 ps
     - +240 ps
   * - M5 (first pass)
     - +48 ps
     - +58 ps
   * - M6
     - +16 ps (standard deviation 13 ps)
     - +8 ps

The tree runs on M5 to M7 and the trunk mostly on M6 and M7, so the estimate now uses M6's
figures (``52d6204``). The bank's insertion delay is read from the routed bank's slow view,
the mean of its minimum and maximum clock tree paths: 187.9 ps for ``core_clk`` and 79.5 ps
for ``ring_clk`` on the bank of the clean run.

Structure
---------

``core_clk`` enters at the middle of the north edge. The tree builder makes the register
tree from the port (BUFx12 root and branches, clustered leaves). The eight bank clock pins
are taken off the clock net before it runs and hang on a trunk of their own: a root buffer
on the port net and one buffer for each half of the die on the spine's centre line, each
driving its four banks through a chain of delay buffers. The hand balance then gives each
clock gate, and then each leaf driver, a chain of BUFx2 cells up to a common target at SS,
and each bank pin a chain up to that target less the bank's insertion. ``ring_clk`` is built
the same way.

Clock gates with many registers and a tight enable are cloned before the tree is built, one
clone for each group of at most 24 registers, placed at the group's centre, so that each
clone sits on the leaf level of its own registers rather than a level above them. This is
aimed at the descriptor buffers' head gates, whose enables missed setup by 54.4 ps at SS
because the gate was clocked a branch earlier than the registers that launch its enable. In
the clean run 14 gates were cloned (74 clones): the eight head gates (97 registers, enable
slack 16.9 to 136.0 ps on ideal clocks) in five parts each, and six of the request slot
gates (187 registers, 261 to 298 ps) in eight.

Failed attempt: pulling late groups up a level
----------------------------------------------

The first pass's port skew came from a few register groups near the north edge that the
tree builder left a level deeper than the rest. A procedure moved the clock input of each
group later than the target onto the input net of the buffer that drove it, one level a
round, for four rounds. On the clean run it moved over 200 groups in every round and never
converged, because each move loaded the upper net and made the groups beside it late too::

    balance: pull round 1, target 568.5 ps, 229 groups moved up a level
    balance: pull round 4, target 568.5 ps, 213 groups moved up a level
    balance: core_clk balanced: 1109 groups, 11730 sinks, group means 560.8 to 1041.0 ps, mean 676.5 ps

The stage was stopped and the procedure removed (``c8cb514``). The late groups had shown up
because the target was taken before the banks' trunk was built: the trunk loads the port
net, and the registers' group means moved from 466.0 to 562.0 ps before it to 532.2 to 649.1
ps after it. The target is now taken after the trunk.

Balance of the clean run
------------------------

::

    balance: core_clk registers beside the trunk: 1109 groups, 11730 sinks, group means 532.2 to 649.1 ps, mean 568.2 ps
    balance: core_clk registers aimed at 604.3 ps, banks at 416.3 ps (187.9 ps of insertion in the bank)
    balance: core_clk balanced: 1109 groups, 11730 sinks, group means 596.4 to 649.1 ps, mean 613.2 ps
    balance: core_clk bank pins: 8 groups, 8 sinks, group means 431.0 to 435.8 ps, mean 433.4 ps

The bank's views timed without wires
------------------------------------

The views that the top is built and signed off against were written by
``flow/scripts/bank_views.tcl`` after ``extract_parasitics``. That command annotates the
database, not the timer, and the SPEF was never read back, so every view was timed on pin
loads alone. On the release's bank database, in the same session:

.. list-table::
   :header-rows: 1

   * - bank at SS, registers' mean clock arrival (max)
     - after ``extract_parasitics``
     - with the SPEF read back
   * - ``core_clk``
     - 198.3 ps
     - 263.2 ps
   * - ``ring_clk``
     - 86.3 ps
     - 155.0 ps
   * - worst setup slack in the views' constraints
     - +128.6 ps
     - +9.6 ps

Flat timing of the release (``scripts/flat_timing.py`` sessions, read again with a scratch
script) showed the same gap: from ``u_bank0/clkbuf_0_core_clk/A`` to the bank's registers
took 255 ps, and the bank's registers arrived at 679 to 716 ps (bank means) against the
top's 548.9 ps, while the top had aimed them at its own mean with 187.9 ps of insertion.
This is the cause of most of the clock-level and flat hold misses recorded for the fourth
pass. The views now read the SPEF back before the model is written (``ce6ab4d``). For the
bank of ``f5ced3e``, slow view:

.. list-table::
   :header-rows: 1

   * - pin
     - before
     - after
   * - ``core_clk`` clock tree path, min / max
     - 163.2 / 212.7 ps
     - 211.2 / 285.8 ps
   * - ``core_clk`` capacitance
     - 2.3 fF
     - 11.0 fF
   * - ``ring_clk`` clock tree path, min / max
     - 76.5 / 82.6 ps
     - 126.2 / 156.6 ps
   * - ``ring_clk`` capacitance
     - 1.2 fF
     - 11.7 fF
   * - ``scan_in[0]`` setup
     - -80.6 ps
     - -101.8 ps

The hand-off views of release 1.0 were written the same way and carry the short figures.

Estimate against extraction
---------------------------

The release's clock arrival at SS, top alone with the bank's views, from each estimate and
from the extracted SPEF (``runs/wire_rc.rst`` gives the fitted layer figures that followed):

.. list-table::
   :header-rows: 1

   * - 
     - placement estimate, ``5_cts``
     - global-route estimate, ``6_grt``
     - extracted, ``6_final``
   * - ``core_clk`` top registers' mean
     - 613.3 ps
     - 654.8 ps
     - 586.0 ps
   * - ``core_clk`` bank pins
     - 431.0 to 435.9 ps
     - 458.8 to 512.3 ps
     - 413.0 to 451.8 ps
   * - ``ring_clk`` bank pins
     - 524.2 to 545.1 ps
     - 569.1 to 668.0 ps
     - 528.4 to 613.5 ps

Extracted, ``u_bank1`` and ``u_bank5`` came 28 to 39 ps after the other banks: each half of
the trunk was one buffer at the banks' mean, and those two pins are the far column of the
west half.

Trunk with a tap at each bank
-----------------------------

With the corrected views the bank pins load the trunk with 11 fF each, and the old trunk
spread them at the clock stage over 82 ps for ``core_clk`` and 332 ps for ``ring_clk``.
The latest bank then set the targets, and ``ring_clk`` chains grew to 10 to 14 BUFx2 with
96 ps of slew at the bank pins. The trunk is now drawn from the pins themselves: a root
buffer midway between the outermost pins, a buffer midway between each half's pins, and a
BUFx12 tap 4 um from each bank pin, so every pin sits at the same wire length from the root;
delay chains go ahead of the taps (``2376617``). Clock stage, with the corrected views:

.. list-table::
   :header-rows: 1

   * - 
     - one buffer a half
     - tap at each bank
   * - ``core_clk`` bank pins on the trunk
     - 355.6 to 437.3 ps
     - 377.8 to 379.1 ps
   * - ``ring_clk`` bank pins on the trunk
     - 361.7 to 694.1 ps
     - 409.1 to 410.5 ps
   * - targets, ``core_clk`` / ``ring_clk``
     - 690.8 / 840.5 ps
     - 659.7 / 662.9 ps
   * - setup after the tree, WNS / TNS
     - -58.6 / -6,773 ps
     - -61.5 / -6,623 ps
   * - hold buffers at the tree stage
     - 5,127
     - 4,892
