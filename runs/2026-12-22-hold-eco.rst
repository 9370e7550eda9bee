.. ----------------------------------------------------------------------
.. 2026-12-22-hold-eco.rst
.. Hold ECO on run 18, release 1.1
.. ----------------------------------------------------------------------

===================================
Run record: hold ECO on run 18 (19)
===================================

Run 18 kept +4.3 ps of hold at FF in sign-off, while the RT core times
the block flat and reads hold inside a block 4 to 6 ps worse than the
block alone. Run 19 is a hold ECO on run 18's finished database that
gives every end at least 6 ps in sign-off. Run 18's RTL, constraints
and flow scripts stay as they were, and ``make finish`` still rebuilds
run 18 byte for byte (ECO DEF sha256 27c33a68, final DEF c75c594b).

1. Ends under 6 ps in run 18
============================

The ends under 6 ps in the sign-off run of run 18 (scripts/hold_ends.py
on its timing tables) are listed below by kind. Both modes give the
same five ends at FF, and TT and SS have none.

=====  ======  ===============  ====  ==========  ==============================================
Mode   Corner  Kind             Ends  Worst (ps)  Worst end
=====  ======  ===============  ====  ==========  ==============================================
both   FF      SRAM write data  2     +4.26       bank 6 row macro ``wd_in[121]`` from
                                                  ``u_fill.fill_q[121]``
both   FF      SRAM address     1     +5.83       bank 7 row macro ``addr_in[4]`` from
                                                  ``second_set_q[4]``
both   FF      port             1     +5.73       ``s_axi_bvalid`` register from
                                                  ``s_axi_bready``
both   FF      functional       1     +5.12       ``s_axi_rdata[2]`` register from
                                                  ``u_regs.mismatch_count[2]``
both   FF      scan link        0     +6.00       ``u_setup.sequence_triangle_q[11]/SI``
=====  ======  ===============  ====  ==========  ==============================================

2. Why the flow read +7.1 ps
============================

The flow's ECO stage read +7.1 ps as its worst hold at FF, and +7.3 ps
at the end that sign-off put at +4.3 ps. The path was timed again at
that end in four sessions (tools/logs/extraction.txt):

=============================================================  ==========
Session                                                        Slack (ps)
=============================================================  ==========
Flow: SS and FF loaded, flow constraints, the router's SPEF    +7.32
FF alone, functional constraints, the router's SPEF            +6.77
Flow, with the SPEF of the open extractor and via resistances  +4.82
Sign-off                                                       +4.26
=============================================================  ==========

Most of the difference, 2.5 ps here, is extraction. The layout tool's
extractor leaves out the via resistances, so it made the launch a
little late and the SRAM's clock a little early. With the kit's via
resistances, the open extractor gives the body of sign-off's SPEF byte
for byte. The remaining 0.6 ps comes from timing both corners in one
session against the flow's constraints. The SRAM's 50 ps hold time, its
10% derate and the clock pessimism removal (7.3 ps) were the same in
every session.

Over the 1,448 ends under 12 ps in sign-off, the flow's session with its
own SPEF read 0.71 ps better on average and 4.42 ps at most. With the
open extractor's SPEF it read 0.01 ps better on average and 0.62 ps at
most.

3. The ECO
==========

The ECO stage (eco/hold.tcl, ``make hold``) works on a copy of run 18's
final database in build/mvr_hold. It removes the fillers, extracts the
layout with flow/extract.tcl (the open extractor with the kit's via
resistances) and pads every end under 6.6 ps at either corner, the 6 ps
goal plus the largest difference measured above. Repair takes the
kit's hold cells (HB1xp67 to HB4xp67) only. The new cells are
legalized with every other cell locked, the nets whose pins changed
lose their wires and are routed again, and the layout is extracted and
timed again. A round that left an end under the margin would be
followed by another, up to three. The fillers then go back, and the
stage writes its DEF, netlist and SPEF.

On run 18 one round was enough. The stage's log:

