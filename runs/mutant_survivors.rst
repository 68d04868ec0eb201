Mutant survivors
================

The sign-off mutants check draws mutants from the RTL of each level and runs the
bench on every one. The bench drives ``swc_top`` alone, so the slice's mutants
are judged through the top as well. Both levels met the check's bars, but eleven
mutants survived: five at the top (run mu1) and six at the slice (run mu2). The
bench then got new checks and the slice a bench of its own at its ports (runs mu5
and mu6), and the mutants that take a register's reset away got a proof of the
reset instead.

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
   * - ``swc_top``
     - mu5, with the window memory check
     - 26 of 30
     - 19 of 20
     - 9, 13, 19, 27, 106
   * - ``swc_slice``
     - mu6, with the slice port bench and the window memory check
     - 30 of 30
     - 19 of 20
     - 100
   * - ``swc_top``
     - mu7, with the cut proofs, which the check does not read
     - 26 of 30
     - 19 of 20
     - 9, 13, 19, 27, 106
   * - ``swc_top``
     - mu8, release 1.5 (in run r8), the new reset rules
     - 26 of 30
     - 19 of 20
     - 9, 13, 19, 27, 106; 10 proved equivalent by the check
   * - ``swc_slice``
     - mu9, release 1.5 (in run r8s)
     - 30 of 30
     - 19 of 20
     - 101, the same change as 100 before (``u_window.access_read_issued``
       never reset), numbered anew since the window port's source changed

Runs mu3 and mu4 were made again on the same sources as mu1 and mu2 and killed
nothing more. The slice bench of mu6 counts as an extra bench, which a release
does not take: by the design's own bench alone, mu6 reads 28 of 30 (93.3%) and
17 of 20 (85.0%), since that bench also catches mutant 90 through the window
memory check. mu6 took 271 s. mu7 ran on the RTL and bench of release 1.3 with
``-j 2`` and took 758 s. The whole sign-off runs of release 1.4, with the new
bench, read the same: 26 of 30 and 19 of 20 at the top and at revision 2 (r7,
r7v), 30 of 30 and 19 of 20 at the slice (r7s).

At the top, mu5 (372 s) keeps the five survivors of mu1, and one more mutant of
its draw was proved equivalent by the check itself. The reset proofs below show
that 13, 19 and 27 change nothing after a reset, and the cut proofs that 9 and
106 change nothing at the top's ports, but the check reads neither, so all five
stay survivors of the check.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 372 s
   all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 271 s
   all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: survivor 100 (control): rtl/swc_slice_window.v:97: u_window.access_read_issued is never reset

.. list-table:: Survivors of the check and their answers
   :header-rows: 1

   * - Level
     - Survivor
     - Answer
     - Bound
   * - top
     - 9, 106
     - cut proofs (run cp1), equal at the top's ports
     - unbounded, every reset of at least four edges, ``test_mode`` 0 and 1
   * - top
     - 13, 19, 27
     - reset proofs (run rp1), equal state at the end of the reset
     - resets of 4 to 20 edges
   * - slice
     - 100
     - reset proof (run rp1)
     - resets of 4 to 20 edges

What each survivor changes
--------------------------

