Workload power by group, release 1.2 layouts
============================================

The sign-off power check gives one figure per level: 7.904 mW for the slice
(r4s) and 51.396 mW for the top with its four slices (r4), at the slow corner
(``slow_1p08V_125C``) on the bench's workload run. ``make power-breakdown``
splits that figure into the clock network, registers, combinational logic,
delay and hold cells, memories and, in the top, the slices. It also counts the
delay and hold cells that feed memory inputs. It reads each run's
``power/instances.tsv``, the final DEF that the run read, and the LEF views of
the cells, memories and slice, and it changes nothing in the run.

Runs pb1 (slice) and pb2 (top) ran the power check alone on the layouts of
commit ``716ebec``. Those layouts are byte for byte the release 1.2 layouts of
r4s and r4, so the activity, corner and parasitics are those of the sign-off
check::

   signoff run signoff/swc_slice.toml --only power -j 4 --out build/signoff/swc_slice
   signoff run signoff/swc_top.toml --only power -j 4 --out <folder of its own>
   make power-breakdown POWER_TOP_RUN=<that folder>

pb1 gave ``power_mw=7.9037``, equal to r4s. pb2 gave ``power_mw=19.781`` and
the note ``the power of swc_slice is only what Liberty and power.macro_mw state,
if anything``, so the run counted the four slices at their Liberty power of 0
mW. It gave the same figure when no slice run lay in ``build/signoff`` and when the
power-only run pb1 lay in ``build/signoff/swc_slice``. A run of the slice
with ``--only`` is therefore not taken as the slice's own run. r4, which had a
whole run of the slice, printed ``each swc_slice counts with the 7.904 mW of its
own run``. The script checks the top's own groups against the top run's 19.781
mW and then adds each slice at pb1's 7.904 mW. That gives 51.396 mW, which is
r4's figure.

Groups
------

The clock network is every buffer, inverter and clock gate on a path from a
clock port (``clk``, and ``ctl_clk`` in the top) to a clock pin. The script
traces this path through the DEF's nets. Registers are the flip-flops and
latches, and their power includes their clock pins. Delay and hold cells are
every ``sg13g2_dlygate*`` cell, whatever the flow named it, and every buffer
named ``hold<N>``, the names that hold repair gives. No other name in either
DEF contains ``hold``. Fill and
antenna cells make up the physical cells. Leakage is also included in each
group's total.

