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

