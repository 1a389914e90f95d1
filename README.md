# Eridanus-EMT

Eridanus-EMT (`emt`) is the exact-match flow table of the switch's ingress pipeline. It looks up a 104-bit flow key with an 8-bit tag in every cycle, in a main table of 3,072 entries (256 sets of 12 ways in six 256x256 SRAMs) and two backup tables of 512 and 256 entries, each guarded by a Bloom filter in flops whose counters sit in a 256x64 SRAM. The result (hit, table, action index, tag) leaves five cycles after the key. An update engine behind an asynchronous four-phase register port inserts, deletes, moves, reads and searches entries in the key slots it borrows. The block is written in SystemVerilog and hardened flat in ASAP7 at 1.10 GHz with full scan and clock gating, by the project's own Tcl flow. Speed grades are made from the routed base by timing ECO, release 1.1 adds the SEARCH command (opcode 5) as a functional ECO (`eco/search.patch`), and release 1.3 adds spare cells to the 1.1 base and a first metal-only change on them (`eco/metal.patch`).

![routed layout of the frozen base, run freeze](runs/freeze.png)

## Targets and results

| figure | specification | 1.0 base | 1.0 speed grade | 1.1 base | 1.1 speed grade | 1.20 GHz grade | 1.3 base | 1.3 metal |
|---|---|---|---|---|---|---|---|---|
| run | | freeze | freeze, round 1 | release-1.1c | release-1.1c | fast-1 | spare-1 | metal-1 |
| core_clk period | per revision | 909 ps | 877 ps | 909 ps | 877 ps | 833 ps | 909 ps | 909 ps |
| setup WNS, SS | no violation | +20.9 ps | +33.9 ps | +21.1 ps | +18.3 ps | +7.9 ps | +21.1 ps | +21.1 ps |
| setup WNS, TT | no violation | +232.1 ps | +213.1 ps | +233.0 ps | +214.0 ps | +187.8 ps | +231.5 ps | +231.6 ps |
| setup WNS, FF | no violation | +289.7 ps | +271.7 ps | +288.4 ps | +270.4 ps | +246.5 ps | +288.3 ps | +287.4 ps |
| hold WNS, SS | no violation | +24.9 ps | +24.9 ps | +27.3 ps | +27.3 ps | +27.3 ps | +27.3 ps | +27.4 ps |
| hold WNS, TT | no violation | +13.8 ps | +13.8 ps | +15.7 ps | +15.7 ps | +15.7 ps | +15.7 ps | +15.8 ps |
| hold WNS, FF | no violation | +9.3 ps | +9.3 ps | +9.4 ps | +9.4 ps | +9.4 ps | +9.4 ps | +9.0 ps |
| ECO size against the frozen base | at most 4% | | 0.063% | 0.29% | 0.29% | 0.56% | 1.64% | 1.64%, no cell changed |
| SLVT share | at most 25% | 0% | 0.06% | 0% | 0.06% | 0.37% | 0% | 0% |
| idle power share | at most 15% | 7.9% | 7.8% | 7.9% | 7.8% | 7.8% | 7.9% | 7.9% |
| static IR drop | at most 3% | 0.90% | 0.93% | 0.90% | 0.93% | 0.97% | 0.90% | 0.90% |
| clock insertion at SS | about 250 ps | 354.7 ps, missed | 354.7 ps, missed | 354.9 ps, missed | 354.9 ps, missed | 354.9 ps, missed | 355.0 ps, missed | 355.1 ps, missed |
| DRC, LVS | pass | pass | pass | pass | pass | pass | pass | pass |
| sign-off | SIGNOFF PASS | PASS, v1.0 | PASS, v1.0 | PASS, v1.1 | PASS, v1.1 | PASS, v1.2 | PASS, not released | PASS, not released |

Setup is in func mode; hold is the same in func and shift. Timing is the sign-off command's, on the routed database with its own extraction, each mode and corner alone. The first five columns come from the runs they name (runs/history.rst, runs/fast-speed-grade.rst), and run release-1.2 (all five from an empty folder at commit 2ba4f49) gave every one again byte for byte in runs/signoff.csv; idle shares are release-1.2's. The 1.3 columns come from runs spare-1 and metal-1 at commit 44c4282 (runs/release-1.3.rst). Every run is listed in [runs/index.rst](runs/index.rst).

## Status

Releases 1.0, 1.1 and 1.2 are signed off and tagged v1.0, v1.1 and v1.2 (runs freeze, release-1.1c and release-1.2; RTL freeze at commit 587c51c, netlist freeze at e320bec). Run release-1.2, one uninterrupted `make signoff` of the five from an empty folder at 2ba4f49, met every recorded checksum with SIGNOFF PASS and every own check for all five.

