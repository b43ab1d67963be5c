Integration notes
=================

The block ``vsb`` is one flat hard macro, placed once beside each vector core.
It talks to the core on its west edge, to the cluster router and L2 on its
east edge, and to the register ring on its north edge. Port behaviour is
defined in the interface specification, and this page gives what the chip
needs to place, clock, power and test the block.

Clocks
------

=============  =========  ====================================================
Clock          Period     Source
=============  =========  ====================================================
``clk``        0.90 ns    the core's clock, on the south edge. The core, the
                          router's ports for this core and the L2 drain port
                          must be on this clock, undivided.
``ring_clk``   4.00 ns    the register ring's clock, on the north edge,
                          asynchronous to ``clk``
=============  =========  ====================================================

In shift mode both clocks run at 10 ns (100 MHz). The block's own clock tree
starts at its clock pins, and its insertion delay is in the Liberty view.

Resets and partners
-------------------

Each domain has its own active-low reset pin, synchronized inside the block.
The flip-flops reset synchronously, so the clock of a domain must run while
its reset is low. Hold a reset low for at least four cycles of its clock.

At power-up assert both resets. After they are released, software must write
the seeds and the core number over the ring and request a seed copy before
the core starts its first chunk. The seeds must be equal on every core. They
have no reset, so they keep their values through any later reset.

``rst_n`` resets the core domain alone, together with its partners:

* The core must reset with the core domain. After reset it must adopt the
  epoch of the block's first abort report (cause ``reset``, epoch 0) before it
  presents stores.
* The router must reset this core's snoop and commit links, and L2 its drain
  link, with the core domain. Both ends then start with 8 credits and no
  partial packet.
* The router must not deliver, after the reset, a commit result for a request
  sent before it. The block clears its outstanding tags at reset and would
  take such a result for a new chunk with the same tag.

``ring_rst_n`` resets the ring node alone, and the core domain keeps running.
The ring master must not count on an answer for a request that was on its way
when the ring node was reset.

In normal operation the partners must do the following:

* The core adopts ``abort_epoch`` of the latest abort whenever it restarts a
  chunk, and tags its stores and loads with that epoch.
* The core presents ``st_commit`` only while ``st_commit_ready`` is high.
* The router returns one ``cm_credit`` pulse for every commit flit, and L2 one
  ``dr_credit`` pulse for every drain line. For full rate each credit must
  come back within 5 cycles of the cycle in which its flit was taken.
* The directories send exactly one result for every commit request, also
  after a recall.
* The directories treat a commit whose success they sent before its recall
  arrived as having written nothing. The block drops that success as a stale
  result and drains none of the chunk's lines.
* The ring master keeps at most one request outstanding on the whole ring.
  A ring access to a core domain in reset completes with the error flag and
  should be repeated.

Port budgets
------------

A budget is the time that the partner may use outside the block, as input or
output delay. It counts from the mean clock arrival at the block's port
registers, so clock skew between those registers and the partner's registers
comes out of the partner's share. Setup uncertainty is 27 ps and hold
uncertainty 8 ps. Minimum delays are 0.

===========  =====  ==========  ========  ==================================
Interface    Edge   Clock       Budget    Partner
===========  =====  ==========  ========  ==================================
load         west   ``clk``     585 ps    load unit, merging with L1 data
store        west   ``clk``     400 ps    store queue
abort        west   ``clk``     400 ps    chunk control, beside the store
                                          queue
snoop        east   ``clk``     450 ps    cluster router
commit       east   ``clk``     450 ps    cluster router
drain        east   ``clk``     495 ps    far L2
ring         north  ring_clk    1.6 ns    register ring
===========  =====  ==========  ========  ==================================

Budgets apply in both directions of an interface. Test pins have none and are
timed in the shift-mode constraints.

Load path by bank
-----------------

A load's data comes from one of four banks, and each bank reaches the load
unit's return registers (``e4_ret_data`` and ``e4_ret_valid``) over its own
length of the return bus. Without contention every bank answers in the same
number of cycles, counted by the testbench from the load on the port to its
``ld_hit`` (bench ``test=workload``, figures ``load_latency_bank0`` to
``load_latency_bank3``). Bank 3, at the east end, is the farthest from the
load port on the west edge.

