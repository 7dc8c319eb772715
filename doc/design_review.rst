=========================
Culion-CWE design review
=========================

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and reported only faults that they
could show with a failing case (R1 to R11). The refined specification was
reviewed again in the same way (S1 to S5). Every fix below is part of the
Culion-CWE specification.

Bench runs are named by their ``+test=`` entry in the testbench. Physical
findings are covered by the first placement and its record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - The input stops for one whole integration, the covariance is zero and
       zero weights swap in. Every later integration starts from them, so the
       output stays zero until reset.
     - high
     - Iteration and swap are skipped when the largest diagonal is zero
       (STATUS.EMPTY). An all-zero start vector or product is replaced.
     - ``+test=lengths``
   * - R2
     - A frame without ``snap_valid`` writes nothing, so a delayed lane reads
       a word 69 frames old. After reset a lane with d = 63 reads words never
       written, which reach every weight.
     - high
     - Every frame writes, zeros when not valid. A valid history cleared by
       ``rst_n`` zeroes lanes from invalid frames and blocks their capture.
     - ``+test=delays``, also on the netlist from random SRAM contents
   * - R3
     - APPLY is written and ``rst_n`` falls or ``clk`` stops before the
       acknowledge. The next configuration write stalls the fabric. After
       ``rst_n`` alone the sample domain runs reset values.
     - high
     - AHB writes never wait. APPLY fills a held transfer buffer
       (APPLY_BUSY), an APPLY while busy is queued, and the configuration is
       sent again after either reset alone.
     - ``+test=resets``, ``+test=ahb``
   * - R4
     - ``rst_n`` falls as the AHB side copies the held result, so the readback
       mixes result and reset values. ``hresetn`` held across an end of
       integration blocks every later swap.
     - medium
     - A reset clears a request, never held data. The result register loads
       only after the previous acknowledge, else OVERRUN. The swap never
       waits.
     - ``+test=transfer_resets``
   * - R5
     - A framing error at phase 1 cuts a frame to one cycle. A delay-line bank
       then needs 9 accesses in 8 cycles and a pass gets a 65-cycle window.
     - medium
     - The off-phase snapshot is dropped and the frame is stretched to 8 + p
       cycles. No frame is shorter than 8 cycles, no window shorter than 72.
     - ``+test=framing``
   * - R6
     - A swap at the frame boundary (E8) gives one output 5 lanes with old
       weights and 3 with new ones.
     - medium
     - The swap is made at E3, where the rotators start a new output.
     - ``+test=workload``
   * - R7
     - The A1 clip skip was to qualify 32 to 48 clock-gate enables, over the
       30-gate limit, while the slot counter still advanced on a clipped
       snapshot.
     - high
     - One ``accept`` net, decided when the last lane is in, fills the slot
       and advances the counter. It is kept through synthesis, and A1 gates it
       with one to three spare gates.
     - the A1 patched bench and the A1 ECO record in runs/ (not built yet)
   * - R8
     - A delay change applied at the next integration start waits up to
       8.7 ms, so a lane changed from d = 40 to 10 comes out 337 cycles after
       input against 97 allowed.
     - medium
     - Delays and OUT_SHIFT take effect at the next frame start, and a delay
       change abandons the integration in progress.
     - ``+test=delays``
   * - R9
     - DL2 and DL3 close the east end of the south band off from the core
       except for a 150 um gap, and about 694 nets needed more tracks than the
       gap has.
     - high
     - The register file and transfer registers stand in the spine. Only the
       output register and the AHB front end (about 225 nets) stay at the east
       end.
     - first placement, runs/ record (congestion at the east gap)
   * - R10
     - The south band (150 um) was to hold cells at 60% local density against
       36% on average, and the combiner did not fit the spine's south mouth.
     - medium
     - The strip rows move up by 60 um (south band 210 um, north band 95 um)
       and the combiner moves into the spine.
     - first placement, runs/ record (density and congestion maps)
   * - R11
     - Sizing the core at 48% from the first synthesis, before the scan swap
       (+78,000 um\ :sup:`2`) and the spares, gives a placed utilization near
       53% and a 418 um spine.
     - medium
     - The core is sized with scan flip-flop areas and spares, and 48% is
       measured on the placed design before repair and the clock tree.
     - first placement, runs/ record, and the floorplan check in CI
   * - S1
     - Two sources with orthogonal steering vectors, the weaker one along
       the uniform weights in use (1024 + 0j in every lane after reset). The
       uniform vector is then an eigenvector, exact products never leave it,
       and the planned zero replacement restarts from the same vector.
     - high
     - The start vector has one bit inverted in a lane that changes with every
       integration, and a zero vector is replaced by a unit vector in the
       lane of the largest diagonal.
     - ``+test=lengths``, ``+test=workload``
   * - S2
     - Nothing acknowledges a result, so the plan does not say when a held
       result is released or when OVERRUN applies.
     - medium
     - A write of one to STATUS.DONE acknowledges, and the result is held
       until then. A write in the cycle that DONE sets is ignored.
     - ``+test=ahb``
   * - S3
     - An AHB transfer in the first ``hclk`` cycle after ``hresetn`` rises
       meets AHB flip-flops still held by a reset synchronizer and is lost
       with an OKAY response.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` by the system and
       resets the AHB flip-flops directly, with recovery and removal timed.
     - ``+test=resets``
   * - S4
     - After ``rst_n`` alone the AHB side resends the configuration from the
       registers, so register writes that were never applied reach the sample
       domain.
     - medium
     - The AHB side resends the transfer buffer, which holds the last applied
       set. A queued APPLY copies the registers only when the handshake is
       idle.
     - ``+test=resets``
   * - S5
     - An off-phase ``snap_valid`` stretches a frame, and lanes with different
       delays then pair samples from both sides of the gap while the valid
       history still marks them valid.
     - medium
     - The valid history is cleared when a stretched frame ends.
     - ``+test=framing``

The readers also checked these points with numbers and found no fault. Five
delay-line accesses fit in a frame. A pass ends its last write at cycle 69 of
72. 2K multipliers map onto four banks at K = 1, 2 and 3. A 32-bit entry holds
3 x 2\ :sup:`14` x 2\ :sup:`15`. The latency at delay 0 comes to about 15
edges. The SRAM read path keeps about 1.3 ns of slack at the slow corner with
flip-flops at the pins. The 395 pins fit the south edge. The spine uses about
half of its vertical tracks at the strip rows. The chains come to about 690
flip-flops. The A1 saturation change needs 10 to 15 gates. Static IR drop on
Metal5 and TopMetal1 is far below 3% at about 100 mW.

The schedule in the specification brings the latency at delay 0 to 14
cycles. The rule that no chain mixes the two clocks makes the ``hclk`` chain
shorter than the others, and the seven ``clk`` chains come to about 745
flip-flops.

Revision B0
===========

Revision B0 changes the architecture, so it was reviewed in the same way. The
B0 plan and then the Revision B0 section of the Culion-CWE specification were
each reviewed by a reader with no part in them, who had only the requirements,
the plan and the B0 limits, and for the second review also the specification
and the interface. Findings B1 to B5 come from the plan and B6 to B10 from the
specification. The fix of B10 belongs to the Culion-CWE interface, and every
other fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - B1
     - The plan let the output sum take one more stage, because the latency
       limit of 17 cycles leaves room for it. The locked reference model
       expects each output at E14, so an output presented at E15 fails the
       locked testbench although the limit would accept it.
     - high
     - No stage is added to the rotators or the output sum, and outputs stay
       at E14. The combiner is closed by placing the rotators and the sum in
       the spine and the output register at the east end. A change that moves
       an observed cycle is a schedule change and is reviewed with its
       specification and model change before any RTL.
     - the locked testbench on the B0 RTL, synthesized and routed netlists
       (sign-off bench and gatesim of cwe_b0, run r15): latency 14 at delay 0,
       every output at its due edge
   * - B2
     - The plan put the covariance write back 5 cycles after the read and
       took the end of the pass from CV0 and CV1 alone. CV2 and CV3 read one
       cycle later, so their last write falls at pass cycle 72, outside the
       72-cycle window. The scale could then be taken without R(15, 15), so
       that a source on lane 15 alone reads as EMPTY, and consecutive passes
       were expected to lose the writes of entries 134 and 135.
     - high
     - The spacing from the read address to the write back stays 3 cycles, so
       the last write of CV2 and CV3 falls at pass cycle 70. The products are
       formed from the operand register ahead of the read, and only the
       accumulate lies between the read flip-flops and the write data.
     - ``+test=lane15`` of the bench patch tests/cases/b0_bench.patch (make
       b0-bench-cases-placed in CI and b0-bench-cases-routed in make signoff,
       each on the B0 RTL and its synthesized and placed or routed netlist),
       which fails on a copy with R(15,15) left out of the
       largest diagonal
   * - B3
     - The plan expected the 144 cycles of two windows to absorb one more
       power-iteration stage. A product takes 141 cycles in the RTL and its
       loop has no idle cycle, so with one more stage each product after the
       first would multiply entry (0, 0) by the previous w\ :sub:`0`.
     - medium
     - One more stage needs a 142-cycle product (last slot 141). ``pi_done``
       then comes 142 I + 4 cycles after the boundary at which the iteration
       starts, 4,548 cycles at I = 32, which lies within the bound of
       144 I + 64 cycles (4,672) and the 4,680 cycles before B'.
     - ``+test=iterations`` of the same patch at ITER 1, 2 and 32, and
       ``+test=lengths``
   * - B4
     - The schedule is counted in cycles, so the longest integration of
       16,384 passes of 72 cycles takes 7.37 ms at 6.25 ns, while the
       specification gave 8.67 ms.
     - low
     - The Revision B0 section gives 7.37 ms at 6.25 ns against 8.67 ms at
       136 MHz. INT_LEN keeps its 14 bits.
     - this specification's Revision B0 section, and the bench's INT_LEN width
       readback in ``+test=ahb``
   * - B5
     - The functional constraints named by the sign-off settings common to
       every revision set a ``clk`` period of 7.3529 ns, from which the bound
       on the crossings from ``hclk`` to ``clk`` and the scan budgets in
       ``func`` also follow. A B0
       configuration that read them would time B0 at 136 MHz against limits
       that state 6.25 ns.
     - low
     - B0 has its own mode constraints and sign-off settings. Its functional
       mode sets 6.25 ns, so the crossing bound and the bound on ``rst_n`` are
       6.25 ns, and its shift mode reads that of A0 unchanged. The files of A0
       and A1 stay as released.
     - ``signoff run`` of cwe_b0 reports a 6.25 ns period and its crossing
       bound (run r15)
   * - B6
     - The SRAM read path is budgeted from the Liberty at 0.06 ns of clock
       slew, 6.01 ns of the 6.25 ns period, and the SRAM clock's lead is said
       to add to the 0.24 ns left. Two routed layouts of the block read less.
       In run r08 the read path kept 1.09 ns at 136 MHz with leads of 0.10 to
       0.20 ns, where that budget predicts at least 1.44 ns, so the same
       layout would be 0.013 ns short at 6.25 ns. Run r12 kept 1.317 ns
       against at least 1.39 ns predicted, which leaves 0.21 ns.
     - medium
     - The class is budgeted from the routed paths (0.21 ns on run r12) and
       is stated to bind B0. Every SRAM clock pin of the routed layout is
       held no later than its earliest read flip-flop at the slow and the
       fast corner. No slew bound tighter than the sign-off clock checks is
       set, and run r15 read 0.244 ns at the clock pin of ``u_dl2`` at the
       slow corner.
     - run r15 (worst setup path is this class at +0.171 ns) and ``make
       check-sram-clocks`` on the B0 layout
   * - B7
     - The Revision B0 section holds what the ports, the readback and the
       reference model see to A1 cycle for cycle, and calls a change that moves
       such a cycle a schedule change. It still leaves room for one more
       power-iteration stage with 142-cycle products, which sets ``pi_done`` I
       cycles later than A1. At I = 32 the shadow load, the result load and
       DONE come 32 cycles later and the swap moves by four frames, so four
       outputs are formed with the old weights where A1 uses the new ones.
     - medium
     - The section states that the end of the power iteration (``pi_done``, the
       swap, the result load and DONE) is held only within the bound of 144 I +
       64 cycles from the boundary at which the iteration starts. A B0 with
       142-cycle products then swaps and posts its result up to I cycles later
       than A1, and every other observed cycle stays as in A1.
     - this specification
   * - B8
     - The Revision B0 section allows one more stage anywhere between the read
       data and the vector register, at the cost of a 142-cycle product. A
       stage inside the accumulate is not such a delay. Row 0 adds its 16 row
       terms into y\ :sub:`0` on 16 consecutive cycles, and with a register
       added in the accumulate loop each term is added to the value of two
       cycles before, so y\ :sub:`0` ends with 8 of the 16 terms at any product
       length.
     - medium
     - The room is limited to a stage ahead of the accumulators (read data,
       scaling and multipliers) or between the accumulators and the vector
       register. A stage in the one-cycle accumulate of y is a schedule change.
     - this specification
   * - B9
     - The Revision B0 section gives two consequences of a 5-cycle write back
       that the pass schedule does not produce. The last writes of CV2 and CV3
       would fall at cycle 72, which is cycle 0 of the next window, where these
       banks are idle because they read on odd cycles, and an iteration that
       starts in that cycle reads CV0 first. No access meets the writes of
       entries 134 and 135, and whether the scale lacks R(15, 15) depends on
       the cycle in which the iteration samples ``max_diag``, which is not
       stated.
     - low
     - The section keeps the 3-cycle spacing because a pass must end within its
       window, and it states the cycle in which the iteration takes
       ``max_diag``. The claimed loss of the writes of entries 134 and 135 is
       removed.
     - this specification
   * - B10
     - The Revision B0 section refers to the Culion-CWE interface for the ports
       and registers of B0, but that document gives ``clk`` as 7.3529 ns (136
       MHz) and names only A0 and A1 for STATUS bit 6 and the clip skip. A
       testbench or gate-level run set up from it clocks B0 at 7.3529 ns, and
       so passes a netlist that misses 6.25 ns by up to 1.1 ns.
     - low
     - The interface gives the ``clk`` period of B0 (6.25 ns, 160 MHz) and
       names B0 with A1 wherever B0 behaves as A1.
     - the Culion-CWE interface document

Revision C0
===========

Revision C0 changes the floorplan, so its plan was reviewed in the same way by
a reader with no part in it, who had the requirements, the whole plan with its
C0 section and the C0 limits (findings C1 to C5). The Revision C0 section of
the Culion-CWE specification was then reviewed by another such reader, who
also had the specification and the interface (findings C6 on). That review
came after the floorplan trial and a first layout of the chosen arrangement,
and before the layout that C0 signs off with.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - C1
     - The plan staggered west and east strip pairs and counted about
       1,040 um open at every strip row. Where a west pair meets an east pair,
       a straight north-south route still has only the 260 um between the
       columns, about 540 tracks a layer against about 570 needed, and the
       detours must jog in bands of about 45 um.
     - high
     - Every horizontal cut through the strips and every band mouth is
       budgeted from the netlist's nets before the first placement. The
       column flush with the west edge that the plan proposed, the split
       columns and a centred column were placed and globally routed, and all
       three overflowed at the band mouths, which the budget had shown. C0
       takes one column 260 um from the west core edge, so that every band
       opens at both ends, and its global route has no overflow.
     - the track budget of the specification (``scripts/track_budget.py``)
       and the trial run r20, with congestion maps and placed timing by path
       class of every arrangement
   * - C2
     - The plan let C0 reuse the shared sign-off settings, whose feed points
       come from A0's DEF, so that 92 of 308 VDD and 55 of 280 VSS points lie
       outside C0's die and the rest assume A0's straps, and whose crossings
       lack the A1 saturation crossing.
     - medium
     - The shared file keeps only what every revision shares. A0's feed
       points have a file that A0, A1 and B0 include, C0's are written from
       C0's routed DEF into a file of its own, and the saturation crossing is
       in a file that B0 and C0 include.
     - the sign-off run of ``cwe_c0`` (IR drop and crossings), ``make
       power-sources`` of C0 against its routed straps, and A0, A1 and B0
       DEFs byte-identical to release 1.1 in the release run
   * - C3
     - C0 builds the A1 clip skip into every layer while the flag timing
       still waits on the down-converter owner's approval. If the approved
       ``snap_clip`` arrives a cycle later, C0 skips the wrong snapshots, and
       only metal can mend it.
     - medium
     - The spares keep two metal fallbacks within reach: the skip turned off,
       and ``snap_clip`` taken one register later. The specification counts
       the spare gates and flip-flops of each, and the spare map shows the
       groups near the logic that each touches.
     - the fallback count of the specification and ``scripts/spare_reach.py``
       on C0's placed design
   * - C4
     - 242 rows breaks A0's rounding in steps of four, and 240 or 244 rows
       give 66.1% or 64.0%, at the edges of the 64% to 66% band.
     - low
     - C0 takes 242 rows, at 65.04%, with a core 3,811 sites wide, half a
       site short of 2:1. Its band is one point either side of the trial
       placement, 64.1% to 66.0%.
     - the floorplan check of C0 with its own band (CI), and the die-area
       goal in C0's sign-off
   * - C5
     - The plan kept A0's global placement density of 0.60, only 3 points
       above C0's average standard-cell density of about 57%, while repair
       and hold buffers add about 92,000 um\ :sup:`2`.
     - low
     - C0 places at a density of 0.66, set in its own settings.
     - placement and global-route congestion of the trial run r20
   * - C6
     - The Revision C0 section sends the chip to the integration notes for the
       new abstract, pin positions and straps, but those notes had nothing for
       C0: their pin table is A0's (2,147.52 x 1,073.52 um) and their feed
       points are A0's 308 and 280, where C0 has a 1,860.00 x 929.88 um die
       and 216 points a net.
     - medium
     - The integration notes have a C0 section with the outline, a pin table
       written from C0's abstract, the TopMetal1 straps, the feed points and
       what the chip changes from A0.
     - ``make c0-views`` and ``make c0-pin-table`` (run r22)
   * - C7
     - The fallbacks named gates of one netlist. A new synthesis can fold
       ``~aligned_clip`` into the slot logic, leaving no single NAND2, or
       share the valid-history clear with the write, so that moving the write
       to ``frame_tick[1]`` also moves the clear and loses it: after a framing
       error a lane at delay 2 would read two stale entries as valid.
     - medium
     - The section states both changes in terms of the RTL (the clear stays on
       ``frame_tick[0]``) and gives the gates and counts as those of the
       netlist of the current release, in which each change is proven equal
       to the RTL with that change. A new synthesis needs a new count, as the
       one of release 1.5 did.
     - ``make c0-fallback-proofs`` (each change proven on C0's netlist, and
       the second without its bypass found not equivalent)
   * - C8
     - The track budget left four mouths of the chosen arrangement over its
       own capacity before placement, and one at 1.23 on the global placement,
       so the arrangement was chosen on the global route. Its capacity leaves
       out the keep-outs and Metal5 over the strips, and the claim that every
       cut stays under a quarter failed in the east channel at the DL1 row
       (0.30).
     - low
     - The section states what the capacity leaves out, takes 1.25 on the
       global placement as the limit of a mouth from the trials (1.23 routed,
       1.7 to 2.3 did not), corrects the cut figure and names the placed timing
       by path class of every arrangement in run r20.
     - run r20
   * - C9
     - The spare share of at least 2% holds only on the placed design before
       repair. On the routed cell area it is about 1.9% in A0, B0 and C0.
     - low
     - Release 1.2 took the share before repair, where the floorplan check
       measures it, and left A0, A1 and B0 as released, so A0 and B0 closed
       at 1.96% and 1.93% of the routed cell area. Release 1.3 sizes the
       spares at 2.5% of the placed area and holds the share on the routed
       layout (A0 2.17%, B0 2.13%, C0 2.38%, see E1 to E4 of Revision C1).
     - ``make spare-share`` of A0, B0, C0 and C1 in make signoff, and its bad
       case
   * - C10
     - The Delay lines section said that every lane looks up the histories
       between E1 and E2, while the RTL looks up lane j of a half between
       E(1+j) and E(2+j). Read that way, the second fallback would break every
       lane at delay 0 but lanes 0 and 8.
     - low
     - The Delay lines section gives each lane's lookup cycle as the RTL has
       it.
     - this specification
   * - C11
     - The Revision B0 section still said that ``signoff/cwe_block.toml``
       holds the feed points.
     - low
     - It lists the files that ``signoff/cwe_b0.toml`` includes.
     - this specification
   * - C12
     - ``make c0-spare-reach`` counted groups within reach of the whole clip
       logic, so four groups beside the clip register would pass while the
       four multiplexers belong at the lookup flip-flops.
     - low
     - The check counts four groups near the four lookup flip-flops and four
       near the clip register and the delay bits of lanes 0 and 8.
     - ``make c0-spare-reach`` in make signoff, ``make c0-spare-reach-bad``
       in CI
   * - C13
     - Figures that did not match: the ``clk`` pin is at x 1,090.56 um, not
       1,088; the tap rule measures the north band as 52.8 um; the floorplan
       check holds 2:1 within 0.05%, not 0.1%; and the 0.1 ns slack of the
       direct clip feed did not follow from the budgets that the section gave.
     - low
     - The figures are corrected, and the section says that the 0.1 ns comes
       from timing the moved connection on C0's routed parasitics.
     - this specification

Revision C1
===========

Revision C1 and the spare correction of A0 and B0 were planned with a review
by a reader who had no part in the plan, who had the requirements, the whole
plan with its C1 section and the project as released in 1.2 (findings E1 to
E4). The Revision C1 section of the Culion-CWE specification was then
reviewed by another such reader, who also had the interface document, C0's
routed netlist, spare map and sign-off reports, the RTL patch and the
netlist form of the change (findings E5 to E15). That review came before the
change script was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - E1
     - The spare group count comes from ``spare_fraction`` in the shared
       settings, which C0 read and did not set. Raising it for A0 and B0
       would give C0 more groups and a new placement, so C1 would start from
       a C0 that is not release 1.2's, while the fallback count, its proofs
       and the reach figures were made on that one.
     - high
     - C0 sets the fraction that it was built with in its own settings, so
       a change of the shared fraction leaves its layout alone. C1 starts
       from C0's routed database of the same release.
     - release run: the hash of C0's routed DEF; ``make c0-spare-reach`` and
       ``make c0-fallback-proofs`` on it
   * - E2
     - More groups change the grid pitch, which moves every grid group of A0
       and B0 and the placement around them. B0 held only +0.171 ns of setup
       and +0.018 ns of hold.
     - medium
     - The grid and the dense groups keep release 1.2's share, and the groups
       beyond it go to the emptiest open sites over the dense units. A0, A1
       and B0 are closed again, B0 first.
     - run r23; SIGNOFF PASS of ``cwe``, ``cwe_a1`` and ``cwe_b0`` in the
       release run
   * - E3
     - The rebuilt A0 adds groups and moves their neighbours, so the new A1
       is metal-only against the new A0 only.
     - medium
     - Release 1.3's A0 replaces the earlier A0, with its views, spare map and
       A1 change. The integration notes say that an A0 of an earlier release
       cannot take the new A1. A0 keeps its name, since no part was made.
     - A1's frozen check against the new A0 in the release run; the
       integration notes
   * - E4
     - The plan gave eight more groups as 0.15% of placed utilization, which
       is their share of the routed cell area. Of the core they are 0.05%.
     - low
     - Corrected. A0 and B0 stay inside their utilization bands.
     - the floorplan check of A0 and B0
   * - E5
     - The new AND2 needs a positive ``frame_clip``, whose flip-flop and
       buffer already drive eight loads each in C0's routed netlist, and the
       net that the netlist form of the change uses was removed by repair.
       A1's fanout rule walks back through buffers only and would give a net
       a ninth load.
     - high
     - The fanout rule of C1 also follows inverter pairs, and the script
       stops rather than put a ninth load on a net.
     - the change log and the max-fanout check of ``cwe_c1``
   * - E6
     - Three drivers that the netlist form of the change uses are not in the
       routed netlist, and some moved pins now reach their signal through
       inverters, so a check that a pin's driver chain of buffers leads back
       to the expected cell cannot work.
     - high
     - Each signal is named by its register and traced through buffers and
       inverters with its polarity, and every pin is checked before it moves.
       The section names the target of each pin and that the clear stays on
       ``frame_tick[0]``.
     - the change log; equivalence of the routed netlist with the C1 RTL
   * - E7
     - The section said that six pins move. The D pins of the four lookup
       flip-flops move too.
     - medium
     - Ten pins, and the pin check covers all of them.
     - the change log
   * - E8
     - The interface document still gave the clip bit with ``snap_valid``
       for every revision, the integration notes had no C1 section, and the
       claim that the chip takes no new abstract had no check.
     - medium
     - The interface gives the clip timing of each revision, the integration
       notes have a C1 section, and an own check compares C1's abstract with
       C0's.
     - the interface document; the integration notes; the abstract
       comparison in C1's own checks
   * - E9
     - The timing text covered only the new paths, while each multiplexer
       stands in series with a 64:1 lookup, the tightest paths that the change
       touches (+1.567 to +1.782 ns in C0).
     - medium
     - The section names these four paths with C0's slack, and the run record
       gives them for C1.
     - run r24
   * - E10
     - The spare pick was undefined for gates that drive two cells, and a
       greedy pick in turn would take the last multiplexer 177 um away, past
       the 170 um reach, where a joint pick needs about 158 um.
     - medium
     - The multiplexers are taken jointly, the detectors near their inputs and
       the AND2 between its source and its loads, and the script stops past
       170 um.
     - ``build/c1/pnr/eco_c1.csv``; run r24
   * - E11
     - A reach limit taken from the change's own distances cannot fail, and
       the reach check counted all 64 clip history flip-flops as inputs of the
       detectors.
     - medium
     - The reach limit is derived from C1's routed timing and checked against
       every used spare in the change record, and the check is seen to fail
       on a record over the limit.
     - C1's own reach check in make signoff and its bad case
   * - E12
     - The spare share left to C1 is 2.35%, not 2.36%, and the denominator
       is the standard-cell area without the SRAMs.
     - low
     - Corrected, with the denominator and the limit of 2%.
     - the routed spare-share check of C1
   * - E13
     - The bench drove ``snap_clip`` low in every cycle but the sampled one,
       so no run showed a clip bit at E0 or E2 being ignored, and lanes 0 and
       8 were listed at delay 0 only.
     - low
     - The bench patch drives other values at the other edges and covers the
       detector boundaries of lanes 0 and 8.
     - the runs of the C1 bench patch
   * - E14
     - The layers row said that TopMetal1 changes and stays as in C0.
     - low
     - Metal1 to Metal5 with Via1 to Via4 change, TopVia1 and TopMetal1 stay.
     - the frozen table of ``cwe_c1``
   * - E15
     - All four moved decode inputs take a shorter launch than in C0, not two,
       and the paths from ``frame_valid`` through one multiplexer cross clock
       taps.
     - low
     - The section says so, the run record reads their hold at the fast
       corner, and a miss would be mended with spare gates in the change stage.
     - run r24

Revision D0
===========

Revision D0 was planned with a review by a reader who had no part in the
plan, who had the requirements, the whole plan with its D0 section, C0's
locked limits with the power goal, the project as released in 1.3 and the
instance table of C0's sign-off power check (findings F1 to F5). The
Revision D0 section of the Culion-CWE specification was then reviewed by
another such reader, who also had C0's RTL, the locked testbench and model,
and C0's instance table (findings G1 to G4). That review came before the D0
RTL patch was written, and its fixes are in the section.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - F1
     - The combiner's active weights reset asynchronously to 1024 + 0j.
       Gated on the swap, their clock has no edge during reset, and the
       testbench starts with ``rst_n`` low and no falling edge, so the reset
       never acts in simulation. The weights keep 0 (RTL) or random values
       (gate level) until the first swap about 1,800 cycles in, and every
       earlier output differs from the model. The configuration copies,
       delays and histories fail the same way.
     - high
     - A gated register with a reset value takes its load condition OR
       ``~rst_sync_n`` as its gate's enable, so its clock runs in reset. The
       ``hclk`` domain has no reset synchronizer in the block, so its
       registers with a reset value stay ungated.
     - every locked bench run on D0's RTL, synthesized and routed netlists,
       from sign-off's gate-level starts; the ``resets`` run
   * - F2
     - Gating the power iteration's pipeline on ``running`` stops it while
       the last product drains. ``running`` falls after slot 140, the flush
       issued at slot 136 reaches the accumulate stage at 141, so that stage
       keeps ``acc_flush`` and ``acc_y_en`` set and y[15] adds the row-15 sum
       in every cycle from 142 on.
     - medium
     - A pipeline's gate stays open while any of its stages holds a valid
       item, not only while items issue.
     - the ``workload`` run and the ITER 1, 2 and 32 cases against the model
   * - F3
     - The delay register of the delay line loads on ``frame_next``, which is
       the ``snap_valid`` port before the frame timer locks, against the rule
       that enables come from flip-flops.
     - low
     - An enable may come from an input port of the gate's domain within the
       port's 3.3 ns budget, and is timed as a gating check.
     - sign-off timing of ``cwe_d0``
   * - F4
     - The correlator's write data stands in three pin bands and west of the
       column, so one gate at its centroid drives across a strip. Gating it
       also moves its launch clock, and its hold into the banks is only
       +0.035 ns at the fast corner in C0.
     - low
     - One gate per band, and the tree balances gated and ungated sinks to
       one latency.
     - D0's run record: the gates' placement and the hold of the bank inputs
       at the fast corner
   * - F5
     - The plan's estimate took two accumulators loading per cycle (one
       does), idle gated flip-flops at 1 uW (about 0.02 uW), and the read
       registers as idle (the delay lines' load in half the cycles, the
       banks' in about a quarter).
     - low
     - Estimate rewritten.
     - sign-off power of ``cwe_d0`` and the run record's table by part
   * - G1
     - The section's estimate rows added to 50.2 mW, not the stated 48 to
       50 mW, its -11.5 mW for the banks did not follow from its own basis
       (13.2 mW), and C0's instance table gives those banks 20.47 mW at 4.3 to
       7.2 uW a flip-flop, not 4.5 uW. Bank by bank gating saves about
       15.5 mW, and the leaf buffers below the gates about 4 mW, not 3.
     - low
     - The estimate is rebuilt bank by bank from C0's instance table, about
       45 to 47 mW with its margin.
     - sign-off power of ``cwe_d0`` against the estimate, in D0's run record
   * - G2
     - The shares of the workload did not match its schedule. An integration
       of INT_LEN 8 and ITER 8 takes 26 windows (1,872 cycles), in which the
       correlator is busy 568 cycles (30.3%, not 35%) and the power
       iteration 1,128 (60.3%, not 65%), and the weights load in 9 cycles
       (0.48%, not under 0.1%).
     - low
     - Shares taken from that schedule.
     - the measured shares in D0's run record
   * - G3
     - The histories' gate opens at each frame's write, but only the entry
       at the write pointer loads, so the bit at another pointer must hold
       and a write select stays in front of 126 of the 128 flip-flops. The
       claim that the hold multiplexers leave the netlist did not hold for
       this bank.
     - low
     - The section says that the histories keep a write select per bit behind
       one gate each, and leaves them out of the hold-multiplexer count.
     - the D0 RTL and its synthesized netlist
   * - G4
     - The sizing-recovery stage took a setup margin of 0.34 ns by default
       and D0's settings did not set one, so the recovery could take paths
       below C0's worst class of +0.381 ns, against the section's margin of
       0.40 ns.
     - low
     - D0's settings set ``recover_setup_margin`` to 0.40 ns, and the stage
       stops when the setting is missing.
     - D0's settings and the recovery stage's log in D0's run record

Checked and found to hold in the second review: the flip-flop counts of every
gated bank at ``MAC_COUNT`` 2 (3,765 behind about 100 gates), that every
enable is the bank's present load condition and comes from flip-flops or a
synchronizer output except ``frame_next`` before lock, the reset rule for
every gated register with a reset value, the SRAM read-register gating
against every consumer of the read data in the delay lines, the correlator
and the power iteration (the macro changes its output only on a read), and
that every item of a pass falls inside ``pass_active``. Not checked: D0's
own timing (gating checks, skew and hold after repair), scan coverage of the
gate logic, the crossing checks on the gated result, configuration and
transfer registers, the mutant draw, and the gates per pin band in the
placement.
