freeze: the frozen base and the speed grade from one command
============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a clean clone of commit e320bec with an empty HOME and an empty build folder (start 02:07 UTC, base GDS at 04:39 UTC, the make done at 05:48 UTC after 3 h 40 min 46 s, exit status 0). Both revisions ended SIGNOFF PASS: ``SIGNOFF PASS emt: 28 passed`` and ``SIGNOFF PASS emt_eco: 29 passed``. Every own check of both revisions passed. Netlist freeze is declared on this run's base.

.. image:: freeze.png

Changes since fourth-pass
-------------------------

- After the detailed route, the router's own check (``drt::check_drc``) runs over the die, and every signal net that a marker pairs with VDD or VSS loses its wires and is routed again, at most twice (e320bec). In fourth-pass the router left one such wire, g_channel[0].u_channel.g_way[3].entry[37] on M4 beside a VDD via landing, which the sign-off's routing check failed.
- The pending rows of the clock items are gone (c87b60e).

The synthesis, placement, tree and first detailed route were the same as in fourth-pass (runs/fourth-pass.rst), so the key branch, far-sink buffer and hold figures there hold here too.

Stage times at eight threads: synthesis 173 s, floorplan 16 s, grid 146 s, scan 14 s, global placement 365 s, detailed placement 93 s, clock tree 408 s, global route 1,140 s, detailed route with the reroute 6,440 s, eco 103 s, finish 228 s; the speed grade's round 1 109 s and its finish 273 s. Until about 03:15 UTC the sign-off runs of fourth-pass, a trial of the reroute and a CI trial shared the machine, so the early stages ran slower than in fourth-pass. The detailed route took 2,806 s in fourth-pass; here the three router checks over the die took about 4 minutes each and the two reroutes about 25 minutes each, since the router still runs its first iteration over the whole die.

Detailed route and the reroute
------------------------------

::

    droute: 3 signal nets too close to the supply
    droute: g_channel\[0\].u_channel.g_way\[3\].entry\[37\] is routed again
    droute: g_channel\[1\].u_channel.g_way\[0\].entry\[54\] is routed again
    droute: g_channel\[1\].u_channel.g_way\[2\].entry\[54\] is routed again
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    droute: 2 signal nets too close to the supply
    ...
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    droute: 2 signal nets too close to the supply

The first route ended with 0 violations of its own, as in fourth-pass. The check paired three signal nets with a supply net: the VDD pair of fourth-pass and two nets with VSS on M4 at y 9.94 um. The reroute took the three nets to 0 router violations in three iterations. The second check still paired the two VSS nets, whose new wires took the same place, and so did the third check after a second reroute. The sign-off command does not report those two (its routing check passes), and the VDD pair is gone.

Sign-off
--------

The base, with ``signoff/emt.toml``:

::

    PASS  routing      5 of 5 items passed, 1070 s
    PASS  clocks       16 of 16 items passed, 1319 s
    SIGNOFF PASS emt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The speed grade, with ``signoff/emt_eco.toml``:

::

    PASS  frozen       6 of 6 items passed, 413 s
    PASS  clocks       16 of 16 items passed, 743 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS emt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routed figures are those of fourth-pass to within 0.01 ps, and wire length and vias moved by the reroute only (494,705 um, 565,588 vias against 565,592).

.. list-table::
   :header-rows: 1

   * - figure
     - fourth-pass, base
     - freeze, base
     - freeze, speed grade
   * - setup at SS, TT, FF (func)
     - +20.9, +232.1, +289.7 ps
     - +20.9, +232.1, +289.7 ps
     - +33.9, +213.1, +271.7 ps at 877 ps
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - setup in shift at SS
     - +5.93 ns
     - +5.93 ns
     - +5.93 ns
   * - hold at SS, TT, FF (both modes)
     - +24.9, +13.8, +9.3 ps
     - +24.9, +13.8, +9.3 ps
     - the same
   * - mean register arrival SS, TT, FF
     - 354.7, 260.9, 209.0 ps
     - 354.7, 260.9, 209.0 ps
     - the same
   * - port-register spread at SS
     - 22.7 ps
     - 22.7 ps (limit 45.45)
     - 22.7 ps (limit 43.85)
   * - worst clock-pin slew at TT
     - 28.6 ps
     - 28.6 ps (limit 60)
     - 28.6 ps
   * - routing check
     - fails, one M4 spacing to VDD
     - passes
     - passes
   * - standard cells, hold buffers
     - 52,373, 2,516
     - 52,373, 2,516
     - 52,373, 33 resized to SLVT
   * - utilization, routed
     - 54.44%
     - 54.44%
     - 54.44%
   * - power at TT, static IR drop
     - 64.31 mW, 0.90%
     - 64.31 mW, 0.90%
     - 65.93 mW, 0.93%
   * - coverage, mutants
     - 99.8/99.6%, 96.7% and 95%
     - 99.8/99.6%, 96.7% and 95%
     - the same RTL

Own checks
----------

Base: floorplan, xreset on the RTL and the netlist, shift (9,417 flops in chains of 476, 1,277 and 1,278, polarity TIIITIIT, 2,048 bits checked), SLVT (0 of 52,373 cells) and idle power (``idle PASS: idle 1.136 mW over full load 14.389 mW is 7.9% (limit 15%)``) passed. The gating report at SS:

::

    gate                                  slack   clock at enable rise
    u_clock_root.u_pipeline_gate           51.0      157.9      870.6
    u_clock_root.u_update_gate             25.2      117.3      863.9
    u_clock_root.u_filter_gate             56.4      169.3      876.3
    u_clock_root.u_statistics_gate         85.1      244.5      916.2
    u_key_stage.u_key_gate                 84.3      279.2      956.7

Speed grade: shift, SLVT (33 of 52,373 cells, 0.06%) and idle power (``idle PASS: idle 1.168 mW over full load 14.421 mW is 8.1% (limit 15%)``) passed.

``make views`` ran afterwards in the same clone at two threads and wrote the views of both revisions (one session for each corner and one for the shift SDC).

Netlist freeze
--------------

The base of this run is the frozen database. Its netlist and routed database, with their sha256:

::

    4b8c84f9a89d428421eca5419f13a74cce4a12c83ba35eed265d04c2e71159ed  build/emt/final.v
    94eed0ed356bee0ecf98834029c775cc747b1079b474eb7cd6a0d7ed714a44e4  build/emt/final.odb

The speed grade's round 1 ran on that database in the same command (runs/speed-grade.rst).

Release
-------

After the make, ``signoff run signoff/emt.toml --release -j 6 -D build_dir=build/emt`` and the same with ``signoff/emt_eco.toml`` ran in the same clone on the same build, side by side:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS emt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
