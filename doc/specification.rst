==========================================================
moosomin-svr Stokes-Vector Receiver: Design Specification
==========================================================

1 Design
========

moosomin-svr is the polarization demultiplexer and self-coherent carrier
recovery of one receive channel. The transmitter sends an unmodulated
carrier on one polarization and 16QAM on the other. The optical front end
delivers one word of LANES symbols per cycle of ``clk_core``, each symbol as
four Stokes components S0 to S3. Lane k holds symbol LANES·n + k of the
channel, so neighbouring lanes carry neighbouring symbols in time. LANES is
even and lies between 12 and 16. It is 16 in this implementation.

Every lane tile (``svr_lane``) derotates its Stokes vector with a 3x3
matrix M, rebuilds the signal field from the derotated terms scaled by a
broadcast carrier reciprocal, removes the residual phase, slices 16QAM and
adds its share of the tracking statistics to partial sums that travel from
tile to tile towards the controller. The controller (the rest of
``moosomin_svr``) adds the two halves' sums, steers M with a
constant-modulus law every cycle, re-orthonormalizes M every 64 cycles,
computes the reciprocal and sends the coefficients back out through the
tiles. The block produces one 16-bit decision per lane per cycle and never
stalls.

The ports, the register map and every rule at a shared resource are given
in *moosomin-svr Interface*. This document gives the function, the
arithmetic and the timing from which the reference model and the RTL are
written. It describes release 1.2, which has release 1.1's function,
including the decision enable DEC_EN (section 6.1), with less power
(section 13).

1.1 Notation
------------

Numbers are two's complement where signed. ``round(x / 2^k)`` means
round half up, that is ``floor((x + 2^(k-1)) / 2^k)``, applied to the exact
integer x. ``sat_n(x)`` clamps x to the range of an n-bit signed number,
and ``usat_n(x)`` to the range of an n-bit unsigned number. ``wrap_n(x)``
keeps the low n bits of x and reads them as signed. An angle unit is
360/1024 degrees.

Every register loads at a rising edge of ``clk_core``. Cycle c is the
interval between edge c and edge c+1. Unless a rule says otherwise, a
register loads at an edge from the values that the registers hold in the
cycle before that edge, and a condition such as since_reset < 16 is read in
that cycle. Products and sums are exact, and only the stated roundings,
saturations and wraps apply.

2 Signal model
==============

The front end delivers, for each symbol, S0 = \|Ex\|² + \|Ey\|²,
S1 = \|Ex\|² − \|Ey\|², S2 = 2·Re(Ex·Ey*) and S3 = 2·Im(Ex·Ey*), scaled to
8 bits, after an unknown rotation R of (S1, S2, S3) by the fibre. With the
carrier of amplitude A on Ex and the 16QAM symbol s on Ey, the
derotated vector u = M·R·(S1, S2, S3) equals (A² − \|s\|², 2A·Re s,
−2A·Im s) when M = R⁻¹. The field is then s = (u2 − j·u3) / (2A), and
the power term p = S0 + u1 equals 2A² for every symbol. The tracker
drives M towards this state by making p constant over the symbols. That is
the constant-modulus property of the carrier, and it holds whatever the
ratio of carrier to signal power.

A rotation of (S1, S2, S3) about S1 is a common phase of the field, which
the lanes' phase loops remove. The constellation has a fourfold symmetry,
so the phase loops settle modulo 90 degrees. The quadrant is set per half
by the QUADRANT register (section 6.6).

3 Formats
=========

The formats at the block's interfaces and between the units are listed
below. Half units count half a Stokes LSB.

===================  =====================  =====================================
Quantity             Format                 Meaning
===================  =====================  =====================================
S0                   unsigned 8             Stokes LSB
S1, S2, S3           signed 8               Stokes LSB
M (bus)              signed 12, 10 frac     coefficient, 1.0 = 1024
M (tracker state)    signed 24, 22 frac     1.0 = 2^22
u1, u2, u3           signed 10              half units
r                    unsigned 12, 8 frac    field units per half unit
field I, Q           signed 10              a/64, where a is the 16QAM unit level
cos, sin table       signed 10, 8 frac      1.0 = 256
θ accumulator        unsigned 18            angle units in bits 17:8
phase term           valid + unsigned 10    angle units
Pm, Qm (bus)         unsigned 10            half units
decision             16 bits                hard 3:0, soft I 9:4, soft Q 15:10
===================  =====================  =====================================

4 Lane tile
===========

4.1 Pipeline
------------

The tile's pipeline is listed below, one register stage per row. A sample
is at the tile's pins in cycle t and in L0 from the edge that ends cycle t.
Every stage carries the word's valid bit. L9 has no register of its own and
updates θ.

=====  ==================================================================
Stage  Work
=====  ==================================================================
L0     sample input register
L1     alignment register, where word_valid and word_mark join, and both
       copies of the coefficient register (bus and multiplier copy)
L2     nine rotation products
L3     row sums, rounding to u1, u2, u3
L4     field products and the tile's share of the tracking sums
L5     field rounding to I and Q, partial-sum add into sum_out
L6     phase rotation products with cos θ and sin θ from the table
L7     rotation sums, slicer, decision register driving dec_data
L8     phase error and phase term register driving both neighbours
L9     average over the three phase terms and θ update
=====  ==================================================================

A word driven in cycle c is in L0 after edge c+1 and its decision is in
L7 after edge c+8. Every stage that uses a bus field (coefficients, r, Pm,
Qm, quadrant, phase gain, phase enable or selector) reads it from the
multiplier copy as it stands in the cycle of that stage's computation, so
the stages of one word see different bus values while the bus changes.
Invalid words run through the same stages with the current θ and bus.

4.2 Coefficient feedthrough
---------------------------

coef_in is registered twice in parallel at every edge: once into the bus
register that drives coef_out, and once into the multiplier copy that feeds
the rotation products and the other units of the tile. Both copies load the
same value in the same cycle, so the copy adds no cycle to the loop. The
capture selector is the one field that changes on its way out (section 4.8).

4.3 Rotation
------------

