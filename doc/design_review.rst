=====================================
moosomin-svr Design Review Record
=====================================

1 Scope
=======

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it
and reported faults that they could show. A second reading of the plan
against the requirements found four more cases (S1 to S4). Closed-loop runs
of the reference model showed two faults in the fixes (S5 and S6), and the
analysis of a surviving mutant showed a hazard in the register bridge (S7).
They were reviewed in the same way. Each finding is
listed below with the fix that the specification carries and the test or
run that covers it. The change plans of release 1.1 and release 1.2 had reviews of
their own (sections 3 and 4).

2 Findings
==========

The findings of both readings are listed in the following table.

====  ====================================================  ========  ==========================================  ==========================================
ID    Failing case                                          Severity  Fix or reason for none                      Test or run
====  ====================================================  ========  ==========================================  ==========================================
R1    A plain gradient on u2² + u3² shrank rows 2 and 3     serious   Rotation update M + g·Ω·M with Ω            model tests of convergence from each axis
      of M every cycle, to 0.80 to 0.95 of unit norm at               skew-symmetric, step normalized by power,   and at random (row norms), bench runs
      CSPR 10 dB, and to a singular matrix from the                   64-cycle orthonormalization                 ``workload`` and ``track_axes``
      carrier on S2.
R2    A law built on u2 and u3 alone cannot tell the        serious   Flip of rows 1 and 3 decided from the       model tests from −S1 and (−0.3, 0.8, 0.5),
      carrier from its antipode. From −S1 or                          spread of p against the spread of q         bench runs ``track_axes`` and
      (−0.3, 0.8, 0.5) row 1 settled on the negative                  (S4 replaced the sign test of ū1)           ``track_oblique``
      carrier and the field was mirrored.
R3    South pins dropped straight from mirrored tiles       serious   Pin-order file with the same bit order in   floorplan check in CI: x order of the
      put 384 pins on the wrong side of their lanes.                  every lane, western nets reversed in the    south pins of lanes 0, 7, 8 and 15
                                                                      south strip
R4    The loop budget was counted from L0 to the            serious   Counted from the pins to the first L2       loop-latency testbench at LANES = 16
      coefficient register, so spending the spare                     product with new coefficients. The          and 12
      cycles gave 33 to 34 against a limit of 32.                     specification's table gives 28 and 24.
R5    A core reset cleared the bridge's core side while     serious   Request synchronizer, acknowledge and       bench run ``bridge_resets``: reset of
      its acknowledge was in flight, so a history read                read-data registers outside the core        minimum length at every offset from 0 to
      returned 0 and a write was acknowledged then lost.              reset, acknowledge follows the request      20 ns after reg_req
R6    A synchronous reset does not reach a register         serious   The clock-gate wrapper ORs the domain's     bench case ``reset_mid`` (first decisions
      behind a closed clock gate, so θ kept a stale value             reset into the enable                       after reset against the model), four-state
      after a reset in a word_valid gap.                                                                          reset simulation
R7    Inter-tile hold allowed 20 ps of clock offset,        serious   Side inputs closed for hold against a       flat timing at FF through the tile
      while OCV and flat-versus-separate timing need                  neighbour 40 ps early at FF                 boundary pins, top sign-off hold at FF
      about 25 ps more.
R8    M held at 12 bits lost any step under half an LSB,    minor     Tracker state with 12 more fraction bits    model test with a drift of 0.05 LSB a
      leaving up to 3.6° of misalignment.                                                                         cycle (residual under 0.5°)
R9    At-speed capture was claimed in func mode, which      minor     Claim removed. The tester holds both        none beyond the two modes
      does not time the reset bypass of test mode.                    resets still during capture.
S1    Averaging the neighbours' phase errors is unstable    serious   Phase terms carry θ + e. Each lane          model test of lanes started at alternating
      at any gain: with θ alternating ±3° along a half,               averages the differences of the three       phases (differences decay)
      the mean error of an interior lane points away from             estimates from its own θ.
      the common phase.
