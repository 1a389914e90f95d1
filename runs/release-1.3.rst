Release 1.3
===========

Release 1.3 adds two revisions to the five of release 1.2, which it leaves as they were. The 1.3 base is the release 1.1 base with spare cell groups, made as an all-layer change for the next tape-out of the base SKU. The 1.3 metal revision is the first change on those spares in the metal and via layers alone. Its function is new in the *Eridanus-EMT interface* (Registers, and Result codes): an INSERT that ends FULL reports the key's main-table set, and ID reads 0x454D5402.

The figures below come from runs spare-1 and metal-1, made with ``make`` at THREADS=8 in the build folder that run release-1.2 had left, on the stages that their inputs' checksums called for. Every stage of both revisions is unchanged at commit 44c4282, whose flow made them. Run release-1.3a (below) built all seven revisions again from an empty folder at commit 955a054 and met every checksum that these runs and the earlier releases recorded. It did not reach the sign-off of the later revisions, so the uninterrupted run of all seven that the release needs is still to be made, and v1.3 is not tagged.

The 1.3 base (run spare-1)
--------------------------

``flow/spare_route.sh`` places the groups (``flow/spare.tcl``) and routes their tie nets with every other wire held (``flow/search_route.tcl``, the release 1.1 method). ``scripts/spare_sites.py`` chose 53 sites on the 1.1 base: 47 cover every logic cell within 20 um, and six stand beside the registers of u_host, u_update and u_select. 18 groups lie beside logic with less than 60 ps of setup slack at SS and have x2 cells. The groups hold 689 spares and 53 TIELOx1, and took the place of 773 of the base's 117,520 fill and decap cells. No cell of the base moved.

The first placement gave each spare at least two free M2 tracks over its pins. The tie route still left markers on tie nets, nearly all at XOR2 cells, whose inputs the router reached across a held M2 wire (shorts on M2, for example ``net7257`` against ``spare_g31_tie`` at (35.203, 91.440)). XOR2 spares now need three free tracks (a trial that asked three of every spare still left 217 spares short after 13 legalization passes, so the rule is kept to XOR2), and ``flow/spare_route.sh`` places the spares again away from each spot where an attempt left a marker on a tie net. The fourth attempt routed clean.

.. list-table::
   :header-rows: 1

   * - attempt
     - spots avoided
     - markers on tie nets after the last round
     - time
   * - 1
     - 0
     - 14
     - 689 s
   * - 2
     - 14
     - 9
     - 494 s
   * - 3
     - 23
     - 2
     - 460 s
   * - 4
     - 25
     - 0 (16 corner markers mended by extending line ends)
     - 300 s

The stage took 2,317 s with the placements. The router's check over the die then found 274 markers, none on a tie net, and the finished database has the same 274 after fill, the count of tiling markers that the base has carried since run freeze. Against the 1.1 base only the 53 tie nets differ (``make spare-wires``: 54,190 nets compared, 53 added, none changed outside the list), so every clock net keeps its wires. The tie wires use M2 to M6.

``make spare-report`` reads the finished database:

::

    kind   spares  free  used
    AO21   53      53    0
    AOI22  53      53    0
    BUF    53      53    0
    INV    106     106   0
    NAND2  106     106   0
    NOR2   106     106   0
    OA21   53      53    0
    OAI21  53      53    0
    OAI22  53      53    0
    XOR2   53      53    0
    all    689     689   0

    largest Manhattan distance from a logic cell to the nearest spare of each kind
    AO21 27.59, AOI22 28.46, BUF 28.92, INV 27.35, NAND2 27.54, NOR2 27.38,
    OA21 28.70, OAI21 28.67, OAI22 27.92, XOR2 28.13 um
    spare report: 53 groups, 689 spares, 53 tie cells, 0 used, largest distance to a free BUF 28.92 um (limit 30 um), result: PASS