With (S1, S2, S3) from L1 and the coefficients m_ij of the multiplier copy,
L2 registers the nine products m_ij·S_j (20 bits each). L3 forms
::

    u_i = sat_10(round((m_i1·S1 + m_i2·S2 + m_i3·S3) / 2^9))

so u is in half units.

4.4 Field
---------

L4 registers the products u2·r and −(u3·r). L5 forms
::

    I = sat_10(round(u2·r / 2^8)),   Q = sat_10(round(−(u3·r) / 2^8))

With r at its settled value the 16QAM levels ±1 and ±3 fall at field
values ±64 and ±192.

4.5 Phase rotation and slicer
-----------------------------

The lookup angle is φ_L = (θ[17:8] + 256·q) mod 1024, with q the half's
quadrant offset from the coefficient bus. The table index is
idx = ((φ_L + 2) >> 2) mod 256, and the table holds
c = round(256·cos(2π·idx/256)) and s = round(256·sin(2π·idx/256)) (rounded
half up on the exact value). L6 registers I·c, Q·s, Q·c and I·s, and
θ[17:8] as θu, the angle in use. L7 forms
::

    zI = sat_10(round((I·c + Q·s) / 2^8)),   zQ = sat_10(round((Q·c − I·s) / 2^8))

and slices each axis as follows.

=============  =====  ==========
Range          Level  Gray bits
=============  =====  ==========
z < −128       −3     00
−128 ≤ z < 0   −1     01
0 ≤ z < 128    +1     11
z ≥ 128        +3     10
=============  =====  ==========

The decision register holds hard[1:0] from zI, hard[3:2] from zQ,
soft I = sat_6(round(zI / 2^4)) in bits 9:4 and soft Q = sat_6(round(zQ /
2^4)) in bits 15:10. dec_data is this register, in every cycle, valid or
not. L7 also registers zI, zQ, the levels dI and dQ, and θu.

The Gray bits are given MSB first, so hard[1] (hard[3]) is 1 for a
positive level and hard[0] (hard[2]) is 1 for a level of magnitude 1. No
table entry lies within 5·10^−4 of a rounding boundary, so any exact
evaluation of the table gives the same values.

4.6 Phase error and phase terms
-------------------------------

L8 forms the decision-directed error in angle units
::

    x = zQ·dI − zI·dQ
    e = sat_8(round(x·W / 2^8)),   W = 326, 65, 36 for dI² + dQ² = 2, 10, 18

and registers the phase term φ = (θu + e) mod 1024 with the word's valid
bit. The same register drives phase_to_outer and phase_to_inner. φ is the
lane's own estimate of the carrier phase, not its error. Exchanging
estimates rather than errors makes the differences between lanes decay:
with errors alone, the three-lane mean of an alternating pattern points
away from the common phase and no positive gain is stable.

4.7 θ update (L9)
-----------------

