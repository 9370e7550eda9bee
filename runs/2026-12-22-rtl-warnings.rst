.. ----------------------------------------------------------------------
.. 2026-12-22-rtl-warnings.rst
.. Synthesis and lint warnings on the RTL
.. ----------------------------------------------------------------------

========================
Run record: RTL warnings
========================

The RTL at commit ae226a2 was read by the tools below, each at
``LANES`` 1 to 4: the synthesis tool's RTL reader (the one that writes
the reference of the equivalence check), Verilator 5.046 with
``-Wall``, Yosys 0.69 with ``read_slang``, and the simulator's own
elaboration.
The flow's synthesis was run at ``LANES`` 3 only. The same tools were
run on the RTL of the parent commit for comparison. The tools' own
lines are kept in tools/logs/rtl-warnings.txt, and the Yosys line is
quoted below.

The result arbiter used to read the lane number of the oldest result
through an indexed part-select on its 4-bit head pointer. The order
queue holds 4 x ``LANES`` slots, so with 1 to 3 lanes the pointer can
name a slot past the end of the queue. The synthesis tool warned that
such a read is unknown in simulation and takes any value in a netlist.
The pointer wraps at the last slot, so the read was never reached. With
4 lanes the 16 slots fill the pointer's range, and there was no
warning. Commit ae226a2 selects the head slot by comparing the pointer
with each slot in turn. The synthesis tool's RTL reader now gives no
warning at any lane count, and the flow's synthesis at 3 lanes gives
none. It gives 84,115 cells and 22,670 flip-flops, against 84,245 cells
in run 16. No other tool had reported the read.

The table gives the number of warnings of each tool at ``LANES`` 1, 2,
3 and 4, before and after the change.

==============================  ===================  ===================
Tool                            Parent of ae226a2    ae226a2
==============================  ===================  ===================
Synthesis, RTL reader           1, 1, 1, 0           0, 0, 0, 0
Synthesis, flow (3 lanes)       log not kept         0
Verilator ``-Wall``             0, 0, 0, 0           0, 0, 0, 0
Yosys ``read_slang``            0, 0, 0, 1           0, 0, 0, 1
Simulator elaboration           0, 0, 0, 0           0, 0, 0, 0
==============================  ===================  ===================

At 4 lanes Yosys warns of the shift that builds the dispatch's mask of
present lanes:

::

    rtl/mvr_dispatch.v:46:41: warning: shift count of '4' overflows 4-bit operand [-Wshift-count-overflow]
        localparam [3:0] PRESENT = (4'd1 << LANES) - 4'd1;

The shift gives 0 in four bits, and 0 minus 1 wraps to 4'b1111, which
is the mask of four lanes. The simulator printed the masks 0001, 0011,
0111 and 1111 for 1 to 4 lanes from the dispatch module itself. The
value is right and the RTL is frozen, so the line was left as it is,
and this warning is waived for that reason. It stands at 4 lanes only,
which the hardened block does not use.

With every warning of ``read_slang`` turned on (``-Weverything``) there
are 22, 28, 34 and 41 warnings at 1 to 4 lanes. They fall into the
classes below, all on constant index arithmetic that works as intended,
and nothing was changed for them.

==========================================  ===========  =================
Warning class                               Module       Count, 1-4 lanes
==========================================  ===========  =================
Constant narrowed: ``5'd0 - k`` wraps to    geometry     12, 18, 24, 30
the intended 5-bit offset
Mixed types and signs in part-select        normal unit  6, 6, 6, 6
indices
Pointer compared with an integer slot,      arbiter      4, 4, 4, 4
lane number times the result width
Shift overflow, above                       dispatch     0, 0, 0, 1
==========================================  ===========  =================

The simulator printed nothing on the RTL at any lane count, in its
default setting, with all of its own warnings on, and with its
Verilator-style lints. On a test module that assigns an 8-bit value to
a 4-bit output only the Verilator-style lints reported the truncation
(as an error), so the first two settings are not a lint of widths.
Verilator reported the same truncation as a warning, and Yosys the
shift by 4 of a 4-bit value, so each lint was seen to report a fault.

The flow's synthesis log holds notes and no warning. Its self-check
proved the hierarchy, registers, logic, arithmetic and cells, and only
simulated one of 4,977 words. It also notes one net that drives 110
register data pins in lane 0's vertex unit and leaves its buffers to
layout. The netlist's equivalence with the RTL rests on the equivalence
proof of the flow (``make equiv-synth``), which was not run for this
record.

Not checked: the flow's synthesis log of the parent commit, which each
synthesis overwrites, so the table has no count for it and the
synthesis tool's RTL reader stands in. The flow's synthesis was not run at
1, 2 or 4 lanes. The testbenches in tb/ and tests/ were not linted.
