.. ----------------------------------------------------------------------
.. 2026-12-24-setup-target.rst
.. Run 26: release 1.2's setup, power and clock targets
.. ----------------------------------------------------------------------

===========================================================
Run record: release 1.2's setup and power targets, run 26
===========================================================

Release 1.2 set three targets that run 24 met and run 25 (release 1.3)
missed: setup at SS of +8.95 ps or more, power at TT on the workload of
178.47 mW or less, and clock network power below 9.33 mW. Release 1.3
had dropped the first two from its sign-off configuration. Run 26 is
run 25's routed layout with a mended power step, and meets the setup
target again. The two power targets stay missed and are listed as such.

1. Setup
========

Run 25's worst ends at sign-off were in the lanes, not at the ports.
The worst was +7.22 ps at lane 1, vertex 1, ``direction_q[12]``, and
the open timer at SS alone on the final layout's extraction reads 40
ends under +8.95 ps, on full-adder chains of the vertex, normal and
shading units. Before the power step those ends had +22.7 ps or more
(open timer, SS alone, on the step's extraction).

The skew step left the fill port's ready register, on the
``fill_valid`` input path with its 355 ps budget, at +7.13 ps in its
session, which loads the slow and fast corners together. A session at
SS alone reads +10.8 ps on the same layout. The skew step could give
the register a later clock only at 5.5 ps of hold, under its floor of
6.6 ps. The power step then kept the lower of its 12 ps margin and the
starting worst setup at every end, so it let every lane end down to
+7.13 ps while it gave SLVT cells their LVT twin:

::

    power: setup at SS is 7.13 ps, under the margin of 12.0 ps, which is kept instead
    power: round 60 ps, 7692 cells to LVT, 2199 back to SLVT, setup at SS 7.13 ps
    power: round 22 ps, 824 cells to LVT, 998 back to SLVT, setup at SS 7.16 ps
    power: 8545 of 24193 SLVT cells now LVT

Each end under the margin at the start now keeps its own setup, and
every other end keeps 12 ps (commit 0e26ec9). On the same routed
layout only the ready register is under the margin:

::

    power: 1 ends under the margin of 12.0 ps at the start keep their own setup, worst 7.13 ps
    power: 7519 of 24193 SLVT cells now LVT

Three other changes were tried first, each from run 25's flow, and
not kept. The figures are the flow's, on its own constraints, except
the last column, which is the open timer at SS alone on the final
layout.

=====================================  =======  =======  =======  =======  ========
Trial                                  ECO      Skew     Power    Hold     Final,
                                       step     step     step     ECO      SS alone
=====================================  =======  =======  =======  =======  ========
Run 25                                 +5.4     +7.1     +7.2     +6.4     +7.22
Setup margin 10 ps at placement,       -0.1     +3.5     +3.5     n/a      +3.40
clock tree and global route
Setup margin 20 ps there               -5.6     -2.8     -2.8     failed   n/a
ECO's hold repair keeping the ECO's    +11.0    +7.3     -0.4     n/a      +7.71
10 ps of setup
Run 26 (power step mended)             +5.4     +7.1     +7.2     +6.4     +9.73
=====================================  =======  =======  =======  =======  ========

With larger setup margins before routing, the router left hold misses
of 17 to 21 ps at FF, and the ECO's hold repair took more setup back
than the margin had given; with 20 ps the hold ECO stopped at 5.32 ps
of hold after three rounds. With the ECO's hold repair keeping its
setup margin, the lanes kept over +20 ps, but the power step then
started at -0.4 ps and changed no cell, and the fill port's ready
register stayed the worst end.

2. Power
========

Sign-off's power figures for run 24, rebuilt at commit 1f2f7a0 (final
DEF 5d73c0d3), and run 25 (final DEF a6b3fabb) are listed below, each
from a run of the power check alone (mW, TT, workload).

============================  =========  =========
Figure                        Run 24     Run 25
============================  =========  =========
power_mw                      177.50     180.14
Combinational                 21.56      24.02
Clock network                 9.29       9.41
Sequential                    15.91      15.94
Macros (60 mW estimated)      130.74     130.77
Clock gates and copies        515        534
Clock network cells           3,321      3,320
SLVT cells given LVT          12,423     8,545
of SLVT cells off the clock   19,011     24,193
============================  =========  =========