Each survivor was traced by reading the RTL from the mutated line to the ports
of ``swc_top`` and of ``swc_slice``. The outcome column gives the test that
kills it, the proof that shows it changes nothing, or why it stays.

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
     - proved: equal at the top's ports under the reset rule, by induction on
       a cut of the top that holds every reader of slice 0's ``reg_rdata``
       (run cp1). It stays a survivor of the check. The same change in the
       slice is killed by the slice port bench (``answer-gate-slice0``, and 96
       in mu6)
   * - top
     - 13
     - ``valid_m3`` of slice 2 without reset
     - every slice reset is held with the slice clock running before release
       (16 cycles from the power sequencer, four of ``rst_n`` in test mode),
       which clears it from ``vec_valid``, 0 at that time
     - proved: equal at the end of every reset of 4 to 20 edges, 44 steps,
       22 s, with ``vec_valid`` 0 during the reset
   * - top
     - 19
     - ``update_s3`` of slice 2, pin 4 without reset
     - cleared at the first clocked cycle of the slice reset, from the reset
       ``update_s2``
     - proved: equal at the end of every reset of 4 to 20 edges, 44 steps, 26 s
   * - top
     - 27
     - ``update_s2`` of slice 0, pin 1 without reset
     - cleared at the first clocked cycle of the slice reset, because
       ``TRACK`` and the transition flag are reset
     - proved: equal at the end of every reset of 4 to 20 edges, 44 steps, 24 s
   * - top
     - 106
     - ``target_select`` of the register file loads while no request is
       held, not with it
     - the bridge holds the address from the control edge that raises
       ``pending``, one core cycle before the request pulse, so the select
       loaded in that cycle is the right one
     - proved: equal at the top's ports under the reset rule, by induction on
       a cut of the top that holds every use of the select (run cp1). It
       stays a survivor of the check
   * - slice
     - 20
     - setting writes decoded from the offset's index alone, in any group
     - the top answers DECERR or SLVERR to every write to offsets ``0x804``
       to ``0xFFF`` but ``0x800`` to ``0x803``, so no such write reaches a
       slice
     - killed by the slice port bench (writes to ``0x803`` to ``0xFFF``)
   * - slice
     - 24
     - ``pending_q`` never set
     - a window read is issued again each cycle until the answer, so
       ``reg_ready`` stays high for several cycles, but the top drops
       ``reg_valid`` at the first and ignores the rest
     - killed by the slice port bench (one ``reg_ready`` cycle a request)
   * - slice
     - 90
     - window memory read enable raised with every bus write
     - the macro then writes through to its output, and the captured word is
       overwritten before any vector or bus read uses it
     - killed by the window memory check in the memory model, in the top's
       bench (``test=sequencer`` in mu6) and in the slice port bench
   * - slice
     - 96
     - answer data gate enabled whenever the slice is out of reset
     - as 9, in all four slices
     - killed by the slice port bench (``reg_rdata`` held between answers)
   * - slice
     - 100
     - ``access_read_issued`` without reset
     - as 13: cleared by the clocked slice reset
     - proved: equal at the end of every reset of 4 to 20 edges, 44 steps, 21 s
   * - slice
     - 103
     - a BIST start clears done and fail in any engine state
     - the top starts a slice engine only in FREE, and ownership leaves BIST
       only after every started engine has ended
     - killed by the slice port bench (a start at the edge that ends a run)

Slice port bench
----------------

``tb/swc_slice_tb.sv`` drives ``swc_slice`` at its own ports, as the top would
and in the cases that the top never makes, which the interface description now
states (*Strobe-window compare core: interface*, section *Slice inputs and
answers*). It is the slice's extra sign-off bench (``[[extra_bench]]`` in
``signoff/swc_slice.toml``, run ``+test=ports``), so the slice's mutants check
runs it. A run takes about 8,800 cycles and makes about 9,800 checks:

- every request gets exactly one cycle of ``reg_ready``, and ``reg_rdata``
  changes only with it, while the idle bus inputs take random values,
- the settings read back after writes to every offset from ``0x803`` to
  ``0x83F`` and to 64 random offsets above,
- 96 window entries read back, with random vectors reading the window
  memories in about half the cycles,
- a BIST start in the middle of a run and at the edge that ends it is ignored,
  and ``bist_done`` rises when the run ends,
- the BIST leaves every entry read at 0.

The reset is held for four edges, the shortest allowed. The memory model of
both sign-off configurations (``tb/swc_window_memory_model.sv``) now stops a run
with ``$error`` when a window memory is enabled, written and read in one cycle
outside BIST. The check is armed when the bench's first reset ends, since the
memory pins are undefined before, in gate-level runs above all.

``make slice-bench`` runs the bench in the simulator on the design (PASS, run sb1), and
``make slice-bench-mutants`` on six mutated copies from
``tests/cases/survivor_mutants.json``, each of which it must fail. All six
failed: ``answer-gate-slice0`` and ``answer-gate-reset-inverted`` on the held
read data, ``setting-group-any`` on the settings read back, ``pending-on-write``
on a second ``reg_ready``, ``window-read-on-write`` on the memory check and
``bist-start-any-state`` on ``bist_done``. The top's bench, run by hand in the
simulator on ``window-read-on-write`` (``+test=axi``), also failed on the
memory check: the simulator exited 1 on its ``$error``. ``read-issued-unreset`` passes the bench, as expected, since it
changes nothing after the reset.

