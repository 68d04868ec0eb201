Spare cells in both levels (sp1 to sp3)
=======================================

Both levels now carry groups of spare cells for a late fix in the metal layers.
``flow/scripts/spare_cells.tcl`` adds them after global placement, in the slice
before the scan stitching and in the top after the strip and clamp cells, and
the stock detailed placement legalizes them. Each group holds a two-input NAND
and NOR, two inverters, an AND-OR and an OR-AND gate, a 2:1 multiplexer, a
buffer, two scan flops with reset and four tie cells (the specification,
section *Floorplan*, gives the mix and the reasons). The groups of a unit or a
column stand at the cell of each share of it that lies nearest the share's
median point.

.. list-table:: Spares of run sp3
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Flops
     - Share of the placed cells
   * - ``swc_slice``
     - 18 (``regs0``, ``regs1``, ``pin0_0`` to ``pin7_1``)
     - 252
     - 36
     - 1.70% of 14,789
   * - ``swc_top``
     - 19 (``regfile0`` to ``regfile3``, ``mbist0``, ``mbist1``,
       ``power_seq0``, ``column0_0`` to ``column3_2``)
     - 266
     - 38
     - 1.85% of 14,377

Spare flops and the clock tree (sp1)
------------------------------------

In run sp1 the spare flops were clocked from ``clk`` before the tree was built,
so that the builder would take them as sinks. The slice came out clean (its
sign-off checks slack, electrical, routing, antenna, placement, structure
and clocks passed, setup +0.878 ns, hold +0.051 ns), but its insertion delay rose by half a nanosecond, and the top's
timing ECO stopped:

.. code-block:: text

   slice tree, base:  Latency 1016.5 - 1263.9 ps, skew 247.4 ps
   slice tree, sp1:   Latency 1564.2 - 1810.2 ps, skew 246.1 ps
   ECO_ENDPOINTS mode=func corner=slow setup_below=250 hold_below=2 watched=0 setup_wns=-0.335 hold_wns=-0.034
   ECO_ENDPOINTS mode=func corner=fast setup_below=0 hold_below=60 watched=396 setup_wns=1.350 hold_wns=-0.072
   Error: top_eco.tcl, 43 top_eco: hold at u_vector_pipe.input_set[8]$_DFF_P_/D in func at fast is -0.0716 ns, under 0.02 ns

The top's own slack run in the ECO stage also missed setup by 0.9 ps
(``u_bridge.held_address[9]`` to ``u_regfile.slice_reg_addr[43]``). The top's
tree had followed the slices' insertion delay up (latest register 2.73 to
3.38 ns), and the flat miss at ``scan_out[4]`` went from -0.016 ns before the
ECO of release 1.1 to -0.335 ns.

The tree builder was then run alone on sp1's slice placement (run sp1x, same
settings as the flow), with some spare flops taken off the clock:

.. list-table::
   :header-rows: 1

   * - Spare flops among the sinks
     - Insertion delay (ps)
   * - all 36
     - 1,564 to 1,810
   * - none
     - 1,226 to 1,396
   * - all but the 16 of the lower pin column groups
     - 1,730 to 1,939
   * - all but the 4 at the register bus
     - 1,381 to 1,632
   * - all but the 2 of ``pin3_0``
     - 915 to 1,170

The builder's result moves by several tenths of a nanosecond with a few sinks,
so no spare count or place could be relied on. The spare flops therefore leave
the clock before the tree is built (``flow/scripts/spare_clocks.tcl`` in the
pre-tree hooks) and join the nearest leaf of the ungated ``clk`` tree, with room
below the fanout limit, right after it (in the post-tree repair scripts, before
the repair). The tree itself is then the one the builder makes without them.

Run sp2 did so, and the top's ECO found nothing to do (flat setup +0.100 ns,
hold +0.035 ns before it). The slice's own sign-off, however, gave a clock skew
of 0.471 ns against 0.193 ns in r2: the two flops of ``pin1_0`` had joined a
leaf that drives four clock gates, which the builder clocks early, and took
their clock at 1.031 ns while every other register lay between 1.384 and
1.526 ns. A leaf must now drive scan flops alone (run sp3).

