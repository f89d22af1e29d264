Wire figures of the top's estimates
===================================

The top's clock tree is balanced on the placement estimate and repaired after global route on
the global-route estimate. Both read the platform's layer figures, and both placed the clock
later than the extraction that sign-off reads. The figures in ``flow/scripts/wire_rc.tcl`` are
fitted to that extraction by ``scripts/wire_rc_fit.py`` on the release top (``6_route.odb`` and
``6_route.spef``). The stage scripts do not source the file yet.

Fit
---

Every routed net (62,665) gives its wire length on each layer and its cuts from the router's
wires, and its total resistance and capacitance from the SPEF. Resistance is fitted over all
nets at once, on layer lengths and cut counts, and capacitance on layer lengths for signal and
clock nets apart. Units are kohm/um, fF/um and kohm a cut.

.. list-table::
   :header-rows: 1

   * - layer
     - routed (um)
     - R fitted
     - R setRC
     - C signal nets
     - C clock nets
     - C clock tree (double spacing)
     - C setRC
   * - M2
     - 232,870
     - 0.0297
     - 0.0462
     - 0.155
     - 0.137
     - 0.132
     - 0.185
   * - M3
     - 237,708
     - 0.0313
     - 0.0363
     - 0.142
     - 0.171
     - 0.256
     - 0.154
   * - M4
     - 320,480
     - 0.0180
     - 0.0203
     - 0.180
     - 0.151
     - 0.127
     - 0.189
   * - M5
     - 113,134
     - 0.0190
     - 0.0193
     - 0.133
     - 0.131
     - 0.113
     - 0.172
   * - M6
     - 155,173
     - 0.0119
     - 0.0119
     - 0.202
     - 0.201
     - 0.139
     - 0.176
   * - M7
     - 3,969
     - 0.0125
     - 0.0125
     - 0.210
     - 
     - 
     - 0.147

Resistance fits with r2 1.0000 and a median error of 0.2% a net. The cuts come out at 17.6
(V1 to V3), 12.1 (V4, V5) and 8.5 ohm (V6), within 3% of setRC.tcl. Capacitance fits with r2
0.956 on signal nets (median error 13% a net), 0.968 on clock nets and 0.994 on the clock tree's
own nets. M3's clock tree figure rests on 216 um and means little. M7 carries too little wire
for a fit and keeps the platform's figures.

Causes
------

The global-route estimate follows the router's layers closely: its length on M3 to M7 is within
3% of the routed length, net by net on the clock tree. Its clock error comes from the figures.
M2 to M4 resistance is 13% to 55% high, so the leaf nets, which route mostly on M2 and M3, are
slow. The tree's nets carry a rule of double spacing, which leaves them about 0.12 fF/um on M4
and M5 against the figure of 0.17 to 0.19. The estimate scales resistance by a rule's width and
ignores its spacing, so the tree's capacitance is read 50% high. With the platform's figures
the port net ``core_clk`` alone (214 um of M5 driven by the input's BUFx4) reaches the first
buffer 18 ps late at SS. Global route
also lays 31% more wire on M2 than the router does, mostly in short nets, with twice the V1
cuts and half the V2 cuts.

Detours are not the cause. Routed wire is 1.7% longer than the placement's Steiner trees
overall and on the clock nets alike, and 1% of the nets over 30 um are more than 17% longer.

The placement estimate reads every clock wire with M6's figures and a stack of cuts from M1 to
M6 at each pin. The banks' trunk is routed on M4 and M5 (0.019 kohm/um) for the west half and
partly on M6 for the east half, so the far banks of the west half (``u_bank1``, ``u_bank5``) are
clocked 28 to 39 ps later than the others. The estimate cannot tell the halves apart and
balanced all eight pins to within 5 ps. The register tree is read late by the same double
spacing as above. Together they put each bank's pin 9 to 44 ps earlier against the registers
than the extraction does, and the balance chains were sized on that.

Results
-------

Clock arrival at SS (max rise), the top alone with the bank's views. The placement estimate is
on ``5_cts.odb``, the global-route estimate on ``6_grt.odb``, and the reference is ``6_final.odb``
with ``6_final.spef``. The balance figure is the error of each bank pin's offset from the
register mean, which is what the balance step works on.

.. list-table::
   :header-rows: 1

   * - 
     - extracted
     - placement, platform
     - placement, fitted
     - global route, platform
     - global route, fitted
   * - core_clk register mean
     - 586.0
     - 613.3
     - 610.1
     - 654.8
     - 616.5
   * - core_clk bank pins
     - 413.0 to 451.8
     - 431.0 to 435.9
     - 438.9 to 454.8
     - 458.8 to 512.3
     - 423.9 to 453.8
   * - core_clk bank pin error
     - 
     - -16.7 to +18.6
     - +2.9 to +30.2
     - +40.1 to +70.8
     - +1.9 to +21.4
   * - core_clk balance error
     - 
     - -44.0 to -8.7
     - -21.2 to +6.1
     - -28.7 to +2.0
     - -28.6 to -9.1
   * - ring_clk register mean
     - 587.5
     - 609.5
     - 614.9
     - 678.6
     - 614.8
   * - ring_clk bank pin error
     - 
     - -68.4 to +13.4
     - -52.5 to +28.6
     - +40.7 to +80.4
     - -17.0 to +21.4

Setup slack error at SS against the extraction, over register data pins and outputs. The global
route estimate is compared with ``6_route.odb`` and its own extraction, which has the same
netlist. The placement estimate is compared with ``6_final.odb``, so repairs after placement
are part of its error.

.. list-table::
   :header-rows: 1

   * - estimate
     - worst 200 endpoints, mean (sd)
     - all 26,639 endpoints, mean (sd)
   * - placement, platform
     - +21.7 (23.2)
     - +12.2 (49.0)
   * - placement, fitted
     - +22.3 (25.1)
     - +12.0 (42.7)
   * - global route, platform
     - -16.0 (9.4)
     - -10.3 (24.6)
   * - global route, fitted
     - +10.2 (13.7)
     - -0.4 (24.0)

With the fitted signal figure for placement (0.0209 kohm/um, 0.171 fF/um) the worst 200
endpoints came out 34 ps optimistic instead of 22, so the platform's signal figure stays. The
worst paths run on M2 and M3 in the crossbar and the spine, where the routed nets hold up to
0.2 fF/um. For the same reason the fitted global-route estimate is 10 ps optimistic on the worst
endpoints, where the platform's was 16 ps pessimistic, and 131 ps optimistic at the 95th
percentile of the worst 2,000 (the ``link_state`` input registers). Its data delay on the worst
paths between the same pins reads from 130 ps short to 6 ps long, where the platform's read
from 61 ps short to 23 ps long.

Notes
-----

``6_route.spef`` cannot be read into ``6_route.odb`` as it is: the half buffers of the banks'
trunk are named like their nets (``core_clk_bank_west``), so the SPEF's nodes of those nets
resolve as pins and the four nets lose their parasitics. The bank pins then read 70 to 130 ps
early. For the comparisons the instances were renamed in memory, as ``6_final.odb`` names them
(``core_clk_bank_west_buffer``), together with their pins in a copy of the SPEF. The fit reads
net totals and is not affected.

To use the figures, ``load_top`` sources the file right after setRC.tcl and ``top_cts.tcl`` drops
its ``set_wire_rc -clock -layer M6``, which would otherwise replace the fitted clock figure.

Not run: any stage with the new figures. The balance step and the post-route repair were not
run again, so what the figures change in the clock tree and the repairs is unmeasured. Fast
corner hold was not compared. The figures come from one extraction of one top.
