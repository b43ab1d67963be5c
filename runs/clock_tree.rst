First clock tree
================

The netlist at ``SIG_BITS`` 128 with the banks kept whole (101,896 cells)
was placed with the bank regions and taken through ``make cts``, which
builds the tree, reads the constraints again with ``clock_tree_built`` set,
repairs setup at SS and then hold at SS and FF in one session with both
corners loaded. It covers the clock half of finding F8 of the design review.

Macro clocks
------------

The macros' 40 clock pins get a clock latency of -40 ps before the tree is
built, and the tree builds that latency as real skew. The lead is measured
against the mean clock arrival at the 9,179 registers whose paths end at
macro inputs::

  [INFO CTS-0901]  Latency 234.1 - 288.9 ps, skew 54.8 ps, largest slew at a register 147.0 ps, wire 44941 um
  flow: clock at the macros 263.1 ps, at the registers that drive them 300.1 ps, lead 37.0 ps
  flow: hold repair added 4077 cells, 0 of them at macro inputs

The lead of 37 ps is close to the planned 40 ps, and hold repair put no cell
in front of a macro input, where the design review estimated 3 to 5 buffers
on each of the 5,648 inputs without it. The same stage on the earlier
placement, with all banks at the centre, gave a lead of 35.7 ps and one hold
cell at a macro input.

=====================================  ===============  ===============
Figure                                 Placement        Clock tree
=====================================  ===============  ===============
Worst setup slack (ps)                 -348.3           -343.2
Total negative slack (ns)              -786.0           -1,033.3
Worst hold slack, SS and FF (ps)       (not judged)     +2.4
Hold cells added                       (none)           4,077
Hold cells at macro inputs             (none)           0
Tree latency (ps)                      (ideal)          234 to 289
Area with macros (um2)                 44,651           45,245
=====================================  ===============  ===============

The 3,478 registers on the core clock's port paths have their clock at
301.1 ps on average, all within -5.3 and +9.2 ps of it (measured on the
saved stage; ``make cts`` now prints the same line before its repairs). The
stage took 251 s on 8 threads.

On the RTL with the chained return and drain buses (101,394 cells, the
same flow) the stage gave:

=====================================  ===============
Figure                                 Clock tree
=====================================  ===============
Worst setup slack (ps)                 -180.3
Total negative slack (ns)              -320.1
Worst hold slack, SS and FF (ps)       +1.4
Hold cells added                       1,176
Hold cells at macro inputs             28
Lead of the macros' clock (ps)         36.4
Port registers about their mean (ps)   -4.6 to +4.2
Tree latency and skew (ps)             247 to 297, 50.7
Area with macros (um2)                 45,896
=====================================  ===============

What is open
------------

Hold repair added 4,077 cells, most of them on scan paths between
neighbouring flops, whose clock pins the tree spreads by up to 55 ps. The
total negative slack grew behind the tree, because the port budgets now
count from the tree's mean arrival. The largest clock slew at a register is
147 ps at SS, where sign-off allows 60 ps at the typical corner; it has not
been measured at the typical corner, and the tree has no slew limit of its
own yet. The tree was built on a placement whose global route still
overflows (see the record of the band's congestion), so none of these
figures rests on routed wires.