Slice port bench in the sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's sign-off configuration names 11 bench runs: the ten runs of the
top's bench, which reach the slice as ``swc_tb.dut.u_slice0`` to ``u_slice3``,
and ``+test=ports`` of the slice port bench under ``[[extra_bench]]``. The
sign-off bench check and the gate-level check run only the design's own bench,
so they make the ten runs alone (10 of 10 in vv3, 20 of 20 in vv4).
``+test=ports`` runs only in the coverage and mutants checks, at RTL (run pc1
below shows the coverage check taking it). A release counts neither. No
configuration entry can add it to the bench or gate-level checks, because they
take one bench top from the design description, and the slice's is the top's
bench.

The port bench was therefore run by hand on both of the slice's netlists, as the
gate-level check runs the design's bench (run pg1). It was built in Verilator
with the flattened synthesized and final netlists that vv4 wrote, the memory
models of the sign-off configuration and ``tb/swc_slice_tb.sv``, and run from
three random starts (``+verilator+rand+reset+2`` with seeds 1 to 3) and from all
ones.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - pc1
     - slice, ``signoff run signoff/swc_slice.toml --only coverage -j 8``
     - PASS: 100% of 307 lines and 115 branches; 99.3% and 98.3% by the
       design's own bench alone, so the port bench was run
   * - pg1
     - ``+test=ports`` on the synthesized and the final netlist of the main
       build, four starts each
     - PASS in all eight: 9,770 to 9,819 checks in 8,817 to 8,854 cycles, no
       ``$error`` from the memory models' checks

The run is not part of a sign-off record. ``make slice-bench-netlists`` now
makes it on the netlists of the slice's sign-off run, and ``make signoff`` runs
that target after the slice's sign-off (``runs/bench_weaknesses.rst``).

Reset proofs
------------

``make reset-proofs``, with its script in ``tools/``, checks the four
mutants that take a register's reset away. ``mutate.py`` writes the mutated
slice, Yosys flattens it and the design's slice, with every register and every
window memory pin as a port, and sby checks a miter of the two under the reset
sequence. The clock toggles at every step, and the inputs change after falling
edges. Both designs start from the same arbitrary state, except the mutated
register, which is free in each. The reset is held from the start for 4 to 20
rising edges, in normal and in test mode, and the check asks that every
register and every memory pin is equal when the reset ends, and that neither
design enables a memory while it is held. Equal state at the end means equal
behaviour after it, because the two designs differ only in the reset.

The solver could not show the slices' two copies of identical arithmetic equal
in time: a first run with the two designs kept apart had reached step 11 of 20
after 17 minutes and was stopped. Every register
outside the mutated register's fan-out cone is therefore shared between the two
designs before the check. The cone stops at registers with an asynchronous
reset, which hold their reset value while it is held, and the script refuses a
design in which such a register takes another reset than ``rst_n``. The shared
model is exact only up to the end of the reset, which is where it is checked.

.. list-table:: Reset proofs (run rp1), depth 44 steps (20 clock cycles)
   :header-rows: 1

   * - Entry
     - Expected
     - Result
   * - ``valid-m3-slice2`` (13), ``vec_valid`` 0 during the reset
     - equal
     - equal, 22 s
   * - ``update-s3-slice2-pin4`` (19)
     - equal
     - equal, 26 s
   * - ``update-s2-slice0-pin1`` (27)
     - equal
     - equal, 24 s
   * - ``read-issued-unreset`` (100)
     - equal
     - equal, 21 s
   * - ``base-unreset``, CODE_BASE of slice 1 without reset
     - differ
     - differ, 9 s
   * - ``base-reset-value``, CODE_BASE of slice 1 reset to ``0x81``
     - differ
     - differ, 10 s
   * - ``valid-m3-slice2`` with ``vec_valid`` free (``--free-inputs``)
     - differ
     - differ, 5 s

The last row shows that mutant 13 needs ``vec_valid`` at 0 during the reset.
The top gives that: the power sequencer accepts vectors only in ON and holds
the slice reset outside it, and in test mode the slice reset is ``rst_n``, which
clears the top's vector input registers at once.

The testbench now checks both conditions of the proofs in the slice's
configuration (runs vv1 to vv8). The window memory model of slice memory 0
watches its own slice's ports ``clk``, ``rst_n``, ``vec_valid`` and
``test_mode``. It stops the run with ``$error`` when ``vec_valid`` is not 0 at
a falling edge of the slice clock while the slice reset is held, and when the
reset is released after fewer than four rising edges of that clock. The check
sits in the memory model because the testbench may not reach into the design.
The model names the ports of the slice around it, which are the hardened
block's pins, so the same names hold in the slice's netlist. The reset is not
judged while the slice clock is stopped, because no slice register takes
anything then.

