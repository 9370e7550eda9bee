.. ----------------------------------------------------------------------
.. 2026-12-22-mutants.rst
.. Surviving mutants and requirement runs
.. ----------------------------------------------------------------------

=================================
Run record: the surviving mutants
=================================

The sign-off mutants check on the RTL at hand-off passed its bars
(26 of 30, 14 of 20) with 27 of 30 and 20 of 20, and listed three
mutants that no testbench run caught:

::

    PASS  mutants      2 of 2 items passed, 1077 s
        note: survivor 0 (all): rtl/mvr_window_extract.v:21: bit 1 of a constant inverted in 'shift <= 6'd13', ...
        note: survivor 13 (all): rtl/mvr_entry_select.v:125: bit 5 of '{2'b00, i} + {2'b00, j} + r + c' stuck at 0 in '({2'b00, i} + {2'b00, j} + r + c) == (size + 7'd4)', ...
        note: survivor 18 (all): rtl/mvr_vertex_unit.v:234: 'mark_q[33] & buffer_full' stuck at 0 as the condition of 'late_q <= low_hit & diagonal_hit;', ...
        note: control: set aside by rule, without proof, and redrawn: 90, 103. ...

The first two change no output that a legal hit can reach. Shifts 14
and 15 of the window extractor move only the shifter's zero fill into
the window, so testing ``shift <= 15`` instead of 13 keeps the same
windows. The mutated diagonal test of patch entry (1, 1) differs from
the original only for i + j of 30 or more, where both forms are false
at level 5, or for coordinates that the interface datasheet (section
2.1) forbids. Sign-off could not replace them, because its proof takes
every input of the top, and the second is not equal for illegal hits.
Both are now proved equivalent with Yosys, the second under the rule
for legal hits, and each proof fails on a change that does reach an
output:

::

    $ python3 tests/proofs/prove_mutants.py
    PASS  window_range: mvr_window_extract: 66 signals proved equal
    PASS  diagonal_entry_7: mvr_entry_select: 3870 signals proved equal
    PASS  shift_ref_load: mvr_entry_select: 4151 signals proved equal
    PASS  3 proofs
    $ python3 tests/proofs/prove_mutants.py --only window_range --mutant "shift <= 6'd12"
    FAIL  window_range: mvr_window_extract: 11 of 66 signals not proved equal
    $ python3 tests/proofs/prove_mutants.py --only diagonal_entry_7 --mutant \
        "assign diagonal_line[6*r+c] = ((({2'b00, i} + {2'b00, j} + r + c) & ~7'h20) == (size + 7'd4));"
    FAIL  diagonal_entry_7: mvr_entry_select: 63 of 3870 signals not proved equal

The second proof also fails, on 3 of 3870 signals, when the rule for
legal hits is taken out of a copy of the script.

The third survivor was a real gap of the testbench. The corner (0, N)
of a hit with edges a = 0 and a + b = N decimated completes two
averages at once, and the diagonal one is written a phase later from
``late_q``. The mutant loses that write when the lane holds in exactly
that phase, and no run held a lane there. The ``backpressure`` run now
ends with 55 bursts of 12 top-corner hits under ``res_ready`` held low,
with lane load gaps of 14 to 24 cycles and each lane's hits alternating
between two triangles. The mutant now fails on 5 results:

::

    ERROR (cycle 17394): tag 0888 (hit 0936e78ef8202aaaaa3e0888): nx bfb41eaf (expected 40752e7f) nz bfe97cea (expected c1216901)
    backpressure: 5 errors (5 of them results), the first are listed above

The same fault made by hand in every vertex unit, in a copy of the RTL
that is not kept, fails the run on 31 results.

The check made after the change caught mutant 18 and drew the others
as before, but no longer set aside mutant 103 of the control draw:

