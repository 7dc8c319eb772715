=========================
Culion-CWE specification
=========================

Function
========

The combining-weight engine (``cwe``) takes the 16 antenna streams of one
dish subarray, delays each stream to align it, estimates the 16 x 16 Hermitian
covariance of the aligned streams, finds the principal eigenvector of that
covariance by power iteration and combines the aligned streams with the
conjugate of the eigenvector into one complex output. The output therefore
follows the stronger of the sources that the subarray sees.

A snapshot of 16 complex 8-bit samples arrives every 8 cycles of the sample
clock, and one 16-bit complex output leaves every 8 cycles. The sample clock
runs at 136 MHz (17 Msps) in A0 and A1 and at 160 MHz (20 Msps) in B0. The
covariance is accumulated over up to 16,384 passes (8.7 ms at 136 MHz), after
which up to 32 matrix-vector products give the new weights. The weights swap in
between two outputs. Configuration and results are reached through a 32-bit
AHB-Lite slave on a 100 MHz fabric clock that is asynchronous to the sample
clock.

The block is one flat layout in IHP SG13G2 with about 32,000 cells and eight
RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs. Revision A0 is the base layout with
spare cells. Revision A1 is a metal-only respin of A0 with two changes, for
which A0 carries the provisions described in `Provisions for revision A1`_.
Revision B0 is a full-layer revision for 160 MHz that carries the A1 function
in its RTL and keeps the outline, pins and supply straps of A0, as described
in `Revision B0`_. Revision C0 carries the A1 function at A0's clocks in a die
25% smaller, at 65% utilization, as described in `Revision C0`_. The ports and
registers are specified in the Culion-CWE interface document.

Size parameter
--------------

The parameter ``MAC_COUNT`` sets the number of complex multiply-accumulators
in the correlator. It is 2, 4 or 6, and K = ``MAC_COUNT`` / 2
snapshots are added into the covariance in every window of 9 frames. The RTL
supports all three values. The first synthesis fixes the value whose cell
count lies nearest 32,000. That is MAC_COUNT 2 (38,130 cells, run r01), so the
default adds one snapshot in every nine.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - module
     - contents
     - planned cells
   * - ``cwe``
     - top, wiring, scan ports, reset synchronizer
     - 0
   * - ``cwe_snap_in``
     - input register, frame timer, write pointer
     - 600
   * - ``cwe_delay_line``
     - SRAMs ``u_dl0`` to ``u_dl3``, read and write scheduling, lane select,
       valid and clip histories
     - 1,700
   * - ``cwe_capture``
     - capture and operand registers (K x 256 bits each), window counter,
       slot counter, accept net
     - 2,000
   * - ``cwe_correlator``
     - ``MAC_COUNT`` complex multipliers, operand crossbar, read-add-write
       control, SRAMs ``u_cv0`` to ``u_cv3``, largest-diagonal tracking
     - 11,500
   * - ``cwe_power_iter``
     - scaler, two 12 x 12 complex multipliers, 16 accumulators,
       renormalization, iteration count
     - 10,500
   * - ``cwe_combiner``
     - active and shadow weights, two 8 x 12 complex rotators, sum, shift and
       saturation, output register
     - 5,000
   * - ``cwe_ahb_regs``
     - AHB-Lite slave, register file, configuration transfer buffer
     - 1,200
   * - ``cwe_cdc``
     - configuration and result handshakes, result register
     - 800
   * - ``cwe_ctrl``
     - integration, iteration and swap sequencing, status counters
     - 500

The SRAM, the clock gate (sg13g2_slgcp_1), the two-flop synchronizer and the
reset synchronizer stand behind the wrappers ``cwe_sram_64x64``,
``cwe_clock_gate``, ``cwe_sync`` and ``cwe_reset_sync``. The SRAM instances
keep the names ``u_dl0`` to ``u_dl3`` and ``u_cv0`` to ``u_cv3`` inside their
units, because the floorplan finds them by those names. About 5,400
flip-flops are expected.

SRAM wrapper
------------

The wrapper ties the BIST inputs low and ``A_DLY`` and ``A_BM`` high, and
drives ``A_MEN`` with the enable ANDed with the inverse of ``test_mode``. Its
read data is registered in 64 flip-flops placed next to the macro pins, with
no logic between pin and flip-flop, because the access time is 5.15 to
5.35 ns at the slow corner against a 7.353 ns period (6.25 ns in B0). These
flip-flops have no reset and load every cycle. A read whose address is
presented in cycle c (and sampled by the macro at the end of cycle c) is in the
wrapper's read data during cycle c + 2.

Schedules
=========

Edges
-----

Edge E0 of a frame is the rising ``clk`` edge that samples an in-phase
``snap_valid``, or the edge at which that sample would have been for a frame
without one. E\ *k* is the *k*-th edge after E0. An action at E\ *k* is
clocked by that edge, so an SRAM access at E\ *k* has its address set up in
the cycle before it. Frames overlap in the pipeline, and when no frame
is stretched the E8 to E14 of one frame are the E0 to E6 of the next.

Frame
-----

Before lock the frame timer is idle. The first ``snap_valid`` sampled after
the sample domain leaves reset locks the timer, and that edge is E0 of the
first frame. A locked frame lasts 8 cycles, and the next frame starts at E8
whether or not ``snap_valid`` is sampled there. A frame whose E0 samples
``snap_valid`` high is a valid frame.

The input register loads ``snap_data`` and ``snap_clip`` only at a locking or
in-phase E0 with ``snap_valid`` high, and holds them for the whole frame. Its
clock gates take their enable from the ``snap_valid`` pin and the timer's
frame-start flag. ``snap_valid`` itself is registered every cycle. The write
pointer (6 bits) is the delay-line address of the current frame. It is 0 in
the first frame after lock and advances by one, modulo 64, at every later
frame start.

A ``snap_valid`` sampled at edge E\ *p* with *p* from 1 to 7 is a framing
error. The snapshot is dropped, STATUS.FRAME_ERR is set, and the next frame
starts at E\ *p+8*, so the timer takes the new phase. A further off-phase
``snap_valid`` during the stretch moves the next frame start to 8 edges after
it. No frame is shorter than 8 cycles and no window shorter than 72.

When a stretched frame ends, the whole valid history is cleared before the
next frame writes its own entry. Every lane with a delay above zero then reads
an invalid source until the delay line has refilled, and no aligned snapshot
can mix samples from both sides of the gap.

Delay lines
-----------

DL\ *b* holds lanes 4\ *b* to 4\ *b* + 3, lane 4\ *b* + *i* in bits
16\ *i* + 15 to 16\ *i* of the word. Every frame writes its snapshot at the
write pointer, or zeros if the frame is not valid. Lane *k* reads address
wp - d[k] modulo 64, so a delay of d[k] = 0 returns the snapshot written in the
same frame. All reads of a frame use the delays in effect at its E0.

.. list-table:: Delay-line schedule
   :header-rows: 1

   * - bank
     - write at address wp
     - reads of lanes 4b to 4b + 3
     - read data in the wrapper
   * - DL0, DL2
     - E1
     - E2, E3, E4, E5
     - after E3, E4, E5, E6
   * - DL1, DL3
     - E5
     - E6, E7, E8, E9
     - after E7, E8, E9, E10

A bank's five accesses of one frame end before the next frame's first access
(E9 at the earliest), because no frame is shorter than 8 cycles.

At E1 the valid history entry at wp takes the frame's valid flag, and the clip
history entry takes the valid flag ANDed with the registered ``snap_clip``.
Each lane looks up both histories at its read address in the cycle in which
that address is presented, lanes 0 and 8 between E1 and E2 and each further
lane of a half one cycle later, up to lanes 7 and 15 between E8 and E9. A
lane whose source frame is invalid has its 16 bits forced to zero before the
combiner and the capture register. The aligned snapshot of the frame is valid
when all 16 sources are valid (``aligned_valid``), and clipped when any source
is clipped (``aligned_clip``). ``rst_n`` clears both histories.

Combiner
--------

Rotator A takes lanes 0 to 7 and rotator B lanes 8 to 15, one lane per cycle.
Lane *j* of a rotator is in the read flip-flops during the cycle after
E\ *3+j*, so the rotators use the lanes of one frame over E3 to E10. Each
rotator forms conj(w) x for its lane and accumulates it. The two sums are
added, shifted right by OUT_SHIFT and saturated to 16 bits, and ``out_valid``,
``out_i`` and ``out_q`` are loaded at E14. ``out_valid`` is high for exactly
one cycle for each valid frame and low otherwise, while ``out_i`` and
``out_q`` hold their last value.

New weights from the power iteration are loaded into the shadow register.
The active weights take the shadow at the first E3 at or after that load,
which is the edge at which the rotators start a new output. An output never
mixes old and new weights.

Capture
-------

A window is 9 frames, numbered 0 to 8. The first frame after lock is frame 0
of the first window. The window boundary W is E12 of frame 8.

The capture register holds K slots of 16 lanes, with one clock gate per slot
and lane. Every frame writes its aligned snapshot, with invalid lanes zeroed,
into the current slot as the lanes leave the read flip-flops. The current slot
is slot 0 in frame 0 of a window, and the slot counter in any other frame.

One net, ``accept``, decides whether the slot is filled. It is evaluated in
the cycle before E11 as ``aligned_valid`` AND (slot counter < K), and it is
kept through synthesis with ``aligned_clip`` beside it. At E11 an asserted
``accept`` sets the slot's filled flag and advances the slot counter. A slot
that is not filled is overwritten by the next frame. Once the counter reaches
K the lanes are no longer written.

At W the operand register takes every filled slot and zero for every unfilled
one, on one enable for all K x 256 flip-flops, and the slot counter and filled
flags restart. In each window the first K valid aligned snapshots are taken.
The last lane of a snapshot accepted in frame 8 is written at E11, one cycle
before the copy, and that path has no spare stage.

.. list-table:: Capture schedule of one frame
   :header-rows: 1

   * - edge
     - action
   * - E4 to E7
     - lanes 0 to 3 and 8 to 11 written into the current slot
   * - E8 to E11
     - lanes 4 to 7 and 12 to 15 written into the current slot
   * - cycle before E11
     - ``accept`` evaluated
   * - E11
     - filled flag set and slot counter advanced when ``accept`` is asserted
   * - E12 of frame 8 (W)
     - operand register loaded, slot counter and filled flags cleared

Covariance pass
---------------

Covariance entry *e* (0 to 135) is the *e*-th element of the upper triangle
(i <= j) in row-major order. Entry 0 is (0, 0), entry 15 is (0, 15), entry 16
is (1, 1) and entry 135 is (15, 15). The diagonal (i, i) is entry
16i - i(i - 1)/2. Entry *e* is stored in bank CV(*e* mod 4) at address
*e* div 4, with the 32-bit real part in bits 31:0 and the 32-bit imaginary
part in bits 63:32. Each bank holds 34 entries. Entry (i, j) accumulates
x\ :sub:`i` conj(x\ :sub:`j`) over the accepted snapshots.

A pass starts at a window boundary W and adds the K operand snapshots copied
at W into all 136 entries. Pass cycle *t* = 0 is the cycle after W.

.. list-table:: Pass schedule of one bank, address a = 0 to 33
   :header-rows: 1

   * - pass cycle
     - action
   * - 2a
     - read address presented
   * - 2a + 2
     - read data in the wrapper, K products added
   * - 2a + 3
     - sum written back to address a
   * - 69
     - last write (a = 33)
   * - 72 or later
     - next window boundary

The table gives the schedule of CV0 and CV1. CV2 and CV3 run one cycle
later (read at 2a + 1, write at 2a + 4, last write at cycle 70), so one set of
product registers serves both pairs of banks in turn. Each bank finishes one
entry every two cycles, so the four banks need 2K complex products per cycle,
which are the ``MAC_COUNT`` multipliers. The first
pass of an integration writes the products without reading. During the last
pass the correlator records the largest diagonal real part (``max_diag``) and
its lane (``dlane``, the lowest lane on a tie).

Integration
-----------

Window boundaries are numbered in order. INT_LEN gives the number of passes L
(1 to 16,384) and ITER the number of products I (1 to 32), both sampled at the
start of an integration.

.. list-table:: Integration starting at boundary B
   :header-rows: 1

   * - boundary
     - event
   * - B
     - integration starts, window B captured, STATUS.BUSY set
   * - B + p + 1 (p = 0 to L - 1)
     - pass p on the window captured between B + p and B + p + 1
   * - B + L
     - last pass (p = L - 1) starts and tracks ``max_diag``
   * - B + L + 1
     - power iteration starts in the next cycle
   * - B' = B + L + 2 + 2I
     - next integration may start, STATUS.BUSY cleared

The iteration ends within 144 I + 64 cycles, and 2I + 1 windows last at least
72(2I + 1) = 144 I + 72 cycles, so it always ends before B'. The correlator
is idle while the iteration runs, and the two never use a bank in the same
cycle. At L = 16,384 an integration captures 16,384 windows of 72 cycles,
8.67 ms at 136 MHz and 7.37 ms at 160 MHz.

An integration starts at any boundary at which CTRL.ENABLE is in effect and
no integration or iteration is in progress, including the boundary at which
ENABLE takes effect. Two events abandon an integration that is collecting
windows or running passes. A delay set that differs from the current one in
any lane abandons it at the frame start at which the set takes effect, and
ENABLE going to 0 abandons it at the load of its transfer. A pass already
running completes, no further pass runs, and no iteration or result follows.
With ENABLE at 1, a new integration starts at the first boundary after the
new delays took effect. Because W is E4 of frame 0, every frame of that first
window already uses the new delays. Once the power iteration has started, a
delay set taking effect or ENABLE going to 0 does not change the schedule,
also when either takes effect at the edge of B + L + 1 itself. The iteration
completes and its result is posted, and with ENABLE at 0 no new integration
starts. BUSY is then cleared at B'.

CLIP_COUNT counts the frames of the integration's captured windows whose
aligned snapshot is valid and clipped, in 18 bits, saturating at 262,143.
INT_COUNT counts the integrations completed since ``rst_n``, the present one
included, empty ones and ones whose result was dropped also, in 16 bits with
wrap-around. Abandoned integrations are not counted.

Power iteration
---------------

The iteration reads one entry per cycle in row-major order, which visits the
banks round-robin, into two complex multipliers. The row term
R\ :sub:`ij` w\ :sub:`j` is added to y\ :sub:`i`, and for i != j the conjugate
term conj(R\ :sub:`ij`) w\ :sub:`i` is added to y\ :sub:`j`. In row-major
order y\ :sub:`j` is final when row j ends. One product takes 136 read
cycles and at most 144 cycles with renormalization.

.. list-table:: Iteration schedule
   :header-rows: 1

   * - step
     - action
   * - start
     - scale s found from ``max_diag``, start vector formed
   * - product 1 to I
     - 136 entries read and accumulated, vector renormalized
   * - end
     - weights to the shadow register and the result register, ``pi_done``

If ``max_diag`` is zero the products and the swap are skipped, and the result
is posted with EMPTY set and the weights in use.

Numbers
=======

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample
     - 8-bit I and Q, two's complement
   * - covariance entry
     - 32-bit real and imaginary
   * - scaled entry, weight
     - 12-bit real and imaginary
   * - power-iteration accumulator
     - at least 29-bit real and imaginary
   * - combiner sum
     - 25-bit real and imaginary
   * - output
     - 16-bit I and Q, saturated

Every right shift in this section is arithmetic, rounding towards minus
infinity, and every product and sum before a stated shift is exact.

A covariance term has components of magnitude at most 2 x 128\ :sup:`2` =
2\ :sup:`15`. At K = 3 and L = 16,384 an entry collects 3 x 2\ :sup:`14`
terms, at most 3 x 2\ :sup:`29`, which is below 2\ :sup:`31`. In the combiner
a term has components of at most 2 x 2\ :sup:`11` x 2\ :sup:`7` =
2\ :sup:`19`, and 16 lanes give 2\ :sup:`23`, which fits 25 bits. In a
matrix-vector product a term has components of at most 2\ :sup:`23` and 16
terms give 2\ :sup:`27`, which fits 29 bits.

