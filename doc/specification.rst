Write-set block specification
=============================

The block ``vsb`` holds the speculative vector stores of one of the
accelerator's 64 vector cores, which runs its code in chunks. Every store of a
chunk is buffered in a 32 KB write set and forwarded to later loads, and every
line that the chunk reads or writes is recorded in a read or a write
signature. A closed chunk sends both signatures to the directory modules as a
commit request. On success it drains its lines to L2, and on a conflict with
another core it is aborted and cleared in one cycle. The block is one flat
level in ASAP7 at 900 ps (1.11 GHz), with about 86,000 cells (an estimate
until the first synthesis) and 32 SRAM macros. Ports, flits and registers are
defined in the interface specification, which you should keep at hand.

Write set
---------

The write set has four banks, selected by address bits [7:6]. Each bank has
two ways of 64 lines, and each line holds 64 bytes, so the write set holds 4 x
2 x 64 = 512 lines of 64 bytes, which is 32 KB.

==============  ========  =================================================
Field           Bits      Use
==============  ========  =================================================
byte in line    [5:0]     position in the byte mask
bank            [7:6]     one of four banks
set             [13:8]    one of 64 lines in each way
tag             [39:14]   26 bits, held in the tag macro
line address    [39:6]    34 bits, hashed into the signatures
==============  ========  =================================================

Each bank-way has four macros, so the block has 32.

=====================  =====  ==============  ==========================================
Macro                  Count  Size (um)       Content
=====================  =====  ==============  ==========================================
``fakeram7_64x256``    16     33.25 x 46.80   line data, low and high 256 bits
``fakeram7_64x28``     8      14.63 x 6.00    26-bit tag and two spare bits
``fakeregfile_64x64``  8      8.36 x 28.00    byte-valid bits, written with a mask
=====================  =====  ==============  ==========================================

The macro area is 16 x 1,556.1 + 8 x 87.8 + 8 x 234.1 = 24,897.6 + 702.2 +
1,872.6 = 27,472 um2. The line macros have no write mask, so a partial store
into a line that is already held reads the line, merges the new bytes and
writes the whole line back. The byte-valid macro has a write mask and both its
ports on ``clk``. The two state bits of the tag macro are written with a one and
the owning slot and never read, because the state of a line must be cleared in one cycle and
therefore lives in flip-flops.

Each of the 512 lines has a valid flip-flop and an owner flip-flop that names
its slot. A way is free when its valid flip-flop is clear. All three macros
come with a typical Liberty view only (218 ps clock to output, 50 ps setup and
hold). Sign-off derates them by 10%, to 240 ps and 55 ps, and the figures
below that rest on them are estimates.

Signatures and hashes
---------------------

A signature is a partitioned Bloom filter of four hash banks of ``SIG_BITS``
bits. Hash bank *b* has a separate H3 hash of the 34-bit line address, in
which index bit *j* is the parity of the address ANDed with a 34-bit seed row.
An index has log2(``SIG_BITS``) bits, so the seeds take 4 x 9 x 34 = 1,224
bits at 512 (1,088 at 256 and 952 at 128). The block keeps a shadow and an
active copy of the seeds (2,448 flip-flops at 512). A seed copy, whose command
is given in the interface specification, takes effect in the first cycle in
which the older slot is free and the running chunk is empty, with clear
signatures and no load or store in the pipelines. One slot always runs, so
this is what both slots being free means for the copy.

Each of the two slots has a read and a write signature, so the block holds 2 x
2 x 4 x 512 = 8,192 signature flip-flops. They are flip-flops, not macros,
because an incoming signature is intersected with all of them in one cycle.
They are built as four hash-bank blocks, each with both slots' bits of its
hash bank, insert decoders, 512-way selects and intersection logic.

A load inserts its line into the running chunk's read signature in E3, and a
store into its write signature. A line is in a signature when its bit is set
in all four hash banks, and two signatures meet when some bit is set in both
in every hash bank.

Size setting and false aborts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SIG_BITS`` was planned at 512, and the specification accepts 128, 256 and
512. It is set once, after the first synthesis, to the accepted value whose
cell count comes nearest to 86,000. The first synthesis of the full RTL gave
146,667 cells at 512, 112,555 at 256 and 99,964 at 128 (see the run record
First synthesis of the full RTL), so ``SIG_BITS`` is 128. The value at 512 is
also beyond the about 110,000 cells that one sign-off run fits on this
machine. Throughput does not depend on it. The commit request shrinks with
it, and so do the abort's flash clear (2,560 flip-flops at 128) and the
commit unit's copy of the sending chunk's two signatures (2 x 4 x
``SIG_BITS``, 1,024 flip-flops at 128).

The planned size stays about 86,000 cells, an estimate made before the RTL.
Synthesis at ``SIG_BITS`` 128 gives 107,211 cells. The specification's limits
allow at most 172,000 cells, twice the planned size, because synthesis
settings alone move the count by about half.

