Release 1.2 sign-off (r4s, r4, r4v, rr3, rr4, c4, c4v, h4, q1)
==============================================================

Release 1.2 puts spare cells into both levels and makes register revision 2 from
the routed top by a metal-only ECO. The base layouts are those of runs k1 (slice)
and k3 (top) in ``runs/spare_cells.rst``; revision 2 is run x14 in
``runs/functional_eco.rst``. The sign-off runs were made with ``signoff`` 1.6d
from the project's root; their reports are in ``runs/signoff_*.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r4s
     - ``signoff run signoff/swc_slice.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.982 ns, hold +0.037 ns, IR 0.092%,
       7.90 mW
   * - rr3
     - the same slice with ``--release`` (before the top's spare stack was
       added, on the same DEF and GDS bytes)
     - SIGNOFF PASS, 30 checks
   * - r4
     - ``signoff run signoff/swc_top.toml --record``
     - SIGNOFF OPEN, 30 checks passed, the die area goal open; setup +0.168 ns,
       hold +0.076 ns (fast), IR 0.47% on ``VDD``, 0.30% on ``VSS``, 0.17% on
       ``VDD_SW``, 51.4 mW; DRC with the extra rules ended after 5,132 s
   * - rr4
     - the same top with ``--release``
     - SIGNOFF FAIL on the die area goal alone, since a release allows no open
       item; 31 checks passed, the record check at 21 of 21; DRC without the
       extra rules, which a release leaves out at this size
   * - r4v
     - ``signoff run signoff/swc_top_rev2.toml --record``
     - SIGNOFF FAIL: 30 checks passed (frozen, equiv, rtl, bench, gatesim, slack,
       electrical, DRC after 5,277 s, LVS among them); its own goals failed on
       ``cells_moved`` = 2, the two flops that swapped names in each other's
       places, and on the die area (open). Setup +0.120 ns, hold +0.076 ns, IR
       as r4, 51.4 mW, 253 nets rerouted by the command's count
   * - c4
     - ``make checks``, the slice's parasitics from r4s
     - PASS: scan shift through all 11 chains, both four-state runs, flat
       setup +0.096 ns and hold +0.037 ns, flat skew 0.561 ns on ``clk`` and
       0.080 ns on ``ctl_clk``
   * - c4v
     - ``make checks-rev2``, the slice's parasitics from r4s
     - PASS: the same checks on revision 2's netlist; flat setup +0.095 ns,
       hold +0.037 ns, skew 0.561 ns on ``clk``
   * - h4
     - ``make handoff``
     - 21 files written, all 11 checks passed; the hand-off README gives the
       verdicts PASS (slice) and FAIL (revision 2, as r4v)
   * - q1
     - a clone of ``21c735d`` in a new folder, ``make final-slice finish-top
       eco-top`` from an empty build folder, then brought to ``246396f``
     - 1,270 s to GDS of both levels and revision 2; after the update the
       stages that the changed ECO scripts feed ran again (342 s, then 92 s);
       the slice's DEF and GDS and the top's base and revision 2 DEF and GDS
       equal the working tree's byte for byte

Notes
-----

- The runs did not run one at a time: r4v ran beside r4 and then beside rr4, and
  the ECO's trials ran beside r4. The machine has 15 cores, and no run timed
  out.
- The slice's sign-off folder of run k1, with the same DEF and GDS, served the
  top's ``levels`` check in r4 and r4v; r4s was then made on the same layout for
  the record and the project checks.
- Three trial runs of revision 2's whole sign-off were stopped once a check had
  failed: setup -0.182 ns at read-data bit 0 with a fanout of 9 (x9), the RTL
  comparison on the old flop's name (x12), and the project's skew check on the
  old flop's clock tied low (x13). Each is in ``runs/functional_eco.rst``.
- Run r4v failed revision 2's own goal ``cells_moved`` at 2: the figure counts
  instances by name, and the ECO gives the register's name to the spare flop
  that takes it over and the spare's name to the old flop, which stand in each
  other's places. ``frozen`` (``base_layers``, which compares cell types and
  places) passed. The goal stays at 0 and the item now stands in
  ``signoff/pending``; ``--only frozen,placement,goals`` afterwards marked it and
  the die area open. No whole run of revision 2 was made after that.

