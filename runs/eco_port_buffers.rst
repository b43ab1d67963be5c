Port buffers lost to the placement's setup repair
================================================

The first whole sign-off run of the repaired RTL's layout (``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` on commit b85d0b4, whose flow stages up
to the closing ECO were built from synthesis at 8 threads) failed the
``electrical`` check on one item::

    FAIL  electrical   12 of 13 items passed, 3929 s
      fail port_buffers: 3 ports meet logic with no buffer or pad between:
        st_epoch[1], st_epoch[2], st_epoch[3]

The run was stopped after its ``ir`` check (5,009 s), because this miss
needs a new layout and a new whole run. Every check that had reported by then
passed except ``electrical`` and ``slack``, whose one failing item was setup
at SS in the functional mode (-136.3 ps, 597 of 48,645 ends, TNS -32.32 ns).
``gatesim``, ``mutants``, ``routing``, ``drc``, ``clocks``, ``sdc``,
``constrained``, ``exceptions`` and ``goals`` had not reported.

Cause
-----

The placement buffers every port (``buffer_ports``) and then repairs setup.
In the placed DEF the three ports already drive XOR gates of the store
port's epoch compare directly: ``remap42730`` and ``remap40202``, which the
setup repair rebuilt, and ``_061592_`` from synthesis. The repair had taken
out their port buffers, and the later stages did not put them back.
``st_epoch[0]`` drives an inverter of the same rebuild (``remap42728``),
which sign-off counts as a buffer.

Fix
---

The closing ECO (``flow/eco.tcl``, commit 4e615f6) now looks at every signal
port after its last repair and puts a buffer 2 um inside the port's edge
where the port's net reaches a cell that is neither a buffer nor an
inverter. On this layout it buffered exactly the three ports. Nothing
repairs after it, so the buffers stay. The stages before the ECO are
unchanged.

=======================================  ==============  ==============
Flow timing after the ECO                Before          After
=======================================  ==============  ==============
Setup at SS (worst, total)               -150.76 ps,     -151.84 ps,
                                         -41.13 ns       -42.47 ns
Hold                                     +4.55 ps        +4.20 ps
Router violations, unrouted nets         0, 0            0, 0
Ports buffered again                     none            3
=======================================  ==============  ==============
