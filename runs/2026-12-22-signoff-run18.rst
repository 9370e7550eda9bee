.. ----------------------------------------------------------------------
.. 2026-12-22-signoff-run18.rst
.. Whole sign-off of the hand-off layout
.. ----------------------------------------------------------------------

=====================================
Run record: sign-off of routed run 18
=====================================

Run 18 is the layout at hand-off (run record on hold repair). The whole
sign-off run, ``signoff run signoff/mvr.toml -j 4 --record``, judged it
at commit f5e6f22 in both modes at SS, TT and FF in 2 h 40 min, beside
other runs, and ended in SIGNOFF PASS with 28 checks passed. Frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
run wrote runs/signoff.csv, and its check lines are in the run table's
section 3.

1. Figures
==========

The table compares run 18 with the last layouts that sign-off judged.
Run 15 had a whole run, run 16 a run of six checks only.

===============================  ===============  ===============  ===============
Figure                           Run 15           Run 16           Run 18
===============================  ===============  ===============  ===============
Verdict                          FAIL             PARTIAL          PASS
Setup WNS, func, SS (ps)         +14.1            +14.5            +9.0
Hold WNS, func, FF (ps)          +3.1             +7.2             +4.3
Hold WNS, func, SS (ps)          n/r              n/r              +7.2
Setup WNS, shift, SS (ps)        n/r              n/r              +2,165
Hold WNS, shift, FF (ps)         n/r              n/r              +4.3
Power, TT, workload (mW)         179.8            181              178.5
IR drop, VDD / VSS               1.63% / 2.17%    1.64% / 1.63%    1.22% / 1.54%
Cells, placed                    102,448          102,263          94,889
Wire (um)                        871,285          n/r              829,139
Clock skew, clk, SS (ps)         n/r              n/r              44.8
Port register skew, SS (ps)      n/r              n/r              13.5
DRC markers in judged rules      48               0                0
Mutants caught, all / control    27/30, 20/20     n/r              27/30, 20/20
Coverage, lines / branches       100% / 100%      n/r              100% / 100%
===============================  ===============  ===============  ===============

n/r: not recorded by that run. Run 15's hold of +3.1 ps is the figure
of its record file. The worst hold ends of run 18 at FF are listed
below, from the slack check's timing of the functional mode:

::

    slack min hold 0.004258 u_frontend.g_bank[6].u_channel.u_row_ram.u_macro/wd_in[121]  u_frontend.u_fill.fill_q[121]$_DFF_P_/QN
    slack min hold 0.005119 u_axi.s_axi_rdata[2]$_DFF_P_/D                              u_regs.mismatch_count[2]$_DFF_P_/QN
    slack min hold 0.005730 u_axi.s_axi_bvalid$_DFFE_PP_/D                              s_axi_bready
    slack min hold 0.005826 u_frontend.g_bank[7].u_channel.u_row_ram.u_macro/addr_in[4] u_frontend.g_bank[7].u_channel.second_set_q[4]$_DFF_P_/QN

The flow read +7.1 ps of hold at FF on its own extraction, and sign-off
reads 2.8 ps less at the worst end, a row macro's write data. That is
under the 6 ps aimed at for the parent's flat timing. The ECO stage's
hold margin of 7 ps would need about 3 ps more to keep 6 ps in
sign-off; it was not raised, because that changes the layout after this
run.

The power is 178.5 mW at TT in the sustained workload, 130.8 mW of it
in the macros (their Liberty's internal power and the specification's
estimates). The IR drop's worst points are a tag macro on VDD (8.6 mV)
and a clock buffer on VSS (10.8 mV).

2. Further draws of the DRC deck
================================

The deck judges 113 of the die's 561 windows a run, drawn by the
run's seed. Two more runs of the drc check alone, with ``--seed 2`` and
``--seed 3``, were made on the same GDS. Each window was placed on the
die's 33 by 17 grid by the centre of its M2 shapes, to count the windows
that the three draws covered together. The results are listed below.

=============  =======  ======================  ========================
Draw           Windows  Markers, judged rules   Markers, stock rules
=============  =======  ======================  ========================
Whole run      113      0                       167,429 in 13 rules
``--seed 2``   113      0                       167,889 in 13 rules
``--seed 3``   113      0                       167,462 in 14 rules
Together       233      0
=============  =======  ======================  ========================

The three draws covered 233 of the 561 windows, with 37 to 45 windows
shared between two draws. No judged rule has a marker, so there was
nothing to fix. The stock rules are those that the kit's own blocks
break too (for example LIG.LISD.S.7), which sign-off does not judge.
The other 328 windows have not been run through the deck.

3. Release run
==============

The release run, ``signoff run signoff/mvr.toml -j 4 --release``, judged
run 18 again at commit 0ce3e51, which holds the final testbench (the
late_q run and the checks where requests meet) and the record file of
the whole run. It ran beside the whole run and ended in SIGNOFF PASS
under the release bars, in 2 h 22 min:

::

    PASS  bench        14 of 14 items passed, 3983 s
    PASS  gatesim      20 of 20 items passed, 5889 s
    PASS  drc          3 of 3 items passed, 8148 s
    PASS  mutants      2 of 2 items passed, 8492 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants check caught 28 of 30 and 20 of 20. The two survivors, the
window extractor's constant 13 to 15 and bit 5 of the entry select's
diagonal sum, are proved harmless by tests/proofs/prove_mutants.py
(specification, section 8). Every other figure equals the whole run's,
and the record check found all 16 within their bounds.

4. Reproduction
===============

The CI sequence in a clean checkout with an empty HOME (``.ci/run`` at
commit cff38d7) rebuilt the flow from the RTL through the ECO stage and
wrote an ECO DEF byte-identical to run 18's (sha256 27c33a68), and every
CI step passed. ``make signoff`` as one command from a clean checkout
was not run for release 1.0; its parts were run on run 18's build (the
two sign-off runs above and ``make signoff-own``). Release 1.1's notes
record such a run, which rebuilt run 18 byte for byte before its ECO.

5. Not checked
==============

The SRAMs have no layout, so DRC and LVS take them as their LEF pins,
and the kit has no LVS deck: sign-off traced the GDS's metal and vias
to the cells' pins and extracted no device. The antenna check has no
rules in the kit. Power and IR rest on estimates for the macros, and
timing on their typical-only views.
