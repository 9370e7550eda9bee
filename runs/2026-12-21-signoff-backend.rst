.. ----------------------------------------------------------------------
.. 2026-12-21-signoff-backend.rst
.. Sign-off of the first routed layouts
.. ----------------------------------------------------------------------

======================================
Run record: sign-off of routed layouts
======================================

Sign-off judged two routed layouts. Run 7 was judged for timing alone
(``--only slack,electrical,clocks``) and run 9 for the layout and
timing groups (``--only placement,macros,grid,routing,antenna,drc,lvs,
parasitics,corners,slack,clocks,electrical,sdc,constrained,
exceptions``). Both read build/mvr/final.def and final.gds as the
sign-off configuration names them.

1. Run 7, timing
================

The port buffers failed, and slack passed at every mode and corner:

::

    FAIL  electrical   12 of 13 items passed, 1541 s
            fail port_buffers: 25 ports meet logic with no buffer or pad between: fill_data[159], fill_valid, hit_valid, miss_ready, s_axi_araddr[2] and 20 more
    PASS  slack        36 of 36 items passed, 1546 s

Its reports give +4.6 ps of setup slack at SS and +0.3 ps of hold
slack at FF, against +2.3 ps and +1.9 ps in the flow. The clock stage
now buffers every port before the tree. The clocks check had run for
40 minutes in two single-threaded sessions when the run was stopped,
because the layout it judged had been replaced by then. It was not
judged on run 7.

2. Run 9, layout and timing
===========================

The layout passed every check but slack, which missed setup on six
port paths of the fill interface. The run took 1 hour 51 minutes, most
of it in the single-threaded audit of the constraints at SS, which the
clocks, sdc, constrained and exceptions checks wait for:

::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 110 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 1666 s
            note: 76251 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  macros       15 of 15 items passed, 1724 s
    PASS  electrical   13 of 13 items passed, 2054 s
    PASS  parasitics   3 of 3 items passed, 2066 s
    FAIL  slack        35 of 36 items passed, 2081 s
            fail setup/func/SS: -0.002979 ns (at least 0), fill_valid to u_frontend.u_fill.u_fill_gate.u_cell/ENA; 6 of 47500 endpoints miss, by 0.009477 ns in all
    PASS  corners      11 of 11 items passed, 2082 s
    PASS  routing      6 of 6 items passed, 2619 s
    PASS  exceptions   3 of 3 items passed, 6670 s
    PASS  constrained  19 of 19 items passed, 6672 s
    PASS  clocks       16 of 16 items passed, 6672 s
    PASS  sdc          21 of 21 items passed, 6674 s
    SIGNOFF FAIL mvr (not signed off): 13 passed; failed: slack; not applicable: antenna; not run: lock, design, bench, ...

The clock figures that sign-off gave are listed below.

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
Mean arrival at SS, ``clk``                 346.7 ps
Mean arrival at SS, ``axi_clk``             360.9 ps
Skew at the registers                       48.7 ps
Port register skew, ``clk``, SS             32.9 ps (at most 35.45)
Clock pin slew at TT                        42.3 ps (at most 60)
Router violations, DRC violations           0, 0
==========================================  ==========================

The port register skew is the nearest to its limit:
``u_frontend.u_parked.g_entry[3].pending_r[1]`` is clocked 32.9 ps
after the mean at SS.

The failing endpoints at SS are listed below with sign-off's slack and
the flow's on extracted wires after the route.

==========================================  ==================================  ==========  ========
Startpoint                                  Endpoint                            Sign-off    Flow
==========================================  ==================================  ==========  ========
fill_valid                                  u_fill.u_fill_gate (ICG enable)     -3.0 ps     +4.0 ps
fill_data[159]                              u_misses.outstanding_q[13]          -2.0 ps     +4.0 ps
fill_data[159]                              u_misses.outstanding_q[15]          -2.0 ps     +2.7 ps
fill_data[159]                              u_misses.outstanding_q[12]          -1.9 ps     +4.0 ps
fill_data[159]                              u_misses.outstanding_q[9]           -0.5 ps     +3.9 ps
fill_data[159]                              u_misses.outstanding_q[11]          -0.1 ps     +4.4 ps
==========================================  ==================================  ==========  ========

The worst hold slack was +4.1 ps at FF in both modes, against +3.8 ps
in the flow.

Sign-off reads these port paths 5 to 7 ps worse than the flow. The
port budgets count from a register that each timer picks near the mean
clock arrival. Sign-off picked lane[0].u_lane.u_normal.g_position[2].
ring_q[96], and on the worst path the flow's pick was clocked 5.3 ps
earlier, which leaves the flow that much more time.

Both paths are short in cells and bound by their budget. fill_valid
reaches the fill register's clock gate through an input buffer, an
AND2 and two inverters (78 ps) after its 355 ps input delay, and the
clock gate is clocked about 190 ps ahead of the mean register, because
its own gated tree lies below it. That leaves about 75 ps for the logic
and the wire from the south pin. fill_data[159] crosses from the south
pins to the miss counter (about 90 ps of wire and inverters) and then
updates the 16-bit outstanding count in the same cycle. An ECO round
with a setup margin of 10 ps, and a trial with repair priced for speed,
moved neither path by more than a picosecond. They are listed as open.
