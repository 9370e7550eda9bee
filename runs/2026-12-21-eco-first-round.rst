.. ----------------------------------------------------------------------
.. 2026-12-21-eco-first-round.rst
.. First repair round on the routed design
.. ----------------------------------------------------------------------

===================================
Run record: first ECO repair round
===================================

The ECO stage was first run on the routed three-lane design of the
trial synthesis, with the abutting bank columns (14 router violations,
see the run record on the router at the macro corners). That route
missed setup at the slow corner by 19.2 ps on extracted wires, in the
lanes' normal units, and hold at the fast corner by 1.2 ps:

::

    -19.2 lane[0].u_lane.mark_q[27]$_DFFE_PP_ lane[0].u_lane.u_normal.cross_sum_q[11]$_DFF_P_
    -17.7 lane[2].u_lane.mark_q[27]$_DFFE_PP_ lane[2].u_lane.u_normal.cross_sum_q[19]$_DFF_P_

The round repaired both corners on the extracted parasitics, legalized
the new and resized cells with all others locked, took the wires off
the 6,427 nets on changed cells, and routed them again from an
incremental global route. It took 3 minutes.

The table gives the figures before and after the round.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Setup WNS, SS (ps)       -19.2       -16.1
Setup TNS, SS (ps)       -1,400.9    -1,455.2
Hold WNS, FF (ps)        -1.2        +4.3
Cells                    113,840     116,766
SLVT share               26.5%       25.8%
Router violations        14          14
=======================  ==========  ==========

Setup repair resized 22 cells and stopped, because further steps cost
more area than they gained. Hold repair added 2,926 buffers for 143
failing ends, because it pads every end under its margin of 5 ps. The
ECO's hold margin is now 2 ps. The 14 router violations are those of
the macro corners, which the round left as they were.
