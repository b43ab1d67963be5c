Sign-off report excerpts
========================

Sign-off run on commit dbb7352
------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit dbb7352, whose
design and constraints are those of commit 0b7e376 and whose flow is that
of commit 8c8c58a; its bench holds the mutant cases of commits 323c213 and
095b485. The flow's stages were up to date, so the run began with the
hand-off views and the sign-off command, which reported its last check
after 14,419 s, the constraint audits of each mode at SS last::

    PASS  lock, size, placement, design, structure, equiv, grid, crossings,
          lvs, coverage, rtl, power, macros, electrical, parasitics,
          corners, bench, ir, gatesim, routing, drc, mutants
    OPEN  slack        35 of 36 items passed, 3503 s
      fail setup/func/SS: -0.06993 ns (at least 0), st_addr[9] to
        u_store.q_index[7]$_DFF_P_/D; 368 of 49695 endpoints miss, by
        9.859 ns in all [open: ...]
    PASS  mutants      2 of 2 items passed, 9118 s
      note: survivor 19 (all): rtl/vsb_bank.sv:218: ...
      note: survivor 25 (all): rtl/vsb_store_unit.sv:644: ...
    PASS  exceptions   3 of 3 items passed, 14415 s
    PASS  clocks       16 of 16 items passed, 14416 s
    PASS  constrained  19 of 19 items passed, 14416 s
    PASS  sdc          21 of 21 items passed, 14419 s
    OPEN  goals        8 of 9 items passed, 0 s
      fail bench_drain_gbps: 67.93 (at least 71) [open: ...]
    SIGNOFF OPEN vsb (not signed off): 26 passed; open: slack, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

Other items of the same run (``report.json``): setup at TT +26.0 ps and at
FF +73.8 ps, hold +3.8 ps at FF and +13.6 ps at SS in both modes, output
setup +56.9 ps at SS and output hold +43.3 ps at FF, IR drop 1.6899% on VDD
and 1.8307% on VSS, clock port skew 32.7 ps at most (limit 45 ps), clock
slew at TT 40.8 ps at most (limit 60 ps), power 184.3 mW at TT, coverage
99.414% of lines and 97.582% of branches, mutants 28 of 30 and 20 of 20.
``--record`` wrote 23 figures to ``runs/signoff.csv``. ``build/signoff/parts.txt``::

    signoff: passed in 14441 s
    targets: passed in 649 s
    scan_shift: passed in 13 s
    four_state: passed in 1 s

The ``signoff`` part records the exit status of the sign-off command, 0 for
SIGNOFF OPEN. ``make targets``::

    slvt_share: PASS, SLVT share 16.59% of 144521 standard cells, the
      specification's limit is 28%
    utilization: 71.36% of the area outside the macros and halos, the
      specification's target is 63% (+8.36 points)
    load_latency: PASS, worst 5 cycles over 4 banks, the specification's limit is 5 cycles
    bank_slack: setup slack at SS, parasitics of final.spef, propagated clocks
      u_bank3 -> e4_ret                11.6 ps  ...
    bank_slack: PASS, no negative setup slack at SS from the banks to the load port
    bank_slack: hold slack at FF, parasitics of final.spef, propagated clocks
      u_bank0 -> e4_ret                28.1 ps  ...
    bank_slack: PASS, no negative hold slack at FF from the banks to the load port

The scan shift and the four-state run::

    scan_shift_tb: chain 31 on ring_clk,   89 flops, inverted 1: 0 of 2226 bits wrong
    SCAN-SHIFT PASS: 32 chains
    four_state_tb: 3818 cycles, 10 commit flits, 16 lines drained, 2 aborts
    four_state: passed

Stopped run on commit 85b4fa4
-----------------------------

The same design, constraints and flow, with the bench before the mutant
cases of commits 323c213 and 095b485. It was stopped by the end of a working
session after about 12,500 s, while its constraint audits of each mode at
SS were still running, so its ``exceptions``, ``clocks``, ``sdc``,
``constrained`` and ``goals`` checks and its verdict never reported. Its
other 23 checks reported the same verdicts as the run above, with the same
setup, hold and IR-drop figures; its mutation check, on the older bench,
caught 18 of the 20 control mutants, the two survivors lying in the
store-wait logic.

