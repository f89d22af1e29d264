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

The routed top of the thirteenth pass (the flow of `66902fd` on the bank of `0e4492f`'s RTL,
`make top-layout-picture`): the eight banks as outlines above and below the spine's cells
and wiring, and the pins on the west, east and north edges; the supply nets and the M8 and
M9 straps are hidden.

## What is signed off

- `mgr_bank`: `SIGNOFF PASS` on the current RTL (layout built by `make bank-final
  bank-views` at 0e4492f's RTL, sign-off run on 5671548; setup +47.5 ps at SS, hold +4.2 ps
  at FF, static drop 0.35%; runs/bank_route.rst, runs/signoff.csv). Its timing views carry
  the kit's 320 ps `max_transition` on every input, so the top's electrical check judges
  the edge at the banks' pins.
- `mgr_top`: not signed off. The thirteenth pass, the layout of the current RTL with the bank
  above (the twelfth pass's `make top-final` of 837845a from synthesis, then the second
  repair round of 66902fd on it), has had the whole sign-off run on 66902fd (`SIGNOFF FAIL`
  on slack, clocks and electrical; DRC, LVS, drop, gate simulation, mutants and goals pass):
  setup -1.6 ps at SS on one endpoint; hold passes at SS and TT, -1.1 ps at FF on 7 of the
  link state's inputs; port skew at FF 48.5 ps against 47.05, worst on the same registers; 2 pins
  over the 320 ps slew limit at SS (worst 332.3 ps), none at TT or FF and none at a bank pin.
  The die is 287,145 um2, within the goal of 287,200. Of the own checks, flat timing fails
  (setup -2.6 ps at SS, hold -0.5 ps at SS and -6.0 ps at FF) and so does ring_clk's clock
  level (64.4 ps, limit 50; core_clk passes at 43.2 ps); scan, reset, floorplan and SLVT
  share pass (runs/top_route.rst, "Thirteenth pass").
  Four figures stay worse than the tenth pass's, each with the same cause where it is the
  link state: hold at FF (-1.1 ps against -0.8) and core_clk's port skew at FF (48.5 ps; the
  tenth pass passed), because the link state's port registers hang below a long clock branch
  and lie about 100 ps after the inputs' reference register at FF, with up to nine hold
  buffers on their inputs already and 21.9 to 24.9 ps of setup left at SS, less than one more
  hold buffer adds there (28 to 31 ps); flat setup (-2.6 ps against
  -1.9), on a path that carries three hold buffers for its endpoint's hold and keeps one
  `_R` gate, which the threshold round, making a cell faster only where hold keeps its
  margin, left as it was; and ring_clk's clock level
  (64.4 ps against 43.2), since each bank's ring port registers spread over about 55 ps and
  banks 0 and 4 lie 13 to 17 ps before the other six. The threshold round did not move them
  further, and a new cell needs a reroute, which moves the clock again.
- `make signoff` has not run in one go from a clean checkout (runs/make_signoff.rst).

Every open item stands in `signoff/pending` with its figure.

## Release 1.0

Release 1.0 is the fourth pass, tagged `v1.0` on commit `9faf02f` of branch `pass4`. Its bank
was built from an empty folder by `make signoff` of `a0c7ca3` and its top continued in the same
folder, so the release did not come from one clean `make signoff`, and neither level of it is
signed off (the bank read `SIGNOFF OPEN` on one slew pin 2.8 ps over the limit, the top
`SIGNOFF FAIL`). Main has since signed off the bank and brought the top to the figures above;
no later release is declared until one `make signoff` from a clean checkout gives its figures.

The hand-off views are written by `make handoff` from the build and read back by
`make handoff-readback` (runs/handoff.rst, doc/integration.rst). The last hand-off is the
thirteenth pass's, written at 270bfb3 and read back in full:

| view | bank | top | made by |
|---|---|---|---|
| GDS | `mgr_bank.gds` (memories as empty cells) | `mgr_top.gds`, the bank's stream merged | `bank-final`, `top-final` (KLayout) |
| abstract | `mgr_bank.lef` | `mgr_top.lef` | `bank-views`, `top-views` |
| Liberty, slow, typical, fast | `mgr_bank_{slow,typical,fast}.lib` | `mgr_top_{slow,typical,fast}.lib` | as above, one session a corner, from an SDC without a driving cell |
| routed netlist | `mgr_bank.v` | `mgr_top.v`, banks as instances | the final stage of each level |
| SPEF | `mgr_bank.spef` | `mgr_top.spef`, banks excluded | as above |
| constraints | `mgr_bank_func.sdc`, `mgr_bank_shift.sdc` | `mgr_top_func.sdc`, `mgr_top_shift.sdc` | `constraints/` |
| manifest | `manifest.json`, `manifest.txt` (size, sha256, commit and run of every view) | | `scripts/handoff_manifest.py` |

