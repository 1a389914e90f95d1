Release 1.1: SEARCH by functional ECO
=====================================

Release 1.1 adds SEARCH (opcode 5) to both frozen revisions of release 1.0. The command probes the staged key in one key slot, as the search step of INSERT, DELETE and MOVE does, and ends FOUND (code 10) with the entry's TABLE, WAY and SET, or NOT_FOUND with location 0 (*Eridanus-EMT interface*, Commands). Both revisions are past netlist freeze, so the change is made on their routed databases. The floorplan, macros, pins, power grid, clock tree and flip-flops stay, standard cells are added and resized, and only the nets whose pins changed are routed again. The base has no spare cells, so this is an all-layer ECO and not a metal-only one.

Run search-1
------------

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 5bcedd9 with an empty HOME and an empty build folder (start 12:09 UTC, base GDS at 14:24 UTC). It rebuilt the frozen base with the checksums recorded at netlist freeze:

.. code-block:: text

   4b8c84f9a89d428421eca5419f13a74cce4a12c83ba35eed265d04c2e71159ed  build/emt/final.v
   94eed0ed356bee0ecf98834029c775cc747b1079b474eb7cd6a0d7ed714a44e4  build/emt/final.odb

The release 1.0 pair was signed off again in the same run, ``SIGNOFF PASS emt: 27 passed`` and ``SIGNOFF PASS emt_eco: 28 passed``, with every own check and the gating report passing. The lock check was not applicable because the clone lay outside the project's folder, and the record check because ``--record`` writes the record. Setup and hold equal those of run freeze (base +20.9 ps setup at SS, hold +24.9, +13.8 and +9.3 ps at SS, TT and FF; speed grade +33.9 ps at SS). The 1.1 chain ran to the patch and its placement, and then the route of the changed nets failed (below), so neither 1.1 revision was built or signed off in this run. Its later route retries were stopped by hand, and the make ended at 15:35 UTC with exit status 2.

RTL change
----------

The 1.1 RTL, model and testbench are one patch, ``eco/search.patch``, which ``make search-sources`` applies to a copy in ``build/emt/search/src``. The frozen ``rtl/``, ``model/`` and ``tb/`` stay as they are, so ``make`` still rebuilds the release 1.0 databases. The RTL part changes two decisions and adds no state or flip-flop:

- the register block accepts opcode 5 when KEY0 to KEY3 have been written since the last register reset, so only opcodes 0, 6 and 7 and incomplete staging end ABORTED on the register side;
- the update engine's decision for opcode 5, which already went through PROBE_SLOT and PROBE_WAIT to FINISH, gives FOUND with the table and way of the hit, and the set follows from them as for the other commands. Otherwise it keeps NOT_FOUND with location 0.

Bench and mutants
-----------------

The 1.1 testbench is written from the interface manual's SEARCH rules and keeps twelve runs, the limit of the bench (``eco/search_tests.txt``: the second seeds of core_reset, reg_reset and random give way to ``+test=search`` and two ``+test=search_resets`` runs). The runs and what each covers are listed in the design review (findings S1 and S2) and in the specification. ``signoff run signoff/emt_search.toml --only lock,design,bench,mutants`` on the patched sources of commit fcdfcd3 gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 16 of 16 items, all twelve runs BENCH PASS, 13.5 s of simulation in all (limit 40 s)
   * - mutants, all
     - 29 of 30 caught (96.7%, at least 85%), 18 set aside by rule and redrawn
   * - mutants, control
     - 20 of 20 caught (100%, at least 70%)
   * - coverage
     - 3 of 3 items (the trial sign-off below, same sources)

The first mutant run on the 1.1 sources (commit 6efda7e) left three survivors, and two of them now have better tests:

- Mutant 92 reloads the filter-B column of the counter work in every cycle, so a later key slot's column replaces the probed key's. Run ``filters`` now writes, moves and deletes backup entries while lookups of unrelated keys take every other key slot, then probes each of their filter bits beside a set bit, and fails on it.
- Mutant 108 lets the request word's key follow the staging registers while a command waits for the core. Run ``search_resets`` now raises an INSERT right after a three-edge core reset that the register side does not see, clears the staging by reg_rst_n while the command waits for the initialisation, and checks that the all-zero key is never stored. It fails on the mutant in both of its runs. The release 1.0 records gave this mutant as unreachable from the ports, which holds only without a core reset.
- Mutant 17 (the counter SRAM's write enable stuck at 1) survives with the reason of release 1.0. Every counter read is followed two cycles later by a write of the whole word to the same address, so a stray write in the read cycle is always overwritten, and a core reset in between is followed by the initialisation walk.

Functional patch
----------------

``make search-patch`` synthesizes the patched RTL with the base's synthesis settings and runs ``scripts/search_patch.py`` on the frozen base netlist and the new synthesis. On the frozen base rebuilt in run search-1:

.. code-block:: text

   endpoints compared: 12373
   endpoints whose cones differ in structure: 3884
   endpoints changed in function: 216
   substitutions (frozen net driven by a net of the new synthesis): 19 of 305 tried
   endpoints rebuilt whole: 0
   pins moved: 21
   endpoints proved against the new synthesis after the patch: 3895
   cells added: 142
   cells removed: 111
   nets whose pins change: 402

The 216 changed endpoints are in the update engine's decision registers and in the register block (reg_ack, reg_rdata, status). The tool was first written with substitutions chosen by simulation alone, and its closing proof failed on the reg_ack and reg_rdata endpoints, so each substitution is now proved by ABC before it is kept. A self-check of the release 1.0 synthesis against its own database found 0 of 12,373 endpoints changed.

``make search-place`` applies the patch to the frozen routed database (``flow/search_eco.tcl``). The 142 new cells are legalized next to their loads with every other cell locked (total displacement 845 um, at most 18.5 um), 174 of 117,514 fill cells under them are dropped, and 291 nets lose their wires for routing. The [frozen] except list of both 1.1 configurations holds the 111 removed gates and is written by ``scripts/search_except.py`` from the patch report.

Route of the changed nets
-------------------------

``make search-route`` (``flow/search_route.tcl``) routes only the 291 listed nets and holds every other net's wires. The router moves neighbours and clock trunks when it routes in place, and neither FIXED wires nor dont_touch stop it, so the listed nets are routed in a scratch session read from a DEF in which every other net is special, with each of its shapes as a special wire. Their wires are then spliced into the patched database, the router's own check runs over the die, and ``scripts/compare_wires.py`` compares every net's wiring with the input. The comparison script fails on a copy of a DEF with one wire moved by one track (``tests/cases/compare_wires``).

In run search-1 the stage failed. The scratch route went from 9 violations after its first iteration to 4 and then 8, and stayed there through iteration 24 (1,596 s at eight threads):

.. code-block:: text

   round 1: 291 nets routed, 0 obstructions, 8 router violations, 332 markers, 58 on listed nets
   listed nets left without wires: 0
   held nets whose wires differ from the input: 0
   router check over the die: 332 markers, 58 of them on listed nets
     Metal Spacing on M2 at 91679 175806 91687 175824: net:_27241_ net:search_net8
     Corner Spacing on M3 at 102474 128045 102492 128047: net:net8960 net:search_net37
   result: FAILED, written to build/emt/search/routed_failed.odb

Every router violation sits on the pins of a new cell placed under dense held M2 wiring: shorts between two pins of search_cell2 (reg_wdata[2] and search_net4) and of search_cell6 (_27536_ and search_net8), a short of _28515_ at search_cell137 to the held net _26291_, and an end-of-line spacing of search_net8 at search_cell5 to the held net _27241_. The legalizer places new cells with no regard to the wires above them, so their pins can have no free M2 track. Most of the 58 markers on listed nets are corner spacing on M2 and M3 to a held wire, which the scratch router does not keep from special wires. The frozen base itself carries 275 markers of the router's check on no listed net (run freeze). The held nets kept their wires exactly, so the hold itself works.

Trial sign-off of the failed route
----------------------------------

To find what else stands between the 1.1 base and sign-off, ``flow/finish.tcl`` was run by hand on the failed route's database (``routed_failed.odb`` of run search-1, the layout picture aside), and ``signoff run signoff/emt_search.toml`` judged it with the frozen base of run search-1 as its start. This is a trial of a database that the flow rejects, not a sign-off. The checks that failed:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - the command's line
   * - frozen
     - ``174 frozen.except names that match no change: FILLER_457_2353, ...``. The check does not count fill, so the except list now holds only the 111 removed gates (commit d8113cf).
   * - lvs
     - ``3 shorts: reg_wdata[2] to search_net4, _27536_ to search_net8, _26291_ to _28515_``, the router's shorts above.
   * - routing
     - ``rules/Corner_Spacing/M2: 11``, ``rules/Corner_Spacing/M3: 33``, the three shorts and the end-of-line and spacing miss of search_net8, all on listed nets.
   * - electrical
     - ``slew/func/SS: 25 pins over; worst search_cell9/B 0.4126 ns (at most 0.32)``, the same in shift, and ``port_buffers: 2 ports meet logic with no buffer or pad between: reg_wdata[1], reg_wdata[2]``: search_cell2 was connected to the port nets, where the frozen design feeds its logic from input buffers.
   * - drc
     - ``rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm'`` and ``rule/M3.S.6: 22`` of the same on M3, the corner spacing of the routing check seen by the kit's deck.
   * - record
     - ``runs/signoff.csv has no row for emt_search``: the record is written by the first full sign-off with ``--record``.
   * - slack
     - ``setup/func/SS: -0.67644 ns, u_select.main_hit_e4$_DFF_P_/QN to u_update.done_set[3]$_DFFE_PP_/D; 22 of 21704 endpoints miss`` and ``setup/func/TT: -0.2144 ns``, 9 endpoints. Hold passed at SS, TT and FF in both modes, and setup in shift.

The verdict was ``SIGNOFF FAIL emt_search (not signed off): 23 passed; failed: frozen, routing, drc, lvs, slack, electrical, record``. Worst hold was +9.2 ps (FF). The bench passed on the trial's final netlist (``gatesim``, 24 of 24 items). Equivalence passed (``equiv``, 6 of 6 items: the patched netlist against the patched RTL's synthesis, with scan_en and test_mode at 0), and so did rtl, structure, crossings, placement, grid, power, IR drop, clocks, constraints, coverage and the bench on the RTL.