A smaller value raises only the false-abort rate. After *n* distinct lines are
inserted into an *m*-bit hash bank, a given bit is set with probability 1 -
e^(-n/m). A line that the chunk never touched passes one hash bank with that
probability, and passes the four-bank AND with its fourth power. This is the
chance that a line snoop aborts the chunk falsely.

===========  ====================  ====================  ====================
*n* lines    *m* = 128             *m* = 256             *m* = 512
===========  ====================  ====================  ====================
64           0.393, AND 0.024      0.221, AND 0.0024     0.118, AND 0.00019
256          0.865, AND 0.56       0.632, AND 0.16       0.393, AND 0.024
512          0.982, AND 0.93       0.865, AND 0.56       0.632, AND 0.16
===========  ====================  ====================  ====================

An incoming signature is a whole set, not one line, so its false-meet rate is
much higher. With *n* lines in each of the two signatures, a hash bank meets
falsely with probability about 1 - (1 - p^2)^m, where p = 1 - e^(-n/m). For
all four hash banks this is 0.022 at *n* = 16 and 0.52 at *n* = 32 when *m* =
512, and 0.48 at *n* = 16 when *m* = 128. These are estimates for uniform
hashes. The bench's abort counters give the measured rate for its workload.

Chunks and slot states
----------------------

A slot holds one chunk. Its state is one of the following, with the codes that
the status register reads.

=====  ============  ===========================================================
Code   State         The chunk
=====  ============  ===========================================================
0      free          holds nothing
1      running       takes the core's loads and stores
2      waiting       is closed, and its commit request has not started
3      sending       is sending its commit request
4      pending       has sent its request and waits for the result
5      draining      has committed and sends its lines to L2
=====  ============  ===========================================================

Exactly one slot runs at any time. After a core-domain reset slot 0 runs and
slot 1 is free. The core closes the running chunk with a store-port transfer
that has ``st_commit`` set, which it may present only while
``st_commit_ready`` is high. The running slot then waits, and the free slot
starts running in the next cycle. Every load and store therefore belongs to a
running chunk, and ``st_ready`` never depends on slot state. A request is
marked in E1 with the slot that runs in that cycle and keeps it through the
pipelines, so the closed chunk's last stores still reach their own slot.

The chunk tag is the core number (6 bits, written over the ring) followed by
the two-bit chunk count. The count advances each time a slot starts running,
after a commit transfer, after an abort and after a reset. The directory group
vector has one bit per directory module. It is cleared when a slot starts
running and collects the home of each line that the chunk loads or stores.

Commit protocol
~~~~~~~~~~~~~~~

A waiting chunk starts its commit request when its commit marker has left the
store pipeline's merge station behind its stores, the commit port is between packets, no
acknowledgement or recall is waiting, and its tag is not outstanding. The
request is one header flit and then the write and the read signature, each 4 x
``SIG_BITS`` / 256 flits, so 1 + 2 x 8 = 17 flits at 512 (9 at 256 and 5 at
128). It is the commit.request of the slides "ScalableBulk: Scalable Cache
Coherence for Atomic Blocks in a Lazy Environment" (section "Messages"), and
its flits are defined in the interface specification. A packet once started is
completed, even if its chunk is aborted meanwhile. The commit unit copies the
sending chunk's two signatures in every cycle while the packet is live, and
sends the later flits of an aborted chunk from that copy, which holds the bits
of the abort cycle, because the flash clear empties the slot and a new chunk
can start in it before the packet ends.

The result arrives on the snoop port with the chunk tag. A success moves the
chunk to draining. A failure aborts it together with the running chunk.

