Bank clock tree, routing and finish
===================================

The first full pass of the bank to GDS, on the RTL of commit ``6ea27f8`` (``RQ_DEPTH`` 6,
with ``cpy_last`` and ``cpy_drop`` cleared while ``cpy_valid`` is low), with the stage
scripts of that commit and its successors up to the one that adds this record. Setup is at
SS and hold at FF in functional mode, with 5% OCV and 28 ps and 10 ps of uncertainty, from
OpenROAD's own parasitics at each stage. Slack through the fakeram macros rests on their
typical-only timing and is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area
   * - placed, ideal clocks
     - +52.6
     - 0
     - -11.9
     - 
     - 
     - 11,971 um\ :sup:`2`, 53%
   * - clock tree, chains, port buffers, repair
     - +22.2
     - 0
     - +7.6
     - 
     - 
     - 12,374 um\ :sup:`2`, 54%
   * - global route and repair
     - +0.05
     - 0
     - +8.0
     - 0
     - 
     - 12,394 um\ :sup:`2`, 55%
   * - detailed route, fill, extraction
     - +1.2
     - 0
     - +3.7
     - 
     - 1
     - 12,394 um\ :sup:`2`, 55%

Chains and hold
---------------

In the trial of ``bank_cts_route.rst`` the chains were stitched by location before the
tree, and hold repair needed 6,331 buffers, most of them on shift hops between clock
branches that arrive up to 200 ps apart. The chains are now stitched once the tree is
built. A first try ordered the flops by 20 ps bands of clock arrival, latest first, and
still needed 4,957 buffers at 3,717 endpoints. A scratch analysis of that database with
its hold buffers removed showed why: of 3,808 endpoints within 8 ps of a hold miss at FF,
3,281 were ``SI`` pins, where two flops of one band sat on different leaves and the 5%
derate on the branches that they do not share outweighed the scan flop's 32 ps
clock-to-output::

    violating (slack<8) endpoints 3808
      macro 49
      D 478
      SI 3281

The chains now follow the tree's leaves (every flop of a leaf in turn, the leaves from the
latest arrival to the earliest), and the tree builder balances the gated branches against
the free ones (``-balance_levels``). In a scratch run on the previous placement that cut the
hold buffers to 1,285 at 456 endpoints. This run needed 1,364 at 461 endpoints::

    [INFO RSZ-0046] Found 461 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1364 hold buffers.

The memories' clock buffers now hang two levels above the nearest free leaf, which brought
their clock pins from about 60 ps to about 18 ps after the latest register at SS. Every
switching port has a buffer (350 inputs, 128 outputs), the scan ports too once the chains
are stitched.

Routing
-------

Global route had no overflow, with 20.3% of the M2 to M6 resources used and 300 mm of
wire. Detailed route took 87 minutes on 8 threads and ended with one marker, after 64
iterations of which the last 50 worked on 5 and then 1 marker::

    [INFO DRT-0199]   Number of violations = 9401.
    [INFO DRT-0199]   Number of violations = 1073.
    [INFO DRT-0199]   Number of violations = 766.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.

    violation type: Metal Spacing
        srcs: inst:u_lookup_tables.u_status.u_macro net:u_lookup_tables.list_pointer_data\[0\]
        bbox = (93.9460, 43.0320) - (93.9700, 43.0800) on Layer M4

The remaining marker is an M4 wire of the list-pointer memory's read data that passes too
close to a pin of the status memory in the shared channel.

Post-route ECO (failed)
-----------------------

A sign-off probe of the routed bank (``--only slack,routing,clocks,electrical``) passed
every slack item in both modes at every corner and the clocks check, and found the marker
above and eight pins over the slow corner's 320 ps slew limit::

    fail slew/func/SS: 8 pins over; worst place2429/A 0.3671 ns (at most 0.32),
        u_input.u_buffer.entry[2].data[50]$_DFF_P_/SI 0.3588 ns (at most 0.32)

