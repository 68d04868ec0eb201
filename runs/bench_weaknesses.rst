Bench weaknesses closed in release 1.4 (bw1 to bw17)
====================================================

Three weaknesses of the bench stood in the open list of release 1.3. The race of
a ``BIST_FAIL`` clear with ``DONE``'s edge was tested only at the end of an
aborted test. The check that ``vec_valid`` is 0 while a slice reset is held ran
in the slice's configuration alone, and it left out the release of a slice reset
held across the entry into test mode. The slice port bench ran on the slice's
netlists only by hand (run pg1). The RTL is unchanged. Every netlist run below
used the routed layouts of release 1.3 and their netlists, read where they were
built, and every sign-off command ran with ``--only`` and ``-j 4`` but bw14.

Slice reset check in every configuration
----------------------------------------

The check was an upward reference to ``swc_slice`` from inside window memory 0,
armed by a define that only the slice's configuration gave, because the top's
mutants check flattens the slices into the top and the reference then does not
build (vv6). It is now a module of its own in the window memory model's file,
bound to every ``swc_slice`` by a ``bind`` statement. A bind whose module is not
in the design adds nothing and builds, so the same files serve every check. The
check watches the slice's own ports, which keep their names in every netlist, so
it finds each slice by its module and not by its instance name. It is made in
the top's and the slice's RTL runs and in the gate-level runs of both
revisions, where the top's netlists name the slices ``u_u_slice0`` to
``u_u_slice3``. The define is gone from the slice's design description and from
``make slice-bench``.

A slice reset that begins outside test mode and ends in it now counts its edges
from the entry, and must have four, as the interface description asks (section
*Test mode*). The one release left out is the one that the entry itself makes,
at the instant ``test_mode`` rises with ``rst_n`` high. The check judges a release
1 ps late, since the entry's own event may come after the release in the same
time step (the first version failed ``test=sequencer`` on that order).

``test=sequencer`` ends with the new case: the slices off, ``rst_n`` low,
``test_mode`` raised, ``rst_n`` held until ``pwr_good`` and four edges more, then
released. The run checks ``pwr_req`` and zero codes as ``test_mode`` rises, zero
codes and ``ps_fail`` at every edge of the hold, and the slice registers after the
next power-on. The codes are not checked after the release in test mode, because
the forced clock gates load the loop registers from the samples there (the first
version of the step expected ``CODE_BASE`` and read ``0x7e`` to ``0x80``). The
check prints each such release::

   [98228500] swc_tb.dut.u_u_slice0.u_reset_check: slice reset held across the entry into test mode released after 13 clock edges

The step adds 1,558 cycles to ``test=sequencer`` (13,031 to 14,589).

Race at the end of a completed test
-----------------------------------

A register access acts on every other ``clk`` edge, those after a ``ctl_clk``
edge, and so does the start write of a memory test. A scratch monitor of the
revision 2 RTL (run bw13) found ``DONE`` rising 2,566 edges after the start
write acts when the histogram engine runs alone, and 2,567 edges after it
whenever a slice engine runs, with or without a fault. A clear can therefore
meet the ``DONE`` edge of a completed test only for the histogram engine alone,
and the new race uses that test. The slice engines' end falls between two
accesses, so a clear on their edge cannot be made through the control port.

``test=bist_fail`` of revision 2 (``eco/rev2/bench.patch``) now halves the span
between a delay that reads ``DONE`` at 0 and one that reads it at 1, in steps of
two edges from the edge at which the start write is taken, and finds the last read
that finds 0. That read acts on the ``DONE`` edge in run bw13. Writes of ``BIST_FAIL``'s clear
are then made on that edge and two edges before and after it, at the end of a test
with a stuck bit in ``u_hist2_1`` (``BIST_FAIL`` 0 before) and of a passing test
(``BIST_FAIL`` set by a failing one before). Each expects what the interface
description now gives in its table (section *Revision 2*). The reads alone cannot
tell whether that access acts on the ``DONE`` edge or on the edge before it, and a
clear on either gives the same outcome, so the placement on the edge rests on run
bw13. The run grew from 34,817 to 84,663 cycles::

   [459810000] bist_fail: write on the DONE edge of a histogram test 2562 edges after the start write
   [499080000] bist_fail: clear on the DONE edge of a failing histogram test, ERROR 00000010
   [597555000] bist_fail: clear on the DONE edge of a passing histogram test, ERROR 00000000

