Release 1.2
===========

Release 1.2 adds the 1.20 GHz speed grade (runs/fast-speed-grade.rst) and signs off all five revisions in one run. It changes no RTL, bench, patch or constraint of the four earlier revisions.

The idle-power check at each revision's own period
---------------------------------------------------

Before this release the idle-power check ran the sign-off bench's workload with core_clk at the design description's 909 ps for every revision, and with reg_clk at the bench's 5 ns. With core_clk at 833 ps its netlist replay parted from the RTL run (7 of 7445 output samples, near 1.73 us, run fast-1).

Cause. The replay compares every output sample of the netlist with the RTL run. The flop models that the replay uses (``scripts/sim_models.py``) carry a 20 ps clock-to-output delay, which keeps flops behind a deeper clock branch from taking their neighbour's new value, and the RTL has none. Where an edge of one clock falls less than 20 ps before an edge of the other, a flop's new value reaches the other domain's synchronizer one cycle later on the netlist than in the RTL, and every result behind that crossing moves by a cycle. With reg_clk at 5,000 ps and core_clk at 833 ps, six core periods are 4,998 ps, so the two clocks' edges drift by 2 ps each reg_clk cycle and pass through every phase in about 2 us. The new check ``scripts/clock_spacing.py`` reads the workload's record and gives the closest approach of the two clocks' edges. On records of the workload made with the earlier clocks, at commit 2ba4f49 with the bench's seed 1, it gave:

::

    core_clk 833 ps: clock spacing FAIL: closest edges 0 ps apart (reg_clk at 716997 ps, core_clk at 716997 ps)
    core_clk 877 ps: clock spacing FAIL: closest edges 0 ps apart (reg_clk at 404497 ps, core_clk at 404497 ps)
    core_clk 909 ps: clock spacing FAIL: closest edges 0 ps apart (reg_clk at 211997 ps, core_clk at 211997 ps)

The record at 833 ps has reg_clk rising edges from 24 ps before to 24 ps after a core_clk rising edge between 1.697 and 1.817 us, where the replay parted, and again between 3.777 and 3.902 us. At 909 ps the edges also meet, so the earlier passes at 909 ps came from the workload having no crossing in flight at those moments, not from a margin.

Change (commit 2ba4f49). ``scripts/idle_power.sh`` now takes the workload's core_clk period from the ``set core_period`` line of the constraints that the power analysis reads, so each speed grade is measured at its own clock (909, 877 and 833 ps). It runs reg_clk at six core_clk periods (5.454, 5.262 and 4.998 ns), with every reg_clk edge a quarter core period after a core_clk rising edge, and it stops before the replay when ``scripts/clock_spacing.py`` finds two edges closer than the models' clock-to-output delay, which ``scripts/sim_models.py`` now writes beside the models. ``tests/cases/clock_spacing/run.sh`` runs the new check on nine small records, among them edges 12 ps before, 11 ps after and at the same time as the other clock's, an unreadable line and a record with no reg_clk edge, and it fails on each of those as it should. In the workload the register port is therefore not asynchronous: its clock keeps one phase to core_clk. The sign-off bench's own runs keep the two clocks asynchronous with a random phase. The power analysis reads reg_clk at the constraints' 5 ns and the activity from the replay.

Run release-1.2
---------------

