Release 1.1 runs (r2, r3, rr1, rr2)
===================================

Run r2 is the release run of the layouts: ``make signoff`` on commit ``8c61022``
in the working tree, whose build folder held both levels built up to routing by
the same commits' flow. The target redid the top's timing ECO stage, whose
scripts had changed since run e1, ran the sign-off command on both levels with
``--record``, then ``make checks`` and ``make handoff``. It exited 0 after
5,924 s (99 minutes) on 15 cores. A fresh clone of commit ``50580ce`` built both
levels to GDS in 939 s (run e2, ``runs/top_eco.rst``), with top DEF and GDS and
slice GDS equal to r2's byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Top timing ECO
     - ``rebuffer11815`` sized from ``sg13g2_inv_2`` to ``sg13g2_inv_4``, one net
       rerouted, nothing else changed
   * - Slice sign-off
     - SIGNOFF PASS, 29 checks passed, 637 s (``runs/signoff_swc_slice.txt``)
   * - Top sign-off
     - SIGNOFF OPEN, 30 checks passed, the die area goal open and listed in
       ``signoff/pending``; the DRC check ended after 4,897 s, every other
       check after 692 s (``runs/signoff_swc_top.txt``)
   * - Scan shift through all 11 chains
     - pass
   * - Control outputs known after reset, four states
     - pass
   * - Slice outputs unknown while off, four states
     - pass
   * - Flat timing on the sign-off runs' parasitics
     - pass: setup +0.126 ns in ``func`` and ``slices_off`` and +5.251 ns in
       ``scan_shift`` at the slow corner, hold +0.043 ns at the fast corner in
       every mode
   * - Flat clock skew at the slow corner
     - pass: 0.498 ns on ``clk`` registers, 0.424 ns on ``clk`` memories,
       0.125 ns on ``ctl_clk`` (limit 0.6 ns)
   * - Hand-off
     - 21 files; all 11 checks pass, among them the power intent trace of every
       clamp enable

The top's sign-off found the slice's passing report of run r1 for the slice GDS,
which was byte for byte the same file as r2's.

Bench changes after r2 (r3)
---------------------------

The slice's port bench, the window memory check and the reset proofs landed
after r2 (commit ``2eebd0b``). They change no layout, but they change the bench
that the bench, coverage, mutants and gate-level checks run. Run r3 therefore ran
the slice's whole sign-off again with ``--record`` and the top's bench, coverage,
mutants and gatesim checks with ``--only`` and ``--record``.

The first try failed the top's gatesim in every run at its first seed:

.. code-block:: text

   [20827500] BIST of slices 0000 and histograms 1 done in 2636 cycles
   [21371000] %Error: swc_window_memory_model.sv:87: Assertion failed in swc_tb.dut.u_u_slice2.u_winmem0.u_macro:
     window memory read and written in the same cycle, address 87

The top bench armed the check when the first core reset ended. A gate-level run
starts the slices' registers without reset at random, and until the slice reset
after the first power-up clears them they drive the memory's enables. At RTL
they start unknown, which the check does not count. The bench now arms the check
once the rail has been on for 64 edges, when the slices are out of that reset
(commit ``f80b3a4``). The top's gatesim then passed all 20 runs (run wc1), and
r3 was run again on that commit:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - r3, ``swc_top``
     - bench, coverage, mutants, gatesim, ``--record``
     - 4 passed in 355 s; mutants 26 of 30 (1 more proved equivalent by the
       check) and 19 of 20, survivors 9, 13, 19, 27 and 106; the figures in
       ``runs/signoff.csv`` did not change
   * - r3, ``swc_slice``
     - whole, ``--record``
     - SIGNOFF PASS, 29 passed; mutants 30 of 30 and 19 of 20 with the port
       bench (survivor 100), 93.3% and 85.0% by the design's own bench alone;
       mutant 90 is still caught by ``test=sequencer`` with the check armed
       later; the figures did not change

Release runs (rr1, rr2)
-----------------------

Both levels then ran the sign-off command with ``--release``, which allows
nothing open and compares the main figures with ``runs/signoff.csv``. The slice
ran at commit ``f80b3a4`` and the top at ``7ce4a3c``, which added only records.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - rr1
     - ``swc_slice``
     - SIGNOFF PASS, 30 checks passed, record 20 of 20, in 358 s
       (``runs/signoff_release_swc_slice.txt``)
   * - rr2
     - ``swc_top``
     - SIGNOFF FAIL on the die area goal alone, 31 checks passed, record 21 of
       21, in 752 s (``runs/signoff_release_swc_top.txt``)

The top's release fails where its whole run is open, since a release allows no
pending row:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 4.189e+06 (at most 4.01e+06) [open: 4,189,037 um2 ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL swc_top (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

In both release runs the DRC check ran without the kit's extra rules ("the kit's
extra rules were not run: this is a release of over 10,000 cells"), which is why
the top's release took 13 minutes against the 82 of its whole run in r2. The top's
release found the slice's passing release report (rr1) for the slice GDS.
