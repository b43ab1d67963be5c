Interface
=========

The block ``vsb`` is the write set of one vector core. It takes one store,
one load and one snoop in every cycle, forwards held bytes to loads, detects
conflicts with other cores through Bloom signatures, and commits a closed
chunk by sending its signatures on the commit port and its lines on the drain
port. This page gives what you see at the ports and in the registers, which
is enough to write a model of the block. Sizes depend on ``SIG_BITS``, the
bits in each hash bank of a signature, which is 128 in this design (see the
specification for the choice). With ``K`` = log2(``SIG_BITS``) = 7 index bits,
a signature travels in ``SIG_FLITS`` = 4 x ``SIG_BITS`` / 256 = 2 flits.

Every output is driven by a register. A transfer on a valid/ready port
happens in a cycle in which both are high. ``st_ready`` and ``sn_ready``
never depend on the request presented in the same cycle.

Clocks and resets
-----------------

==================  =====  ========================================================
Port                Dir    Description
==================  =====  ========================================================
``clk``             in     Core clock, 0.90 ns. Every port but the ring is on it.
``rst_n``           in     Core-domain reset, active low, asynchronous pin.
``ring_clk``        in     Ring clock, 4.00 ns, asynchronous to ``clk``.
``ring_rst_n``      in     Ring-domain reset, active low, asynchronous pin.
``scan_en``         in     Scan shift enable. Low in functional mode.
``scan_in[31:0]``   in     Scan chain inputs. Chain 31 holds the ring domain.
``scan_out[31:0]``  out    Scan chain outputs.
==================  =====  ========================================================

Each reset pin passes through a two-flop synchronizer in its own domain. A
reset takes effect two cycles of its clock after the pin falls, so its
registered outputs are low from the third cycle after the pin falls. It ends
two cycles after the pin rises. Hold a reset low for at least four cycles of
its clock.

While the core domain is in reset, ``st_ready``, ``st_commit_ready``,
``sn_ready``, ``cm_valid``, ``dr_valid`` and ``abort_valid`` are low, loads
return no hit and insert nothing, and ring accesses to registers complete with
the error flag. Both slots are freed and every signature and valid bit is
cleared. A core-domain reset clears the counters. The seeds (shadow and
active) and the core number have no reset and keep their values. The chunk
count has no reset either. It advances by one in the cycle of the reset
report, as for every new running chunk. The commit and drain links are reset
with the core domain, so their partners must reset with it. The block leaves
reset with full credits (8 on each link) and no partial packet.

After a core-domain reset the block reports an abort with cause ``reset``
(see `Abort port (west)`_) that carries its epoch, which is 0 after reset.
``abort_valid`` with cause ``reset`` is high 3 cycles after ``rst_n`` rises,
and ``st_ready`` and ``sn_ready`` rise in the cycle after it. A load presented
in the cycle of the report or later is served normally.

While the ring domain is in reset, ``ring_out_valid`` is low and ``ring_in``
is ignored. The core domain keeps running with its seeds. A ring access that
was half received when the ring reset came is lost, and no register changes.
A request that had already crossed into the core domain may still complete
there while its response is lost.

Store port (west)
-----------------

======================  =====  ===================================================
Port                    Dir    Description
======================  =====  ===================================================
``st_valid``            in     A store or commit transfer is presented.
``st_ready``            out    The block takes a transfer in this cycle.
``st_addr[39:0]``       in     Byte address. Bits [5:0] are ignored.
``st_data[511:0]``      in     Line data. Byte ``i`` is ``st_data[8i+7:8i]``.
``st_mask[63:0]``       in     Byte mask. Bit ``i`` writes byte ``i``.
``st_commit``           in     The transfer closes the running chunk.
``st_commit_ready``     out    The other slot is free, so a commit may be presented.
``st_epoch[3:0]``       in     The core's chunk epoch.
======================  =====  ===================================================

Address fields: byte in line [5:0], bank [7:6], set [13:8], tag [39:14]. The
line address is ``st_addr[39:6]``.

A store transfer with ``st_commit`` low writes the masked bytes into the
running chunk. A store with an all-zero mask is taken and changes nothing
but the signatures and the group vector. A transfer with ``st_commit`` high
carries no data: it closes the running chunk, which then waits to commit, and
the free slot starts running a new chunk in the next cycle. The core must
present ``st_commit`` only while ``st_commit_ready`` is high. A transfer whose
``st_epoch`` differs from the block's epoch is taken and dropped, and counts
as a stale request.

