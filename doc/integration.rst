.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes for the RT core
.. ----------------------------------------------------------------------

================================
Insulator-MVR integration notes
================================

Insulator-MVR is hardened as one flat ASAP7 block (level ``mvr``) at
1.41 GHz, with 18 SRAM macros and three reconstruction lanes. The RT
core places it as a hard macro, connects its south and west edge pins,
times it with the views of section 1 and feeds its supply from bumps
that land on its M9 straps. The layout at hand-off is run 26 of release
1.4. It is run 25's routed layout of release 1.3's RTL, which decodes
displacements as unorm11 and returns texture coordinates as
ST / (65535 * 4096) (Insulator-MVR interface datasheet, sections 3.2
and 3.5). It is laid out with release 1.2's flow: its own clock trunk
(microarchitecture document, section 8), a power step that gives SLVT
cells with setup to spare their LVT twins, and a hold ECO. The power
step of run 26 lets an end that starts under its 12 ps setup margin
keep its own starting setup and holds every other end at 12 ps, where
run 25 held every end at the worst starting setup, and the hold ECO
runs again after it. Synthesis, placement, clock tree and routing are
those of run 25. Run 26 meets release 1.2's setup target of +8.95 ps
at SS again, and sign-off holds that target as a goal. The SRAM macros
are timed with 330 ps of clock to output at every corner (section 9).
Its outline, pins and pin order are those of releases 1.1 and 1.2.
Sign-off no longer freezes them, so the 615 signal pins and the die
area of run 25's final DEF were compared with those of release 1.2's
pin stage instead (run record on the unorm formats, section 2), and
run 26's final DEF holds the same pins and die area as run 25's. The
same floorplan scripts build its slice grids and power grid.
The whole sign-off run with ``--record`` and the release run, in
clean clones, both ended in SIGNOFF PASS on it (Insulator-MVR
releases, section 1.2). A figure marked 18 or
19 is from an earlier release and holds for run 26 because the item
did not change; every other figure is run 26's. Run numbers are those
of the run table in runs/. Releases 1.0 to 1.2 (runs 18, 19 and 24)
were built from the RTL before the formats of release 1.3, and the
release notes name the commit that builds them.

The main figures of the block are listed below.

==============================  ==============================  ======
Figure                          Value                           Run
==============================  ==============================  ======
Die (outline)                   324.54 x 163.35 um              26
Core                            322.38 x 161.19 um, 1.08 um     26
                                inside the die on every side
Cells, placed                   101,336, not counting taps      26
                                and fillers
Scan flip-flops                 22,685                          26
Setup WNS, SS, func             +9.73 ps at the fill port's     26
                                ready register (sign-off)
Hold WNS, worst corner          +6.72 ps at FF, both modes      26
                                (sign-off)
Power, TT, workload             180.23 mW (sign-off)            26
==============================  ==============================  ======

1. Views
========

``make views`` writes the hand-off views of run 26 to
build/mvr_trunk_hold/views/, the folder of its hold ECO, and ``make
views-check`` checks them (it passed on run 26 with 0 misses). The
trunk is the default clock structure, so ``CLOCK_STRUCTURE=trunk`` may
be given or left out. The views are listed below.

==============  ==============================================  ===================
File            Content                                         Corner or mode
==============  ==============================================  ===================
mvr.gds         layout with filler cells, the kit's cell        all
                layouts merged in
mvr.lef         abstract with outline, signal pins, M9 supply   all
                pins and obstructions
mvr_SS.lib      timing model                                    SS (0.63 V, 100 C),
                                                                func
mvr_TT.lib      timing model                                    TT, func
mvr_FF.lib      timing model                                    FF, func
mvr.v           final netlist without physical-only cells       all
mvr_lvs.v       final netlist with physical-only cells          LVS
mvr.spef        parasitics of the final layout, with via        every corner
                resistances
mvr_func.sdc    constraints of the functional mode              func
mvr_shift.sdc   constraints of scan shift                       shift
==============  ==============================================  ===================

