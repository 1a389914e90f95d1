The reply mend after a core reset
=================================

Releases 1.0 to 1.2 and the 1.3 base could acknowledge a statistics read or a COMMAND write during a core reset. The read returned the previous read's value, and the command ended ABORTED without reaching the core. The mend (``eco/reply.patch``) is carried by three revisions: the 1.3 metal revision (run metal-2, on spare cells) and both speed grades with SEARCH (runs reply-eco-1 and reply-fast-1, as functional ECOs on their routed databases). The released databases are not changed.

Cause
-----

A core reset sets the request acknowledge of the bridge (``u_host.u_bridge_core.request_ack``) to 1 whether or not a request is up, and the first core_clk edge after the reset lowers it again when none is seen. The register side sees that pulse two or three reg_clk edges late through its synchronizer. reply_served, the flag that tells an answer from such a pulse, was loaded with the internal reset at every edge with the acknowledge low, so it read 1 again one core_clk cycle after the pulse. A request that the register side raised just before the pulse reached it was then taken as served, with reply_value still holding the previous statistics word. A COMMAND write set the register side's expecting flag in the same way, and STATUS recorded ABORTED when READY fell.

The completion handshake was checked for the same pattern. Its level has no reset, its words load only with the level low, and no new command is taken while the level or its acknowledge is up, so it has no such pulse.

Fix
---

reply_served now loads ``core_rst_n & (reply_served | cmd_start | stat_start)`` while the acknowledge is low. A reset clears it, and only a request that the core takes sets it again. It therefore changes only at an edge at which the acknowledge rises or one cycle before, and stays still while the register side can read it. The crossing reason of the reply words in the three new sign-off configurations states this.

Test
----

The bench run ``+test=core_reset_window`` takes the place of ``+test=core_reset`` (seed 1, the same clocks) and runs it first. It then gives 101 core resets of about 3.3 core_clk cycles, with keys offered in every cycle, and raises an access at each offset from -5.0 to +15.0 ns from core_rst_n falling in 200 ps steps, statistics reads of HITS_MAIN and SEARCH writes in turn. Before each read, COMMANDS is read, and HITS_MAIN is let grow beyond its value, so the previous word can never pass. An access raised after the internal reset started must wait for READY, a read must return HITS_MAIN's count after initialisation (0), and a SEARCH must end NOT_FOUND with one key slot.

.. list-table::
   :header-rows: 1

   * - sources
     - core_reset_window, seed 1
     - other runs
   * - release 1.1 and 1.3 metal patches, without the mend
     - BENCH FAIL, 42 errors: 12 of 51 reads returned the previous COMMANDS value, 10 SEARCH writes acknowledged before READY and ended ABORTED
     - 11 pass
   * - the same with the mend
     - BENCH PASS
     - 11 pass, 12 runs in 21 s
   * - release 1.1 patch alone, without and with the mend
     - 42 errors, then BENCH PASS
     - 11 pass

Seeds 2 to 5 and reg_clk periods of 4.97 and 5.03 ns failed without the mend (36 to 43 errors) and passed with it. These runs were made with Verilator on the bench copies alone, outside the sign-off command, whose bench, coverage, mutant and gate-level runs in each configuration below passed with the new run in place.

Layout
------

The metal revision takes the mend on free spares of the 1.3 base. ``scripts/metal_patch.py`` finds the take as the one net near the bridge's registers for which the new term matches the new synthesis (``_28557_``, two loads), and puts an INV, a NAND2 and an OA21 in front of reply_served's D pin. The three spares lie within 1.7 um of their logic (groups g49 and g04). The edited base equals the new synthesis on all 9,502 registers and outputs over 4,096 patterns. With the release 1.3 change, the revision now uses 20 spares (17 in metal-1), and 64 nets change their pins (57 in metal-1). ``flow/search_route.tcl`` routed 61 of them in one round in 291 s, with new wires on M2 to M4, and the check over the die found 274 markers, none on a listed net. The layers that differ from the 1.3 base are the same as metal-1's, M1 to M6 and V1 to V5.

Each speed grade takes the mend by the release 1.1 method (``flow/reply.mk``). ``scripts/search_patch.py`` compares the grade's own netlist with the synthesis of the release 1.1 sources with the mend, finds one endpoint changed in function (reply_served's D pin), and replaces its AO21 and NOR2 with an OR5 and an AOI22. ``flow/search_eco.tcl`` places the two cells with every other cell locked, timed at the grade's period with its SLVT cells, and ``flow/search_route.tcl`` routes only the nets whose pins changed. Against each grade's released database only the allowed nets differ (25 and 36).

