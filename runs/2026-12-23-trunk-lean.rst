.. ----------------------------------------------------------------------
.. 2026-12-23-trunk-lean.rst
.. Run 24: a clock trunk that draws no more than the builder's tree
.. ----------------------------------------------------------------------

========================================
Run record: the lean clock trunk, run 24
========================================

Run 23 met setup and hold on the trunk but drew 183.15 mW at TT on the
workload, 4.7 mW over release 1.1's 178.47 mW, almost all of it in the
clock network (14.29 mW against run 19's 9.33 mW). Run 24 is the fourth
structure: the same root, H-tree and taps, with fewer gate copies,
smaller leaf drivers and the gated trees held while the taps' trees are
built, and a step on the routed layout that gives SLVT cells with setup
to spare their LVT twins. It is built with ``make CLOCK_STRUCTURE=trunk
hold`` in build/mvr_trunk and build/mvr_trunk_hold.

1. Where run 23's clock power went
==================================

The clock network's power at TT was split by cell with
scripts/clock_power.tcl, which carries the activities of sign-off's run
on run 23 over to a layout's clock nets. It read 14.67 mW on run 23 and
9.54 mW on run 19, 2.6% and 2.2% above sign-off's clock_power_mw. By
master, in mW (sign-off's instance table):

=====================  ==================  ==================
Cells                  Run 19              Run 23
=====================  ==================  ==================
BUFx12f, SLVT          0                   1,762, 5.61
BUFx12f, LVT           510, 3.19           175, 2.43
BUFx8                  504, 2.04           132, 1.47
BUFx24                 392, 1.63           17, 0.54
BUFx16f                63, 1.38            98, 1.81
BUFx4                  492, 0.64           206, 0.93
BUFx6f and smaller     0                   211, 0.29
ICGx1                  408, 0.43           776, 0.81
INVx13 (trunk)         0                   32, 0.38
Total                  9.33                14.29
=====================  ==================  ==================

Three causes stood out.

- The gated trees' buffers were LVT when the builder made them. Its
  second build, of the taps' trees, gave 1,763 of them the SLVT flavour
  to bring the gated branches up to the registers on the taps: a probe
  in the clock stage counted one BUFx12f SLVT after the gated build and
  1,764 after the taps' build.
- 231 of the 776 gates and copies held one to three registers (460 in
  all) and lay 20 to 40 ps behind their clock pin at SS, against 60 to
  140 ps for the rest (at the tree stage of the trial below with the
  gated trees held, on estimated wires).
  Below the taps, 218 buffers that drive clock gates alone, most of
  them a single gate, ran at the full clock rate to make the gates wait
  (2.4 mW by the estimate), beside 239 inner buffers of median fanout
  three (3.1 mW) and 140 leaves of ungated registers (1.4 mW).
- The builder drove nearly every leaf with a BUFx12f, for about 14
  registers each; the leaves drew 8.7 mW.

2. Trials
=========

Each trial started from run 23's placement (build/x4*, not kept) and
was taken through routing; the clock power is the estimate above on
the routed layout with the finish stage's extraction. Spread, setup and hold buffers
are the flow's route-stage figures at SS (setup on the flow's
constraints, where scan inputs are timed to ``clk``).

========================================================  =======  ======  =====  =====
Trial                                                     Clock    Spread  Setup  Hold
                                                          (mW)     (ps)    (ps)   bufs
========================================================  =======  ======  =====  =====
Run 23 as built                                           14.67    35.3    -2.2   2,901
No gate copies: each gate at its registers' centre        14.55    48.5    -4.3   4,007
Root and leaf buffers listed for the gated build          15.61    50.9    +4.2   2,444
Gated trees held during the taps' build                   13.73    36.7    +10.5  2,384
Held, and copies only for 8 registers or more             11.83    52.3    +3.1   2,606
Same, buffers behind the faster half of the gates         11.74    44.7    -6.1   2,995
Same, a buffer of its own for each tap's ungated          12.00    48.8    +0.5   2,967
registers, gates padded to the 90th percentile
Held, copies for 8 or more, leaves by slew alone          9.74     76.3    +2.9   3,025
Same, leaves by slew and arrival within 6 ps              11.27    44.1    +2.7   3,040
Same, leaves by slew and arrival within 10 ps             10.59    46.2    +4.3   3,126
Same, leaves by slew and arrival within 15 ps (run 24)    9.71     48.6    +4.3   2,707
========================================================  =======  ======  =====  =====

Building the taps' trees with
``-no_insertion_delay`` left the registers 289 to 472 ps after the port
and needed 1,594 buffers ahead of leaves; it was stopped at the tree
stage. A larger ``-max_skew`` for the taps' build changed nothing.

Leaves sized by slew alone went 75 ps apart, since a leaf's delay grew
with its load. With the arrival bound of 15 ps the leaf balance makes
up the rest with buffers behind the gates, at the gated rate. Copies
only for groups of eight registers or more cut the copies from 368 to
107; the 261 smaller groups join the nearest copy of their gate, which
spreads the registers by some 15 ps more than run 23's copies did.

3. Run 24
=========

The structure is that of the microarchitecture document, section 8.2:
407 gates with 107 copies and 261 joined groups; 1,317 of the 1,320
gated leaves and 161 of the 309 leaves of the taps' and ``axi_clk``'s
trees on a smaller buffer; the gated trees held during the taps'
build. The clock stage reproduced the trial's tree exactly (the same
cts.def, sha256 be6c6f42), and the hold stage the same final DEF
(180c8706).

