.. ----------------------------------------------------------------------
.. microarchitecture.rst
.. Units, pipeline and the interfaces between modules
.. ----------------------------------------------------------------------

==================================
Insulator-MVR microarchitecture
==================================

This document fixes the modules of the RTL, the cycle at which each
signal between them is valid, and the conventions that every module
follows. Names of the external ports and formats are those of the
interface datasheet.

1. Conventions
==============

- Verilog-2005 with SystemVerilog declarations where they help
  (``logic`` is not used; ``wire`` and ``reg``). One module per file,
  file name equal to the module name, under ``rtl/``.
- Every clocked process uses ``always @(posedge clk)`` with a
  synchronous, active-high ``rst`` that comes from the domain's reset
  synchronizer. There is no asynchronous reset anywhere, because ASAP7
  scan flip-flops have none. Data registers that need no reset have
  none.
- Clock gating uses ``mvr_clock_gate`` (section 6) with
  ``test_enable`` tied to ``scan_en``. A register group that is gated
  still gets its enable in the data path only where the gate alone does
  not express it.
- SRAMs are instantiated only through ``mvr_row_ram``, ``mvr_tag_ram``
  and ``mvr_setup_ram``.
- The sizing parameter is ``LANES`` (1 to 4), a parameter of ``mvr``
  passed down. No other parameter is overridden from outside.
- No system tasks, ``initial`` blocks, ``translate_off`` or ``ifdef``
  in ``rtl/``.

2. Pipeline
===========

Cycle numbers count from the edge E0 at which a hit is accepted. Every
hit follows the same schedule; a stage that has nothing to do for a
given hit idles.

======  ==========  ==================================================
Stage   Cycle       Work
======  ==========  ==================================================
I0      edge E0     hit captured in the intake register
A1      E0 to E1    patch geometry (``mvr_geometry``), row ranges
A2      E1 to E2    lines, banks, sets, expected tag; drives the SRAM
                    pins for the first read, which sample at E2
R3      E2 to E3    first read and tag compare; line register and hit
                    bit at E3; second reads sample at E3
R3b     E3 to E4    second read and tag compare; window of the first
                    line extracted into the window register at E4
G4      E4 to E5    window extract of the second line and bank select
                    onto the patch rows; assembly register at E5;
                    dispatch decision, and the setup macros sample
                    the slot at E5
D5      E5 to E6    transport to the lanes; lane input registers take
                    patch, hit fields and setup record at E6
======  ==========  ==================================================

The front end starts a hit at most every second cycle, so the banks'
ports are busy at most at E2 and E3 of one hit while the next one's E2
is the first one's E4.

3. Patch
========

The patch of a hit is a grid of 6 x 6 displacements. Patch row r
(0 to 5) is vertex row b = j - 2 + r and patch column c (0 to 5) is
vertex column a = i - 2 + c. Entry (r, c) occupies bits
66r + 11c + 10 to 66r + 11c of the 396-bit patch bus. Entries that the
hit does not fetch carry whatever the lines hold there, or 0 where no
line was read, and the lanes ignore them.

4. Modules
==========

4.1 ``mvr_geometry`` (combinational)
------------------------------------

From the hit's level, i, j, down and decimate fields it gives, for
each patch entry (r, c), with bit index 6r + c:

============  ====  ===================================================
Output        Bits  Meaning
============  ====  ===================================================
in_triangle   36    vertex lies in the base triangle
ring          36    vertex is one of the twelve (inside or not)
fetch         36    displacement is fetched and the vertex is evaluated
decimated     36    ring vertex that is decimated (not fetched)
edge_id       72    for a decimated entry, 2 bits: 0 edge b = 0,
                    1 edge a + b = N, 2 edge a = 0; 0 otherwise
row_any       6     patch row has a fetched entry
row_lo        18    3 bits a row: first fetched column (0 if none)
row_hi        18    3 bits a row: last fetched column (0 if none)
============  ====  ===================================================

The lanes instantiate the same module.

4.2 ``mvr_addrgen`` (A1 and A2)
-------------------------------

Inputs are the intake register's hit and its valid. The A1 register
holds the hit and the geometry outputs. During A2 it drives, for each
bank k (0 to 7), combinationally from the A1 register:

