The 1.20 GHz speed grade
========================

The 1.20 GHz speed grade runs core_clk at 833 ps. Its constraints (``flow/constraints/emt_fast_func.sdc``) are the functional ones with the period at 833 ps, the key inputs, key_ready and the core scan ports at 333.2 ps (40%) and the results at 374.9 ps (45%), both rounded up to 0.1 ps, and the setup uncertainty kept at the locked 27.3 ps. The derivation of the budgets is in the specification (*Eridanus-EMT specification*, Timing budgets). The revision is made from the release 1.1 base by timing ECO rounds that ``make fast-rounds`` runs on its routed database, and ``make fast-finish`` writes its database, netlist, SPEF and GDS to ``build/emt/search/fast``. The sign-off command judges it with ``signoff/emt_fast_search.toml``, whose ``[frozen]`` table starts from the frozen base of release 1.0 and keeps the clock tree, pins, pin order, outline and placement.

Run fast-1 is the development build of this revision. The frozen base and both release 1.1 revisions were rebuilt from an empty build folder by ``make search-eco-wires THREADS=8`` (commit 43e1cd2, 14:40 to 16:45 UTC, Dec 22) and came out at the checksums of netlist freeze and of run release-1.1c (final.v 4b8c84f9…, final.odb 94eed0ed…, 1.1 base a000e728… and 18e16eed…, 1.1 speed grade 083a10b4… and eb03591e…). The estimate, round 1, finish and wire comparison then ran by ``make fast-estimate fast-wires THREADS=8`` at commit 4a66521, and the sign-off by ``make signoff-fast-only SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``.

Estimate
--------

``make fast-estimate`` runs ``scripts/eco_estimate.tcl`` at 833 ps on both release 1.1 revisions at SS. The parasitics are the flow's own extraction (``final.spef`` of ``flow/finish.tcl``), not the sign-off command's, which had not run on these databases yet. On release 1.0 the two gave the same lines (runs/eco-estimate.rst), and the sign-off figures below agree with the round's to 0.1 ps.