The first store of the running chunk to a line that the older chunk holds
copies the older line into a free way of the running chunk, merged with the
new bytes and with the byte-valid bits ORed. The older chunk keeps its own
line and drains only its own bytes.

A store to a set in which both ways hold lines of its own chunk, and neither
is the store's line, aborts its chunk with cause ``overflow``. A store to a
set with no free way, in which a way belongs to the older chunk, waits
(``st_ready`` falls) until that chunk drains the line or is aborted, or until
the time-out below ends the wait. Loads and snoops go on meanwhile.

A store that hits its write signature reads its bank's tags, and with a
partial mask also the line that it merges with, and for a copy that line's
byte-valid word. Loads take these ports first, so a load stream can hold them
in every cycle. A store that has been refused these reads 16 times is dropped
without writing its bytes, and its chunk is aborted with cause ``timeout``.
Cycles in which it waits for the store ahead of it are not counted. When
loads hold the tag port from the cycle *t* in which the store is taken,
``abort_valid`` with cause ``timeout`` is high in *t* + 20 and ``st_ready``
rises in *t* + 20. A store that has its tag read and is refused only its line
read gives *t* + 21.

Loads also go ahead of the bank's write buffer and of the drain. A store that
waits for room in its bank's write buffer, or for a way of the older chunk,
therefore counts the cycles in which a load on its bank keeps a buffered write
from reaching the macros or keeps the drain from a line. The count starts
again whenever the bank writes a buffered line to its macros or drains a line,
and on the 16th counted cycle the store is dropped in the same way, with cause
``timeout``. When a load stream holds the bank in every cycle, ``abort_valid``
is high 18 cycles after the first cycle in which the store waits, so in *t* +
20 for a store taken in *t* that finds no way at the signature station. Cycles
in which the older chunk waits for its result or the drain waits for L2
credits are not counted, so a slow partner lowers the store rate and loses
nothing.

A store of the waiting older chunk that overflows or times out aborts that
chunk and the running chunk. Every figure above holds when no snoop-port
decision delays the abort (see `Abort port (west)`_).

Load port (west)
----------------

=====================  =====  ====================================================
Port                   Dir    Description
=====================  =====  ====================================================
``ld_valid``           in     A load lookup is presented. There is no ready.
``ld_addr[39:0]``      in     Byte address. Bits [5:0] are ignored.
``ld_mask[63:0]``      in     Bytes wanted.
``ld_epoch[3:0]``      in     The core's chunk epoch.
``ld_data[511:0]``     out    Forwarded bytes. Byte ``i`` is ``ld_data[8i+7:8i]``.
``ld_hit[63:0]``       out    Bit ``i`` is set when byte ``i`` is forwarded.
=====================  =====  ====================================================

A load presented in cycle *t* is answered in cycle *t* + 5 on ``ld_data`` and
``ld_hit``, from every bank, whatever else is presented. In every cycle
without an answer ``ld_hit`` and ``ld_data`` are zero. Bytes that are not hit
read zero.

Byte ``i`` is hit when ``ld_mask[i]`` is set and the write set holds byte
``i`` of the line for a live chunk. The value is the newest one written by a
store taken in a cycle before *t*. Where both chunks hold the line, the
running chunk's copy answers. Every load with the current epoch inserts its
line into the running chunk's read signature and sets its group bit, whether
it hits or not. A load whose epoch differs from the block's returns no hit,
inserts nothing and counts as a stale request.

A store taken in the same cycle as a load is not seen by that load. A load
that races the drain of its line may return the older chunk's bytes or no hit
for them. Both are correct, because the drained bytes are in L2 by then.

The pins of ``ld_data`` and ``ld_hit`` stand on the west edge in the load
unit's lane order: for lane ``i`` from south to north, ``ld_data[8i+7:8i]``
and then ``ld_hit[i]``.

Abort port (west)
-----------------

=====================  =====  ====================================================
Port                   Dir    Description
=====================  =====  ====================================================
``abort_valid``        out    One-cycle pulse: chunks were aborted.
``abort_cause[2:0]``   out    Cause, below.
``abort_tag[7:0]``     out    Tag of the oldest chunk aborted.
``abort_epoch[3:0]``   out    The block's epoch after this abort.
=====================  =====  ====================================================