The new step eco/power.tcl runs between the skew step and the hold ECO
(microarchitecture document, section 8.7). On run 24 it gave 12,423 of
the 19,011 SLVT cells off the clock network their LVT twin, and setup at
SS on the flow's extraction went from +18.6 to +12.0 ps:

::

    power: round 200 ps, 621 cells to LVT, 0 back to SLVT, setup at SS 18.59 ps
    power: round 80 ps, 5352 cells to LVT, 240 back to SLVT, setup at SS 14.23 ps
    power: round 22 ps, 844 cells to LVT, 1789 back to SLVT, setup at SS 12.00 ps
    power: 12423 of 19011 SLVT cells now LVT

SLVT fell from 19.9% of the cells to 6.9%. On run 23's layout the same
step changed 10,940 cells, which the estimate above puts at 0.99 mW.

The first hold ECO on this layout was run 19's, unchanged: it added 16
cells and resized 37 in three rounds (final DEF 180c8706), and the
flow's worst setup fell from +12.0 to +1.3 ps on a shift path,
``scan_in[13]`` to ``u_axi.s_axi_bvalid``'s scan input, which the
flow's single constraint set times against ``clk`` with the port
budget and which the ECO padded for hold (two hold cells, 119 ps).
Sign-off times that path in shift mode only, but a sign-off run of
power and slack alone on that layout read +1.53 ps of setup at SS in
the functional mode, at ``u_frontend.u_fill.fill_q[113]`` from
``fill_data[113]``, whose input buffer the ECO had made a hold cell.
The same run read 177.50 mW of power at TT and 9.29 mW in the clock
network, and +6.44 ps of hold at FF.

The power step leaves many paths at its 12 ps margin, and hold repair
by itself only keeps setup from failing. The trunk's hold ECO therefore
repairs with a setup margin of 12 ps (``repair_timing -hold`` with
``-setup_margin 12`` and the hold cells allowed; eco/hold.tcl), and run
19's ECO keeps its own repair, so that run 19 still rebuilds byte for
byte (final DEF c445f607). On run 24 it took two rounds:

::

    hold: round 1, worst hold 5.68 ps, worst setup 12.00 ps
    hold: round 2, worst hold 6.80 ps, worst setup 12.00 ps
    hold: 2 rounds, 18 cells added, 35 resized, 0 moved
    hold: setup 12.00 ps before, 12.00 ps after

Run 24's layout at hand-off is that ECO's, final DEF 5d73c0d3, with
95,566 cells and 2,784 hold cells; ``make CLOCK_STRUCTURE=trunk hold``
rebuilt it from an empty build folder at commit e8c6b94 with the clock
stage's DEF equal to the trial's (be6c6f42).

4. Sign-off of run 24
=====================

The whole run was ``signoff run signoff/mvr_trunk.toml -j 4 --record``
on build/mvr_trunk_hold (signoff 1.6d), in both modes at SS, TT and FF.
It wrote the ``mvr_trunk`` rows of runs/signoff.csv and ended in
SIGNOFF PASS (excerpt):

