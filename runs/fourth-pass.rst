fourth-pass: the mended clock tree, both revisions from one command
==================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a clean clone of commit 54f2a7d with an empty HOME and an empty build folder (start 00:03 UTC, GDS at 01:27 UTC, both sign-offs done by 02:20 UTC). From this commit on, ``make signoff`` builds the base, runs the speed grade's rounds on it and signs off both revisions. Both ended SIGNOFF FAIL on two checks: clocks, only because the pending rows of the clock items had nothing left under them, and routing, on one spacing miss between a signal wire and VDD. Every own check of both revisions passed.

Changes since third-pass
------------------------

- Key branch (54f2a7d). The tree builder balances the key gate, whose branch has two levels, against the six levels below the partner gates with a chain of delay buffers ahead of it. In third-pass the chain had seven buffers and the key stage's registers came 45.6 ps after the mean arrival once routed. The tree stage now bypasses buffers of that chain while doing so brings the key registers' mean offset nearer to 7 ps below the mean. It bypassed two (26.1 and 26.2 ps at SS), and the key registers moved from +32.1 to -12.6 ps.
- Far sinks (d0621e2). Every register more than 40 um from its clock driver gets a BUFx4 beside it. One register was buffered, g_channel[0].u_channel.readback_pick[2], the slow pin of third-pass.
- The synthesis, floorplan and placement were the same as in third-pass, and the tree stage's figures other than the key branch did not move.

Stage times at eight threads: synthesis 143 s, floorplan 12 s, grid 122 s, scan 12 s, global placement 217 s, detailed placement 58 s, clock tree 280 s, global route 962 s, detailed route 2,806 s, eco 131 s, finish 292 s. The speed grade's round 1 took 147 s and its finish 230 s.

Tree stage
----------

::

    key branch: 32.1 ps after the mean register arrival, delaybuf_6_core_clk bypassed (26.1 ps)
    key branch: 9.8 ps after the mean register arrival, delaybuf_5_core_clk bypassed (26.2 ps)
    key branch: 2 delay buffers bypassed, key registers on port paths -12.6 ps from the mean register arrival
    far sinks buffered: 1
    core_clk: 156 registers, -16.0 to 20.3 ps from the mean of 420.9 ps, 0 beyond 45.5 ps

With placement parasitics the port registers spread from -1.8 to +38.9 ps in third-pass and from -16.0 to +20.3 ps here. The key gate's gating slack at SS fell from 68.1 to 27.2 ps at this stage, since its clock now comes two buffers earlier, and it reads +84.3 ps routed. Hold repair added 527 buffers after the tree (588 in third-pass) and 1,989 at global route (2,288), 2,516 in all. By ``scripts/hold_buffers.tcl``, the tree stage's 527 are SRAM inputs 438, scan links 50, register to register 37 and scan input port 2. The key input port's class of 48 in third-pass is gone, because the key registers are now clocked near the mean, from which the input budget counts.

Routing and the miss
--------------------

Global route had no overflow and read SS setup +1.8 ps. Detailed route ended with 0 violations of its own after five iterations (494,705 um of wire), and the eco stage had nothing to repair. The sign-off command's routing check failed on one place in both revisions:

::

    FAIL  routing      4 of 6 items passed, 1722 s
            fail rules/Lef58EolKeepOut/M4: 1 in build/signoff/routing/violations.txt: VDD and g_channel[0].u_channel.g_way[3].entry[37] at 132.200 25.671 um
            fail rules/Metal_Spacing/M4: 1 in build/signoff/routing/violations.txt: VDD and g_channel[0].u_channel.g_way[3].entry[37] at 132.200 25.671 um

The router's own check (``drt::check_drc``) on a 20 um box around that place found the same pair in the detailed route's database, so the wire was left there by the router and not by a later stage. Over the whole die that check pairs three signal nets with a supply net: this one with VDD, and g_channel[1].u_channel.g_way[0].entry[54] and g_way[2].entry[54] with VSS on M4 at y 9.94 um, which the sign-off command did not report. Commit e320bec makes the detailed-route stage run that check after routing, strip the wires of every signal net that a marker pairs with VDD or VSS, and route again, at most twice. A trial of that code on this run's routed database (eight threads, with the sign-off command running beside it) rerouted the three nets in three iterations to 0 router violations; the second check still paired the two VSS nets, whose new wires took the same place, and the trial was stopped there.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - third-pass
     - fourth-pass, base
     - fourth-pass, speed grade
   * - verdict
     - FAIL (clocks)
     - FAIL (routing; clocks by its pending row)
     - FAIL (routing; clocks by its pending row)
   * - setup at SS, TT, FF (func)
     - +12.8, +238.1, +289.6 ps
     - +20.9, +232.1, +289.7 ps
     - +33.9, +213.1, +271.7 ps at 877 ps
   * - hold at SS, TT, FF
     - +19.1, +14.9, +9.2 ps
     - +24.9, +13.8, +9.3 ps
     - the same
   * - mean register arrival SS, TT, FF
     - 357.4, 262.8, 210.4 ps
     - 354.7, 260.9, 209.0 ps
     - the same
   * - port-register spread at SS
     - 45.6 ps (limit 45.45)
     - 22.7 ps
     - 22.7 ps (limit 43.85)
   * - worst clock-pin slew at TT
     - 70.2 ps (limit 60)
     - 28.6 ps
     - 28.6 ps
   * - standard cells
     - 52,734
     - 52,373
     - 52,373, 33 of them SLVT
   * - power at TT, static IR drop
     - 64.44 mW, 0.90%
     - 64.31 mW, 0.90%
     - 65.93 mW, 0.93%

The clocks check passed every item of both revisions and failed only its pending rows, whose removal it asked for (``nothing fails under the pending row emt:clocks: remove the row``). Own checks of the base: floorplan, xreset, shift (2,048 bits through chains of 476, 1,277 and 1,278 flops), SLVT (0 of 52,373) and idle power (1.136 of 14.389 mW, 7.9%) passed. The gating report at SS read +51.0 (pipeline), +25.2 (update), +56.4 (filter), +85.1 (statistics) and +84.3 ps (key gate). The speed grade's shift and SLVT checks (33 of 52,373) passed.

The speed grade's round 1 swapped 33 LVT cells to SLVT (0.06%) and took setup at SS at 877 ps from -11.1 to +33.9 ps with the flow's extraction. ``scripts/eco_estimate.tcl`` with the sign-off command's SS extraction of the base gives the same -11.1 ps, -17.9 ps of TNS on two endpoints and 21 cells on their paths (runs/eco-estimate.rst).
