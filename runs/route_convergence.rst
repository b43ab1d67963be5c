Detailed route to the router's own stop
=======================================

Until this run the flow stopped the detailed route after six iterations, at
118,247 violations on the layout of commit 5d246af, because the count was
still falling by a fifth an iteration and a fixed count kept runs alike. The
route was taken again from the same global route (the route stage's saved
database of the clean CI run on commit d2b2ad1, whose flow is that of
5d246af), with no limit on iterations, at seven threads. The router stops by
itself once two starts in a row leave no fewer violations than the one before.

Curve
-----

=========================  ===========
Pass                       Violations
=========================  ===========
First routing              928,681
End of the first start     645,883
Iteration 1                417,322
Iteration 2                265,438
Iteration 3                203,835
Iteration 4                171,930
Iteration 5                146,937
Iteration 6                112,263
Iteration 7                94,104
Iteration 8                84,604
Iteration 9                78,586
Iteration 10               66,843
Iteration 11               72,926
End of the last start      57,340
=========================  ===========

The router took 742 s and ended with this::

  57340 violations are left after 11 rounds; this layout does not close.
  Why: the count falls too slowly to reach 0 (94104 to 72926 in 16 passes).
  Cure: more room at the places above: a lower density or more padding,
  a larger die, or more layers.

The same run with wires allowed between tracks ended on the same count at
every pass, so that option does not change this layout. The router's own
mending of the markers that are left, run after it for 13 s, counted 61,630
markers by its own rules and did not close the route either.

Where the violations are
------------------------

========  ======  ======  ======  ======  ======  ======  ========
Layer     M2      M3      M4      M5      M6      M7      Vias
========  ======  ======  ======  ======  ======  ======  ========
Markers   9,505   5,481   9,644   6,426   17,414  2,459   6,411
========  ======  ======  ======  ======  ======  ======  ========

Two thirds of the markers lie between x 100 and 160 um and between 240 and
320 um, around the channels of banks 1 and 3, and by height they gather at
the tips of the channel mouths (y 70 to 80 um on the south and 100 to 110 um
on the north). Bank 0's mouth, near the west end, holds 1,500. The end-of-line
keep-outs (20,280) and shorts (18,101) make up two thirds of them. The global
route of the same database puts 251,509 of its 269,739 tracks of overflow on
the horizontal layers (M6 122,520, M2 66,323, M4 62,666), so the horizontal
tracks of the band are what runs short. At the middle of the die the band's
M4 and M6 carry 1,187 and 993 wires against about 1,900 and 1,400 tracks,
while the rows' M6 carries 501 against 1,462.

Decision
--------

The flow now routes to the router's stop, which halves what six iterations
left. The whole route stage, from the tree's database of the same netlist at
eight threads as CI runs it, gave:

=====================================  ====================  ====================
Figure                                 Six iterations        To the router's stop
                                       (CI on d2b2ad1)       (this change)
=====================================  ====================  ====================
Detailed route, first pass             988,621               988,621
Detailed route, at its end             118,247               56,535 (11 iterations)
Worst setup slack at SS (ps)           -521.67               -528.00
Total negative slack (ns)              -472.2                -490.9
Worst hold slack (ps)                  -40.16                -40.72
Route stage time                       733 s                 1,197 s
=====================================  ====================  ====================

The curve of that run: 988,621, 657,688, 427,541, 381,402, 277,254, 217,630,
181,467, 131,751, 105,085, 90,544, 82,237, 73,250, 73,670 and 56,535 at the
stop. The worst setup end is still the drain search into
``u_bank0.cand_way_set``.

The route stage's hold repair after global routing put in 14,957 buffers in
this run, as in the run before it, and on one earlier netlist 41,617 (record
Clock tree held through the repairs on global routes has the cause). It now stops the flow with an error if it passes 15% of the cells
(``route_hold_buffer_percent``); a first try at 2% stopped this netlist. The router's verdict agrees with
the calibrated global route: the band needs more room than the outline gives
it at this cell area. That is followed in the record Mouth keep-outs, tried.

Not checked: this route was not run through sign-off, and it has no timing
of its own, since the router does not repair timing once it rests.
