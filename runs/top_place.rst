Top placement
=============

``mgr_top`` is synthesized by ORFS with the eight banks as blocks from the bank's LEF and
Liberty views, then floorplanned, given its grid and placed by the stages in
``flow/mgr_top/top.mk``. Setup is at SS with 5% OCV and 28 ps uncertainty, ideal clocks, no
scan in the top yet. The banks are timed by their Liberty views, written from the placed
bank with ideal clocks, so paths into the banks are estimates.

Floorplan (``flow/scripts/top_floorplan.tcl``): die 690.39 x 416.34 um (1.66:1) with the
depth-6 bank, banks in two rows of four with 10 um channels, a 20 um west strip, a 30 um
east strip, a 16 um north strip, and a spine of 89.37 um sized from the 976 wires that
cross the cut between columns 2 and 3. The grid on M8 and M9 is fed from a checkerboard of
16 um bumps, every 50 um for each rail (``flow/scripts/top_pdn.tcl``).

Synthesis: 46,228 cells and 11,682 flops besides the banks, 16.2% SLVT
(``1_synth_stat.txt``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL, bank views
     - stage
     - WNS (ps)
     - TNS (ps)
     - area
   * - 1
     - ``be16b5f``, depth-8 bank
     - global placement
     - -89.4
     - -2,513
     - 
   * - 2
     - ``be16b5f``, depth-8 bank
     - placement with repair
     - -230.9
     - -44,930
     - 200,923 um\ :sup:`2` with banks, 68%
   * - 3
     - ``6a39828``, depth-6 bank
     - global placement
     - -50.9
     - -246
     - 
   * - 3
     - ``6a39828``, depth-6 bank
     - placement with repair
     - 0.0
     - 0
     - 195,369 um\ :sup:`2` with banks, 68%
   * - 4
     - ``6ea27f8``, depth-6 bank (placed view)
     - global placement
     - -59.6
     - -291.1
     - 
   * - 4
     - ``6ea27f8``, depth-6 bank (placed view)
     - placement with repair
     - +0.2
     - 0
     - 202,275 um\ :sup:`2` with banks, 69%

Run 2 failed on the ``link_state`` inputs, whose 518 ps budget leaves under 400 ps of the
cycle inside the block. Each pin drove four column registers spread along the north
strip, so at least one copy was some 500 um away::

    Startpoint: link_state[81] (input port clocked by core_clk)
    Endpoint: u_link_state.link_column[81]$_DFF_P_
         518.0  518.0 v input external delay
                1086.4 v u_link_state.link_column[81]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                 913.0 ^ u_link_state.link_column[81]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
                -230.9   slack (VIOLATED)

Commit ``6a39828`` registers ``link_state`` at its pins first and fans it out to the
column registers in the next cycle. Link state is a level, so the extra cycle changes no
outcome, and the twelve bench runs pass. Run 3 then meets timing after repair, with the
descriptor buffer's head selection as the worst path::

    Startpoint: u_response_crossbar.gen_buffer[7].u_buffer.read_pointer[3]$_SDFF_PP0_
    Endpoint: u_response_crossbar.gen_buffer[7].u_buffer.next_go$_DFF_P_
                896.1   data arrival time
                896.1   data required time
                  0.0   slack (MET)

Global route of run 3 (``make -f flow/mgr_top/top.mk top-grt``) was started on the placed
top. The router found overflow after its first pass and was still in its extra iterations
to remove it (12 of up to 50, at about 90 s each) when this record was written, so there is
no overflow figure or congestion map of the top yet, and review finding R6 is not yet
covered by a run. The placement density picture (``mgr_top_placed.png``, made by
``make -f flow/mgr_top/top.mk top-picture``) shows the spine's cells gathered east of
column 2, where the descriptor buffers, the merge and the egress credits sit.

Run 4 adds the scan swap (``top_scan.tcl``, sourced at the start of the placement stage):
the 11,806 ``DFFHQNx1`` flops become ``SDFHx1`` under their own names, with ``scan_en`` on
SE, and the four ``DFFASRHQNx1`` flops of the reset synchronizers stay as they are. The
scan multiplexer costs 59.6 ps at global placement, which repair recovers, so the placed top
meets the 941 ps clock at SS with scan flops, clock gates, 5% OCV and 28 ps of uncertainty,
with ideal clocks and the placed bank's view::

    scan: 11806 flops swapped
    worst slack max 0.2
    tns max 0.0

The floorplan check passes on the placed database (bank orientation and rows, channels of
10.03 to 10.08 um, a spine of 89.4 um, every pin on its edge), and SLVT is 8.2% of the top's
cells (4,153 of 50,456). The run took 25 minutes on 4 threads. It was made with the placement
script of ``6ea27f8`` before the ``global_connect`` ahead of its save was added, so the
swapped flops join the supplies in the clock-tree stage instead.
