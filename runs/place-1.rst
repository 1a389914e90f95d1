place-1: first placement of the full RTL
========================================

The RTL of commit 842a7a1 was synthesized (FILTER_BITS 6, ABC mapping for the 909 ps period) and placed on the planned floorplan. Timing at SS in func, with ideal clocks:

::

    worst slack max -69.9
    tns max -2429.1
    u_update.done_entry[108]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  850.46  920.39  -69.93 (VIOLATED)

Every failing endpoint was a bit of ``u_update.done_entry``, the READ result. Its path started at ``readback_beat``, which was decoded at each of the 15 ways in all four channels, and ran through a 32-bit OR of those ways across the die to the update engine in the north-west region. Synthesis mapped the OR into a chain of AND5 gates, and placement added six buffers along it, for 920 ps of arrival. No other endpoint class came within 30 ps of failing. The next worst were the counter slot select in the update engine (+96.5 ps) and the filter B hit (+86.9 ps).

Fixes for the next run:

- RTL: each channel registers a one-hot pick of way and beat, and its 32-bit read-back word, so the run across the die starts at a flop. The engine loads ``done_entry`` through a one-hot enable delayed by two registers. READ completes two cycles later and still takes one key slot.
- Synthesis: ABC maps for a delay of 600 ps, two thirds of the period, instead of 909 ps. At 909 ps ABC chose the AND5 chain above; the tighter target costs about 1,400 cells.
- Synthesis: equal registers are no longer merged after flattening. The merge had left only channel C2's E2 key copy, so channels C0 and C1 compared against a key copy across the die. It kept 206 flops that the channel plan needs.

======================= ============== ==============
figure                  place-1        place-2
======================= ============== ==============
WNS (ps)                -69.9          +86.9
TNS (ps)                -2,429         0
standard cells          47,361         48,558
core (um)               252.7 x 211.7  254.4 x 211.7
======================= ============== ==============

Not checked in this run: hold, the fast corner, the shift mode and anything after placement.
