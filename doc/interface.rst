=============================
moosomin-svr Interface
=============================

1 Block ports
=============

The ports of ``moosomin_svr`` are listed below by interface. LANES is 16.
Every port but the resets, rx_* and scan_in is synchronous to the clock
named.

================  =========  ============  ========  ==============================================
Port              Direction  Width         Clock     Function
================  =========  ============  ========  ==============================================
clk_core          in         1                       core clock, 1.0 GHz
clk_reg           in         1                       register-port clock, 200 MHz
rst_core_n        in         1             async     core reset, active low
rst_reg_n         in         1             async     register-port reset, active low
rx_stokes         in         32·LANES      clk_core  lane k in bits 32k+31:32k, S0 in 7:0 to S3 in 31:24
rx_valid          in         1             clk_core  the word in rx_stokes is valid
rx_mark           in         1             clk_core  the word starts a block
dec_data          out        16·LANES      clk_core  lane k in bits 16k+15:16k
dec_valid         out        1             clk_core  the word in dec_data is valid
dec_mark          out        1             clk_core  the word in dec_data starts a block
reg_req           in         1             clk_reg   access request, held until reg_ack
reg_we            in         1             clk_reg   1 for a write
reg_addr          in         16            clk_reg   register address (32-bit words)
reg_wdata         in         32            clk_reg   write data
reg_ack           out        1             clk_reg   one-cycle acknowledge
reg_rdata         out        32            clk_reg   read data, valid with reg_ack
scan_en           in         1                       scan shift enable, 0 in func
test_mode         in         1                       reset synchronizer bypass, 0 in func
scan_in           in         11                      chains 0 to 10
scan_out          out        11                      chains 0 to 10
================  =========  ============  ========  ==============================================

Chains 0 to 3 run through the western tiles from lane 0, chains 4 to 7
through the eastern tiles from lane LANES−1, chains 8 and 9 through the
controller's clk_core logic and chain 10 through its clk_reg logic.

2 Data path timing
==================

rx_stokes, rx_valid and rx_mark are sampled at every rising edge of
clk_core. The decision for the word that is on the pins in cycle c, and is
sampled at the edge that ends it, leaves on dec_data after edge c + 8,
seven edges after the sampling edge, with its dec_valid and dec_mark. The block never stalls.
Words with rx_valid low are processed and their decisions appear with
dec_valid low. They add nothing to the tracking statistics. For 16 cycles
after the core reset ends, rx_valid is ignored.

dec_valid and dec_mark are also low while DEC_EN (CONTROL bit 3) is 0,
which it is after every core reset. dec_data does not depend on DEC_EN.
Software sets DEC_EN once the receiver is configured. Release 1.0 had no
DEC_EN and flagged every valid word from the reset on. With DEC_EN set,
release 1.1 behaves exactly as release 1.0. The edge at which a write of
DEC_EN takes effect, and its bound against reg_ack, are given in section
6.5 of the specification.

3 Register port
===============

3.1 Transfer
------------

A transfer starts when reg_req is high at a rising edge of clk_reg.
reg_req, reg_we, reg_addr and reg_wdata must then hold until reg_ack has
been high for one cycle. reg_req must be low for at least one cycle between
transfers. A read's data is on reg_rdata while reg_ack is high, and
reg_rdata holds it until the next read. A register reset loads reg_rdata
with the core side's last read data. Every
address is acknowledged. An address that the map does not list reads 0 and
ignores writes.

Every address except BRIDGE_STATUS, listed or not, is a core address. A
transfer to a core address takes at most 12 clk_reg cycles when the core
runs and is out of reset. A transfer to BRIDGE_STATUS is served in the
clk_reg domain and is acknowledged in the cycle after the request. After a
register reset BRIDGE_STATUS reads 1 until the fifth clk_reg edge after
rst_reg_n rises. While the core is in reset, a transfer to a core address
waits. It completes after the reset, and a write then takes effect.

3.2 Register map
----------------

