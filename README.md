# Eridanus-EMT

Eridanus-EMT (`emt`) is the exact-match flow table of the switch's ingress pipeline. It looks up a 104-bit flow key with an 8-bit tag in every cycle, in a main table of 3,072 entries (256 sets of 12 ways in six 256x256 SRAMs) and two backup tables of 512 and 256 entries, each guarded by a Bloom filter in flops whose counters sit in a 256x64 SRAM. The result (hit, table, action index, tag) leaves five cycles after the key. An update engine behind an asynchronous four-phase register port inserts, deletes, moves and reads entries in the key slots it borrows. The block is written in SystemVerilog and hardened flat in ASAP7 at 1.10 GHz with full scan and clock gating, by the project's own Tcl flow.

![placed layout, run place-2](runs/place-2.png)

The design is not signed off. The flow reaches detailed placement, and the clock tree, routing, GDS and the whole sign-off run are the open work.

## Targets and results

Figures come from commit 587ee42 (RTL 587c51c): a clean clone of it ran `.ci/run` with 4 passed, 0 failed in 15 minutes, and reproduced run place-2 exactly. Runs are described in [runs/index.rst](runs/index.rst). The bench figures come from `signoff run signoff/emt.toml --only design,bench,coverage,mutants`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 909 ps (1.10 GHz) | +86.9 ps worst setup slack, TNS 0, placed with ideal clocks | place-2 |
| core clock after the ECO | 877 ps (1.14 GHz) | not started | |
| hold at SS and FF | 8 ps uncertainty, no violation | not measured (needs the clock tree) | |
| key input and result output budgets | 364 ps and 409 ps of 909 | in the SDC; the early sign-off's sdc check passes | early run on place-2 |
| accepted key to result | at most 8 cycles | 5 cycles | bench, workload |
| lookups lost per update | at most 4 cycles | 2.0 cycles | bench, workload |
| size | about 47,000 cells | 48,701 cells at FILTER_BITS 6 | first synthesis |
| outline | about 1.2:1 at 52% starting utilization | 254.4 x 211.7 um, 1.202:1, 51.97% | place-2 |
| pins | keys west, results east, register port and clocks north | all on their sides | place-2, floorplan check |
| SLVT share | at most 25% of cells | 0% | place-2 |
| idle standard-cell power | at most 15% of full load | not measured (needs the routed database) | |
| static IR drop | at most 3% per rail | not measured | |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | bench |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | bench |

## Status

Closed:
- specification, interface manual and design review (doc/), with the table occupancy and false-hit rate derived from the reference document;
- full-size RTL, reference model and self-checking testbench of twelve runs, all passing;
- constraints for func and shift, and the sign-off configuration with its crossings;
- the flow through synthesis, floorplan, power grid, scan swap, chain stitching and placement, with placed timing inside the target;
- the project's own checks for the floorplan, the scan shift, the four-state reset, the SLVT share and idle power.

Open:
- clock tree, routing, fill, GDS and the whole `make signoff` run in both modes. The stages (`make cts`, `groute`, `droute`, `finish`) are being brought up and are not in the default target. Their first trial (run route-trial-0, on the placement of an earlier RTL) routed globally with no overflow, but the clock tree's insertion delay at SS was 540 ps against the specification's 250 ps, which leaves the update root gate 13.5 ps of gating slack;
- the 1.14 GHz timing ECO;
- everything in signoff/pending.

Known weaknesses:
- Two mutants survive in the CI run with no test that could show them from the ports: the counter SRAM's write enable stuck at 1 (every counter read is followed by a write of the same word), and the register block reloading the command key in every cycle, which shows only if staging changes between raising the request and the core's copy, and one four-phase master cannot cause that. A third, scan_en's gating of a backup SRAM enable, was set aside by the sign-off's rule for scan mode in that run.
- Icarus 13 cannot read the RTL (packed-array parameters in the hash package, and enum assignments through `?:` in the update engine), so the four-state reset simulation runs on the synthesized netlist.
- Verilator stops with an internal error when the testbench is built with `--trace`; the idle-power check therefore records the stimulus and replays it on the netlist.
- The idle-power check has only been run on the placed database, without a clock tree. It read 6.6%, which understates the clock tree's share and is not the figure.

## Building

The test command, which CI runs through `.ci/run`:

    make ci-test

It runs the sign-off's lock, design, bench and mutant checks, the flow through global placement with its own checks (constraints read cleanly, no unconstrained endpoint, legal macros, connected supplies), the early sign-off on the placed database, and the floorplan check. Other targets: `make synth`, `floorplan`, `grid`, `scan`, `gplace`, `place` (the default), `check-floorplan`, `check-xreset`, `check-shift`, `check-slvt`, `check-idle`. A stage reruns only when the content of its inputs changes. `THREADS` sets the OpenROAD thread count (8 by default) and `BUILD_DIR` the build folder (`build/emt`).

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, all as installed on the build machine.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; `emt_hash_pkg.sv` is generated by `scripts/gen_hash_masks.tcl` |
| tb/, model/ | the testbench and its reference model |
| doc/ | specification, interface manual, design review |
| flow/ | one Tcl file per stage, the constraints by mode, make fragments |
| scripts/ | the project's own checks and the hash mask generator |
| tests/ | models and benches of the own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the runs table, run records and the layout picture |
