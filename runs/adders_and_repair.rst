Adder cells barred and setup repair allowed to spend area
=========================================================

After the store paths were shortened, placement missed the bound of -45 ps
by 19 ps. The placed timing report showed 33 of the 60 worst ends at
``u_store.q_index``, fed from the ``st_addr`` pins (400 ps input budget)
through the store hash. Synthesis had built the hash's XOR trees from the
sum outputs of ``FAx1`` full adders, at 70 to 85 ps a level, mostly in LVT::

    400.00  400.00 v input external delay
     ...
     68.09  707.41 v _085041_/SN (FAx1_ASAP7_75t_L)
     84.98  792.39 v _085042_/SN (FAx1_ASAP7_75t_L)
     70.20  862.59 ^ _085058_/SN (FAx1_ASAP7_75t_L)
     38.95  901.54 ^ _085086_/Y (XNOR2x1_ASAP7_75t_L)
    -63.67   slack (VIOLATED)

The next ends were the banks' ``cand_way_set`` flops on the allocation path
(-54.6 ps). The repair's own summary said that it stopped because further
steps gained less area than they cost, with 44% of the cell area still free
around the cells, and that 95 ends were within reach.

Two changes followed. Synthesis no longer uses the full and half adder
cells, so the XOR trees are built from XOR2 and XNOR2 cells. Setup repair at
placement and after the clock tree gets a setting that lets it spend area on
the last ends that miss (kept with the tool's other options in tools/).

======================  ===================  ===================  ===================
Figure                  Before               Adders barred        Both changes
======================  ===================  ===================  ===================
Worst slack, placement  -63.7 ps             -54.0 ps             +36.8 ps
TNS, placement          -3.59 ns             -2.40 ns             0
Cell area (um2)         45,332               45,345               45,528
======================  ===================  ===================  ===================

Both changed runs used the RTL of commit 0cc667f. The last column was
repeated from a clean checkout by ``.ci/run``. Placement now meets the
900 ps clock at the slow corner with scan flops, clock gates, 5% OCV and
27 ps of uncertainty, within the bound of -45 ps.

The same clean run took the clock tree to -131.2 ps (TNS -0.23 ns), with all
four failing ends at clock-gate enables (``u_regs.u_active_gate`` and the
store stations' gates), which are clocked ahead of the flops they feed, and
hold at +1.16 ps. The macros' clock pins lead their driving registers by
30.9 ps, and the 3,603 port registers lie within -6.1 and +12.2 ps of their
mean arrival. Global route still overflows, by 6,961 tracks, so detailed
routing was not started. Utilization after repair is 65.9% of the area
outside macros and halos.