A scripted ECO stage on the routed database then repaired on the extracted wires (15 slew
nets with 28 buffers, one cell swapped for setup, 28 hold buffers), legalized only the new
and resized cells, removed the wires of the 104 nets that they touch and of the marked
net, and ran incremental global route and detailed route. The detailed router rerouted
every net, not only those, and reported 638,450 violations at 60% of its first pass, in
two runs, so the stage was stopped and left out of the flow. The first run had also let
the legalizer move unchanged cells, which the second locked. The final database is the
routed one, with the marker and the eight slew pins, which stand in ``signoff/pending``.

Sign-off
--------

``signoff run signoff/mgr_bank.toml`` on the routed bank (``build/signoff/mgr_bank``) passed
24 checks and failed three, with the pending list then empty for the bank, so it read
``SIGNOFF FAIL``; the three are now rows of ``signoff/pending``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           drop/VDD: 0.61 % (at most 0.5), drop/VSS: 0.88786 % (at most 0.5)
    FAIL  electrical   slew/func/SS: 8 pins over; worst place2429/A 0.3671 ns (at most 0.32)
    FAIL  routing      rules/Metal_Spacing/M4: 1
    SIGNOFF FAIL mgr_bank (not signed off): 24 passed; failed: routing, ir, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +1.2 / +196.3 / +237.5 ps
   * - hold slack, func, SS / TT / FF
     - +15.1 / +11.9 / +3.7 ps
   * - setup slack, shift, SS
     - +109.8 ps
   * - power on the workload
     - 40.6 mW, 34.4 mW of it in the memories
   * - static drop
     - 0.89% (6.2 mV)
   * - cells, area
     - 22,897 placed, 12,292 um\ :sup:`2`, 54.6% of the core
   * - die
     - 152.388 x 153.360 um

The project's own checks on the same netlist and database: the scan shift simulation
passed on all five chains (1,606, 1,606, 1,606, 1,607 and 218 flops, 6,643 of 6,643 scan
flops), the four-state reset simulation passed, SLVT is 9.7% of the cells (2,231 of
22,897), and the floorplan check passed, including the chains and a starting utilization of
51.7%.

The DRC deck ran on 52 of the die's 256 windows, as the command chooses. The memories have
no layout, so DRC and LVS take them as their LEF pins, and every figure through them rests
on their typical-only timing and is an estimate.

Rebuild with slew repair after hold repair
------------------------------------------

The bank was built again from the RTL of commit ``6ea27f8`` on a new machine with the stage
scripts of commit ``b7ad699``, in which the routing stage repairs slew once more, with a 15%
margin, after hold repair, and then hold again. The stages before it gave the same figures as
the first build. At global route the new step found 40 nets over the limit, most of them
scan inputs loaded by hold buffers::

    [INFO RSZ-0034] Found 40 slew violations.
    [INFO RSZ-0038] Inserted 78 buffers in 40 nets.
    [INFO RSZ-0033] No hold violations found.

Detailed routing took 30 minutes on 8 threads and again ended with the one M4 marker beside
the status memory. The whole build from the RTL to views took 52 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - rebuild
   * - setup slack, func, SS
     - +1.2 ps
     - +7.6 ps
   * - hold slack, func, FF
     - +3.7 ps
     - +3.3 ps
   * - worst slew, SS (limit 320 ps)
     - 367 ps, 8 pins over
     - 288 ps, none over
   * - routing markers
     - 1
     - 1
   * - static drop, VDD / VSS
     - 0.61% / 0.89%
     - 0.61% / 0.89%
   * - cell area
     - 12,292 um\ :sup:`2`, 54.6%
     - 12,405 um\ :sup:`2`, 55%

