Slice workload power (pw1 to pw8)
=================================

The sign-off power check runs the bench's workload on the final netlist of the
slice at the slow corner and gives one figure, ``power_mw``. The top counts each
of its four slices at that figure, so a saving in the slice counts four times in
the top's 51.4 mW. These runs lowered the slice from 7.904 mW to 6.999 mW with
the RTL, the bench, the outline, the pins and their order unchanged. Only the
clock tree settings and the hold margins of the layout changed, so the slice's
timing views change and the top's floorplan stands.

Release 1.3 takes pw8's settings, with the tree builder's bound on skew given
among the router's own options. The first top built for the release took pw3's
settings (runs r5s and r5 in ``runs/release_1_3.rst``).

Each layout was built with ``make final-slice views-slice``, and checked with::

   signoff run signoff/swc_slice.toml --only power -j 4 --out <folder>
   signoff run signoff/swc_slice.toml --only slack,electrical -j 8 --out <folder>

The groups below come from the power breakdown by group
(``scripts/power_breakdown.py``), run on each power run with the DEF that it
read.

.. list-table:: Sign-off runs (power in mW, slack in ns)
   :header-rows: 1

   * - Run
     - Commit
     - Power
     - Clock network
     - Registers
     - Logic
     - Delay and hold cells
     - Setup
     - Hold
   * - pw1, release 1.2
     - ``716ebec``
     - 7.904
     - 2.346 (524 cells)
     - 4.688
     - 0.677
     - 0.107 (276 cells)
     - +0.982
     - +0.037
   * - pw2, clock tree
     - ``f5096b5``
     - 7.213
     - 1.679 (598)
     - 4.660
     - 0.680
     - 0.107 (276)
     - +0.960
     - +0.049
   * - pw3, hold margins
     - ``6c6a205``
     - 7.154
     - 1.680 (598)
     - 4.659
     - 0.684
     - 0.045 (251)
     - +0.971
     - +0.043
   * - pw4, leaf slew
     - ``531787c``
     - 6.999
     - 1.560 (436)
     - 4.632
     - 0.684
     - 0.037 (217)
     - +0.955
     - +0.046
   * - pw8, slew as a limit
     - ``8b8b9b6``
     - 6.999
     - 1.542 (468)
     - 4.636
     - 0.682
     - 0.053 (265)
     - +0.975
     - +0.047

The memories take 0.085 mW in every run and leakage 0.015 mW. Setup and hold
are the worst over both modes and the three corners. Electrical passed in every
run.

Where the power goes (pw1)
--------------------------

Run pw1 ran the power check again on the release 1.2 layout and gave 7.904 mW,
r4s's figure. The registers take 59% of it, nearly all in their clock pins, and
are fixed by the RTL: 861 registers on the ungated clock take 4.28 mW. The clock
network comes next with 2.35 mW, of which the ungated tree is 2.28 mW. Its 490
buffers stood up to 16 levels deep, because the run of buffers down from the
north pin was cut every 160 um, and its leaves, mostly ``sg13g2_buf_8`` and
``sg13g2_buf_4``, drove about five registers each, sized for the libraries' own
slew of 84 ps. The flops' clock pin power hardly changes with slew (0.0089 pJ at 19 ps
and 0.0085 pJ at 330 ps in the slow Liberty), so a slower leaf edge costs the
registers nothing.

The 276 hold cells take 0.107 mW. The breakdown finds 70 of them in chains that
feed the window memories' inputs, at 0.001 mW, since those inputs change only on
a memory access. By their fan-out, 99 hold cells end at memory inputs (2.7 uW),
7 at outputs and 169 at register data pins (0.105 mW). The last lie on paths from
the sample and vector inputs to their first registers, which change on about
half the cycles. In a tree trial before hold repair, 159 such ends met hold by
0.035 to 0.1 ns and were padded to the flow's margin of 0.1 ns. At sign-off the
memory inputs set the hold slack (+0.037 ns) and had lost up to 0.063 ns against
the flow's estimate, while the ports read +0.082 ns and had lost about 0.02 ns.

So the clock tree was the first target, then the hold cells at the ports. The
memories' own hold cells pay almost nothing in the workload, so a clock tree of
the memories' own (pw5) could gain little.

Clock tree trials on the placement
----------------------------------