S2    The sign of ū1 locks onto the signal when the         serious   Constant-modulus steering from              model tests with carrier weaker than and
      carrier is not the stronger polarization, and                   (p − P)·u2 and (p − P)·u3, flip from the    equal to the signal, bench case
      nothing steers M at equal powers.                               spread of p against q                       ``weak_carrier``
S3    A 90° rotation about S1 gives valid 16QAM points      serious   Phase differences taken modulo 360°, so     model test with a 90° rotation and with
      with zero error, so decisions stay rotated, and                 lanes of a half agree on one quadrant.      lanes started 90° apart, bench case
      neighbouring lanes can settle 90° apart.                        QUADRANT register per half, set by          ``gaps`` (QUADRANT write)
                                                                      firmware from FEC frame lock.
S4    Partial sums carry no count, so gaps in rx_valid      serious   Tiles add zero for invalid words and a      model test with rx_valid every second
      halve the averages, double r and corrupt decisions.             lane count on the inward bus. Means and     cycle and long gaps, bench case ``gaps``
                                                                      steps are weighted by the count.
S5    Restarting the Newton seed at 0.5 whenever k          serious   Seed from a table indexed by the top bits   model test of the reciprocal against
      changed left r up to 13 % low in every second frame             of the mantissa, so r depends on the        51811/√(Pm·Qm) over all m, bench case
      when Pm·Qm dithered across a power of four (seen                frame's snapshot alone                      ``gaps`` (means and r across gaps)
      at cycle 2,800 of a closed-loop model run).
S6    With phase differences taken modulo 360° alone, a     serious   Each term is first moved into the quadrant  model test with lanes started 90° apart,
      half whose lanes split into two groups 90° apart                of the inner neighbour's term, so a half    bench case ``track_axes``
      settled into a stable twist with 34 % symbol errors             takes the quadrant of its innermost lane
      (closed-loop model run of ``track_axes``).
S7    A register reset opened the clock gate of the         minor     That gate no longer takes the register      none that the bench can time: found by
      register side's held access, which reloaded from                reset. The held access has no reset of      reasoning, the fix is in the RTL
      the port pins while the core side could still be                its own.
      finishing the dropped transfer with it.
====  ====================================================  ========  ==========================================  ==========================================

3 Change review for release 1.1
===============================

The plan for release 1.1, DEC_EN in CONTROL built as an engineering change
on release 1.0's routed block, was reviewed in the same way by a reviewer
who had the requirements, the specification, the interface, the RTL that
the change touches and the plan. The plan was changed for each finding
below.

====  ====================================================  ========  ==========================================  ==========================================
ID    Failing case                                          Severity  Fix or reason for none                      Test or run
====  ====================================================  ========  ==========================================  ==========================================
C1    Release 1.0's finish stage fills every empty site,    serious   The ECO removes only the filler cells       ECO sign-off run with the frozen table:
      so the new cells have no free site, and placing                 under its new cells and fills the sites     placement passes, cells moved 0, cells
      them would remove cells of the start database,                  left over again. The frozen placement       removed within the goal. The ECO's run
      which the frozen placement and a goal of no                     counts no filler cell, so the               record lists the fillers taken out.
      removed cells forbid.                                           configuration needs no exception for
                                                                      them. Cells removed are counted without
                                                                      fill, and the filler width removed is
                                                                      bound to the new cells' width
                                                                      (specification, section 12.2).
