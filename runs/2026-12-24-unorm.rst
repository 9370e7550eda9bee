.. ----------------------------------------------------------------------
.. 2026-12-24-unorm.rst
.. Run 25: unorm formats and SRAM reads at 330 ps
.. ----------------------------------------------------------------------

=====================================================
Run record: unorm formats and SRAM read paths, run 25
=====================================================

Release 1.3 changes the function in two formats, times the SRAM read
paths at the plan's slow-corner figure and mends two faults of the
project's own checks. Every change went into one new layout, run 25,
built from the RTL with the clock trunk, the skew, power and hold steps
after routing, on release 1.2's outline, pins and pin order.

1. Formats
==========

Texture coordinates came out as ST * 2^-28, which divides the weighted
sum by 65536 where the unorm16 barycentrics give 65535 for 1.0. A hit
at corner A of a level-0 triangle with T0 = (1.0, -2.0) returned
tu = 0x3F7FFF00 and tv = 0xBFFFFF00 instead of 1.0 and -2.0, and a
coordinate of 100.0 was 0.0015 off. Displacements were scaled by
t = d + (d >> 10) over 2048, exact only at 0 and 2047: 1023 gave
1023/2048 and 1024 gave 1025/2048, up to 2.4e-4 of the direction.

The block now computes X = P + floor((D d + 1023) / 2047), which is
floor((2 D d + 2047) / 4094), and returns ST / (65535 * 4096) rounded
to nearest even. Both divisions use 2^k = (2^k - 1) + 1: M = 2048 a + b
gives M = 2047 a + (a + b), and one more fold of a + b leaves a
correction of -1, 0 or +1. The vertex unit adds the product's carry-save
rows and 1023 in its product stage and divides in its sum stage. A new
two-stage divider gives the quotient and remainder of the magnitude of ST by 65535;
the converter reads the value as the quotient followed by the 16-bit
remainder repeated, so a nonzero remainder is an inexact tail and no
texture value is ever a tie. The texture passes start two phases
earlier to make room, so the result fields are written in the same
phases and the 50-cycle latency stays.

The new bench run ``unorm`` holds 16 hits: a triangle at its three
corners and inside, a triangle whose coordinates lie below 2^-12, and
corner B lifted by displacements 1, 1023, 1024 and 2046. Its expected
words are constants that the case generator checks against exact
fractions. Before and after, from ``signoff run --only bench``:

=========================================  ======================  ======================
Hit                                        Previous RTL            This RTL
=========================================  ======================  ======================
Corner A, tag 0xAC49: tu, tv               3f7fff00, bfffff00      3f800000, c0000000
Corner B lifted by 1023: nx                beffbf00                beffdf00
Corner B lifted by 1024: nx                bf001f80                bf000f80
u = 1, v = 0 on the small triangle: tu     31800000                31800080
Bench runs passing                         0 of 11                 11 of 11
=========================================  ======================  ======================

A mutant of the converter's exponent for a zero quotient (114 to 113)
passed the first version of the unorm case and fails on the six hits
below 2^-12 that were added for it; coverage had shown that branch
unreached. The divider and the converter were also compared with exact
rational rounding over 300,000 sums, and the vertex division over
320,000 numerators, by a script that is not part of the project.

Synthesis gives 88,848 cells and 22,685 flip-flops, against 84,115 and
22,670 for the released RTL: about 1,580 cells a lane for the wider
product register's adder, the folds and the divider.

2. Layout
=========

Run 25 was built with ``make hold`` (the trunk is now the default
clock structure) on 4 threads. Each stage's figures at its end, in ps,
at SS for setup and FF for hold on the flow's constraints:

==========================  =========  =========  =======  =======  =====
Stage                       Setup      Hold       Cells    Hold     SLVT
                                                           cells
==========================  =========  =========  =======  =======  =====
Clock tree                  +2.7       +8.0       101,022  2,666    19.6%
Global route, repaired      +3.3       +8.0       101,258  2,902    23.9%
Detailed route              +4.7       -14.2      101,258  2,902    23.9%
ECO                         +5.4       +6.9       101,315  2,959    23.9%
Useful skew                 +7.1       +3.5       101,316  2,959    23.9%
Power                       +7.2       +3.7       101,316  2,959    15.4%
Hold ECO (final)            +6.4       +6.7       101,336  2,979    15.4%
==========================  =========  =========  =======  =======  =====

