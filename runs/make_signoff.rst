make signoff in one go
======================

The design is to be signed off by one ``make signoff`` from a clean checkout, on the
committed files, within the machine's 48 GiB. The stages run one after another, so the top's
detailed routing (about 20 GB) and a sign-off run never share the memory.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - result
   * - 1
     - ``3e71594``
     - stopped after 1.6 s at the bank's synthesis: ``make: *** No rule to make target 'k'``
   * - 2
     - ``a0c7ca3``
     - stopped at 21:08 in the bank's detailed routing, by a kill aimed at a development build's route
   * - 3
     - ``a0c7ca3``
     - bank built and signed off from an empty folder, top stopped in its clock tree stage (see below)
   * - 4
     - ``c8cb514``
     - the same folder, continued from the top's clock tree stage
   * - 4, continued
     - ``82fa8ae``, ``9faf02f`` (branch ``pass4``)
     - the same folder, continued from the top's post-route repair: final database, GDS, views, sign-off run of the top, own checks, hand-off

The first failure was the flow's own. ``make signoff`` calls ``make -k`` for its three parts,
and the ORFS runs inherited the flags, where the word ``k`` of ``MAKEFLAGS`` was read as a
target. Every ORFS run now starts with an empty ``MAKEFLAGS`` (``a0c7ca3``).

The third attempt built the bank from an empty folder in 44 minutes, signed it off
(``runs/bank_route.rst``) and went on to the top. Its clock tree stage spread ``core_clk``'s
registers over 560.8 to 1,041.0 ps, since the new pull of late groups moved their clock
inputs up onto nets that then slowed under the added load (``runs/top_clock.rst``), so it was
stopped there. The fourth attempt continued in the same folder after that fix, so the bank's
stages were not rebuilt and the whole is not a single run.

The fourth attempt routed the top to no violation and stopped in the top's post-route
repair stage, whose router failed on a pin without an access point (``DRT-1231``,
``top_route.rst``). The sign-off run of the top and the project's own checks did not run.