Sign-off run on commit 7e34215
------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 7e34215, whose
design, constraints and flow are those of commit d61e459: the layout of the
repaired RTL with the closing ECO's port buffers. The flow's stages were up
to date, so the run began with the sign-off command, which reported its last
check after 10,197 s::

    PASS  drc          3 of 3 items passed, 8542 s
    PASS  mutants      2 of 2 items passed, 8797 s
      note: survivor 18 (all): rtl/vsb_bank.sv:215: ...
      note: survivor 30 (all): rtl/vsb_store_unit.sv:622: ...
    OPEN  slack        35 of 36 items passed, 2260 s
      fail setup/func/SS: -0.13731 ns (at least 0), u_store.sb_set_hot[10]$_DFF_P_/QN
        to clone_1_u_store_u_sc_gate_u_cell/ENA; 607 of 48645 endpoints miss, by
        33.28 ns in all [open: ...]
    OPEN  goals        8 of 9 items passed, 0 s
      fail bench_drain_gbps: 67.93 (at least 71) [open: ...]
    SIGNOFF OPEN vsb (not signed off): 26 passed; open: slack, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

Other items of the same run: setup at TT +0.5 ps, hold +2.5 ps at FF and
+4.5 ps at SS in both modes, output setup +45.0 ps at SS, IR drop 1.5461% on
VDD and 1.6321% on VSS, clock port skew 41.8 ps at most (limit 45 ps),
coverage 99.231% of lines and 97.351% of branches, mutants 28 of 30 and 20
of 20. ``build/signoff/parts.txt``::

    signoff: passed in 10197 s
    targets: FAILED in 691 s
    scan_shift: passed in 14 s
    four_state: passed in 0 s

The ``signoff`` part records the exit status, 0 for SIGNOFF OPEN. The
failing step of ``make targets``::

    bank_slack: FAIL, u_bank2 -> e4_ret: -4.4 ps setup at SS; u_bank3 -> e4_ret:
      -44.4 ps setup at SS; u_bank3 line macros: -9.1 ps setup at SS
    == bank_slack.SS: FAILED (exit 1, log build/targets/bank_slack.SS.log)

The worst of them, from ``build/targets/bank_slack_paths_SS.rpt``::

    0.7  460.2 ^ u_bank3.ld3_way$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
    2.5 1303.2 v u_bank0._19577_/Y (OR3x1_ASAP7_75t_SL)
    4.6 1307.8 v u_load.e4_ret_data[447]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
    0.4 1295.8 ^ u_load.e4_ret_data[447]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         -44.4   slack (VIOLATED)

The scan shift and the four-state run::

    scan_shift_tb: chain 31 on ring_clk,   89 flops, inverted 1: 0 of 2175 bits wrong
    SCAN-SHIFT PASS: 32 chains
    four_state_tb: 3818 cycles, 10 commit flits, 16 lines drained, 2 aborts
    four_state: passed

An earlier run of the same design on commit d61e459 was stopped by the end
of a working session after its ``routing`` check (7,207 s), with the same
figures as far as it went.

Stopped run on commit b85d0b4
-----------------------------

The same RTL before the closing ECO buffered ports again. Stopped after
its ``ir`` check (5,009 s), see runs/eco_port_buffers.rst::

    FAIL  electrical   12 of 13 items passed, 3929 s
      fail port_buffers: 3 ports meet logic with no buffer or pad between:
        st_epoch[1], st_epoch[2], st_epoch[3]
    OPEN  slack        35 of 36 items passed, 3961 s
      fail setup/func/SS: -0.13629 ns (at least 0), u_store.sb_set_hot[10]$_DFF_P_/QN
        to clone_1_u_store_u_sc_gate_u_cell/ENA; 597 of 48645 endpoints miss, by
        32.32 ns in all [open: ...]

Repeat on commit e8af9ea
------------------------

