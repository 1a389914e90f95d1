# Eridanus-EMT

Eridanus-EMT (`emt`) is the exact-match flow table of the switch's ingress pipeline. It looks up a 104-bit flow key with an 8-bit tag in every cycle, in a main table of 3,072 entries (256 sets of 12 ways in six 256x256 SRAMs) and two backup tables of 512 and 256 entries, each guarded by a Bloom filter in flops whose counters sit in a 256x64 SRAM. The result (hit, table, action index, tag) leaves five cycles after the key. An update engine behind an asynchronous four-phase register port inserts, deletes, moves, reads and searches entries in the key slots it borrows. The block is written in SystemVerilog and hardened flat in ASAP7 at 1.10 GHz with full scan and clock gating, by the project's own Tcl flow. Speed grades are made from the routed base by timing ECO, and release 1.1 adds the SEARCH command (opcode 5) to both revisions as a functional ECO (`eco/search.patch`).

![routed layout of the frozen base, run freeze](runs/freeze.png)

## Targets and results

| figure | specification | 1.0 base | 1.0 speed grade | 1.1 base | 1.1 speed grade | 1.20 GHz speed grade |
|---|---|---|---|---|---|---|
| run | | freeze | freeze, round 1 | release-1.1c | release-1.1c | fast-1 |
| core_clk period | per revision | 909 ps | 877 ps | 909 ps | 877 ps | 833 ps |
| setup WNS, SS | no violation | +20.9 ps | +33.9 ps | +21.1 ps | +18.3 ps | +7.9 ps |
| setup WNS, TT | no violation | +232.1 ps | +213.1 ps | +233.0 ps | +214.0 ps | +187.8 ps |
| setup WNS, FF | no violation | +289.7 ps | +271.7 ps | +288.4 ps | +270.4 ps | +246.5 ps |
| hold WNS, SS | no violation | +24.9 ps | +24.9 ps | +27.3 ps | +27.3 ps | +27.3 ps |
| hold WNS, TT | no violation | +13.8 ps | +13.8 ps | +15.7 ps | +15.7 ps | +15.7 ps |
| hold WNS, FF | no violation | +9.3 ps | +9.3 ps | +9.4 ps | +9.4 ps | +9.4 ps |
| ECO size against the frozen base | at most 4% | | 0.063% (33 resized) | 101 added, 16 resized | 0.29% (101 added, 49 resized) | 0.56% (101 added, 192 resized) |
| SLVT share | at most 25% | 0% | 0.06% | 0% | 0.06% | 0.37% |
| idle power share | at most 15% | 7.9% | 8.1% | 7.9% | 8.1% | 8.4% at 909 ps, not measured at 833 ps |
| static IR drop | at most 3% | 0.90% | 0.93% | 0.90% | 0.93% | 0.97% |
| clock insertion at SS | about 250 ps | 354.7 ps, missed | 354.7 ps, missed | 354.9 ps, missed | 354.9 ps, missed | 354.9 ps, missed |
| DRC, LVS | pass | pass | pass | pass | pass | pass |
| sign-off | SIGNOFF PASS | PASS, v1.0 | PASS, v1.0 | PASS, v1.1 | PASS, v1.1 | PASS, run fast-1 only, and with `--release` |

Setup is given in func mode, and hold is the same in func and shift. Timing is the sign-off command's, on the routed database with its own extraction, in each mode at each corner alone. The 1.0 columns come from run freeze (commit e320bec) and its ECO round 1, and the 1.1 columns from run release-1.1c (clean clone of commit c8c494c). The sign-off command passed 28, 29, 29 and 29 checks in the four revisions, and `signoff run --release` passed on each. The 1.20 GHz column comes from run fast-1, its sign-off on the development build at commit 4a66521 (runs/fast-speed-grade.rst), and not yet from a run of all five revisions. The full tables of both releases, with budgets, power and area, are in [runs/history.rst](runs/history.rst), and every run is listed in [runs/index.rst](runs/index.rst).

## Status

Releases 1.0 and 1.1 are signed off and tagged v1.0 and v1.1. RTL freeze was at commit 587c51c and netlist freeze of the base at commit e320bec, whose flow made both release 1.0 revisions in run freeze. Run release-1.1c, one uninterrupted `make signoff` of all four revisions from an empty folder in a clean clone of commit c8c494c, rebuilt the frozen base with its checksums and gave SIGNOFF PASS for all four, with every own check passing. Commits after 3d6bd91 change records and documents only, so the flow, constraints, configurations and patch are those of the run.