## Targets and results

Figures are from the runs named, on the commit given; runs/ holds their records. Timing
through the fakeram macros rests on their typical-only model and is an estimate. Both
levels' figures are of the current RTL: the bank's layout of 0e4492f's RTL and the top's
thirteenth pass (flow of 66902fd), signed off or checked on the commits named.

| target | specification | measured | run, commit |
|---|---|---|---|
| lookups per cycle | at least 2.0 | 2.000 | bench `test=workload` in the bank's sign-off run, 5671548 |
| copies per cycle | at least 2.0 | 2.000 | as above |
| first-copy latency, every bank | at most 14 cycles | 12 at each of the eight banks | as above (`bench_first_copy_latency_bank0` to `_bank7`) |
| bench coverage | 90% of lines and branches | 100% and 100% | the bank's sign-off run, 5671548 |
| mutants caught, top | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20) | top sign-off run, thirteenth pass, 66902fd, default draw (doc/verification.rst) |
| mutants caught, bank | 85% all, 70% control | 100% (30 of 30), 100% (20 of 20) | the bank's sign-off run, 5671548 |
| bank cells | about 18,000 | 18,848 synthesized at `RQ_DEPTH` 6 | bank sign-off run, 5671548 (runs/signoff.csv) |
| top cells | about 17,500 (plan 21,000) | 47,666 synthesized besides the banks (the top's synthesized netlist is unchanged since the eleventh pass); 46,827 at 97c8632, 61% of them in the response crossbar | top sign-off run, thirteenth pass, 66902fd; `make top-units`, 97c8632 (doc/spec.rst, Size) |
| bank setup and hold, routed | not negative in every mode and corner | +47.5 ps at SS, +4.2 ps at FF | bank sign-off run, 5671548, `SIGNOFF PASS` (runs/bank_route.rst) |
| bank slew, routed | at most 320 ps at SS | no pin over | as above |
| bank static drop | at most 0.5% | 0.35% | as above |
| top setup and hold, routed | not negative in every mode and corner | setup -1.6 ps at SS (1 endpoint); hold passes at SS and TT, -1.1 ps at FF (7 link state inputs, TNS -3.8 ps); the same in shift mode | top sign-off run, thirteenth pass, 66902fd (runs/top_route.rst); open |
| flat timing across the levels | not negative | setup -2.6 ps at SS, hold -0.5 ps at SS and -6.0 ps at FF; none negative inside a bank | `scripts/flat_timing.py` on the final netlists and SPEF, thirteenth pass, 66902fd; open |
| clock levels | port-register pairs within 50 ps of the mean skew at SS | core_clk 43.2 ps, ring_clk 64.4 ps; ring_clk fails (the tenth pass passed at 43.2 ps) | `scripts/flat_timing.py --clock-levels`, thirteenth pass, 66902fd; open |
| top port-register skew and clock slew | at most 47.05 ps (5% of the period); at most 60 ps | core_clk port skew 48.5 ps at FF (27 of 1,956 port registers over, worst the link state's `link_pin[77]`); clock slew 36.1 ps | top sign-off run, thirteenth pass, 66902fd; open |
| top slew, routed | at most 320 ps at SS | 2 pins over at SS, worst 332.3 ps (`_46842_/A`); none at TT or FF; no bank pin over | as above; open |
| top routing and DRC | no marker | router 0 markers; DRC 0 on 580 of 2,898 windows | top sign-off run, thirteenth pass, 66902fd |
| top LVS | every n-well tapped, no short | pass | as above |
| top static drop | at most 1.5% | 1.10% on VDD, 1.24% on VSS | as above |
| equivalence and RTL checks | pass | pass, with the banks' chains wired in the RTL | bank sign-off run, 5671548; top sign-off run, thirteenth pass, 66902fd |
| gate simulation | the bench on both netlists, from three random starts and all ones | 24 of 24 | top sign-off run, thirteenth pass, 66902fd |
| die area | at most 287,200 um2 | 287,145 um2 (689.688 x 416.340 um) | top sign-off run (goals), thirteenth pass, 66902fd |
| bank starting utilization | 52% | 51.7% | floorplan check, 0e4492f |
| SLVT share | at most 25% at each level | bank 10.4% (2,405 of 23,157 cells), top 8.2% (5,744 of 69,795 cells), both routed | scripts/check_slvt.tcl on the final databases, thirteenth pass, 66902fd |
| channels between banks | at most 12 um | 10.03 to 10.08 um | floorplan check on the final top, thirteenth pass, 66902fd |
| outlines | bank at 52%, top about 1.6:1 | bank 152.496 x 153.360 um, top 689.688 x 416.340 um (1.66:1) | as above |
| scan chains shift | every chain | bank 5 of 5, top 10 of 10 | `scripts/scan_shift_sim.py` on the final netlists, thirteenth pass, 66902fd |
| no unknown control output after reset | both levels | passes at both levels | `scripts/reset_sim.py` on the final netlists, thirteenth pass, 66902fd |
| everything else in the limits | SIGNOFF PASS at both levels | bank signed off; top `SIGNOFF FAIL` on slack, clocks and electrical, every other check passes | bank sign-off run, 5671548; top sign-off run, thirteenth pass, 66902fd; signoff/pending |

The RTL was frozen at commit 6ea27f8, with three later changes, each named by the report that
asked for it: 86561c6 wires the banks' scan chains in the top's RTL, for the equivalence
check; edae5fa takes the pop off the descriptor buffers' head gates, for the setup miss
at those gates; 5ce3dda keeps a write or fence that a bank accepted through a ring reset,
a core reset or both, and resets `cpy_last` and `cpy_drop` with `cpy_valid`; and 83efb7c
starts the cold reset after 38 ring edges of both resets at the bank, so that an overlap of
less than 32 ring cycles at the ports always keeps the command (one of 41 or more, as at
power-up, always clears it, whichever reset rises first). The first two are in every build
from the fifth pass on; the tenth pass predates 5ce3dda, the eleventh pass predates 83efb7c. ff2455a leaves time zero
out of the bank's port-rule assertion in simulation, for the top's gate simulation from
random starts; synthesis sees the same code, and the bank's synthesized netlist is
byte-identical. The passes of the top and
their figures are in runs/runs.rst and runs/top_route.rst.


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
its inputs changes. After the route the top runs two repair rounds, each with a full reroute and a threshold round on
its extraction: `6_eco` (clock balance, repeaters on long clock branches, slew buffers on
long nets, timing repair, hold buffers on scan hops between clock leaves), then `6_vt3`;
`6_eco2` (the banks' clocks re-aimed, slew, setup and hold repaired again on the first
round's final wires, no balance cell), then `6_vt4`. The tenth pass's chain (`6_vt`,
`6_eco2`, `6_vt2`, `6_rep` with `flow/scripts/top_rep.tcl`, then `6_vt3` on `6_rep`) runs
as a whole at commit 93780e6; `flow/scripts/top_rep.tcl` stays in the tree outside the
build. The top's stages take their thread counts from `TOP_THREADS` (12) and
`TOP_ROUTE_THREADS` (14, detailed routing and the repair rounds); the counts are part of each stage's hash, so a make with other counts
builds those stages again, and the defaults are the ones the twelfth and thirteenth passes
were built with.

`make signoff` rebuilds both levels from the RTL to GDS and views, runs the sign-off command
on `signoff/mgr_bank.toml` and `signoff/mgr_top.toml`, and then the project's own checks,
which cover what the command does not measure:

| target | script | what it checks |
|---|---|---|
| `check-floorplan` | `scripts/check_floorplan.tcl` | utilization, macro places, channels, pin sides, layers, pin order against `flow/*/pin_order.tsv`, scan chains |
| `check-slvt` | `scripts/check_slvt.tcl` | SLVT share of each level, at most 25% |
| `check-scan` | `scripts/scan_shift_sim.py` | a pattern shifted through every chain of the routed netlists (Verilator) |
| `check-reset` | `scripts/reset_sim.py` | four-state reset of each domain in Icarus; no control output unknown after reset |
| `check-flat` | `scripts/flat_timing.py` | flat timing of both netlists with extracted parasitics, each mode and corner, each bank's boundary paths (`boundary_by_bank.csv`), and the slew of every pin against its Liberty limit, bank inputs included |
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