The check is armed by the define ``SWC_SLICE_RESET_CHECK``, which only the
slice's design description and ``make slice-bench`` give. In the top's
configuration the mutants check flattens the slices into the top, so no slice
is left for the model to name, and the bench did not build (vv6). The slice's
configuration runs the same top bench on the same RTL, so the top's
``vec_valid`` is checked there at RTL, and its gate-level runs check the
slice's netlists. The top's own gate-level runs, on its routed netlist, do not
make the check.

The first run found one release that breaks the four-edge rule, in
``test=sequencer``. Entering test mode with ``rst_n`` high while the slices are
off takes the slice reset from ``rst_n`` and releases it after the single edge
of the power-off. The slice state is undefined until ``rst_n`` is then applied
for four edges, which the bench does. The check leaves out a release at which
test mode is 1 and was 0 when the reset began, and checks the four edges of the
``rst_n`` reset that follows. The interface description said then that the top
always meets the rule. It does not at the entry into test mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - vv1
     - a scratch copy of the top bench that forces slice 2's ``vec_valid`` to
       1 for two edges of its power-on reset, ``+test=axi`` in Verilator with
       the define
     - FAIL as it must: ``vec_valid 1 while the slice reset is held`` in
       ``swc_tb.dut.u_slice2.u_winmem0.u_macro`` at 21,413 ns; without the
       define the same copy passes
   * - vv2
     - a scratch copy whose ``rst_n`` pulse in test mode lasts two edges,
       ``+test=sequencer``, with the define
     - FAIL as it must: ``slice reset released after 2 clock edges, at least
       4 needed``
   * - vv3
     - both levels, ``signoff run ... --only lock,design,bench -j 8``
     - PASS, 14 of 14 (top) and 13 of 13 (slice, with the check); the design
       check finds no place where the bench reaches inside the design
   * - vv4
     - slice, ``--only gatesim -j 6``, on the synthesized and final netlists of
       the main build, with all four slices from the final netlist
     - PASS, 20 of 20 in 207 s
   * - vv5
     - vv1's copy built as vv4 builds its final-netlist runs, ``+test=axi``
     - FAIL as it must, in ``swc_tb.dut.u_slice2.u_u_winmem0.u_macro``: the
       ports are found in the netlist, whose memory instance names differ
   * - vv6
     - top, ``--only mutants -j 8``, with the check armed in every
       configuration
     - ERROR: ``the bench does not build: %Error:
       tb/swc_window_memory_model.sv:92:22: Can't find definition of
       scope/variable: 'swc_slice'``
   * - vv7
     - top, ``--only lock,design,bench,mutants -j 2``, with the check armed in
       the slice's configuration alone
     - PASS; mutants in 682 s with the survivors of mu5 (9, 13, 19, 27, 106)
   * - vv8
     - slice, ``--only mutants,coverage -j 6``; ``make slice-bench`` and
       ``make slice-bench-mutants``
     - PASS; mutants 197 s with survivor 100 alone, coverage 40 s; the port
       bench passes on the design and catches all six mutants

Equivalence proofs of the whole design
--------------------------------------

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
case for a test, and ``test_mode`` has been held at 0 since. The cut proofs
below find the same kind of difference when they are given that looser rule. With ``test_mode``
free the CODE_BASE change was found as a difference in 29 s.

Every inconclusive run but one ends with the same diagnosis: no relation between
the registers was found. The run of mutant 90 ended on its wall budget with no
diagnosis. Each mutated register differs from its partner in cycles
in which nothing reads it. The equality therefore holds only under a condition
(the answer data only with ``reg_ready``, a pipeline flag only once the slice
has been clocked in reset), which the checker's search does not find. A longer
budget did not help.

Cut proofs of 9 and 106
-----------------------

``make cut-proofs`` proves that mutants 9 and 106 change nothing at the top's
ports, with ``tests/cases/cut_proof.py``, Yosys and sby. The script applies the
mutant to a copy of the RTL with ``mutate.py``, flattens both tops and moves the
same instances of each into one module, the cut, whose ports are the signals
that cross its edge. The rest of the top drives the cut's inputs, which the
proof leaves free, so the result holds whatever the rest of the top does. The
two tops differ only inside the cut, so equal outputs of the cut for every input
sequence mean equal outputs of the top. The script refuses a mutant whose
instance lies outside the cut.

