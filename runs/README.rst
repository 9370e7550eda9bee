.. ----------------------------------------------------------------------
.. README.rst
.. Table of the flow's runs
.. ----------------------------------------------------------------------

====
Runs
====

Every run of the flow that decided something is listed below, failed
ones too, in the order in which they were made. A record of its own
gives the cause, the fix and the report lines of each run that changed
the flow.

1. Figures
==========

The figures are those that the flow prints at the last stage reached,
at the slow corner (SS) for setup and the fast corner (FF) for hold, in
ps, on extracted wires once routed and on estimated wires before. A
positive figure is the worst slack where nothing fails. TNS
is the sum over failing ends at SS. Overflow is the global router's
count of gcell edges over their full capacity, with its tightest gcell
in brackets. Cells count all placed instances but macros, taps and
fillers. Utilization is cells, taps and macros over the core. n/r marks
a figure that was not kept.

The table lists the runs.

===  ==========  ======  ========  ======  =========  ========  ===  =======  =====  =====
Run  Date        Stage   WNS (SS)  TNS     Hold (FF)  Overflow  DRC  Cells    SLVT   Util.
===  ==========  ======  ========  ======  =========  ========  ===  =======  =====  =====
1    2026-12-21  place   +12.1     0       n/a        n/a       n/a  93,369   24.0%  64.0%
2    2026-12-21  cts     -43.1     -6,206  -3,970     n/a       n/a  116,199  23.5%  68.4%
3    2026-12-21  cts     -14.3     -314    +4.9       n/a       n/a  110,214  26.0%  67.3%
4    2026-12-21  route   -19.2     -1,401  -1.2       0 (104%)  14   113,840  26.5%  67.8%
5    2026-12-21  eco     -16.1     -1,455  +4.3       n/a       14   116,766  25.8%  68.3%
6    2026-12-21  route   -31.4     -4,433  -7.2       0 (104%)  0    115,974  24.5%  68.1%
7    2026-12-21  finish  +2.3      0       +1.9       0 (107%)  0    114,789  19.7%  68.7%
8    2026-12-21  finish  +2.8      0       +2.0       0 (111%)  0    115,473  20.3%  68.6%
9    2026-12-21  finish  +0.3      0       +3.8       0 (108%)  0    112,274  19.1%  68.3%
10   2026-12-21  finish  +3.8      0       +3.8       0 (108%)  0    112,274  19.2%  68.3%
11   2026-12-21  finish  +9.9      0       +2.7       0 (107%)  0    114,206  19.9%  68.5%
12   2026-12-21  finish  +9.9      0       +2.7       0 (107%)  0    114,206  19.9%  68.5%
13   2026-12-21  finish  +10.1     0       +2.8       0 (110%)  0    110,617  16.9%  67.9%
14   2026-12-21  finish  +13.6     0       +6.6       0 (107%)  0    101,399  17.8%  66.4%
15   2026-12-21  finish  +11.5     0       +7.2       0 (109%)  0    102,448  18.5%  66.7%
16   2026-12-21  finish  +10.1     0       +7.5       0 (112%)  0    102,263  19.0%  66.7%
17   2026-12-21  finish  +12.9     0       +7.6       n/a       0    100,347  17.2%  66.2%
18   2026-12-22  finish  +10.7     0       +7.1       0 (107%)  0    94,889   19.4%  65.4%
19   2026-12-22  hold    +11.2     0       +6.8       n/a       0    94,906   19.3%  65.4%
20   2026-12-22  finish  n/r       n/r     n/r        n/r       n/r  94,509   n/r    n/r
21   2026-12-22  hold    +7.9      0       +6.7       n/a       0    95,622   19.9%  65.8%
22   2026-12-22  hold    +5.5      0       +6.7       n/a       0    94,862   21.1%  65.7%
23   2026-12-23  hold    +13.1     0       +6.7       n/a       0    95,622   19.9%  65.8%
24   2026-12-23  hold    +12.0     0       +6.8       n/a       0    95,566   6.9%   65.3%
25   2026-12-24  hold    +6.4      0       +6.7       n/a       0    101,336  15.4%  66.5%
26   2026-12-24  hold    +6.4      0       +6.7       n/a       0    101,336  16.5%  66.5%
===  ==========  ======  ========  ======  =========  ========  ===  =======  =====  =====

2. Runs
=======

The runs are described below, with what changed from the one before.

