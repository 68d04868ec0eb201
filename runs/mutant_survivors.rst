Mutant survivors
================

The sign-off mutants check draws mutants from the RTL of each level and runs the
bench on every one. The bench drives ``swc_top`` alone, so the slice's mutants
are judged through the top as well. Both levels meet the check's bars, but
eleven mutants survive: five at the top (run mu1) and six at the slice (run
mu2).

.. list-table:: Mutants check, before and after
   :header-rows: 1

   * - Level
     - Run
     - All modules
     - Control logic
     - Survivors
   * - ``swc_top``
     - mu1
     - 26 of 30
     - 19 of 20
     - 9, 13, 19, 27, 106
   * - ``swc_slice``
     - mu2
     - 28 of 30
     - 16 of 20
     - 20, 24, 90, 96, 100, 103
   * - ``swc_top``
     - mu3, same bench
     - 26 of 30
     - 19 of 20
     - the same five
   * - ``swc_slice``
     - mu4, same bench
     - 28 of 30
     - 16 of 20
     - the same six

No mutant was killed, and the bench is unchanged. Runs mu3 and mu4 were made
again on the same sources to show it. The bench check passes on both levels
(runs b1 and b2, 17 s each).

What each survivor changes
--------------------------

Each survivor was traced by reading the RTL from the mutated line to the ports
of ``swc_top``. A test is only possible where the mutant reaches a port in a
case that the specification allows, and that reading found no such case. The
reading is given here because none of the proofs below ended in a pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Number
     - Change
     - Why no port of ``swc_top`` shows it
     - Outcome
   * - top
     - 9
     - answer data gate of slice 0 (``u_answer_gate``) always enabled
     - ``rdata_q`` also loads between answers, but the top uses ``reg_rdata``
       only from the cycle of ``reg_ready``, and both designs load the same
       value for it
     - open, proof inconclusive
   * - top
     - 13
     - ``valid_m3`` of slice 2 without reset
     - every slice reset is held with the slice clock running before release
       (16 cycles from the power sequencer, four of ``rst_n`` in test mode),
       which clears it from ``vec_valid``, 0 at that time
     - open, proof inconclusive
   * - top
     - 19
     - ``update_s3`` of slice 2, pin 4 without reset
     - cleared at the first clocked cycle of the slice reset, from the reset
       ``update_s2``
     - open, proof inconclusive
   * - top
     - 27
     - ``update_s2`` of slice 0, pin 1 without reset
     - cleared at the first clocked cycle of the slice reset, because
       ``TRACK`` and the transition flag are reset
     - open, proof inconclusive
   * - top
     - 106
     - ``target_select`` of the register file loads while no request is
       held, not with it
     - the bridge holds the address from the control edge that raises
       ``pending``, one core cycle before the request pulse, so the select
       loaded in that cycle is the right one
     - open, proof inconclusive
   * - slice
     - 20
     - setting writes decoded from the offset's index alone, in any group
     - the top answers DECERR or SLVERR to every write to offsets ``0x804``
       to ``0xFFF`` but ``0x800`` to ``0x803``, so no such write reaches a
       slice
     - open, proof inconclusive
   * - slice
     - 24
     - ``pending_q`` never set
     - a window read is issued again each cycle until the answer, so
       ``reg_ready`` stays high for several cycles, but the top drops
       ``reg_valid`` at the first and ignores the rest
     - open, proof inconclusive
   * - slice
     - 90
     - window memory read enable raised with every bus write
     - the macro then writes through to its output, and the captured word is
       overwritten before any vector or bus read uses it
     - open, proof inconclusive
   * - slice
     - 96
     - answer data gate enabled whenever the slice is out of reset
     - as 9, in all four slices
     - open, proof inconclusive
   * - slice
     - 100
     - ``access_read_issued`` without reset
     - as 13: cleared by the clocked slice reset
     - open, proof inconclusive
   * - slice
     - 103
     - a BIST start clears done and fail in any engine state
     - the top starts a slice engine only in FREE, and ownership leaves BIST
       only after every started engine has ended
     - open, proof inconclusive

At the slice's own ports, mutants 20, 24, 96, 100 and 103 do show, for example
``reg_ready`` high for several cycles (24) or ``reg_rdata`` changing between
answers (96). They show only for inputs that the top never drives: writes to
unmapped offsets, a request in the cycles after an answer, a start during a
BIST, or a slice reset without a clock. The slice has no bench of its own, so
no test can reach those inputs.

Proofs
------

``mutant_proof.sh`` in ``tools/`` applies one mutant from
``tests/cases/survivor_mutants.json`` to a copy of the RTL. Only the instance
that the check mutated changes (all four slices for a slice mutant), and an
edit that does not match exactly once stops the script. The copy is synthesized
flat, slices included, and proved against the design as written. Both clocks
count, ``scan_en`` and ``test_mode`` are held at 0, the run starts from both
resets, every clock gate stands for the enable of its registers, and the
memories are compared at their pins. Only a proof counts.

.. list-table:: Last proof round, 180 s each
   :header-rows: 1

   * - Entry
     - Result
   * - the design itself
     - equivalent, 15 s
   * - CODE_BASE of slice 1 resetting to ``0x81`` (a real change)
     - inconclusive, so not passed
   * - the eleven survivors
     - inconclusive, every one at the end of its budget

Earlier rounds used budgets of 400 to 600 s and left ``test_mode`` free. Mutants
9, 13, 19 and 27 ended inconclusive there too. For 106 the checker found a
difference at an address pin of a histogram memory, reached only by switching
``test_mode`` every few cycles and by a one-cycle ``rst_n`` pulse in test mode.
The specification asks for at least four cycles of reset, so that trace is no
case for a test, and ``test_mode`` has been held at 0 since. With ``test_mode``
free the CODE_BASE change was found as a difference in 29 s.

Every inconclusive run but one ends with the same diagnosis: no relation between
the registers was found. The run of mutant 90 ended on its wall budget with no
diagnosis. Each mutated register differs from its partner in cycles
in which nothing reads it. The equality therefore holds only under a condition
(the answer data only with ``reg_ready``, a pipeline flag only once the slice
has been clocked in reset), which the checker's search does not find. A longer
budget did not help.

Open
----

- All eleven survivors stay open. None is killed, and none is proved
  equivalent. The reading above is no proof.
- The proof set-up itself fails to show the one real change in its table
  within 180 s. It cannot yet find a difference that needs the power-on
  sequence.
- Mutant numbers follow the RTL. The table in ``tests/cases`` names each
  mutant by its kind and edit, so a changed RTL stops the script where an edit
  no longer matches.

A memory fault test
-------------------

With the RTL change of ``runs/top_band_attempts.rst`` (attempt 1), which was not
kept, the draw put one mutant on a compare bit of one window memory (bit 8 stuck
at 0), and the top's check caught 25 of 30. No bench run ever saw a memory fail,
since the kit's memory models never fail. A bench run ``test=bist_faults`` was
written for it: each memory gets a project model (the sign-off configuration's
``[[macro]] model``) that wraps the kit's model and sticks one read data bit when
the bench asks, and 256 memory tests fault every data bit of all 16 memories
once, one bit an engine at a time, each checking that exactly the engine of the
faulty memory reports it. It caught that mutant (26 of 30), took the bench check
from 17 s to 31 s, and failed 272 checks on the kit's own models, as it must.
Since the RTL change was not kept, the test is kept as
``runs/attempts/bist_fault_test.patch`` against that change and was not run
against the design as built. Its gate-level run was not made. It was later
brought onto the design as built, with an address fault in each memory added
(``runs/memory_fault_test.rst``).