The fourth attempt was continued on branch ``pass4``: commit ``c8cb514`` with the repair
stage that routes every net again from the kept guides (``82fa8ae``) and the power sources
regenerated for the 5 um straps (``9faf02f``). The stamps held every earlier stage, so only
the repair, finishing, stream and views ran, then ``make -k signoff-top checks`` with the
bank's final files held as built (``make -o``), since the bank's folder had been shared with a
bank rebuild on main by a link and its database, netlist and SPEF were overwritten at 03:42.
They were restored from copies of the same run: the database from the bank sign-off run's
``layout/final.odb`` (sha256 ``3c5952ca``, equal to the one in the hand-off manifest), the
netlist, SPEF, stream and views from the first hand-off (sha256 equal to the manifest's).

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - peak memory
     - result
   * - extraction, repair on extracted wires, detailed route, finishing, stream
     - 1 h 51 min (100 min of routing on 10 threads)
     - 22.8 GB
     - 0 violations after 7 iterations
   * - views, sign-off run of the top, own checks
     - 1 h 44 min (DRC 75 min of it)
     - 17.9 GB
     - ``SIGNOFF FAIL``, see ``top_route.rst``; scan and reset simulations pass, flat timing and clock levels fail

The top's detailed route and the sign-off run did not overlap. A bank route on 5 threads ran
beside the repair stage, which slowed both. ``make signoff`` has therefore still not run in
one go from a clean checkout; the stage times above put such a run at about six and a half
hours on this machine.

Fifth pass: stage times from an empty folder
--------------------------------------------

The fifth pass (``top_route.rst``) was built from an empty folder on a replaced machine, in
parts: ``make signoff-bank`` on ``56ddc82``, then the top's stages through ``make`` with 14
threads a stage (``TOP_THREADS=14 TOP_ROUTE_THREADS=14``), its clock stage run again on
``393824f`` and its repair on ``8a3cf3e``, then the sign-off run in two parts side by side
and the own checks beside them. It is not a single ``make signoff``, but its times bound one:

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - peak memory
   * - bank: synthesis to views, and its sign-off run (``SIGNOFF PASS``)
     - 1 h 10 min
     - 19.5 GB
   * - top: synthesis, floorplan, grid, placement
     - 15 min
     - 
   * - top: clock stage, global route and its repair, detailed route (55 min)
     - 1 h 51 min
     - 21.8 GB
   * - top: extraction, repair on extracted wires, reroute (53 min), finishing, stream, views
     - 1 h 15 min
     - 25.4 GB
   * - top: sign-off run without DRC (``-j 6``)
     - 25 min
     - 17.9 GB
   * - top: own checks (floorplan, SLVT, scan, reset, flat timing, clock levels)
     - 20 min
     - 
   * - top: DRC (``-j 6``, run again alone in the next session)
     - 1 h 13 min (4,389 s)
     - 
   * - sixth pass: top's post-route stages of ``69879f7`` (extraction, repair, global route afresh, reroute), threshold stage, finishing, stream, views
     - 1 h 26 min + 12 min
     - 25.7 GB
   * - sixth pass: sign-off run without DRC (``-j 6``), with the own checks beside it
     - 26 min
     - 

   * - eighth pass: second repair round of ``e0c1c3a`` (extraction, bank re-aim, repair, reroute)
     - 1 h 23 min
     - 25.6 GB
   * - eighth pass: second threshold stage (extraction, trim, data and clock swaps; 4 threads, in a folder of its own), finishing, stream, views
     - 13 min + 10 min
     - 
   * - eighth pass: sign-off run without DRC (``-j 6``), with the own checks beside it
     - 32 min
     - 18.3 GB
   * - ninth pass (taken out of the flow): third repair round of ``3399d09`` (extraction, ring swaps, repair, touched-net route stopped after 47 min, every net routed again in 63 min)
     - 2 h 02 min
     - 25.8 GB
   * - ninth pass: finishing, stream, views; sign-off run without DRC (``-j 6``), with the own checks beside it
     - 8 min; 29 min
     - 
   * - tenth pass: clock repeater and slew buffers of ``39d7d85``, every net routed again (a touched-net route stopped after 40 min on DRT-1231)
     - 1 h 14 min
     - 25.1 GB
   * - tenth pass: extraction, third threshold stage, finishing, stream, views; sign-off run without DRC (``-j 6``), with the own checks beside it
     - 2 + 21 + 9 min; 28 min
     - 

With the second repair round and its threshold stage, a whole run takes about 2 h more than the
fifth pass's rows: about 8 h 30 min on this machine with DRC. The tenth pass's two stages add
about 1 h 40 min more (about 10 h 10 min with DRC).

Bank, top stages and sign-off without DRC add up to about 5 h 15 min on this machine, with
DRC (about 1 h 15 min) on top; the stages ran one after another but for the sign-off parts and the checks, so
the top's detailed routes and the sign-off runs did not share the memory.

Eleventh pass: stage times from an empty folder
-----------------------------------------------

The eleventh pass was built from an empty folder on a new machine, in parts, beside the
bench's mutant runs and a CI trial: ``make bank-final bank-views`` (8 threads), then ``make
TOP_THREADS=12 TOP_ROUTE_THREADS=14 top-final`` with the bank's sign-off run beside it.

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - peak memory
   * - bank: synthesis to GDS and views (detailed route 48 min, shared machine)
     - 1 h 12 min
     - 15.9 GB
   * - bank: sign-off run (``-j 3``, beside the top)
     - 34 min
     - 
   * - top: synthesis, floorplan, grid, placement
     - 17 min
     - 
   * - top: clock stage and global route
     - 56 min
     - 
   * - top: detailed route
     - 1 h 04 min
     - 20.8 GB
   * - top: extraction, repair, global route, detailed route (59 min)
     - 1 h 25 min
     - 24.8 GB

The threshold round took 19 minutes and the final stage and stream a few more
(``top-final`` ended at 20:25, 4 h 06 min after the top's synthesis began). In the next
session, on the same folder:

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - top: views (``make top-views``, one session a corner)
     - 6 min
   * - top: whole sign-off run (``-j 10``), DRC included, own checks beside it
     - 61 min
   * - top: own checks (floorplan, SLVT, scan, reset, flat timing, clock levels), beside the sign-off run
     - 26 min
   * - bank: synthesis again (``ff2455a``; netlist byte-identical, nothing after it rebuilt), sign-off run (``-j 6``)
     - 1 min, 13 min
   * - top: second whole sign-off run (``-j 14``)
     - 49 min

With the bank (1 h 12 min and 13 min of sign-off), the top's stages (4 h 06 min), its views
and a sign-off run of about an hour, a whole ``make signoff`` with this chain comes to about
6 h 40 min on this machine, the own checks beside the top's sign-off run.

Twice in that session a make without the thread variables (``make check-floorplan`` and the
other own checks, then ``make handoff``) found the top's stage hashes written for 12 and 14
threads, took the old defaults of 6 and 10, placed the top again and started its clock
stage; both runs were stopped before the clock stage wrote its database. The placement was
run again at 12 threads and gave the original's figures (WNS -82.150 ps, TNS -147.2 ps
against ideal clocks), and the later stages' databases were kept. ``df8579b`` makes 12 and
14 the defaults, and the own checks of this pass were run directly, outside make.

Twelfth pass: both levels in one session
----------------------------------------

The bank and the top were built again from synthesis on this machine, one after the other,
with the bank's sign-off run and a CI trial beside the top's first stages.

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - bank: ``make bank-final bank-views`` (8 threads; detailed route 33 min)
     - 47 min
   * - bank: sign-off run (``-j 3``, ``--record``)
     - 24 min
   * - top: synthesis, floorplan, grid, placement
     - 13 min
   * - top: clock stage and global route
     - 51 min
   * - top: detailed route
     - 68 min
   * - top: extraction, repair round, reroute
     - 1 h 41 min
   * - top: extraction, threshold round, final stage, stream
     - 28 min
   * - top: own checks (floorplan, SLVT, scan, reset, flat timing, clock levels)
     - 29 min
   * - top: ``signoff run --only slack,electrical,clocks,goals`` (``-j 10``)
     - slack and electrical in 6 min 21 s; clocks and goals stopped unfinished after 15 min

``make top-final`` ran from 01:01 to 05:23. A ``make top-views`` after it started the repair
round again and was stopped 30 minutes in, before that stage wrote its database: make
computes every stage's content hash when it starts, and ``837845a`` changed
``top_eco_lib.tcl`` while ``make top-final`` was running, before the repair round began.
That round ran the new script, but its hash held the old one, so the next make saw a change.
The databases of the repair round and after were kept (they are the new script's), and their
dates were set in chain order so that make takes them as current. Scripts of a stage are not
to be edited while a make that reaches it runs. The top's views and the whole sign-off run
were not made in the session.

Thirteenth pass: the second repair round and the whole top sign-off run
-----------------------------------------------------------------------

The next session added the second repair round to the top's build and ran it on the twelfth
pass's databases, which make took as current up to ``6_vt3``; the bank was not rebuilt.

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - top: extraction of ``6_vt3``
     - 2 min
   * - top: second repair round (``6_eco2``), reroute 1 h 15 min of it
     - 1 h 33 min
   * - top: extraction, threshold round (``6_vt4``), final stage, stream
     - 15 min
   * - top: views (``make top-views``, one session a corner)
     - 4 min
   * - top: own checks (floorplan, SLVT, scan, reset, flat timing, clock levels), beside the sign-off run
     - 24 min
   * - top: whole sign-off run (``-j 12``, ``--record``), DRC the last check to end
     - 48 min 48 s
   * - hand-off (``make handoff handoff-readback``, 2 threads, beside the records)
     - about 10 min

With the bank (47 min and 24 min of sign-off), the top's stages from synthesis (4 h 20 min
for the twelfth pass's chain and 1 h 50 min for the second round) and a sign-off run of
about 50 minutes, a whole ``make signoff`` with this chain comes to about 8 h 10 min on this
machine, more than one working session; it has not run in one go.
