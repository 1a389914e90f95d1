Eridanus-EMT integration notes
==============================

``emt`` is a hard block of 258.768 x 216.0 um, placed sixteen times on the chip, four times in each ingress pipeline. Each instance takes keys from its pipeline's parser on the west edge and hands results to the action stage on the east edge. The register port, both clocks and both resets enter on the north edge, and the scan ports on the south edge. The block is hardened flat in ASAP7 with its nine SRAM macros inside and has no level below it. What is seen at its ports and registers is defined in the interface manual (*Eridanus-EMT interface*), and its structure in the specification (*Eridanus-EMT specification*).

A figure that depends on a build names its run. Run freeze is the 1.10 GHz base, and run freeze, round 1 is the 1.14 GHz speed grade made from that database by the first ECO round. Every other figure is fixed by the flow or the constraints. Release 1.1 adds SEARCH to both and so gives four databases: the release 1.0 base (``build/emt/final.odb``) and speed grade (``build/emt/eco/final.odb``), and the release 1.1 base (``build/emt/search/final.odb``) and speed grade (``build/emt/search/eco/final.odb``). Run release-1.1c made and signed off all four in one ``make signoff`` from a clean checkout; its release 1.0 base has the netlist-freeze checksums, its release 1.0 figures equal run freeze's, and the release 1.1 figures below are its own.

Revisions
---------

Both revisions ship, the 1.14 GHz speed grade for the higher-bandwidth SKU. An instance takes the views of its SKU's revision.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - 1.10 GHz base
     - 1.14 GHz speed grade
   * - core_clk period
     - 909 ps
     - 877 ps
   * - made by
     - ``make finish``
     - ``make eco-finish``, ECO round 1 (``eco/vt_swap.tcl``) on the base database
   * - database, netlist, parasitics, layout
     - ``build/emt/final.odb``, ``final.v``, ``final.spef``, ``final.gds``
     - ``build/emt/eco/final.odb``, ``final.v``, ``final.spef``, ``final.gds``
   * - hand-off views (``make views``)
     - ``build/emt/views``
     - ``build/emt/eco/views``
   * - functional constraints
     - ``flow/constraints/emt_func.sdc``
     - ``flow/constraints/emt_eco_func.sdc``
   * - shift constraints
     - ``flow/constraints/emt_shift.sdc``
     - ``flow/constraints/emt_shift.sdc``
   * - sign-off configuration
     - ``signoff/emt.toml``
     - ``signoff/emt_eco.toml``
   * - cell libraries
     - ASAP7 RVT and LVT
     - ASAP7 RVT, LVT and SLVT
   * - sign-off verdict
     - run freeze: SIGNOFF PASS (``signoff/emt.toml``)
     - run freeze, round 1: SIGNOFF PASS (``signoff/emt_eco.toml``)

The speed grade keeps the base's outline, pins, power grid, macros, placement, clock tree and wires. ECO rounds may resize, swap threshold voltage, buffer or move standard cells, and round 1 only swaps cells to SLVT in place (33 of 52,373 cells in run freeze, round 1). The abstract, the pin order and the supply pins below therefore serve both revisions, while the netlist, the parasitics, the layout and the timing models are each revision's own.

Release 1.1 adds SEARCH (opcode 5) to both revisions by a functional ECO on their routed databases (*Eridanus-EMT interface*, Commands). Its base is made from the frozen base of release 1.0, and its speed grade from its base by the same Vt-swap round as in release 1.0. The outline, pins, power grid, macros, clock tree and flip-flops stay. Standard cells are added and resized, and only the nets whose pins changed are routed again, so the abstract and the pin order serve all four databases. Release 1.1 is signed off (run release-1.1c, tagged v1.1), and its two databases are ready for integration beside the two of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - release 1.1 base
     - release 1.1 speed grade
   * - core_clk period
     - 909 ps
     - 877 ps
   * - made by
     - ``make search-finish``, the patch of ``eco/search.patch`` on the frozen base database
     - ``make search-eco-finish``, ECO round 1 (``eco/vt_swap.tcl``) on the release 1.1 base database
   * - database, netlist, parasitics, layout
     - ``build/emt/search/final.odb``, ``final.v``, ``final.spef``, ``final.gds``
     - ``build/emt/search/eco/final.odb``, ``final.v``, ``final.spef``, ``final.gds``
   * - hand-off views (``make views``)
     - ``build/emt/search/views``
     - ``build/emt/search/eco/views``
   * - constraints
     - as the release 1.0 base
     - as the release 1.0 speed grade
   * - sign-off configuration
     - ``signoff/emt_search.toml``
     - ``signoff/emt_eco_search.toml``
   * - sign-off verdict
     - run release-1.1c: SIGNOFF PASS (``signoff/emt_search.toml``), and again with ``--release``
     - run release-1.1c: SIGNOFF PASS (``signoff/emt_eco_search.toml``), and again with ``--release``; 101 cells added and 49 resized against the frozen base (0.29%)

