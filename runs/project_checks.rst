Project checks on the netlists
==============================

The project's own netlist checks are the targets of the *Project checks*
section of the Makefile. Each writes the netlists of both levels from their
databases, runs, prints its progress and ends with a ``PASS`` or ``FAIL`` line.
``make checks`` runs all five. ``CHECK_STAGE=placed`` takes the placed databases
(``3_4_place_resized.odb``) and parasitics estimated from the placement in place
of the final databases and their extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``check-scan``
     - traces the 11 chains through both netlists (each on one clock, every scan
       flop on one chain, none ending on a synchronizer's first stage), then shifts
       a marker and 0011
       through every chain with cell models from the kit's Liberty, comparing
       ``scan_out`` after exactly the traced length; ``pwr_req``, the slice resets
       and every clamp enable must hold while shifting (DR3)
   * - ``check-reset-x``
     - four-state run of the top netlist from an unknown start: both resets, data
       inputs at 0, then 200 cycles in which ``pwr_req``, the AXI ready and valid
       outputs, ``ps_fail`` and ``tg_code`` must be 0 or 1
   * - ``check-isolation-x``
     - four-state run with every slice output net forced unknown while the rail is
       off: power on, load a window set, write histogram words, stream 20 vectors,
       power off, access and stream while off, power on, read the histograms back
   * - ``check-flat-timing``
     - the top over the four slices' netlists and parasitics, one session for each
       mode and corner, failing on negative setup or hold slack
   * - ``check-skew``
     - spread of the latest clock arrival over the top's and slices' registers
       together, per clock, at the slow corner, against 0.6 ns

Placed netlists
---------------

Run at commit ``323d30d`` with ``make checks CHECK_STAGE=placed``, on the placed
slice and top of the layout flow as they stood (top placed with its scan chains
stitched by place).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``check-scan``
     - PASS
     - chains of 850, 851 (each slice), 1093, 1093 (top, ``clk``) and 154 (top,
       ``ctl_clk``) flops, each on one clock; every bit compared, no mismatch;
       no change of ``pwr_req``, a slice reset or any of 365 clamps
   * - ``check-reset-x``
     - PASS
     - every control output known from the first cycle after the release
   * - ``check-isolation-x``
     - PASS
     - 659 cycles checked with the slice outputs unknown, 3545 checks; histograms
       intact after power returned
   * - ``check-flat-timing``
     - FAIL
     - hold misses of -0.628 ns (slow) and -0.347 ns (fast) on SRAM data inputs,
       before any hold repair; setup met (table below)
   * - ``check-skew``
     - FAIL
     - no clock tree at placement, so the clocks are ideal and the check refuses
       to measure

Flat timing with parasitics estimated from the placement and ideal clocks (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Hold TNS
   * - func
     - slow
     - 0.697
     - -0.628
     - -139.4
   * - func
     - fast
     - 1.620
     - -0.347
     - -123.4
   * - slices_off
     - slow
     - 0.697
     - -0.628
     - -139.4
   * - slices_off
     - fast
     - 1.620
     - -0.347
     - -123.4
   * - scan_shift
     - slow
     - 4.568
     - -0.628
     - -139.4
   * - scan_shift
     - fast
     - 6.003
     - -0.347
     - -122.7

The worst hold paths end on histogram and window SRAM data inputs::

   Startpoint: u_hist_update1.write_count[18]$_DFF_P_
   Endpoint: u_hist1_0.u_macro (rising edge-triggered flip-flop clocked by clk)
              -0.628   slack (VIOLATED)
   Startpoint: u_slice0/u_window.data_q[3]$_DFF_P_
   Endpoint: u_slice0/u_winmem1.u_macro
              -0.589   slack (VIOLATED)

These are the SRAM hold times that the layout repairs after the clock tree, so
the placed figures only show that the check reads both levels together.

Bad inputs
----------

Each check was seen to fail once on a bad input. The edited netlists are written
by ``tests/cases/netlist_edit.py`` under ``build/checks/bad``.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Seen
   * - ``check-scan``
     - the placed netlists before the layout stitched them
     - no chain traced, 0 of 2340 top and 1701 slice scan flops on a chain
   * - ``check-scan``
     - scan enable of one slice flop tied low (``enable-low``)
     - the odd chains of every slice show 414 to 439 mismatches
   * - ``check-scan``
     - ``u_slice0`` reset driven by the sequencer's register alone (``slice-reset``)
     - 839 changes of the slice reset while shifting, chains 0 and 1 mismatch
   * - ``check-scan``
     - the ``pwr_good`` synchronizer's first stage moved to the end of chain 9
       (``sync-last``, on the top's clock tree database)
     - chain 9 ends on ``u_pwr_good_sync.stage1``
   * - ``check-reset-x``
     - reset of the register behind ``axi_bvalid`` tied high (``unreset``)
     - ``axi_bvalid`` unknown in all 200 checked cycles
   * - ``check-isolation-x``
     - one code clamp's enable tied open (``clamp-open``)
     - ``tg_code`` unknown in all 659 cycles with the slice outputs unknown
   * - ``check-flat-timing``
     - the placed netlists, hold not yet repaired
     - negative hold slack, as above
   * - ``check-skew``
     - a slice flop's clock behind four delay cells (``clock-delay``)
     - skew 2.527 ns on ``clk``
   * - ``check-skew``
     - ideal clocks (placed netlists)
     - refused

Top at its clock tree, with the routed slice
--------------------------------------------

Before the top was routed, the flat timing and skew checks were run on the top's
clock tree database (``4_cts.odb``, parasitics estimated from its placement)
with the routed slice (``6_final.odb`` and its extracted SPEF), by giving the
netlists and SPEF by hand. The first run read -2.65 ns of setup on ``tg_code``
and -2.66 ns of hold on ``tg_sample`` at the slow corner. The port budgets had
been counted from the clock edge at time 0, because the constraints count them
from the mean clock arrival only once ``::clock_tree_built`` is set, and the
flat session had not set it. With it set before the constraints are read (commit
``0692eae``), the flat figures are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func, slices_off
     - slow
     - 0.283
     - 0.194
   * - func, slices_off
     - fast
     - 1.493
     - 0.054
   * - scan_shift
     - slow
     - 4.596
     - -0.080
   * - scan_shift
     - fast
     - 6.014
     - -0.152

The one hold miss is ``scan_in[9]`` to the first flop of chain 9
(``u_hist_update3.stored_word[60]``), with the input's minimum delay of 0 counted
from the mean arrival. The worst setup path runs from ``isolate_south[2]``
through the code clamps to ``tg_code[191]``. Skew was 0.189 ns on ``clk`` over
8990 registers (3.127 to 3.316 ns) and 0.024 ns on ``ctl_clk`` over 154, so
``check-skew`` passed on this pair. ``check-scan``, ``check-reset-x`` and
``check-isolation-x`` passed on the same pair, the top's chains as stitched at
its placement.

Final netlists
--------------

Run with ``make checks`` at commit ``98504cd`` on the routed top (``6_final.odb``
and ``6_final.spef`` of the top, written at 08:24) and the routed slice of run
s7, each level's SPEF as its flow extracted it. Both levels' databases were
read as they stood in ``build/flow``; the sign-off command's own extraction was
not used.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``check-scan``
     - PASS
     - 11 chains of 850, 851 (each slice), 1093, 1093 (``clk``) and 154
       (``ctl_clk``) flops, every bit compared, no mismatch; ``pwr_req``, the four
       slice resets and 365 clamps held
   * - ``check-reset-x``
     - PASS
     - every control output known from the first cycle after the release
   * - ``check-isolation-x``
     - PASS
     - 659 cycles with the slice outputs unknown, 3545 checks, histograms intact
       after power returned; ``scan_out[7:0]`` unknown in 1594 cycles with the
       slices on (chain ends without reset), ``scan_out[10:8]`` never
   * - ``check-flat-timing``
     - FAIL
     - hold -0.023 ns in ``scan_shift`` at the fast corner; every other mode and
       corner met (table below)
   * - ``check-skew``
     - PASS
     - ``clk`` 0.374 ns over 8990 registers (2.598 to 2.972 ns), ``ctl_clk``
       0.069 ns over 154

Flat timing of the routed levels (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func, slices_off
     - slow
     - 0.006
     - 0.170
   * - func, slices_off
     - fast
     - 1.603
     - 0.050
   * - scan_shift
     - slow
     - 3.845
     - 0.045
   * - scan_shift
     - fast
     - 6.001
     - -0.023

The hold miss is the same path as on the clock tree database, the scan input of
chain 9 to its first flop::

   Startpoint: scan_in[9] (input port clocked by clk)
   Endpoint: u_hist_update3.stored_word[48]$_DFF_P_
              -0.023   slack (VIOLATED)

Flat, the port budgets count from the mean clock arrival over the slices'
registers too, which moves the reference from the one that the top's own timing
uses. The worst setup path, 0.006 ns, runs from ``u_bridge.held_wdata[2]`` to
``u_regfile.slice_reg_wdata[50]``. The SPEF of each level leaves 260 drivers
unannotated: 256 unconnected SRAM read data pins of the histogram memories and
one net in each slice (``_22009_``). The early-against-late spread that the tool
reports for ``clk``, derates included and SRAM clock pins counted, is 0.691 ns;
the check judges registers on the late arrival alone (0.374 ns).

A later routed top
~~~~~~~~~~~~~~~~~~

The top was routed again at 08:42 from layout settings that were not yet
committed (after commit ``5afb666``), with the same s7 slice. ``check-scan``,
``check-reset-x`` and ``check-isolation-x`` passed again and ``check-skew``
read 0.483 ns on ``clk`` (2.616 to 3.099 ns) and 0.046 ns on ``ctl_clk``, but flat
timing got worse:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func, slices_off
     - slow
     - -0.397
     - -0.029
   * - func, slices_off
     - fast
     - 1.402
     - -0.039
   * - scan_shift
     - slow
     - 5.591
     - -0.125
   * - scan_shift
     - fast
     - 6.675
     - -0.140

The setup misses run from the bridge's held request (``u_bridge.held_address[7]``
on ``ctl_clk``) to the slice register bus registers
(``u_regfile.slice_reg_addr[41]`` on ``clk``); the hold misses are the north
inputs (``ps_expect[1]`` to ``u_vector_pipe.input_expect[1]``) and ``scan_in[9]``
to the first flop of chain 9 (``u_mbist.dout_q[242]``).

A third routed top, at 08:58 from the layout's working settings, passed the
three simulations again and read 0.350 ns of skew on ``clk`` and 0.073 ns on
``ctl_clk``. Flat setup was -0.586 ns at the slow corner inside the top, from
``u_regfile.access_slice[1]`` to ``u_regfile.response_rdata[5]``, and hold
-0.014 ns (``ps_mask[2]``, fast) and -0.087 ns (``scan_in[9]`` to
``u_hist_update3.stored_word[48]``, scan shift at fast).

What the checks leave out
-------------------------

- The four-state runs use the kit's cell models with zero delay, and a copy of
  them (written under ``build/``) that delays every flop and latch output by
  0.1 ns and the SRAM read data by 1 ns, so that a register behind a deeper
  clock tree never takes the value launched on the same edge. The delay is a
  precaution: on the top's clock tree database with the routed slice,
  ``check-isolation-x`` also passed with the kit's models unchanged.
- ``check-isolation-x`` forces the slice output nets, not the slice state: the
  slice keeps its simulated registers while the rail is off and is then reset by
  the sequencer. ``scan_out`` is judged only while the rail is off, because a
  chain's last register may have no reset, and ``scan_out[10:8]`` not at all;
  both are counted in the log.
- ``check-scan`` shifts from one random start state (seed 1) in a two-state
  simulator, so it does not show unknown values. It compares every bit that
  leaves each chain during ``length + 8`` cycles, but does not check capture.
- ``check-skew`` takes the spread of the latest arrival (late derate on every
  pin) over registers only; SRAM clock pins are listed apart and not judged.

Run f4, on the sign-off layouts
-------------------------------

``make checks`` ran on the routed slice of run s7 and the routed top of run t17
(commit ``84ddf5c``), with the flow's parasitics. Scan shift through all 11
chains, the reset run and the isolation run passed. Skew read 0.351 ns on
``clk`` over 8,990 registers of the top and the slices, and 0.073 ns on
``ctl_clk``. Flat timing failed on hold alone::

   mode        corner    setup WNS  setup TNS   hold WNS   hold TNS
   func        slow          0.047      0.000      0.209      0.000
   func        fast          1.463      0.000      0.049      0.000
   slices_off  slow          0.047      0.000      0.209      0.000
   slices_off  fast          1.463      0.000      0.049      0.000
   scan_shift  slow          5.710      0.000     -0.024     -0.024
   scan_shift  fast          6.724      0.000     -0.087     -0.087

The hold misses are ``scan_in[9]`` to the first flop of chain 9, which the
flow's repair does not see because it repairs hold in ``func`` only, where
``scan_in`` is held by case analysis. The sign-off run of t17, with its own
extraction, read -1.29 ns of setup in ``func`` where this check reads +0.047 ns
on the flow's parasitics; that gap between the two extractions is not explained
yet.

Run f5, on the layouts of s7 and t22
------------------------------------

``make checks`` ran on the routed slice of run s7 and the routed top of run t22,
whose final extraction of both levels now takes the technology LEF's via
resistance (see ``top_closure.rst``). Every check passed. Scan shift through all
11 chains (850 and 851 flops in each slice's chains, 1,093, 1,093 and 154 in the
top's), the reset run and the isolation run passed. Skew read 0.484 ns on
``clk`` over 8,990 registers of the top and the slices, 0.079 ns on ``ctl_clk``,
and 0.369 ns over the 24 SRAM clock pins, which are listed but not judged::

   mode        corner    setup WNS  setup TNS   hold WNS   hold TNS
   func        slow          0.190      0.000      0.211      0.000
   func        fast          1.482      0.000      0.062      0.000
   slices_off  slow          0.190      0.000      0.211      0.000
   slices_off  fast          1.482      0.000      0.062      0.000
   scan_shift  slow          5.435      0.000      0.212      0.000
   scan_shift  fast          6.617      0.000      0.062      0.000

The shift hold miss of f4 is gone, since the top's repair now times
``scan_shift`` as a second mode. The gap between the flow's extraction and
sign-off's that f4 left open was the via resistance, which the platform's RC
script set to a tenth of the LEF's.
