Eridanus-EMT specification
==========================

``emt`` is the exact-match flow table of the switch's ingress pipeline. It takes a 104-bit flow key and an 8-bit tag from the parser, looks the key up in a main table and two backup tables, and hands the action stage a result (hit, table, action index and tag) five cycles later. The chip carries 16 instances, four per ingress pipeline. The core runs on core_clk at 1.10 GHz (909 ps), at 1.14 GHz (877 ps) in the speed grade made by timing ECO, and at 1.20 GHz (833 ps) in the second speed grade, made by timing ECO from the release 1.1 databases. A register port on reg_clk (200 MHz, asynchronous to core_clk) inserts, deletes, moves and reads entries.

The block takes one key in every cycle in which key_ready is high. key_ready is low only in reset, during initialisation and in the key slots that update operations take. A command takes at most three key slots, within the requirements' limit of four cycles per update. Results leave in order, one for each accepted key, and cannot be stalled. The ports, registers, commands and their outcomes are defined in the interface manual (*Eridanus-EMT interface*), which this specification refers to rather than repeats.

Units and hierarchy
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - level and top module
     - ``emt``, hardened flat as one level
   * - clocks
     - core_clk (909 ps, 877 ps and 833 ps in the speed grades) and reg_clk (5 ns)
   * - resets
     - core_rst_n and reg_rst_n, active low
   * - modes
     - func (core_clk 909 ps and reg_clk 5 ns, asynchronous) and shift (both clocks 10 ns, scan_en and test_mode at 1)
   * - port prefixes
     - ``key_``, ``result_``, ``reg_``, ``scan_``, ``test_``
   * - sizing parameter
     - FILTER_BITS, filter bits per backup entry (6 planned, 5 to 7 accepted)
   * - hash constants
     - package ``emt_hash_pkg``

The units below are placed as described under `Floorplan`_.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - unit
     - contents
   * - key stage
     - key, tag and valid registers at the west edge (E0)
   * - hash
     - 74 XOR trees and the index registers (E1)
   * - filters A and B
     - four flop segments, their row and column read muxes, and the hit registers (E2)
   * - main channels C0 to C2
     - key copy, four way compares, action registers, partner registers and write-data muxes for each pair of main macros
   * - backup channel C3
     - key copy, three way compares, the partner register of u_backa and the capture register of u_backb
   * - select and result
     - main 12-way priority select, table priority and the result registers (E4, E5)
   * - update engine and counter path
     - command sequencing, operations into the pipeline, counter read-modify-write on u_count
   * - register block, bridge and statistics
     - staging, STATUS and READBACK registers, the two clock-domain handshakes, statistics counters
   * - initialisation, resets and root gates
     - initialisation walk, reset synchronizers, the four root clock gates

The SRAMs, clock gates and synchronizers sit behind wrappers: ``emt_sram_256x256``, ``emt_sram_256x128`` and ``emt_sram_256x64`` for the macros, ``emt_clock_gate`` for every ICG, ``emt_reset_sync`` for each reset and ``emt_sync`` for each level that crosses between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - instance
     - macro
     - contents
   * - u_main0 to u_main5
     - fakeram7_256x256
     - main ways 2m and 2m+1 of all 256 sets in u_main\ *m*
   * - u_backa
     - fakeram7_256x256
     - backup A ways 0 and 1
   * - u_backb
     - fakeram_256x128
     - backup B way 0
   * - u_count
     - fakeram_256x64
     - filter counters

Lookup pipeline
---------------

A key that transfers at edge E0 passes the stages below, one per cycle. The stages advance together in each cycle, and the pipeline has no stall.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - registered at the edge
     - work in the cycle before it
   * - E0
     - key, tag and valid (key stage)
     - port to register
   * - E1
     - 74 hash index bits, key copy
     - XOR trees
   * - E2
     - filter hits A and B, main set address into the main macros, key copies of channels C0 to C2
     - segment read muxes, main address from E1
   * - E3
     - main way hits, valid bits and action indices, backup set addresses into the backup macros (enabled only by a registered filter hit), key copy of channel C3
     - main read data to the 12 compares in the channels
   * - E4
     - backup way hits, valid bits and action indices, main 12-way select
     - backup compares, main priority
   * - E5
     - result registers, which drive the result ports
     - main before A before B

The result of a key accepted at E0 is registered at E5, five edges later, and the requirements bound this latency at eight cycles. The three spare cycles are held in reserve for long paths found at placement, for example a capture stage after the macros or a second hash stage. A backup macro is enabled only from the registered filter hit, so the filter is read before the backup address is issued. That order is part of the architecture and no added stage may change it.

