Routed slack from each bank to the load port
============================================

After the closing ECO (commit 8d5a4dc)
--------------------------------------

``make targets`` in the sign-off run of commit 8d5a4dc
(runs/signoff_excerpts.rst) ran ``scripts/bank_slack.tcl`` on the
extracted final database after the closing ECO (runs/closing_eco.rst),
setup at SS and hold at FF, one corner to a timing session. At SS::

      u_bank0 -> e4_ret               112.7 ps  from u_bank0 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank0.ld3_fwd$_DFF_P_/QN to u_load.e4_ret_data[391]$_DFF_P_/D
      u_bank0 line macros             434.7 ps  the same, from the four line macros' read data only
                                               worst from u_bank0.u_way1.u_line_lo.u_macro/rd_out[42] to u_load.e4_ret_data[42]$_DFF_P_/D
      u_bank1 -> e4_ret                38.4 ps  from u_bank1 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank1.ld3_hit$_SDFF_PP0_/QN to u_load.e4_ret_data[275]$_DFF_P_/D
      u_bank1 line macros             246.6 ps  the same, from the four line macros' read data only
                                               worst from u_bank1.u_way1.u_line_hi.u_macro/rd_out[174] to u_load.e4_ret_data[430]$_DFF_P_/D
      u_bank2 -> e4_ret                23.1 ps  from u_bank2 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank2.ld3_fwd_idx$_DFF_P_/QN to u_load.e4_ret_data[405]$_DFF_P_/D
      u_bank2 line macros              50.8 ps  the same, from the four line macros' read data only
                                               worst from u_bank2.u_way1.u_line_hi.u_macro/rd_out[19] to u_load.e4_ret_data[275]$_DFF_P_/D
      u_bank3 -> e4_ret                 9.4 ps  from u_bank3 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank3.ld3_fwd_idx$_DFF_P_/QN to u_load.e4_ret_valid[11]$_DFF_P_/D
      u_bank3 line macros              13.2 ps  the same, from the four line macros' read data only
                                               worst from u_bank3.u_way0.u_line_hi.u_macro/rd_out[115] to u_load.e4_ret_data[371]$_DFF_P_/D
      e4_ret -> ld_data/ld_hit        364.2 ps  from the e4_ret registers through the byte merge into u_load's ld_data/ld_hit output registers, shared by all banks
                                               worst from u_load.e4_ret_valid[50]$_DFF_P_/QN to u_load.ld_data[406]$_SDFF_PP0_/D
      ld_data/ld_hit ports             50.8 ps  every path ending at the ld_data/ld_hit outputs, against their output budget in the constraints; shared by all banks
                                               worst from u_load.ld_data[446]$_SDFF_PP0_/QN to ld_data[446]

At FF::

      u_bank0 -> e4_ret                23.7 ps  from u_bank0 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank0.ld3_bv[23]$_DFF_P_/QN to u_load.e4_ret_valid[23]$_DFF_P_/D
      u_bank0 line macros             159.0 ps  the same, from the four line macros' read data only
                                               worst from u_bank0.u_way1.u_line_lo.u_macro/rd_out[178] to u_load.e4_ret_data[178]$_DFF_P_/D
      u_bank1 -> e4_ret                44.8 ps  from u_bank1 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank1.ld3_bv[58]$_DFF_P_/QN to u_load.e4_ret_valid[58]$_DFF_P_/D
      u_bank1 line macros             199.8 ps  the same, from the four line macros' read data only
                                               worst from u_bank1.u_way1.u_line_lo.u_macro/rd_out[131] to u_load.e4_ret_data[131]$_DFF_P_/D
      u_bank2 -> e4_ret               133.2 ps  from u_bank2 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank2.g_entry[0].entry_data[40]$_DFF_P_/QN to u_load.e4_ret_data[40]$_DFF_P_/D
      u_bank2 line macros             272.4 ps  the same, from the four line macros' read data only
                                               worst from u_bank2.u_way1.u_line_lo.u_macro/rd_out[52] to u_load.e4_ret_data[52]$_DFF_P_/D
      u_bank3 -> e4_ret               171.7 ps  from u_bank3 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank3.g_entry[0].entry_data[403]$_DFF_P_/QN to u_load.e4_ret_data[403]$_DFF_P_/D
      u_bank3 line macros             313.2 ps  the same, from the four line macros' read data only
                                               worst from u_bank3.u_way0.u_line_hi.u_macro/rd_out[147] to u_load.e4_ret_data[403]$_DFF_P_/D
      e4_ret -> ld_data/ld_hit         28.8 ps  from the e4_ret registers through the byte merge into u_load's ld_data/ld_hit output registers, shared by all banks
                                               worst from u_load.e4_ret_data[157]$_DFF_P_/QN to u_load.ld_data[157]$_SDFF_PP0_/D
      ld_data/ld_hit ports             30.4 ps  every path ending at the ld_data/ld_hit outputs, against their output budget in the constraints; shared by all banks
                                               worst from u_load.ld_data[164]$_SDFF_PP0_/QN to ld_data[164]

Every bank is non-negative at SS and at FF, so the hand-off condition is met,
bank 3 with the least margin (+9.4 ps). The ECO swapped the cells of the
return paths that were under +10 ps to SLVT. The FF lines above come from
a run of ``make targets`` with its own output folder on the same build; the
sign-off run's own ``make targets`` wrote the same lines at both corners.

Release run
-----------

