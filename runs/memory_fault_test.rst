Memory fault run on the design as built (bf1 to bf10)
=====================================================

No bench run had ever seen a memory test fail, because the kit's memory models
never fail. An engine whose compare never reports a mismatch therefore passed
the bench and the gate-level runs. The fault run ``test=bist_faults`` had been
written against an RTL change that was not kept
(``runs/attempts/bist_fault_test.patch``, described in
``runs/mutant_survivors.rst``). It is now part of the bench of both levels, on
the frozen RTL.

The patch applied to the present sources without a change, and its run passed.
Three things were added to it:

- an address fault in each of the 16 memories, one at a time, in which two
  addresses that differ in one bit read and write the same word (every address
  bit is the differing one in one window memory and in one histogram memory),
- a read of ``ERROR`` after every run that must report a fault, which must be 0,
  so that a memory fault is never taken for a power loss during BIST,
- the fault package among the bench's files, so that leaving out the two
  ``model`` entries of a configuration gives the kit's models alone and nothing
  else changes.

Every read-data bit of the 16 memories is stuck once. The value alternates from
bit to bit, so each memory has half its bits stuck at 0 and half at 1, and both
read values of March C- meet a fault. One polarity per bit is enough to show
that bit's compare, and the alternation catches an engine that checks only its
r0 or only its r1 reads. What the run does and checks is described in the
specification (*Strobe-window compare core: specification*, section
Verification).

Runs
----

Runs bf1 to bf7, bf9 and bf10 were made at commit ``12b0874`` (bf1 and bf7 with
the change that each names), and bf8 at commit ``9baa561``. Every command is
``signoff run signoff/LEVEL.toml`` with its own ``--out``. The gate-level runs
and bf9 and bf10 used the final layouts of the clean rebuild r1, copied into the
build folder. Simulation times are the simulator's processor time for one run,
and check times are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - bf1
     - top, ``--only lock,design,bench`` with both ``model`` entries removed
       from ``signoff/swc_top.toml``
     - FAIL as it must: ``test=bist_faults`` failed 288 checks, the other nine
       runs passed
   * - bf2
     - top, ``--only lock,design,bench``
     - PASS, 14 of 14; ``test=bist_faults`` 25.0 s, all ten runs 35.7 s
       (``rtl_simulation_s``)
   * - bf3
     - slice, ``--only lock,design,bench``
     - PASS, 13 of 13; ``test=bist_faults`` 20.5 s, all ten runs 30.2 s
   * - bf4
     - top, ``--only gatesim -j 4``
     - PASS, 20 of 20 in 146 s; ``test=bist_faults`` 22 to 27 s on the
       synthesized netlist and 42 to 51 s on the final one
   * - bf5
     - slice, ``--only gatesim -j 4``
     - PASS, 20 of 20 in 257 s; ``test=bist_faults`` 34 to 36 s on the
       synthesized netlist and 80 to 90 s on the final one
   * - bf6
     - top, ``--only coverage,mutants -j 4``
     - PASS; coverage 98.8% of lines and 97.6% of branches in 47 s; mutants 26
       of 30 and 19 of 20 in 374 s, the same five survivors as mu1
   * - bf7
     - top, ``--only bench`` on a copy whose engines never compare read-data
       bit 8
     - FAIL: only ``test=bist_faults``, in the five runs that stick bit 8 of a
       window memory or of ``u_hist0_0``
   * - bf8
     - top, ``--only coverage,mutants -j 4``, and both levels ``--only
       design,bench -j 4``, at commit ``9baa561``, before the fault run
     - PASS; coverage in 48 s, mutants in 336 s with the same result as bf6;
       the nine runs 9.3 s (top) and 9.0 s (slice)
   * - bf9
     - top, ``--only power -j 4``
     - PASS, 49.648 mW, as in r1c: the memory models change nothing in the
       workload's activity
   * - bf10
     - both levels, ``--only macros -j 4``
     - PASS: the pins of each memory model agree with the macro's LEF

Run bf1 printed, after 16 lines for the missing fault sites::

   CHECK FAIL at edge 9397 (70477500): BIST_STATUS 00000002 at the end of a BIST of slices 1111 and histograms 1, expected 00000006
   CHECK FAIL at edge 12067 (90502500): BIST_STATUS 00000002 at the end of a BIST of slices 1111 and histograms 1, expected 00000006
   CHECK FAIL at edge 14743 (110572500): BIST_STATUS 00000002 at the end of a BIST of slices 1111 and histograms 1, expected 0000000a
   ...
   CHECK FAIL at edge 49359 (370192500): BIST_STATUS 00000002 at the end of a BIST of slices 1111 and histograms 1, expected 00000042
   CHECK FAIL at edge 52025 (390187500): BIST_STATUS 00000002 at the end of a BIST of slices 1111 and histograms 1, expected 00000042
   CHECK FAIL at edge 54685 (410137500): BIST_STATUS 00000002 at the end of a BIST of slices 1111 and histograms 1, expected 00000046
   BENCH FAIL: 288 of 26597474 checks failed in test bist_faults

