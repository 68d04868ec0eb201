Top from placement to routing
=============================

The top was taken past placement for the first time: scan stitching, the clock
trees, hold repair, antenna diodes at the slice edges, global and detailed
routing. The first runs (t7 to t10 in ``runs.csv``) used an earlier slice abstract,
later fixed at the slice level, and the top netlist synthesized on the placed
slice's views. From run t11 on, the top is synthesized and placed on the final
slice views (outline 1,680 x 385.56 um).

Slice pins shut in
------------------

Run t7 stopped at global routing with no access point for any of the 768
south pins of the slices (the router's message is quoted in ``tools/``,
under log excerpts). The slice abstract's obstructions ran from y = -0.63 um, below the outline, and
covered the pins' outer edges. The slice was rebuilt with every shape inside
its die. Until then the top ran on a copy of the abstract clipped at the
outline, which no later run uses.

Logic in the strip and channels
-------------------------------

With the pins open, run t8 (band of 10 rows) failed global routing: 655 nets
had to cross the north edge of the slice row, where the router counted 198
tracks.

Global placement had spread the band's logic into the pin strip and the three
slice channels (133 clock sinks below the slice row, among them the histogram
update registers and the four slice clock gates), and every such cell needs
wires through the channels. The strip and channels are now closed to global
placement by a soft blockage (``flow/scripts/top_place_blockages.tcl``); after
global placement the cells of the ``tg_*`` ports (port buffers, code clamps and
the south isolation registers, 1,028 cells) are moved into the strip under the
pins that they join, and the blockage is removed
(``flow/scripts/top_strip_cells.tcl``). The slice clock gates are placed in
the band above each slice's clock pin before the tree is built.

Band height and routing reserve
-------------------------------

With the logic kept north, run t9 still overflowed along the band, which
carries all east-west traffic of the top on Metal3 and Metal5 (the histogram
memories block Metal1 to Metal4 above it):

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Layer reserve (Metal2, Metal3, above)
     - Metal3 use
     - Die over capacity
     - Worst place
   * - t9
     - 10 rows
     - 0.65, 0.5, 0.15
     - 106.8%
     - 22%
     - 273%
   * - t10
     - 16 rows
     - 0.65, 0.5, 0.15
     - 89.2%
     - 13.3%
     - 154%
   * - t11
     - 18 rows
     - 0.3, 0.15, 0.05
     - 53.5%
     - 9.3%
     - 131%

The rest of t11's overflow lay in two places: along the band above
``u_slice1`` and ``u_slice2``, and in the die's west and east edge columns,
where the side pins of ``u_slice0`` (west) and ``u_slice3`` (east) lay on the
die boundary and could not be reached. The die therefore has an end column of
10.08 um at each end, without cell rows, and the band has 20 rows.

Core reset
----------

At placement run t10 missed recovery by 0.18 ns at the east end: the core reset
bypass, placed near the reset pin at the west end, drove 2,000 registers
through a chain of thirty buffers (7.1 ns). The synchronizer's two release
stages and the bypass are now placed in the middle of the band before global
placement (``flow/scripts/top_reset_root.tcl``), and the worst setup slack at
placement went from -0.27 to +0.31 ns.

Rails against the slice obstructions
------------------------------------

