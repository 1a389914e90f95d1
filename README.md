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
| idle power share, release-1.2 | at most 15% | 7.9% | 7.8% | 7.9% | 7.8% | 7.8% |
| static IR drop | at most 3% | 0.90% | 0.93% | 0.90% | 0.93% | 0.97% |
| clock insertion at SS | about 250 ps | 354.7 ps, missed | 354.7 ps, missed | 354.9 ps, missed | 354.9 ps, missed | 354.9 ps, missed |
| DRC, LVS | pass | pass | pass | pass | pass | pass |
| sign-off | SIGNOFF PASS | PASS, v1.0 | PASS, v1.0 | PASS, v1.1 | PASS, v1.1 | PASS, v1.2 |

Setup is given in func mode, and hold is the same in func and shift. Timing is the sign-off command's, on the routed database with its own extraction, in each mode at each corner alone. Each column's figures come from the run it names (runs/history.rst for releases 1.0 and 1.1, runs/fast-speed-grade.rst for fast-1), and run release-1.2, the sign-off of all five revisions from an empty folder at commit 2ba4f49, gave every one of them again: its sign-off rows (runs/signoff.csv) came out equal byte for byte. The idle shares are release-1.2's, each with the workload at the revision's own period. Every run is listed in [runs/index.rst](runs/index.rst).

## Status

Releases 1.0, 1.1 and 1.2 are signed off and tagged v1.0, v1.1 and v1.2. RTL freeze was at commit 587c51c and netlist freeze of the base at commit e320bec. Run release-1.2 (runs/release-1.2.rst), one uninterrupted `make signoff` of all five revisions from an empty folder in a clean clone of commit 2ba4f49, ended with exit status 0 after 2 h 40 min: every database with a recorded checksum came out at it, all five gave SIGNOFF PASS, and every own check passed. `signoff run --release` then passed on the 1.20 GHz speed grade, as it had on the four earlier revisions in their releases. After 2ba4f49, commit ff4398a took an unused period override out of the idle-power check and gave the script tests one shared harness, and the idle check of the 1.20 GHz speed grade, run again at ff4398a on the same database, gave the same 1.218 of 15.696 mW; the other commits change records and documents only.

Closed:
- specification, interface manual and design review (doc/), RTL, reference model and self-checking testbench
- the flow from RTL to GDS in one command, the speed grades' Vt-swap rounds, and the hand-off views with the integration notes
- release 1.0 (run freeze), release 1.1 (run release-1.1c) and release 1.2 (runs fast-1 and release-1.2)
- the idle-power check at each revision's own period, whose netlist replay at 833 ps had parted from the RTL run where the two clocks' edges met (runs/release-1.2.rst)

Open:
- the clock tree's insertion delay, 354.7 ps at SS against about 250 ps (354.9 ps on the revisions of release 1.1 and 1.2, whose tree is the frozen one), listed in signoff/pending as clock_insertion

## Known weaknesses

- The eco stage's incremental route left 243 violations in a trial on second-pass-eco's database. The stage falls back to a full signal route, which has not run since it was added.
- Clock-pin slew at TT and the port-register spread are checked by the flow at the tree stage only, with placement parasitics.
- At 877 ps the base fails setup on two endpoints (-11.1 ps and -6.8 ps), which round 1 mends by Vt.
- The detailed-route stage routes two pairs of signal nets beside VSS on M4 a second time although the same set comes back. Stopping there would save about 25 minutes, but a change would alter the frozen database.
- The router's own check reports markers (275 in freeze) that neither the routing check nor the DRC deck reports. They are taken as tiling artefacts.
- The DRC deck ran on 115 of the die's 572 windows, as the sign-off command chooses them.
- Two mutants survive the release 1.0 bench, which is frozen with its RTL. The release 1.1 bench catches one of them.
- Verilator fails with `--trace`, so the idle-power check replays a recorded stimulus on the netlist in Icarus.
- The SRAMs have a typical view only, so paths through them are estimates.
- The speed grade's sign-off configuration repeats most of signoff/emt.toml, since included files cannot override one another.
- In the idle-power workload reg_clk runs at six core_clk periods with a fixed phase, so that the netlist replay takes each crossing in the RTL's cycle. The register port is not asynchronous there; the bench's own runs keep it so.

## Building

The test command, which CI runs through `.ci/run`:

    make ci-test

It runs the script tests under tests/cases, the sign-off's lock, design, bench, coverage and mutant checks on the release 1.0 sources and again on the patched release 1.1 sources, the flow through global placement with its own checks (constraints read cleanly, no unconstrained endpoint, legal macros, connected supplies), the early sign-off on the placed database, and the floorplan check.

The whole sign-off of the five revisions from a clean checkout took 2 h 40 min in run release-1.2, at eight threads with seven sign-off jobs:

    make signoff

It builds every stage of the base, makes the speed grade, both 1.1 revisions and the 1.20 GHz speed grade from it, and runs the `signoff` command on each with the project's own checks (`check-floorplan`, `check-xreset`, `check-shift`, `check-slvt`, `check-idle`) and the gating report. A failing own check must have its line in signoff/pending. `SIGNOFF_FLAGS=--record` makes the command write runs/signoff.csv in place of comparing with it. `THREADS` sets the OpenROAD thread count (8 by default), `SIGNOFF_JOBS` the sign-off command's jobs (4 by default), and `BUILD_DIR` the build folder (`build/emt`). The single stages and checks are listed in runs/history.rst.

`make views` writes the hand-off views of each revision (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode) to `build/emt/views`, `build/emt/eco/views`, `build/emt/search/views`, `build/emt/search/eco/views` and `build/emt/search/fast/views`.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, all as installed on the build machine.

## Layout of the repository

rtl/ holds the RTL (`emt_hash_pkg.sv` is generated by `scripts/gen_hash_masks.tcl`), tb/ and model/ the testbench and reference model, doc/ the specification, interface manual, design review and integration notes, flow/ the stages, constraints and make fragments, eco/ the ECO rounds and the release 1.1 patch, scripts/ and tests/ the project's own checks, signoff/ the sign-off configurations, locked limits and pending list, and runs/ the runs table, run records and layout pictures.