1. Trial synthesis of the full RTL at three lanes, taken through
   placement with ideal clocks (run record on the trial synthesis).
2. First clock trees. A scan enable multicycle without its capturing
   clock put a hold check 4,254 ps late, the SRAMs were clocked up to
   537 ps against 387 to 422 ps at the registers, and ``axi_clk`` was
   clocked 200 ps early (run record on the first clock trees).
3. Scan enable multicycles given by capturing clock, a buffer of its
   own at each SRAM clock pin, and a delay chain at the ``axi_clk``
   port (9 buffers, 397.7 ps against 402.0 ps).
4. Tree slew target of 75 ps after four trials, then the first routing.
   The router stopped with 14 violations at the data macros' first pin
   (run record on the router at the macro corners).
5. First ECO round on run 4 (run record on the first ECO round). The
   ECO's hold margin went from 5 to 2 ps.
6. Trial of the whole flow from the floorplan with each tag macro
   0.27 um below its data macro: no router violation.
7. First complete flow, on a newer lane RTL, with the gap: the ECO had
   nothing to repair. Sign-off timing passed slack and failed the port
   buffers (see section 3). Fillers of every flavour were added after
   the first finish stopped for want of SLVT fillers.
8. Buffers on every port before the clock tree, on the next lane RTL.
   The route missed setup by 6.5 ps and hold by 0.3 ps, and the ECO
   closed both, adding 2,690 cells and routing 6,199 nets again, with
   no router violation. The SRAMs were found clocked 50 to 70 ps after
   the registers' mean at the slow corner (run record on the SRAM clock
   arrival).
9. Each SRAM's clock buffer moved up the tree until it is within 20 ps
   of the registers' mean, on the lane RTL of that time. The route met both
   corners and the ECO had nothing to repair. Sign-off judged this
   layout (run record on the sign-off of routed layouts): setup missed
   by 3.0 ps on the fill inputs' port paths, and every other check
   that it ran passed.
10. ECO rounds run wherever setup has less than 10 ps in hand, and
    hold repair only where hold misses its 2 ps margin. On run 9's
    route the round resized cells on 272 nets and added no hold
    buffer. Sign-off did not judge it.
11. The fill port changed in the RTL (run record on the fill port): the
    fill register's clock gate is enabled by ``fill_ready`` and the
    miss counter is answered a cycle after acceptance. Made with 8
    threads. This RTL was frozen.
12. Run 11 again with 4 threads, the thread count of CI and ``make
    signoff``, from the frozen outline. Every figure equals run 11's.
    The four-state reset check then failed on this RTL, and the whole
    sign-off run that had begun on it was stopped.
13. The parked hits decode the fill bank before masking it, which
    keeps the four-state reset check clean. The whole sign-off run on
    this layout was stopped after its first checks, when run 14 had
    shown the gain below. Its structure check listed the lockup
    latches and unused AXI bits, which are now allowed with reasons.
14. Scan chains put in order again by leaf clock net after the tree
    (run record on the scan order): 9,218 fewer cells. The whole
    sign-off run on this layout failed the IR drop (8.4% on VDD) and
    gate-level simulation, where the testbench judged the AXI responses
    before the control reset had acted.
15. M8 and M9 straps of 2.0 um every 6.4 um and M7 straps twice as
    wide (run record on the static IR drop), judged by the whole
    sign-off run (section 3).
16. M7 straps of 0.544 um every 6.4 um, within the rule deck's width
    limit.
17. Run 16's flow on the RTL with the arbiter's head slot selected slot
    by slot (commit ae226a2), 9,136 hold buffers. Its scan reorder
    joined a functional buffer into chain 15, so its netlist was not
    used (run record on hold repair). Its overflow figure was not kept.
18. Scan links follow the clock tree, hold repair takes the kit's delay
    cells and pads only ends under its margin, and each chain's end is
    found by its port (run record on hold repair): 2,775 hold buffers.
    This was the layout at hand-off of release 1.0.
19. Hold ECO on run 18's finished database (run record on the hold
    ECO): 17 hold cells on the 13 ends under 6.6 ps, 31 nets routed
    again, no cell moved. Its figures are timed on the open extractor's
    SPEF with the kit's via resistances, which sign-off also makes, where
    runs 1 to 18 used the layout tool's extraction. This is the layout
    at hand-off of release 1.1 (section 3).
