Top clock tree and routing
=========================

Four passes of the top past placement. The first three are on the RTL of commit ``6ea27f8``,
the fourth on ``86561c6``, which wires the banks' scan chains in the top's RTL. Setup is at SS
and hold at FF in functional mode, from OpenROAD's estimates unless said otherwise.

Fixes routed: sign-off in parts
-------------------------------

The build of ``aa4358b`` at global route (section below) was routed and repaired on 10
threads in the same folder (``make -o 6_grt.odb``), with the post-route repair of
``ec79905``. Sign-off was run with ``--only`` and every check but DRC.

Detailed routing took 71 minutes to no marker (13,056, 1,861, 951, 20, 1, 1 and 0 markers
after the passes), and found no antenna violation. On the extracted wires the repair found
105 slew pins and 372 hold endpoints (worst -28.5 ps at FF) and added 56 and 532 buffers
(588 cells new or resized).

The repair stage of ``ec79905`` routed again only the nets of those cells and of every cell
within 1 um across and one row above or below them, 4,622 nets (4,034 wires removed). The
router's first two passes took 28 and 29 minutes (7,725 and 866 markers), as long as a whole
reroute, and its third stopped on a pin that the repair had not touched::

    [ERROR DRT-1231] Pin u_request_lane0.gen_slot\[1\].entry\[94\]$_DFF_P_/SI does not have access point

The stage then removed every signal wire (57,008) and routed again in the same session. That
reroute stalled at 942 markers from its fifth pass to its 64th (743 metal spacing, most on M1
and M2 between clock nets and the supply rails, 97 rechecks, 31 shorts), 81 minutes in all,
so the final database of this build is not clean and its DRC was not run. The stage is back
to the reroute of every net from the start (``34ecf1f``), which routed main's top to no marker
in 66 minutes; a second run of that stage on this build's routed database was started in its
own folder and had not finished when this record was written.

The sign-off run in parts on the final database (942 router markers):

