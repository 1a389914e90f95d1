Eridanus-EMT interface
======================

This manual gives what is seen at the ports and registers of ``emt``, the exact-match flow table, in enough detail to verify the block from. The internal structure is described in the Eridanus-EMT specification.

Ports
-----

========================== ===== ==== ========= ==========================================
port                       dir   bits clock     meaning
========================== ===== ==== ========= ==========================================
core_clk                   in    1              core clock, 909 ps (877 ps after the ECO)
core_rst_n                 in    1              core reset, active low, any time
reg_clk                    in    1              register port clock, 5 ns, asynchronous to core_clk
reg_rst_n                  in    1              register reset, active low, any time
key_valid                  in    1    core_clk  a key is offered
key_ready                  out   1    core_clk  the block takes a key at this edge
key_data                   in    104  core_clk  flow key
key_tag                    in    8    core_clk  tag returned with the result
result_valid               out   1    core_clk  one result, in order, for each accepted key
result_hit                 out   1    core_clk  the key is stored
result_table               out   2    core_clk  0 main, 1 backup A, 2 backup B
result_action              out   23   core_clk  action index of the entry
result_tag                 out   8    core_clk  key_tag of the key
reg_req                    in    1    reg_clk   four-phase request
reg_write                  in    1    reg_clk   1 write, 0 read
reg_addr                   in    16   reg_clk   byte address
reg_wdata                  in    32   reg_clk   write data
reg_ack                    out   1    reg_clk   four-phase acknowledge
reg_rdata                  out   32   reg_clk   read data, valid while reg_ack is high
scan_en                    in    1              scan shift enable, 0 in functional mode
test_mode                  in    1              test mode, 0 in functional mode
scan_in                    in    8              scan chain inputs
scan_out                   out   8              scan chain outputs, 0 in functional mode
========================== ===== ==== ========= ==========================================

Every functional output is driven from a register, with no logic after it. Each scan_out pin is the last flop of its scan chain through an AND gate with test_mode, so it is 0 in functional mode.

Lookups
-------

A key transfers at a rising edge of core_clk at which key_valid and key_ready are both high. key_valid and its data may change only after an edge at which the key transferred or key_valid was low. The source must not wait for key_ready before raising key_valid.

The result of a key that transferred at edge n is presented from edge n + 5 to edge n + 6, and result_valid is high for that one cycle only. Results leave in the order the keys arrived and cannot be stalled. While result_valid is low, result_hit, result_table, result_action and result_tag are all 0. On a miss, result_hit, result_table and result_action are 0 and result_tag carries the key's tag.

A lookup hits when a valid entry of the main table or of a backup table holds exactly the key. When the key is stored in two tables (only while a MOVE runs), the main table wins over backup A, and backup A over backup B.

key_ready is low while the core is in reset, during initialisation, and in each cycle in which an update operation takes a key slot. It is high in every other cycle, whether or not a key is offered.

Register port
-------------

The port is a four-phase handshake sampled on rising edges of reg_clk:

1. The master raises reg_req with reg_write, reg_addr and, for a write, reg_wdata, and holds them until it sees reg_ack high.
2. The block raises reg_ack, with reg_rdata for a read, and holds reg_rdata while reg_ack is high. reg_rdata is 0 while reg_ack is low and after a write.
3. The master lowers reg_req.
4. The block lowers reg_ack. The master may raise reg_req again from the next edge.

Every access other than a COMMAND write or a statistics read is acknowledged at the first reg_clk edge that samples reg_req high. Those two can wait without acknowledge for as long as the block needs, for example while a command is busy or the core is in reset. Addresses are byte addresses of 32-bit registers, and reg_addr[1:0] is ignored. An address not listed reads 0, and a write to it or to a read-only register is acknowledged and has no effect.

Registers
---------

========= =========== ====== ======================================================
address   name        access contents
========= =========== ====== ======================================================
0x0000    ID          RO     0x454D5401, 0x454D5402 in the 1.3 metal revision
0x0004    STATUS      RO     bit 0 READY, bit 1 BUSY, bits 7:4 CODE, bits 9:8 TABLE,
                             bits 15:12 WAY, bits 23:16 SET