C2    Making release 1.0's hold ECO stage remove or         serious   Release 1.0's scripts stay as they are.     whole-die router check before and after
      reject the 9 router markers that it listed on run               The 9 markers are judged from the kit's     the ECO, and the ECO's sign-off DRC
      T10 changes release 1.0's database, so the ECO                  rules and by the sign-off DRC on windows
      would start from a layout that was never released,              that hold them. Real ones stand in
      and the rule alone stops the 1.0 build on them.                 signoff/pending against release 1.0 with
                                                                      their figure, the ECO stage removes them,
                                                                      and the nets rerouted count their nets.
                                                                      None of the 9 is in the layout: each
                                                                      comes from the tiles of the router's
                                                                      check, and the metal meets the rules
                                                                      there (run record of T10's markers).
C3    A write's acknowledge reaches reg_ack through two     serious   The exact cycle is given from the           bench run ``registers``: first and last
      clk_reg synchronizer stages and a register, 10 to               core-side update U (first flagged word      flagged words at U − 7 and U − 8, with U
      15 ns after the core-side update and up to 20 ns                driven in cycle U − 7), and against         computed from the bench's own clock
      when a stage resolves late. The clocks are                      reg_ack only a bound: the flags change 9    edges and the stated bridge latency,
      asynchronous, so no exact clk_core cycle can be                 to 14 clk_core cycles before reg_ack        since the bench does not probe inside
      given from reg_ack to the first flagged word.                   rises (specification, sections 6.1 and      the block. The bound is checked at the
                                                                      6.5).                                       ports for every CONTROL write.
C4    The ECO's sign-off configuration reads patched        minor     ``make eco1-sources`` copies release 1.0's  CI on a clean checkout
      sources, which a clean checkout lacks, so CI fails              sources to build/eco1/src and applies the
      unless the patches are applied first.                           patches of eco/, and CI calls it before
                                                                      the ECO configuration's checks.
C5    A CONTROL write that waits through a core reset is    minor     The interface's table of where requests     bench run ``bridge``: a DEC_EN write
      issued again after it, so DEC_EN can be 1 one cycle             meet gives the outcome: DEC_EN is updated   pending across a core reset of minimum
      after the reset ends and the first words after the              at edge c + 4, and every word taken after   length, falling from 3.0 ns before to
      reset leave flagged.                                            the reset is flagged.                       1.4 ns after the request is registered
C6    dec_valid and DEC_EN are both cleared by the core     minor     The gate-level reset check reads the new    four-state reset simulation of the ECO
      reset, so the port-level four-state check shows                 register after a core reset at its          netlist
      nothing new for the bit.                                        minimum length.
====  ====================================================  ========  ==========================================  ==========================================

Release 1.2 carries DEC_EN in its sources and is built by the main flow, so
C1, C2 and C4 concern only the build of release 1.1 from its release commit.
C3, C5 and C6 stand for every release that has DEC_EN.

4 Change review for release 1.2
===============================

The power recovery plan of release 1.2 was reviewed once by a reviewer who
had the requirements, the plan, the specification, the interface and
integration notes, the RTL, constraints, flow and run records of release
1.1. The plan was changed for each finding below. The reviewer found the
SRAM clock gating sound against the wrappers' held read data, the SRAM
contents through a core reset, shift mode and the 4-cycle minimum core
reset, and confirmed the block's power split and insertion budget.

====  ====================================================  ========  ==========================================  ==========================================
ID    Failing case                                          Severity  Fix or reason for none                      Test or run
====  ====================================================  ========  ==========================================  ==========================================
P1    Balancing the controller's tree at SS against the     serious   The balance at FF of the specification's    sign-off hold at FF in both modes, the
      tile registers moves the tile registers' FF arrival             section 9 stays. If the tile's tree gets    flat timing script's hold at FF through
      about 41 ps later (release 1.0: tile mean 371.5 ps              shorter, the trunk adds the same delay at   every tile input and tile-to-tile hop,
      SS and 237.5 ps FF, controller mean 435.2 and                   FF, so the tile registers' FF arrival and   and the top's share and the spread at
      254.9 ps). rx_stokes has a 0 ps minimum input                   the port reference stay as in release       the tile pins in ``make checks``
      delay, and the tile closes its south inputs for                 1.1. No claim of fewer top hold buffers.
      hold on data at least 15 ps after its own mean
      clock, so the margin goes from +17.4 ps to about
      −24 ps on all 512 inputs, and coef_in of tiles 7
      and 8 sees up to 47 ps of early centre clock
      against the 40 ps it is closed for.
P2    A gated register that the core reset must leave       serious   A register outside every reset is gated     bench ``svr_read_reset_tb``: a written
      alone is reloaded during reset, because the clock               only with the wrapper's reset input tied    register read with a core reset between
      gate wrapper ORs its domain's reset into the                    low (the bridge core's request              the core-side acknowledge and reg_ack,
      enable. GAINS written to 0x0000_0741 and read, the              synchronizer, acknowledge and read data,    at several offsets, returns the written
      core side acknowledges with core_rdata =                        the SRAM wrappers' held read data). A       value
      0x0741, the core reset falls 1 ns later, and from               synchronizer is never gated.
      D+4 core_rdata shows GAINS' reset value
      0x0000_3367, which the register side returns.
P3    The first plan's tile split added up to 7.79 mW       minor     Each row includes its cells' leakage, and   release 1.2's before-and-after power
      (100.7%), since leakage stood in two rows.                      the hold buffers' row is 0.03 mW.           table, by class
P4    The plan's 225 ps tile insertion was the estimate     minor     The plan gives the signed-off figure.       ``make checks`` insertion per tile
      straight after the tree. The signed-off tile has
      195.6 ps, and 170.4 ps in place on release 1.0.
P5    Sign-off counts lane 0's power sixteen times, and     minor     Activity-based choices are confirmed on     power report by unit for lane 0 and an
      lane 0 has its outer sum and phase inputs tied                  an inner lane.                              inner lane
      low, so a gating choice from lane 0's activity
      can be wrong for inner lanes.
P6    Every port cycle for cycle as release 1.1 cannot      minor     The claim is limited to functional mode,    scan shift simulation of every chain,
      hold for scan_out, because chains are stitched                  and the new chain lists go with the         and the chain lists among the views
      again by location and the patterns change.                      views.
====  ====================================================  ========  ==========================================  ==========================================

P2's rule covers registers that keep a value through a reset. The tile's
coefficient bus slices keep none (release 1.1 reloaded the bus in every
cycle, reset included), and from the second full build their gates open in
the tile's reset, after the four-state reset runs of run B8 kept
coef_out[150:140] unknown (specification, section 13.2).

In release 1.2's first full build (runs B8 and T15), P1's checks read hold
at FF +0.4 ps (func) and +1.5 ps (shift) by flat timing, with the top's
spread at the tile pins at 8.4 ps and no failing tile input. Flat hold at
SS failed on the hop from lanes 7 and 8's sum_out to the controller (-2.0
and -0.4 ps), which is listed as open in the README. P6's scan runs traced
every chain of both final netlists.