Compares sit in the channel beside their macros, so only a hit bit, a valid bit and 23 action bits per way leave a channel, 375 bits for the 15 ways instead of 1,920 bits of read data. Each channel loads its own key copy in the cycle before its macros' data arrive, at E2 for C0 to C2 and at E3 for C3. A macro that was not enabled drives unknown read data, so each way hit and valid bit is qualified by a registered read-valid bit.

Tables and entries
------------------

Entries have the 128-bit format given in the interface manual (section Entry format). The word address of a table macro is the set index. A 256-bit word of a two-way macro holds the even way in bits 127:0 and the odd way in bits 255:128, so u_main\ *m* holds way 2\ *m* in the low half, and u_backa holds way 0 there. The u_backb word is the entry of way 0.

The macros are single-port and have no write mask, so a write of one way rewrites the whole word. Each two-way macro has a 256-bit partner register, loaded with the word by the update read, and a write takes the other half from it. u_backb needs no partner and has a 128-bit capture register instead, which only READ uses. READ captures the addressed word in the partner or capture register and returns the entry to the update engine over a 32-bit bus in four beats, which costs no key slot.

A macro's enable is low in each cycle without a lookup, update operation or initialisation write, and while scan_en is high.

Hashing
-------

Each index bit is the XOR of the key bits selected by a fixed 104-bit mask, where mask bit *j* selects key bit *j*. Bit *i* of an index is ``^(key & MASK[i])`` with the mask constant named below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - index
     - bits
     - constant in emt_hash_pkg
     - addresses
   * - main set
     - 8
     - MAIN_SET_MASK
     - words of u_main0 to u_main5
   * - backup A set
     - 8
     - BACKA_SET_MASK
     - words of u_backa
   * - backup B set
     - 8
     - BACKB_SET_MASK
     - words of u_backb
   * - filter A segment 0
     - 8 + 5
     - FILTA0_ROW_MASK, FILTA0_COL_MASK
     - row, column hash
   * - filter A segment 1
     - 8 + 5
     - FILTA1_ROW_MASK, FILTA1_COL_MASK
     - row, column hash
   * - filter B segment 0
     - 7 + 5
     - FILTB0_ROW_MASK, FILTB0_COL_MASK
     - row, column hash
   * - filter B segment 1
     - 7 + 5
     - FILTB1_ROW_MASK, FILTB1_COL_MASK
     - row, column hash
   * - total
     - 74
     -
     -

The masks are generated by ``scripts/gen_hash_masks.tcl``, which writes ``rtl/emt_hash_pkg.sv``. It draws 104-bit candidates from the splitmix64 sequence with the fixed seed 0x454D54, in the order of the table. A candidate is the low 104 bits of two consecutive draws, the first draw in the upper bits, and the masks of an index are drawn from its bit 0 upwards. A candidate is kept only when it has 44 to 60 ones and is linearly independent over GF(2) of all masks kept before it. All 74 index bits are therefore independent linear functions of the key, and for uniformly distributed keys the indices of different tables and segments are independent and uniform. The kept masks have 51.4 ones on average, so each tree is about six levels of two-input XOR, and each key bit feeds 23 to 48 trees (37 on average).

Filters
-------

Each backup table has a filter of two segments, and a filter hits when the addressed bits of both segments are set. A segment is a flop array of rows by FILTER_BITS columns, with 256 rows for filter A and 128 for filter B. The row index selects the row, and the 5-bit column hash *c* selects column *k* = (*c* x FILTER_BITS) >> 5. Because 32 is not a multiple of FILTER_BITS, the columns take unequal shares of the 32 values of *c*: 7, 6, 7, 6, 6 at 5 bits, then 6, 5, 5, 6, 5, 5 at 6 bits, and 5, 5, 4, 5, 4, 5, 4 at 7 bits.

Each filter bit has a 3-bit counter in u_count. The counter of A segment *s* (0 or 1), row *r*, column *k* is in word *r*, slot *s* x FILTER_BITS + *k*. The counter of B segment *s*, row *r*, column *k* is in word 128\ *s* + *r*, slot 2 x FILTER_BITS + *k*. Slot *j* occupies word bits 3\ *j* + 2 to 3\ *j*, and the bits above the last slot are written as 0. A counter saturates at 7 and then never counts down, so its filter bit stays set until the next core reset. When no command is running, a filter bit is set if and only if its counter is not zero.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - FILTER_BITS
     - 5
     - 6
     - 7
   * - bits per A segment (256 rows)
     - 1,280
     - 1,536
     - 1,792
   * - bits per B segment (128 rows)
     - 640
     - 768
     - 896
   * - filter flops, two A and two B segments
     - 3,840
     - 4,608
     - 5,376
   * - counter slots per u_count word
     - 15
     - 18
     - 21
   * - counter bits per 64-bit word
     - 45
     - 54
     - 63
   * - counters in the 256 words
     - 3,840
     - 4,608
     - 5,376

Each step of FILTER_BITS moves 768 filter flops and as many counters.

