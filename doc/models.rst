Protocol models
===============

The commit protocol and the write-set pipeline of ``vsb`` are checked by two
Murphi models before their RTL is written. ``model/messages.m`` follows the
messages between the block, a directory module and another core's
committing chunk. ``model/pipeline.m`` follows one bank of the write set
cycle by cycle. Both are explicit-state models, run by Rumur at the smallest
size at which requests collide. The decisions they forced are listed at the
end of this page, and the specification takes them over.

Running the models
------------------

You run both models with ``make model``, or ``make -f model/model.mk`` from
the top of the repository. For each model the rule generates the verifier
into ``build/model/``, compiles it with ``-O2 -mcx16`` and runs it on 4
threads, with its log in ``build/model/NAME.log``. The make fails when a
model reports an error, when the verifier crashes or prints no verdict, and
when a model runs past 300 s. You need the Debian package ``rumur`` and a C
compiler. The models are not run in CI.

================  ===========  ==============  ============  ========
Model             States       Rules fired     Rules         Time
================  ===========  ==============  ============  ========
``messages.m``    26,363,920   139,604,184     28            109 s
``pipeline.m``    11,678,092   28,351,552      193           220 s
================  ===========  ==============  ============  ========

Rules counts every instance of a rule set. Times are from one machine with
4 threads and other work running, so keep some margin when you enlarge a
model.

Message model
-------------

The block has two slots in the states free, running, waiting, sending,
pending and draining, a 2-bit chunk count that gives the tag of each new
chunk, the epoch, and one tracking bit for each of the four tag values. The
core loads, stores and closes chunks, and restarts on the epoch of the last
abort. Ghost state records which slot owns each outstanding request, whether
the directory granted it, and whether the chunk read a line that a commit
ordered before it wrote.

The other side has one directory module and one other core. The directory
takes commit requests, acknowledgements and recalls in order, forms a
commit and answers it once with success or failure, and fails a recalled
request unless its success was already sent, as the message tables of
"ScalableBulk: Scalable Cache Coherence for Atomic Blocks in a Lazy
Environment" (slides, sections Messages and Message Order Analysis)
describe. A request that conflicts with a granted commit fails, and any
request can fail for a false signature match. The other core runs one chunk
at a time. When it is granted, its write signature goes to the block as a
bulk invalidation, and its commit is done when the block acknowledges it.
When our chunk is granted, a conflicting chunk of the other core is squashed
as its own block would do.

Channels are chosen as follows.

==============================  ===========  =================================
Channel                         Order        Depth
==============================  ===========  =================================
commit port to the directory    in order     2 messages
directory to the snoop port     in order     2 messages
line snoops                     any time     none, taken at once
==============================  ===========  =================================

The commit port is one link with packets never interleaved. With one
directory module, results and bulk invalidations come from one source, so
they stay in order.

The model checks these properties.

* Ownership: a chunk drains only after the directory granted its own request,
  and only when it was not aborted.
* Data: a chunk that read a line before the block tested the bulk
  invalidation of a commit ordered earlier never drains.
* Order: a result decides only the chunk that sent the request of its tag.
* Every result arrives for an outstanding tag, the directory never sees two
  undecided requests of one tag or a second recall, and a core request of an
  aborted chunk never enters a new one.
* Progress: once the cores and L2 stop sending, every request receives its
  result and both slots return to free or running. A ghost rule stops the
  traffic, and the deadlock check of the verifier then finds every state
  that can't reach rest.

The model leaves out the flits, credits and the acknowledgement and recall
formats, which it carries as whole messages. It has one line, so every
snoop and signature meets every chunk that touched the line, and signatures
are exact. Line snoops are given only while they hit the waiting, sending or
pending chunk, because a snoop on the running chunk alone has the same
effect as an incoming signature. The directory holds at most two undecided
requests of this block. A run with four (all tag values) also passed, with
75,141,360 states in 298 s, which is too close to the limit to keep. The
epoch is kept as the distance between the block's and the core's values,
modulo 4. Overflow, time-out and reset aborts and the register ring are not
modelled.

Pipeline model
--------------

The model holds one bank with two ways and two sets. Lines A and B are in
set 0 with tags 0 and 1, and line C is in set 1 with tag 0, so a compare
that ignores the set hits the wrong line. A line has two bytes. Each cycle
takes at most one store or commit, one load and one snoop-port transfer
(line snoop, success or failure). A scenario has one load and up to three
stores and line snoops, of which at most one is a snoop. Each store writes
the low byte or both bytes, and its data is its own sequence number, so a
byte that is returned late can't match by chance.

The stations are those of the plan. A load reads the tags of the valid ways
in E2, compares them in E3 under the valid and owner flops and reads the hit
line, and answers in E5. A store tests both write signatures in E3. A miss
allocates a free way at once, and a hit reads the tags. In E4 it compares,
reads the line when its mask is partial, copies the older chunk's line into
a free way on its first write to it, or allocates when the tags miss. In E5
it merges into the write buffer. A snoop reads tags after a write-signature
hit in E3, confirms in E4 and aborts. The macros have one port each, taken
by the load, then the store, then the snoop, then the write buffer and then
the drain. A store waits when the set has no free way and the older chunk
holds one, and aborts the running chunk for overflow when both ways are the
running chunk's.

