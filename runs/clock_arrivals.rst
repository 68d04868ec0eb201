Clock arrivals of the r1 layouts
================================

Run ca1 measured the clock insertion delay that the integration notes give, with
``make clock-arrivals`` at commit ``5ff5307``. It read the final netlists of run
r1 (``build/checks/final/netlist``) and the parasitics of r1's sign-off runs of
both levels (``build/signoff/swc_top/parasitics`` and
``build/signoff/swc_slice/parasitics``) at the slow, typical and fast corners,
timed the flat design in ``func`` with propagated clocks, and read the rising
edge at every register and memory clock pin. Each pin counts at the middle of its
early and late arrival, so the derates (0.95 and 1.05) and the source latency of
``ctl_clk`` (-0.25 to +0.25 ns) drop out. Clock gates are left out. The netlists
and parasitics were taken as they lay, so make was called with ``-o`` on each of
them, because the build's content stamps would otherwise have rebuilt both levels.

.. list-table:: Clock arrival, run ca1 (ns, earliest / mean / latest)
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - registers, flat
     - 8,990
     - 2.676 / 2.869 / 3.151
     - 1.671 / 1.830 / 2.018
     - 1.117 / 1.251 / 1.377
   * - ``clk``
     - memories, flat
     - 24
     - 2.578 / 2.792 / 2.982
     - 1.639 / 1.792 / 1.913
     - 1.122 / 1.234 / 1.321
   * - ``clk``
     - registers, top alone
     - 2,186
     - 2.676 / 3.041 / 3.151
     - 1.671 / 1.954 / 2.018
     - 1.117 / 1.339 / 1.377
   * - ``clk``
     - memories, top alone
     - 16
     - 2.824 / 2.885 / 2.982
     - 1.820 / 1.859 / 1.913
     - 1.255 / 1.282 / 1.321
   * - ``ctl_clk``
     - registers, flat and top alone
     - 154
     - 2.895 / 2.926 / 3.015
     - 1.802 / 1.820 / 1.872
     - 1.214 / 1.225 / 1.254

No clock pin was left without an arrival, and no memory is on ``ctl_clk``. At the
slow corner the earliest ``clk`` register is ``isolate_south[2]`` and the latest
``u_hist_update2.stored_word[26]``, the earliest memory ``u_slice2/u_winmem1`` and
the latest ``u_hist2_1``.

The mean over the top's own ``clk`` registers agrees with the reference pin of
the hand-off constraints, ``u_mbist.dout_q[28]``, which a session of the same
set-up puts at 2.886 ns early and 3.190 ns late (3.038 ns midway).
``ctl_clk``'s reference, ``u_bridge.held_wdata[24]``, lies at 2.53 and 3.32 ns in
the hand-off's header, 2.925 ns midway against a mean of 2.926 ns. Over the
slices' registers too the ``clk`` mean lies 0.172 ns earlier than over the top's
own.

The target was seen to fail twice on bad inputs. With ``CHECK_CLOCKS=ideal`` it
printed the table and then::

   clock-arrivals: clocks are ideal: no clock tree to measure
   clock-arrivals: FAIL

With the top's typical SPEF given as the slice's, the typical session stopped
with an error on reading it under a slice, and the target failed with
``typ.log: the session did not finish`` and one line for every group missing at
that corner.

Note that with ``CHECK_CLOCKS=ideal`` the sessions still gave arrivals of 2.2 to
3.0 ns at the slow corner instead of zero. That was not looked into, since the
target refuses ideal clocks.

Run ca2 made the same measurement on the final layouts of release 1.1 (run r2's
top, whose ECO changed one data-path inverter and no clock cell, and r3's slice
sign-off parasitics), and every figure of the table above came out the same.

Release 1.4's layout (run ca3, on the parasitics of runs r7s and r7) gives the
table that the integration notes now carry. Against release 1.3's run of the same
name (ca2 in ``runs/release_1_3.rst``) the mean over the top's own ``clk``
registers came 0.093 ns later at the fast corner (1.270 against 1.177 ns) and
0.140 ns later at the slow one, and the histogram SRAM pins 0.16 ns later at the
fast corner, with their tap moved from the trunk's first stage to its fifth.
