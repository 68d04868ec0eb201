Hold cells on the slices' inputs (ha1, sk1, sk2, l1 to l4)
===========================================================

The power breakdown counts the top's delay and hold cells whose output reaches a
slice input through such cells. Release 1.2 had 141 of them (run pb2), release
1.3 457 drawing 0.333 mW (run pb4), so that the top's delay and hold group rose
from 0.293 to 0.513 mW although the SRAM inputs lost theirs.

Paths
-----

Run ha1 traced r6's final netlist back from every slice input pin through
buffers and delay cells. Every hold cell on a slice input stands on a
``tg_sample`` path: the port, the strip's input buffer, the slice pin. 451 of the
512 sample bits had at least one. No other slice input had any.

The hold check at such a pin in the top's own timing sets the port's budget
against the slice's clock pin and the hold arc of the slice's timing view. The
budget counts from the mean clock arrival at the top's own registers, through a
reference register near that mean. At the fast corner in r6's routed top:

.. code-block:: text

   input external delay (reference register)   1.181 ns
   port, strip buffer, wire                    0.08 ns
   u_slice3/clk                                0.754 ns, plus 0.050 uncertainty
   hold arc of tg_sample[17] in the view       0.250 ns
   slack                                       0.209 ns, 0.169 ns without its hold cell

Why the count rose
------------------

Run ha1 also timed the routed tops of both releases alike, each from its DEF with
the slice's views of its own release, wires estimated from placement, at the fast
corner:

.. list-table:: Sample inputs in the top's own timing, estimated wires, fast corner (ns)
   :header-rows: 1

   * - Release
     - Mean over the top's registers
     - Slice clock pins, late
     - Mean hold arc of ``tg_sample`` in the view
     - Hold slack of the 512 inputs, least / median
   * - 1.2 (r4)
     - 1.760
     - 0.996 to 1.178
     - 0.457
     - 0.375 / 0.412
   * - 1.3 (r6)
     - 1.689
     - 1.013 to 1.206
     - 0.526
     - 0.219 / 0.317

Both slacks include each release's own hold cells. Two changes add up. The
reference of the budget, the top registers' mean, came 0.07 ns earlier against
the slices' clock pins, and the slices' views ask 0.07 ns more hold at the sample
inputs. The latest register's insertion delay in the views is that of release 1.2
(0.443 ns at the fast corner and the smallest slew), so the top's tree balances
the slices as before, while the sample registers' capture moved later within the
arc. A timing of the routed slice of release 1.3 alone puts its 128 sample
registers at the slice's mean clock arrival (0.442 against 0.448 ns). The slice
of release 1.2 was not timed alone, and why the top's own registers came earlier
was not traced. Release 1.3 moved the SRAM pins off the band's tree and tapped the
strip's subtree anew, and either can have moved the mean. With about 0.1 ns less
at most inputs, three times as many fell under the repair's 0.1 ns margin.

Estimated wires put the repair's view of these inputs further off. On r6's
tree-stage database the reference arrived at 1.109 ns against 1.177 ns routed,
and ``u_slice3``'s clock pin at 0.828 ns against 0.804 ns, so ``tg_sample[17]``
read 0.112 ns there where routing gives 0.207 ns with the same cell.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - sk1, sk2
     - the slice's tree built with a skew bound of 0.1 and 0.14 ns in place of
       0.2 ns
     - mean sample hold arc 0.522 and 0.417 ns against 0.526 ns; the slice's
       registers 0.446 and 0.418 ns on average, the sample registers again at
       the mean. The arc follows the slice's insertion delay, which the top's
       tree balances away, so neither was taken.
   * - l2
     - the sample inputs' hold left to the repair on the routed top (a hold
       exception at the tree and global routing stages only)
     - the routed repair put 771 and 4 hold buffers in, against 50 and 7 in r6, and flat
       timing at the fast corner read -0.002 ns at
       ``u_slice0/u_pin4.sample_s0[1]``, 13 sample registers under the timing
       ECO's 0.02 ns. Rejected: the top's own timing reads these inputs about
       0.06 ns better than flat timing, which takes its budget from the mean
       over both levels' registers.
   * - l1, l4
     - none aimed at these inputs (new SRAM tap, strip straps, placement
       settings)
     - 440 and 472 hold cells on sample inputs by the trace of ha1, against 513
       in r6 by the same trace

Tapping the slices' clock earlier would give the sample inputs their hold back.
At the fast corner 0.05 ns is about 0.11 ns at the slow corner, where the slices'
registers are already the earliest of the flat design (2.424 ns against the top's
latest at 2.875 ns, skew 0.473 ns of the 0.6 ns limit in c6), so it was not tried.

Result
------

No change reached the cause. The release's layout (l4, sign-off run r7, power
breakdown pb6) has 588 such cells drawing 0.403 mW, against 457 and 0.333 mW in
release 1.3. They now draw from a strip that the channel straps feed
(``runs/strip_ir_drop.rst``).

Release 1.6's top (power breakdown pb7, on revision 2's sign-off run r10v, whose
top holds the same cells as revision 1) has 391 such cells drawing 0.310 mW:
125, 47, 93 and 126 before ``u_slice0`` to ``u_slice3``.
