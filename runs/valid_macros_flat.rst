Byte-valid macros laid flat
===========================

On the layout of commit 1e5125e the detailed router stopped at 65,242
violations. Each bank-way's byte-valid macro (8.36 x 28 um) stood upright at
the band edge beside its channel's mouth and reached 28 um into the 92 um
band, the north ones east of their channels and the south ones west of them.
No two stood at one x, but between them they left only the 36 um from y 74.9
to 110.9 um clear at every column, and every east-west net had to pass there.

Cause
-----

The router's markers of that run, counted by height in 10 um bins, gather
between the two rows of tips::

  y (um)     40   50   60   70     80     90     100    110    120    130
  markers  1,732 1,474 2,203 12,871 12,025 10,230 11,180 4,225  2,012  2,576

Of the report's 65,242 entries, 65,188 give a position, and 43,895 of those
lie between the tips, y 74.9 to 110.9 um, in 39% of the band's height. The
worst entries of the global route's congestion report sit at y 75.24 um, the
tip height of the south macros, at the corners of the byte-valid macros of
banks 0, 1 and 2 (capacity 22, usage 36). The global route's overflow was
93% on the horizontal layers.

Fix
---

Commit 255151b lays the byte-valid macro on its side along the row's band
edge, on the other side of the mouth from the tag macro, turned so that its
pins face the band (W in the north row, E in the south row). It takes 8.36 um
of the band's depth, and at least 73 um of the band stays clear at every
column. The mouth's keep-out stays 28 um deep. The rows that cells can use
grow by 331 um2 (1.3%), because the flat macro leaves the corner beside the
mouth free. The macro is reached from M8 straps across it, with stacked vias
down to its M4 supply stripes, which run north-south once it is turned.

Runs
----

A first trial ran the whole flow from the floorplan at six threads, with an
earlier version of the placement that put the north macros 10 to 46 nm inside
their channels' mouths. The flow of commit 255151b itself ran at eight
threads in a clean checkout, ahead of a whole sign-off run. Against the flow of commit
1e5125e at eight threads:

=====================================  ============  ============  ============
Figure                                 Upright       Flat, trial   Flat
                                       (1e5125e)     (6 threads)   (255151b)
=====================================  ============  ============  ============
Global route before the tree,          243,505       150,899       (not run)
overflow (tracks)
Edges short of tracks, same            3,752         5             (not run)
Worst setup at SS after placement      -37.8         +10.6         -88.9 (after
(ps)                                                               the tree)
Route stage, global route overflow     272,647       184,301       138,865
(tracks)
Detailed route, first pass             913,229       871,700       907,970
Detailed route, at the router's stop   65,242        17,148        20,172
                                       (10 rounds)   (7 rounds)    (8 rounds)
Worst setup slack at SS (ps)           -437.34       -341.77       -330.44
Total negative slack (ns)              -503.3        -245.8        -330.2
Worst hold slack (ps)                  -19.30        -10.57        -6.42
Hold buffers in the route stage        1,243         3,021         3,029
SLVT share of the cells                19.23%        18.86%        17.93%
Design area (um2)                      47,513        47,812        47,625
=====================================  ============  ============  ============

The router's curve on commit 255151b was 907,970, 610,392, 394,642, 298,743,
184,108, 109,405, 62,765, 24,456, 19,455 and 11,826 on its short checks, and
20,172 on the full check at its stop, which adds the end-of-line rules::

  20172 violations are left after 8 rounds; this call does not close the route.
  Why: the count falls too slowly to reach 0 (16721 to 13836 in 16 passes).

What is left
------------

Of the 20,085 positioned markers of commit 255151b, 6,677 lie within 1.5 um
of the eight byte-valid macros and 13,408 in the band. Those at the macros
sit along their pin rows, about 785 at each, four to each of the 196 gaps
between neighbouring pins (end-of-line keep-out twice, end-of-line spacing,
metal spacing). Turned, the macro's 208 pins are 24 nm squares on one M4
track, 96 nm apart. The router extends each pin's M4 shape along the track to
about 84 nm, for the layer's minimum area of 0.002 um2, and two neighbours
then stand 12 nm apart where 24 nm is needed. Upright, each pin had an M4
track of its own, and no macro edge held more than 16 such markers.