Release 1.2 adds a fifth database, the 1.20 GHz speed grade, for the next speed bin of the higher-bandwidth SKU. It is made from the release 1.1 base by timing ECO at 833 ps, so it holds SEARCH, and its round only swaps logic cells to SLVT in place. The outline, pins, power grid, macros, clock tree, placement and wires stay, so the abstract and the pin order serve all five databases. The three speed grades serve that SKU as follows: release 1.0 at 1.14 GHz, release 1.1 at 1.14 GHz with SEARCH, and release 1.2 at 1.20 GHz with SEARCH.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * -
     - 1.20 GHz speed grade
   * - core_clk period
     - 833 ps, key ports and key_ready 333.2 ps, results 374.9 ps
   * - made by
     - ``make fast-finish``, ECO round 1 (``eco/vt_swap.tcl``) at 833 ps on the release 1.1 base database
   * - database, netlist, parasitics, layout
     - ``build/emt/search/fast/final.odb``, ``final.v``, ``final.spef``, ``final.gds``
   * - hand-off views (``make views``)
     - ``build/emt/search/fast/views``
   * - constraints
     - ``flow/constraints/emt_fast_func.sdc`` in func, ``flow/constraints/emt_shift.sdc`` in shift
   * - sign-off configuration
     - ``signoff/emt_fast_search.toml``
   * - sign-off verdict
     - run fast-1: SIGNOFF PASS (``signoff/emt_fast_search.toml``), 101 cells added and 192 resized against the frozen base (0.56%); and again with ``--release``; run release-1.2, the sign-off of all five revisions from an empty folder, gave SIGNOFF PASS again

Release 1.3 adds two databases for the next tape-out of the base SKU. The 1.3 base is the release 1.1 base with 53 spare cell groups (689 combinational spares, each group tied low by its own TIELOx1) in free sites, so that a later logic change can be made in the metal and via layers alone (*Eridanus-EMT specification*, Spare cells). The 1.3 metal revision is the first such change: an INSERT that ends FULL reports the key's main set, ID reads 0x454D5402 (*Eridanus-EMT interface*, Registers and Result codes), and it carries the reply mend below. Both keep the pins, outline, power grid, macros and clock tree of the frozen base and run at 909 ps with its constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - 1.3 base
     - 1.3 metal revision
   * - core_clk period
     - 909 ps
     - 909 ps
   * - made by
     - ``make spare-finish``, spare groups added to the release 1.1 base database and only their tie nets routed
     - ``make metal-finish``, the edits of ``scripts/metal_patch.py`` on free spares of the 1.3 base database, only the changed nets routed
   * - database, netlist, parasitics, layout
     - ``build/emt/search/spare/final.odb``, ``final.v``, ``final.spef``, ``final.gds``
     - ``build/emt/search/spare/metal/final.odb``, ``final.v``, ``final.spef``, ``final.gds``
   * - hand-off views (``make views``)
     - ``build/emt/search/spare/views``
     - ``build/emt/search/spare/metal/views``
   * - constraints
     - as the release 1.0 base
     - as the release 1.0 base
   * - sign-off configuration
     - ``signoff/emt_spare_search.toml``
     - ``signoff/emt_metal_search.toml``
   * - sign-off verdict
     - run spare-1 (runs/release-1.3.rst)
     - run metal-2 (runs/reply-mend.rst)

