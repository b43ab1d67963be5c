Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step (area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards), recomputed its budgets, and reported only faults
that they could show with a failing case. The plan was fixed where a finding
held, and the specification states the result. A bench run is named by its
test setting (``test=pipeline`` and so on), and a run under runs/ by its record.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A commit was taken only with the other slot free, and ``st_ready`` may
       not depend on the request. ``st_ready`` therefore stayed low for every
       store while the older chunk committed and drained (about 145 to 600
       cycles), and store throughput fell to 0 to 48%.
     - serious
     - Registered ``st_commit_ready`` says that the other slot is free. The
       core presents ``st_commit`` only while it is high, and ``st_ready``
       ignores slot state.
     - ``test=workload`` (store rate while the older chunk commits and
       drains), ``test=pipeline``
   * - F2
     - An abort decided in cycle *t* clears the slots at the end of *t*, and
       ``abort_valid`` reaches the core in *t* + 1. A store presented in *t*
       or *t* + 1 entered the restarted chunk and could be drained to L2.
     - serious
     - Chunk epochs on ``st_epoch`` and ``ld_epoch``. Requests with another
       epoch are taken and dropped. Four bits, sized for two aborts close
       together.
     - ``test=abort``
   * - F3
     - Store A allocates new line X, and its write reaches the buffer two
       cycles later. A load or store to X one cycle behind found neither, and
       returned no hit or allocated X a second time.
     - serious
     - Valid and owner flip-flops are set at allocation. Every lookup compares
       with the older stores of its bank in the store stations and the write
       buffer and takes the newest bytes.
     - ``test=pipeline`` (two partial stores and a load to a new line at every
       spacing of 0 to 5 cycles), pipeline model
   * - F4
     - Chunk N holds bytes 0 to 31 of X and is pending, and chunk N+1 writes
       bytes 32 to 63. Merging into N's way drained N+1's speculative bytes,
       and a second way let a full load hit only half the bytes.
     - serious
     - Copy on write into a free way of the running chunk, with the byte-valid
       bits ORed. A lookup that hits both ways takes the running chunk's way.
     - ``test=pipeline`` (the sequence, a full-mask load and both drains),
       message and pipeline models
   * - F5
     - With every lookup reading both tag macros, stores to new lines in bank
       0 beside loads to bank 1 and snoops to bank 2 left no cycle for bank
       0's tag writes (35.5 GB/s of stores) or its drain. A snoop losing to a
       one-bank load stream blocked the snoop port.
     - serious
     - Stores and snoops read tags only after a write-signature hit, and only
       for valid ways. A snoop aborts without the tag confirm after 16 cycles
       of waiting. The one-bank load stream is stated as a limit.
     - ``test=workload`` (``store_gbps``, ``load_gbps``, ``snoop_gbps``,
       ``drain_gbps``), ``test=pipeline`` (snoop behind a one-bank load stream)
   * - F6
     - A seed write waited until both slots were empty, which never happens
       with chunks back to back. It held the ring, and cores updated at
       different times hashed one line differently and missed a conflict.
     - serious
     - Shadow seeds written at once. A ring command copies them into the
       active set when both slots are free, after software has quiesced every
       core.
     - ``test=ring``
   * - F7
     - ``rst_n`` with 6 of 17 commit flits sent and every credit in use left a
       partial packet, a credit count out of step with the router, and the
       seeds, core number and chunk count at reset values.
     - serious
     - Seeds, core number and chunk count have no reset. The commit and drain
       links reset with the core domain, the block leaves reset with full
       credits, and results for a tag that is not outstanding are dropped.
     - ``test=reset`` (each reset alone in mid-packet and mid-drain, with an
       access in the first cycle after it)
   * - F8
     - Eight line macros took 266 of a 340 um outline, leaving channels of at
       most 18.5 um for 1,042 pins each. The macros' 55 ps hold against 33 ps
       of flip-flop clock to output at FF needed 3 to 5 hold buffers on each
       of about 5,700 macro inputs.
     - serious
     - Channels sized from the pin count and congestion, kept free of cells,
       with escapes on M5 and M7. First outline 360 x 180 um. Macro clock
       pins 40 ps ahead of their driving registers.
     - runs/ records of the first floorplan and global route (congestion,
       channel widths) and of the clock tree (hold buffers at macro inputs)
   * - F9
     - Tag and byte-valid macros across a channel's mouth closed M1 to M4 and
       left 674 tracks for 1,042 nets.
     - serious
     - They stand beside the mouth, with pins toward their bank logic.
     - runs/ record of global route overflow at the mouths, and the CI
       floorplan check of macro positions
   * - F10
     - Via stacks with wide M6 pads over the macro rows left 426 to 487 of
       731 M6 tracks for a 512-bit return bus.
     - serious
     - Single-cut stacks on track near each macro's back edge, leaving about
       670 tracks free.
     - runs/ record of global route with the grid in (M6 use over the rows)
       and of static IR drop
   * - F11
     - Setting ``SIG_BITS`` nearest 86,000 cells could halve the signatures
       although 512 still fits the sign-off command.
     - minor
     - None. The requirements plan 86,000 cells at 512 and accept 128 to
       512, so the value nearest the planned size is taken after the first
       count, and its false-abort cost is given in the specification.
     - runs/ record of the first synthesis (cell count and chosen value)

