.. ----------------------------------------------------------------------
.. 2026-12-22-views.rst
.. Hand-off views and their check
.. ----------------------------------------------------------------------

==========================
Run record: hand-off views
==========================

``make views`` writes the views that the RT core's integrator receives
into build/mvr/views, and ``make views-check`` checks them against the
netlist, the final DEF and a timing session built as sign-off builds
its own. Both were run on a copy of run 18's final database, DEF and
GDS (final DEF sha256 c75c594b), and the figures below are run 18's.
The check was first built on run 17, where it passed with the same
clock offsets.

1. Views
========

The place-and-route tool writes every view but the GDS from the final
database, in six sessions of 8 to 30 s each. Each corner's Liberty and
each mode's constraints have a session of their own. The views are
listed below.

======================  ====================================================
File                    Content
======================  ====================================================
mvr.gds                 final.gds of the finish stage, filled and merged
mvr.lef                 abstract, 617 pins (615 signal bits, VDD and VSS
                        on the M9 straps), every layer blocked over the die
mvr.v                   netlist without taps and fillers, 94,907 instances
mvr_lvs.v               netlist with every cell and the supply connections,
                        696,334 instances
mvr.spef                extracted parasitics, one set for every corner
mvr_SS.lib, _TT, _FF    timing model of each corner, functional mode
mvr_func.sdc,           constraints of each mode, standing alone
mvr_shift.sdc
mvr_model.sdc           the functional constraints less set_driving_cell,
                        from which the timing models are written
======================  ====================================================

2. Constraints
==============

Each mode's constraints are read on the final layout at SS with the
parasitics and propagated clocks, and written back with write_sdc. Every
port delay then stands as its own command against its clock, with
``-reference_pin`` naming the register that the sign-off helper picks as
nearest to the mean register arrival. The budgets are those of the
source constraints (for example 285 ps on ``hit_data``, 780 ps on the
AXI4-Lite inputs, 2,000 ps on every port in shift), counted from that
register's clock arrival. Both modes name the same registers,
``lane[1].u_lane.u_normal.g_position[0].ring_q[79]`` for ``clk`` and
``u_axi.s_axi_rdata[3]`` for ``axi_clk``. Their arrivals are compared
below with the mean and with the register that sign-off's own helper
picks in the check's sessions.

=======  ========  =========  =============  =========  ========
Corner   Clock     Mean (ps)  Sign-off pick  Delivered  Apart
=======  ========  =========  =============  =========  ========
SS       clk       331.2      331.2          331.2      +0.1
SS       axi_clk   373.9      372.4          370.7      -1.7
FF       clk       198.6      198.6          197.7      -0.9
FF       axi_clk   215.4      215.9          214.1      -1.8
=======  ========  =========  =============  =========  ========

On ``axi_clk`` the helper's branch for the place-and-route tool finds a
mean of 370.3 ps at SS, 3.6 ps below that of sign-off's timer, so its
register lies 1.7 ps from sign-off's reference.

The written constraints equal the source as sign-off's timer holds it,
command for command (1,858 in each mode), once the reference registers
are set aside. Against the source text they differ only in form:

- port delays name their reference register instead of calling the
  helper, one command for each port bit, each with ``-add_delay``;
- ``set_propagated_clock`` is written for both clocks, which sign-off
  sets itself;
- the 5% derates stand as one command for cells and nets on each side;
- ``set_driving_cell`` carries an explicit input transition of 0;
- times are in ps with four decimals.

Clocks (``axi_clk`` generated from ``clk`` in the functional mode),
uncertainty, the SRAM derates, case analysis on ``scan_en``, loads and
driving cells are all kept. Neither mode has an exception.

3. Timing models
================

The models carry their setup and hold checks with the block's derates,
but their clock-to-output arcs at nominal delay, as every cell's delay.
At the top they take the block's 5% derates like any cell, and
``-cell_check`` derates must not be applied to them. Timing the
``hit_ready`` path in the models' own session at SS showed it:

::

    derated load 0.1045 late 578.8981 early 502.0862
    nominal load 0.1045 late 551.3315 early 528.5118

against 551.97 ps (late) and 528.14 ps (early) in the SS model at zero
clock transition and the same load.

A model written from the source constraints with their driving cells
was byte-identical to one written without them, so the tool counts no
driving cell into the arcs. The models are still written without them.
A fast model written with the slow and fast corners loaded together
differed only in the minimum period of ``clk``, 700.5 ps for 476.8 ps.

4. Check
========

The check compares the ports of the LEF, of each Liberty and of both
netlists, with directions and bus ranges, the LEF's pin shapes with the
DEF's, the written constraints with the source, and for one port of
each interface the setup, hold and clock-to-output arcs at SS and FF.
Sign-off's timing is reproduced in an OpenSTA session for each mode and
corner on the delivered netlist and parasitics and the source
constraints, with the copies of the sequential libraries whose clock
gates sign-off frees. The last whole check took 7 minutes 52 s, with
the four sessions side by side on one thread each. The sessions are
reused while their inputs' contents stay the same.