Covariance terms
----------------

For lanes i and j the real part is x\ :sub:`i,r` x\ :sub:`j,r` +
x\ :sub:`i,i` x\ :sub:`j,i` and the imaginary part is x\ :sub:`i,i`
x\ :sub:`j,r` - x\ :sub:`i,r` x\ :sub:`j,i`.

Scale
-----

The scale s is the smallest s >= 0 for which ``max_diag`` >> s is at most
2047, so s ranges from 0 to 20. Every entry is shifted right by s in its real
and imaginary part and taken as 12-bit signed. The result always fits, since
the covariance is positive semidefinite and no component exceeds ``max_diag``.

Start vector and perturbation
-----------------------------

The first product starts from the active weights with one bit changed. Bit 8
of the real part of lane m = n mod 16 is inverted (the 12-bit field is XORed
with 256), where n is the number of integrations completed since ``rst_n``
before this one. The change moves the start vector off any eigenvector that
the weights in use may lie on, such as the uniform vector. If the perturbed
vector is all zero it is replaced by 1024 + 0j in lane ``dlane`` and zero in
every other lane.

Renormalization and zero replacement
------------------------------------

After each product the vector is shifted right by t, the smallest t >= 0 for
which every real and imaginary component lies in [-2048, 2047]. The hardware
ORs v XOR sign(v) over all 32 components, finds the leading one h, and takes
t = max(0, h - 10). A product that is all zero is replaced by 1024 + 0j in
lane ``dlane`` and zero elsewhere, so the weights can never stay at zero.
After I products the vector is the new weight vector. After ``rst_n`` every
active weight is 1024 + 0j.

Output
------

For each lane the combiner forms conj(w) x exactly, with real part
w\ :sub:`r` x\ :sub:`r` + w\ :sub:`i` x\ :sub:`i` and imaginary part
w\ :sub:`r` x\ :sub:`i` - w\ :sub:`i` x\ :sub:`r`. The 16-lane sum is
shifted right by OUT_SHIFT and saturated to [-32768, 32767] for ``out_i`` and
``out_q``. OUT_SHIFT is the value in effect at the frame's E0. A saturated
valid output raises the one-cycle pulse ``out_sat``, which A0 keeps as a
named net for revision A1 and connects nowhere else.

Latency
=======

Latency is counted from the edge that samples ``snap_valid`` to the edge that
presents ``out_valid`` for the output containing that snapshot. It is 14
cycles at delay 0, and 14 + 8 d[k] for lane k, against a limit of
17 + 8 d[k]. A stretched frame between input and output adds its extra
cycles. The edges E0, E1, the read edges and E14 are fixed by the schedule,
and the split of the combiner between E10 and E14 below is the planned one.

.. list-table:: Latency at delay 0
   :header-rows: 1
   :widths: 12 28 60

   * - edge
     - unit
     - action
   * - E0
     - ``cwe_snap_in``
     - ``snap_valid``, ``snap_data`` and ``snap_clip`` registered
   * - E1
     - ``cwe_delay_line``
     - DL0 and DL2 written, histories written
   * - E2
     - ``cwe_delay_line``
     - first DL0 and DL2 read (lanes 0 and 8)
   * - E3
     - ``cwe_delay_line``
     - lanes 0 and 8 in the read flip-flops, a pending swap takes effect
   * - E5
     - ``cwe_delay_line``
     - DL1 and DL3 written
   * - E3 to E10
     - ``cwe_combiner``
     - lane j of each rotator in the read flip-flops after E3 + j
   * - E11
     - ``cwe_combiner``
     - products of lanes 7 and 15 registered
   * - E12
     - ``cwe_combiner``
     - both rotator sums complete
   * - E13
     - ``cwe_combiner``
     - rotator sums added
   * - E14
     - ``cwe_combiner``
     - shift and saturation, ``out_*`` loaded

The three spare cycles against the limit are not used for extra stages,
because the covariance schedule fixes E14. A long combiner path must be
mended by placement.

Configuration and results
=========================

Configuration handshake
-----------------------

The configuration (ENABLE, INT_LEN, ITER, OUT_SHIFT and the 16 delays, 120
bits) crosses from the AHB domain by a four-phase request and acknowledge.
An AHB write never waits on the sample domain, whose clock may be stopped or
held in reset.

#. A write of one to CTRL.APPLY copies the registers into the transfer buffer
   (``hclk`` flip-flops without reset) and raises the request. The request is
   raised only while the synchronized acknowledge is low.
#. The sample side sees the synchronized request with its acknowledge low,
   loads the buffer into its configuration registers in one cycle, raises the
   acknowledge and sets ``cfg_loaded``.
#. The AHB side sees the acknowledge and drops the request.
#. The sample side sees the request low and drops the acknowledge.

STATUS.APPLY_BUSY is 1 from the APPLY write until the handshake is idle
again (request low and synchronized acknowledge low), and also while a queued
APPLY or a resend is pending. An APPLY while busy is queued. The registers are
copied into the buffer when the handshake is idle again, and the copy is sent.

Delays and OUT_SHIFT take effect at the next frame E0 after the load, INT_LEN
and ITER at the next integration start, ENABLE at 1 at the next window
boundary and ENABLE at 0 at the load itself. The sample-side reset values are
ENABLE 0, L = 16, I = 8, OUT_SHIFT 8 and every delay 0, which are the values
of the AHB reset.

``cfg_loaded`` is a sample-domain flag, cleared by ``rst_n`` and synchronized
to ``hclk``. While it reads 0, the handshake is idle and ``hresetn`` is high,
the AHB side raises the request again without copying the registers, and so
resends the last applied configuration. After ``rst_n`` alone the sample
domain therefore returns to the last applied set and never takes register
writes that were not applied. After ``hresetn`` an APPLY is pending, so the
reset values of the registers are sent as soon as the handshake is idle.

Result handshake
----------------

At the end of every integration (iteration done, or EMPTY) the sample side
posts a result. If its request is low and its synchronized acknowledge is low,
it loads the result register (the 16 weights, EMPTY, s, ``dlane``,
CLIP_COUNT and INT_COUNT) and raises the request. Otherwise the result is
dropped and OVERRUN is set, and the held result stays unchanged. The swap
never waits for the AHB side.

STATUS.DONE is the synchronized request. The result registers read as zero
while DONE is 0 and as the held values while DONE is 1, when the data is
stable. Firmware acknowledges by writing one to STATUS.DONE. The AHB side
raises its acknowledge, the sample side drops the request when it sees it,
and the AHB side drops the acknowledge when it sees the request low. A result
is held unchanged until it is acknowledged.

OVERRUN and FRAME_ERR are sticky flags in the sample domain, each synchronized
to ``hclk`` for STATUS. The sample domain clears both when the synchronized
acknowledge rises and on ``rst_n``. BUSY is also synchronized for STATUS. The
three are informative, and their timing against AHB reads is not exact.

Crossings
---------

