Release 1.4: bench weaknesses and three moved figures (l1 to l4, ts1, r7s to q3)
================================================================================

Release 1.4 closes the bench's listed weaknesses and looks into the three figures
that moved in release 1.3 without a reason: the static IR drop, the hold cells on
the slices' inputs and the setup margin at the histogram SRAM inputs. The RTL,
the slice's layout, the outlines, the pins and their order are those of release
1.3, and revision 2 stays a patch in ``eco/``.

- The bench (``runs/bench_weaknesses.rst``, runs bw1 to bw17): the race of a
  ``BIST_FAIL`` clear with ``DONE``'s edge at the end of a completed test, passing
  and failing; the slice reset check in the top's bench, so that it runs on the
  top's RTL and netlists of both revisions, with a reset held across the entry
  into test mode; the slice port bench on the slice's synthesized and final
  netlists in ``make signoff``.
- Mutants (``runs/mutant_survivors.rst``, runs cp1 and mu7): top 106 and top 9
  are proved equal at the top's ports on cuts of the top, by induction, with
  ``test_mode`` held at 0 and at 1 and every reset at least four edges.
- The SRAM clock offset (``runs/sram_clock_offset.rst``): 0.42 ns planned at the
  fast corner from the hold demand measured on release 1.3's routed top, and no
  delay cell on an SRAM input.
- The IR drop (``runs/strip_ir_drop.rst``): the pin strip was fed with ``VDD``
  through one channel. Straps in every channel bring ``VDD`` from 0.64% to
  0.25%.
- The hold cells on the slices' inputs (``runs/slice_input_hold.rst``): the two
  shifts behind their rise are measured, and no change reached them.

Release layout
--------------

The release's layout is trial l4 (commit ``bd8a511``). Its top was built again in
the working tree after the commits, with the same DEF and GDS bytes, and the
runs below read that build. The whole sign-off runs of the top and of revision 2
ran side by side, beside the clone build q3, a CI run and a trial build.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r7s, rr7s
     - ``signoff run signoff/swc_slice.toml --record``, then ``--release``
     - SIGNOFF PASS (29 checks): 6.999 mW, setup +0.975 ns, hold +0.047 ns, IR
       0.085%; ``--release`` SIGNOFF PASS (30 checks). The slice's layout is
       release 1.3's, with the new bench.
   * - sbn1
     - ``make slice-bench-netlists`` on r7s
     - PASS, 10 runs on the synthesized and final netlists, 9 s
   * - r7
     - ``signoff run signoff/swc_top.toml --record``
     - SIGNOFF OPEN, 30 checks passed and only the die area goal open: setup
       +0.070 ns (at ``u_hist0_0``), hold +0.129 ns, 48.004 mW (goal 48.8 mW),
       IR 0.253% on ``VDD``, 0.305% on ``VSS`` and 0.154% on ``VDD_SW``; DRC with
       the extra rules ended after 8,394 s
   * - r7v
     - ``signoff run signoff/swc_top_rev2.toml --record`` on revision 2 made
       again by ``make eco-top``
     - SIGNOFF OPEN, 30 checks passed (frozen, equiv, rtl, bench and gatesim
       among them) and only the die area goal open; setup +0.048 ns, hold
       +0.129 ns, 47.982 mW; cells added, removed, resized and moved 0, 264 nets
       rerouted by the command's count. The ECO took 46 spares and found a
       repeater near every stage point of its long nets
   * - rr7
     - ``signoff run signoff/swc_top.toml --release``
     - SIGNOFF FAIL on the die area goal alone, since a release allows no open
       item; 31 checks passed, the record check at 21 of 21
   * - c7, c7v
     - ``make checks`` and ``make checks-rev2``
     - FAIL on flat skew alone: 0.603 and 0.604 ns on ``clk`` against 0.6 ns.
       Scan shift through all 11 chains, both four-state runs and flat timing
       passed: setup +0.069 and +0.048 ns at the slow corner, hold +0.031 ns
       (``func``) and +0.021 ns (``scan_shift``) at the fast corner. Hold at the
       histogram SRAM inputs +0.230 ns at fast, setup there +0.069 ns at slow.
   * - ca3
     - ``make clock-arrivals`` on r7s and r7
     - all 9,070 registers and 48 memory clock pins timed at three corners; the
       integration notes' table
   * - h7
     - ``make handoff`` of revision 2
     - 21 files, all 11 checks passed
   * - pb5, pb6
     - ``make power-breakdown`` on r7s and r7
     - the slice as in release 1.3; the top's own cells 20.009 mW against
       19.921 mW, its delay and hold cells 0.607 mW against 0.513 mW, none of
       them on a histogram SRAM input (``runs/power_breakdown.rst``)
   * - q3
     - a clone of ``bd8a511`` in a new folder, ``make final-slice finish-top
       eco-top`` from an empty build folder
     - 1,777 s beside the sign-off runs; the slice's DEF and GDS and the top's
       base and revision 2 DEF and GDS equal the working tree's byte for byte
   * - ci1
     - ``bash .ci/run`` on a clone of ``bd8a511`` with an empty home
     - passed in 1,097 s beside the sign-off runs and q3 (929 s in release 1.3,
       on a quieter machine)
   * - ci2
     - ``bash .ci/run`` on a clone of ``45aa8fb`` with an empty home
     - passed in 745 s with no other run on the machine

Flat skew
---------

The skew check reads the latest arrival at every register of both levels at the
slow corner on the sign-off parasitics. In c7 the latest registers are the
band's (``u_mbist.dout_q[141]`` at 3.159 ns, 331 registers over 3.135 ns) and
the earliest are slices 2 and 3 (``u_slice3/u_mbist.dout_q[5]`` at 2.555 ns).
Slices 2 and 3 arrive 0.15 ns before slices 0 and 1 (2.555 to 2.686 ns against
2.711 to 2.855 ns). At the tree stage the check read 0.331 ns on estimated wires,
so routing added 0.27 ns. Against release 1.3 (c6) the mean over the top's own
registers came 0.093 ns later at the fast corner (ca3 against ca2), and the
SRAM tree's root now hangs on the trunk's fifth stage instead of its first. That
load on the trunk's last stages is a likely cause, and was not traced further.

Trial ts1 built the top once more with the tree builder's bound on the top's
skew at 0.15 ns in place of 0.25 ns. At its routed start the flat skew read
0.508 ns and flat setup +0.058 ns, but hold in ``scan_shift`` at the fast corner
read +0.014 ns at ``u_mbist.dout_q[249]``, under the timing ECO's 0.02 ns, and
the stage stopped there as it must. A layout on that bound needs its hold
repaired first, and its sign-off could not be run again in this release. The
miss stands in ``signoff/pending``.

The SRAM inputs' setup
----------------------

The tap gave 0.441 to 0.474 ns at the tree stage. Routed, the offsets at the
fast corner read 0.509 to 0.541 ns at the eastern four memories and 0.655 to
0.668 ns at the western four, since the band's registers there came later than
estimated. At the slow corner the western offsets read 1.61 to 1.65 ns, against
1.73 to 1.79 ns in release 1.3, and setup at ``u_hist0_0`` (+0.070 ns) is again the top's worst
path in r7, ahead of ``u_hist_update2.write_count[27]`` (+0.180 ns). Before the
timing ECO the worst path of l4 was a register path (``u_mbist.fail_q``, +0.022
ns), which the ECO sized. No delay cell stands on an SRAM input, and hold there
is met at both corners in every mode.
