Release 1.3: workload power recovery (pt1, cg1, cg2, ct1 to ct5, rp1, r5s to e1, r6s to q2)
===========================================================================================

Release 1.3 lowers the workload power of both levels with the RTL, the bench
and both outlines unchanged. The breakdown of release 1.2 (runs pb1 and pb2,
``runs/power_breakdown.rst``) put 86% of the 51.4 mW in the registers and the
clock trees, 0.29 mW in the top's delay and hold cells and 0.05 mW in those on
the histogram SRAMs' inputs. The changes were chosen from it:

- The slice's clock tree, 2.35 mW of its 7.90 mW and counted four times in the
  top, was built from ``sg13g2_buf_8`` stages every 160 um (16 levels on the run
  down from the north pin). It now has ``sg13g2_buf_2`` leaves with a 0.16 ns
  slew aim, clusters up to 80 um across and buffers up to 300 um apart, and the
  slice's hold repair aims at 0.05 ns with 0.1 ns kept at the window memories'
  inputs (runs pw2 to pw8, ``runs/slice_power.rst``).
- The histogram SRAMs' clock pins take a tree of their own, tapped from the
  trunk so that they lead their launching registers by 0.55 ns at the fast
  corner. This is the plan's revision after release 1.2. It takes the delay
  cells off the SRAM inputs, though the breakdown showed they drew little power.
- Synthesized clock gating, cluster sizes and buffer spacing of the top's tree,
  and power recovery by the resizer were tried and not taken (below).

Attempts that were not taken
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - pt1
     - the top on the SRAMs' own clock tree with release 1.2's slice, ``signoff
       run signoff/swc_top.toml --only power`` (commit ``dadf513``)
     - the top's own cells 19.660 mW against 19.781 mW in pb2; setup +0.083 ns
       and hold +0.051 ns by ``--only slack`` before the timing ECO, which then
       found nothing to do. Taken, with the new slice, as r5.
   * - cg1
     - the slice with synthesis gating register enables on ``sg13g2_slgcp_1``
       (37 gates for 148 bits: each pin's extreme codes, the memory test's
       address and the base register), the gates' test enable on ``scan_en``
       (commit ``31c7cb5``)
     - 7.485 mW against 7.904 mW, setup +0.851 ns, hold +0.084 ns; the slice's
       equivalence proof passed. The scan chain check failed first on the
       gates' test enables, which it expected on ``test_mode`` alone.
   * - cg2
     - cg1's gating together with pw3's clock tree
     - 7.203 mW against 7.154 mW for pw3 alone: the gates and the trees behind
       them cost more in the lighter tree (clock network 1.864 mW) than the
       registers saved (4.541 mW against 4.688 mW). The gating was taken out
       again.
   * - ct1 to ct3
     - the top's tree alone (``do-4_1_cts``, no repair) with sink clusters of at
       most 60, 100 and 150 um
     - 560, 368 and 395 clock buffers; the clock group of the router's power
       report (default activity, placement parasitics) 4.34, 4.29 and 4.39 mW.
       The top's leaves are ``sg13g2_buf_2`` already, and its tree's power is in
       its wires and the registers' clock pins, so no setting was taken.
   * - ct4, ct5
     - the top's tree with pw2's slice settings (``sg13g2_buf_2`` leaves at a
       0.1 ns slew, buffers up to 300 um apart) at 60 and 80 um clusters
     - 625 and 629 buffers, 27 and 29 levels, clock group 4.35 and 4.34 mW.
       Not taken.
   * - rp1
     - ``repair_timing -recover_power 100 -setup_margin 0.3`` on pt1's tree
       stage
     - 3,451 cells resized (2,965 down), the combinational group unchanged at
       6.07 mW. Not taken.

First base (r5s to e1)
----------------------

The first base took pw3's slice settings (commit ``6c6a205``) and the SRAMs' own
clock tree. Its runs decided three changes.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r5s, rr5s
     - the slice at pw3's settings, whole with ``--record``, then ``--release``
     - SIGNOFF PASS (29 checks), 7.154 mW, setup +0.971 ns, hold +0.043 ns, IR
       0.071%; ``--release`` SIGNOFF PASS (30 checks)
   * - c5a
     - ``make checks`` on the first routed top (commit ``c734175``), the strip's
       subtree on the tap of least estimated skew
     - FAIL on flat skew alone: 0.601 ns between ``isolate_south[2]`` in the
       strip (2.559 ns) and ``u_hist_update1.update_set[3]`` in the band (3.160
       ns). At the tree stage the check had read 0.201 ns: routing delayed the
       band's latest registers by 0.63 ns against the estimate and the strip's
       by 0.11 ns. The strip's subtree now takes the latest trunk tap that keeps
       the estimated flat skew within 0.45 ns.
   * - r5, c5
     - the top rebuilt with that rule (commit ``ee3de47``), a whole run stopped
       after 22 checks (slack, electrical, power, IR, LVS and gatesim among them
       passed), and ``make checks``
     - flat skew 0.519 ns and the other checks passed; the top's own cells drew
       20.234 mW in the power check, 48.85 mW with the four slices at 7.154 mW,
       over the 48.8 mW goal. The release therefore took pw8's slice.
   * - r5v, c5v
     - revision 2 made on r5's top, a whole run stopped after 24 checks, and
       ``make checks-rev2``
     - slack FAIL by 5.151 ns at ``u_regfile.response_rdata[4]`` and slew and
       capacitance FAIL on two spare NAND gates (480 and 425 fF against 300 fF).
       On this base the read-data registers of bits 1 and 4 stood 1.4 and 2.2 mm
       west of the register file, and the ECO took its gates within 400 um of
       the register file. The base was not taken.
   * - e1
     - the ECO on r5's top with its gates on data pins beside their registers
       and long patch nets repeated (commit ``693df68``)
     - the gates stood beside the registers, but only 1 of 4 repeaters for the
       2,062 um net found a free spare near its place. The router's estimate
       read -0.40 ns of setup (-5.75 ns while repeaters were taken from any
       distance, which led a wire to the east end and back). Revision 2 on a
       base whose read-data registers stand far from the register file needs
       more spare buffers along the way. The stage was not routed further.

