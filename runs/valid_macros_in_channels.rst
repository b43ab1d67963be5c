Byte-valid macros in the channels
=================================

Upright beside the channel mouths, the eight byte-valid macros left every
east-west net the 36 um between their tips, and the detailed router stopped
at 65,242 violations. Laid flat along the rows they freed the band, but their
208 pins then shared one M4 track 96 nm apart, and about 785 markers stayed at
each macro that the router could not remove (runs/valid_macros_flat.rst).
Either way the macro cost the route its convergence.

Fix
---

The byte-valid macro now stands upright, pins west as the kit draws them, in
the outer end of its channel at the die's edge. The channel had no width to
spare for it at 20.31 um, so the rows now run to the die's west and east edges
without the 8 um end margins, and the four channels share the 16 um that the
margins held, 24.31 um each. Beside the macro the channel keeps 8.9 um on its
pin side and 7.0 um on the other, for the 831 nets that pass it (81% of the
vertical tracks), and at the mouth the 1,250 nets of the three macros take 80%
of the channel's tracks. The floorplan script checks both. The tag macro
stays beside the mouth, now 0.9 um off its line macro. The outline is the same
371.25 x 185.76 um, now set in the flow's settings rather than derived.

The change moves the byte-valid macro out of the place that the plan gives it
(beside the mouth at the band edge), so ``make check_floorplan`` now requires
it in its channel at the die's edge with 5 um of room on each side, and
``make check_floorplan_fault`` shows that check failing on a copy of the
placed design with one byte-valid macro moved back to the band edge.

Runs
----

A first trial ran the whole flow from the floorplan at six threads, with the
outline forced in the floorplan script and the tag macros still against their
line macros. Against the flow of commit 255151b (macros flat) and of its
successor with the flat macros' grid mended (both at eight threads, which gave
the same figures as runs at five and six):

=====================================  ============  ============  ============
Figure                                 Flat          Flat, grid    In channels
                                       (255151b)     mended        (first trial)
=====================================  ============  ============  ============
Route stage, global route overflow     138,865       156,049       91,849
(tracks)
Route stage, edges over capacity       13,776        14,317        12,369
Detailed route, first pass             907,970       854,884       74,444
Detailed route, at the router's stop   20,172        12,756        18
                                       (8 rounds)    (7 rounds)    (4 rounds)
Worst setup slack at SS (ps)           -330.44       -354.88       -182.44
Total negative slack (ns)              -330.2        -388.5        -98.1
Worst hold slack (ps)                  -6.42         -2.20         -3.82
Hold buffers in the route stage        3,029         3,149         2,396
Design area (um2)                      47,625        47,745        47,435
Route stage time (s)                   856           895           585
=====================================  ============  ============  ============

The router's curve in the channels was 74,444, 1,359, 354, 50, 36, 35, 18,
9, 9 and 9 on its short checks and 18 on the full check at its stop::

  18 violations are left after 4 rounds; this layout does not close.
  Why: new starts and the exact solver did not open the last knots.

All 18 lay at one corner pin of each tag macro, where it touched its line
macro (u_bank0._02025_ against u_bank0.u_way0.u_tag.u_macro, and the like).
The tag macros now stand 0.9 um off.

The worst setup ends are the store stations' clock-gate enables (-182.4 ps at
a copy of u_store.u_sa_gate) and the drain data registers (-174.2 ps at
u_commit.dr_data[494]).