The timing models are written from the functional constraints without
their driving cells, on the parasitics of mvr.spef. They do not model
the shift mode, which the parent times with mvr.v, mvr.spef and
mvr_shift.sdc. The kit has one set of extraction rules, so one SPEF
serves every corner. It is extracted as sign-off extracts the layout,
by the open extractor with the kit's via resistances. Release 1.0's
SPEF came from the layout tool's extractor, which leaves those out and
read hold at FF up to 4.4 ps better (run record on the hold ECO). The SRAM macros have no layout in the kit, and the
GDS holds only their outline and pins (section 10).

The SDC files stand alone. Each port delay is written against its
clock with the block's reference register as ``-reference_pin``
(section 4), which keeps the budget of the source constraints. One
register serves SS, TT and FF, the one nearest the mean register
arrival at all three together. The
Liberty views' setup and hold arcs include the block's 5% derates, but
their clock-to-output arcs are at nominal delay, so the parent applies
its own derate to them as to any cell (run record on the hand-off
views).

2. Pins
=======

Signal pins lie on the south and west edges only, at the die boundary,
0.240 um deep. The north and east edges carry none. Each edge keeps
4.0 um free at both ends and spreads its pins evenly over the rest. The
pins sit on the routing tracks, so neighbouring pitches alternate about
the nominal pitch. The edges are listed below (run 18).

=====  =====  ====  ===============  ==========  ==============  ======================
Edge   Layer  Pins  Pin (um)         Pitch (um)  Placed (um)     Extent of centres (um)
=====  =====  ====  ===============  ==========  ==============  ======================
South  M5     480   0.024 x 0.240    0.659       0.624, 0.672    x 4.332 to 320.220
West   M4     135   0.240 x 0.024    1.151       1.104, 1.152    y 158.796 to 4.572
=====  =====  ====  ===============  ==========  ==============  ======================

The south edge carries the functional channels from west to east in
the traversal unit's order. Each bus runs in index order from bit 0,
followed by its ready and then its valid. The groups are listed below,
with the x coordinate of the first and last pin centre (run 18).

=========  =========================================  =====  =========  =========
Channel    Pins, west to east                         Count  First x    Last x
=========  =========================================  =====  =========  =========
Fill       fill_data[0] to [159], fill_ready,         162    4.332      110.508
           fill_valid
Miss       miss_data[0] to [39], miss_ready,          42     111.180    138.204
           miss_valid
Hit        hit_data[0] to [95], hit_ready,            98     138.876    202.812
           hit_valid
Result     res_data[0] to [175], res_ready,           178    203.484    320.220
           res_valid
=========  =========================================  =====  =========  =========

The west edge carries control, clocks, resets and scan from north to
south. The AXI4-Lite pins go in alphabetical order of their names, each
bus in index order from bit 0. The groups are listed below, with the y
coordinate of the first and last pin centre (run 18).

=========  ===============================================  =====  =========  =========
Group      Pins, north to south                             Count  First y    Last y
=========  ===============================================  =====  =========  =========
AXI4-Lite  s_axi_araddr, arready, arvalid, awaddr,          98     158.796    47.148
           awready, awvalid, bready, bresp, bvalid,
           rdata, rready, rresp, rvalid, wdata, wready,
           wstrb, wvalid
Clocks     clk, axi_clk                                     2      45.996     44.844
Resets     rst_n, axi_rst_n                                 2      43.692     42.540
Scan       scan_en, scan_in[0] to [15], scan_out[0] to      33     41.388     4.572
           [15]
=========  ===============================================  =====  =========  =========

The LEF gives the exact shape of every pin.

3. Clocks
=========

