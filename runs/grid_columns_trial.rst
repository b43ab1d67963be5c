Power grid columns on M3, tried
===============================

The core grid joins every M2 rail to the M9 straps above it by a single-cut
stack, under every strap (a strap of each net every 6 um) and at every rail of
the strap's net (every 0.54 um). The stacks' pads on M4 and M6 stand beside
every rail, so they break the horizontal tracks next to the rails every 6 um.
``make grid_report`` counts, in the band between the macro rows, the share of
each layer's track length that supply shapes take with the layer's spacing
around them, and the share of tracks that at least one shape breaks.

The trial grid gathers the rails on M3 columns instead (0.09 um wide, a column
of each net every 3 um, a V2 cut at every rail) and climbs from M3 to M8 only
where a column crosses an M8 strap (0.4 um wide, a strap of each net every
5.4 um, two cuts in each via), so the pads on M4 to M7 break the horizontal
tracks at the M8 straps alone. Three variants were placed and checked with
``make ir_drop`` (macros at 2.0, 0.4 and 0.6 mW) and ``make grid_report``
before one was routed: columns every 6 um with two or four cuts, and every
3 um with two cuts. The last was best on every figure and was routed.

Grid figures
------------

=====================  ====================  ====================
Layer                  Stacks at every rail  M3 columns, 3 um
                       blocked / broken      blocked / broken
=====================  ====================  ====================
M2 (horizontal)        20.5% / 26.6%         20.4% / 26.6%
M3 (vertical)          0.3% / 2.4%           8.5% / 9.6%
M4 (horizontal)        0.7% / 43.7%          0.4% / 22.8%
M5 (vertical)          1.1% / 6.4%           0.7% / 9.6%
M6 (horizontal)        1.1% / 58.7%          0.4% / 14.2%
M7 (vertical)          1.0% / 4.8%           0.4% / 9.0%
Median free run on a   5.8 um (M4, M6)       2.9 um (M4, M6)
broken track
Static drop, VDD/VSS   2.12% / 1.84%         1.48% / 1.76%
=====================  ====================  ====================

The columns halve the broken M4 tracks and cut the broken M6 tracks to a
quarter, and the drop is lower, but they take 8.5% of M3 and break twice as
many vertical tracks.

Route
-----

Both layouts were routed by the flow with the calibrated layer adjustments
(record Global route calibrated on the detailed router), from the same
netlist, with six iterations of detailed routing at seven threads.

=====================================  ====================  ====================
Figure                                 Stacks at every rail  M3 columns, 3 um
=====================================  ====================  ====================
Global route overflow (placed, edges)  221,399 tracks        219,178 tracks
Detailed route, first pass             766,744               823,290
Detailed route, after six iterations   78,580                92,101
Markers that touch a supply net        1,549                 3
Worst setup slack at SS (ps)           -326.9                -324.7
Worst hold slack (ps)                  -16.06                -13.38
=====================================  ====================  ====================

The columns removed the markers at the grid, but the route was worse by 17%.
The markers lie in the same windows (x 120 to 160 and 220 to 260 um, where
the middle banks' channels open into the band), and M2 and M3 took more of
them (20,216 and 8,953 against 15,167 and 7,266), which points at pin access:
the V2 cuts on every rail under a column every 1.5 um, and the columns' M3
tracks beside the cells' pins. The global router's model does not see the
difference, since its capacity counts whole gcell edges. The grid stays as it
was, and the horizontal tracks that its pads break are not what limits the
route.

Not checked: the columns' drop was computed with the Liberty-free macro
power of the flow's check at the time, and neither layout was run through
sign-off.