The sign-off run (``make signoff-bank``, 6 minutes) passed 24 checks; the electrical check
now fails only because its pending row has nothing left to excuse, and the row is removed.
Routing and drop stay open::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row mgr_bank:electrical: remove the row
    OPEN  routing      5 of 6 items passed
    OPEN  ir           0 of 2 items passed
    SIGNOFF FAIL mgr_bank (not signed off): 24 passed; failed: electrical; open: routing, ir, record

Run again without the row, the command read ``SIGNOFF OPEN mgr_bank (not signed off): 25
passed; open: routing, ir, record``.

On the rebuilt netlist the scan shift simulation passed on all five chains (6,643 of 6,643
scan flops), the reset simulation passed, SLVT is 9.7% of the cells (2,232 of 22,975) and the
floorplan check passed.

Trial: denser M5 straps and a gap between stacked memories
-----------------------------------------------------------

A trial build of the bank in a folder of its own (4 threads, 95 minutes to views) tried
three changes against the two open items. None is in the flow yet, because the top's third pass
(``top_route.rst``) was built on the bank above.

The drop map puts the worst points on the memories' clock buffers, which sit at the clock
pins at the ends of the rails in the channels between memories. With M5 straps 5.4 um apart
each channel had one strap for each net, so the buffers drew their current along up to
5.4 um of M1 and M2 rail and through one M2 to M5 via stack, and two of them share the VSS
rail at 128.1, 53.5 um. Halving the M5 pitch to 2.688 um (on the 24 nm grid; 2.7 is not)
brought the drop to 0.35% (VDD) and 0.33% (VSS). The memories' grid halo had to shrink to
0.5 um, since the first row's rail fell half into the 1.0 um halo and lost 40 of its 56 via
stacks.

The M4 marker comes from the status memory standing directly on the list-pointer memory:
the list pointer's ``rd_out[0]`` pin lies 0.048 um below the status memory's wide M4
obstruction, where wide M4 needs 0.072 um, so no access to that pin is legal. A gap of one
M4 track between stacked memories removed it.

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild
     - trial
   * - static drop, VDD / VSS
     - 0.61% / 0.89%
     - 0.35% / 0.33%
   * - routing markers
     - 1
     - 11
   * - setup / hold slack
     - +7.6 / +3.3 ps
     - +25.8 / +1.2 ps

The denser straps fill the 0.54 um gap between ``bitmap_way1`` and the status column with a
VDD and VSS pair, so nets that drop from M6 to M3 there find one M5 track beside the
memory's obstruction, and 11 M4 markers (6 spacing, 5 end-of-line) appeared along that
memory's east edge. Routing obstructions on M3 and M4 over the gaps between back-to-back
memory columns, which hold no cells, are the next thing to try. The trial's scan, reset and
floorplan checks were not run.

Strap plan and gap obstructions in the flow (clean ``make signoff``)
--------------------------------------------------------------------

The 11 M4 markers of the trial lay where nets dropped into the 0.54 um gap behind
``bitmap_way1``, between two memory columns that stand back to back. That gap faces no memory
pin and holds no cell, and the memories block M1 to M4 on both sides, so any M4 wire there
ends beside a wide obstruction. The flow now closes M1 to M4 over both back-to-back gaps with
routing obstructions (``bank floorplan: M1 to M4 closed over 2 back-to-back gaps``), keeps the
half-pitch M5 straps and the 0.5 um grid halo, and stacks memories one M4 track apart
(commit ``a937202``).

The bank was built from an empty folder by the ``make signoff`` run of commit ``a0c7ca3``
(synthesis to views in 44 minutes on 8 threads, 33 of them in routing). Detailed routing
converged in seven iterations (10,083, 1,574, 1,142, 21, 7, 7, 0 violations). The sign-off
run read::

    PASS  ir           drop/VDD 0.34857 % (at most 0.5), 2.44 mV at clkbuf_memory_3 (61.344, 1.89)
                       drop/VSS 0.32443 % (at most 0.5), 2.27 mV at clkbuf_memory_3 (61.344, 1.62)
    FAIL  electrical   slew/func/SS 1 pins over; worst u_lookup_tables.bitmap_way0[117]$_DFF_P_/SI 0.3228 ns (at most 0.32)
    SIGNOFF FAIL mgr_bank (not signed off): 25 passed; failed: routing, ir, electrical; open: record

