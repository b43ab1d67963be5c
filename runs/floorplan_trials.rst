Floorplan trials before the RTL was complete
============================================

These runs shaped the floorplan while the block's logic was still being
written. The netlist was a placeholder with the real ports, the 32 macros
at their final instance paths and 2,548 flops feeding a 512-bit write bus
and a 512-bit return bus, so its timing figures say little. What they show
is how the macros, channels and grid behave under global routing, which the
logic of the block does not change.

Trial 1: first floorplan
------------------------

The outline was 358 x 179 um, with 18 um channels and both the tag and the
byte-valid macro of every bank-way on the same side of their channel in
both rows. Global routing ended with overflow::

  M4             1272979        528876           41.55%             4 /  0 / 2508
  M6             1648600        768386           46.61%             2 /  0 / 1045
  Total          9442116       2901847           30.73%             9 /  5 / 5764

A quarter of the die was above what detailed routing can fill, up to 179%
near (230.3, 14.8) um.

The worst gcells lay in the band between the north and south byte-valid
macros (x 147 um and 231 um, y 75 to 101 um). Each of these macros is 28 um
tall, so two of them at one x pinched the 86 um band to 29 um, and every
east-west net had to pass there on M2, M4 and M6. The tightest spot was the
pin edge of a south line macro in its channel.

The fix was threefold. The byte-valid macro now changes sides between the
rows (east of the channel in the north row, west of it in the south row),
so the two never stand at one x. The channel width is computed from the
1,042 pins of a line pair and the vertical tracks of M3, M5 and M7 at 80%
use (20.3 um). A spine of 8 um between banks 1 and 2 now carries the north
and south pins, because place_pins finds no slot above a macro.

Trial 2: grid pads over the rows
--------------------------------

Global routing had no overflow, but the grid took 324 of the 731 M6
tracks over the north row. The cell rows in the spine had rails, and each
rail's stack to the M9 straps put a 1.6 um pad on M6, one every 0.27 um.
The spine is now a keep-out like the rows, and the rails' stacks are single
cuts.

Trial 3: IR drop at the macros
------------------------------

With one single-cut stack per net on each macro, the macros dropped 7% (VDD)
and 9.4% (VSS) at their full-load power. Each line macro now has two M5
straps per net near its back edge and M8 straps every 4 um, and the M9
straps are 8 um apart, so every byte-valid macro is crossed by both nets.

Figures
-------

====================================  =========  =========  =========  =========
Figure                                Trial 1    Trial 2    Trial 3    Trial 4
====================================  =========  =========  =========  =========
Channel width (um)                    18.0       20.3       20.3       20.3
Global route overflow (tracks)        5,764      0          0          0
M6 tracks free over the north row     406        408        724        709
M6 tracks free over the south row     409        409        723        707
Worst drop VDD / VSS (%)              (not run)  (not run)  7.0 / 9.4  3.6 / 3.8
====================================  =========  =========  =========  =========

The drop in trial 4 is set by clusters of repair buffers in short rows beside
the tag macros; the macros themselves drop 1.2% (line) to 1.8% (tag). It is
still above the specification's 2.5% and is judged again on the real netlist.
Timing was not judged in these trials, and no trial went past global routing.
