.. ----------------------------------------------------------------------
.. specification.rst
.. Block specification, floorplan and clocking
.. ----------------------------------------------------------------------

===============================
Insulator-MVR specification
===============================

Insulator-MVR is the displaced micro-mesh vertex and normal
reconstructor of a ray-tracing GPU's RT core. When traversal reports a
hit on a displaced micro-triangle, the block gathers the twelve
micro-vertices that form the one-rings of the triangle's three
corners, recomputes their displaced positions, builds a normal at each
corner, and returns the shading normal and texture coordinate
interpolated at the hit, in binary32. It is hardened as one flat ASAP7
block (level ``mvr``) at 1.41 GHz, with 18 SRAM macros. The GPU
carries one block per RT core, 128 in the largest product.

The ports, formats, registers, ordering rules and the bit-exact
function are given in the Insulator-MVR interface datasheet. The
modules and the cycle-level interfaces between them are given in the
Insulator-MVR microarchitecture document. Faults found in the plan and
their fixes are listed in the Insulator-MVR design review.

1. Targets
==========

The block's targets are listed below. The sign-off limits hold the
same figures.

==========================  =============================================
Item                        Target
==========================  =============================================
Core clock ``clk``          709 ps (1.41 GHz) at SS, 0.63 V, 100 C
Control clock ``axi_clk``   1,418 ps, ``clk`` divided by 2 at the source
Scan shift                  5 ns on both clock ports
Uncertainty                 21 ps setup, 8 ps hold
On-chip variation           5% early and late; on the SRAM macros 10%
                            early and 330 ps of clock to output late
Sustained rate              one hit every 4 cycles on resident rows
Gather latency              at most 7 cycles from acceptance to the lane
                            input registers for a qualifying hit
Size                        about 76,000 placed instances, 18 macros
Vt mix                      SLVT at most 32% of cells, LVT unrestricted
Outline                     2:1, long edge south, 63% starting utilization
Routing                     signals on M1 to M7, M8 and M9 power only
Static IR drop              2.5% per rail
Scan                        full scan, 16 chains
==========================  =============================================

2. Units and data flow
======================

A hit enters on the south edge, its lines are read from the row cache
in the north-west, the windows are gathered at the east end of the
strip under the banks, and the lanes in the east reconstruct the
result, which leaves again on the south edge. The units are listed
below in the order a hit passes through them.

======================  ==================================================
Unit                    Job
======================  ==================================================
Hit intake              accepts at most one hit every second cycle
Address generator       patch geometry, row lines, banks, sets, tags
Row cache               8 direct-mapped banks of 256 lines (data and
                        tag macro each), fill writes, tag sweep
Parked-hit buffer       4 hits waiting for lines or for a lane, miss
                        requests, window capture from fills
Setup buffer            64 records of 512 bits in two 64x256 macros
Gather network          window extract in each bank channel, bank
                        select onto the patch rows, assembly register
Reconstruction lanes    ``LANES`` lanes (planned 3), 12 cycles per hit
Result arbiter          drains the lanes in dispatch order
Control                 AXI4-Lite in ``axi_clk``, counters in ``clk``
======================  ==================================================

A row line is one row of one level-3 subtriangle column of a base
triangle: nine 11-bit displacements in a 128-bit word. Lines are
banked by their row (bank = row mod 8), so the up to six rows that a
hit needs fall in distinct banks. A row window that crosses from one
line to the next needs a second read of the same bank.

3. Pipeline and latency
=======================

Every hit follows one schedule, counted from the edge E0 at which it
is accepted. The SRAM read and the tag compare share one cycle, and
bank select with window extract takes the next.

=====  ==========  ====================================================
Stage  Cycle       Work
=====  ==========  ====================================================
I0     edge E0     intake register
A1     E0 to E1    patch geometry and row ranges
A2     E1 to E2    lines, banks, sets and tag; first reads sample at E2
R3     E2 to E3    first read and tag compare; second reads sample at E3
R3b    E3 to E4    second read and tag compare; first window extracted
G4     E4 to E5    second window extracted, bank select, assembly
                   register; dispatch decision; setup macros sample