Routing and drop failed only because their pending rows had nothing left to excuse, and the
rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild (``b7ad699``)
     - trial
     - clean run (``a0c7ca3``)
   * - static drop, VDD / VSS
     - 0.61% / 0.89%
     - 0.35% / 0.33%
     - 0.35% / 0.32%
   * - routing markers
     - 1
     - 11
     - 0
   * - setup / hold slack (SS / FF)
     - +7.6 / +3.3 ps
     - +25.8 / +1.2 ps
     - +6.7 / +3.3 ps
   * - pins over the slew limit
     - 0
     - not read
     - 1 (322.8 ps)
   * - cell area
     - 12,405 um\ :sup:`2`, 55%
     - not read
     - 12,416 um\ :sup:`2`, 55%

The one slew miss is a scan hop: ``u_result_queue.entry[3].data[272]`` at (116.7, 99.9) um
drives the scan input of ``u_lookup_tables.bitmap_way0[117]`` at (60.9, 51.3) um, about
104 um away, straight from its SDFHx1 output. The repair after global route had the pin
inside its 15% margin, and the extracted wire reads slower. It stands in ``signoff/pending``
until the bank gets the post-route repair stage on extracted wires that the top now has
(``flow/scripts/top_eco.tcl``), which must first be seen to route only the nets it touches.


Post-route repair trial on the clean bank
-----------------------------------------

