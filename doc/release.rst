.. ----------------------------------------------------------------------
.. release.rst
.. Release notes of the hand-off block
.. ----------------------------------------------------------------------

=======================
Insulator-MVR releases
=======================

Each release hands the Insulator-MVR block to the RT core's integration
as one flat ASAP7 block at 1.41 GHz, with 18 SRAM macros and three
reconstruction lanes. A release is named by the commits that define it.
The repository holds no tags. Releases 1.0 to 1.2 share the RTL before
the formats of release 1.3, and their make targets below build them at
commit 1f2f7a0. Release 1.3 is rebuilt at commit cf47505.

1. Release 1.4
==============

Release 1.4 is run 26 of the run table: release 1.3's RTL and routed
layout with a mended power step after routing. An end that starts the
step under its 12 ps setup margin now keeps its own starting setup,
and every other end keeps 12 ps, so the lanes keep the setup that the
step spent on run 25. It meets release 1.2's setup target of +8.95 ps
at SS again, and the sign-off configuration holds that goal again.
Release 1.2's power and clock network power targets stay missed
(section 1.3). Synthesis, placement, clock tree and routing are those
of run 25 (clock stage DEF a98d08e3, finish DEF 0b26f83b), so ports,
pins, outline and interface timing do not change.

1.1 Content
-----------

The release is defined by the commits below.

======================  ==========  ==============================================
Item                    Commit      Note
======================  ==========  ==============================================
Power step              0e26ec9     ends under 12 ps of setup keep their own
Sign-off configuration  550da1b     setup goal of +8.95 ps at SS again; power
                                    goal not held, said so
Layout (run 26)         550da1b     ``make hold``, final DEF d9386baf
Sign-off record         4657007     runs/signoff.csv, rows ``mvr_trunk``
Release notes           this one    the commit that adds release 1.4 here
======================  ==========  ==============================================

The layout is built in build/mvr_trunk and build/mvr_trunk_hold by
``make``; ``make views`` and ``make views-check`` work on it. Release
1.3's layout (run 25) is rebuilt at commit cf47505.

1.2 Sign-off
------------

The whole run with ``--record`` was ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in a clean clone of commit
550da1b with an empty build folder and an empty HOME (signoff 1.6d). It
built run 26 with the clock stage and finish DEFs of run 25 (a98d08e3,
0b26f83b) and the final DEF d9386baf, and ended in ``SIGNOFF PASS
mvr_trunk: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` with goals 6 of 6, writing the ``mvr_trunk`` rows of
runs/signoff.csv (commit 4657007). Every own check and the views check
passed after it, and make ended after 93 minutes.

The release run, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` in a clean clone of commit 4657007 with an empty build
folder and an empty HOME, rebuilt run 26 byte for byte (final DEF
d9386baf) and ended in ``SIGNOFF PASS mvr_trunk: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (record 16 of 16,
release true, nothing unrun); every own check and the views check
passed after it, and make ended without an error after 91 minutes.

The main figures are listed below against release 1.3's run 25. Hold
cells are counted by scripts/hold_cells.py, the SLVT share by the Vt
check and the insertion by the clock report; every other figure is
sign-off's.

==============================  ==================  ==================
Figure                          Run 25              Run 26
==============================  ==================  ==================
Setup WNS, func, SS             +7.22 ps            +9.73 ps
SRAM read paths at 330 ps, SS   +8.6 ps             +13.7 ps
Hold WNS, FF, both modes        +6.72 ps            +6.72 ps
Hold WNS, TT / SS               +12.16 / +15.58 ps  +12.16 / +15.58 ps
clk skew, SS                    62.8 ps             62.8 ps
clk insertion, farthest, SS     480.8 ps            480.8 ps
Port register skew, clk, SS     19.7 ps             19.7 ps
Power, TT, workload             180.14 mW           180.23 mW
Clock network power, TT         9.41 mW             9.41 mW
Static IR drop, VDD / VSS       1.54% / 1.61%       1.54% / 1.61%
Cells, placed                   101,336             101,336
Hold cells                      2,979               2,979
SLVT share                      15.4%               16.5%
==============================  ==================  ==================

1.3 Open items
--------------

The release has no open sign-off item, and signoff/pending is empty.
Five of release 1.2's targets are missed on run 26, and the release's
sign-off configuration does not hold release 1.2's power goal. The
misses are listed below. The causes of the last two are in the run
record on release 1.2's setup and power targets (section 2), and those
of the clock targets in the run record on the lean clock trunk
(section 7).