The snoop port also brings line snoops and incoming signatures (the bulk
invalidations of other cores' commits), whose conflict rules are given in the
interface specification, section Snoop port. Every incoming signature is
acknowledged on the commit port once it has been tested.

Aborts
~~~~~~

=======================================  =============================  =================================
Conflict                                 Aborted                        Recall sent
=======================================  =============================  =================================
on the running chunk only                the running chunk              none
on a waiting chunk                       that chunk and the running     none, its request has not started
on a sending or pending chunk            that chunk and the running     yes
on a draining chunk                      nothing, it has committed      none
commit failure for its pending chunk     that chunk and the running     none, its result has returned
store finds no way left (overflow)       the store's chunk and the      none, its request has not started
                                         running
line snoop waited 16 cycles (timeout)    as for the line snoop          as for the line snoop
store refused or held (timeout)          as for an overflow             as for an overflow
=======================================  =============================  =================================

A recall names the tag of a chunk whose commit request had started. It rides
in the acknowledgement when the abort was caused by an incoming signature, and
otherwise goes as its own recall packet (type 5). This is the commit.recall of
the ScalableBulk slides (section "Messages"), which also ride on the
acknowledgement there. Acknowledgements and recalls go out between packets and
ahead of a waiting commit request. They wait in one queue of four entries,
and ``sn_ready`` falls while it holds two entries or more.

The slot of an aborted running chunk starts running a new chunk with a new
tag, and the slot of an aborted older chunk is freed. The abort cause, tag and
epoch are reported as the interface specification gives them. The store
unit's overflow and timeout requests are held until a cycle in which the snoop
unit decides no abort and tests no incoming signature, and a request whose
chunk a snoop-port abort clears first is dropped. Requests held together are
decided as one abort, with cause ``overflow`` if one of them is an overflow,
and the epoch advances once.

Outstanding tags
~~~~~~~~~~~~~~~~

The two-bit count lets a tag come round again while the directories still hold
a request that carries it, for example after a recall. The block keeps one
outstanding flag per count value. The flag is set when the request's header
flit is sent and cleared when a result with that tag is taken, so a recalled
request stays outstanding until its result returns. A waiting chunk whose tag
is outstanding does not start its request.

A result is matched to the request that made its tag outstanding. When that
request's chunk is still sending or pending, the result decides it. When the
chunk was aborted meanwhile, the result is dropped and counted as a stale
result. A result whose tag is not outstanding is dropped and counted the same
way. A core-domain reset clears all flags.

Epochs
~~~~~~

Stores and loads carry the core's chunk epoch, 4 bits wide. The block keeps
its own epoch, compares each request's epoch with it for equality in E1, and
drops a request whose epoch differs. The block advances its epoch (modulo 16)
with every abort it reports and outputs the new value on ``abort_epoch``. The
core adopts the latest ``abort_epoch`` when it restarts. After a core-domain
reset the block reports an abort with cause ``reset`` and epoch 0 before it
accepts any store.

Four bits cannot wrap between a stale request and the block. Every abort
includes the running chunk, so after an abort the only chunk that can be
aborted without a new request is an older one that is still waiting, sending
or pending. A third abort needs a request that carries the block's current
epoch, which the core sends only after it has seen that epoch. The block's
epoch is thus at most two ahead of the epoch of any request still in flight
(two aborts in quick succession, for example a line snoop on the running chunk
and then a failure of the pending one), and a stale epoch differs from the
current one by 1 or 2 modulo 16. Two bits would suffice for this argument, and
the other two are margin.

Recall rules
~~~~~~~~~~~~

Every abort of a chunk whose commit request has started sends one recall. The
exceptions are an abort by the chunk's own failure result, which has already
ended the request, and a core-domain reset, which resets the commit link
instead. Every commit request still receives one result, also after a recall,
and its tag stays outstanding until then.

Units
-----

======================  =====================================================================
Unit                    Contains
======================  =====================================================================
store insert            store port, write-signature insert, lookup, read-merge-write, allocation
load forwarding         load port, read-signature insert, write-signature check, tag compare,
                        return buses and output registers
snoop and abort         snoop port, signature checks, tag confirm, signature collection and
                        intersection, abort decision and flash clear
commit and drain        slot states, outstanding tags, commit flits, acknowledgements and
                        recalls, drain of lines to L2
register-ring node      ring packets, seeds, core number, counters, crossing to ``clk``
bank (four)             macro ports and their priority, lookup compare, write buffer,
                        bank-side registers
hash-bank block (four)  signature bits of both slots, inserts, selects, intersection
======================  =====================================================================

Pipelines
---------

Stations are counted from the cycle in which a request is on its port, which
is E1. The row of a station says what is registered, or captured by a macro,
at the end of that cycle. Every output is driven by a register.

=======  ===============================  ===============================  ============================
Station  Load                             Store                            Snoop
=======  ===============================  ===============================  ============================
E1       port registers, west, epoch      port registers, west, epoch      port registers, east
         check                            check, hash index
E2       hash index, tag and byte-valid   write-signature check            hash index, or the flit
         macros of both valid ways read                                    into the collection
                                                                           registers
E3       write-signature hit, read        write-signature insert, a hit    read and write hits of
         insert, tag compare, hit way's   reads the tags of the valid      both slots, tags read on
         line macros read                 ways, the tag is written into    a write hit, whole-
                                          the first free way, a miss in    signature test
                                          both slots allocates that way
E4       bank data on the way's return    tag compare, allocation or       tag confirm
         bus into the west registers      copy, line read for a partial
                                          mask
E5       ``ld_data``, ``ld_hit``          merge into the bank's write      abort decided and slots
         registers at the west edge       buffer                           cleared, result applied,
                                                                           abort port registers
=======  ===============================  ===============================  ============================

The load's answer is on the pins in the cycle after E5, five cycles after its
address, from every bank. No spare station is left for the farthest bank, and
a load never waits. Stores and snoops can wait at a station, as described
below. ``st_ready`` and ``sn_ready`` are registered, so each falls one cycle
after its pipeline stalls, and the transfer taken in that cycle waits in a
one-entry register at E1.

A load's line macros are enabled in E3 only when the load hits a write
signature and a tag, both in the same cycle. A snoop-port transfer takes
effect in its E5, so transfers act in the order they are taken.

Macro ports and priority
~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has one port, except the byte-valid macro, which has one read and
one write port. Each way of a bank has separate macros, and requests on
different banks never meet.

================  ==========================================================================
Port              Users, highest priority first
================  ==========================================================================
tag               load (E2, valid ways only), store (E3, reads the valid ways on a
                  write-signature hit and writes its tag into the first free way), snoop
                  (E3, on a write hit), write buffer (tag write), drain (tag read)
line, both        load (E3, hit way), store (E4, partial mask or copy), write buffer (line
                  write), drain (line read)
byte-valid read   load (E2), store (E4, copy only), drain
byte-valid write  write buffer only
================  ==========================================================================

A store at E3 uses its bank's two tag ports at once. When its write
signature hits, it reads the ways that are valid in its set. In the same
cycle it writes its own tag into the first free way, the way it allocates if
the line is not held. No lookup reads a free way, so the write costs no other
request a cycle, and a tag left in a way that the store does not take is
never matched, because the way stays invalid. The tag read and the tag write
of a store therefore take one cycle together, whether the signature hits or
not. The store gives the write to the write buffer instead when a load, the
drain or a buffered tag write has the port, when a lookup at the compare
station is in the same set, or when the way that it allocates in the end is
another one.

The drain leaves a bank's ports to a store that reads tags there, and takes
them first in the cycle after one in which it issued no line because of such a
store. It goes ahead of snoops and of the compare station, and skips one cycle
after it has held back one of them, so that neither starves. A store or a
snoop that loses a port waits one cycle and asks again. Because a load stream
can hold a bank's ports in every cycle, both give up after 16 lost cycles
(``TAG_WAIT_LIMIT``). A snoop that has waited 16 cycles for a tag port aborts
the chunks whose write signature it hit, without the tag confirm, with cause
``timeout``. This is always safe. A store that hit its write signature counts
the cycles in which it was refused its tag read in E3, or in E4 its line read
for a partial mask, with the byte-valid read for a copy. On the 16th refusal
it leaves its station without applying its bytes, and its chunk is aborted
with cause ``timeout``. Cycles in which it waits for the compare station are
not counted.

Buffered writes take only cycles in which no lookup wants the port. A load
stream that stays on one bank therefore holds back that bank's drain and
buffered writes while it lasts, and with them a store that waits in E3 or E4
for a way that the older chunk holds, or in E4 for write-buffer room. Such a
store counts, on a second counter, the cycles in which a load held back what
it waits for. The bank flags a cycle in which a load's tag or line read, or
its set, kept a buffered write from retiring and none retired, and a cycle in
which the drain held a credit and had a candidate line but claimed no port
because a load read that way. The flags are registered, so the store counts
the bank's state of the cycle before. The count starts again whenever the bank
retires a buffered write or issues a drain line. On the 16th counted cycle the
store leaves its station without applying its bytes, and its chunk is aborted
with cause ``timeout``. A wait for the partners, such as an older chunk that
waits for its result or a drain without credit, is not counted, so a slow
partner lowers the store rate and loses nothing.

Write buffer and lookup compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a write buffer of two entries. An entry holds the set, the way,
the slot, the tag write of a store that could not write its tag in E3, the
merged 512-bit line and the byte-valid write with its mask. A store whose bank
buffer is full waits in E4. Entries retire to the macros in cycles in which
their ports are free, oldest first.

The valid and owner flip-flops of a way are set when the way is allocated in
E3 or E4, long before its bytes reach the macros. Every lookup (load, store
and snoop) therefore compares its set and tag with the older stores of its
bank that are still in a store station or in the write buffer, and takes the
newest bytes from them, with the youngest store's masked bytes applied last. A
store's bytes are known from E1, so this compare does not wait for its merge.

While a tag write for a set and way is pending in a store station or the write
buffer, the macro's tag match for that set and way is suppressed in every
lookup and the buffered tag is used instead. Without this, a newly allocated
way would still match the old line's tag in the macro.

Allocation, copy on write and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A store whose line misses both slots' write signatures in E3 cannot be held,
so it allocates a free way at once, the way whose tag it writes in that cycle.
A store that hits a write signature reads the tags of the valid ways in E3 and
decides in E4:

* A line of the running chunk takes the store's bytes. With a partial mask
  the line is read in E4 and merged in E5, and with a full mask it is
  overwritten.
* A line held only by the older chunk is copied. The store reads the older
  line and its byte-valid word in E4, and writes the merged line with the
  byte-valid bits ORed into a free way of the running chunk. The older chunk
  keeps its own line and drains only its own bytes.
* No line allocates a free way, as on a signature miss.

A free way is taken in order, way 0 first. A newly allocated way has its whole
byte-valid word written, with the store's mask as the data, so that the bits
of the way's previous line are cleared. Allocation decisions for one bank and
set are made in store order, and a younger store to the same set waits in E3
until the older store's allocation is decided.

When both ways of the set hold lines of the running chunk and neither is the
store's line, the running chunk is aborted with cause ``overflow``. When the
set has no free way and one of its ways holds a line of the older chunk, the
store waits in E4 until that chunk drains the line or is aborted. Loads,
snoops and the drain go on meanwhile.

A lookup that hits both ways takes the running chunk's way.

Drain
~~~~~

A draining slot sends each of its lines once, at most one per cycle, while it
holds a drain credit, and it claims a bank's ports only while it holds one, so
that a drain that waits for L2 leaves them to the write buffer. The drain
reads a line's two line macros, its tag and its byte-valid word in one cycle
in which those ports are free, and clears the line's valid flip-flop in that
cycle. It visits banks in turn and skips a bank whose ports are busy. It stays
off any way that a store has taken and not yet written, in a store station or
the write buffer, so that it never sends a line whose last bytes are still on
their way. The slot is free from the cycle after its last line is on the drain
port, and not before its commit request is complete.

Abort and flash clear
~~~~~~~~~~~~~~~~~~~~~

An abort is decided in one cycle, and at the end of that cycle the aborted
slots' signature bits and the valid flip-flops of their lines are cleared. At
512 that is up to 8,192 signature bits plus 512 valid bits, 8,704 flip-flops,
driven from one decision across the whole band. This is one of the two paths
that must close in one cycle. Owner flip-flops and group vectors need no
clear, because a line without its valid bit is free and a group vector is
cleared when its slot starts.

In the same cycle all loads and stores still in the pipelines are dropped
(every abort includes the running chunk), and write-buffer entries of the
aborted slots are cancelled, so that a late write never lands in a way that
has been allocated again. A snoop in E3 or E4 loses the hits that it found on
the aborted slots. A dropped load still answers in its cycle, with no hit.

Incoming signatures
~~~~~~~~~~~~~~~~~~~

An incoming signature arrives as 8 flits at 512, at most one per cycle, with
one tag. Each flit is written into a set of collection registers in its E2,
which hold the whole signature (2,048 flip-flops at 512). In the cycle after
the last flit's E2, all four hash banks of the held signature are intersected
with both slots' read and write signatures, and the abort is decided two
cycles later.

Let the last flit be on the port in cycle *s*. The slot signatures that are
intersected in cycle *s* + 2 hold all loads presented up to *s* - 1, because a
load inserts at the end of its E3. The load presented in cycle *s* reaches its
insert station in *s* + 2. It is tested against the held signature there, with
the same selects as a line test, and its result joins the abort decision in
*s* + 4. Stores at their insert station in *s* + 2 are tested the same way.
Loads presented from *s* + 1 on are not tested, unless the last flit waits at
E1 behind a line snoop that waits for a tag port. These cycles then move later
by that wait, and the loads presented meanwhile are tested too. The held
signature stays in its registers until the next signature's first flit.

Throughput and credits
~~~~~~~~~~~~~~~~~~~~~~

Each cycle the block takes one store, one load and one snoop on different
banks. A store takes one cycle whether its write signature hits or not, so a
smaller ``SIG_BITS`` raises only the false-abort rate. One 64-byte line per
cycle at 1.11 GHz is 64 B x 1.11 GHz = 71.1 GB/s on each port, and the drain
moves one line per cycle at the same rate while loads and snoops go on.
Partial stores into lines that are already held read and then write the line
macros, so a stream of them on one bank runs at one store per two cycles.

The commit and drain links start with 8 credits each. A credit pulse in cycle
*P* lets a flit onto the commit port in *P* + 2 and a line onto the drain port
in *P* + 3. Eight credits keep one flit per cycle going while the partner
returns each credit within 5 cycles of taking its flit. A slower partner lowers
the rate but loses nothing.

Clocks, resets and modes
------------------------

The core clock ``clk`` (0.90 ns) runs everything but the ring node, which runs
on ``ring_clk`` (4.00 ns, asynchronous to ``clk``). The modes are ``func`` and
``shift``, and in shift mode both clocks run at 10 ns. Each reset pin passes
through a two-flop synchronizer in its own domain, and the flip-flops use
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.
The ring node crosses into ``clk`` by a request and acknowledge handshake
through two-flop synchronizers, with address and data held stable until the
acknowledge returns. SRAMs, clock gates and synchronizers are used only
through wrappers.

A reset of the core domain alone (``rst_n``) frees both slots, clears all
signatures, valid bits, outstanding flags, counters, pipeline stations and
write buffers, and sets the epoch to 0 and both credit counts to 8, so no
partial packet survives it. The seeds and the core number keep their values.
While it lasts, no store, snoop or credit is taken, loads return no hit and
insert nothing, and ring accesses to registers complete at once with the error
flag. After it the block reports the abort with cause ``reset``, and the chunk
count advances by one in the cycle of that report. The commit and drain links
reset with the core domain, so their partners must reset with it.

A reset of the ring domain alone (``ring_rst_n``) resets the ring node. While
it lasts, ``ring_out_valid`` is low and ``ring_in`` is ignored, and the core
domain keeps running with its seeds. A packet that was half received is lost.
A request that was already crossing to ``clk`` may still complete in the core
domain, but its response is lost. After the reset the node waits for the
acknowledge to return to zero before it starts another request.

No port accepts a transfer while the logic behind it is in reset. The
interface specification, section Clocks and resets, gives the exact cycles.

Test
----

Every flip-flop is a scan flip-flop after the floorplan, and the chains are
stitched by location after the first global placement. There are 32 chains.
Chains 0 to 30 hold the core domain and are balanced in length, and chain 31
holds the ring domain, because a chain never crosses a clock domain. The scan
ports are ``scan_en``, ``scan_in[31:0]`` and ``scan_out[31:0]``, and shift
runs at 100 MHz on both clocks. The macros are not in the chains.

Clock gates are ASAP7 ICG cells behind a wrapper, with their test enable on
``scan_en``, so gated registers shift. They gate each hash-bank block's slot
arrays, the wide pipeline registers, the write buffers, the seed registers and
the commit unit's copy of the sending chunk's signatures, whose gate is
enabled while a packet is live. The store stations' data and the active seeds
have one gate for each 64 bits, so that the tree can clock each gate beside
its own registers.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of about 2:1 with its long side east-west, first
360 x 180 um. Its width follows from the macro rows. Eight line macros take 8
x 33.25 = 266 um, four channels of about 18.5 um take 74 um, and a 10 um
margin at each end for port logic gives 266 + 74 + 20 = 360 um.

The outline was fixed at RTL freeze at 371.25 x 185.76 um, so that the cells
took 63% of the area that macros and halos leave. The floorplan now takes it
from the settings and shares its width between the line macros, the spine and
the channels. The keep-outs at 18.5 um channels are the two macro
rows with their 1 um halo, 2 x 342 x 47.8 = 32,700 um2, and the eight groups
at the channel mouths (tag and byte-valid macros with halo, and the mouth
between them), 8 x 899 = 7,190 um2. That leaves 64,800 - 39,890 = 24,910 um2,
which holds 15,690 um2 of cells at 63%, about 0.18 um2 per cell at 86,000
cells. The floorplan script measures the synthesized cells with each flip-flop
at its scan twin's area, widened the channels until the outline reached 2:1
at 63%, and reported the result. The first synthesis gave the figure (see
runs/). That sizing counted the byte-valid macros at the mouths, where they
no longer stand. The rows now run to the die's west and east edges, without
the end margins, so each channel is (371.25 - 266 - 8) / 4 = 24.31 um wide.
Signals use M1 to M7, and M8 and M9 carry power.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

The line macros stand in two rows, way 0 along the north edge and way 1 along
the south edge. Banks are columns, bank 0 at the west and bank 3 at the east.
In each bank-way the two line macros stand side by side, the western one
mirrored, so that both pin edges face a channel at the column's center. The
rows are flipped so that the read data pins (``rd_out``) face the band between
the rows.

A line macro has 521 signal pins on M4 along its 46.8 um pin edge (256 read
data, 256 write data, 6 address, enable, write enable and clock), so a channel
takes the 1,042 pins of its pair. On each side that is 521 pins on 46.8 /
0.048 = 975 M4 tracks, one pin on each 1.9 tracks. All nets leave through the
channel's mouth, on the vertical layers M3 (36 nm pitch), M5 (48 nm) and M7
(64 nm), which give 27.8 + 20.8 + 15.6 = 64.2 tracks per um. At full use 1,042
nets need 16.2 um, and an 18.5 um channel gives 1,188 tracks. Escapes on M5
and M7 over the macros' pin edges relieve the channel, which is kept free of
cells as part of the macro halo. The congestion map of the first global route
sets the final width.

The tag macro (14.63 x 6 um) of each bank-way stands beside the channel's
mouth at the band edge, never across it, with its pins toward its bank logic,
0.9 um off the line macro so that its corner pin can be reached and its M8
straps keep the kit's 1 um from the line macro's outer strap. A macro across
the mouth would close M1 to M4 there and leave only M5 and M7, 385 + 289 = 674
tracks at 18.5 um, for 1,042 nets.

The byte-valid macro (8.36 x 28 um) stands upright in the channel's outer end,
at the die's edge, with its 208 pins facing west. Beside it the channel keeps
8.9 um on its pin side and 7.0 um on the other. Along its 28 um those take the
pins of the line macros beside it, 1,042 x 28 / 46.8 = 623, and its own 208,
831 nets on 15.95 x 64.2 = 1,024 tracks (81%), and at the mouth the 1,250 nets
of all three take 80% of the channel's 1,561 tracks. The floorplan script
checks both figures. The macro first stood beside the mouth and reached 28 um
into the 92 um band, and with the north and south ones on alternate sides of
their channels every east-west net had to pass the 36 um between their tips.
Laid flat along the rows, its pins shared one M4 track 96 nm apart, which the
router could not reach cleanly (runs/valid_macros_flat.rst). In the channel
neither happens (runs/valid_macros_in_channels.rst). Its read path is longer
by the 19 to 47 um from the channel's outer end to the band.

Band
~~~~

The band between the rows (about 84 um high) holds three stripes. Along each
macro row runs that way's bank logic. The return bus runs west through the
banks, one 512-bit bus that each bank joins with the answer of its hit way, so
that the two ways' data never both cross a column edge. The middle stripe holds the
four hash-bank blocks, the hash units and seeds near the center, and the chunk
control. The west end holds the store, load and abort port registers and the
load return and output registers, and the east end holds the snoop, commit and
drain port logic. Store data enters from the west and drain data leaves to the
east, both across the band on M4 and M6. The ring node stands near the north
edge at the center, with its pins above it.

Pins
~~~~

West and east pins use the horizontal layers M4 (48 nm) and M6 (64 nm), and
north and south pins use M5 (48 nm) and M7 (64 nm), with a pin on every second
track at most.

======  =====  ======================================  ===================================
Edge    Pins   Interfaces                              Sites on every second track
======  =====  ======================================  ===================================
west    1,325  store 624, load 685, abort 16           180 um: 1,875 M4 + 1,406 M6 = 3,281
east    1,184  snoop 308, commit 258, drain 618        180 um: 3,281, as on the west
north   38     ring 34, ``ring_clk``, ``ring_rst_n``,  40 um span: 416 M5 + 312 M7 = 728
               scan chain 31
south   65     ``clk``, ``rst_n``, ``scan_en``, scan   120 um span: 1,250 M5 + 937 M7 = 2,187
               chains 0 to 30
======  =====  ======================================  ===================================

The west edge uses 40% of its sites. The load pins stand in the band's span of
the west edge, in the load unit's lane order from south to north (given in the
interface specification), and take 685 of the span's 1,538 sites. The store
and abort pins stand in front of the two rows, split between them. Their nets
reach the band through the 10 um strip west of the rows, which has 277 + 208 +
156 = 641 vertical tracks on M3, M5 and M7 for about 320 nets on each side. On
the east edge the snoop and commit pins stand in the band's span, and the
drain pins in front of the rows, the low half of the line south and the high
half north.

