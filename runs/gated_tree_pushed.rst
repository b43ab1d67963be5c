Clock gates moved down their trees
==================================

The worst setup class of the routed block is the enables of clock gates
behind deep gated trees. The store stations' gates drive 91 to 139 registers
through two or three levels of buffers, so the tree clocks each gate 85 to
115 ps ahead of its registers (tree stage, ``cts_tree.odb``, placement
wires), and the gate's own setup time of about 110 ps at the slow corner
comes on top. This trial moves each late gate down its tree: the buffers one
to three levels below the gate are replaced by copies of the gate (same
enable and test enable, drive chosen by the buffer's fanout), and a clock
buffer takes the gate's place. The copies are then clocked nearly as late as
the registers.

The trial ran on the tree stage of the flow of commit 3313fc9, before the
tree stage's own repair, with placement wires, at the slow corner. Gates
whose enable missed +60 ps were moved, and ``repair_design`` then buffered
the enables that the copies made long. The scripts,
``flow/gate_push.tcl`` and ``flow/gate_push_trial.tcl``, are kept as
``runs/patches/gated_tree_trial.patch``. With the patch applied, the trial
runs on the tree stage's database of ``build/flow`` (``PUSH_LEVELS`` and
``PUSH_COPIES`` choose the levels and the largest number of copies).

Results
-------

============================  ================  ================  ================
Figure                        No gate moved     One level down    Three levels down
============================  ================  ================  ================
Gates moved                   0                 26                25
Gate copies                   0                 58                196
Buffers added by repair       17                21                32
Worst setup (ps)              -316.4            -284.0            -274.0
Total negative slack (ns)     -27.1             -60.5             -57.0
Worst hold (ps)               -45.6             -99.8             -50.1
============================  ================  ================  ================

Per gate, three levels down, the copies' required time moved 50 to 140 ps
later, but their enables arrived 50 to 230 ps later, because one enable now
drives copies spread over the whole area of the gated registers. The store
stations' own gates got worse::

    gate                          before (arrival, required, slack)   after (worst copy)
    u_store.u_sc_gate             1155.4  1026.9  -128.5              1364.5  1167.9  -196.6
    u_store.u_sa_gate             1187.5  1072.9  -114.7              1352.7  1137.6  -215.1
    u_store.u_sb_gate             1201.4  1052.5  -148.8              1231.1  1150.6   -80.5
    u_store.g_sa_data[3]          1380.4  1141.1  -239.3              1422.1  1148.1  -274.0

Only gates with small trees and a nearby enable (the snoop queue's and the
data gates' copies) gained. The trial is not kept: what the copies gain in
clock arrival, the enable loses in its spread, and the total negative slack
doubles. It was not taken through routing. The enable of each station's gate
would have to be computed earlier, which is an RTL change.
