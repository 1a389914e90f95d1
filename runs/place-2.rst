place-2: placement with the READ word registered at the channels
=================================================================

The RTL of commit 587c51c, synthesized with ABC mapping for 600 ps, gave 48,701 cells and 9,427 flip-flops (first synthesis count per unit in the specification, section Size). The floorplan sized the core at 51.97% starting utilization, 254.4 by 211.7 um (aspect 1.202). The core is lower than the 214 um that the tiers need, so the middle band shrank to 43.7 um. After scan swap (9,411 SDFH flops, 16 synchronizer flops left plain), timing-driven global placement, repair and detailed placement:

::

    worst slack max 86.9
    tns max 0.0
    utilization: 53.67% (48558 standard cells)

The worst paths are ``u_update.state`` to ``u_update.slot_select`` (+86.9 ps, 15 gate levels inside the update engine) and the main channel C0 way hits to the 12-way select (+98.9 ps). Macro reads have +233 ps and macro inputs +160 ps. The gate enables have +292 ps (west-edge key gate) and +511 ps (root gates) with ideal clocks. There are no slew, capacitance or fan-out violations, and no SLVT cells.

The floorplan check passes on this database:

::

    ok   utilization      53.11% before repair (target 52 +/- 2), 53.67% now
    ok   aspect_ratio     1.202 (254.45 x 211.68 um, target 1.2 +/- 0.05)
    ok   orientation      nine macros as planned
    ok   pin_sides        every pin on its side
    ok   scan_chains      8 chains of 476 1276 1276 1277 1276 1277 1276 1277 flops, as recorded

On a copy with u_main1 flipped and key_valid moved to the east edge it fails, as it should:

::

    FAIL orientation      u_main1 MY, not R0
    FAIL pin_sides        key_valid on east at (258.7, 100.0), not on the west edge of the middle band

The shift simulation through all eight chains of this netlist passes (2,048 bits), and the SLVT share is 0 of 48,001 cells.

Not checked in this run: the clock tree, hold, the fast corner and the shift mode's timing. The slack with ideal clocks leaves about 87 ps for the tree, routing and extraction; the update engine's state decode is the first place to look if that is not enough.