.. list-table::
   :header-rows: 1

   * - figure
     - metal-1
     - metal-2
     - 1.14 GHz, release 1.1
     - reply-eco-1
     - 1.20 GHz, release 1.2
     - reply-fast-1
   * - period
     - 909 ps
     - 909 ps
     - 877 ps
     - 877 ps
     - 833 ps
     - 833 ps
   * - setup WNS at SS, TT, FF (ps)
     - +21.1, +231.6, +287.4
     - +21.1, +231.6, +287.4
     - +18.3, +214.0, +270.4
     - +18.5, +218.0, +270.4
     - +7.9, +187.8, +246.5
     - +16.3, +194.0, +246.5
   * - hold WNS at SS, TT, FF (ps)
     - +27.4, +15.8, +9.0
     - +27.4, +15.8, +9.0
     - +27.3, +15.7, +9.4
     - +26.7, +15.2, +9.4
     - +27.3, +15.7, +9.4
     - +26.9, +15.4, +9.4
   * - cells added, removed, resized against the frozen base
     - 0 of the 1.3 base
     - 0 of the 1.3 base
     - 101, 0, 49
     - 103, 2, 51
     - 101, 0, 192
     - 103, 2, 199
   * - ECO size against the frozen base
     - 1.64%
     - 1.64%, no cell changed
     - 0.29%
     - 0.30%
     - 0.56%
     - 0.58%
   * - power at TT, static IR drop
     - 64.33 mW, 0.90%
     - 64.33 mW, 0.90%
     - 65.94 mW, 0.93%
     - 65.94 mW, 0.93%
     - 67.80 mW, 0.97%
     - 67.80 mW, 0.97%

The release columns come from runs/signoff.csv of runs release-1.2 and metal-1.

Verdicts
--------

Each revision was signed off with ``make signoff-metal-only``, ``signoff-reply-eco-only`` or ``signoff-reply-fast-only`` at eight threads and up to seven sign-off jobs, with ``SIGNOFF_FLAGS=--record``, on the sources of commit 293298a:

.. code-block:: text

   SIGNOFF PASS emt_metal_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_reply_eco_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_reply_fast_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench passed 16 of 16 runs in the reply configurations, and the mutant check passed with one survivor (a stuck write enable of the counter macro, ``u_update.count_write``). Every own check passed on each: floorplan, four-state reset on RTL and netlist, scan shift through every chain, SLVT (0%, 0.06% and 0.37%), idle (1.138 of 14.403 mW, 1.169 of 14.916 mW and 1.218 of 15.696 mW, 7.9%, 7.8% and 7.8%), and the gating report (update gate +22.0, +60.8 and +16.3 ps at SS, insertion 355.1, 354.9 and 354.9 ps). The first sign-off runs of the two speed grades, without ``--record``, gave 29 passed and failed only the record check, because runs/signoff.csv had no rows for the new configurations. In the first run of the 1.20 GHz grade the idle check also failed, because the ``--record`` run started beside it used the same check folder and removed its activity file; run alone, it passed.

The repair of ``flow/search_eco.tcl`` keeps a 20 ps margin with placement parasitics, and resized 6 cells of the 1.14 GHz grade and 10 of the 1.20 GHz grade beyond the mend's two (WNS -35.1 to -32.2 ps and -21.3 to -10.4 ps before the route). On the 1.20 GHz grade one of them went from SLVT back to LVT (``place7624``, BUFx2 to BUFx4f), so that grade has 195 SLVT cells, and its setup at SS rose from +7.9 to +16.3 ps. Each route took two rounds (four router violations in the first round of the 1.20 GHz grade), and the router check over the die ended with 274 markers, none on a listed net.

``make reply-views`` wrote both grades' views. Their abstract LEFs equal the release 1.1 speed grade's byte for byte (sha256 164aeec9d1e4d084…). The lock and logic checks of the six configurations whose databases are unchanged (``--only lock,logic`` on emt, emt_eco, emt_search, emt_eco_search, emt_fast_search and emt_spare_search) passed with the planned size of 47,000 cells, whose bound of 70,500 holds every synthesized netlist (49,278 to 49,335 cells).

``signoff run CONFIG --release`` then passed on all three databases, each with its own ``--out``: SIGNOFF PASS emt_metal_search, emt_reply_eco_search and emt_reply_fast_search, 30 passed each (the record check against the rows just written among them).

CI trials of commits 293298a and 8cfa1aa on clean clones with an empty HOME (``.ci/run``), which now also run the lock, design, bench, coverage and mutant checks of the mended speed grades' sources, gave 5 passed, 0 failed in 15 and 10 minutes.

From commit 5a48234 one script, ``scripts/patch_sources.sh``, makes the patched sources of the metal revision and of the mended grades. Rebuilt with it, the sources and design descriptions were identical, so every later stage kept its signed-off result.

Not done
--------

- The whole ``make signoff`` of all nine revisions from an empty folder has not run with the mend. Each new revision was built in this folder after the six databases it rests on came out at their recorded checksums (base 4b8c84f9…/94eed0ed…, 1.0 speed grade e02c5e0a…/5b133197…, 1.1 base 18e16eed…/a000e728…, 1.1 speed grade eb03591e…/083a10b4…, 1.20 GHz d8520490…/db4cd370…, 1.3 base 44c4baf9…/396aa0cf…).
- The bench accepts ABORTED for a SEARCH raised before the third core_clk edge after core_rst_n falls, because the ports do not show whether the core took it. Three such writes ended ABORTED without the mend where the mend runs them. No SEARCH of the sweep ended FOUND, so that allowed outcome is not exercised, and the read after a reset is always 0.
- ID does not tell a mended speed grade from a released one (0x454D5401 in both).