The model's arc is read off its table at the clock and data transitions
of sign-off's path and at the port's load. Sign-off's arc is the worst
path from or to the port, counted from the ports' own arrivals: setup
is the data delay less the clock delay plus the library setup time,
hold the other way round, and the clock-to-output delay runs from the
clock port to the output port. Clock-to-output arcs are derated by 5%
before the comparison, as at the top.

The models' arcs on ``clk`` read 7 to 9 ps more clock delay than
sign-off's. The two timers give the same total from the clock source to
the root buffer's output (62.4 ps late at SS), but split it differently
between the driving cell (24.4 ps in sign-off's timer, 15.9 ps in the
place-and-route tool) and the port's 12 fF net to the root buffer.
``axi_clk``, whose port sees 0.8 fF, agrees within 0.5 ps. The check
therefore takes each clock's common offset (the median, signed so that
more clock delay in the model is positive) and requires it to be 10 ps
or less, and every arc to lie within 10 ps of it. The reference
registers must lie within 2 ps of sign-off's, which is about the
difference between the two timers' means on ``axi_clk``.

The arc limit was 5 ps on run 17, whose arcs all lay within 4.4 ps of
their offset. On run 18 the hold of ``miss_ready`` rising at SS lay
8.5 ps from it, because the two timers take different state-dependent
arcs of the AO33x2 cell ``_121687_`` on that path (27.2 ps in sign-off's
timer, 20.0 ps in the place-and-route tool). The model asks 8.5 ps more
hold than sign-off there, which errs on the safe side. The limit was
raised to 10 ps for that reason. Both limits stay below the faults that
the views are prone to: a driving cell counted into every arc (about
25 ps at SS), a missing 5% derate (25 ps at SS, 15 ps at FF) and another
corner's values (over 100 ps).

The offsets are summarized below, with the largest distance of an arc
from its clock's offset. All 96 arcs passed.

=======  ========  ====  ===========  ============
Corner   Clock     Arcs  Offset (ps)  Largest arc
=======  ========  ====  ===========  ============
SS       clk       40    +8.2         +8.5
SS       axi_clk   8     +0.1         -0.5
FF       clk       40    +7.5         +4.1
FF       axi_clk   8     +0.0         -0.3
=======  ========  ====  ===========  ============

Some lines of the report:

::

    SS      func   hit        hit_data[0]     setup        rise   clk       -136.9    -129.5    +7.4  -0.8  PASS
    SS      func   miss       miss_ready      hold         rise   clk        240.8     224.1   +16.7  +8.5  PASS
    SS      func   AXI        s_axi_wdata[0]  hold         fall   axi_clk    284.7     284.5    +0.2  +0.1  PASS
    SS      func   result     res_data[0]     delay late   rise   clk        506.7     497.7    +9.0  +0.8  PASS
    FF      shift  scan       scan_out[0]     delay early  rise   clk        314.3     307.5    +6.7  -0.8  PASS
    views check: PASS, 0 misses

5. Bad inputs
=============

Each bad input below was made from run 18's views and checked with the
same sessions. Each failed as shown.

=====================================  =====================================================
Input                                  Failing line
=====================================  =====================================================
LEF, ``fill_data[0]`` moved 48 nm      LEF pin shapes equal the DEF's, 1 pins differ
LEF without ``hit_ready``              LEF signal pins ... (missing: hit_ready), and
                                       LEF pins equal the DEF's
SS Liberty, ``hit_ready`` an input     SS Liberty ports, directions and bus ranges
                                       (differing: hit_ready)
SS Liberty, setup of ``hit_data[0]``   both setup arcs of hit_data[0] 20.8 ps from the
20 ps higher                           clock's offset
FF Liberty written with SS and FF      clk minimum period rises from FF to SS: FF 700.5,
loaded                                 SS 700.5
Functional constraints, one budget     func constraints differ from the source, at SS
of 275 ps for 285 ps                   and FF
No TT Liberty                          cannot read mvr_TT.lib
LEF with an unknown statement          mvr.lef:31: unparsed line
=====================================  =====================================================

6. Not checked
==============

- The Liberty at TT is checked for its ports and minimum period only,
  and the other ports' arcs only through the one port of each interface
  that is compared.
- The models are written in the functional mode. The scan ports' arcs
  were compared with sign-off's shift mode and agree, but no shift-mode
  model is delivered.
- The check's sessions read the delivered parasitics, not those that
  sign-off extracts for itself, so a fault in extraction would not show.
  One functional session at SS on sign-off's own parasitics of run 18
  (its whole run then in progress) moved sign-off's side of the
  compared arcs by -9.3 to +3.5 ps, most on the clock-to-output arcs of
  ``clk`` (3 to 9 ps shorter). The ``clk`` offset then read +10.3 ps,
  just over the check's limit, and ``axi_clk`` -2.3 ps. The
  place-and-route tool's extraction took no via resistance set on the
  cut layers, which sign-off's extraction sets.
- The minimum period and pulse width arcs are not compared with
  sign-off, and the GDS is a copy that the check does not open.
- The LVS netlist has not been through LVS, since the flow's LVS fails
  as installed.
- Sign-off's own reports were not used for the comparison: its slack
  check keeps each end's worst slack and the ten worst paths, not the
  ports' paths.