Every bit that crosses between ``clk`` and ``hclk`` passes a ``cwe_sync``
instance (two flip-flops, reset by the receiving domain's reset), except the
transfer buffer and the result register. Those are sampled only under a
synchronized request and are stable from at least two receiving cycles before
it, so their paths are constrained to one period of the receiving clock. The
read path from the result register through the AHB read multiplexer to
``ahb_hrdata`` is constrained to the AHB output budget for the same reason.
The acknowledge synchronizer on each side resets to 1, so that after its own
reset a side waits to see the far acknowledge low before it raises a request.

Resets
======

``rst_n`` resets the sample domain. It is asserted asynchronously and
released through ``cwe_reset_sync`` (two flip-flops), so the sample domain
leaves reset at the second rising ``clk`` edge after ``rst_n`` rises. In
``test_mode`` the synchronizer is bypassed.

``hresetn`` resets the AHB domain. As on every AHB fabric it is asserted
asynchronously and released synchronously to ``hclk`` by the system. It
drives the reset of the AHB-domain flip-flops directly, with recovery and
removal timed against ``hclk`` from the same 4.5 ns budget as the ``ahb_*``
inputs.

A reset clears a handshake's request, never the data that the handshake
holds, so a copy in flight cannot tear. No port accepts a transfer while the
logic behind it is in reset. While ``rst_n`` is low ``snap_valid`` is ignored
and ``out_valid`` is low. While ``hresetn`` is low AHB transfers have no
effect, and ``ahb_hreadyout`` and ``ahb_hresp`` keep their constant values.

Minimum length
--------------

Each reset must last at least 4 ``clk`` cycles and at least 4 ``hclk``
cycles, which is 40 ns with both clocks running. A handshake crosses in both
directions, so the side that is not reset has to see the reset side's request
or acknowledge fall and return its own half to idle before the reset ends.
That takes two synchronizer stages and the handshake's registered edge, and
one cycle of margin makes 4 cycles of the far clock. The reset side itself is
cleared as soon as its reset is asserted, and the same count of its own clock
is kept so that the rule holds whichever clock is slower. At this length
every handshake is idle when the reset ends. Both clocks must run during a
reset for the handshakes to return to idle. A stopped clock freezes its side,
which resumes where it stopped.

Reset of one domain
-------------------

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - domain that is reset
     - other domain
   * - ``rst_n``
     - Frame timer unlocked, write pointer 0, valid and clip histories
       cleared, ``out_valid``, ``out_i`` and ``out_q`` 0, configuration at
       its reset values, every active weight 1024 + 0j, integration and
       iteration stopped, integration count 0, OVERRUN and FRAME_ERR cleared,
       ``cfg_loaded`` cleared. SRAM contents are kept but no longer valid.
     - Keeps working. DONE falls within three ``hclk`` cycles and the held
       result reads as zero from then on. The last applied configuration is
       resent, with APPLY_BUSY set until it is loaded.
   * - ``hresetn``
     - Registers at their reset values, APPLY pending, both handshakes'
       AHB-side request and acknowledge cleared, DONE 0 until the
       synchronizer shows the request again.
     - Keeps running its configuration until the reset configuration
       arrives. That sets ENABLE to 0, which abandons an integration that is
       collecting or in passes. A result that is still held reappears as
       DONE after the reset and must be acknowledged again.

Handshakes in flight
--------------------

.. list-table:: One-sided reset during a transfer
   :header-rows: 1
   :widths: 20 40 40

   * - handshake
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - configuration
     - The sample-side acknowledge and ``cfg_loaded`` clear. If the AHB side
       still holds the request, the sample side loads the buffer again after
       the reset. Otherwise the AHB side resends it once idle. The sample
       domain ends with the last applied configuration.
     - The request clears. A load that the sample side has already started
       from the synchronized request may complete or not, and the order is
       free, because the buffer stays stable. The sample side drops its
       acknowledge, and the AHB side then sends the reset configuration.
   * - result
     - The request clears and the result is withdrawn unacknowledged. Its data
       stays in the register but reads as zero. An AHB-side acknowledge that
       was raised is dropped when the AHB side sees the request low.
     - The acknowledge clears. If the sample side had already seen it, the
       result is acknowledged and OVERRUN and FRAME_ERR clear. If not, DONE
       shows the same result again. Either outcome is allowed.

First cycle after reset
-----------------------

After ``rst_n`` rises the sample domain leaves reset at the second ``clk``
edge. A ``snap_valid`` in the cycle after that edge is sampled at the third
edge, is taken, and locks the frame timer. Any ``snap_valid`` sampled at the
first two edges is ignored. The request synchronizers show the true AHB-side
levels two cycles after the reset ends.

``hresetn`` rises just after an ``hclk`` edge. A transfer whose address phase
is in the first ``hclk`` cycle after that, and so is sampled at the first
edge with ``hresetn`` high, is taken and completes normally. A transfer
sampled at the edge that released ``hresetn`` is ignored. A read of STATUS in
the first cycle shows APPLY_BUSY at 1 and DONE at 0, and DONE may take three
more cycles to show a held result.

Floorplan
=========

Outline
-------

The core is a 2:1 rectangle with its long edge south at 48% utilization. The
48% is cells and macros over the core area, measured on the placed design
before timing repair and the clock tree, with scan flip-flops, clock gates and
spares included. The floorplan therefore sizes the core from the synthesized
area with every flip-flop costed as its scan version (sg13g2_sdfrbpq_1 at
63.50 um\ :sup:`2` against 48.99 um\ :sup:`2` for sg13g2_dfrbpq_1) and with
the spares added, and rounds up to whole rows (3.78 um) and sites (0.48 um).

.. list-table:: Core size from the synthesized netlist at MAC_COUNT 2 (run r03)
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - synthesized cells, 5,697 flip-flops costed as scan flip-flops
     - 667,817
   * - spares, 99 groups x 148.8
     - 14,729
   * - eight SRAMs, 784.48 x 64.36 each
     - 403,913
   * - total
     - 1,086,459
   * - core at 48%
     - 2,263,457

Rounded to whole rows in steps of four, the core is 280 rows, 2,116.8 x
1,058.4 um, and the placed design measured 48.58% (run r03). Sizing from the
unscanned area alone would give a core about 4% smaller and a placed
utilization near 52%.

The outline is frozen with the RTL at these 280 rows. With the die margins of
15.36 um east and west and 7.56 um north and south, the die is 2,147.52 x
1,073.52 um (2,305,406 um\ :sup:`2`), which the specification's limits hold
between 2,300,000 and 2,310,000 um\ :sup:`2`. The floorplan script no longer
sizes the core. It prints the placed utilization that the netlist gives in the
frozen core (48.49% for the netlist of run r03) and stops when that leaves
47.5% to 49.5% (47.9% to 49.9% in B0), so a netlist that has grown or shrunk
is caught before placement.

SRAM strips
-----------

Each SRAM is a 784.48 x 64.36 um strip with its signal pins along one long
edge. Its abstract obstructs Metal1 and Metal3 over the whole strip and
Metal2 and Metal4 over most of it, leaving only narrow Metal4 gaps between the
macro's supply pins. Metal5 runs east to west and TopMetal1 carries only the
grid, so the floorplan counts on no signal crossing a strip north to south.
The router does use the Metal2 and Metal4 gaps over the strips, which DRC and
LVS accept (run r07).

The strips therefore stand in two columns of four, flush with the west and
east core edges, and the open core between the columns (the spine) carries
every north-south route and the shared logic. Within a column the strips form
back-to-back pairs, R0 below MX, so that each strip's pins face an open band.
Macros are R0 or MX only. A placement keep-out of 5 um surrounds every strip
edge that faces open core.

.. list-table:: Strip placement (x from the west core edge, y from the south)
   :header-rows: 1

   * - strip
     - column
     - y
     - orientation
     - pins face
   * - ``u_dl0``, ``u_dl2``
     - west, east
     - 210.0
     - R0
     - south band
   * - ``u_dl1``, ``u_dl3``
     - west, east
     - 274.4
     - MX
     - middle band
   * - ``u_cv0``, ``u_cv2``
     - west, east
     - H - 95 - 128.7
     - R0
     - middle band
   * - ``u_cv1``, ``u_cv3``
     - west, east
     - H - 95 - 64.4
     - MX
     - north band

Sizes
-----

The spine is the core width less two strips. The east strips stand on the
0.48 um site grid, 0.32 um inside the east core edge, so the spine is
2,116.8 - 2 x 784.48 - 0.32 = 547.5 um, the width that the floorplan prints.
It gives about 1,140 vertical tracks on each of Metal2 and Metal4 at
0.48 um, and the operand crossbar, the capture registers and the north-south
routes of every band use about half of them at the strip rows.

The south band is 211.7 um high (20% of the core height). The east end of the south band reaches the rest
of the core only through the gap under DL2, which is as high as the band. At
210 um that gap offers about 500 tracks on each of Metal3 and Metal5 at
0.42 um, about 900 after the Metal5 straps, for the 225 nets of the output
register and the AHB front end. The same height keeps the south band near the
core's average density once the combiner stands in the spine.

The north band is 98.2 um high (9% of the core height, 26 rows). It holds the read flip-flops, hold
buffers and read-add-write adders of CV1 and CV3 and multipliers 1 and 3,
about 52,000 um\ :sup:`2` at the estimate, or 35% of the band outside the
spine. The middle band takes the rest of the height, 1,058.4 - 211.7 - 98.2 -
2 x 128.7 = 491 um, and holds the largest unit.

.. list-table:: Bands and their contents
   :header-rows: 1
   :widths: 20 80

   * - region
     - contents
   * - south band
     - input register, DL0 and DL2 pin logic, and at the east end only the
       output register and the AHB front end
   * - middle band
     - CV0 and CV2 pin logic with multipliers 0 and 2 at the top, the power
       iteration, DL1 and DL3 pin logic at the bottom
   * - north band
     - CV1 and CV3 pin logic, multipliers 1 and 3
   * - spine
     - capture and operand registers, operand crossbar, combiner (south),
       register file and transfer registers, clock trunk

The read flip-flops and the SRAM input hold buffers belong in each strip's pin
band. Global placement holds each SRAM's 64 read flip-flops in a region 20 um
deep along its pin edge, outside the 5 um keep-out, and the floorplan check
fails where one of them lies outside it. The hold buffers come from the timing
repair and are not held there. The floorplan script finds macros and pins by
query and places them by these rules. The first placement is read for congestion at the mouths of the
spine and at the east gap under DL2 before anything else changes.

Pins
----

Every signal pin is on the south edge in the order of the Culion-CWE
interface document, lane 0 at the west. The centre group (``snap_valid``,
``snap_clip``, ``clk``, ``rst_n``, at a pitch of 4.8 um) sits at the middle of
the die, so ``clk`` enters at the foot of the spine. Lanes 0 to 7 (128 pins)
are spread from the west corner to the centre group at a pitch of 8.2 um, and
lanes 8 to 15 from the centre group to 1,688 um at 4.7 um. The output, fabric
and test groups (135 pins) are spread over the rest of the edge at 3.0 um.
Every pin is on Metal2. The north, east and west edges carry no signal pins.
The Culion-CWE integration notes, section Pins, give the place of each pin.

Clocking
========

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 7.3529 ns (136 MHz), 6.25 ns (160 MHz) in B0
     - 40 ns
     - 0.22 ns
     - 0.05 ns
   * - ``hclk``
     - 10 ns (100 MHz)
     - 40 ns
     - 0.30 ns
     - 0.05 ns

The two clocks are asynchronous in both modes. The modes are ``func``
(``scan_en`` and ``test_mode`` low) and ``shift`` (both high), with clocks
named ``clk`` and ``hclk`` in each. An on-chip variation of 5% derates every
path. Setup is checked at the slow corner (1.08 V, 125 C), and hold at the
slow and fast corners.

The ``clk`` tree starts at the pin in the centre group, where a root buffer
drives one trunk net straight up the spine. The trunk feeds a tap buffer in
the south band, in each row of strips and in the north band, and two in the
middle band, because a band taller than 300 um gets one tap for every 300 um.
Every ``clk`` sink is connected to the tap nearest to it in y, and the tree
builder builds the tree below each tap, with the gated branches balanced
within it. The root, the trunk net and the taps are ``dont_touch``, so the
builder keeps them.

The builder does not balance the taps against each other, so the flow does
that once the trees stand. A tap buffer can be made smaller, and buffers can be
put between the trunk and the tap, until the median ``clk`` arrival at the
tap's flip-flops lies as near as these steps allow to that of the latest tap,
without passing it. The steps are coarse at the slow corner: in the A0 layout
of run r29 a smaller tap buffer moves a median by 52 to 111 ps and a delay
buffer by 96 ps or more. In run r08 the tap medians lie within 43 ps of each
other, against 48 ps before balancing. In run r29 they lie within 62 ps, as
before balancing, because the smallest step of every other tap would pass the
latest tap (at 113 um), and the tap at 1,017 um stays 62 ps early.

Each SRAM's clock pin must not arrive later than the clock of its read
flip-flops, because the read data leaves the macro 5.15 to 5.35 ns after the
clock, and the read path keeps 1.09 ns of slack at least (run r08). The SRAM
inputs need 1.05 to 1.22 ns of hold at the slow corner (0.41 ns at the fast
corner). An earlier SRAM clock gives both the read path and that hold more
room, and takes it from the setup of the SRAM inputs, which keep 1.81 ns of
slack at least in run r08. The flow moves an
SRAM clock pin that leads its earliest read flip-flop by less than 50 ps at the
slow corner, or trails it at the fast corner, to the latest net of the tree
within 150 um that leads enough. In run r08 every SRAM clock leads its earliest
read flip-flop by 0.10 to 0.20 ns at the slow corner and 0.04 to 0.08 ns at
the fast corner.

The ``hclk`` tree starts at its pin at the east end. It feeds the AHB front
end there and reaches the register file and transfer registers in the spine
through the gap under DL2. The capture and operand registers hold K x 256
flip-flops each, 256 at MAC_COUNT 2. The capture register loads through one
clock gate per slot and lane, and the operand register through gates on one
enable. The gates are placed with their flip-flops.

Timing closure
==============

Parasitics and libraries
------------------------

Sign-off extracts the routed layout with the kit's nominal extraction rules
and scales every capacitance, to ground and coupling, by 1.12 at the slow
corner and 0.88 at the fast corner. It times the cells with the open flow
platform's copy of the kit's cell Liberty (revision 0.1.3) and the SRAM with
the kit's own views. Every layout stage from global placement on times with
the same libraries and the same corners:

.. list-table::
   :header-rows: 1

   * - stages
     - wires
     - resistance and capacitance
   * - 4 to 9 (placement, repair, clock tree)
     - estimated from the placement
     - layer values fitted to sign-off's slow-corner extraction of the routed
       layout of run r08 (table below), with the capacitance scaled by
       0.88 / 1.12 in the fast scenes; stages 4 to 8 time the slow corner
       alone
   * - 10 and 11 (global and detailed route)
     - estimated from the global routes
     - the same fitted values
   * - 12 (repair of the routed layout) and its final report
     - extracted
     - the kit's rules with capacitance scaled by 1.12 for the slow scenes
       and by 0.88 for the fast scenes, each corner extracted on its own

The layer values come from a least-squares fit of every routed net of 50 um or
more (16,777 nets) in the layout of run r08: its capacitance in sign-off's
slow-corner extraction against its length on each layer and its via count.
The median net is fitted within 12.7%. The fitted via resistance, 19.7 ohm,
matches the technology LEF's 20 ohm a cut.

.. list-table:: Fitted values at the slow corner (run r08)
   :header-rows: 1

   * - layer
     - resistance (ohm/um)
     - capacitance (fF/um)
   * - Metal2
     - 0.513
     - 0.156
   * - Metal3
     - 0.465
     - 0.207
   * - Metal4
     - 0.450
     - 0.178
   * - Metal5
     - 0.432
     - 0.163
   * - signal wire with its vias
     - 1.870
     - 0.182
   * - clock wire with its vias
     - 3.279
     - 0.177

The layout stages read the platform's cell Liberty rather than the kit's
revision 0.1.4, which read the worst setup path 0.137 ns slower than the
platform's copy on the same parasitics (layout C of run r11). Synthesis of A0
and A1 still maps with the kit's cell Liberty, and B0 synthesizes with the
platform's copy.

Repair margins
--------------

Each repair stage aims at a margin that covers how much better its wires read
an endpoint than the extraction of the routed layout does. ``make
estimate-errors`` reads the routed layout before its last repair three ways,
from the placement estimate, from the global-route estimate and from each
corner's extraction, and gives the spread of the difference over the
endpoints within 1 ns of the worst extracted setup slack or within 0.2 ns of
the worst extracted hold slack. A margin at the 95th percentile of that spread
leaves those endpoints met once extracted, and the few beyond it are repaired
on the extraction at stage 12.

.. list-table:: Estimate against extraction, 95th percentile of the endpoints (ns)
   :header-rows: 1

   * - reading
     - setup, layout B of run r11
     - setup, A0 of run r29
     - hold, layout B of run r11
     - hold, A0 of run r29
   * - placement estimate
     - +0.022
     - +0.862
     - +0.017
     - +0.014
   * - global-route estimate
     - +0.054
     - +0.410
     - +0.024
     - +0.024

.. list-table::
   :header-rows: 1

   * - stage
     - setup margin (ns)
     - hold margin (ns)
     - derivation
   * - 8, placement repair, clocks ideal
     - 0.03
     -
     - placement estimate, 95th percentile on layout B; the skew of the tree
       is repaired at stage 9, where clocks are propagated
   * - 9, clock tree
     - 0.03
     - 0.03
     - placement estimate, 95th percentile on layout B
   * - 10, global route
     - 0.06
     - 0.03
     - global-route estimate, 95th percentile on layout B
   * - 12, routed layout
     - 0.32
     - 0.02
     - setup: room for one spare gate in series on a path in a later
       metal-only change, as the clip skip of A1 put a mux2 and its wire
       (0.318 ns at the slow corner) into the capture enable (run r09); hold:
       the flow's extraction and sign-off's read hold within 7 ps of each
       other (run r11)

The setup margins of the estimated stages do not bind. On the A0 layout of
run r29 the same reading gives a far wider spread for setup than on layout B,
and the flow still ends with 0.634 ns of setup slack, because stage 12
repairs on the extraction.

Slew is repaired to 40% of the Liberty limit of 2.507 ns (a margin of 60%),
that is to about 1.0 ns or 14% of the ``clk`` period. The worst setup paths of
run r08 and of layout B ran through drive-1 cells whose long wires gave slews
of 0.9 to 1.3 ns. Such a stage met the repair margin, but cost up to 1 ns of delay.

Flow against sign-off
---------------------

On the A0 layout of run r29 the flow's final figures and the slack of the
sign-off run agree within 16 ps for hold and within 9 ps for setup at the fast
corner. Setup at the slow corner differs by more, with the flow on the
pessimistic side:

.. list-table:: Worst slack, flow and sign-off (ns, run r29)
   :header-rows: 1

   * - scene
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - ``func`` slow
     - 0.6344
     - 0.7227
     - 0.1273
     - 0.1118
   * - ``func`` fast
     - 2.6419
     - 2.6330
     - 0.0236
     - 0.0191
   * - ``shift`` slow
     - 27.0122
     - 27.1291
     - 0.1724
     - 0.1803
   * - ``shift`` fast
     - 28.7271
     - 28.7288
     - 0.0503
     - 0.0509

The 88 ps of setup at ``func`` slow, and the 16 ps by which the flow reads
more hold there, come from the extraction. The router's own timer, given
sign-off's parasitics of the same layout, reads 0.7220 ns of setup and
0.1123 ns of hold, so the timers agree, and the router's extraction reads
about 2% more capacitance on the nets of the worst setup path than sign-off's.
The 117 ps at ``shift`` slow lie on the ``scan_out`` ports, whose output
budgets count from a reference register that the sign-off command's
constraint procedures pick in each session. In a session of the router with
sign-off's parasitics that register gives ``scan_out[0]`` a required time
98 ps earlier than in sign-off's.

Power grid
==========

The grid uses Metal1 rails in the rows and TopMetal1 vertical straps over the
whole core, 2.2 um wide. The straps of VDD and VSS alternate, each net
repeating every 75.6 um, and connect down to the rails at every crossing
through stacked vias. Metal5 carries horizontal straps over the SRAMs only.
Metal5 straps over the whole core were tried and refused by the grid
generator, which cannot stack the rail vias through a Metal5 strap layer of
the same grid, so the standard-cell rows take their supply straight from
TopMetal1 and Metal5 stays free for signals outside the strips. The block has
no TopMetal2.

Each SRAM has Metal4 supply pins over its height: ``VSS!`` over the full
height, ``VDD!`` over the 38.8 um next to the signal pins, and
``VDDARRAY!`` over the 18.9 um at the far edge. ``VDDARRAY!`` joins VDD. In a
back-to-back pair the two ``VDDARRAY!`` regions meet at the seam, so one
Metal5 VDD strap on each seam feeds both strips' arrays. Each strip also gets
at least one Metal5 VDD strap across its ``VDD!`` region and one VSS strap.

The block's supply pins are its TopMetal1 straps. The chip feeds them with
TopMetal2 straps, and sign-off takes the feed points at the crossings of the
two at the pitch given in `Integration notes`_. Static IR drop is at most 3%
of the supply on each rail in total. The drops of the chip grid and the block
grid add, so the budget is shared. The block is allowed 1.5% from its feed
points to the cell rails, and the chip 1.5% down to the feed points.

Test
====

Full scan uses eight chains. No chain mixes ``clk`` and ``hclk``
flip-flops, so chains 0 to 6 hold the ``clk`` flip-flops with lengths that
differ by at most one (791 and 792 in A0 of run r29), and chain 7 holds the
``hclk`` flip-flops (272). No chain ends on the first stage of a synchronizer.
Each chain ends on a flip-flop with a reset, so that ``scan_out`` is known
from the reset on. It is the chain's nearest flip-flop whose data comes from
flip-flops with a reset alone, or, in a chain without one, the nearest one that
loads only under an enable, because a reset flip-flop that loads unreset data
every cycle turns unknown in a four-state simulation once the reset ends.
The flow swaps flip-flops for scan flip-flops after the floorplan and stitches
the chains by location after the first global placement. A full shift of the
longest chain takes about 30 us at 40 ns.

``scan_en`` drives the scan enables and the test enable (SCE) of every
``cwe_clock_gate``. ``test_mode`` is static. It bypasses the reset synchronizer
and holds every SRAM disabled (``A_MEN`` low). In ``shift`` mode ``rst_n`` and
``hresetn`` are held high.

Spares
======

Spare gates and spare flip-flops are at least 2% of the standard-cell area of
the routed layout, spares included and fill left out (requirement 6). Each
group holds one scan flip-flop and one each of AND2, OR2, NAND2, NOR2,
inverter, MUX2, XOR2 and AOI21, 148.8 um\ :sup:`2` in all, and two tie
cells, which count as cells but not as spares. Repair, hold buffers and the
clock tree add about 13% to the cell area after the spares are placed, so
the spares are sized at 2.5% of the placed cell area (``spare_fraction``).
The dense groups and the grid take the share of 2.2% with which releases 1.0
to 1.2 were built (``spare_grid_fraction``), and the groups beyond it go to
the open sites over the dense units with the least placed cell area around
them, where they move the fewest cells. In A0 the spare stage places 113
groups, 2.45% of the placed cell area, and they hold 2.16% of the routed cell
area (16,812 of 777,454 um\ :sup:`2`, run r29). ``make spare-share`` checks
the share on the routed DEF of every revision with spares.

.. list-table:: Spare groups of A0 (run r29)
   :header-rows: 1

   * - where
     - groups
     - flip-flop clock
   * - grid over the open bands, 157.6 um apart
     - 71
     - ``clk``
   * - over the capture control
     - 8, and 3 beyond the grid
     - ``clk``
   * - over the control unit
     - 8, and 3 beyond the grid
     - ``clk``
   * - over the combiner and the result register
     - 8, and 2 beyond the grid
     - ``clk``
   * - over the AHB register file
     - 8, and 2 beyond the grid
     - ``hclk``

Spares are placed after global placement, with ``dont_touch`` and with their
inputs tied through tie cells, so that a metal change can cut a tie and
connect a net. Each spare flip-flop is stitched into a chain of its clock.
The flow writes the spare-cell map.

Provisions for revision A1
==========================

A1 changes Metal1 and above with their vias only, so A0 carries everything
that the two changes reuse.

Clip skip
  In A1 a snapshot whose aligned clip flag is set is skipped in favour of the
  next clean one in the window: ``accept_clean`` = ``accept`` AND NOT
  ``aligned_clip`` fills the slot and advances the counter in place of
  ``accept``. A clipped valid aligned snapshot is overwritten by the next
  frame and still counts in CLIP_COUNT. A window with fewer than K clean
  valid aligned snapshots leaves the rest of its slots unfilled, and they
  contribute zero. A0 already has the aligned clip flag, the slot
  counter, the filled flags, the zeroing of unfilled slots and the single
  ``accept`` net, kept through synthesis. A1 ANDs ``accept`` with the inverse
  of ``aligned_clip`` using one to three spare gates, which changes which of
  the K x 256 capture flip-flops (256 at MAC_COUNT 2) load in each frame.
  The per-slot clock-gate enables are not touched. The change waits on the
  approval of the clip flag's timing by the owner of the down-converter.

Output saturation
  In A1, STATUS bit 6 (SAT) is a sticky bit in the AHB domain. The sample
  domain collects ``out_sat`` in a flag (``sat_collect``, cleared by
  ``rst_n``) from one result load to the next. When a result is loaded, the
  result register's ``result_sat`` takes the flag ORed with ``out_sat`` of the
  same cycle, and the flag restarts from 0. A result that is dropped (OVERRUN)
  loads nothing, and its saturations stay in the flag for the next result
  that is loaded. The AHB side keeps the last value of DONE (``done_prev``)
  and sets SAT at the ``hclk`` edge at which DONE rises, if ``result_sat`` is
  1, so SAT reads 1 from the first cycle in which DONE reads 1. The held flag
  takes that arrival one edge later, and the read takes the flag ORed with the
  arrival. A write of one to STATUS bit 6 clears SAT, unless SAT is set at the
  same edge, when it stays set. ``hresetn`` clears SAT and ``done_prev``; a result
  still held after ``hresetn`` alone shows DONE rising again and so sets SAT
  again if its ``result_sat`` is 1. ``result_sat`` is held with the result
  register, so the AHB side reads it under the synchronized request like the
  other result fields. A0 has the saturation pulse ``out_sat``, the result
  handshake, the STATUS write decode of bit 6 (``saturation_clear``) and the
  reserved bit, which reads zero. A1 takes two spare flip-flops on ``clk``
  (the flag and ``result_sat``), two on ``hclk`` (``done_prev`` and SAT) and
  the spare gates that the A1 change record counts.

Metal-only rules
----------------

* No layer below Metal1 differs from A0, and no cell is added or moved.
* Each change uses at most 30 spare gates.
* A spare flip-flop that is used keeps its place in its scan chain.
* The change is an RTL patch applied to a copy of the A0 RTL, and a script on
  the A0 routed database. A1 is signed off at the limits of A0, and its
  netlist is proven equivalent to the patched RTL.

A1 layout change
----------------

The change script reads the A0 routed database and finds every net that it
joins by name: the kept nets ``accept``, ``aligned_clip``, ``out_sat`` and
``saturation_clear``, and the pins of named registers (DONE, the bus address,
``pi_done``, ``res_req``, the synchronized acknowledge, and the reset pins of
``overrun_flag`` and ``res_ack``). The result register's load is formed again
from ``pi_done``, ``res_req`` and the synchronized acknowledge, because
synthesis merges it into the register's input logic. The acknowledge
synchronizer resets to 1, and synthesis keeps such a register inverted
behind a reset flip-flop, so the script takes the complement from its Q pin
and stops if the register is not of that kind. It takes each spare nearest to the net that the gate
joins, and a spare flip-flop only from the tree of its own clock. The
sample-side flag and the carried bit sit beside the saturation detect at the
output register, because ``out_sat`` arrives late in the cycle and the load
enable early. The STATUS address decode sits by the bus address register, so that the
address nets stay short, and the OR that adds SAT to ``ahb_hrdata[6]`` is
placed ahead of the pin's output buffer. Spare inputs leave their tie cells and the loads of
``accept`` move to ``accept_clean``. Only the nets whose pins changed are
routed again, and the script stops if a change takes more than 30 gates.
A net that already drives eight loads, the Liberty's fanout limit, gives a
new load to the net ahead of its buffer, which carries the same signal, or
else to the output of a buffer behind it that has room, and the script stops
if a joined net still drives more than eight. On the A0 layout of run r29
``pi_done`` is such a net: its flip-flop drives eight loads, so the result
register's load takes the output of the buffer ``fanout48899``, which drives
four in A0.

.. list-table:: Spares that A1 uses
   :header-rows: 1

   * - change
     - gates
     - flip-flops
     - logic
   * - clip skip
     - 1 (MUX2)
     - 0
     - ``accept_clean`` = ``aligned_clip`` ? 0 : ``accept``
   * - output saturation, sample side
     - 6 (MUX2, AND2, NOR2, NOR2, INV, MUX2)
     - 2 (``clk``)
     - load = ``pi_done`` AND (``res_req`` ? 0 : NOT acknowledge); flag next =
       NOR(NOR(flag, ``out_sat``), load); carried bit next = load ? NOT
       NOR(flag, ``out_sat``) : carried bit
   * - output saturation, bus side
     - 4 (MUX2, AND2, OR2, MUX2)
     - 2 (``hclk``)
     - arrival = DONE AND NOT ``done_prev`` AND carried bit; read = SAT OR
       arrival; SAT next = clear ? 0 : read
   * - STATUS bit 6 read
     - 7 (NOR2, NOR2, AND2, AND2, MUX2, AND2, OR2)
     - 0
     - ``ahb_hrdata[6]`` = A0 bit 6 OR (address = STATUS AND read)

The saturation change therefore takes 17 gates and the clip skip one (run
r29). The flow writes the used spares, with each one's distance from the net
that it joins, beside the A1 spare-cell map.

Revision B0
===========

Revision B0 is the 160 MHz speed grade of the block. It is a full-layer
revision whose RTL carries the A1 function, the clip skip and STATUS bit 6
(SAT) of `Provisions for revision A1`_, and whose sample clock ``clk`` runs at
6.25 ns. At one snapshot in 8 cycles the block takes 20 Msps. B0 drops into
the place of A0 and A1 in the chip. The die is the A0 outline of 2,147.52 x
1,073.52 um, every pin stands at the same position on the same layer and in
the same order, and the TopMetal1 straps are those of A0, so the chip's
TopMetal2 straps and the feed points of `Power grid`_ hold unchanged.

What the ports, the registers and the reference model see in B0 stays as in
A1, cycle for cycle. The frame, window, pass and integration schedules of
`Schedules`_ are unchanged, outputs are loaded at E14 (latency 14 at delay 0),
the weights swap at an E3 as described in `Combiner`_, and one output leaves
every 8 cycles. Status and readback follow `Configuration and results`_, and
the ports and registers are those of A1 in the Culion-CWE interface document.
``hclk`` stays at 100 MHz and the shift at 25 MHz. The uncertainties, the 5%
on-chip variation, the corners, the port budgets in nanoseconds, the 1.5% limit
on static IR drop per rail, the spare share of at least 2% and the eight scan
chains are those of A0. The clip skip rests on the same ``snap_clip`` timing as
in A1, whose approval by the owner of the down-converter is still open.

Times that the schedule gives in cycles shrink with the period. The longest
integration, 16,384 passes of 72 cycles, lasts 7.37 ms at 6.25 ns against
8.67 ms at 136 MHz, and INT_LEN keeps its 14 bits. The minimum reset length of
`Minimum length`_ stays 40 ns, because 4 ``hclk`` cycles remain longer than 4
``clk`` cycles.

.. list-table:: Revision B0 against A0 and A1
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - A0 and A1
     - B0
   * - ``clk`` period in ``func``
     - 7.3529 ns (136 MHz)
     - 6.25 ns (160 MHz)
   * - snapshot rate
     - 17 Msps
     - 20 Msps
   * - longest integration
     - 8.67 ms
     - 7.37 ms
   * - clip skip and SAT
     - A0 has the provisions, A1 adds the function in metal
     - in the RTL
   * - layers
     - A1 differs from A0 in Metal1 and above only
     - all layers new
   * - outline, pins, TopMetal1 straps
     - A0
     - as A0
   * - sign-off level
     - ``cwe``, ``cwe_a1``
     - ``cwe_b0``
   * - ``func`` constraints
     - ``constraints/cwe_func.sdc``
     - ``constraints/b0/cwe_b0_func.sdc``
   * - ``shift`` constraints
     - ``constraints/cwe_shift.sdc``
     - ``constraints/b0/cwe_b0_shift.sdc``, which reads the A0 file
   * - cell Liberty of synthesis
     - the kit's, revision 0.1.4
     - the platform's copy, revision 0.1.3
   * - placed utilization band
     - 47.5% to 49.5%
     - 47.9% to 49.9%

The sign-off level is ``cwe_b0``, with the mode, clock and port names of A0.
Its configuration ``signoff/cwe_b0.toml`` includes the locked B0 limits, the
block settings that every revision shares (``signoff/cwe_block.toml``), the
feed points of the A0 outline (``signoff/cwe_a0_outline.toml``) and the
crossing of the A1 function (``signoff/cwe_a1_function.toml``), and names its
own mode constraints.
``constraints/b0/cwe_b0_func.sdc`` sets the 6.25 ns period and reads the
shared clock, reset, port, scan and crossing constraints, so the bound on the
crossings from ``hclk`` to ``clk`` and the bound on ``rst_n`` are 6.25 ns, and
the scan ports get 1.5625 ns in ``func``. ``constraints/b0/cwe_b0_shift.sdc``
reads the A0 shift mode unchanged, because the shift clocks and budgets do
not depend on the functional period. The constraints and sign-off settings of
A0 and A1 stay as released.

Sources
-------

``rtl/`` stays the frozen A0 RTL, and the A1 function stays the patch
``eco/cwe_a1.patch``. ``b0/b0.mk`` makes the sources of B0 in the build
folder as a copy of ``rtl/`` with ``eco/cwe_a1.patch`` applied and, only where
a timing report of B0 calls for one, the B0 timing patch ``b0/cwe_b0.patch``
applied on top. No B0 timing patch exists at present, so the B0 RTL is the A1
RTL. A0 and A1 are rebuilt from files that B0 does not touch. The testbench
and the reference model are not changed for B0, so every cycle that they
observe is fixed.

Timing changes
--------------

A B0 timing patch may restructure logic and move it between existing
registers. It must not move a cycle that the ports, the register readback or
the reference model observe, except that a reviewed change may move the end
of the power iteration within the bound that `Integration`_ states. The table
gives the cycles that bind such a patch and the room that each leaves.

.. list-table:: Cycles that a timing patch keeps
   :header-rows: 1
   :widths: 18 41 41

   * - unit
     - fixed cycle
     - room for a timing change
   * - combiner
     - ``out_*`` loaded at E14
     - None. One more stage in the rotators or the output sum presents every
       output at E15, which the reference model fails although the limit of
       17 cycles would allow it (finding B1 of the Culion-CWE design review).
   * - correlator
     - write back 3 cycles after the read address, one cycle after the read
       data is in the wrapper
     - Only the accumulate lies between the read flip-flops and the write
       data (B2).
   * - power iteration
     - ``pi_done`` 141 I + 4 cycles after the boundary at which the iteration
       starts, which sets the swap, the result load and DONE
     - One stage ahead of the accumulators or between the accumulators and the
       vector register, with a 142-cycle product. It moves the end of the
       iteration by up to I cycles within the bound of `Integration`_, and is
       reviewed before use (B3, B7, B8). B0 has none.
   * - capture
     - last lane at E11, operand copy at W
     - None. The copy of a snapshot accepted in frame 8 has no spare stage.

A bank of the covariance alternates between reads and writes on consecutive
cycles of a pass (`Covariance pass`_), so the spacing from the read address to
the write back must be odd. At 3 cycles the last write of CV2 and CV3 falls at
pass cycle 67 + 3 = 70 of the 72 that the shortest window gives, and the pass
ends inside its window. ``max_diag`` takes each diagonal in the cycle in which
that diagonal is written back, so R(15, 15), written by CV3 at cycle 70, is in
``max_diag`` from cycle 71. The power iteration decides EMPTY and takes the
scale s from ``max_diag`` at the edge that ends the first cycle after boundary
B + L + 1, which is pass cycle 72 of the last pass when its window lasts 72
cycles. At 5 cycles the last write of CV2 and CV3 would fall in that same cycle
72, the first of the next window, and the scale would be taken without
R(15, 15), so that a source on lane 15 alone would read as EMPTY. The spacing
therefore stays 3 cycles, and the products are formed from the operand
register ahead of the read.

The RTL takes 141 cycles for each product (slots 0 to 140): 136 reads, one
flush slot that completes row 15, and four idle slots in which the last row
reaches its accumulator and the renormalized vector reaches the weight
register. The next product
reads the weight of entry (0, 0) in the cycle after the new vector is written,
so the loop has no spare cycle. Counted from the window boundary at which the
iteration starts (B + L + 1), ``pi_done`` is set 141 I + 4 cycles later, which
is 4,516 cycles at I = 32. B0 keeps this count.

A further stage can stand only ahead of the accumulators (read data, scaling
and multipliers) or between the accumulators and the vector register. Either
place delays the new vector by one cycle, so every product must then take
142 cycles (last slot 141), because otherwise each product after the first
multiplies entry (0, 0) by the old w\ :sub:`0`. A register inside the
one-cycle accumulate of y is not such a delay. Row 0 adds its 16 row terms
into y\ :sub:`0` on 16 consecutive cycles, and with a register in that loop
each term is added to the value of two cycles before, so y\ :sub:`0` ends
with 8 of its 16 terms at any product length. A stage there is a schedule
change.

With 142-cycle products ``pi_done`` is set 142 I + 4 cycles after the
boundary, 4,548 cycles at I = 32. The shadow load, the swap, the result load
and DONE then come up to I cycles later than in A1. At I = 32 the swap moves
by four frames, and four outputs are formed with the old weights where A1
already uses the new ones. The specification holds the end of the iteration
only within the bound of 144 I + 64 cycles from that boundary that
`Integration`_ states (4,672 at I = 32), which lies inside the 2I + 1 windows
of at least 72 cycles before B' (4,680 cycles at I = 32). The reference model
accepts the swap and the result load anywhere inside that bound, and every
other observed cycle stays as in A1. A 142-cycle product therefore changes
observed cycles within the bound, and it must be reviewed with its
specification change before it is used. B0 uses none.

Any other change that moves one of these cycles, or any other cycle that is
seen at the ports, in the readback or by the reference model, is a schedule
change and not a timing change. Its review, its change to this specification and its change
to the reference model come before any RTL.

Budgets at 6.25 ns
------------------

Setup is budgeted as for A0, at the slow corner (1.08 V, 125 C) with 0.22 ns of
setup uncertainty and 5% on-chip variation. A path whose delays stay as they
were loses 7.3529 - 6.25 = 1.103 ns of slack, so every class whose worst slack
at 136 MHz lies below 1.103 ns needs repair in B0. After the scan swap every
register is a scan flip-flop, whose setup is about 0.34 ns at the slow corner
(sg13g2_sdfrbpq_1 at slews below 0.1 ns) and whose clock-to-output is about
0.41 ns. Hold does not depend on the period and keeps the A0 budgets.

The SRAM figures below are read from the kit's slow-corner Liberty of
RM_IHPSG13_1P_64x64_c2_bm_bist. The middle column is taken at 0.06 ns of slew
on ``A_CLK``, which the leaves of the ``clk`` tree give, at 0.11 ns of slew on
the input and at 5 fF on ``A_DOUT`` (one read flip-flop at the pin).

.. list-table:: SRAM timing at the slow corner
   :header-rows: 1

   * - arc
     - at the slews above (ns)
     - over the Liberty's tables (ns)
   * - ``A_CLK`` to ``A_DOUT`` (access)
     - 5.19 rise, 5.08 fall
     - 5.04 to 5.46
   * - setup of ``A_MEN`` and ``A_WEN``
     - 0.49
     - -0.22 to 0.97
   * - setup of ``A_REN``
     - 0.17
     - -0.61 to 0.65
   * - setup of ``A_ADDR``
     - -0.55
     - -1.27 to -0.07
   * - setup of ``A_DIN``
     - -0.75
     - -1.10 to -0.31
   * - hold of ``A_MEN``, ``A_WEN`` and ``A_REN``
     - 0.33 to 0.37
     - -0.17 to 0.94
   * - hold of ``A_ADDR``
     - 0.80
     - 0.17 to 1.38
   * - hold of ``A_DIN``
     - 0.98
     - 0.41 to 1.22

From the Liberty alone the read path needs 5.19 x 1.05 + 0.34 + 0.22 =
6.01 ns, which would leave 0.24 ns of the 6.25 ns period at equal clock
arrival. Routed layouts read less than that figure. In run r08 the class kept
1.09 ns at 136 MHz with SRAM clock leads of 0.10 to 0.20 ns, where the Liberty
figure gives at least 1.44 ns, and in run r12 it kept 1.317 ns against at
least 1.39 ns. The read-path budget of B0 is therefore taken from the routed
paths. Run r12's 1.317 ns less 1.103 ns leaves 0.21 ns, and the B0 layout of
run r29 keeps +0.161 ns on this class
(``u_delay_line.u_dl0.u_macro/A_DOUT[9]`` to
``u_delay_line.u_dl0.rdata[9]``). That path is the worst setup path of B0,
so the SRAM read class binds B0. On the sign-off parasitics of run r29 the
``A_CLK`` pin of ``u_dl0`` reads 0.200 ns of slew at the slow corner, so the
Liberty figure at 0.06 ns of slew does not describe the routed SRAM clocks.

The read flip-flops stay at the SRAM pins, and no SRAM clock pin may arrive
later than the clock of its read flip-flops, because any lag comes straight
off this slack. ``make check-sram-clocks`` holds that rule on the routed
layout at the slow and fast corners, on sign-off's parasitics.

At the SRAM inputs the enables must arrive within 6.25 - 0.22 - 0.49 =
5.54 ns of the launching edge, less the SRAM clock's lead, and the address and
write data have more time because their setup is negative. The pins that need the most hold are the ones
with negative setup, so hold delay on the input side costs little of that
window.

.. list-table:: Setup budgets at 6.25 ns, slow corner
   :header-rows: 1
   :widths: 16 24 30 30

   * - path class
     - worst slack at 136 MHz (run r12)
     - budget at 160 MHz
     - how it is met
   * - SRAM read data to read flip-flop
     - 1.317 ns (``u_cv2``)
     - 0.21 ns from the routed paths (run r12 less 1.103 ns). Run r29 keeps
       +0.161 ns, the worst setup path of B0.
     - Read flip-flops at the SRAM pins. The SRAM clock never later than its
       read flip-flops (``make check-sram-clocks``).
   * - SRAM inputs (address, write data, enables)
     - 1.771 ns (``A_DIN`` of ``u_dl3`` from ``u_snap_in.frame_valid``)
     - 5.54 ns from the launching edge for the enables. The long write-data
       wires set the class, and run r12 less 1.103 ns gives 0.67 ns.
     - Launching flip-flops in the pin band, hold cells on the input side
       only, between the launching flip-flop and the pin.
   * - power-iteration multiply and accumulate
     - 1.076 ns (``u_power_iter.scaled_re`` to ``row_product_re``), the worst
       of the block
     - 6.277 ns with setup and uncertainty against 6.25 ns, 0.027 ns short
       before repair.
     - Synthesized and sized for 6.25 ns first (run r14). A further stage only
       with the 142-cycle product of `Timing changes`_.
   * - correlator read-add-write
     - 1.180 ns (``u_correlator.product_im`` to ``bank_din``)
     - 0.077 ns spare.
     - Products formed from the operand register ahead of the read, so only
       the accumulate lies between read flip-flop and write data.
   * - combiner and output sum
     - 1.220 ns (frame phase to ``u_combiner.sum_im``), 1.273 ns (weight to
       rotator term)
     - 0.118 and 0.170 ns spare.
     - No added stage. Rotators and sum placed in the spine, the output
       register at the east end.
   * - capture
     - 1.373 ns (delay-line valid flag to the capture register), 4.479 ns
       (filled flag)
     - 0.270 and 3.376 ns spare.
     - The accept net placed with the clock-gate enables of the capture
       register. In B0 the clip qualifier is RTL logic on that net, and the
       flow builds the enables' buffer tree.
   * - snapshot inputs
     - 1.095 ns (``snap_valid`` to the delay-line enable registers), 2.465 ns
       (``snap_data`` to the input register)
     - 6.25 - 3.3 - 0.22 = 2.73 ns inside the block. The ``snap_valid`` path
       is 0.008 ns short.
     - Input register next to its pins. The frame-start decode of
       ``snap_valid`` is placed at the centre pins and sized for 2.73 ns as
       well.
   * - combined outputs
     - 2.396 ns (``out_valid``)
     - 6.25 - 3.7 - 0.22 = 2.33 ns inside the block, 1.293 ns spare.
     - Output register next to its pins at the east end.
   * - ``hclk`` and AHB ports
     - 1.474 ns in A0, 1.315 ns in A1 (``ahb_hrdata``)
     - unchanged, ``hclk`` stays at 10 ns
     - As A1, whose STATUS read B0 carries in its RTL.

The 136 MHz figures are the worst setup slack of each class in sign-off's
timing of the A0 layout of run r12. The budgets at 160 MHz were estimated
from those paths and the Liberty, and the figures were not measured again on
later A0 layouts. In the routed B0 layout of run r29 every class meets
6.25 ns, and the SRAM read class keeps the least (`Results`_). The snapshot
inputs are not all registered at their pins, because ``snap_valid``
also decides the frame start in the cycle that samples it. Its paths to the
delay-line enable and delay registers came second only to the power iteration
in A0, so B0 closes them as a class of their own.

Trial synthesis
---------------

Run r14 synthesized the B0 RTL for 6.25 ns with the cell Liberty that layout
and sign-off read, the platform's copy of revision 0.1.3 described in
`Parasitics and libraries`_. Release 1.0 synthesizes with the kit's own
revision 0.1.4 and lays out with the platform's copy, and B0 does not carry
that split.

.. list-table:: Size in the frozen core, 280 rows of 2,116.80 x 1,058.40 um (2,240,421 um\ :sup:`2`)
   :header-rows: 1

   * - item
     - A0 (run r12)
     - B0 (run r14)
   * - synthesis
     - 7.3529 ns, the kit's cell Liberty
     - 6.25 ns, the platform's cell Liberty
   * - cells, registers
     - 38,130, 5,697
     - 38,693, 5,701
   * - cells as synthesized
     - 585,124 um\ :sup:`2`
     - 593,176 um\ :sup:`2`
   * - with every flip-flop at its scan area
     - 667,817 um\ :sup:`2`
     - 675,928 um\ :sup:`2`
   * - spares, groups of 148.8 um\ :sup:`2`
     - 99, 14,729 um\ :sup:`2`
     - 100, 14,878 um\ :sup:`2`
   * - eight SRAMs
     - 403,913 um\ :sup:`2`
     - 403,913 um\ :sup:`2`
   * - placed total
     - 1,086,459 um\ :sup:`2`
     - 1,094,719 um\ :sup:`2`
   * - placed utilization before repair
     - 48.49%
     - 48.86%

The outline is fixed, so the placed utilization follows from the netlist. One
point of the core is 22,404 um\ :sup:`2`, about 3% of the cell area with scan
flip-flops. The band of B0 is one point either side of its trial, 47.9% to
49.9%, and the floorplan settings of B0 (``flow/settings_b0.tcl``) and the
floorplan check hold it. The A1 function, the shorter period and the other
Liberty together add 0.37 points over A0, and their shares were not
separated.

Synthesis's own estimate, with ideal clocks and wires by fan-out, read a worst
slack of -0.73 ns at 6.25 ns (run r14). The placed and routed figures of B0
are those of run r29 (`Results`_).

Power and IR drop
-----------------

Before B0 was laid out, power and static IR drop at 160 MHz were estimated
from the A0 figures of run r12. The dynamic part was scaled by 160 / 136 on
the same workload, with the same activity per cycle, and the leakage of
0.01 mW was kept as it is. Run r29 measured both on the B0 layout. Its power
rests on the typical corner alone and its IR drop on the SRAM abstract, so
both remain estimates in the sense of the Culion-CWE integration notes.

.. list-table:: Power on the workload (typical corner) and static IR drop
   :header-rows: 1

   * - figure
     - A0 at 136 MHz (run r12)
     - B0 at 160 MHz, scaled
     - B0 at 160 MHz (run r29)
     - limit
   * - total power
     - 66.2 mW
     - about 78 mW
     - 78.58 mW
     -
   * - clock network
     - 13.1 mW
     - about 15.4 mW
     - 15.05 mW
     -
   * - SRAMs
     - 13.3 mW
     - about 15.6 mW
     - 15.84 mW
     -
   * - leakage
     - 0.01 mW
     - 0.01 mW
     - 0.011 mW
     -
   * - static IR drop, VDD
     - 0.097% (1.17 mV)
     - about 0.11% (1.38 mV)
     - 0.1307% (1.57 mV)
     - 1.5% for the block, 3% in all
   * - static IR drop, VSS
     - 0.107% (1.29 mV)
     - about 0.13% (1.52 mV)
     - 0.1759% (2.11 mV)
     - 1.5% for the block, 3% in all

The scaled power of about 78 mW was met by the 78.58 mW that run r29 measured.
The IR drop of about 0.13% was exceeded on the worse rail (VSS), which reads
0.176%, well inside the block's 1.5%.

Results
-------

The release run r29 signed off the B0 layout of release 1.5, on the B0 RTL
without a timing patch. The table holds its figures against the locked
limits of B0. Timing is the worst over both modes unless a scene is named.

.. list-table:: Revision B0 against its limits (run r29)
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - limit
     - B0 (run r29)
   * - setup slack, ``func``, slow corner, 5% OCV, 0.22 / 0.30 ns
       uncertainty
     - at least 0
     - +0.161 ns (``u_delay_line.u_dl0.u_macro/A_DOUT[9]`` to
       ``u_delay_line.u_dl0.rdata[9]``)
   * - hold slack, slow and fast corners, 50 ps uncertainty
     - at least 0
     - +0.066 ns (fast corner)
   * - port budgets (3.3 ns in, 3.7 ns out, 4.5 ns AHB, 10 ns scan in
       ``shift``)
     - as stated
     - met, port skew 0.142 ns
   * - ``clk`` latency and skew at the slow corner, clock slew at the
       typical corner
     - none set
     - 1.209 ns, 0.271 ns, 54 ps
   * - static IR drop per rail (estimate)
     - 1.5%, the block's share of 3%
     - VDD 0.1307%, VSS 0.1759%
   * - DRC (862 rules of the kit's decks) and LVS
     - clean, no waiver
     - 0 markers, LVS clean
   * - die area
     - 2,300,000 to 2,310,000 um\ :sup:`2`
     - 2,305,406 um\ :sup:`2`, the A0 outline
   * - placed utilization before repair and the clock tree
     - 47.9% to 49.9%
     - 48.96%
   * - spare gates and flip-flops, share of the routed standard-cell area
     - at least 2%
     - 2.15% (114 groups, 16,961 of 790,639 um\ :sup:`2`), 2.45% of the
       placed cell area
   * - cells
     - ceiling 64,000
     - 38,683 synthesized, 50,870 placed, 790,639 um\ :sup:`2`
   * - routing
     - none set
     - 3.71 m of wire, 0 router violations
   * - latency at delay 0 (testbench)
     - 17 cycles
     - 14 cycles
   * - output interval (testbench)
     - 8 cycles
     - 8 cycles
   * - power on the workload, typical corner, ``clk`` at 6.25 ns (estimate)
     - none set
     - 78.58 mW (clock 15.05 mW, SRAMs 15.84 mW, leakage 0.011 mW)

The flow's own final figures of the same layout agree with sign-off within
9 ps in ``func``. The flow reads the setup at the slow corner as 0.156 ns
against sign-off's 0.161 ns and the hold at the fast corner as 0.0665 ns
against 0.0663 ns. In ``shift`` it reads the setup at the slow corner as
27.46 ns against 27.45 ns.

Run r15, the first whole sign-off run of ``cwe_b0``, passed every check
except two. The crossings check failed because one crossing entry of
``signoff/cwe_b0.toml`` named a port that an earlier entry had already taken,
and the configuration has been corrected since. The record check failed
because the run table ``runs/signoff.csv`` had no row for ``cwe_b0``, which
only a run with ``--record`` writes. Run r16, the clean build of release 1.1,
gave SIGNOFF PASS for ``cwe_b0`` with the corrected entry and wrote that row.
Releases 1.1 and 1.2 kept the B0 layout of run r15, and releases 1.3 and 1.4
that of run r23, which placed 114 spare groups so that the spares hold 2% of
the routed cell area. Release 1.5 lays B0 out again from the RTL of that
release, and the figures above are those of its layout.

Revision C0
===========

Revision C0 is the cost-down part of the block. It is a full-layer revision
that carries the A1 function, runs at the clocks of A0 and A1 (``clk``
7.3529 ns, ``hclk`` 10 ns, both 40 ns in ``shift``) and stands in a 2:1
outline at 65% starting utilization instead of 48%. The die is 1,860.00 x
929.88 um (1,729,577 um\ :sup:`2`), 25% smaller than the A0 die. Everything
that the ports, the registers and the reference model see stays as in A1,
cycle for cycle, and so do the port budgets, the uncertainties, the 5%
on-chip variation, the corners, the 1.5% limit on static IR drop per rail, the
spares, the eight scan chains and the routing layers. The pins stay on the
south edge in the order and groups of the interface document, but at new
positions, so C0 is not a drop-in for A0. The chip takes a new abstract and the
pin and strap positions of the integration notes.

.. list-table:: Revision C0 against A1 and B0
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - A1 and B0
     - C0
   * - ``clk`` period in ``func``
     - 7.3529 ns (A1), 6.25 ns (B0)
     - 7.3529 ns
   * - die
     - 2,147.52 x 1,073.52 um
     - 1,860.00 x 929.88 um
   * - core
     - 280 rows, 2,116.80 x 1,058.40 um
     - 242 rows, 1,829.28 x 914.76 um
   * - placed utilization band
     - 47.5% to 49.5% (B0 47.9% to 49.9%)
     - 64.1% to 66.0%
   * - SRAM strips
     - two columns of two pairs, flush with the core edges
     - one column of four pairs, 260 um from the west core edge
   * - pins
     - A0 positions
     - same edge, order and groups, new positions
   * - sign-off level
     - ``cwe_a1``, ``cwe_b0``
     - ``cwe_c0``
   * - constraints
     - A0's mode files (A1), ``constraints/b0/`` (B0)
     - A0's mode files
   * - cell Liberty of synthesis
     - the kit's (A1), the platform's copy (B0)
     - the platform's copy, as layout and sign-off

C0's sources are B0's: ``rtl/`` with ``eco/cwe_a1.patch`` applied, so the
testbench, coverage and mutants of ``cwe_b0`` cover ``cwe_c0`` as well. The
netlist is synthesized for 7.3529 ns with the platform's cell Liberty, which
layout and sign-off read. ``c0/revision.mk`` lists every path and setting that
C0 changes, and every ``c0-*`` target runs the generic target in a make that
reads it, so C0's stages write under ``build/c0`` and never touch a stage of
A0, A1 or B0. The layout settings of C0 are in ``flow/settings_c0.tcl``.

Core and die
------------

C0 measures utilization as A0 does (`Outline`_). The trial synthesis gives:

.. list-table:: Core size of C0 from the trial netlist (run r20)
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - synthesized cells, 5,701 flip-flops costed as scan flip-flops, 64 clock gates
     - 669,537
   * - spares, 100 groups x 148.8
     - 14,878
   * - eight SRAMs
     - 403,913
   * - total
     - 1,088,328
   * - core at 65%
     - 1,674,351

A 2:1 core of N rows is 3.78 N high and 7.56 N wide. A0 rounded to steps of
four rows, because only then is the width a whole number of 0.48 um sites.
At 240 rows C0 would measure 66.1%, at 244 rows 64.0%, both at the edge of
the 64% to 66% that the plan allows. C0 therefore takes 242 rows (65.04%) and
a core 3,811 sites wide, which is 0.24 um short of twice its height (0.013%).
The floorplan check holds core and die to 2:1 within 0.05%. With A0's die
margins (15.36 um east and west, 7.56 um north and south) the die is 1,860.00
x 929.88 um, inside the 1,690,000 to 1,770,000 um\ :sup:`2` that the
specification's limits of C0 give. The placed design measured 65.12% (run
r20), so the floorplan band of C0 is 64.1% to 66.0%.

Strip arrangement
-----------------

Every north-south route must pass each row of strips beside it, and every net
of a strip's pins must leave the band that those pins face through the band's
open ends (its mouths). A0's two columns at 65% leave only 260 um between
them at every strip row (finding C1 of the C0 review). C0 therefore stacks all
four back-to-back pairs in one column, the delay-line pairs lowest, with a band
below each pair and the north band above the last one.

.. list-table:: Strips and bands of C0 (y from the south die edge)
   :header-rows: 1

   * - item
     - y (um)
     - height
     - pins that face it
   * - band 0
     - 7.56 to 68.04
     - 16 rows
     - DL0
   * - DL0 (R0), DL1 (MX)
     - 68.04, 136.08
     - 36 rows
     -
   * - band 1
     - 204.12 to 291.06
     - 23 rows
     - DL1, DL2
   * - DL2 (R0), DL3 (MX)
     - 291.06, 359.10
     - 36 rows
     -
   * - band 2
     - 427.14 to 514.08
     - 23 rows
     - DL3, CV0
   * - CV0 (R0), CV1 (MX)
     - 514.08, 582.12
     - 36 rows
     -
   * - band 3
     - 650.16 to 737.10
     - 23 rows
     - CV1, CV2
   * - CV2 (R0), CV3 (MX)
     - 737.10, 805.14
     - 36 rows
     -
   * - north band
     - 873.18 to 922.32
     - 13 rows
     - CV3

A band that two strips face gets 23 rows, a band that one strip faces 13 or
16. Band 0 is the taller of the two, because it also holds the input register
of lanes 0 to 7.

The column first stood flush with the west core edge, as the plan proposed,
and the delay-line pairs flush with the west edge with the covariance pairs
flush with the east edge was compared with it. Neither routed: with one mouth a
band, every net of the strips' pins leaves at the column's east end, and the
global route overflowed in the eastern third of every band by about 60%
(`Track budget`_, run r20). The column therefore stands 260 um from the west
core edge (x 275.52 to 1,060.00), so that every band opens at both ends. The
channel west of the column is as wide as the spine of A0's arrangement at
65%, about 540 tracks on each of Metal2 and Metal4, and carries only the
nets of the western halves of the bands and the lanes below the column. The
785 um east of the column hold the rest of the logic. A column in the middle
of the core, with halves of 522 um, routed worse than the flush one, because
the logic split into two halves that talk through the bands (run r20).

Track budget
------------

The track budget counts, for every horizontal cut through the strips and the
bands and for every band mouth, the nets that must cross it against the
tracks there, on the flow's global placement of each arrangement. Capacity is
the open width over 0.48 um on Metal2 and Metal4 for a cut, and the band
height over 0.42 um on Metal3 and Metal5 for a mouth, each at the share that
the flow's layer adjustments leave (Metal2 35%, Metal3 50%, Metal4 and Metal5
85%). A net with pins beyond both ends of a band is counted at both mouths.
``scripts/track_budget.py`` writes the tables from C0's global placement.