Each tie cell drives the 30 inputs of its group. The largest distance lies at clkload58, a clock load cell in the north-west region. Of the 53,216 placed standard cells, 742 are spares and their tie cells, so the count that is compared with the planned size is 52,474.

Trial mapping. ``make spare-trial`` mapped both changes of the metal revision onto the placed spares (``scripts/metal_patch.py`` on the 1.1 netlist, ``flow/metal.tcl`` with ``METAL_TRIAL=1``) and timed them at SS with placement parasitics. The FULL term after the done registers left the completion registers 385.4 ps or more (from 425.4 to 457.0 ps before), and the ID change left the read data registers 1,588.4 ps. The worst slack of the design stayed at -3.1 ps under that estimate, the same before and after. The trial ran on the spare placement that the tie route then kept (the database before routing), so the groups that the metal revision uses were timed where they stand, but the result did not feed back into the choice of sites. The D path of done_set, into which the FULL term might have gone, is not touched.

Sign-off of the 1.3 base: ``signoff run signoff/emt_spare_search.toml`` passed every check but record, which had no row for the new configuration, and the own checks passed. With ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 base (release-1.1c)
     - 1.3 base (spare-1)
   * - setup WNS at SS, TT, FF (ps)
     - +21.1, +233.0, +288.4
     - +21.1, +231.5, +288.3
   * - hold WNS at SS, TT, FF (ps)
     - +27.3, +15.7, +9.4
     - +27.3, +15.7, +9.4
   * - cells added, resized against the frozen base
     - 101, 16
     - 843, 16
   * - eco_touched_pct (limit 4)
     - 0.22, from its figures (its configuration has no such goal)
     - 1.64
   * - power at TT, static IR drop
     - 64.32 mW, 0.90%
     - 64.32 mW, 0.90%
   * - clock insertion at SS
     - 354.9 ps
     - 355.0 ps

Shift mode has the same hold and at least 5.93 ns of setup. ``signoff run signoff/emt_spare_search.toml --record`` gave SIGNOFF PASS (29 passed, antenna, rebuilt, levels and faults not applicable) and wrote the configuration's 22 rows of runs/signoff.csv. The own checks passed: floorplan, four-state reset on RTL and netlist, scan shift through every chain, SLVT 0 of 53,216 cells, idle 1.137 of 14.400 mW (7.9%), and the gating report (update gate +24.9 ps at SS, insertion 355.0 ps). The 843 added cells are the 101 of the release 1.1 patch and the 742 spares and tie cells.

The metal revision (run metal-1)
--------------------------------

``scripts/metal_patch.py`` compares the 1.3 base netlist with the synthesis of the metal revision's RTL. It finds the ID decode as the only net of the base that equals reg_addr[15:2] == 0 on all 16,384 addresses (``_28108_``, three loads), and the read data load as the net near the D pins of reg_rdata[1:0] for which the flipped D matches the new synthesis (``_28090_``). It writes the edits for ``flow/metal.tcl`` and checks them by simulation: every register's D pin and every output of the edited base equals the new synthesis on 4,096 random patterns (9,502 compared, none differing). A first version moved every load of the done_set registers, their own hold path too, and the same check then found the eight done_set registers differing.

The change on the netlist:

- FULL decode: NOR2(done_code[0], done_code[1]), INV(done_code[3]), NOR2(done_code[2], that), NAND2 of both, from the inverted register outputs.
- SET: on each bit, an OAI21 (7 bits) or an OA21 (1 bit) adds the FULL term to the done_set value where it enters the completion side, after the hold buffers that the base put there. The register's own hold path and the scan chain keep the registered value.
- ID: NAND2 and INV give the ID-read term, and an XOR2 on the D net of each of reg_rdata[0] and reg_rdata[1] flips the bit.

