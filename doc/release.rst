.. ----------------------------------------------------------------------
.. release.rst
.. Release notes of the hand-off block
.. ----------------------------------------------------------------------

==========================
Insulator-MVR release 1.0
==========================

Release 1.0 hands the Insulator-MVR block to the RT core's integration
as one flat ASAP7 block at 1.41 GHz, with 18 SRAM macros and three
reconstruction lanes. The layout is routed run 18 of the run table in
runs/.

1. Content
==========

The release is defined by the commits below.

======================  ==========  ==============================================
Item                    Commit      Note
======================  ==========  ==============================================
RTL                     ae226a2     frozen at b50b561, two changes since, each
                                    with its reason
Layout (run 18)         f5e6f22     ``make finish`` from a clean build
Testbench and checks    0ce3e51     judged by the release run of sign-off
Release notes           v1.0        tag on the commit that adds this file
======================  ==========  ==============================================

``make views`` builds the hand-off views from the final database into
build/mvr/views, and ``make views-check`` checks them. The views are
listed in the integration notes (Insulator-MVR integration notes,
section 1): the filled and merged GDS, the LEF abstract, Liberty at SS,
TT and FF, the netlists for timing and for LVS, the SPEF and the
stand-alone SDC of both modes.

2. Sign-off
===========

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

3. Open items
=============

The release has no open sign-off item, and signoff/pending is empty.
The known limitations are listed in the integration notes (section 10),
among them:

- the DRC deck judged 233 of the die's 561 windows over three draws;
- the SRAM views are typical only and the macros' power is estimated,
  so the timing, power and IR figures that rest on them are estimates;
- hold at FF keeps +4.3 ps in sign-off, under the 6 ps aimed at for the
  parent's flat timing;
- clock skew at SS is 44.8 ps against the plan's 30 ps, with 2,775 hold
  buffers;
- the block holds 94,889 cells against the plan's estimate of about
  76,000.