The router left no violation, and the final DEF has sha256 a6b3fabb.
The worst setup ends after the ECO were the fill port's registers
(fill_data[102] at +5.4 ps), whose logic did not change; the new
product register came next at +21.0 ps.

The power step after routing changed nothing on the first build: it
needed 12 ps of setup at the start and the layout started at 7.13 ps.
It now keeps the lower of its margin and the starting setup, and when
an end slows with no changed cell on its path (through the load of a
changed cell beside it) it puts the whole round back. On run 25 it
gave 8,545 of 24,193 SLVT cells their LVT twin, with rounds 120 and 80
put back whole, and setup went from 7.13 to 7.16 ps.

The 615 signal pins and the die area of the final DEF are equal to
those of release 1.2's pin stage, rebuilt at commit 1f2f7a0.

3. SRAM read paths
==================

The constraints derated the macros by 10% late at every corner, so
every read was timed at 240 ps, while the plan budgets 330 ps of clock
to output at SS (design review DR-11). The late derate of the macros is
now 330 / 218 in both modes; the SDC holds no corner, so TT and FF are
timed at 330 ps as well. scripts/sram_paths.tcl (make sram-paths, part
of make signoff) times the routed layout at SS on the flow's
parasitics and reports the worst path through each kind of macro:

::

    sram_paths: fakeram_256x128  clock to output  330.1 ps, worst setup slack  +266.5 ps  ok
    sram_paths: fakeram7_256x32  clock to output  330.1 ps, worst setup slack    +8.6 ps  ok
    sram_paths: fakeram7_64x256  clock to output  330.1 ps, worst setup slack    +9.2 ps  ok
    sram_paths: PASS, every read path meets setup at SS with 330.0 ps clock to output

The tag macros' worst path is the R3 tag compare into a bank's second
hit bit, and the setup macros' the record into the lane input
registers. With the previous constraints the same layout reads 239.8
ps and +98.8 ps at the tag macros, and the check fails on the clock to
output of all three kinds. Release 1.2's layout was not timed at 330 ps.

4. Checks of the project
========================

CI's routed check judged route.log only when eco.log held "eco: nothing
fails", which the ECO stage never prints. A layout that needed no ECO
went to the ECO branch and stopped on a missing figure line. It now
looks for the stage's message, "eco: every margin is met". On a scratch
folder with that line in eco.log and run 25's route.log, the old recipe
stopped with "no 'eco: setup_wns_slow' line", and the new one judged
route.log and failed on its -14.2 ps hold before the ECO, as it should.

The coverage exclusion of the lowest-column encoder's column-4 arm
also matched the same arm of the highest-column encoder. The exclusion
names code text only (a line number and a trailing comment each matched
no point), so the lowest-column encoder now writes its values in
binary. Coverage leaves 2 of 478 points out instead of 4 and reaches
every other line and branch.

5. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran in a clean
clone of commit ee42111 with an empty build folder and an empty HOME,
from 06:38 to 08:23 UTC. The flow rebuilt run 25 byte for byte (clock
stage DEF a98d08e3, finish DEF 0b26f83b, final DEF a6b3fabb), and the
whole sign-off run with ``--record`` (signoff 1.6d) wrote the
``mvr_trunk`` rows of runs/signoff.csv and ended as below (excerpt,
notes left out):

::

    signoff 1.6d: mvr_trunk (block, asap7); logs in build/signoff/mvr_trunk
    PASS  coverage     4 of 4 items passed, 1467 s
    PASS  bench        15 of 15 items passed, 1480 s
    PASS  power        4 of 4 items passed, 1674 s
    PASS  slack        36 of 36 items passed, 1753 s
    PASS  gatesim      22 of 22 items passed, 1755 s
    PASS  ir           2 of 2 items passed, 1972 s
    PASS  drc          3 of 3 items passed, 2166 s
    PASS  mutants      2 of 2 items passed, 2415 s
    PASS  clocks       16 of 16 items passed, 3905 s
    PASS  sdc          21 of 21 items passed, 3906 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvr_trunk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks after it passed the four-state reset check on the RTL,