The layout does not follow this plan. Laid out this way the block routed with
twice the violations of the flow's own pin order, which puts the store and
abort pins north of the load pins in the band's span, every pin on a track of
its own, and chain 31 with the other chains in the spine on the south edge
(runs/pins_and_mouths_trials.rst).

Power grid
~~~~~~~~~~

The grid has rails on M1 and M2, straps on M8 and M9, and via stacks between
them that also reach the macros' M4 supply pins. Over the macro rows the
stacks are single-cut and on track, at a few points near each macro's back
edge. Wide landing pads on M6 would take the tracks that the band's
east-west buses spill onto over the rows. A row is 46.8 / 0.064 = 731 M6 tracks
high. The single-cut stacks leave about 670 of them free, where wide pads left
426 to 487. The global route with the grid in gives the real M6 use over the
rows (see runs/).

Static IR drop must stay within 2.5% on each rail, 17.5 mV of the 0.70 V
supply. The macros' share uses 2.0 mW per 64x256, 0.4 mW per 64x28 and 0.6 mW
per 64x64 at full load, 16 x 2.0 + 8 x 0.4 + 8 x 0.6 = 40 mW in all (57 mA),
of which a bank-way's four macros draw 5.0 mW through the stacks at their back
edges. These powers are estimates. The cells' power comes from the activity of
the workload run. In a hierarchy the limit is shared between the levels,
because their drops add. The block is one flat level and is signed off with
the whole 2.5% from its own straps, and the chip must budget its grid above
the block's straps on top of it.

