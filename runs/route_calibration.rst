Global route calibrated on the detailed router
==============================================

Until this run the flow routed globally with no layer adjustment, so the
global router counted every track as free, M2 included, which the cells' pins
and rails mostly use. On the layout of commit 348ea5d it reported 11 gcell
edges of overflow, and the detailed router then found 909,208 violations in
its first pass and 214,776 after six iterations. Every floorplan and placement
trial before this one was judged on that figure.

What the detailed router finds
------------------------------

First pass of the detailed route on the tree's database of 348ea5d, by layer
(metal layers with their shorts, spacing and end-of-line markers; cut layers
with their spacing)::

  Viol/Layer     M2      M3      M4      M5      M6      M7
  Short       64662   67105   68309  109886  261861  145012
  Spacing     26927   11703   19187   16988   28747   10766
  Cut (below)  1998   10337   26643   11565   27385       -

M6 holds a third of the first pass, M5 and M7 most of the rest. The
violations left after six iterations, binned in 20 x 10 um windows
(``scripts/route_calibration.py``), lie between y 50 and 130 um, in the band,
and thin out over the channels (x 80 to 100, 180 to 200 and 320 to 360 um).
Only 4,205 of the 214,708 markers in the report touch a supply net, all on M4
and M3, so the shorts do not gather on the grid's stacks themselves. The
grid's share of the tracks is in the record Power grid columns on M3.

Calibration
-----------

``flow/route_calibration.tcl`` routes the tree's database globally with trial
adjustments, and ``scripts/route_calibration.py`` counts the overflowing gcell
edges in the same bins as the detailed router's violations. A good model marks
the bins where the router fails and only those. Each trial took about a
minute.

=====================================  ========  ========  ========  =========  ===========
Adjustment M2, M3, M4, M5, M6, M7      Overflow  Bins      Markers   Busy bins  Correlation
                                       edges     marked    in them   marked     by bin
=====================================  ========  ========  ========  =========  ===========
none (the flow until now)              11        5         4.5%      2 of 68    0.07
0.3, 0.15, 0.2, 0.1, 0.25, 0.1         12,172    180       94.7%     67 of 68   0.77
0.4, 0.2, 0.3, 0.15, 0.35, 0.15        16,995    201       97.1%     68 of 68   0.85
0.35, 0.25, 0.25, 0.3, 0.3, 0.3        20,000+   197       96.2%     67 of 68   0.85
0.4, 0.2, 0.3, 0.25, 0.35, 0.25        20,000+   200       96.6%     68 of 68   0.84
0.5, 0.3, 0.45, 0.2, 0.55, 0.2         20,000+   214       97.2%     68 of 68   0.82
0.6, 0.4, 0.5, 0.3, 0.6, 0.3           20,000+   233       97.7%     68 of 68   0.75
0.7, 0.5, 0.6, 0.4, 0.65, 0.4          20,000+   211       96.7%     68 of 68   0.74
=====================================  ========  ========  ========  =========  ===========

Busy bins are those with 1,000 or more violations. The router's report stops
at 20,000 edges, so the marked bins of the last five rows are counted from a
cut list. The third row marks every busy bin and follows the violations best,
and it is now the flow's ``route_adjustments`` (``flow/settings.tcl``). Its
overflow by layer is 125,329 on M6, 55,408 on M2, 53,482 on M4 and about
4,000 on each of M3, M5 and M7, so it names M6 first as the router does, but
it puts less of the failure on the vertical layers than the router's first
pass. The global router's own estimate of what detailed routing can fill
agreed without any adjustment: 40% of the die above 100%, worst at (248.5,
139.1) um.

On this model the band is far from routable: the tree's database of 348ea5d
gives 246,277 tracks of overflow and the placed one 221,399, with 24% of the
die above what detailed routing can fill. The route stage now routes
globally with these adjustments and reports the overflow instead of stopping
at 50 edges, since the detailed route's count is what the flow and CI check.
Later ideas are judged at global route on this model.