Both clocks come from one source. ``axi_clk`` is ``clk`` divided by two
at the source, enters on its own port and rises with every second
rising edge of ``clk``. The constraints declare it as a clock generated
from the ``clk`` port with no source latency of its own, so every
crossing is timed as a single-cycle path with the rising edges of the
two ports taken as coincident. Inside the block ``clk`` enters a
trunk at the west-edge port: six fixed inverters, through an H-tree,
to 16 taps, a tree below each tap to the clock gates and their copies,
and a leaf level to the registers (microarchitecture document, section
8). ``axi_clk`` keeps a small tree of its own behind a delay chain at
its port. On run 26 its registers are clocked 20 to 58 ps before the
mean ``clk`` register, by the corner and the script (tables below);
the crossing paths are timed as single-cycle paths at every corner in
sign-off and pass.
The clock figures are listed below.

=====================  ===========================  ===========================
Figure                 ``clk``                      ``axi_clk``
=====================  ===========================  ===========================
Period, func           709 ps (1.41 GHz) at SS,     1,418 ps
                       0.63 V, 100 C
Period, shift          5,000 ps                     5,000 ps, in step with
                                                    ``clk``
Duty cycle             50%                          50%
Uncertainty, setup     21 ps                        21 ps
Uncertainty, hold      8 ps                         8 ps
Derates                5% early and late; SRAM      same
                       macros 10% early and 330 ps
                       clock to output late
=====================  ===========================  ===========================

The uncertainty is the constraints' only allowance for jitter at the
source, for skew between the two clock ports, and for skew between the
parent's registers and the block's reference register (section 4).

The insertion delay is the clock arrival at the block's registers,
counted from the clock port. The parent balances the registers that
exchange data with the block against it. The project's clock script
gives the late arrival (5% derate included) at every flip-flop on the
flow's extracted parasitics, and the figures of run 26 are listed
below as mean, with the range in brackets.

======  ===========================  ===========================
Corner  ``clk`` (ps)                 ``axi_clk`` (ps)
======  ===========================  ===========================
SS      436.4 (419.0 to 480.8)       395.6 (392.8 to 404.2)
TT      338.9 (324.4 to 365.8)       289.2 (285.4 to 297.6)
FF      284.5 (270.4 to 303.2)       226.7 (222.5 to 234.8)
======  ===========================  ===========================

The 18 SRAM clock pins are clocked 382.1 to 461.6 ps after the ``clk``
port at SS by the same script. Sign-off's own mean register arrival,
from which the port budgets count, is listed below (run 26, whole
sign-off run).

======  ============  ================
Corner  ``clk`` (ps)  ``axi_clk`` (ps)
======  ============  ================
SS      395.6         375.5
TT      307.4         273.5
FF      258.0         214.1
======  ============  ================

Sign-off allows a port register to be clocked at most 35.45 ps from
the mean at SS. Its clock check passed on run 26 with 19.7 ps at the
worst port register and 62.8 ps of skew over all ``clk`` registers at
SS, against 47.8 ps on run 24. The spread of the ``clk`` register
arrivals in its timing tables is 41.2 ps at TT and 30.4 ps at FF.
Release 1.1's ``clk`` tree, the tree builder's, was clocked 329.8 ps
after the port at SS by sign-off's mean (run 18). The trunk of run 26
is clocked about 66 ps later, and the trunks tried for release 1.2
gave no lower skew at the clock power of release 1.1 (section 10).

4. Port budgets
===============

A budget is the part of its clock period that the parent may spend
outside the block. It is set as the maximum input delay on the
interface's inputs and the maximum output delay on its outputs. It
counts from the rising edge of the port's clock at the block's
reference register, the register whose clock arrival stays nearest the
mean arrival of that clock's registers at every corner (macros and
clock gates left out), as the constraints state. The parent's
launching and capturing registers are therefore expected to be clocked
with the block's mean register arrival. The time left inside the block
is the period less the budget and the 21 ps setup uncertainty, before
the skew of the block's own end register against the reference. The
budgets are listed below.

==================  ==========================  =========  ===========  ===========
Interface           Ports                       Clock      Budget (ps)  Left in the
                                                                        block (ps)