- ``clk`` skew at SS is 62.8 ps against 30 ps, insertion at the
  farthest register 480.8 ps against 300 ps, and there are 2,979 hold
  cells against 2,000, each further off than on run 24.
- Power at TT on the workload is 180.23 mW against 178.47 mW, because
  the unorm arithmetic of release 1.3 adds 4,733 cells and the flavour
  step can save about 1 mW at most.
- Clock network power at TT is 9.41 mW against below 9.33 mW, from run
  24's clock structure on release 1.3's placement.

Setup at SS now rests on the fill port's ready register, which the
flow's two-corner sessions read about 3 ps worse than sign-off.

The limitations of the earlier releases stand, and the integration
notes list them (section 10).


2. Release 1.3
==============

Release 1.3 is run 25 of the run table: the RTL with displacements
decoded as unorm11 and texture coordinates as ST / (65535 * 4096)
(interface datasheet, sections 3.2 and 3.5), laid out again with the
flow, clock trunk, outline, pins and pin order of release 1.2. The
SRAM macros are now timed with the plan's 330 ps of clock to output at
SS, and the SRAM path check reports those paths. It is a function
release: the results of the block change, the ports and the interface
timing do not. The 615 signal pins and the die of run 25 equal those of
release 1.2's pin stage.

2.1 Content
-----------

The release is defined by the commits below.

======================  ==========  ==============================================
Item                    Commit      Note
======================  ==========  ==============================================
Interface datasheet     9dcfe39     eleven port rules stated, no change of
                                    behaviour
CI routed check         22d54b5     route.log judged where the ECO has nothing
                                    to do
Power step, make        e642854     the power step keeps a starting setup under
                                    12 ps; make builds the trunk layout alone
SRAM read paths         63aff4b     late derate 330 / 218, make sram-paths
RTL, model, testbench   69b1237     unorm formats, bench run ``unorm``
Coverage exclusion      ee42111     the column-4 arm of the lowest-column
                                    encoder alone
CI configuration        4c731d4     function checks read signoff/mvr_trunk.toml
Gate copy fold          3be629e     an enable from a duplicated driver
Layout (run 25)         ee42111     ``make hold``, final DEF a6b3fabb
Sign-off record         86e09e5     runs/signoff.csv, rows ``mvr_trunk``
Release notes           this one    the commit that adds release 1.3 here
======================  ==========  ==============================================

The layout is built in build/mvr_trunk and build/mvr_trunk_hold by
``make``; ``make views`` and ``make views-check`` work on it. The
layouts of releases 1.0 to 1.2 are no longer built from this RTL.

2.2 Sign-off
------------

The whole run with ``--record`` was ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in a clean clone of commit
ee42111 with an empty build folder and an empty HOME (signoff 1.6d). It
rebuilt run 25 byte for byte (final DEF a6b3fabb) and ended in ``SIGNOFF
PASS mvr_trunk: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, writing the ``mvr_trunk`` rows of
runs/signoff.csv (commit 86e09e5). Its own checks stopped at the fold of
the clock gate copies for the equivalence proof, which met an enable
driver that the layout's repair had duplicated; the fold was mended
(3be629e), and the equivalence proof, the floorplan check and the views
check then passed on the same build, as the other own checks had (run
record on the unorm formats, section 5).