::

    hold ends: scan_between       2       6.0       5.6       7.8         2
    hold ends: sram               4       4.8       9.3      10.5         4
    hold ends: functional         7       4.5       2.1       3.7         4
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    hold: round 1, 31 nets to route again
    hold: 0 violations after detailed routing in round 1
    hold: round 1, worst hold 6.79 ps, worst setup 11.22 ps
    hold: 1 rounds, 17 cells added, 0 resized, 0 moved
    hold: setup 11.22 ps before, 11.22 ps after
    hold: 171 s, exit 0

The 17 added cells are all HB1xp67. Detailed routing of the 31 nets took
7 s, and each of the two extractions about a minute and a half.

4. Sign-off
===========

The ECO's configuration, signoff/mvr_hold.toml, includes the locked
limits and the block's shared settings, points at the ECO's DEF and GDS,
and starts its [frozen] table from run 18's final DEF. The whole run was
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
280f634 with an empty build folder. It rebuilt run 18 (ECO DEF sha256
27c33a68, final DEF c75c594b) and the ECO (final DEF c445f607), ran
``signoff run signoff/mvr_hold.toml -j 4 --record`` (signoff 1.6d),
then the own checks and the views check, all of which passed, and took
72 minutes from synthesis to the views check. Its verdict lines:

::

    PASS  frozen       6 of 6 items passed, 224 s
    PASS  slack        36 of 36 items passed, 1491 s
    PASS  corners      11 of 11 items passed, 1491 s
    PASS  routing      6 of 6 items passed, 2479 s
    PASS  drc          3 of 3 items passed, 3265 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvr_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the ECO's DEF with run 18's final DEF: logic,
placement, clock tree, pins, pin order and outline have 0 changes, with
no exception listed (the check does not count fillers). Its figures are
cells_added 17, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 31. The goal reads ``hold_slack_ns 0.006745 (at least
0.006)``.

Ends by kind at FF in both modes, from scripts/hold_ends.py on the two
runs' timing tables (TT and SS have no end under 8 ps in either run):

================  ==================  ==================  ==================
Kind              Run 18, under 6 ps  Run 19, under 6 ps  Run 19, under 8 ps
================  ==================  ==================  ==================
SRAM write data   2, +4.26            0                   3, +7.52
SRAM address      1, +5.83            0                   0
port              1, +5.73            0                   0
functional        1, +5.12            0                   53, +6.75
scan link         0 (+6.00)           0                   7, +6.77
================  ==================  ==================  ==================

The worst hold is +6.75 ps at FF in both modes (a position ring
register of a lane), +9.02 ps at TT and +12.63 ps at SS. Setup at SS is
+8.95 ps before and after: no path that limits setup was touched.

===============================  ===============  ===============
Figure                           Run 18           Run 19
===============================  ===============  ===============
Hold WNS, FF, both modes (ps)    +4.26            +6.75
Hold WNS, TT / SS (ps)           n/r / +7.2       +9.02 / +12.63
Setup WNS, func, SS (ps)         +8.95            +8.95
Setup WNS, shift, SS (ps)        +2,165           +2,165
Cells, placed                    94,889           94,906
Wire (um)                        829,139          829,154
Power, TT, workload (mW)         178.47           178.47
IR drop, VDD / VSS               1.22% / 1.54%    1.22% / 1.54%
Clock skew, clk, SS (ps)         44.8             44.8
Port register skew, SS (ps)      13.5             13.5
DRC markers in judged rules      0                0
Mutants caught, all / control    27/30, 20/20     28/30, 20/20
===============================  ===============  ===============

Run 18's figures are those of its own sign-off record. The mutants are
drawn afresh each run; the two survivors of run 19 are the two that
were proved equivalent in the run record on mutants.

5. Not checked
==============

The ECO's margin rests on the difference measured on run 18. The ECO
itself does not read sign-off's timing, and sign-off is the check that
every end keeps 6 ps. The flat timing at the RT core was not run, so
the 4 to 6 ps by which it reads hold worse inside a block is taken from
the sign-off command's notes on closing (section "asap7, at 20,000
cells and more"), not measured on this block.