.. include:: c0_track_budget.rst

Every cut keeps its demand under two thirds of its tracks (at most 0.62), in
each channel beside the column as well (at most 0.69). The mouths bind. The
west mouth of the band between the covariance pairs takes 1.23 times its
usable tracks. The capacity leaves out the band's 5 um keep-outs and Metal5
over the strips next to the band, which the router also uses, so a mouth near
1.2 still routes. On the trials a worst mouth of 1.23 routed with no gcell
edge over its free tracks, and worst mouths of 1.7 to 2.3 did not (run r20),
so C0 takes 1.25 on the global placement as the limit of a mouth. Runs r20
and r21 also counted the budget before placement, on an analytic placement
of the script's own, whose bunched cells put up to 3.7 times the usable
tracks through the east mouth of the band between the delay-line pairs and
decided nothing, so the script no longer carries it. The arrangement was
chosen on the global route and on the placed timing of each arrangement by
path class, which run r20 gives.

Pin positions
-------------

The pins keep A0's order and groups on the south edge of the shorter die:
the snapshot lanes from the west corner to 78.6% of the die width, with the
centre group (``snap_valid``, ``snap_clip``, ``clk``, ``rst_n``) between
lanes 7 and 8, then the output, fabric and test groups at the east end. The
centre group moves from the middle of the die to 58.5% of its width, just
east of the column, so that ``clk`` enters at the foot of the clock trunk.

