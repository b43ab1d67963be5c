Planned pin order and shallow mouth keep-outs, tried
====================================================

Two layouts were taken from the floorplan to the router's stop on the RTL of
commit de966c3, with the route of record Detailed route to the router's own
stop. Neither was taken into the flow.

Pins as the specification plans them
------------------------------------

The flow packs the 1,325 west pins on every M4 track between 61 and 125 um,
in the band's span, and the ring pins and scan chain 31 into the spine. The
specification (section Pins) plans a pin on every second track at most, the
store and abort pins in front of the two rows, the drain's line halves in
front of the rows on the east edge, and chain 31 with the ring pins on the
north edge. ``flow/pins.tcl`` was written that way and the flow was run at
eight threads. The load lanes then took 65 to 131 um on M4, the store and abort pins 0.7 to
48 um and 138 to 164 um on M4 and M6, and the drain pins the same spans of
the east edge.

Mouth keep-outs as deep as the tag macro
----------------------------------------

Each channel's mouth is kept free of cells as deep as the deeper of the two
macros beside it, the byte-valid macro (28 um). Taking it as deep as the
shallower, the tag macro (6 um), gives cells 8 x 20.3 x 22 = 3,570 um2 more of
the band, next to the channels' pins. This was run on top of the planned pins,
at four threads.

Results
-------

==================================  ===============  ===============  ===============
Figure                              Flow's pins      Planned pins     Planned pins,
                                    (CI on d2b2ad1)                   shallow mouths
==================================  ===============  ===============  ===============
Threads                             8                8                4
Setup after the tree (ps)           -61.5            -79.2            -108.6
Hold cells after the tree           6,826            7,986            5,376
Global route overflow (tracks)      269,739          256,604          253,529
M6 use at global route              90.8%            96.8%            90.2%
Detailed route, first pass          928,681          1,187,772        1,108,457
Detailed route, at its stop         57,340           108,405          679,106
Setup at SS, routed (ps)            not timed        -512.4           -553.9
==================================  ===============  ===============  ===============

The first column's route is the one of record Detailed route to the router's
own stop, at seven threads, from the global route of the clean CI run.

The planned pins routed with twice the violations. The store pins in front
of the rows reach the store unit at the west end of the band through the
7 um strip beside the rows, and the drain pins in front of the rows take the
drain bus to both ends of the east edge, which adds to the horizontal tracks
of the band's ends on M4 and M6. The shallow mouths gave the cells more room,
but the router rested after its first start, at 679,106 violations, because
the count fell too little in it. The channels' wires leave a shallow mouth
into rows of cells, where they meet the cells' own wires.

The flow keeps its pins and its mouth keep-outs. The specification's pin plan
is not met: the pins stand on every track and chain 31 stays on the south
edge, which the integration notes say.

Not checked: the two trials ran at different thread counts, and neither was
run through sign-off.
