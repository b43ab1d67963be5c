Shortened store, allocation and drain paths
===========================================

The first full RTL missed 900 ps at synthesis by 423 ps. The worst paths ran
from the store unit's compare station through way allocation to the banks'
valid and owner flops (about 25 logic levels and a fan-out of 256 per bank),
from the write signature select through the write buffer's retire decision
and the drain's cross-bank issue, and into the line macros' ``ce_in`` and
``addr_in``. The RTL was changed in small steps, each with the ten bench runs
passing: the store hash moved to the port and the queue head checks the
write signature a cycle ahead, a newly allocated way's valid and owner flops
are set one cycle later with a bypass into every lookup, the write buffer
chooses its retire entry a cycle ahead, and the drain search leaves the
claimed line out of the next one. The return and drain data became chains
by bank. The flow then ran from a clean build (``make ci-flow``).

==========================  ====================  ====================
Figure                      RTL of a319bfd        RTL of 0cc667f
==========================  ====================  ====================
Cells after synthesis       97,939                108,258
Worst slack, synthesis      -383.9 ps             -272.7 ps
Worst slack, placement      -187 ps               -63.7 ps
TNS, placement              -239 ns               -3.59 ns
Worst slack, clock tree     -180 ps               -132.1 ps
Hold, clock tree            +1.4 ps               +1.05 ps
Global route overflow       3,122 tracks          10,122 tracks
==========================  ====================  ====================

The placed design misses the bound of -45 ps by 19 ps. Its worst path runs
from the ``st_addr`` pins (400 ps input budget) through the store hash at the
port to ``u_store.q_index``. After the clock tree the worst endpoints are the
enables of the store stations' clock gates (-132 ps), because the gates are
clocked ahead of the flops they feed, and a snoop collection gate (-103 ps).
Moving the store hash back behind a port register, and driving the gates'
enables from registers, are the next fixes.

The global route overflow rose with the cell count. The band between the
rows still overflows on M2, M4 and M6, so detailed routing was not started.
The floorplan check passed all 15 items, with 65.2% of the area outside
macros and halos used after repair (63% planned). SLVT cells are 9.6% of the
placed cells. The equivalence check proved the placed netlist equal to the
RTL, and the scan shift simulation passed on every chain.
