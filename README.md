# Eridanus-EMT

Eridanus-EMT (`emt`) is the exact-match flow table of the switch's ingress pipeline. It looks up a 104-bit flow key with an 8-bit tag in every cycle, in a main table of 3,072 entries (256 sets of 12 ways in six 256x256 SRAMs) and two backup tables of 512 and 256 entries, each guarded by a Bloom filter in flops whose counters sit in a 256x64 SRAM. The result (hit, table, action index, tag) leaves five cycles after the key. An update engine behind an asynchronous four-phase register port inserts, deletes, moves and reads entries in the key slots it borrows. The block is written in SystemVerilog and hardened flat in ASAP7 at 1.10 GHz with full scan and clock gating, by the project's own Tcl flow.

![routed layout, run first-pass](runs/first-pass.png)

The design is not signed off. The whole flow runs from RTL to GDS, and the last whole sign-off run (run first-pass) ended SIGNOFF OPEN: 26 checks pass, and slack, electrical and record stay open on the pending list (setup -16.0 ps and hold -14.0 ps at SS, slew on 8 to 12 pins, no record yet).

## Targets and results

Figures come from run first-pass, on commit f1b7490 (RTL 587c51c, the RTL freeze), built with eight threads; runs are described in [runs/index.rst](runs/index.rst). Timing is the sign-off command's, on the routed database with its own extraction, in each mode at each corner alone. The bench figures come from the same run. A clean clone of commit f72dbf2 ran `.ci/run` with an empty HOME: 4 passed, 0 failed in 14 minutes.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 909 ps (1.10 GHz) | -16.0 ps worst setup slack in func at SS (18 endpoints, 169 ps in all); +202 ps at TT, +301 ps at FF | first-pass |
| core clock after the ECO | 877 ps (1.14 GHz) | not started | |
| hold at SS, TT and FF | 8 ps uncertainty, no violation | -14.0 ps at SS, -10.2 ps at TT, -5.1 ps at FF, on the key_data inputs, in both modes | first-pass |
| key input and result output budgets | 364 ps and 409 ps of 909 | in the SDC; output setup +164 ps, output hold +51 ps or more | first-pass |
| registers on port paths | within 5% of the mean clock arrival | 42.5 ps of 45.5 ps at SS (key stage), 30.2 at TT, 25.0 at FF | first-pass |
| clock insertion delay | about 250 ps | 498.3 ps at SS, 348.3 ps at TT, 263.1 ps at FF (mean register arrival) | first-pass |
| root gate enables (review R10) | settle an insertion delay ahead | gating slack at SS +57.9 ps (update gate) to +258.5 ps; key gate +72.2 ps | first-pass |
| clock-pin slew at TT | at most 60 ps | 36.1 ps | first-pass |
| accepted key to result | at most 8 cycles | 5 cycles | bench, workload |
| lookups lost per update | at most 4 cycles | 2.0 cycles | bench, workload |
| size | about 47,000 cells | 48,701 cells at FILTER_BITS 6 (synthesis); 56,831 after scan, tree, repair and hold buffers | first-pass |
| outline | about 1.2:1 at 52% starting utilization | core 254.4 x 211.7 um (1.202:1), 51.97% at the start, 55.09% routed; die 258.8 x 216.0 um | first-pass |
| pins | keys west, results east, register port and clocks north | all on their sides | floorplan check |
| routing | signals on M1 to M7 | 0 router violations, 526 mm of wire; the routing, DRC and LVS checks pass (the kit has no antenna rules) | first-pass |
| SLVT share | at most 25% of cells | 0 of 56,831 cells (RVT 11,203, LVT 45,628) | first-pass, own check |
| idle standard-cell power | at most 15% of full load | 7.7%: 1.086 mW idle against 14.179 mW under the workload, at TT with routed parasitics | first-pass, own check |
| workload power at TT | | 64.1 mW, of which 49.7 mW the SRAMs' stated power | first-pass |
| static IR drop | at most 3% per rail | 1.01% on VDD, 1.04% on VSS | first-pass |
| coverage | 90% of lines and branches | 99.8% of lines (535 of 536), 99.6% of branches (247 of 248) | first-pass |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one set aside by rule), 19 of 20 in control | first-pass |