``make targets`` in the release run (runs/signoff_excerpts.rst) ran
``scripts/bank_slack.tcl`` on the extracted final database of commit
f15ee00 (the layout of b58bca5), setup at SS and hold at FF, one corner to a
timing session. The report lines of each bank's worst path, as the script
wrote them::

      u_bank0 -> e4_ret               119.7 ps  from u_bank0 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank0.ld3_fwd$_DFF_P_/QN to u_load.e4_ret_data[391]$_DFF_P_/D
      u_bank0 line macros             436.8 ps  the same, from the four line macros' read data only
                                               worst from u_bank0.u_way1.u_line_lo.u_macro/rd_out[42] to u_load.e4_ret_data[42]$_DFF_P_/D
      u_bank1 -> e4_ret               -12.9 ps  from u_bank1 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank1.ld3_hit$_SDFF_PP0_/QN to u_load.e4_ret_data[457]$_DFF_P_/D
      u_bank1 line macros             141.0 ps  the same, from the four line macros' read data only
                                               worst from u_bank1.u_way1.u_line_hi.u_macro/rd_out[22] to u_load.e4_ret_data[278]$_DFF_P_/D
      u_bank2 -> e4_ret               -80.5 ps  from u_bank2 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank2.ld3_fwd_idx$_DFF_P_/QN to u_load.e4_ret_data[405]$_DFF_P_/D
      u_bank2 line macros             -12.1 ps  the same, from the four line macros' read data only
                                               worst from u_bank2.u_way1.u_line_hi.u_macro/rd_out[149] to u_load.e4_ret_data[405]$_DFF_P_/D
      u_bank3 -> e4_ret              -146.9 ps  from u_bank3 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank3.u_way1.u_line_hi.u_macro/rd_out[149] to u_load.e4_ret_data[405]$_DFF_P_/D
      u_bank3 line macros            -146.9 ps  the same, from the four line macros' read data only
                                               worst from u_bank3.u_way1.u_line_hi.u_macro/rd_out[149] to u_load.e4_ret_data[405]$_DFF_P_/D
      e4_ret -> ld_data/ld_hit        366.1 ps  from the e4_ret registers through the byte merge into u_load's ld_data/ld_hit output registers, shared by all banks
                                               worst from u_load.e4_ret_valid[50]$_DFF_P_/QN to u_load.ld_data[406]$_SDFF_PP0_/D
      ld_data/ld_hit ports             16.2 ps  every path ending at the ld_data/ld_hit outputs, against their output budget in the constraints; shared by all banks
                                               worst from u_load.ld_data[450]$_SDFF_PP0_/QN to ld_data[450]

At FF::

      u_bank0 -> e4_ret                17.8 ps  from u_bank0 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank0.ld3_bv[22]$_DFF_P_/QN to u_load.e4_ret_valid[22]$_DFF_P_/D
      u_bank0 line macros             160.0 ps  the same, from the four line macros' read data only
                                               worst from u_bank0.u_way1.u_line_lo.u_macro/rd_out[178] to u_load.e4_ret_data[178]$_DFF_P_/D
      u_bank1 -> e4_ret                51.7 ps  from u_bank1 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank1.ld3_bv[58]$_DFF_P_/QN to u_load.e4_ret_valid[58]$_DFF_P_/D
      u_bank1 line macros             211.7 ps  the same, from the four line macros' read data only
                                               worst from u_bank1.u_way1.u_line_hi.u_macro/rd_out[68] to u_load.e4_ret_data[324]$_DFF_P_/D
      u_bank2 -> e4_ret               147.4 ps  from u_bank2 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank2.g_entry[0].entry_data[188]$_DFF_P_/QN to u_load.e4_ret_data[188]$_DFF_P_/D
      u_bank2 line macros             286.3 ps  the same, from the four line macros' read data only
                                               worst from u_bank2.u_way0.u_line_hi.u_macro/rd_out[94] to u_load.e4_ret_data[350]$_DFF_P_/D
      u_bank3 -> e4_ret               192.3 ps  from u_bank3 registers and macros through the return bus (OR chain through the banks below) into u_load e4_ret_data/e4_ret_valid
                                               worst from u_bank3.g_entry[0].entry_data[439]$_DFF_P_/QN to u_load.e4_ret_data[439]$_DFF_P_/D
      u_bank3 line macros             323.3 ps  the same, from the four line macros' read data only
                                               worst from u_bank3.u_way0.u_line_hi.u_macro/rd_out[183] to u_load.e4_ret_data[439]$_DFF_P_/D
      e4_ret -> ld_data/ld_hit         39.6 ps  from the e4_ret registers through the byte merge into u_load's ld_data/ld_hit output registers, shared by all banks
                                               worst from u_load.e4_ret_data[320]$_DFF_P_/QN to u_load.ld_data[320]$_SDFF_PP0_/D
      ld_data/ld_hit ports             49.7 ps  every path ending at the ld_data/ld_hit outputs, against their output budget in the constraints; shared by all banks
                                               worst from u_load.ld_data[164]$_SDFF_PP0_/QN to ld_data[164]

Setup is negative for banks 1 to 3, so the hand-off condition (every bank
non-negative at SS) is not met; hold passes for every bank. Bank 3's data
leaves its line macro at the east end and crosses the band, through the OR
chain of the return bus over the banks below it, to the return registers by
the west edge in one cycle; bank 3's line macros alone already miss by
146.9 ps. The return path is listed in ``signoff/pending`` (``vsb:slack``)
and in the README.