===============  ====  ==============================================
Output           Bits  Meaning
===============  ====  ==============================================
ag_valid         1     a hit is in A2
ag_hit           96    the hit, reserved bits cleared
ag_tag           21    expected tag: {1, triangle[22:3]}
bank_read        8     bank k has a first read
bank_set         64    8 bits a bank: set of the first line
bank_second      8     bank k has a second read (line s + 1)
bank_set2        64    set of the second line
bank_prow        24    3 bits a bank: patch row served
bank_line        16    2 bits a bank: s of the first line
bank_offset      40    5 bits a bank, signed: a of patch column 0
                       minus 8s, so entry c of the row is line
                       position bank_offset + c
bank_split       24    3 bits a bank: first patch column taken from
                       the second line (6 when there is none)
===============  ====  ==============================================

The addrgen holds the hit of A2 for one more cycle for the second
reads only through the registers of the row cache.

4.3 ``mvr_frontend``
--------------------

Holds the intake control, the row cache channels (8 data and 8 tag
macros), the fill register, the setup collector and the two setup
macros, the parked-hit buffer with its miss requests and fill capture,
the assembly register, the dispatcher, the tag sweep for reset and
invalidate, and the outstanding-miss counter. It drives
``hit_ready``, ``fill_ready``, ``miss_valid`` and ``miss_data``.

The fill register loads in every cycle in which ``fill_ready`` is
high, whether a fill is offered or not, so its clock gate is enabled
by a flop and not by the ``fill_valid`` port. A row fill decrements
the outstanding-miss counter in the cycle after its acceptance, which
keeps the port off the counter's carry chain. Both changes follow the
port paths that missed setup by 3.0 ps at SS in the sign-off run of
routed run 9.

Its outputs to the lanes, valid in the cycle before the lane input
edge:

================  ====  =============================================
Signal            Bits  Meaning
================  ====  =============================================
lane_load         4     one-hot: lane k takes its input at the next
                        edge
load_patch        396   patch (section 3)
load_hit          96    hit fields, reserved bits cleared
load_record       512   stored setup record, 0 when the slot is not
                        valid; bits 502:480 hold its triangle ID
================  ====  =============================================

``lane_free`` (4 bits, from the lanes) in cycle t means that lane k
can take ``lane_load`` in cycle t + 1. The dispatcher decides in cycle
t, drives the setup address for the edge that ends t, asserts
``lane_load`` in t + 1 and does not choose the same lane in t + 1.
Dispatch is round-robin over free lanes. A complete parked hit goes
before the hit in the pipeline, which then parks. It also pushes the
chosen lane number into the result arbiter's order queue
(``order_push``, ``order_lane``) in cycle t + 1.

Its event outputs to ``mvr_regs`` are one-cycle pulses: ``ev_hit``,
``ev_miss``, ``ev_mismatch``, ``ev_invalid_slot``, ``ev_setup_error``,
``ev_hit_reserved``. Its status outputs are ``st_sweep``,
``st_invalidate`` and ``st_parked``. It takes ``cmd_invalidate``, a
one-cycle pulse.

4.4 ``mvr_lane``
----------------

One reconstruction lane. Inputs are ``lane_load`` (its bit) and the
load buses; outputs ``lane_free``, and a result channel ``out_valid``,
``out_ready``, ``out_data`` (176 bits). The lane takes 12 cycles per
hit in its vertex stage and is pipelined 42 cycles deep, so it holds
up to four hits that have been loaded and not yet taken. When a result
is due and its 2-entry result buffer is full, the whole lane holds.
``lane_free`` is high when the lane holds at most three such hits and
none is in its first 10 cycles, which allows a load every 12 cycles.
While ``out_ready`` is high the latency from the input edge to the
first cycle of ``out_valid`` is 42 cycles. Its position, difference and normal registers
are named ``position_q``, ``difference_q`` and ``normal_q`` (slice
registers, placed by the slice script).

4.5 ``mvr_arbiter``
-------------------

Holds the order queue of lane numbers (depth 4 per lane) and the
output register. It takes the oldest lane's result into the output
register when that register is empty and the lane's ``out_valid`` is
high, so at most one result leaves every two cycles, which is twice the
rate of four lanes. It drives ``res_valid`` and ``res_data`` from the
register and pulses ``ev_result`` one cycle after a result leaves.

4.6 ``mvr_regs`` and ``mvr_axi``
--------------------------------