The reply mend (``eco/reply.patch``) keeps a statistics read or COMMAND write raised as a core reset starts from being acknowledged during the reset (*Eridanus-EMT interface*, Resets). The 1.3 metal revision carries it on three more spares. Both speed grades with SEARCH take it as a functional ECO on their routed databases, by the release 1.1 method: two cells replace two on the D pin of reply_served, and only the nets whose pins changed are routed again. The outline, pins, power grid, macros, clock tree and every other cell stay, so the abstract and the pin order serve them too.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - mended 1.14 GHz speed grade
     - mended 1.20 GHz speed grade
   * - core_clk period
     - 877 ps
     - 833 ps
   * - made by
     - ``make reply-eco-finish``, the mend on the release 1.1 speed grade database
     - ``make reply-fast-finish``, the mend on the 1.20 GHz speed grade database
   * - database, netlist, parasitics, layout
     - ``build/emt/search/eco/reply/final.odb``, ``final.v``, ``final.spef``, ``final.gds``
     - ``build/emt/search/fast/reply/final.odb``, ``final.v``, ``final.spef``, ``final.gds``
   * - hand-off views (``make views``)
     - ``build/emt/search/eco/reply/views``
     - ``build/emt/search/fast/reply/views``
   * - constraints
     - as the release 1.1 speed grade
     - as the 1.20 GHz speed grade
   * - sign-off configuration
     - ``signoff/emt_reply_eco_search.toml``
     - ``signoff/emt_reply_fast_search.toml``
   * - sign-off verdict
     - run reply-eco-1 (runs/reply-mend.rst)
     - run reply-fast-1 (runs/reply-mend.rst)

The databases serve the SKUs as follows. The 1.3 metal revision is the base SKU's revision at 1.10 GHz, made on the 1.3 base. The mended speed grades serve the higher-bandwidth SKU at 1.14 GHz and at 1.20 GHz, both with SEARCH. Releases 1.0 to 1.2 and the 1.3 base stay buildable with their recorded checksums for instances already taped out, and keep the reset fault that the mend removes.

A metal-only change on the 1.3 base is made as the metal revision's is. The changed RTL goes into a patch in eco/ that make applies to a copy of the sources, and its synthesis is compared with the 1.3 base netlist by ``scripts/metal_patch.py``, whose edits name each spare's kind, the logic it joins and the pins it takes. ``flow/metal.tcl`` takes the nearest free spare of each kind, moves its inputs off the tie net and routes only the changed nets, with every other wire held and new wires on M2 to M4. The frozen check of the sign-off configuration then lists every layer that must not change. A change that needs new state cannot be made this way, because the base has no spare flip-flops.

Views
-----

``make views`` writes the files below for each revision. The timing models and the written SDC come from the routed database and its own SPEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``emt.gds``
     - layout after fill
   * - ``emt.lef``
     - abstract with the signal pins, the supply pins and obstructions over the whole outline on M1 to M8
   * - ``emt.v``
     - netlist of standard cells and the nine macros
   * - ``emt.spef``
     - parasitics of the routed block
   * - ``emt_SS.lib``, ``emt_TT.lib``, ``emt_FF.lib``
     - timing models of the functional mode, one for each corner
   * - ``emt_func.sdc``, ``emt_shift.sdc``
     - the block's constraints of each mode, with the reference registers of the port budgets named

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - corner
     - standard cells
     - judged there by the sign-off
   * - SS
     - ASAP7 SS, 0.63 V, 100 C
     - setup, hold
   * - TT
     - ASAP7 TT, 0.70 V, 25 C
     - power, static IR drop, clock-pin slew
   * - FF
     - ASAP7 FF, 0.77 V, 0 C
     - hold

The SRAM macros have a typical view only, which every corner reads. The constraints give them 10% of on-chip variation against 5% on cells and nets, and any figure that rests on their view is an estimate.

Each timing model is written in an OpenROAD session with only its corner loaded, because with several corners loaded the fast model takes the slow corner's clock-to-output. The models count no driving cell at any input, clock pins included, so the top times its own drivers and clock slew. Input setup and hold constraints are scalars taken with an ideal edge at the pin, and output delays are tables over load. The clock pins carry the block's insertion delay as minimum and maximum clock tree paths.

The written SDC keeps the conditions under which the block was signed off, with every input driven by BUFx2_ASAP7_75t_R and every output loaded with 4 fF. A port that the top drives more weakly or loads more heavily must be timed flat, from ``emt.v`` and ``emt.spef``, which is also how the chip's sign-off should time the instances.

Floorplan and pins
------------------

The die is 258.768 x 216.0 um with its origin at the lower left corner, and the core is 254.448 x 211.68 um, inset 2.16 um on every side. The outline, the macros and the pin sides are fixed, and the sides below hold for the block in R0.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 32

   * - side
     - ports
     - pins
     - layer
     - span (run freeze)
   * - west
     - key_valid, key_ready, key_data, key_tag
     - 114
     - M4
     - y 99.804 to 116.076 um
   * - east
     - result_valid, result_hit, result_table, result_action, result_tag
     - 35
     - M4
     - y 105.564 to 110.460 um
   * - north
     - core_clk, core_rst_n, reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata
     - 87
     - M5
     - x 91.740 to 103.980 um
   * - south
     - scan_in, scan_en, test_mode, scan_out
     - 18
     - M5
     - x 2.172 to 3.180 um and 86.124 to 87.420 um