0x0010    KEY0        RW     key bits 31:0
0x0014    KEY1        RW     key bits 63:32
0x0018    KEY2        RW     key bits 95:64
0x001C    KEY3        RW     bits 7:0 key bits 103:96, bits 31:8 read 0
0x0020    ACTION      RW     bits 22:0 action index, bits 31:23 read 0
0x0024    LOCATION    RW     bits 9:8 table, bits 15:12 way, bits 23:16 set, others read 0
0x0028    COMMAND     WO     bits 2:0 opcode, bits 31:3 ignored, reads 0
0x0030    READBACK0   RO     entry bits 31:0 of the last READ_DONE
0x0034    READBACK1   RO     entry bits 63:32
0x0038    READBACK2   RO     entry bits 95:64
0x003C    READBACK3   RO     entry bits 127:96
0x0040    LOOKUPS     RO     keys accepted
0x0044    HITS_MAIN   RO     results that hit in the main table
0x0048    HITS_A      RO     results that hit in backup A
0x004C    HITS_B      RO     results that hit in backup B
0x0050    FILTER_A    RO     lookups whose backup A filter hit
0x0054    FILTER_B    RO     lookups whose backup B filter hit
0x0058    COMMANDS    RO     commands completed by the core
========= =========== ====== ======================================================

The register reset values are 0 for STATUS fields, staging and readback. READY reflects the core side, and is 1 once the core is out of reset and initialised. READY passes a two-flop synchronizer. It rises within three reg_clk edges after key_ready rises, and falls within three reg_clk edges after the fourth core_clk edge after core_rst_n falls. The statistics counters (0x0040 to 0x0058) live in the core clock domain, count modulo 2^32, and are cleared by a core reset only. A statistics read is acknowledged when the core has returned the value, and waits without acknowledge while the core is not ready.

Entry format
------------

An entry is 128 bits: key in bits 103:0, valid in bit 104, action index in bits 127:105. READBACK returns the stored entry, including an invalid one.

Commands
--------

Writing COMMAND starts a command on the staged registers.

====== ======= ============================ ==================================================
opcode command staging needed               effect
====== ======= ============================ ==================================================
1      INSERT  KEY0 to KEY3, ACTION         rewrites the action in place if the key is stored,
                                            else writes the first free way (lowest way number)
                                            of main, A, B, in that order
2      DELETE  KEY0 to KEY3                 clears the valid bit of the stored entry
3      MOVE    KEY0 to KEY3                 moves a stored backup entry to the first free way
                                            of a higher table (main before A), writing the new
                                            copy before it clears the old copy's valid bit
4      READ    LOCATION                     returns the entry at table, set and way
5      SEARCH  KEY0 to KEY3                 reports where the key is stored, and changes
                                            nothing (release 1.1)
====== ======= ============================ ==================================================

SEARCH is new in release 1.1, and in release 1.0 opcode 5 ends ABORTED. It probes the staged key as the search step of INSERT, DELETE and MOVE does, reading all eight table macros whatever the filters hold. It changes no entry, filter counter, staging or READBACK register, and of the statistics counters it adds 1 to COMMANDS only.

Result codes, in STATUS.CODE:

==== =========== ============================================ =====================
code name        when                                         STATUS location
==== =========== ============================================ =====================
0    NONE        no command since the register reset          0
1    INSERTED    INSERT wrote a new entry                     the new entry
2    UPDATED     INSERT rewrote a stored key's action         the entry
3    DELETED     DELETE cleared the entry                     the freed entry
4    MOVED       MOVE wrote the new copy and cleared the old  the new copy
5    READ_DONE   READ returned the entry into READBACK        the location read
6    NOT_FOUND   DELETE, MOVE or SEARCH of a key that is not  0
                 stored
7    FULL        INSERT found no free way in any table        0 (the key's main set
                                                              in the 1.3 metal revision)
8    NO_ROOM     MOVE of a main entry, or with no free way    the stored entry
                 in a higher table
9    ABORTED     see below                                    0
10   FOUND       SEARCH found the key (release 1.1)           the entry
==== =========== ============================================ =====================

