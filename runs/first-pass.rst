first-pass: clock tree, routing, GDS and the whole sign-off
============================================================

The RTL of commit 587c51c (the RTL freeze), run through every stage of the flow to GDS at eight threads: synthesis, floorplan, grid, scan swap, placement and chain stitching as in run place-2 (which this run reproduced exactly: +86.9 ps, 48,558 cells), then ``flow/cts.tcl``, ``flow/groute.tcl``, ``flow/droute.tcl`` and ``flow/finish.tcl``. Stage times: synthesis 129 s, floorplan 11 s, grid 122 s, scan 10 s, global placement 226 s, detailed placement 70 s, clock tree 849 s, global route 2,104 s, detailed route 2,908 s, finish 288 s. Sign-off is ``make signoff-only``: ``signoff run signoff/emt.toml`` in both modes (func, shift) at SS, TT and FF, then the project's own checks.

.. image:: first-pass.png

Clock tree
----------

BUFx12 (RVT) tree with clock wires estimated on M5, the four root gates at the root and the key stage's gate at the west edge; the nine SRAM clock pins are taken off the tree while it is built and hung back on it from a tap chosen to clock each macro 50 ps ahead of the registers that drive it. The stage report (``cts.txt``, parasitics from placement):

::

    core_clk SS mean register arrival (insertion delay): 533.5 ps
    core_clk FF mean register arrival (insertion delay): 277.7 ps
    core_clk SS late arrival at the registers: 509.4 to 606.0 ps, spread 96.6 ps
    reg_clk SS mean register arrival (insertion delay): 202.3 ps
    core_clk: 157 registers, -8.8 to 34.0 ps from the mean of 571.5 ps, 0 beyond 45.5 ps
    tree cells: clkbuf BUFx12_ASAP7_75t_R 775, delaybuf BUFx12_ASAP7_75t_R 29

