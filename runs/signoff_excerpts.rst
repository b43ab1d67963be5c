Sign-off report excerpts
========================

Whole run on the first routed design
------------------------------------

``signoff run signoff/vsb.toml -j 4 --record`` ran on the layout of commit
f34a019 (final DEF after six iterations of detailed routing, and the GDS of
that commit's merge script), in both modes at the slow, typical and fast
corners. These are its verdict lines, each with
the first line of its reason::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 80 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 143 s
    FAIL  structure    5 of 6 items passed, 154 s
            fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input":
            ld_addr[0], ld_addr[1], ld_addr[2], ld_addr[3], ld_addr[4] and 13 more
    PASS  bench        15 of 15 items passed, 317 s
    PASS  placement    4 of 4 items passed, 342 s
    PASS  equiv        6 of 6 items passed, 429 s
    PASS  coverage     3 of 3 items passed, 444 s
    PASS  grid         7 of 7 items passed, 482 s
    PASS  rtl          6 of 6 items passed, 1058 s
    FAIL  lvs          0 of 3 items passed, 1892 s
            fail gds/cells: 272196 cells differ between the GDS and the database: FILLER_101_102
            (DECAPx2_ASAP7_75t_R) is not at its place in the GDS, ...
    PASS  gatesim      22 of 22 items passed, 1929 s
    FAIL  crossings    7 of 8 items passed, 2086 s
            fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
    PASS  power        4 of 4 items passed, 2773 s
    PASS  macros       15 of 15 items passed, 3061 s
    FAIL  electrical   6 of 13 items passed, 3251 s
            fail slew/func/SS: 201 pins over; worst u_bank1._19060_/B 0.6759 ns (at most 0.32),
            clone_2_u_bank2_g_entry_1__u_gate_u_cell/ENA 0.5917 ns (at most 0.32)
    FAIL  parasitics   0 of 3 items passed, 3281 s
            fail SS: 2 of 149353 loaded nets have no or partial parasitics (unrouted or open?):
            net14882, net40557
    FAIL  slack        32 of 36 items passed, 3288 s
            fail setup/func/SS: -0.1948 ns (at least 0), u_load.e1_set_hot[21]$_DFF_P_/QN to
            u_bank2.u_way0.u_line_lo.u_macro/addr_in[0]; 1136 of 46581 endpoints miss, by 56.72 ns in all
            fail setup/func/TT: -0.040653 ns (at least 0), ld_valid to u_regs.g_active[13].u_gate.u_cell/ENA;
            22 of 46581 endpoints miss, by 0.4997 ns in all
            fail hold/func/FF: -0.004507 ns (at least 0), u_bank1.ld3_bv[47]$_DFF_P_/QN to
            u_store.sc_dest[1]$_DFF_P_/SI; 3 of 46579 endpoints miss, by 0.008754 ns in all
    PASS  corners      11 of 11 items passed, 3290 s
    FAIL  ir           0 of 2 items passed, 3418 s
            fail drop/VDD: 8.6476 % (at most 2.5), 60.5 mV at u_bank0.u_way0.u_tag.u_macro (33.935, 136.08)
            fail drop/VSS: 14.9 % (at most 2.5), 104 mV at u_bank3.u_way1.u_tag.u_macro (337.313, 50.088)
    PASS  mutants      2 of 2 items passed, 7124 s
    FAIL  drc          1 of 50 items passed, 7130 s
            fail gds/wires: 6312623 wires, vias or pins of the database are missing from the GDS
            note: 271715 markers lie in 22 rules that stock blocks break too, and are not judged

The run had not ended when these lines were taken: routing, clocks, sdc,
constrained, exceptions, goals and record had not reported, while an audit of
the shift-mode timing at SS had been running for over 80 minutes.

What the misses mean
--------------------

The GDS of that run was wrong: the merge script gave the layout reader its
LEF files by relative path, which the reader takes from the DEF's folder, so
every cell of a flipped row sat one row low and the LEF's vias were lost.
That put the ``drc`` and ``lvs`` results out of reach, and the device-layer
rules that ``drc`` lists come from cells that overlap in that GDS. The merge
was fixed in commit 7ea9b8f. On the corrected GDS, ``--only drc,lvs`` gave::

    FAIL  lvs          5 of 7 items passed, 688 s
            fail shorts: 1668 shorts: _000003_ to _000004_ to _000011_ to _000012_,
            cm_flit[146] to u_bank3._11387_, ...
            fail opens: 2 of 149389 nets open: net40557 (remap195594/B on M1 at
            252.423 69.507 um does not reach remap32860/B1), net14882 (...)

so the GDS now matches the database, and the shorts and opens are those of
the unfinished detailed route. Its DRC, on 145 of the die's 722 windows::

    FAIL  drc          3 of 13 items passed, 3435 s
            fail rule/M4.S.2: 8778 of 'Min. horizontal spacing between M4 : 40nm'
            fail rule/M5.S.2: 3313 of 'Min. vertical spacing between M5 : 40nm'
            fail rule/M6.S.2: 2256 of 'Min. horizontal spacing between M6 : 40nm'
            fail rule/V5.S.1-2-3: 1857 of 'Min. spacing between V5 : 33nm'
            fail rule/V6.S.1-2-3: 1722 of 'Min. spacing between V6 : 45nm'
            fail rule/V4.S.1-2-3: 1358 of 'Min. spacing between V4 : 33nm'
            fail rule/M7.S.2: 558 of 'Min. vertical spacing between M7 : 40nm'
            fail rule/M3.S.6: 106, rule/M2.S.6: 78, rule/V7.M7.EN.1: 43
            note: 234606 markers lie in 17 rules that stock blocks break too, and are not judged

The device-layer rules of the first GDS are gone, and what is left is the
spacing of the routed metal and vias in the band.

``structure`` and ``crossings`` failed on the configuration: the six low
address bits of the store, load and snoop ports are unread by design, and
the shift-mode entry for the reset pins matched nothing, since shift mode is
not searched. Both were put right in ``signoff/vsb.toml`` after the run,
and pass on their own::

    PASS  structure    7 of 7 items passed, 132 s
    PASS  crossings    7 of 7 items passed, 256 s

``slack``, ``electrical``, ``parasitics`` and ``ir`` are the layout's own
misses. They stand in ``signoff/pending`` with these figures.

Function checks in CI
---------------------

``make test`` in the clean-checkout run of ``.ci/run`` on commit 6aeef14
(57 minutes in all)::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 132 s

The routed-figure check of the same run::

    check_flow: pending setup -215.43 ps (listed as flow_setup)
    check_flow: pending hold -6.08 ps (listed as flow_hold)
    check_flow: pass unrouted 0 nets
    check_flow: pending drc 214776 markers (listed as flow_drc)
