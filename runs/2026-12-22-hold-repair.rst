.. ----------------------------------------------------------------------
.. 2026-12-22-hold-repair.rst
.. Hold repair and scan order on the clock tree
.. ----------------------------------------------------------------------

==========================================
Run record: hold repair and the clock tree
==========================================

Run 17 is run 16's flow on the RTL with the arbiter change of commit
ae226a2, made to have a starting point on the present RTL. It held
9,136 hold buffers, 9.1% of its 100,347 cells: 6,112 added at the clock
tree stage, 2,544 at global route and 471 in the ECO stage. Its clock
tree stage also joined a functional buffer into scan chain 15 (see the
last section), so its netlist was not used further.

1. Reading the tree and the hold ends
=====================================

The tree of ``clk`` has 1,915 buffers and 1,611 leaf buffers for 22,607
sinks. Its paths are 8 to 10 cells deep, and the leaves drive 14 sinks
on average and 64 at most. The tree is built with the M5 wire RC
(``set_wire_rc -clock -layer M5``), not the platform's estimate. At FF
the far lane registers are clocked about 244 ps after the port, and a
path through a clock gate passes an ICG and a BUFx24 below it. The
clock script gives the spread of the register arrivals on the flow's
extracted parasitics:

::

    clk      SS     flops    22607      339.1      356.1      384.7      45.6
    clk      FF     flops    22607      200.0      214.0      233.0      33.0

The clock tree stage now reports the ends under the hold margin at FF by
kind before hold repair, with the skew between the capture and launch
clock pins (reports/cts_hold_ends.rpt). On run 17's tree:

::

    kind            ends     worst mean skew  max skew  skew > 0
    scan_inside        0       0.0       0.0       0.0         0
    scan_between     900     -43.7       1.8      21.2       574
    sram             480     -34.5       2.9      25.9       248
    functional       522     -39.4       2.2      16.0       187

The mean skew is near zero, yet the scan links between leaves missed
by up to 44 ps while the links inside a leaf missed nowhere. The cause
is the 5% derate: the part of the tree that the two leaves do not share
is taken early at the launch and late at the capture, and below a
branch point near the root that is most of 214 ps at FF. SRAM inputs
need the macros' 50 ps of hold at every corner. Two more effects were
found in the logs. The hold repair at global route padded ends that
already met the margin: 3,259 buffers for 15 missed ends in a trial.
And the kit's delay cells (HB1xp67 to HB4xp67, 10 to 30 ps at FF for
the area of a BUFx2 to BUFx4) were barred, with every other fractional
drive.

2. Changes
==========

All changes are in the flow (commit f5e6f22):

- The leaf groups of each chain are visited depth first along the clock
  tree, siblings west to east, so that a link between two leaves mostly
  joins leaves of one parent buffer.
- Hold repair may take the HB delay cells. Synthesis and setup repair
  still may not.
- Hold repair pads only the ends under its margin
  (``-hold_missed_only``). The margins are 8 ps at the tree and
  global route stages and 7 ps in the ECO stage, so that hold at FF
  keeps about 7 ps in hand for the parent's flat timing.

A lead of 30 ps for the SRAM clocks was tried on top and gave 2,567
hold buffers against 2,673, for 1.5 ps less setup slack at the SRAM
inputs. It was not kept.

3. Results
==========

The table compares the two runs after the ECO stage. Cells exclude
taps and fillers, clock figures are those of the clock script on the
ECO stage's parasitics.

=================================  ============  ============
Figure                             Run 17        Run 18
=================================  ============  ============
Hold buffers                       9,136         2,775
Cells, routed                      100,347       94,889
Utilization                        66.2%         65.4%
SLVT share                         17.2%         19.4%
Scan ends under margin, tree       900           155
Setup WNS, SS, flow (ps)           +12.9         +10.7
Hold WNS, FF, flow (ps)            +7.6          +7.1
clk insertion, SS (ps)             339 to 385    341 to 385
clk skew, SS (ps)                  45.6          44.5
clk insertion, FF (ps)             200 to 233    203 to 233
clk skew, FF (ps)                  33.0          30.1
axi_clk insertion, SS (ps)         390 to 396    391 to 397
axi_clk insertion, FF (ps)         227 to 230    228 to 230
Signal wire (um)                   809,196       829,093
Router violations                  0             0
=================================  ============  ============

Hold buffers by the end that they pad, in run 18: 1,529 at flip-flop
data inputs, 818 at SRAM inputs (676 of them at the two setup macros'
write data), the rest at scan inputs and inverters ahead of data
inputs. 2,281 of them stand after the clock tree stage, global route
adds 454 and the ECO stage 40.

The scan shift simulation passes on run 18's ECO netlist (16 chains,
4,114 bits, 0 wrong) and the equivalence proof of that netlist against
the RTL passes (77 s). Sign-off figures of run 18 are in the run table
and the sign-off record.

4. What limits the aims
=======================

The aim was under 2,000 hold buffers and 30 ps of skew or less at SS.
Run 18 has 2,775 buffers and 44.5 ps of skew at SS. The skew was not
changed by this work: the builder reports 18.7 ps of its own and keeps
29 ps back for routing, and the tree reaches the east lanes from a root
on the west edge through 8 to 10 cells. The remaining hold buffers sit
at the SRAMs' 50 ps hold and at functional paths between leaves far
apart in the tree, which a shallower tree would help. A rebuilt tree
(own trunk, fewer levels) was not tried in this run.

5. The scan chain end
=====================

With the arbiter change, placement repair shared the inverters behind
the last flop of chain 15 with its functional loads and gave the
stitched output buffer ``scan_out_buffer_15`` functional loads of its
own. The scan reorder found the chain's end by that buffer's name and
joined its input to the new last flop, which changed the function of
those loads. The first symptom was the stage's own stop on an inverted
link (commit 66e9145 removed that stop, wrongly), the second the scan
chain script's "2 scan loads on net _013181_". The end is now found as
the buffer that drives the ``scan_out`` port alone (commit 600e928).
