Revision 2's timing and the slice outline after the reset change (te1, l9, l10, x25, x26, q4, q5)
=================================================================================================

Release 1.5's layouts left two figures missed: revision 2 failed setup at
read-data bit 0 by 0.134 ns (run r8v), and the placed slice read 50.8%
utilization against 54% within 3 points. Both needed a new layout, so they were
laid out together.

The slice outline
-----------------

Once the memory test engine and the window enables took a synchronous reset,
the slice synthesized to 11,974 cells in place of 12,728, and its cell area fell
while the 100-row core stayed. The specification derives the core height from
the routed cell area at 54%: release 1.5's routed slice held about 225,000 um2,
so (225,000 / 0.54 + 204,668) / 1,675.2 = 370.9 um, or 98.1 rows. The core now
has 98 rows and the die is 1,680 x 378.0 um (635,040 um2). The floorplan check
reads the new slice (run l9) at 52.3% at placement (217,635 over 415,894 um2)
and 54.0% routed (224,588 um2, spares left out). The top follows the slice's
abstract and is 7.56 um lower: 6,830.88 x 605.69 um.

Revision 2's read-data bit 0
----------------------------

On release 1.5's layout the path to ``u_regfile.response_rdata[0]`` had +0.397
ns of sign-off slack in the base and -0.134 ns in revision 2, and revision 2's
wire to ``u_regfile.owner[0]`` raised that register's output load from 0.007 to
0.041 pF, which cost a path from it 0.26 ns (+0.232 to -0.031 ns). The base
kept no more than the common 0.05 ns margin for either.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - te1 (release 1.5's routed base, not kept)
     - The routed timing ECO sizes the data pins of the registers that revision
       2 rewires toward 0.7 ns and the paths leaving the registers it reads
       toward 0.4 ns.
     - Nine sizes; bit 0 from +0.397 to +0.704 ns flat. The incremental global
       route of the sizes overflowed one edge, so the ECO stopped, as it must.
   * - l9 (slice of 98 rows, top laid out again)
     - The same ECO on the new top.
     - Bits 0, 1 and 4 started at +0.60, +0.50 and +0.25 ns; bit 4 stopped at
       +0.348 ns, since no size that fits in place gained more. The change list
       named a cell sized twice with each step, which the comparison with the
       start failed; the list now names each cell once.
   * - l10
     - The repairs after the clock tree and after routing ask those data pins
       for 0.4 ns more setup and load the outputs that revision 2 reads with
       0.035 pF more.
     - Bits 1 and 4 start above +0.7 ns and bit 0 at +0.654 ns, which the ECO
       sized to +0.814 ns; the top's flat setup +0.062 ns.
   * - x25 (revision 2 on l10)
     - As in release 1.5.
     - Slack check: -0.270 ns at bit 0 and -0.224 ns at the ``ERROR`` bit 4
       flop. Bit 0's AND-OR-invert spare stood 100 um from revision 1's NAND
       gate that it took over, so the weak AND-OR gate before it drove that
       detour (slew 0.84 ns): the patch cost 1.08 ns. The fetch of
       ``slice_running[3]``, 460 um from the patch, took the only free
       inverter pair, 2.5 mm west, and its register drove 0.66 pF.
   * - x26
     - Bit 0 passes an inverter and a NOR gate beside its register, as bits 1
       and 4 do, and a fetch takes a repeater only within 200 um of its place.
     - Slack check +0.007 ns, at ``u_mbist.fail_q``, a path that revision 2
       does not touch; equiv, rtl, frozen, structure, crossings and gatesim
       pass (x26e). 58 spares wired, 115 nets connected, 468 rerouted.

q4: a clone of commit ``53d8d75`` built the slice, the top and revision 2 from
an empty build folder in about 15 minutes, and all six DEF and GDS files were
byte-identical to those of the working tree. q5: a clone of ``7ca9c59``, after
the repair modes and the timing ECO took revision 2's registers from one
procedure, built them in about 14 minutes, again byte-identical.

Sign-off
--------

r9s signed the slice off (PASS) and r9 the top at revision 1 (OPEN, the die
area alone). Revision 2's whole run, r9v, was cut off before its verdict, when
its machine was shut down; c9v had read its parasitics. On a new machine the
layouts were built again from commit ``7ca9c59`` (``make final-slice
finish-top eco-top``, 16 minutes), the slice was signed off again (r10s, the
same figures as r9s) and revision 2 whole (r10v): SIGNOFF OPEN with the die
area goal alone open, setup +0.007 ns at ``u_mbist.fail_q``, hold +0.116 ns.
``make checks-rev2`` on r10s and r10v (c10v) gave c9v's figures again: flat
setup +0.005 ns at ``u_mbist.fail_q``, fast hold +0.066 ns, skew 0.384 ns.

q6: once the repairs and the timing ECO found revision 2's flip-flops through
one procedure, the top and revision 2 were laid out again; their DEF and GDS,
the slice's GDS and the ECO's endpoint and change lists were byte-identical to
those of r10v.
