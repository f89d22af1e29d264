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
