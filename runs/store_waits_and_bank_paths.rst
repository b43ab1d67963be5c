Store waits under a one-bank load stream, and the bank paths at SS
==================================================================

Two faults of the layout of commit d61e459 were mended in one new layout.
A load stream on one bank held a store that waited for write-buffer room or
for a way of the older chunk without bound, and the paths from banks 2 and
3 into the load unit's return registers missed setup at SS by 4.4 and 44.4
ps. The RTL of the layout is that of commit 342a71e with the timing changes
of commit 88bd44d, less the snoop change that commit 0b7e376 takes back;
the flow is that of commit 8c8c58a.

Store waits
-----------

A store at the compare station that needs write-buffer room waited for a
buffered write to retire, and a store that needs a way of the older chunk
waited for the drain. Loads take the bank's ports ahead of both, so a load
in every cycle held either store for as long as the stream lasted, and
nothing counted those cycles. Each bank now flags, one cycle late, the
cycles in which a load kept a buffered write from retiring and the cycles in
which the drain held a credit and a candidate line but a load read that way.
The signature and compare stations count those cycles for a waiting store,
and the count starts again with every retired write or drained line of the
bank. On the 16th counted cycle the store leaves without its bytes and its
chunk is aborted with cause ``timeout``. Waits for the directories or for L2
credits are not counted.

The directed cases (commits 0ca9d07 to 337b900, ``test=pipeline``) were run
on the RTL of commit 2227586 and failed on every bank, for example::

    ERROR cycle 21918: store waiting for write-buffer room, bank 0, a load in every cycle:
      no timeout abort by P + 40 (P = 21878), 6 of 14 stores taken, st_ready 0
    ERROR cycle 22788: store waiting for a way of the older chunk, bank 0, a load in every
      cycle: no timeout abort by P + 40 (P = 22748), 3 of 9 stores taken, st_ready 0

On the bounded RTL they report, on every bank and at ``SIG_BITS`` 128, 256
and 512::

    store waiting for write-buffer room, bank 0, a load in every cycle: timeout abort at
      P + 24, st_ready high 1 cycles after it
    store waiting for a way of the older chunk, bank 0, a load in every cycle: timeout
      abort at P + 20, st_ready high 1 cycles after it

With a load in one cycle of four, every store is taken (by P + 14 and P + 8)
and nothing is aborted, and with the older chunk's result held back or L2
keeping its credits the way wait aborts nothing. The existing case of a line
snoop on a store that waits for room had relied on the wait lasting; it now
presents the snoop 11 cycles after the store. All twelve runs pass.

The sign-off's mutation check on the bounded RTL drew two survivors in the
new logic (numbers 100 and 105 of ``build/signoff/test/mutants``): the
compare station's expiry taken whenever its count stands at 15, and an
allocated store counted as waiting for a way. The bench's answer to them is
in tb/README.rst.

Bank paths
----------

The worst bank path ran from ``u_bank3.ld3_way`` into the return bus. That
one register chose the way for all 512 bits, and its net was buffered in
four to six levels (up to 420 ps at SS in bank 0). Each bank now keeps its
E3 way, hit and forward selects once per 64-bit group. The stations'
one-hot sets are kept once per bank, so that each copy drives only its
bank's lookups, and the queue and the signature station keep a registered
bit for a mask with bytes in place of a 64-bit OR on the drain hold.

Layouts
-------

Each layout was built from synthesis at 8 threads. The flow's figures are
those of the closing ECO's last timing; sign-off's are from ``signoff run
--only slack`` on the final DEF.

=====================================  ===========  =========  ========  ============  ==========================
Layout                                 Flow setup   Flow TNS   Flow      Sign-off      Bank slack at SS
                                       (ps)         (ns)       hold      setup at SS   (banks 0 to 3, ps)
                                                               (ps)
=====================================  ===========  =========  ========  ============  ==========================
d61e459 (before)                       -151.8       -42.5      +4.20     -137.3 on     +100.4, +47.1, -4.4, -44.4
                                                                         607 ends
per-group selects, set copies, mask    -168.34      -18.21     -0.60     -149.8 on     +81.3, +69.8, +32.9, +10.6
bits                                                                     392 ends
the same and the snoop's tag read on   stopped in   \-         \-        \-            \-
every free port cycle                  routing
the first, with the ECO's routed hold  -168.25      -18.22     +3.84     not run       not run
round
the first, with the ECO's sizing and   -82.02       -15.09     +3.60     -69.9 on      +84.4, +68.2, +32.7, +11.6
hold round (commit 8c8c58a)                                              368 ends
=====================================  ===========  =========  ========  ============  ==========================

After the first layout the worst ends were the line snoop's paths from its
signature lookup into bank 3's tag macros' enables (-149.8 ps at sign-off)::

    0.4502 ^ u_snoop.sig_index[20]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
    0.6160 v _056489_/Y (AND3x2_ASAP7_75t_SL)
    1.1638 ^ remap48039/Y (AND2x2_ASAP7_75t_SL)
    1.2998 ^ remap42751/Y (OR2x2_ASAP7_75t_SL)
    1.3362 ^ u_bank3.u_way1.u_tag.u_macro/ce_in (fakeram7_64x28)
    1.2472 ^ u_bank3.u_way1.u_tag.u_macro/clk (capture, one period later)

The last gates before the macro, small cells on long wires, were left at
their placement sizes. A trial that took the signature lookup off these
enables, by letting a line snoop read the tags in every cycle in which the
port is free for it, gave a clock tree stage at -81.8 ps (against -33.4 ps)
and, after the route stage's hold repair, a global route with 29,019 tracks
over 115% of what detailed routing can fill (4,651 in the first layout). Its
detailed route still had 66,431 violations at the eighth iteration after 18
minutes, where the first layout was clean after its fourth, so it was
stopped and the change taken back. The closing ECO now sizes up the cells of
the paths that still miss, on the routed wires, after the threshold swap:
70 cells were resized and setup went from -175.85 to -93.04 ps before the
ECO's routes. The hold round that follows the routes mends what the new
routes leave under the 5 ps margin (51 cells), since the first layout's
routed hold was -0.60 ps in the flow and -2.48 ps in sign-off's extraction
on a scan link from a set copy into bank 2.

A whole sign-off run of the layout of commit 8c8c58a on commit 85b4fa4 was
stopped by the end of a working session before its constraint checks,
``goals`` and its verdict had reported. The whole run on commit dbb7352,
the same design, constraints and flow with the bench's two new mutant cases,
ended SIGNOFF OPEN after 14,419 s (runs/signoff_excerpts.rst): 26 checks
pass, and the two open items are setup at SS, -69.9 ps on 368 of 49,695
ends (TNS -9.86 ns), and the drain goal (67.93 GB/s). Setup at TT is +26.0
ps and hold at FF +3.8 ps. In the same ``make signoff``, ``make targets``
passed, with every bank's path into the load unit meeting setup at SS (+84.4,
+68.2, +32.7 and +11.6 ps) and hold at FF (+28.1, +50.0, +129.9 and +188.1
ps), and so did the scan shift and the four-state run.