Every cycle in which the tile's own L8 term is valid and the phase loop is
enabled (phase_en on the bus), the tile updates θ from its own term and its
neighbours' terms::

    ρ   = φ_inner if the inner neighbour's term is valid, else φ_own
    φ'_j = (ρ + wrap_8(φ_j − ρ)) mod 1024      for each valid term j
    t_j = wrap_10(φ'_j − θ[17:8])
    n   = number of valid terms (1 to 3)
    a   = round((t_own + Σ t_neighbours)·K_n / 2^8),   K_1, K_2, K_3 = 256, 128, 85
    θ  ← (θ + a·2^(7 − g)) mod 2^18

g is the phase gain code from the bus (0 to 7), so the loop gain is
2^−(g+1). The differences t_j use θ as it stands before the edge, not the
θu that the terms were formed with.

Each term is first moved by a multiple of 90 degrees into the quadrant of
the reference ρ, so every lane takes the quadrant of its inner neighbour
and the quadrant of a half is that of its innermost lane, which has no
inner term and keeps its own. The differences t_j are then taken modulo
360 degrees, so a lane that slips by 90 degrees against its inner
neighbour is pulled back to it. Without the alignment, a half whose lanes
split into two groups 90 degrees apart settles into a stable twist, in
which the lanes between the groups decide with phase errors of about 30
degrees and no error drives them out. The terms at the ends of each half
are tied off invalid, so the window is truncated there. θ is reset to 0
and otherwise holds.

At g = 3 the loops follow a residual phase that turns by one turn in 1,000
cycles or more slowly.

4.8 Share and partial sums
--------------------------

From the L3 values, the tile's share at L4 is
::

    p  = 2·S0 + u1,        q  = 2·S0 − u1
    dp = p − Pm,           dq = q − Qm
    g2 = sat_12(round(dp·u2 / 2^8)),   g3 = sat_12(round(dp·u3 / 2^8))
    d  = sat_12(|dp| − |dq|)

with Pm and Qm from the bus. For a valid word the share register holds
count 1, S0, p, g2, g3 and d. For an invalid word every field is zero, so
gaps in rx_valid contribute nothing and the controller knows how many lanes
each sum holds. At L5 each field of sum_out is the sum of sum_in and the
share, field by field with 16-bit wrap (the fields never overflow at
LANES = 16). The outermost tile of a half receives zero. The count n wraps
at 4 bits and s0 is read unsigned.

4.9 Capture tap
---------------

The capture field of sum_out carries one Stokes word with its valid and
mark bits. A tile is selected when the bus carries a valid selector with a
hop count of zero. A selected tile loads the capture field from its own L1
word (data, word_valid and word_mark); any other tile passes sum_in's
capture field on. On coef_out the hop count is one less and the selector is
valid only if it was valid with a non-zero count, so a tile knows that it
is selected without lane straps. The hop count of an invalid selector has
no meaning.

4.10 Reset
----------

The tile registers rst_core_n once. That register clears θ and the valid
bits of every stage. Data registers have no reset.

The tile's register loads R at every edge. At every edge before which it is
asserted, θ and every valid bit (L1 to L8, with the phase terms) are
cleared, while the data registers, both coefficient copies and sum_out load
as in operation.

5 Controller
============

5.1 Pipeline
------------

The controller's loop stages follow the inner tiles' sum_out registers.

=====  ==================================================================
Stage  Work
=====  ==================================================================
C0     input registers for both halves' sums
C1     sums of the halves, lane count n (0 to LANES)
C2     leaky means update, steering steps
C3     twelve steering products
C4     tracker state update (steering, orthonormalization, flip)
C5     rounded coefficient output register driving both halves' coef_in
=====  ==================================================================

For 32 cycles after the core reset ends, C1 forces n and every sum to
zero, because the tiles' sums are not yet flushed. C1 loads zero at every
edge before which since_reset < 32. Otherwise it adds the halves' fields
exactly, with n from 0 to LANES.

5.2 Leaky means
---------------

The controller keeps three means per lane, each with 12 extra fraction
bits: Pm_x (power term p), Zm_x (2·S0) and Dm_x (d). With the sum Σ over
the contributing lanes, n from C1 and β the averaging code of the GAINS
register, each mean X_x updates every cycle as
::

    X_x ← X_x + round((Σ·2^12 − n·X_x) / 2^(4+β))

so the step is weighted by the number of lanes that contributed and is zero
when none did. Pm_x and Zm_x are clamped to [0, 2^22 − 1], Dm_x to a signed
24-bit range. The broadcast values are Pm = usat_10(round(Pm_x / 2^12)) and
Qm = usat_10(round((2·Zm_x − Pm_x) / 2^12)). At alignment Pm is four times
the carrier power and Qm four times the signal power, both in Stokes LSB.

The exponent of section 5.3, the flip test of section 5.4 and C5 use Pm and
Qm computed from the mean registers as they stand in the cycle before the
edge. The clamps apply after the update. The means are cleared by R.

5.3 Steering
------------

C1 sums G2 and G3 over both halves. They are the gradient of the variance
of p with respect to rotations of row 1 of M towards rows 2 and 3. With
e = ⌊log2 Pm⌋ + ⌊log2 Qm⌋ (log of 0 taken as 0) and the tracker gain code
k from GAINS, C2 forms
::

    σ  = 27 − e − k
    φ2 = −sat_17(round(G2·2^σ)),   φ3 = −sat_17(round(G3·2^σ))

in units of 2^−22 rad, where round applies only when σ < 0. The step
normalization by the product of carrier and signal power makes the loop
gain nearly independent of the input level. C3 registers, from the current
bus coefficients m (12-bit),
::

    ΔR1_c = φ2·m_2c + φ3·m_3c,   ΔR2_c = −φ2·m_1c,   ΔR3_c = −φ3·m_1c

and C4 adds round(ΔR_ic / 2^10) to every state entry. This is M ← M + Ω·M
with Ω skew-symmetric, so M stays a rotation to first order. The steering
step is applied only while TRACK_EN is set, the tracker has settled (1,024
cycles after the core reset) and no flip hold-off runs.

φ2 and φ3 lie in [−65535, 65536], which takes 18 bits. C3 multiplies the
steps that C2 holds with the coefficients that C5 holds. It registers each
ΔR_ic as a carry-save pair of sum and carry words, which C4 resolves and
adds one edge later. The result is the same as with a single product word. The enable is read at the C4 edge: TRACK_EN
from the register file, since_reset = 1024 and a hold-off count of zero.

5.4 Flip
--------

d compares the spread of p with the spread of q = S0 − u1, which is p
after a turn of 180 degrees about row 2. When the carrier sits nearer the
antipode of row 1, p spreads more than q and Dm turns positive. When
Dm_x / 2^12 > Pm / 2^f, with f from GAINS, while the steering step is
enabled, C4 negates rows 1 and 3 of the state (a turn of 180 degrees about
row 2) and drops that cycle's other updates. In the same cycle Pm_x takes
2·Zm_x − Pm_x and Dm_x takes −Dm_x, which are their values after the turn.
A hold-off of 64 cycles follows, during which the means hold, no steering
step is taken and no flip is decided, because the sums in flight were
formed with the old matrix. FLIP_COUNT in STATUS counts flips.

f is 2 or 3. At the antipode Dm is at most 0.4·Pm for 16QAM, so a smaller f
never flips.

The test is exact, Dm_x·2^f > Pm·2^12, and is read at the C4 edge with the
enable of section 5.3. At the flip edge Pm_x is clamped as in section 5.2,
Zm_x holds, and neither the steering step nor ΔO is applied, while r still
updates if the edge ends frame cycle 63. The hold-off covers the 64 edges
after the flip edge. FLIP_COUNT wraps at 256.

5.5 Orthonormalization
----------------------

The controller runs a frame of 64 cycles from the core reset. In frame
cycle 0 it takes a snapshot B of the bus coefficients (12-bit) and of Pm
and Qm. From B it computes, in 2^−20 units,
::

    E_ij = sat_16(δ_ij·2^20 − Σ_c B_ic·B_jc)

and then ΔO_ic = round((Σ_k E_ik·B_kc) / 2^9) in state units (2^−22),
which is ΔM = ½·(I − M·Mᵀ)·M. In frame cycle 63 C4 adds ΔO to the state
together with the steering step. Both apply in the same cycle. ΔO is
added in every frame, also while the steering step is off, except at a flip
edge. The products share one multiplier, and the schedule within the frame
is free.

Frame cycle j is the cycle in which the count of edges since the release of
R is j modulo 64, so frame cycle 0 is the first cycle after R releases. The
snapshot is loaded at the edge that ends frame cycle 0, from C5's
coefficients, Pm and Qm. ΔO and the new r take effect at the edge that ends
frame cycle 63.

5.6 Carrier reciprocal
----------------------

In the same frame, from the snapshot, the reciprocal is computed by Newton
iteration for 1/√x on a normalized mantissa.
::

    x = Pm·Qm                                  (unchanged r if x = 0)
    k = ⌊log4 x⌋,   m = ⌊x·2^14 / 4^k⌋           (m in [1, 4), 14 fraction bits)
    y = Y(m[15:12])                            (seed, 15 fraction bits)
    twice:  t = round(y·y / 2^15),  v = 3·2^15 − round(m·t / 2^14),
            y = usat_16(round(y·v / 2^16))
    r = usat_12(round(51811·y / 2^(15+k)))

r takes its new value at the edge that ends frame cycle 63. The constant
51811 makes r = 16/(A·a), which puts the 16QAM levels at ±64 and ±192 in
the field.
After reset r = 256.

For m[15:12] = i, the seed Y(i)/2^15 lies within 6% of 1/√m over the
interval of m that i selects, with m read as a number in [1, 4). The two
iterations then end within 2 LSB of 2^15/√m for every m, and r depends on
the frame's snapshot alone. The seeds are listed below.

====  =======  ====  =======  ====  =======  ====  =======
i     Y(i)     i     Y(i)     i     Y(i)     i     Y(i)
====  =======  ====  =======  ====  =======  ====  =======
4     30942    7     23944    10    20231    13    17840
5     27974    8     22488    11    19330    14    17213
6     25724    9     21270    12    18540    15    16648
====  =======  ====  =======  ====  =======  ====  =======

Y(i) is round(2^16·a·b / (a + b)) with a = (i/4)^−½ and b = ((i+1)/4)^−½.
A seed of 0.5 that restarts whenever k changes is not used, because a
product Pm·Qm that dithers across a power of four then leaves r up to 13%
low in every second frame.

5.7 Tracker state and output
----------------------------

The state M_x is reset to the identity (2^22 on the diagonal). Every entry
is saturated to signed 24 bits after each update. C5 registers
m_ic = sat_12(round(M_x,ic / 2^12)) together with r, Pm, Qm and the
settings of section 6 on each half's coefficient bus.

R clears C5 to the identity, r = 256, Pm = Qm = 0, the reset values of the
settings and an invalid selector, which are the values it loads from the
reset state. COEF_11 to COEF_33, RECIPROCAL and MEANS read C5.

6 Control and memories
======================

6.1 Broadcast and decision markers
----------------------------------

rx_valid and rx_mark are registered at the centre and drive word_valid and
word_mark of every tile in the next cycle. For 16 cycles after the core
reset ends, word_valid is held low, so that the coefficient bus and the
tile pipelines are flushed before the first word counts. dec_valid and
dec_mark are rx_valid and rx_mark (after that hold) delayed by eight
registers, which is the latency from rx_stokes to dec_data.

word_mark is held low together with word_valid, and rx_mark is not
qualified by rx_valid. The broadcast registers and the seven registers
after them are cleared by R.

The last of the eight registers of each flag loads its input ANDed with
DEC_EN (CONTROL bit 3), so dec_valid and dec_mark are driven straight from
registers. While DEC_EN is 0 both flags are low, and dec_data and the rest
of the block are unaffected. DEC_EN is cleared by R, so after a core reset
no word is flagged until software sets it. DEC_EN came with release 1.1,
and with it set the block behaves as release 1.0, which had none.

A CONTROL write updates DEC_EN at the edge U that raises the core side's
acknowledge (section 6.5). The flag registers load with the new value from
edge U+1, which carries the flags of the word driven in cycle U−7. So after
a write that sets DEC_EN the first flagged word is the one driven in cycle
U−7, and after a write that clears it the last flagged word is the one
driven in cycle U−8. At the ports the flags follow the new value from cycle
U+1.

6.2 History
-----------

A free-running 10-bit cycle counter starts at the core reset. When it wraps
and HISTORY_EN is set, the history engine writes
{stamp, r, M} (bits 127:120, 119:108 and 107:0, with m11 in the lowest
12 bits and m33 in the highest) at the write pointer and advances the
pointer modulo 256. The stamp is bits 15:8 of the snapshot count, so it
counts laps of the memory. Pointer and count are cleared by the core reset,
and the RAM contents are kept.

The counter reads the count of edges since the release of R modulo 1024, so
it wraps at the edge that ends its cycle 1023, which is also the end of a
frame. The entry written at that edge takes r and M from C5 as they stand
before the edge. The snapshot count has 16 bits. The entry index is its low
8 bits before the increment, the stamp its high 8 bits before the
increment, and the history pointer in STATUS is its low 8 bits.

6.3 Capture
-----------

A write to CAPTURE with START set starts a capture of 1,024 consecutive
valid Stokes words of the selected lane, unless a capture is running, in
which case the write changes nothing in the engine. With SYNC_MARK set, the
first word stored is the first one with word_mark set. Word w (0 to 1023)
goes to RAM w[9], entry w[8:1], bits 31:0 for even w and 63:32 for odd w.
The engine writes a pair once both words are in, so it writes a RAM at most
every second cycle. BUSY clears and DONE sets after word 1023 is written.
The core reset stops a capture and clears BUSY and DONE. A pair that the
engine completes at the first edge of a core reset is still written.

A write with START that is not ignored also sets LANE and SYNC_MARK, and
the capture uses them. When LANE names a lane of the block, the write sets
BUSY and clears DONE at its edge U, and C5 drives the selector from the
next cycle until the edge that takes word 1023, where it drops it. The
selected tile lies h hops out from the controller, with
h = LANES/2 − 1 − LANE in the western half and h = LANE − LANES/2 in the
eastern half. It loads its first word under the new selector at edge
U + 3 + h, the word driven in cycle U + h, which reaches C0 at edge
U + 4 + 2h. Before then C0 can hold words that the previously selected tile
loaded, or that stood in the partial sums over a core reset (section 4.10),
so the engine takes nothing before edge U + 5 + 2h. From that edge on,
while BUSY is set, it takes at every edge the capture field that C0 holds
from the half with the selected lane. The first word that a capture can
store is thus the selected lane's word driven in cycle U + h. A word counts
when its valid bit is set and, with SYNC_MARK, once a word with both valid
and mark set has been seen.

A write to CAPTURE without START sets LANE and SYNC_MARK, and a write while
BUSY is set changes no field. A START whose LANE is LANES or more names no
lane of the block and starts nothing, so BUSY and DONE keep their values.

6.4 SRAM arbitration
--------------------

Each macro has one port and returns read data in the cycle after the read.
The wrapper holds that data until the next read. Engine writes have
priority. A register read of a RAM is issued in the first cycle in which the
engine does not write that RAM, which comes within two cycles.

Each wrapper gates its macro's clock with the macro's enable (ce_in), so
the macro sees an edge only in a cycle that reads or writes it. The macro
samples the same enable, so it acts on exactly the edges it did ungated.
The core reset and scan_en open the gate, as for every gate of section 7.3.
The gate takes its clock from the controller's register leaf nearest the
macro (section 9).

6.5 Register bridge
-------------------

The register port runs on clk_reg. The bridge carries each access into
clk_core by a four-phase handshake: the register side holds address, data
and direction in its own registers and raises a request, the core side
synchronizes it, performs the access, then raises its acknowledge together
with the read data. The register side synchronizes the acknowledge, pulses
reg_ack for one cycle with reg_rdata, drops its request and waits for the
acknowledge to fall before it accepts the next request.

The core side's request synchronizer, acknowledge register and read-data
register are outside the core reset. The acknowledge follows the
synchronized request, so it clears from any start state. The core side
starts no access while the core is in reset. A register write takes effect
in the same edge that raises the acknowledge.

The latency of a core transfer is counted from the clk_reg edge R0 at
which the register side registers the request. That is the first clk_reg
edge at which reg_req is high and the register side is idle. It is idle
from the fourth clk_reg edge after the reg_ack of a core transfer, once the
acknowledge has fallen through its synchronizer, and from the third
clk_reg edge after rst_reg_n rises. A BRIDGE_STATUS transfer leaves it
idle. The steps of a transfer that no reset meets are listed below.

=================================================  ==========================================
Step                                               Edge
=================================================  ==========================================
request registered on the register side            clk_reg edge R0
request through the core side's synchronizer       first and second clk_core edges after R0
register written, acknowledge raised               U, the third clk_core edge after R0
acknowledge through the register side's            first and second clk_reg edges after U
synchronizer
reg_ack raised                                     third clk_reg edge after U
=================================================  ==========================================

These counts hold when each synchronizer's first stage takes its input at
the first edge after it changes, as in RTL simulation, where the clk_reg
edges of the testbench never meet a clk_core edge. In silicon a first stage
that samples its input as it changes may resolve one edge later, which
moves U or reg_ack by one edge of its clock.

The first clk_reg edge after U falls within one clk_reg period (5 ns) after
it, so reg_ack rises more than 10 ns and at most 15 ns after U. The clocks
are asynchronous, so no exact clk_core cycle can be given between reg_ack
and the ports. A write of DEC_EN changes the flags at edge U+1, which is
more than 9 ns and at most 14 ns before reg_ack rises. The flags have
therefore changed before reg_ack rises, by at most 14 cycles of clk_core,
or 19 when the acknowledge synchronizer resolves one edge late. Software
that has seen reg_ack can rely on the new value at the ports.

A DEC_EN write that waits through a core reset is issued again once R
releases. The request has long passed the synchronizer, so the access
happens in the first cycle without R, and U is edge c+4 when rst_core_n is
high from cycle c (section 7.2). DEC_EN is then 1 from cycle c+4, one cycle
after the reset ends, and every word that the block takes after the reset,
from the word driven in cycle c+19 on, is flagged.

6.6 Settings
------------

GAINS, FLIP, QUADRANT and CONTROL are held in the register file and sent on
the coefficient bus where the tiles need them (phase gain, phase enable,
quadrant). Their reset values make the block acquire from reset without
any register access.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The two clocks are asynchronous to each other.

=========  ========  ========  ========  ===============================
Clock      Port      func      shift     Sinks
=========  ========  ========  ========  ===============================
clk_core   clk_core  1.0 ns    10 ns     tiles, controller, SRAMs
clk_reg    clk_reg   5.0 ns    10 ns     register side of the bridge
=========  ========  ========  ========  ===============================

Both modes time setup with 30 ps of clock uncertainty on clk_core and
150 ps on clk_reg, and hold with 8 ps on each, so a hold slack of zero at
FF leaves 8 ps of margin. Hold is met when no path has negative slack at
FF in either mode on extracted parasitics. The hold ECO on the routed block
repairs to 5 ps above that, because the wires of its new buffers are first
extracted after the repair, and it extracts and times again until hold is
met.

7.2 Resets
----------

Both resets are asynchronous and active low. Each is synchronized in its
own domain by a two-stage synchronizer that asserts at once and releases
on the second edge, and then acts as a synchronous reset. The core reset is
registered once more at the top and once in each tile.

A core reset clears the tiles, the controller, the register file and the
engines. SRAM contents and the register side of the bridge are kept. An
acknowledged transfer completes with its data from before the reset. A
transfer that the core reset interrupts before its acknowledge is issued
again after the reset, and a write acknowledged before a core reset is
cleared by it. While the core is in reset, register accesses to the core
wait, and BRIDGE_STATUS shows the state.

A register reset clears the register side of the bridge and its
acknowledge synchronizer. The configuration is kept. A transfer in flight
is dropped on the register side. The core side finishes it and drops its
acknowledge once the request falls.

The minimum lengths are listed below. Each covers the two-stage
synchronizer, the registered copies and the latch cycle of a clock gate,
so every register that the reset clears sees it on at least one edge.

=============  ================================
Reset          Minimum low time
=============  ================================
rst_core_n     4 cycles of clk_core (4 ns)
rst_reg_n      4 cycles of clk_reg (20 ns)
=============  ================================

The core reset acts at the following edges. rst_core_n going low clears
both synchronizer stages at once. If it rises in cycle c (between edges c
and c+1), the synchronizer's output releases after edge c+2, the top's
reset register R releases after edge c+3 and each tile's after edge c+4.
The controller and the centre's registers are cleared by R. A counter
since_reset is held at zero while R is asserted and counts edges after
that, saturating at 1,024. The following events count from it.

==========================  ==================================================
Condition                   Effect
==========================  ==================================================
since_reset < 16            rx_valid is not taken into the broadcast register
since_reset < 32            C1 forces n and every sum to zero
since_reset = 1024          SETTLED, steering and flips may act
==========================  ==================================================

The 64-cycle frame counter and the 10-bit history counter are cleared by R
and count every cycle after it.

Counted in cycles at the ports, with rst_core_n high from cycle c after a
low time, R is asserted in cycles c+2 and earlier, the tiles' reset register
in cycles c+3 and earlier, and since_reset reads j in cycle c+3+j. The first
rx_valid that is taken is the one driven in cycle c+19, and SETTLED reads 1
from cycle c+1027. rst_core_n low in cycle c asserts R from cycle c+1.

While a domain is in reset, no port of that domain accepts a transfer.
rx_stokes words in that time and in the 16 cycles after it are not valid.

7.3 Modes
---------

The modes are held by two ports.

======  =======  =========  ======================================
Mode    scan_en  test_mode  Notes
======  =======  =========  ======================================
func    0        0          functional operation
shift   1        1          both clocks at 100 MHz, clock gates open
======  =======  =========  ======================================

The tester changes scan_en and test_mode only with the clocks at the shift
rate, and at least one shift period (10 ns) before the next active clock
edge. The implementation flow relies on this rule when it times the scan
enable over ten functional cycles. At the block it gives scan_en and
test_mode 10 ns for setup to every register, clock-gate enable and tile pin
that they reach in either clock domain, and the flat timing check does the
same, while the sign-off modes hold both ports constant.

Scan is full scan with muxed scan flops. Chains never mix the two domains.
Each tile has four chains from its outer to its inner edge. The block has 11
chains: four per half through the tiles, two in the controller's clk_core
logic and one in its clk_reg logic. Clock gates are ICG cells behind a
wrapper, with their test enable on scan_en, and the wrapper ORs its
domain's synchronous reset into the enable, so a reset reaches every
register behind a closed gate. A register that no reset clears is gated
with the wrapper's reset input tied low, since an open gate would reload it
during the reset and lose the value that the reset must leave. The tile's
coefficient bus keeps no value through a reset, and its gates open in the
tile's reset (section 13.2). A
synchronizer is never gated. In test mode the reset synchronizers are
bypassed, so the tester controls both resets, and the tester holds both
resets still during capture.

8 Tracking loop budget
======================

The loop is counted from the cycle in which lane 0's sample is at the
tile's pins to the edge that registers lane 0's first rotation product
made with the updated coefficients. The limit is 32 cycles.

==========================================================  =======  =======
Segment                                                     16       12
==========================================================  =======  =======
sample at the pins to the outermost sum_out (L0 to L5)      6        6
inward hops                                                 7        5
controller input register (C0)                              1        1
halves, steps, products, state, output register (C1 to C5)  5        5
coefficient registers outward                               8        6
first rotation product with the new coefficients (L2)       1        1
total                                                       28       24
==========================================================  =======  =======

Four cycles of the spare budget remain at LANES = 16.

9 Floorplan and clocking
========================

The block is a long rectangle with the tiles in one row along the south
edge, LANES/2 on each side of the controller, lane 0 at the west end. The
western tiles are mirrored about the vertical axis, so every tile's inner
edge faces the controller. The history RAM stands upright in the east half
of the controller region and the capture pair in the west half, with their
pin edges facing the logic column between them. The register port and the
clocks enter at the north edge over that column. South pins follow the
pin-order file, with the same bit order in every lane. The nets of each
mirrored lane are reversed in the south strip.

The budgets below are shared between the tile and the top.

================  ============  ==============  ==========
Item              Tile          Top             Block
================  ============  ==============  ==========
insertion delay   350 ps        345 ps          595 ps
skew              80 ps         20 ps at pins   100 ps
clock transition  100 ps        100 ps          100 ps
static IR drop    1.0 %         2.0 %           3.0 %
SLVT cells        28 %          28 %
================  ============  ==============  ==========

The top's share of insertion delay runs from the block's clock pin to each
tile clock pin. It was first the block limit less the tile's limit, 595 −
350 = 245 ps. The hardened tile takes 195.6 ps from its clock pin to its
latest register at SS (run B4), within its 250 ps target, so the top's share
is now the block limit less that target, 595 − 250 = 345 ps. The tile's own
limit of 350 ps still holds for the tile's sign-off. A tile rebuilt beyond
its 250 ps target needs the split derived again, and the 595 ps limit to
every register is checked on the whole block in any case.

The clock transition limit holds at every pin of both trees, in both modes
and at every corner, and both levels' constraints set it on their clock
paths. A register's clock-to-output grows with the edge at its clock pin.
At SS an SDFHx1 takes 121 ps behind a 30 ps edge, about the sharpest that a
loaded tree buffer gives, and 139 ps behind a 100 ps edge. That spread of
18 ps does not show in the skew figures, so the tile's 80 ps of skew and
the spread together stay inside the block's 100 ps. A 120 ps edge would add
22 ps and break that sum.

A hop between tiles is timed register to register. The tile's side inputs
are closed for hold against a neighbour whose clock is 40 ps early at the
fast corner.

The block is timed against the tile's Liberty views, one for each corner,
which are written from the routed tile with its own constraints, derates and
parasitics. The block's cell derates scale a view's delay arcs but not its
setup and hold arcs, so the check arcs carry the tile's own on-chip
variation and each clock-to-output table holds the tile's figure divided by
the block's derate. The check arcs are tabulated over the edges at the clock
pin and at the data pin. Clock-to-output is tabulated over the clock edge
and the load, once for the late and once for the early path, because the
early path is not the late one scaled by the derates. The tiles at the ends
of each half have their outer or inner phase term tied low, which removes
paths behind the neighbouring phase inputs. Those inputs carry a second pair
of check arcs, timed with the tie, under the low state of the tied term's
valid bit. Each boundary arc must agree with flat timing of the routed
block, at the edges and loads that the block presents, within the limit of
section 11.

Every tile input except clk_core drives kit cells inside the tile, so each
carries the kit's input transition limit of 320 ps in the views, and the
block must meet it at the tile pins. The clock pin is held by the clock
transition limit above.

clk_core reaches the tiles through a binary trunk of buffers in the north
strip, with equal wire and buffer depth to every tile clock pin. Every split
has its buffer at the midpoint of its pins, down to each pair of tiles, so
that each buffer drives two equal branches. Each level runs on a row of its
own, because a leg that runs beside only one branch of a split couples to
that branch alone and delays it. The trunk's nets are wired at double
spacing, which halves their coupling to the strip's signals. The kit allows
no double width on M4 to M7. Each tile clock pin has a last trunk buffer of
its own directly above it, and the short stub from that buffer down to the
pin keeps the default rule, so that the tiles' north pin access is not
crowded. The controller's own tree drives its flops
and, from the leaf nearest each SRAM, the SRAM's clock gate (section 6.4),
and delay buffers bring it to the arrival at the tile pins plus the tile's
own insertion delay. At FF the controller's mean arrival ends within one
delay buffer of the tiles' and not after it, since each buffer adds about
twice its FF delay at SS, where the tiles already run ahead.

The two trees are balanced at FF. The tiles' south and side inputs are
closed for hold against the controller's mean clock arrival, and hold binds
at FF, so the trees are matched where a mismatch would cost hold margin. At
SS the tile registers then run some tens of ps ahead of the controller's,
which the paths across the tile edge can spare, because each is one
register-to-register hop with most of the cycle left. Insertion delay and
skew are reported at SS, TT and FF. The block's M6 supply straps cross the channels in line
with the tiles' own M6 straps, which the tiles' side pins keep clear of.

The block's grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch,
M7 straps that land on the tiles' M6 supply pins, and M8 and M9 straps of
1.8 um at a 6 um pitch for each supply, which carry the bumps' current
across the die. The supplies enter at bumps on a 25 x 40 um array, VDD and
VSS alternating along both axes. Each 16 um pad feeds every M9 strap of its
net beneath it at three points along the strap; the sign-off configuration
lists these points, written from the grid by ``make top-bumps``.

10 Sizes
========

The sizes below were measured at the first full synthesis and floorplan
(runs L9 and T1) and again at the RTL freeze (runs B4 and T3). They replace
the planned figures of 26,000 cells per tile and 14,000 for the controller.
The tile needs fewer cells than planned because its multipliers are radix-4
Booth arrays with carry-save stage boundaries. The controller needs more,
because the constant-modulus steering forms twelve 18x12 products every
cycle, and the carry-save form of its arithmetic at the freeze added about
4,000 cells.

==============================  ================  ================  ================
Item                            Planned           First synthesis   RTL freeze
==============================  ================  ================  ================
tile cells at synthesis         26,000            15,316            15,367
tile cell area, routed                                              2,128.7 um²
tile outline                    42 x 147 um       31.97 x 112.32    31.97 x 113.40
tile die at 58 % of its cells                                       34.5 x 115.5 um
controller cells at synthesis   14,000            32,555            36,512
cells in all at LANES = 16      430,000           277,611           282,384
block outline                   800 x 162 um      695.84 x 124.47   701.35 x 125.55
==============================  ================  ================  ================

The tile's routed cells fill 65.1 % of its core with taps, above the 58 %
that the die cost asks for. The die that 58 % would give, 3,990 um², is the
tile's die-area goal from the freeze on.

LANES is 16, the upper end of its range, because the block stays below the
planned size at every accepted lane count.

11 Targets of the checks
========================

The project's own checks read the limits below and those of the budget
table in section 9 from this document.

===============================  ======  ==========================================
Item                             Limit   Measured on
===============================  ======  ==========================================
tile view arc difference, ps     15      each boundary arc against flat timing
tile utilization, %              58      the tile's core at the RTL freeze
channel between tiles, um        10      the gap between neighbouring tiles
tile aspect ratio, height        3.5     the tile's die, width 1
===============================  ======  ==========================================

12 Release 1.1 engineering change
=================================

Release 1.1 added DEC_EN as an engineering change on release 1.0's routed
block. Release 1.0's RTL, testbench, model and scripts were kept as they
were, so that make rebuilt that block, and the RTL, model and testbench
changes were patches that make applied to a copy. The ECO script edited
release 1.0's final database, and the equivalence check compared the
edited netlist with the patched RTL register by register. The release
commit holds the patches, the ECO stage and its sign-off configuration.
From release 1.2 on, DEC_EN is part of the sources and the main flow builds
it, so this section describes release 1.1 only.

12.1 Cells and nets
-------------------

The cells that the ECO adds are listed below. Each takes the threshold
voltage of the filler cells whose sites it takes. The widths are those of
the kit's cells.

=======  =====  ==========  ===================================================================
Cell     Count  Width (um)  Function
=======  =====  ==========  ===================================================================
SDFHx1   1      1.350       DEC_EN register on CONTROL's gated clock, in the controller's clk_core
                            scan chain directly after track_enable
INVx1    1      0.162       DEC_EN from the register's QN
AND2x2   2      0.648       DEC_EN gate at the D pins of the dec_valid and dec_mark registers
AND5x1   4      1.728       address bits 15:1 all zero (three gates), and the CONTROL access
NOR3x1   1      0.594       live access: synchronized request, no core reset, address bit 0 set
AO21x1   1      0.324       DEC_EN into the D pin of core_rdata[3] on a CONTROL access
total    10     4.806
=======  =====  ==========  ===================================================================

The register's D pin joins the existing net that already loads
``reset ? 0 : access_wdata[3]`` into tracker_gain[3] and capture_lane[3], so
no cell is needed for the reset value. The read-back gates take the inverted
outputs of the access_addr registers. The CONTROL access is the synchronized
request without an acknowledge, no core reset and access_addr = 0x0001,
which is the core side's access decode of section 6.5 for that address.

The ECO adds 10 nets: the register's QN, DEC_EN, the two gated flag inputs
and the six outputs of the read-back gates. The 26 existing nets that gain
or lose a pin are listed below.

=====  ==========================================  ==========================================================
Count  Net                                         Change
=====  ==========================================  ==========================================================
1      QN of track_enable                          gains the new register's SI pin and loses the first pin
                                                   of the chain after it (a hold buffer on release 1.0),
                                                   which moves to the new register's QN
1      CONTROL's gated clock                       gains the new register's clock pin
1      scan enable at track_enable                 gains the new register's SE pin
1      ``reset ? 0 : access_wdata[3]``             gains the new register's D pin
2      D inputs of dec_valid and dec_mark          each loses its register's D pin and gains an AND2 input
1      D input of core_rdata[3]                    loses the register's D pin and gains the AO21 input
16     QN of access_addr[15:0]                     each gains a read-back gate input
3      QN of the synchronized request, the core    each gains a read-back gate input
       reset, QN of the acknowledge
=====  ==========================================  ==========================================================

The new register goes before the hold buffer, on the same clock as
track_enable, because the register after the buffer sits on a later clock
branch. Placed behind the buffer, it missed hold at FF by 11.5 ps on the
first trial.

Every cell is placed in a run of filler cells next to the mean of its
pins' cells and takes the threshold voltage of those filler cells, so that
no sliver of another implant is left beside it. The filler cells that the
cell covers are removed, and the sites left over are filled again. A
signal wire or via on M1 or M2 over a new cell stood over fill in release
1.0 and now blocks the cell's pins, so its net is routed again as a whole
too. On release 1.0's layout 21 such nets lie over the ten cells, and the
ECO routes 57 nets in all.

12.2 Targets
------------

The targets of the ECO's own sign-off follow from these cells and nets. The
sign-off command counts no filler cell among the cells added or removed.
The new paths are short and local to the controller, and the ECO adds no
repair buffer.

======================  ============  ===============================================================
Target                  Goal          Basis
======================  ============  ===============================================================
cells added             10            the cells of section 12.1
cells removed           0             no cell of release 1.0 is replaced, filler cells aside
cells resized           0             no cell of release 1.0 changes its size
cells moved             0             every cell of release 1.0 keeps its place
nets rerouted           at most 64    57 routed by the ECO (section 12.1) and up to 7 more that
                                      the whole-die check can send back to the router
======================  ============  ===============================================================

The filler cells removed cover at least the 4.806 um of the new cells in
their rows. Where a filler cell reaches beyond a new cell, its remainder is
filled again, so no site is left empty and no filler cell is removed
beyond the new cells' rows and widths.

13 Power
========

Release 1.2 keeps release 1.1's function, outlines, pins, clocks and limits
and draws at least 10% less power. Power is the sign-off's figure at TT
(0.70 V, 25 °C) in functional mode, with the activity of the sustained
workload (10,000 cycles with every lane valid in every cycle, history
writes and a few register reads, no capture). The block's figure counts
lane 0's tile power sixteen times, 4 mW for each SRAM, and the SRAMs' own
Liberty power with the rest of the controller.

13.1 Budget
-----------

Release 1.1 draws 156.9 mW, so the block's goal is 141.2 mW. The budget
below meets it with 0.1 mW to spare. Each level's sign-off configuration
carries its goal.

==========================  ============  ============  ===========================================
Part                        Release 1.1   Budget        Basis
==========================  ============  ============  ===========================================
tile, each of 16            7.74 mW       7.35 mW       5% less, from gated registers and fewer
                                                        and smaller repair cells
SRAMs, as counted           12.0 mW       12.0 mW       4 mW each, fixed by the limits
SRAMs, own Liberty power    8.5 mW        0.8 mW        clock edges only in cycles that use a macro
controller                  12.6 mW       10.7 mW       15% less, from gated registers and fewer
                                                        and smaller repair cells
block                       156.9 mW      141.1 mW      goal 141.2 mW
==========================  ============  ============  ===========================================

13.2 Clock gates
----------------

The clock gates that release 1.2 adds are listed below. Each is an ICG
behind the wrapper of section 7.3, and scan_en opens every one of them.
The Reset column names the reset that opens the gate.

==========================  ================================  =========================  ===========
Unit                        Registers                         Enable                     Reset
==========================  ================================  =========================  ===========
tile coefficient bus, each  38 of the 152 bus bits (coef_out  the slice's input differs  the tile's
of 4 slices                 and the selector, which the       from its value             reset
                            multiplier copy shares)                                      register
SRAM wrapper, each of 3     the macro's clock pin             the macro's ce_in          R
==========================  ================================  =========================  ===========

The bus slices have no reset and keep no value through one: release 1.1's
bus register loaded in every cycle, reset cycles included. Their gates open
while the tile's reset register is set, so the slices load in every reset
cycle as that register did. This is not the case of section 7.3's rule for
registers outside a reset, which keep a value that the reset must leave.
With the gates closed through the reset, silicon would hold the same values
(a slice loads whenever its flops differ from its input), but a four-state
simulation compares the input with unknown flops and never opens the gate:
the tile's four-state reset runs of release 1.2's first build (run B8) kept
coef_out[150:140] unknown after the reset.

A register that loads its input only when the input differs from its value
holds the same value in every cycle as one that loads in every cycle, so
the coefficient bus gates change nothing at any port. One gate over the
tile's whole bus put its 152 flops three buffer levels below the gate and
made the tile's tree 19 ps longer at FF. Four gates of 38 flops each have
one level each, which leaves the tile's insertion within 3 ps of release
1.1's at FF, so the balance of section 9 holds without a change to the
trunk.

The tile's tree drives each leaf cluster of about ten flops with a BUFx4
rather than the tree builder's own BUFx8, whose internal power was the
larger part of the tree's.

The controller's coefficient bus (158 flops) and the SRAM wrappers' held
read data (256 flops) hold their values through most cycles too, and were
gated in the same way in a trial. Each gate then drove its registers
through a deeper branch, and with the SRAM gates on the tree builder's own
macro tree the controller's registers came out 62 ps apart at SS, which
took the block's skew to 108.3 ps at the tree stage against its 100 ps
limit. Those gates are not in this release.
