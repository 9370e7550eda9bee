.. ----------------------------------------------------------------------
.. 2026-12-22-clock-trunk.rst
.. Own clock trunk and taps, first two structures
.. ----------------------------------------------------------------------

=============================
Run record: the clock trunk
=============================

Runs 20 to 22 lay out the released RTL again with the ``clk``
distribution of the microarchitecture document, section 8: a root at
the west-edge port, an H-tree to a 4 x 4 grid of taps, clock gates
copied once a tap, and the tree builder below the taps only. They are
built with ``make CLOCK_STRUCTURE=trunk hold`` in build/mvr_trunk and
build/mvr_trunk_hold. Synthesis, floorplan, pins, grid, slices and
placement are those of run 18. None of them reaches the release aims,
and none was taken through a whole sign-off run.

1. Starting point
=================

Run 19's tree, timed by the clock report on its final layout with the
OpenROAD extraction and via resistances, clocks the registers as
listed below.

::

    clk      SS     flops    22607      340.5      356.9      384.7      44.2
    clk      FF     flops    22607      201.8      214.1      232.9      31.1

The paths are 8 to 10 cells deep, with the clock gates four or five
levels down. The builder's own figure at the tree stage was 18.7 ps of
skew, and routing added the rest.

The clock parts script (scripts/clock_parts.tcl) splits each
register's arrival into the port's chain up to the first branch, the
run to its clock gate (or leaf driver), the gate and the cells below
it, and the leaf net. Its means at SS on run 19 are listed below, in ps.

::

    region       sinks  gated     min    mean     max    port     run    gate    leaf  depth
    banks         2152   2104   294.8   357.8   378.0    99.6   139.7    85.4    33.1    8.4
    setup          509    413   325.1   356.2   367.8    99.6   142.1    86.1    28.4    8.2
    front end     3259   2721   348.3   357.2   377.3    99.6   143.4    79.1    35.2    8.8
    lane 0        5439   5327   348.4   357.0   370.6    99.6   135.9    86.7    34.7    8.4
    lane 1        5439   5327   343.8   355.4   367.9    99.6   133.6    88.6    33.7    8.2
    lane 2        5439   5327   340.5   357.3   384.7    99.6   138.8    83.6    35.2    8.2
    result path    215    200   350.3   357.5   364.8    99.6   141.0    84.3    32.7    9.8
    control        173    160   350.9   366.7   376.1    99.6   171.7    57.2    38.2    8.0
    axi_clk         63     32   393.8   397.3   399.4   285.5    52.7    36.5    22.7   14.0

The tree's root buffer drives a single buffer, so 100 ps at SS (61 ps
at FF) pass before the first branch, and every region is reached
through the same parts within a few ps. Every gated register passes
exactly one gate, with two cells below it. At FF the same script gives
the derate share of the hold ends under 30 ps, the 5% derate times the
unshared launch and capture delays:

::

    kind         ends   launch      max  capture      max    share      max    slack
    scan        21046      5.9    234.2      5.9    231.5     0.59    22.33     18.5
    sram          477    116.2    160.4    122.6    168.7    11.94    16.45     23.0
    functional   6575    101.7    231.6    102.1    231.6    10.19    22.88     19.0

Scan links mostly stay within one leaf. Functional and SRAM ends part
100 to 120 ps above their registers on each side, so the derate takes
10 to 12 ps of their hold margin on average and up to 23 ps, which is
what the hold buffers pad.

2. Run 20: buffered trunk, one split level without cells
========================================================

The trunk was built of BUFx24 cells. The root at the port drove the
first H-tree level directly, and the third level only split the wire,
so that a level-2 buffer drove four taps. At the tree stage the taps'
mean arrivals were balanced to within 14 ps, and the stage reported a
spread of 43.2 ps at SS with 1,978 hold buffers (run 18: 41.2 ps and
2,281). Routed, the block was worse than run 19:

::

    clk      SS     flops    22607      393        ...        444       51
    clk      FF     flops    22607      255        ...        290       35

