Cells in the pin channels, decided against
==========================================

The pin channels between the line macros hold no cells, about 7,600 um2 in
all, while the band is at 72.6% after routing. The question was whether each
line macro's own registers belong in its channel, next to its pins. It was
decided from the data flow and the channels' routing, without a layout run.

Each channel takes the pins of two line macros (``fakeram7_64x256``): 256
data in, 256 data out, six address bits, chip enable, write enable and the
clock, so 1,042 pins. The channel is 20.3 um wide, which gives 1,302 vertical
tracks on M3, M5 and M7, and 80% of them (``channel_track_use``) is what the
floorplan sized it for. On the calibrated global route of the layout of
commit 348ea5d the busiest bin of each channel uses 66% to 99% of its tracks, and seven of the eight channels 81% or more
(``make global_route``, congestion report).

No line macro has registers of its own. In ``vsb_bank`` the write data of both
ways is the write buffer's entry under retirement (``wb_data[retire_idx]``),
so one register set feeds the north and the south macro of a bank at once,
and it belongs in the band between them. The read data of each way
(``line_rdata``) goes to three places in the band: the merge source of the
store pipeline, the load return and the drain. A register beside the pins
would add a cycle to the load path, which the five-cycle bound does not
allow, and would move no wire out of the channel, since every pin still
needs its own track to the band.

Cells placed in the channels would add their own rails, taps, clock and scan
wires to tracks that the pins already use at up to 99%, so the channels stay
under hard blockages, as the floorplan check requires.