Slice port bench on the slice's netlists
----------------------------------------

The sign-off command runs an ``[[extra_bench]]`` only in its coverage and mutants
checks, at RTL, and its gate-level check takes the design's own bench alone.
``make slice-bench-netlists`` runs the port bench in the simulator on the
netlists of the slice's sign-off: ``files.synth``, and the final netlist that the
sign-off run writes from ``files.def`` (``build/signoff/swc_slice/layout/final.v``).
Each runs from unknown state, from all ones and from three random starts, with
zero cell delays and the window memory model of the sign-off configuration. The
target fails when a run fails, when the simulator exits non-zero, when the bench
does not start, and when a netlist is missing or the final netlist is older than
the layout. ``make signoff`` runs it right after the slice's sign-off. It is not
in ``make ci``, which builds no final netlist.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - bw1
     - top, ``signoff run signoff/swc_top.toml --only design,bench,gatesim -j 4``
     - PASS: bench 14 of 14, gatesim 20 of 20 in 270 s; the check prints the
       release in the sequencer runs of both netlists
   * - bw2
     - slice, ``--only design,bench,gatesim -j 4``
     - PASS: bench 13 of 13, gatesim 20 of 20 in 407 s
   * - bw3
     - ``make slice-bench-netlists`` with the final netlist of the release 1.3
       slice sign-off
     - PASS, 10 runs in 7.6 s; 9,764 checks each
   * - bw4
     - top, ``--only mutants -j 4``
     - PASS in 446 s: 26 of 30 and 19 of 20, the survivors of mu5 (9, 13, 19,
       27, 106); the bench builds with the bind, and the flattened top holds no
       ``swc_slice``
   * - bw5
     - revision 2, ``--only design,bench,gatesim -j 4`` after ``make eco-src``
     - PASS: bench 15 of 15, gatesim 22 of 22 in 192 s; the write lands 2,562
       edges after the start write on both netlists too
   * - bw6
     - ``make bench-top bench-slice bench-rev2 slice-bench SIGNOFF_CORES=4``
     - PASS, in 53.6, 47.2, 48.1 and 0.4 s
   * - bw7
     - a scratch copy of the bench that releases ``rst_n`` two edges after the
       entry, ``+test=sequencer`` in the simulator at RTL
     - FAIL as it must: ``swc_tb.dut.u_slice0.u_reset_check: slice reset released
       after 2 clock edges, at least 4 needed``, in all four slices
   * - bw8
     - a copy of the top's synthesized netlist whose slice 2 takes ``vec_valid``
       ORed with its inverted reset (one edit by ``sed``), ``+test=axi`` in the
       simulator with the slices' RTL
     - FAIL as it must: ``swc_tb.dut.u_slice2.u_reset_check: vec_valid 1 while the
       slice reset is held``, 134 times; the netlist as built passes
   * - bw9
     - ``tools/checks/slice_bench_netlists.sh`` with a synthesized netlist whose
       ``reg_ready`` flop takes 1 at its data pin (one edit by ``sed``)
     - FAIL as it must: the five runs of that netlist fail, the first with
       ``CHECK FAIL at edge 7 (48750): reg_ready with no request waiting (1 answers
       to 0 requests)``
   * - bw10
     - the same script with a final netlist older than the layout, and with one
       that does not exist
     - ERROR, exit 2: ``... is older than build/flow/swc_slice/final/swc_slice.def;
       run the slice's sign-off first`` and ``... is missing``
   * - bw11
     - revision 2's ``test=bist_fail`` on a copy of its RTL in which a clear beats
       the event on the same edge
     - FAIL as it must: ``ERROR 00000000 after a clear of BIST_FAIL on the DONE edge
       of a failing test, expected 10``, and the aborted race's own line
   * - bw12
     - the same on a copy in which the edge that sets ``DONE`` blocks a clear
     - FAIL as it must, on the new check alone: ``ERROR 00000010 after a clear of
       BIST_FAIL on the DONE edge of a passing test, expected 00``
   * - bw13
     - revision 2's RTL with a scratch monitor of the start write and of
       ``DONE``'s edge, starts of the slices, the histograms, both, one and two
       slices, with and without faults
     - ``DONE`` 2,566 edges after the start write for the histogram engine alone,
       2,567 whenever a slice engine runs

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - bw14
     - a whole slice sign-off, ``signoff run signoff/swc_slice.toml --record -j 8``,
       which a dry run of ``make signoff`` started (``make -n`` runs the recipe
       lines that call ``$(MAKE)``); the top's sign-off that followed it was
       stopped in its DRC
     - PASS, every check: coverage 100% of 307 lines, mutants 30 of 30 and 19 of
       20 with the port bench and the bound check; ``runs/signoff.csv`` did not
       change
   * - bw15
     - the bench checks of the top and of revision 2 at commit ``e31ed9f``, in a
       clone, ``--only bench -j 4``, and single runs repeated three times from
       their command files, before and after
     - see *Time*
   * - bw16
     - ``make slice-bench-netlists`` with the final netlist that bw14 wrote
     - PASS, 10 runs in 7.9 s
   * - bw17
     - top, ``--only coverage -j 4``, and ``make slice-bench-mutants``
     - PASS: 98.8% of lines and 97.6% of branches in 58 s, as in bf6; the port
       bench, now with the bound check, catches all six mutants

