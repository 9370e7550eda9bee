.. ----------------------------------------------------------------------
.. 2026-12-21-cts-first-trees.rst
.. First clock trees: scan enable, SRAM clocks, axi_clk
.. ----------------------------------------------------------------------

=============================
Run record: first clock trees
=============================

The clock tree stage was first run on the placed three-lane design of
the trial synthesis (93,369 cells, setup met by 12.1 ps at placement
with ideal clocks). Three faults were found in its first two runs, and
the slew target was then chosen from four trials.

1. Scan enable multicycle
=========================

The flow's constraints free ``scan_en`` and give its paths the clock
cycles of one 5 ns shift period. The first version set a setup
multiplier of 7 and a hold multiplier of 6 from the port without naming
the capturing clock. For the ``axi_clk`` registers the setup edge moved
by seven ``axi_clk`` cycles and the hold edge back by six ``clk``
cycles, which left a hold check 4,254 ps after launch:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_axi_reset.u_sync.second_q$_DFF_P_
    4254.0 4254.0   clock axi_clk (rise edge)
                            -3969.7   slack (VIOLATED)

Hold repair spent 23,000 buffers on it. The multipliers are now given
by capturing clock (7 and 6 for ``clk``, 3 and 2 for ``axi_clk``, hold
counted at the capture end), and the check sits at the launching edge.

2. SRAM clocks
==============

With the SRAM clock pins hung straight on the nearest leaf net of the
register tree, the SRAMs were clocked well after the registers. Each
SRAM clock pin is 25 fF, and two or three SRAMs shared a leaf net, up
to 92 um from its buffer. At the slow corner the registers were clocked
at 387 to 422 ps and the SRAMs up to 537 ps. Each SRAM now gets a
buffer of its own beside its pin, fed from the net that feeds the
nearest leaf buffer.

3. axi_clk insertion delay
==========================

The tree builder gave the 68 ``axi_clk`` sinks a tree of 182 to 188 ps
against 398 to 418 ps for ``clk``. The stage now adds buffers at the
``axi_clk`` port, one at a time, until the mean arrival at the
``axi_clk`` registers is within half a buffer of the mean at the 178
``clk`` registers that exchange data with them. The second run needed
9 buffers and reached 397.7 ps against 402.0 ps.

4. Slew target
==============

The tree was built with four settings on the same placement. The table
gives the tree builder's latency at the slow corner and the hold
misses before repair, with the port delays already against the built
tree.

==============  ============  ===========  =============  ===========
Max slew (ps)   Buffers       Levels       Latency (ps)   Hold misses
==============  ============  ===========  =============  ===========
50, LVT         1,979         11           398 to 418     4,216
70, LVT         1,829         10           363 to 384     4,560
80, LVT         1,193         9            348 to 372     3,481
70, SLVT        1,158         9            289 to 324     4,553
==============  ============  ===========  =============  ===========

75 ps with LVT buffers was kept. The SLVT tree was 60 ps shorter but no
better for hold, and its skew was 35 ps. The sign-off limit on clock
pin slew is 60 ps at the typical corner, which the 75 ps target at the
slow corner is expected to meet (see the run table for the measured
figure).

Most hold misses are scan paths that miss by under 20 ps (about 3,000)
and the SRAM write data pins, which need 40 ps or more (about 1,500
pins). Hold repair added 12,960 buffers in the second run and 14,401
with the chosen tree.