.. list-table:: Cuts
   :header-rows: 1

   * - Cut
     - Mutant
     - Instances
     - Ports
   * - ``control``
     - 106
     - ``u_core_reset_sync``, ``u_control_reset_sync``, ``u_axi_lite``,
       ``u_bridge`` and ``u_regfile``, which holds every use of the select
     - 106 input ports, 25 output ports
   * - ``answer``
     - 9
     - the same, with ``u_slice_clock_gate0``, slice 0's ``u_regs`` and the
       clamps of slice 0's ``reg_ready`` and ``reg_rdata``, which hold every
       reader of the answer data
     - 127 input ports, 50 output ports

The harness follows *Strobe-window compare core: specification*, sections
*Clocks and pins* and *Resets*. ``clk`` toggles at every step, and ``ctl_clk``
rises with every other rising edge of ``clk``, in either phase. The inputs
change after falling edges of ``clk``. ``rst_n`` and ``ctl_rst_n`` are low at
the start and free afterwards, but each stays low for at least four rising edges
of its own clock whenever it falls. ``test_mode`` is held at 0 or at 1 for the
whole run. Both designs start from one arbitrary state, and every output of the
cut is compared at every step.

The proof is a k-induction (smtbmc with Yices). Equal outputs alone are not
inductive, so the run also asserts that every register is alike in both
designs, except the registers that the mutant lets differ, and a few helper
assertions about the design. All of them are proved together with the outputs,
so a wrong helper makes the proof fail and cannot weaken it. The helpers of the
control cut hold only once the first resets of both domains have acted, 20
steps after the start, so its induction runs over 24 steps. The harness marks
the start by a step count, so that an induction cannot begin in a state that
only claims to be the start.

.. list-table:: Registers left free and helper assertions
   :header-rows: 1

   * - Cut
     - Free
     - Helper
   * - control
     - ``u_regfile.target_select``
     - A core request is raised only with ``core_busy``.
   * -
     -
     - The AXI ready flags are high only in their offer states.
   * -
     -
     - A transfer reaches the bridge, or is offered to it, only while
       ``pending`` and ``core_busy`` are low.
   * -
     -
     - No stage of the core reset synchronizer releases before its
       synchronized copy.
   * -
     -
     - While a request is held in the core, out of reset and with an address
       other than 0, the mutant's select is that of the held address. A control
       reset sets the address to 0, which decodes to a top register.
   * -
     -
     - Both selects agree wherever an executing access goes to a slice or a
       histogram memory.
   * - answer
     - slice 0's ``rdata_q`` and its answer gate's latch,
       ``slice_answer_rdata``
     - Slice 0's ``rdata_q`` is alike in both designs while its
       ``reg_ready`` is high.
   * -
     -
     - The register file's sampled slice data are alike, slice 0's bits
       whenever ``slice_answer[0]`` is set.

Each set-up was also run on a change that it must find. These runs are bounded
checks of the outputs alone, with the same cut, clocks and resets, because
under induction a helper that names the mutated register fails before any
output differs. That happened to ``target-select-shifted`` under induction,
where the helper on the mutant's select failed in the base case.

.. list-table:: Cut proofs (run cp1, ``make cut-proofs``)
   :header-rows: 1

   * - Entry
     - Set-up
     - Expected
     - Result
   * - ``target-select-inverted`` (106)
     - control, ``test_mode`` 0, induction over 24 steps
     - equal
     - equal, 42 s
   * - ``target-select-inverted`` (106)
     - control, ``test_mode`` 1, induction over 24 steps
     - equal
     - equal, 30 s
   * - ``answer-gate-slice0`` (9)
     - answer, ``test_mode`` 0, induction over 8 steps
     - equal
     - equal, 14 s
   * - ``answer-gate-slice0`` (9)
     - answer, ``test_mode`` 1, induction over 8 steps
     - equal
     - equal, 12 s
   * - ``target-select-shifted``, the select one slice off
     - control, ``test_mode`` 0, 40 steps
     - differ
     - differ at ``hist_access_valid`` in step 39, 22 s
   * - ``target-select-inverted`` (106), ``test_mode`` free between clock
       edges, resets of one edge or more
     - control, 40 steps
     - differ
     - differ at ``hist_access_valid`` in step 5, 4 s
   * - ``answer-window-lane-slice0``, slice 0's window lane inverted
     - answer, ``test_mode`` 0, 56 steps
     - differ
     - differ at ``axi_rdata`` in step 49, 416 s