Run t12 routed globally with no overflow past the routing reserve ("653 gcell
edges exceed the adjusted capacity by 659 tracks; all have free tracks") and
detailed routing took seven seconds, but left 615 markers::

   Violations left: 614 Short on Metal1, 1 Metal Spacing on Metal1.

Every marker lay between the top's Metal1 rails and a slice's Metal1
obstruction, which covers the whole slice: the rails along the row edges at the
slices' south and north edges ran 0.22 um into them, and the rails of the
channel rows ended on their side edges. Raising the slices by 0.42 um (run t13)
left two code clamps under the slices without pin access, and with that row
kept free of cells (run t14), four spacing markers along the same south edges
(0.20 um between rail and obstruction). The
slices now stay on the row grid. A row cut with a vertical halo (run t15)
removed every strip row under the slices, so the 1,028 strip cells were
legalized into the channels (up to 439 um away) and ``tg_code`` missed by
2.3 ns at placement. The rows are now cut one site short of each macro side
(``flow/scripts/top_cut_rows.tcl``), and the two rows whose edge runs along the
slices' south and north edges are removed with the end column rows
(``flow/scripts/top_trim_rows.tcl``). The strip keeps two rows, and the band's
first row starts one row above the slices.

Repair on extracted parasitics
------------------------------

Run t16 routed with no marker, but the flow's extraction at the slow corner
read a worst setup slack of -0.59 ns (total -4.17 ns), where global routing
had estimated +0.40 ns. The path is the register file's read response
(``u_regfile.access_slice[1]`` to ``u_regfile.response_rdata[5]``), whose
one-drive gates carry 0.07 to 0.12 pF of band wiring at slews of 0.8 to
1.1 ns. A timing repair on extracted parasitics after detailed routing
(a hook of the make include in ``tools/``) closed it in one round, from
-0.586 ns to +0.047 ns with hold at +0.099 ns on its own extraction.

Run t17 is t16 with that repair; its detailed routing again ends with no
marker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - t16
     - t17
   * - Worst setup, flow extraction
     - -0.59 ns
     - 0.00 ns (met)
   * - Total negative setup
     - -4.17 ns
     - 0.00 ns
   * - Worst hold, repair's reading
     - +0.035 ns
     - +0.099 ns
   * - Router markers
     - 0
     - 0
   * - Cell area, top's own (no fill)
     - 280,815 um2
     - 281,531 um2
   * - Utilization of the top's own area
     - 36.7%
     - 36.8%

Clock trees of t17
------------------

Measured with ``make clock-report-top`` on the final database, at the slow
corner with placement-estimated wires (an estimate; the sign-off figures come
from extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Group
     - Latency
   * - Top registers on ``clk`` (2,202)
     - 2.504 to 2.719 ns, mean 2.642 ns
   * - Bridge registers on ``clk`` (38)
     - mean 2.639 ns
   * - Registers on ``ctl_clk`` (154), after 14 delay buffers at its root
     - 2.615 to 2.632 ns, mean 2.622 ns
   * - Slice clock pins, before the slices' own insertion delay
     - 1.33 to 1.48 ns
   * - Register clock pins with the slices' insertion delay, derates included
     - 2.322 to 2.855 ns (0.533 ns)

The core clock's trunk is six ``sg13g2_buf_16`` from the pin at the south edge
up the channel between ``u_slice1`` and ``u_slice2`` into the band; the slice
clock gates stand in the band above each slice's clock pin. The tree builder
ran with clusters of 8 and a skew bound of 0.25 ns.

Not measured here
-----------------

The utilization target of 52% for the top's own area is missed (36.8%): the
band had to grow from 10 to 20 rows for global routing to fit, and the strip
holds only the port cells. The flat skew across the top's and the slices'
registers, and static IR drop, come from their own checks and the sign-off
run.

Sign-off run of t17
-------------------

The whole sign-off command ran once on t17, with the slice's passing run on
the same slice GDS. Function, equivalence, crossings, structure, placement,
routing, antennas, the grid, power, LVS, mutants and the clock checks passed.
The main DRC rules had found nothing; the extra rules were still running when
this record was written, so the run's verdict is not recorded here. It
failed on slack, electrical and IR drop (``runs/signoff_swc_top.txt`` keeps
the report's lines, and ``signoff/pending`` lists each miss):

- setup at the slow corner: -1.29 ns in ``func`` and ``slices_off`` (71
  endpoints, -24.97 ns in all), from the register file's histogram access
  data to ``u_hist_update2``, where the flow's own extraction read +0.05 ns;
- ``scan_out[8]`` at -0.58 ns in ``func``: chain 8 ends at the west end of the
  die, 6.8 mm from its port;
- hold at the AXI outputs, -0.36 ns at the fast corner, and from
  ``scan_in[9]`` in ``scan_shift`` at the fast corner, -0.04 ns;
- one slew (2.554 ns against 2.507 ns), one load (611 fF against 600 fF at
  the buffer of ``scan_in[2]``) and the port buffer of ``scan_in[9]``;
- static drop on VSS, 3.48% against 0.8%: the north half reaches the VSS taps,
  which stand over the slice row, only through the channels. VDD and VDD_SW
  passed.