.. list-table:: Pin groups of C0 (x from the west die edge, run r29)
   :header-rows: 1

   * - group
     - pins
     - x (um)
     - pitch (um)
   * - lanes 0 to 7 (``snap_data[0:127]``)
     - 128
     - 15.4 to 1,071.3
     - 8.31
   * - centre group
     - 4
     - 1,080.9 to 1,095.3
     - 4.80
   * - lanes 8 to 15 (``snap_data[128:255]``)
     - 128
     - 1,104.9 to 1,462.0
     - 2.81
   * - output, fabric and test
     - 135
     - 1,500.4 to 1,844.6
     - 2.57

Clock trunk and taps
--------------------

The ``clk`` trunk is built by A0's rules (`Clocking`_) and runs straight up
from the pin at x 1,090.56 um, in the open core just east of the column. It
feeds a tap buffer in each band and in each row of strips except the north
band, eight in all, because the root buffer may drive no more than the
fanout limit of 8 of the cell Liberty. A band lower than 55 um gets no tap
(``clock_tap_min_band``), so the sinks of the north band, 52.8 um between the
top strip and the core edge, take the tap of the top row of strips. Every
``clk`` sink takes the tap nearest to it in y. The taps are balanced as
whole cells allow (in run r29 their median flip-flop arrivals lie within
85 ps of each other at the slow corner, and no size or delay step brought one
nearer without passing the latest), and each SRAM clock must not arrive later than its read
flip-flops. The read flip-flops stand within 20 um of the pin edge of their
strip, on both sides of the column's middle. The ``hclk`` tree starts at its
pin at the east end and reaches the register file, which the placer spreads
along the south band and beside the delay-line pairs, next to the delay lines
that its delay registers feed.