The model checks these properties.

* Data: every load answer has exactly the bytes of the newest stores taken
  before it for live chunks, with the running chunk's copy first. A byte of
  a draining chunk may be returned or missed.
* Ownership: a way is allocated only while its valid bit is clear, no chunk
  holds a line in two ways, a write-buffer entry writes only the way that
  still holds its line, and no way belongs to a free slot.
* Order: the draining chunk drains exactly the bytes it wrote, with its own
  values and the tag of its line.
* Progress: the stuttering check of the verifier reports every state in
  which no cycle can change anything before the bank is at rest.

The scenarios include the three cases of the plan: a load of the old line
while a new way's tag write is in the buffer and the macro holds the drained
line's tag, two stores in a row to one set with one free way, and a load to a
line allocated one to five cycles earlier.

The model leaves out the other banks, read signatures, hashing and incoming
signatures, the 16-cycle snoop time-out and epochs. Requests presented in
the cycle of an abort are dropped, and loads in flight at an abort are not
checked, since the core drops them by epoch. Only one commit happens in a
scenario, so the running chunk never drains. Signatures are exact, and a
store reaches the tag path only for a line that is in a signature, which
covers the lines already drained by a draining chunk.

What was run
------------

Each counterexample below is recorded with its steps and fix in the model
counterexamples list of the testbench cases.

=====  ==========  ==================================================  =========================================
Case   Model       Failure                                             Fix
=====  ==========  ==================================================  =========================================
M1     messages    a stale result for a reused tag decides a waiting   results decide only a sending or pending
                   chunk                                               chunk
P1     pipeline    a load misses the bytes of an older store held in   lookups compare by age, including a store
                   E3                                                  held in E3
P2     pipeline    a new way returns the byte-valid bits of the line   no macro bytes from a way whose
                   drained from it                                     allocation is ahead
P3     pipeline    the old tag of a drained line hits in a way         no macro tag compare for a way whose
                   allocated again                                     allocation is ahead
=====  ==========  ==================================================  =========================================

To show that the checks fire, each model was also run once with a rule
broken on purpose, and restored afterwards. With the tag hold removed from
the message model, the verifier stopped at "chunk drains without its own
success" after 14,257 states. With the write-buffer bytes left out of the
pipeline model's lookups, it stopped at "load misses or returns an old
byte" after 29,534 states.

Two traces were errors of the model and not of the design. A commit result
was first allowed only with the whole store pipeline empty, which held a
store waiting for the older chunk's drain forever. The check first expected
no hit for bytes that the running chunk had copied from the older chunk
after that chunk drained. Both were corrected in the model, and the second
gives decision 14 below.

Decisions
---------

The models needed these decisions. Where a decision changes a rule of the
interface, the interface must be changed with it.

1. A commit result decides only the sending or pending chunk of its tag. A
   result for the tag of a waiting chunk is stale (M1).
2. A chunk aborted by a commit failure is not recalled, since its result has
   already arrived. An abort by a line snoop or a time-out recalls a sending
   or pending chunk with a recall packet.
3. The chunk that restarts after an abort takes the next chunk count, so it
   has a new tag.
4. The block holds one acknowledgement and one recall. The last flit of the
   next incoming signature is not taken while an acknowledgement waits.
5. Acknowledgements and recalls wait for the packet in progress and go out
   ahead of a waiting commit request, so a recall always follows the request
   it names on the link.
6. The directories must keep the commit link's messages in order, answer
   each request once, and drop a recall that finds no undecided request.
7. A store whose write signature hits but whose tags miss, or that hits only
   the older chunk's way, allocates in E4, and the valid and owner flops of
   that way are set in E4.
8. The tag write of an allocation travels in one write-buffer entry with the
   line and byte-valid writes, written in a cycle in which the tag and line
   ports are both free. The buffer has two entries, and a store waits in E5
   while it is full.
9. A lookup compares against every store of its bank taken before it, by
   age, including one held in E3, and applies their bytes oldest first (P1).
10. The macro tag and bytes of a way whose allocation is still in E4, E5 or
    the write buffer are ignored. Only the stores ahead decide a hit in
    that way and give its bytes (P2, P3).
11. The write buffer takes the macro ports before the drain, so a line is
    drained only after the buffer entries ahead of it are written.
12. Loads use the tags read in E2 and the valid and owner flops of E3.
13. An abort drops the write-buffer entries of the aborted chunks together
    with their requests in the pipelines.
14. Bytes that the running chunk copied from the older chunk stay in its
    line after the older chunk drains. Loads hit them, and the running chunk
    drains them again with its own bytes. This is safe only when the
    directories grant no conflicting commit of a line before this block has
    drained it, which the specification must require of the system.