::

    PASS  frozen       3 of 3 items passed, 583 s
    PASS  equiv        6 of 6 items passed, 2869 s
    PASS  power        4 of 4 items passed, 2997 s
    PASS  slack        36 of 36 items passed, 3434 s
    PASS  ir           2 of 2 items passed, 4104 s
    PASS  routing      6 of 6 items passed, 5624 s
    PASS  gatesim      20 of 20 items passed, 6130 s
    PASS  drc          3 of 3 items passed, 7490 s
    PASS  mutants      2 of 2 items passed, 8158 s
    PASS  clocks       16 of 16 items passed, 8283 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvr_trunk: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read:

::

    hold_slack_ns   0.006436 (at least 0.006)
    setup_slack_ns  0.012035 (at least 0.00895)
    power_mw        177.5 (at most 178.47)

The worst setup end at SS is a lane's internal path
(``u_select.stage6_q[16]`` to ``g_vertex[2].u_vertex.direction_q[19]``),
and the worst hold at FF, +6.44 ps in both modes, is the row macro's
write data ``wd_in[119]`` of bank 1 from ``u_fill.fill_q[119]``. The run
took 8,283 s beside CI runs and the project's own checks; it is not a
measure of the command's time alone.

5. Before and after
===================

Run 19 is release 1.1's layout; run 24 is this one. Sign-off figures
come from the whole runs recorded in runs/signoff.csv (rows
``mvr_hold`` and ``mvr_trunk``) and their reports; insertion by region
from scripts/clock_parts.tcl and hold cells by kind from
scripts/hold_cells.py, both on each final layout with the flow's
extraction (final.spef) at SS.

==========================================  ==================  ==================
Figure                                      Run 19              Run 24
==========================================  ==================  ==================
clk insertion, banks, mean (min to max)     357.8 (295 to 378)  425.4 (393 to 462)
clk insertion, setup macros' registers      356.2 (325 to 368)  426.4 (387 to 466)
clk insertion, front end                    357.2 (348 to 377)  430.5 (410 to 446)
clk insertion, lane 0 / 1 / 2, mean         357.0 / 355.4 /     423.7 / 424.9 /
                                            357.3               423.7
clk insertion, farthest flip-flop           384.7 (lane 2)      459.1 (lane 1)
clk insertion, farthest SRAM clock pin      378.0               465.5
clk insertion, result path / control        357.5 / 366.7       420.5 / 415.5
axi_clk insertion, mean                     397.3               370.1
clk skew, sign-off, SS / TT / FF            44.8 / n/r / n/r    47.8 / 34.3 / 27.8
clk skew, clock report, SS / TT / FF        44.2 / n/r / 31.1   52.8 / 37.3 / 30.0
Hold cells, all                             2,792               2,784
Hold cells at SRAM write data / address     831 / 42            838 / 54
Hold cells at flip-flop data / scan inputs  1,594 / 186         1,491 / 256
Hold cells at logic inputs / several        135 / 4             136 / 8
Clock network power, TT (mW)                9.33                9.29
Block power, TT, workload (mW)              178.47              177.50
Setup WNS, func, SS (ps)                    +8.95               +12.04
Hold WNS, FF, both modes (ps)               +6.75               +6.44
Hold WNS, TT / SS (ps)                      +9.02 / +12.63      +12.36 / +16.01
Port register skew, clk, SS (ps)            13.5                14.1
IR drop, VDD / VSS                          1.22% / 1.54%       1.22% / 1.47%
SLVT share                                  19.3%               6.9%
Cells, placed                               94,906              95,566
Wire (um)                                   829,154             807,050
==========================================  ==================  ==================

The clock network draws 0.04 mW less than run 19's and the block
0.97 mW less. Setup gains 3.1 ps and hold loses 0.3 ps, both
within release 1.2's goals.

6. Own checks on run 24
=======================

``make CLOCK_STRUCTURE=trunk signoff-own`` with the trunk's folders, on
the final layout: the four-state reset check (RTL and final netlist),
the Vt check (SLVT 6.9%, limit 32%), the clock report at SS, TT and FF
(figures above), the scan shift simulation (16 chains, 4,114 bits, 0
wrong), the equivalence proof of the final netlist with its 107 gate
copies folded into 76 gates (EQUIVALENT in 68 s), the floorplan check
and the views check (PASS, 0 misses; the delivered ``axi_clk``
reference register is clocked 1.0 ps from the one that the check's
sign-off timer session picks at SS, within the 2 ps bound that run 23
missed). All passed.

7. Targets not met, and what limits them
========================================