1.1 base (run release-1.1c's database a000e728…)::

    period 833 ps
    setup wns -54.9 ps  tns -962.0 ps  failing endpoints 43
    cells on the worst path of each failing endpoint: 222 standard (48 flops), 0 macros
    standard cells in the database (no taps, fill or decap): 52474, 4% of them: 2098
    launch -> capture                  endpoints   worst ps  worst path
    u_update -> u_update                      18      -39.1  u_update.state[3]$_SDFF_PN0_/QN to u_update.slot_select[8]$_SDFFCE_PP0P_/D
    u_select -> u_update                       8      -25.7  u_select.main_hit_e4$_DFF_P_/QN to u_update.done_set[2]$_DFFE_PP_/D
    g_channel[0] -> u_select                   7      -54.9  g_channel[0].u_channel.hit_e3[2]$_DFF_P_/QN to u_select.main_action_e4[0]$_DFF_P_/D
    u_hash -> u_filter_a                       7      -10.0  u_hash.filta1_row_e1[0]$_DFF_P_/QN to u_filter_a.hit_e2$_DFF_P_/D
    u_core_reset -> u_clock_root               3      -50.5  u_core_reset.stage3$_DFF_P_/QN to u_clock_root.u_update_gate.u_icg/ENA

1.1 speed grade (database 083a10b4…, with the 33 swaps of its round)::

    period 833 ps
    setup wns -25.7 ps  tns -169.4 ps  failing endpoints 15
    launch -> capture                  endpoints   worst ps  worst path
    u_select -> u_update                       8      -25.7  u_select.main_hit_e4$_DFF_P_/QN to u_update.done_set[2]$_DFFE_PP_/D
    u_hash -> u_filter_a                       7      -10.0  u_hash.filta1_row_e1[0]$_DFF_P_/QN to u_filter_a.hit_e2$_DFF_P_/D

No failing endpoint is a macro pin or a port. Every failing path runs from a flop through logic to a flop or to the update gate's enable, so the SRAMs' typical view and the port budgets of 333.2 ps and 374.9 ps set no limit here. The update gate's enable (design review R10) fails by 50.5 ps on the 1.1 base. Its path from the core reset's third stage is a short chain of logic cells, which the 1.1 speed grade's swaps already mend at 833 ps. The 222 cells on the worst paths are 11% of the budget of 2,098 cells, less the 117 cells that the release 1.1 patch has already used.

The starting database is the 1.1 base and not the 1.1 speed grade. The Vt-swap round chooses its cells by their slack at the new period, so on the base it finds the speed grade's 33 cells again where they are still needed, and the revision is one round on one patched database, as the 1.1 speed grade is. Starting from the 1.1 speed grade would save no round and carry swaps that were chosen at 877 ps.

Round 1: Vt swap
----------------

Cause. The failing paths are flop-to-flop paths of logic cells with short wires, and the worst lacks 54.9 ps, 7% of the 806 ps between flops. A faster threshold voltage on their cells alone can recover that without a new wire, as it did for both earlier speed grades.

Edits. ``eco/vt_swap.tcl``, the round of both earlier speed grades, swaps every LVT logic cell on a path with less than 5 ps of setup slack at SS to its SLVT twin and repeats while a pass finds any. Flip-flops, clock gates and clock buffers stay, and a swap that leaves a hold miss is taken back. The round's log, with the wires and parasitics of the 1.1 base:

::

    round1 pass 1: 52 paths under 5.0 ps, 196 cells swapped, setup wns at SS 7.9 ps
    round1 pass 2: 0 paths under 5.0 ps, 0 cells swapped, setup wns at SS 7.9 ps
    before:
    SS setup wns    -54.9 ps  tns     -962.0 ps
    SS hold  wns     27.3 ps  tns        0.0 ps
    FF setup wns    232.2 ps  tns        0.0 ps
    FF hold  wns      9.4 ps  tns        0.0 ps
    after (same wires and parasitics):
    SS setup wns      7.9 ps  tns        0.0 ps
    SS hold  wns     27.3 ps  tns        0.0 ps
    FF setup wns    232.2 ps  tns        0.0 ps
    FF hold  wns      9.4 ps  tns        0.0 ps
    cells swapped LVT to SLVT: 196 of 52474 standard cells (0.37%), 0 taken back for hold

The 196 swaps are mostly small gates (30 OAI21x1, 28 NAND2x1, 16 NAND3x1, 14 AND2x2, 13 NOR2x1, 11 BUFx2, 11 AOI21x1, 11 AO21x1), some of them cells of the release 1.1 patch. The twins share the LVT cells' outlines and pins, so no cell moves and no net is routed again. ``make fast-wires`` compares every net with the frozen base:

::

    nets compared: 54137 regular, 2 special
    nets that differ: 210 (added 101, removed 0, changed 109)
    nets that differ outside the allowed list: 0

These are the nets of the release 1.1 patch, which is the same comparison as the 1.1 pair's. Clock nets and every other net keep the frozen wires.

The round met the target, so no further round was made. Sizing in place, buffering and moving cells, which the release plan held in reserve, were not needed and were not run.

.. list-table:: Rounds on the release 1.1 base at 833 ps
   :header-rows: 1

   * - round
     - WNS at SS
     - TNS at SS
     - hold SS / TT / FF
     - cells swapped, resized, added, moved
     - ECO size in all
     - SLVT share
     - idle power
   * - 1.1 base at 833 ps
     - -54.9 ps
     - -962.0 ps
     - +27.3 / +15.7 / +9.4 ps
     - 1.1 patch: 0, 16, 101, 0
     - 117 cells
     - 0%
     - 7.9% (at 909 ps, run release-1.1c)
   * - 1, Vt swap
     - +7.9 ps
     - 0
     - +27.3 / +15.7 / +9.4 ps
     - 196, 0, 0, 0
     - 0.559% (101 added, 192 resized)
     - 0.37% (196 of 52,474)
     - not measured at 833 ps (signoff/pending, idle_power)

Sign-off of run fast-1
----------------------

The sign-off command with ``signoff/emt_fast_search.toml`` on the revision, with the lock compared and the figures written to runs/signoff.csv (17:23 to 17:50 UTC):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  frozen       5 of 5 items passed, 184 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  clocks       16 of 16 items passed, 391 s
    PASS  routing      5 of 5 items passed, 584 s
    PASS  power        4 of 4 items passed, 666 s
    PASS  gatesim      24 of 24 items passed, 715 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS emt_fast_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The remaining groups passed too (design, bench, coverage, RTL, LVS, macros, constraints, exceptions, SDC, crossings, size, structure, placement, grid, electrical, parasitics and corners). The ``[frozen]`` counts against the frozen base are cells_added 101, cells_removed 0, cells_resized 192 and cells_moved 0, so ``eco_touched_pct`` is 0.559 (the goal is at most 4). The 192 resized cells are the 16 of the release 1.1 patch and the 196 swaps, less those swaps that fell on the patch's own new cells, which count as added.

.. list-table:: Timing of the 1.20 GHz speed grade, sign-off command, func mode
   :header-rows: 1

   * - corner
     - setup before round 1 (1.1 base at 833 ps, flow extraction)
     - setup after
     - hold after
   * - SS
     - -54.9 ps
     - +7.9 ps
     - +27.3 ps
   * - TT
     - not timed
     - +187.8 ps
     - +15.7 ps
   * - FF
     - +232.2 ps
     - +246.5 ps
     - +9.4 ps

Hold is the same in shift mode, where setup has 5.9 ns or more to spare. Workload power at TT with core_clk at 833 ps is 67.80 mW, and static IR drop 0.97% (6.8 mV). ``make views`` wrote the revision's views in ``build/emt/search/fast/views``, each corner's timing model in a session of its own (TT 78 s, SS 66 s, FF 73 s, shift 45 s). Its abstract LEF equals the 1.1 speed grade's byte for byte (sha256 164aeec9d1e4d084e0be89a1c75c2e4736a3c7ea7a65d521f3f7c13df993a222, the figure of run release-1.1c), so a top sees the same pins and obstructions in every revision. The database's checksums are final.odb db4cd370258bf02d… and final.v d8520490de7c8404….

The project's own checks, run by the same make on this database (the sign-off command's exit status was 0):