Table occupancy and filter false hits
-------------------------------------

The three tables share the keys in the way of the parallel sieve method in the reference document (*A Low-Cost and High-Performance Virus Scanning Engine Using a Binary CAM Emulator and an MPU*, section 3.5). Each later table stores part of the keys that the earlier ones could not store. Theorem 3.1 of the same document (section 3.4) gives the share that one index generation unit stores when the non-zero elements are uniformly distributed. With *k* vectors and a main memory of 2\ :sup:`p` addresses, that share is

.. math::

   \delta \simeq \frac{1 - e^{-\xi}}{\xi}, \qquad \xi = \frac{k}{2^{p}}.

The block departs from the theorem's setting in three ways, and the estimate below is adapted to each.

* The theorem's memory holds one vector per address and needs *k* ≤ 2\ :sup:`p`. Here a set holds *w* entries (12 in main, 2 in A, 1 in B), and the main table runs at *k*/256 = 12 keys per set at its nominal load. The number of keys whose index falls on one set is taken as Poisson with mean ξ = *k*/256, and a set stores at most *w* of them. The stored share is then

  .. math::

     \delta_w(\xi) = \frac{E[\min(X, w)]}{\xi}
     = \frac{1}{\xi}\Bigl(w - \sum_{j=0}^{w-1} (w - j)\, e^{-\xi}\frac{\xi^{j}}{j!}\Bigr),

  which for *w* = 1 is the theorem's δ. The exact binomial count differs from the Poisson one by less than one key at the loads below.
* The standard sieve method sizes each later unit to the vectors still left. Here the macros fix each table at 256 sets (*p* = 8), so the estimate runs forward. The keys that main cannot store are the load of A, those that A cannot store are the load of B, and those that B cannot store end FULL.
* The theorem needs the vectors uniformly distributed, which the reference obtains with its hash circuit. Here the 74 index bits are linearly independent (see `Hashing`_), so for uniformly distributed keys the A and B indices of the keys that spill from main are still uniform over their sets. A key set with strong structure meets the estimate only as far as the masks spread it.

The estimate takes the mean spill of one table as the load of the next, which slightly overstates what the next table stores. It covers inserts into empty tables, whose counts do not depend on the order of the inserts. Deletes leave free main ways behind keys that stay in a backup table until MOVE brings them up, and the estimate does not cover that. Conjecture 3.1 of the reference concerns whether one unit can hold every vector of a given function, and gives no count of what spills, so it is not used here.

At 3,072 keys, main sees ξ = 12 and stores 256 E[min(*X*, 12)] = 256 x 10.628 = 2,720.7 keys (δ\ :sub:`12` = 0.886), so 351.3 keys spill to A. A sees ξ = 351.3/256 = 1.372 and stores 256 (2 − 2 e\ :sup:`−ξ` − ξ e\ :sup:`−ξ`) = 293.1 keys, so 58.2 keys spill to B. B sees ξ = 0.227 and, by the theorem itself, stores 256 (1 − e\ :sup:`−ξ`) = 52.0 keys, which leaves 6.1 inserts that end FULL.

.. list-table:: Expected keys per table after inserts into empty tables
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - keys
     - main
     - spill to A
     - A
     - spill to B
     - B
     - FULL
   * - 2,048
     - 2,014.8
     - 33.2
     - 33.1
     - 0.1
     - 0.1
     - 0.0
   * - 2,560
     - 2,424.1
     - 135.9
     - 131.0
     - 4.9
     - 4.9
     - 0.05
   * - 3,072
     - 2,720.7
     - 351.3
     - 293.1
     - 58.2
     - 52.0
     - 6.1
   * - 3,584
     - 2,902.8
     - 681.2
     - 428.6
     - 252.6
     - 160.6
     - 92.0
   * - 3,840
     - 2,959.3
     - 880.7
     - 467.3
     - 413.3
     - 205.1
     - 208.2

Main stores 98.4% of 2,048 keys, 88.6% of 3,072 and 81.0% of 3,584. The expected number of inserts that end FULL reaches 0.1 at about 2,620 keys and 1 at about 2,850 keys. A block filled with uniformly distributed keys therefore starts to refuse inserts well before main's 3,072 ways are used, at about three quarters of its 3,840 entries. A filter never holds more entries than its table, so the full-table figures below are upper bounds, which random inserts do not reach (A holds 467 entries and B 205 at 3,840 keys).

Each entry of a backup table sets one bit in each segment of its filter. After *n* entries in a segment of *R* rows, the share of ones is

.. math::

   f = 1 - \Bigl(1 - \frac{1}{R \cdot \mathrm{FILTER\_BITS}}\Bigr)^{n},

