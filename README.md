# Eridanus-EMT

Eridanus-EMT (`emt`) is the exact-match flow table of the switch's ingress pipeline. It looks up a 104-bit flow key with an 8-bit tag in every cycle, in a main table of 3,072 entries (256 sets of 12 ways in six 256x256 SRAMs) and two backup tables of 512 and 256 entries, each guarded by a Bloom filter in flops whose counters sit in a 256x64 SRAM. The result (hit, table, action index, tag) leaves five cycles after the key. An update engine behind an asynchronous four-phase register port inserts, deletes, moves, reads and searches entries in the key slots it borrows. The block is written in SystemVerilog and hardened flat in ASAP7 at 1.10 GHz with full scan and clock gating, by the project's own Tcl flow. Speed grades are made from the routed base by timing ECO, release 1.1 adds the SEARCH command (opcode 5) as a functional ECO (`eco/search.patch`), and release 1.3 adds spare cells to the 1.1 base and a first metal-only change on them (`eco/metal.patch`). The reply mend after a core reset (`eco/reply.patch`) goes into the 1.3 metal revision and both speed grades with SEARCH.

![routed layout of the frozen base, run freeze](runs/freeze.png)

## Targets and results

| figure | specification | 1.0 base | 1.0 speed grade | 1.1 base | 1.1 speed grade | 1.20 GHz grade | 1.3 base | 1.3 metal | mended 1.14 GHz | mended 1.20 GHz |
|---|---|---|---|---|---|---|---|---|---|---|
| run | | freeze | freeze, round 1 | release-1.1c | release-1.1c | fast-1 | spare-1 | metal-2 | reply-eco-1 | reply-fast-1 |
| core_clk period | per revision | 909 ps | 877 ps | 909 ps | 877 ps | 833 ps | 909 ps | 909 ps | 877 ps | 833 ps |
| setup WNS, SS | no violation | +20.9 ps | +33.9 ps | +21.1 ps | +18.3 ps | +7.9 ps | +21.1 ps | +21.1 ps | +18.5 ps | +16.3 ps |
| setup WNS, TT | no violation | +232.1 ps | +213.1 ps | +233.0 ps | +214.0 ps | +187.8 ps | +231.5 ps | +231.6 ps | +218.0 ps | +194.0 ps |
| setup WNS, FF | no violation | +289.7 ps | +271.7 ps | +288.4 ps | +270.4 ps | +246.5 ps | +288.3 ps | +287.4 ps | +270.4 ps | +246.5 ps |
| hold WNS, SS | no violation | +24.9 ps | +24.9 ps | +27.3 ps | +27.3 ps | +27.3 ps | +27.3 ps | +27.4 ps | +26.7 ps | +26.9 ps |
| hold WNS, TT | no violation | +13.8 ps | +13.8 ps | +15.7 ps | +15.7 ps | +15.7 ps | +15.7 ps | +15.8 ps | +15.2 ps | +15.4 ps |
| hold WNS, FF | no violation | +9.3 ps | +9.3 ps | +9.4 ps | +9.4 ps | +9.4 ps | +9.4 ps | +9.0 ps | +9.4 ps | +9.4 ps |
| ECO size against the frozen base | at most 4% | | 0.063% | 0.29% | 0.29% | 0.56% | 1.64% | 1.64%, no cell changed | 0.30% | 0.58% |
| SLVT share | at most 25% | 0% | 0.06% | 0% | 0.06% | 0.37% | 0% | 0% | 0.06% | 0.37% |
| idle power share | at most 15% | 7.9% | 7.8% | 7.9% | 7.8% | 7.8% | 7.9% | 7.9% | 7.8% | 7.8% |
| static IR drop | at most 3% | 0.90% | 0.93% | 0.90% | 0.93% | 0.97% | 0.90% | 0.90% | 0.93% | 0.97% |
| clock insertion at SS | about 250 ps | 354.7 ps, missed | 354.7 ps, missed | 354.9 ps, missed | 354.9 ps, missed | 354.9 ps, missed | 355.0 ps, missed | 355.1 ps, missed | 354.9 ps, missed | 354.9 ps, missed |
| reset fault of the reply | none | present | present | present | present | present | present | mended | mended | mended |
| sign-off | SIGNOFF PASS | PASS, v1.0 | PASS, v1.0 | PASS, v1.1 | PASS, v1.1 | PASS, v1.2 | PASS, not released | PASS, not released | PASS, not released | PASS, not released |

Setup is in func mode, hold the same in func and shift, and DRC and LVS pass in every column. Timing is the sign-off command's, with its own extraction, each mode and corner alone. The first five columns come from the runs they name (runs/history.rst, runs/fast-speed-grade.rst), and run release-1.2 (all five from an empty folder at commit 2ba4f49) gave every one again byte for byte in runs/signoff.csv. The 1.3 base column comes from run spare-1 (runs/release-1.3.rst). The last three columns come from runs metal-2, reply-eco-1 and reply-fast-1 on the sources of commit 293298a (runs/reply-mend.rst). Every run is listed in [runs/index.rst](runs/index.rst).