``mvr_regs`` (clk) holds the counters, the error bits and the
invalidate command's edge detector. ``mvr_axi`` (axi_clk) holds the
AXI4-Lite protocol logic and the write data. Reads take the register
value over the synchronous path from ``clk`` to ``axi_clk``; a CONTROL
write raises a level in ``axi_clk`` for one ``axi_clk`` cycle, which
``mvr_regs`` turns into one ``clk`` pulse. The ERROR clear works the
same way with a 4-bit mask.

4.7 ``mvr``
-----------

The top: ports, the reset synchronizers, ``mvr_addrgen``,
``mvr_frontend``, ``LANES`` instances of ``mvr_lane`` (generate), the
arbiter, ``mvr_regs`` and ``mvr_axi``. ``scan_out`` is tied low in the
RTL.

5. Memory wrappers
==================

Each wrapper has ports ``clk``, ``enable``, ``write``, ``address``,
``write_data`` and ``read_data``, and instantiates one macro
(``fakeram_256x128``, ``fakeram7_256x32`` or ``fakeram7_64x256``) as
``u_macro``. Read data is valid after the edge at which ``enable`` was
sampled high with ``write`` low, and holds until the next enabled
edge. A write replaces the word.

6. Clock gate
=============

``mvr_clock_gate`` has ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``, and instantiates the kit's integrated clock gate
(``ICGx1_ASAP7_75t_R``) as ``u_cell``. ``enable`` is sampled while
``clk`` is low, so a register on ``gated_clk`` is written at the edge
ending a cycle in which ``enable`` was high.

7. Synchronizers
================

``mvr_sync`` is a two-flip-flop synchronizer with ports ``clk``,
``d`` and ``q``; ``mvr_reset_sync`` uses it to turn an active-low
reset input into the domain's active-high synchronous ``rst``.

8. Clock distribution
=====================

This section describes the ``clk`` distribution of releases 1.2 and
1.3 (``CLOCK_STRUCTURE=trunk``, the default), built in runs 20 to 24;
runs 24 and 25 are the releases' layouts, and the figures below are
run 24's. Runs 18 and 19, releases 1.0 and 1.1, leave the
whole tree to the tree builder. The trunk variant
builds the upper part by script in the clock tree stage
(flow/trunk.tcl), and the builder works below the taps only.

8.1 Structure
-------------

The ``clk`` port sits on the west edge at y = 46 um. An inverter beside
it drives the run east to a second inverter at the centre of the core,
which drives the first level of an H-tree. The H-tree splits four
times, east-west first, and gives a grid of 4 x 4 taps, each serving a
cell of about 80 by 40 um. The levels are listed below.

=======  =====  ==========  ==============================================
Level    Axis   Span (um)   Cell at each end
=======  =====  ==========  ==============================================
root     run    0 to 161    INVx13 at the port and at the centre
1        x      +-80.6      INVx13, 2 cells
2        y      +-40.3      INVx13, 4 cells
3        x      +-40.3      INVx13, 8 cells
4        y      +-20.1      INVx13 tap driver, 16 cells
=======  =====  ==========  ==============================================

Six inverters lie between the port and every tap, so the taps carry
``clk`` in its own sense, and every path has the same cells and the
same length of wire. Each trunk net joins one driver to two loads at
the same distance, so that it routes alike on both sides. The trunk
nets have a non-default rule of twice the width and spacing and are
steered to M6 and M7, and the trunk cells are fixed and kept out of
repair.

8.2 Sinks and clock gates
-------------------------

A register or SRAM clock pin hangs on the tap of the grid cell that
holds it. A clock gate whose registers lie in several cells is copied
for each cell that holds at least eight of them (``trunk_copy_min``),
beside the registers of that cell, and the copies share the enable and
test enable nets. The registers of a smaller group join the nearest
group of the same gate that keeps a copy, so that such a gated branch
crosses one cell's edge; the largest group always keeps the gate
itself. The 407 gates of ``clk`` have 107 copies at ``LANES`` = 3, and
261 small groups join another (run 24). With a copy for every cell
(runs 21 to 23) there were 368 copies, and 231 of the 776 gates and
copies held one to three registers each; the taps' trees then put a
buffer at the full clock rate ahead of each of them to wait for the
deeper branches of the larger gates. Sign-off's frozen comparison
admits cloned gates as a logic change.