and a key that the table does not hold hits the filter falsely with probability f\ :sub:`0` f\ :sub:`1` = f\ :sup:`2`, because the two segments' indices are independent. A full A (512 entries over 256 x FILTER_BITS bits) and a full B (256 entries over 128 x FILTER_BITS bits) both have 2/FILTER_BITS entries per bit, so their figures are the same.

.. list-table:: Filter ones per segment and false-hit rate
   :header-rows: 1
   :widths: 28 24 24 24

   * - case
     - FILTER_BITS 5
     - FILTER_BITS 6
     - FILTER_BITS 7
   * - full A or full B
     - 33.0%, 10.9%
     - 28.4%, 8.0%
     - 24.9%, 6.2%
   * - A at 3,072 keys (293 entries)
     - 20.5%, 4.2%
     - 17.4%, 3.0%
     - 15.1%, 2.3%
   * - B at 3,072 keys (52 entries)
     - 7.8%, 0.6%
     - 6.6%, 0.4%
     - 5.6%, 0.3%
   * - A at 3,584 keys (429 entries)
     - 28.5%, 8.1%
     - 24.4%, 5.9%
     - 21.3%, 4.5%
   * - B at 3,584 keys (161 entries)
     - 22.2%, 4.9%
     - 18.9%, 3.6%
     - 16.4%, 2.7%

These figures confirm the planned estimates for a full backup A, which were 28% ones per segment and about 8% false hits at 6 bits, 11% false hits at 5 bits and 6% at 7 bits. The unequal column shares raise the false-hit rate by at most 0.1 percentage point (8.1% for a full table at 6 bits). A false hit costs one backup macro read and does not change a result, because the stored key is compared. A counter reaches 7 only when seven entries of one table share a filter bit, which for a full table at 6 bits has a probability of 7 x 10\ :sup:`−8` per bit.

Update engine
-------------

The semantics of INSERT, DELETE, MOVE, READ and SEARCH, their result codes and their key slots are those of the interface manual (sections Commands, Filters and Where requests meet). The update engine takes one command at a time from the bridge and sends its operations down the lookup pipeline at E0 in place of keys. Each operation takes one key slot, with key_ready low in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - command
     - operations
   * - INSERT
     - update read, then a write of the new entry or of the rewritten action
   * - DELETE
     - update read, then a write of the entry with its valid bit cleared
   * - MOVE
     - update read, then a write of the new copy, then a write that clears the old copy
   * - READ
     - a read of the addressed word, which is captured for READBACK
   * - SEARCH
     - update read only (release 1.1)

The update read reads all eight table macros at the key's sets whatever the filters say, compares as a lookup does, and loads the partner registers. A command that ends at its first operation (FULL, NOT_FOUND, NO_ROOM, READ_DONE, FOUND) takes that one slot. SEARCH, new in release 1.1, is decided from the update read alone: the engine reports FOUND with the table, way and set of the hit, or NOT_FOUND with location 0, and issues no write and no counter work. Release 1.1 leaves the engine's states and registers as they are. Only the decision of the result code and location and the register side's decode of the opcodes that abort change. A write acts on a main macro at E2 and on a backup macro at E3, as a lookup's read would.

The engine keeps these order rules:

* A new entry of a backup table, whether written by INSERT or by MOVE, sets its two filter bits at E2 as its write passes the filter stage, one cycle ahead of the macro write. Its counters are incremented afterwards by read-modify-write on u_count.
* An in-place rewrite (UPDATED) writes the entry only, and touches no filter bit or counter.
* A delete clears the entry first. Its counters are decremented afterwards, and a filter bit is cleared only when its counter reaches zero.
* A move writes the new copy first, as a new entry of its table, then clears the old copy, then decrements the old table's counters. A lookup of the moving key hits in every cycle of the move.
* Counter work uses only u_count, so it takes no key slot. Each counter takes one read-modify-write, and a move between backup tables takes four. A command ends when its last counter is written, and only then is its completion sent.

A lookup therefore cannot find a valid backup entry whose filter bits are clear.

Initialisation
--------------

After the internal core reset ends, an initialisation walk writes zero to all 256 words of the nine macros and clears the filter rows, with key_ready low until the edge given in the interface manual (section Resets). The root gates are enabled during the walk. The statistics counters are cleared by the reset itself. No state of the tables survives a core reset, and the core reports ready (STATUS.READY) when the walk has ended.

Register port and clock-domain crossings
----------------------------------------

The four-phase register port and the register map are those of the interface manual. The register block, STATUS, the staging registers with their written flags and READBACK live in the reg_clk domain. The statistics counters live in the core_clk domain.

Two four-phase handshakes join the domains. The request handshake carries a command or a statistics read from the register side to the core. The completion handshake carries a command's result code, location and read-back entry from the core to the register side. Each level crosses through a two-flop synchronizer (``emt_sync``). The data cross as words that are held still while the level that qualifies them is up. The data registers have no reset and are loaded only while their handshake is idle, so a reset on one side never changes a word that the other side may still be copying. The register side raises a new request only when both handshakes are idle.