.. list-table:: Slice, run pb1 (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock network
     - 524
     - 1.238
     - 1.108
     - 0.0009
     - 2.346
     - 29.7%
   * - Registers
     - 1,717
     - 4.491
     - 0.192
     - 0.0054
     - 4.688
     - 59.3%
   * - Combinational logic
     - 12,676
     - 0.257
     - 0.413
     - 0.0063
     - 0.677
     - 8.6%
   * - Delay and hold cells
     - 276
     - 0.087
     - 0.020
     - 0.0003
     - 0.107
     - 1.4%
   * - Memories (2 window SRAMs)
     - 2
     - 0.078
     - 0.004
     - 0.0026
     - 0.085
     - 1.1%
   * - Physical cells
     - 19,528
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0%
   * - Total
     - 34,723
     - 6.151
     - 1.737
     - 0.0155
     - 7.904
     - 100%

.. list-table:: Top, run pb2, slices at pb1's figure (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Four slices
     - 4
     - 24.606
     - 6.947
     - 0.0622
     - 31.615
     - 61.5%
   * - Registers
     - 2,356
     - 10.658
     - 0.411
     - 0.0073
     - 11.076
     - 21.6%
   * - Clock network
     - 759
     - 2.084
     - 3.143
     - 0.0010
     - 5.229
     - 10.2%
   * - Combinational logic
     - 13,849
     - 0.505
     - 2.216
     - 0.0098
     - 2.730
     - 5.3%
   * - Memories (8 histogram SRAMs)
     - 8
     - 0.436
     - 0.008
     - 0.0076
     - 0.452
     - 0.9%
   * - Delay and hold cells
     - 1,871
     - 0.205
     - 0.086
     - 0.0023
     - 0.293
     - 0.6%
   * - Physical cells
     - 103,523
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0%
   * - Total
     - 122,370
     - 38.494
     - 12.811
     - 0.0901
     - 51.396
     - 100%

The clock network and the registers equal the run's own ``clock_power_mw``
and ``sequential_power_mw`` (2.346 and 4.688 mW in the slice, 5.229 and 11.076
mW in the top). Combinational logic together with the delay and hold cells
equals its ``combinational_power_mw`` (0.784 and 3.024 mW). The trace reached
every register (1,717 and 2,356), and no clock pin was found on other logic.

Split by clock gating, from the same trace:

.. list-table:: Registers and clock cells behind a clock gate or not (mW)
   :header-rows: 1

   * - Level
     - Registers gated
     - Registers ungated
     - Clock cells gated
     - Clock cells ungated
   * - Slice (pb1)
     - 856, 0.412
     - 861, 4.276
     - 243, 0.067
     - 281, 2.279
   * - Top's own (pb2)
     - 0
     - 2,356, 11.076
     - 4, 0.034
     - 755, 5.195

No register in the top is behind a clock gate. Its four clock gates gate the
slices' clocks. The slice's ungated registers include every register of the
memory test (``u_mbist``, 154 registers, 0.656 mW). In the top the largest
ungated units are the four histogram update units (319 registers, about 1.53 mW
each), ``u_vector_pipe`` (191, 1.478 mW), ``u_regfile`` (352, 1.466 mW) and
``u_mbist`` (282, 1.221 mW).

Delay cells on memory inputs
----------------------------

A delay or hold cell is counted here when its output reaches a memory input pin,
directly or through a chain of such cells. A cell that feeds two pin groups
counts in each group's row, and once in the total.

.. list-table:: Delay and hold cells feeding memory inputs
   :header-rows: 1

   * - Memory
     - Cells
     - Power (mW)
   * - ``u_winmem0.u_macro`` (each slice)
     - 29
     - 0.001
   * - ``u_winmem1.u_macro`` (each slice)
     - 41
     - 0.001
   * - ``u_hist0_0.u_macro``
     - 23
     - 0.001
   * - ``u_hist0_1.u_macro``
     - 27
     - 0.003
   * - ``u_hist1_0.u_macro``
     - 27
     - 0.001
   * - ``u_hist1_1.u_macro``
     - 70
     - 0.022
   * - ``u_hist2_0.u_macro``
     - 46
     - 0.010
   * - ``u_hist2_1.u_macro``
     - 50
     - 0.009
   * - ``u_hist3_0.u_macro``
     - 56
     - 0.004
   * - ``u_hist3_1.u_macro``
     - 24
     - 0.001

.. list-table:: The same cells by memory pin group
   :header-rows: 1

   * - Pin group
     - Slice cells
     - Slice mW
     - Top cells
     - Top mW
   * - Address (``ADDR``)
     - 12
     - 0.001
     - 45
     - 0.040
   * - Data (``DIN``)
     - 35
     - 0.000
     - 260
     - 0.011
   * - Write enable and mask (``WEN``, ``BM``)
     - 2
     - 0.000
     - 3
     - 0.000
   * - Chip select and read enable (``MEN``, ``REN``)
     - 0
     - 0.000
     - 3
     - 0.000
   * - BIST inputs (``BIST_*``)
     - 21
     - 0.000
     - 15
     - 0.000
   * - Clock and ``DLY``
     - 0
     - 0.000
     - 0
     - 0.000
   * - All memories, each cell once
     - 70 of 276
     - 0.001
     - 323 of 1,871
     - 0.051

In the top, a further 141 delay and hold cells (0.077 mW) feed slice inputs,
76 of them into ``u_slice0`` and 65 into ``u_slice3``. None feed the two inner
slices. Of all delay and hold cells, 91 in the slice and 643 in the top are
plain buffers named ``hold<N>``. In the top, 115 ``dlygate`` cells carry the
names of other repair steps (``input``, ``output``, ``load_slew``, ``max_cap``,
``rebuffer``).

Where the power goes
--------------------

Registers and the clock network draw 44.4 mW of the 51.4 mW (86%). The
registers on an ungated clock alone draw 28.2 mW (55%): 861 in each slice
and 2,356 in the top. Each draws 4.7 to 5.0 uW on average, against 0.48 uW
for a slice register behind a clock gate. The gap suggests that most of it
comes with the running clock, but ``instances.tsv`` cannot split off the clock
pin's share. The clock network draws 14.6 mW (28%), and 14.3 mW of it is on
ungated branches. In the top, 602 ``sg13g2_buf_2`` draw 3.162 mW of the
5.229 mW, and switching makes up 3.143 mW of the network. In the slice, 103
``sg13g2_buf_8`` draw 1.319 mW of 2.346 mW. Combinational logic draws 5.4 mW
(11%), the memories 0.79 mW (1.5%) and every delay and hold cell together
0.72 mW (1.4%). Leakage is 0.090 mW (0.2%), although this is the hot corner.

The changes that would pay most, in order:

#. Clock gating for the registers that have none. The memory test
   (0.656 mW in each slice and 1.221 mW in the top, 3.8 mW together), the
   register file (1.466 mW), the histogram update units (6.1 mW) and the vector
   pipe (1.478 mW) hang on free-running clocks. How much a gate saves depends on
   how often its enable is high in the workload, and this was not measured. A
   gated branch also stops its share of the tree.
#. A leaner clock tree: fewer or smaller leaf drivers in the slice (its
   ``buf_8``), and a shorter top-level tree, where wire switching dominates.
#. Smaller cells where setup slack allows (+0.982 ns in the slice). This can
   reach at most the 5.4 mW of combinational logic, and most of those cells are
   already of size 1.
#. The delay and hold cells on memory inputs cost area and routing, not
   power: 0.001 mW per slice and 0.051 mW in the top. Leakage does not pay for
   any change.

