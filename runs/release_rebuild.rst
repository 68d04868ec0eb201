Clean rebuild with make signoff (r1)
====================================

Run r1 is the release rebuild: a fresh clone of commit ``a6f579f``, with an
empty build folder and an empty home folder, ran ``make signoff`` once. The
target built both levels from the RTL to GDS, ran the sign-off command on each
with ``--record``, then the project's checks and the hand-off. It took 5,764 s
(96 minutes) on 15 cores, of which the top's sign-off took about an hour, most of
it in the extra DRC rules. The target exited 2, because a project check and two
hand-off checks failed.

Both levels rebuilt deterministically: the top's databases up to the clock tree
had the same checksums as the working copy's run t31, and the slice's final DEF
is that of run s7.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slice sign-off
     - SIGNOFF PASS, 29 checks passed (``runs/signoff_swc_slice.txt``)
   * - Top sign-off
     - SIGNOFF OPEN, 29 checks passed, goals open: the die area, listed in
       ``signoff/pending`` (``runs/signoff_swc_top.txt``)
   * - Scan shift through all 11 chains
     - pass: 850 and 851 flops in each slice's chains, 1,093, 1,093 and 154 in
       the top's
   * - Control outputs known after reset, four states
     - pass
   * - Slice outputs unknown while off, four states
     - pass
   * - Flat timing on the sign-off runs' parasitics
     - fail: setup -0.016 ns at ``scan_out[4]`` in ``func`` and ``slices_off``
       at the slow corner (in ``func`` alone with the mended ``slices_off``
       constraints, where that mode reads +0.126 ns); hold +0.043 ns at the
       fast corner
   * - Flat clock skew, slow corner
     - pass: 0.498 ns on ``clk`` over 8,990 registers, 0.125 ns on ``ctl_clk``
   * - Hand-off
     - 21 files written; ``sdc_slices_off`` and ``clamps_final`` failed, and
       both passed after the changes described below