Power grid and feed points
--------------------------

The grid is A0's (`Power grid`_): Metal1 rails, TopMetal1 straps 2.2 um wide
with each net every 75.6 um across the whole core, and Metal5 straps over the
strips. On the narrower core the straps stand at the same pitch from the west
core edge. The feed points are the crossings of C0's TopMetal1 straps with the
chip's TopMetal2 straps, each net every 100 um, as in A0, and
``signoff/cwe_c0_outline.toml`` holds them, written from C0's routed DEF by
``scripts/power_sources.py``. A0's points, in ``signoff/cwe_a0_outline.toml``,
hold for A0, A1 and B0 only. Everything else that the sign-off levels share
is in ``signoff/cwe_block.toml``, and the saturation crossing of the A1
function, which B0 and C0 share, in ``signoff/cwe_a1_function.toml``.

Metal fallbacks of the clip skip
--------------------------------

C0 carries the clip skip of A1 (`Provisions for revision A1`_) in every layer,
while the timing of ``snap_clip`` still waits on the approval of the
down-converter's owner. Two metal-only changes keep the part usable if that
timing is not approved. The first turns the skip off, so that ``accept``
fills the slot and advances the counter for every valid aligned snapshot, as
in A0. CLIP_COUNT still counts the clipped ones. The second serves a
down-converter that presents the clip bit of a frame one cycle after
``snap_valid``, so that the bit is sampled at E1. The input register
``frame_clip`` then loads ``snap_clip`` at E1 of every frame, and both
histories write their entry at wp at E2 instead of E1. A stretched frame
still clears the valid history at E1. Only lanes 0 and 8 look up the
histories between E1 and E2, and they read the entry at wp only when their
delay is 0. In that case their lookups take the frame's valid flag, and the
valid flag ANDed with ``frame_clip``, in place of the history. The histories
from E2 on, ``aligned_valid``, ``aligned_clip`` and the lanes then hold for a
clip bit at E1 exactly what the RTL gives for one at E0. This also holds
across framing errors, frames without ``snap_valid`` and resets, because the
clip bit of a dropped off-phase snapshot is never sampled and no frame is
shorter than 8 cycles. Neither change serves a clip bit that arrives at any
other edge, and after the second the part no longer takes an on-time one.

.. list-table:: Metal fallbacks of the clip skip in C0
   :header-rows: 1
   :widths: 16 54 18 12

   * - fallback
     - change
     - spare gates
     - spare flip-flops
   * - skip off
     - The NAND2 that forms the inverse of ``accept_clean`` takes ``accept``
       on both inputs in place of the inverse of ``aligned_clip``.
     - 0
     - 0
   * - clip at E1
     - The load multiplexer of ``frame_clip`` selects on ``frame_tick[0]``.
       The four inputs of the history write decode that carry
       ``frame_tick[0]`` take ``frame_tick[1]`` or its inverse, given by two
       inverters in series. A detector of
       delay 0 gated by ``frame_tick[1]`` is added for lane 0 and for lane 8,
       with an AND of ``frame_valid`` and ``frame_clip``, and a multiplexer
       is placed ahead of each of ``valid_a[0]``, ``valid_b[0]``, ``clip_a``
       and ``clip_b``.
     - 19 (4 MUX2, 4 AND2, 4 NOR2, 3 OR2, 2 INV, 1 NAND2, 1 AOI21)
     - 0

In terms of the RTL, the first change ties the ``aligned_clip`` input of the
``accept_clean`` logic inactive, and the second moves the history write to
``frame_tick[1]`` while the clear of a stretched frame stays on
``frame_tick[0]``. The gates, pins and counts above are those of C0's
synthesized netlist of release 1.5, in which ``accept_clean`` is one NAND2
and the clear is a term of its own. Each change was written into that netlist
and proven equal to the RTL with the same change by the equivalence checker
(``make c0-fallback-proofs``, which writes each change into the netlist with
``scripts/fallback_netlist.py`` and into a copy of the RTL with its patch in
``tests/cases/fallback/``, and requires the second change without its bypass
to be found not equivalent), so a new synthesis needs a new count. The AOI21 of the second
change has its two AND inputs joined and serves as a NOR2. Every spare group holds one gate of each type, so the second change
draws on at least four groups, one for each multiplexer. Feeding the
``snap_clip`` pin straight to the history's write data would need no spare,
but it puts the buffer tree that carries the write data to the 64 entries
(about 2.7 ns) behind the 3.3 ns input budget. Timed on the C0 layout on
which the fallbacks were planned, at the slow corner with OCV and with the
moved connections estimated, that path kept about 0.1 ns of setup slack, so
the registered form is the fallback. Neither figure was measured again on
the layout of release 1.5.
``scripts/spare_reach.py`` lists the spare groups within 170 um (Manhattan,
group centre to the nearest cell), the farthest that A1's signed-off change
took a spare from its net (run r12), of the logic that each change rewires, from
a placed or routed DEF and the spare map, and draws them. It checks the
second change where its gates go, four groups near the four lookup
flip-flops for the multiplexers and four near the clip register and the delay
bits of lanes 0 and 8 for the detectors, and fails when fewer are within
reach (``make c0-spare-reach``).

Sign-off of C0
--------------

The sign-off level is ``cwe_c0``, with the mode, clock and port names of A0.
``signoff/cwe_c0.toml`` includes the locked C0 limits, which are A0's with a
die area of 1,690,000 to 1,770,000 um\ :sup:`2`, the shared block file, C0's
feed points and the A1 function's crossing, and names A0's mode constraints.
The project's own checks of C0 are those of A0 with C0's band, the
equivalence of the routed netlist with the A1 RTL, and the floorplan check on
copies of the placed design with a pin off the south edge, two pins out of
order and a die that is not 2:1, each of which must fail.

Placement density
-----------------

The cells take 57% of the core outside the strips and their keep-outs, where
A0's cells took 37%. A0's global placement density of 0.60 would leave the
placer almost no room to cluster connected cells, so C0 places at 0.66. The
repair and hold buffers, the clock tree and the routed repair then add area.

Spares
------

C0 places A0's spare groups over the denser core. The bands between the pairs
are lower than the pitch of the spare grid, so a grid point that falls on a
strip moves to the nearest open site within half a pitch
(``spare_grid_shift``), and every band gets groups. C0 keeps the 2.2% of
the placed cell area (``spare_fraction``) with which it was first built. Its
123 groups, more than that share asks for because shifted grid points are
kept, hold 2.38% of the routed cell area (18,300 of 767,518 um\ :sup:`2`, run
r29), and ``make c0-spare-share`` checks it.

The second metal fallback puts a multiplexer ahead of each of the four lookup
flip-flops of lanes 0 and 8, and each must lie within the 170 um reach of its
own spare multiplexer. The groups stand about 133 um apart, so a flip-flop
near one corner of the square of four groups around it has the farthest
beyond reach. Detailed placement therefore moves the four flip-flops to the
centre of the four spare multiplexers nearest them before legalizing
(``lookup_spare_centre``). In C0's layout of release 1.5 this moved them by
about 70 um, and the four multiplexers that C1 takes lie 126 to 140 um from
their flip-flops (run r29). D0 takes this setting with the rest of C0's.

Results of C0
-------------

The table holds the figures of C0's layout against its locked limits. The
release run r29 signed that layout off with every check passing. Timing is
the worst over both modes.

.. list-table:: Revision C0 against its limits (run r29)
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - limit
     - C0
   * - setup slack, slow corner, 5% OCV, 0.22 / 0.30 ns uncertainty
     - at least 0
     - +0.887 ns (snapshot inputs, from ``snap_valid`` to the delay
       registers of the delay line)
   * - hold slack, slow and fast corners, 50 ps uncertainty
     - at least 0
     - +0.047 ns
   * - static IR drop per rail (estimate)
     - 1.5%, the block's share of 3%
     - VDD 0.18%, VSS 0.15%
   * - DRC and LVS
     - clean, no waiver
     - 0 markers, LVS clean
   * - die area
     - 1,690,000 to 1,770,000 um\ :sup:`2`
     - 1,729,577 um\ :sup:`2` (1,860.00 x 929.88 um)
   * - placed utilization before repair and the clock tree
     - 64.1% to 66.0%
     - 65.35%
   * - spare cells
     - at least 2% of the routed cell area
     - 2.38% routed, 2.65% placed (123 groups)
   * - cells
     - ceiling 64,000
     - 38,129 synthesized, 767,518 um\ :sup:`2` routed without the SRAMs
   * - routing
     - none set
     - 3.23 m of wire, 0 router violations
   * - latency at delay 0 and output interval (testbench)
     - 17 and 8 cycles
     - 14 and 8 cycles
   * - power on the workload, typical corner (estimate)
     - none set
     - 64.39 mW

The flow's own final figures read the setup at the slow corner as +0.853 ns
and the hold at the fast corner as +0.049 ns, within 33 ps and 1 ps of
sign-off's.

Revision C1
===========

Revision C1 is a metal-only respin of C0 for a down-converter that presents
the clip bit of a frame one cycle after ``snap_valid``. It builds the second
metal fallback of C0 (`Metal fallbacks of the clip skip`_) on C0's routed
database of release 1.5, and it is to C0 what A1 is to A0: Metal1 and above
with their vias change, no cell is added or moved, and the base layers, the
placement, the pins, the outline, the clock tree and the TopMetal1 grid stay
as in C0. The chip takes no new abstract.