Second review
-------------

A second review, done the same way on the commit protocol and the pipeline
rules of the specification, found six more cases. All are serious, and each
is settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 4 42 38 16

   * - ID
     - Failing case
     - Resolution
     - Covered by
   * - R1
     - A way freed and allocated again still holds the old line's tag in its
       macro until the buffered tag write lands. A lookup for the old line
       matched that way, whose valid bit was already set.
     - While the tag write is pending, the macro's tag match for that set and
       way is suppressed in every lookup and the buffered tag is used. The
       drain stays off that way.
     - ``test=pipeline``
   * - R2
     - A line snoop aborted a pending chunk, and no recall was sent, because
       recalls rode only in acknowledgements.
     - Every abort of a chunk whose commit request has started sends a
       recall, in the acknowledgement of an incoming signature or otherwise
       as its own recall packet (type 5).
     - ``test=recall``, message model
   * - R3
     - Two aborts came before one restart. The core advanced its own epoch
       once and stayed behind the block, which dropped the restarted chunk.
     - The block outputs its new epoch on ``abort_epoch`` with every abort,
       and the core adopts the latest. After a core-domain reset the block
       reports an abort with cause ``reset`` and epoch 0 before it takes
       stores.
     - ``test=recall``, message model
   * - R4
     - A load presented while a multi-flit incoming signature was arriving
       was not yet in the read signature when its hash bank was tested, and
       its conflict escaped.
     - The whole signature is collected in flip-flops and all four hash
       banks are tested against both slots in one cycle after the last flit.
       Loads still in the pipeline are tested against the held signature at
       their insert station.
     - ``test=recall``
   * - R5
     - The two-bit chunk count reused a tag while the result of its earlier,
       recalled request was in flight, and that result decided the new chunk.
     - Every tag is tracked from its request until its result returns,
       recalled ones included, and a new request waits while its tag is
       outstanding.
     - ``test=recall``, message model
   * - R6
     - Two consecutive stores to different new lines of one set both saw the
       same way free and both allocated it.
     - Allocation for a bank and set is decided in store order, and a
       younger store to the same set waits until the older one's allocation
       is decided.
     - ``test=pipeline``

Sign-off findings
-----------------

The sign-off runs found one more case that changed how the banks schedule
their ports.

.. list-table::
   :header-rows: 1
   :widths: 4 42 38 16

   * - ID
     - Failing case
     - Resolution
     - Covered by
   * - S1
     - Stores that hit a write signature, often falsely at a ``SIG_BITS`` of
       128, read the tag ports that the write buffer's tag writes also need.
       A store on a signature hit held back the buffered tag writes only in
       its first cycle, so after a run of new lines the buffer filled and a
       store lost a cycle on every tag write (70.52 GB/s of stores in
       ``test=workload``, 31.80 GB/s in the F5 case of ``test=pipeline``).
       While the older chunk drained, every such store lost a cycle to the
       drain's claim and one to its yield.
     - A store writes its tag in E3 into the first free way of its set, on
       the port that its lookup does not read, and the write buffer keeps a
       tag write only when that write was not possible. The drain gives a
       bank's ports to a store that reads the tags, and takes them first only
       after it has issued no line because of one.
     - ``test=workload`` (``store_gbps``), ``test=pipeline`` (F1 and F5
       rates), ``test=corners`` (a tag write left to the write buffer and
       merged into)

Review of the flat byte-valid macros
------------------------------------

