.. ----------------------------------------------------------------------
.. 2026-12-21-sram-clock-arrival.rst
.. SRAM clocks brought level with the registers
.. ----------------------------------------------------------------------

===============================
Run record: SRAM clock arrival
===============================

In run 8 each SRAM had a clock buffer of its own beside its pin, fed
from the net that feeds the nearest leaf buffer of the register tree.
The stage's new figures of the clock arrival at every flip-flop showed
the SRAMs clocked after every register at the slow corner, on estimated
wires after the tree:

::

    HIGH 400.707 {u_frontend.u_dispatch.last_q[0]$_DFFE_PP_/CLK}
    HIGH 407.004 {u_frontend.g_bank[2].u_channel.u_row_ram.u_macro/clk}
    HIGH 424.7765 {u_frontend.g_bank[7].u_channel.u_row_ram.u_macro/clk}
    HIGH 425.4465 {u_frontend.g_bank[6].u_channel.u_row_ram.u_macro/clk}
    Q 0.5 356.317

The buffer and its wire, up to 95 um for the setup macros, add about
one tree level. A late SRAM clock costs setup on the SRAM read paths,
which the specification names as tight, and needs more hold buffers on
the write data.

The stage now measures each SRAM's clock arrival and moves its buffer's
input one level up the tree while the SRAM is clocked more than 20 ps
after the registers' mean at the slow corner. Run 9 moved six buffers
two levels and ten one level. The SRAMs then lay from 30 ps ahead of
the mean to 17 ps after it (339.0 to 385.6 ps against 368.8 ps).

The table compares the runs, which had different lane RTL, so the
timing figures compare only roughly.

================================  ===========  ===========
Figure                            Run 8        Run 9
================================  ===========  ===========
SRAM clock arrival, SS (ps)       407 to 425   339 to 386
Register mean, SS (ps)            357          369
Setup WNS at the route, SS (ps)   -6.5         +0.3
Hold WNS at the route, FF (ps)    -0.3         +3.8
ECO round                         needed       not needed
Cells at the end                  115,473      112,274
================================  ===========  ===========

Not changed: the scan paths, which take most of the hold buffers (about
8,400 of 15,500 after the tree), because the chains are stitched by
place before the tree and many neighbours in a chain hang on different
branches of it.
