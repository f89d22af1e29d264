# Brookite-MFT multicast group resolver

`mgr_top` is the multicast group resolver of a 128-port InfiniBand router. It takes two
multicast lookups per cycle on its west edge, hashes each to one of eight table banks,
matches the group, masks its egress bitmap by link state and source port, and walks the set
bits at one copy per cycle per bank. A response crossbar merges the banks onto two
descriptor lanes on the east edge, each descriptor carrying a new LRH and its VCRC seed,
gated by per-port egress credits. Tables are written over a register ring on their own
clock. It is built in ASAP7 at 941 ps (1.0625 GHz) as two levels: the bank partition
`mgr_bank` (8 SRAM macros, hardened once, placed eight times) and the top.

![mgr_top routed](runs/mgr_top_layout.png)

The routed top of the fifth pass (8a3cf3e, `make top-layout-picture`'s script): the eight
banks as outlines around the spine's cells and wiring, and the pins on the west, east and
north edges, with the supply nets and the M8 and M9 straps hidden.

## Release 1.0

Release 1.0 is the fourth pass, tagged `v1.0` on commit 9faf02f of branch `pass4`
(commit c8cb514 with the post-route repair that routes every net again, 82fa8ae, and the
regenerated power sources of the top, 9faf02f). Its bank was built from an empty folder by
`make signoff` of a0c7ca3, and its top continued in the same folder (runs/make_signoff.rst),
so the release did not come from one clean `make signoff`.

Neither level is signed off. The bank's sign-off run reads `SIGNOFF OPEN` with one pin
2.8 ps over the slew limit. The top's reads `SIGNOFF FAIL`: routing, DRC, equivalence and
the RTL check now pass (their pending rows are removed), and timing, clocks, slew, static
drop and n-well taps stay open with the figures below. Integration can place the views and
read their timing, but the top's timing across the levels is not closed.

The hand-off views of the release are written by `make handoff` from that build and read
back by `make handoff-readback` (runs/handoff.rst):

| view | bank | top |
|---|---|---|
| GDS | `mgr_bank.gds` (memories as empty cells) | `mgr_top.gds`, the bank's stream merged |
| abstract | `mgr_bank.lef` | `mgr_top.lef` |
| Liberty, slow, typical, fast | `mgr_bank_{slow,typical,fast}.lib` | `mgr_top_{slow,typical,fast}.lib` |
| routed netlist | `mgr_bank.v` | `mgr_top.v`, banks as instances |
| SPEF | `mgr_bank.spef` | `mgr_top.spef`, banks excluded |
| constraints | `mgr_bank_func.sdc`, `mgr_bank_shift.sdc` | `mgr_top_func.sdc`, `mgr_top_shift.sdc` |
| manifest | `manifest.json`, `manifest.txt` (size, sha256, commit and run of every view) | |

Main has moved on since the release. The bank built with route margins (commit f5ced3e) is
signed off: `SIGNOFF PASS`, 28 checks, setup +33.9 ps at SS and hold +3.2 ps at FF
(runs/bank_route.rst, runs/signoff.csv). A top routed on that bank (58b5845) passes DRC on
580 windows, routing, equivalence, the RTL check, gate-level simulation, levels and hold in
every mode, and reads setup -98.2 ps at SS, port skew 49.4 ps at FF against 47 ps, 27 slew
pins, 3,944 untapped bank wells and the release's drop (runs/top_route.rst). Flat timing
improved to -186.6 ps setup and -55.5 ps hold. That top was balanced on bank views timed
without their wires (insertion 188 ps against 248.5 ps), which is now corrected along with
the bank trunk, the wire figures of the estimates, the scan input pins, the top's tap cell
and the M7 straps (runs/top_clock.rst, runs/wire_rc.rst, runs/top_wells.rst). Built so to
global route, the top reached setup -23.2 ps with 4,708 hold buffers, against -71.5 ps and
8,113; it is not yet routed. None of this is in the release, whose hand-off bank views carry
the short insertion.

That build was then routed and signed off in parts, DRC apart (runs/top_route.rst, "Fixes
routed"): setup -81.1 ps at SS, hold -5.5 ps at FF, static drop 1.11% / 1.24% and LVS wells
0 (both now pass), port skew 64.3 ps, and flat timing in functional mode -81.7 ps setup and
-4.9 ps hold (main's top: -186.6 and -55.5 ps); the clock-level check reads 85.0 ps on
core_clk (was 242.5) and passes on ring_clk; scan shift and reset simulation pass. Its post-route repair, which tried to route
again only the touched nets, stopped on a pin without access point and its fallback left 942
router markers, so that database is not clean; the repair on main routes every net again, as
it did for the top that passed DRC.

The fifth pass rebuilt both levels from an empty folder (runs/top_route.rst, "Fifth pass";
runs/make_signoff.rst). The bank signed off again (`SIGNOFF PASS`, the figures of f5ced3e).
The top got a BUFx12 beside each clock pin, its slow register leaves cut into groups of at
most 40 um, and a balance on the extracted arrivals after detailed routing. Clock slew (37.5
ps against 60) and the clock-level check (39.1 ps against 50) now pass, port skew reads 51.1
ps against 47, hold -5.0 ps and flat hold -1.7 ps. Setup reads -89.3 ps and 44 pins miss the
slew limit: the post-route repair's gate clones and buffers sit on nets that it read without
wires. Its DRC run passes: no marker in a judged rule on 580 windows.

The sixth pass ran the top's post-route stages of 69879f7 again on the fifth pass's routed
database (runs/top_route.rst, "Sixth pass"): a balance read at SS and FF, buffers on long nets
and at bank pins with slow edges, setup repair by sizing alone, a fresh global route, and a new
stage of threshold swaps on the rerouted database's own extraction. Setup improved to -56.6 ps
(143 endpoints) and the slew pins fell to 29, but hold fell to -19.9 ps, port skew reads
49.7 ps (now at SS), the clock-level check fails at 58.1 ps and the worst slew pin reads
1,078 ps on one of the repair's own buffers: the repair's edits, legalized by up to 61 um and
read without wires, did not land where it predicted. Its DRC run passes on 580 windows.

The seventh pass ran the post-route stages of bace459 on the same routed database
(runs/top_route.rst, "Seventh pass"): long-net chains in the right order, no chain behind a
leaf driver with a slow input edge, and a clock trim by threshold swaps on the rerouted
database's own extraction ahead of the data paths' swaps. Port skew now passes (31.4 ps at
SS, 32.0 ps at FF) and with it the whole clocks check; setup reads -16.4 ps (22 endpoints),
hold -15.9 ps at SS and -13.0 ps at FF, 25 slew pins (worst 491.8 ps), flat timing -42.7 ps
setup and -15.7 ps hold, and DRC passes. The clock-level check fails on core_clk (69.3 ps):
the banks' registers now sit 19 to 37 ps after the top's. The table gives the seventh pass's
figures, with the earlier passes' where they were better.

## Targets and results

Figures are from the runs named, on the commit given; runs/ holds their records. Timing
through the fakeram macros rests on their typical-only model and is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| lookups per cycle | at least 2.0 | 2.000 | bench `test=workload` in the top's sign-off run, 82fa8ae |
| copies per cycle | at least 2.0 | 2.000 | as above |
| first-copy latency, every bank | at most 14 cycles | 12 at each of the eight banks | as above, and `scripts/check_latency.py` |
| bench coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, be16b5f; passes in CI from e680ba4 and in the top's sign-off run, 82fa8ae |
| mutants caught, top | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20), in each of two draws | `signoff --only lock,design,bench,mutants`, default and `--seed 2`, 9664d7b (doc/verification.rst) |
| mutants caught, bank | 85% all, 70% control | 100% (30 of 30), 100% (20 of 20) | CI trial of e680ba4 |
| bank cells | about 18,000 | 18,821 synthesized at `RQ_DEPTH` 6 | bank sign-off run of `make signoff`, c8cb514 (runs/signoff.csv) |
| top cells | about 17,500 (plan 21,000) | 46,827 besides the banks, 61% of them in the response crossbar | `make top-units`, 97c8632 (doc/spec.rst, Size) |
| bank setup and hold, routed | not negative in every mode and corner | release: setup +6.7 ps at SS, hold +3.3 ps at FF, both modes; main: +33.9 ps and +3.2 ps | release: bank sign-off run of `make signoff`, c8cb514; main: bank sign-off run, f5ced3e, `SIGNOFF PASS` (runs/bank_route.rst) |
| bank slew, routed | at most 320 ps at SS | release: one pin at 322.8 ps, a 104 um scan hop; main: none | as above; open in the release |
| bank static drop | at most 0.5% | 0.35% (VDD), 0.32% (VSS) | as above |
| top setup and hold, routed | not negative in every mode and corner | setup -16.4 ps at SS (22 endpoints, `req0_valid` to a request slot's clock gate), hold -13.0 ps at FF (83 endpoints, `credit_return` inputs), -15.9 ps at SS (15) and -2.6 ps at TT (1); the sixth pass: -56.6 and -19.9 ps; from the bank's views | top sign-off run in parts, seventh pass, bace459 (runs/top_route.rst); open |
| flat timing across the levels | not negative | setup -42.7 ps at SS, hold -15.7 ps at SS and -4.2 ps at FF (the fifth pass: -89.7, -1.7, -1.3 ps) | `scripts/flat_timing.py` on the final netlists and SPEF, seventh pass, bace459; open |
| clock levels | port-register pairs within 50 ps of the mean skew | core_clk 69.3 ps (fail), ring_clk 34.1 ps (pass); the fifth pass passed both with 39.1 and 27.4 ps | `scripts/flat_timing.py --clock-levels`, seventh pass, bace459; open |
| top port-register skew | at most 47 ps | 31.4 ps at SS, 20.3 ps at TT, 32.0 ps at FF on core_clk; passes | top sign-off run in parts, seventh pass, bace459 |
| top slew, routed | at most 320 ps at SS | 25 pins over, worst 491.8 ps (`_67114_/A`; the sixth pass: 29 pins, worst 1,078 ps on misordered long-net chains, fixed in adde36c); clock slew at TT passes (46.4 ps) | top sign-off run in parts, seventh pass, bace459; open |
| top routing and DRC | no marker | router 0 markers; DRC passes (no judged marker) on the fifth, sixth and seventh pass's layouts | `signoff --only drc` on the final databases, fifth pass 8a3cf3e, sixth pass 69879f7, seventh pass bace459; passes |
| top LVS | every n-well tapped, no short | passes | top sign-off run in parts, seventh pass, bace459 |
| top static drop | at most 1.5% | passes; drop map of an earlier build runs/mgr_top_drop.png | as above |
| equivalence and RTL checks | pass | pass, with the banks' chains wired in the RTL | top sign-off run in parts, seventh pass, bace459 |
| bank starting utilization | 52% | 51.7% (54.6% routed) | floorplan check and sign-off run, 6ea27f8 |
| SLVT share | at most 25% at each level | bank 9.7%, top 8.1% (5,363 of 66,422 cells), both routed | scripts/check_slvt.tcl on the final databases, seventh pass, bace459 |
| channels between banks | at most 12 um | 10.04 um | floorplan check on the final top, 82fa8ae |
| outlines | bank at 52%, top about 1.6:1 | bank 152.388 x 153.360 um, top 689.742 x 416.340 um (1.66:1) | bank sign-off run, top floorplan, 6ea27f8 |
| scan chains shift | every chain | bank 5 of 5, top 10 of 10 | `scripts/scan_shift_sim.py` on the final netlists of both levels, seventh pass, bace459 |
| no unknown control output after reset | both levels | passes at both levels | `scripts/reset_sim.py` on the final netlists of both levels, seventh pass, bace459 |
| everything else in the limits | SIGNOFF PASS at both levels | bank of main signed off; release's bank and the top not | bank sign-off run, f5ced3e; signoff/pending |

`make signoff` has not yet run in one go from a clean checkout (runs/make_signoff.rst).
Every open item stands in `signoff/pending` with its figure.

The RTL was frozen at commit 6ea27f8, with two later changes, each named by the report that
asked for it: 86561c6 wires the banks' scan chains in the top's RTL, for the equivalence
check, and edae5fa takes the pop off the descriptor buffers' head gates, for the setup miss
at those gates. Both are in every build from the fifth pass on.

![mgr_bank routed](runs/mgr_bank_routed.png)

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | RTL, one module per file; `mgr_top.v` and `mgr_bank.v` are the two levels |
| `macros/` | behavioural models of the four SRAM macros (overwrite semantics, LEF pin names) |
| `model/` | reference model used by the bench |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | run table, run records, layout pictures |

## Use

`make test` is what `.ci/run` calls: the sign-off command's lock, design, bench, coverage
and mutant checks on both levels, the bank's flow through global placement, `signoff run
--early` on both levels, and the floorplan and SLVT checks, with the floorplan check's own
test on a pin order file with one bus moved (`test-floorplan-order`). `make bank-final` and
the top's targets in `flow/mgr_top/top.mk` (`top-place`, `top-cts`, `top-route`,
`top-final`) build the flow stage by stage, each stage rerunning only when the content of
its inputs changes.

`make signoff` rebuilds both levels from the RTL to GDS and views, runs the sign-off command
on `signoff/mgr_bank.toml` and `signoff/mgr_top.toml`, and then the project's own checks,
which cover what the command does not measure:

| target | script | what it checks |
|---|---|---|
| `check-floorplan` | `scripts/check_floorplan.tcl` | utilization, macro places, channels, pin sides, layers, pin order against `flow/*/pin_order.tsv`, scan chains |
| `check-slvt` | `scripts/check_slvt.tcl` | SLVT share of each level, at most 25% |
| `check-scan` | `scripts/scan_shift_sim.py` | a pattern shifted through every chain of the routed netlists (Verilator) |
| `check-reset` | `scripts/reset_sim.py` | four-state reset of each domain in Icarus; no control output unknown after reset |
| `check-flat` | `scripts/flat_timing.py` | flat timing of both netlists with extracted parasitics, each mode and corner, and each bank's boundary paths (`boundary_by_bank.csv`) |
| `check-clock-levels` | `scripts/flat_timing.py --clock-levels` | insertion delay and port-register skew across the levels |
| `check-latency` | `scripts/check_latency.py` | the per-bank first-copy latency figures of the sign-off bench run |

Each of these was seen to fail on a bad input (`tests/cases/`), as recorded in
`doc/verification.rst`.

`make handoff` copies what chip integration takes over into `build/handoff`: each level's
GDS, LEF, Liberty at three corners, routed netlist, SPEF and mode constraints, with a
manifest of their sizes, sha256, commit and run. `make handoff-readback` reads every view
back in a fresh tool session and prints the worst slack beside the sign-off run's
(`doc/integration.rst`).

Tools, all installed on the machine and none fetched: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` counts as
signed off.

## Documents

- `doc/spec.rst`: the specification, with its pipeline, floorplan and clocking
- `doc/interface.rst`: ports, tables, ring frames, order and reset behaviour
- `doc/integration.rst`: views, budgets and the software procedures
- `doc/verification.rst`: bench, runs, coverage and mutants
- `doc/design_review.rst`: the review findings and what covers each
