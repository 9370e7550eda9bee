.. ----------------------------------------------------------------------
.. 2026-12-23-trunk-ports-power.rst
.. Input paths, power and equivalence on the clock trunk
.. ----------------------------------------------------------------------

====================================================
Run record: input paths and power on the clock trunk
====================================================

Run 23 is run 21's routed layout (final DEF of build/mvr_trunk) with a
new step ahead of the hold ECO, built with ``make CLOCK_STRUCTURE=trunk
hold``. It meets setup and hold at sign-off, and misses the power goal
of release 1.2 by 4.7 mW, which the trunk's clock network draws above
run 19's. The whole sign-off run on run 21, which was to give the other
checks, was killed by the kernel for want of memory while a second
sign-off run and a flow shared the machine (section 6).

1. Input paths on run 21
========================

Sign-off's five worst setup ends at SS on run 21 were all input paths
into the front end. Their hold at FF and the setup of the paths that
their registers launch are listed below (ps).

=========================================  ==========  =========  =========  ==========
End                                        From        Setup SS   Hold FF    Onward SS
=========================================  ==========  =========  =========  ==========
u_frontend.u_fill.fill_q[125]              fill_data   +4.4       +34.4      +127.0
u_frontend.u_fill.ready_q                  fill_valid  +4.6       +16.2      +177.5
u_frontend.u_intake.ready_q                fill_valid  +8.1       +22.8      +186.9
u_frontend.u_misses.outstanding_q[10]      miss_ready  +12.0      +23.6      +585.6
u_frontend.u_fill.fill_q[127]              fill_data   +12.8      +30.6      +212.2
=========================================  ==========  =========  =========  ==========

A port budget counts from the register nearest the mean clock arrival
(the reference register), and the path shares no clock path with it, so
the derates of the whole insertion fall on the path: the reference's
late arrival against the capturing register's early one. On the trunk
the early and late arrivals of a register part by about 20% of its
insertion, so each 10 ps of insertion costs a port path about 2 ps at
SS and 2 ps of hold at FF. The trunk's mean insertion is 378 ps at SS
and 253 ps at FF on the flow's extraction, against run 19's 330 and
199 ps, which costs the port paths about 10 ps on both sides.

A trial of setup repair on run 21's finished layout
(``repair_timing -setup`` with a 16 ps margin, sizing only) changed
nothing: the layout tool took its only step back as worse once timed in
full.

2. The flow's reference register
================================

The constraints pick the reference register as they are read. Every
layout stage reads them right after opening its database, before any
extraction is in, so the reference is chosen on estimated wires and
kept after the SPEF is read. On run 21's final layout the flow's
reference (``lane[1].u_lane.u_buffer.g_entry[0].nz_q[12]``) lay 4.9 ps
before the mean at SS, where sign-off's lies at it. Reading the
constraints again after the SPEF changed the flow's view of
``fill_valid`` to ``u_fill.ready_q`` as below (ps).

===========================  ==========  ==========
View                         Setup SS    Hold FF
===========================  ==========  ==========
Reference chosen on open     +7.87       +11.09
Constraints read again       +2.89       +14.63
Sign-off, one corner a run   +4.60       +16.21
===========================  ==========  ==========

The hold ECO of run 21 had padded these ends against the stale view.
On the trunk's layout the skew step and the hold ECO now read the
constraints again after each extraction. Runs 18 and 19 keep their
flow, and ``make hold`` still rebuilds run 19 to final DEF c445f607.

3. The skew step (run 23)
=========================

eco/skew.tcl reads the finished layout, reads the constraints again,
and takes the registers that capture input paths under 12 ps at SS.
The driver of their leaf net is tried at each smaller buffer size, and
the first size that brings the ends to 12 ps is kept, as long as every
functional end of the leaf keeps 6.6 ps of hold at FF and the clock
slew at SS stays within 60 ps. A single clock buffer at one register
was also provided for, and was not needed. The four leaves changed as
listed (ps, flow view).

