Timing ECO on the routed top (e1)
=================================

Flat timing over both levels missed by 0.016 ns at ``scan_out[4]`` in ``func``
at the slow corner (run r1). Three layouts that asked the repair for more output
margin (t32 to t34) each moved another sign-off path across zero, because they
placed, built the clock tree and routed again. The miss is now fixed on the
routed database by an ECO stage inside ``make finish-top``, which ``make
signoff`` repeats from a clean clone. Run e1 is its first run, on the top
rebuilt at commit ``fafed27``: the stages up to routing came out as in r1, with
the same flat slack before the ECO.

Cause
-----

The path starts at ``isolate_north[2]``, passes the gate with ``test_mode`` and
three inverters of the enable tree of slice 2's north clamps (1.09 ns), the
clamp on slice 2's ``scan_out[0]`` and eight repeaters on 3.4 mm of wire
(2.35 ns), and ends at the port.

- The slice stitches its two chains by half. Chain 0 enters and leaves on the
  slice's west edge, chain 1 on its east edge (slice pin script).
- Each clamp stands at its slice pin, so the unclamped net on the switched
  supply stays short (the top's clamp placement script).
- All 22 scan ports of the top lie on its east edge, ordered by chain number,
  with the power handshake (top pin script). That order does not follow the
  slices: the end of every chain 0 runs east across the slices to its east.
  From slice 0 to slice 3 these wires are 6.8, 5.1, 3.4 and 1.7 mm long.

Slices 0 and 1 have the longer wires but more slack (+0.41 and +0.40 ns),
because their enable paths are shorter and repair had buffered their wires
harder. Repair saw no reason to speed up slice 2's path: the top's sign-off
times it against the top's own registers and gives +0.382 ns. Flat timing
counts the port budget from a reference register at the mean clock arrival
over both levels' registers, which lies earlier, and gives the same path
0.398 ns less.

A scan port on the north edge over each slice's west end would cut that wire to
a few hundred microns. It would change the pin order of the hand-off abstract,
which the ECO keeps frozen, so it is left for the next floorplan. One larger
inverter gains the slack that is needed.

The stage
---------

1. The routed start (``5_route.odb``) is written as DEF and netlist, and the
   sign-off command times both levels on it (``--only slack``). Its extraction
   of each level at the slow and the fast corner is what the stage reads.
2. Flat timing sessions of every mode list the endpoints below 0.05 ns of setup
   slack or 0.02 ns of hold slack, with the top's cells on each worst path, and
   the hold slack at the fast corner of every endpoint that those cells reach.
3. One session times the top alone at the slow corner on the same extraction.
   It sizes the path's cells one step at a time, taking the change with the
   largest gain, until the endpoint has its 0.05 ns. A change must leave the
   top's worst setup slack within 1 ps, and no reached endpoint may lose more
   hold slack than it has at the fast corner. A hold miss would stop the stage,
   since it adds no delay cells.
4. The sized cells are placed with every other cell locked, and only their nets
   are routed again. The fill stage's database is then written, and the stock
   final report and the GDS merge follow.
5. ``scripts/eco_compare.py`` compares the final DEF with the start's and fails
   on any change to an instance or a net's connections that the stage did not
   plan. It lists every rerouted net.

The stage is redone when the content of its inputs changes: the routed start,
the slice's final layout and views, the constraints and its scripts.

The comparison was seen to fail once (run e3c): with one unsized repeater of the
path moved by one site in a copy of the final DEF, it printed ``eco_compare:
FAIL instance rebuffer12186 changed unplanned`` and exited 1.

Result
------

.. code-block:: text

   top_eco: scan_out[4] -0.0162 ns in func at slow from isolate_north[2]$_DFF_PP1_/CLK
   top_eco: 31 endpoints watched for hold
   top_eco: size rebuffer11815 from sg13g2_inv_2 to sg13g2_inv_4, scan_out[4] gains 0.1556 ns
   eco_compare: sized rebuffer11815 from sg13g2_inv_2 to sg13g2_inv_4, in place
   eco_compare: 1 filler cells removed or added around the sized cells
   eco_compare: rerouted net net11815
   eco_compare: 1 nets rerouted, 0 of them without a sized cell

The first inverter after the ``test_mode`` gate drives the rest of slice 2's
enable tree, so it speeds up all 31 endpoints behind it; the smallest hold slack
among them at the fast corner is 0.176 ns. The sign-off command's ``frozen``
check passes on the result against the start (logic, placement, clock tree,
ports, pins, pin order and outline).

Sign-off slack of the top before and after, from ``make eco-slack-change``
(before: the stage's own slack run of the start; after: run e1p, ``--only
slack,electrical,frozen,placement,routing,antenna,parasitics,clocks`` on the
final layout). Only one of the 66 items changed:

.. list-table::
   :header-rows: 1

   * - Item
     - Before (ns)
     - After (ns)
   * - ``output_setup/func/slow``, ``scan_out[4]``
     - +0.382
     - +0.538
   * - ``setup``, every mode, slow
     - +0.126
     - +0.126
   * - ``hold``, every mode, fast
     - +0.076
     - +0.076

Flat timing over both levels on the sign-off extraction of each corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, before
     - Setup slow, after
     - Hold fast, before and after
   * - ``func``
     - -0.016
     - +0.126
     - +0.043
   * - ``slices_off``
     - +0.126
     - +0.126
     - +0.043
   * - ``scan_shift``
     - +5.251
     - +5.251
     - +0.043

``scan_out[4]`` itself reads +0.139 ns flat. Of the 270 setup and 13,993 hold
endpoints (``func``) that lie within 0.6 and 0.3 ns of zero, none lost more than
3 ps. A first comparison listed only 1,221 of the hold endpoints, because the
endpoint list stopped at 1,000 paths a group; the full list, on r2's sign-off
parasitics, gave the same result.

GDS merge inputs
----------------

The stock rule remakes the merge's ``klayout.lyt`` only when its template is
newer, but the file gives each LEF's path relative to the results folder. A
build tree used from another folder therefore keeps paths that lead nowhere.
Run g1 showed it on a clone of this repository one folder deeper, with the
slice's build tree copied in: the stock merge warned "Macro not found in LEF
file" 54 times, exited 0, and wrote a GDS that differs from r1's (``ea5a3bb9``
against ``9a8f2977``). The merge of each level is now redone whenever the list
of LEF files, their content or the folders change, and ``klayout.lyt`` is
written again first. In the same clone ``make final-slice`` then merged once
more and gave r1's GDS byte for byte (``9a8f2977``); a second call merged
nothing.