::

    pass check-floorplan    check_floorplan: all checks passed
    pass check-xreset       no control output unknown from the third edge of reset on, RTL and netlist
    pass check-shift        9417 flops in chains of 476 1277 1277 1277 1278 1277 1277 1278, 2048 bits checked
    pass check-slvt         SLVT 196 of 52474 standard cells, 0.37% (limit 25%; RVT 10410, LVT 41868)
    pass check-idle         idle 1.217 mW over full load 14.483 mW is 8.4% (limit 15%), standard cells at TT

The gating report reads the update gate's enable at +13.7 ps at SS and core_clk's mean register arrival at 354.9 ps, the frozen tree's figure. The idle-power check in this run took the workload at the design description's 909 ps, since the make that ran it had started before the check learned the speed grade's period. The same check with the workload at 833 ps (``IDLE_PERIOD_NS=0.833``, which ``make signoff`` now passes) stopped in its netlist replay, where 7 of 7445 output samples differ from the RTL run near a reg_clk edge 11 ps ahead of a core_clk edge. The idle share at 833 ps is therefore not measured, and the miss is listed in signoff/pending under idle_power.

No layout picture of fast-1 is committed, since the finish stage's picture is 2.4 MB and the round moved no cell and changed no wire of the 1.1 base, whose picture is ``search-3.png``.

``signoff run signoff/emt_fast_search.toml --release -j 6 -D build_dir=build/emt`` then ran on the same build against the rows just written (17:54 to 18:16 UTC) and ended ``SIGNOFF PASS emt_fast_search: 30 passed; not applicable: antenna, rebuilt, levels, faults``, its record check passing 24 of 24 items.

What was not done. The five revisions have not yet been signed off together in one uninterrupted ``make signoff`` from an empty folder, so release 1.2 is not tagged. The sign-off above ran on the development build, whose release 1.0 and 1.1 stages were made by a different make command (at the same thread count, and with the same checksums).

A CI trial of commit c59e347 (clean clone, empty HOME, `.ci/run`) gave 5 passed, 0 failed in 407 s.

Later. Run release-1.2 (runs/release-1.2.rst) signed off all five revisions in one uninterrupted ``make signoff`` from an empty folder at commit 2ba4f49, with this revision's database at the checksums above and its sign-off figures equal to this run's. Its idle-power check, which since that commit takes the period from the revision's constraints and runs reg_clk at six core_clk periods, passed at 833 ps with 7.8% (1.218 of 15.696 mW), and the idle_power row is gone from signoff/pending.