20. Own clock trunk, first structure (run record on the clock trunk):
    root, H-tree of BUFx24 cells to 4 x 4 taps with one level that only
    splits the wire, clock gates copied once a tap, tap balance on
    estimated wires. Routed skew at SS 51 ps, worse than run 19,
    because the root and the unbuffered level routed unequal wires.
    Only the figures of the table were kept.
21. Own clock trunk, second structure: six INVx13 stages with every
    level buffered, buffers ahead of early leaves. Skew at SS 31.2 ps
    and at FF 25.1 ps, insertion 405 to 436 ps at SS, 2,988 hold
    buffers. Not taken to sign-off.
22. Own clock trunk, third structure: a 4 x 2 grid of taps under a
    buffer at the port and four inverters. Skew at SS 54.4 ps, 2,517
    hold buffers, setup +5.5 ps. Run 21's structure was kept.
23. Run 21's finished layout with a step ahead of the hold ECO that
    makes the leaf drivers of the registers capturing input paths
    smaller, on the constraints read again after extraction (run record
    on input paths and power on the clock trunk). Sign-off: setup
    +15.3 ps at SS, hold +6.4 ps at FF, power 183.15 mW against the
    178.47 mW goal.
24. Fourth trunk structure, the lean trunk (run record on the lean
    clock trunk): clock gate copies only for groups of 8 registers or
    more, leaves sized by slew and arrival, the gated trees held while
    the taps' trees are built; on the routed layout a power step gives
    12,423 SLVT cells their LVT twin, and the hold ECO keeps 12 ps of
    setup. Sign-off (whole run with ``--record``, SIGNOFF PASS): setup
    +12.0 ps at SS, hold +6.4 ps at FF, power 177.50 mW, clock network
    9.29 mW, skew 47.8 ps at SS, 2,784 hold cells. Release 1.2's layout.
25. Run 24's flow on the RTL with unorm displacements and texture
    coordinates, with the SRAMs derated to 330 ps of clock to output,
    and a power step that keeps the starting setup where it is under
    12 ps (run record on the unorm formats). Sign-off (whole run with
    ``--record``, SIGNOFF PASS): setup +7.2 ps at SS, hold +6.7 ps at
    FF, power 180.14 mW, skew 62.8 ps at SS, 2,979 hold cells, SRAM
    read paths +8.6 ps at 330 ps. Release 1.3's layout.
26. Run 25's routed layout with the power step mended: an end under
    its 12 ps setup margin at the start keeps its own setup, every
    other end 12 ps (run record on release 1.2's setup and power
    targets, with three trials before it that were not kept). Sign-off
    (whole run with ``--record``, SIGNOFF PASS): setup +9.7 ps at SS,
    hold +6.7 ps at FF, power 180.23 mW, clock network 9.41 mW, SRAM
    read paths +13.7 ps at 330 ps. Release 1.4's layout.

3. Sign-off
===========

Excerpts of sign-off's reports on earlier layouts are kept in the run
records on the sign-off of routed layouts (runs 7 and 9), on the whole
runs of runs 14 to 16 in the history of this file, and on the sign-off
of run 18 (release 1.0). Figures that rest on the SRAMs' timing views
are estimates, because those views are typical only. The picture
runs/layout.png shows run 19, drawn by ``make hold`` at commit
1f2f7a0, and runs/layout_trunk.png shows run 26 with its trunk and
taps, drawn by ``make hold``.

Run 26 is judged by signoff/mvr_trunk.toml. Its whole run with
``--record`` was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``
in a clean clone of commit 550da1b with an empty build folder and an
empty HOME. It built run 26 (final DEF d9386baf), wrote the
``mvr_trunk`` rows of runs/signoff.csv (commit 4657007) and ended in
``SIGNOFF PASS mvr_trunk: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with goals 6 of 6; every own check
and the views check passed after it. The release run, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` in a clean clone of commit 4657007 with an empty build
folder and an empty HOME, rebuilt run 26 byte for byte (final DEF
d9386baf) and ended in ``SIGNOFF PASS mvr_trunk: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (record 16 of 16,
release true, nothing unrun); every own check and the views check
passed after it, and make ended without an error after 91 minutes.

Run 25 below was built and judged at commit 86e09e5 and is rebuilt at
commit cf47505, which judges it with ``make signoff``. Its whole run with
``--record`` was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``
in a clean clone of commit ee42111 with an empty build folder and an
empty HOME. It rebuilt run 25 byte for byte (final DEF a6b3fabb), wrote
the ``mvr_trunk`` rows of runs/signoff.csv (commit 86e09e5) and ended in
``SIGNOFF PASS mvr_trunk: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The own checks after it stopped at
the fold of the clock gate copies, which was mended (3be629e); the rest
were run after it and passed (run record on the unorm formats, section
5). The release run, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` in a clean clone of commit 86e09e5, with an empty
build folder and an empty HOME, rebuilt run 25 byte for byte (final DEF
a6b3fabb) and ended in ``SIGNOFF PASS mvr_trunk: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (record 16 of 16,
release true, nothing unrun), with the figures of the run with
``--record``; every own check and the views check passed after it, and
make exited 0 after 79 minutes.

