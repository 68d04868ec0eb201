Flat timing on the sign-off parasitics (f6)
===========================================

``check-flat-timing`` times the top with the four slices flat, each mode
(``func``, ``slices_off``, ``scan_shift``) at the slow and the fast corner, one
session for each. Up to run f5 it read each level's ``6_final.spef`` from the
layout flow, one nominal set for both corners. The sign-off command extracts the
parasitics again with the kit's OpenRCX rules and the technology LEF's cut
resistances, and it writes one SPEF for each corner into the ``parasitics``
folder of its run. These files differ only in the capacitance unit of their
header, which carries the corner's scale::

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

These factors were read from the headers and from the extraction script that
the run leaves beside them. ``signoff help timing`` says only that the slow
corner takes the maximum RC and the fast corner the minimum. The resistance is
the same in all three files.

Change
------

At the final stage the check now reads the slow and fast SPEF of the sign-off
runs of both levels, ``build/signoff/swc_top`` and ``build/signoff/swc_slice``
by default (``make signoff`` writes them before it runs ``make checks``).
``CHECK_SIGNOFF_TOP`` and ``CHECK_SIGNOFF_SLICE`` name other runs. The check
stops with the run that you must make when a SPEF is missing or is older than
the level's ``6_final.odb``. ``check-skew`` reads the slow-corner files of the
same runs. A SPEF given by hand as ``CHECK_TOP_SPEF`` or ``CHECK_SLICE_SPEF``
serves both corners unscaled, which is how the flow's parasitics of f5 can still
be timed.

The timer applies the header's scale. The wire capacitance of the slice's
``clk`` net read 1.21 fF from the slow file, 1.08 fF from the typical file and
0.95 fF from the fast file.

Run f6
------

The layouts are the slice of run s7 and the top of run t22, as rebuilt from the
committed files. Each level's sign-off command ran with ``--only slack`` and ``-j 4``,
which gave the same figures as s7s and t22s2 (slice setup +0.880 ns and hold
+0.066 ns, top setup +0.138 ns and hold +0.074 ns). ``make checks`` then ran on
those two runs and passed every check. Flat timing (ns), f5 on the flow's
parasitics and f6 on the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup f5
     - Setup f6
     - Hold f5
     - Hold f6
   * - func, slices_off
     - slow
     - 0.190
     - 0.138
     - 0.211
     - 0.220
   * - func, slices_off
     - fast
     - 1.482
     - 1.460
     - 0.062
     - 0.066
   * - scan_shift
     - slow
     - 5.435
     - 5.282
     - 0.212
     - 0.221
   * - scan_shift
     - fast
     - 6.617
     - 6.683
     - 0.062
     - 0.066

Every total negative slack is 0. The worst paths are the ones that the sign-off
runs report for each level alone::

   func slow setup  u_regfile.hist_access_wdata[28] -> u_hist_update3.write_count[28]   0.138
                    (top's sign-off run: the same path, 0.1377)
   func fast hold   u_slice3/u_window.data_q[13] -> u_slice3/u_winmem0.u_macro           0.066
                    (slice's sign-off run: u_window.data_q[13] -> u_winmem0, 0.0657)

Flat setup on the flow's parasitics was 0.052 ns more optimistic at the slow
corner, and hold at the fast corner 0.004 ns more pessimistic. Skew at the slow
corner read 0.493 ns on ``clk`` over 8,990 registers and 0.071 ns on ``ctl_clk``,
against 0.484 ns and 0.079 ns in f5. On the same layouts the flow's parasitics,
given by hand, gave the f5 figures again.

The sign-off parasitics leave 271 drivers unannotated against 261 with the
flow's. The ten more are the AXI address and protection inputs that the top
never reads (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_arprot``,
``axi_awprot``), which have no load. The rest are the histogram SRAMs'
unconnected read data pins, one net in each slice (``_22009_``) and one top
buffer.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Seen
   * - No sign-off run (``make checks``)
     - ``checks: no sign-off parasitics build/signoff/swc_top/parasitics/slow_1p08V_125C.spef``,
       then the run to make; flat timing and skew fail, ``checks: FAIL``
   * - A top run without its fast SPEF
     - the same stop, for ``fast_1p32V_m40C.spef``
   * - The top's slow SPEF cut in half
     - ``STA-1670`` syntax error; the three slow sessions give no result line
       and the check fails
   * - The slice rebuilt after its sign-off run
     - ``slow_1p08V_125C.spef is older than .../6_final.odb``, and the check stops

What was not run
----------------

No whole sign-off run and no ``make signoff`` from a clean tree were made with
this change, only the slack checks of each level. The typical corner is not
timed flat. The check reads its netlists from the routed databases, not the
sign-off run's ``layout/final.v``, so it relies on the two agreeing in net
names. That held on these layouts, since no driver was partly annotated.
