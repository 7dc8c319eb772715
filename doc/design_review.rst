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