::

    PASS  mutants      2 of 2 items passed, 1444 s
        note: survivor 0 (all): rtl/mvr_window_extract.v:21: ...
        note: survivor 13 (all): rtl/mvr_entry_select.v:125: ...
        note: control: set aside by rule, without proof, and redrawn: 90. ...
        note: survivor 103 (control): rtl/mvr_entry_select.v:169: lane[0].u_lane.mark_q[0] stuck at 1 as the condition of 'shift_ref <= {|(fetch & ROW_5), |(fetch & COLUMN_5)};', ...

That mutant reloads ``shift_ref`` at every tick of the selector's
clock gate. A hit holds the lane's input registers from phase 0 to
phase 11 and the lane never holds in those phases, so each reload
repeats the value of phase 0, and only the scan mode could show a
difference. The proof ``shift_ref_load`` shows this under that schedule
with ``scan_en`` at 0. It assumes the schedule, which is the lane's
design rule. It fails when the load moves to phase 1, and on 6 of 3870
signals when the schedule is taken out of a copy of the script:

::

    FAIL  shift_ref_load: mvr_entry_select: 6 of 4151 signals not proved equal

The requirement table of the specification's Verification section
called for checks that the testbench lacked. Each was added to an
existing run:

- ``errors``: an ERROR write of HIT_RESERVED beside a reserved-bit hit,
  accepted from 5 edges before to 4 after the edge at which
  ``s_axi_bvalid`` rises. The bit is kept exactly when the hit came at
  that edge or later, as the interface datasheet (section 5.2) now
  states.
- ``miss``: two triangles whose lines share every bank and set, hit in
  turn. Each hit requests all 4 lines it must read again, as section
  4.3 now states.
- ``reset_core``: the fill offered through a core reset must be taken
  at the edge at which ``fill_ready`` returns, as the hit already was.
- every run: an offered fill may see ``fill_ready`` low for at most 5
  cycles outside the sweeps. The runs reach 3.

Each new check was seen to fail once, on a copy of the testbench with
its expectation broken, which is not kept:

::

    errors: hit with bit 95 accepted at cycle 1428, ERROR write's bvalid rose at 1428: HIT_RESERVED reads 1
    miss: hit 2 on triangle 2796211 requested 4 of the 4 lines it must read, which the other triangle's lines replaced
    axi: fill offered for 3 cycles with fill_ready low, outside a sweep
    reset_core: fill offered when fill_ready returned at cycle 698 was accepted at cycle 698

The table compares the two mutants checks.

==================================  ==========  ==========
Item                                Before      After
==================================  ==========  ==========
Caught, drawn over all modules      27 of 30    28 of 30
Caught, control logic               20 of 20    19 of 20
Survivors                           3           3
Survivors proved by the project     none        3
Testbench run time, ten runs        6.1 s       10.1 s
==================================  ==========  ==========

The run times are the sums of Verilator's wall times in the check's
own logs: before, from the mutants check with no mutant on, and after,
from the bench check below while its coverage build ran beside it. On
an idle core the ten runs took 5.9 s.

The checks were made with ``signoff run signoff/mvr.toml --only
mutants -j 4`` before and after the change, and with ``--only
design,bench,coverage -j 4`` after it:

::

    PASS  design       14 of 14 items passed, 80 s
    PASS  bench        14 of 14 items passed, 1211 s
    PASS  coverage     4 of 4 items passed, 1224 s
            note: 4 of 451 points left out, in mvr_geometry: no hit has column 4 as the lowest fetched entry of a patch row
    figures: bench_resident_cycles_per_hit=4 bench_gather_cycles=6

The floorplan check was run read-only, with the command of ``make
check``, on the netlist, slice table and placed layout of one flow run
in the build folder, while that flow went on with its later stages. It
found every slice flop on its site:

::

    ok    slice flops fixed on their scripted sites (3483, 0 off)
    ok    every slice register flop is on the grid (3483 in the design)
    check_floorplan: all targets met in build/mvr/place.def

Not checked: the proofs are not yet run by ``make`` or CI, and the
``shift_ref_load`` proof rests on the lane's schedule, which no proof
or assertion covers. No run forces a fill to wait its full 4 cycles.
Gate-level simulation was not run on the changed testbench.