Signal pins are 0.024 um wide and 0.084 um deep, and the pin placer spaces them 0.144 um apart. core_clk is placed on its own by the floorplan, 0.5 um deep, and may stand closer to its neighbours. The pin placer orders the pins of a side for wire length, not by bus index, so the order is given pin by pin under `Pin order`_.

The block routes its signals on M1 to M7 and carries its supply on M8. The abstract obstructs M1 to M8 over the whole outline, so the top may route across an instance on M9 only. Every signal pin is reached at the die edge.

The supply pins are horizontal M8 straps, 1.6 um wide, running from x 2.16 to 256.608 um. There are ten of each net, on a pitch of 21.6 um.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - net
     - lower edges of the straps
   * - VSS
     - y 6.76 + 21.6 k um, k = 0 to 9
   * - VDD
     - y 9.96 + 21.6 k um, k = 0 to 9

The chip's grid lands on these straps from M9. The block's own drop (see `Static IR drop`_) was computed with each strap an ideal source over its whole length, so any drop along the straps between the top's vias counts against the chip's share.

Clocks
------

core_clk and reg_clk each enter at one M5 pin on the north edge. The floorplan places core_clk at x 99.036 um, just west of the north tier, and reg_clk lies beside it (see `Pin order`_). The block holds its own clock trees. It treats reg_clk as asynchronous to core_clk and crosses between them internally, so the top may derive reg_clk from any source, a divided core clock included, provided that its period is 5 ns and that the register master is clocked by the same reg_clk, balanced as below.

Every port budget counts from the mean clock arrival at the block's registers. The top must therefore clock the parser's key registers, the action stage's result registers and the register master at the same time as the mean register of each instance, which means that its tree reaches each instance's clock pin earlier by the insertion delay below, at every corner. Skew between them adds to or takes from the budgets under `Port budgets`_.

.. list-table:: Insertion delay from the clock pin, func mode, run freeze
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - TT
     - FF
   * - core_clk mean register arrival, bare pin
     - 310.6 ps
     - 234.9 ps
     - 192.2 ps
   * - core_clk minimum to maximum clock tree path, model
     - 226.1 to 352.3 ps
     - 177.1 to 270.4 ps
     - 148.3 to 226.1 ps
   * - core_clk mean register arrival, BUFx2 at the pin (sign-off)
     - 354.7 ps
     - 260.9 ps
     - 209.0 ps
   * - reg_clk mean register arrival, bare pin
     - 101.5 ps
     - 77.0 ps
     - 63.1 ps
   * - reg_clk minimum to maximum clock tree path, model
     - 94.0 to 109.6 ps
     - 71.5 to 83.4 ps
     - 58.4 to 68.6 ps
   * - reg_clk mean register arrival, BUFx2 at the pin (sign-off)
     - 137.4 ps
     - 98.6 ps
     - 76.7 ps

The bare-pin figures are the ones to balance against, taken with an ideal edge at the pin. The sign-off figures include the BUFx2 that the block's constraints put at each input, and the difference is that buffer's delay. The model's minimum and maximum clock tree paths are what a clock tree tool at the top reads, while the budgets count from the mean. Round 1 changed no clock cell, so the speed grade's insertion delays are the base's.

Port budgets
------------

