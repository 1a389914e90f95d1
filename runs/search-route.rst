Release 1.1: routing the SEARCH patch
=====================================

The patch of release 1.1 adds 142 cells to the frozen routed base and removes 111, and 291 nets change their pins. ``flow/search_eco.tcl`` places the new cells with every other cell locked, and ``flow/search_route.tcl`` routes only those 291 nets in a scratch session in which every other net is a special net with its own shapes. Their wires are then spliced into the database, the router's check (``drt::check_drc``) runs over the die, and every other net's wires are compared with the input.

First trial
-----------

On 8 threads, the scratch route stayed at 4 to 8 violations from iteration 2 to iteration 24 (1,596 s), and the check over the die found 332 markers, 58 of them on listed nets. All eight router violations lay at new cells placed under held M2 wires, for example::

    Short    net:reg_wdata[2] net:search_net4   (92.974, 179.154) on M2
    Short    net:_26291_ net:_28515_            (147.082, 139.464) on M2
    Metal Spacing  net:_27241_ net:search_net8  (91.679, 175.806) on M2

Most markers on listed nets were corner spacing on M2 and M3 between the end of a listed wire and the end of a held wire on the next track, less than 20 nm apart. The scratch router does not check corner spacing against special wires, so it never saw them.

Fixes
-----

Pin access. After legalization, each new cell's signal pins are judged against the held M2 shapes: a track over the pin's M1 shape counts as free when no held shape comes within 45 nm of the pin. The pins of the eight violations had one free track each. A cell with a pin of fewer than two free tracks gets a placement blockage over its spot, one micron wider each side, and the new cells are legalized again::

    pass 1: 15 new cells with a pin of fewer than 2 free M2 tracks
    pass 2: 3 new cells with a pin of fewer than 2 free M2 tracks
    pass 3: 0 new cells with a pin of fewer than 2 free M2 tracks
    new cells moved for pin access: 22

No cell moved more than 1.2 um. The fill dropped under new cells went from 174 to 167 cells, and the ``[frozen]`` except lists were written again.

Scratch window. Pin access over the whole die took 33 CPU minutes. The scratch DEF now keeps only the cells and held shapes within 6 um of the routed nets' pin boxes (47,509 of 175,574 cells), and pin access takes 7 CPU minutes. Global routing gives the same 3,443 guides.

Iteration cap. With the new placement, the scratch route reached 0 violations at iteration 6. The cap went from 24 to 10 iterations.

Corner spacing. A corner marker between a listed wire's end and another wire's end on the next track is mended by drawing the listed end 1 nm past the other end, so that the two run in parallel at the track spacing. The die is then checked again. A listed net that still has a marker is routed again with an obstruction over the marker, as before.

The check of each round now runs in a session of its own. Run in the routing session, a second ``drt::check_drc`` read the wires of the first round: after a second round it reported the same 40 markers, where a fresh session found 20.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - this run
   * - router violations in the last scratch route
     - 8
     - 0
   * - markers over the die
     - 332
     - 274
   * - markers on listed nets
     - 58
     - 0
   * - held nets whose wires changed
     - 0
     - 0
   * - new cells moved for pin access
     - 0
     - 22
   * - stage time
     - 1,879 s on 8 threads
     - 1,560 s on 4 threads

The rounds of this run::

    round 1: 291 nets routed, 0 obstructions, 0 router violations, 314 markers, 40 on listed nets
    round 1: 37 listed line ends extended, 276 markers, 2 on listed nets
    round 2: 2 nets routed, 2 obstructions, 0 router violations, 277 markers, 3 on listed nets
    round 2: 3 listed line ends extended, 274 markers, 0 on listed nets
    held nets whose wires differ from the input: 0

Of the 1,560 s, the two scratch routes took 502 s and the four checks over the die 963 s. The 274 markers that remain name no listed net, and the held nets' wires are those of the frozen base, whose own check gives a like number (see the router-markers record, which explains them as artefacts of the check's tiles).

What was tried and dropped
--------------------------

Obstructions alone, with the correct check: a second round on the 31 nets of the 40 first-round markers left 20 markers on listed nets and 10 router violations. Most of those violations were against the new obstructions at pins of unchanged cells, where the held wire to the neighbouring pin leaves the listed pin a single way in.

What was not checked
--------------------

The sign-off command's routing check and the DRC deck were not run on this database. The extended line ends rest on the router's check alone.
