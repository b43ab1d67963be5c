Halos on the pin edges of the tag and byte-valid macros
=======================================================

The tag macro (``fakeram7_64x28``) has 65 signal and clock pins on M4 along
its 6.0 um pin edge, and the byte-valid macro (``fakeregfile_64x64``) 208
along its 28.0 um edge. Both stand at the band edge with their pins toward
the bank logic, behind a halo of 1 um. A halo is free of cells but not of
wires, and it counts as macro area for the 63% rule.

Each pin's wire leaves on M4 and has to turn onto a vertical layer within
the halo. Sized by the channels' rule, one vertical track for each pin on
M3, M5 and M7 (64.2 tracks per um) at 80% use, the halos come out as:

============  =====  ==============================  ===================
Macro         Pins   Width for the pins (um)         Halo, whole sites
============  =====  ==============================  ===================
tag           65     65 / (64.2 x 0.8) = 1.27        1.296 (24 sites)
byte-valid    208    208 / (64.2 x 0.8) = 4.05       4.050 (75 sites)
============  =====  ==============================  ===================

Over the 8 bank-ways this adds 8 x (0.30 x 7.0 + 3.05 x 29.0) = 724 um2 of
keep-out. The outline stays 371.25 x 185.76 um, because the cells at 63%
fill only 181 um of height.

The run used the bank regions of the band's congestion record and changed
only the halos. It was worse at both stages, so the halos stay at 1 um:

=====================================  ==============  ==============
Figure                                 1 um halos      Sized halos
=====================================  ==============  ==============
Worst slack at placement (ps)          -348.3          -358.3
Total negative slack (ns)              -786.0          -918.5
Global route overflow (tracks)         3,965           5,992
Routing demand (million gcell tracks)  5.38            5.80
Busiest mouth bin                      110%            114%
Worst slack at global route (ps)       -846            -873
=====================================  ==============  ==============

The mouths were not the limit. Their busiest bins stayed between 78% and
114% either way, while the overflow lies in the band over bank 1 and beside
the spine. The extra keep-out only packed the same cells closer, and the
routes grew by 8%. A single placement of each was run, so part of the
difference may come from the placement itself.