The second full build (runs B9 and T16 to T18) carries a fix for the SS
hold and stopped in the block's hold ECO. Its routed block, carried to
sign-off as run T19, read flat hold +3.7 ps at FF and +2.2 ps at SS on
those hops, but a block skew of 111.7 ps at SS against 100 ps: the tree
stage had balanced the trees at FF one delay buffer past the balance
(-3.6 ps), and each buffer costs about twice its FF delay at SS. The
tree stage now stops with the controller at or before the tiles at FF,
within one buffer, which run T20 read as 83.7 ps at SS on its routed
block before the hold ECO (specification, section 9). On T20's final
database, whose hold ECO was finished by hand, flat hold read +4.3 ps at FF
and +3.6 ps at SS in both modes, with no failing tile input, and the top's
spread at the tile pins 11.0 ps at SS and 9.8 ps at FF; make checks passed
on it.

Release 1.2's make signoff from a clean checkout (runs B10 and T21) built
the tree with the same stop: six controller delay buffers, block skew
83.9 ps at SS, 51.8 ps at TT and 34.9 ps at FF by the project's clock
check, flat hold +3.6 ps at FF, +5.1 ps at TT and +2.4 ps at SS in both
modes with every hop passing, and the top's spread at the tile pins
10.7 ps at SS and 9.6 ps at FF; make checks passed, and so did the scan and reset runs of
both final netlists.