D5     E5 to E6    transport; lane input registers at E6
=====  ==========  ====================================================

A qualifying hit, one whose lines are all resident when its tags are
read and which finds a lane free at dispatch, reaches its lane's input
registers at E6, one cycle inside the 7-cycle bound. The schedule is
the same with or without second reads, so a seam hit is not slower.

The front end can start a hit every second cycle, and three lanes need
one every four, so the lanes set the sustained rate. A hit that finds
no free lane waits in the parked-hit buffer, which the dispatcher
serves ahead of the pipeline to keep results in acceptance order.

4. Memories
===========

The 18 macros are the kit's fakeram views, each behind a wrapper in
the RTL. Their views carry only a typical timing model, with 218 ps
of clock to output. The plan budgets 330 ps at SS, 1.5 times the
typical figure, so the constraints derate the macros by 10% early and
by 330 / 218 late. The SDC holds no corner, so the late derate applies
at TT and FF as well. The SRAM path check (make sram-paths) reports
the worst setup slack of the paths from each kind of macro on the
routed layout. Figures that rest on these views are estimates.

======================  =====  ================  ==================
Use                     Count  Macro             Size (um)
======================  =====  ================  ==================
Row data                8      fakeram_256x128   16.72 x 84.0
Row tags                8      fakeram7_256x32   8.36 x 42.0
Setup records           2      fakeram7_64x256   33.25 x 46.8
======================  =====  ================  ==================

The kit's simulation models OR a write into the old word and one of
them ships none, so the project has its own models, in which a write
replaces the word and read data holds while the macro is not enabled.
For IR analysis each data macro draws 5 mW and each tag or setup macro
2 mW; these are estimates, since the macros carry no power data.

5. Clocks, resets and modes
===========================

``clk`` is the core clock. ``axi_clk`` is ``clk`` divided by two at
the clock source, rising with every second ``clk`` edge, and enters on
its own port. The constraints declare it as a clock generated from
``clk``, so every path between the two domains is timed as a
single-cycle synchronous path and needs no synchronizer. The
``axi_clk`` tree is built to the ``clk`` insertion delay at the
crossing registers. Only the AXI4-Lite protocol logic and its write
data live in ``axi_clk``.

Each domain has its own reset input, synchronized by two flip-flops in
its domain and then applied synchronously, because ASAP7 scan
flip-flops have no asynchronous reset. The interface datasheet states
the edge at which each reset takes effect and what it clears.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports
run at 5 ns from the tester and ``scan_en`` is held at 1.

6. Floorplan
============

The outline is fixed from the size at 63% utilization, macros
included. The table gives the plan's first estimate.

===========================================  ==============
Item                                         Area (um2)
===========================================  ==============
8 data macros                                11,236
8 tag macros                                 2,809
2 setup macros                               3,112
16,000 scan flip-flops at 0.365 um2          5,840
60,000 other cells at 0.10 um2, taps incl.   6,000
Total                                        about 29,000
Core at 63%                                  about 46,000
===========================================  ==============

At 2:1 this gives a core of about 303 x 152 um. The first synthesis
of the full RTL replaced it (section 9), and the synthesis of the
frozen RTL (section 11) fixed it. With 22,670 flip-flops counted at
their scan twins' area and the tap cells added, the cells take
15,274 um2 and the macros 17,157 um2, which at 63% gives the outline
below (run 11). It is fixed from the freeze on.

==========  =====================  ============
Outline     Size (um)              Area (um2)
==========  =====================  ============
Core        322.38 x 161.19        51,964
Die         324.54 x 163.35        53,014
==========  =====================  ============

The core lies 1.08 um inside the die on every side. The macros stay in
R0 or MY, because all their pins lie on one vertical edge on M4.