``flow/metal.tcl`` takes for each edit the free spare of its kind nearest the logic that it joins. With placement parasitics, four of the new branches on main_set outputs gave a slew above 256 ps (80% of the libraries' 320 ps limit) at the spare's pin. The slowest, set_3/A2 on main_set[3] at 338.5 ps, takes its net through the free buffer nearest the register (spare_g07_buf_1, 3.3 um away). The other three, at 294.6, 275.0 and 265.0 ps, had no free buffer within 12 um. A first route without that buffer (run metal-0) failed the slew check at SS on main_set[3]'s net (0.336 ns against 0.32 at six pins), and the routed slews of the other three stayed under the limit.

The change takes 17 spares: NOR2 2, INV 2, NAND2 2, OAI21 7, OA21 1, XOR2 2 and BUF 1, in groups g02, g06, g07, g21, g36, g41, g48, g49 and g51. No cell is added, removed, moved or resized. 57 nets change their pins: 17 new nets, 37 nets that gain or lose pins (among them the nine tie nets of the groups used), and three nets whose only load moved, whose inverters now drive nothing. ``flow/search_route.tcl`` routed 54 of them in one round in 239 s, with new wires held to M2 to M4 (``ROUTE_TOP_LAYER=M4``). The 18 corner markers of the first check were mended by extending line ends, and the check over the die found 274 markers, none on a changed net. Against the 1.3 base only these 57 nets differ (``make metal-wires``), and every held net, the clock nets among them, keeps its wires.

Layers that differ: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6. The new wires lie on M2 to M4, with V1 onto the cell pins, whose M1 enclosures count as M1. M5, V5 and M6 change only where the old wires of three nets that are routed again whole were removed: ``_00209_`` (main_set[0]), ``_26951_`` and ``spare_g51_tie``. A respin of this change therefore pays for 11 masks. The frozen check of ``signoff/emt_metal_search.toml`` holds V6, M7, V7, M8, V8, M9 and V9 unchanged, with base_layers (every cell and fill cell in place), clock tree, pins, pin order, outline and placement.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 base (spare-1)
     - metal revision (metal-1)
   * - setup WNS at SS, TT, FF (ps)
     - +21.1, +231.5, +288.3
     - +21.1, +231.6, +287.4
   * - hold WNS at SS, TT, FF (ps)
     - +27.3, +15.7, +9.4
     - +27.4, +15.8, +9.0
   * - nets routed again
     - 263 against the frozen base
     - 57 against the 1.3 base
   * - wire length, vias
     - 497,346 um, 571,755
     - 498,460 um, 572,744
   * - power at TT, static IR drop
     - 64.32 mW, 0.90%
     - 64.33 mW, 0.90%

Shift mode has the same hold and at least 5.93 ns of setup. ``signoff run signoff/emt_metal_search.toml --record`` gave SIGNOFF PASS (29 passed, antenna, rebuilt, levels and faults not applicable) and wrote 21 rows of runs/signoff.csv. Its bench, gate simulation, equivalence with the new synthesis and comparison with the patched RTL passed. ``make metal-report`` finds exactly the 17 edited spares used and passes. The own checks passed: floorplan, four-state reset on RTL and netlist, scan shift through every chain, SLVT 0 of 53,216 cells, idle 1.138 of 14.403 mW (7.9%), and the gating report (update gate +24.9 ps at SS, insertion 355.1 ps). The first four ran while an interrupted earlier sign-off of this revision still wrote to the same folders, so they were run once more on their own afterwards, and passed again.

``runs/metal-1.png`` is the routed layout of the metal revision, from ``make metal-finish``. ``runs/metal-1-spares.png`` shows the spares of the metal revision over the logic density, free in green and used in red, with the macros and their halos in blue (``python3 scripts/spare_map.py build/emt/search/spare/metal/spares_dump.txt runs/metal-1-spares.png``).

Checksums
---------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - revision
     - final.v (sha256)
     - final.odb (sha256)
   * - 1.3 base (spare-1)
     - 44c4baf923f60b9c…
     - 396aa0cfa4e59822…
   * - 1.3 metal revision (metal-1)
     - bc7611ad1a711819…
     - 92a00ffcabb56618…

The 1.1 base that both start from is at its recorded a000e728…, and its route stage, run again in this build because ``flow/search_route.tcl`` gained the ``ROUTE_TOP_LAYER`` setting, wrote its routed database byte for byte as before (a56192e97a1ef457…). A second tie route of the 1.3 base, made by hand in a scratch folder from the same 25 spots (two of them listed twice), gave a different database (1ea3c7dc… against 60793aa5… for routed.odb), so the checksums above are still to be met in the run of all seven revisions.

Views
-----

``make spare-views metal-views`` wrote both revisions' views (each corner's timing model in a session of its own: TT 68 and 74 s, SS 58 and 64 s, FF 58 and 57 s, shift 46 and 41 s) to ``build/emt/search/spare/views`` and ``build/emt/search/spare/metal/views``. Both abstract LEFs equal byte for byte the 1.1 base's, written in the same build folder by ``make search-views`` (sha256 f29722dec07ca044…), so a top sees the same pins and obstructions. The 1.1 speed grade's LEF, written there too, came out at run release-1.1c's 164aeec9d1e4d084… and differs from these only by obstructions on SLVTN and SLVTP, the implant layers of the SLVT cells that the speed grades use.

