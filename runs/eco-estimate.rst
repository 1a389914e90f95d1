Size of the 877 ps timing ECO
=============================

The speed grade runs core_clk at 877 ps, with the key inputs and key_ready at 351 ps, the results at 395 ps and the core scan ports at 351 ps, the same derates and a setup uncertainty of 27.3 ps (``flow/constraints/emt_eco_func.sdc``, the functional constraints with those four numbers changed). ``scripts/eco_estimate.tcl`` times a routed database under them at SS, groups the failing endpoints by the units that launch and capture them, and collects the cells on the worst path to each failing endpoint. The ECO may touch at most 4% of the standard cells.

Command, for each database::

    ODB_FILE=<final.odb> SPEF_FILE=<sign-off SS.spef> THREADS=1 \
        openroad -no_init -no_splash -exit scripts/eco_estimate.tcl

The parasitics are the sign-off command's own SS extraction of the same database (its parasitics folder), so the figures match what ``signoff run`` would read.

Base of run second-pass-eco
---------------------------

The signed-off 1.10 GHz database of run second-pass-eco (setup +9.9 ps at SS at 909 ps):

::

    period 877 ps
    setup wns -22.1 ps  tns -480.7 ps  failing endpoints 57
    cells on the worst path of each failing endpoint: 171 standard (22 flops), 2 macros
    standard cells in the database (no taps, fill or decap): 60408, 4% of them: 2416
    launch -> capture                  endpoints   worst ps  worst path
    u_hash -> u_main3                         33      -22.1  u_hash.init_e1$_DFF_P_/QN to u_main3.u_ram/wd_in[243]
    u_update -> u_update                      18      -13.5  u_update.state[2]$_SDFF_PN0_/QN to u_update.slot_select[7]$_SDFFCE_PP0P_/D
    u_hash -> u_main2                          5      -21.3  u_hash.init_e1$_DFF_P_/QN to u_main2.u_ram/wd_in[243]
    g_channel[0] -> u_select                   1       -5.1  g_channel[0].u_channel.hit_e3[0]$_DFF_P_/QN to u_select.main_action_e4[16]$_DFF_P_/D

Of the 57 failing endpoints, 38 lie behind the one select register u_hash.init_e1, whose buffered net of about 120 loads chooses the write data of the main channels' SRAMs. The update engine's state register to its slot selection accounts for 18 more. The 171 cells on these paths are 7% of the ECO budget of 2,416 cells, so the job is small in cells, and its difficulty lies in the 22 ps on the select net, which sizing alone on a net of that fan-out is unlikely to recover. That net is therefore changed in the RTL before netlist freeze, and the base is rebuilt.

A trial of the Vt-swap round (``eco/vt_swap.tcl``) on this database, before the freeze and not one of the recorded rounds, swapped the 187 LVT logic cells on the paths under +5 ps to their SLVT twins in one pass (0.31% of the standard cells, no wire changed) and took setup at SS from -22.1 to +11.0 ps with the flow's extraction. The sign-off command, run with signoff/emt_eco.toml on that trial with every check but the RTL-side ones (design, bench, coverage, mutants, size, rtl, crossings), passed slack (setup +10.96 ps, hold +5.48 ps), frozen, equiv, electrical, clocks, drc, lvs and routing, and gave eco_touched_pct 0.31. Power and ir failed there, because the workload still ran core_clk at 909 ps, and the workload now passes the bench the speed grade's period.

Rebuilt base of run third-pass
------------------------------

The same command on the database of run third-pass (per-channel select registers, LVT tree, scan chains by clock gate), with the sign-off command's SS extraction of that database:

::

    period 877 ps
    setup wns -19.2 ps  tns -24.7 ps  failing endpoints 2
    cells on the worst path of each failing endpoint: 21 standard (4 flops), 0 macros
    standard cells in the database (no taps, fill or decap): 52734, 4% of them: 2109
    launch -> capture                  endpoints   worst ps  worst path
    g_channel[0] -> u_select                   1      -19.2  g_channel[0].u_channel.hit_e3[2]$_DFF_P_/QN to u_select.main_action_e4[0]$_DFF_P_/D
    u_core_reset -> u_clock_root               1       -5.5  u_core_reset.stage3$_DFF_P_/QN to u_clock_root.u_update_gate.u_icg/ENA

The select net no longer fails, and the failing endpoints fell from 57 to 2 (TNS from -480.7 to -24.7 ps). The flow's own extraction gives the same figures. The second endpoint is the gating check of the update gate, whose enable comes from the core reset's third stage (design review R10).

Round 1 of the speed grade (``make eco-finish``, on a copy of the third-pass build) swapped 17 LVT cells to SLVT (0.03% of 52,734) and read +8.5 ps at SS with the wires and parasitics unchanged. The sign-off command with signoff/emt_eco.toml passed slack, frozen, equiv, electrical, power and ir on it, and failed clocks on the two items that the base fails too (runs/third-pass.rst).

Rebuilt base of run fourth-pass
-------------------------------

The same command on the base of run fourth-pass (the key branch of the tree trimmed, far sinks buffered), with the sign-off command's SS extraction of that database:

::

    period 877 ps
    setup wns -11.1 ps  tns -17.9 ps  failing endpoints 2
    cells on the worst path of each failing endpoint: 21 standard (4 flops), 0 macros
    standard cells in the database (no taps, fill or decap): 52373, 4% of them: 2094
    launch -> capture                  endpoints   worst ps  worst path
    g_channel[0] -> u_select                   1      -11.1  g_channel[0].u_channel.hit_e3[2]$_DFF_P_/QN to u_select.main_action_e4[0]$_DFF_P_/D
    u_core_reset -> u_clock_root               1       -6.8  u_core_reset.stage3$_DFF_P_/QN to u_clock_root.u_update_gate.u_icg/ENA

The same two endpoints fail as on third-pass, by less. Round 1 of that run swapped 33 cells to SLVT and read +33.9 ps at SS in the sign-off command (runs/fourth-pass.rst).

The frozen base of run freeze, whose only change is the reroute of three nets after the detailed route, gives exactly the same lines with its own sign-off SS extraction, and its round 1 is recorded in runs/speed-grade.rst.
