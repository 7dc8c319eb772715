=====================
Culion-CWE interface
=====================

The block ``cwe`` has a snapshot input and a combined output in the sample
clock domain (``clk``), an AHB-Lite slave in the fabric clock domain
(``hclk``, 100 MHz), and scan ports. The two clocks are asynchronous. ``clk``
runs at 160 MHz (6.25 ns) in revision B0 and at 136 MHz (7.3529 ns) in
revisions A0, A1, C0, C1 and D0. Every revision except A0 has the A1 function
(the clip skip and STATUS.SAT) and behaves as A1 at every port and register,
with the clip timing of C1 given in `Snapshot input`_. C0, C1 and D0 place the
pins of the same order and groups at C0's positions on its smaller die. The
behaviour behind the ports is specified in the Culion-CWE specification.

Ports
=====

Every signal pin is on the south edge. The table lists the ports from west to
east, and within a bus the pins run from bit 0 at the west upwards. Budgets
are external delays taken from the mean clock arrival at the port registers,
in the ``func`` mode unless marked ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 22 28

   * - port
     - dir
     - width
     - domain
     - budget
     - meaning
   * - ``snap_data[127:0]``
     - in
     - 128
     - ``clk``
     - 3.3 ns input
     - lanes 0 to 7
   * - ``snap_valid``
     - in
     - 1
     - ``clk``
     - 3.3 ns input
     - a snapshot is on ``snap_data`` in this cycle
   * - ``snap_clip``
     - in
     - 1
     - ``clk``
     - 3.3 ns input
     - the snapshot was clipped by the down-converter
   * - ``clk``
     - in
     - 1
     - ``clk``
     - clock
     - sample clock, 6.25 ns in B0, 7.3529 ns in the others
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - asynchronous
     - sample-domain reset, active low, synchronized inside
   * - ``snap_data[255:128]``
     - in
     - 128
     - ``clk``
     - 3.3 ns input
     - lanes 8 to 15
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - 3.7 ns output
     - one cycle per output
   * - ``out_i[15:0]``
     - out
     - 16
     - ``clk``
     - 3.7 ns output
     - output, real part
   * - ``out_q[15:0]``
     - out
     - 16
     - ``clk``
     - 3.7 ns output
     - output, imaginary part
   * - ``hclk``
     - in
     - 1
     - ``hclk``
     - clock
     - fabric clock, 10 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 4.5 ns input, recovery and removal
     - AHB-domain reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - 4.5 ns input
     - slave select
   * - ``ahb_haddr[7:0]``
     - in
     - 8
     - ``hclk``
     - 4.5 ns input
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - ``hclk``
     - 4.5 ns input
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 4.5 ns input
     - write when high
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - ``hclk``
     - 4.5 ns input
     - transfer size
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - 4.5 ns input
     - previous transfer complete
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - ``hclk``
     - 4.5 ns input
     - write data
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - ``hclk``
     - 4.5 ns output
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 4.5 ns output
     - constant 1
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 4.5 ns output
     - constant 0 (OKAY)
   * - ``scan_en``
     - in
     - 1
     - both
     - static in each mode
     - scan enable, high in ``shift``
   * - ``test_mode``
     - in
     - 1
     - both
     - static
     - test mode, high in ``shift``
   * - ``scan_in[7:0]``
     - in
     - 8
     - both
     - 10 ns input, ``shift``
     - chain inputs, chain 7 on ``hclk``
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - 10 ns output, ``shift``
     - chain outputs, chain 7 on ``hclk``

Lane *k* of ``snap_data`` is in bits 16\ *k* + 15 to 16\ *k*, with the real
part (I) in the low byte and the imaginary part (Q) in the high byte, both
8-bit two's complement. ``out_i`` and ``out_q`` are 16-bit two's complement.
The output ports and ``ahb_hreadyout`` and ``ahb_hresp`` are loaded with
20 fF, and every input is driven as from sg13g2_buf_4. In the ``shift`` mode
both clocks have a 40 ns period. In the RTL ``scan_out`` is tied low, and the
flow connects the chains.