The setup miss is the patch's own logic. From the frozen net _65095_ the path runs through thirteen new cells in series (search_cell9, 27, 44, 49, 50, 51, 57, 88, 89, 90, 92) to the done_set registers, all of them the x1 cells of the new synthesis, which no repair has sized. Two repair trials on the placed patch, with placement parasitics at SS and every unlisted net held, measured how far sizing reaches:

.. list-table::
   :header-rows: 1

   * - trial
     - WNS at SS, func
     - TNS
     - changes
   * - the placed patch
     - -687 ps
     - -10,035 ps
     -
   * - new cells sized only
     - -494 ps
     - -8,040 ps
     - 32 new cells resized
   * - cells sized and new nets buffered, frozen cells included
     - -136 ps
     - -1,123 ps
     - 79 cells resized, 24 buffers

Sizing cannot close the path, so the patch itself must be shallower. The substitutions copy whole cones of the new synthesis from the lowest frozen nets that set each changed endpoint right, and the new synthesis restructured the update engine's decision logic. Opcode 5 never reached the update engine in release 1.0, so its changed endpoints are expected to differ only while the engine's opcode register holds 5 (not yet proved). A patch keyed to that condition, which selects between the frozen endpoint logic and the cofactor of the new logic for opcode 5, would keep every other command on the frozen paths and add one or two levels in front of the registers.

Keyed patch, repair and route
-----------------------------

Three changes answer the trial. The patch is keyed to the decode under which each endpoint changes, so every other command keeps the frozen paths, and no gate of the frozen base is removed (run search-patch, ``runs/search-patch.rst``). ``flow/search_eco.tcl`` repairs the patch's timing before the pin-access passes: only the patch's nets may be buffered, combinational cells off the clock tree may be resized in place, and a resized frozen cell that would overlap a neighbour, or leave a pin with fewer than two free M2 tracks, gets its old size back and is held for the next of up to three passes. The route stage legalizes new cells away from spots without free M2 tracks, routes in a window of 6 um around the listed pins, checks the die in a session of its own, and mends corner spacing at listed line ends (run search-route, ``runs/search-route.rst``, on the first patch: 0 router violations, 0 markers on listed nets, 0 held nets changed).

Run search-2 is the same chain on the keyed patch with the repair, made in the development build on the frozen base of run search-1 at eight threads (not a clean checkout). With placement parasitics at SS in func:

.. code-block:: text

   cells added: 101 (96 of the patch, 5 buffers of the repair), removed: 0
   before repair: setup WNS -51.8 ps
   pass 1: setup WNS -4.6 ps, 15 frozen cells resized, 5 given their old size back
   pass 2: setup WNS -4.1 ps, 15 frozen cells resized, 5 given their old size back
   pass 3: setup WNS -4.1 ps, 16 frozen cells resized, 0 given their old size back
   pin access: 9, 5, 1, 1 and 0 new cells with a pin of fewer than 2 free M2 tracks
   nets to route: 212

The route of its 212 nets left one router violation and seven markers on listed nets:

.. code-block:: text

   round 1: 212 nets routed, 0 obstructions, 1 router violations, 309 markers, 35 on listed nets
   round 1: 27 listed line ends extended, 281 markers, 7 on listed nets
   held nets whose wires differ from the input: 0
   Short on M2 at 233167 140616 233204 140634: net:net8195 net:net8415