Macro hold
~~~~~~~~~~

The macros need 55 ps of hold on each input after derating, against about 33
ps of clock to output of a fast-corner flip-flop. With 8 ps of hold
uncertainty that is 33 - 55 - 8 = -30 ps, which would take 3 to 5 hold buffers
on each of the 5,648 macro inputs (16 x 264 + 8 x 36 + 8 x 142). The macros'
clock pins are therefore balanced 40 ps ahead of the registers that drive
them, which turns the margin into +10 ps before OCV on the unshared clock
branches. The clock tree must keep those branches short, and hold buffers
repair the rest. The early clock costs the paths into the macros 40 ps and
gives the paths out of them 40 ps. Both figures rest on the macros' typical
model and are estimates. The clock-tree run reports the hold buffers at macro
inputs (see runs/).

Load path timing budget
-----------------------

The load address must reach forwarded data in five cycles from every bank, and
the farthest bank sets the budget. A register-to-register path has 900 - 27 =
873 ps. A port path has 900 - 585 - 27 = 288 ps inside the block, because the
load unit merges with L1 data in the same cycle. A path into a macro also
loses the macro's derated 55 ps setup and the 40 ps of its early clock, so it
has 778 ps, and a path out of a macro starts 40 ps early. The estimates below
are for the farthest bank before any layout, at the slow corner with 5% OCV
and the SRAM's derated 240 ps clock to output. All of them are estimates.

