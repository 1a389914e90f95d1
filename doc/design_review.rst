Eridanus-EMT design review
==========================

Before design work began, the plan was given, with the requirements and the reference document (*A Low-Cost and High-Performance Virus Scanning Engine Using a Binary CAM Emulator and an MPU*), to engineers who had no part in it. Concrete cases were worked through it step by step, and only faults that a failing case could show were kept. The plan was then fixed, and the specification (*Eridanus-EMT specification*) and the interface manual (*Eridanus-EMT interface*) carry the fixes. Cases C1 to C3 were found in later work on the reset, command and clock-gating behaviour, and their fixes are in the same documents. Findings S1 and S2 come from the review of the SEARCH command of release 1.1, and M1 to M4 from the review of the release 1.3 plan (spare cells and a first metal-only change) against the requirements, the RTL and the release 1.1 scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - Key K1, stored in A, is accepted at slot 100 and an absent key K9 at slot 101. The backup channel's key copy loaded at E2 holds K9 when K1's backup word is compared, so K1 misses or a false filter hit returns another key's action, and a later INSERT of K1 writes a duplicate into main.
     - Each channel loads its key copy in the cycle before its macros' data arrive, at E2 for C0 to C2 and at E3 for C3.
     - bench run lookups (back-to-back lookups alternating backup hits, misses and false filter hits)
   * - R2
     - high
     - K1 moves from B to A. Without A's filter bits, a lookup after the B copy is cleared misses. With the bits but no counts, inserting and deleting a key K2 that shares a bit clears it, and K1 is lost.
     - The new copy of a move is a new entry of its table. Its bits are set at the filter stage and its counters incremented before the old copy is cleared and the old counters decremented.
     - bench run moves
   * - R3
     - medium
     - INSERT needs the valid bit of every way and READ needs all 128 bits of an entry, but only hit and action bits left a channel, and u_backb had no register to hold a word.
     - Way results carry valid bits. READ captures the word in a partner register, or in a 128-bit capture register at u_backb, and returns it over a narrow bus without a key slot.
     - bench runs spill (READ of every table after a partly filled set) and registers
   * - R4
     - low
     - Each in-place rewrite of a backup entry incremented its counters again. After six rewrites they were stuck at 7, and the filter bits stayed set after the entry was deleted.
     - An in-place rewrite (UPDATED) writes the entry only and touches no filter bit or counter.
     - bench run filters (rewrites, delete, then probes with the filter statistics)
   * - R5
     - high
     - ASAP7's scan flip-flops have no reset pin, so key_ready, result_valid and reg_ack could reset only at a later edge, and a key was accepted after core_rst_n fell. Registers behind closed clock gates never reset.
     - Every root gate opens during reset. The output gating first chosen for the three outputs was replaced by the fix of C1.
     - bench runs core_reset and reg_reset (a transfer offered in the reset cycle); four-state reset simulation
   * - R6
     - high
     - reg_rst_n cleared the bridge data while the core still saw the request level, so the core copied reset or half-changed staging and inserted a corrupt key. A core reset likewise cleared a statistics value that the register side then acknowledged.
     - Bridge data registers have no reset and load only while their handshake is idle. A command that the core copied before a register reset completes with its result dropped.
     - bench runs reg_reset (reg_rst_n while an INSERT waits behind a MOVE, then READ) and core_reset (core reset during a statistics read)
   * - R7
     - high
     - A COMMAND write held across reg_rst_n was acknowledged after release and ran on the reset staging, inserting the all-zero key.
     - Each staging register has a flag that is set when it is written. A COMMAND whose staging is incomplete ends ABORTED on the register side and never reaches the core.
     - bench run reg_reset (COMMAND held across reg_rst_n)
   * - R8
     - medium
     - The pipeline gate stayed off during the initialisation walk, so the macros' address and write-data registers never clocked, old entries survived a core reset and the statistics kept their counts.
     - Every root gate is enabled during reset and initialisation, and the reset clears the statistics.
     - bench run core_reset (old keys miss and statistics read zero after the reset)
   * - R9
     - medium
     - Nothing carried a command's result back to the register side. The only core level was the acknowledge of the copy, so STATUS stayed busy indefinitely.
     - A completion handshake carries the result code, location and read-back entry, held until acknowledged.
     - every bench run (each command is polled to completion); registers checks every result code
   * - R10
     - high
     - key_valid into a root gate had 909 − 364 − 27 − 64 ps less an insertion delay of 300 to 380 ps, about 74 to 154 ps, for a path of about 150 ps, and the gate cannot change in the ECO.
     - The key stage has its own leaf gate at the west edge, enabled by key_valid. The root gates are enabled from registered valids, and the insertion delay is a tree target of about 250 ps.
     - gating-check slack at SS in the first routed run (run first-pass): key gate +72.2 ps, root gates +57.9 ps (update) to +258.5 ps, with an insertion delay of 498.3 ps at SS; in run second-pass-eco: key gate +106.5 ps, root gates +48.7 ps (update) to +152.9 ps, insertion delay 498.9 ps
   * - R11
     - medium
     - The cell estimate of 28,000 to 34,000 over FILTER_BITS 5 to 7 cannot reach 47,000, and the outline that 52% gives for that area (252 by 210 um) is narrower and lower than the tiers need (254 by 214 um).
     - The count is taken unit by unit at first synthesis, FILTER_BITS is set nearest 47,000 cells and the planned size is corrected if still off. The west column, channels and middle band shrink to fit the outline.
     - first synthesis count per unit (48,701 cells at FILTER_BITS 6); utilization check on the placed database of run first-pass: 53.11% before repair against 52 +/- 2, core 254.45 x 211.68 um
   * - R12
     - medium
     - M6 and M8 both run horizontally, so the M8 supply pins never crossed the M6 mesh and the drop result rested on a feed that did not exist. M8 and M9 have no resistance in the platform.
     - Sparse vertical M7 straps join M6 and M8, and set_layer_rc gives M8 and M9 the extraction rules' resistance.
     - grid and IR drop in the first full sign-off run (run first-pass): grid passes, static drop 1.01% on VDD and 1.04% on VSS against 3%; in run second-pass-eco 1.02% and 1.09%
   * - C1
     - high
     - With the output gating of R5, key_ready, result_valid and reg_ack fell asynchronously when a reset pin fell, in the middle of a neighbour's cycle, so a neighbour's register could sample a changing value.
     - Reset assertion is synchronous. The three outputs are plain registers that load 0 on the edge on which the internal reset starts, from the early reset of the synchronizer's second stage. There are no asynchronous output gates and no timing exception.
     - bench runs core_reset and reg_reset (outputs change only on clock edges and close within three edges); four-state reset simulation
   * - C2
     - high
     - A COMMAND written while BUSY was 1 had no defined outcome and could be given the previous command's result.
     - The write waits without acknowledge until the previous completion has been recorded and both handshakes are idle.
     - bench run registers (COMMAND written while BUSY gets its own result)
   * - C3
     - high
     - Leaf gates stayed closed in reset, so statistics counters behind them kept stale values after a core reset. The key stage's valid bit, clocked only through its leaf gate, kept its value through the reset, so a key accepted on the last edge before the reset could still be looked up after release.
     - The key stage's valid bit is ungated, and every leaf gate that clocks resettable registers is forced open while its domain is in reset.
     - bench run core_reset (statistics read zero after a core reset; one result per accepted key in every run)
   * - S1
     - low
     - SEARCH was first defined to read a backup table only on its filter hit, with its statistics left open. With no lookups offered, a SEARCH of a key stored in backup A would then be expected to raise FILTER_A, although the update read reads every backup macro and counts only COMMANDS. Gating the update read by the filter instead would let an INSERT whose filter misses take way 0 of A as free and overwrite a stored entry.
     - SEARCH probes as the other commands do, reading all eight table macros whatever the filters say, and adds 1 to COMMANDS and to no other counter (release 1.1).
     - release 1.1 bench run search (every statistics counter read before and after SEARCH hits in main, A way 0, A way 1 and B and two misses, with no lookups offered: only COMMANDS rises, by 1 each)
   * - S2
     - low
     - The release 1.0 testbench and model require opcode 5 to end ABORTED, so on the release 1.1 RTL the bench fails, and the model would treat opcode 5 as READ.
     - The testbench and model changes belong to the same ECO patch as the RTL: SEARCH in the model's abort and apply rules, code 10, and opcodes 0, 6 and 7 aborted.
     - release 1.1 bench runs registers and search (opcodes 0, 6 and 7, and SEARCH with no staging and with each of KEY0 to KEY3 missing after a register reset, end ABORTED), on the patched RTL and on the final netlists of both release 1.1 revisions (gate simulation)
   * - M1
     - high
     - The FULL location put into decision_set would lengthen the D path of done_set, which has about +50 ps at 909 ps from u_select.main_hit_e4. One spare AO21 and its wire use that up, so the metal revision would miss setup on spare cells alone.
     - The term is added after the done registers (reported_set in the update engine), on the path into the completion registers, which has more than 400 ps of slack. On the netlist it is one OA21 or OAI21 on each bit, fed by a decode of done_code from four spares.
     - the trial mapping of both changes onto the placed spares at SS with placement parasitics (``make spare-trial``), and the metal revision's setup at SS in its sign-off
   * - M2
     - medium
     - The release 1.1 route stage destroys and routes again every net whose pins change. A net that only gains a pin, such as the ID decode, would be redrawn across all its loads, and its old wires on upper layers would count as changed masks.
     - New wires of the metal revision are kept to M2 to M4. Branch-only routing is not implemented, so the nets that only gain a pin are routed again whole, and the layers of their removed wires are counted as changed.
     - the metal revision's wire comparison against the 1.3 base and its list of layers that differ, and the frozen check's layer list in its sign-off
   * - M3
     - medium
     - Spare cells were neither stated with their reason nor kept apart from the cell count that is compared with the planned size.
     - The specification's section on spare cells gives the groups, the mix and its reason, and leaves spares and their tie cells out of the size comparison.
     - the specification's spare section and the spare report (``make spare-report``)
   * - M4
     - low
     - About 40 groups cannot place a group within 20 um of every logic cell, since the logic is spread over the middle band, four channels, the north-west region and the west column, with isolated buffers at the south edge.
     - The group count follows from a greedy cover at 20 um (47 groups), with six more beside u_host, u_update and u_select.
     - the spare report's largest distance from a logic cell to the nearest free spare of each kind, with a limit of 30 um in x plus y