Closed:
- specification, interface manual and design review (doc/), RTL, reference model and self-checking testbench
- the flow from RTL to GDS in one command, the speed grade's Vt-swap round, and the hand-off views with the integration notes
- release 1.0 (run freeze) and release 1.1 (run release-1.1c), each passing `signoff run --release`

Open:
- release 1.2, the 1.20 GHz speed grade made by timing ECO on the release 1.1 base: one Vt-swap round of 196 cells met 833 ps (+7.9 ps at SS) and gave SIGNOFF PASS with every own check in run fast-1, and `signoff run --release` passed on it, but the uninterrupted `make signoff` of all five revisions and the v1.2 tag are still to come
- idle power of the 1.20 GHz speed grade with the workload at 833 ps, whose netlist replay fails (signoff/pending, idle_power)
- the clock tree's insertion delay, 354.7 ps at SS against about 250 ps (354.9 ps on the 1.1 pair, whose tree is the frozen one), listed in signoff/pending as clock_insertion

## Known weaknesses

- The eco stage's incremental route left 243 violations in a trial on second-pass-eco's database. The stage falls back to a full signal route, which has not run since it was added.
- Clock-pin slew at TT and the port-register spread are checked by the flow at the tree stage only, with placement parasitics.
- At 877 ps the base fails setup on two endpoints (-11.1 ps and -6.8 ps), which round 1 mends by Vt.
- The detailed-route stage routes two pairs of signal nets beside VSS on M4 a second time although the same set comes back. Stopping there would save about 25 minutes, but a change would alter the frozen database.
- The router's own check reports markers (275 in freeze) that neither the routing check nor the DRC deck reports. They are taken as tiling artefacts.
- The DRC deck ran on 115 of the die's 572 windows, as the sign-off command chooses them.
- Two mutants survive the release 1.0 bench, which is frozen with its RTL. The release 1.1 bench catches one of them.
- Verilator fails with `--trace`, so the idle-power check replays a recorded stimulus on the netlist.
- The SRAMs have a typical view only, so paths through them are estimates.
- The speed grade's sign-off configuration repeats most of signoff/emt.toml, since included files cannot override one another.
- The idle-power check of the 1.14 GHz speed grades ran the workload at the design description's 909 ps, not at 877 ps. At 833 ps its netlist replay differs from the RTL run in 7 of 7445 samples near a crossing where the two clocks' edges lie 11 ps apart (signoff/pending, idle_power).

## Building

The test command, which CI runs through `.ci/run`:

    make ci-test

It runs the script tests under tests/cases, the sign-off's lock, design, bench, coverage and mutant checks on the release 1.0 sources and again on the patched release 1.1 sources, the flow through global placement with its own checks (constraints read cleanly, no unconstrained endpoint, legal macros, connected supplies), the early sign-off on the placed database, and the floorplan check.

The whole sign-off of the four revisions of releases 1.0 and 1.1 from a clean checkout took 2 hours 23 minutes in run release-1.1c, at eight threads with seven sign-off jobs. Since release 1.2 it signs off all five revisions, and no such run of all five has been made yet:

    make signoff

It builds every stage of the base, makes the speed grade, both 1.1 revisions and the 1.20 GHz speed grade from it, and runs the `signoff` command on each with the project's own checks (`check-floorplan`, `check-xreset`, `check-shift`, `check-slvt`, `check-idle`) and the gating report. A failing own check must have its line in signoff/pending. `SIGNOFF_FLAGS=--record` makes the command write runs/signoff.csv in place of comparing with it. `THREADS` sets the OpenROAD thread count (8 by default), `SIGNOFF_JOBS` the sign-off command's jobs (4 by default), and `BUILD_DIR` the build folder (`build/emt`). The single stages and checks are listed in runs/history.rst.

`make views` writes the hand-off views of each revision (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode) to `build/emt/views`, `build/emt/eco/views`, `build/emt/search/views`, `build/emt/search/eco/views` and `build/emt/search/fast/views`.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, all as installed on the build machine.

## Layout of the repository

rtl/ holds the RTL (`emt_hash_pkg.sv` is generated by `scripts/gen_hash_masks.tcl`), tb/ and model/ the testbench and reference model, doc/ the specification, interface manual, design review and integration notes, flow/ the stages, constraints and make fragments, eco/ the ECO rounds and the release 1.1 patch, scripts/ and tests/ the project's own checks, signoff/ the sign-off configurations, locked limits and pending list, and runs/ the runs table, run records and layout pictures.
