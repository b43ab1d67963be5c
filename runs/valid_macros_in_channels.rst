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
outline forced in the floorplan script and the tag macros against their line
macros. The flow of commit b58bca5 itself then ran at six threads, and again
in the clean checkout of the release run. Against the flow of commit 255151b
(macros flat) and of commit 34f67d9 (flat, grid mended), both at eight
threads, which gave the same figures as runs at five and six:

==============================  ==========  ==========  ==========  ==========
Figure                          Flat        Flat, grid  Channels,   Channels
                                (255151b)   mended      first       (b58bca5)
                                            (34f67d9)   trial
==============================  ==========  ==========  ==========  ==========
Route stage, global route       138,865     156,049     91,849      136,121
overflow (tracks)
Route stage, edges over         13,776      14,317      12,369      12,442
capacity
Detailed route, first pass      907,970     854,884     74,444      76,377
Detailed route, at the          20,172      12,756      18          0
router's stop                   (8 rounds)  (7 rounds)  (4 rounds)
Worst setup slack at SS (ps)    -330.44     -354.88     -182.44     -202.63
Total negative slack (ns)       -330.2      -388.5      -98.1       -45.5
Worst hold slack (ps)           -6.42       -2.20       -3.82       -1.00
Hold buffers in the route       3,029       3,149       2,396       2,939
stage
SLVT share of the cells         17.93%      18.56%      (not kept)  18.11%
Design area (um2)               47,625      47,745      47,435      47,656
Route stage time (s)            856         895         585         453
==============================  ==========  ==========  ==========  ==========

The router's curve on commit b58bca5 was 76,377, 1,575, 421, 170, 56, 34,
74, 43, 12, 17, 1, 5 and then 0::

  flow: 0 routing violations

In the first trial all 18 markers lay at one corner pin of each tag macro,
where it touched its line macro (u_bank0._02025_ against
u_bank0.u_way0.u_tag.u_macro, and the like). Standing 0.9 um off, the tag
macros have none.

The channels hold what the floorplan script estimates. Beside the byte-valid
macro the routed channels use at most 63% of their vertical tracks and at the
mouth the same, below the 81% and 80% that the script's even spread of the
pins gives. The router leaves metal as near as 6 nm to the die's edge in 465
places, against 994 with the end margins.

Timing is now the main miss. The worst setup ends are the store stations'
clock-gate enables (-202.6 ps at a copy of u_store.g_sa_data[3]'s gate, then
u_store.u_sc_gate at -186.6 ps). Their enable logic runs from the store's
stage registers through bank 3's compare logic, about 25 cells, and the
gate's clock arrives 168 ps ahead of the launching register's, which sits
behind another clock gate.