Result (sp3)
------------

.. list-table:: Cells, area and timing against release 1.1 (r2)
   :header-rows: 1

   * - Figure
     - Slice r2
     - Slice sp3
     - Top r2
     - Top sp3
   * - Cells in the final DEF, fill left out
     - 14,921
     - 15,098 (252 spares)
     - 19,497
     - 19,932 (266 spares)
   * - Cell area, sign-off (um2)
     - 230,797
     - 234,598
     - 310,094
     - 315,372
   * - Utilization without and with the spares
     - 53.9%
     - 53.8%, 54.7%
     - 40.6%
     - 40.7%, 41.3%
   * - Setup slack, sign-off (ns)
     - +0.880
     - +0.860
     - +0.126
     - +0.072
   * - Hold slack, sign-off (ns)
     - +0.066
     - +0.058
     - +0.076
     - +0.077
   * - Clock skew, own sign-off (ns)
     - 0.193
     - 0.144
     -
     -
   * - Flat setup and hold before the ECO (ns)
     -
     -
     - -0.016, +0.043
     - +0.066, +0.037

Utilization is the sign-off cell area over the free core area that
``scripts/check_targets.tcl`` counts (428,558 um2 in the slice, 764,528 um2 in
the top), the 4,082 and 4,309 um2 of spares left out or in.

The slice's tree, built without the spare flops, came out at 1.226 to 1.396 ns,
as in sp1x, and every spare flop's clock lies inside the other registers' range
(1.397 to 1.514 ns against 1.386 to 1.537 ns at the slow corner, on the sign-off
extraction). The top's timing ECO found no endpoint below its margins and made
no change. The same seven sign-off checks passed on both levels (``signoff
run signoff/swc_slice.toml --only slack,electrical,routing,antenna,placement,structure,clocks
--out build/signoff_slice_only``, and the same for the top into
``build/signoff_top_only``). The slice's chains keep 850 and 851 flops and the
top's 1,093, 1,093 and 154.

The register file's groups, with the other groups within 100 um of its cells,
from the final DEF (centre of each group, distance to the nearest
``u_regfile`` cell, ``u_regfile`` cells within 100 um):

.. list-table::
   :header-rows: 1

   * - Group
     - Centre (um)
     - Nearest (um)
     - Cells within 100 um
   * - ``regfile0``
     - 1,762.0, 446.6
     - 22.5
     - 13
   * - ``regfile1``
     - 3,406.5, 474.7
     - 14.3
     - 78
   * - ``regfile2``
     - 3,701.6, 438.2
     - 7.8
     - 39
   * - ``regfile3``
     - 4,471.8, 423.1
     - 11.4
     - 25
   * - ``power_seq0``
     - 3,482.6, 551.9
     - 34.4
     - 25
   * - ``column2_0``
     - 3,514.4, 449.3
     - 32.1
     - 41

Around the densest part of the register file (x from 3,250 to 3,700 um),
``regfile1``, ``regfile2``, ``power_seq0`` and ``column2_0`` offer 32 gates and
8 flops within 300 um of each other.

Checks
------

``scripts/check_spares.py`` (``make spare-check-slice``, ``spare-check-top``,
run by ``final-slice`` and ``finish-top``) compares each level's final DEF with
the list that the spare script wrote after placement, and checks the tie cells,
the open outputs, the clock nets and the supply. It was seen to fail (run spc)
on a copy of sp1's final slice DEF with one spare flop taken out, one multiplexer
renamed to ``sg13g2_mux2_2`` and one inverter input taken off its net:

.. code-block:: text

   spares: 250 of them in build/spare_check_bad/swc_slice_bad.def
   spares: spare_regs0_flop1 (sg13g2_sdfrbpq_1) is missing
   spares: spare_pin0_0_mux2 is sg13g2_mux2_2, not sg13g2_mux2_1
   spares: spare_pin1_0_inv0/A is on no net, not tied low by a tie cell of spare_pin1_0
   SPARES FAIL