The 288 are the 16 fault sites, the 16 address faults and the 256 runs with
stuck bits. The check count includes the testbench's checks made every cycle.

Run bf7 shows the case that the run was written for. With the compare of bit 8
masked in the engine's RTL (a copy outside the repository), the nine other runs
passed and ``test=bist_faults`` failed exactly where bit 8 of the masked
compare was faulty::

   [848587500] bist_faults: run 24, histogram memory 8 bit 3 stuck at 1, window memory 0 bit 8 stuck at 0, ...
   CHECK FAIL at edge 115745 (868087500): BIST_STATUS 0000007a at the end of a BIST of slices 1111 and histograms 1, expected 0000007e
   [1646557500] bist_faults: run 64, histogram memory 8 bit 8 stuck at 0, window memory 0 bit 28 stuck at 0, ...
   CHECK FAIL at edge 222143 (1666072500): BIST_STATUS 0000003e at the end of a BIST of slices 1111 and histograms 1, expected 0000007e

Check count (bf11 to bf13)
-------------------------

The run asked for at least 1,500 checks, while it makes over 26 million, most of
them the testbench's checks of ``ps_fail`` and the 32 codes at every edge. A run
that skipped every fault still made 381,486 checks and passed that bar. The bar
is now derived from what the run must do. It makes two fault-free memory tests
and 272 with a fault (16 address faults and 256 stuck bits), and each test lasts
at least the 2,560 accesses of March C-, with 33 checks at every edge. The run
therefore needs at least 274 x 2,560 x 33 = 23,147,520 checks. A full run makes
26,597,763 (bf13), so the bar keeps a margin of 13% for a faster engine.

The bar alone would let a run drop up to about 35 of its 274 tests. The run
therefore also counts the memory tests that it made with a fault, and that
count must be exactly 272.

Both were seen to fail on scratch copies of the bench that were not kept, each
run alone in Verilator:

.. list-table::
   :header-rows: 1

   * - Run
     - Copy
     - Result
   * - bf11
     - the address and stuck-bit loops removed, the slices switched off in
       their place so that nothing else fails
     - ``BENCH FAIL: only 381486 checks made in test bist_faults, at least
       23147520 needed``
   * - bf12
     - the address fault of the last memory left out
     - ``CHECK FAIL at edge 727537 (5456527500): 271 memory tests with a
       fault, 272 planned``
   * - bf13
     - the bench as committed, ``signoff run signoff/swc_top.toml --only
       lock,design,bench -j 8``
     - PASS, 14 of 14 in 35 s; ``test=bist_faults`` 26,597,763 checks in
       734,529 cycles

Before the change the same run made 26,597,762 checks (bf13's base run on the
same commit), one fewer, the count check itself.

Time
----

The fault run simulates 734,528 cycles of ``clk`` (its watchdog stops it at
900,000), 2.7 times the 274,762 of the nine other runs together. It took 25.0 s
of processor time in bf2 and 20.5 s in bf3, with other work on the machine, and
all ten runs 35.7 s and 30.2 s. That is near the 40 s that the sign-off command
aims at for the bench, which it notes and does not fail.

.. list-table:: Checks that CI runs, 4 cores (runs bf2, bf3, bf6 and bf8)
   :header-rows: 1

   * - Check
     - Before
     - With the fault run
   * - Top bench (``lock,design,bench``)
     - 21 s
     - 47 s
   * - Slice bench
     - 21 s
     - 43 s
   * - Top coverage
     - 48 s
     - 47 s
   * - Top mutants
     - 336 s
     - 374 s

These checks grow by about 1.5 minutes on 4 cores. CI runs them on 8 and took
about 7 minutes in all before. The mutants check runs the longest run last and
stops at a mutant's first failing run, so only the mutants that no other run
catches meet the fault run. The gate-level check runs every run of the bench,
each from four starts on both netlists, with 20 minutes for each. The whole
fault set stays far within that (bf4, bf5), so the gate-level runs take the same
set as RTL.

Open
----

- The faults are stuck read-data bits and address faults with two addresses
  on one word. Coupling faults, transition faults and faults on the write data
  or bit mask are not modelled.
- In the top's gate-level run the slices are simulated from their RTL, because
  the top's netlist holds them as instances. The slice engines in gates are
  covered by the slice's gate-level run (bf5), in which all four slices are the
  slice's netlist.
- The run was seen failing on the kit's models at RTL (bf1) and with a masked
  compare at RTL (bf7), not at gate level.
- The default mutant draw puts no mutant on the compare path, so the mutants
  check shows no gain (bf6 against mu1).