the Vt check (SLVT 15.4%), the clock report, the SRAM path check (the
lines of section 3), the scan shift through 16 chains (4,115 bits, 0
wrong) and the four-state check of the routed netlist, and then
stopped at the equivalence proof, whose fold of the clock gate copies
met an enable driver that the layout's repair had duplicated. The fold
was mended (commit 3be629e), and the equivalence proof, the floorplan
check and the views check were run after it on the same build. All three passed: the
folded routed netlist (120 copies of 79 gates) is EQUIVALENT to the
RTL, the floorplan check finds 3,483 slice flops on their sites and 0
off, and the views check ends in "PASS, 0 misses".

The main figures against run 24, from sign-off but for the hold cells
(scripts/hold_cells.py) and the insertion (the clock report):

==============================  ==================  ==================
Figure                          Run 24              Run 25
==============================  ==================  ==================
Setup WNS, func, SS             +12.04 ps           +7.22 ps
Hold WNS, FF, both modes        +6.44 ps            +6.72 ps
Hold WNS, TT / SS               +12.36 / +16.01 ps  +12.16 / +15.58 ps
clk skew, SS                    47.8 ps             62.8 ps
clk insertion, farthest, SS     459.1 ps            480.8 ps
Port register skew, clk, SS     14.1 ps             19.7 ps
Power, TT, workload             177.50 mW           180.14 mW
Clock network power, TT         9.29 mW             9.41 mW
Static IR drop, VDD / VSS       1.22% / 1.47%       1.54% / 1.61%
Cells, synthesized / placed     84,115 / 95,566     88,848 / 101,336
Hold cells                      2,784               2,979
SLVT share                      6.9%                15.4%
Wire                            807,050 um          822,685 um
Coverage, lines / branches      721 / 312, 100%     747 / 336, 100%
Mutants caught                  28 of 30, 20 of 20  28 of 30, 20 of 20
==============================  ==================  ==================

The block draws 2.6 mW more, in the new arithmetic and in the SLVT
cells that the power step kept, since it could only work above 7.13 ps
instead of 12 ps. The clock skew at SS grew by 15 ps with the new
placement; release 1.2's clock targets (skew 30 ps, insertion 300 ps,
2,000 hold cells) were missed on run 24 and are missed by more on run
25. The release run is in section 7.

6. Not run and weak points
==========================

- Release 1.2's layout was not timed with 330 ps at the SRAMs, so its
  margin on those paths is not known.
- The SRAM early derate stays 0.90 of the typical view at every
  corner, so hold at FF on paths from the macros rests on a clock to
  output that a real FF view could undercut.
- The hits below 2^-12 give only 4 of the 16 leading-zero counts of
  the remainder; the converter's shift is otherwise reached through
  the normal components.
- The expected words of the unorm case and the texture rounding of the
  model and of the testbench's reference come from the same generator
  code path; they are checked against exact fractions, not by a
  second, independent implementation.
- Clock skew, insertion and hold cells are further from release 1.2's
  targets than run 24 was, and no new clock structure was tried.
- DRC judges 113 of 561 windows, LVS traces metal to the cells' pins
  only, the kit has no antenna rules, and the macros' power is
  estimated (130.8 of 180.1 mW).

7. Release run
==============

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` ran in a clean
clone of commit 86e09e5 (the mended fold and the record of section 5
included) with an empty build folder and an empty HOME, from 08:30 to
09:49 UTC (4,750 s, make's exit status 0). The flow rebuilt run 25 byte
for byte (clock stage DEF a98d08e3, finish DEF 0b26f83b, final DEF
a6b3fabb). Sign-off's release run ended as below (excerpt), with the
figures of the run with ``--record``:

::

    PASS  bench        15 of 15 items passed, 911 s
    PASS  mutants      2 of 2 items passed, 2082 s
    PASS  sdc          21 of 21 items passed, 3344 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvr_trunk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and the views check passed after it: four-state reset
checks of the RTL and the routed netlist, SLVT 15.4%, the clock report,
the SRAM path check (+8.6 ps at the tag macros), the scan shift (4,115
bits, 0 wrong), the folded routed netlist EQUIVALENT to the RTL, the
floorplan check (3,483 slice flops, 0 off) and the views check (0
misses).