and, on the unchanged DEF with ``--supply VDD``, with ``the cells' VDD pins are
on VDD_SW, not VDD``. Both runs exited 1.

The project's checks on sp3, with the sign-off parasitics of the two ``--only``
runs (``make checks CHECK_SIGNOFF_TOP=build/signoff_top_only
CHECK_SIGNOFF_SLICE=build/signoff_slice_only``, one check at a time):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - pass, every chain
   * - ``check-reset-x``, ``check-isolation-x``
     - pass
   * - ``check-flat-timing``
     - pass: setup +0.066 ns (``func``, slow), hold +0.037 ns (``scan_shift``,
       fast)
   * - ``check-skew``
     - **fail**: 0.670 ns on ``clk`` against 0.6 ns (r2: 0.498 ns)

The skew is not the spares'. Its ends are ``isolate_south[3]`` in the pin strip
(2.889 ns), which hangs on the first trunk buffer, and
``u_regfile.slice_reg_wdata[22]`` in the band (3.558 ns). The slice's insertion
delay rose from 1.244 to 1.376 ns (mean at the slow corner) with the changed
placement, the band's tree followed it to stay balanced with the slices, and the
strip's registers did not. The top's own sign-off figure rose the same way
(clock skew 0.474 to 0.637 ns). This stays open.

Also run on sp3 and passing: ``make equiv-slice`` (the equivalence checker exited 0),
``check-slice``, ``floorplan-check-slice``, ``scan-check-slice``,
``scan-check-routed-slice``, ``diode-check-slice``, ``outline-check-slice``,
``early-slice`` (lock, exceptions, constrained, sdc), ``check-sync-resets``,
``scan-check-top`` (all 11 chains) and ``make timing-slice`` and
``timing-top`` in every mode (no setup miss at placement). ``floorplan-check-top``
fails on utilization (35.1% placed, without the spares), as it did before, and
``check-top`` fails on the scan port buffers' supply pins at placement, as it
does on r2's database. Not run: a whole sign-off of either level, and with it
the DRC, LVS, IR, power, gate-level, equivalence and record checks, and
``make handoff``.

The release build (k1 to k3)
----------------------------

The first trial of revision 2's change on sp3 (run x2 in
``runs/functional_eco.rst``) found the groups near the register file too thin:
its patch of 36 gates took 13 NOR and 11 NAND gates, one of each a group. Each
group now holds three NAND and three NOR gates and one flop (18 cells with four
tie-low and one tie-high cell). Runs k1 to k3 built the release's base from the
RTL with ``make final-slice finish-top``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - k1
     - three NAND and three NOR gates a group, five groups along the register
       file; the pin strip's registers on the third trunk buffer, since on the
       first they arrived 0.64 ns before the band's latest (sp3's skew miss)
     - slice built and signed off (PASS, with ``--record``), the same bytes in
       k2 and k3; the top's timing ECO sized an inverter, which the router then
       put one row lower, and the comparison with the start stopped the stage.
       A size is now kept only where the larger cell fits over fillers at its
       own origin. Flat skew 0.505 ns on the start's parasitics.
   * - k2
     - a stack of four groups at the register file's densest registers (79 of
       its 352 within 100 um), after revision 2's trials x3 to x8 on k1
     - the top's timing ECO stopped on flat hold at ``ps_set[1]``, -0.013 ns at
       the fast corner; the repair now asks the vector inputs for 0.05 ns more
       hold
   * - k3
     - the code and clamped scan outputs ask the repair for 0.25 ns more setup,
       since flat timing gave 164 of them up to 0.22 ns less than the top alone
       once the strip's clock came later (a try without it ended with
       ``tg_code[74]`` at -0.015 ns flat after the ECO's sizes)
     - the timing ECO found no endpoint under its margins and changed nothing;
       the spare check passed on both levels

In k3 the top holds 16 groups (288 cells, 16 flops), 2.01% of the cells at
global placement, and the slice 16 groups (288 cells, 16 flops), 1.95%. Placed
utilization without and with the spares is 51.5% and 52.3% in the slice and
34.9% and 35.3% in the top (``scripts/check_targets.tcl``).