An M4 stub across the track at each pin, 0.1 um long and pointing into the
band, meets the area without coming near the neighbours. It was tried once,
outside the flow: the 1,648 stubs were written into the trial's database after
its global route, and the detailed route was run again from there at six
threads. The router kept them, but its markers at the byte-valid macros stayed
at 6,496, end-of-line keep-outs and spacing on M4 at the height of the pin
squares' edges, midway between neighbouring pins, while the band's fell from
10,179 to 5,771 (12,328 in all, after 7 rounds). The stubs are not in the
flow.

In the band, 8,857 of the 13,408 markers lie between x 20 and 60 um, at
bank 0's channels and the west ports' logic beside them. The router names
the places around (36, 114) um, below bank 0's north tag macro, as holding
more nets than tracks.

Shallower mouths
----------------

With the byte-valid macros flat, the mouth keep-out no longer has to match
their depth. A trial at 14 um instead of 28 um, at six threads from the
floorplan, was judged at the route stage's global route and stopped there:
overflow 193,330 tracks and 16,034 edges over capacity, against 138,865 and
13,776 at 28 um, and setup -630.8 ps against -505.7 ps at the same point. The
channels' 1,042 nets need the mouth's room to turn, as the shallow mouths of
runs/pins_and_mouths_trials.rst had shown with the macros upright.

Grid of the flat macros
-----------------------

In the south row the flat macro's lowest M8 strap (VSS) would have run
0.58 um beside the line macro's top M8 strap, which reaches 0.2 um past that
macro's edge, where the kit wants 1 um between two 1 um straps. The grid
generator dropped the strap and cut the line macro's strap short where the
two ran side by side. In the north row it cut the line macros' lowest strap
the same way. Each south macro therefore has 19 VSS stacks instead of 38, and
every stack passes a single V5 cut. Sign-off's ``ir`` on 255151b still
passed, 1.53% on VDD and 1.63% on VSS, with the flat macros at 1.12% and
1.51% (runs/signoff_excerpts.rst).

Commit 34f67d9 keeps every strap. The flat macro stands a micron off the
line macro, and its M8 straps start half a micron inside it, so each flat
macro has two VDD and two VSS straps with 36 and 38 stacks, and the line
macros' outer straps run whole. It also turns the flat macros the other way
(FW in the north row, FE in the south row), which brings their read-data pins
to the mouth's end, and drops the upright grids that no longer matched a
byte-valid macro. The whole flow at six threads, and CI on the commit at
eight, gave the same figures:

=====================================  ============  ============
Figure                                 255151b       34f67d9
                                       (8 threads)   (6 and 8)
=====================================  ============  ============
Route stage, edges over capacity       13,776        14,317
Detailed route, at the router's stop   20,172        12,756
                                       (8 rounds)    (7 rounds)
Markers at the byte-valid pin rows     6,677         6,674
Markers in the band                    13,408        6,015
Band markers between x 20 and 60 um    8,857         801
Worst setup slack at SS (ps)           -330.44       -354.88
Total negative slack (ns)              -330.2        -388.5
Worst hold slack (ps)                  -6.42         -2.20
Hold buffers in the route stage        3,029         3,149
SLVT share of the cells                17.93%        18.56%
Design area (um2)                      47,625        47,745
=====================================  ============  ============

CI on the flow of 255151b at five threads gave the same 20,172 violations as
the run at eight.

The whole sign-off run on 255151b checked the flat macros' layout
(runs/signoff_excerpts.rst). The pin rows stayed, so the byte-valid macros
were then moved into the channels (runs/valid_macros_in_channels.rst).
