First floorplan and global route of the full RTL
================================================

This run took the first full netlist (146,667 cells, ``make synth``) through
``make floorplan place global_route`` with the project's functional
constraints, then ``make hold_estimate ir_drop check_floorplan``. It covers
findings F8, F9 and F10 of the design review.

Floorplan
---------

The outline is computed from the netlist: 22,177 um2 of standard cells with
every flop at its scan twin's area, 63% utilization of the area that macros
and halos leave, and a 2:1 ratio. To reach 2:1 the flow widened the
channels from their 20.3 um minimum to 28.5 um::

  flow: standard cell area 22177 um2 with scan
  flow: 1042 pins per channel, 64.2 tracks per um, channels at least 20.30 um
  flow: outline 404.082 x 202.770 um, channels 28.52 um

The floorplan check passed all 15 items, among them 32 chains holding all
27,082 scan flops, none ending on a synchronizer's first stage.

Global route
------------

Global routing did not converge. The horizontal layers overflow, the
vertical ones do not::

  M2             1904734        858847           45.09%             2 /  0 / 4233
  M4             1937403       1139059           58.79%             4 /  0 / 5006
  M6             2165477       1309847           60.49%             2 /  0 / 4287
  Total         13705096       6831012           49.84%             8 /  4 / 13561

The router put 53% of the die above what detailed routing can fill, with
the worst spot at 225% near (127.7, 46.7) um, at the corner of bank 1's
south byte-valid macro and its line macro.

.. image:: images/first_global_route_congestion.png

The map (``make congestion_map``) shows the routes' demand over the tracks
in 5 um bins, from blue (under half) to red (full). The whole band between
the rows is red, and so is M6 over the middle banks, while the channels stay
blue. The east-west traffic (the 512-bit store data to every bank, the
return buses, the drain data and the signature flits) does not fit the
109 um band at this utilization. The channels are not the limit:

=========================  ================  ================
Bank-way                   Channel, most     Mouth (10 um), most
=========================  ================  ================
bank 0, way 0 / way 1      84% / 72%         79% / 72%
bank 1, way 0 / way 1      98% / 90%         125% / 98%
bank 2, way 0 / way 1      82% / 77%         102% / 74%
bank 3, way 0 / way 1      66% / 99%         71% / 65%
=========================  ================  ================

These figures are the busiest 5 um bin of the map inside each channel and in
the 10 um of band in front of its mouth, so F9 shows only at bank 1 way 0,
where the mouth meets the middle of the band.

Over the rows the grid takes 23 (north) and 24 (south) of the 731 M6 tracks
(F10), leaving 708 and 707, but the routes want up to 748 and 838 across a
single cut, so M6 over the rows overflows as well::

  flow: M6 over the row at y 156.0 um: 731 tracks, 23 taken by the grid, 708 free, at most 748 nets across (x 168 um)
  flow: M6 over the row at y 0.0 um: 731 tracks, 24 taken by the grid, 707 free, at most 838 nets across (x 238 um)

Hold at the macros (F8)
-----------------------

At the FF corner with ideal clocks and placement wires, no macro input
misses hold, so no hold buffers are needed there yet. With the macros'
clocks 40 ps ahead of their registers, as the plan intends, the least slack
is 55 ps::

  flow: hold at FF, clocks aligned: 0 of 5648 macro inputs miss, worst 15.2 ps, about 0 buffers of 15 ps
  flow: hold at FF, macro clocks 40 ps early: 0 of 5648 macro inputs miss, worst 55.2 ps, about 0 buffers of 15 ps

This is an estimate without a clock tree. The figure needs repeating once
the tree is built.

IR drop
-------

With the macros at their full-load power and the cells at the timer's
default activity (168 mW at TT), the static drop is 3.06% on VDD and 2.61%
on VSS, above the specification's 2.5%. The worst pins are clusters of
repair buffers in the short rows next to the tag macros. The M9 pitch was
narrowed afterwards, as the record on the M9 strap pitch describes.

Timing
------

At placement the worst slack is -261 ps (TNS -313 ns). Its paths are in the
logic and not in the wires: the worst ends at ``u_bank3.cand_idx[0]``
through the allocation logic from ``u_commit.running_slot``, which synthesis
already missed by 828 ps, and the next at the line macros' ``ce_in``. The
target of -45 ps at placement is not met.

=============================  ===============  ===============
Figure                         Placement        Global route
=============================  ===============  ===============
Worst setup slack (ps)         -261.5           -639.8
Total negative slack (ns)      -313.3           -2,006.4
Worst hold slack (ps)          (not judged)     -2.7
Overflow (tracks)              (not run)        13,561
Area with macros (um2)         51,813           51,813
=============================  ===============  ===============

Next steps
----------

The band needs more horizontal tracks than a 2:1 outline at 63% gives. A
trial at ``SIG_BITS`` 256 (112,555 cells) made it worse, 52,757 tracks of
overflow, because the outline shrank to 372 x 187 um while the 512-bit
buses stayed. The routes do not depend on the signature size as much as on
the buses, so the outline and utilization have to be decided with that in
view. Detailed routing, the clock tree and the shift mode were not run.
