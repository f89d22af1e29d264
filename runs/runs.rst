Runs
====

One row per run that decided something. Setup is at SS and hold at FF, with 5% OCV and
28 ps and 10 ps uncertainty; slack through the fakeram macros is an estimate, since their
timing is typical only. Area is standard-cell area with the utilization of the core. The
records beside this file give each run's reports, cause and fix.

The RTL was frozen at commit ``6ea27f8``, whose last change clears ``cpy_last`` and
``cpy_drop`` while ``cpy_valid`` is low, as the reset simulation asked. Three later changes
were asked for by reports: ``86561c6`` wires the banks' scan chains in the top's RTL (the
equivalence check), ``edae5fa`` takes the pop off the descriptor buffers' head gates
(setup at those gates), ``5ce3dda`` keeps a bank's accepted command through ring and
core resets and resets ``cpy_last`` and ``cpy_drop`` with ``cpy_valid`` (the bank's port
rule at a core reset), and ``83efb7c`` starts the cold reset after 38 ring edges, so that
overlaps of both resets under 32 ring cycles keep the command. The bank runs from
``0e4492f`` and the top's twelfth and thirteenth passes are on that RTL; the earlier rows are not.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - bank
     - depth 8, run 1
     - placement
     - -26.2
     - -9,535
     - 
     - 
     - 
     - 
     - ``bank_place.rst``
   * - bank
     - depth 8, run 2
     - placement
     - -0.05
     - -0.05
     - -11.9
     - 
     - 
     - 
     - ``bank_place.rst``
   * - bank
     - depth 8, run 3
     - placement
     - -1.01
     - -2.51
     - -11.9
     - 0 (trial)
     - 
     - 
     - ``bank_place.rst``
   * - bank
     - depth 8, run 4
     - placement
     - +33.6
     - 0
     - -11.9
     - 0 (trial)
     - 
     - 
     - ``bank_place.rst``
   * - bank
     - depth 8, run 5
     - placement
     - +69.8
     - 0
     - -11.9
     - 
     - 
     - 12,466 um\ :sup:`2` with macros, 53%
     - ``bank_place.rst``
   * - bank
     - depth 8, trial
     - global route (detailed route stopped)
     - +14.1
     - 0
     - +5.0
     - 0
     - 10,044 after the first pass
     - 13,232 um\ :sup:`2` with macros, 56%
     - ``bank_cts_route.rst``
   * - bank
     - depth 6
     - placement
     - +43.1
     - 0
     - -11.9
     - 
     - 
     - 11,982 um\ :sup:`2` with macros, 53%
     - ``bank_place.rst``
   * - bank
     - depth 6, tree and chains (``6ea27f8``)
     - clock tree
     - +22.2
     - 0
     - +7.6
     - 
     - 
     - 12,374 um\ :sup:`2` with macros, 54%
     - ``bank_route.rst``
   * - bank
     - depth 6 (``6ea27f8``)
     - global route
     - +0.05
     - 0
     - +8.0
     - 0
     - 
     - 12,394 um\ :sup:`2` with macros, 55%
     - ``bank_route.rst``
   * - bank
     - depth 6 (``6ea27f8``)
     - GDS; sign-off run
     - +1.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 1
     - 12,292 um\ :sup:`2` with macros, 54.6% (sign-off)
     - ``bank_route.rst``
   * - bank
     - rebuild (``b7ad699``)
     - GDS; sign-off run
     - +7.6 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 1
     - 12,405 um\ :sup:`2` with macros, 55%
     - ``bank_route.rst``
   * - top
     - first placement
     - global placement
     - -89.4
     - -2,513
     - 
     - 
     - 
     - 
     - ``top_place.rst``
   * - top
     - with repair
     - placement
     - -230.9
     - -44,930
     - 
     - 
     - 
     - 200,923 um\ :sup:`2` with banks, 68%
     - ``top_place.rst``
   * - top
     - link state at the pins, depth-6 bank
     - placement
     - 0.0
     - 0
     - 
     - 
     - 
     - 195,369 um\ :sup:`2` with banks, 68%
     - ``top_place.rst``
   * - top
     - scan flops, ``6ea27f8``
     - placement
     - +0.2
     - 0
     - 
     - 
     - 
     - 202,275 um\ :sup:`2` with banks, 69%
     - ``top_place.rst``
   * - top
     - depth-6 bank (``a6dfd2c``)
     - placement
     - +1.0
     - 0
     - 
     - 
     - 
     - 
     - ``top_route.rst``
   * - top
     - depth-6 bank (``a6dfd2c``)
     - clock tree
     - -126.9
     - -1,774
     - -235.0
     - 
     - 
     - 196,228 um\ :sup:`2` with banks, 69%
     - ``top_route.rst``
   * - top
     - depth-6 bank (``a6dfd2c``)
     - global route (detailed route stopped in its second pass)
     - -165.8
     - -14,653
     - -231.6
     - 0
     - 24,126 after the first pass
     - 196,306 um\ :sup:`2` with banks, 69%
     - ``top_route.rst``
   * - top
     - tree by hand (``c6192e6``)
     - placement, density 0.45
     - +1.0
     - 0
     - 
     - 
     - 
     - 
     - ``top_route.rst``
   * - top
     - tree by hand (``c6192e6``)
     - clock tree, setup and hold repair
     - -75.5
     - -5,688
     - +1.9
     - 
     - 
     - 
     - ``top_route.rst``
   * - top
     - tree by hand (``c6192e6``)
     - global route, setup and hold repair
     - -60.1
     - -14,362
     - -16.0
     - 0
     - 
     - 196,768 um\ :sup:`2` with banks, 69%
     - ``top_route.rst``
   * - top
     - to GDS (``86a0cf0``)
     - detailed route, 3 iterations; GDS; sign-off run
     - -54.4 (sign-off); -123.7 flat
     - -2,206 (sign-off)
     - -32.2 (sign-off); -111.4 flat (SS)
     - 0
     - 938
     - 196,768 um\ :sup:`2` with banks, 69%
     - ``top_route.rst``
   * - bank
     - ``make signoff`` (``a0c7ca3``)
     - GDS, views, sign-off run (28 pass, electrical open)
     - +6.7 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0
     - 12,416 um\ :sup:`2`, 55%
     - ``bank_route.rst``
   * - top
     - fourth pass (``c8cb514``)
     - clock tree, chains, setup and hold repair
     - -117.8
     - -5,370
     - 
     - 
     - 
     - 196,594 um\ :sup:`2` with banks, 69%
     - ``top_route.rst``, ``top_clock.rst``
   * - top
     - fourth pass (``c8cb514``)
     - global route, setup and hold repair
     - -92.8
     - -12,758
     - -15.0
     - 0
     - 
     - 196,864 um\ :sup:`2` with banks, 69%
     - ``top_route.rst``
   * - top
     - fourth pass, repair with every net rerouted (``82fa8ae``)
     - detailed route 7 iterations; GDS; views; sign-off run
     - -100.7 (sign-off); -323.3 flat
     - -6,589 (sign-off)
     - -36.9 (sign-off); -111.0 flat (SS)
     - 0
     - 0
     - 196,965 um\ :sup:`2` with banks, 69%
     - ``top_route.rst``, ``make_signoff.rst``
   * - bank
     - slew margin 30% (``3cceb46``)
     - GDS, views
     - -9.85
     - -79.1
     - +3.4
     - 0
     - 0
     - 12,432 um\ :sup:`2`, 55%
     - ``bank_route.rst``
   * - bank
     - setup margin 20 ps (``aebc5ad``)
     - GDS, views, sign-off run (slack fails)
     - -9.6 (sign-off)
     - -74.2
     - +3.3
     - 0
     - 0
     - 
     - ``bank_route.rst``
   * - bank
     - setup margin 50 ps (``f5ced3e``)
     - GDS, views, sign-off run: SIGNOFF PASS
     - +33.9 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 12,435 um\ :sup:`2`, 55%
     - ``bank_route.rst``
   * - bank
     - rebuilt from an empty folder (``56ddc82``)
     - GDS, views, sign-off run: SIGNOFF PASS
     - +33.9 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 
     - ``top_route.rst`` (fifth pass), ``make_signoff.rst``
   * - top
     - fixes routed (``aa4358b`` flow, ``ec79905`` repair)
     - final database with 942 router markers, sign-off without DRC
     - -81.1 (sign-off)
     - -10,200 (sign-off)
     - -5.5 (sign-off)
     - 0
     - 942 markers
     - 
     - ``top_route.rst``
   * - top
     - fifth pass (``393824f`` clock stage, ``8a3cf3e`` repair)
     - final database, sign-off without DRC, own checks
     - -89.3 (sign-off)
     - -7,124 (sign-off)
     - -5.0 (sign-off); -1.7 flat (SS)
     - 0
     - 0 markers; DRC passes on 580 windows (0 judged, 804,702 stock markers)
     - 197,238 um\ :sup:`2` with banks, 69%
     - ``top_route.rst``, ``make_signoff.rst``
   * - top
     - sixth pass (``69879f7`` post-route stages on the fifth pass's routed database)
     - final database, sign-off without DRC, own checks
     - -56.6 (sign-off)
     - -3,206 (sign-off)
     - -19.9 (sign-off); -14.8 flat (FF)
     - 0
     - 0 markers; DRC passes on 580 windows
     - 
     - ``top_route.rst``
   * - top
     - seventh pass (``bace459`` post-route stages on the fifth pass's routed database)
     - final database, sign-off in parts, DRC alone, own checks
     - -16.4 (sign-off)
     - -155 (sign-off)
     - -13.0 (sign-off, FF), -15.9 (SS); -4.2 flat (FF)
     - 0
     - 0 markers; DRC passes
     - 
     - ``top_route.rst``
   * - top
     - eighth pass (``e0c1c3a``: a second repair round on the seventh pass's final database)
     - final database, sign-off in parts, DRC alone, own checks
     - -5.0 (sign-off)
     - -27 (sign-off)
     - -13.5 (sign-off, FF; SS and TT pass); -9.3 flat (FF), -8.9 (SS)
     - 0
     - 0 markers; DRC passes
     - 
     - ``top_route.rst``
   * - top
     - ninth pass (``3399d09``: a third repair round on the eighth pass's final database; taken out of the flow in ``df5c908``)
     - final database, sign-off in parts without DRC, own checks
     - -78.6 (sign-off)
     - -2,695 (sign-off)
     - -27.9 (sign-off, FF), -8.8 (SS), -0.5 (TT); -28.0 flat (FF)
     - 0
     - 0 markers; DRC not run
     - 
     - ``top_route.rst``
   * - top
     - tenth pass (``39d7d85``: a clock repeater and slew buffers on the eighth pass's ``6_vt2``, every net routed again, a third threshold round)
     - final database, sign-off in parts, DRC alone, own checks
     - -2.3 (sign-off)
     - -7 (sign-off)
     - -1.6 (sign-off, SS), -0.8 (FF); -10.1 flat (SS), -6.8 (FF)
     - 0
     - 0 markers; DRC passes
     - 
     - ``top_route.rst``
   * - bank
     - rebuilt on the mended command crossing (``d9c96be``)
     - GDS, views, sign-off run: SIGNOFF PASS
     - +33.1 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 4,237 um\ :sup:`2`, 54.4%
     - ``bank_route.rst``
   * - top
     - eleventh pass (``5ce3dda`` RTL, ``7e0ad9f`` flow, from an empty folder: one repair round, then the threshold round)
     - final database, views, sign-off run (``SIGNOFF FAIL``: slack, electrical, goals, record), own checks
     - -18.1 (sign-off; -53.2 before the threshold round)
     - -329 (sign-off)
     - -8.6 (sign-off, FF), -1.6 (SS); -8.6 flat (FF), -4.2 (SS)
     - 0
     - 0 markers; DRC passes
     - 9,886 um\ :sup:`2` besides the banks
     - ``top_route.rst``
   * - bank
     - the port rule's assertion left out at time zero in simulation (``ff2455a``; synthesized netlist byte-identical, layout kept)
     - sign-off run: SIGNOFF PASS
     - +33.1 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 4,237 um\ :sup:`2`, 54.4%
     - ``bank_route.rst``
   * - bank
     - rebuilt on the 38-edge cold reset (``83efb7c`` RTL, sign-off on ``5671548``)
     - GDS, views, sign-off run: SIGNOFF PASS
     - +47.5 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,301 um\ :sup:`2`
     - ``bank_route.rst``
   * - top
     - twelfth pass (``83efb7c`` RTL, ``837845a`` flow: narrower die, 40 ps at the banks' inputs, the repair round with clock repeaters, slew splits and scan-hop hold buffers)
     - final database; sign-off's slack, electrical, clocks and goals checks; own checks
     - -1.6 (sign-off; -46.0 after the reroute with the banks' 40 ps)
     - -1.6 (sign-off)
     - -13.9 (sign-off, FF), -30.4 (SS); -17.7 flat (FF), -39.4 (SS)
     - 0
     - 0 markers; DRC not run
     - 
     - ``top_route.rst``
   * - top
     - thirteenth pass (the twelfth pass's ``6_vt3`` with the second repair round and its threshold round, ``66902fd`` flow)
     - GDS, views, whole sign-off run (SIGNOFF FAIL on slack, clocks, electrical), own checks, hand-off
     - -1.6 (sign-off); -2.6 flat
     - -1.6 (sign-off)
     - -1.1 (sign-off, FF), pass at SS and TT; -6.0 flat (FF), -0.5 (SS)
     - 0
     - 0 markers; DRC 0
     - 
     - ``top_route.rst``

The bench runs, their figures and the mutant runs are in ``bench.rst``; the bench at other
result-queue depths is in ``rq_depth.rst``.
The top's n-well taps, counted in the stream and in the floorplan, are in ``top_wells.rst``.