## Status

RTL freeze: commit 587c51c. From here on an RTL change needs a reason from a report, a review or a failing test.

Closed:
- specification, interface manual and design review (doc/), with the table occupancy and false-hit rate derived from the reference document;
- full-size RTL, reference model and self-checking testbench of twelve runs, passing on the RTL, the synthesized netlist and the final netlist;
- constraints for func and shift, and the sign-off configuration with its crossings;
- the flow from RTL to GDS: synthesis, floorplan, power grid, scan swap, chain stitching, placement, clock tree, global and detailed routing, fill, GDS, and the hand-off views (`make views`: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS);
- `make signoff`, which builds everything and runs the sign-off command and the project's own checks. For run first-pass its stages ran one at a time from an empty build folder (`make place`, `cts`, `groute`, `droute`, `finish`, then `make signoff-only`), with the scripts of commit f1b7490; coverage runs in CI.

Open (each in signoff/pending with its figure):
- setup at SS (-16.0 ps) and hold on the key inputs (-14.0 ps at SS), with no timing repair after detailed routing yet;
- slew on 8 to 12 pins after routing, and no output buffer on the scan_out ports;
- the clock tree's insertion delay, twice the target;
- the four-state reset simulation cannot compile the RTL in Icarus (the netlist runs pass);
- the sign-off record (runs/signoff.csv), written by the first whole run that passes;
- the 1.14 GHz timing ECO;
- one uninterrupted `make signoff` from a clean clone, which has not been run as a single command.

Known weaknesses:
- The flow's setup repairs release scan_en and test_mode, so the reset pins' test-mode path past the synchronizers counts as a 909 ps path, and the resizer worked on it instead of the real worst paths (run first-pass, section Global and detailed route). The next pass holds both at 0 for setup repair.
- A timing repair on the routed database was tried and crashed or broke the routing (run first-pass); the flow has none yet.
- The router's own check (drt::check_drc) reports 223 markers on M2 and M3 on the routed database, before and after fill, although the router ended with 0 and neither the routing check nor the DRC deck reports them; they are not explained.
- The DRC deck ran on 115 of the die's 572 windows, as the sign-off command chooses them.
- Two mutants survive in the CI run with no test that could show them from the ports: the counter SRAM's write enable stuck at 1 (every counter read is followed by a write of the same word), and the register block reloading the command key in every cycle, which shows only if staging changes between raising the request and the core's copy, and one four-phase master cannot cause that. A third, scan_en's gating of a backup SRAM enable, was set aside by the sign-off's rule for scan mode in that run.
- Icarus 13 cannot read the RTL (packed-array parameters in the hash package, and enum assignments through `?:` in the update engine), so the four-state reset simulation runs on the synthesized and the final netlist only.
- Verilator stops with an internal error when the testbench is built with `--trace`; the idle-power check therefore records the stimulus and replays it on the netlist.
- The SRAMs have a typical view only, so paths through them are estimates, as the sign-off notes.

## Building

The test command, which CI runs through `.ci/run`:

    make ci-test

It runs the sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its own checks (constraints read cleanly, no unconstrained endpoint, legal macros, connected supplies), the early sign-off on the placed database, and the floorplan check.

The whole sign-off, from a clean checkout to GDS (about three hours at eight threads by the stage times of run first-pass: two to reach GDS, one for the sign-off command and the own checks):

    make signoff

It builds every stage, then runs `signoff run signoff/emt.toml` in both modes at every corner and the project's own checks (`check-floorplan`, `check-xreset`, `check-shift`, `check-slvt`, `check-idle`) and the gating report of every root gate; a failing own check must have its line in signoff/pending. `make signoff-only` does the same on what is built. Other targets: `make synth`, `floorplan`, `grid`, `scan`, `gplace`, `place` (the default), `cts`, `groute`, `droute`, `finish`, `views`, and each own check alone. A stage reruns only when the content of its inputs changes. `THREADS` sets the OpenROAD thread count (8 by default) and `BUILD_DIR` the build folder (`build/emt`).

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