The tree stage was run alone on the release placement with other settings
(``do-4_1_cts`` into a scratch folder). The power was estimated on placement
parasitics with pw1's activity where instance names match and the clock's own
activity on new clock cells, and the register arrivals were timed at slow with
the derates. The estimate follows the clock network only: it gives new hold cells
a default activity, so their power reads high.

.. list-table:: Tree trials (latency and register spread at slow, ns)
   :header-rows: 1

   * - Settings against release 1.2
     - Clock buffers
     - Latency (builder)
     - Register spread
     - Clock network, estimate (mW)
   * - none (release 1.2)
     - 490
     - 0.97 to 1.17
     - 0.212
     - 2.44
   * - slew 0.15 ns
     - 477
     - 1.70 to 1.87
     -
     - 1.75
   * - buffers 300 um apart
     - 442
     - 0.88 to 1.12
     - 0.202
     - 2.04
   * - buffers 450 um apart
     - 1,487
     - 0.83 to 0.98
     -
     - 2.91
   * - 300 um, slew 0.10 ns, clusters 80 um
     - 368
     - 0.98 to 1.19
     - 0.195
     - 1.75
   * - and ``sg13g2_buf_2`` leaves (pw2)
     - 564
     - 0.81 to 1.04
     - 0.188
     - 1.75
   * - and slew 0.13 ns
     - 461
     - 0.82 to 1.02
     - 0.176
     - 1.68
   * - and slew 0.16 ns (pw4)
     - 402
     - 0.90 to 1.04
     - 0.194
     - 1.63

A slower leaf alone made every level slower and put 0.7 ns on the latency. A
longer run between buffers took the depth from 11-16 to 6-7 levels, but at 450
um the builder filled the tree with over a thousand buffers, and at 250 um its
latency rose to 1.26-1.50 ns. The builder's result moves by tenths of a
nanosecond and a tenth of a milliwatt from one setting to the next, so each
setting was judged by its routed sign-off run.

pw2: clock tree settings
------------------------

Leaves of ``sg13g2_buf_2`` at a 0.1 ns slew, clusters up to 80 um across and
buffers up to 300 um apart cut the clock network from 2.346 to 1.679 mW, and the
slice from 7.904 to 7.213 mW. Its slow view put the registers 0.744 to 0.986 ns
behind the clock pin, a spread of 0.243 ns against release 1.2's 0.233 ns, and
over the spread that the top's flat skew was planned with.

pw3: hold margins
-----------------

Hold is now repaired to 0.05 ns at every end but the window memories' inputs,
whose clock pins take a hold uncertainty of 0.1 ns in the flow, so that those
inputs keep the margin of 0.1 ns (``flow/scripts/cts_repair.tcl``). The flow's
later stages read the pins' uncertainty back from its own constraints, and
sign-off reads only the committed constraints. The hold cells fell from 0.107 to
0.045 mW, mostly because the sample inputs' delay cells (``dlygate4sd1``, 133 in
pw2) gave way to 7 of them and more ``buf_1``. At sign-off the sample inputs
read +0.043 ns of hold, against +0.082 ns in pw1, and the memory inputs +0.112
ns. The spread in the slow view was 0.249 ns.

pw4: leaf slew
--------------

A leaf slew of 0.16 ns at slow cut the clock network to 1.560 mW and the slice
to 6.999 mW. The clock slew at typical is 98 ps (limit 150 ps), at a spare flop,
and the ``clocks`` check passed: skew 0.126 ns, port skew 0.060 ns. The slow view
puts the registers 0.836 to 0.996 ns behind the clock pin, a spread of 0.160 ns.
A slew of 0.2 ns would leave too little of the typical limit once the spare flops
join the leaves, so it was not tried.

The layout also passed ``ir`` (0.073%), ``drc``, ``lvs``, ``antenna``,
``routing``, ``equiv``, ``rtl``, ``gatesim``, ``crossings`` and the checks of
placement, structure, grid, constraints, exceptions, macros, size, corners and
parasitics, as well as ``make spare-check-slice`` (288 spares) and ``make
scan-check-routed-slice`` (chains of 850 and 851 flops).

pw8: the leaf slew as a clock path limit
----------------------------------------

pw2 to pw4 gave the slew aim to the tree builder by an option that OpenROAD's
own builder lacks. pw8 sets it as the clock path's slew limit instead
(``set_max_transition 0.16 -clock_path`` in ``flow/scripts/slice_pre_cts.tcl``,
from ``CTS_LEAF_SLEW``), which the builder takes as its aim up to twice the
libraries' own slew, 123 ps at slow. The flow's later stages keep the limit in
their constraints, and sign-off reads only the committed constraints. pw8 is
the slice of this branch.