A statistics read is answered on the request handshake. The core loads the counter's value when it takes the request, before it raises the acknowledge, and the register side copies the value while the acknowledge is up. The core loads that word again only for a new request, so it too stays still while the register side may be copying it.

A core reset raises the acknowledge with no request behind it, and the register side sees that acknowledge late through its synchronizer. The acknowledge therefore comes with a served flag (reply_served). The reset clears the flag, and only a request that the core takes sets it again, so it changes only at the edge at which the acknowledge rises or one cycle before. An access that meets an acknowledge with the flag clear is not answered. The register side lowers its request and raises it again once READY is 1. In releases 1.0 to 1.2 and the 1.3 base the flag is set again one core_clk cycle after the reset ends, which the interface manual (section Resets) gives as their exception.

Each crossing path, level or data, is bounded by a maximum delay of one period of the capturing clock, with no hold check. That bound suffices because the receiving side uses a word at least two of its own clock periods after the qualifying level arrives.

A COMMAND write that ends ABORTED on the register side never reaches the core. The reasons for that, and when each COMMAND write is acknowledged, are given in the interface manual (section Commands).

Resets
------

Each domain has a reset synchronizer (``emt_reset_sync``) of three flops, through which both assertion and release pass. The first and second edges after the reset pin falls load the first and second stages, and the second stage's output is the early reset. The internal reset starts at the third edge, when the third stage falls, and the resettable registers take their reset values at the fourth edge. The registers that close a port load 0 from the early reset at the third edge, the same edge on which the internal reset starts. These are key_ready, result_valid and the result fields in the core_clk domain, and reg_ack and reg_rdata in the reg_clk domain. They are plain registers with no gate after them, so they fall at a clock edge and need no timing exception. test_mode makes both resets come straight from their pins.

ASAP7's scan flip-flops have no reset pin, so every register other than the synchronizers resets through its data input. The clock gates in front of resettable registers are forced open in reset (see `Clock gating and idle power`_), so that the reset reaches them.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - core_rst_n alone
     - reg_rst_n alone
   * - ports
     - key_ready, result_valid and the result fields load 0 at the third core_clk edge
     - reg_ack and reg_rdata load 0 at the third reg_clk edge
   * - reset
     - pipeline valid bits, update engine, counter path, statistics, the core's handshake levels, READY
     - STATUS, staging registers and their flags, READBACK, the register side's handshake levels
   * - kept
     - bridge data words, while the table macros, u_count and the filter rows are cleared after release by the initialisation walk
     - bridge data words
   * - in flight
     - lookups in flight and a running command are lost, and the register side ends a taken command ABORTED
     - lookups go on, and a command that the core had taken completes with its result dropped
   * - after release
     - initialisation walk, then key_ready and READY rise
     - accesses are served, and no request is raised until both handshakes are idle

The outcomes that can be seen at the ports are those of the interface manual (section Resets). No port takes a transfer while the logic behind it is in reset.

Clock gating and idle power
---------------------------

Four root gates sit beside the core_clk root in the middle band.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - root gate
     - clocks
     - enable
   * - pipeline
     - hash stage to result registers
     - any stage valid, or an operation waiting
   * - update
     - update engine, partner registers, counter path
     - command waiting or running
   * - filter
     - filter row gates
     - a filter write in this cycle or the next
   * - statistics
     - statistics counters
     - any counted event

Every root gate is also enabled while the core is in reset or initialising. A root gate's enable is launched from registers at the leaves and is needed at the root one insertion delay earlier, so it is computed from registers placed beside the gate in at most four levels of logic (see `Timing budgets`_).

Below the root gates, leaf gates clock each filter segment row, the partner registers and the statistics counters. The key stage has its own leaf gate at the west edge, enabled by key_valid and key_ready, because key_valid arrives 40% into the cycle and cannot reach a gate at the root one insertion delay ahead of the registers. Only the key and tag registers sit behind that gate. The key stage's valid bit is ungated and loads at each edge. Every leaf gate that clocks resettable registers is forced open while its domain is in reset.

The reset synchronizers, the bridge synchronizers, the gate-enable registers, the command state and the key stage's valid bit stay ungated, and the small reg_clk domain is not gated. Each gate is an ICG cell in ``emt_clock_gate``, with its test enable on scan_en. With no keys and no command, only the trunk above the gates, the ungated registers and the reg_clk domain switch. Idle standard-cell power must be at most 15% of full-load standard-cell power on the testbench's sustained workload.

Scan and test
-------------

