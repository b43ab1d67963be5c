First synthesis of the full RTL
===============================

The full RTL was synthesized flat at the SS corner with all three threshold
flavours and the project's functional constraints (``make synth``). Every
register is kept under its own name, and only flops with a scan twin are
used.

=============================  ==================  ==================  ==================
Figure                         SIG_BITS 512        SIG_BITS 256        SIG_BITS 128
=============================  ==================  ==================  ==================
Cells                          146,667             112,555             99,964
Registers                      27,082              21,780              18,934
Area with macros (um2)         46,918              42,554              40,517
Standard cell area (um2)       19,446              15,082              13,045
Estimated miss of 900 ps       828 ps              331 ps              389 ps
=============================  ==================  ==================  ==================

The 256 and 128 columns come from a copy of the package with only
``SIG_BITS`` changed, made under ``build/``. The plan counted on about
86,000 cells at 512, and sign-off fits about 110,000 cells in one level.
None of the three values reaches the planned size, so the choice is left to
the size rule of the requirements. SLVT cells are 1.0% of the netlist at
512, against the specification's 28%. All 27,082 flops are ``DFFHQN`` cells,
which become ``SDFH`` after the floorplan.

A second build at a 2,000 ps period gave 146,173 cells, so the count comes
from the logic itself and not from upsizing for the missed clock. The
latest path of the estimate runs from ``u_commit.running_slot`` to
``u_bank0.cand_idx[1]``. Where the clock is out of reach, synthesis builds
for what it can reach, so the timing of this netlist is only a guide.
