Utilization trial at 50%
========================

The first global route of the full RTL overflowed by 13,561 tracks, all on
the horizontal layers of the band. This trial asks how much room the band
needs. A later netlist of the same RTL (148,203 cells) was placed and routed
twice: by the flow as it stands, at 63%, and from a copy of the flow under
``build/`` in which only the utilization was changed, to 50%.

=============================  ===============  ===============
Figure                         63%              50%
=============================  ===============  ===============
Outline (um)                   406 x 204        440 x 221
Channel width (um)             29.0             37.4
Band between the rows (um)     108              125
Worst slack at placement (ps)  -178             -130
Worst slack at global route    -593             -545
Overflow (tracks)              7,595            1,048
M6 nets across a row, most     760 / 763        753 / 754
Busiest mouth bin              128%             (not run)
=============================  ===============  ===============

.. image:: images/utilization_50_congestion.png

At 50% the band overflows by a twelfth as much, but the router still puts
41% of the die above what detailed routing can fill, up to 154% near
(142.5, 70.7) um. The rows did not improve: up to 754 nets cross a row on
M6, where the grid leaves 707 or 708 tracks and the macros block everything
below. The nets over the rows come from the placement of the bank logic
and the return paths, not from the outline, so a larger outline does not
mend them.

The flow widens the channels to reach 2:1, so most of the added width went
into channels that were already under their capacity. The 50% outline is
not proposed as the block's outline: the specification fixes 63% at RTL
freeze. The trial shows that the band needs roughly a fifth more height
than 63% gives, or fewer east-west wires, and that the wires over the rows
need the bank logic kept close to its own bank.