==================  ==========================  =========  ===========  ===========
Hit                 hit_*                       clk        285          403
Fill                fill_*                      clk        355          333
Miss request        miss_*                      clk        320          368
Result              res_*                       clk        355          333
AXI4-Lite           s_axi_*                     axi_clk    780          617
Core reset, scan    rst_n, scan_en, scan_in,    clk        284 (40%)    404
                    scan_out
Control reset       axi_rst_n                   axi_clk    568 (40%)    829
Every port, shift   all                         both       2,000        2,979
==================  ==========================  =========  ===========  ===========

The minimum input and output delay is 0 ps on every port (section 9).
Sign-off met setup on every port path with these budgets (run 26).
The worst setup slack of the whole block at SS, +9.73 ps, is on a port
path, from fill_valid to the fill port's ready register. Another timer
can choose another reference register, and sign-off read the fill
port's paths 5 to 7 ps worse than the flow for that reason (run 9).

A weaker driver or a larger load than assumed changes the port
figures. The drivers and loads assumed at the ports are listed below.

=============  =======================  ==================================
Item           Value                    Ports
=============  =======================  ==================================
Driving cell   BUFx4_ASAP7_75t_L, Y     every input, both modes
Load           10 fF                    every output
Load           4 fF                     hit_ready in the functional mode,
                                        because the traversal unit abuts
=============  =======================  ==================================

5. Resets
=========

Each domain has its own active-low reset input, which may be asserted
and released asynchronously. It is synchronized by two flip-flops in
its domain and then applied synchronously, because the ASAP7 scan
flip-flops have no asynchronous reset. R0 is the first rising edge of
the domain's clock at which the input is sampled low. The two resets
are listed below (Insulator-MVR interface datasheet, section 6).

==================  ==================================  ==================================
Item                Core reset                          Control reset
==================  ==================================  ==================================
Input               rst_n                               axi_rst_n
Synchronizer        two flip-flops on ``clk``           two flip-flops on ``axi_clk``
Takes effect at     R3, a ``clk`` edge                  R2, an ``axi_clk`` edge
Clears              pipeline, parked hits, lanes,       AXI4-Lite port to idle, transfer
                    result path, setup slot valid       in progress dropped
                    bits, error bits, counters, a
                    waiting or sweeping invalidate,
                    and the tags in a 256-cycle sweep
Leaves alone        AXI4-Lite port, whose address and   counters, error bits, functional
                    write-data readies are held low     channels
Ready again         hit_ready and fill_ready first      when the released input has
                    sampled high at the 259th ``clk``   passed its synchronizer
                    edge after the first one that
                    samples rst_n high
==================  ==================================  ==================================

A transfer whose handshake completes at or before the edge at which its
domain's reset takes effect is discarded, and from that edge every
ready and valid output of the domain is low. The exception is a CONTROL
or ERROR write whose s_axi_bvalid rose before R2 of a control reset,
which has taken effect even if the reset drops its response. The parent sequences the
resets as follows:

- Both clocks run while either reset is low and through the core's
  sweep, because both resets act synchronously.
- rst_n is held low for 6 ``clk`` cycles at least and axi_rst_n for 4
  ``axi_clk`` cycles at least. These are the shortest pulses that the
  testbench applies, and shorter ones are untested.
- Both resets are asserted at power-up.
- After a core reset, every setup record is written again, once
  fill_ready is high, before a hit names its slot, because the slot
  valid bits are cleared. While rst_n is low, hit_valid and fill_valid
  may fall without a transfer. A hit still offered when hit_ready
  returns names a slot that is not valid and returns the all-zero
  record's result.
- Hits accepted up to the edge at which a core reset takes effect
  return no result. Fills that answer miss requests sent before the
  reset may still be delivered, and are accepted after the sweep as
  ordinary fills.
- During a core reset, s_axi_awready, s_axi_wready and s_axi_arready
  fall at the first ``axi_clk`` edge after R1 and stay low until the
  sweep begins. Responses already owed are completed.
- scan_en is held at 0 in the functional mode.

6. Scan
=======

