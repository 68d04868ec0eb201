Top sign-off misses closed in layout
====================================

Run t17 routed clean but missed sign-off on setup, output setup, output and
shift hold, three electrical items and the VSS drop. Runs t18 to t22 rebuilt the
top from the committed files on a new machine and closed these one cause at a
time. Each run was judged by the sign-off command's slack, electrical and IR
checks alone (``signoff run --only slack,electrical,ir``, a few minutes), and the
whole command ran on the last (t22s).

The slice was rebuilt first. Its final DEF came out byte for byte the same as
run s7's, and its sign-off run gave SIGNOFF PASS with the same figures (setup
+0.880 ns, hold +0.066 ns).

Runs t19 to t21 used slice views from a slice layout that differed from s7: the
top's slew setting at placement had first gone into a script that the slice's
placement sources too, so the slice was rebuilt with it, while the top merged
s7's GDS. The setting moved to a script of the top's own before t22, whose slice
is s7 again (same DEF checksum) and whose slice views come from it.

Scan ends, scan ports and shift hold (t18)
------------------------------------------

The top's chains ran from the east edge westward, so chain 8 ended 6.8 mm from
its scan output. Each chain now takes half the flops by height and runs west
along its lower half and back east along its upper half. In t18 the scan output
misses were gone, but setup repair at placement had removed the buffers of
``scan_in[8]`` and ``scan_in[9]``: under case analysis in ``func`` the scan
ports look idle. The stitch script now marks each scan port's buffer and port
net as not to be touched.

The repair after the clock tree and after routing now reads ``scan_shift`` as a
second mode at both corners beside ``func``, so hold on the shift paths and the
loads of the scan nets are repaired. From t19 on, shift hold passed at every
corner.

Control port output hold (t18, t19)
-----------------------------------

Sign-off times the AXI outputs' hold against both ends of ``ctl_clk``'s source
latency (-0.25 and +0.25 ns) and gives no common-path credit for it, while the
flow's timer gives about 0.6 ns of credit. The repair's sessions therefore set
the outputs' minimum output delay to -0.5 ns, which asks for 0.5 ns more hold.
t18 had the sign wrong (+0.5 ns, which eases the check) and still missed by
0.36 ns at the fast corner; from t19 the outputs passed.

Clamp paths across the slice row (t19)
--------------------------------------

At placement t18 missed by 0.47 ns from ``isolate_south[2]`` to ``tg_code[184]``.
The isolation register stands in the pin strip, but the gate that combines it
with ``test_mode`` had been placed in the band, so each clamp path ran up
across the slice row and down again::

   isolate_south[2]  (4434.3, 3.8)   strip
   _05844_ nor2      (4444.6, 245.3) over the slice row, before legalization
   rebuffer6694      (4445.0, 418.1) band
   output4528        (4922.4, 3.8)   strip

Gates whose loads all stand in the strip are now pulled into it after global
placement (160 gates). Placement slack went from -0.47 to +0.23 ns.

Pin access in the edge row (t18)
--------------------------------

Detailed routing stopped on one pin of a code clamp in the die's edge row,
right under the Metal2 shape of the ``tg_code[173]`` pin. Each south pin now has
a placement blockage three sites wide in that row.

Flow extraction against sign-off (t19, t20)
-------------------------------------------

With the first fixes in, t19 still missed setup by 0.69 ns on the memory test
engine's compare path (``u_mbist.expected_s2`` to ``u_mbist.fail_q``), where the
flow's routed repair had read +0.08 ns. The same timer on the same database gave
both figures, once with each extraction:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slack at ``u_mbist.fail_q``
   * - The flow's final extraction
     - +0.484 ns
   * - The sign-off command's, slow corner
     - -0.690 ns

The gap is in the wires' resistance. The platform's RC script sets every via
to a tenth of the technology LEF's resistance (2 against 20 ohm a cut on Via1
to Via4), and sign-off extracts with the LEF's values. The router's extraction
with the LEF's via and wire resistance read -0.614 ns on that path. The routed
repair now restores the LEF's values first (t20). t20 then missed by 0.035 ns
on one endpoint of the same path, which the flow read at +0.159 ns: sign-off's
slow corner takes the wires at their maximum resistance and capacitance. The
routed repair's setup margin was raised from 0.15 to 0.3 ns for t21, which met
setup at sign-off (+0.108 ns). t21 then missed hold by 0.0016 ns on one AXI
input at the fast corner, the inputs' side of the source-latency case above, so
from t22 the inputs ask for 0.5 ns more hold too. From t22 the final extraction
of both levels, which the slice's timing views and the flat checks read, also
takes the LEF's via resistance.