Release base (r6s to q2)
------------------------

The release takes pw8's slice (commit ``c015e9d``), the top on the SRAMs' own
clock tree with the strip's budget rule, and the functional ECO that puts a gate
on a register's data pin beside that register and repeats long patch nets
(commit ``693df68``). On this top the read-data registers stand beside the
register file, and revision 2 took 43 spares and rerouted 94 nets, none of them
repeated. The whole runs ran side by side on 15 cores: r6 beside r6v, and both
beside the slice's release run, the project's checks and the clone build.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r6s, rr6s
     - ``signoff run signoff/swc_slice.toml --record``, then ``--release``
     - SIGNOFF PASS (29 checks): 6.999 mW, setup +0.975 ns, hold +0.047 ns, IR
       0.085%, skew 0.120 ns; ``--release`` SIGNOFF PASS (30 checks)
   * - r6
     - ``signoff run signoff/swc_top.toml --record``
     - SIGNOFF OPEN, 30 checks passed, the die area goal open and the power goal
       met at 47.917 mW (the slices at 6.999 mW each); setup +0.059 ns, hold
       +0.094 ns, IR 0.64% on the worst rail, cell area 309,878 um2 (40.1% of the
       top's own area without the spares); DRC with the extra rules ended after
       9,844 s
   * - r6v
     - ``signoff run signoff/swc_top_rev2.toml --record``
     - SIGNOFF OPEN, 30 checks passed (frozen, equiv, rtl, bench with 15 runs,
       gatesim with 22, slack, electrical, DRC after 9,675 s and LVS among them),
       the die area goal open; ``cells_added``, ``cells_removed``,
       ``cells_resized`` and ``cells_moved`` 0, 110 nets rerouted; setup +0.056
       ns, hold +0.094 ns, 47.892 mW
   * - rr6
     - the top with ``--release``
     - SIGNOFF FAIL on the die area goal alone, since a release allows no open
       item; 31 checks passed, the power goal and the record check (21 of 21)
       among them; DRC without the extra rules, which a release leaves out at
       this size
   * - c6
     - ``make checks``
     - PASS: scan shift through all 11 chains (850 and 851 flops in each slice
       chain, 1,093, 1,093 and 154 in the top), both four-state runs, flat
       setup +0.058 ns and hold +0.065 ns at the fast corner, flat skew 0.473 ns
       on ``clk`` and 0.065 ns on ``ctl_clk``
   * - c6v
     - ``make checks-rev2``
     - PASS: flat setup +0.055 ns, hold +0.065 ns, skew 0.477 ns
   * - h6
     - ``make handoff``
     - 21 files written, all 11 checks passed
   * - ca2
     - ``make clock-arrivals``
     - the integration notes' clock arrival table, now with every memory
       clock pin (48 flat, 32 in the top)
   * - q2
     - a clone of ``693df68`` in a new folder, ``make final-slice finish-top
       eco-top`` from an empty build folder
     - 2,003 s beside the sign-off runs; the slice's DEF and GDS and the top's
       base and revision 2 DEF and GDS equal the working tree's byte for byte

Flat timing of the top with its slices on the sign-off parasitics (run c6), with
the new report of the SRAM data inputs:

.. code-block:: text

   mode        corner    setup WNS  setup TNS   hold WNS   hold TNS
   func        slow          0.058      0.000      0.239      0.000
   func        fast          1.508      0.000      0.065      0.000
   slices_off  slow          0.058      0.000      0.239      0.000
   slices_off  fast          1.854      0.000      0.065      0.000
   scan_shift  slow          4.972      0.000      0.239      0.000
   scan_shift  fast          6.595      0.000      0.065      0.000
   SRAM data inputs, worst slack
   mode        corner  memories     timed  hold WNS  setup WNS  worst hold at
   func        slow    histogram      832     1.006      0.058  u_hist3_1.u_macro/B_DIN[22]
   func        slow    window        1712     0.272      1.583  u_slice0/u_winmem1.u_macro/A_BIST_DIN[33]
   func        fast    histogram      832     0.351      4.555  u_hist1_0.u_macro/B_DIN[23]
   func        fast    window        1712     0.093      5.007  u_slice0/u_winmem0.u_macro/A_DIN[46]

The modes ``slices_off`` and ``scan_shift`` give the same hold figures at the
SRAM inputs. The histogram SRAMs' setup is now the top's latest path at the slow
corner, as the plan expected. All 32 histogram SRAM clock pins lead their
launching registers by 0.645 to 0.687 ns at the fast corner (0.55 ns planned) and
1.645 to 1.788 ns at the slow one, and the skew check lists each of them.

The skew check's new parts were seen to fail on bad inputs: asked for 33 SRAM
clock pins it failed with "32 SRAM clock pins reported, 33 expected"; with one
macro's lines cut from the fast log it failed on each of its four pins; and with
a limit of 0.15 ns on the tree-stage logs it failed on the skew. The flat timing
summary failed with a session's SRAM line cut, and with a hold slack set to
-0.010 ns at an SRAM input.