=========================================================  ========  =========  ======
Path                                                       Estimate  Available  Margin
=========================================================  ========  =========  ======
load pin to E1 register                                    90        288        198
E1 register to the bank's tag macro                        350       778        428
E1 register through the hash to the index register         430       873        443
index register, 512-way select and four-bank AND to the    720       778        58
line macro's enable
line macro through the return bus to the west register     600       913        313
E5 register to load pin                                    110       288        178
=========================================================  ========  =========  ======

The select path has the least margin. It and the abort's flash clear, whose
fan-out reaches 8,704 flip-flops across the band, are the two paths fixed to
one cycle. The routed design's worst slack per bank on bank-to-load-port paths
and the bench's forward latency per bank are reported in runs/.

Decisions
---------

The second design review settled six cases, and each rule is stated above
where it applies:

* A pending tag write suppresses the macro's tag match (Write buffer and
  lookup compare).
* An abort of a chunk whose request has started sends a recall (Aborts).
* Every abort reports the new epoch, and a reset reports epoch 0 (Epochs).
* An incoming signature is tested whole, with the late load (Incoming
  signatures).
* A tag stays outstanding until its result (Outstanding tags).
* Allocation for a bank and set follows store order (Allocation, copy on
  write and overflow).

The protocol and pipeline models (see Protocol models) added these rules:

