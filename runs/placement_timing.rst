Timing at placement
===================

The flow as it stands (6 um M9 pitch, 63%) placed the netlist of 150,322
cells with ``make place global_route check_floorplan``. All 15 items of the
floorplan check passed. The worst slack at placement is -240 ps against a
target of -45 ps, at the slow corner with scan flops, clock gates, 5% OCV
and 27 ps of uncertainty. The endpoints that miss by more than 45 ps fall
into these groups:

===========================  =========  ================
Endpoints                    Count      Worst (ps)
===========================  =========  ================
Bank registers (4 banks)     1,210      -240
Store unit registers         216        -223
Snoop unit registers         122        -187
Line macro ``ce_in``         24         -181
Macro ``addr_in``            66         -150
Byte-valid ``ren_in``        8          -149
Line macro ``wd_in``         42         -107
Others                       11         -135
===========================  =========  ================

No port misses by 45 ps. The worst paths run through the banks' way
allocation (``cand_way_set``, ``cand_idx``), about 25 levels of logic after
``u_commit.running_slot``, with little wire in them, so the floorplan can't
close them. The macro inputs add the length of the channel, because the
line macros' control pins (``ce_in``, ``we_in``, ``addr_in``, ``clk``) sit at
the far end of each pin edge, 47 um from the band, once the rows are turned
so that ``rd_out`` faces the band. A path from a tag macro to the line
macros' ``ce_in`` spent 240 ps in the tag macro, about 600 ps in the
compare and 170 ps in buffers down the channel.

Global routing of this placement overflowed by 11,819 tracks, again in the
band, at a worst slack of -664 ps. The channels' busiest bins were 71% to
91%, and their mouths 71% to 103%.
