Speed grade: the 877 ps timing ECO
==================================

The 1.14 GHz speed grade runs core_clk at 877 ps, with the key budgets at 351 ps and the result budgets at 395 ps (``flow/constraints/emt_eco_func.sdc``). It is made from the frozen base by rounds in eco/, which ``make eco-rounds`` runs on the base's routed database, and ``make eco-finish`` writes its database, netlist, SPEF and GDS to ``build/emt/eco``. The sign-off command judges it with ``signoff/emt_eco.toml``, whose ``[frozen]`` table starts from the base's final database and keeps the clock tree, pins, pin order, outline, logic and placement. All rounds together may touch at most 4% of the base's standard cells, a goal on ``eco_touched_pct`` that counts cells added, removed, resized and moved.

.. list-table:: Rounds on the base of run freeze
   :header-rows: 1

   * - round
     - WNS at SS, func
     - TNS at SS, func
     - hold at FF
     - cells touched in the round
     - cells touched in all
     - SLVT share
     - sign-off
   * - base, at 877 ps
     - -11.1 ps
     - -17.9 ps
     - +9.3 ps
     -
     -
     - 0%
     -
   * - 1, Vt swap
     - +33.9 ps
     - 0
     - +9.3 ps
     - 33
     - 33 (0.063%)
     - 0.063%
     - PASS

The base's row is ``scripts/eco_estimate.tcl`` with the sign-off command's SS extraction of the base, and round 1's row is the sign-off command's own figures for the speed grade (``eco_touched_pct`` and the ``[frozen]`` counts: cells_added 0, cells_removed 0, cells_resized 33, cells_moved 0, eco_touched_pct 0.063).

Round 1: Vt swap
----------------

Cause. At 877 ps the base fails setup at SS on two endpoints:

::

    period 877 ps
    setup wns -11.1 ps  tns -17.9 ps  failing endpoints 2
    launch -> capture                  endpoints   worst ps  worst path
    g_channel[0] -> u_select                   1      -11.1  g_channel[0].u_channel.hit_e3[2]$_DFF_P_/QN to u_select.main_action_e4[0]$_DFF_P_/D
    u_core_reset -> u_clock_root               1       -6.8  u_core_reset.stage3$_DFF_P_/QN to u_clock_root.u_update_gate.u_icg/ENA

The first is the read of a main channel's hit vector into the action select, the second the gating check of the update gate, whose enable comes from the core reset's third synchronizer stage (design review R10). Both are paths of logic cells with short wires, so a faster threshold voltage serves them without moving a wire.

Edits. ``eco/vt_swap.tcl`` swaps every LVT logic cell on the paths with less than 5 ps of setup slack at SS to its SLVT twin, which has the same outline and pin shapes, and repeats while a pass finds any. Flip-flops, clock gates and clock buffers stay as frozen, and a swap that leaves a hold miss is taken back. The round routes nothing, since no pin moves.

::

    round1: Vt swap on final.odb, emt_eco_func.sdc, setup margin 5 ps
    before:
    SS setup wns    -11.1 ps  tns      -17.9 ps
    SS hold  wns     24.9 ps  tns        0.0 ps
    FF setup wns    258.5 ps  tns        0.0 ps
    FF hold  wns      9.3 ps  tns        0.0 ps
    after (same wires and parasitics):
    SS setup wns     33.9 ps  tns        0.0 ps
    SS hold  wns     24.9 ps  tns        0.0 ps
    FF setup wns    258.5 ps  tns        0.0 ps
    FF hold  wns      9.3 ps  tns        0.0 ps
    cells swapped LVT to SLVT: 33 of 52373 standard cells (0.06%), 0 taken back for hold
    SLVT share: 33 of 52373 (0.06%)

The sign-off command with ``signoff/emt_eco.toml`` on the result:

::

    PASS  equiv        6 of 6 items passed, 253 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  frozen       6 of 6 items passed, 413 s
    PASS  clocks       16 of 16 items passed, 743 s
    PASS  routing      5 of 5 items passed, 994 s
    PASS  power        4 of 4 items passed, 1132 s
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 2142 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS emt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Hold is the base's at every corner, since no clock cell and no fast path changed. Power at TT rises from 64.31 to 65.93 mW, mainly from the shorter period.