- The bank columns stand along the north edge in the west part. Each
  column is a data macro with its tag macro directly south of it
  (126 um tall). Columns are paired and mirrored about a 12 um channel
  that holds both banks' address drivers, line registers and window
  extractors. The bank row is about 182 um wide and starts about
  10 um from the west edge.
- The strip of about 26 um under the banks holds the fill register,
  the parked-hit buffer, the intake and the address generator. The
  bank select and the assembly register sit at its east end, next to
  the lanes.
- The setup macros sit side by side at the north-east corner, facing a
  shared channel, directly above the lanes.
- The lanes fill the east region under the setup macros, each in its
  own rectangle with the slice grid of its position, difference and
  normal registers. The result arbiter sits at the south-east, over the
  result pins.
- The AXI4-Lite logic uses the margin west of the banks.

The hit, fill, miss and result buses sit on the south edge in the
traversal unit's pin order, from west to east: fill, miss, hit,
result, with the bits of a bus in index order and its valid and ready
beside it. Control, clocks, resets and scan sit on the west edge.

The longest G4 route runs from the westmost bank channel to the
assembly register, about 250 um. At about 0.8 ps/um buffered it costs
about 200 ps of the 688 ps that remain after uncertainty, and it
carries only windows (eight of 66 bits) rather than whole lines.

7. Power, clock tree and scan
=============================

Signals route on M1 to M7, and M8 and M9 carry only power. The grid is
M1 rails with straps on M5 to M9. Over the macros, M5 straps join
their M4 supply pins and M6 and M7 straps continue the grid with vias
at every crossing, because M5 alone cannot carry a bank column's
current within the drop limit. The block's supply pins are its M9
straps.

Static IR drop is judged with the block fed from the RT core's bumps,
not over whole straps. Each rail has a bump every 51.2 um along the die
in three rows 50 um apart, and the two rails' bumps alternate. A bump's
16 um pad lands at three points on every M9 strap of its rail that lies
wholly under it. The sign-off configuration lists the points, and the
macros draw the power figures of section 4.

The straps are listed below. M8 and M9 have 0.4 ohm a square, so their
straps stand at the widest that M8 allows and every 6.4 um. At a
25.6 um pitch, with 1.6 um straps, the drop from the bumps reached 8.4%
on VDD (run 14). The M7 straps are as many as those of M8, because the
rule deck allows no M7 wire wider than 0.64 um.

=====  ==========  ==========  ==================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==================================
M1     0.018       rows        cell rails
M2     0.018       rows        rails, doubled for the vias up
M5     0.12        5.4         vertical, to the macros' M4 pins
M6     0.288       6.4         horizontal
M7     0.544       6.4         vertical
M8     2.0         6.4         horizontal
M9     2.0         6.4         vertical, the block's supply pins
=====  ==========  ==========  ==================================

The clock root enters on the west edge, and the SRAM clock pins hang
on the register tree. Clock gates are instances of the kit's ICG cell
behind a wrapper, with ``scan_en`` on the test enable, and gate each
lane and each pipeline register group.

Every flip-flop is a scan flip-flop in 16 balanced chains, stitched by
location after global placement. A chain that crosses from ``axi_clk``
to ``clk`` gets a lockup latch. Once the clock tree stands, the ``clk``
part of each chain is put in order again leaf net by leaf net, and the
leaf nets are visited depth first along the tree. Most scan links then
join flip-flops of one leaf buffer, and most of the others join leaves
of one parent buffer, so that little of the tree lies between the two
ends of a link and takes the 5% derate. The chains keep their cells
and lengths, and each chain's end is the buffer that drives its
``scan_out`` port.

Hold repair may use the kit's HB delay cells, and pads only the ends
under its margin: 8 ps at the tree and global route stages and 7 ps in
the ECO stage, because hold inside a block reads a few ps worse in the
parent's flat timing. The SRAM inputs need 50 ps of hold at every
corner and take about 800 of the 2,775 hold buffers of run 18.