Snapshot input
--------------

A snapshot is taken when ``snap_valid`` is high at a frame start. The first
``snap_valid`` after reset sets the frame phase, and a snapshot must then
arrive every 8 cycles or be absent for whole frames. A ``snap_valid`` off the
frame phase is a framing error. The snapshot is dropped, STATUS.FRAME_ERR is
set, and the phase moves to it. ``snap_data`` is sampled in the same cycle as
``snap_valid``. ``snap_clip`` is sampled with it in A0, A1, B0, C0 and D0, and one
cycle later in C1.

.. list-table:: Clip timing of each revision
   :header-rows: 1

   * - revision
     - ``snap_clip`` of a frame sampled at
     - value at the other edge
   * - A0, A1, B0, C0, D0
     - the edge that samples ``snap_valid`` (E0)
     - ignored
   * - C1
     - the next edge (E1)
     - ignored at E0 and after E1

The clip bit keeps its 3.3 ns input budget in every revision, to the edge
that samples it. A down-converter whose clip bit lags ``snap_valid`` by one
cycle needs C1, and one whose clip bit comes with ``snap_valid`` needs any of
the others. No revision serves both, and none serves a clip bit at any other
edge. In C1 the clip bit of a frame without ``snap_valid`` is masked.

In A0 ``snap_clip`` is only counted: CLIP_COUNT counts the valid aligned
snapshots of the captured windows in which any of the 16 sources was
clipped. In every other revision such a snapshot is also skipped: the window
takes the first K valid aligned snapshots with no clipped source, and a window
with fewer than K of them contributes zero for the slots left over.

Output
------

``out_valid`` is high for one cycle, 14 cycles after the edge that sampled
the snapshot's ``snap_valid`` when every delay is 0. Lane *k* of the output
comes from the snapshot that arrived d[k] frames earlier. Outputs follow one
per 8 cycles while snapshots arrive one per 8 cycles. ``out_i`` and ``out_q``
hold their value between outputs and are 0 after ``rst_n``.

AHB-Lite slave
--------------

The slave has no wait states and no error response. A transfer is taken at
an ``hclk`` edge with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
high, which is its address phase. Write data is taken in the following data
phase. Read data is driven in the data phase from the registered address, and
a read directly after a write to the same register returns the new value.
``ahb_hrdata`` is defined only in the data phase of a read, and its value at
other times is free. IDLE and BUSY transfers do nothing.

``ahb_haddr[7:2]`` selects the register, and ``ahb_haddr[1:0]`` are ignored.
Only word transfers (``ahb_hsize`` = 2) write. A read of any size returns the
whole word.

Registers
=========

Fields not listed read 0 and ignore writes. Unmapped addresses read 0 and
ignore writes. Writes to read-only fields are ignored. Reset values are those
after ``hresetn``. The result fields (marked R, result) read 0 while
STATUS.DONE is 0 and the held result while it is 1.