Every flip-flop is a scan flip-flop, in 16 chains. Chain n runs from
scan_in[n] to scan_out[n], and its last cell drives scan_out[n] through
a buffer. A chain that passes from ``axi_clk`` to ``clk`` holds a lockup
latch at the crossing. Each cell passes its bit on from QN, so a chain
of an odd number of cells inverts. The 63 ``axi_clk`` flip-flops lead
chains 9 and 12 to 15. The chains traced in run 26's final netlist by
the project's scan chain check are listed below.

=========  ============  =======  ==============  ==============
Chains     Length        Lockup   Clocks          scan_out
           (cells)       latches                  against scan_in
=========  ============  =======  ==============  ==============
0 to 8,    1,418 each    none     ``clk``         not inverted
10, 11
9, 12      1,418 each    1 each   ``axi_clk``,    not inverted
                                  then ``clk``
13 to 15   1,417 each    1 each   ``axi_clk``,    inverted
                                  then ``clk``
All 16     22,685        5
=========  ============  =======  ==============  ==============

The shift conditions are listed below.

===========================  ==================================================
Item                         Value
===========================  ==================================================
Shift clock                  5 ns (200 MHz) on ``clk`` and ``axi_clk``, in step,
                             from the tester
scan_en                      1 while shifting, 0 in capture and in the
                             functional mode
scan_en settled              one shift period (5 ns) ahead of the next
                             clock edge
Capture                      at the tester's clock, no at-speed capture
Port budgets                 2,000 ps in and out of 5,000 ps on every port
===========================  ==================================================

scan_en reaches every scan flip-flop and the test enable of every clock
gate. Sign-off holds it constant in each mode and never times its
paths. Only the layout flow's own constraints time them, with a
multicycle that allows 7 ``clk`` cycles (4,963 ps) or 3 ``axi_clk``
cycles (4,254 ps) for setup and keeps hold at the launching edge. The
tester must therefore change scan_en only between shift and capture,
settled one shift period ahead of the next clock edge. A launch or
capture at the functional clock with scan_en changing in between is not
supported.

The scan shift simulation passes through all 16 chains of run 26's
final netlist (4,115 bits, 0 wrong).

7. Power
========

The block's supply pins are its M9 straps. VDD and VSS straps alternate
every 3.2 um, so each rail has a strap every 6.4 um. The straps are
listed below (run 18).

=====  ======  ==========  ========================================  =================
Rail   Straps  Width (um)  Centres, x (um)                           Extent, y (um)
=====  ======  ==========  ========================================  =================
VDD    50      2.0         5.88 + 6.4 n, n = 0 to 49 (to 319.48)     1.071 to 162.279
VSS    51      2.0         2.68 + 6.4 n, n = 0 to 50 (to 322.68)     1.071 to 162.279
=====  ======  ==========  ========================================  =================

The static IR figure assumes that the RT core feeds the block from its
bumps as listed below (Insulator-MVR specification, section 7).

===========================  ========================  ========================
Item                         VDD                       VSS
===========================  ========================  ========================
Bump pitch along the die     51.2 um                   51.2 um
First bump centre, x         25.6 um                   51.2 um
Bumps per row                6                         6
Rows, y                      31.675, 81.675,           31.675, 81.675,
                             131.675 um                131.675 um
Pad                          16 um                     16 um
Straps under a pad           3                         2
Points on a strap            3, at -6, 0 and +6 um     3, at -6, 0 and +6 um
                             from the row              from the row
Feed points                  162                       108
===========================  ========================  ========================

Each bump's pad lands on every M9 strap of its rail that lies wholly
under it, at three points. Another bump pattern needs the IR check
again with its own feed points, which scripts/ir_sources.py writes from
the final DEF.

The specification's limit of 2.5% per rail is shared between the
levels, because their drops add. What the block uses is therefore not
left for the levels above it. The drop and power figures are listed
below.

