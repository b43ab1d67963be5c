Timing constraints
==================

The block is timed in two modes, each with its own constraint file:
``constraints/vsb_func.sdc`` for functional operation and
``constraints/vsb_shift.sdc`` for scan shift. Synthesis, the layout flow and
sign-off all read the same files. Times are in ps and capacitances in fF,
the units of the ASAP7 libraries.

Clocks
------

============  ============  ===========  ===========  ===========  ===========
Clock         Port          ``func``     ``shift``    Setup        Hold
                                                      uncertainty  uncertainty
============  ============  ===========  ===========  ===========  ===========
``clk``       ``clk``       900 ps       10,000 ps    27 ps        8 ps
``ring_clk``  ``ring_clk``  4,000 ps     10,000 ps    27 ps        8 ps
============  ============  ===========  ===========  ===========  ===========

The two clocks are asynchronous. They are not put in clock groups, because
the paths between them must keep a bound (see `Exceptions`_).

On-chip variation is 5% early and late on the delays of cells and nets. The
three macros (``fakeram7_64x256``, ``fakeram7_64x28`` and
``fakeregfile_64x64``) have a typical view only, so they are derated by 10%
instead, on their delays and on their setup and hold checks. Their 218 ps
clock to output becomes 240 ps, and their 50 ps setup and hold become 55 ps.
Note that the timer applies the early check derate to hold, which is why the
files give 1.10 there.

Port budgets
------------

A budget is the part of the cycle that the outside uses, given as input delay
on inputs and output delay on outputs. It counts from the mean arrival of the
clock at the port registers. The files get that reference from sign-off's
helper (``at_mean_arrival``), which returns the bare clock before the clock
tree is built and adds the reference pin once ``::clock_tree_built`` is 1. The
layout flow must therefore set ``::clock_tree_built`` and read the file again
after clock tree synthesis, before timing repair.

Every port, the clock ports included, is driven by a ``BUFx4_ASAP7_75t_R``
and carries 3 fF, which is one buffer input and about 15 um of wire. Every
minimum delay is 0 ps, and the maximum delays of functional mode are these.

=========  ===================================  =====  ======  ============  ======  ==========
Interface  Ports                                Input  Output  Clock         Load    Driver
=========  ===================================  =====  ======  ============  ======  ==========
store      ``st_valid``, ``st_addr``,           400    400     ``clk``       3 fF    BUFx4
           ``st_data``, ``st_mask``,
           ``st_commit``, ``st_epoch`` in;
           ``st_ready``, ``st_commit_ready``
           out
load       ``ld_valid``, ``ld_addr``,           585    585     ``clk``       3 fF    BUFx4
           ``ld_mask``, ``ld_epoch`` in;
           ``ld_data``, ``ld_hit`` out
abort      ``abort_valid``, ``abort_cause``,    none   400     ``clk``       3 fF    BUFx4
           ``abort_tag``, ``abort_epoch`` out
snoop      ``sn_valid``, ``sn_type``,           450    450     ``clk``       3 fF    BUFx4
           ``sn_addr``, ``sn_tag``,
           ``sn_flit`` in; ``sn_ready`` out
commit     ``cm_credit`` in; ``cm_valid``,      450    450     ``clk``       3 fF    BUFx4
           ``cm_flit`` out
drain      ``dr_credit`` in; ``dr_valid``,      495    495     ``clk``       3 fF    BUFx4
           ``dr_addr``, ``dr_data``,
           ``dr_mask`` out
ring       ``ring_in``, ``ring_in_valid`` in;   1,600  1,600   ``ring_clk``  3 fF    BUFx4
           ``ring_out``, ``ring_out_valid``
           out
scan       ``scan_in[30:0]`` in;                450    450     ``clk``       3 fF    BUFx4
           ``scan_out[30:0]`` out
scan       ``scan_in[31]`` in;                  1,600  1,600   ``ring_clk``  3 fF    BUFx4
           ``scan_out[31]`` out
=========  ===================================  =====  ======  ============  ======  ==========

Delays are in ps. The reset pins have no budget, because they are
asynchronous, and carry a bound instead (see `Exceptions`_). ``scan_en`` is
held by case analysis in both modes, and the clock ports carry only the
driver and the load.

The scan ports have no budget in the specification. In functional mode
``scan_in`` reaches only the deselected scan input of the first flip-flop of
its chain and ``scan_out`` carries the output of the last, so they get half
of a core cycle, or the ring budget for chain 31.

In shift mode every port other than the clocks, the resets and ``scan_en``
gets 4,000 ps each way on its own clock, which is 40% of the 10 ns shift cycle. Chains 0 to 30 and the core
ports are on ``clk``, and chain 31 and the ring ports on ``ring_clk``.

Exceptions
----------

Each exception has its reason written above it in the constraint file.
The table gives the check that covers each one.

================================  ==========  ==============================================  ===================================================
Exception                         Modes       Reason                                          Covered by
================================  ==========  ==============================================  ===================================================
``scan_en`` held at 0             func        Every scan flip-flop takes its functional       Equivalence is proved with ``scan_en`` at 0
                                              input and every clock gate follows its enable.  (the inserted-logic entry of the sign-off settings).
``scan_en`` held at 1             shift       Every flip-flop takes its scan input and        The scan shift simulation through every chain.
                                              every clock gate is open.
900 ps maximum delay from         both        The pins are asynchronous and reach only the    The reset scheme of the crossings check, and the
``rst_n`` and ``ring_rst_n``,                 two-flop reset synchronizer of their domain,    testbench's reset run (``+test=reset``), which
no hold                                       which samples them at any phase.                resets each domain alone in mid-traffic.
900 ps maximum delay between      both        The ring node holds address and data stable     The synchronizer and qualified schemes of the
``clk`` and ``ring_clk`` in both              until the acknowledge returns through two-flop  crossings check, and the testbench's ring run
directions, no hold                           synchronizers, so one period of the faster      (``+test=ring``) with the ring clock at a phase
                                              clock bounds the held words.                    that the seed moves.
================================  ==========  ==============================================  ===================================================

The crossing is bounded, not false. The maximum delay ignores clock latency,
so it limits the wire and logic between the last flip-flop of one domain and
the first of the other, whatever the two trees add. In the ring-to-core
direction the held request words settle within 900 ps, while the request
that selects them needs at least one more core cycle to pass its
synchronizer. In the core-to-ring direction the answer is written in the
cycle that raises the acknowledge, which needs at least one ring cycle to
pass its synchronizer, and stays stable until the request falls. The same
bound is kept in shift mode, where no chain crosses between the clocks and
these paths end only on deselected data inputs.

Two paths that might look like candidates for an exception have none. The
registered hash index through the 512-way select to the signature hit, and
the abort's flash clear of up to 8,704 flip-flops, are both single-cycle
paths and are timed at 900 ps like every other register-to-register path.

Using the files
---------------

Read a file after the netlist is linked. The file sources
``/opt/signoff/sdc.tcl``, so a tool that reads it must be allowed to source
from that directory. The macro derates are skipped when the macro libraries
are not loaded, because an empty list would derate the whole design. Holding
``scan_en`` at 0 does not remove the hold checks on the scan inputs of the
flip-flops, so hold repair in functional mode also covers the shift paths.