The whole run took 676 s with other jobs on the machine. The first difference
of ``target-select-shifted`` came one step before the end of its 40 steps, so
the target now gives it 48, with the same result (step 39, 23 s, by hand).

Mutant 106 under the looser rule repeats the finding of the earlier whole-design
proof. The run starts with a request held in the bridge, ``test_mode`` at 0 and
``rst_n`` low for a single edge, and ``test_mode`` rises as the reset ends. The
register file's asynchronous reset clears the select, but the bridge's
synchronized reset has not acted, so the request still executes. The design
loads the select from the held address, the mutant keeps the cleared one, and
the histogram access does not start. With ``test_mode`` free in the same way
but every reset held for at least four edges, the bounded check found no
difference in 40 steps (70 s). With ``test_mode`` held at 1, the induction of 106 ended equal
even for resets of a single edge (64 s). Both runs were made by hand, with
``--test-mode free --engine bmc --depth 40`` and with ``--test-mode 1
--min-edges 1``. As far as these runs reach, the four-edge rule matters to
106 only where ``test_mode`` changes around a reset.

In test mode every clock gate is held on by its test enable, so mutant 9 is the
design itself there, and the proof with ``test_mode`` at 1 checks only the
set-up. The first attempt at 106 used abc's PDR engine on the control cut, with
the outputs alone, and was stopped after 15 minutes at frame 42 of its search.

Open
----

- Top 9 and 106 stay survivors of the mutants check, which reads no proof, so
  the top's score stays 26 of 30 and 19 of 20. Both are proved equal at the
  top's ports at RTL (run cp1), not on a netlist. No test can kill them, since
  neither changes a port of the top under the reset rule.
- The cut proofs leave every input of a cut free, which admits more than the
  rest of the top can do. An equal result is therefore sound, and a difference
  on a cut would still need a check against the whole top. The resets change
  only between clock edges, and ``ctl_clk`` rises exactly with ``clk``, so the
  0.25 ns allowed between their edges is not modelled.
- The helper assertions are written for this RTL. A change of the register
  file, the bridge or the AXI port may make the proof of 106 fail until they
  are updated, and the run then fails rather than passes.
- ``make cut-proofs`` takes about ten minutes, most of it in the bounded check
  that must find the inverted window lane, so it runs in ``make signoff`` and
  not in ``make ci``.
- The reset proofs cover resets of 4 to 20 clocked edges. A longer reset in test
  mode is not covered by the check, although every mutated register there is
  cleared from reset registers at the first edge.
- The top's ``vec_valid`` at 0 during a slice reset, which the proof of 13
  takes, is checked at every falling edge of the slice clock while the reset is
  held. The check is bound to every ``swc_slice``, so it runs in both
  configurations, at RTL and on the synthesized and final netlists of both
  revisions (runs bw1, bw2 and bw5 in ``runs/bench_weaknesses.rst``). It is
  checked only where the bench goes, and not proved. The top's mutants check
  flattens the slices and makes no such check.
- The slice reset released at the entry into test mode with ``rst_n`` high
  is held for fewer than four edges. The interface description gives the
  tester's obligation for every slice reset that begins while ``test_mode`` is 0
  and ends while it is 1: ``VDD_SW`` on, and ``rst_n`` held low for at least
  four ``clk`` edges after ``test_mode`` rises. The check leaves out only the
  release that the entry itself makes, and counts the edges of a reset held
  across the entry from the entry. ``test=sequencer`` makes such a reset with
  the slices off.
- The slice port bench runs in the mutants and coverage checks, at RTL, because
  the sign-off command takes an extra bench at RTL alone, and its bench and
  gate-level checks run only the design's own bench. ``make
  slice-bench-netlists`` runs it on the slice's synthesized and final netlists,
  and ``make signoff`` runs that target. A release does not count it.
- The window memory check was armed in the slice's gate-level runs vv4 and pg1
  and in the top's gate-level run wc1.
- Mutant numbers follow the RTL. The table in ``tests/cases`` names each
  mutant by its kind and edit, so a changed RTL stops the scripts where an edit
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
