second-pass: make signoff from a clean clone, and the timing ECO on the routed database
======================================================================================

The RTL of commit 587c51c (the RTL freeze), built by ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit 23859e1 with an empty HOME, then taken through the new ``eco`` stage and signed off again. Two records come from it:

- **second-pass**: the clone of 23859e1 built every stage from synthesis to GDS in one command (start 12:43:31 UTC, GDS at 14:48:39 UTC), and ``signoff run`` ran on the result. The make was then stopped by a kill command that matched its command line (it was meant for the second clone, below, which was started with the same one), so its own checks and the gating report did not run; the sign-off command itself ran to its end.
- **second-pass-eco**: the build folder of second-pass, copied unchanged into a clean clone of commit 64d1a03, where ``make signoff THREADS=8 SIGNOFF_JOBS=8`` kept every stage up to ``droute`` (their inputs' content is the same in both commits), ran ``eco`` and ``finish``, then the sign-off command and the own checks. A first start of that clone, at commit a7994b7, was stopped in its eco stage once the sign-off of second-pass had shown the supply and slew misses below; the eco stage then ran afresh at 64d1a03.

.. image:: second-pass.png

Every stage of second-pass-eco was therefore made by the scripts of commit 64d1a03, but not in one command from an empty folder. Commits 9675445, 00b8eee and 2fab0a3, which follow, change the scan_out buffers (no longer don't-touch), the floorplan check, and the eco and finish stages (eco keeps the wires when its repair changes no cell; finish no longer lifts don't-touch marks, which only builds from before 9675445 needed); with the first of them ``make`` reruns every stage from global placement, which has not been done.

Changes since first-pass
------------------------

- Setup repair, after the tree and at global route, keeps scan_en and test_mode at 0 (commit 23859e1). Hold repair and repair_design still release them.
- Global route: hold margin 20 ps (was 15); for the hold repair alone the key and core scan inputs take a minimum input delay 20 ps earlier than the SDC's 0; repair_design keeps 20% of slew and capacitance in hand and runs again after hold repair.
- Each scan_out port is driven through an output buffer after its test_mode gate (the sign-off's port_buffers item).
- New stage ``eco`` (``flow/eco.tcl``, commits a7994b7 and 64d1a03) between ``droute`` and ``finish``: described below.

Stage times (second-pass, eight threads): synthesis 127 s, floorplan 13 s, grid 108 s, scan 10 s, global placement 219 s, detailed placement 68 s, clock tree 515 s, global route 3,566 s, detailed route 2,645 s, finish 235 s; in second-pass-eco, eco 2,918 s and finish 199 s.

Clock tree and global route
---------------------------

The tree is the same as in first-pass (775 BUFx12 RVT buffers, 29 delay buffers): mean register arrival at the stage, with placement parasitics, 533.5 ps at SS and 277.7 ps at FF; registers on port paths -8.8 to +34.0 ps from the mean at SS. Setup repair after the tree found 7 endpoints (first-pass: the test-mode reset paths first) and left -8.0 ps at SS; hold repair added 4,498 buffers.

The gating slack at the stage fell against first-pass (update gate +7.0 ps, pipeline +20.3 ps, key gate +24.0 ps, against +32.0, +85.8 and +42.4). The likely cause, not traced cell by cell: with test_mode free, first-pass's setup repair worked on the reset pins' test-mode paths, which run through the gate-enable logic (every root gate opens during reset), and upsized it on the way; with test_mode held that logic is left alone. On the final database of second-pass-eco every gate has positive gating slack (gating report, below).

Global route: no overflow, M2 at 25.8%. Setup repair found 19 endpoints at -33.1 ps and ended at +3.7 ps (4 buffers, 2 pin swaps); hold repair found 5,346 endpoints and added 2,644 buffers; the second repair_design changed nothing. Stage figures after the incremental route: SS setup +3.7 ps, SS hold +26.8 ps, FF hold +12.2 ps. The stage took 59 minutes against 35 in first-pass, most of it in hold repair.

Detailed route and the sign-off before the ECO
----------------------------------------------

Detailed route: 0 violations, 530,469 um of wire, 613,999 vias. In the stage's own session (extracted, two corners): SS setup -10.8 ps (TNS -124.4 ps), SS hold +22.0 ps, FF hold -1.3 ps.

The sign-off command on the finished database of second-pass (func and shift, SS, TT and FF) ended SIGNOFF FAIL: 23 checks pass; grid and ir fail; slack, electrical and record are open. In the tool's words:

::

    fail pins: 16 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_out_7_buffer/VDD, scan_out_7_buffer/VSS, ...
    fail slew/func/SS: 43 pins over; worst _56611_/A2 0.334 ns (at most 0.32), _56618_/A2 0.3339 ns (at most 0.32)
    fail slew/func/FF: 44 pins over; worst _56611_/A2 0.3442 ns (at most 0.32), _56618_/A2 0.3441 ns (at most 0.32)
    fail setup/func/SS: -0.010803 ns (at least 0), u_hash.init_e1$_DFF_P_/QN to u_main3.u_ram/wd_in[129]; 23 of 21692 endpoints miss, by 0.1244 ns in all
    fail hold/func/FF: -0.001326 ns (at least 0), u_update.write_action[17]$_SDFFE_PN0P_/QN to u_key_stage.key_e0[47]$_DFF_P_/SI; 1 of 21643 endpoints miss
    error run: the current of scan_out_7_buffer, scan_out_6_buffer, scan_out_5_buffer and 5 more cannot be counted, since their supply pins are on no supply net

(slew at TT and the shift mode's items fail alike; lock was not applicable in the clone, which has no lock folder beside it.) What the changes gained: hold at SS and TT passes (+15.7 ps and +9.6 ps; first-pass -14.0 and -10.2), the key inputs no longer fail, port_buffers passes, and the setup miss at SS fell from -16.0 ps on 18 endpoints to -10.8 ps on 23. What they broke or left: the scan_out buffers were created don't-touch, and global_connect skips such cells, so they had no supplies (grid, ir); and the 120-load net that selects the SRAM write data (driven by a BUFx10, 92 fF) went over 320 ps of slew at its far loads after extraction, on 43 pins, although global route had read it inside its 20% margin. The worst setup path runs over the same net, from u_hash.init_e1 through five buffers to the AO21 before u_main3's wd_in.

The timing ECO
--------------

``flow/eco.tcl`` reads droute.odb with both corners, extracts, and runs when setup or hold misses at SS or FF, or slew or capacitance at either. It then runs repair_design (10% margins) on the extracted parasitics, setup repair by sizing and pin swaps only to a margin of 10 ps (test held at 0), and hold repair to 5 ps (test released; the key and core scan inputs with a 10 ps guard, as at global route). New and resized cells are legalized while every other cell is locked, and the block is routed again from its guides.

The routing step was settled by three trials on first-pass's routed database, which are not in the flow: with the changed nets' wires removed and the others kept, the router, in a new session, routed every net again over the kept wires (752,934 violations in its first iteration); with the unchanged nets' guides removed as well, it stopped with broken nets; with every signal wire removed and the guides kept, its first iteration ended with 13,829 violations, as the first iteration of first-pass's detailed route did (13,908), and the trial was stopped there to free the cores. The full route then ran to its end in second-pass-eco. In first-pass, buffer removal and rebuffering on the routed database had crashed the resizer, so setup repair here uses neither.

In second-pass-eco (``eco.txt``):

::

    before the ECO (extracted):
    SS setup wns    -10.8 ps  tns     -124.4 ps
    SS hold  wns     22.0 ps  tns        0.0 ps
    FF setup wns    283.3 ps  tns        0.0 ps
    FF hold  wns     -1.3 ps  tns       -1.3 ps
    cells changed (new, resized or moved): 11 of 60400 standard cells (0.02%)
    nets with changed pins: 23 (the whole block is routed again)
    router violations after the last iteration: 0
    after the ECO (extracted):
    SS setup wns      9.9 ps  tns        0.0 ps
    SS hold  wns     25.0 ps  tns        0.0 ps
    FF setup wns    282.2 ps  tns        0.0 ps
    FF hold  wns      5.5 ps  tns        0.0 ps

repair_design buffered 4 nets with 5 buffers, setup repair resized 3 cells, hold repair added 3 buffers. The router ended with 0 violations, 613,704 vias, in 34 minutes.

Sign-off of second-pass-eco
---------------------------

In the clone of 64d1a03, ``make signoff`` ran the sign-off command (lock not applicable, as the clone has no lock folder beside it): every check passed except that slack and electrical each failed one item, "nothing fails under the pending row emt:slack (emt:electrical): remove the row", and record was open. The two rows and the record row were taken out of signoff/pending, and the command was run once more on the same build from this checkout, at commit 00b8eee, with ``--record`` (``signoff run signoff/emt.toml -j 7 --record --out build/signoff-record -D build_dir=<that build>``). The files that the command reads (RTL, bench, model, constraints, sign-off configuration) are the same in both commits. Its verdict:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  crossings    8 of 8 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 317 s
    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        36 of 36 items passed, 324 s
    PASS  corners      11 of 11 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  rtl          6 of 6 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 445 s
    PASS  bench        16 of 16 items passed, 599 s
    PASS  exceptions   3 of 3 items passed, 825 s
    PASS  constrained  19 of 19 items passed, 825 s
    PASS  clocks       16 of 16 items passed, 826 s
    PASS  sdc          21 of 21 items passed, 826 s
    PASS  macros       15 of 15 items passed, 858 s
    PASS  power        4 of 4 items passed, 973 s
    PASS  ir           2 of 2 items passed, 1296 s
    PASS  routing      5 of 5 items passed, 1362 s
    PASS  gatesim      24 of 24 items passed, 1491 s
    PASS  drc          3 of 3 items passed, 2199 s
    PASS  mutants      2 of 2 items passed, 2225 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS emt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(rebuilt, frozen, antenna, levels and faults are not applicable as in first-pass.) Figures of the run: setup +9.9 ps at SS (u_hash.init_e1 to u_main3's wd_in[243]), +211 ps at TT, +278 ps at FF; hold +23.6 ps at SS, +14.6 ps at TT, +5.5 ps at FF, the same in shift; output setup +163 ps and output hold +52 ps; slew at most 286 ps (SS) against 320, capacitance at most 8.1 fF; port skew 43.8 ps of 45.5 at SS; clock-pin slew 37.5 ps at TT; mean register arrival 498.9 ps at SS, 348.8 at TT, 263.6 at FF; power 64.29 mW at TT (SRAMs 49.70 mW, clock 3.07 mW, leakage 1.21 mW); static drop 1.02% on VDD and 1.09% on VSS; 60,408 standard cells, 55.53% utilization, 530,454 um of wire, 613,704 vias; coverage 99.8% of lines and 99.6% of branches; mutants 29 of 30 and 19 of 20 in control. The DRC deck ran on 115 of the die's 572 windows; 52,993 markers lie in rules that stock blocks break too and are not judged. The router's own check after fill reports 280 markers (finish.txt), unexplained as in first-pass.

Own checks of ``make signoff`` in the clone of 64d1a03 (``summary.txt``):

::

    FAIL check-floorplan, NOT LISTED in signoff/pending (key floorplan)
    FAIL check-xreset, listed in signoff/pending as xreset
    pass check-shift
    pass check-slvt
    pass check-idle

The floorplan check of 64d1a03 failed its scan_chains item ("chain 0 branches or breaks after 476 flops; chain 0 does not reach scan_out[0]; ..."): its walk stopped at each scan_out gate, which now drives the port through a buffer. Commit 00b8eee walks through the gate where its other input is test_mode; on the same placed database it passes all nine items (utilization 53.11% before repair, aspect ratio 1.202, chains of 476 1276 1276 1277 1276 1277 1276 1277 flops as recorded), and with one gate's test_mode input moved to scan_en (in memory) it fails chain 3. The shift simulation passed through all eight chains of the final netlist (2,048 bits); SLVT 0 of 60,408 cells (RVT 11,203, LVT 49,205); the four-state reset check passes on the netlist and fails on the RTL, which Icarus cannot compile (listed as xreset).

The idle-power check passed: 1.091 mW idle over 14.328 mW under the workload is 7.6% (limit 15%), standard cells at TT with the final parasitics. The gating report (design review R10), at SS on the final database:

::

    gate                                  slack   clock at enable rise
    u_clock_root.u_pipeline_gate           78.3      228.5      914.0
    u_clock_root.u_update_gate             48.7      145.1      880.8
    u_clock_root.u_filter_gate            102.1      264.2      928.0
    u_clock_root.u_statistics_gate        152.9      362.8      958.5
    u_key_stage.u_key_gate                106.5      447.5     1086.0
    core_clk mean register arrival (insertion delay) at SS: 498.9 ps

Against first-pass, the root gates lost 9 to 106 ps of gating slack and the key gate gained 34 ps; all are positive. ``make signoff`` took 6,767 s in the clone of 64d1a03 (eco, finish, the sign-off command and the own checks) and ended with status 2, from the two failing own checks above.


A probe not taken into the flow
-------------------------------

The tree was built once more on first-pass's placed database with LVT BUFx12 in place of RVT (only the clock tree stage, in a folder of its own): mean register arrival 453.4 ps at SS and 256.8 ps at FF against 533.5 and 277.7, setup -2.2 ps against -8.0 at the stage. Fifteen percent less insertion delay does not reach the specification's 250 ps; the levels and the delay buffers that balance the branches are the larger part. It was not adopted, since it changes every stage from the tree on.