The trunk nets decided it. The root net ran 82 um to the western
level-1 buffer and 243 um to the eastern one, and its wire delay was
42 ps to one and 62 ps to the other. The unbuffered level routed as a
Steiner tree, and siblings of one level-2 buffer saw 44 to 92 ps of
wire. The estimate at the tree stage, with the M5 wire values, showed
none of this. Run 20 ended with 2,261 hold buffers and 94,509 cells.
Its other figures were overwritten by run 21 and are not given.

3. Run 21: inverter trunk, every level with cells
=================================================

Every level now has its own cells, so every trunk net joins one driver
to two loads at the same distance, and a cell at the centre takes the
run from the port. The trunk is six INVx13 stages, about half the
delay of a BUFx24 stage each on the estimate. Leaf drivers whose
registers were more than 10 ps earlier than the median got a buffer
ahead of them (201 buffers), and 18 buffers stand ahead of taps.

The skew aim is nearly met, and at FF it is met. The insertion is not:

::

    clk      SS     flops    22607      404.6      417.7      435.7      31.2
    clk      FF     flops    22607      269.4      279.4      294.6      25.1
    axi_clk  SS     flops       63      353.7      355.1      357.3       3.6

The clock parts script gives the parts at SS (ps):

::

    region       sinks  gated     min    mean     max    port     run    gate    leaf  depth
    banks         2152   2104   388.3   418.2   439.3   105.7   228.9    61.2    22.4   12.3
    front end     3259   2721   406.9   423.9   435.7   105.7   231.9    61.5    24.8   12.0
    lane 0        5439   5327   404.6   415.3   435.2   105.7   226.5    59.8    23.3   12.0
    lane 2        5439   5327   405.5   417.4   435.7   105.7   228.4    61.6    21.7   12.1

and the derate share of the hold ends under 30 ps at FF:

::

    kind         ends   launch      max  capture      max    share      max    slack
    scan        21143      5.5    211.0      5.3    207.1     0.54    20.32     18.6
    sram          721    140.7    204.6    144.3    210.1    14.25    20.48     22.2
    functional   6253     89.5    207.4     91.0    285.1     9.03    24.60     19.4

Routed, the trunk took 250 to 300 ps from the port to the tap outputs,
against about 200 ps on the estimate, and the tap, gate and leaf levels
added about 150 ps below. ``axi_clk`` was matched to the crossing
``clk`` registers on the estimate and arrives 63 ps before the mean
``clk`` arrival once routed. The trunk nets carry the rule but routed
mostly at the default width on M7 (DEF ``TAPER``).

The scan shift simulation passes on run 21's ECO-stage netlist (16
chains, 4,114 bits, 0 wrong), so the copied clock gates keep every
chain intact.

4. Run 22: eight taps under a buffer at the port
================================================

The third structure keeps run 21's cells but stops the H-tree after
three levels, so that a 4 x 2 grid of taps of about 80 by 80 um serves
the lanes and the front end with fewer boundaries between the
registers of one unit. A BUFx24 at the port keeps the count of
inverters even. The clock gates needed 280 copies instead of 368, but
the larger taps' trees spread further, and 528 leaves needed a buffer
ahead of them. Routed:

::

    clk      SS     flops    22607      396.9      414.3      451.3      54.4
    clk      FF     flops    22607      262.8      275.2      297.9      35.1

It ended with 2,517 hold buffers, +5.5 ps of setup and +6.7 ps of hold
at the hold stage, and was not kept. Run 21's structure stands in the
flow.

5. Figures
==========

The table compares run 19 with runs 20 to 22 at the last stage of
each. Clock figures are the clock report's on the final layout and its
OpenROAD parasitics, slack figures are the flow's hold stage, and n/r
marks a figure that was not kept.