t19 also held data slews to 0.6 ns in layout. In t17 the failing path ran
through one-drive inverters on 0.2 to 0.4 pF of band wiring at slews over 1 ns.

VSS drop (t18 to t20)
---------------------

VSS carries both domains' current (48.8 mW in all, 29.9 mW of it in the
slices). In t18 its taps stood over the middle of the slice row, and the band
reached them only through the single TopMetal1 VSS strap of each channel: no
top TopMetal1 may cross a slice. The band and histogram row dropped 25 to
35 mV. Moving the five taps alone, on the t18 layout, did not help:

.. list-table::
   :header-rows: 1

   * - VSS taps
     - Worst VSS drop
   * - Over the slice row's middle, spread along the die (t18)
     - 3.26%, in the band
   * - On a band stripe, spread along the die
     - 5.04%, in the pin strip
   * - On the band stripe, at the channels and end columns
     - 4.63%, in the pin strip
   * - On the top stripe over the slices, at the channels and end columns
     - 3.03%, in the band

A 12 um VSS stripe now lies across the slice row's north edge, reaching down
over the tops of the slices' TopMetal1 VSS pins and up over the ends of the
band's straps, so that all 23 pins of each slice join the band. Every VSS stripe
is 12 um wide, with 5 um to its neighbours, and the VSS taps stand on the edge
stripe. In t19 the band then dropped 2 to 3.4 mV, but the pin strip, whose VSS
had no TopMetal2 stripe, dropped 10.7 mV (0.99%). A narrow VSS stripe of the
strip's own, below its VDD stripe, closed that in t20:

.. list-table::
   :header-rows: 1

   * - Rail
     - t18
     - t20
   * - VSS
     - 35.2 mV (3.26%)
     - 3.1 mV (0.29%)
   * - VDD
     - 4.6 mV
     - 4.95 mV (0.46%), in the pin strip
   * - VDD_SW
     - 1.7 mV
     - 1.77 mV (0.16%)

The band and the utilization target
------------------------------------

Run t21b took t21's settings with a band of 12 rows (45.36 um), near the height
that the 52% target gives, to global routing. 23% of the die came out over
capacity, up to 333% beside ``u_slice2`` and ``u_hist2_1``, where 691 nets had to
cross an edge with 452 tracks. That is the fourth band lower than 20 rows to
fail global routing (t8, t10, t11 before), so the top keeps its 20-row band and
the utilization target stays open.

Sign-off checks by run
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - t18
     - t19
     - t20
   * - Setup, slow corner
     - -0.611 ns
     - -0.691 ns
     - -0.035 ns (1 endpoint)
   * - Output setup
     - pass
     - pass
     - pass
   * - Hold, worst corner and mode
     - -0.359 ns (AXI outputs, fast)
     - +0.002 ns (``scan_shift``, fast)
     - +0.026 ns
   * - Electrical
     - 2 port buffers missing
     - pass
     - pass
   * - Worst drop
     - VSS 3.26%
     - VSS 0.99%
     - 0.46% (VDD)

Sign-off run of t22
-------------------

The whole command ran on t22 (``runs/signoff_swc_top.txt`` keeps the report's
lines). Every check of the layout and of timing passed: slack in every mode and
corner (setup +0.138 ns, hold +0.074 ns), electrical, clocks, IR drop, routing,
antennas, the grid, placement, gate-level simulation, equivalence, crossings,
mutants and the rest. It failed on four items:

- ``drc``: 8,192 (the report's cap) Metal1 pin shapes 1 nm off the 5 nm grid, all
  inside the kit's window SRAM cells within the slices;
- ``lvs`` and ``levels``: no passing run of the slice had judged this copy of its
  GDS;
- ``record``: the run was made without ``--record``.

The first three have one cause. The slice's passing run s7r judged the GDS that
``make final-slice`` had written in the morning; the same layout was copied again
before t22, and the GDS merge writes the time into the file, so the copy is a
new file to the command. Without a passing run on it, the top's DRC looks inside
the slices, where the kit's SRAMs break the grid rule, while the slice's own run
leaves the kit's SRAMs unchecked. The slice's run must therefore follow every
``make final-slice``, as ``make signoff`` does.

The top was rebuilt from a fresh clone of the repository (commit ``01d2fe0``):
its final DEF matched t22's byte for byte, as the slice's matched s7's.

A second whole run on t22 (t22s2, with ``--record``) followed the slice's run
s7r on the current slice GDS and gave SIGNOFF PASS: 30 checks passed, LVS and
levels with the slice taken as signed off, and DRC wrote no marker in any deck
(``runs/signoff_swc_top.txt``). Its figures are in ``runs/signoff.csv``.