The block has full scan. After synthesis, a project script on the database turns every flip-flop except the reset synchronizers' into SDFH. Eight chains are stitched by placement, with the flip-flops under each clock gate walked together, so that few links join branches of different insertion delay. Chain 0 holds the reg_clk domain and chains 1 to 7 hold the core_clk domain, so no chain crosses a domain. SDFH has only a QN output, so a chain inverts between some stages, and the shift simulation accounts for it. The scan ports stand in the RTL with scan_out tied low, and are listed as inserted for equivalence. In shift mode both clocks run at 10 ns with scan_en and test_mode at 1, the clock gates are open through their test enables, the macro enables are low and both resets come from their pins.

Floorplan
---------

The core is a rectangle of 1.2:1 at 52% starting utilization, counting standard cells and macros. The macros take 21,658 um² (seven fakeram7_256x256 of 33.25 x 84 um, a fakeram_256x128 of 16.72 x 84 um and a fakeram_256x64 of 16.72 x 42 um). For a standard-cell area *A* the core area is (21,658 + *A*)/0.52, its width is the square root of 1.2 times that area, and its height is the width divided by 1.2. The synthesized area at RTL freeze (6,333 um²) gave a core of 254.448 x 211.68 um and, with a margin of 2.16 um, a die of 258.768 x 216.0 um (55,894 um²). That outline is now fixed in the floorplan script as numbers, so that a netlist change moves neither the macros nor the pins, and the utilization check reports the starting utilization that the current netlist gives in it.

The tiers need 254 um of width and 214 um of height (two macro rows of 84 um and a middle band of 46 um). At 1.2:1 the height binds, and the planned outline of 257 by 214 um holds 6,941 um² of standard cells, which at 47,000 cells is 0.148 um² per cell. The cells then fill 21% of the area beside the macros. If the synthesized area gives a smaller outline, the west column, the channels and the middle band shrink, and the macros keep their pairing. For example, 5,860 um² gives 252 by 210 um, with a middle band of 42 um and a west column of 83 um.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - region
     - place
     - contents
   * - south tier
     - y 0 to 84, flush with the east edge (169.0 um wide)
     - u_main0 (MY), channel C0, u_main1 (R0), u_main2 (MY), channel C1, u_main3 (R0)
   * - north tier
     - y 130 to 214, flush with the east edge (152.5 um wide)
     - u_main4 (MY), channel C2, u_main5 (R0), u_backa (MY), channel C3, u_backb (R0)
   * - channels C0 to C3
     - about 18 um wide, between the pin edges of a facing pair
     - compares, action and partner registers, write-data muxes, key copies
   * - middle band
     - y 84 to 130
     - key copy bus, write-data bus, backup addresses, way results, select, result registers at the east end
   * - west column
     - x 0 to the south tier (88 um at a width of 257 um), below the north-west region
     - key stage at the west edge, hash, both filters
   * - north-west
     - x 0 to the north tier (104.5 um at a width of 257 um), y 130 to 214
     - u_count at the north edge, update engine, register block, bridge, statistics

All macro signal pins are on the macro's left edge, on M4 (523 signal pins over 84 um for a 256x256). Each facing pair turns its pin edges towards one channel, so a channel faces 1,046 pins. About 380 signals cross between a channel and the middle band (key copy 104, write data 128, set address and controls about 20, way results 100, read-back bus 32). Across 18 um, M3 and M5 give 875 vertical tracks, so these signals use under half of them and leave room for the power straps and for the routes to the macro pins. At half the width they would need about 90%. The channel's cells (about 700 flops and 1,300 other cells, some 400 um²) take about a quarter of its 1,512 um². About 700 signals run along the middle band, about 42% of its 1,676 horizontal M4 and M6 tracks in 46 um. These figures are estimates from the unit sizes given under `Size`_.

The macros sit flush with the core edges, because short rows beside a macro get no tap cells. Pins are placed by side as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - side
     - pins
     - count
   * - west
     - key_valid, key_ready, key_data, key_tag, spread along the west edge
     - 114
   * - east
     - result_valid, result_hit, result_table, result_action, result_tag, spread along the east edge of the middle band
     - 35
   * - north
     - core_clk, core_rst_n, reg_clk, reg_rst_n and the register port, above the north-west region
     - 87
   * - south
     - scan_en, test_mode, scan_in, scan_out, below the west column
     - 18

Signals use M1 to M7. The core_clk pin sits near x 95, so the trunk drops through the north-west region into the middle band. The clock root is in the middle band with the root gates beside it. The core_clk insertion delay is a tree target of about 250 ps. The tree is built of LVT BUFx12 buffers. A gate fed straight from the trunk is an ICGx8DC and a gate below another gate an ICGx5, both LVT, since the ICGx2 that synthesis places took 80 ps at SS to drive the two subtrees below the update gate. The SRAM clock pins hang on the tree about 50 ps ahead of the registers that drive them. That covers the macros' 50 ps hold time without a buffer on each of their 2,000 inputs, and gives the read path 50 ps more. Registers on port paths stay within 5% of the period of the mean clock arrival, from which the port budgets count.