The builder first makes a tree on every gated net, then one on every
tap net, in which each gate counts with the delay behind it. The gated
trees are held while the taps' trees are built: left free, the builder
gave 1,763 of their buffers the SLVT flavour to bring the gated
branches up to the registers on the taps (run 23), which cost power
and gained nothing that the balance below does not give. The SRAM
clock pins leave the net before the trees are built and join the
nearest leaf of their tap's tree afterwards, each on a buffer of its
own beside the pin, as in run 18.

After each of the two builds, every new leaf driver takes the smallest
buffer (BUFx16f to BUFx4) that keeps the slew at its registers within
55 ps at SS and their mean arrival within 15 ps of the builder's
choice (``trunk_leaf_slew``, ``trunk_leaf_delay``). The builder drives
most leaves with a BUFx12f, and in run 23 the leaves drew 8.7 of the
clock network's 14.3 mW at TT. Run 24 drives 1,317 of its 1,320 gated
leaves and 161 of the 309 leaves of the taps' and ``axi_clk``'s trees
with a smaller buffer.

8.3 Balance
-----------

Taps differ in load by a factor of 70 (42 registers under the tap over
the north-west banks, 3,061 under a lane tap), so their trees differ by
up to three levels. The stage measures each tap's mean register arrival
at the slow corner and puts buffers ahead of the earlier tap drivers,
each chosen by its delay there (15 to 25 ps), until every tap is within
half the smallest step of the latest. Leaf drivers whose registers are
more than 10 ps earlier than the median then get a buffer ahead of them
in the same way.

8.4 axi_clk
-----------

``axi_clk`` keeps its own tree from its port, delayed by a buffer chain
at the port to the mean arrival of the ``clk`` registers that exchange
data with it, as in run 18.

8.5 Insertion
-------------

The expected insertion at SS is the sum of the stages below, from the
stage delays on estimated wires after the trunk step of run 21.

=====================================  ==========  ==========
Part                                   Cells       Delay (ps)
=====================================  ==========  ==========
Port to tap output (trunk)             6           200
Tap pad                                0 to 2      0 to 50
Tap tree to the clock gates            2           60
Clock gate                             1           40
Gated tree to the registers            1 to 2      50 to 90
Total                                  10 to 13    350 to 400
=====================================  ==========  ==========

Routed, the trunk took 250 to 300 ps to the tap outputs and the
registers were clocked 405 to 436 ps after the port (run 21), so the
structure misses the aim of 300 ps at the farthest register. The run
record on the clock trunk gives the figures and what limits them.

On run 24, the fourth structure, the clock parts script reads at SS
on the final layout a mean of 102 ps in the port's chain, 220 to 231 ps
of run to the clock gates or leaf drivers, 47 to 67 ps of gate and
cells below it and 31 to 38 ps of leaf net, region by region; the
registers are clocked 406 to 459 ps after the port and the setup
macros' clock pins up to 466 ps (run record on the lean clock trunk,
section 5).

8.6 Port registers
------------------

Sign-off counts the port budgets from the register nearest the mean
clock arrival at each corner, and a port path shares no clock path with
that register, so the derates of the whole insertion fall on it. The
deeper trunk left the input paths into the front end (``fill_valid``,
``fill_data``, ``miss_ready``) as the worst ends at SS. A step ahead of
the hold ECO (eco/skew.tcl) reads the finished layout on extracted
wires and delays the clock of the registers that capture input paths
under 12 ps of setup. The driver of their leaf net is made smaller,
size by size, as long as every functional end of the leaf keeps 6.6 ps
of hold at FF and the clock slew at SS stays within 60 ps. A register
that no leaf size serves gets a clock buffer of its own where hold
allows. The registers stay within a few ps of the mean, as sign-off's
port register check requires.

The constraints pick the reference register as they are read. The
layout stages read them before any extraction, so on the trunk the
skew step and the hold ECO read them again once the extracted wires
are in.

8.7 Flavours after routing
--------------------------

Setup repair takes SLVT cells while the paths still miss and keeps
them once the paths meet. A step between the skew step and the hold
ECO (eco/power.tcl) reads the layout on extracted wires and gives each
SLVT cell off the clock network its LVT twin, which has the same
footprint and pins, in rounds from the most setup slack at SS down to
22 ps. Every end keeps 12 ps of setup at SS, and an end that starts
under it keeps its own starting setup. After each round the ends that
fall under what they keep take back the SLVT flavour of the cells
given LVT on their paths. No cell moves and no wire changes. The cells
that the step changed are listed in the layout's
reports/power_cells.txt.