.. list-table:: Revision C1 against C0
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - C0
     - C1
   * - ``snap_clip`` sampled at
     - E0, the edge that samples ``snap_valid``
     - E1, one cycle later
   * - ``frame_clip`` loads
     - at E0, with the snapshot
     - at E1 of every frame
   * - history write at the write pointer
     - E1
     - E2, the clear of a stretched frame still at E1
   * - lookups of lanes 0 and 8 at delay 0
     - from the histories
     - from ``frame_valid`` and ``frame_valid`` AND ``frame_clip``
   * - layers
     - every layer
     - Metal1 to Metal5 and Via1 to Via4, TopMetal1 as in C0
   * - spare gates used
     - none
     - 19 from at least four groups, no spare flip-flop
   * - sign-off level
     - ``cwe_c0``
     - ``cwe_c1``, at C0's limits

Function
--------

The port list, the clocks, the modes, the corners, the 5% on-chip variation,
the 1.5% limit on static IR drop per rail, the eight scan chains and the port
budgets stay as in C0. The clip bit keeps its 3.3 ns input budget, now to a
register that loads one cycle later. Outputs come at E14, one per 8 cycles,
the weights swap as before and the AHB map is unchanged. CLIP_COUNT still
counts the clipped valid aligned snapshots of the window. From E2 on the
histories, ``aligned_valid``, ``aligned_clip`` and the lanes hold for a clip
bit at E1 exactly what C0 holds for one at E0, across framing errors, frames
without ``snap_valid``, stretched frames and a reset of either domain, for
the reasons given in the C0 section. C1 does not take an on-time clip bit,
and no other arrival edge is served. A part built as C1 therefore needs a
down-converter whose clip bit lags ``snap_valid`` by one cycle, and a part
built as C0 needs one whose clip bit comes with it.

The RTL of C1 is C0's with ``eco/cwe_c1.patch`` applied on top of
``eco/cwe_a1.patch``. ``frame_clip`` loads on ``frame_tick[0]`` instead of the
snapshot load, both histories write on ``frame_tick[1]`` while the clear of a
stretched frame stays on ``frame_tick[0]``, and the lookups of lanes 0 and 8
take the frame's flags when ``frame_tick[1]`` is high and their delay is 0.
The testbench and the reference model take ``eco/cwe_c1_bench.patch``, which
drives ``snap_clip`` one cycle after the ``snap_valid`` of its frame and
samples it there in the model. The locked testbench and model stay as they
are, so the on-time bench still describes C0.

Layout change
-------------

The change script ``flow/eco_c1.tcl`` reads C0's routed database and runs as
a layout stage of its own under ``build/c1/pnr``. Repair has resized,
restructured and renamed C0's gates since synthesis, and has buffered and
inverted many nets, so the script finds every pin that it moves by what the
pin carries and what it reaches, never by a gate's name. It names each signal
by the register or port that drives it (``frame_tick[0]``, ``frame_tick[1]``,
``frame_clip``, ``snap_clip``, ``frame_valid`` and the delay bits), traced
through buffers and inverters with its polarity.

The load of ``frame_clip`` is found from the register's D pin. The script
walks back through every gate that leads to ``frame_clip`` or ``snap_clip``
within three gates, and requires exactly one other signal to enter there. It
evaluates the gates' Liberty functions for the eight values of the three
signals, and stops unless the register's next state is ``snap_clip`` when that
signal is in one polarity and ``frame_clip`` otherwise. Each pin of that
signal then takes ``frame_tick[0]`` in the same sense. The write decode of the
histories is every gate input that carries ``frame_tick[0]``, in either
polarity, into logic whose registers are all history entries, a clip entry
among them. Each takes ``frame_tick[1]`` in the same polarity. The AND that
clears the valid history of a stretched frame reaches no clip entry and keeps
``frame_tick[0]``. The moved pins are written to
``build/c1/pnr/eco_c1_pins.csv``, and each is checked for its new signal and
polarity after the change.

.. list-table:: Edits of the C1 change on the C0 layout of release 1.5
   :header-rows: 1
   :widths: 30 45 25

   * - logic
     - edit
     - spare gates
   * - load of ``frame_clip``
     - the OAI21 that forms the register's next state and the NAND2 ahead of
       it take ``frame_tick[0]`` in place of the snapshot load
     - none, two pins moved
   * - history write decode
     - the NAND3, NAND3, AND3 and NOR3 inputs on ``frame_tick[0]`` or its
       inverse take ``frame_tick[1]`` or its inverse; the gate that clears a
       stretched frame stays on ``frame_tick[0]``
     - none, four pins moved
   * - copies of ``frame_tick[1]``
     - two inverters in series, for the inverse of ``frame_tick[1]`` and a
       second copy with room
     - 2 INV
   * - delay 0 of lane 0
     - NOR of each pair of ``delay[5:0]``, ANDed together and with
       ``frame_tick[1]``
     - 1 NOR2, 2 AOI21 with their AND inputs joined as NOR2s, 3 AND2
   * - delay 0 of lane 8
     - OR2 of each pair of ``delay[53:48]``, NOR2, NAND2 with
       ``frame_tick[1]``, NOR2
     - 3 OR2, 1 NOR2, 1 AOI21 as a NOR2, 1 NAND2
   * - clip flag of the frame
     - AND2 of ``frame_valid`` and ``frame_clip``
     - 1 AND2
   * - bypass
     - a MUX2 ahead of the D pin of each of ``valid_a[0]``, ``valid_b[0]``,
       ``clip_a`` and ``clip_b``, which keeps the old D net on its first input
       and selects the frame's flag on the lane's delay-0 term
     - 4 MUX2, four pins moved

The change moves ten pins and takes 19 spare gates, against the limit of 30.
Every spare group holds one gate of each type, so the four multiplexers come
from four groups at least. They are taken together with the AND2 of the clip
flag: of the ways to give each lookup flip-flop a multiplexer of its own
among its four nearest, each with the AND2 nearest its farthest cell, the
script takes the one whose farthest distance is least. The AND2 is measured
to the flip-flops of ``frame_valid`` and ``frame_clip`` and to the two clip
multiplexers. The four NOR gates of the detectors, three for lane 0 and the
first of lane 8, are then taken together in the same way among the eight
NOR2s and AOI21s nearest their inputs. Only groups 74 and 81 hold spares
within 170 um of both bits of a pair of lane 0, and only group 74 for bits 4
and 5, so their four NOR gates, taken nearest first, would leave that pair
none within reach (run r28). The other detector
gates are taken nearest the centre of the cells that drive them. The change
record (``build/c1/pnr/eco_c1.csv``, also handed over as the list of used
spares) gives each spare with the cell that its distance is measured to. The
script stops if a spare would be more than 170 um from that cell, if the
change would take more than 30 gates, add or move a cell, or put a ninth load
on a net.

The change adds six loads to ``frame_tick[1]``, which drives six in C0 and has
no copy there. The flip-flop takes the first inverter and the AND2 of lane 0,
the first inverter's output the NOR3 input, and the second copy the three
other decode inputs and the NAND2 of lane 8. A new load goes to a copy of the
same signal with room, behind a buffer or an inverter pair. Only
the nets whose pins changed are routed again, on Metal1 to Metal5 with Via1
to Via4. TopVia1 and TopMetal1 stay as in C0. The used spares keep their
``dont_touch``.

The paths that the change makes are one cycle long. ``frame_clip`` loads at
E1 and reaches the lookup flip-flops of lanes 0 and 8 at E2 through the AND2
and a multiplexer, and ``frame_tick[1]`` reaches the write decode and the two
delay-0 terms. Each multiplexer is also placed in series with the 64:1 lookup
of its flip-flop, whose setup slack at the slow corner is +1.467 ns
(``valid_a[0]``), +1.444 ns (``clip_a``), +1.408 ns (``clip_b``) and
+1.428 ns (``valid_b[0]``) in C0 on the sign-off parasitics of run r29, and
which gains two spare hops. The NOR3 input of the write decode takes the
inverse of ``frame_tick[1]`` from the first spare inverter, and the two NAND3
inputs and the AND3 input take the second copy behind both. In C0 one of
those NAND3 inputs already stood behind an inverter pair, and the other and
the AND3 input stood on the flip-flop's own net, so these two take a launch
two inverters longer. The paths from ``frame_valid`` through one multiplexer
to ``valid_a[0]`` and ``valid_b[0]`` cross clock taps. Their hold at the fast
corner is therefore read in the run record against C0's worst of +0.047 ns
(run r29), with the setup of the lookups and the slack of the paths through
every used spare. A hold miss would be mended in the same stage with spare gates used
as delay, within the limit of 30.

Proofs and tests of C1
----------------------

The C1 netlist is C0's synthesized netlist with the same change, the spares
named as the layout names them (``scripts/fallback_netlist.py``). The
project's equivalence check proves it equal to the C1 RTL, and the sign-off
command proves the layout equal to it, as for A1. The routed netlist of C1 is
also proven equal to the C1 RTL. Every run of the C0 testbench passes with the
bench patch on the C1 RTL, on the C1 netlist and on the routed netlist. The
patched bench drives the complement of the clip bit at E0 and random values at
the other edges, so a design that samples any other edge fails. Its clip test
(``+test=late_clip``) covers lanes 0 and 8 at delay 0, each lane alone at
delays 0, 1 and 63, lanes 0 and 8 at every single-bit delay (1 to 32) and at
62 while the other is at 0, one of them at delay 0 while the other is not,
framing errors at every phase, stretched frames, frames without
``snap_valid`` and a reset of each domain after each of E0 to E7. Two runs
show the change is real. The on-time testbench's clip run fails on C1's routed
netlist, and the patched bench's clip run fails on C0's (``make
c1-clip-timing-swap``, which also runs both on the netlists that they fit).

Sign-off of C1
--------------

The sign-off level is ``cwe_c1``. ``signoff/cwe_c1.toml`` includes the locked
C0 limits, the shared block file, C0's feed points and the A1 function's
crossing, names A0's mode constraints and freezes the ports, pins, pin order,
outline, placement, base layers and clock tree of C0's routed DEF, with
TopMetal1 as in C0. The project's own checks of C1 are the routed spare
share, the four-state check, a shift through all eight chains, the
equivalence above, the reach of the used spares and the comparison of C1's
abstract with C0's, which are byte-identical.

The reach of the used spares is taken from C1's routed timing
(``scripts/spare_hops.py``). The stage delay of a spare, from its input pin
to the next cell's pin, grows with its distance from the cell that it is
measured to. A line is fitted to those delays for each cell type with three
used spares or more, and the steepest slope stands for every type. A spare's
reach is its distance plus the distance that its worst setup slack would buy
at that slope, and the limit is the least reach over the used spares. On
sign-off's extraction of C1 the slope is 9.67 ps per um (the three AOI21s
that serve as NOR2s), and the limit is 183 um, set by the first inverter of
``frame_tick[1]`` at 58 um with +1.213 ns (run r29). Every used spare lies
within 170 um (the farthest at 161 um), which the change script enforces.
The spare-reach check of C0 (`Metal fallbacks of the clip skip`_) keeps its
170 um.

Results of C1
-------------

The release run r29 signed C1 off at C0's locked limits. Timing is the worst
over both modes.

.. list-table:: Revision C1 against its limits (run r29)
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - limit
     - C1
   * - setup slack, slow corner, 5% OCV, 0.22 / 0.30 ns uncertainty
     - at least 0
     - +0.896 ns (C0's worst path, from ``snap_valid`` to the delay
       registers of the delay line)
   * - hold slack, slow and fast corners, 50 ps uncertainty
     - at least 0
     - +0.047 ns
   * - paths through the used spares, slow corner setup and fast corner hold
     - at least 0
     - +0.971 ns and +0.299 ns
   * - static IR drop per rail (estimate)
     - 1.5%, the block's share of 3%
     - VDD 0.18%, VSS 0.15%
   * - DRC and LVS
     - clean, no waiver
     - 0 markers, LVS clean
   * - layers, cells and placement against C0
     - Metal1 to Metal5 and their vias only
     - as C0, 56 nets rerouted, no cell added or moved
   * - spare gates used
     - at most 30
     - 19, no spare flip-flop
   * - free spares, share of the routed cell area
     - at least 2%
     - 2.36%
   * - power on the workload, typical corner (estimate)
     - none set
     - 64.42 mW

Revision D0
===========

Revision D0 is the low-power derivative of C0. It is a full-layer revision
that carries C0's function exactly, the A1 function with ``snap_clip``
sampled with ``snap_valid`` (E0), cycle for cycle at every port, at C0's
clocks, and it drops into C0's place in the chip. The die is C0's outline of
1,860.00 x 929.88 um, every pin stands at C0's position on the same layer,
and the TopMetal1 straps are C0's, so C0's feed points and its pin table in
the Culion-CWE integration notes hold. D0 is to C0 what B0 is to A0, with
power instead of speed as the aim. Its goal is the power of the workload run
of the testbench, at most 51.7 mW at the typical corner on the routed
netlist with extracted parasitics, which is 80% of the 64.70 mW of C0's
layout of release 1.4 (run r25).
D0 is not metal-compatible with C0 or C1, and the late clip bit of C1 is not
carried into D0.

.. list-table:: Revision D0 against C0
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - C0
     - D0
   * - function, ports, clocks, modes, budgets
     - the A1 function, ``snap_clip`` at E0
     - as C0
   * - clock gates
     - 64 (capture 32, input register 16, combiner shadow 16)
     - C0's and the gates of `Gated banks`_
   * - outline, pins, TopMetal1 straps
     - 1,860.00 x 929.88 um
     - as C0
   * - layers
     - every layer
     - every layer new
   * - power on the workload
     - 64.39 mW (run r29)
     - at most 51.7 mW
   * - sign-off level
     - ``cwe_c0``
     - ``cwe_d0``, C0's limits and the power goal

Sources
-------

D0's sources are C0's, that is ``rtl/`` with ``eco/cwe_a1.patch``, with the
D0 patch ``d0/cwe_d0.patch`` applied by make to a copy in the build folder.
The released RTL, scripts and layouts of A0, A1, B0, C0 and C1 are not
changed. The testbench, the reference model and the pending list are locked,
so the power workload is C0's ``workload`` run.

Where the power goes
--------------------

C0's sign-off power check of run r25, on C0's layout of release 1.4, gives
64.70 mW on the workload. Its instance table, grouped by cell class and by
register bank with ``scripts/power_table.py``, is the reason for D0. The
figures of this section and of `Power estimate`_ rest on that layout and are
kept as the basis of the estimate. The power of C0's layout of release 1.5 by
part is given in `Results of D0`_.

.. list-table:: Power of C0 on the workload by part (run r25)
   :header-rows: 1
   :widths: 40 15 45

   * - part
     - mW
     - note
   * - flip-flops (5,824, spares included)
     - 28.15
     - 3,883 of them barely switch their output, yet take 17.29 mW from
       the clock, about 4.5 uW each
   * - clock-tree buffers (1,152)
     - 11.40
     - every buffer toggles in every cycle
   * - SRAMs
     - 13.29
     - delay lines 8.57, covariance banks 4.72
   * - other buffers and inverters
     - 5.51
     - repair and hold
   * - other logic
     - 5.94
     -
   * - clock gates (64)
     - 0.17
     -

The flip-flops and the clock tree take 39.55 mW, and most of it goes to
banks that load in few cycles. The SRAM accesses are the function (the four
reads and one write of each delay line in every frame, and the reads of the
banks) and stay as they are.

Gated banks
-----------

Each bank below gets clock gates (``cwe_clock_gate``, the kit's
sg13g2_slgcp_1) whose enable is the bank's load condition. The register's
code holds no second copy of the condition, so the gate is its load enable
and the hold multiplexer in front of each flip-flop leaves the netlist. A
gate serves at least 8 flip-flops. A bank that stands in more than one pin
band takes one gate in each band, so that no gated clock crosses a strip.