Run release-1.2 is one uninterrupted ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` of all five revisions, from an empty build folder in a clean clone of commit 2ba4f49, with an empty HOME and a PATH of ``/usr/local/bin:/usr/bin:/bin``. It started at 19:42 UTC on Dec 22 and ended with exit status 0 at 22:22 UTC, after 2 h 40 min. The frozen base's GDS was written after 58 minutes, 41 of them the detailed route with its reroutes, and the GDS of the 1.20 GHz speed grade after 1 h 23 min. The five sign-off runs with their own checks ran beside and after these builds.

Every database whose checksum an earlier run recorded came out at it:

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
     - e02c5e0a3eb33d3a…, recorded here first
     - 5b133197d81fe5a3…, recorded here first
   * - 1.1 base
     - 18e16eedbe888591…
     - a000e728736bd6b0…
   * - 1.1 speed grade
     - eb03591ecdbf008c…
     - 083a10b4480d53b9…
   * - 1.20 GHz speed grade
     - d8520490de7c8404…
     - db4cd370258bf02d…

The wire comparisons of the three revisions made from the release 1.1 patch each report 210 nets that differ from the frozen base (101 added, 109 changed) and 0 outside the allowed list. The 1.20 GHz round swapped 196 of 52,474 standard cells to SLVT with none taken back for hold, as in run fast-1.

Sign-off lines of the run:

::

    SIGNOFF PASS emt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_eco_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_fast_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Under ``--record`` the command wrote runs/signoff.csv anew, 108 rows for the five configurations, and the file came out equal byte for byte to the committed one, so every timing, power and size figure of the four earlier revisions and of run fast-1 was repeated exactly. Every own check of every revision passed: floorplan, four-state reset on RTL and netlist, scan shift through the 8 chains, the SLVT share (0%, 0.06%, 0%, 0.06%, 0.37%) and idle power. The idle figures, now each at its own period:

::

    1.0 base        909 ps  idle PASS: idle 1.137 mW over full load 14.388 mW is 7.9% (limit 15%)
    1.0 speed grade 877 ps  idle PASS: idle 1.169 mW over full load 14.906 mW is 7.8% (limit 15%)
    1.1 base        909 ps  idle PASS: idle 1.137 mW over full load 14.398 mW is 7.9% (limit 15%)
    1.1 speed grade 877 ps  idle PASS: idle 1.168 mW over full load 14.915 mW is 7.8% (limit 15%)
    1.20 GHz grade  833 ps  idle PASS: idle 1.218 mW over full load 15.696 mW is 7.8% (limit 15%)

Each replay passed with 7,442 output samples equal to the RTL run, and each clock-spacing check passed with the closest edges 208 ps (833 ps), 219 ps (877 ps) or 227 ps (909 ps) apart. The gating report of the 1.20 GHz speed grade gives the update gate's enable +13.7 ps at SS and core_clk's mean register arrival 354.9 ps, as in run fast-1.

``signoff run signoff/emt_fast_search.toml --release -j 7 -D build_dir=build/emt`` then ran on the same build against the rows just written, with the same empty HOME and PATH (22:23 to 22:39 UTC), and ended ``SIGNOFF PASS emt_fast_search: 30 passed; not applicable: antenna, rebuilt, levels, faults``, its record check passing 24 of 24 items. The four earlier revisions passed ``--release`` in their own releases (runs freeze and release-1.1c) and were not run with it again.

What was not done. ``make views`` did not run in this build; the views of the 1.20 GHz speed grade were written in run fast-1 from the database with the same checksum. No layout picture is committed for this run, since no revision's layout changed.

A CI trial of commit ae88a21 (clean clone, empty HOME, `.ci/run`) gave 5 passed, 0 failed in 453 s, the clock-spacing script test passing its 9 cases.

After the run, commit ff4398a removed the check's ``PERIOD_NS`` override, which no make target set any more, so the workload's period now comes only from the constraints, and moved the two script tests' check function into ``tests/cases/harness.sh``. ``make check-idle`` at ff4398a on the 1.20 GHz speed grade's database of this run (22:48 to 23:02 UTC) gave ``idle PASS: idle 1.218 mW over full load 15.696 mW is 7.8% (limit 15%)``, core_clk 0.833 ns and reg_clk 4.998 ns, with the closest edges 208 ps apart, as in the run. The other four revisions' idle checks were not run again at ff4398a.
A CI trial of commit a653840, after the review commits, gave 5 passed, 0 failed in 415 s.
