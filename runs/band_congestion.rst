Congestion in the band at SIG_BITS 128
======================================

With ``SIG_BITS`` at 128 the netlist has 97,767 cells (15,106 um2 with
scan). The outline stays 371.25 x 185.76 um, because the channels are at
their 20.3 um minimum and the cells fill only 177 um of height at 63%, and
the band between the rows is 92.1 um high. The flow as it stood placed the
block at -90 ps and routed it globally with 39,073 tracks of overflow,
worse than the 11,819 of the 512-bit netlist, whose band was 110 um high.

Where the overflow is
---------------------

The router's congestion report puts 93% of the overflow between x 100 and
225 um, over bank 1 and the west half of bank 2, on M2, M4 and M6 alike.
``make band_report`` labels every cell with its unit (registers and macros by
name, other cells by the nearest labelled cells) and counts the nets whose
guides cross the band at each column edge and channel. All four banks' logic
stood between x 155 and 194 um, with 8% (bank 3) to 36% of each bank's cells
in its own column::

  u_bank0    17328 cells of  2182 um2, centre (155.0,  87.9) um, spread  87.1 x  20.9 um, 34% in its column, ...
  u_bank3    17072 cells of  2118 um2, centre (194.3,  98.6) um, spread  69.1 x  21.8 um, 8% in its column, ...
  bank 1 west edge at x 94.8 um: 4302 nets cross the band (M6 905 M2 1820 M4 1577)
     2809 of them join cells of one unit only; by units joined:
      771  within u_bank0
      692  within u_bank1

Two thirds of the nets across the band were a bank's own wires, from its
mouths to its logic at the centre. The signature blocks stood at the east
end beside the snoop unit (centres at x 347 to 351 um), which takes about
500 nets from each of them, so their wires were already short and they got
no region.

The cause lies in the netlist. The return data and the drain data are ORs of
the four banks' outputs in the top module, and flat synthesis merged these
ORs with each bank's way select. Gates that take line macro outputs of
several banks joined them: 255 nets from ``rd_out`` of bank 0's way 1 and
513 other nets joined cells of bank 0 and bank 3. Each such gate pulls the
read data of every bank-way to one place, and the placer put that place at
the centre.

Fixes and trials
----------------

Regions first kept each bank's cells in the north and south stripes of its
column, from the labels alone, for both global placements. Overflow rose to
186,218, because the merged gates had been labelled as one bank and were
held in its column (every trial is in the table below). Leaving such shared
cells free (40,520 cells) made it 347,064, and releasing the regions after
the first placement 81,498. Regions can't separate logic that synthesis has
merged across the banks.

Synthesis now keeps each ``vsb_bank`` whole (``set_keep_hierarchy``), so the
cross-bank ORs stay in the top module and every cell of a bank carries the
bank's name. That alone brought the overflow to 25,960. The regions then take
each bank's cells by name into the two outer stripes of its column for the
first placement, and are released before the timing-driven placement, so
that timing can pull cells over the column edges and repair buffers and the
clock tree go where their loads are. Held through both placements they gave
11,373 tracks; released after the first, 3,965 (``make place global_route``
as the flow now stands, the fourth column of the table; a trial with a
34 um middle stripe in place of a third of the band gave 4,222).

=====================================  =========  =========  =========  =========  =========
Figure                                 As before  Kept       Kept       Kept       Regions,
                                                  banks      banks,     banks,     labels
                                                             regions    regions    only
                                                             held       released
=====================================  =========  =========  =========  =========  =========
Cells after synthesis                  97,767     101,896    101,896    101,896    97,767
Worst slack at synthesis (ps)          -423       -762       -762       -762       -423
Worst slack at placement (ps)          -90.1      -114.8     -381.8     -348.3     -338.8
Total negative slack (ns)              -26.8      -91.3      -887.5     -786.0     -448.3
Banks' cells in their column           8-36%      27-52%     90-95%     84-94%     88-92%
Global route overflow (tracks)         39,073     25,960     11,373     3,965      186,218
Routing demand (million gcell tracks)  5.75       5.49       5.72       5.38       7.52
Worst slack at global route (ps)       -616       -522       -794       -846       -1,364
Worst hold slack at global route (ps)  -2.3       -4.8       -2.5       -2.2       -2.3
M6 nets across a row, most (north /    825 /      806 /      741 /      745 /      940 /
south, of 709 / 707 free)              913        921        844        857        904
=====================================  =========  =========  =========  =========  =========

The two other label-only trials (shared cells free, regions released early)
gave 347,064 and 81,498 tracks.

What is left
------------

The remaining 3,965 tracks lie over bank 1's column and beside the spine
(x 100 to 150 and 200 to 225 um), and in the south half of the band and the
south row, where up to 857 nets cross the row on M6 against 707 free tracks.
Those are the return data going west and the drain data going east, 512 bits
from each bank, which the top module's ORs gather at one place each. The
outline can't grow within the specification's 63% and 2:1, so the change
that would route has to take these buses out of the band. Without it the
band would have to be about 30% higher (about 120 um, an outline of
371 x 216 um, ratio 1.7), which the 50% trial at 512 bits also points to
(125 um, 1,048 tracks). The RTL that chains the two buses through the banks
came next (last section).

The regions cost timing. With the banks in their columns, the worst path is
the way allocation from the store unit into bank 1
(``u_store.sc_commit`` to ``u_bank1.cand_way_set[7]``, -348 ps), and the load
unit's E1 registers at the west edge reach bank 3's valid flops across
300 um in one cycle (``u_load.e1_line[6]`` to ``u_bank3.line_valid[116]``,
-336 ps in the trial). Keeping the banks whole also stops synthesis from
flattening the allocation across them (``u_commit.running_slot`` through
``u_bank0`` into ``u_bank1``, -762 ps at synthesis against -423). Both are RTL
work. No detailed routing was run, and the congestion map was not redrawn
for these trials.

With the return and drain chains
--------------------------------

The RTL that chains the return data westward through the banks, one bus for
each way, and the drain data eastward (101,394 cells, 19,673 registers with
the banks kept whole) was run through the same flow, and once more without
the regions. The regions still pay: without them the banks' logic drifts to
the centre again (28% to 58% of each bank in its column) and the overflow is
almost five times as large.

=====================================  ==============  ==============
Figure                                 No regions      Bank regions
=====================================  ==============  ==============
Worst slack at placement (ps)          -82.7           -187.3
Total negative slack (ns)              -78.3           -239.0
Banks' cells in their column           28-58%          81-90%
Global route overflow (tracks)         14,922          3,122
Routing demand (million gcell tracks)  5.64            5.50
Worst slack at global route (ps)       -638            -850
Busiest mouth bin                      (not judged)    96%
M6 nets across the south row, most     (not judged)    873 of 707 free
=====================================  ==============  ==============

The overflow left with the regions lies over the west half of bank 1's
column (x 100 to 150 um) and in the south half of the band and row. At bank
1's west edge the chains between banks 0 and 1 take 1,287 of the 3,556 nets
that cross the band (746 from bank 1 to bank 0, 541 the other way), and they
run in the band, not over the rows. The plan puts each way's return bus on
M6 over its own row, where 707 free tracks hold its 512 bits. That needs the
last cells of each way's chain at the row's edge of the band, and the bus's
nets held to M6 over the row, neither of which the flow does yet. Behind the
clock tree and its 1,176 hold cells, the routing stage's global route
overflowed by 5,657 tracks and stopped there, so detailed routing was not
started.
