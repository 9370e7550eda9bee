.. ----------------------------------------------------------------------
.. 2026-12-21-trial-synthesis.rst
.. First synthesis count and the lane choice
.. ----------------------------------------------------------------------

==================================
Run record: trial synthesis counts
==================================

The full RTL was synthesized at the slow corner with each lane count
from 1 to 4, with the project's synthesis script and 2 threads, to
set ``LANES`` and the outline. Each lane adds about 20,000 cells and
5,300 flip-flops; the front end, the control logic and the arbiter
take about 24,000 cells.

The counts are listed below (cells as the synthesis report gives them,
before scan swap, taps and repair).

=====  ========  ==========  ============  ===================
LANES  Cells     Flip-flops  Area (um2)    Hits per cycle
=====  ========  ==========  ============  ===================
1      44,959    11,597      23,847        1/12
2      65,802    16,873      27,174        1/6
3      87,638    22,095      30,698        1/4
4      104,908   27,424      33,654        1/3
=====  ========  ==========  ============  ===================

The planned size of about 76,000 placed instances lies between two and
three lanes. ``LANES`` stays at 3, because the sustained rate of one
hit every 4 cycles (an exit criterion and a locked goal) needs three
lanes at 12 cycles a hit; two lanes would give one hit every 6 cycles.
At 3 lanes the placed design holds 93,369 instances with taps, about
23% above the plan's estimate, mainly because the lanes' registers
bring 22,095 flip-flops against the 16,000 planned. This stays within
the specification's ceiling of 152,000 cells.

The outline follows from this count at 63% utilization, macros
included, with every flip-flop counted at its scan twin's area and the
tap cells added: 17,157 um2 of macros and 15,515 um2 of cells give a
core of 323.46 x 161.73 um (die 325.62 x 163.89 um), against the
plan's estimate of 303 x 152 um.

Not run here: timing of these netlists beyond the synthesis estimate.
The three-lane build was taken on through placement (see the run
table).