Runs 18, 19 and 24 below were built and judged at their own commits,
and are rebuilt at commit 1f2f7a0.

Run 24 was judged by signoff/mvr_trunk.toml as it stood then. Its whole
run with ``--record`` (``signoff run signoff/mvr_trunk.toml -j 4
--record`` on the build of commit e8c6b94's flow) wrote the
``mvr_trunk`` rows of runs/signoff.csv and ended in SIGNOFF PASS with 29
checks passed and antenna, rebuilt, levels, faults and record not
applicable; the run record on the lean clock trunk, section 4, has the
excerpt. The release run was ``make signoff SIGNOFF_FLAGS=--release`` in
a clean clone of commit 679bb4c with an empty build folder and an empty
HOME. It rebuilt run 18 (ECO DEF 27c33a68, final DEF c75c594b), run 19
(c445f607) and run 24 (clock stage DEF be6c6f42, final DEF 5d73c0d3)
byte for byte. Its sign-off ended in ``SIGNOFF PASS mvr_trunk: 30
passed; not applicable: antenna, rebuilt, levels, faults`` (record 16 of
16) with the figures of the run with ``--record``, and the own checks
and the views check passed after it, in 115 minutes in all (run record
on the lean clock trunk, section 8).

Run 19 is judged by its own configuration, signoff/mvr_hold.toml. The
whole run with ``--record`` was ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone of commit 280f634, in both modes at SS, TT and FF
(signoff 1.6d). It wrote the ``mvr_hold`` rows of runs/signoff.csv and
ended in SIGNOFF PASS:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 51 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    3 of 3 items passed, 123 s
    PASS  design       14 of 14 items passed, 145 s
    PASS  frozen       6 of 6 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  lvs          7 of 7 items passed, 523 s
    PASS  placement    4 of 4 items passed, 525 s
    PASS  rtl          6 of 6 items passed, 739 s
    PASS  grid         7 of 7 items passed, 810 s
    PASS  parasitics   3 of 3 items passed, 1489 s
    PASS  electrical   13 of 13 items passed, 1489 s
    PASS  slack        36 of 36 items passed, 1491 s
    PASS  corners      11 of 11 items passed, 1491 s
    PASS  power        4 of 4 items passed, 1664 s
    PASS  coverage     4 of 4 items passed, 1670 s
    PASS  bench        14 of 14 items passed, 1835 s
    PASS  ir           2 of 2 items passed, 1957 s
    PASS  macros       15 of 15 items passed, 1986 s
    PASS  routing      6 of 6 items passed, 2479 s
    PASS  gatesim      20 of 20 items passed, 2564 s
    PASS  exceptions   3 of 3 items passed, 3111 s
    PASS  clocks       16 of 16 items passed, 3111 s
    PASS  constrained  19 of 19 items passed, 3112 s
    PASS  sdc          21 of 21 items passed, 3112 s
    PASS  drc          3 of 3 items passed, 3265 s
    PASS  mutants      2 of 2 items passed, 3469 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvr_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run record on the hold ECO gives its figures and the ends by kind.
The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of d649b1d, ended in ``SIGNOFF PASS mvr_hold: 30 passed; not
applicable: antenna, rebuilt, levels, faults`` (record 16 of 16 items
passed), with the own checks and the views check passing, in 79
minutes.

Run 18's own whole run (``signoff run signoff/mvr.toml -j 4 --record``
at commit f5e6f22) ended in SIGNOFF PASS with 28 checks passed; its
lines, the release run and the further DRC draws are in the run record
on the sign-off of run 18. ``make signoff-1.0`` runs that configuration
again.