========  ===============  ==================================================
Code      Cause            Raised by
========  ===============  ==================================================
1         ``snoop``        A line snoop hit a chunk's signatures.
2         ``signature``    An incoming signature met a chunk's signature.
3         ``failure``      A commit failure for the pending chunk.
4         ``overflow``     A store found no way left in its chunk.
5         ``timeout``      A line snoop that hit a write signature waited 16
                           cycles for a tag port and aborted without the tag
                           confirm. Reported only when the snoop hit no
                           chunk's read signature. Otherwise the cause is
                           ``snoop``. Also a store that hit its write
                           signature and was refused its reads 16 times, or
                           that loads held 16 counted cycles while it waited
                           for buffer room or for a way of the older chunk
                           (see `Store port (west)`_).
6         ``reset``        A core-domain reset (see `Clocks and resets`_).
========  ===============  ==================================================

The aborted slots' signature bits and the valid bits of their lines are
cleared at the end of the cycle in which the abort is decided, and
``abort_valid`` is high in the next cycle. For an abort from the snoop port
that is 5 cycles after the transfer that causes it (for an incoming signature,
its last flit), later by the cycles in which that transfer or a line snoop
ahead of it waits for a tag port. Every request of those chunks still in the
pipelines is dropped. The block increments its epoch (modulo 16) with each
abort it reports, and ``abort_epoch`` carries the new value. The core adopts
``abort_epoch`` of the latest abort when it restarts, so loads and stores that
it sent before it saw the abort are dropped, and two aborts before one restart
leave both sides on the same epoch. For cause ``reset`` the epoch is 0 and
``abort_tag`` is the tag of the new running chunk.

Two aborts can be decided in consecutive cycles, so ``abort_valid`` can be
high in consecutive cycles. Conflicts decided in the same cycle are reported
as one abort and advance the epoch once. A store's overflow or timeout is
decided in a cycle in which the snoop port decides no abort and tests no
incoming signature, so each such snoop-port decision delays it by one cycle.
It is dropped when a snoop-port abort clears its chunk first. An overflow and
a timeout decided together are reported with cause ``overflow``.

Snoop port (east)
-----------------

====================  =====  =====================================================
Port                  Dir    Description
====================  =====  =====================================================
``sn_valid``          in     A snoop transfer is presented.
``sn_ready``          out    The block takes a transfer in this cycle.
``sn_type[1:0]``      in     0 line snoop, 1 signature flit, 2 commit success,
                             3 commit failure.
``sn_addr[39:0]``     in     Line address of a line snoop. Bits [5:0] ignored.
``sn_tag[7:0]``       in     Chunk tag of a signature, success or failure.
``sn_flit[255:0]``    in     Signature flit.
====================  =====  =====================================================

A line snoop aborts a chunk whose read signature holds the line, or whose
write signature holds it and whose tag macro confirms that the chunk holds the
line. An incoming signature (the write signature of another core's committing
chunk) aborts a chunk when it meets the chunk's read signature in all four
hash banks, or its write signature in all four hash banks. Which chunks are
aborted follows from the slot states:

===================================  ==========================================
Conflict on                          Aborts
===================================  ==========================================
the running chunk only               the running chunk
a waiting, sending or pending chunk  that chunk and the running chunk
a draining chunk                     nothing, since it has committed
===================================  ==========================================

An incoming signature arrives as ``SIG_FLITS`` = 2 signature flits with one
``sn_tag``, and no other snoop transfer comes between them. The router may
leave cycles without a transfer between the flits. Flit *k* carries bits
``[256k+255:256k]`` of the flat signature, in which hash bank *b* holds bits
``[b*SIG_BITS +: SIG_BITS]``. The block collects the whole signature and tests
all four hash banks against both slots in one cycle, after the last flit.
Every load presented up to and including the cycle of the last flit's transfer
is tested, including loads still in the pipeline. Loads presented before that
cycle are in the read signature that is intersected. The load presented with
the last flit is tested as a line, as a line snoop would test it. A load
presented in the four cycles after it may or may not be tested. When a line
snoop ahead of the last flit waits for a tag port, the test is later by that
wait and also covers the loads presented meanwhile, which can only add aborts.

A line snoop is tested against every load presented in an earlier cycle. A
load presented in the same cycle may or may not be seen. Stores are seen by
snoops and incoming signatures once they have reached the write signature.
Up to two stores taken in the last eight cycles, or taken while the store
pipeline waits, may not have reached it yet, and a conflict on those alone may
or may not abort. This is safe because such a write orders the chunk after
the conflicting commit, and the chunk's reads are always covered.