The power is that of pw4 (6.9989 against 6.9992 mW). Setup is +0.975 ns and hold
+0.047 ns. The ``clocks`` check passed with a slew of 92 ps at typical, a skew of
0.120 ns and a port skew of 0.072 ns. Global routing's hold repair added 57
buffers against 25 in pw4, so the hold cells take 0.053 mW. Of the 265, 87 feed
memory inputs, at 0.001 mW (70 in pw1).

The layout passed the same checks as pw4, with a static drop of 0.085%, and
``make spare-check-slice`` and ``make scan-check-routed-slice``.

.. list-table:: Insertion delay from the clock pin to the registers, by the timing views (ns, min to max)
   :header-rows: 1

   * - Corner, clock pin slew
     - Release 1.2
     - pw8
     - Change of min / max
   * - Slow, 0 ns
     - 0.932 to 1.166
     - 0.832 to 0.984
     - -0.101 / -0.181
   * - Slow, 0.097 ns
     - 0.972 to 1.206
     - 0.887 to 1.040
     - -0.085 / -0.166
   * - Typical, 0 ns
     - 0.608 to 0.762
     - 0.543 to 0.638
     - -0.065 / -0.124
   * - Fast, 0 ns
     - 0.428 to 0.535
     - 0.383 to 0.443
     - -0.045 / -0.092
   * - Fast, 0.097 ns
     - 0.451 to 0.557
     - 0.421 to 0.481
     - -0.030 / -0.077

The spread of the registers in the slow view narrows from 0.233 to 0.153 ns, and
at fast from 0.107 to 0.060 ns. The top balances its own tree against these
views, so it needs a new tree and flat timing run with pw8's views.

What did not pay
----------------

pw5, a clock tree of the window memories' own. The memories' four clock pins were
moved to a root buffer of their own before the tree was built, and after it the
root's input was moved up the launching registers' clock path to the tap nearest
a planned offset of 0.55 ns ahead of them at the fast corner. Even on the clock
port the memories came only 0.32 to 0.39 ns ahead, since the whole tree takes
about 0.45 ns at fast. At the tree stage the hold cells whose fan-out ends at
memory inputs fell from 105 to 10 with the settings of the 300 um trial at a 0.1
ns slew, and from 107 to 16 with pw4's. The ``sg13g2_buf_16`` root, driving about
900 um of wire to both memories, took about 45 uW in the estimate, against the 1
to 3 uW that the hold cells it replaces take in the workload, and the builder's
largest slew at a sink rose from 140 to 169 ps at slow. The memory clocks would
also arrive at 0.24 ns at slow, 0.7 ns ahead of every register. The slice keeps
its memories on the register tree.

The tree builder hung the new root on one of its own leaves, so its input no
longer lay on the launching registers' path, and it split the root into two
copies, one per memory, of which only the named one moved. The root and its net
had to be kept from the builder and freed again before the move. The arrival of a
net between two inverters has no rising edge, and such nets had to be left out of
the taps.

pw6, power recovery. ``repair_timing -recover_power 100`` after hold repair at the
tree stage resized 126 cells (45 up, 81 down), rebuilt 80 cones of logic and took
setup from +0.85 to +0.63 ns, for no change in the estimate (5.7351 against
5.7352 mW). The logic is mostly of the smallest sizes already.

pw7, no ``sg13g2_buf_16`` in the tree. With the buffer list left without it, the
estimate of the clock network fell by another 0.13 mW (1.51 against 1.63 mW), but
the latency rose to 1.28 to 1.43 ns and the register spread to 0.237 ns. Setting
the tree buffers to ``sg13g2_buf_8`` (``-tree_buf``) gave 1.82 mW. With 200 um
between buffers the latency was 1.71 to 1.84 ns. The latency would move the top's tree by
about 0.3 ns, as the spare flops once did (``spare_cells.rst``), so this was left
alone.

Not checked
-----------

No whole sign-off run was made. The checks on the sources alone (``lock``,
``design``, ``bench``, ``coverage``, ``mutants``) were not run, since no source
changed, nor ``record``. The top was not rebuilt with pw8's views, so its flat
timing and skew over both levels with the new slices, and its own power, are not
known. ``-max_skew`` in the slice's tree settings, which release 1.2 already had,
is another option that OpenROAD's builder lacks, and it was left as it was.