In the 1.3 metal revision an INSERT that ends FULL reports the key's main-table set in STATUS.SET, with TABLE 0 and WAY 0, so that a driver can log which set overflowed. The low byte of ID is the layout revision: 0x01 in releases 1.0 to 1.2 and in the 1.3 base, and 0x02 in the 1.3 metal revision.

A command ends ABORTED without reaching the core when its opcode is 0, 6 or 7 (in release 1.0 also 5), when a staging register it needs has not been written since the last register reset, or when a READ names table 3 or a way that the table lacks (main has ways 0 to 11, A ways 0 and 1, B way 0). A command that the core had taken also ends ABORTED when a core reset cuts it short.

A COMMAND write that ends ABORTED on the register side is acknowledged at the first reg_clk edge at which the previous result is recorded, both clock-domain handshakes are idle and READY is 1. Any other COMMAND write is passed to the core at that edge and is acknowledged when the core has copied the command. BUSY is 1 from that acknowledge until the result is in STATUS. While BUSY is 1, CODE and the location show the previous result.

Each command takes key slots, and key_ready is low in each of them:

======= ===================================
command key slots
======= ===================================
INSERT  2 (1 when it ends FULL)
DELETE  2 (1 when it ends NOT_FOUND)
MOVE    3 (1 when it ends NOT_FOUND or NO_ROOM)
READ    1
SEARCH  1
======= ===================================

Filters
-------

Each backup table has a Bloom filter of two segments, and a lookup reads a backup table only when its filter hits. A filter bit is set while its 3-bit counter is not zero. A new entry of a backup table (INSERTED or MOVED into it) increments the counters of its two filter bits. A DELETE of a backup entry, and the old copy of a MOVE out of a backup table, decrement them. A counter that reaches 7 stays at 7 and its bit stays set until a core reset. UPDATED changes no counter. The hash masks, the filter geometry and the counter layout are given in the Eridanus-EMT specification (sections Hashing and Filters). The filter state is visible through FILTER_A and FILTER_B.

Where requests meet
-------------------

- When a lookup and a command meet on one key, the lookup sees the tables either before or after each of the command's writes, in the order in which keys were accepted. Once a lookup has seen a write, every later lookup sees it. A lookup of a key that a MOVE is moving hits in every cycle of the move, with the same action, and result_table changes once, from the old table to the new one.
- A lookup of any other key is not affected by a command.
- Two commands never overlap, because the second waits as stated under `Commands`_.
- A statistics read made while a command runs or lookups flow returns a value that counts some prefix of the events, and which prefix is free.
- Writes to a staging register while a command is busy change the staging only. The running command uses the values copied at its start.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - event
     - core side
     - register side
   * - core_rst_n falls
     - Within three core_clk edges, key_ready and result_valid fall at the edge where the internal reset starts. Lookups in flight and a running command are lost.
     - READY falls. A command the core had taken ends ABORTED. A COMMAND write or statistics read waits without acknowledge until READY rises again.
   * - core_rst_n rises
     - Initialisation clears every table, filter, counter and statistic with key_ready low. key_ready rises at the 260th core_clk edge after the last edge that samples core_rst_n low.
     -
   * - reg_rst_n falls
     - Lookups go on. A command the core had taken completes and its result is dropped.
     - Within three reg_clk edges, reg_ack falls at the edge where the internal reset starts. Registers return to reset values and staging flags clear. No access is acknowledged until the reset ends.
   * - reg_rst_n rises
     -
     - Accesses are served. A request still up when the reset ends is a new access. While READY is 1, BUSY stays 1 until both handshakes have been idle, which also covers a statistics read that the reset cut.

No port takes a transfer while the logic behind it is in reset. The output that closes a port (key_ready, reg_ack) falls on the same edge as the internal reset starts, so the neighbours see only clean transitions aligned to a clock edge.

Releases 1.0 to 1.2 and the 1.3 base do not keep the core_rst_n falls row in one case. A statistics read or COMMAND write raised within about 10 ns after core_rst_n falls can be acknowledged while the core is in reset or initialising. The read then returns the value of the previous statistics read, and the command ends ABORTED without a key slot. The 1.3 metal revision and the two mended speed grades keep the row (*Eridanus-EMT integration notes*, Revisions).