=================================  ==========  ==========  ==========  ==========
Figure                             Run 19      Run 20      Run 21      Run 22
=================================  ==========  ==========  ==========  ==========
clk insertion, SS (ps)             341 to 385  393 to 444  405 to 436  397 to 451
clk skew, SS (ps)                  44.2        51          31.2        54.4
clk insertion, FF (ps)             202 to 233  255 to 290  269 to 295  263 to 298
clk skew, FF (ps)                  31.1        35          25.1        35.1
axi_clk mean less clk mean, SS     +40.4       -32.2       -62.6       -40.6
Hold buffers                       2,792       2,261       2,988       2,517
Clock gates (ICG cells)            408         776         776         688
Cells                              94,906      94,509      95,622      94,862
Setup, SS, hold stage (ps)         +11.2       n/r         +7.9        +5.5
Hold, FF, hold stage (ps)          +6.8        n/r         +6.7        +6.7
Router violations                  0           n/r         0           0
=================================  ==========  ==========  ==========  ==========

6. What limits the aims
=======================

- A trunk stage costs 25 to 35 ps at SS whatever its cell, and the
  inverter trunk's six stages with their long wires took 250 to 300 ps
  routed. Below the taps the builder needs two levels to reach the
  gates and one or two below them. The 300 ps aim at the farthest
  register would need about four fewer stages.
- The balance is judged on estimated wires at the tree stage, which
  read the trunk 50 ps fast. It must be judged on routed wires, or on
  wires that the estimate models as they route.
- Run 21's paths are 12 to 13 cells deep against 8 to 10. Functional
  ends part a little lower in the tree than in run 19 (9.0 ps of
  derate share at FF against 10.2), but the SRAM inputs part higher
  (14.3 ps against 11.9), since their clock buffers hang on upper nets,
  and hold repair added 196 more buffers than in run 19, against the
  aim of 2,000 or fewer. Setup at SS fell to +7.9 ps in the flow and
  +4.4 ps at sign-off.
- The copied gates, the trunk's inverters and the 219 balance buffers
  put 3,413 cells in the clock network, which draw 14.3 mW at TT on
  the workload, and the block's power rises to about 183 mW.

7. Sign-off checks on run 21
============================

Run 21 was judged with ``signoff run signoff/mvr_trunk.toml --only
parasitics,slack,clocks,power,frozen`` (signoff 1.6d, commit 288a0d1
with the frozen logic still kept). The lines of its report:

::

    FAIL  frozen       3 of 4 items passed, 399 s
            fail logic: 13251 changes: lane[0].u_lane.count_q[0] (its cell or an input differs), ...
    PASS  power        4 of 4 items passed, 1673 s
    PASS  parasitics   3 of 3 items passed, 1875 s
    PASS  slack        36 of 36 items passed, 1878 s

The timer's tables give the worst slack below (ps).

======  ==========  ==========
Corner  Setup       Hold
======  ==========  ==========
SS      +4.4        +17.2
TT      +89.6       +11.9
FF      +132.5      +6.4
======  ==========  ==========

Setup at SS is 4.5 ps short of release 1.1's +8.95 ps, so the setup
goal fails. Hold meets the 6 ps goal at every corner. Summed over the
power check's instance table at TT, the logic draws 123.2 mW, of which
14.3 mW in the 3,413 cells of the clock network, before the SRAMs'
estimated 60 mW. That is about 183 mW in all, against the 178.47 mW
goal. The clocks check, which waits for the single-threaded constraint
audit, had not ended after 80 minutes, when this record was written,
so sign-off's skew figure for run 21 is not given.

8. Not run
==========

No whole sign-off run was made on runs 20 to 22, so IR drop, DRC and
LVS are not measured on them.
The equivalence check of run 21's ECO-stage netlist against the RTL
(``make CLOCK_STRUCTURE=trunk equiv-route``) ended without an answer
after 914 s: it found no relation between the registers and left
10,583 of them without a partner, where run 19's netlist is proved in
about 80 s. The copied clock gates and the inverter trunk are the
likely causes, and no other change of the netlist was made, but the
project's own check does not prove run 21. Hold ends by kind before repair, the
layout picture of the trunk and the views were not made.