=====================================  ==========  ==========  ========================
Figure                                 VDD         VSS         Run
=====================================  ==========  ==========  ========================
Limit, all levels together             2.5%        2.5%
Block's drop from the feed points      1.54%       1.61%       26, sign-off ``ir``
Left for the levels above              0.96%       0.89%       derived from run 26
Power at TT, sustained workload        180.2 mW                26, sign-off ``power``
Macros within it                       130.8 mW                26, sign-off ``power``
Clock network within it                9.4 mW                  26, sign-off ``power``
=====================================  ==========  ==========  ========================

The macros carry no power data, so the power and IR figures rest on the
estimates of 5 mW for each data macro and 2 mW for each tag and setup
macro, besides the 3.8 mW of internal power that each macro's Liberty
view gives.

8. Routing
==========

The block's signals use M1 to M7, and M8 and M9 carry only its power
grid. The LEF abstract obstructs every layer from M1 to M9 over the
whole outline (views of run 26), so nothing of the parent may route
over the block on M1 to M7, and M8 and M9 hold the block's straps.
The layers are listed below.

========  ==================================================  =====================
Layer     Block's use                                         Parent over the block
========  ==================================================  =====================
M1 to M7  signals, power rails on M1 and M2, straps on M5     nothing
          to M7
M8        horizontal power straps, 2.0 um every 6.4 um        nothing
M9        vertical power straps, 2.0 um every 6.4 um, the     bumps only
          block's supply pins
========  ==================================================  =====================

The parent reaches the south pins on M5 and the west pins on M4 from
outside the outline. The clearances at the edges are listed below.

===========================================  ==================================
Item                                         Value
===========================================  ==================================
Core inside the die edge, no cells or rows   1.08 um on every side
Pin depth from the die edge                  0.240 um
Pin-free length at each end of an edge       4.0 um
M9 straps from the north and south edges     1.071 um
North and east edges                         no signal pins
===========================================  ==================================

9. Hold and SRAM timing
=======================

Every port has a minimum input and output delay of 0 ps from the
reference edge of section 4, with 8 ps of hold uncertainty. The
parent's input data must not change before that edge. The block's
output data changes no earlier than that edge plus 8 ps plus the port's
hold slack. The hold figures are listed below.

=========================================  ==================================  ======
Figure                                     Value                               Run
=========================================  ==================================  ======
Minimum input and output delay             0 ps
Hold uncertainty                           8 ps
Worst hold, FF, both modes                 +6.72 ps, a lane register's data    26
Worst hold, TT / SS                        +12.16 / +15.58 ps                  26
Worst hold, SRAM write data / address, FF  +6.82 / +7.02 ps                    26
Ends under 8 ps at FF, each mode           57 (7 SRAM write data, 3 SRAM       26
                                           address, 17 scan, 1 port,
                                           29 functional)
=========================================  ==================================  ======

A parent that times the block flat reads hold inside a block 4 to 6 ps
worse than the block alone. Releases 1.1 to 1.4 therefore keep at least
6 ps of hold at every end of the block in sign-off, in both modes and at
every corner. Release 1.0 kept +4.3 ps at a row macro's write data, and its
SPEF left out the via resistances, which read that end 2.5 ps better
(run record on the hold ECO).

The 18 macros are the kit's fakeram views, whose timing model is
typical only. Every corner, and each of the three Liberty views of the
block, reads that one model, derated by 10% early and by 330 / 218
late, so that the clock to output is the specification's SS budget of
330 ps against the typical 218 ps. The constraints hold no corner, so
TT and FF are timed with 330 ps as well, which is pessimistic there.
On run 26 the project's SRAM path check (run record on the unorm
formats, section 3) times every read path at SS with 330 ps on the
flow's parasitics and finds the least setup slack, +13.7 ps, at the
tag macros.
Every figure that rests on the SRAM timing, such as the setup of the
SRAM read paths and the hold of the SRAM write data, is an estimate.

10. Open items and limitations
==============================

