Hand-off constraints, scan shift on the final database, synchronizer patterns
=============================================================================

Three faults of the flow of commit 065e086 were mended in commit b26abb0 and
8d2e75c. They were run on the final database of that commit, built from an
empty ``build/`` at 8 threads (setup -151.81 ps, hold +3.74 ps in the flow's
timing), before the new layout of the repaired RTL.

Hand-off constraints
--------------------

The hand-off script read the constraints through the flow's own procedure,
which frees ``scan_en`` so that hold repair sees the shift paths, and wrote
``vsb_func.sdc`` and ``vsb_shift.sdc`` from that session. Neither file held
its mode's case analysis. It also read them before the parasitics, so the
port budgets counted from the mean clock arrival on unextracted wires. It
now reads the parasitics first and then the committed constraints as they
are. On the same database:

==============================  ==========================  ==========================
Item                            Before                      After
==============================  ==========================  ==========================
``set_case_analysis`` lines     none                        ``0 scan_en`` (func),
                                                            ``1 scan_en`` (shift)
Budget reference, ``clk``       ``u_store.sb_data[101]``    ``u_bank0.g_entry[1].entry_data[162]``
Budget reference, ``ring_clk``  ``u_ring.held_wdata[10]``   ``u_ring.ring_out[8]``
Load-port outputs, SS setup     +50.8 ps                    +54.3 ps
Load-port outputs, FF hold      +30.4 ps                    +44.8 ps
==============================  ==========================  ==========================

The last two rows are the bank-slack script's output-budget figure, which
read the files in the same order. Every bank figure of that script stayed
the same. The final report and the clock report read them in that order
too and were changed the same way. The timing views were already written
one corner to a session, from constraints without ``set_driving_cell``. The
clock-to-output of ``st_ready`` reads 703.75 ps at SS, 509.64 ps at TT and
397.57 ps at FF in the three views.

Scan shift on the final database
--------------------------------

``make scan_shift`` shifted the chains of the placed netlist, whose order
the clock tree stage changes and on which the route and the closing ECO
later put hold buffers: 4,750 scan inputs of the final database are driven
through a buffer, against 401 in the placed one. It now takes the netlist of
the final database and the chain table written after the reordering. On the
database above all 32 chains shifted with no wrong bit (longest chain 651
flops, 2,161 shift cycles), and ``make scan_shift_fault`` failed as it must
(chain 5, 201 of 1,511 bits wrong). ``make signoff`` now runs it and the
four-state run after ``make targets``, and writes each part's verdict to
``build/signoff/parts.txt``.

In the sign-off run of commit 7e34215, on the layout of the repaired RTL
(commit d61e459), the scan shift ran on its final database and chain table
and all 32 chains shifted with no wrong bit (longest chain 685 flops, 2,263
shift cycles), and the four-state run passed (3,818 cycles, 16 lines
drained, 2 aborts).

Synchronizer first stages
-------------------------

The scan rules' patterns for a synchronizer's first stage missed the flops
that sample ``rst_n`` and ``ring_rst_n`` (``u_core_reset.stage1`` and
``u_ring_reset.stage1``), whose flat names do not carry their module's name.
They now name those instances. No chain of the database above ended on a
first stage, so the stitching and the reordering came out the same. A new
fault case of ``make check_floorplan_fault`` moves ``u_core_reset.stage1``
to the end of chain 22, and the floorplan check's ``scan_chains`` item fails
on it, where it passed with the old patterns.