CI trials of commits 85351d7 and 4dfd4a5 on clean clones with an empty HOME (``.ci/run``) gave 5 passed, 0 failed in 468 s and 465 s. They now also run the metal revision's lock, design, bench, coverage and mutant checks and the spare report's script test (22 cases). CI trials of 955a054 and 235a73a, beside run release-1.3a, gave 5 passed, 0 failed in 14 and 57 minutes, and of a8a0b15 on an idle machine in 13 minutes.

Run release-1.3a
----------------

Run release-1.3a is ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``, from an empty build folder in a clean clone of commit 955a054, with an empty HOME and a PATH of ``/usr/local/bin:/usr/bin:/bin``, started at 08:51 UTC on Dec 23 on a machine of 15 cores at 2.0 GHz. The frozen base's GDS was written at 10:48, after 1 h 57 min, of which the detailed route with its reroutes took 4,950 s (41 minutes in run release-1.2, on another machine). The later GDS files followed at 10:55 (1.0 speed grade), 11:29 (1.1 base), 11:36 (1.1 speed grade), 11:46 (1.20 GHz speed grade), 13:10 (1.3 base) and 13:28 (1.3 metal revision). The tie route of the 1.3 base took 4,747 s and went through the same four placements as run spare-1 (14, 23 and 25 spots avoided before attempts 2, 3 and 4), and the metal route took 525 s.

Every database came out at its recorded checksum, the two of release 1.3 among them:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - revision
     - final.v (sha256)
     - final.odb (sha256)
   * - 1.0 base, the frozen base
     - 4b8c84f9a89d4284…
     - 94eed0ed356bee0e…
   * - 1.0 speed grade
     - e02c5e0a3eb33d3a…
     - 5b133197d81fe5a3…
   * - 1.1 base
     - 18e16eedbe888591…
     - a000e728736bd6b0…
   * - 1.1 speed grade
     - eb03591ecdbf008c…
     - 083a10b4480d53b9…
   * - 1.20 GHz speed grade
     - d8520490de7c8404…
     - db4cd370258bf02d…
   * - 1.3 base
     - 44c4baf923f60b9c…
     - 396aa0cfa4e59822…
   * - 1.3 metal revision
     - bc7611ad1a711819…
     - 92a00ffcabb56618…

The tie route's routed database also came out at run spare-1's 60793aa5…, so the difference that the scratch route by hand showed (see Checksums) did not arise in the flow's own stage. The wire comparisons gave, as in runs spare-1 and metal-1, only the 53 tie nets against the 1.1 base and only the 57 changed nets against the 1.3 base, with 0 nets outside the allowed list.