Runs bw7 to bw13 ran in the simulator alone, on copies in ``/tmp`` that were not
kept.

Time
----

Simulation times are the processor time of one run from its command file, three
times each (bw15). The bench checks run their runs side by side, and
``test=bist_faults`` (24 to 27 s) stays the longest, so the checks' times did not
move beyond the load of the machine.

.. list-table::
   :header-rows: 1

   * - What
     - Before
     - After
   * - ``test=sequencer``, top at RTL
     - 0.50 to 0.56 s, 13,031 cycles
     - 0.63 to 0.67 s, 14,589 cycles
   * - ``test=bist_fail``, revision 2 at RTL
     - 1.23 to 1.29 s, 34,817 cycles
     - 3.08 to 3.93 s, 84,663 cycles
   * - top bench check, all runs added up (``rtl_simulation_s``)
     - 40.0 s (bw15)
     - 40.1 s (bw6)
   * - revision 2 bench check, all runs added up
     - 36.2 s (bw15)
     - 37.0 s (bw6)
   * - ``make bench-top`` and ``make bench-rev2``, whole
     - 52.8 and 48.4 s (bw15)
     - 53.6 and 48.1 s (bw6)
   * - ``make slice-bench-netlists``
     -
     - 7.6 to 7.9 s (bw3, bw16)

CI (``make ci``, about 15.5 minutes) gains a few seconds at most. Its bench
checks keep their time, and the top's mutants check repeats ``test=sequencer``,
0.12 s longer, only for the mutants that reach it. The mutants check took 446 s
in bw4 against 372 s in mu5, on a machine that ran other work at a load of 8 to
10, so that figure is no measure of the change. ``make slice-bench-netlists``
runs in ``make signoff`` alone. The gate-level check of revision 2 took 192 s
(bw5).

Open
----

- A clear cannot meet the ``DONE`` edge of a test with a slice engine through the
  control port, so that case is not tested. The histogram test stands for it,
  since both end through the same register.
- The race's placement on the ``DONE`` edge rests on run bw13 and on the frozen
  RTL. The bench checks only that the write lands on that edge or one edge
  before it, whose outcomes are equal.
- The top's mutants check flattens the slices, so it makes no slice reset check.
  The reset proofs stand for mutant 13 there (``runs/mutant_survivors.rst``).
- The check reads the slice's ports, so a ``vec_valid`` of 1 that the top drives
  while the slice reset is held is seen only in the runs that make such a reset,
  and only at the falling edges of the slice clock.