A placement script fixes each lane's position, difference and normal
flip-flops on a grid before global placement, one column a bit and one
row group a register, and follows ``LANES``.

8. Verification
===============

The reference model implements the function of the interface
datasheet bit for bit and generates the testbench's cases. It also
enumerates every micro-triangle of levels 0 to 5, in both
orientations and with each of the 8 decimation patterns (10,920 hits).
The largest figures per hit are listed below, from the enumeration
script of the model.

================================  =======  ===============================
Figure per hit                    Largest  Example (level, orientation,
                                           i, j, decimation flags)
================================  =======  ===============================
Vertex evaluations                12       2, up, 1, 1, 000
Row lines                         6        4, up, 7, 1, 000
Reads in one bank                 2        4, up, 7, 0, 000
Rows spanned                      5        2, up, 0, 1, 100
Fetched vertices outside the 12   3        2, up, 1, 1, 011
Decimated vertices                6        2, up, 1, 1, 111
================================  =======  ===============================

No hit needs more than the 12 evaluation slots of a lane or more than
the two reads a bank can give in one hit's schedule, and every fetched
vertex lies in the 6 x 6 patch. 8,002 hits need all 12 slots.
No patch row has column 4 as its lowest fetched entry, so the geometry
unit's arm for that case is never reached. Coverage excludes it, and
the enumeration fails if a hit ever reaches it. With that exclusion the
testbench's runs cover every counted line and branch of the RTL
(sign-off coverage check, run record on the surviving mutants).