The sign-off of the base (``SIGNOFF PASS emt: 28 passed``) and of the 1.0 speed grade (``SIGNOFF PASS emt_eco: 29 passed``) ended at 11:31 and 11:38, and their own checks passed by 12:02 (idle 1.137 of 14.388 mW and 1.169 of 14.906 mW, as in run release-1.2; gating report of the base as before, insertion 354.7 ps). Under ``--record`` the command wrote their rows of runs/signoff.csv again, and the file was still equal byte for byte to the committed one. The sign-off of the 1.1 base and the 1.1 speed grade started at 13:37 and gave ``SIGNOFF PASS emt_search: 29 passed`` and ``SIGNOFF PASS emt_eco_search: 29 passed`` at 14:19 and 14:20, and their own checks all passed by 14:53 (idle 1.137 of 14.398 mW and 1.168 of 14.915 mW, as in run release-1.2; insertion 354.9 ps). The sign-off runs of the later revisions had not started when their builds ended: in the schedule of commit 955a054 they start only once every build, the 1.3 metal revision's included, is done, two at a time. The rest of the run (the 1.20 GHz speed grade, then both 1.3 revisions, each about 70 minutes with its own checks on this machine) could not end within the working time that remained, so the run does not count as the release run. It was stopped at 15:09 (exit status 143), during the sign-off runs of the 1.20 GHz speed grade and the 1.3 base, which had not ended.

Schedule of ``make signoff``. With sign-off runs of about 70 minutes here, the schedule of commit 955a054 would have taken about 8 h 15 min. ``flow/signoff.mk`` now starts each sign-off as soon as its build is done, in two lanes beside the chain of builds, so that still no more than two sign-off runs share the machine and no sign-off run builds a stage while the chain builds another: lane 1 takes the base, the 1.1 base, the 1.20 GHz speed grade and the 1.3 base; lane 2 the 1.0 speed grade, the 1.1 speed grade and the 1.3 metal revision. The chain builds the 1.0 speed grade first, then the 1.1 pair, the 1.20 GHz speed grade and both 1.3 revisions. Each build leaves a mark (ok or failed) that its lane waits for, and a revision whose build failed is reported as not signed off. The builds themselves, and so every database, are as before. The new schedule was run with a stand-in for the sub-makes that logs each call: the calls came in the order above, and a failed build of the 1.3 base or a failed sign-off of the 1.1 base made the target fail with the other revisions still signed off. It has not yet run the whole real flow. ``signoff-only`` now also runs the own checks and the gating report while the sign-off command runs, since they read only the build folder and write to their own folders. That form ran for real once: ``make signoff-spare-only`` from a clone of commit 72a2b77 on the build folder of run release-1.3a (``--out build/signoff-spare-lanetest``, without ``--record``), beside the two sign-off runs of the 1.1 pair and a CI trial, took 51 minutes (13:40 to 14:31) and gave ``SIGNOFF PASS emt_spare_search: 30 passed`` (the record check 24 of 24 against the committed rows) with every own check passing (idle 1.137 of 14.400 mW, gating report with the update gate at +24.9 ps and insertion 355.0 ps, as in run spare-1). From the times of run release-1.3a, the whole target should now end after about 6 hours on this machine.

Not done
--------

- One uninterrupted ``make signoff`` of all seven revisions from an empty folder, and the tag v1.3. Run release-1.3a met every checksum but did not reach the later sign-off runs. ``signoff run --release`` passed on both new configurations on the databases of runs spare-1 and metal-1 (30 passed each, with the record check at their rows of runs/signoff.csv), which run release-1.3a made again byte for byte, and is to be run again after the release run.
- Branch routing: the ECO route stage routes whole nets, so the nets that only gain a pin (the decode, the load net, the done_code and main_set outputs) are routed again across all their loads, and their removed wires count among the layers that change.
