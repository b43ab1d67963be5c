Closing ECO on the routed wires: threshold swap and hold repair
===============================================================

The release layout (commit b58bca5) routes clean but misses setup at the
slow corner by 202.6 ps on the flow's parasitics (180.2 ps at sign-off), and
hold by 1.00 ps (0.66 ps at sign-off). Its SLVT share is 18.1%, against the
specification's limit of 28%. This record covers two ECOs tried on its
routed database (``route.odb`` of the release run), both before the final
stage, each in a timing session that reads the routed wires' parasitics
before the constraints, as sign-off does.

Runs
----

* Sessions outside the flow on the release run's ``final.odb`` with
  sign-off's own parasitics (``parasitics/SS.spef`` and ``FF.spef`` of the
  release sign-off), to judge each idea before routing.
* The useful-skew ECO, run as a flow stage on the release ``route.odb``
  (branch commit 14bba44, kept off the main line), at eight threads.
* The threshold-swap ECO, ``flow/eco.tcl`` with ``flow/vt_swap.tcl``, run by
  ``make signoff THREADS=6`` in a clean checkout of commit 8d5a4dc, whose
  earlier stages are the release run's (their inputs are unchanged, so make
  did not run them again).

Useful skew (not kept)
----------------------

Each register, clock gate or macro whose inputs missed setup and whose
outputs had slack got one buffer more at its clock pin a round, while the
hold slack at its inputs (for a gate, at the inputs of every register it
gates) stayed over 10 ps. Registers on port paths kept their clock, since
the port budgets count from the mean arrival.

On sign-off's parasitics (first version, which did not yet judge hold behind
a gate), eight rounds took setup from -180.4 to -171.2 ps and TNS from -30.1
to -24.4 ns, and broke hold at the gated registers (-172 ps). The worst ends
stay: ``u_store.u_sc_gate`` gates registers that capture the ``st_*``
inputs, so it is on a port path, and the tag macros' inputs and outputs both
miss.

As a flow stage, with hold judged behind the gates, six rounds put 937
buffers at clock pins for setup -202.6 to -186.6 ps (TNS -47.5 to -34.6 ns).
Hold repair then added 4,845 cells, setup repair resized 15, and
legalization moved 3,355 cells more than 12 rows from where they stood, as
no site was free nearer. The incremental route began at 134,488 violations
and was at 108,210 after five passes when it was stopped. Not kept.

Threshold swap (kept)
---------------------

Every cell on a path under the target (+10 ps) goes to its SLVT twin, which
has the same footprint and pins, so its wires stay. Rounds read the 3,000
worst endpoints again until no cell swaps; the SLVT share is capped at 25%.
Hold repair follows with the scan enable free; hold repair's cells and sizes
slow some near paths, so a second swap and a second hold repair follow.
New and resized cells are placed with every other cell locked, and the
incremental route takes them up.

On sign-off's parasitics (a session outside the flow, target 0 ps), the
first version swapped 2,810 cells and took setup from -180.4 to -130.9 ps,
TNS from -31.2 to -16.6 ns, and hold to -6.85 ps before repair.

In the flow (commit 8d5a4dc):

======================================  ==================  ==================
Figure (flow's parasitics)              Release route       After the ECO
======================================  ==================  ==================
Worst setup slack, SS (ps)              -202.63             -151.81
TNS, SS (ns)                            -47.52              -23.43
Worst hold slack (ps)                   -1.00               +3.74
Cells swapped to SLVT                   --                  5,723
SLVT share                              18.11%              21.67%
Hold cells added                        --                  2,730
Router violations                       0                   0 (incremental
                                                            route, 149 s stage)
Design area (um2)                       47,656              47,869
Bank to load port setup, SS (ps)        +119.7, -12.9,      +112.7, +38.4,
(banks 0 to 3, targets script)          -80.5, -146.9       +23.1, +9.4
======================================  ==================  ==================

The bank figures before the ECO are the release run's; after it, a run of
``scripts/bank_slack.tcl`` on the stage's final netlist and parasitics.

Without the target of +10 ps and the second swap (commit ad6fe71), the same
flow gave setup -151.1 ps and bank 3 -1.1 ps; hold repair had slowed bank
3's return path.

What limits it
--------------

In the flow's timing of the first version (commit ad6fe71), the worst ends
after the swap were the store stations' clock-gate enables
(``u_store.u_sc_gate`` -151.1 ps), the tag macros' enables (-126.7 ps) and
the active seeds' gates (about -85 ps). On the worst, the gate's clock
reached it at 258 ps, and the registers it gates (139, behind three levels of
tree) at 496 ps; one of them, ``u_store.sc_line[22]``, launches the enable
through bank 3's tag compare. Sign-off's path on commit 8d5a4dc is the same
(gate clock 221 ps, register 484 ps, -129.0 ps). The cells on that path are
SLVT already. The gated tree's depth, not the cells, sets this class: a
shallower tree under the station gates was tried next and not kept
(runs/gated_tree_pushed.rst); the stations' moves computed a cycle earlier in
the RTL are not tried.

The misses after the ECO by class, from a timing session outside sign-off
on the final database of commit 8d5a4dc with sign-off's own SS parasitics
(worst -131.2 ps and 490 ends there, against sign-off's -129.0 ps and 483):

======================================  ======  ==============
Class of endpoint                       Ends    Worst (ps)
======================================  ======  ==============
Store stations' clock-gate enables      132     -131.2
Tag macros' inputs                      49      -111.7
Snoop unit's clock-gate enables         5       -92.7
``u_load.e1_valid``                     1       -84.2
Active seeds' clock-gate enables        65      -79.8
``u_commit.st_commit_ready``            1       -74.6
Banks' ``cand_way_set``                 19      -69.9
Line and byte-valid macros' inputs      129     -62.6
Other registers (15 groups)             89      -29.9 or better
======================================  ======  ==============

Repeat from an empty build
--------------------------

The flow of commit 3313fc9, whose design, constraints and flow are those of
8d5a4dc, ran again from an empty ``build/`` at 8 threads (``make handoff
THREADS=8``). The closing ECO gave the same figures to the last digit
(setup -151.81 ps, TNS -23.43 ns, hold +3.74 ps, 2,730 hold cells, 0 router
violations, 0 unrouted nets). The stages took 104 s (placement), 849 s (the
tree), 468 s (the route), 78 s (the ECO) and 15 s (the final stage).