The short lies on the output pin of place8196, a frozen BUFx2 that the repair resized to BUFx12f, under a held M2 wire of net8415. The pin-access rule, fitted to the new cells' pins, passes this wide pin, so it does not give the cell back its old size. The stage then went on to further rounds despite a router violation (commit 9a686ef). Round 2 routed the four nets of the markers again under seven obstructions, and the short moved to the same pin's other side, against the held net _42705_. Round 3 ended the same way (1 router violation, 1 marker on a listed net), and the stage failed. The repair now leaves out BUFx10 and wider buffers (commit 5bda469), which with placement parasitics still ends at -4.1 ps with 16 frozen cells resized.

A trial sign-off of that database after ``flow/finish.tcl`` (``--only slack,electrical,frozen,equiv,corners,parasitics``) passed all six checks: setup +21.1 ps at SS, +231.7 ps at TT and +289.3 ps at FF in func, hold +27.3, +15.7 and +9.4 ps at SS, TT and FF, no slew, capacitance or port-buffer miss, the frozen table (clock tree, pins, pin order, outline, placement) and the equivalence of the netlist with the patched RTL. The routing, DRC and LVS checks were not run on it, since the route stage had rejected it.

Run search-3 is the same chain with the widest buffers left out of the repair, made by hand with the stage scripts of commit 5bda469 in a copy of the development build (the base of run search-1, six threads, not through make). Its route was clean:

.. code-block:: text

   listed nets: 211 (0 had wires, destroyed here)
   round 1: 211 nets routed, 0 obstructions, 0 router violations, 312 markers, 38 on listed nets
   round 1: 35 listed line ends extended, 276 markers, 2 on listed nets
   round 2: 2 nets routed, 2 obstructions, 0 router violations, 275 markers, 1 on listed nets
   round 2: 1 listed line ends extended, 274 markers, 0 on listed nets
   router violations in the last scratch route: 0
   held nets whose wires differ from the input: 0
   time total: 1113 s

The 274 markers of the router's check over the die name no listed net, against 275 on the frozen base of run freeze. ``scripts/compare_wires.py`` compared every net of the frozen base with the 1.1 base after ``flow/finish.tcl``:

.. code-block:: text

   nets compared: 54137 regular, 2 special
   nets that differ: 210 (added 101, removed 0, changed 109)
   nets that differ outside the allowed list: 0

So the clock nets, the supplies and every signal net outside the change keep exactly the frozen wires. The 210 nets are the change's own (the 101 nets of new cells and 109 frozen nets whose pins changed, out of 211 listed). The same script had first reported 0 nets that differ on this pair. Both databases are named final.odb, and their DEFs overwrote each other in its scratch folder, so one DEF was compared with itself. That is fixed (commit 945b509), and the script's tests still pass. The layout is ``search-3.png``.

.. list-table:: Cells of the 1.1 base in run search-3, against the frozen base
   :header-rows: 1

   * - change
     - cells
   * - added by the patch
     - 96
   * - buffers added by the repair
     - 5
   * - frozen cells resized in place
     - 16
   * - removed
     - 0
   * - moved
     - 0 (only new cells are legalized, 32 of them again away from spots without free M2 tracks; 131 fill cells give way)
   * - nets routed again
     - 211 listed, 210 of them with new wires

The sign-off command judged run search-3's 1.1 base with ``--only frozen,routing,lvs,slack,electrical,equiv,placement``, and all seven checks passed (``SIGNOFF PARTIAL emt_search``, 7 passed). Its frozen figures are cells_added 101, cells_removed 0, cells_resized 16, cells_moved 0 and nets_rerouted 210, the same as the wire comparison. Timing in func:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, frozen base (run search-1)
     - setup, 1.1 base (run search-3)
     - hold, frozen base
     - hold, 1.1 base
   * - SS
     - +20.9 ps
     - +21.1 ps
     - +24.9 ps
     - +27.3 ps
   * - TT
     - +232.1 ps
     - +233.0 ps
     - +13.8 ps
     - +15.7 ps
   * - FF
     - +289.7 ps
     - +288.4 ps
     - +9.3 ps
     - +9.4 ps

The other checks (DRC, the bench on the netlist, power, IR drop, clocks, constraints and the rest) and the project's own checks have not run on this database. It was made outside make, so the whole sign-off must run again on the database that ``make search-finish`` builds.

Run search-4: the 1.1 chain through make at eight threads
---------------------------------------------------------

Run search-4 made both 1.1 revisions through make at eight threads (``make search-eco-wires THREADS=8``), in the development build on the frozen base of run search-1, with the stage scripts of commit fc89112. The placement stage was made again at eight threads, and its database equals run search-3's byte for byte (made at six threads), with the same placement report, route list and list of changed nets. The route at eight threads gave the same rounds and figures as run search-3:

