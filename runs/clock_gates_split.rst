Split clock gates, scan chains along the tree, and the first detailed route
===========================================================================

With one return bus the band routed globally, and the route stage stopped
at its repair (runs/return_bus_merged.rst). Two things stood out in that run
after the clock tree: the worst ends were clock-gate enables, and hold
repair had added 13,305 cells, many of them in the crowded band.

Clock-gate enables
------------------

The store stations' data registers (512 bits each) and the active seeds (952
bits) each had one clock gate. The tree clocked each gate 150 to 250 ps
ahead of the registers behind it, and the gates' enables settle late: the
stations' enables wait on the banks' tag compare, and the seed copy on the
cycle's loads (``ld_valid`` to ``u_regs.u_active_gate``, -48.4 ps). The RTL
now has one gate for each 64 bits of these registers, so that the tree can
place each gate one level above its own registers, and the tree builder may
copy gates into the clusters they feed (its option is in tools/).

Hold at the scan inputs
-----------------------

Of the 13,839 hold cells after that tree, 6,356 drove an SI pin directly and
4,510 more were in chains of hold cells. The chains were stitched by place
before the tree, so neighbours on a chain often hang on different branches.
``flow/scan_reorder.tcl`` now rewires each chain after the tree, keeping its
flops (and so its strip and clock domain), latest clock first in steps of
2 ps. Within a strip the arrivals span only about 10 ps, so the new order
costs short vertical hops, of which the band has tracks to spare. Measured
on the same tree at the fast corner with placement wires:

===============================  ==============  ==============
SI pins                          Placed order    Tree order
===============================  ==============  ==============
Hold slack under 5 ps            3,537           1,637
Hold slack under 2 ps            2,053           912
Negative hold slack              1,372           648
===============================  ==============  ==============

Results
-------

======================================  ==================  ==================
Figure                                  One gate a group    Gates split,
                                        (route1)            chains reordered
======================================  ==================  ==================
Tree build time                         191 s               about 11 minutes
Gate copies made by the tree            157                 294
Worst slack after the tree (ps)         -49.0               -76.4
TNS after the tree (ns)                 -0.18               -4.68
Hold cells after the tree               13,305              8,521
Hold cells at macro inputs              29                  321
Worst slack on global routes (ps)       -517 before repair  -503 before repair
Worst slack after repair on the routes  -251                -200
Hold cells added on the routes          2,665               3,663
Incremental route after the repair      311 edges short,    11 edges over,
                                        stage stopped       taken on
======================================  ==================  ==================

The split gates did not move the gates down the tree. The worst end is now
a copy of an ``sb_data`` gate, fed from bank 0's tag macro, and on the
global routes the gate's clock arrives 133 ps ahead of the register that
launches its enable, on top of the gate's own setup of 111.7 ps at the slow
corner::

    567.4  567.4   clock network delay (propagated)       u_store.sb_line_q[22]/CLK
    ...
          1480.6 ^ clone_1_u_store_g_sb_data_0__u_gate_u_cell/ENA
    434.7 1334.7   clock network delay (propagated)       the gate's CLK
   -111.7 1207.7   library setup time
          -272.9   slack (VIOLATED)

On the global routes after repair, 2,221 ends missed (worst -335.7 ps,
TNS -169.3 ns, as read back by a separate timing session on the saved
stage). The largest groups were the drain data into the commit unit (274
ends, -198 ps), bank 0 and bank 3's ``line_valid`` (128 each, -72 ps), the
return data into the load unit's E4 register (100 ends, -292 ps), the
stations' and seeds' gate enables (about 150 ends, -187 to -335 ps) and the
banks' ``reader_set_hot`` and ``cand_way_set`` registers (-70 to -215 ps).
The long wires across the band take detours there, which the placement
estimate does not see (-76 ps after the tree against -503 ps on the routes).

Detailed routing
----------------

The router started from 909,208 violations after its first pass, mostly
shorts on every layer (M6 53,294, M4 25,065, M2 24,810 after the fifth
iteration), and fell by 10 to 20% an iteration, at 4 to 8 minutes each. At
that pace it would not converge in hours, so the route stage now stops after
six iterations, which left 214,776 violations and no unrouted net. Filler
placement then needed fillers of all three threshold flavours (DPL-0050), and
the final extraction needed the router's option that keeps a result with
shorts (RCX-0577, 34,444 faults). On the extracted wires the routed design
has:

======================================  ==================
Figure                                  Routed, 6 iterations
======================================  ==================
Worst setup slack, SS (ps)              -215.4
TNS, SS (ns)                            -84.0
Worst hold slack (ps)                   -6.08
Router violations                       214,776
Unrouted nets                           0
Standard cells (fillers, taps apart)    143,461
======================================  ==================

The worst setup ends are clock-gate enables (``u_snoop.g_collect[*]``, the
store stations) and a line macro's address (``u_bank2.u_way0.u_line_lo``,
-212.8 ps). The return bus misses from the two eastern banks (bank 2
-61.7 ps, bank 3 -78.8 ps into the load unit's E4 register, from
``make targets``). The hold misses are at scan inputs in the store unit.

Next
----

The gates' setup and early clock cost about 245 ps on the stations' and
seeds' enables. Loading those registers through the flops' enables instead
(an enable multiplexer on 2,500 flops) passed the bench on all eleven runs
but has not been through the layout; it is the next RTL change. The band's
routing needs more room or fewer wires than it has at 63% utilization and
2:1.
