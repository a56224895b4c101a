.. ============================================================================
.. r02_first_placement.rst : first placement of both levels
.. ============================================================================

===================================
Run 2: first placement, both levels
===================================

Both levels were taken through floorplan, power grid, scan swap, global
placement with chain stitching, repair and detailed placement at 8 threads,
with the sign-off SDC of full_rate mode, in about 3 minutes.

The figures are listed below.

=============================  ================  ===================
Figure                         aln_band          langur_aln
=============================  ================  ===================
synthesized cells, registers   26,129, 4,985     31,101, 6,819 (own)
cells after placement          27,199            43,421
outline (um)                   174.3 x 46.7      177.4 x 266.2
utilization, placed            53.6% (58%)       53.7% (52%)
SLVT share of cells            4.6%              9.8%
WNS, TNS at SS (ps)            0, 0              -337, -17,416
worst hold at SS (ps)          +4.3              +31.8
scan chains                    4 x about 1,246   2 x about 3,240
=============================  ================  ===================

The partition meets 888.9 ps at placement. Its worst path runs from the Farrow
fraction pipeline into the final add (+10.5 ps). Its utilization is 4.4
points under the target, because the outline allowed 20% repair growth and the
measured growth was 4%. The outline is derived again at RTL freeze.

The top misses by 337 ps. Every failing path starts at the filter's band tag
and ends at the FMA operand registers:

.. code-block:: text

   Startpoint: u_ekf.tag_band[1]$_DFF_P_
   Endpoint: u_ekf.u_fma.a_q[15]$_DFFE_PP_
                               -337.2   slack (VIOLATED)

The operand select decoded the band and the source in the same cycle as a
four-way choice of 32-bit operands. The fix went into the RTL (commit
192db5c): the band and register number are decoded a cycle ahead of the read,
and a result written back in the same cycle is forwarded. An earlier RTL
version had also missed by 552 ps from the filter's FP32 coefficients into the
twelve converters of coef_bcast, which were replaced by one shared converter
that fills fixed-point shadows as the filter writes each value. After both
changes the top placed at -88 ps, with the filter's worst path at +3.9 ps; the
remaining misses were scan paths from the pass-through lockup latch into
synchronizer first stages, which the chain order must avoid. The top's own
cells fell from 31,101 to 28,562.

The top is larger than planned. Its own logic is 31,101 cells against the
plan's 15,000 and the specification's planned size of 30,000; the filter's
working registers (2,176 flip-flops) and the twelve converters are the main
excess. The top's utilization therefore reaches 53.7% with all six SRAMs
upright, where the plan's estimate was 39%. About 12,000 repeaters stand in
the channels, mostly on the routes from the south strip to bands 1 to 3 and on
the pass-through bus.

Not checked: routing, hold at the fast corner, clock trees, and the
reduced_rate and scan_shift modes.