Checks and limits
-----------------

The script exits with ``POWER BREAKDOWN FAIL`` and the reason in each of these
cases, each of which was tried once on a copy of pb1's folder or pb2's:

- ``instances.tsv`` cut in the middle of a line:
  ``instances.tsv:30220: line not understood`` (the cut line, ``hold4204`` and
  ``sg13g2_b``)
- ``instances.tsv`` cut after 30,000 lines: ``4724 instances of the DEF have
  no power``
- ``power_mw`` set to 7.95 in ``report.json``: ``the groups add up to 7.9037
  mW, the run's power_mw is 7.9500 mW``
- ``instances.tsv`` missing, the top's DEF given for the slice's run (``is not
  the DEF that the run ... read``), and the top without ``--block``
  (``swc_slice is a hardened block``)

With the cut file given as ``POWER_SLICE_RUN``, ``make power-breakdown`` stopped
with an error and wrote no table.

The branch for a whole run of the top, whose report says that each slice counts
with its own run, was tried only on a copy of pb2's report edited to carry r4's
note and 51.396 mW. The script gave the same table and passed. It has not been
run on a whole sign-off run, because none was made.

The groups rely on the cell names of the SG13G2 library and on the ``hold``
prefix of hold repair. The memories' power is whatever their Liberty tables
give (0.043 mW for each window SRAM and 0.056 mW for each histogram SRAM), and it
was not compared with other data. The clock pin's share of register power
cannot be separated out, because ``instances.tsv`` gives one figure per
instance. Glitches are left out, as in the sign-off check. The script does not check
that the slice's run is of the same slice layout that the top's run used,
because the two runs share no input file. You must run both on the same build.

To repeat the breakdown on new layouts, you run the two power checks and then
``make power-breakdown``. ``POWER_SLICE_RUN`` and ``POWER_TOP_RUN`` name the run
folders (by default ``build/signoff/swc_slice`` and ``build/signoff/swc_top``),
and the tables are written to ``build/power_breakdown``.

Release 1.3 layouts (pb3, pb4)
------------------------------

Runs pb3 and pb4 are ``make power-breakdown`` on the power checks of the whole
sign-off runs r6s and r6 (``runs/release_1_3.rst``), where the top counts each
slice at r6s's own figure.

.. list-table:: Workload power by group, mW (release 1.2 against release 1.3)
   :header-rows: 1

   * - Group
     - Slice, pb1
     - Slice, pb3
     - Top's own cells, pb2
     - Top's own cells, pb4
   * - Clock network
     - 2.346
     - 1.542
     - 5.229
     - 5.276
   * - Registers
     - 4.688
     - 4.636
     - 11.076
     - 11.069
   * - Combinational logic
     - 0.677
     - 0.682
     - 2.730
     - 2.609
   * - Delay and hold cells
     - 0.107
     - 0.053
     - 0.293
     - 0.513
   * - Memories
     - 0.085
     - 0.085
     - 0.452
     - 0.453
   * - Total
     - 7.904
     - 6.999
     - 19.781
     - 19.921

With the four slices the top draws 47.917 mW against 51.396 mW. The slice's
saving is in its clock network (0.80 mW, counted four times). The top's own cells
drew 0.14 mW more than in release 1.2: the SRAMs' own tree and the repair's
hold cells on the slices' inputs (457 cells, 0.333 mW, against 141) outweigh the
hold cells taken off the SRAM inputs.

Delay and hold cells whose output reaches a histogram SRAM input fell from 323
(pb2) to 11 (pb4). Those on a window SRAM input rose from 70 per slice
(pb1) to 87 (pb3), together 0.001 mW. The window memories keep the registers'
clock: a tree of their own in the slice (run pw5 in ``runs/slice_power.rst``)
cost more than their delay cells draw.

Release 1.4 (runs pb5 and pb6)
------------------------------

``make power-breakdown`` on r7s and r7. The slice is release 1.3's layout and
reads as pb3. The top's own cells draw 20.009 mW against 19.921 mW in pb4, and
the top with its slices 48.004 mW against 47.917 mW.

.. list-table:: The top's own cells, pb4 against pb6 (mW)
   :header-rows: 1

   * - Group
     - pb4
     - pb6
   * - Clock network
     - 5.276 (600 cells)
     - 5.426 (579)
   * - Registers
     - 11.069
     - 11.056
   * - Combinational logic
     - 2.609
     - 2.466
   * - Delay and hold cells
     - 0.513 (1,831 cells)
     - 0.607 (2,229)
   * - Memories
     - 0.453
     - 0.454
   * - Total
     - 19.921
     - 20.009

No delay or hold cell reaches a histogram SRAM input (11 in pb4). Those on the
slices' inputs rose from 457 (0.333 mW) to 588 (0.403 mW), and the clock network
drew 0.15 mW more, which was not traced. ``runs/slice_input_hold.rst`` follows
the slice inputs.