The budgets are fixed by the constraints, and count from the mean register arrival of the port's clock. An input budget is the latest arrival at the pin after that clock edge, and the block uses the rest of the period. An output budget is the time that the top may take from the pin to its capturing register, setup included. A minimum of 0 on an input means that its data may change no earlier than that edge. On an output it means that the top's path from the pin to its capturing register must cover that register's hold requirement by itself.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - ports
     - clock
     - func, 909 ps
     - func, 877 ps
     - shift, 10 ns
   * - key_valid, key_data, key_tag (in)
     - core_clk
     - 364 ps, min 0
     - 351 ps, min 0
     - 3.0 ns, min 0
   * - key_ready (out)
     - core_clk
     - 364 ps, min 0
     - 351 ps, min 0
     - 3.0 ns, min 0
   * - result_valid, result_hit, result_table, result_action, result_tag (out)
     - core_clk
     - 409 ps, min 0
     - 395 ps, min 0
     - 3.0 ns, min 0
   * - reg_req, reg_write, reg_addr, reg_wdata (in)
     - reg_clk
     - 2.5 ns, min 0
     - 2.5 ns, min 0
     - 3.0 ns, min 0
   * - reg_ack, reg_rdata (out)
     - reg_clk
     - 2.5 ns, min 0
     - 2.5 ns, min 0
     - 3.0 ns, min 0
   * - scan_in[7:1] (in), scan_out[7:1] (out)
     - core_clk
     - 364 ps, min 0
     - 351 ps, min 0
     - 3.0 ns, min 0
   * - scan_in[0] (in), scan_out[0] (out)
     - reg_clk
     - 2.5 ns, min 0
     - 2.5 ns, min 0
     - 3.0 ns, min 0
   * - scan_en, test_mode (in)
     - core_clk
     - held at 0
     - held at 0
     - 3.0 ns, min 0
   * - core_rst_n, reg_rst_n (in)
     -
     - asynchronous
     - asynchronous
     - asynchronous

The block's setup uncertainty is 27.3 ps on core_clk in both revisions and 150 ps on reg_clk, and its hold uncertainty is 8 ps. The top applies its own. The slack that the sign-off left on the port paths is the margin that the block holds beyond its budgets, with BUFx2 at the inputs and 4 fF at the outputs. The top must not rely on it, but it shows how far a port could move if its budget were changed.

.. list-table:: Worst slack on port paths, func mode, sign-off command
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - setup at SS, 909 ps (877 ps)
     - hold at SS
     - hold at FF
   * - key inputs
     - 111.6 ps (92.6 ps)
     - 42.4 ps
     - 22.7 ps
   * - key_ready
     - 272.4 ps (253.4 ps)
     - 198.5 ps
     - 102.8 ps
   * - result outputs
     - 138.4 ps (120.4 ps)
     - 123.6 ps
     - 60.2 ps
   * - register port inputs
     - 1,581.5 ps (1,581.5 ps)
     - 39.3 ps
     - 16.7 ps
   * - register port outputs
     - 2,142.9 ps (2,142.9 ps)
     - 115.8 ps
     - 53.3 ps

The figures are those of run freeze, and those in parentheses of run freeze, round 1, whose hold slacks are the base's. The worst key input is key_valid, which enables the key stage's clock gate at the west edge.

Resets and clock crossings
--------------------------

Each reset pin may be asserted and released at any time, with no relation to either clock, and the top needs no synchronizer of its own. Both assertion and release pass a three-flop synchronizer on the reset's own clock, so a reset takes effect only while that clock runs. A pulse must span at least two rising edges of its clock, and a shorter one is not allowed. The interface manual (section Resets) gives the outcome at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - event
     - key and result ports
     - register port
   * - core_rst_n falls
     - key_ready, result_valid and the result fields fall at the third core_clk edge. Lookups in flight are lost, and no result comes for them.
     - A command that the core had taken ends ABORTED. A COMMAND write or statistics read waits without acknowledge.
   * - core_rst_n rises
     - After the synchronizer, an initialisation walk runs with key_ready low, and key_ready then rises at the edge given in the interface manual (section Resets).
     - STATUS.READY rises once the walk has ended.
   * - reg_rst_n falls
     - Lookups go on.
     - reg_ack and reg_rdata fall at the third reg_clk edge, and no access is acknowledged until the release.
   * - reg_rst_n rises
     -
     - Accesses are served again.

No port takes a transfer while the logic behind it is in reset, and the closing outputs (key_ready, reg_ack) fall at a clock edge, so a neighbour sees only clean transitions. The instances leave reset independently, even on a common release, so the parser must wait for each instance's own key_ready. A core reset drops the results of the keys in flight, so the action stage must not count on one result for every key offered across a reset.

Each port is synchronous to one clock (see `Port budgets`_). A COMMAND write or a statistics read crosses to the core inside the block, through two-flop synchronizers with its words held still while the qualifying level is up, so its acknowledge waits for a few cycles of both clocks. Every other register access is answered in the reg_clk domain.

Scan and test
-------------

Every flip-flop except the 16 of the reset and crossing synchronizers is a scan flop. Chain 0 holds the reg_clk domain and chains 1 to 7 the core_clk domain, so no chain crosses a domain. The scan flops (SDFH) have only an inverted output, so every link of a chain inverts, and a chain of odd length delivers its scan input inverted.