.. list-table::
   :header-rows: 1
   :widths: 9 12 10 13 12 12 32

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - 0
     - ENABLE
     - RW
     - 0
     - run integrations, in effect after APPLY
   * -
     -
     - 1
     - APPLY
     - W1, reads 0
     - 0
     - send the configuration
   * - 0x04
     - STATUS
     - 0
     - DONE
     - R, W1 acknowledges
     - 0
     - a result is held
   * -
     -
     - 1
     - BUSY
     - R
     - 0
     - integration or iteration in progress
   * -
     -
     - 2
     - APPLY_BUSY
     - R
     - 1
     - configuration transfer pending or in flight
   * -
     -
     - 3
     - EMPTY
     - R, result
     - 0
     - largest diagonal was zero, weights not changed
   * -
     -
     - 4
     - OVERRUN
     - R
     - 0
     - a result was dropped since the last acknowledge
   * -
     -
     - 5
     - FRAME_ERR
     - R
     - 0
     - framing error since the last acknowledge
   * -
     -
     - 6
     - SAT
     - A0: R. Others: R, W1 clears
     - 0
     - A0: reads 0. Others: since SAT was last cleared, a result arrived
       (DONE rose) with a saturated output between the previous result load
       (or ``rst_n``) and its own load
   * - 0x08
     - INT_LEN
     - 13:0
     - INT_LEN
     - RW
     - 15
     - passes per integration less one
   * - 0x0C
     - ITER
     - 4:0
     - ITER
     - RW
     - 7
     - products per iteration less one
   * - 0x10
     - OUT_SHIFT
     - 3:0
     - OUT_SHIFT
     - RW
     - 8
     - output right shift
   * - 0x14
     - CLIP_COUNT
     - 17:0
     - CLIP_COUNT
     - R, result
     - 0
     - clipped valid aligned snapshots, saturating
   * - 0x18
     - SCALE
     - 4:0
     - SHIFT
     - R, result
     - 0
     - covariance shift s
   * -
     -
     - 11:8
     - DLANE
     - R, result
     - 0
     - lane of the largest diagonal
   * - 0x1C
     - INT_COUNT
     - 15:0
     - INT_COUNT
     - R, result
     - 0
     - integrations completed since ``rst_n``, this one included, wrapping
   * - 0x40 + 4k
     - DELAYk (k = 0 to 15)
     - 5:0
     - DELAY
     - RW
     - 0
     - delay of lane k in frames
   * - 0x80 + 4k
     - WEIGHTk (k = 0 to 15)
     - 15:0
     - RE
     - R, result
     - 0
     - real part, 12-bit sign-extended
   * -
     -
     - 31:16
     - IM
     - R, result
     - 0
     - imaginary part, 12-bit sign-extended

Writes to CTRL.ENABLE, INT_LEN, ITER, OUT_SHIFT and DELAYk change only the
registers. The sample domain runs them after the next APPLY has completed.
Delays and OUT_SHIFT take effect at the next frame start after the transfer,
and INT_LEN and ITER at the next integration start. ENABLE at 1 takes effect
at the next window boundary, where an integration then starts unless one is
in progress. ENABLE at 0 takes effect when the transfer is loaded in the
sample domain, and that load abandons an integration that is collecting
windows or running passes. A transfer whose delays differ from those in use
in any lane abandons such an integration at the frame start at which the new
delays take effect, unless the power iteration has started by then.

A write of one to STATUS.DONE acknowledges the held result. The readback then
stays at the acknowledged result until DONE reads 0. The sample domain clears
OVERRUN and FRAME_ERR when the acknowledge reaches it. BUSY, OVERRUN and
FRAME_ERR pass a synchronizer and lag the sample domain by up to three
``hclk`` cycles.

In the sample domain FRAME_ERR is set at the ``clk`` edge after the edge that
samples the off-phase ``snap_valid``. BUSY is set one ``clk`` cycle after the
window boundary at which an integration starts. It is cleared one cycle after
the boundary at which the next integration may start (B' in the Culion-CWE
specification, section Integration), and two cycles after the load that
clears ENABLE, or the frame start at which a differing delay set takes
effect, when either abandons the integration. Where BUSY would be set and
cleared at the same edge, it stays 1.

Use
---