Macro clock pins against their target (registers' mean less 50 ps), late arrival at SS in ps:

::

    macro            registers    target     macro
    u_backa.u_ram        574.8     524.8     508.1
    u_backb.u_ram        583.6     533.6     517.0
    u_count.u_ram        580.6     530.6     504.7
    u_main0.u_ram        580.4     530.4     533.4
    u_main1.u_ram        579.4     529.4     529.4
    u_main2.u_ram        575.0     525.0     518.5
    u_main3.u_ram        574.0     524.0     525.6
    u_main4.u_ram        577.6     527.6     517.4
    u_main5.u_ram        578.0     528.0     523.7

The insertion delay misses the specification's tree target of about 250 ps by a factor of two. Read from the clock paths: the port's BUFx2 driver and the first tree buffer take about 120 ps to the root; below the pipeline root gate the tree has six BUFx12 levels of 35 to 50 ps each for 1,124 registers spread over the whole core; the filter branch has four levels and then the 768 row gates. The builder balances the branches by padding the shorter ones with delay buffers: the 228 ungated registers (command state, synchronizers, gate-enable registers) sit behind eleven of them. The miss is listed in signoff/pending as clock_insertion. Fewer, wider levels (larger sink clusters) and an earlier root buffer are the first things to try; the arrival of each branch on the routed database is in the sign-off's clocks report.

Gating check (design review R10), on the final database with its extracted parasitics at SS (``scripts/gating_report.tcl``, ps):

::

    gate                                  slack   clock at  enable rise
    u_clock_root.u_pipeline_gate          125.3      225.5      873.1
    u_clock_root.u_update_gate             57.9      142.8      869.3
    u_clock_root.u_filter_gate            169.2      264.2      867.4
    u_clock_root.u_statistics_gate        258.5      363.0      862.9
    u_key_stage.u_key_gate                 72.2      445.6     1106.6
    core_clk mean register arrival (insertion delay) at SS: 498.3 ps

Every gate has positive gating slack at SS; the update gate, whose clock pin is nearest the port, has the least.

Global and detailed route
-------------------------

Global route with adjustments of 0.5 on M2, 0.3 on M3, 0.25 on M4 and 0.2 above, signals on M2 to M7, clocks on M4 to M7: no overflow, the busiest layer M2 at 25.7%, then M3 at 24.0% (total 15.5%). Repair on global-route parasitics left SS setup at -40.5 ps (TNS -509.6 ps), and hold at +8.1 ps (SS) and +9.8 ps (FF). Hold repair added 4,497 buffers after the tree and 2,386 at global route, nearly all on scan links (QN to SI).

Detailed route: 0 violations after the last iteration, 526,457 um of wire and 590,770 vias. Timing in the stage's own session (two corners, extracted parasitics):

::

    SS setup wns    -16.0 ps  tns     -169.3 ps
    SS hold  wns     -5.9 ps  tns      -29.8 ps
    FF setup wns    294.3 ps  tns        0.0 ps
    FF hold  wns     -2.8 ps  tns       -5.9 ps

Finish: fill in every row, 55.09% utilization (standard cells, taps and macros over the core; 56,831 standard cells), final.gds of 84.3 MB streamed with the platform's layer map. The router's own check after fill reports 223 markers (134 end-of-line keep-out, 35 metal spacing, 28 corner spacing, 23 end-of-line spacing, 2 shorts, 1 minimum width), all on M2 and M3 between signal wires. The same check on the detailed-routed database before fill gives the same 223, so fill does not cause them, although the router ended with 0. The sign-off's routing check and the kit's DRC deck pass on the final database (below); the markers are therefore not counted as violations here, but they are not explained.

A timing repair on the routed database was tried and is not part of the flow: buffer removal crashed the resizer (signal 11 in UnbufferMove, after RSZ-0075), rebuffering stopped with RSZ-0074 (global routes that the detailed routes replaced), and a sizing-only round, routed incrementally, left the router with 1,977,693 violations after its first iteration, so the round was stopped. The same attempt showed why the flow's earlier setup repairs worked on the wrong paths: the flow releases scan_en and test_mode for every repair, and with test_mode free, the reset pins' path past the synchronizers (used only in test) ends at every register under the func SDC's 909 ps; the resizer put those paths first (-28.2 ps at u_statistics.counter[144]) while the real worst path (-16.0 ps, slot_select) got no work. Setup repair is to keep both at 0 from the next pass on, and release them only for hold repair and repair_design.

Sign-off
--------

The whole run (``signoff run signoff/emt.toml -j 8``), func and shift at SS, TT and FF:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  crossings    8 of 8 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  rtl          6 of 6 items passed, 299 s
    PASS  parasitics   3 of 3 items passed, 353 s
    OPEN  electrical   8 of 13 items passed, 353 s
    PASS  corners      11 of 11 items passed, 360 s
    OPEN  slack        29 of 36 items passed, 364 s
    PASS  lvs          7 of 7 items passed, 426 s
    PASS  bench        16 of 16 items passed, 542 s
    PASS  macros       15 of 15 items passed, 912 s
    PASS  exceptions   3 of 3 items passed, 913 s
    PASS  clocks       16 of 16 items passed, 914 s
    PASS  constrained  19 of 19 items passed, 914 s
    PASS  sdc          21 of 21 items passed, 915 s
    PASS  routing      5 of 5 items passed, 1187 s
    PASS  power        4 of 4 items passed, 1195 s
    PASS  gatesim      24 of 24 items passed, 1260 s
    PASS  ir           2 of 2 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 1952 s
    PASS  mutants      2 of 2 items passed, 1965 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN emt (not signed off): 26 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The failing items, in the tool's words (each under its pending row):

::

    fail slew/func/SS: 8 pins over; worst _54901_/A 0.348 ns (at most 0.32), place9852/A 0.348 ns (at most 0.32)
    fail slew/func/FF: 12 pins over; worst _56597_/A2 0.3258 ns (at most 0.32), _56611_/A2 0.3256 ns (at most 0.32)
    fail slew/shift/SS: 8 pins over; worst _54901_/A 0.348 ns (at most 0.32), place9852/A 0.348 ns (at most 0.32)
    fail slew/shift/FF: 12 pins over; worst _56597_/A2 0.3258 ns (at most 0.32), _56611_/A2 0.3256 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    fail setup/func/SS: -0.015994 ns (at least 0), u_update.state[2]$_SDFF_PN0_/QN to u_update.slot_select[6]$_SDFFCE_PP0P_/D; 18 of 21692 endpoints miss, by 0.1693 ns in all
    fail hold/func/SS: -0.014013 ns (at least 0), key_data[42] to u_key_stage.key_e0[42]$_DFF_P_/D; 41 of 21643 endpoints miss, by 0.2302 ns in all
    fail hold/func/TT: -0.010189 ns (at least 0), key_data[42] to u_key_stage.key_e0[42]$_DFF_P_/D; 35 of 21643 endpoints miss, by 0.1242 ns in all
    fail hold/func/FF: -0.005088 ns (at least 0), key_data[12] to u_key_stage.key_e0[12]$_DFF_P_/D; 15 of 21643 endpoints miss, by 0.03147 ns in all
    fail hold/shift/SS: -0.014013 ns (at least 0), key_data[42] to u_key_stage.key_e0[42]$_DFF_P_/D; 41 of 21530 endpoints miss, by 0.2302 ns in all
    fail hold/shift/TT: -0.010189 ns (at least 0), key_data[42] to u_key_stage.key_e0[42]$_DFF_P_/D; 35 of 21530 endpoints miss, by 0.1242 ns in all
    fail hold/shift/FF: -0.005088 ns (at least 0), key_data[12] to u_key_stage.key_e0[12]$_DFF_P_/D; 15 of 21530 endpoints miss, by 0.03147 ns in all
    error run: runs/signoff.csv has no row for emt: run once with --record, and commit it

Other figures of the run: die 55,894 um2, core 53,862 um2, standard-cell area 7,847 um2, 43,519 timed endpoints, 20 exceptions covering 3,496 endpoints; workload power at TT 64.13 mW (SRAMs 49.69 mW, from their Liberty views and the specification's macro powers; clock 3.07 mW, leakage 1.21 mW); static drop 1.01% on VDD and 1.04% on VSS; coverage 99.8% of lines and 99.6% of branches; mutants 29 of 30 (one set aside) and 19 of 20 in control. The DRC deck ran on 115 of the die's 572 windows, which the command draws; 52,452 markers lie in rules that stock blocks break too and are not judged. The SRAMs have no layout and are taken as their LEF pins in DRC and LVS.

A first whole run on the same database, before two corrections, failed gatesim on the final netlist and structure: the bench judged scan_out to be 0 while its reset runs held test_mode at 1, when the final netlist's scan_out pins follow the chains (the interface manual's rule), and reg_addr[1:0], which the register port ignores, was not listed as an unread input. The bench now judges scan_out only while test_mode is 0, and signoff/emt.toml lists the two bits; gatesim then passed 24 of 24.

Own checks (``make signoff-only``):

::

    ok   utilization      53.11% before repair (target 52 +/- 2), 53.67% now
    ok   aspect_ratio     1.202 (254.45 x 211.68 um, target 1.2 +/- 0.05)
    ok   orientation      nine macros as planned
    ok   tiers            macros flush with the core edges in their tiers
    ok   keep_outs        halos on every macro, rows clear
    ok   pin_sides        every pin on its side
    ok   routing_layers   signals on M1 to M7 (0 nets routed)
    ok   scan_flops       9411 scan flops, synchronizers plain
    ok   scan_chains      8 chains of 476 1276 1276 1277 1276 1277 1276 1277 flops, as recorded
    check_floorplan: all checks passed
    xreset FAIL (rtl): iverilog stopped with status 11 and 11 messages, see build/checks/xreset_rtl/compile.log
    xreset PASS (netlist): no control output unknown from the third edge of reset on, 706 core and 126 reg samples, initialisation 260 core edges, STATUS 0x00000001
    shift PASS: 9411 flops in chains of 476 1276 1276 1277 1276 1277 1276 1277, polarity TTTITITI (I inverted, T true), 2048 bits checked
    slvt PASS: SLVT 0 of 56831 standard cells, 0.00% (limit 25%; RVT 11203, LVT 45628)
    idle PASS: idle 1.086 mW over full load 14.179 mW is 7.7% (limit 15%), standard cells at TT, 100.0% of pins annotated, parasitics from final.spef, windows 288.808 to 4144.497 ns and 4409.305 to 5500.105 ns

The floorplan check reads the placed database (place.odb), the others the final database and netlist. The shift simulation first failed on the routed netlist (122 of 2,048 bits wrong): the kit's cell models have no delays, so flops behind deeper branches of the clock tree took their neighbours' new values. The cell models now give flops and latches a 20 ps clock-to-output delay, and all 2,048 bits pass. The xreset check fails only because Icarus 13 cannot compile the RTL; it is listed in signoff/pending. The gating report above was run separately, by hand, on the same final database; ``make signoff`` now runs it after the own checks.

Misses, diagnosis and plan
--------------------------

- slack, setup (func, SS): -16.0 ps on 18 endpoints, all u_update.slot_select, from u_update.state through 15 gate levels. The launch register is ungated and the capture register sits under the update root gate, whose branch arrives earlier than the ungated one, so the path also loses skew. Plan: setup repair with the test ports held at 0 (above), and the skew between the ungated branch and the update branch taken out of the tree.
- slack, hold (func and shift, SS, TT and FF): worst -14.0 ps at SS, key_data into u_key_stage.key_e0. The key stage's registers are clocked 42.5 ps after the mean arrival that the port budgets count from (clocks check, port skew 0.0425 ns against 0.0455). Plan: hold repair with a margin on the key inputs at global route, and the key gate's branch pulled towards the mean.
- electrical: slew over the SDC's 320 ps on 8 pins at SS (348 ps worst) and 12 at FF, after routing; and the eight scan_out ports are driven by their AND gates with no output buffer. Plan: repair_design on global-route parasitics with a slew margin, and an output buffer after each scan_out gate.
- clock_insertion (own figure): as above.
- xreset (own check): Icarus 13 cannot compile the RTL; the netlist runs pass.