Release 1.3 is in progress. The 1.3 base (53 spare groups, 689 spares, in the 1.1 base) and the 1.3 metal revision (FULL reports the key's main set, ID 0x454D5402, made on 17 spares with new wires on M2 to M4 and 11 masks changed) each passed the sign-off command, `--release` included, and the own checks in runs spare-1 and metal-1. Run release-1.3a, `make signoff` from an empty folder at commit 955a054, made all seven databases again at their recorded checksums and signed off the first four revisions with their own checks, but its schedule started the later sign-off runs too late to end in the time left; it was stopped, and is not the release run.

Closed:
- specification, interface manual and design review (doc/), RTL, reference model and self-checking testbench
- the flow from RTL to GDS in one command, the speed grades' Vt-swap rounds, and the hand-off views with the integration notes
- releases 1.0, 1.1 and 1.2
- the 1.3 base and the metal revision, each signed off on its own with its views written (runs spare-1 and metal-1)

Open:
- release 1.3: one uninterrupted `make signoff` of all seven revisions from an empty folder, `--release` again on its databases, and the tag v1.3; the two-lane schedule of `make signoff` has run only with a stand-in for its sub-makes, and its own checks beside the command on the 1.3 base alone
- the clock tree's insertion delay, 354.7 ps at SS against about 250 ps (354.9 to 355.0 ps on the later revisions, whose tree is the frozen one), listed in signoff/pending as clock_insertion

## Known weaknesses

- The eco stage's fallback, a full signal route, has not run since it was added.
- Clock-pin slew at TT and the port-register spread are checked by the flow at the tree stage only, with placement parasitics.
- The router's own check reports 274 to 276 markers that neither the routing check nor the DRC deck reports, taken as tiling artefacts.
- The DRC deck ran on 115 of the die's 572 windows, as the sign-off command chooses them.
- Two mutants survive the release 1.0 bench, which is frozen with its RTL. The release 1.1 bench catches one of them.
- The SRAMs have a typical view only, so paths through them are estimates.
- In the idle-power workload reg_clk keeps a fixed phase to core_clk (the bench's own runs keep the port asynchronous).
- The 1.3 base has no spare flip-flops, so a change that needs new state cannot be made in metal alone.
- The ECO route routes whole nets, so in the metal revision the nets that only gain a pin take M5, V5 and M6 into the layers that change.
- The 1.3 tie route needed four placements of the spares (`flow/spare_route.sh`).

## Building

The test command, which CI runs through `.ci/run`:

    make ci-test

It runs the script tests under tests/cases, the sign-off's lock, design, bench, coverage and mutant checks on the release 1.0, 1.1 and 1.3 metal sources, the flow through global placement with its own checks, the early sign-off on the placed database, and the floorplan check.

The whole sign-off of the five revisions of release 1.2 from a clean checkout took 2 h 40 min in run release-1.2, at eight threads with seven sign-off jobs. On the slower machine of run release-1.3a the seven revisions' builds took 4 h 37 min to the last GDS, and the sign-off runs now go in two lanes beside them (runs/release-1.3.rst):

    make signoff

It builds the base and the six revisions made from it, and runs the `signoff` command on each with the project's own checks (`check-floorplan`, `check-xreset`, `check-shift`, `check-slvt`, `check-idle`) and the gating report. A failing own check must have its line in signoff/pending. `SIGNOFF_FLAGS=--record` writes runs/signoff.csv in place of comparing with it. `THREADS` (8), `SIGNOFF_JOBS` (4) and `BUILD_DIR` (`build/emt`) set threads, sign-off jobs and build folder.

`make views` writes each revision's hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode) to a `views` folder beside its database: `build/emt`, `build/emt/eco`, `build/emt/search`, `build/emt/search/eco`, `build/emt/search/fast`, `build/emt/search/spare` and `build/emt/search/spare/metal`.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, all as installed on the build machine.

## Layout of the repository

rtl/ holds the RTL (`emt_hash_pkg.sv` is generated by `scripts/gen_hash_masks.tcl`), tb/ and model/ the testbench and reference model, doc/ the specification, interface manual, design review and integration notes, flow/ the stages, constraints and make fragments, eco/ the ECO rounds and the release 1.1 and 1.3 patches, scripts/ and tests/ the project's own checks, signoff/ the sign-off configurations, locked limits and pending list, and runs/ the runs table, run records and layout pictures.
