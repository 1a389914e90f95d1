# Eridanus-EMT

Eridanus-EMT (`emt`) is the exact-match flow table of the switch's ingress pipeline. It looks up a 104-bit flow key with an 8-bit tag in every cycle, in a main table of 3,072 entries (256 sets of 12 ways in six 256x256 SRAMs) and two backup tables of 512 and 256 entries, each guarded by a Bloom filter in flops whose counters sit in a 256x64 SRAM. The result (hit, table, action index, tag) leaves five cycles after the key. An update engine behind an asynchronous four-phase register port inserts, deletes, moves and reads entries in the key slots it borrows. The block is written in SystemVerilog and hardened flat in ASAP7 at 1.10 GHz with full scan and clock gating, by the project's own Tcl flow. A 1.14 GHz speed grade is made from the routed base by timing ECO.

Release 1.1 adds the SEARCH command (opcode 5), which finds where a key is stored without changing the table (*Eridanus-EMT interface*, Commands). Both release 1.0 revisions are past netlist freeze, so SEARCH is added as a functional ECO on their routed databases, with the RTL, model and testbench change as one patch (`eco/search.patch`) that make applies to a copy.

![routed layout, run freeze](runs/freeze.png)

## Release 1.1: signed off

Release 1.1 is signed off and tagged v1.1. Run release-1.1c, one uninterrupted `make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` of all four revisions from an empty folder in a clean clone of commit c8c494c, with an empty HOME, ended with exit status 0 after 2 h 23 min. It rebuilt the frozen base with the netlist-freeze checksums of final.v and final.odb, made both 1.1 revisions from it through make, and ended `SIGNOFF PASS emt: 28 passed`, `SIGNOFF PASS emt_eco: 29 passed`, `SIGNOFF PASS emt_search: 29 passed` and `SIGNOFF PASS emt_eco_search: 29 passed` (record not applicable under `--record`), with every own check of all four revisions passing. `signoff run --release` on the two 1.1 configurations in the same build then ended `SIGNOFF PASS emt_search: 30 passed` and `SIGNOFF PASS emt_eco_search: 30 passed`, the record check included. Commits after 3d6bd91 change records and documents only, so the flow, constraints, configurations and patch are those of the run. The 1.1 figures below come from run release-1.1c; where a row names run search-4 or run search-patch, the figure is the same in run release-1.1c or was not taken again there. Each run is described in [runs/search-eco.rst](runs/search-eco.rst).

The earlier attempts at that run did not end: run release-1.1 (clean clone of 3d6bd91) was stopped with the machine's other jobs during the 1.1 sign-offs, and run release-1.1b (clean clone of 215526c) gave SIGNOFF PASS for all four revisions but was lost with its machine before the 1.1 speed grade's last own checks and the make's exit status.

