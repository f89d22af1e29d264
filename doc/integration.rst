Integration notes
=================

The resolver is handed to chip integration as the top ``mgr_top`` with eight copies of the
hardened bank ``mgr_bank`` inside it. This chapter lists the views, the budgets the
surroundings must meet, and the software procedures that the tables need. Ports and
behaviour are in :doc:`interface`.

Views
-----

``make signoff`` builds every view from the repository; nothing in ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - view
     - bank
     - top
   * - synthesized netlist
     - ``build/mgr_bank/1_synth.v``
     - ``build/mgr_top/1_synth.v`` (banks as blocks)
   * - routed database
     - ``build/mgr_bank/6_final.odb``
     - ``build/mgr_top/6_final.odb``
   * - GDS
     - ``build/mgr_bank/6_final.gds``
     - ``build/mgr_top/6_final.gds``, with the bank's own stream merged
   * - routed netlist
     - ``build/mgr_bank/6_final.v``
     - ``build/mgr_top/6_final.v``
   * - SPEF
     - ``build/mgr_bank/6_final.spef``
     - ``build/mgr_top/6_final.spef``, banks excluded
   * - abstract LEF
     - ``build/mgr_bank/views/mgr_bank.lef``
     - ``build/mgr_top/views/mgr_top.lef``
   * - Liberty, one corner per file
     - ``build/mgr_bank/views/mgr_bank_{slow,typical,fast}.lib``
     - ``build/mgr_top/views/mgr_top_{slow,typical,fast}.lib``
   * - pin order
     - ``flow/mgr_bank/pin_order.tsv``, placed as ``build/mgr_bank/pin_order.txt``
     - ``flow/mgr_top/pin_order.tsv``, placed as ``build/mgr_top/mgr_top.pins.tcl``
   * - constraints
     - ``constraints/mgr_bank_func.sdc``, ``constraints/mgr_bank_shift.sdc``
     - ``constraints/mgr_top_func.sdc``, ``constraints/mgr_top_shift.sdc``

The memories have no layout in the kit, so their cells are empty in both streams. Timing
through them rests on the fakeram's typical-only model, and every figure that depends on
it is an estimate.

Each Liberty corner is written in a session of its own from a copy of the SDC without a
driving cell, because a session with several corners gives every view the slow
clock-to-output, and a driving cell is counted into every arc.

Bank port budgets
-----------------

Every functional bank port is registered at its pin. The bank keeps 40% of each period
between a pin and its register, and the top keeps 60% for its own logic and wire, in all
eight placements.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (max)
     - output delay (max)
   * - ``lkp_*``, ``cpy_credit``, ``link_state``, ``rst_n``
     - 0.565 ns
     - 
   * - ``lkp_credit``, ``cpy_*``
     - 
     - 0.565 ns
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - 3.0 ns
     - 3.0 ns
   * - scan ports, functional mode
     - 40% of the period
     - 40% of the period
   * - every port, shift mode
     - 4.0 ns
     - 4.0 ns

The minimum delays are 0. The budgets count from the mean clock arrival at the bank's
registers, so each bank's insertion delay cancels and what remains at the top is its tree's
skew between banks. The north row is the same netlist mirrored about the x axis, so pin
order and pin-to-register wires are the same in every placement.

Against the current top floorplan (700 x 421 um, 10 um channels, 89 um spine) the longest
top-side paths take about 190 ps (lookup taps, up to 105 um of wire), 210 ps (bank 2's copy
bus to the east end, about 250 um) and 260 ps (``link_state`` dropped on M7 to the south
row, about 260 um) of the 565 ps. At the bank's placement the worst input pin to register
takes 43 ps of the bank's 376 ps, and the worst register to output pin 212 ps. These are
estimates from placement with ideal clocks.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` enter at the north edge. Both resets may be asserted at any
time and must be held for at least 16 cycles of their own clock with the clock running.
The block synchronizes them itself. ``desc_credit_init`` tells the VL queues when to
announce their free slots, and ``ring_in_ready`` tells the ring's sender when it may start
a frame.

Power
-----

The IR-drop budget is shared between the levels, since their drops add: 0.5% in the bank
and 1.5% at the top. The bank's grid ends on M6, and the top's grid on M8 and M9 reaches
down to it. Static drop uses these macro powers: ``fakeram_256x128`` 1.2 mW,
``fakeram7_256x34`` and ``fakeram7_256x32`` 0.5 mW, ``fakeregfile_128x64`` 0.6 mW.

Software
--------

Tables have no reset. After power-up every row that a lookup can reach is written over the
ring before lookups start: the status rows of every bucket (valid clear), then each group
as below. A bank takes one command at a time, so software sends a write, reads its status
until busy is clear, and resends a refused command. Writes to different banks may overlap.

To change a group:

#. write its way's status row with valid clear,
#. send a fence to the bank and read its status until busy is clear,
#. rewrite the way's tag, bitmap, pointer and MLID list entries,
#. write the status row with valid set.

The fence completes only once every lookup that passed the bank's memories before it has
sent its last descriptor, however long egress credits hold them, so no copy of the old
group reads the new list.