The whole run was repeated on commit e8af9ea, with every flow stage built
from an empty ``build/`` at 8 threads on commit 3313fc9 (the same flow
inputs) and ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in a clean
checkout of e8af9ea on that build. The flow's own timing after the ECO,
setup -151.81 ps, TNS -23.43 ns and hold +3.74 ps, and every sign-off figure
came out as in the run below, and ``runs/signoff.csv`` did not change. The
last check reported after 6,543 s::

    SIGNOFF OPEN vsb (not signed off): 26 passed; open: slack, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.129 ns (at least 0), u_store.sc_line[22]$_DFF_P_/QN
      to u_store.u_sc_gate.u_cell/ENA; 483 of 46716 endpoints miss, by
      15.42 ns in all [open: ...]
    fail bench_drain_gbps: 67.93 (at least 71) [open: ...]

``make targets`` passed each of its steps.

Sign-off run on commit 8d5a4dc
------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran in a clean checkout
of commit 8d5a4dc, with the stages up to the detailed route taken from the
release run (their inputs unchanged) and the closing ECO, the final stages,
the hand-off views, the whole sign-off run and ``make targets`` run afresh.
The flow's own timing after the ECO: setup -151.81 ps, TNS -23.43 ns, hold
+3.74 ps, 0 router violations, 0 unrouted nets. The sign-off run's last
check reported after 12,704 s. Its verdict::

    OPEN  slack        35 of 36 items passed, 2508 s
    OPEN  goals        8 of 9 items passed, 0 s
    SIGNOFF OPEN vsb (not signed off): 26 passed; open: slack, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The two failing items, each with its row of ``signoff/pending`` (the
release's reason for ``vsb:slack``, which this run's pending file still
held, is cut here)::

    fail setup/func/SS: -0.129 ns (at least 0), u_store.sc_line[22]$_DFF_P_/QN
      to u_store.u_sc_gate.u_cell/ENA; 483 of 46716 endpoints miss, by
      15.42 ns in all [open: ...]
    fail bench_drain_gbps: 67.93 (at least 71) [open: ...]

From the timing reports of the same run: setup at TT +12.8 ps, hold +1.7 ps
at FF in both modes, +2.5 ps at SS. IR drop (``ir/VDD.log``, ``ir/VSS.log``)::

    Percentage drop  : 1.55 %
    Percentage drop  : 1.63 %

``make targets``: slvt_share, utilization, load_latency, bank_slack.SS and
bank_slack.FF passed (runs/bank_slack.rst).


Release run on commit f15ee00
-----------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran from a clean checkout
of commit f15ee00 (the design, constraints and flow of b58bca5) with an
empty ``build/``. The flow reproduced b58bca5's figures (0 router
violations, setup -202.63 ps, hold -1.00 ps in its own timing) and built the
hand-off views in about 43 minutes. The sign-off run's last check reported
after 11,916 s, most of it in the constraint audit of each mode at SS. Its
verdict::

    PASS  lock, size, placement, structure, design, crossings, grid, equiv,
          coverage, power, bench, rtl, corners, ir, macros, gatesim,
          mutants, exceptions, constrained, clocks, sdc
    FAIL  lvs          7 of 8 items passed, 2188 s
    FAIL  electrical   13 of 14 items passed, 2885 s
    FAIL  parasitics   3 of 4 items passed, 2897 s
    OPEN  slack        32 of 36 items passed, 2901 s
    FAIL  routing      6 of 7 items passed, 5845 s
    FAIL  drc          3 of 4 items passed, 7897 s
    OPEN  goals        8 of 9 items passed, 0 s
    SIGNOFF FAIL vsb (not signed off): 21 passed; failed: routing, drc, lvs,
    parasitics, electrical; open: slack, goals

