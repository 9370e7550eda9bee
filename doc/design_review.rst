.. ----------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan, their fixes and tests
.. ----------------------------------------------------------------------

=============================
Insulator-MVR design review
=============================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: traffic through
the whole block, limits, errors and mode changes, and the budgets
recomputed. A second set of cases was worked later against the plan
and the interface datasheet. Each finding below names the failing
case, its severity, the fix that the specification now carries, and
the testbench run or flow run that covers it. Run names are those of
the testbench (section 4 of the verification plan in the
specification).

1. Findings on the plan
=======================

The table lists the findings of the first review.

=====  ==============================================  ========  ==============================================  ==========================
ID     Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================
DR-1   H0 misses while H1 is in R3; a flush of A1      serious   Misses do not flush. The missing hit parks      bench run ``miss``
       and A2 only lets H1 overwrite H0's windows,               with its windows and younger hits go on.
       overtake it or return twice.
DR-2   Three back-to-back level-3 hits at (1, 3)       serious   Every bank has its own window slot and the      bench run ``gather``;
       with edge a = 0 decimated need five lines;                front end starts a hit at most every second     model enumeration
       a four-slot gather takes two passes and the               cycle, so any hit takes one pass.
       third reaches its lane at E8.
DR-3   A resident hit behind a miss waits for the      serious   Parked-hit buffer; parked hits take their       bench run ``miss``
       40-cycle decoder round trip (47 cycles).                  windows from the fill beats.
DR-4   The setup record read in A1 is replaced by      serious   The setup macros sample the slot one edge       bench runs ``workload``,
       the next hit's read before the lane takes it.             before the lane input registers take it.        ``errors``
DR-5   A slot rewritten under traffic, or read         serious   Slot rules of the interface datasheet,          bench run ``errors``
       before its last beat, mixes two triangles.                triangle-ID check with a counter, all-zero
                                                                 record for an invalid slot.
DR-6   res_ready low for 36 cycles; the second         serious   2-entry result buffer per lane, back-end        bench run
       result overwrites the first in a lane.                    stall, dispatch only to a lane with room.       ``backpressure``
DR-7   Ports accept for the edges between the reset    serious   The edge at which each reset takes effect is    bench runs
       input falling and the logic entering reset.               stated; transfers up to it are discarded and    ``reset_core``,
                                                                 every ready is low from it.                     ``reset_axi``
DR-8   Core events sampled in axi_clk miss pulses      serious   Counters and error bits live in clk; a          bench run ``axi``
       on even clk edges; a command reaches clk as               command reaches clk as one pulse.
       a two-cycle pulse.
DR-9   A 126 um bank column fed only by M5 straps      serious   M6 and M7 straps continue over the macros       sign-off ``ir`` at the
       drops 36.6 mV against 17.5 mV.                            with vias at every crossing.                    first full pass
DR-10  The farthest bank channel lies 160 to 245 um    minor     Only windows leave the channels; the assembly   placed timing, G4 paths
       from the assembly point, and the fallback                 register sits at the east end of the strip.
       register broke the latency rule.
DR-11  The typical SRAM view understates the slow      minor     330 ps budgeted at SS and set by the late       sign-off ``slack``; SRAM
       corner (327 ps, not 240).                                 derate of the constraints; figures that rest    path check, run record
                                                                 on the typical view are marked as estimates.    on the unorm formats
DR-12  60,000 cells in 5,168 um2 is below a NAND2      minor     0.10 um2 a cell with taps; the first synthesis  first synthesis count,
       and leaves out taps.                                      count sets the outline.                         floorplan check
=====  ==============================================  ========  ==============================================  ==========================

2. Cases worked against the interface datasheet
===============================================

The table lists the second set of cases. Each was checked against the
specification as now written.

=====  ==============================================  ========  ==============================================  ==========================
ID     Failing case                                    Severity  Outcome                                         Covered by
=====  ==============================================  ========  ==============================================  ==========================
DR-13  Hit B reads the tag of line L before L's fill   serious   Held by design: requests are not merged         bench run ``miss``
       is written and parks after it; with requests              across hits, so B requests L itself and
       merged against a miss queue, B waits for a                waits for its own fill.
       fill that never comes.
DR-14  A fill requested before an invalidate is        serious   The invalidate waits until every request is     bench run ``axi``
       written after the tag sweep, so stale                     answered and no hit is parked, then sweeps.
       displacements stay valid.
DR-15  A core reset between setup beats 1 and 2:       serious   Beats carry their number; after a reset a       bench run ``reset_core``
       the later beats join the next record or                   sequence must start at beat 0, and a slot is
       leave a half-written slot marked valid.                   valid only after all four beats.
DR-16  The AXI port accepts a command while the        serious   The AXI address and write-data readies stay     bench run ``reset_core``
       core is in reset, and the command is lost.                low while the core is in reset.
=====  ==============================================  ========  ==============================================  ==========================