Power grid
----------

The standard-cell rows have follow-pin rails, and M5 (vertical) and M6 (horizontal) straps cover the whole core. The M5 straps cross the macros and join their M4 supply pins. Sparse M7 (vertical) straps join M6 to M8, whose horizontal straps carry the block's supply pins, on which the chip's grid lands. M6 and M8 run the same way, so without the M7 straps no supply would reach the core. M8 and M9 take their resistance from the extraction rules through set_layer_rc, because the platform gives them none.

Static drop must be at most 3% per rail (21 mV at 0.7 V) at the typical corner, with the macros at 3.0 mW for each 256x256, 1.8 mW for the 256x128 and 1.0 mW for the 256x64 (23.8 mW in all, 34 mA at 0.7 V). The limit runs from the block's M8 supply pins to the cell and macro pins. The drop of the chip's grid above those pins adds to it and is budgeted at chip level.

Spare cells
-----------

The 1.3 base carries spare cell groups, so that a later logic change can be made in the metal and via layers alone. The groups are added to the routed release 1.1 base as an all-layer change. They take free sites (fill and decap), no other cell moves, and only their tie nets are routed. A group holds combinational cells only, with every input tied low by its own TIELOx1 and every output open.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 16 10 22 22 30

   * - kind
     - count
     - cell
     - cell in an x2 group
     - use
   * - NAND2, NOR2
     - 2 each
     - NAND2x1, NOR2x1
     - NAND2x2, NOR2x2
     - decodes and general logic
   * - INV
     - 2
     - INVx1
     - INVx2
     - polarity
   * - AO21
     - 1
     - AO21x1
     - AO21x2
     - the keyed multiplexer of a changed endpoint
   * - OA21, OAI21
     - 1 each
     - OA21x2, OAI21x1
     - OA21x2, OAI21x1
     - a term added to a held value of either polarity
   * - AOI22, OAI22
     - 1 each
     - AOI22x1, OAI22x1
     - AOI22x1, OAI22x1
     - two-input multiplexers
   * - XOR2
     - 1
     - XOR2x1
     - XOR2x2
     - a constant bit flipped under a condition
   * - BUF
     - 1
     - BUFx2
     - BUFx4
     - a new load far from its driver

The mix follows the changes that this block has needed. The release 1.1 patch used 101 cells, mostly NOR2 (18), AO21 (19), OAI21, OAI22 and AOI211 (8 each), INV (6) and NAND2, OA21, AOI21, AND2 and BUF (5 each). A change to a registered result, as in the 1.3 metal revision, needs an OA21 or OAI21 on each bit. A group has 13 cells and its tie cell. All cells are LVT, as is the logic.

Groups are placed by a greedy cover of the logic cells (``scripts/spare_sites.py``). A candidate site lies on a 3 um grid, outside every macro's halo, with at least one logic cell within 4 um and 12 um of free row within 3 um. Sites are chosen until every logic cell lies within 20 um of one, and a chosen site whose cells the others cover too is dropped. Two more groups go beside the registers of each of the register side (u_host), the update engine (u_update) and the select (u_select), where late changes fall. A group whose logic within 8 um has less than 60 ps of setup slack at SS gets x2 cells. Each spare must have at least two free M2 tracks over every pin, so that a later change can reach it among the held wires. A spare without them is moved away by the legalizer. There are no spare flip-flops, because a spare flop would either add sinks to the frozen clock tree or be an unclocked register. A late change that needs new state therefore cannot be made in metal alone on this base.

Spares and their tie cells are left out of the cell count that is compared with the planned size under `Size`_. ``make spare-report`` gives the spares by kind, each group's place, the largest distance from a logic cell to the nearest free spare of each kind, and each tie cell's fan-out. It fails where that distance, taken in x plus y between cell centres, exceeds 30 um for any kind, which is the 20 um of the cover along a diagonal and a few microns of legalization.

Timing budgets
--------------

Setup is judged at SS (0.63 V, 100 C), hold at SS and FF, and power and IR drop at TT. Setup uncertainty is 27.3 ps, which is 3% of the 909 ps period. The core_clk limit requires that figure of every revision, so the speed grades keep 27.3 ps where 3% would give 26.3 ps (877 ps) and 25.0 ps (833 ps). Hold uncertainty is 8 ps. Input and output delays count from the mean clock arrival at the port registers. In shift mode each port has 3.0 ns in and out of the 10 ns period.