===============================================  =========  ===========  ============  ===========
Leaf driver                                      Registers  Size         Setup SS      Hold FF
===============================================  =========  ===========  ============  ===========
clkbuf_leaf_22_clk_node_c0010_net                32         x12f to x8   +2.9, +12.4   +14.6, +9.1
clkbuf_0__024793__clk_node_c0111_net             10         x12f to x8   +3.5, +14.8   +23.3, +18.0
clkbuf_leaf_25_clk_node_c0010_net                16         x8 to x4     +7.1, +15.9   +22.3, +15.3
clkbuf_leaf_27_clk_node_c0010_net                29         x12f to x10  +10.0, +14.9  +9.9, +7.2
===============================================  =========  ===========  ============  ===========

The hold ECO then added 21 cells and resized 3 in two rounds, with no
cell moved, and the flow ended at +13.1 ps of setup at SS and +6.7 ps
of hold at FF. The clock report is unchanged from run 21 (405 to
436 ps at SS, skew 31.2 ps; 269 to 295 ps at FF, skew 25.1 ps).

4. Sign-off of run 23
=====================

``signoff run signoff/mvr_trunk.toml --only
parasitics,slack,electrical,power,goals`` (signoff 1.6d) gave the lines
below.

::

    PASS  power        4 of 4 items passed, 1682 s
    PASS  electrical   13 of 13 items passed, 1908 s
    PASS  parasitics   3 of 3 items passed, 1916 s
    PASS  slack        36 of 36 items passed, 1918 s
    FAIL  goals        2 of 6 items passed, 0 s
    figures: power_mw=183.15 period_ns=0.709 setup_slack_ns=0.015254 hold_slack_ns=0.006384

Setup at SS is +15.3 ps (goal +8.95, run 21 +4.4) and hold at FF
+6.4 ps (goal +6). The power goal of 178.47 mW fails. The testbench
and outline goals fail here only because their checks were left out.
The whole run is in section 6.

5. Power
========

The power check's instance table at TT on the workload, summed by
part, is listed below (mW). The clock network is every clock buffer
and inverter, the clock gates, the SRAM clock buffers and the
``axi_clk`` delay chain; this definition gives run 19's 9.33 mW.

=============================  ===========  ===========  ===========  ===========
Part                           Run 19       Run 19 mW    Run 23       Run 23 mW
=============================  ===========  ===========  ===========  ===========
Trunk inverters                0            0.00         32           0.38
Tap and leaf balance buffers   0            0.00         219          0.35
Ungated tree buffers           183          3.12         461          5.55
Clock gates                    408          0.43         776          0.81
Gated tree buffers             1,751        5.34         1,899        6.78
SRAM clock buffers, axi_clk    27           0.43         26           0.42
Clock network                  2,369        9.33         3,413        14.29
Flip-flops                     22,676       16.01        22,676       16.05
Other logic                    671,255      22.38        663,003      22.06
SRAM macros (Liberty)          18           70.76        18           70.75
power_mw, with 60 mW of SRAM   n/a          178.47       n/a          183.15
estimates
=============================  ===========  ===========  ===========  ===========

The excess is the full-rate part of the tree. The 16 tap trees hold
461 buffers against the builder's 183 for the whole ungated tree, with
a median fanout of 3: 203 of them drive clock gates alone, because the
builder balances each gate against the registers by the delay behind
it and the copies double the gates. The copies also bring 148 more
gated tree buffers. ``repair_timing -recover_power`` on run 23 found
no change that paid (a trial, not kept). By the Liberty's internal
energies, turning SLVT cells back to LVT would save about 1 mW at most,
since an SLVT cell draws only 10 to 17% more internal energy and the
rest of its higher power is its activity. Folding the copies away would
save about 2.8 mW by an estimate from the counts above, which is still
short. The power goal needs a tree whose full-rate part is no
larger than the builder's.

6. Whole sign-off runs
======================