Laying the byte-valid macros flat (commit 255151b) was reviewed the same way
by a reviewer who had no part in the change, on its trial layout and on the
flow run of the commit itself (runs/valid_macros_flat.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R1
     - Turned, the macro's 208 pins lie on one M4 track 96 nm apart, and the
       router leaves about 785 markers at each macro's pin row (6,677 of the
       20,085 positioned markers), where the upright macros had at most 16.
     - serious
     - Kept at first, because the band's markers fell from about 65,000 to
       13,408. M4 stubs across the track did not clear the pin rows. Closed
       by standing the macros upright in the channels (C1 to C6 below).
     - runs/valid_macros_flat.rst, ``flow_drc`` and ``vsb:routing`` in the
       pending list
   * - R2
     - In the south row the grid generator dropped one VSS strap of each flat
       macro (19 stacks instead of 38) and cut the line macro's outer strap,
       because the two 1 um straps would have run 0.58 um apart. Every stack
       passes one V5 cut. An IR analysis outside sign-off put the south
       macros at 1.84 to 2.02% on VSS, against 0.35 to 0.39% upright.
     - serious
     - Mended in commit 34f67d9 by a micron of gap to the line macro and
       straps half a micron inside the flat macro. The macros then left the
       rows' edge for the channels, where the upright grid serves them.
     - sign-off ``ir``, runs/valid_macros_flat.rst
   * - R3
     - The read-data pins sit at the macro's end away from the mouth, 13.5 to
       19.5 um further from the band's middle. The 512 read nets grew from
       40,965 to 61,467 um, and the worst byte-valid read slack fell from 77.8
       to 18.1 ps (estimated wires), still met.
     - minor
     - The mirrored orientations (FW, FE) of commit 34f67d9 put the read
       data at the mouth's end. In the channels the worst byte-valid read
       slack is +457.7 ps.
     - sign-off ``slack``
   * - R4
     - The trial's placement put the north macros 10 to 46 nm inside their
       mouths, and its figures were not those of the commit.
     - minor
     - The record gives the trial and the commit's own run apart.
     - runs/valid_macros_flat.rst, ``make check_floorplan``
   * - R5
     - The record's marker counts left out the entries without a position,
       its area claim and strap count were wrong.
     - minor
     - Corrected in the record.
     - runs/valid_macros_flat.rst
   * - R6
     - The macro placement file, the IR figures of the integration notes and
       the grid paragraph of the specification were stale.
     - minor
     - The placement file is written again from the release run's final
       database, and the integration notes take its IR figures.
     - ``make macro_placement``
   * - R7
     - The grid script still built upright grids for the byte-valid macro,
       which match no instance.
     - minor
     - Removed in commit 34f67d9, and back in use once the macros stood
       upright again.
     - the floorplan log

Review of the byte-valid macros in the channels
-----------------------------------------------

Standing the byte-valid macros in their channels (commit b58bca5) departs
from the plan, which puts them beside the mouths. It was reviewed by a
reviewer who had no part in it, on the flow run of the commit. The review
found no serious fault. Its static timing at SS with the run's own
parasitics gave every byte-valid path more slack than either flat layout
(read address and enable -77.5 ps against -165.7 ps, read data to the drain
registers -61.4 ps against -261.1 ps, write pins +15.0 ps against -45.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - C1
     - In the south row the grid generator still drops each tag macro's VSS
       M8 strap nearest the line macro, which would start 0.712 um from the
       line macro's outer strap where 1 um is needed. An IR estimate outside
       sign-off put the south tags at 1.78 to 1.83% on VSS.
     - minor
     - Not fixed. Sign-off's IR check of commit 8d5a4dc finds at most
       1.63% on VSS anywhere on the grid, under the specification's 2.5%, so
       the missing strap costs no target. Restoring it needs a new macro
       arrangement in the south row and a new layout, which is not done.
     - sign-off ``ir``
   * - C2
     - The floorplan check passes a tag macro that touches its line macro,
       the layout of the first trial whose 18 router markers all lay there.
     - minor
     - The check now wants half a micron to a micron between a tag macro
       and its line macro. It passes the release placement and fails
       ``tests/cases/floorplan_tag_touching.tcl`` at ``macro_mouth``.
     - ``make check_floorplan``, ``make check_floorplan_fault``
   * - C3
     - The floorplan script's track check takes pins as evenly spread along
       the line macro's edge (831 nets beside the byte-valid macro, where the
       LEF puts 738 there) and allows up to 100% of the tracks.
     - minor
     - The script counts the pins that the LEF puts beside the byte-valid
       macro (738 nets, 72% of the tracks), and names a share over the
       planned 80%: the mouth's 1,250 nets take 80.04%. It stops only where
       the nets outnumber the tracks. The routed channels use at most 63%
       of their vertical tracks. The floorplan database is byte for byte
       the one before the change.
     - the floorplan log
   * - C4
     - The run record and commit message gave only the first trial's
       figures, and the commit's own run differs (0 violations, setup
       -202.6 ps).
     - minor
     - The record gives the commit's own run beside the trial.
     - runs/valid_macros_in_channels.rst
   * - C5
     - The macro placement and pin order files, the specification's
       derivation of the outline and the README still showed the flat
       layout.
     - minor
     - Written again from the release run's final database.
     - ``make macro_placement``, ``make pin_order``
   * - C6
     - The grid script builds an upright byte-valid grid for MY and R180 that
       matches no instance, and the floorplan script keeps an unused
       variable.
     - minor
     - The byte-valid grid is built for R0 and MX only, and the variable is
       gone. The floorplan database is byte for byte the one before.
     - the floorplan log