.. list-table:: Setup budgets in func at SS
   :header-rows: 1
   :widths: 28 10 10 10 42

   * - path
     - 909 ps
     - 877 ps
     - 833 ps
     - derivation and estimate
   * - register to register
     - 882
     - 850
     - 806
     - period less uncertainty
   * - key port to key stage
     - 518
     - 499
     - 472
     - input delay 40% (364 ps, 351 ps, 333.2 ps), input buffer, wire, setup
   * - key_ready to port
     - 518
     - 499
     - 472
     - output delay 40%
   * - result registers to port
     - 473
     - 455
     - 431
     - output delay 45% (409 ps, 395 ps, 374.9 ps), clock to Q, output buffer
   * - key_valid to the key stage's leaf gate
     - 454
     - 435
     - 408
     - key budget less 64 ps ICG setup, and less the gate's lead over the key registers
   * - key stage to hash registers
     - 882
     - 850
     - 806
     - six XOR levels, 23 to 48 loads per key bit
   * - hash registers to filter hit
     - 882
     - 850
     - 806
     - decode, 1,536-to-1 mux, AND
   * - hash registers to main macro pins
     - 782
     - 750
     - 706
     - less the 50 ps early macro clock and the 50 ps macro setup
   * - main macro read and compare
     - 932
     - 900
     - 856
     - with the 50 ps early macro clock, 240 ps read, 100 ps wire and 180 ps compare leave 412 ps (380 ps, 336 ps)
   * - root gate enable
     - 568
     - 536
     - 492
     - less the 250 ps insertion delay and 64 ps ICG setup, at most four levels
   * - register port, in and out
     - 2,350
     - 2,350
     - 2,350
     - 2.5 ns of the 5 ns reg_clk period, 150 ps uncertainty

OCV is 5% early and late on cells and nets, and 10% on the macros, whose view is typical only. The macro read of 240 ps is the view's 218 ps with that derate. Figures that rest on the typical-only macro view are estimates. Flip-flops use RVT, and logic, the clock buffers and the clock gates that drive a tree use LVT. SLVT stays under 10% of cells in the 1.10 GHz closure, so that the ECO's Vt swaps stay within the requirements' limit of 25%.

Size
----

.. list-table:: Planned size at FILTER_BITS 6
   :header-rows: 1
   :widths: 56 22 22

   * - unit
     - flops
     - cells (estimate)
   * - filters A and B
     - 4,700
     - 14,000
   * - hash
     - 80
     - 4,500
   * - key and tag pipeline, key copies
     - 900
     - 1,300
   * - 15 way compares, action registers
     - 360
     - 2,600
   * - partner registers, write-data muxes
     - 1,800
     - 3,800
   * - select, result
     - 40
     - 600
   * - update engine, counter path
     - 400
     - 2,000
   * - register block, bridge, statistics
     - 500
     - 1,900
   * - initialisation, resets, root gates
     - 60
     - 300
   * - total
     - 8,840
     - 31,000

The requirements plan about 47,000 cells. The estimate runs from about 28,000 cells at 5 bits to 34,000 at 7 bits, because each step of FILTER_BITS moves about 768 flops and 3,000 cells. ASAP7 maps the same logic to more cells than this count assumes, so the real figure comes from the first synthesis, unit by unit. FILTER_BITS is then set within 5 to 7 to come nearest to 47,000 cells, and the count and the chosen value are recorded below. If the count is still off, the planned size is corrected here, and the design is neither padded nor cut.

The first synthesis of the full RTL (``make synth``, LVT logic and RVT flip-flops, ABC mapped for delay) gave the counts below at FILTER_BITS 6. The per-unit figures are mapped before flattening, and the total is the flat netlist that the flow places.

.. list-table:: Measured at first synthesis, FILTER_BITS 6
   :header-rows: 1
   :widths: 56 22 22

   * - unit
     - flops
     - cells
   * - filter A (u_filter_a)
     - 3,073
     - 17,208
   * - filter B (u_filter_b)
     - 1,537
     - 8,468
   * - main channels C0 to C2, each
     - 766
     - about 3,590
   * - backup channel C3
     - 633
     - 2,399
   * - register block and bridge (u_host)
     - 670
     - 3,360
   * - update engine
     - 558
     - 2,651
   * - hash
     - 198
     - 2,499
   * - statistics
     - 231
     - 1,423
   * - select and result
     - 101
     - 621
   * - key stage
     - 128
     - 494
   * - total, flat netlist
     - 9,427
     - 48,701

The filters take half of the cells, because each row of a segment has its own clock gate and each segment a 1,536-to-1 (A) or 768-to-1 (B) read mux. A trial mapping with the same libraries gave about 40,000 cells at FILTER_BITS 5 and 46,700 at 7 against 43,300 at 6, so each step moves about 3,300 cells. FILTER_BITS stays at 6: its 48,701 cells are 3.6% above the planned 47,000, and 7 would be about 10% above. The planned size of about 47,000 cells therefore stands, and the false-hit rate stays at 8.0% for a full backup table.
