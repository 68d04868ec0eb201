Histogram SRAM clock offset (ha1, l1 to l4)
============================================

The 32 clock pins of the histogram SRAMs hang on a tree of their own, tapped from
the trunk where they lead the registers that launch into them by a planned
offset at the fast corner. Release 1.3 planned 0.55 ns from the macro's tables.
On its routed top the pins led by 0.642 to 0.687 ns at the fast corner and 1.645
to 1.788 ns at the slow one, so hold at the SRAM data inputs had 0.351 ns to
spare at the fast corner while setup there read +0.058 ns at the slow corner,
the top's worst path (run c6).

Demand measured on release 1.3
------------------------------

Run ha1 timed the routed top of run r6 flat at the fast corner on the sign-off
parasitics (the session of the flat timing check) and reported the worst hold
slack at each memory's data inputs. The offsets are those of the skew check of
run c6. The offset minus the slack is the hold demand that the offset must cover,
with the 0.05 ns hold uncertainty and the 5% derate of the constraints included.

.. list-table:: Hold demand at the fast corner, run ha1 (ns)
   :header-rows: 1

   * - Memory
     - Offset
     - Worst hold slack
     - Demand
   * - ``u_hist0_0``
     - 0.687
     - 0.489
     - 0.198
   * - ``u_hist0_1``
     - 0.683
     - 0.444
     - 0.239
   * - ``u_hist1_0``
     - 0.651
     - 0.351
     - 0.300
   * - ``u_hist1_1``
     - 0.642
     - 0.373
     - 0.269
   * - ``u_hist2_0``
     - 0.671
     - 0.356
     - 0.315
   * - ``u_hist2_1``
     - 0.671
     - 0.375
     - 0.296
   * - ``u_hist3_0``
     - 0.645
     - 0.376
     - 0.269
   * - ``u_hist3_1``
     - 0.655
     - 0.370
     - 0.285

The worst path (``u_hist_update1.write_count[23]`` to ``u_hist1_0`` ``B_DIN[23]``)
shows the parts: the SRAM's hold time of 0.341 ns and the 0.05 ns uncertainty
against 0.168 ns of clock-to-output and wire, and a launch branch of 1.08 ns and
an SRAM branch of 0.51 ns below the trunk's first buffer, whose 5% derate makes
0.083 ns. The worst demand, 0.315 ns at ``u_hist2_0``, is therefore 0.232 ns
without the derate. With the derate and the repair's 0.1 ns margin the planned
offset is 0.415 ns, taken as 0.42 ns. The specification's clock section gives the
derivation.

The same session on r6's tree-stage database, with estimated wires, read the
demand at 0.155 to 0.269 ns, so a tap at 0.42 ns leaves the repair behind the tree
at least 0.15 ns clear at every SRAM input.

Layouts
-------

Each trial built the top from its floorplan with the slice of release 1.3
(``make finish-top``, timing ECO included) and was read with the project's
trace of the final netlist and the ECO's flat endpoint sessions.

.. list-table:: Trial layouts
   :header-rows: 1

   * - Run
     - Change
     - Offset at the tree stage, fast
     - Delay cells on SRAM inputs
     - Worst setup, flat, slow (ns)
     - Worst hold, flat, fast (ns)
   * - r6
     - release 1.3, 0.55 ns planned
     - 0.562 to 0.599
     - 11
     - +0.058 at ``u_hist3_1`` ``B_DIN[22]``
     - +0.065
   * - l1
     - 0.42 ns planned, and the strip's channel straps
     - 0.429 to 0.503
     - 7
     - +0.029 at a register path, +0.173 after the timing ECO
     - +0.028
   * - l3
     - l1 with the planned lead given to the placement repair
     - 0.457 to 0.487
     - 4
     - +0.129 at a register path
     - +0.061
   * - l4
     - l3 with the SRAM inputs' hold left to the repair behind the tree
     - 0.441 to 0.474
     - 0
     - +0.022 at ``u_mbist.fail_q``, +0.069 after the timing ECO
     - +0.031 (``scan_shift`` +0.021)

All seven of l1's delay cells were already in its placed database: the placement
repair had put them on the SRAM inputs with ideal clocks, before the SRAM tree
existed (four of them under ``rebuffer`` names). In l3 the placement repair saw
the planned lead and still put three there, and the routed repair one. The hold
repair at placement runs at both corners, and at the slow corner the lead is
about 2.6 times the planned one, so l4 leaves the SRAM inputs' hold at placement
to the repair behind the tree, which reads the constraints anew. l4 is the
release's layout. The skew check after its tree passed, and its sign-off figures
are in the release record.

What was not done
-----------------

The offset is planned at the fast corner only. Its slow-corner value follows
from the tree and is not set.