.. code-block:: text

   listed nets: 211 (0 had wires, destroyed here)
   round 1: 211 nets routed, 0 obstructions, 0 router violations, 312 markers, 38 on listed nets
   round 1: 35 listed line ends extended, 276 markers, 2 on listed nets
   round 2: 2 nets routed, 2 obstructions, 0 router violations, 275 markers, 1 on listed nets
   round 2: 1 listed line ends extended, 274 markers, 0 on listed nets
   router violations in the last scratch route: 0
   held nets whose wires differ from the input: 0
   router check over the die: 274 markers, 0 of them on listed nets
   time total: 1037 s

``scripts/compare_wires.py`` found, for each 1.1 revision against the frozen base, 210 nets that differ (101 added, 0 removed, 109 changed) of 54,137 regular and 2 special nets, and none outside the list of changed nets. The Vt-swap round gave the 1.1 speed grade the same wires.

The 1.1 speed grade is made from the 1.1 base by the Vt-swap round (``eco/vt_swap.tcl``, the round of the 1.0 speed grade), and not by patching the 1.0 speed grade. So the patch is placed, repaired, routed and compared once, on one database; the round then swaps cells in place by their slack on the patched design, new cells included, and needs no new wire. Patching the 1.0 speed grade would route the change a second time on another database, whose 33 SLVT cells the repair of the patch would have to respect. The round's log on the 1.1 base, with the 877 ps constraints and the parasitics of ``flow/finish.tcl``:

.. code-block:: text

   round1 pass 1: 3 paths under 5.0 ps, 33 cells swapped, setup wns at SS 18.3 ps
   round1 pass 2: 0 paths under 5.0 ps, 0 cells swapped, setup wns at SS 18.3 ps
   before:
   SS setup wns    -10.9 ps  tns      -17.4 ps
   SS hold  wns     27.3 ps  tns        0.0 ps
   after (same wires and parasitics):
   SS setup wns     18.3 ps  tns        0.0 ps
   FF hold  wns      9.4 ps  tns        0.0 ps
   cells swapped LVT to SLVT: 33 of 52474 standard cells (0.06%), 0 taken back for hold

The sign-off command then judged both revisions in the development build (``make signoff-search-only`` and ``make signoff-eco-search-only``, three jobs each, without ``--record``). Every check passed but record, which failed because runs/signoff.csv had no rows of the 1.1 configurations yet:

