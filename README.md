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

The routed top of the fourth pass (detailed routing, before fill): the eight banks as outlines
around the spine's cells and wiring, and the pins on the west, east and north edges, with
the supply nets and the M8 and M9 straps hidden.

## Targets and results

Figures are from the runs named, on the commit given; runs/ holds their records. Timing
through the fakeram macros rests on their typical-only model and is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| lookups per cycle | at least 2.0 | 2.000 | bench `test=workload` in the bank's sign-off run of `make signoff`, c8cb514 (runs/make_signoff.rst) |
| copies per cycle | at least 2.0 | 2.000 | as above |
| first-copy latency, every bank | at most 14 cycles | 12 at each of the eight banks | as above, and `scripts/check_latency.py` |
| bench coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, be16b5f; passes in CI from e680ba4 |
| mutants caught, top | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20), in each of two draws | `signoff --only lock,design,bench,mutants`, default and `--seed 2`, 9664d7b (doc/verification.rst) |
| mutants caught, bank | 85% all, 70% control | 100% (30 of 30), 100% (20 of 20) | CI trial of e680ba4 |
| bank cells | about 18,000 | 18,821 synthesized at `RQ_DEPTH` 6 | bank sign-off run of `make signoff`, c8cb514 (runs/signoff.csv) |
| top cells | about 17,500 (plan 21,000) | 46,827 besides the banks, 61% of them in the response crossbar | `make top-units`, 97c8632 (doc/spec.rst, Size) |
| bank setup and hold, routed | not negative in every mode and corner | setup +6.7 ps at SS, hold +3.3 ps at FF, both modes | bank sign-off run of `make signoff`, c8cb514 (runs/bank_route.rst) |
| bank slew, routed | at most 320 ps at SS | one pin at 322.8 ps, a 104 um scan hop | as above; open |
| bank static drop | at most 0.5% | 0.35% (VDD), 0.32% (VSS) | as above |
| top setup at SS, placed | WNS no worse than -47 ps | +0.2 ps, TNS 0, with scan flops (ideal clocks, placed bank's Liberty) | runs/top_place.rst run 4, 6ea27f8 |
| top setup and hold, routed | not negative in every mode and corner | setup -54.4 ps at SS (187 endpoints, the descriptor buffers' head clock gates), hold -32.2 ps at FF (185 endpoints, the banks' ring reset inputs), from the bank's views | top sign-off run, 86a0cf0 (runs/top_route.rst, third pass); open |
| flat timing across the levels | not negative | setup -123.7 ps at SS, hold -111.4 ps at SS and -97.1 ps at FF (banks' ring_reset registers) | `scripts/flat_timing.py` on the final netlists and SPEF, 86a0cf0; open |
| clock levels | port-register pairs within 50 ps of the mean skew | 218.7 ps (core_clk), 212.1 ps (ring_clk); banks' registers about 90 ps after the top's | `scripts/flat_timing.py --clock-levels`, 86a0cf0; open |
| top routing | no marker | fourth pass: no violation after five detailed-route iterations, not yet read by sign-off; third pass: 938 markers after three | `make top-route`, c8cb514 (runs/top_route.rst); top sign-off run, 86a0cf0; open |
| top static drop | at most 1.5% | 2.09% (VSS), 1.95% (VDD) at the floorplan's bumps; the fourth pass's M8 and M9 straps at half the pitch are not yet measured | top sign-off run, 86a0cf0; open |
| bank starting utilization | 52% | 51.7% (54.6% routed) | floorplan check and sign-off run, 6ea27f8 |
| SLVT share | at most 25% at each level | bank 9.7%, top 7.2% (4,331 of 59,820 cells), both routed | scripts/check_slvt.tcl on the final databases, 86a0cf0 |
| channels between banks | at most 12 um | 10.03 to 10.08 um | floorplan check, runs/top_place.rst |
| outlines | bank at 52%, top about 1.6:1 | bank 152.388 x 153.360 um, top 689.742 x 416.340 um (1.66:1) | bank sign-off run, top floorplan, 6ea27f8 |
| scan chains shift | every chain | bank 5 of 5, top 10 of 10 (64,950 flops) | `scripts/scan_shift_sim.py` on the final netlists of both levels, 86a0cf0 |
| no unknown control output after reset | both levels | passes at both levels | `scripts/reset_sim.py` on the final netlists of both levels, 86a0cf0 |
| everything else in the limits | SIGNOFF PASS at both levels | not signed off | signoff/pending |

The design is not signed off, and release 1.0 is not declared. The bank is rebuilt from an
empty folder by `make signoff` (commit a0c7ca3, the same bank as c8cb514) and its sign-off
run reads `SIGNOFF OPEN`: 28 checks pass, the static drop and routing now among them, and one
pin 2.8 ps over the slew limit stays open. The top's fourth pass, on c8cb514, reached
detailed routing with no violation in five iterations and went into its post-route
repair, but had no sign-off run of its own, so the top's rows above that name commit 86a0cf0
are from the third pass, and the fourth pass's own figures are in
runs/top_route.rst and runs/top_clock.rst. `make signoff` has not yet run in one go
(runs/make_signoff.rst). Every open item stands in `signoff/pending` with its figure.

The RTL is frozen at commit 6ea27f8, with one later change: 86561c6 wires the banks' scan
chains in the top's RTL, for the equivalence check's report. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit.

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