Each failed check's only failing item was the pending row itself::

    fail pending/*: nothing fails under the pending row vsb:lvs: remove the row

and the same for ``vsb:electrical``, ``vsb:parasitics``, ``vsb:routing`` and
``vsb:drc`` (the DRC deck ran on 145 of the die's 722 windows). The misses::

    fail setup/func/SS: -0.18019 ns (at least 0), u_store.sc_line[22]$_DFF_P_/QN to
    clone_1_u_store_g_sa_data_3__u_gate_u_cell/ENA; 929 of 46716 endpoints miss, by 30.72 ns in all
    fail output_setup/func/SS: -0.004458 ns (at least 0), u_sig2.write_sig1[48]$_SDFF_PP0_/QN to
    scan_out[27]; 1 of 1518 endpoints miss
    fail hold/func/FF: -0.000661 ns (at least 0), u_snoop.g_queue[1].entry_flit[34]$_DFF_P_/QN to
    u_snoop.g_queue[0].entry_flit[34]$_DFF_P_/SI; 1 of 46714 endpoints miss
    fail hold/shift/FF: the same path
    fail bench_drain_gbps: 67.93 (at least 71)

The static IR drop was 1.55% on VDD and 1.63% on VSS (the ``ir`` logs).
``make targets`` after it passed the SLVT share (18.11% of 144,268 cells),
the utilization (69.50%, reported) and the load latency (5 cycles on every
bank), and failed the bank slack at SS (runs/bank_slack.rst); hold at FF
passed for every bank.

Whole run on the layout of 255151b
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
255151b, with the byte-valid macros laid flat, from an empty ``build/``. Its
flow took 27 minutes, and the sign-off run's last check reported after
6,774 s (1 hour 53 minutes), most of it in the constraint audit of each mode
at SS, which ran for about an hour. Its verdict::

    PASS  lock, size, placement, structure, design, grid, equiv, crossings,
          coverage, rtl, bench, power, macros, gatesim, corners, ir,
          mutants, exceptions, constrained, sdc
    OPEN  lvs          5 of 7 items passed, 1328 s
    OPEN  electrical   7 of 13 items passed, 2111 s
    OPEN  parasitics   0 of 3 items passed, 2130 s
    OPEN  slack        28 of 36 items passed, 2134 s
    OPEN  drc          3 of 12 items passed, 4352 s
    FAIL  clocks       14 of 16 items passed, 5862 s
    OPEN  routing      3 of 42 items passed, 6774 s
    OPEN  goals        8 of 9 items passed, 0 s
    SIGNOFF FAIL vsb (not signed off): 20 passed; failed: clocks; open: routing,
    drc, lvs, parasitics, slack, electrical, goals

The first lines of the misses::

    fail shorts: 924 shorts: cm_flit[205] to dr_data[445], ...
    fail opens: 4 of 150037 nets open: net17908 (u_bank0._18166_/A2 on M1 at 36.261 110.835 um ...), ...
    fail slew/func/SS: 122 pins over; worst u_bank2.wb_bv_mask[36]$_DFF_P_/SI 0.5725 ns (at most 0.32)
    fail setup/func/SS: -0.31377 ns (at least 0), u_bank0.u_way0.u_line_hi.u_macro/rd_out[108] to
    u_commit.dr_data[364]$_DFF_P_/D; 3736 of 46717 endpoints miss, by 248.4 ns in all
    fail hold/func/FF: -0.004086 ns (at least 0), u_bank1.wb_bv_data[36]$_DFF_P_/QN to
    u_store.sc_dest[1]$_DFF_P_/SI; 39 of 46715 endpoints miss
    fail rule/M4.S.2: 1086 of 'Min. horizontal spacing between M4 : 40nm' at (38.65, 126.92) in vsb, ...
    fail slew/func/TT: 90.154 ps (at most 60), u_bank0.g_entry[1].entry_data[145]$_DFF_P_/CLK;
    186 of 20268 pins over
    fail rules/Lef58CutSpacingTable/V3: 571 in build/signoff/vsb/routing/violations.txt: ...
    fail bench_drain_gbps: 67.93 (at least 71)
    pass drop/VDD 1.53 %, drop/VSS 1.63 % (worst at u_bank2.u_way0.u_line_hi and u_bank2.u_way1.u_tag)

The clock slew at TT (``clocks``) was new: 186 register clock pins in bank
0's crowded corner by the west ports, where the unfinished route detoured
the leaf nets. Its other misses all stand in ``signoff/pending``. The target
scripts after it passed the SLVT share (17.93%), the utilization (72.82%) and
the load latency (5 cycles on every bank), and failed the bank slack at SS
(-91.0, -106.6, -142.3 and -241.6 ps). This run was not made the release:
before it ended, the byte-valid macros had been moved into the channels and
the route closed (runs/valid_macros_in_channels.rst).

Whole run on the routed design
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 4ac96ab, whose layout
is that of f34a019 (final DEF and GDS after six iterations of detailed
routing). It found the flow's stages and the hand-off views up to date, ran
``signoff run signoff/vsb.toml -j 4 --record`` in both modes at the slow,
typical and fast corners, and then ``make targets``. The sign-off run took
4 hours 51 minutes, most of it in the constraint audit of each mode at SS.
Its verdict lines, in the order they reported::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 124 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  structure    7 of 7 items passed, 162 s
    PASS  grid         7 of 7 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  crossings    7 of 7 items passed, 554 s
    PASS  coverage     3 of 3 items passed, 1475 s
    PASS  bench        16 of 16 items passed, 1502 s
    PASS  rtl          6 of 6 items passed, 1647 s
    OPEN  lvs          5 of 7 items passed, 1861 s
    PASS  macros       15 of 15 items passed, 3484 s
    OPEN  electrical   6 of 13 items passed, 3676 s
    OPEN  parasitics   0 of 3 items passed, 3686 s
    OPEN  slack        32 of 36 items passed, 3692 s
    PASS  corners      11 of 11 items passed, 3693 s
    PASS  power        4 of 4 items passed, 3744 s
    PASS  gatesim      24 of 24 items passed, 3997 s
    OPEN  ir           0 of 2 items passed, 4449 s
    OPEN  drc          3 of 13 items passed, 8527 s
    PASS  mutants      2 of 2 items passed, 8840 s
    PASS  exceptions   3 of 3 items passed, 15817 s
    PASS  constrained  19 of 19 items passed, 15818 s
    PASS  clocks       16 of 16 items passed, 15818 s
    PASS  sdc          21 of 21 items passed, 15822 s
    FAIL  routing      3 of 44 items passed, 17447 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vsb (not signed off): 20 passed; failed: routing; open: ir, drc,
    lvs, parasitics, slack, electrical, goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The first lines of the misses::

    fail setup/func/SS: -0.1948 ns (at least 0), u_load.e1_set_hot[21]$_DFF_P_/QN to
    u_bank2.u_way0.u_line_lo.u_macro/addr_in[0]; 1136 of 46581 endpoints miss, by 56.72 ns in all
    fail setup/func/TT: -0.040653 ns (at least 0), ld_valid to u_regs.g_active[13].u_gate.u_cell/ENA
    fail hold/func/FF: -0.004507 ns (at least 0), u_bank1.ld3_bv[47]$_DFF_P_/QN to
    u_store.sc_dest[1]$_DFF_P_/SI; 3 of 46579 endpoints miss
    fail slew/func/SS: 201 pins over; worst u_bank1._19060_/B 0.6759 ns (at most 0.32)
    fail port_buffers: 73 ports meet logic with no buffer or pad between: ld_epoch[0], ...
    fail drop/VDD: 8.6476 % (at most 2.5), 60.5 mV at u_bank0.u_way0.u_tag.u_macro
    fail drop/VSS: 14.9 % (at most 2.5), 104 mV at u_bank3.u_way1.u_tag.u_macro
    fail SS: 2 of 149353 loaded nets have no or partial parasitics: net14882, net40557
    fail shorts: 1668 shorts: _000003_ to _000004_ to _000011_ to _000012_, ...
    fail opens: 2 of 149389 nets open: net40557, net14882
    fail rule/M4.S.2: 8778 of 'Min. horizontal spacing between M4 : 40nm' (and 9 more rules)
    fail rules/Short/M2 ... rules/Corner_Spacing/M7: 41 of 44 routing items
    fail bench_store_gbps: 70.52 (at least 71)

Every miss stands in ``signoff/pending`` with its figure. ``routing`` had
not reported in the first whole run and was not yet listed, so this run's
verdict is FAIL rather than OPEN; it is now listed as ``vsb:routing``. The
run recorded its main figures in ``runs/signoff.csv``.

The own target scripts after it::

    slvt_share: PASS, SLVT share 27.95% of 143461 standard cells
    utilization: 72.58% of the area outside the macros and halos
    load_latency: PASS, worst 5 cycles over 4 banks
    bank_slack: FAIL, u_bank2 -> e4_ret: -61.7 ps; u_bank3 -> e4_ret: -78.8 ps;
    u_bank3 line macros: -55.3 ps

What the misses mean
--------------------

Shorts, opens, the DRC rules and the routing items all come from the
detailed route, which does not converge in the band between the macro rows
and stops after six iterations. The slew misses and most of the setup misses
lie in the same band, where the unfinished route detours. The IR drop is at
the tag macros, whose grid reaches them by two single-cut stacks each
(runs/macro_grid_ir_trial.rst). The store rate is the RTL's
(``signoff/pending``).

An earlier whole run, on the same layout with the GDS of a merge script that
had lost its LEF files, failed ``drc`` and ``lvs`` on that GDS, and
``structure`` and ``crossings`` on two configuration entries; the merge was
fixed in commit 7ea9b8f and the entries in 32f2401.

Function checks in CI
---------------------

The clean-checkout run of ``.ci/run`` on commit 7a1678f passed in 52
minutes, as one on e5d40a7 had in 57. Its routed-figure check::

    check_flow: pending setup -215.43 ps (listed as flow_setup)
    check_flow: pending hold -6.08 ps (listed as flow_hold)
    check_flow: pass unrouted 0 nets
    check_flow: pending drc 214776 markers (listed as flow_drc)

Electrical check on the layout of 5d246af
-----------------------------------------

``signoff run signoff/vsb.toml --only electrical`` on the final database of
the flow on commit 5d246af (1,065 s), after the ports were buffered::

    OPEN  electrical   1 of 13 items passed, 1065 s
        fail slew/func/SS: 303 pins over; worst hold235966/A 1.398 ns (at most 0.32), rebuffer37048/A 0.9013 ns (at most 0.32)
        fail capacitance/func/SS: 2 pins over; worst rebuffer2127/Y 53.16 fF (at most 46.08), rebuffer37047/Y 52.13 fF (at most 46.08)
        fail slew/func/TT: 165 pins over; worst hold235966/A 1.253 ns (at most 0.32), u_bank3._23257_/A 0.7423 ns (at most 0.32)
        fail slew/func/FF: 140 pins over; worst hold235966/A 1.181 ns (at most 0.32), u_bank3._23257_/A 0.7135 ns (at most 0.32)

The port item, which failed on 4ac96ab with 73 unbuffered ports, passes. The
shift mode gives the same figures.

IR drop on the layout of 5d246af
--------------------------------

``signoff run signoff/vsb.toml --only ir`` on the final database of the clean
CI run on commit d2b2ad1, whose flow is that of 5d246af, with the small
macros fed through back-edge stacks of 4 x 4 cuts (1,475 s)::

    pass drop/VDD: 2.1794 % (at most 2.5), 15.3 mV at clkbuf_leaf_10_clk (5.184, 185.49)
    pass drop/VSS: 1.626 % (at most 2.5), 11.4 mV at u_bank2.u_way1.u_tag.u_macro (250.501, 50.088)
    fail pending/*: nothing fails under the pending row vsb:ir: remove the row
    note: static, with ideal supplies: VDD over its 186 pin shapes on M9; VSS over its 183 pin shapes on M9

The drop is within the limit on both rails, so the ``vsb:ir`` row was taken
out of ``signoff/pending``. On 4ac96ab the tag macros had read 8.65% and
14.9%. The worst VDD point is now a clock buffer in the strip west of the
north row, the farthest from the straps over the band. The supplies are
ideal at the M9 straps, so the chip's own drop down to them comes on top.

Clean CI run on commit 1e5125e
------------------------------

``.ci/run`` on a clean clone of commit 1e5125e, with an empty home, passed in
31 minutes 43 seconds. The flow took 723 s to route at eight threads, and
its routed figures equal those of the run that the README quotes::

    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 267 s
    check_flow: pending setup -437.34 ps (listed as flow_setup)
    check_flow: pending hold -19.30 ps (listed as flow_hold)
    check_flow: pass unrouted 0 nets
    check_flow: pending drc 65242 markers (listed as flow_drc)
    slvt_share: PASS, SLVT share 19.23% of 143763 standard cells, the specification's limit is 28%

Coverage is 99.4% of lines and 97.5% of branches, and the mutants 28 of 30
and 20 of 20, as before, since the RTL has not changed.

Slack and electrical limits on the layout of 1e5125e
----------------------------------------------------

``signoff run signoff/vsb.toml --only slack,electrical -j 2`` on the final
database of the flow on commit 1e5125e (1,464 s)::

    OPEN  electrical   7 of 13 items passed, 1462 s
        fail slew/func/SS: 144 pins over; worst rebuffer49681/A 0.5365 ns (at most 0.32), hold219112/A 0.5292 ns (at most 0.32)
        fail slew/func/TT: 75 pins over; worst rebuffer49681/A 0.4876 ns (at most 0.32), rebuffer53116/A 0.464 ns (at most 0.32)
        fail slew/func/FF: 53 pins over; worst rebuffer49681/A 0.4647 ns (at most 0.32), rebuffer53116/A 0.456 ns (at most 0.32)
    OPEN  slack        27 of 36 items passed, 1464 s
        fail setup/func/SS: -0.41096 ns (at least 0), u_store.sa_set_hot[44]$_DFF_P_/QN to
        clone_1_u_store_g_sa_data_2__u_gate_u_cell/ENA; 3792 of 46613 endpoints miss, by 404.9 ns in all
        fail output_setup/func/SS: -0.089005 ns (at least 0), u_store.sa_data[158]$_DFF_P_/QN to scan_out[4]; 15 of 1518 endpoints miss
        fail hold/func/SS: -0.009121 ns (at least 0), u_load.ld_data[328]$_SDFF_PP0_/QN to u_bank0.line_owner[8]$_SDFF_PP0_/SI; 1 of 46611 endpoints miss
        fail setup/func/TT: -0.082329 ns (at least 0), u_store.sa_mask[5]$_DFF_P_/QN to clone_1_u_store_g_sa_data_2__u_gate_u_cell/ENA; 211 of 46613 endpoints miss
        fail hold/func/FF: -0.017521 ns (at least 0), u_store.sb_mask[38]$_DFF_P_/QN to u_store.sa_mask[46]$_DFF_P_/SI; 100 of 46611 endpoints miss

The shift mode gives the same slew and hold figures. Against the layout of
5d246af the slew misses fell from 303 to 144 pins at SS and the capacitance
misses are gone. Sign-off's setup at SS (-411.0 ps) is 26 ps better than the
flow's own (-437.3 ps). Its worst hold miss (-17.5 ps at FF) is a scan
input, and the flow's own hold figure is -19.30 ps.

Routing, DRC, LVS and parasitics on the layout of 1e5125e
---------------------------------------------------------

``signoff run signoff/vsb.toml --only routing,parasitics,lvs,drc -j 4`` on
the final database and GDS of the flow on commit 1e5125e::

    OPEN  lvs          5 of 7 items passed, 344 s
        fail shorts: 1317 shorts: ld_data[258] to net28990, _046928_ to sn_addr[37], ... and 1312 more
        fail opens: 1 of 149691 nets open: net17974 (u_bank3._18241_/A3 on M1 at 307.125 103.005 um does not reach u_bank3._17259_/A3)
    OPEN  parasitics   0 of 3 items passed, 1353 s
        fail SS: 1 of 149655 loaded nets have no or partial parasitics (unrouted or open?): net17974
    OPEN  routing      3 of 44 items passed, 3272 s
        fail opens: 1 of 149689 signal nets open: net17974
        fail rules/Corner_Spacing/M4: 442 in .../routing/violations.txt
    OPEN  drc          3 of 12 items passed, 3424 s
        fail rule/M4.S.2: 2693 of 'Min. horizontal spacing between M4 : 40nm'
        fail rule/M5.S.2: 1045 of 'Min. vertical spacing between M5 : 40nm'
        fail rule/V6.S.1-2-3: 487 of 'Min. spacing between V6 : 45nm'

The routing check lists 67,921 violations in all, close to the router's own
count of 65,242. Of the 649 V6 spacing markers in the windows that the DRC
deck ran, 622 lie in the band and the other 27 at single signal vias over the
north row near the middle channels, so none is in the macros' via arrays. On
4ac96ab the same checks had found 1,668 shorts and 2 open nets.