.. list-table:: Gated banks of D0
   :header-rows: 1
   :widths: 24 9 27 12 16 12

   * - bank
     - flip-flops
     - gate enable
     - reset value
     - gates
     - loads in
   * - power-iteration accumulators ``y_re[k]``, ``y_im[k]``
     - 928
     - ``acc_y_en`` and ``acc_target`` = k
     - none
     - 16, one per accumulator (58 flip-flops)
     - 3.6% on average
   * - power-iteration weights ``weights``
     - 384
     - ``accept_start`` or ``norm_valid``
     - none
     - 16, one per lane
     - 0.48%
   * - power-iteration pipeline (scaled entry, picked weights, products)
     - 172
     - the valid bit of the item that the stage takes: ``data_read`` for the
       scaled entry and the picked weights, ``scaled_read`` for the products
     - none
     - 3
     - about 58%
   * - power-iteration row sum ``row_sum_*``
     - 58
     - ``acc_row_en``
     - none
     - 1
     - 58%
   * - power-iteration magnitude ``magnitude_or``
     - 28
     - ``acc_y_en`` and ``acc_use_row_sum``
     - none
     - 1
     - 6.8%
   * - combiner active weights ``active_weights``
     - 384
     - ``swap`` or not ``rst_sync_n``
     - 1024 + 0j
     - 16, one per lane
     - 0.05%
   * - result transfer register ``result_*``
     - 429
     - ``post``
     - none
     - 17, one per lane and one for status and counts
     - 0.05%
   * - configuration copy ``cfg_*`` (sample domain)
     - 120
     - ``load`` or not ``rst_sync_n``
     - as the registers
     - 5
     - under 0.1%
   * - delays in use ``delay`` (delay line)
     - 96
     - ``frame_next`` or not ``rst_sync_n``
     - 0
     - 4, one per delay-line pin band
     - 12.5%
   * - valid and clip histories
     - 128
     - ``frame_tick[0]`` or not ``rst_sync_n``
     - 0
     - 2, each with a write select per bit behind it
     - 12.5%
   * - transfer buffer ``xfer_*`` (``hclk``)
     - 120
     - ``send``
     - none
     - 5
     - under 0.1%
   * - SRAM read registers ``rdata``
     - 512
     - a read of the macro in the cycle before
     - none
     - 8, one per SRAM in its pin band
     - delay lines 50%, banks 27%
   * - correlator pipeline (crossbar samples, products, diagonal tags)
     - 150
     - ``pass_active``, which lasts until the last write data of the pass
       has loaded
     - none
     - 2
     - about 31%
   * - correlator write data ``bank_din``
     - 256
     - ``pass_active``
     - none
     - 4, one per bank in its pin band
     - about 31%

The counts are for ``MAC_COUNT`` = 2 and come from the RTL, 3,765
flip-flops behind about 100 gates. The share of cycles in which a bank loads
is derived from the schedule of the workload run, whose integrations of 8
passes and 8 products take 26 windows, 1,872 cycles. The correlator is busy
in 568 of them (30.3%) and the power iteration in 1,128 (60.3%). The
measured shares are given in `Results of D0`_. In the long integrations of
real use the power iteration is idle almost always.

The histories are written one entry at a time, at the write pointer, so their
gates open once a frame and a write select per bit stays behind each gate.
They keep that logic and are not counted among the hold multiplexers that the
gates remove.

Rules of the gates:

- A register with a reset value takes its load condition OR the inverted
  synchronized reset (``~rst_sync_n``) as the enable of its gate, so that its
  clock runs while the reset is asserted. The reset is asynchronous, but a
  simulation that starts in reset sees no reset edge, and a gated register
  would keep its start value (F1).
- The ``hclk`` domain has no reset synchronizer in the block, so its
  registers with a reset value stay ungated (the register file and its
  delays, about 120 flip-flops).
- A pipeline's gate stays open in every cycle in which one of its stages
  takes a valid item, not only while new items issue, so that the last items
  drain (F2). In the power iteration each stage's gate follows the valid bit
  of the item that it takes, and a flush item, which uses none of these
  stages, does not open them. The tag and valid registers of the pipelines
  carry resets and stay ungated.
- Every enable comes from flip-flops of the gate's own clock through shallow
  logic, or from an input port of its domain within the port's budget (F3).
  Before the frame timer locks, ``frame_next`` is the ``snap_valid`` port.
- ``scan_en`` opens every gate through its test enable. Spare flip-flops,
  synchronizers, the SRAM clocks and the registers of the frame timer stay
  ungated.
- The SRAM read register of a macro loads only in the cycle after a read of
  that macro, taken from a flip-flop in the wrapper that registers the
  macro's enables. The macro holds its output between reads, and every
  consumer uses the read register in the cycle after it loads, which
  includes the reads of the power iteration.

Power estimate
--------------

A gated flip-flop that does not load takes about 0.02 uW (C0's shadow
register), against 4.3 to 7.2 uW clocked in C0's instance table. The
accumulators keep about 1.5 uW each, because their inputs follow a sum that
all 16 share. Each bank saves its C0 power times the share of cycles in
which it does not load.

.. list-table:: Estimate of D0's power on the workload, from C0's instance table (run r25)
   :header-rows: 1
   :widths: 44 14 14 28

   * - item
     - C0 mW
     - saved mW
     - basis
   * - accumulators
     - 4.50
     - 3.0
     - 1.5 uW kept, 3.6% loads
   * - power-iteration weights, pipeline, row sum, magnitude
     - 3.70
     - 2.6
     - the shares of `Gated banks`_
   * - combiner active weights
     - 1.85
     - 1.85
     - one swap an integration
   * - result transfer register
     - 2.09
     - 2.1
     - one post an integration
   * - configuration copy, delays in use, histories, transfer buffer
     - 2.53
     - 2.4
     - 12.5% or fewer loads
   * - SRAM read registers
     - 3.38
     - 2.0
     - delay lines 50%, banks 27%
   * - correlator pipeline and write data
     - 2.42
     - 1.7
     - 30.3% busy
   * - gated banks together (3,766 flip-flops)
     - 20.47
     - about 15.7
     -
   * - leaf clock buffers below the new gates
     - 7.59 (all leaves)
     - about 4
     - 65% of the sinks, idle about 85%
   * - hold multiplexers that the gates replace
     -
     - about 0.5
     - about 2,400 fewer cells
   * - new gates and their enables
     -
     - about -0.5
     - about 100 gates at 2.7 uW and the enable logic
   * - D0
     - 64.70
     - about 19.7
     - about 45 mW

A gated flip-flop keeps the internal power of its data pin where its input
still toggles, which the estimate counts only for the accumulators, so D0 is
expected at about 45 to 47 mW against the goal of 51.7 mW, a margin of about
5 mW for what the estimate misses (F5). The sizing recovery of
`Timing plan of D0`_ is not counted.

Timing plan of D0
-----------------

C0 holds +0.887 ns of setup, from ``snap_valid`` to the delay registers of
the delay line, and +0.047 ns of hold, from the write enable of the
covariance banks into ``u_cv3`` at the fast corner (run r29). D0 gates those
delay registers (the delays in use of `Gated banks`_) and does not regate the
write-enable register.

- Gate insertion. A gate delays its flip-flops' clock by its own delay, so
  paths between gated and ungated registers see that skew. The tree is built
  with the gates as nodes below C0's trunk and taps and balances gated and
  ungated sinks to one latency, as C0's tree does for the capture gates. Each
  gate is placed at the centroid of its flip-flops, and the flow reports the
  tree's power by level before and after.
- Gating checks. Each enable must reach its gate before the rising edge at
  the gate, which stands upstream of its flip-flops and so sees the clock
  earlier than they do. Sign-off times these checks at the slow corner. The
  enables taken from ``snap_valid`` before lock are timed within its 3.3 ns
  input budget (F3).
- Launch moves. A gated launching register launches later, which eases hold
  at its loads and costs setup. The correlator's write data holds only
  +0.066 ns at the fast corner into the banks in C0 (on the sign-off
  parasitics of run r29), and its gates stand one in each pin band (F4).
- SRAM clocks. The read registers behind a gate take their clock later than
  the macro, which keeps the rule of `Clocking`_ that an SRAM clock is never
  later than its read flip-flops.
- Sizing recovery. After closure a scripted stage downsizes cells on paths
  with positive setup slack. It stops where a path would fall below a setup
  margin of 0.40 ns at the slow corner on the flow's extraction
  (``recover_setup_margin``), which was set above the +0.381 ns of C0's
  worst class in its layout of release 1.4 (run r25), and it keeps hold,
  slew, capacitance and fan-out within their limits. Spares, clock-tree cells,
  clock gates and SRAM read registers are not resized.

Floorplan and spares of D0
--------------------------

The floorplan is C0's, read by query (SRAM places, pins, straps and bands).
The hold logic that the gates replace leaves the netlist, so the placed
utilization falls below C0's, and D0 derives its own band from its trial
synthesis and holds it in the floorplan check. Spares stay at least 2% of
the routed cell area, checked on the routed layout.

.. list-table:: Synthesis and placement of D0 in C0's core of 242 rows (1,673,352 um\ :sup:`2`, run r29)
   :header-rows: 1

   * - item
     - C0
     - D0
   * - cells as synthesized, with the SRAMs
     - 990,773 um\ :sup:`2`
     - 944,479 um\ :sup:`2`
   * - flip-flops, clock gates
     - 5,701, 64
     - 5,709, 164
   * - placed utilization before repair and the clock tree
     - 65.35%
     - 62.60%
   * - band of the floorplan check
     - 64.1% to 66.0%
     - 61.6% to 63.6%

D0's band is one point either side of the 62.64% of its trial placement
(run r27), as C0's is. D0 takes 124 spare groups with the spare fraction of
A0 and B0 (2.5%), where C0 keeps its 2.2%.

Verification of D0
------------------

Function is held by every run of the locked testbench on D0's RTL and on its
synthesized and routed netlists, from the gate-level starts that sign-off
uses, and by coverage and mutants of the D0 RTL in sign-off. Each netlist is
proven equal to the D0 RTL. Each changed unit is compared with C0's by a
formal tool where one can decide it, and the result is recorded as it came.
D0's own checks are C0's: floorplan and scan, spare share, the four-state
check, the shift through every chain, the SRAM clocks, the feed points, and
the drop-in check against C0 (pins, straps, outline and die area).

.. list-table:: Review rows of D0 and what covers them
   :header-rows: 1
   :widths: 8 46 46

   * - row
     - fix in this section
     - covering test or run
   * - F1
     - gated registers with a reset value open on ``~rst_sync_n``; ``hclk``
       registers with a reset value stay ungated
     - every locked bench run on D0's RTL, synthesized and routed netlists,
       from sign-off's gate-level starts; the ``resets`` run
   * - F2
     - a pipeline stage's gate opens for every valid item that the stage
       takes, the last items of a product or a pass included
     - the ``workload`` run and the ITER 1, 2 and 32 runs against the model
   * - F3
     - enables from flip-flops or from an input port within its budget
     - sign-off timing of ``cwe_d0``, the gating checks of the enables
   * - F4
     - one gate per pin band; gated and ungated sinks balanced to one latency
     - D0's run record, the gates' placement and the hold of the bank inputs
       at the fast corner
   * - F5
     - estimate bank by bank from C0's instance table, about 45 to 47 mW
       against the goal of 51.7 mW
     - sign-off power of ``cwe_d0`` and the run record's table by part
       against C0's

Results of D0
-------------

The release run r29 signed D0 off at its locked limits, C0's with the power
goal. Timing is the worst over both modes.

.. list-table:: Revision D0 against its limits (run r29)
   :header-rows: 1
   :widths: 34 24 21 21

   * - figure
     - limit
     - C0 (run r29)
     - D0 (run r29)
   * - power on the workload, typical corner
     - at most 51.7 mW
     - 64.39 mW
     - 44.07 mW
   * - setup slack, slow corner, 5% OCV, 0.22 / 0.30 ns uncertainty
     - at least 0
     - +0.887 ns
     - +0.701 ns
   * - hold slack, slow and fast corners, 50 ps uncertainty
     - at least 0
     - +0.047 ns
     - +0.039 ns
   * - static IR drop per rail (estimate)
     - 1.5%, the block's share of 3%
     - VDD 0.18%, VSS 0.15%
     - VDD 0.17%, VSS 0.13%
   * - DRC and LVS
     - clean, no waiver
     - 0 markers, LVS clean
     - 0 markers, LVS clean
   * - die, pins, TopMetal1 straps
     - C0's
     - 1,860.00 x 929.88 um
     - as C0 (``make d0-dropin``)
   * - cells synthesized, flip-flops, clock gates
     - ceiling 64,000
     - 38,129, 5,701, 64
     - 32,681, 5,709, 164
   * - placed utilization before repair and the clock tree
     - 61.6% to 63.6%
     - 65.35%
     - 62.60%
   * - spare share of the routed cell area
     - at least 2%
     - 2.38%
     - 2.52% (124 groups)
   * - output interval, latency at delay 0
     - 8 cycles, 17 cycles
     - 8, 14
     - 8, 14

.. list-table:: Power on the workload by part (``make c0-power-table``, ``make d0-power-table``, run r29)
   :header-rows: 1
   :widths: 46 18 18 18

   * - part
     - C0 mW
     - D0 mW
     - change
   * - flip-flops
     - 28.22
     - 13.96
     - -14.26
   * - clock-tree buffers and inverters, trunk
     - 11.03
     - 6.78
     - -4.25
   * - clock gates
     - 0.17
     - 0.43
     - +0.26
   * - SRAMs
     - 13.29
     - 12.95
     - -0.34
   * - other buffers, inverters and hold cells
     - 5.69
     - 4.52
     - -1.17
   * - other logic
     - 6.00
     - 5.44
     - -0.56
   * - total
     - 64.39
     - 44.07
     - -20.33

The rows are rounded on their own, so they add up to their totals within
0.01 mW. The 3,765 flip-flops of the gated banks fell from 20.46 mW to
6.19 mW (the accumulators from 4.50 to 1.56 mW, the SRAM read registers from
3.40 to 2.02 mW, the write data from 1.54 to 0.69 mW, and most other gated
banks to under 0.1 mW), and the clock tree by 4.3 mW, about the 4 mW
estimated. D0's tree has 1,402 buffers and inverters against C0's 1,055, but
1,041 of them stand below a gate and toggle only in the cycles that it passes
(``make d0-clock-tree-power``, ``clk`` tree: 1.73 mW below the gates,
4.45 mW above them and in the trunk). The SRAMs fell by 0.34 mW with their
gated read registers. D0 lands 1 to 3 mW below the estimate of about 45 to
47 mW.

.. list-table:: Share of clock edges that the gates pass on the workload (``make d0-gate-shares``, run r29)
   :header-rows: 1
   :widths: 60 40

   * - gates
     - share
   * - accumulators
     - 0.41% to 6.63%, mean 3.52%
   * - power-iteration weights
     - 0.47%
   * - power-iteration pipeline and row sum
     - 56.32%
   * - power-iteration magnitude
     - 6.63%
   * - combiner active weights
     - 0.17%
   * - result transfer register
     - 0.05%
   * - configuration copy
     - 0.13%
   * - delays in use, histories
     - 12.53%
   * - transfer buffer (``hclk``)
     - 0.03%
   * - delay-line read registers
     - 49.61%
   * - covariance read registers
     - 26.43%
   * - correlator pipeline and write data
     - 30.20%

The shares of the gates with a reset value include the cycles in reset.
``make d0-unit-proofs`` compares each changed unit of D0 with C0's on miters
from reset, with ``scan_en`` held at 0, the clock gates read as enables and
the SRAMs cut at their pins, and proves all seven equal without a bound:
``cwe_sram_64x64``, ``cwe_cdc``, ``cwe_ahb_regs``, ``cwe_delay_line`` and
``cwe_combiner`` by PDR, ``cwe_correlator`` (smtbmc with Z3) and
``cwe_power_iter`` (smtbmc with Yices) by 2-induction with stated lemmas. The
multipliers are cut, with equal products assumed once both copies have
loaded equal operands, and the read register of an SRAM is assumed to start
holding the macro's output, where C0's stands after any cycle without a
read. These proofs passed on the RTL of release 1.5 (record r28). The flow's
own setup slack of D0
(+0.619 ns) reads 82 ps below sign-off's, and its hold within 1 ps.

Integration notes
=================

The views, pins, constraints, supplies, test and spares that a chip needs to
take in each revision are given in the Culion-CWE integration notes.