## Status

Releases 1.0, 1.1 and 1.2 are signed off and tagged v1.0, v1.1 and v1.2 (runs freeze, release-1.1c and release-1.2; RTL freeze at commit 587c51c, netlist freeze at e320bec). They, and the 1.3 base, can acknowledge a statistics read or COMMAND write during a core reset, with the previous read's value or ABORTED (*Eridanus-EMT interface*, Resets). The reply mend (`eco/reply.patch`, with the bench run `core_reset_window`, which fails without it) removes that fault. The revisions that ship from now on carry it: the 1.3 metal revision for the base SKU, on three more spares, and both speed grades with SEARCH, by functional ECO on their routed databases. Each of the three passed the sign-off command, `--release` included, and every own check on its own. The 1.3 metal revision without the mend (run metal-1) is built by commit 58665f9.

Closed:
- specification, interface manual and design review (doc/), RTL, reference model and self-checking testbench
- the flow from RTL to GDS in one command, the speed grades' Vt-swap rounds, and the hand-off views with the integration notes
- releases 1.0, 1.1 and 1.2
- the 1.3 base (run spare-1), and the 1.3 metal revision with the reply mend (run metal-2)
- the reply mend in both speed grades (runs reply-eco-1 and reply-fast-1)
- the planned size of 47,000 cells in signoff/emt.limits.toml: the lock and logic checks pass in every configuration with it

Open:
- release 1.3: one uninterrupted `make signoff` of all nine revisions from an empty folder (not yet run with the mend and the two mended grades), and the tag
- the clock tree's insertion delay, 354.7 ps at SS against about 250 ps (354.9 to 355.1 ps on the later revisions, whose tree is the frozen one), listed in signoff/pending as clock_insertion

## Known weaknesses

- The eco stage's fallback, a full signal route, has not run since it was added.
- Clock-pin slew at TT and the port-register spread are checked by the flow at the tree stage only, with placement parasitics.
- The router's own check reports 274 to 276 markers that neither the routing check nor the DRC deck reports, taken as tiling artefacts.
- The DRC deck ran on 115 of the die's 572 windows, as the sign-off command chooses them.
- Two mutants survive the release 1.0 bench, which is frozen with its RTL. The release 1.1 bench catches one of them.
- The SRAMs have a typical view only, so paths through them are estimates.
- In the idle-power workload reg_clk keeps a fixed phase to core_clk (the bench's own runs keep the port asynchronous).
- The 1.3 base has no spare flip-flops, so a change that needs new state cannot be made in metal alone.
- The ECO route routes whole nets, so in the metal revision the nets that only gain a pin take M5, V5 and M6 into the layers that change. The 1.3 tie route needed four placements of the spares.
- `core_reset_window` accepts ABORTED for a SEARCH raised before the internal reset starts, never sees FOUND, and reads a counter that is 0 after each reset.
- ID does not tell a mended speed grade from a released one.

## Building

The test command, which CI runs through `.ci/run`:

    make ci-test

It runs the script tests under tests/cases, the sign-off's lock, design, bench, coverage and mutant checks on the release 1.0 and 1.1 sources, the 1.3 metal revision's and the mended speed grades', the flow through global placement with its own checks, the early sign-off on the placed database, and the floorplan check.

The whole sign-off takes hours: in run release-1.3a the builds of seven revisions took 4 h 37 min to the last GDS, and the sign-off runs go in two lanes beside them (runs/release-1.3.rst):

    make signoff

It builds the base and the eight revisions made from it, and runs the `signoff` command on each with the project's own checks (`check-floorplan`, `check-xreset`, `check-shift`, `check-slvt`, `check-idle`) and the gating report. A failing own check must have its line in signoff/pending. `SIGNOFF_FLAGS=--record` writes runs/signoff.csv in place of comparing with it. `THREADS` (8), `SIGNOFF_JOBS` (4) and `BUILD_DIR` (`build/emt`) set threads, sign-off jobs and build folder.

`make views` writes each revision's hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode) to a `views` folder beside its database: `build/emt`, `build/emt/eco`, `build/emt/search`, `build/emt/search/eco`, `build/emt/search/fast`, `build/emt/search/spare`, `build/emt/search/spare/metal`, `build/emt/search/eco/reply` and `build/emt/search/fast/reply`.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, all as installed on the build machine.

## Layout of the repository

rtl/ holds the RTL (`emt_hash_pkg.sv` is generated by `scripts/gen_hash_masks.tcl`), tb/ and model/ the testbench and reference model, doc/ the specification, interface manual, design review and integration notes, flow/ the stages, constraints and make fragments, eco/ the ECO rounds, the release 1.1 and 1.3 patches and the reply mend, scripts/ and tests/ the project's own checks, signoff/ the sign-off configurations, locked limits and pending list, and runs/ the runs table, run records and layout pictures.