Five structures were built (runs 20 to 24) and four taken through the
hold ECO. Three targets of the release are not met by any of them:

- Skew at SS of 30 ps or less: sign-off reads 47.8 ps on run 24 (44.8
  ps on run 19, 44.8 ps on run 23, where ``axi_clk``'s spread set the
  figure). The best ``clk`` spread of a trunk was run 21's and 23's,
  31.2 ps by the clock report, at 14.3 mW of clock power. Holding the
  clock power to run 19's needed small gate copies joined to larger
  ones and smaller leaf drivers, which spread the registers by some
  15 ps more (section 2).
- Insertion at the farthest register of 300 ps or less: 459.1 ps on
  run 24 (465.5 ps at an SRAM clock pin) and 435.7 ps at best (run
  21); run 19 has 384.7 ps. Routed, at SS, the port's chain takes
  102 ps, the run from there through the H-tree and the taps' trees
  to the clock gates and leaf drivers 220 to 231 ps, and the gate and
  leaf levels 80 to 105 ps more, on a 322 um wide core fed from its
  west edge.
- Hold cells, 2,000 or fewer: 2,784 on run 24, 2,517 at best (run 22).
  838 of them pad the SRAMs' write data, whose hold the macros' model
  sets at every corner, and about 1,500 pad functional data inputs
  between registers whose clock paths part above the taps, where the
  5% derate takes 10 to 25 ps of their hold (the clock parts report's
  derate share at FF).

8. Release run
==============

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
679bb4c with an empty build folder and an empty HOME, from 19:14 to
21:09 UTC on 2026-12-23 (115 minutes, make's exit status 0). The flow
rebuilt run 18 (ECO DEF sha256 27c33a68, final DEF c75c594b), run 19
(final DEF c445f607) and run 24 (clock stage DEF be6c6f42, final DEF
5d73c0d3) byte for byte in 10 minutes. Sign-off's release run of
signoff/mvr_trunk.toml on 4 cores took 5,012 s and ended as below
(excerpt; notes left out):

::

    signoff 1.6d: mvr_trunk (block, asap7); logs in build/signoff/mvr_trunk
    PASS  frozen       3 of 3 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  coverage     4 of 4 items passed, 1221 s
    PASS  bench        14 of 14 items passed, 1601 s
    PASS  power        4 of 4 items passed, 1864 s
    PASS  slack        36 of 36 items passed, 2292 s
    PASS  ir           2 of 2 items passed, 2829 s
    PASS  drc          3 of 3 items passed, 4568 s
    PASS  clocks       16 of 16 items passed, 4885 s
    PASS  mutants      2 of 2 items passed, 5012 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvr_trunk: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives verdict PASS, release true and no check left unrun.
Setup +12.035 ps at SS, hold +6.436 ps at FF (+12.364 TT, +16.013 SS),
``clk`` skew 47.8 ps at SS, port register skew 14.1 ps, power
177.50 mW with 9.29 mW of clock network, IR drop 1.47% (VSS), 95,566
placed cells: the figures of section 4, and equal to the ``mvr_trunk``
rows of runs/signoff.csv at their recorded precision. The own checks
then passed on the rebuilt run 24:

::

    xcheck: PASS
    vt_share: SLVT 6.9% of 95566 cells, at most 32% (build/mvr_trunk_hold/final.def)
    clock_report: clk SS insertion 406 to 459 ps, skew 53 ps (22607 flops); axi_clk SS insertion 365 to 386 ps, skew 21 ps (63 flops)
    scan_sim: 16 chains, 1416 to 1417 cells, 4114 bits compared, 0 wrong, 0 unknown
    scan_sim: PASS
    xcheck: PASS
    equiv-route: EQUIVALENT in 34 s, 18 macros compared at their pins (build/mvr_trunk_hold/checks/folded.v)
    check_floorplan: all targets met in build/mvr_trunk/place.def
    views check: PASS, 0 misses

An earlier release run in a clean clone of commit dab6b07 (the same
layout, docs-only changes since) had ended in the same SIGNOFF PASS
with the same figures; the machine was replaced while its own checks
ran, and its logs went with the build folder, so the run above was
made whole again. A clean clone of commit 915e215 before it rebuilt
the same DEFs byte for byte, and its release run was cut off before
it ended.

9. Not run
==========

- Sign-off's skew figures at TT and FF were not kept for run 19.