The whole run on run 21 (``signoff run signoff/mvr_trunk.toml -j 4``)
had passed 19 checks (lock, size, structure, design, frozen, placement,
crossings, lvs, equiv, grid, coverage, rtl, bench, parasitics,
electrical, slack, corners, power, macros) when the kernel killed a
sign-off process for want of memory, with a second sign-off run, an
equivalence run and a flow on the machine. Its remaining checks did not
run. The whole run on run 23 (``signoff run signoff/mvr_trunk.toml -j
4``, signoff 1.6d, at commit 5eac690) was made afterwards, with the
own checks beside it. It ended in SIGNOFF FAIL on the power goal and on
the record, since no run of this configuration has been recorded:

::

    PASS  slack        36 of 36 items passed, 3445 s
    PASS  power        4 of 4 items passed, 3866 s
    PASS  ir           2 of 2 items passed, 5612 s
    PASS  gatesim      20 of 20 items passed, 5733 s
    PASS  routing      6 of 6 items passed, 6845 s
    PASS  drc          3 of 3 items passed, 8032 s
    PASS  clocks       16 of 16 items passed, 8483 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 183.15 (at most 178.47)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mvr_trunk: run once with --record, and commit it
    SIGNOFF FAIL mvr_trunk (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed (lock, size, structure, design, frozen,
placement, equiv, crossings, grid, lvs, coverage, rtl, electrical,
parasitics, corners, bench, macros, exceptions, constrained, sdc,
mutants). Its figures include clock_power_mw 14.29, port_skew_ns
0.0139 and clock_skew_ns 0.0448: sign-off reads the trunk's skew at
44.8 ps, as for run 19, where the clock report reads 31.2 ps over the
flip-flops alone.

7. Equivalence of the trunk's netlist
=====================================

The equivalence checker ends without an answer on the trunk's
netlists. The cause was found by folding: run 21's netlist with its 368
gate copies folded into their 408 gates proves in 45 s, inverters and
all, and run 19's in 48 s. Each copy has a latch of its own, which the
checker lets power up apart from its gate's, and the golden, with one
latch a gate, has no such state, so no register relation is found. On
a small design the same holds, and none of the checker's settings that
were tried changed it on run 21's netlist (Tools, section 5 "Checks",
lists them with their results).

``make CLOCK_STRUCTURE=trunk equiv-route`` therefore folds first:
scripts/fold_gate_copies.py checks that every copy takes its enable
and test enable from the source of its gate's, through buffers and
inverters, and that copy and gate are clocked from ``clk`` in its own
sense, then moves the copies' loads to the gates and proves the folded
netlist. A copy given another enable fails the script. On run 23's
final netlist it folds 368 copies of 283 gates and moves 454 loads,
and the checker proves the folded netlist equal to the RTL in 54 s.

8. Not run or not met
=====================

- Power goal: 183.15 mW against 178.47 mW; clock network 14.29 mW
  against run 19's 9.33 mW.
- Insertion at SS: 405 to 436 ps against the 300 ps aim; skew 44.8 ps
  by sign-off (31.2 ps by the clock report) against 30 ps; 2,988 hold
  buffers against 2,000.
- No whole run of signoff/mvr_trunk.toml has been made with
  ``--record``, so its record check errs.
- The views check of run 23 (``make CLOCK_STRUCTURE=trunk
  views-check``) fails: the delivered constraints count the ``axi_clk``
  port budgets from ``u_axi.write_bits[3]``, which the layout tool's
  session reads 0.3 ps from the mean at SS and the check's timer
  3.1 ps, against the check's 2 ps bound. Every port arc passed.
- Hold buffers by kind and wire length were not taken for run 23.
- Own checks on run 23 that passed: clock report, vt-check (SLVT
  19.9%), scan shift (16 chains, 4,114 bits, 0 wrong), xcheck-netlist,
  and equiv-route on the folded netlist (EQUIVALENT in 54 s).