The release run, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` in a clean clone of commit 86e09e5, with an empty
build folder and an empty HOME, rebuilt run 25 byte for byte (final DEF
a6b3fabb) and ended in ``SIGNOFF PASS mvr_trunk: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (record 16 of 16,
release true, nothing unrun), with the figures of the run with
``--record``; every own check and the views check passed after it, and
make exited 0 after 79 minutes. It is the run of the run record on the
unorm formats, section 7.

The main figures are listed below against release 1.2's run 24. Hold
cells are counted by scripts/hold_cells.py, the SLVT share by the Vt
check and the insertion by the clock report; every other figure is
sign-off's.

==============================  ==================  ==================
Figure                          Run 24              Run 25
==============================  ==================  ==================
Setup WNS, func, SS             +12.04 ps           +7.22 ps
SRAM read paths at 330 ps, SS   not timed           +8.6 ps
Hold WNS, FF, both modes        +6.44 ps            +6.72 ps
clk skew, SS                    47.8 ps             62.8 ps
clk insertion, farthest, SS     459.1 ps            480.8 ps
Port register skew, clk, SS     14.1 ps             19.7 ps
Power, TT, workload             177.50 mW           180.14 mW
Clock network power, TT         9.29 mW             9.41 mW
Static IR drop, VDD / VSS       1.22% / 1.47%       1.54% / 1.61%
Cells, placed                   95,566              101,336
Hold cells                      2,784               2,979
SLVT share                      6.9%                15.4%
==============================  ==================  ==================

2.3 Open items
--------------

The release has no open sign-off item, and signoff/pending is empty.
Six of release 1.2's targets are missed on run 25, and the release's
sign-off configuration does not hold release 1.2's setup and power
goals. The misses are listed below, with their causes in the run
record on release 1.2's setup and power targets (sections 1 and 2).

- ``clk`` skew at SS is 62.8 ps against 30 ps, insertion at the
  farthest register 480.8 ps against 300 ps, and there are 2,979 hold
  cells against 2,000, each further off than on run 24.
- Setup at SS is +7.22 ps against +8.95 ps. The power step kept the
  worst setup at its start, +7.13 ps at the fill port's ready
  register, at every end. Release 1.4 meets this target again.
- Power at TT on the workload is 180.14 mW against 178.47 mW, because
  the unorm arithmetic adds 4,733 cells and fewer SLVT cells were given
  their LVT twin.
- Clock network power at TT is 9.41 mW against below 9.33 mW, from the
  same clock structure on the new placement.

The limitations of the earlier releases stand, and the integration
notes list them (section 10).


3. Release 1.2
==============

Release 1.2 is run 24 of the run table: the block laid out again on the
released RTL with a clock trunk of its own (microarchitecture document,
section 8), a power step after routing that gives SLVT cells with
setup to spare their LVT twins, and a hold ECO that keeps 12 ps of
setup. Outline, pins and pin order are those of release 1.1, so the
RT core's floorplan and abstract do not change. It is a clock and
power job: the clock network draws 9.29 mW against 9.33 mW and the
block 177.50 mW against 178.47 mW, with more setup margin (+12.04 ps
against +8.95 ps) and hold kept above 6 ps (+6.44 ps at FF). Three of
its clock targets are not met (section 3.3).

3.1 Content
-----------

The release is defined by the commits below.

======================  ==========  ==============================================
Item                    Commit      Note
======================  ==========  ==============================================
RTL, testbench          ae226a2,    unchanged since release 1.0, equal to the
                        0ce3e51     released copies (sign-off's lock check)
Clock trunk             ad7e5a8,    ``CLOCK_STRUCTURE=trunk``, flow/trunk.tcl;
                        e8c6b94     the lean trunk of run 24
Power and hold steps    e8c6b94     eco/power.tcl, eco/hold.tcl with a setup
                                    margin for the trunk
Layout (run 24)         e8c6b94     ``make CLOCK_STRUCTURE=trunk hold``, final
                                    DEF 5d73c0d3
Sign-off configuration  3b19c78     signoff/mvr_trunk.toml, ``[frozen]`` from
                                    run 19
Sign-off record         915e215     runs/signoff.csv, rows ``mvr_trunk``
CI and make signoff     d92b15d     CI builds the trunk layout; ``make signoff``
                                    judges release 1.2
Release notes           this one    the commit that adds release 1.2 here
======================  ==========  ==============================================

The layout is built in build/mvr_trunk and build/mvr_trunk_hold, beside
runs 18 and 19, which ``make finish`` and ``make hold`` still rebuild
byte for byte (ECO DEF 27c33a68, final DEFs c75c594b and c445f607).
``make CLOCK_STRUCTURE=trunk views`` writes the hand-off views of run 24
into build/mvr_trunk_hold/views, and ``make CLOCK_STRUCTURE=trunk
views-check`` checks them (integration notes, section 1).

3.2 Sign-off
------------

The whole run with ``--record`` was ``signoff run
signoff/mvr_trunk.toml -j 4 --record`` on run 24 as built by commit
e8c6b94's flow (signoff 1.6d). It ended in SIGNOFF PASS with 29 checks passed
(antenna, rebuilt, levels, faults and record not applicable) and wrote
the ``mvr_trunk`` rows of runs/signoff.csv, committed as 915e215 (run
record on the lean clock trunk, section 4).

The release run was ``make signoff SIGNOFF_FLAGS=--release``, run as
a new user would, in a clean clone of commit 679bb4c with an empty
build folder and an empty HOME (signoff 1.6d, 4 sign-off cores). It
rebuilt run 18 (ECO DEF 27c33a68, final DEF c75c594b), run 19 (final
DEF c445f607) and run 24 (clock stage DEF be6c6f42, final DEF
5d73c0d3) byte for byte, and its release run of signoff/mvr_trunk.toml
ended in SIGNOFF PASS: 30 checks passed, antenna, rebuilt, levels and
faults not applicable, record 16 of 16, goals 7 of 7, nothing left
unrun. Its recorded figures equal the ``mvr_trunk`` rows of
runs/signoff.csv at their recorded precision. The own checks and the
views check passed after it (X-checks of the RTL and the routed
netlist, SLVT share 6.9%, the clock report, scan shift of 16 chains
with 0 wrong bits, routed netlist equivalent to the RTL, the floorplan
check with 3,483 slice flops on their sites, and the views check with
0 misses). make ended with exit status 0 after 115 minutes, 84 of them
in sign-off. The run record on the lean clock trunk (section 8) has
the excerpt. An earlier release run of the same layout, in a clean
clone of commit dab6b07, also ended in SIGNOFF PASS with the same
figures, but the machine was replaced during its own checks and its
logs were lost with the build folder; the run above repeats it whole.

The main figures are listed below against release 1.1's run 19; the
run record on the lean clock trunk (section 5) gives the whole table.
Hold cells are counted by scripts/hold_cells.py and the SLVT share by
the Vt check; every other figure is sign-off's.

==============================  ==================  ==================
Figure                          Run 19              Run 24
==============================  ==================  ==================
Setup WNS, func, SS             +8.95 ps            +12.04 ps
Hold WNS, FF, both modes        +6.75 ps            +6.44 ps
Hold WNS, TT / SS               +9.02 / +12.63 ps   +12.36 / +16.01 ps
clk skew, SS / TT / FF          44.8 ps / n/r /     47.8 / 34.3 /
                                n/r                 27.8 ps
Port register skew, clk, SS     13.5 ps             14.1 ps
Power, TT, workload             178.47 mW           177.50 mW
Clock network power, TT         9.33 mW             9.29 mW
Static IR drop, VDD / VSS       1.22% / 1.54%       1.22% / 1.47%
Cells, placed                   94,906              95,566
Hold cells                      2,792               2,784
SLVT share                      19.3%               6.9%
Wire                            829,154 um          807,050 um
==============================  ==================  ==================

n/r: not kept for run 19.

3.3 Open items
--------------

The release has no open sign-off item, and signoff/pending is empty.
Three of the release's clock targets are missed after five structures
(runs 20 to 24), each with its best figure and its cause in the run
record on the lean clock trunk (section 7) and in the README's open
items:

- ``clk`` skew at SS: 47.8 ps by sign-off against 30 ps (best trunk
  31.2 ps by the clock report, runs 21 and 23, at 14.3 mW of clock
  power);
- ``clk`` insertion at the farthest register: 459.1 ps at SS against
  300 ps (best 435.7 ps, run 21);
- hold cells: 2,784 against 2,000 (best 2,517, run 22), 838 of them at
  the SRAMs' write data.

The limitations of release 1.1 stand, and the integration notes list
them (section 10).


4. Release 1.1
==============

Release 1.1 is run 19 of the run table, a hold ECO on release 1.0's
run 18, for the RT core's flat timing. It gives every end at least 6 ps
of hold in sign-off, in both modes and at every corner, where run 18
kept +4.3 ps at FF (run record on the hold ECO). Logic, placement,
clock tree and pins are those of run 18.

4.1 Content
-----------

The release is defined by the commits below.

======================  ==========  ==============================================
Item                    Commit      Note
======================  ==========  ==============================================
RTL, testbench          ae226a2,    unchanged since release 1.0, equal to the
                        0ce3e51     released copies
Run 18                  601a0b5     rebuilt byte for byte by ``make finish``
Hold ECO (run 19)       eb6bb63     ``make hold``, eco/hold.tcl
Views                   280f634     ``make views``, reference registers chosen
                                    at all three corners
Sign-off record         d649b1d     runs/signoff.csv, rows ``mvr_hold``
Release notes           this one    the commit that adds release 1.1 here
======================  ==========  ==============================================

``make hold`` copies run 18's final database to build/mvr_hold and runs
the ECO there. ``make views`` builds the hand-off views from the ECO's
layout into build/mvr_hold/views, and ``make views-check`` checks them.
The SPEF of the views now comes from the open extractor with the kit's
via resistances, the extraction that sign-off makes, where release 1.0
shipped the layout tool's, which leaves them out (integration notes,
section 1).

4.2 Sign-off
------------

The whole run with ``--record`` was ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of 280f634 with an empty
build folder: it rebuilt run 18 (ECO DEF 27c33a68, final DEF c75c594b)
and the ECO (final DEF c445f607) and ended in SIGNOFF PASS with 29
checks passed, then the own checks and the views check passed (72
minutes). It wrote the ``mvr_hold`` rows of runs/signoff.csv, committed
as d649b1d.

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of d649b1d with an empty build folder, the last step of the
release. It rebuilt the same DEFs, ran ``signoff run
signoff/mvr_hold.toml -j 4 --release`` (signoff 1.6d), which ended in
``SIGNOFF PASS mvr_hold: 30 passed; not applicable: antenna, rebuilt,
levels, faults`` with record 16 of 16, and the own checks and the views
check passed; make exited 0 after 79 minutes. Its figures equal the
README's: hold +6.75 ps at FF in both modes (+9.02 TT, +12.63 SS),
setup +8.95 ps at SS, frozen 17 cells added, 0 moved, 31 nets
rerouted. Commits after d649b1d change documents only.

4.3 Open items
--------------

The release has no open sign-off item, and signoff/pending is empty.
The limitations of release 1.0 below stand, but for hold, and the
integration notes list them (section 10).


5. Release 1.0
==============

Release 1.0 is routed run 18 of the run table in runs/.

5.1 Content
-----------

The release is defined by the commits below.

======================  ==========  ==============================================
Item                    Commit      Note
======================  ==========  ==============================================
RTL                     ae226a2     frozen at b50b561, two changes since, each
                                    with its reason
Layout (run 18)         f5e6f22     ``make finish`` from a clean build
Testbench and checks    0ce3e51     judged by the release run of sign-off
Release notes           75cb5c3     the commit that adds this file
======================  ==========  ==============================================

The hand-off views were built from run 18's final database into
build/mvr/views with ``make views`` and checked with ``make
views-check``. From release 1.1 on, ``make views HANDOFF_DIR=build/mvr``
builds them, with the SPEF of the open extractor. The views are listed
in the integration notes (Insulator-MVR integration notes, section 1):
the filled and merged GDS, the LEF abstract, Liberty at SS, TT and FF,
the netlists for timing and for LVS, the SPEF and the stand-alone SDC of
both modes.

5.2 Sign-off
------------

Two whole runs of the sign-off command judged run 18, both in the
functional and scan shift modes at SS, TT and FF (run record on the
sign-off of run 18):

- ``signoff run signoff/mvr.toml -j 4 --record`` at commit f5e6f22:
  SIGNOFF PASS, 28 checks passed, figures written to runs/signoff.csv.
- ``signoff run signoff/mvr.toml -j 4 --release`` at commit 0ce3e51,
  with the final testbench: SIGNOFF PASS under the release bars, 29
  checks passed, the record check among them.

The main figures are listed below. The README's table gives every
target with its figure, run and commit.

==============================  ==========================
Figure                          Run 18
==============================  ==========================
Setup WNS, 709 ps at SS         +9.0 ps
Hold WNS, every mode, FF        +4.3 ps
Static IR drop                  1.22% VDD, 1.54% VSS
Power, TT, sustained workload   178.5 mW (estimate)
Cells, routed                   94,889 (84,115 synthesized)
DRC, judged rules               0 markers in 233 windows
                                over three draws
Mutants caught                  28 of 30, 20 of 20
==============================  ==========================

The project's own checks passed on the final layout with ``make
signoff-own``: the four-state reset check on the RTL and on the routed
netlist, the Vt share, the clock report at SS, TT and FF, the scan
shift simulation through all 16 chains, the equivalence proof of the
routed netlist, the floorplan check and the views check.

5.3 Open items
--------------

The release has no open sign-off item, and signoff/pending is empty.
The known limitations are listed in the integration notes (section 10),
among them:

- the DRC deck judged 233 of the die's 561 windows over three draws;
- the SRAM views are typical only and the macros' power is estimated,
  so the timing, power and IR figures that rest on them are estimates;
- hold at FF keeps +4.3 ps in sign-off, under the 6 ps aimed at for the
  parent's flat timing, which release 1.1 mends;
- clock skew at SS is 44.8 ps against the plan's 30 ps, with 2,775 hold
  buffers;
- the block holds 94,889 cells against the plan's estimate of about
  76,000.
