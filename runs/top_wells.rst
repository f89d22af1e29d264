Top n-well taps
===============

Release 1.0's sign-off of the top fails the wells item of LVS::

    wells: 3936 n-wells reach no tap (fill every row): 583.554,300.51 um, 421.122,300.51 um,
    583.554,301.59 um, 583.554,308.61 um, 583.554,307.53 um and 3931 more

The five wells named lie inside the banks, not in the top's rows. In the release stream
each is a full-width row well of a bank, 150.228 um long, and the point given is its middle
(bank-local x 76.194 um, so ``u_bank3`` and ``u_bank2`` give the same bank row)::

    583.554 300.51  well 508.44,300.375 to 658.668,300.645 (u_bank3)
    421.122 300.51  well 346.008,300.375 to 496.236,300.645 (u_bank2)

Wells and taps
--------------

The release stream was read flat in KLayout, with the n-well layer merged and each tap's
own n-well shapes as the taps. Every n-well reaches a tap when the banks' taps are counted,
and exactly the banks' wells are left when only the top's taps are.

.. list-table::
   :header-rows: 1

   * - region
     - n-wells
     - taps
     - wells with no tap
   * - the eight banks (659 each)
     - 5,272
     - 27,816 (``TAPCELL_ASAP7_75t_L``, 3,477 each)
     - 0
   * - the top's rows (channels, strips, spine, margins)
     - 3,101
     - 18,080 (``TAPCELL_ASAP7_75t_R``)
     - 0
   * - the banks, with the top's taps alone
     - 5,272
     - 18,080
     - 5,272

A bank's wells are 0.27 um high and of four lengths, set by its macros: 123 full-width wells,
92 of 38.56 um, 65 of 22.19 um and 379 of 5.94 um. Each holds taps from both of its rows, and
none comes nearer than 1.08 um to the bank's edge, so no bank well joins a well of the top.
The top's rows stop 2 um outside each bank (the tapcell halo).

The top's rows were also counted in the floorplan database, as maximal runs of free sites
outside the banks and hard blockages, each judged on both of its wells (the row sharing its
n-well and the row sharing its p-well). The channels' blockages are soft and are filled, so
their rows count.

.. list-table::
   :header-rows: 1

   * - region
     - row segments
     - no tap
     - a site over 30 um from a tap
   * - channels
     - 3,408
     - 0
     - 0
   * - west and east strips
     - 2,272
     - 0
     - 0
   * - spine
     - 395
     - 0
     - 0
   * - north strip and south margin
     - 135
     - 0
     - 0

The same holds at 25 um and 15 um. The floorplan stage was run again from the release's
synthesized database with the current ``top_floorplan.tcl`` (3,076 endcaps and 5,660 taps
logged, 18,080 tap instances in the database, as in the release) and gave the same counts.
The counter was seen to fail on bad inputs: with the 4,955 taps of the west strip and the
lower spine removed it found 1,347 segments, with every tap removed all 6,210, and at a
distance of 10 um it found 1,554.

Outcome
-------

No segment of the top's rows lacks a tap, so ``tapcell`` in ``top_floorplan.tcl`` and the fill
in ``top_finish.tcl`` were left as they are. Every well that sign-off names belongs to a bank
and contains the bank's own taps in the stream, while the bank signed off alone reports
``0 n-wells reach no tap``. The failure therefore lies in how the banks' wells and taps are
read at the top, which the top's tap placement cannot change, since no tap may be placed
inside a bank. The count itself is not explained here: the banks hold 5,272 wells, and
sign-off reports 3,936.

Two facts of the stream bear on it. The merged stream defines every standard cell that both
the kit and the bank's stream hold twice over (157 masters, ``TAPCELL_ASAP7_75t_L`` among
them, with every shape doubled), although sign-off's ``gds/cells`` item passes. The south
banks' wells sit half a row pair off the top's row grid (a bank's first row, N, falls on the
top's row 17, FS), which matters only if a top row is ever made to abut a bank.

Tap master
----------

The banks are tapped with ``TAPCELL_ASAP7_75t_L`` and the top with ``TAPCELL_ASAP7_75t_R``,
which have the same 0.108 by 0.27 um footprint. To see whether the wells item depends on the
master, a copy of the release database had every one of its 18,080 ``TAPCELL_ASAP7_75t_R``
instances (taps and endcaps) swapped to ``TAPCELL_ASAP7_75t_L``. The DEF and netlist were
then written as in ``top_finish.tcl`` and the stream as in the ``6_final.gds`` rule of
``top.mk``, with the bank of the release (the GDS that the bank's own sign-off report names).
The new DEF differs from the release only in the tap master, the netlist is the same, and the
stream differs only in the top cell's tap instances. The bank cell is identical in both
streams. LVS was run on each top alone (``--only lvs``).

.. list-table::
   :header-rows: 1

   * - LVS item
     - release, ``TAPCELL_ASAP7_75t_R``
     - variant, ``TAPCELL_ASAP7_75t_L``
   * - wells
     - 3,936 n-wells reach no tap
     - 0 n-wells reach no tap
   * - opens
     - 0 of 64,043 nets open
     - 0 of 64,043 nets open
   * - shorts, ports, devices
     - 0 (926 ports labelled)
     - 0 (926 ports labelled)
   * - gds/wires, gds/cells
     - 0 missing, 0 differ
     - 0 missing, 0 differ

With the bank's master at the top, sign-off finds every n-well tapped, the banks' included,
and no other item changes. The wells that it named were therefore judged untapped because of
the master that the top uses, not because of where any tap stands, and the top can pass the
wells item with ``TAPCELL_ASAP7_75t_L``. The variant's run still fails on ``pending/*``,
since nothing is left under the ``mgr_top:lvs`` row.

Only LVS was judged on the variant. Its DRC was stopped after 32 of 580 windows, because at
two threads the whole check would take over four hours, and the top was not rebuilt from the
floorplan with the L tap. The L tap carries the low-threshold implant (layer 98) that the R
tap lacks, so DRC must be run on such a build. ``top_finish.tcl`` leaves the taps out of the
netlist by the R master's name, so it must change with ``top_floorplan.tcl``.