The first attempt at a post-route repair stage made the router redo every net and report
638,450 violations. Its script is not kept, but the likely cause is extraction in the same
session as the repair: extraction drops the router's patches from the wires that it reads
(the finish stages write their database ahead of it for that reason), which would leave
every patched net broken before detailed routing. The trial scripts
(``flow/scripts/bank_extract.tcl`` and ``bank_eco.tcl``, not in the bank's flow) now extract
in a session of their own and read that SPEF, lock every unchanged cell while the new ones
are legalized, and remove the wires of the nets that the new and resized cells touch.

On a copy of the clean run's routed bank, the repair on extracted wires found two slew
pins (5% margin) and 26 hold endpoints, and added 4 and 26 buffers (30 cells, 58 nets). The
router's first pass then ran with 160 to 340 violations, not hundreds of thousands, so the
other nets stayed routed, but it stopped after 15 minutes on a pin of a cell that nothing
had touched::

    [ERROR DRT-1231] Pin u_input.u_buffer.entry\[7\].data\[108\]$_DFF_P_/D does not have access point

A second try also removed the wires of every cell within 2 um of a new cell (2,551 cells,
4,012 nets) and stopped on the same pin after 15 minutes, so the pin loses its access to a
new cell legalized beside it, not to the wires around it. Placement padding around the
new cells is the next thing to try. The bank's slew pin therefore stays open.

Margins at global route instead of a post-route repair
------------------------------------------------------

The bank's one slew miss and the setup figures below come from the same cause: the
global-route estimate reads long wires faster than extraction. On the clean run's database
the scan hop above read 268.7 ps with placement estimates, 259.1 ps with global-route
estimates and 322.8 ps on the extracted wires, 25% more, so the second slew repair after
global route now has a margin of 30% instead of 15% (``3cceb46``). The pin-order files had
changed the floorplan stage's inputs since the clean run, so the bank was rebuilt from its
floorplan on the committed files (identical placement of the pins).

That rebuild (8 threads, beside the top's post-route repair) had no pin over the slew limit
and routed to no violation, but setup on the extracted wires read -9.85 ps at SS, against
+5.25 ps after global route::

    Startpoint: u_lookup_tables.status[16]$_DFF_P_
    Endpoint: u_match.result_masked[118]$_DFF_P_
                     -9.85   slack (VIOLATED)

A setup margin of 20 ps at global route (``aebc5ad``) took the global-route figure to +20.2
ps and left the extracted one at -9.60 ps on the same path, with 15 endpoints under zero. Its
sign-off run read ``electrical`` clean (the pending row has nothing left to excuse) and
``slack`` failed on that path alone. The path's cells were the same in both runs. A scratch
session on the routed database timed it three ways:

.. list-table::
   :header-rows: 1

   * - parasitics
     - ``place1749/Y`` (BUFx5, 78 loads)
     - ``_23262_/Y`` (OA22x2)
     - slack
   * - placement estimate
     - 108.2 ps
     - 92.1 ps
     - +62.0 ps
   * - global-route estimate
     - 108.5 ps
     - 125.6 ps
     - +35.0 ps
   * - extracted
     - 109.6 ps
     - 162.1 ps
     - -9.6 ps

The OA22's own input slew is nearly the same in all three, so the 36.5 ps is the wire from
the BUFx5 to this one of its 78 loads. The margin after global route is now 50 ps
(``f5ced3e``), which covers the gap seen here.

The bank was routed again with the 50 ps margin in a folder of its own (a copy of the
rebuild's stages up to the clock tree, 5 threads, 1 h 25 min from global route to views,
beside the top's runs). Setup repair after global route reached +50.5 ps (51 cells resized,
33 buffers), detailed routing converged in seven iterations (10,047, 1,692, 1,247, 28, 9, 9,
0), and the extracted wires read setup +33.9 ps and hold +3.2 ps. Its sign-off run
(``signoff --record``, commit ``1bfa94a`` on ``f5ced3e``, with the bank's slew row removed
from ``signoff/pending``) read::

    PASS  electrical   13 of 13 items passed, 107 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  ir           2 of 2 items passed, 432 s
    SIGNOFF PASS mgr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - clean run (``a0c7ca3``)
     - slew margin 30% (``3cceb46``)
     - setup margin 20 ps (``aebc5ad``)
     - setup margin 50 ps (``f5ced3e``)
   * - setup at SS, extracted
     - +6.7 ps
     - -9.85 ps
     - -9.6 ps
     - +33.9 ps
   * - hold at FF
     - +3.3 ps
     - +3.4 ps
     - +3.3 ps
     - +3.2 ps
   * - pins over 320 ps slew
     - 1
     - 0
     - 0
     - 0
   * - static drop VDD
     - 0.35%
     - 
     - 
     - 0.35%
   * - cell area
     - 12,416 um\ :sup:`2`
     - 12,432 um\ :sup:`2`
     - 
     - 12,435 um\ :sup:`2`, 54.7%
   * - sign-off
     - OPEN (electrical)
     - not run
     - FAIL (slack)
     - PASS

The figures are in ``runs/signoff.csv``. Slack through the memories rests on their
typical-only model and is an estimate. The release's top was built on the clean run's bank,
so this bank is not in release 1.0.

Rebuild on the mended command crossing (``d9c96be``)
----------------------------------------------------

The bank was built from an empty folder on a new machine by ``make bank-final bank-views``
with the RTL of ``5ce3dda`` (a command taken whole survives ring and core resets, the cold
reset on a 32-cycle overlap of both, ``cpy_last`` and ``cpy_drop`` reset with ``cpy_valid``)
and the views of ``1c740b2`` (``max_transition`` on every input). Synthesis gave 18,919
cells (18,821 before; the 32-stage overlap register, its synchronizer and a different
mapping). Detailed routing took 48 minutes on 8 threads beside other runs and ended with 0
markers.

The first sign-off run failed the crossings check on the renamed crossing
(``u_ring_node.reset_overlap[31]`` into ``u_command_cross.u_cold_reset_sync``; the
configuration still named ``ring_reset``) and the record check on three bench figures that
the longer start-up moved. With the crossing listed (``d9c96be``), ``signoff run
signoff/mgr_bank.toml --record`` read::

    SIGNOFF PASS mgr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``56ddc82``
     - ``d9c96be``
   * - setup at SS, extracted
     - +33.9 ps
     - +33.1 ps
   * - hold at FF
     - +3.2 ps
     - +3.2 ps
   * - static drop
     - 0.35%
     - 0.35%
   * - port skew
     - 
     - 32.8 ps
   * - synthesized cells
     - 18,821
     - 18,919
   * - power (workload activity)
     - 40.7 mW
     - 40.5 mW

``runs/signoff.csv`` holds the new figures. The project's own checks on the final database
and netlist pass: the floorplan check, SLVT at 12.0% (2,791 of 23,180 cells), the scan
shift simulation on all five chains and the four-state reset simulation, whose power-up now
holds both resets together for 56 ring cycles. Slack through the memories rests on their
typical-only model and is an estimate.

The port rule's assertion at time zero (``ff2455a``)
----------------------------------------------------

The top's sign-off run of the eleventh pass failed ``gatesim`` on this bank's RTL: the gate
simulation of the top's netlist keeps the banks' RTL and starts every net at a random value,
so a bank's ``core_clk`` fell at time zero from two of three random starts, and the port
rule's assertion judged output registers that no edge had written. ``ff2455a`` leaves time
zero out of the assertion in simulation, behind a ``SYNTHESIS`` switch inside the assertion
itself. Synthesis reads the same tokens, and ``make bank-final bank-views`` reran only the
synthesis stage, whose netlist came out byte-identical, so the layout of ``d9c96be`` stands.
``signoff run signoff/mgr_bank.toml -j 6`` on it read ``SIGNOFF PASS mgr_bank: 29 passed``
in 13 min 24 s, the record check passing on every figure of ``runs/signoff.csv``. The
assertion still fails ``+test=core_reset,reset_edge`` on ``23ea2df``'s ``mgr_bank_header``
(at 6,754 ns).

Rebuild on the 38-edge cold reset (``5671548``)
-----------------------------------------------

``83efb7c`` lengthens the ring node's cold-reset register from 32 to 38 stages, so that an
overlap of both resets shorter than 32 ring cycles at the ports keeps an accepted command.
The bank was built again from synthesis by ``make bank-final bank-views`` (8 threads, 47
minutes, detailed route 33 minutes, 0 markers, 0 antenna violations). Synthesis gave 18,848
cells; the outline is unchanged (cells 3,717 um\ :sup:`2`, core 150.336 x 151.200 um), and
the abstract came out byte-identical to the previous one. The clock stage inserted 1,486
hold buffers and the global route stage 56.

The first sign-off run was stopped a few minutes in: ``signoff/mgr_bank.toml`` still named
``reset_overlap[31]`` as the cold reset's crossing, which is no longer the register's last
stage. With ``reset_overlap[37]`` (``5671548``), ``signoff run signoff/mgr_bank.toml -j 3
--record`` beside the top's placement read, in 24 minutes::

    SIGNOFF PASS mgr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``ff2455a``
     - ``5671548``
   * - setup at SS, extracted
     - +33.1 ps
     - +47.5 ps
   * - hold at FF
     - +3.2 ps
     - +4.2 ps
   * - static drop
     - 0.35%
     - 0.35%
   * - port skew
     - 32.8 ps
     - 42.2 ps
   * - synthesized cells
     - 18,919
     - 18,848
   * - power (workload activity)
     - 40.5 mW
     - 40.5 mW
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%

The own checks on the final database and netlist pass: the floorplan check (starting
utilization 51.7%), SLVT at 10.4% (2,405 of 23,157 cells), the scan shift simulation on all
five chains (6,681 flops) and the four-state reset simulation. Slack through the memories
rests on their typical-only model and is an estimate.
