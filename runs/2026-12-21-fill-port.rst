.. ----------------------------------------------------------------------
.. 2026-12-21-fill-port.rst
.. Fill port paths and the RTL freeze
.. ----------------------------------------------------------------------

================================
Run record: fill port and freeze
================================

The sign-off run on routed run 9 missed setup at SS by 3.0 ps on the
fill port. fill_valid reached the fill register's clock gate enable
through ``accept``, and the gate is clocked about 190 ps ahead of the
mean register because its own gated tree lies below it. fill_data[159]
chose between a row fill and a setup beat and then decremented the
16-bit outstanding-miss counter in the same cycle:

::

    fail setup/func/SS: -0.002979 ns (at least 0), fill_valid to u_frontend.u_fill.u_fill_gate.u_cell/ENA; 6 of 47500 endpoints miss

Two changes were made in the RTL. The fill register now loads in every
cycle in which ``fill_ready`` is high, so the gate's enable is the
``ready_q`` flop. A held fill always moves on in such a cycle, so
nothing is lost. A row fill decrements the counter from a flop in the
cycle after acceptance, which delays the invalidate drain by at most a
cycle. The RTL was frozen with these changes (run 11, 8 threads), and
run 12 repeated it with 4 threads and gave the same figures.

The four-state reset check then failed on run 12's RTL: ``hit_ready``
was unknown from cycle 453. The empty fill register now holds an
unknown word, and the parked hits shifted a known zero by its unknown
bank number. The bank is now decoded and then masked, which changes
nothing in two-state logic (run 13). That change is the first after the
freeze, and its commit names the failing check.

The table gives the fill port's worst setup slack at SS in functional
mode, from sign-off.

==============================================  =========  =========
Path                                            Run 9      Run 14
==============================================  =========  =========
fill_valid to the fill register's gate enable   -3.0 ps    (flop)
fill_data[159] to the outstanding-miss counter  -2.0 ps    (flop)
fill_valid to the fill ready flop               n/a        +11.8 ps
fill_valid to the fill full flop                n/a        +41.2 ps
Worst setup slack, func, SS                     -3.0 ps    +11.8 ps
==============================================  =========  =========

The whole sign-off run on run 14 passed slack in both modes at every
corner and failed the stale open-items row, which was then removed.
