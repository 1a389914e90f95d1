route-trial-0: first clock tree and global route
================================================

The clock-tree and global-route stages were brought up on a placed database of an earlier working copy of the RTL, from before commit 842a7a1 and before the READ word was registered at the channels, so the path of run place-1 is still in it. The figures show what the tree and the router do with this floorplan. Their slack does not describe the current RTL.

Clock tree (``flow/cts.tcl``, BUFx12 tree with M5 clock wires, the nine SRAM clock pins taken off the tree and driven from a register tap ahead of their registers):

::

    core_clk SS mean register arrival (insertion delay): 540.1 ps
    core_clk SS late arrival at the registers: 508.4 to 629.9 ps, spread 121.5 ps
    reg_clk SS mean register arrival (insertion delay): 207.4 ps
    u_clock_root.u_update_gate           13.5
    u_key_stage.u_key_gate               12.3
    SS setup wns   -185.6 ps  tns   -18129.2 ps
    FF hold  wns    -25.7 ps  tns     -322.5 ps

The insertion delay at SS is more than twice the specification's target of about 250 ps, and the macro clock pins arrive 0 to 60 ps after their registers' mean instead of 50 ps ahead. Both eat into the root gates' enable budget (the update gate has 13.5 ps of gating slack left) and into every path that starts at a macro. The tree must be rebuilt with the root gates beside the root and shorter trunks before the timing of the current RTL can be judged.

Global route with layer adjustments of 0.5 on M2, 0.3 on M3, 0.25 on M4 and 0.2 above, signals on M2 to M7:

::

    Total          5787609        937191           16.19%             0 /  0 /  0
    SS setup wns   -157.3 ps  tns   -28027.9 ps
    SS hold  wns     20.2 ps  tns        0.0 ps
    FF hold  wns      5.2 ps  tns        0.0 ps

The route has no overflow, and the busiest layer is M2 at 26%. Every failing setup endpoint is ``u_update.done_entry``, the path that the current RTL registers at the channels.

Not done: detailed routing, fill, GDS and sign-off, and any run of these stages on the current placed database (run place-2).
