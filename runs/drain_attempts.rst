Drain throughput attempts
=========================

The workload run's ``drain_gbps`` is 67.93 GB/s against the specification's
71.0. The figure counts the lines of the chunk that commits in the drain
step over the cycles from its first to its last drained line, so 71.0 needs
64 lines in 64 cycles. At the default seed that chunk holds 64 lines, all in
way 0 of bank 0, and drains in 67 cycles.

Causes of the lost cycles
-------------------------

A monitor bound into a scratch copy of the bench (outside the repository)
printed bank 0's drain candidate, claim and port requests in every cycle of
the drain, and each cycle without a drained line was put down to the first
of these that held the claim back. Over the workload run at seeds 1 to 20
on the RTL of commit 3313fc9:

==========================================================  ===========
Cause                                                       Lost cycles
==========================================================  ===========
A load's tag and byte-valid read on the drained way (E1)    29
The same load's hold of the line port (E2)                  29
A store that reads the tags after a write-signature hit     67
The drain's yield to a snoop or store that wanted the tags  12
No candidate (a buffered write or a waiting store's set)    8
The write buffer's turn                                     5
Total                                                       150
==========================================================  ===========

During the drain step the bench's loads are misses on a bank that rotates,
so they read way 0 only because the draining chunk still holds a line in
their set. The store cycles come almost all from seeds 15, 18 and 19, where
every store of the next chunk to bank 0 hits the draining chunk's write
signature falsely. The H3 hash is linear, so at ``SIG_BITS`` = 128 some
seeds map the whole stored set of addresses onto the signature, and copy on
write must then read the draining chunk's way. At the default seed the
three lost cycles are one load (its E1 read and E2 hold) and one yield to a
snoop.

Attempts
--------

Each attempt is an RTL change, kept as a patch on the RTL of commit 3313fc9
in ``runs/patches/`` (``git apply`` takes it). Every one passed all
twelve bench runs with the store, load and snoop figures at 71.11 GB/s,
``false_hit_store_gbps`` at 71.11 and a load latency of 5 on every bank.
The figures below were run again on each attempt's final RTL. The cell counts
and slack estimates come from synthesis alone (its estimate of the layout,
103,448 cells and a miss of 129 ps on commit 3313fc9); no attempt was taken
through the layout.

1. Loads filtered by the write signature (``drain_loadsig.patch``). A load reads a way's tag and byte-valid word in E1, and holds
   its line port in E2, only when the write signature of the slot that owns
   the way's line holds the load's line, since a load returns a hit only with
   a signature hit. The load address is hashed at the port, so the hit is
   known in E1. A valid way exists only after a store of its slot has put
   the line in that slot's signature, and a store that inserts during the
   load's E1 is still at a station at the load's E3, where its bytes are
   merged, so no real hit is lost (reasoned and covered by the bench's
   pipeline and random runs, not proved). Synthesis: 106,212 cells, a miss
   of 152 ps; the hash now follows the load port's input delay of 585 ps,
   and the owner's hit reaches the tag macros' enables.
2. Tag and line ports granted per way (``drain_snoopway.patch``). A snoop reads only the ways that hold a line of a live chunk it
   must confirm, and a store only the ways of the slots whose write signature
   it hit. The drain keeps the other way in the same cycle and yields only to
   a request that needs its way. A register masks the tag compare of each way
   that the reader skipped, since that macro may hold the drain's tag.
   Synthesis: 106,531 cells; the snoop and store stations' valid bits, the
   drain's yield and the tag enables lengthen by 100 to 200 ps at ideal
   clocks.
3. The tag and byte-valid word read a cycle before the line
   (``drain_tagahead.patch``). The drain's use of the ports then
   lines up with a load's E1 and E2, so a load costs the drain one cycle
   instead of two. The line read cannot wait, so a claim is made only when
   no load can hold that way's line port in the next cycle. Synthesis:
   104,774 cells.

================================  =========  ==============  ==============  ==============
Figure                            3313fc9    Attempt 1       Attempt 2       Attempt 3
================================  =========  ==============  ==============  ==============
Default seed, cycles for 64 lines 67         66              67              68
``drain_gbps`` at the default     67.93      68.96           67.93           66.93
seed (GB/s)
Seeds 1 to 20, lost cycles        150        77              112             101
Lost to loads                     58         0               50              21
Lost to stores' tag reads         67         64              53              68
Lost to yields                    12         10              0               8
================================  =========  ==============  ==============  ==============

None of the three reaches 71.0. Each removes the cause it was aimed at, and the default
seed then loses its cycles to the causes left: attempt 1 to two yields to
snoops, attempt 2 to a load and to a set held by a store of the next chunk,
attempt 3 to loads on sets not yet drained and a yield. Seeds 15, 18 and 19
lose about 20 cycles each in every attempt to stores that must read the
draining chunk's way for copy on write. A change in the drain's timing also
moves the bench's random streams, so single lost cycles at one seed come
and go between attempts; the sum over seeds 1 to 20 is the steadier figure.

Attempts 1 to 3 are not kept. Each passes the bench but costs cells and
lengthens paths in a block that misses setup at the slow corner, for a drain
figure that still misses. Not run on them: the four-state bench, the layout,
equivalence, scan and the mutation and coverage checks.

Attempts 1 and 2 together
-------------------------

Attempt 4 joins attempts 1 and 2 (``drain_combo.patch``).
Stores, snoops and buffered writes still wait on every valid way of a load,
while only the drain's claim takes the filtered load terms. One further
change removes the last lost cycle at the default seed: a store of the next
chunk that missed both write signatures held its set from the drain (the
drain's last line, set 62, cycle 9021), although it copies nothing from the
older chunk. A store at the signature station now holds its set only with a
signature hit.

The workload run drains the default seed's 64 lines in 64 cycles, 71.11
GB/s, and seeds 1 to 20 lose 54 cycles, 53 of them at seeds 15, 18 and 19 to
stores that must read the draining chunk's way and one to a store at the
compare station (seed 17). All twelve bench runs pass with the other figures
unchanged. Sign-off's function checks on this RTL (``signoff run --only
lock,design,bench,rtl,coverage,mutants``) passed bench (16 of 16, with
``bench_drain_gbps`` = 71.11), coverage and mutants, and ``rtl`` could not
run without a layout. Six mutants survived, four of them new. For each of the
four, a directed case added to ``test=corners`` (``drain_combo_bench.patch``,
applied after ``drain_combo.patch``) fails on a copy of the RTL with that
mutation made by hand and passes on the RTL itself. The mutation check was
not run again on that bench.

The layout is the cost. The flow of this RTL, at 8 threads from synthesis
through the closing ECO, against the flow of commit 3313fc9:

================================  ================  ================
Figure                            3313fc9           Attempt 4
================================  ================  ================
Cells after synthesis             103,448           108,108
Setup after placement (ps)        +8.7              -129.7
TNS after placement (ns)          0.0               -15.0
Setup after the tree (ps)         -121.3            -163.5
TNS after the tree (ns)           -2.5              -27.1
Tree stage time                   849 s             1,870 s
Setup on the routed wires (ps)    -202.6            -367.7
TNS on the routed wires (ns)      -45.5             -351.6
Router violations, route stage    0                 8,414
Setup after the closing ECO (ps)  -151.8            -367.4
TNS after the closing ECO (ns)    -23.4             -354.5
Hold after the closing ECO (ps)   +3.7              +4.9
Router violations after the ECO   0                 0
Area after the ECO (um2)          47,869            48,807
================================  ================  ================

After the tree the worst ends are the load port's hash into the signature
banks' index registers (``ld_addr`` to ``u_sig1.load_index``, -163.5 ps),
since the hash now has to fit in the 315 ps that the load port's budget
leaves. On the routed wires they are the tag macros' enables (to -367.7 ps),
which now wait on the load's early signature hit through the drain's claim,
and the store stations' gates (-356.4 ps). The route stage stopped with
8,414 violations, which the closing ECO's route then cleared. Attempt 4 is
not kept: it meets the drain goal in the bench by taking about 215 ps of
setup and 15 times the total negative slack. A drain that keeps its rate beside
loads needs the load's signature hit from a register, a cycle ahead of the
tag read, which the five-cycle load latency leaves no station for.