Each incoming signature is acknowledged on the commit port once it has been
tested. A commit success or failure for the tag of the sending or pending chunk
decides that chunk: success starts its drain, failure aborts it
and the running chunk. A result for any other tag is dropped and counts as a
stale result. A result for the tag of a waiting chunk belongs to an
earlier request with that tag (see `Commit port (east)`_), so it is dropped as stale
and does not decide the waiting chunk. Snoop transfers are handled in the order they are taken, so a
commit result taken before the last flit of an incoming signature decides the
chunk before the test, and a draining chunk is never aborted.

Commit port (east)
------------------

=====================  =====  ====================================================
Port                   Dir    Description
=====================  =====  ====================================================
``cm_valid``           out    A flit is sent.
``cm_flit[255:0]``     out    The flit.
``cm_credit``          in     One-cycle pulse: the router returns one credit.
=====================  =====  ====================================================

Every flit takes one credit. The block starts with 8 credits and sends only
while it holds one. Packets are never interleaved, and a packet once started
is completed even if its chunk is aborted meanwhile. A commit request
completed after its chunk is aborted carries the chunk's signatures as they
were in the abort cycle. Acknowledgements and recalls go out between packets,
ahead of a waiting commit request.

Header flit fields (bits [255:252] give the type):

==============  ======  ======================================================
Packet          Type    Fields
==============  ======  ======================================================
commit request  1       ``[7:0]`` chunk tag, ``[71:8]`` directory group vector,
                        followed by 2 write-signature flits and then 2
                        read-signature flits (5 flits), in the flit order of
                        the snoop port.
acknowledge     4       ``[7:0]`` tag of the incoming signature,
                        ``[8]`` recall valid, ``[23:16]`` recalled tag
                        (1 flit).
recall          5       ``[7:0]`` recalled tag (1 flit).
==============  ======  ======================================================

All other header bits are zero. The chunk tag is ``{core number, chunk
count}``. The group vector has bit ``h`` set when the chunk read or wrote a
line whose home directory is ``h`` = address bits [11:6].

A chunk whose commit request has started (sending or pending) and that is
then aborted is recalled, unless the abort is caused by its own commit
failure or by a core-domain reset. The recall rides in the acknowledgement when the
cause is an incoming signature, and is sent as a recall packet otherwise.
Every commit request receives exactly one result on the snoop port, also
after a recall. The directories answer a recalled request with failure,
unless their success was already sent. Such a success is dropped as a stale
result. The chunk stays aborted and none of its lines is drained, so the
directories must treat that commit as having written nothing. The block
tracks each of the four tag values until its result returns, and holds a new
chunk's commit request while an earlier request with the same tag is
outstanding.

Drain port (east)
-----------------

=====================  =====  ====================================================
Port                   Dir    Description
=====================  =====  ====================================================
``dr_valid``           out    A line is sent.
``dr_addr[39:0]``      out    Line address, bits [5:0] zero.
``dr_data[511:0]``     out    Line data. Bytes outside the mask are zero.
``dr_mask[63:0]``      out    Bytes written by the chunk.
``dr_credit``          in     One-cycle pulse: L2 returns one credit.
=====================  =====  ====================================================

After a commit success the slot drains each of its lines once, in any order,
at up to one line per cycle while it holds credits (8 after reset).
``st_commit_ready`` rises in the cycle after the older chunk's last line is on
the drain port, 6 cycles after the success of a chunk without lines is taken,
and with ``abort_valid`` when the older chunk is aborted. A load stream that
stays on one bank holds back that bank's drain and tag writes, so the drain
rate falls while it lasts.

Register ring (north)
---------------------

=======================  =====  ==================================================
Port                     Dir    Description
=======================  =====  ==================================================
``ring_in[15:0]``        in     Ring flit, on ``ring_clk``.
``ring_in_valid``        in     Flit valid.
``ring_out[15:0]``       out    Ring flit to the next node.
``ring_out_valid``       out    Flit valid.
=======================  =====  ==================================================

Every packet has two flits on consecutive valid cycles. The header flit holds
the kind in [15:14] (0 read request, 1 write request, 2 read response,
3 write response). A request holds a hop count in [13:8] and the register
address in [7:0]. A response holds the error flag in [13], zero in [12:8] and
the address in [7:0]. The second flit is the write data of a write request,
the read data of a read response, and zero otherwise.