The combinational logic draws 2.46 mW more. The unorm arithmetic adds
4,733 synthesized cells, and fewer SLVT cells were given their LVT
twin. By the kit's internal energies an SLVT cell draws 10 to 17% more
than its LVT twin, and the SLVT cells of run 25's combinational logic
draw 7.05 mW in all (sign-off's instance table), so a full change to
LVT would save about 1 mW at most. The goal of 178.47 mW is out of
reach of the flavour step. The clock stage builds the same structure
on the new placement, with about as many cells, 19 more clock gates
and copies and 0.12 mW more. No change was made to the clock structure.

3. Run 26
=========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran in a clean
clone of commit 550da1b, which holds the mended step and the setup
goal, with an empty build folder and an empty HOME, from 16:51 to
18:24 UTC. The flow rebuilt run 25's stages up to the finish (clock
stage DEF a98d08e3, finish DEF 0b26f83b), and the steps after routing
gave the final DEF d9386baf, the same as the trial on run 25's build.
The whole sign-off run with ``--record`` (signoff 1.6d) wrote the
``mvr_trunk`` rows of runs/signoff.csv and ended as below (excerpt):

::

    PASS  power        4 of 4 items passed, 1617 s
    PASS  slack        36 of 36 items passed, 1571 s
    PASS  clocks       16 of 16 items passed, 3962 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=180.23 period_ns=0.709 setup_slack_ns=0.009733 hold_slack_ns=0.00672 ...
    SIGNOFF PASS mvr_trunk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check and the views check passed after it: four-state reset
checks of the RTL and the routed netlist, SLVT 16.5%, the clock report,
the SRAM path check, the scan shift (4,115 bits, 0 wrong), the folded
routed netlist EQUIVALENT to the RTL, the floorplan check (3,483 slice
flops, 0 off) and the views check (0 misses). The SRAM path check
reads:

::

    sram_paths: fakeram_256x128  clock to output  330.1 ps, worst setup slack  +266.5 ps  ok
    sram_paths: fakeram7_256x32  clock to output  330.1 ps, worst setup slack   +13.7 ps  ok
    sram_paths: fakeram7_64x256  clock to output  330.1 ps, worst setup slack   +25.1 ps  ok

The release run, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` in a clean clone of commit 4657007 with an empty build
folder and an empty HOME, rebuilt run 26 byte for byte (final DEF
d9386baf) and ended in ``SIGNOFF PASS mvr_trunk: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (record 16 of 16,
release true, nothing unrun); every own check and the views check
passed after it, and make ended without an error after 91 minutes.

The figures that changed are listed below, from sign-off but for the
SLVT share (Vt check).

==============================  ==================  ==================
Figure                          Run 25              Run 26
==============================  ==================  ==================
Setup WNS, func, SS             +7.22 ps            +9.73 ps
SRAM read paths, row tags       +8.6 ps             +13.7 ps
SRAM read paths, setup records  +9.2 ps             +25.1 ps
Power, TT, workload             180.14 mW           180.23 mW
Combinational power             24.02 mW            24.08 mW
SLVT cells given LVT            8,545               7,519
SLVT share                      15.4%               16.5%
==============================  ==================  ==================

Hold (+6.72 ps at FF), clock power (9.41 mW), skews, IR drop, cell and
hold cell counts are unchanged.

4. Not run and weak points
==========================

- The power goal (178.47 mW) and the clock network power target
  (below 9.33 mW) are missed, and release 1.4's sign-off configuration
  does not hold the power goal.
- Sign-off's comparison of the RTL with the synthesized netlist rests
  one of 70,303 compare points (lane 0, normal unit, corner 0,
  component 2, ``normal_q[24]``) on 20,000 random cycles. The project's
  own equivalence proof of the routed netlist is complete.
- The ready register of the fill port is now the worst end, with its
  setup decided by the ``fill_valid`` input budget and the register's
  clock. The flow's two-corner session reads it about 3 ps worse than
  a session at SS alone; the cause of that difference was not traced.
- A round of the power step whose cells slow the ready register
  through a load beside its path goes back whole (rounds 120 and 80 on
  run 26), so fewer cells are changed than the margin would allow.