.. code-block:: text

   SIGNOFF FAIL emt_search (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL emt_eco_search (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of run search-4
   :header-rows: 1

   * - figure
     - 1.1 base (909 ps)
     - 1.1 speed grade (877 ps)
   * - setup in func at SS, TT, FF
     - +21.1, +233.0, +288.4 ps
     - +18.3, +214.0, +270.4 ps
   * - hold at SS, TT, FF (both modes)
     - +27.3, +15.7, +9.4 ps
     - +27.3, +15.7, +9.4 ps
   * - cells added, removed, resized, moved
     - 101, 0, 16, 0
     - 101, 0, 49, 0
   * - nets rerouted
     - 210
     - 210
   * - ECO size (eco_touched_pct)
     -
     - 0.29% (limit 4%)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - workload power at TT, of it the SRAMs'
     - 64.32 mW, 49.67 mW
     - 65.94 mW, 50.59 mW
   * - static IR drop
     - 0.90%
     - 0.93%
   * - bench on the final netlist (gatesim)
     - 24 of 24 items
     - 24 of 24 items
   * - mutants, control
     - 96.7%, 100%
     - 96.7%, 100%

The speed grade's 49 resized cells are the 16 of the repair and the 33 of the round. Its setup at SS, +18.3 ps, equals the round's own figure.

Two of the project's own checks failed on both revisions, and not for the databases' sake. ``make check-floorplan`` has the base's place stage as a prerequisite, and the 1.1 checks pass the 1.1 design description to it, so it made synthesis, floorplan, grid, scan, placement and the scan-chain record of the frozen base again from the patched RTL, in the development build. The floorplan check then read the new chain record (``scan_chains.txt differs from the stitched order``) and counted fill in its utilization (94.31% before repair), and the shift check read the new record too (``chain 0 stage 0: netlist has u_host.u_reg_block.readback[29]$_SDFFE_PN0P_, list has u_host.u_reg_block.readback[47]$_SDFFE_PN0P_``). The four-state reset check, the SLVT share, idle power and the gating report passed. Commit 3d6bd91 gives check-floorplan its stage through ``CHECK_STAGE``, empty for the 1.1 checks, and leaves fill (CORE_SPACER) out of the utilization. With it the floorplan check passes every item on both 1.1 databases against the frozen base's chain record (53.22% before repair, 54.46% placed, 8 chains of 476, 1277 to 1278 flops), and the base's place.odb reads 53.18% as before. The clean run of all four revisions that this run was to precede was started again from commit 3d6bd91; the first one, from commit fc89112 (started 18:14 UTC), was stopped at 20:40 after it had rebuilt the frozen base, with final.v and final.odb again at the netlist-freeze checksums, since its 1.1 own checks would have failed the same way.

The project's own checks ran on both run search-4 databases after commit 3d6bd91, through the same make targets as in ``make signoff`` (``signoff-search-only`` and ``signoff-eco-search-only``, with the sign-off command itself left out, since it had run):

.. code-block:: text

   1.1 base:          pass check-floorplan, check-xreset, check-shift, check-slvt, check-idle
   shift PASS: 9417 flops in chains of 476 1277 1277 1277 1278 1277 1277 1278, polarity TIIITIIT (I inverted, T true), 2048 bits checked
   slvt PASS: SLVT 0 of 52474 standard cells, 0.00% (limit 25%; RVT 10410, LVT 42064)
   idle PASS: idle 1.136 mW over full load 14.399 mW is 7.9% (limit 15%), standard cells at TT
   1.1 speed grade:   pass check-floorplan, check-xreset, check-shift, check-slvt, check-idle
   slvt PASS: SLVT 33 of 52474 standard cells, 0.06% (limit 25%; RVT 10410, LVT 42031)
   idle PASS: idle 1.168 mW over full load 14.431 mW is 8.1% (limit 15%), standard cells at TT

The four-state reset check passed on the patched RTL and on each final netlist. The gating report at SS gives the update gate, the tightest root gate, +25.5 ps of slack on the 1.1 base and +58.2 ps on the 1.1 speed grade, and a mean register arrival of 354.9 ps (354.7 ps on the frozen base; the clock tree is the frozen one).

``make views`` then wrote the hand-off views of all four revisions in the development build, each corner's timing model in a session of its own. The 1.1 base's abstract LEF equals the 1.0 base's byte for byte (sha256 f29722dec07ca04465fea5fd227bd36147b7014f1fe0df412cd757bf4d68590b), and the 1.1 speed grade's equals the 1.0 speed grade's (164aeec9d1e4d084e0be89a1c75c2e4736a3c7ea7a65d521f3f7c13df993a222). The two speed grades' abstract differs from the bases' only by the SLVT implant layers over the whole outline, which the SLVT cells bring. So the pins, their order and the obstructions that a top sees do not change in release 1.1.

Run release-1.1 (stopped before its end)
----------------------------------------

Run release-1.1 is ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` in a clean clone of commit 3d6bd91, from an empty build folder, started at 20:42 UTC. Later commits change records and documents only. What it had shown when this record was written:

- The frozen base to its GDS took 2 h 16 min (detailed route 5,965 s). final.v and final.odb have the netlist-freeze checksums again (4b8c84f9…159ed and 94eed0ed…4a44e4).
- The 1.1 chain ran through make at eight threads. Its route gave the rounds of run search-4 (0 router violations, 274 markers over the die and none on listed nets, 0 held nets changed, 1,453 s on the shared machine). compare_wires found 210 nets that differ (101 added, 109 changed) and none outside the list, for both 1.1 revisions. The round swapped 33 cells (SS setup at 877 ps from -10.9 to +18.3 ps).
- Both 1.1 final databases equal run search-4's byte for byte, so the sign-off figures of run search-4 above are those of these databases.
- The 1.0 base's sign-off ended ``SIGNOFF PASS emt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, and all five of its own checks passed.
- The 1.0 speed grade's sign-off ended ``SIGNOFF PASS emt_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``; its shift and SLVT checks had passed, and its idle-power check was running.

- The 1.0 speed grade's idle-power check passed too, so all of its own checks passed.
- Both 1.1 sign-offs with ``--record`` started at 23:57 and 00:03 UTC. Every group that had ended by 00:12 passed (size, placement, structure, design, equiv, grid, parasitics, electrical, corners, slack, crossings, frozen, lvs and rtl on both, and exceptions, constrained, clocks and sdc on the 1.1 base).

The run's processes were stopped at about 00:12 UTC on 22 December, with every other job of the machine, while the 1.1 sign-offs ran. The make wrote no exit status and the 1.1 sign-offs gave no verdict, so this run is not the uninterrupted run that release 1.1 needs. The rows that its ``--record`` wrote for the 1.0 pair equal the committed ones.

Run release-1.1b (lost with its machine)
----------------------------------------

Run release-1.1b is the same command, ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``, in a clean clone of commit 215526c, from an empty build folder, with an empty HOME, started at 00:25 UTC on 22 December. Commits after 3d6bd91 change records and documents only. What it had shown by 04:16 UTC:

- Stage times in seconds: synth 110, floorplan 10, grid 113, scan 8, gplace 232, place 73, cts 290, groute 1,081, droute 5,427, eco 109, finish 201, so the frozen base's GDS came after 2 h 7 min. final.v and final.odb have the netlist-freeze checksums.
- The 1.1 stages in seconds: search_sources 1, search_synth 143, search_patch 147, search_place 159, search_route 1,286 (0 router violations, 274 markers over the die and none on listed nets, 0 held nets changed, the rounds of run search-4), search_finish 296, search_wires 59, search_eco_round1 112 (33 cells swapped, SS setup at 877 ps from -10.9 to +18.3 ps), search_eco_finish 200, search_eco_wires 39.
- Both 1.1 final databases and netlists equal run search-4's byte for byte; the SPEF files differ from search-4's only in the ``*DATE`` line. compare_wires found 210 nets that differ (101 added, 0 removed, 109 changed) of 54,137 regular and 2 special nets, none outside the list, for both 1.1 revisions.
- Verdicts, with the lock compared (the locked limits were in reach of the clone this time): ``SIGNOFF PASS emt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with all five own checks passing (update gate +25.2 ps, insertion 354.7 ps); ``SIGNOFF PASS emt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with its own checks passing; ``SIGNOFF PASS emt_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with floorplan, four-state reset, shift, SLVT and idle power passing; ``SIGNOFF PASS emt_eco_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with floorplan, four-state reset, shift and SLVT passing, while its idle-power check and gating report were still running.

The machine that held the run was replaced at about 04:20 UTC, with its cache folder, before the make ended. The make's exit status, the last own checks of the 1.1 speed grade and the rows that ``--record`` wrote were not seen, so this run is not the uninterrupted run that release 1.1 needs either.

Run release-1.1c: the release run
---------------------------------

Run release-1.1c is ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` in a clean clone of commit c8c494c, from an empty build folder, with an empty HOME, on the machine that replaced the one of run release-1.1b. Commits after 3d6bd91 change records and documents only, so the flow, constraints, configurations, patch and RTL are those of commit 3d6bd91. It started at 04:25:09 UTC on 22 December and ended at 06:47:58 UTC (2 h 22 min 49 s) with exit status 0, uninterrupted. This machine is faster than the earlier ones: the same stages took about half the time.

Stage times in seconds: synth 58, floorplan 6, grid 55, scan 5, gplace 105, place 40, cts 149, groute 507, droute 2,720, eco 72, finish 135, so the frozen base's GDS came after 1 h 4 min; then search_sources 0, search_synth 103, search_patch 85, search_place 119, search_route 746, search_finish 165, search_wires 29, search_eco_round1 69, search_eco_finish 121, search_eco_wires 23. The frozen base rebuilt has the netlist-freeze checksums:

::

   4b8c84f9a89d428421eca5419f13a74cce4a12c83ba35eed265d04c2e71159ed  build/emt/final.v
   94eed0ed356bee0ecf98834029c775cc747b1079b474eb7cd6a0d7ed714a44e4  build/emt/final.odb

The 1.1 databases of this run (not recorded in earlier runs, so not compared with them):

::

   a000e728736bd6b0f9d8df9f27b68f21e198197ab7c7abd171a45062019dd26e  build/emt/search/final.odb
   18e16eedbe8885917037822b4ac554c97d5405dacfb69c5e0fc7bc4949b837b9  build/emt/search/final.v
   083a10b4480d53b9864cf20c323d7334294b2f125f3ea7f2364665dc601f80f5  build/emt/search/eco/final.odb
   eb03591ecdbf008ccf1c49eee508667fe6bdb288f47329dfa77b4347cf2a5004  build/emt/search/eco/final.v

The patch report gives 12,373 endpoints compared and 216 changed in function, as in run search-patch. The route of the changed nets gave the rounds of runs search-3 and search-4:

::

   round 1: 211 nets routed, 0 obstructions, 0 router violations, 312 markers, 38 on listed nets
   round 1: 35 listed line ends extended, 276 markers, 2 on listed nets
   round 2: 2 nets routed, 2 obstructions, 0 router violations, 275 markers, 1 on listed nets
   round 2: 1 listed line ends extended, 274 markers, 0 on listed nets
   router violations in the last scratch route: 0
   held nets whose wires differ from the input: 0
   router check over the die: 274 markers, 0 of them on listed nets

``scripts/compare_wires.py`` against the frozen base, for the 1.1 base and again for the 1.1 speed grade:

::

   nets compared: 54137 regular, 2 special
   nets that differ: 210 (added 101, removed 0, changed 109)
   nets that differ outside the allowed list: 0

The Vt-swap round on the 1.1 base at 877 ps:

::

   round1 pass 1: 3 paths under 5.0 ps, 33 cells swapped, setup wns at SS 18.3 ps
   round1 pass 2: 0 paths under 5.0 ps, 0 cells swapped, setup wns at SS 18.3 ps
   cells swapped LVT to SLVT: 33 of 52474 standard cells (0.06%), 0 taken back for hold

Sign-off figures of the four revisions in this run, in func (shift has the same hold), from each run's report:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - revision
     - setup at SS, TT, FF (ps)
     - hold at SS, TT, FF (ps)
   * - 1.0 base (909 ps)
     - +20.9, +232.1, +289.7
     - +24.9, +13.8, +9.3
   * - 1.0 speed grade (877 ps)
     - +33.9, +213.1, +271.7
     - +24.9, +13.8, +9.3
   * - 1.1 base (909 ps)
     - +21.1, +233.0, +288.4
     - +27.3, +15.7, +9.4
   * - 1.1 speed grade (877 ps)
     - +18.3, +214.0, +270.4
     - +27.3, +15.7, +9.4

The 1.0 figures equal run freeze's, and the 1.1 figures equal run search-4's. The speed grades' ECO size is 0.063% (1.0) and 0.286% (1.1) of the frozen base's standard cells; workload power at TT 64.31, 65.93, 64.32 and 65.94 mW; static IR drop 0.90%, 0.93%, 0.90% and 0.93%.

Verdicts (the locked limits were in reach of the clone, so the lock was compared; record is not applicable under ``--record``):

::

   SIGNOFF PASS emt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_eco_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both 1.1 sign-offs passed bench (16 of 16 items, the patched RTL's SEARCH runs among them), gatesim (24 of 24 items on each final netlist), equiv (6 of 6), frozen (5 of 5), lvs, routing, drc and mutants (29 of 30 in all and 20 of 20 in control; the survivor is the counter SRAM's write enable stuck at 1, whose reason is given above). Own checks, all passing:

::

   1.0 base:                 pass check-floorplan, check-xreset, check-shift, check-slvt, check-idle
   1.0 speed grade:          pass check-shift, check-slvt, check-idle
   1.1 base:                 pass check-floorplan, check-xreset, check-shift, check-slvt, check-idle
   1.1 speed grade:          pass check-floorplan, check-xreset, check-shift, check-slvt, check-idle
   1.1 base shift PASS: 9417 flops in chains of 476 1277 1277 1277 1278 1277 1277 1278, polarity TIIITIIT (I inverted, T true), 2048 bits checked
   1.1 base xreset PASS (rtl) and PASS (netlist): no control output unknown from the third edge of reset on
   1.1 base slvt PASS: SLVT 0 of 52474 standard cells, 0.00%; 1.1 speed grade: 33 of 52474, 0.06%
   1.1 base idle PASS: idle 1.136 mW over full load 14.399 mW is 7.9%; 1.1 speed grade: 1.168 of 14.431 mW, 8.1%

The gating report at SS gives the update gate, the tightest root gate, +25.2 ps (1.0 base), +25.5 ps (1.1 base) and +58.2 ps (1.1 speed grade), and a mean register arrival of 354.7 ps on the frozen base and 354.9 ps on the 1.1 pair. The ``--record`` rows of the 1.1 configurations are in runs/signoff.csv; the rows of the 1.0 pair that it wrote equal the committed ones.

After the make, ``signoff run signoff/emt_search.toml --release -j 7 -D build_dir=build/emt`` and the same with ``signoff/emt_eco_search.toml`` ran side by side in the same clone on the same build, against the rows just written (1,234 s and 1,221 s, exit status 0):

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS emt_search: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS emt_eco_search: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routed layout of the 1.1 base and of the 1.1 speed grade (``final.png`` of each) equals ``search-3.png`` byte for byte.

``make views THREADS=8`` then wrote the hand-off views of all four revisions in the same clone (998 s, exit status 0), each corner's timing model in a session of its own: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode. The 1.1 base's abstract LEF equals the 1.0 base's byte for byte, and the 1.1 speed grade's equals the 1.0 speed grade's, with the checksums of run search-4:

::

   f29722dec07ca04465fea5fd227bd36147b7014f1fe0df412cd757bf4d68590b  build/emt/views/emt.lef
   164aeec9d1e4d084e0be89a1c75c2e4736a3c7ea7a65d521f3f7c13df993a222  build/emt/eco/views/emt.lef
   f29722dec07ca04465fea5fd227bd36147b7014f1fe0df412cd757bf4d68590b  build/emt/search/views/emt.lef
   164aeec9d1e4d084e0be89a1c75c2e4736a3c7ea7a65d521f3f7c13df993a222  build/emt/search/eco/views/emt.lef