A request with a non-zero hop count is passed on with the count decreased by
one. A request with hop count zero is taken by this node, which sends the
response on ``ring_out`` once the access is done. Responses pass unchanged.
Passing flits are registered on the way in and on the way out, so they
appear on ``ring_out`` two ``ring_clk`` cycles after they are on ``ring_in``. The ring master
keeps at most one request outstanding on the whole ring.

================  ======  ==================================================
Address           Access  Register
================  ======  ==================================================
0x00 to 0x3B      R/W     Shadow seeds. Word ``w`` bit ``i`` is flat seed bit
                          ``16w+i``. Bits of the last word beyond the last
                          seed bit read zero. No reset.
0x50              R/W     Core number in [5:0]. No reset. Write it only at
                          power-up before the first chunk, or with the core
                          quiesced and no commit request outstanding.
0x51              R/W     Command. Writing 1 to bit 0 requests a seed copy.
                          Bit 0 reads 1 while the copy is pending.
0x52              R       Status: [2:0] slot 0 state, [5:3] slot 1 state,
                          [7:6] chunk count, [11:8] epoch.
0x53              R       ``SIG_BITS``.
0x60              R/C     Commits that succeeded.
0x61              R/C     Aborts with cause ``snoop`` or ``timeout``.
0x62              R/C     Aborts by incoming signature.
0x63              R/C     Aborts by commit failure.
0x64              R/C     Aborts by overflow.
0x65              R/C     Stale results dropped.
0x66              R/C     Stale-epoch requests dropped.
0x67              R/C     Recalls sent.
0x80 to 0xBB      R       Active seeds, laid out as the shadow seeds.
================  ======  ==================================================

Counters are 16 bits wide, wrap, and clear on any write. An abort counter
counts the aborts reported with its cause. Other addresses read zero and
answer with the error flag. Writes to read-only registers and to other
addresses are ignored and answer with the error flag. Slot states read 0 free,
1 running, 2 waiting, 3 sending, 4 pending, 5 draining.

Writes to the shadow seeds complete at once. A seed copy moves the whole
shadow set into the active set in the first cycle in which the slots are
idle: the older slot is free, the running chunk is empty (no load or store has
inserted into its signatures) and no load or store is in the pipelines. With
chunks running back to back this happens only after software has quiesced the
core. A write to the core number also clears the chunk count, so that tags
are known after power-up. Software must quiesce every core before it requests the
copy, because other cores test their signatures against this core's hashes.

Hashes and signatures
---------------------

A signature has four hash banks of ``SIG_BITS`` bits. Hash bank *b* maps the
34-bit line address ``a`` to a ``K``-bit index whose bit *j* is the parity of
``a`` ANDed with seed row *r* = ``b*K + j``, which is flat seed bits
``[34r+33:34r]``. A load sets one bit in each hash bank of the running chunk's
read signature, and a store in its write signature. Signatures are cleared
when their slot is freed or aborted.

Collisions
----------

=====================================  ============================================
Requests that meet                     Outcome
=====================================  ============================================
Store, load and snoop on one bank in   The load takes the bank's macro ports, then
one cycle                              the store, then the snoop. The loser waits a
                                       cycle inside the block and asks again. After
                                       16 refusals a store that hit its write
                                       signature, or a line snoop, aborts with
                                       cause ``timeout``. The load's answer is
                                       never late.
Store and load to one line in one      The load does not see the store. A load one
cycle                                  cycle later sees it.
Two stores to one line                 Applied in order. The later bytes win.
Snoop and load to one line             See `Snoop port (east)`_.
Load or store in the cycles around an  Requests presented with the old epoch after
abort                                  the abort are dropped. Requests already in
                                       the pipeline when the abort is decided are
                                       dropped. A request with the block's epoch
                                       presented in the cycle in which an abort is
                                       decided is dropped with the aborted chunk
                                       and does not count as a stale request.
Commit result and incoming signature   Decided in the order they are taken on the
for one chunk                          snoop port.
Drain and store to one line            Order free. If the store comes first it
                                       copies the line, otherwise it allocates a
                                       new one. Either way the chunk holds the
                                       right bytes.
Drain and load to one line             Order free, see `Load port (west)`_.
Seed copy and running chunks           The copy waits until both slots are free.
Seed write and ring read               Both complete. Shadow writes never wait.
Core reset alone                       See `Clocks and resets`_.
Ring reset alone                       See `Clocks and resets`_.
=====================================  ============================================
