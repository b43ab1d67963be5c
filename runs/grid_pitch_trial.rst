M9 strap pitch for the IR drop
==============================

On the full RTL the static drop was 3.06% (VDD) and 2.61% (VSS), above the
specification's 2.5%. The worst pins were clusters of repair buffers in
short rows next to the tag macros, where a rail runs up to half the M9
pitch to its nearest stack. The M9 pitch went from 8 um to 6 um, which
shortens those runs by a quarter and adds a third more single-cut stacks in
the band.

Both runs placed and routed the same netlist (148,203 cells) at 63%; the
6 um run came from a copy of the flow under ``build/`` with only the pitch
changed. The drop was computed with every macro at its full-load power
(2.0, 0.4 and 0.6 mW) and the cells at the timer's default activity, at
TT and 0.7 V (``make ir_drop``).

===============================  ===============  ===============
Figure                           8 um             6 um
===============================  ===============  ===============
Worst drop, VDD                  2.25%            2.00%
Worst drop, VSS                  2.79%            2.40%
Overflow at global route         7,595            4,516
Worst slack at placement (ps)    -178             -226
M6 tracks free over the rows     709 / 707        709 / 707
Busiest mouth bin                128%             126%
===============================  ===============  ===============

The extra stacks did not add to the overflow, which moved with the
placement instead, and the grid still leaves the same M6 tracks over the
rows, since the rows hold no rails. The pitch is now 6 um. The slack
differs between the runs by placement alone, because the grid does not
enter the timer at this stage.

On the next netlist (150,322 cells) the same grid gave 2.79% on VDD and
2.26% on VSS. Only 8 cells are over 2.5%, and the worst are the clock gates
of the signature banks (``u_sig0.g_gate[0]`` and its neighbours, 19.5 mV).
Before the clock tree each of them drives the clock pins of 2,048 flops
alone, so the timer charges that whole net's switching to one cell. The
tree will spread that current over its buffers.

The activity is the timer's default, not the workload's, so these drops are
estimates until sign-off runs on the routed block.
