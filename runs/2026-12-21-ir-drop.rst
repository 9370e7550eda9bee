.. ----------------------------------------------------------------------
.. 2026-12-21-ir-drop.rst
.. Static IR drop from the bumps
.. ----------------------------------------------------------------------

==========================
Run record: static IR drop
==========================

The first whole sign-off run on a routed layout (run 14) fed the grid
from the RT core's bumps: one bump for each rail on every second M9
strap of that rail, in three rows 50 um apart, each landing at three
points. The drop missed the limit of 2.5% on both rails:

::

    FAIL  ir           0 of 2 items passed, 4840 s
            fail drop/VDD: 8.4499 % (at most 2.5), 59.1 mV at clkbuf_leaf_61_clk (98.766, 74.25)
            fail drop/VSS: 4.3574 % (at most 2.5), 30.5 mV at u_frontend.g_bank[6].u_channel.u_tag_ram.u_macro (163.94, 56.784)

The workload's power was 179 mW at TT, 60 mW of it the macros' stated
estimates. The drop was nearly even over the die (35 to 59 mV on VDD),
so it lay between the bumps and the grid rather than in the rows. The
segment currents of sign-off's report, weighted by each layer's sheet
resistance over the strap widths, put about half of the loss in the M9
straps and an eighth in M8. Sign-off takes 0.4 ohm a square for M7 to
M9, and the straps of M8 and M9 were 1.6 um wide every 25.6 um.

M8 allows straps of 2.0 um at most, so the straps of M8 and M9 now
stand at 2.0 um every 6.4 um, and the M7 straps are 1.088 um wide in
place of 0.544 um. A bump's 16 um pad now covers two or three straps
of its rail, and the feed points follow them (written by
scripts/ir_sources.py from the final DEF). The bumps keep their pitch
of about 50 um for each rail.

The table compares the two grids in sign-off's power and IR checks. The
trial was a separate build of the new grid, whose final DEF is
byte-identical to run 15's.

=====================  ==============  ==============  ==============
Figure                 Run 14          Trial, run 15   Run 16
=====================  ==============  ==============  ==============
M8, M9 straps          1.6 um / 25.6   2.0 um / 6.4    2.0 um / 6.4
M7 straps              0.544 / 12.8    1.088 / 12.8    0.544 / 6.4
Power at TT            179 mW          180 mW          181 mW
Drop on VDD            8.45% (59 mV)   1.63% (11 mV)   1.64%
Drop on VSS            4.36% (31 mV)   2.17% (15 mV)   1.63%
Setup WNS, SS (flow)   +13.6 ps        +11.5 ps        +10.1 ps
Router violations      0               0               0
=====================  ==============  ==============  ==============

The rule deck then found 48 markers of M7.W.2 on run 15's GDS: M7
wires may be 0.64 um wide at most, and the M7 straps were 1.088 um. Run
16 keeps M7 straps of 0.544 um and places twice as many, every 6.4 um,
which gives the same metal as the wide straps and more vias between
the layers. Sign-off's IR check on run 16 reads 1.64% on VDD and 1.63%
on VSS.

The macros' Liberty views carry an internal power of 3.8 mW each,
which sign-off counts besides the 5 and 2 mW estimates that the
specification gives for IR analysis. Both are in the figures above.