.. list-table:: Scan chains (run freeze)
   :header-rows: 1
   :widths: 12 22 22 16 14 14

   * - chain
     - input
     - output
     - clock
     - flops
     - polarity
   * - 0
     - scan_in[0]
     - scan_out[0]
     - reg_clk
     - 476
     - true
   * - 1 to 3
     - scan_in[1] to scan_in[3]
     - scan_out[1] to scan_out[3]
     - core_clk
     - 1,277 each
     - inverted
   * - 4
     - scan_in[4]
     - scan_out[4]
     - core_clk
     - 1,278
     - true
   * - 5, 6
     - scan_in[5], scan_in[6]
     - scan_out[5], scan_out[6]
     - core_clk
     - 1,277 each
     - inverted
   * - 7
     - scan_in[7]
     - scan_out[7]
     - core_clk
     - 1,278
     - true

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - mode
     - scan_en, test_mode
     - behaviour
   * - functional
     - 0, 0
     - scan_out is held at 0 by its test_mode gate, and the resets come through their synchronizers. Shift mode leaves scan data in every scan flop, so both resets are applied before functional mode.
   * - shift
     - 1, 1
     - both clocks at 10 ns, every clock gate open through its test enable, SRAM enables low, both resets straight from their pins and held inactive by the tester

Only these two modes are timed. The chains are stitched by placement, so their order and lengths change with each build, and the scan flop list of a build is in ``build/emt/reports/scan_chains.txt``.

Power
-----

The figures below come from the testbench's sustained workload at TT with the routed parasitics, and from its idle window, in which the clock runs with no keys and no commands. The activity comes from a simulation without cell delays, so glitch power is not counted.

.. list-table:: Power of one instance at TT
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 909 ps (run freeze)
     - 877 ps (run freeze, round 1)
   * - workload, total
     - 64.31 mW
     - 65.93 mW
   * - standard cells
     - 14.64 mW
     - 15.34 mW
   * - of which the clock network
     - 3.34 mW
     - 3.45 mW
   * - SRAMs
     - 49.67 mW
     - 50.59 mW
   * - leakage, SRAMs and standard cells
     - 1.21 mW (SRAMs 1.16 mW)
     - 1.21 mW (SRAMs 1.16 mW)
   * - idle standard cells against full load (run release-1.2)
     - 1.137 of 14.388 mW (7.9%)
     - 1.169 of 14.906 mW (7.8%)

The SRAMs' stated power is 3.0 mW for each of the seven 256x256 macros, 1.8 mW for the 256x128 and 1.0 mW for the 256x64, 23.8 mW in all. The sign-off command adds it to what the macros' typical-only views give (25.87 mW at 909 ps), so the SRAM figures are estimates. The idle figures count standard cells only, as the requirement does, and were measured by the project's idle check against its own full-load window, with the workload at each revision's period and reg_clk at six core_clk periods. The 1.20 GHz speed grade gives 1.218 of 15.696 mW (7.8%) at 833 ps in the same run. The SRAMs are disabled while idle, and their views give each a leakage of 0.129 mW.

Static IR drop
--------------

The limit is 3% of 0.7 V per rail (21 mV) for the whole drop from the bumps to the cells, shared between the chip's levels because their drops add. The block's own drop runs from its M8 supply straps to the cell and macro pins. It was computed at TT with the workload's power, the SRAMs' stated power included, and with each strap an ideal source over its whole length.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - block's own drop (run freeze)
     - left for the levels above
     - speed grade (run freeze, round 1)
   * - VDD
     - 0.79% (5.51 mV)
     - 2.21% (15.49 mV)
     - 0.81% (5.70 mV)
   * - VSS
     - 0.90% (6.30 mV)
     - 2.10% (14.70 mV)
     - 0.93% (6.50 mV)

The chip's grid, bumps and package must therefore hold their drop to the instance's M8 straps within the remainder, 2.07% (14.5 mV) for the speed grade's VSS.

Pin order
---------

The table below lists every signal pin by side, each side from its lower coordinate (west to east on the north and south edges, south to north on the west and east edges), with the offset of the pin's centre from the die's origin. It is generated from the routed database by ``scripts/pin_table.tcl``:

::

    openroad -no_init -no_splash -db build/emt/final.odb -exit scripts/pin_table.tcl

and was last generated from run freeze. The LEF abstract holds the exact pin shapes.

.. csv-table::
   :file: pins.csv
   :header-rows: 1
   :widths: 12 16 40 16 16
