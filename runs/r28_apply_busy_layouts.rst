r28: the six layouts again from the RTL with the APPLY_BUSY mend
=================================================================

STATUS.APPLY_BUSY left out the resend that ``rst_n`` alone makes pending, so one STATUS read could return 0
with the resend still pending (with ``rst_n`` cutting a transfer after the acknowledge, the reads went
``1 1 1 1 1 0 1 1 ...``). The term ``~cfg_loaded_seen`` now covers it in ``rtl/cwe_ahb_regs.sv`` (commit
f196230), and every revision takes it through its sources. A metal change with spares on six layouts
would have needed six patches of the STATUS read path, so each full-layer revision was laid out again
from the mended RTL, and A1 and C1 ran their change scripts again on the new A0 and C0. These runs were
made in the working checkout with ``THREADS=8``, in the two makes of ``make signoff``, between commits
f196230 and f38982e. The bench case ``apply_busy_reset`` of the same commits (``make apply-busy-case``)
passed on the RTL of all six revisions and failed on A0's RTL without the mend, in its idle part four
times and in its transfer part six times.

First layouts
-------------

The flow's final figures of the first runs on commit f196230, against r27's sign-off (the flow has read
up to 86 ps below sign-off there):

.. list-table:: Flow's final slack, func mode (ns)
   :header-rows: 1

   * - revision
     - setup, slow corner
     - hold, fast corner
     - r27 setup and hold at sign-off
   * - A0
     - +0.634
     - +0.024
     - +0.991, +0.045
   * - A1 (change on the new A0)
     - +0.442
     - +0.024
     - +0.991, +0.045
   * - B0
     - +0.156
     - +0.067
     - +0.270, +0.049
   * - C0
     - +0.686
     - +0.038
     - +0.381, +0.025
   * - D0
     - +0.530
     - +0.034
     - +0.479, +0.040

Every layout routed with 0 router violations. Three things failed.

1. C1's change stopped at once: ``eco: _65029_ is sg13g2_nand4_1, not a a22oi``. The script named the
   gates of C0's synthesized netlist of release 1.2. Synthesis of the mended RTL renumbers every gate, and
   on the routed C0 repair had restructured the load of ``frame_clip`` (``remap71080``, an OAI21) and the
   history decode (``remap73086``, a NOR3, and ``remap70851``, an AND3). The script now finds the pins by
   what they carry and reach (specification, Revision C1, Layout change), and the netlist form of the
   change takes the new synthesized names. ``frame_tick[1]`` drives six loads and no copy in the new C0,
   where the change adds six, so two spare inverters give its inverse and a second copy.
2. C0's own spare-reach check failed: ``spare_reach: too few spare groups within 170 um for
   late_clip_lookup``. The placer left the four lookup flip-flops of lanes 0 and 8 at (138, 111) um, near
   one corner of the square of groups 32, 33, 39 and 40, and the fourth multiplexer lay 193 um away, so
   C1's change stopped there too. Detailed placement now moves them to the centre of the four nearest
   spare multiplexers (``lookup_spare_centre``, commit 1e5e4ff): ``place_detail: 4 lookup flip-flops
   moved from (138.0, 110.8) to (180.4, 140.4) um, 132.9 um from the farthest of spare_32_mux2,
   spare_33_mux2, spare_39_mux2, spare_40_mux2``. D0, which takes C0's settings, moved its four from
   (116.7, 158.9) to (143.7, 199.9) um.
3. A sign-off run of A1 on the new A0 failed electrical and crossings. ``u_power_iter.pi_done`` drives
   eight loads straight from its flip-flop, and the change's ninth stayed on it (``fanout ... 9 (at most
   8)`` in both modes and every corner). The change now takes the output of a buffer behind the net
   (``fanout48899``, four loads) and stops where a joined net drives more than eight. It also took
   ``spare_83_sdfrbp`` for the carried saturation bit in place of ``spare_92_sdfrbp``, which the crossing
   entry of ``cwe_a1`` now names (commit bf04eca).

Then C1's change stopped twice more on the reach of 170 um, with the spares taken nearest first:
``spare_67_a21oi for fallback_lane0_high_zero is 189 um from u_delay_line.delay[4]``, after the two
groups within reach of the six delay bits of lane 0 had given their NORs to the first two pairs, and
``spare_32_and2 for fallback_clip_new is 171 um from u_snap_in.frame_clip``. The four NOR gates of the
detectors, and the four multiplexers with the AND2 of the clip flag, are now assigned together (commit
f38982e).

After the fixes
---------------

.. image:: img/r29_eco_c1.png

C1's change on the new C0 (``scripts/eco_picture.py`` on C1's routed DEF of r29, which is this one). The
lookup flip-flops and their multiplexers sit at the west end of the south band, the delay bits of lanes 0
and 8 and their detectors in the same band below the east end of the strips.

.. code-block:: text

   eco: spare_32_mux2 drives fallback_clip_a_next, 126 um from u_delay_line.clip_a$_DFF_PP0_
   eco: spare_40_mux2 drives fallback_valid_a_next, 140 um from u_delay_line.valid_a[0]$_DFF_PP0_
   eco: spare_39_and2 drives fallback_clip_new, 125 um from spare_32_mux2
   eco: spare_74_a21oi drives fallback_lane0_high_zero, 59 um from u_delay_line.delay[4]$_DFFE_PP0P_
   eco: spare_67_or2 drives fallback_lane8_high_any, 161 um from u_delay_line.delay[52]$_DFFE_PP0P_
   eco: late_clip moves 10 pins of C0's cells and takes 19 spare gates and 0 spare flip-flops

.. list-table:: Flow's final slack after the fixes, func mode (ns)
   :header-rows: 1

   * - revision
     - setup, slow corner
     - hold, fast corner
   * - A0
     - +0.634
     - +0.024
   * - A1
     - +0.101 (``ahb_hrdata[6]`` through the SAT OR)
     - +0.024
   * - B0
     - +0.156
     - +0.067
   * - C0
     - +0.853
     - +0.049
   * - C1
     - +0.861
     - +0.049
   * - D0
     - +0.619
     - +0.039

On this build ``make c1-equiv`` proved the ECO and routed netlists of C1 equal to the C1 RTL, ``make
c0-fallback-proofs`` proved both fallbacks and found the late clip without its bypass not equivalent,
``make c0-spare-reach`` found four groups within 136 um of the lookups, C1's fanout stops (limits 5 and
6) and moved-cell stop, ``eco-paths`` (29 setup and 29 hold slacks, none negative), ``spare-hops``
(limit 179 um on the change stage's own extraction, farthest spare 161 um), the bench on C1's netlists
and the clip-timing swap passed. The change fits the fanout limit of 8 and stops at 7, where no copy of
``frame_tick[1]`` has room. ``make d0-unit-proofs`` proved D0's seven changed units equal to C0's on the
mended RTL (``ahb_regs: proven by PDR (abc pdr), unbounded, in 12 s``, the power iteration by k-induction
in 180 s), and the A1 change on the new A0 leaves 2.10% of the cell area in free spares
(``scripts/spare_share.py --used build/a1/pnr/eco_a1.csv``). A sign-off run of A0 passed every check but the record, which compares with
r27's figures: ``setup_slack_ns: 0.72266, recorded as 0.99055`` and ``wire_length_um: 4.0414e+06,
recorded as 3.6246e+06``. A netlist run of the new bench case made A0's synthesis again from its copied
sources, so A0's layout was made again before A1's last run; the case now copies each netlist first.

The layouts, their sign-off and the own checks from a fresh clone are record r29.