The table gives the worst routed slack on each bank's paths into the return
registers, setup at the slow corner (SS) and hold at the fast corner (FF),
measured by ``make targets`` on the extracted final database of the flow on
commit 8c8c58a, after its closing ECO, one corner to a timing session, in
the sign-off run of commit dbb7352. The worst paths are written to
``build/targets/``. Every figure must be non-negative for the hand-off, and
every one is. The route is complete, so these are the routed figures,
resting on the macros' typical-only model.

======  ==============  ================  ===============
Bank    Load latency    Setup at SS (ps)  Hold at FF (ps)
======  ==============  ================  ===============
0       5 cycles        +84.4             +28.1
1       5 cycles        +68.2             +50.0
2       5 cycles        +32.7             +129.9
3       5 cycles        +11.6             +188.1
======  ==============  ================  ===============

The load unit's own stage from the return registers to the ``ld_data`` and
``ld_hit`` output registers, which every bank shares, has +432.0 ps of setup
and +17.5 ps of hold, and the paths from those registers to the pins meet
their output budget with +59.9 ps at SS and hold with +45.8 ps at FF. Bank
3's path runs through the return bus's OR chain across all four banks. Each
bank takes its way, hit and forward selects from a copy per 64-bit group of
the bus.

Pins
----

============  ======================================================  =====
Edge          Pins                                                    Count
============  ======================================================  =====
west          store, load and abort                                   1,325
east          snoop, commit and drain                                 1,184
north         ring, ``ring_clk``, ``ring_rst_n``                      36
south         ``clk``, ``rst_n``, ``scan_en``, scan chains 0 to 31    67
============  ======================================================  =====

The west pins stand on every M4 track between 61 and 125 um from the south
corner, in front of the band between the macro rows: first the load pins, in
the load unit's lane order that the interface specification gives (lane 0 at
the south), then the store and abort pins north of them. The east pins are on
M4 and M6, where the pin placer put them along the whole edge near their
logic, with the drain's data in the middle. The north and south pins stand in
the spine between banks 1 and 2, on M5 and M7. The core's load unit should be
laid out in the same lane order so that its 576 return wires run straight.

The specification plans a pin on every second track at most, the store and
abort pins in front of the rows, and chain 31 on the north edge. A layout
with that plan routed with twice the violations (runs/pins_and_mouths_trials.rst),
so the block keeps the denser order.

``doc/pin_order.csv`` lists every signal port in order along its edge, west
and east from south to north, north and south from west to east. Each port
has its interface, direction and layer, and the position of its centre in um
from the south or west end of the edge. ``make pin_order`` writes the file
from the final DEF, and it fails without writing it when an interface stands
off its edge, a port is missing or listed twice, or the load pins leave the
lane order.

Macro placement
---------------

The 32 macros stand in two mirrored rows, way 0 along the north edge and
way 1 along the south edge, with banks 0 to 3 from west to east and the spine
between banks 1 and 2. In each bank-way the two line macros face a pin channel
between them. The tag macro stands beside the channel's mouth towards the
band between the rows, and the byte-valid macro stands upright in the channel
at the die's edge. The rows run to the die's west and east edges.

``doc/macro_placement.csv`` gives each macro's instance, master, bank, way
and part, the lower-left corner of its placed outline in um from the block's
lower-left corner, its DEF orientation and its halo, inside which no cell is
placed. ``make macro_placement`` writes the file from the final DEF, and it
fails without writing it unless it finds exactly 32 macros, each named with
its bank, way and part, and every bank-way holds its two line macros, its tag
macro and its byte-valid macro. The file in the repository comes from the
same run as the pin order.

Power
-----

The block's supply pins are its M8 and M9 straps, and the chip grid must
connect to every one of them. The block has rails on M1 and M2 and uses M1 to
M7 for signals, so the chip must not route over it below M8.