Addresses count 32-bit words. Fields not listed read 0.

===============  ===============  ====  ===========  =======================================================
Address          Name             Type  Reset        Fields
===============  ===============  ====  ===========  =======================================================
0x0000           ID               RO    0x5356_0010  [31:16] 0x5356, [7:0] LANES
0x0001           CONTROL          RW    0x0000_0007  [0] TRACK_EN, [1] PHASE_EN, [2] HISTORY_EN, [3] DEC_EN
0x0002           GAINS            RW    0x0000_3367  [3:0] tracker gain k, [6:4] averaging β, [10:8] phase gain g,
                                                     [13:12] flip shift f (2 or 3)
0x0003           QUADRANT         RW    0x0000_0000  [1:0] west half offset, [3:2] east half offset
0x0004           CAPTURE          RW    0x0000_0000  [3:0] LANE (0 to LANES − 1), [4] SYNC_MARK,
                                                     [8] START (write only), [16] BUSY (read only),
                                                     [17] DONE (read only)
0x0005           STATUS           RO    0x0000_0000  [0] SETTLED, [15:8] FLIP_COUNT, [23:16] history pointer
0x0010-0x0018    COEF_11..33      RO    identity     0x0010 + 3·(i−1) + (c−1): m_ic, 12 bits sign-extended
0x0019           RECIPROCAL       RO    0x0000_0100  [11:0] r
0x001A           MEANS            RO    0x0000_0000  [9:0] Pm, [25:16] Qm
0x1000-0x13FF    HISTORY          RO    kept         entry addr[9:2], word addr[1:0] (word 0 holds bits 31:0)
0x2000-0x23FF    CAPTURE_DATA     RO    kept         Stokes word addr[9:0]
0x8000           BRIDGE_STATUS    RO    0x0000_0001  [0] core in reset (clk_reg domain)
===============  ===============  ====  ===========  =======================================================

GAINS holds k = 7, β = 6, g = 3 and f = 3 after reset. The coefficient
registers read the bus value of section 5.7 of the specification.

DEC_EN was added in release 1.1 and resets to 0, so CONTROL keeps its reset
value of 0x0000_0007. In release 1.0 bit 3 read 0 and writes ignored it.
Like the rest of CONTROL, DEC_EN is cleared by the core reset and kept
through a register reset.

3.3 Where requests meet
-----------------------

The outcome wherever two requests can meet on one address or resource is
listed below.

=========================================================  ===========================================================
Case                                                       Outcome
=========================================================  ===========================================================
register read of a RAM while the engine writes it          the read waits for the next cycle without an engine write
                                                           (at most two cycles) and returns the RAM word after it
history read of the entry being written in that cycle      returns the new entry, since the read follows the write
capture read during a capture                              returns the RAM contents, old or new, by word position
write to CAPTURE while BUSY                                ignored, the running capture goes on unchanged
START soon after a capture ends, or after a core reset     with the START at edge U, the engine takes no word before
                                                           edge U + 5 + 2h for the new lane's hop count h, so every
                                                           word stored is the new lane's, from the word driven in
                                                           cycle U + h on
START with a LANE of LANES or more                         starts nothing, and sets LANE and SYNC_MARK as a write
                                                           without START does
write to GAINS, QUADRANT or CONTROL bits 2:0               takes effect on the bus from the next cycle, while the
                                                           tracker and tiles run, and reaches lane k's tile later by
                                                           its hop count
write that changes DEC_EN while words are in flight        with the update at edge U, the flags of the word driven in
                                                           cycle U − 7 and of every later word take the new value,
                                                           and those of earlier words the old one. The flags change
                                                           at the ports in cycle U + 1, more than 9 and at most 14
                                                           clk_core cycles before reg_ack rises. Decisions in the
                                                           tiles are not affected.
