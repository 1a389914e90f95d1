Runs
====

Each row is one run of the flow that decided something. Slack is setup slack at the slow corner (SS, 0.63 V, 100 C) in func, with the SDC's 5% derates, 10% on the macros and the 27.3 ps uncertainty. Placed runs use ideal clocks and parasitics estimated from placement, so hold, overflow and DRC do not apply yet (n/a). Area is the core area, with utilization counting standard cells, taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 10 10 8 8 8 22

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - place-1
     - 842a7a1
     - detailed placement
     - -69.9
     - -2,429
     - n/a
     - n/a
     - n/a
     - 252.7 x 211.7 um, 47,361 cells
   * - place-2
     - 587c51c
     - detailed placement
     - +86.9
     - 0
     - n/a
     - n/a
     - n/a
     - 254.4 x 211.7 um, 53.7%, 48,558 cells
   * - route-trial-0
     - working copy before 842a7a1
     - global route
     - -157.3
     - -28,028
     - +5.2 (FF)
     - 0
     - n/a
     - placement of that RTL, clock insertion 540 ps at SS
   * - first-pass
     - 587c51c
     - GDS and the whole sign-off
     - -16.0
     - -169
     - -14.0 (SS)
     - 0
     - 0 (router), DRC deck passes
     - 254.4 x 211.7 um core, 55.1%, 56,831 cells
   * - postroute-trial
     - 587c51c
     - repair on the routed database, stopped
     - -16.0 before
     - -169 before
     - n/a
     - n/a
     - 1,977,693 after the first rerouting iteration
     - not in the flow; described in the first-pass record
   * - second-pass
     - 587c51c
     - GDS and the whole sign-off, from a clean clone of 23859e1
     - -10.8
     - -124
     - -1.3 (FF)
     - 0
     - 0 (router), DRC deck passes
     - 254.4 x 211.7 um core, 55.5%, 60,400 cells
   * - second-pass-eco
     - 587c51c
     - eco, finish and the whole sign-off on second-pass's build, with the scripts of 64d1a03
     - +9.9
     - 0
     - +5.5 (FF)
     - 0
     - 0 (router), DRC deck passes
     - 254.4 x 211.7 um core, 55.5%, 60,408 cells
   * - third-pass
     - 4104659
     - GDS and the whole sign-off in one command from an empty folder, at 355fb4f; clocks fails
     - +12.8
     - 0
     - +9.2 (FF)
     - 0
     - 0 (router), DRC deck passes
     - 254.4 x 211.7 um core (fixed), 54.5%, 52,734 cells
   * - third-pass-eco1
     - 4104659
     - speed grade round 1 (Vt swap) on third-pass, at 877 ps, and its sign-off; clocks fails
     - +8.5 (flow)
     - 0
     - +9.2 (FF)
     - 0
     - 0 (router), DRC deck passes
     - as third-pass, 17 cells to SLVT

   * - fourth-pass
     - 4104659
     - GDS and the sign-off of both revisions in one command from an empty folder, at 54f2a7d; routing fails, clocks by its stale pending row
     - +20.9
     - 0
     - +9.3 (FF)
     - 0
     - 0 (router); the routing check fails on one M4 spacing to VDD; DRC deck passes
     - 254.4 x 211.7 um core (fixed), 54.4%, 52,373 cells
   * - fourth-pass-eco1
     - 4104659
     - speed grade round 1 (Vt swap) on fourth-pass, at 877 ps, in the same command
     - +33.9
     - 0
     - +9.3 (FF)
     - 0
     - as fourth-pass
     - as fourth-pass, 33 cells to SLVT

   * - freeze
     - 4104659
     - GDS and the sign-off of both revisions in one command from an empty folder, at e320bec; SIGNOFF PASS for both; netlist freeze
     - +20.9
     - 0
     - +9.3 (FF)
     - 0
     - 0 (router), routing, DRC and LVS checks pass
     - 254.4 x 211.7 um core (fixed), 54.4%, 52,373 cells
   * - freeze-eco1
     - 4104659
     - speed grade round 1 (Vt swap) on the frozen base, at 877 ps, in the same command; SIGNOFF PASS
     - +33.9
     - 0
     - +9.3 (FF)
     - 0
     - as freeze
     - as freeze, 33 cells to SLVT
   * - search-1
     - 2047ab9 (1.1 patch)
     - release 1.0 pair rebuilt from an empty folder at 5bcedd9 with the freeze checksums and SIGNOFF PASS for both; release 1.1 patch placed, route of the changed nets failed
     - -676.4 (trial of the failed route)
     - -7,527 (trial)
     - passes (trial)
     - n/a
     - 8 (router) at new cells' pins, 58 markers on listed nets
     - as freeze, 142 cells added and 111 removed by the patch
   * - search-patch
     - 4104659 with eco/search.patch at fcdfcd3
     - release 1.1 patch placed on the frozen base (placement parasitics); no repair in the flow
     - -51.8
     - -321
     - n/a
     - n/a
     - n/a
     - as freeze, 96 cells added, 0 removed
   * - search-route
     - 2047ab9 (1.1 patch)
     - route of the first patch's 291 nets with every other net held, in the development build
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router), 0 markers on listed nets, 0 held nets changed
     - as search-1
   * - search-2
     - 2047ab9 (1.1 patch)
     - keyed patch with the repair, placed and routed in the development build; route failed, trial sign-off of the rejected database
     - +21.1 (trial)
     - 0 (trial)
     - +9.4 (FF, trial)
     - n/a
     - 1 (router), a short at the pin of place8196 resized to BUFx12f
     - as freeze, 96 cells and 5 buffers added, 16 resized
   * - search-3
     - 2047ab9 (1.1 patch)
     - as search-2 without the widest buffers, made by hand with the stage scripts of 5bda469; routed clean, partial sign-off (frozen, routing, LVS, slack, electrical, equivalence, placement pass)
     - +21.1
     - 0
     - +9.4 (FF)
     - n/a
     - 0 (router), 0 markers on listed nets; routing and LVS checks pass, DRC not run
     - as freeze, 96 cells and 5 buffers added, 16 resized, 210 nets rerouted
   * - search-4
     - 2047ab9 (1.1 patch)
     - both 1.1 revisions through make at eight threads (stage scripts of fc89112) on search-1's frozen base; every sign-off check of both passes but record (no 1.1 rows yet)
     - +21.1 (base), +18.3 (speed grade, 877 ps)
     - 0
     - +9.4 (FF)
     - n/a
     - 0 (router), 0 markers on listed nets; routing, DRC and LVS checks pass
     - as freeze; base: 101 cells added, 16 resized; speed grade: 49 resized (0.29%); 210 nets rerouted
   * - release-1.1 (clean clone of fc89112, stopped)
     - 2047ab9 (1.1 patch)
     - frozen base rebuilt with its checksums, then stopped at 20:40 UTC, since run search-4 showed its 1.1 own checks would fail (fixed in 3d6bd91)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as freeze
   * - release-1.1 (clean clone of 3d6bd91, stopped)
     - 2047ab9 (1.1 patch)
     - make signoff of all four revisions; 1.0 pair SIGNOFF PASS again, both 1.1 databases equal to search-4's byte for byte; stopped at 00:12 UTC with the machine's other jobs during the 1.1 sign-offs, no verdict for them
     - as search-4
     - 0
     - as search-4
     - n/a
     - as search-4
     - as search-4
   * - release-1.1b
     - 2047ab9 (1.1 patch)
     - make signoff of all four revisions in a clean clone of 215526c; all four gave SIGNOFF PASS, both 1.1 databases equal to search-4's; lost with its machine before the 1.1 speed grade's last own checks and the make's exit status
     - as search-4
     - 0
     - as search-4
     - n/a
     - as search-4
     - as search-4
   * - release-1.1c
     - 2047ab9 (1.1 patch)
     - make signoff of all four revisions in a clean clone of c8c494c, uninterrupted, exit status 0 in 2 h 23 min; frozen checksums; SIGNOFF PASS for all four with every own check; --release on both 1.1 configurations SIGNOFF PASS (30 passed each)
     - +21.1 (1.1 base), +18.3 (1.1 speed grade, 877 ps)
     - 0
     - +9.4 (FF)
     - n/a
     - 0 (router), 0 markers on listed nets; routing, DRC and LVS checks pass
     - as freeze; base: 101 cells added, 16 resized; speed grade: 49 resized (0.29%); 210 nets rerouted, none outside the list
   * - fast-1
     - 2047ab9 (1.1 patch)
     - development build from an empty folder (base and 1.1 pair at their release checksums), the 1.20 GHz estimate, round 1 (Vt swap) and finish at commit 4a66521; SIGNOFF PASS with emt_fast_search.toml (29 passed) and every own check
     - +7.9 (833 ps)
     - 0
     - +9.4 (FF)
     - n/a
     - 0 (router); routing, DRC and LVS checks pass
     - as freeze; 101 cells added, 192 resized (0.56%), 196 of them SLVT swaps; 210 nets differ from the frozen base, all of them the 1.1 patch's
   * - release-1.2
     - 587c51c, 2047ab9 (1.1 patch)
     - make signoff of all five revisions in a clean clone of 2ba4f49, uninterrupted, exit status 0 in 2 h 40 min; every recorded checksum met; SIGNOFF PASS for all five with every own check, idle power at each revision's own period; runs/signoff.csv rewritten equal; --release on emt_fast_search.toml SIGNOFF PASS (30 passed)
     - +20.9 (1.0 base), +33.9 (1.0 speed grade), +21.1 (1.1 base), +18.3 (1.1 speed grade), +7.9 (1.20 GHz)
     - 0
     - +9.3 (FF, 1.0), +9.4 (FF, 1.1 and 1.20 GHz)
     - n/a
     - as the runs that made each revision
     - as those runs
   * - spare-1
     - 587c51c, 2047ab9 (1.1 patch)
     - the 1.3 base at 44c4282: 53 spare groups (689 spares, 53 TIELOx1) in free sites of the 1.1 base, tie nets routed with every other wire held in the fourth placement; only the 53 tie nets differ from the 1.1 base; SIGNOFF PASS (--record) with every own check
     - +21.1
     - 0
     - +9.4 (FF)
     - n/a
     - 0, 274 router markers as the base
     - 53,862 um², 54.61% (742 spares and tie cells among 53,216 cells)
   * - metal-0
     - 587c51c, 2047ab9 and 60457c6 (1.3 metal patch)
     - first route of the metal revision, on the nearest free spares with no buffer: the electrical check failed on slew at SS, 0.336 ns against 0.32 ns at six pins of main_set[3]'s output net, whose new branch ran 38.7 um to spare_g02_oai21_1; the sign-off was stopped there, with the slack check and the checks before it passed
     - slack check passed, figure not kept
     - 0
     - slack check passed
     - n/a
     - not reached
     - as spare-1
   * - metal-1
     - 587c51c, 2047ab9 and 60457c6 (1.3 metal patch)
     - the 1.3 metal revision at 44c4282: FULL set and ID 0x454D5402 on 17 spares, 57 nets routed again, new wires on M2 to M4, layers M1 to M6 and V1 to V5 changed; SIGNOFF PASS (--record) with every own check
     - +21.1
     - 0
     - +9.0 (FF)
     - n/a
     - 0, 274 router markers as the base
     - as spare-1
   * - release-1.3a
     - 587c51c, 2047ab9 (1.1 patch) and 60457c6 (1.3 metal patch)
     - make signoff of all seven revisions in a clean clone of 955a054 from an empty folder: all seven databases at their recorded checksums (the 1.3 base's tie route through the same four placements); SIGNOFF PASS for the base and the 1.0 speed grade with their own checks, runs/signoff.csv rewritten equal, SIGNOFF PASS for the 1.1 pair with their own checks; stopped at 15:09 during the next two sign-off runs; with the own checks beside the command (commit 72a2b77) the 1.3 base's sign-off on this run's database passed again (30 passed, every own check) in 51 min; the later sign-off runs, which that schedule starts only after every build, could not end within the working time, so not the release run
     - as the runs that made each revision
     - 0
     - as those runs
     - n/a
     - as those runs
     - as those runs
   * - metal-2
     - 587c51c with the 1.1, 1.3 metal and reply patches
     - the 1.3 metal revision with the reply mend, rebuilt on the 1.3 base at its recorded checksums: 20 spares (three for the mend), 64 nets routed again, new wires on M2 to M4, layers M1 to M6 and V1 to V5 changed; SIGNOFF PASS (--record, 29 passed) with every own check
     - +21.1
     - 0
     - +9.0 (FF)
     - n/a
     - 0, 274 router markers as the base
     - as spare-1
   * - reply-eco-1
     - 587c51c with the 1.1 and reply patches
     - the reply mend on the release 1.1 speed grade at 877 ps: OR5 and AOI22 in place of AO21 and NOR2 on reply_served's D pin, 23 nets routed, 25 nets differ from the grade; SIGNOFF PASS with every own check (the first run failed only the record check, for want of rows, and ran again with --record)
     - +18.5
     - 0
     - +9.4 (FF)
     - n/a
     - 0, 274 router markers as the base
     - as freeze
   * - reply-fast-1
     - 587c51c with the 1.1 and reply patches
     - the reply mend on the 1.20 GHz speed grade at 833 ps, by the same method: 34 nets routed, 36 nets differ from the grade; SIGNOFF PASS with every own check (the first run failed only the record check, for want of rows, and ran again with --record)
     - +16.3
     - 0
     - +9.4 (FF)
     - n/a
     - 0, 274 router markers as the base
     - as freeze

Records: `place-1 <place-1.rst>`_, `place-2 <place-2.rst>`_, `route-trial-0 <route-trial-0.rst>`_, `first-pass <first-pass.rst>`_, `second-pass <second-pass.rst>`_ (which holds second-pass-eco too), `third-pass <third-pass.rst>`_ (which holds third-pass-eco1 too), `fourth-pass <fourth-pass.rst>`_ (which holds fourth-pass-eco1 too), `freeze <freeze.rst>`_, `the speed grade's rounds <speed-grade.rst>`_ (freeze-eco1), `the ECO's size <eco-estimate.rst>`_, `release 1.1 <search-eco.rst>`_ (search-1 to search-4 and release-1.1 to release-1.1c), `the release 1.1 patch <search-patch.rst>`_ (search-patch), `the routing of release 1.1's patch <search-route.rst>`_ `the 1.20 GHz speed grade <fast-speed-grade.rst>`_ (fast-1) `release 1.2 <release-1.2.rst>`_ (release-1.2) `release 1.3 <release-1.3.rst>`_ (spare-1, metal-0, metal-1 and release-1.3a, with the spare map ``metal-1-spares.png`` and the routed layout of the metal revision ``metal-1.png``) and `the reply mend <reply-mend.rst>`_ (metal-2, reply-eco-1 and reply-fast-1, with the routed layout of metal-2 ``metal-2.png``). The placed layout of place-2 is ``place-2.png``, and the routed layouts of first-pass, second-pass-eco, third-pass, fourth-pass and freeze are ``first-pass.png``, ``second-pass.png``, ``third-pass.png``, ``fourth-pass.png`` and ``freeze.png``, and that of the release 1.1 base of search-3 is ``search-3.png``, which the 1.1 pair of release-1.1c gives again byte for byte.

The sign-off figures, open work and known weaknesses of releases 1.0 and 1.1 are gathered in `the history of releases 1.0 and 1.1 <history.rst>`_.

From first-pass on, slack and hold are the sign-off command's, on the routed database with its own extraction, in each mode and corner alone; TNS is the sum of the failing endpoints' slack at SS in func.