The specification's limit for static IR drop is 2.5% on each rail. In a
hierarchy that limit is shared between the levels, because their drops add.
Sign-off feeds the block ideally at its 186 VDD and 183 VSS strap shapes on
M9 and, in the sign-off run of commit dbb7352, measures 1.69% on VDD and
1.83% on VSS, at the workload's activity
with the macros at their Liberty power (runs/signoff_excerpts.rst). That
leaves the chip 0.81% on VDD and 0.67% on VSS for its own grid down to the block's straps, if the
2.5% is to hold from the bumps. The grid is fed only from above, so the chip
grid should reach every M9 strap of the block.

Scan
----

The block has 32 scan chains, ``scan_in[31:0]`` and ``scan_out[31:0]``, with
one shift enable ``scan_en``. Chains 0 to 30 are on ``clk``, and chain 31 holds
the ring domain on ``ring_clk``. Shift runs at 100 MHz on both clocks. Every
clock gate has its test enable on ``scan_en``. The macros are not in the
chains. Chain lengths are in the scan run's record in runs/.

Delivered views
---------------

``make handoff`` builds the views from the final routed database and writes
them to ``build/flow/handoff/``. Nothing built is kept in the repository.

=================  ==================================================================
View               Content
=================  ==================================================================
``vsb.gds``        the routed layout merged with the kit's cell layouts. The fakeram
                   macros have no layout in the kit, so they stay empty cells of the
                   right name, and the chip's GDS must take them from the memories'
                   own source.
``vsb.lef``        abstract with the pins, obstructions on M1 to M7 and the M8 and M9
                   straps
``vsb_SS.lib``,    timing models in functional mode at the slow, typical and fast
``vsb_TT.lib``,    corners, each written in a session that had only its own corner's
``vsb_FF.lib``     libraries loaded, from the functional constraints without their
                   driving cells, whose delay the model would add into every arc
``vsb.v``          the routed netlist with its scan flops, clock tree, taps, fillers
                   and decaps
``vsb.spef``       parasitics of the routed wires, one extraction with the kit's
                   rules, which every corner uses
``vsb_func.sdc``,  the constraints of each mode as the timing session resolved them
``vsb_shift.sdc``  at the slow corner on the extracted wires, with ``scan_en`` held
                   at 0 in ``vsb_func.sdc`` and at 1 in ``vsb_shift.sdc``
=================  ==================================================================

The timing models hold the ports' setup, hold and clock-to-output arcs to
``clk`` and ``ring_clk``, and the clocks' insertion delay. They leave out the
shift mode (scan timing is given by ``vsb_shift.sdc`` and the netlist), every
path inside the block, the crossings between the two clock domains, which the
block synchronizes itself, and any power figure. The writer also drops the
constraints' path exceptions that name a ``-to`` point, which here are the
clock-to-clock delay limits between ``clk`` and ``ring_clk``. Those paths
start and end inside the block, so no port arc is missing for them. The timing through a macro
rests on the macros' typical-only model, derated by 10%, and is an estimate
at every corner.

The router leaves metal as near as 6 nm to the die's edge in 465 places, so
the block must not abut another block or a wire of the chip's without the
spacing of the layer in between. A halo of one track of each layer is
enough.

What is open
------------

The block is not signed off: the sign-off run of commit dbb7352, on the
layout of commit 8c8c58a, ends SIGNOFF OPEN with 26 checks passed and two
open. The detailed route closes, before and after the closing ECO, and
sign-off passes its DRC, LVS, parasitics, routing, electrical, IR-drop,
clock and constraint checks, so the views are complete and their
parasitics those of a finished route. Timing is missed at the slow corner:
setup by 69.9 ps on 368 ends inside the block (the store queue's hash index registers behind
``st_addr``, the store stations' clock-gate enables, the active seeds' gates
and the tag macros' enables). Every bank's path into the load unit meets
setup at SS and hold at FF, and hold and output timing are met at every
corner. The drain port's throughput in the bench's workload is 67.93 GB/s
against 71.0 GB/s. The README and ``signoff/pending`` give each open item
with its cause.