The self-checking testbench drives the block's ports only and compares
every result with the model's. It has eleven runs, each named by its
``+test`` argument, and the sign-off ``bench`` check simulates all of
them in Verilator in 3.5 s together (run 25's whole sign-off run),
against the 40 s allowed. Each requirement and the run that shows it
are listed below. The figures are those of the runs made for the run
record on the surviving mutants and, for ``unorm``, of run 25.

=================================  ================  ========================================
Requirement                        Run               Shown by
=================================  ================  ========================================
Results bit for bit                every run         all 176 bits of every result against
                                                     results.hex, or against the testbench's
                                                     own reference, which agrees with
                                                     results.hex on every case hit at load
Unorm formats                      ``unorm``         texture coordinates exact at the three
                                                     corners of a triangle, inside it and
                                                     below 2^-12, and corner B lifted by
                                                     displacements 1, 1023, 1024 and 2046,
                                                     against values the case generator
                                                     checks with exact fractions
Rate on resident rows              ``workload``      FIGURE resident_cycles_per_hit 4.00
Rate on seam-heavy hits            ``seam``          FIGURE resident_cycles_per_hit 4.00
Gather bound of 7 cycles           ``gather``,       FIGURE gather_cycles 6 in both, for hits
                                   ``miss``          alone, in bursts and behind a hit that
                                                     missed, and either run fails above 7
Core reset alone, mid-traffic      ``reset_core``    two resets with hits, fills, miss
                                                     requests and an AXI read in flight, R2
                                                     on and between ``axi_clk`` edges, and
                                                     six between setup beats 1 and 2
Control reset alone, mid-traffic   ``reset_axi``     a read response and a write address
                                                     pending, hits taken during the reset,
                                                     and counters and ERROR kept
First cycle after a core reset     ``reset_core``    a hit and a fill offered through the
                                                     reset are taken at the edge at which
                                                     ``hit_ready`` and ``fill_ready`` are
                                                     first sampled high, the 259th after
                                                     release, and CONTROL
                                                     writes and HITS reads offered at every
                                                     ``axi_clk`` edge are taken only once the
                                                     sweep has begun
First cycle after a control reset  ``reset_axi``     an ERROR read and a write to 0x40
                                                     offered with the release are answered,
                                                     with HIT_RESERVED kept and SLVERR
No transfer while in reset         every run,        every ready and valid of the domain
                                   ``reset_core``,   judged low from the effect edge until
                                   ``reset_axi``     the domain is ready again
Slice flops on scripted sites      ``make check``    floorplan check: 3,483 slice flops, none
                                                     off its site
=================================  ================  ========================================

Requests can meet on one address or resource at the places listed
below. The interface datasheet gives the outcome of each in the section
named, and the run named makes them meet.

=====================================  =======  ================================  =================
Meeting point                          Section  Outcome                           Run
=====================================  =======  ================================  =================
Row fill and a read of its bank        4.3      never in one cycle, so the read   every cold run
                                                sees the old or the new line
Fill around a hit's tag read           4.3      the hit requests the line again   ``miss``, fill at
                                                and waits for the second fill     0 to 10 cycles
Two hits missing one line              4.3      one request each                  ``miss``
Row fill waiting for its bank          4.3      written after 4 cycles at most,   every run
                                                ``hit_ready`` held low
Two lines of one bank and set          4.3      the later fill replaces the       ``miss``
                                                line, which is requested again
Setup beats between row fills          4.4      allowed                           ``reset_core``,
                                                                                  ``backpressure``
Slot rewrite and hits naming it        4.4      only after their results          ``backpressure``
Beat out of its sequence               4.4      sequence ends, error bit set      ``errors``
ERROR clear and an error at one edge   5.2      the error wins and the bit        ``errors``
                                                stays set
Register read and a change of it       5.1      order free                        ``reset_axi``,
                                                                                  ``miss``
Invalidate and hits or open requests   5.3      waits for all, then sweeps        ``axi``
Second invalidate during one           5.3      merged into it                    ``axi``
Invalidate during the reset sweep      5.3      runs after that sweep             ``reset_core``
AXI transfer at a reset's effect edge  6        discarded, and owed responses     ``reset_core``
                                                complete, apart from the writes
                                                that section 6 lets a control
                                                reset keep
Fill for a request before a reset      6        taken after the sweep as an       ``reset_core``
                                                ordinary fill
Results of several lanes               4.1      dispatch order                    ``workload``,
                                                                                  ``seam``
=====================================  =======  ================================  =================

The order of a register read and a change of that register is free, so
the runs check such reads only against bounds. The fill bound is checked
at the port, as the cycles in which an offered fill sees ``fill_ready``
low outside the sweeps. The runs reach at most 3 of the 5 allowed, and
no run forces a fill to wait the full 4 cycles.

The sign-off mutants check drew three mutants that no run caught. Each
is answered below. The proofs are made by the script
tests/proofs/prove_mutants.py, which fails when a proof does not close.
It proves a mutated module equal to the original with Yosys, and takes
each block behind a clock gate as a flop with the gate's enable.

The window extractor of each bank channel keeps a window only while
``shift <= 13``. A mutant that tests ``shift <= 15`` changes no output,
because shifts 14 and 15 move only the zero fill of the shifter into
the window. The proof ``window_range`` shows the mutated extractor equal
to the original at its ports for every input. It fails for
``shift <= 12``.

The entry selector marks patch entry (1, 1) as on the diagonal when
i + j + 2 equals N + 4. With bit 5 of that sum stuck at 0, the sum
changes only where it reaches 32. For i + j of 30 or 31, which only
level 5 allows, both tests are false, since N + 4 is then 36. Every
other such sum needs an i + j that no hit may carry (interface
datasheet, section 2.1). The proof ``diagonal_entry_7`` shows the
mutated selector equal to the original, signal by signal and flop by
flop, under that rule for hits of levels 0 to 5. It fails without the
rule, and when the bit is stuck for every entry. The lane's input
registers hold only accepted hits whenever the selector's words are
used.

A vertex that completes a decimated neighbour on edge a = 0 and one on
edge a + b = N at once, the corner (0, N), writes the diagonal average
a phase later from ``late_q``. The mutant lets ``late_q`` change while
the lane holds, which loses that write when a hold falls in exactly
that phase. A lane holds only when an older hit reaches phase 33 with
its result buffer full, and no run held one there. The ``backpressure``
run now ends with bursts of top-corner hits under ``res_ready`` held
low, with lane load gaps of 14 to 24 cycles. The gaps cover the phases
of the late write in the x, y and z units for hits of 3 to 7 entries.
Consecutive hits of a lane alternate between two triangles, so a lost
write leaves a wrong position behind. The mutant fails that run on 5
results, and the same fault in every vertex unit on 31.

The check made after these changes caught 28 of 30 and 19 of 20. Its
survivors are the two mutants proved above and one in control logic
that the first check had set aside by rule. That mutant loads
``shift_ref`` in the entry selector at every tick of its clock gate
rather than in phase 0 alone. A hit holds the lane's input registers
from phase 0 to phase 11, and the lane never holds in those phases, so
each such load repeats the value of phase 0. The proof
``shift_ref_load`` shows the mutated selector equal to the original
under that schedule, with ``scan_en`` at 0, and fails when the load is
moved to phase 1. The schedule is the lane's design rule and is
assumed by the proof, not proved.

9. Sizing
=========

``LANES`` is the sizing parameter, accepted from 1 to 4 and planned at
3. Each lane spends 12 cycles per hit, so the sustained rate is
``LANES``/12 hits per cycle. The first synthesis of the full RTL at the
slow corner gave the counts below (run record "trial synthesis
counts").

=====  ========  ==========  ==================
LANES  Cells     Flip-flops  Hits per cycle
=====  ========  ==========  ==================
1      44,959    11,597      1/12
2      65,802    16,873      1/6
3      87,638    22,095      1/4
4      104,908   27,424      1/3
=====  ========  ==========  ==================

``LANES`` is 3. The planned size of about 76,000 placed instances lies
between two and three lanes, but only three lanes give the required
rate of one hit every 4 cycles. At three lanes the placed design holds
93,369 instances with taps, about 23% above the plan's estimate,
because the lanes' registers bring 22,095 flip-flops against the
16,000 planned.

The frozen RTL synthesizes to 84,413 cells with 22,670 flip-flops at
three lanes (run 11), 84,245 after the first change since the freeze
(run 13) and 84,115 after the second (run 18). After the clock trees,
hold repair and the ECO stage, the routed block of run 18 holds 94,889
cells besides its taps and the fill, 2,775 of them hold buffers.
Release 1.2's run 24, with the clock trunk and a hold ECO, holds 95,566
placed cells, 2,784 of them hold cells. The unorm RTL of release 1.3
synthesizes to 88,848 cells with 22,685 flip-flops, and its runs 25
and 26 hold 101,336 placed cells, 2,979 of them hold cells.

10. Sign-off
============

The block is flat, so the sign-off command's timing is the flat
timing; no separate flat-timing script is needed. Routed run 18 is
signed off: the whole sign-off run in both modes at SS, TT and FF ended
in SIGNOFF PASS, and the project's own checks passed on it (run record
on the sign-off of run 18). Release 1.1 (run 19, a hold ECO on run 18)
and release 1.2 (run 24, the same RTL laid out again with a clock
trunk) were signed off in the same way, each with a whole run with
``--record`` and a release run. Release 1.3 (run 25, the RTL with the
unorm formats laid out with the flow of release 1.2) and release 1.4
(run 26, run 25's routed layout with the power step after routing
mended) were signed off the same way (Insulator-MVR releases, sections
1 to 4).

11. RTL freeze
==============

The RTL was frozen at commit b50b561, the change of the fill port that
followed the sign-off run of routed run 9. From then on an RTL change
needs a reason from a report, a review or a failing test, and its
commit names that reason. The outline of section 6 is fixed at the
freeze. Two changes followed: the parked hits decode the fill bank
before masking it (the four-state reset check failed), and the result
arbiter selects its head slot slot by slot (synthesis reported an
out-of-range read, commit ae226a2).