The block is signed off on run 26, release 1.4's layout (whole
sign-off run with ``--record`` and release run, both SIGNOFF PASS;
Insulator-MVR releases, section 1.2). Figures marked 18 are of items
that run 26 keeps unchanged, as stated in the sections above. The
``clk`` skew at SS is worse than on run 24, at 62.8 ps against 47.8 ps,
after release 1.3's placement, which run 26 keeps. The insertion and
the number of hold cells are further from their aims than on run 24 as
well, and the clock structure was not changed for release 1.3 or 1.4
(run record on the unorm formats, sections 5 and 6, and run record on
release 1.2's setup and power targets, section 2).
The open items and known limitations are listed below.

===  ================================================  ==============================  ======
No.  Item                                              Figure                          Run
===  ================================================  ==============================  ======
1    The DRC deck judges a sample of windows in each   113 of 561 windows a run,       26
     run. Two more draws are recorded in the run       0 markers in judged rules
     record on the sign-off of run 18.
2    DRC markers in rules that stock blocks break      161,511 markers in 14 rules     26
     too are not judged.
3    LVS traces the GDS's metal to the cells' pins;    7 of 7 items passed             26
     the kit has no LVS deck and no device is
     extracted.
4    Antenna rules are not checked, because the kit    not applicable                  26
     has none.
5    Hold keeps 6 ps for flat timing at the parent;    +6.72 ps at FF; 57 ends under   26
     ends near it are listed in section 9.             8 ps in each mode
6    Clock skew over all registers is above the        62.8 ps at SS (sign-off),       26
     plan's 30 ps.                                     worse than run 24's 47.8 ps
7    ``clk`` insertion is above the aim of 300 ps at   480.8 ps at SS, 461.6 ps at     26
     the farthest register (section 3).                an SRAM clock pin
8    Hold cells are above the aim of 2,000.            2,979, 847 of them at SRAM      26
                                                       write data
9    The GDS holds no layout of the SRAM macros,       18 macros                       26
     only their outline and pins.
10   SRAM timing is typical only, derated late to      330 ps clock to output late,    26
     330 ps clock to output at every corner, and       10% early, 5 or 2 mW a macro
     macro power is estimated (section 9).
11   scan_en paths are timed only by the layout        7 ``clk`` or 3 ``axi_clk``      all
     flow's constraints, not by sign-off.              cycles of setup
12   Timers differ in the reference register they      delivered ones within 1.3 ps    26
     choose, which moves port slack.                   of the mean at every corner
13   The Liberty views' clock-to-output arcs are at    5% at the parent                26
     nominal delay and take the parent's derate.
14   The block is larger than the plan's estimate.     101,336 placed cells against    26
                                                       about 76,000
15   Release 1.2's power target of 178.47 mW or        180.23 mW at TT on the          26
     less is missed. The unorm arithmetic of release   workload (sign-off), target
     1.3 added 4,733 synthesized cells, and the        missed
     power step cannot change enough SLVT cells to
     LVT. An SLVT cell draws 10 to 17% more internal
     energy than its LVT twin, and all SLVT
     combinational cells of run 25 drew 7.05 mW, so
     about 1 mW at most could be saved that way (run
     record on release 1.2's setup and power
     targets, section 2).
16   Release 1.2's clock network power target, below   9.41 mW (sign-off), target      26
     9.33 mW, is missed. The clock structure is that   missed
     of run 24, built on release 1.3's placement,
     with 534 clock gates and copies against 515
     (run record on release 1.2's setup and power
     targets, section 2).
17   Sign-off's rtl check (RTL against the             70,302 of 70,303 points         26
     synthesized netlist) proves 70,302 of 70,303      proved, 0 differences in 64
     compare points and rests the last one (lane 0,    random runs; routed netlist
     normal unit, corner 0, component 2,               EQUIVALENT
     ``normal_q[24]``) on 20,000 random cycles. The
     project's own equivalence proof of the routed
     netlist against the RTL is complete.
===  ================================================  ==============================  ======

The run record on the lean clock trunk (section 7) gives the best
figure of each clock target over the five structures tried and what
limits it.