write to a read-only or unlisted address                   acknowledged, no effect
core reset while a transfer waits for its acknowledge      the transfer is issued again after the reset
DEC_EN write that waits through a core reset               issued again, it updates DEC_EN at edge c + 4 with
                                                           rst_core_n high from cycle c, the first edge after R
                                                           releases. DEC_EN is 1 from cycle c + 4, one cycle after
                                                           the reset ends, so every word taken after the reset (from
                                                           the word of cycle c + 19) is flagged.
core reset while DEC_EN is 1                               with rst_core_n low in cycle f, the flags are low from
                                                           cycle f + 2 and DEC_EN is 0 from cycle f + 2. Words taken
                                                           after the reset leave with their flags low until DEC_EN
                                                           is written again.
register reset alone while DEC_EN is 1                     DEC_EN is kept and the flags go on without a gap
core reset after a write's acknowledge                     the reset clears the written register
core reset after a read's acknowledge                      the read completes with the data from before the reset
register reset during a transfer                           the transfer is dropped on the register side, the core
                                                           side completes it and releases its acknowledge
capture start in the cycle a core reset asserts            the reset wins and no capture runs
=========================================================  ===========================================================

4 Tile ports
============

The tile's ports are named by the side they face. The inner edge faces the
controller and the outer edge faces away from it. Each pin of an inner-edge
bus lies at the same offset as its partner on the outer edge.

=================  =========  =====  =====  ===================================================
Port               Direction  Width  Edge   Function
=================  =========  =====  =====  ===================================================
clk_core           in         1      north  core clock
rst_core_n         in         1      north  synchronous core reset from the top's register
word_valid         in         1      north  broadcast valid, one cycle after rx_valid
word_mark          in         1      north  broadcast block marker
scan_en            in         1      north  scan shift enable
rx_stokes          in         32     south  the lane's Stokes word
dec_data           out        16     south  the lane's decision
sum_in             in         118    outer  partial sums from the outer neighbour
coef_out           out        151    outer  coefficient bus to the outer neighbour
phase_from_outer   in         11     outer  outer neighbour's phase term
phase_to_outer     out        11     outer  own phase term
scan_in            in         4      outer  scan chains in
sum_out            out        118    inner  partial sums towards the controller
coef_in            in         151    inner  coefficient bus from the controller side
phase_from_inner   in         11     inner  inner neighbour's phase term
phase_to_inner     out        11     inner  own phase term
scan_out           out        4      inner  scan chains out
=================  =========  =====  =====  ===================================================

4.1 Inward bus
--------------

sum_in and sum_out carry the fields below. Sums are 16-bit two's
complement, S0 unsigned.

=========  =====  ==============================================
Bits       Name   Content
=========  =====  ==============================================
3:0        n      number of lanes that added a share
19:4       s0     sum of S0
35:20      p      sum of p = 2·S0 + u1
51:36      g2     sum of g2
67:52      g3     sum of g3
83:68      d      sum of d
115:84     word   capture word (Stokes, as rx_stokes)
116        valid  capture word valid
117        mark   capture word starts a block
=========  =====  ==============================================

4.2 Outward bus
---------------

coef_in and coef_out carry the fields below.

=========  =========  ==============================================
Bits       Name       Content
=========  =========  ==============================================
107:0      m          m11 in 11:0, m12 in 23:12, ... m33 in 107:96
119:108    r          carrier reciprocal
129:120    pm         Pm
139:130    qm         Qm
142:140    gain       phase gain code g
143        phase_en   phase loop enable
145:144    quadrant   quadrant offset of this half
149:146    hop        capture selector hop count
150        select     capture selector valid
=========  =========  ==============================================

The controller drives the western half's bus with hop = LANES/2 − 1 − LANE
and the eastern half's with hop = LANE − LANES/2, each valid only in the
half that holds the selected lane and only while a capture runs, up to the
edge that takes word 1023.

4.3 Phase terms
---------------

Each phase term carries φ in bits 9:0 and its valid bit in bit 10. The
ports at the ends of each half are tied to zero, which marks them invalid.