* A commit result decides only a sending or pending chunk. A result for the
  tag of a waiting chunk belongs to an earlier request and is dropped.
* An abort by the chunk's own commit failure, or by a reset, sends no recall.
* Every new running chunk takes the next chunk count, after a commit and after
  an abort, so a restarted chunk has a new tag.
* Acknowledgements and recalls wait for the packet in progress and go ahead
  of a waiting request, so a recall always follows its request on the link.
* A lookup compares with every store taken before it, by age, including one
  held in E3, and a way whose allocation is still ahead of the lookup answers
  only through those stores.
* An abort drops the aborted chunks' write-buffer entries.
* Bytes copied from the older chunk stay in the running chunk after the older
  one drains, and the running chunk drains them again. This is correct only
  if the directories grant no conflicting commit of such a line before this
  block has drained it, which the system must guarantee.

The RTL settled these points that the interface leaves to the design:

* The reset abort is reported 3 cycles after ``rst_n`` rises, and
  ``st_ready`` and ``sn_ready`` rise one cycle later.
* A load whose chunk is aborted while it is in flight returns no hit.
* Overflow and timeout aborts of the store unit give way to the snoop
  unit's decisions (Aborts).
* The tag macro's two state bits hold a one and the owning slot. They are
  written but never read.
* The drain skips a set that a store not yet past its lookup will write, so
  a copy on write still finds the older line.

The timing work on the store, allocation and drain paths set these rules of
the pipeline:

* The store's hash is taken at the port (E1). The head of the store queue
  checks the write signature a cycle ahead of the signature station and
  counts an insert in flight when the indices match.
* The valid and owner flip-flops of a way allocated at the signature, compare
  or merge station are set at the end of the following cycle. Every lookup
  sees the way through those stations until then.
* The write buffer offers one entry a cycle, chosen in the cycle before. The
  choice stays on the oldest entry and moves when the other entry could
  retire and the offered one could not. A merge into a retiring entry keeps
  the entry, so the line is written again.
* A partial store at the compare station reads the lines and byte-valid words
  of every valid way whenever their ports are free, and moves on only in a
  cycle in which its source way was read.
* The drain's claim yields to any buffered write of its way, and only the
  line that it issues is left out of the next search.
* A store writes its tag in E3 only in a cycle without a buffered tag write,
  because both ways take their write data from one bus, which the retire
  decision of that cycle selects.
* The drain gives way to a store that needs the tags at the signature station
  by a term of registers only (the store's signature result and the compare
  station's state of the cycle before), so that the claim does not wait on
  the store's grant.
* Stale-request events reach the counters one cycle later.