| item | 1.1 base (909 ps) | 1.1 speed grade (877 ps) |
|---|---|---|
| interface manual, specification, design review (S1, S2) | written for release 1.1 | the same |
| RTL change | in `eco/search.patch`: the register block accepts opcode 5 with complete key staging, and the update engine decides FOUND or NOT_FOUND; no new state or flip-flop | the same |
| bench on the patched RTL | 12 runs, 16 of 16 items pass (run release-1.1c) | 16 of 16 (run release-1.1c) |
| bench on the final netlist | 24 of 24 items (run release-1.1c) | 24 of 24 items (run release-1.1c) |
| mutants on the patched RTL | 29 of 30 (96.7%) and 20 of 20 in control (100%), one survivor with its reason (run release-1.1c) | the same |
| frozen base rebuilt | run release-1.1c (and runs search-1, the stopped clean run of fc89112, release-1.1 and release-1.1b before it): final.v and final.odb have the netlist-freeze checksums | |
| functional patch | keyed to the opcode decode: 216 endpoints changed, 19 keyed nets, 96 cells added and none removed, proved equal to the new synthesis on 3,895 endpoints (run search-patch) | the base's patch, then the Vt-swap round: 33 cells to SLVT |
| setup in func at SS, TT, FF (run release-1.1c) | +21.1, +233.0, +288.4 ps | +18.3, +214.0, +270.4 ps |
| hold at SS, TT, FF (run release-1.1c) | +27.3, +15.7, +9.4 ps | the same |
| cells added, removed, resized, moved against the frozen base (run release-1.1c) | 101 (96 of the patch, 5 repair buffers), 0, 16, 0 | 101, 0, 49, 0; ECO size 0.29% (limit 4%) |
| nets rerouted (run release-1.1c) | 211 listed, 210 with new wires; `scripts/compare_wires.py`: none outside the list, so every clock and untouched signal net keeps its frozen wires | the same wires |
| routing, DRC, LVS (run release-1.1c; the frozen base's markers from run freeze) | 0 router violations, 0 markers of the router's check on listed nets (274 over the die, 275 on the frozen base); the routing, DRC and LVS checks pass | the same |
| workload power at TT, IR drop (run release-1.1c; SRAM share from run search-4) | 64.32 mW (49.67 mW SRAMs), 0.90% | 65.94 mW (50.59 mW SRAMs), 0.93% |
| sign-off command (run release-1.1c) | `SIGNOFF PASS emt_search: 29 passed` under `--record`; `--release`: `SIGNOFF PASS emt_search: 30 passed; not applicable: antenna, rebuilt, levels, faults` | `SIGNOFF PASS emt_eco_search: 29 passed` under `--record`; `--release`: `SIGNOFF PASS emt_eco_search: 30 passed` |
| own checks (run release-1.1c) | floorplan, four-state reset on the patched RTL and netlist, scan shift through all 8 chains, SLVT 0%, idle power 7.9%: all pass; gating report: update gate +25.5 ps at SS | all pass: SLVT 0.06%, idle power 8.1%; update gate +58.2 ps |
| views (`make views`, run release-1.1c) | written; abstract LEF equal to the 1.0 base's byte for byte | written; abstract LEF equal to the 1.0 speed grade's |
| one `make signoff` of four revisions from an empty folder, `--release`, v1.1 | run release-1.1c, exit status 0; `--release` passes; tagged v1.1 | the same |

The routed layout of the 1.1 base is [runs/search-3.png](runs/search-3.png); the pictures of both 1.1 revisions in runs search-4 and release-1.1c are the same file byte for byte.

Release 1.0 below is unchanged: its RTL, flow and databases are rebuilt by `make` exactly as at netlist freeze.

## Release 1.0

Both revisions are signed off. Run freeze, one uninterrupted `make signoff` from an empty folder in a clean clone of commit e320bec, built the base, made the speed grade from it by ECO round 1, and ended with SIGNOFF PASS for each: `SIGNOFF PASS emt: 28 passed` (the 1.10 GHz base) and `SIGNOFF PASS emt_eco: 29 passed` (the 1.14 GHz speed grade). Every own check of both revisions passed. The clock tree's insertion delay is the one target still open (signoff/pending). Commits after e320bec add records and documents only; the flow, constraints, configurations and RTL are those of the run. `make views` wrote the hand-off views of both revisions in the same clone after the run.

### Netlist freeze

The base is frozen at commit e320bec, whose flow made both revisions in run freeze. From this commit on, the floorplan, macros, pins, power grid, clock tree and flip-flops of the base are fixed, and the speed grade may only resize, swap Vt, buffer or move standard cells of it, by rounds in eco/ that make runs on the base's routed database. The speed grade starts from these files of run freeze, which `make finish` rebuilds from the committed files:

| file | sha256 |
|---|---|
| build/emt/final.v (netlist) | 4b8c84f9a89d428421eca5419f13a74cce4a12c83ba35eed265d04c2e71159ed |
| build/emt/final.odb (routed database) | 94eed0ed356bee0ecf98834029c775cc747b1079b474eb7cd6a0d7ed714a44e4 |

The flow runs the same at a pinned thread count: runs fourth-pass and freeze (both at eight threads) gave the same synthesis, placement and tree, and differ only where commit e320bec reroutes nets after the detailed route. A rebuild at another thread count gives another database.

### Targets and results

Figures come from run freeze (commit e320bec, eight threads), described in [runs/freeze.rst](runs/freeze.rst), with the older runs in [runs/index.rst](runs/index.rst) and the speed grade's rounds in [runs/speed-grade.rst](runs/speed-grade.rst). Timing is the sign-off command's, on the routed database with its own extraction, in each mode at each corner alone. A clean clone of commit 932edec, which holds the release 1.1 records, ran `.ci/run` with an empty HOME on the machine of run release-1.1c: 5 passed, 0 failed in 8 min 26 s. Before it, a clean clone of commit e372b6e ran `.ci/run` with an empty HOME: 5 passed, 0 failed in 14 min 57 s, with the script tests and the release 1.1 sources' bench, coverage and mutants, while a flow run shared the machine (e31bb91: the same in 13 min 38 s; e737081 before them: 4 passed in 15 minutes).

| target | specification | 1.10 GHz base | 1.14 GHz speed grade |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 909 ps (base), 877 ps (speed grade) | +20.9 ps worst setup slack in func at SS; +232.1 ps at TT, +289.7 ps at FF; TNS 0 | +33.9 ps at SS, +213.1 ps at TT, +271.7 ps at FF; TNS 0 |
| hold at SS, TT and FF | 8 ps uncertainty, no violation | +24.9, +13.8 and +9.3 ps, the same in both modes | the same |
| key input and result output budgets | 40% and 45% of the period | 364 ps and 409 ps, met | 351 ps and 395 ps, met |
| registers on port paths | within 5% of the period of the mean clock arrival | 22.7 ps at SS (limit 45.45) | 22.7 ps (limit 43.85) |
| clock insertion delay | about 250 ps | 354.7, 260.9 and 209.0 ps at SS, TT and FF (mean register arrival, with the BUFx2 that the constraints put at the clock pin): **missed** at SS | the same |
| root gate enables (review R10) | settle an insertion delay ahead | gating slack at SS +25.2 ps (update gate) to +85.1 ps; key gate +84.3 ps (gating report) | in the sign-off's gating slack |
| clock-pin slew at TT | at most 60 ps | 28.6 ps | 28.6 ps |
| accepted key to result | at most 8 cycles | 5 cycles | 5 cycles |
| lookups lost per update | at most 4 cycles | 2.0 cycles | 2.0 cycles |
| size | about 47,000 cells | 49,311 cells at FILTER_BITS 6 (synthesis); 52,373 after scan, tree, repair and hold buffers | 52,373, 33 of them changed |
| ECO size | at most 4% of standard cells | | 0.063%: 33 cells resized (Vt), none added, removed or moved |
| outline | about 1.2:1 at 52% starting utilization | core 254.448 x 211.68 um (1.202:1), fixed; 52.07% at the floorplan, 54.44% routed; die 258.768 x 216.0 um (55,894 um2) | the same |
| pins | keys west, results east, register port and clocks north | all on their sides (floorplan check) | the same |
| routing | signals on M1 to M7 | 0 router violations, 495 mm of wire; the routing, DRC and LVS checks pass (the kit has no antenna rules) | the same wires |
| SLVT share | at most 25% of cells | 0 (own check) | 33 of 52,373, 0.06% (own check) |
| idle standard-cell power | at most 15% of full load | 7.9%: 1.136 mW idle against 14.389 mW under the workload, at TT (own check) | 8.1%: 1.168 mW idle against 14.421 mW at 877 ps (own check) |
| workload power at TT | | 64.31 mW, of which 49.67 mW the SRAMs' | 65.93 mW, of which 50.59 mW the SRAMs' |
| static IR drop | at most 3% per rail | 0.90% at most (VSS) | 0.93% at most (VSS) |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | the same RTL |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (one survivor in each, below) | the same RTL |

## Status

RTL freeze: commit 587c51c. Since then the RTL changed twice, each with its reason: per-channel copies of the write-data select registers (the worst setup path of second-pass-eco and 43 slew misses in second-pass), and an Icarus-readable hash package and update engine (the four-state reset check). Both were proved equivalent to the RTL before them.

Closed:
- specification, interface manual and design review (doc/), with the table occupancy and false-hit rate derived from the reference document;
- full-size RTL, reference model and self-checking testbench of twelve runs, passing on the RTL, the synthesized netlist and the final netlists of both revisions;
- constraints for func and shift at 909 ps, and for func at 877 ps (`flow/constraints/emt_eco_func.sdc`), and the sign-off configurations of both revisions;
- the flow from RTL to GDS in one command: synthesis, floorplan (fixed outline), power grid, scan swap, chain stitching by clock gate, placement, clock tree (LVT, the key branch trimmed to the mean arrival, far sinks buffered), global and detailed routing with a reroute of signal nets that the router's check pairs with a supply net, the timing ECO on the routed database (`eco`), fill and GDS;
- SIGNOFF PASS of the base and of the speed grade from one `make signoff` (run freeze), with every own check passing, and netlist freeze of the base (above);
- release 1.0: `signoff run --release` on the build of run freeze gave `SIGNOFF PASS emt: 29 passed` and `SIGNOFF PASS emt_eco: 30 passed` (the record check included, against runs/signoff.csv of that run), and the release is tagged v1.0;
- the speed grade's round 1 (`eco/vt_swap.tcl`, 33 cells to SLVT), its record and per-round table (runs/speed-grade.rst);
- the hand-off views of both revisions (`make views`), with timing models written without the input drivers, and the integration notes (doc/integration.rst);
- the four-state reset check passes on the RTL and on the netlists; the router check's markers are explained (runs/router-markers.rst).
- release 1.1 as make stages: the patch of RTL, model and bench, the keyed functional patch with its repair, the placement and route of the changed nets only with every other net's wires held, the wire comparison, and the Vt-swap round for the 1.1 speed grade;
- release 1.1 signed off: run release-1.1c, one uninterrupted `make signoff` of all four revisions from an empty folder (clean clone of c8c494c, exit status 0), SIGNOFF PASS for all four with every own check, the frozen checksums, 210 nets rerouted and none outside the list; `signoff run --release` on both 1.1 configurations passes (30 passed each), and the release is tagged v1.1.

Open:
- the clock tree's insertion delay, 354.7 ps at SS against about 250 (260.9 ps at TT; 354.9 ps at SS on the 1.1 pair, whose tree is the frozen one, run release-1.1c; signoff/pending, clock_insertion).

Known weaknesses:
- The eco stage's incremental route does not route clean. On second-pass-eco's routed database (11 changed cells, eight threads, a trial run after third-pass) the router first stopped with DRT-1231 on a pin of a net that the ECO had not touched (net10558); the retry, with that net stripped too, rerouted 24 nets, the others keeping their wires going in, but ended with 243 violations, all between a rerouted net and another (the wires of the other nets were not compared before and after) (SS setup -1.3 ps, FF hold +5.1 ps). The stage now falls back to routing every signal net from its guides whenever a violation is left, as it did in second-pass-eco (0 violations in 34 minutes). That fallback has not run since it was added, because the stage had nothing to repair in runs third-pass, fourth-pass and freeze.
- The flow itself does not check clock-pin slew at TT or the port-register spread after routing; it reports them at the tree stage with placement parasitics only.
- At 877 ps the base fails setup on two endpoints, g_channel[0].u_channel.hit_e3 to u_select.main_action_e4 (-11.1 ps) and the core reset to the update gate's enable (-6.8 ps); round 1 mends both by Vt.
- The router left a signal wire too close to VDD without counting it (run fourth-pass). The reroute of commit e320bec mended it, but leaves two pairs of signal nets with VSS on M4 that the router's own check reports over the die and the sign-off command does not; their new wires took the same place twice, and the two reroutes cost about 50 minutes of the detailed-route stage. The stage routes those nets a second time although the same set came back, and it strips wires with its own loop where flow/eco.tcl has a procedure for it. Stopping when the set repeats would save about 25 minutes; both are left as they are, since changing the detailed-route stage after netlist freeze would change the frozen database.
- The router's own check (drt::check_drc) reports markers on the final database (275 in freeze, 230 in third-pass, 280 in second-pass-eco) that neither the routing check nor the DRC deck reports. In second-pass-eco all lay on the check's own tile lines and moved with the tiles (runs/router-markers.rst), so they are taken as artefacts; the whole die was not checked at a moved tiling.
- The DRC deck ran on 115 of the die's 572 windows, as the sign-off command chooses them.
- Two mutants survive the release 1.0 bench: the counter SRAM's write enable stuck at 1 (every counter read is followed by a write of the same word), and the register block reloading the command key in every cycle. The release 1.0 records gave the second as unreachable from the ports, which holds only without a core reset: the release 1.1 bench catches it by raising a command right after a short core reset that the register side does not see and clearing the staging while the command waits (runs/search-eco.rst). The release 1.0 bench is frozen with its RTL and keeps the survivor.
- Verilator stops with an internal error when the testbench is built with `--trace`; the idle-power check therefore records the stimulus and replays it on the netlist.
- The SRAMs have a typical view only, so paths through them are estimates, as the sign-off notes. At the tree stage of third-pass the macros were clocked 25 to 58 ps ahead of their registers against the 50 ps aimed at (hold was met).
- The speed grade's sign-off configuration repeats most of signoff/emt.toml, since included files cannot override one another.

## Building

The test command, which CI runs through `.ci/run`:

    make ci-test

It runs the script tests under tests/cases, the sign-off's lock, design, bench, coverage and mutant checks on the release 1.0 sources and again on the patched release 1.1 sources, the flow through global placement with its own checks (constraints read cleanly, no unconstrained endpoint, legal macros, connected supplies), the early sign-off on the placed database, and the floorplan check.

The whole sign-off of all four revisions, from a clean checkout (in run release-1.1c at eight threads with seven sign-off jobs: 1 hour 4 minutes to the frozen base's GDS, of which 45 minutes detailed route with its reroutes, and 2 hours 23 minutes for the whole make, exit status 0; run freeze, on a slower machine, took 2 hours 32 minutes to the base's GDS and 3 hours 41 minutes for the two release 1.0 revisions):

    make signoff

It builds every stage of the base, then runs `signoff run signoff/emt.toml` in both modes at every corner with the project's own checks (`check-floorplan`, `check-xreset`, `check-shift`, `check-slvt`, `check-idle`) and the gating report of every root gate. Beside it, the speed grade is made from the base (`eco-rounds`, `eco-finish`) and signed off with `signoff/emt_eco.toml` and its own checks (`signoff-eco-only`). A failing own check must have its line in signoff/pending. `SIGNOFF_FLAGS=--record` makes the command write runs/signoff.csv in place of comparing with it. `make signoff-only` and `make signoff-eco-only` do the same on what is built. Other targets: `make synth`, `floorplan`, `grid`, `scan`, `gplace`, `place` (the default), `cts`, `groute`, `droute`, `eco`, `finish`, and each own check alone. A stage reruns only when the content of its inputs changes. `THREADS` sets the OpenROAD thread count (8 by default), `SIGNOFF_JOBS` the sign-off command's jobs (4 by default), and `BUILD_DIR` the build folder (`build/emt`).

Release 1.1 has its own stages on the frozen databases: `search-sources` (the patched copy of rtl/, model/ and tb/ and its design description), `search-synth`, `search-patch` (`scripts/search_patch.py`), `search-place` (`flow/search_eco.tcl`), `search-route` (`flow/search_route.tcl`), `search-finish` and `search-wires` (`scripts/compare_wires.py` against the frozen base) for the 1.1 base, then `search-eco-rounds`, `search-eco-finish` and `search-eco-wires` for the 1.1 speed grade, which is made from the 1.1 base by the same Vt-swap round as in release 1.0 so that the round sees the patched logic's timing at 877 ps. `make signoff` runs all four revisions: each 1.1 sign-off (`signoff-search-only` with `signoff/emt_search.toml`, `signoff-eco-search-only` with `signoff/emt_eco_search.toml`) starts when its 1.0 counterpart has ended, with the same own checks on the 1.1 databases. `scripts/search_except.py` writes the [frozen] except list of both 1.1 configurations from the patch report.

`make views` writes the hand-off views of both revisions (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode) to `build/emt/views` and `build/emt/eco/views`, and those of the 1.1 pair to `build/emt/search/views` and `build/emt/search/eco/views`; `base-views`, `eco-views` and `search-views` write one release each. `scripts/eco_estimate.tcl` times a routed database under the speed grade's constraints and groups its failing endpoints.

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, all as installed on the build machine.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; `emt_hash_pkg.sv` is generated by `scripts/gen_hash_masks.tcl` |
| tb/, model/ | the testbench and its reference model |
| doc/ | specification, interface manual, design review |
| flow/ | one Tcl file per stage, the constraints by mode and revision, make fragments |
| eco/ | the speed grade's ECO rounds, and the release 1.1 patch of RTL, model and testbench with its bench list |
| scripts/ | the project's own checks and the hash mask generator |
| tests/ | models and benches of the own checks, and script tests under tests/cases |
| signoff/ | the sign-off configurations of the four revisions, the locked limits and the pending list |
| runs/ | the runs table, run records and the layout picture |