Firmware writes the configuration registers, writes CTRL with ENABLE and APPLY
set, and waits for APPLY_BUSY to read 0 before it writes the registers again.
At each end of integration it waits for DONE, reads the result registers, and
writes 1 to STATUS bit 0.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - CTRL write with APPLY = 1 that also changes ENABLE
     - The transfer carries the ENABLE value of the same write.
   * - APPLY while APPLY_BUSY is 1
     - The APPLY is queued. When the transfer in flight is complete, the
       registers as they stand then are copied and sent. Several APPLYs while
       busy give one further transfer. An APPLY whose data phase ends at the
       edge that copies a queued APPLY is queued for one more transfer,
       which carries the ENABLE value of that write. APPLY_BUSY stays 1 until
       the last transfer is complete. No AHB transfer waits.
   * - register write while APPLY_BUSY is 1
     - The transfer in flight is not changed. A queued APPLY sends the value
       that stands when its copy is made.
   * - queued APPLY and the resend after ``rst_n`` pending together
     - The order is free. The sample domain ends with the registers copied by
       the APPLY.
   * - write of one to STATUS.DONE in the cycle that DONE sets
     - Ignored. DONE must read 1 in the data phase of the write. The result
       stays held and DONE reads 1 afterwards.
   * - write of one to STATUS.DONE while an acknowledge is in flight
     - No further effect. Each result is acknowledged once.
   * - write of one to STATUS.DONE while DONE is 0
     - Ignored.
   * - read of a result register while DONE is 0
     - Returns 0.
   * - All but A0: write of one to STATUS bit 6 at the ``hclk`` edge at which
       SAT is set
     - SAT stays set.
   * - All but A0: write of one to STATUS bits 0 and 6 together while DONE is 1
     - The result is acknowledged and SAT is cleared. A later result sets it
       again by the rule given for SAT.
   * - All but A0: ``hresetn`` while a result is held
     - SAT reads 0 after the reset. DONE rises again for the held result and
       sets SAT under the same rule as at its first arrival.
   * - All but A0: saturated output while the previous result is held (the new
       result is dropped)
     - The saturation is carried to the next result that is loaded.
   * - end of integration while the previous result is held
     - The new result is dropped and OVERRUN is set. The new weights swap in
       regardless. The readback keeps the older result, and its weights
       differ from those in use.
   * - overrun in the ``clk`` cycle in which the acknowledge clears the flags
     - The order is free. OVERRUN may read either value afterwards.
   * - framing error sampled at the ``clk`` edge before the one at which the
       acknowledge clears the flags
     - The error is kept, and FRAME_ERR reads 1 afterwards. One sampled at an
       earlier edge is cleared.
   * - delay change in the frame of a capture
     - The frame completes with the delays in effect at its E0. The new delays
       apply from the next frame start. An integration in collection or in
       passes is abandoned, and a new one starts at the first window boundary
       after the new delays took effect.
   * - delay change that takes effect while the power iteration runs or
       waits for the next integration
     - The schedule does not change. The new delays apply from the next frame
       start.
   * - APPLY whose delays equal those in use
     - Nothing is abandoned.
   * - INT_LEN or ITER change during an integration
     - Used from the next integration start.
   * - write of a size other than a word
     - Ignored, with an OKAY response.
   * - read of a byte or halfword
     - Returns the whole word of the register.
   * - write to a read-only field or an unmapped address
     - Ignored.
   * - transfer while ``hresetn`` is low
     - No effect. ``ahb_hreadyout`` stays 1 and ``ahb_hresp`` OKAY.
   * - write during ``hresetn`` release
     - A transfer sampled at the edge that releases ``hresetn`` is ignored.
       A transfer sampled at the first edge with ``hresetn`` high is taken.
       A write whose data phase is cut by ``hresetn`` falling is lost.
   * - STATUS read in the first cycle after ``hresetn``
     - APPLY_BUSY reads 1 and DONE 0. A held result shows as DONE within three
       more cycles.
   * - ``snap_valid`` while ``rst_n`` is low or in the first two cycles after
       it rises
     - Ignored. The first ``snap_valid`` sampled at the third edge after
       ``rst_n`` rises is taken.
   * - ``rst_n`` or ``hresetn`` alone during a configuration or result
       transfer
     - As given in the Culion-CWE specification, section Handshakes in
       flight.
