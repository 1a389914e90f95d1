search-patch: the release 1.1 patch keyed to its opcode
=======================================================

A trial sign-off of the first release 1.1 base failed setup at SS by 676 ps in func. The 22 failing endpoints were ``u_update.done_set``, each reached from ``u_select.main_hit_e4`` through the frozen select logic and then a chain of 13 new x1 cells (``search_cell9`` to ``search_cell92``). The patch had rewired the 18 update-engine endpoints to copies of the new synthesis's cones, which compute the whole decision again. The same sign-off failed the port check, because ``search_cell2`` read ``reg_wdata[1]`` and ``reg_wdata[2]`` ahead of their input buffers. A repair experiment on the placed patch (placement parasitics, ``repair_design`` and ``repair_timing``, every net but the patched ones held) reached only -136 ps with 79 cells resized and 35 buffers.

SEARCH changes the update engine's decision only while its opcode register holds 5, and the register block's command check only for a COMMAND write of opcode 5. ``scripts/search_patch.py`` now proves, for each changed endpoint, that it is unchanged wherever such a decode fails (``PATCH_CONDITIONS`` in ``flow/search.mk``: ``u_update.opcode=5`` covers 18 endpoints and ``reg_wdata[2:0]=5`` the other 198). Each rewired net then becomes condition ? cofactor : frozen net. The cofactor is the new synthesis's cone with the condition's bits held constant, cut at frozen nets that simulation matches where the condition holds, each cut proved by ABC, and mapped again by ABC. The last gate is an AO21 on the frozen net, so a frozen path gains one gate. A frozen net that feeds three or more new cells, or a late one that an x1 gate drives, feeds them through a buffer placed at its driver. Input ports that the base buffers are read through their buffers. Every keyed net is proved on the patched netlist, and the copied cones remain only for a net whose keyed form fails its proof. With a wrong decode (``u_update.opcode=4``) the 18 update-engine endpoints fell back to copied cones, and with a deliberately broken mux every keyed net was refuted and the old patch came back.

The patch now rewires the same 19 nets (``_27579_`` in the register block, the D nets of ``done_code``, ``done_set`` and ``location``), and the proof of the patched netlist against the new synthesis passes on all 3,895 endpoints. No input port net gets a new load. The worst path before repair is the frozen ``done_set[2]`` path, which had 5 ps of slack at placement on the frozen base, followed by the new AO21:

::

    place6552/Y (BUFx2_ASAP7_75t_L)         50.855  1195.951 ^
    _66713_/Y (AOI22x1_ASAP7_75t_L)         40.721  1236.671 v
    search_cell86/Y (AO21x1_ASAP7_75t_L)    44.738  1281.409 v
    -51.796   slack (VIOLATED)

Figures with placement parasitics at SS in func, from ``make search-place`` and the same repair experiment:

.. list-table::
   :header-rows: 1

   * - figure
     - copied cones
     - keyed patch
   * - cells added, removed
     - 142, 111
     - 96, 0
   * - new cells on the worst path
     - 13
     - 1
   * - most new cells on any path
     - 13
     - 4 (slack +69.7 ps)
   * - WNS, TNS before repair (ps)
     - -687.0, -10,035
     - -51.8, -321
   * - WNS, TNS after repair (ps)
     - -136.5, -1,123
     - +21.7, 0
   * - cells resized, buffers added by the repair
     - 79 and 2, 35
     - 20 frozen and 2 new, 4

Hold at FF under the same parasitics is unchanged from the frozen base's figures under that estimate (-34.6 ps, TNS -10,338 ps), and the worst hold path through a new cell has +38.7 ps.

Not done: the route, finish and sign-off of the keyed patch, hold with extracted parasitics, and a repair round in the flow itself. The repair figures come from an experiment outside the flow, and the two slew misses that it reports (``clkbuf_macro_1/A`` and ``clkbuf_macro_2/A``, 338 ps against 320) are present in the frozen base under the same parasitics.