Figures of the sign-off runs (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup slack, every mode and corner
     - +0.880 ns
     - +0.126 ns
   * - Hold slack, every mode and corner
     - +0.066 ns
     - +0.076 ns
   * - Static IR drop
     - 0.085%
     - 0.41% on ``VDD``, 0.32% on ``VSS``, 0.16% on ``VDD_SW``
   * - Power at the workload, slow corner
     - 7.46 mW
     - 49.6 mW, the four slices included
   * - Cell area
     - 230,797 um2
     - 310,090 um2, 40.6% of the own area
   * - Coverage (lines, branches)
     - 98.7%, 97.4%
     - 98.6%, 97.3%
   * - Mutants caught (all, control)
     - 28 of 30, 16 of 20
     - 26 of 30, 19 of 20

The memory tests pass on the final netlists of both levels: the top's gate-level
check ran the bench's ``test=bist`` on the final netlists, from three random
starts and from all ones, and so did the slice's.

The release bars
----------------

``signoff run --release`` on the same layouts gave SIGNOFF PASS for the slice.
The top failed on two items: the die area, which is open, and the record check,
which found the top's cell area (310,090 um2) other than the figure committed in
``runs/signoff.csv`` at the time (303,952 um2, run t22). The file now holds r1's
figures.

The flat timing miss
--------------------

The miss lies on a port budget::

   isolate_north[2]  ->  isolation enable of slice 2  ->  u_clamp_scan2 bit 0
   (slice 2's west scan pin)  ->  3.4 mm to scan_out[4] on the east edge
   output external delay 3.0 ns, reference u_slice1/u_window.window_q[103]/CLK
   slack -0.016 ns (the top's own sign-off: +0.38 ns, reference u_bridge.held_rdata[8]/CLK)

Port budgets count from the mean clock arrival at the block's registers. Flat
timing takes that mean over the top's and the slices' registers together, where
it lies about 0.4 ns earlier than over the top's registers alone, which is all
that the top's sign-off and its layout repair see. Run t32 therefore asked the
repair for 0.5 ns more at every output of the core clock. It also kept each clamp
group's enable net from repair, for the hand-off miss below. Its top missed setup
at sign-off by 0.112 ns, on the synchronized reset copy, which runs into the data
path of the bridge and register file 3 mm away. Run t33 added a move of that copy
to the middle of the 744 registers it reaches, and then missed setup by 0.015 ns
on the histogram access broadcast and a memory output's load limit by 0.66 fF.
Both were set aside, since r1 was already running; their scripts are kept as
``runs/attempts/top_layout_margins.patch``. Run t34 then asked the repair for the
0.5 ns at the slices' eight scan outputs alone, on r1's settings. Its placement
was r1's to the checksum, but after the clock tree and routing its top missed
setup at sign-off by 0.172 ns on the histogram access broadcast
(``u_regfile.hist_access_wdata`` to ``u_hist_update3``) and recovery by 0.162 ns
at ``isolate_south[2]``. The top's slack at sign-off is thin enough that any
change to the repair moves some path across zero, so the remaining miss wants an
ECO stage on r1's routed database, or more margin on the broadcast in the design.

The hand-off misses
-------------------

``clamps_final`` compared each clamp cell with the drive strength that synthesis
gave it, and five clamps had been sized up by repair, which the layout now allows
in place of buffering their outputs. The check now asks for the same function at
any drive strength; with that (commit ``1f8d620``) ``make handoff`` on the same
layouts passed it, and failed only ``sdc_slices_off``.

``sdc_slices_off`` held every clamp group's enable pin at 1 by case analysis, as
the project's constraints did, naming each group's enable inverter. In slice 3,
repair had driven the scan clamps' and ``bist_fail`` clamp's enables from another
group's inverter, so the timer propagated 0 to two of those pins against the
constraint. The sign-off command's own ``sdc``, ``constrained`` and
``exceptions`` checks passed. Keeping the enable nets from repair (t32) removed
the cause but came with the setup miss above.

The constraints now hold each clamp gate's enable input instead, the input that
no slice output drives, found by its driver: 372 pins, 0 on the AND clamps and 1
on the OR clamps. Only the ``slices_off`` mode reads those lines, so synthesis and
layout, which read ``func`` and ``scan_shift``, are unchanged (run r1b below). On
r1's layouts, ``make handoff`` then passed all 11 checks, and the top's sign-off
checks that read the constraints (``sdc``, ``constrained``, ``exceptions``,
``slack``, ``clocks``, ``electrical``, ``crossings``) passed again, with the same
slack (+0.126 ns, +0.076 ns). The rest of the top's sign-off was not repeated.

Run r1b
-------

The same clone, with the new ``slices_off`` constraints, built the top again
from synthesis (``make final-slice finish-top``; the slice's inputs had not
changed, so it was not rebuilt). The top's final DEF, netlist and merged GDS
came out byte for byte as r1's (sha256 ``1253437a...``, ``9fda052e...``,
``cc0da6f2...``), and so did the slice's GDS (``9a8f2977...``), so r1's sign-off
runs stand for this layout. It also shows the merged GDS reproducible across two
whole builds. Flat timing on r1's parasitics with the new constraints, run by its
script directly because the rebuilt database is newer than those parasitics, gave
the same -0.016 ns in ``func`` and +0.126 ns in ``slices_off``, where the held
enable inputs now cut the isolation registers' paths through the clamps.

Run r1c
-------

The whole sign-off command ran once more on the top of r1 (the same files as
r1b) with the mended constraints of commit ``c78a91b`` and ``--record``: SIGNOFF
OPEN, 29 checks passed, the die area goal open, setup +0.126 ns and hold
+0.076 ns as in r1 (``runs/signoff_swc_top.txt``). The constraints now count 14
exceptions where r1's counted 15. A release run just before it, on the same files,
failed on the die area and on that count against the figures then committed; the
file now holds r1c's.

What was not run
----------------

The release run of the top was not repeated after ``runs/signoff.csv`` took
r1c's figures. No ECO stage was built for the flat miss.