.. list-table::
   :header-rows: 1

   * - item
     - main (``58b5845``)
     - fixes (``aa4358b`` flow, ``ec79905`` repair)
   * - setup at SS
     - -98.2 ps, 485 endpoints, TNS -9.0 ns
     - -81.1 ps, 519 endpoints, TNS -10.2 ns (buffer 3's ``loaded`` to buffer 1's ``head_descriptor[86]``)
   * - hold at FF, both modes
     - passes
     - -5.5 ps, 27 endpoints (``link_state[44]`` to ``u_link_state.link_pin[44]``); output hold -3.0 ps at ``ring_out_valid``
   * - slew pins at SS
     - 27, worst 416.1 ps
     - 31, worst 403.6 ps (``wire25862/A``, a buffer the slew repair put on ``core_clk``'s input wire)
   * - LVS wells
     - 3,944
     - 0 (the check passes; the pending row goes)
   * - static drop, VDD / VSS
     - 1.57% / 1.80%
     - 1.11% / 1.24% (M7 straps every 5 um a rail; the check passes, the pending row goes)
   * - port skew, ``core_clk``
     - 49.4 ps at FF
     - 64.3 ps at SS, 62.6 at TT, 60.8 at FF (104 to 129 of 1,956 registers; ``u_link_state.link_pin[0]`` 64 ps after the mean)
   * - clock slew at TT
     - 200.3 ps on 73 pins
     - 160.3 ps on 72 pins (``u_ring_port`` registers)
   * - routing, equivalence, RTL, gate-level simulation, bench, mutants, levels, power
     - pass
     - pass (mutants 2 of 2 items; sign-off run 43 min on 4 cores, 17.2 GB peak)
   * - DRC
     - passes on 580 windows
     - not run (942 router markers)
   * - flat timing, func SS setup / hold
     - -186.6 / -53.6 ps
     - -81.7 ps (the same path as at the top) / +4.3 ps
   * - flat timing, func FF hold
     - -55.5 ps
     - -4.9 ps (``ring_out_valid``)
   * - clock levels, ``core_clk`` / ``ring_clk``
     - 242.5 / 185.2 ps
     - 85.0 ps / passes

In shift mode flat timing reads the same hold miss at FF (-4.9 ps) and no setup miss. The
clock-level check puts a ``core_clk`` port-register pair 85.0 ps from the mean skew at SS
(limit 50 ps; main read 242.5 ps), and ``ring_clk`` within the limit (main 185.2 ps). Scan
shift and the reset simulation pass at both levels, the floorplan check passes, and the SLVT
share is 7.5% (4,523 of 59,957 cells).
The flat and clock-level figures come from ``scripts/flat_timing.py`` (``make checks``).

The worst setup path is a clock skew: buffer 1's head registers, behind their clock gate,
take ``core_clk`` at 555.7 ps, while buffer 3's ``loaded`` register, on the register tree,
takes it at 655.4 ps, so the capture is 100 ps early against a path of 896 ps. The register
tree's branch spends 57.7 ps from ``clkbuf_1_1_0_core_clk_regs`` through its 18.3 fF net and the
next buffer. The worst path at global route was -23.2 ps; which part of the 58 ps came from
the clock and which from the data wires was not separated.
The balance is still taken from the
clock stage's estimate, and a balance stage on the routed database that reads extracted
arrivals is the next fix.

Fourth pass: the make signoff run
---------------------------------

Stage scripts of commit ``c8cb514``, in the folder of the ``make signoff`` run
(``make_signoff.rst``), with the bank built there from an empty folder. Changes since the
third pass: the clock estimate on M6's figures, clock gates with tight enables cloned, the
balance target taken after the banks' trunk (``top_clock.rst``), the top's flops stitched
after the banks' chains, M8 and M9 straps every 5 um, detailed routing as a stage of its own
with the router's full iterations, and a post-route repair stage on extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - hold buffers
     - overflow
     - area with banks
   * - clock tree, chains, setup and hold repair
     - -117.8
     - -5,370
     - 
     - 4,676
     - 
     - 196,594 um\ :sup:`2`, 69%
   * - global route, design, setup and hold repair
     - -92.8
     - -12,758
     - -15.0
     - 2,777
     - 0
     - 196,864 um\ :sup:`2`, 69%

After the tree, setup repair started from -221.3 ps at a clone of buffer 7's head gate. The
enable path from ``u_response_crossbar.gen_buffer[3].u_buffer.head_descriptor[81]`` runs
through 14 cells in 810 ps, and its launching register is clocked at 772.3 ps at SS (two
tree levels below its own gate's clone), while the capturing clone's clock pin sees 588.6
ps: the clone sits at its registers' leaf level but still above the subtree that the tree
builder puts under each gate, so cloning alone did not move the gate's clock to its
registers'. The second worst end is ``scan_out[7]``, at -170.5 ps: the last flop of that
chain's share (``u_egress_credits.returned[54]``) lies far from the scan pins, and eleven
repair buffers carry its output there against an output delay of 376.4 ps. The share is to
end at its end nearer the chain's scan_out pin in the next pass.

Hold buffers did not fall: 7,453 in two stages, against 6,985 in the second pass. Global
route used 13.39% of the resources with no overflow after 10 extra iterations, and the
congestion map (``mgr_top_grt_congestion.png``) still shows the spine's hot spot east of its
centre. The repair after global route left nine pins over the slew limit, among them a scan
input 249 um from its driver (947.7 ps at ``u_request_crossbar.station_request1[46]/SI``,
driven by ``place23638`` at the north edge, the last of the placement's repair buffers that
carry a bank's ``scan_out`` to its port, since the stitching joins the first top flop after
that chain rather than at the bank's pin) and the BUFx2 cells of the balance chains
(up to 351.3 ps).

Detailed routing with the router's full iterations (``flow/scripts/top_droute.tcl``, 10
threads) converged to no violation in five iterations and 82 minutes, at a peak of 19.3 GB::

    [INFO DRT-0199]   Number of violations = 18154.
    [INFO DRT-0199]   Number of violations = 2011.
    [INFO DRT-0199]   Number of violations = 965.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1063334 um.

The third pass had stopped after three iterations with 938 markers. Neither the placement,
the layer adjustments nor the congestion changed between the passes, so the markers of the
first passes were the router's unfinished work rather than a blocked region: its later
iterations cleared the spine's hot spot, the M2 end-of-line keep-outs and the V4 cut
spacing.

The post-route repair stage (``flow/scripts/top_eco.tcl``) read the routed top's own
extracted SPEF, written in a session of its own. On the extracted wires 53 pins were over
the slow corner's 320 ps slew limit (the worst ``place23414/A`` at 520.9 ps, then the scan
input above at 458.2 ps) and hold was -68.0 ps (``u_ring_port.chain_in_data[9]``, 3,375
endpoints). The repair added 38 buffers on 81 nets for slew and 1,338 hold buffers, which
left hold at -38.1 ps on the ``link_state`` port registers (``RSZ-0064``). 1,377 cells were
new or resized, so 2,397 nets were routed again, with every other cell locked.
Its router ended its first pass with 6,885 violations and its second with 1,289, and then
stopped on a pin without an access point (``DRT-1231``), as the bank's trial did
(``bank_route.rst``)::

    [ERROR DRT-1231] Pin u_request_lane1.gen_slot\[0\].entry\[178\]$_DFF_P_/D does not have access point

The router's source raises this error when a pin that a worker must connect has no access
point inside the worker's box, and the pin's own access analysis at the start of the run
had found none missing (``#stdCellPinNoAp = 0``), so the failure is one of the incremental
search over partly routed nets. The repair stage now keeps the global-route guides and
removes the wires of every signal net, so the router starts as it did in the route stage
(commit ``1ae7ba1``, branch ``pass4`` as ``82fa8ae`` on the fourth pass's stage scripts).

Post-route repair with every net routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same routed database and SPEF the repair added the same 38 slew buffers and 1,338
hold buffers (1,377 cells new or resized), and the router then took 62,665 nets from their
guides. It converged in seven iterations and 100 minutes on 10 threads, at a peak of 22.3
GB, while a bank route ran beside it on 5 threads::

    [INFO DRT-0199]   Number of violations = 18486.
    [INFO DRT-0199]   Number of violations = 2109.
    [INFO DRT-0199]   Number of violations = 1089.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The finishing stage's extraction then read, in functional mode:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before repair
     - final
   * - setup WNS / TNS at SS
     - 
     - -100.2 / -5,643.1 ps
   * - hold WNS / TNS at FF
     - -68.0 ps (3,375 endpoints)
     - -36.9 / -4,049.6 ps
   * - pins over 320 ps slew at SS
     - 53
     - 24 (worst ``place23414/A`` 542.8 ps)
   * - cell area with banks
     - 196,864 um\ :sup:`2`
     - 196,965 um\ :sup:`2`, 69%

The worst setup paths are the scan hop from ``u_bank7/scan_out[3]`` to
``u_egress_credits.gen_counter[120].count[5]/SI`` (-100.2 ps), the head compare of buffers 5
and 7 from ``read_pointer[8]`` to ``next_go`` (-87.4 and -82.8 ps), ``scan_in[7]`` into
``u_bank7`` (-85.0 ps) and the head gate of buffer 4 (-66.5 ps). Hold is worst at the
``link_state`` port registers (-36.9 ps at ``link_pin[104]``).

The slew repair did not hold on the long scan hops: it judged the nets that it split
without wire parasitics (``EST-0027``, since only the SPEF was read), and their rerouted
wires read slower again. Two changes on main since the fourth pass act on these paths and
were not in it: the top's shares are stitched by the shortest end hops and join at the bank's
pin (``be61b52``), and the head gates no longer carry the pop (``edae5fa``).

Fourth pass: sign-off run and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of the routed top (commit ``82fa8ae`` of branch ``pass4``, with the bank of
``c8cb514``) read::

    SIGNOFF FAIL mgr_top (not signed off): 19 passed; failed: equiv, rtl, routing, drc;
    open: ir, lvs, slack, clocks, electrical, levels, record

``equiv``, ``rtl``, ``routing`` and ``drc`` failed only because their pending rows had
nothing left to excuse: the equivalence check now passes with the banks' chains wired in the
RTL, the RTL check decides every register, the routing check finds nothing, and DRC judged no
marker in 580 of the die's 2,898 windows. Those rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - third pass (``86a0cf0``)
     - fourth pass
   * - setup at SS, func
     - -54.4 ps, 187 endpoints
     - -100.7 ps, 284 endpoints (``scan_in[7]`` into ``u_bank7``, then the bank 7 scan hop, the head compare of buffers 5 and 7, the head gate of buffer 4)
   * - output setup at SS
     - -6.3 ps (``scan_out[0]``)
     - -15.3 ps (``scan_out[3]``)
   * - hold at FF, both modes
     - -32.2 ps, 185 endpoints
     - -36.9 ps, 294 endpoints (``bank_ring_rst_n[1]`` to ``u_bank1/ring_rst_n``)
   * - port-register skew, core_clk at SS
     - 103 ps (limit 47)
     - 100.7 ps, 115 of 1,961 port registers
   * - clock slew at TT
     - 136 ps on 55 pins (limit 60)
     - 196 ps on 72 pins (``u_ring_port.chain_in_data[1]``)
   * - pins over 320 ps slew at SS
     - 48
     - 34 (``place23414/A`` 542.8 ps)
   * - routing, DRC
     - 938 markers, 68 DRC markers
     - none
   * - LVS
     - 3,976 n-wells without a tap, 30 shorts
     - 3,936 n-wells without a tap, no short
   * - static drop
     - 1.95% VDD, 2.09% VSS
     - 1.57% VDD, 1.80% VSS (after 1.59% VDD and no VSS figure with the sources of the earlier strap pitch)

The drop was first read with the power sources committed at ``6ea27f8``, for the earlier strap
pitch: the rule that writes
them from the bump array was never reached, since ``signoff-top`` named the file by a
relative path and the rule by an absolute one. The rule is now named as it is made
(``8f1d6a9``, ``9faf02f`` on ``pass4``). The ``ir`` check alone on the regenerated sources
(1,008 VDD and 416 VSS points on the M9 straps under the bumps) read::

    fail drop/VDD: 1.5739 % (at most 1.5), 11 mV at u_bank4 (96.258, 78.927)
    fail drop/VSS: 1.8034 % (at most 1.5), 12.6 mV at u_bank6 (421.122, 78.543)

against 1.95% and 2.09% in the third pass. The drop map (``mgr_top_drop.png``, VDD left,
VSS right, 0 to 12.6 mV, drawn by ``flow/scripts/drop_picture.py``) puts every worst point in
the middle of a bank and shows each bank's drop rising from its edges towards a square in
its centre, while the spine and channels stay low. A scratch count on the final database
found the joins complete: over ``u_bank4`` each rail has 15 or 16 M7 straps and 420 V6 via
arrays, one at every crossing of the bank's 28 M6 pins. How the analysis places a hardened
block's current under its abstract, and so whether the square is the bank's own load or a
point where the analysis sinks it, was not read, and is the next thing to look at.

The own checks on the final netlists: the scan shift simulation passed on every chain (6,643
bank flops, 64,950 at the top), the reset simulation passed at both levels, the floorplan
checks passed, and the SLVT share is 9.7% in the bank and 6.7% at the top (4,200 of 62,368
cells). Flat timing (``scripts/flat_timing.py``, both netlists with every bank's SPEF):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - func, SS
     - -323.3 / -42,828 (``u_egress_credits.gen_counter[120].count[5]/SI``)
     - -111.0 / -1,005 (``u_bank1/ring_reset``)
   * - func, FF
     - -9.0 / -9.0
     - -99.4 / -18,091
   * - shift, SS
     - +127.3
     - -111.0 / -1,011
   * - shift, FF
     - +430.9
     - -99.4 / -18,121

In flat timing the banks' ``core_clk`` registers arrive at 679 to 716 ps (bank means) and the
top's at a mean of 548.9 ps at SS, against 613 ps on the clock stage's estimates: the top's
tree is again faster when extracted than estimated, and the banks' pins were aimed 187.9 ps
before a target that the top's registers do not reach. The clock-level check's furthest
``core_clk`` pair lies 278.8 ps from the mean skew (``u_link_state.link_column[145]`` to
``u_bank1/link_up[17]``) and ``ring_clk``'s 261.1 ps. These are the same class as the third
pass's and stay open.

Fourth pass: static drop under the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ir`` check gives each bank its own run's power as one figure, from the run's script::

    set ::so::watts [list ... "u_bank4" "0.040667333946153975" ...]
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]

That is the bank's 40.68 mW of ``runs/signoff.csv``, 58.1 mA at 0.7 V, and 325.3 mW of the
top's 348.2 mW. OpenROAD's solver takes an instance's supply pin as one node, tied by a
0.001 ohm edge to the centre of each of its pin shapes. The bank's abstract has 28 M6
stripes a rail, 0.288 um wide and 150.2 um long, so the whole bank current enters at the
middles of its stripes, on one column through the bank's centre, about 2.1 mA a stripe. The
bank's own grid below M6 is not in the top's database and adds nothing. The voltage file has
one row for each bank, at that node (``u_bank4,VDD,M1,96.2580,78.9270,0.688983``), and the
drop picture fills the bank's empty bins from their neighbours, which spreads this single
value into the square.

From the middle of a stripe the current runs along the 0.288 um pin to the nearest M7 strap
of its rail. On ``u_bank4`` VDD these lie 3.76 um and 6.24 um away (x = 92.5 and 102.5 um),
and the currents file reads 1.31 mA and 0.82 mA in the two halves::

    M6,92.5000,70.8270,M6,96.2580,70.8270,1.307e-03
    M6,96.2580,70.8270,M6,102.5000,70.8270,8.235e-04

At 0.38 ohm a square this is 6.4 mV of the 11.0 mV, and the other 4.6 mV (0.079 ohm for
the bank's 58.1 mA) lies between the V6 arrays and the bumps, 21 um away. The drop of each
bank and rail follows the distance from the bank's centre to the nearest strap of the rail:
3.6 to 4.0 um where the drop is 10.6 to 12.6 mV, 1.0 to 1.4 um where it is 6.1 to 8.3 mV. Cells within 6 um of
a bank's edge drop at most 3.4 mV (VDD) and 7.0 mV (VSS). With a terminal added every 10 um
along each stripe, so that the current can enter along the whole pin, the banks drop 0.9 to
1.3 mV on VDD: the top's M7 to M9 over the banks are not the limit.

Two changes to ``top_pdn.tcl`` act on this. M7 straps every 5 um for each rail halve the
longest run along a pin, and cost little, since the top routes 2.3 mm of signal wire on M7.
The VSS bumps move by half a strap pitch onto crossings of VSS straps, so that each pad
feeds 3 by 3 crossings as the VDD pads do, rather than 2 by 2 (936 VSS source points against
416). Each was measured with the ``ir`` check's own script, power and resistances on the
final database, for the 5 um pitch with its grid ripped up and made again by the grid
commands (made again at 10 um, the grid has the release's 98,645 VDD and 98,697 VSS shapes):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
   * - release (M7 every 10 um, VSS pads on 2 by 2 crossings)
     - 11.02 mV, 1.57% (``u_bank4``)
     - 12.62 mV, 1.80% (``u_bank6``)
   * - VSS pads on 3 by 3 crossings
     - 11.02 mV, 1.57% (``u_bank4``)
     - 11.63 mV, 1.66% (``u_bank7``)
   * - M7 every 5 um
     - 7.93 mV, 1.13% (a cell at 342.2, 319.4)
     - 9.77 mV, 1.40% (``u_bank6``)
   * - both
     - 7.93 mV, 1.13% (a cell at 342.2, 319.4)
     - 8.68 mV, 1.24% (``u_bank6``)

With both, the banks drop 2.5 to 7.8 mV (VDD) and 2.8 to 8.7 mV (VSS). The worst VDD point
is then a cell in the 10 um channel between ``u_bank1`` and ``u_bank2`` (``wire29520``),
which drops 7.9 to 8.7 mV on every grid tried, and 8.3 mV on VSS. The figures leave out
placement and routing on the new grid: no top has been rebuilt on it, so neither the
router's use of M7 nor DRC on the added V6 and V7 arrays has been checked, and the release
still fails ``ir``.

Main after the fourth pass: to global route
-------------------------------------------

The top was built on main (commit ``8f1d6a9``, with the bank of ``aebc5ad``) to global route,
to judge the head gate change (``edae5fa``) and the new stitching (``be61b52``) before a full
pass. With the pop off the head gates' enables, only two gates were still cloned (11 clones,
against 14 gates and 74 clones), and the stitching gave its shares to the chains in the order
4, 0, 5, 6, 1, 2, 7, 3 with 3,696.5 um of end hops.

.. list-table::
   :header-rows: 1

   * - stage
     - fourth pass (``c8cb514``)
     - main (``8f1d6a9``)
   * - setup after the tree, WNS / TNS
     - -117.8 / -5,370 ps
     - -37.2 / -1,295 ps
   * - setup after global route, WNS / TNS
     - -92.8 / -12,758 ps
     - -71.5 / -15,670 ps
   * - hold after global route
     - -15.0 ps
     - +8.4 ps
   * - hold buffers, tree and global route
     - 4,676 and 2,777
     - 5,668 and 2,445
   * - core_clk register mean at SS
     - 613 ps
     - 671.4 ps
   * - global route
     - 0 overflow, 13.39%
     - 0 overflow, 13.74%

After global route the worst paths are no longer the head gates or the scan ends but the
merge's feedback into the next cycle's credit flags: from
``u_response_crossbar.u_merge.desc1_port[1]`` through 17 cells to buffer 3's ``stay_go``
(-71.5 ps), the same into buffer 2's, and the head compare into ``next_go``. The balance
target rose to 665.4 ps, since the latest group beside the banks' trunk now sets it. This
build was not routed.

Main on the passing bank: routed and signed off
-----------------------------------------------

The build of main to global route (stage scripts of ``8f1d6a9``) was routed, repaired and
finished on the bank of ``f5ced3e``, whose views differed from the ones it was placed on in
their area line alone, so the folder was continued with make's ``-o`` on the earlier stages.
The post-route repair reads the routed top's SPEF, in which the bank trunk's half buffers
shared their nets' names, so those nets read back without parasitics and the bank pins 70 to
130 ps early. The repair was stopped, the cells are now renamed before extraction
(``58b5845``), and it ran again. These views are still the ones timed without wires
(``runs/top_clock.rst``), so this top is balanced to the short bank insertion.

Detailed routing on 10 threads took 81 minutes (18,612, 2,368, 1,069 and then 0 markers),
the repair found 97 slew pins and 270 hold endpoints and added 44 and 300 buffers, and its
routing of every net again ended with no marker in 73 minutes, against 1,338 hold buffers in
the fourth pass. Sign-off was run in two parts, DRC apart, with ``--only``:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (``82fa8ae``)
     - main (``58b5845``)
   * - setup at SS
     - -100.7 ps, 284 endpoints
     - -98.2 ps, 485 endpoints, TNS -9.0 ns (``u_merge.desc1_port[1]`` to buffer 3's ``next_go``)
   * - hold, every mode and corner
     - -36.9 ps at FF
     - passes
   * - port skew, ``core_clk``
     - 100.7 ps at SS
     - passes at SS, 49.4 ps at FF against 47.05 ps (43 of 1,956 registers)
   * - clock slew at TT
     - 196 ps on 72 pins
     - 200.3 ps on 73 pins (``u_ring_port`` registers)
   * - slew pins at SS
     - 34, worst 542.8 ps
     - 27, worst 416.1 ps (``_50235_/Y``)
   * - static drop, VDD / VSS
     - 1.57% / 1.80%
     - 1.57% / 1.80% (grid unchanged)
   * - LVS wells
     - 3,936
     - 3,944
   * - levels
     - open (bank of ``a0c7ca3``)
     - passes (bank of ``f5ced3e``)
   * - flat timing, func SS setup / hold
     - -323.3 / -111.0 ps
     - -186.6 ps (buffer 6's ``next_go``) / -53.6 ps (``ring_out_valid``)
   * - flat timing, func FF hold
     - -99.4 ps
     - -55.5 ps
   * - clock levels, ``core_clk`` / ``ring_clk``
     - 278.8 / 261.1 ps
     - 242.5 / 185.2 ps

Scan shift, the reset simulation, the floorplan check and the SLVT share (7.1%, 4,495 of
63,132 cells) passed on the final netlists. The size, equivalence and gate-level checks were
first refused, since the run was started without make's copy of the synthesized netlist, and
passed when run again on their own. DRC passed on its 580 windows in a run of its own.

Fixes to global route
---------------------

Branch ``views-fix`` (``aa4358b``) holds the bank views timed on extracted wires, the trunk
with a tap at each bank, the fitted wire figures (``runs/wire_rc.rst``), the scan inputs above
their columns, the L taps (``runs/top_wells.rst``) and the M7 straps every 5 um for each rail.
Built from synthesis to global route on 5 threads, on the bank of ``f5ced3e`` with its
corrected views:

.. list-table::
   :header-rows: 1

   * - stage
     - main (``8f1d6a9``)
     - ``aa4358b``
   * - bank pins on the trunk, ``core_clk`` / ``ring_clk``
     - 320.4 to 375.6 / 319.2 to 521.3 ps
     - 390.9 to 392.7 / 426.1 to 428.0 ps
   * - targets, ``core_clk`` / ``ring_clk``
     - 665.4 / 650.3 ps
     - 647.6 / 667.6 ps
   * - setup after the tree, WNS / TNS
     - -37.2 / -1,295 ps
     - -18.9 / -468 ps
   * - setup after global route, WNS / TNS
     - -71.5 / -15,670 ps
     - -23.2 / -1,154 ps
   * - hold after global route
     - +8.4 ps
     - +10.0 ps
   * - hold buffers, tree and global route
     - 5,668 and 2,445
     - 4,263 and 445
   * - global route
     - 0 overflow, 13.74%
     - 0 overflow, 13.83%

The worst paths after global route are the descriptor buffers' head loads and the request
stations (-23.0 to -22.3 ps). This build was not routed. Two intermediate builds were stopped:
the corrected views alone with the old trunk (setup -58.6 ps after the tree, and -93.0 ps with
2,787 hold endpoints in the global-route stage on the platform's wire figures), and the
trunk with taps before the wire figures and pins (-61.5 ps after the tree, worst
``scan_in[4]`` into ``u_bank4``).

Third pass: to GDS and sign-off
-------------------------------

Stage scripts of commit ``86a0cf0``, with the bank rebuilt on the same machine
(``bank_route.rst``) and its routed views. Placement, the tree and global route repeated the
second pass's figures exactly. Detailed routing was stopped after its third iteration
(``TOP_DRT_END_ITER`` 2), so that the top reached GDS and a whole sign-off run within a
few hours. On 10 threads the three iterations took 54 minutes::

    [INFO DRT-0199]   Number of violations = 17666.
    [INFO DRT-0199]   Number of violations = 2145.
    [INFO DRT-0199]   Number of violations = 938.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V6
    CutSpcTbl            0      0      0     27      0     91      0      1
    EOL                  0     67      3      0      6      0      1      0
    Metal Spacing        4     19     58      0     14      0      5      0
    Recheck              5    135     94      0     10      0      0      0
    Short                0     32      0      0      6      0      0      0
    eolKeepOut           0    327      9      0     21      0      3      0

Finishing, the layout stream and the views took 9 minutes. The first netlist could not be
read by sign-off, because the bank trunk's buffers had been given their nets' names
(``core_clk_bank_east`` and three more), which a Verilog netlist cannot hold, and the same
clash left those four nets without parasitics::

    ERROR: Cannot add cell `\core_clk_bank_east' because a signal with the same name was
    already created

The finishing stage now renames such cells (``_buffer`` appended). Sign-off's shift mode
also timed the release of ``rst_n`` and ``ring_rst_n`` at their synchronizers (removal
-193 ps); the shift constraints now leave the reset ports without a hold requirement, as the
functional ones do.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - hold TNS (ps)
     - markers
   * - global route (as the second pass)
     - -60.1
     - -14,362
     - -16.0
     - -20.6
     - 
   * - detailed route, extracted (flow's report)
     - -55.6
     - -3,823
     - -87.3
     - -18,037
     - 938
   * - flat timing, func, SS
     - -123.7
     - -18,311
     - -111.4
     - -510
     - 
   * - flat timing, func, FF
     - +96.7
     - 0
     - -97.1
     - -981
     - 

Flat timing (``scripts/flat_timing.py``, both netlists with every bank's SPEF at its
instance) shows where the top-level budget breaks. The clock-level check reads the top's
registers at 497 to 646 ps at SS (mean 543 ps) and the banks' registers at 600 to 706 ps, so
every bank runs about 90 ps late on ``core_clk``; ``ring_clk`` spreads the banks' means over
101 ps::

    core_clk: mean port skew -57.9, furthest pair 218.7 from it; spread of the bank means 22.6
    ring_clk: mean port skew 1.3, furthest pair 144.5 from it; spread of the bank means 100.8
    FAIL  core_clk: a port-register pair lies 218.7 ps from the mean skew at the slow corner, over the 50 ps limit

The tree was balanced on placement estimates, which put the top's register mean at 627.4 ps
against 543.3 ps once extracted, while the bank's insertion comes from its extracted view.
The bank's own estimates overstate its tree the same way (369 ps of source latency at global
route against a clock tree path of at most 243 ps in its routed view). The balance is to be
made on the routed top, or with the clock wire resistance matched to extraction; until then
hold at the banks' reset and ring inputs misses by up to 111 ps.

The project's checks on the final netlists passed where they do not depend on timing: the
scan shift simulation on all ten chains (64,950 flops), the reset simulation, the SLVT
share (top 7.2%, 4,331 of 59,820 cells; bank 9.7%), the floorplan check at both levels
(channels 10.04 um) and the per-bank latency from the top's bench (12 cycles at every bank).

The whole sign-off run of the top took 48 minutes (DRC on 580 windows most of it) and
failed or left open slack, clocks, electrical, static drop, routing, DRC, LVS, equivalence
and RTL equivalence, with twelve checks failing only because their pending rows had nothing
left to excuse::

    OPEN  slack        setup/func/SS: -0.054361 ns; 187 of 26494 endpoints miss
                       hold/func/FF: -0.032168 ns, u_reset_distribution.bank_ring_rst_n[4] to u_bank4/ring_rst_n
    OPEN  clocks       port_skew/func/SS/core_clk: 0.1031 ns (at most 0.04705)
    OPEN  ir           drop/VDD: 1.9509 % (at most 1.5), drop/VSS: 2.088 % (at most 1.5)
    OPEN  drc          V4.S.1-2-3: 43, M4.S.2: 12, M4.AUX.3: 8, M4.S.1: 2, M5.S.2: 2, V6.S.1-2-3: 1
    OPEN  lvs          wells: 3976 n-wells reach no tap; shorts: 30
    OPEN  equiv        macros: 40 of 2840 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0] ...

The DRC markers and the shorts sit where the router stopped. The 40 macro inputs are the
banks' scan inputs, which the chain stitching wires after synthesis; ``[[inserted]]`` names
ports only, so the bank chains are to be wired in the RTL ahead of the top's flops. The
n-well taps and the drop at the banks (13.7 mV at ``u_bank0``) are still to be read.

A second route stage with the router's full 64 iterations was started beside this one in a
folder of its own, and stopped in its first iteration when memory ran short for the
sign-off run beside it (the sign-off's first try had been killed for memory).

Second pass: tree balanced by hand
----------------------------------

Stage scripts of commit ``c6192e6`` (``fc21d78`` for the make rule of the route stage), with
the bank views written from the routed bank (``make bank-views``). The top was placed again
at a density of 0.45 (0.60 before), since the first pass's detailed routing gathered its
markers in the spine's hot spot east of its centre; placement ended at +1.0 ps with ideal
clocks, as before.

The tree builder puts the clock gates on its macro tree with the banks and balances the
gated branches coarsely. The banks' clock pins are therefore taken off the clock nets before
it runs and hung on a trunk of their own along the spine's centre line, and the tree is
balanced by hand afterwards (``flow/scripts/top_balance.tcl``): each clock gate, then each
leaf driver, gets a chain of delay buffers that brings the mean arrival of its registers at
SS to a target (the latest group mean after the 2% latest groups), and each bank's pin gets
a chain that brings it to that target less the bank's insertion delay, the mean of the
minimum and maximum clock tree paths of its slow view (187.6 ps for ``core_clk``, 83.2 ps for
``ring_clk``)::

    balance: core_clk after the tree builder: 1076 groups, 11730 sinks, group means 511.5 to 691.2 ps, mean 566.1 ps
    balance: core_clk bank pins on the trunk: 8 groups, group means 353.0 to 410.8 ps
    balance: core_clk registers aimed at 609.9 ps, banks at 422.3 ps (187.6 ps of insertion in the bank)
    balance: core_clk: 1076 groups, 11730 sinks, group means 602.3 to 740.3 ps, sinks 599.8 to 740.4 ps, mean 627.4 ps
    balance: core_clk bank pins: 8 groups, group means 420.5 to 439.2 ps
    balance: ring_clk: 16 groups, 80 sinks, group means 640.9 to 670.0 ps, sinks 617.9 to 681.3 ps, mean 651.6 ps
    balance: ring_clk bank pins: 8 groups, group means 559.6 to 577.9 ps

Groups are only raised, never lowered, so the top's mean arrival came out 17.5 ps over the
target, and the banks' registers (pin plus insertion) meet at about 608 to 627 ps against
the top's mean of 627.4 ps. 166 delay buffers serve both
clocks. Hold repair at both corners then inserted 5,587 buffers (4,724 endpoints, worst
-174.4 ps at a ``link_state`` port register); setup repair, bounded to the worst path of
each endpoint, took the worst path from -232.7 to -57.0 ps. The worst paths end at the
descriptor buffers' head clock gates, which are clocked a branch earlier than the registers
that drive their enables.

Second pass figures
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - hold TNS (ps)
     - overflow
     - area with banks
   * - placed, ideal clocks
     - +1.0
     - 0
     - 
     - 
     - 
     - 
   * - clock tree, chains, setup and hold repair
     - -75.5
     - -5,688
     - +1.9
     - 0
     - 
     - 
   * - global route, design, setup and hold repair
     - -60.1
     - -14,362
     - -16.0
     - -20.6
     - 0
     - 196,768 um\ :sup:`2`, 69%

Global route used 13.5% of the M2 to M7 resources with no overflow; with the new layer
adjustments M2 carries 406,175 of the demand (21.7% of its reduced resource), M4 578,979 and
M6 252,797. Repair on routed parasitics added 239 buffers for slew, took setup from -127.4
to -59.9 ps (527 endpoints left, the worst at the head clock gates) and hold from -110.8 ps
(3,723 endpoints, the worst on a scan input of the ring port) to +5.0 ps with 1,398 more hold
buffers; after the incremental route, hold reads -16.0 ps. The congestion map
(``mgr_top_grt_congestion.png``) still shows the hot spot east of the spine's centre, and
the middle channel where the clock comes down from the north edge.

Detailed routing on 8 threads ended its first pass with 17,666 markers after 56 minutes
(24,126 in the first pass), and its first optimization pass was at 40% with 12,310 when the
run was stopped, so this pass has no routed database either.


First pass: the tree builder's own balancing
--------------------------------------------

Stage scripts of commit ``a6dfd2c``; the bank views were those of the bank's global-routed
database. This pass is superseded by the second.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - hold TNS (ps)
     - overflow
     - area with banks
   * - placed, ideal clocks
     - +1.0
     - 0
     - 
     - 
     - 
     - 
   * - clock tree, chains, bounded setup repair
     - -126.9
     - -1,774
     - -235.0
     - -460,636
     - 
     - 196,228 um\ :sup:`2`, 69%
   * - global route, design repair
     - -165.8
     - -14,653
     - -231.6
     - -489,189
     - 0
     - 196,306 um\ :sup:`2`, 69%


Clock tree
~~~~~~~~~~

The tree's macro sinks are the eight banks and the 88 clock gates, and its root buffer
stands at the spine centre (345.1, 203.0 um, against a centre of 344.9, 202.1 um). The
``ring_clk`` root is on the spine at 282.6, 202.0 um. The tree builder takes each bank's
insertion delay from its timing view (422 ps at SS for ``core_clk``), clocks the banks' pins
at 375 to 421 ps, and delays the top's register tree to meet the banks' registers, with 227
delay buffers on ``core_clk``. The top's registers then arrive at 775 to 975 ps at SS, a
spread of 200 ps::

    bank u_bank0 core_clk arrival 420.580566
    bank u_bank7 core_clk arrival 375.281464
    core_clk g0 850 1834      (ungated registers, 25 ps bins)
    core_clk g0 875 2130
    core_clk g1 950 528       (gated registers)
    core_clk g1 975 176

The clock gates sit on the early macro tree while the registers that drive their enables
sit on the late register tree, so the gating checks lose that difference. The worst setup
paths all end at the descriptor buffers' head gates::

    Startpoint: u_response_crossbar.gen_buffer[3].u_buffer.loaded$_DFF_P_
    Endpoint: u_response_crossbar.gen_buffer[3].u_buffer.u_head_gate.u_gate
                                -165.8   slack (VIOLATED)

The spread also leaves hold 235 ps short on about 7,000 endpoints, port inputs among
them, which is beyond hold buffers: a first repair ran for over ten minutes without
progress and was stopped. Timing repair after the tree is therefore bounded to the worst
path of each endpoint, and the routing stage repairs slew and capacitance only. The tree is
to be rebuilt with the banks and the gates on a short trunk along the spine and the
register tree started later on that trunk, instead of the tree builder's own balancing.

Scan chains
~~~~~~~~~~~

The ten chains are stitched after the tree: chains 0 to 7 each take 1,466 of the top's
core flops and then the four core chains of their bank, chain 8 the top's 78 ring flops and
the ring chains of banks 0 to 3, and chain 9 the ring chains of banks 4 to 7::

    scan: chain 0 has 1466 top flops and 4 bank chains
    scan: chain 8 has 78 top flops and 4 bank chains
    scan: chain 9 has 0 top flops and 4 bank chains

Routing
~~~~~~~

Global route ended with no overflow after 11 extra iterations, with 11.5% of the M2 to M7
resources used. Congestion gathers in the spine east of column 2, where the descriptor
buffers and the merge sit (``mgr_top_congestion.png``); the banks show as full because
their abstracts block M1 to M6. Detailed routing on 8 threads took 58 minutes for its first pass (with a CI
trial and other checks sharing the machine for part of it) and ended that pass with 24,126
markers, most of them on M2 and M3 in the spine, against 9,401 for the bank::

    [INFO DRT-0199]   Number of violations = 24126.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5 ...
    Recheck             13      0   3632      0   2282      0    584      0     72
    Short                0      1   2597     98    466      6    434     19     59
    eolKeepOut           0      0   7689      0    770      0    657      0     30

The second pass was running when this record was written, so the top has no routed
database yet. At the bank's rate of repair the remaining passes need about another hour.

Checks on the global-routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's netlist was written from ``6_grt.odb`` and checked with the routed bank's
netlist, since the final one waits for detailed routing. The scan shift simulation passed
on all ten chains, with every one of the 64,950 scan flops of the top and its eight banks
on a chain::

    chain  length  inversions  result
    0      7891    odd         pass
    ...
    7      7891    odd         pass
    8      950     even        pass
    9      872     even        pass
    SCAN SHIFT PASS

The four-state reset simulation passed as well (``RESET SIM PASS``, 477.5 ns simulated in
65 s). Neither has run on the final netlist. Flat timing was tried on the same netlist with a SPEF
from the top's placement estimates and the routed bank's extracted SPEF, and the check
refused all four sessions, because the estimate writes no parasitics for the clock tree's
nets::

    FAIL  func_slow: 1740 driven nets without parasitics, among them the one of clkbuf_0_core_clk/Y

Flat timing and the clock-level check therefore wait for the top's extracted SPEF.
