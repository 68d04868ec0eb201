Lowering the top's band: diagnosis and three attempts
=====================================================

The top's own area reads 39.8% against the specification's 52% because its band
holds 20 rows. At 52% the band would hold 13 rows, which gives the outline goal
of about 6,830.88 by 587 um. Bands of 10, 12, 16 and 18 rows had failed global
routing before (runs t8, t10, t11, t21b). This record takes a 12-row band to
global routing again, finds where and why it overflows, and judges three
attempts at the cause, each at global routing.

Every run here stopped at global routing, with 4 to 6 threads, on the layout
settings of run t22 unless the table says otherwise. The overflow is the total of
the global router's final congestion report. ``make congestion-top`` counts the
nets that cross vertical lines of the die, or that leave an area, each named by
the registers nearest its two ends (``scripts/cut_crossings.tcl``), and draws the
overflow over the macros (``scripts/congestion_map.py``; red horizontal, blue
vertical).

Diagnosis (t23)
---------------

Run t23 is t21b again on t22's settings: a band of 12 rows (45.36 um). It failed
global routing as t21b did::

   Total  710880  406905  57.24%  8 / 8 / 23220
   Tightest area (4852.8, 446.4) (4881.6, 475.2) um: 384% of what detailed
   routing can fill; 22.8% of the die is above 100%.
   739 nets must cross the edge of the area from (4341.6, 14.4) to
   (5032.8, 446.4) um, but at these settings the router counts 452 tracks
   across it

.. image:: images/t23_congestion.png
   :alt: Overflow of run t23: red under the six inner histogram memories, blue over them

The overflow lies in the band under the six inner histogram memories, not in the
gaps between them, and over the memories the vertical layer is short. Over a
memory only TopMetal1 runs north-south (the memory blocks Metal1 to Metal4), so
wires that climb onto Metal5 above a memory overload it. The area that the router
names is the band under ``u_hist2_1``, boxed in by ``u_slice2`` below and the
memory above. Its nets can leave only sideways on Metal3 and Metal5 within the
band, or up through TopMetal1, and its capacity grows by about 30 tracks a band
row (452 at 12 rows, 511 at 14, 571 at 16), while about 690 to 740 nets must leave
it at every band height tried. At 20 rows (t22) it just fits.

The nets leaving that area in t23, grouped by the units at their ends (a net that
touches the memory test is counted there first, then the register file, then the
histogram update):

.. list-table::
   :header-rows: 1

   * - Ends
     - Nets
   * - Histogram update and the memories (``write_count``, ``stored_word``,
       addresses)
     - 324
   * - Register file and bridge (``hist_access_*``, ``slice_reg_*``,
       ``slice_answer_rdata``, ``response_rdata``)
     - 157
   * - Memory test (read data to the compare, address)
     - 69
   * - Vector pipeline
     - 22
   * - Repair buffer and delay chains, with no register within four cells
     - 126
   * - Other (clamps, clock gates, sequencer), and groups of one or two nets
     - 42

The placer had put each column's histogram update registers in the gap beside
one of its memories (``u_hist_update2.write_count`` at x = 5,000 to 5,500 um),
so the 80 data nets of the other memory ran under it. Over the whole die, the
nets crossing a vertical line of the placed t22 peaked at 409, at x = 2,550 um,
of which the register file and histogram update took the largest share.

Attempt 1: fewer east-west wires in the RTL (t26)
-------------------------------------------------

The memory test compares beside each memory with its own fail bit
(``swc_mbist_compare``, one a memory, in both levels), the register and histogram
read data return on one 32-bit chain through the four columns in place of 192
wires converging on the register file, and each column takes its request
registers and a copy of the histogram access fields from one request bus. Every
port stayed cycle for cycle the same: an ABC proof of the old against the new top
RTL from reset, with the slices, memories and control-clock logic as black boxes,
passed, and so did the bench on both levels (1.0 vectors a cycle, code latency 5,
fail latency 3) and coverage (98.57% of lines). The top's mutants check caught 25
of 30 against 26 needed: one new survivor, a stuck compare bit of one memory, is
invisible to a bench whose memory models never fail. The change is kept as
``runs/attempts/rtl_fewer_band_wires.patch`` against commit ``e7c2acd``.

Attempt 2: Metal5 over the histogram row (t25)
----------------------------------------------

Over the memories the band's east-west wiring can use Metal5, where the memories'
own supply stripes (2 um every 12 um) took a fifth of the tracks. At a pitch of
24 um they take a tenth, and Metal5's capacity in the router rose from 304,024 to
357,692. TopMetal1, the only vertical layer over the memories, was left as it is:
its supply stripes take about a tenth of it, and Metal4 and Metal2 there belong
to the memory.

Attempt 3: registers placed by data flow (t24, t30)
---------------------------------------------------

Each memory's data registers (count, read word, forwarding words and the memory
test's read register, 160 a memory) were first kept in a region under their
memory (t24). The placer then kept every other cell out of those regions, so the
band's other logic crowded into the gaps and spilled into the slice row's
channels (t24), and even with the slice row closed (t24b) the routes grew by a
third. Holding the registers in place under their own data pins during global
placement alone (t30) kept the other cells free, but changed nothing at the
crowded area.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Band rows
     - Change
     - Overflow
     - Die above 100%
     - Nets leaving the crowded area / tracks
   * - t23
     - 12
     - none (t22's settings)
     - 23,220
     - 22.8%
     - 739 / 452
   * - t24
     - 12
     - attempt 3, regions the band's height
     - 262,663
     - 78.1%
     -
   * - t24b
     - 12
     - as t24, the slice row closed to global placement by a hard blockage
     - 83,733
     - 42.3%
     -
   * - t24c
     - 12
     - attempt 3, regions of nine rows under each memory
     - 93,980
     - 43.6%
     -
   * - t25
     - 12
     - attempt 2
     - 18,349
     - 20.4%
     - 714 / 452
   * - t26
     - 12
     - attempt 1
     - 21,241
     - 23.0%
     - 724 / 452
   * - t27
     - 12
     - attempts 1 and 2
     - 16,084
     - 20.1%
     - 726 / 452
   * - t28
     - 14
     - attempts 1 and 2
     - 10,429
     - 16.2%
     - 706 / 511
   * - t29
     - 16
     - attempts 1 and 2
     - 6,557
     - 11.4%
     - 689 / 571
   * - t30
     - 16
     - attempts 1 and 2, registers held under their pins
     - 6,810
     - 11.2%
     - 687 / 546

.. image:: images/t27_congestion.png
   :alt: Overflow of run t27, attempts 1 and 2 at 12 rows

Attempts 1 and 2 each took off part of the overflow and add up, but none moved
the count of nets that must leave the band under ``u_hist2_1``, which sets the
band's height. A region that kept its registers in place made routing much worse
(t24 to t24c), and a region of six rows left detailed placement 3,119 sites
short.

What was kept
-------------

The band stays at 20 rows, and the utilization and outline targets stay open in
``signoff/pending``. Attempt 2 is kept, since it costs nothing at 20 rows and
leaves Metal5 to the band's wiring. Attempt 1 is not: it did not lower the band
either, it added RTL after the freeze, and on the 20-row band its routed top
(run t31a) read +0.060 ns of setup and +0.058 ns of hold at sign-off
(``--only slack``) against +0.126 ns and +0.076 ns without it (run t31). Attempt 3 made routing worse.

Run t31 has t22's settings, attempt 2, and the isolation clamps kept from repair
(their input nets are not buffered, and each north clamp stands at its slice
pin). The clean rebuild r1 built the same top from the same commit, with the same
database checksums through the clock tree, and that build was taken to sign-off
(``runs/release_rebuild.rst``). A band that fits needs fewer nets leaving
the area under each inner memory. Two causes remain that no attempt reached: the
memories' pins span their whole width on the south edge, so every memory's data
nets run along the band under it, and the band is the only way east-west past a
memory, since over it only TopMetal1 runs north-south.

Narrower, taller slices (estimate be1)
--------------------------------------

The die area goal can also be approached with the band as it is, by making the
slices narrower and taller at the same area: the top loses four times the change
in slice width and gains one change in slice height. Run be1 estimates such
outlines, for slices 1,440 to 1,465 um wide and bands of 20 and 21 rows, from the
routed top and slice of run r2 (release 1.1). No layout of them was built. The
command, in a checkout whose build folder holds r2's layouts, is::

   make band-estimate

It runs ``scripts/band_outline_estimate.py`` on the final DEF of both levels, the
LEF of the cells, both memories and the slice abstract, the top's layout settings
and its sign-off limits.

The band is measured from the slices' north edge to the histogram memories'
south edge, and the histogram row from there to the core's top. Every standard
cell above the slices is sorted into the band or the histogram-row gaps by its
centre. Logic cells, buffers, antenna diodes and ties are counted and fill cells
are not. The layout holds no tap cells. The area left to the band's logic is the
core above the slices less the histogram memories and their 4 um halos, and the
density is the counted cell area over it. For each width, rounded to whole sites,
the slice gets the fewest whole rows that keep its core at 633,226 um2 or more
with its present margins (2.40 and 3.78 um). The top's outline then follows from
the formula in its layout settings, with the histogram memories centred on the
slice quarters as the macro script places them. The cell area is held at r2's.
Before it estimates, the script rebuilds r2's die, core top, memory places and
band area with the same model, and it stops if any of them differs. It was seen
to stop on a copy of the settings with a 19-row band.

.. list-table:: Run r2, as measured
   :header-rows: 1

   * - Item
     - Value
   * - Band
     - 396.90 to 471.61 um (74.71 um), 17 of its rows across the whole die
   * - Histogram row
     - 471.61 to 608.58 um, eight memories of 702.83 by 136.97 um
   * - Histogram-row gaps, halo to halo
     - 74.72 um at the west end, 129.17 um within a slice, 159.41 um between
       slices and 74.61 um at the east end, 1,144.24 um in all
   * - Cells in the band
     - 13,994 cells, 226,482 um2 (fill 62,529 cells, 221,088 um2)
   * - Cells in the histogram-row gaps
     - 2,963 cells, 62,671 um2 (fill 25,951 cells, 92,460 um2)
   * - Area left to the band's logic
     - 644,315 um2, of which 156,727 um2 in the gaps
   * - Density
     - 44.9% (289,154 um2), against a placement density of 0.55
   * - Slice
     - 1,680 by 385.56 um, core 1,675.20 by 378.00 um
   * - Window memories
     - 784.48 by 118.78 um with 10 um halos, side by side along the north edge
       at x = 2.40 and 892.80 um
   * - North pins
     - 89, the clock pin among them, from x = 794.78 to 885.22 um, between the
       window memories and under the 129.17 um gap between the slice's two
       histogram memories

The counted cells of the whole top come to 310,094 um2, the cell area that the
top's sign-off read in run rr2. The core ends on its last whole row at 608.58 um,
0.89 um below the 609.47 um that the formula gives, so the memories stand that
much lower and the band is 74.71 um high, not 75.6 um. Its bottom row runs along
the slices' edge and is removed, and the two rows under the memory halos are cut
at every memory, so 17 of the 20 rows run across the whole die.

.. list-table:: Outlines with narrower slices (run be1)
   :header-rows: 1

   * - Slice width (um)
     - Band rows
     - Slice height (um)
     - Die (um)
     - Die area (um2) and margin to 4,010,000
     - Logic area (um2)
     - Density
   * - 1,680.00 (r2)
     - 20
     - 385.56
     - 6,830.88 x 613.25
     - 4,189,037 (+179,037)
     - 644,315
     - 44.9%
   * - 1,440.00
     - 20
     - 449.82
     - 5,870.88 x 677.51
     - 3,977,580 (-32,420)
     - 441,102
     - 65.6%
   * - 1,440.00
     - 21
     - 449.82
     - 5,870.88 x 681.29
     - 3,999,772 (-10,228)
     - 463,294
     - 62.4%
   * - 1,444.80
     - 20
     - 449.82
     - 5,890.08 x 677.51
     - 3,990,588 (-19,412)
     - 445,166
     - 65.0%
   * - 1,444.80
     - 21
     - 449.82
     - 5,890.08 x 681.29
     - 4,012,853 (+2,853)
     - 467,431
     - 61.9%
   * - 1,450.08
     - 20
     - 446.04
     - 5,911.20 x 673.73
     - 3,982,553 (-27,447)
     - 449,637
     - 64.3%
   * - 1,450.08
     - 21
     - 446.04
     - 5,911.20 x 677.51
     - 4,004,897 (-5,103)
     - 471,982
     - 61.3%
   * - 1,454.88
     - 20
     - 446.04
     - 5,930.40 x 673.73
     - 3,995,488 (-14,512)
     - 453,701
     - 63.7%
   * - 1,454.88
     - 21
     - 446.04
     - 5,930.40 x 677.51
     - 4,017,905 (+7,905)
     - 476,118
     - 60.7%
   * - 1,460.16
     - 20
     - 446.04
     - 5,951.52 x 673.73
     - 4,009,718 (-282)
     - 458,172
     - 63.1%
   * - 1,460.16
     - 21
     - 446.04
     - 5,951.52 x 677.51
     - 4,032,214 (+22,214)
     - 480,669
     - 60.2%
   * - 1,464.96
     - 20
     - 442.26
     - 5,970.72 x 669.95
     - 4,000,084 (-9,916)
     - 462,236
     - 62.6%
   * - 1,464.96
     - 21
     - 442.26
     - 5,970.72 x 673.73
     - 4,022,653 (+12,653)
     - 484,806
     - 59.6%

Every width meets the goal with a 20-row band, 1,460.16 um only by 282 um2. With
21 rows only 1,440 and 1,450.08 um meet it, since the slice loses a row at
1,450.08 um, and with 22 rows no width does (4,021,964 um2 at 1,440 um, from
``make band-estimate BAND_ESTIMATE_ROWS=22``).

At 1,440 um the histogram memories stand at x = 18.72, 738.72, 1,488.96,
2,208.96, 2,959.20, 3,679.20, 4,429.44 and 5,149.44 um. The gaps between their
halos shrink to 14.72 um at each end, 9.17 um within a slice and 39.41 um between
slices, 184.24 um in all (25,235 um2), and at 1,465 um they total 284.08 um
(38,910 um2). Both are less than the 62,671 um2 of cells in the gaps today, so
most of those cells would move into the band as well. Among them are repair and
hold buffers, parts of the histogram update and vector pipeline, the port
buffers, the AXI block and the sequencer.

Side by side, the window memories need 1,608.96 um with their halos, more than
any of these slice cores (1,435.20 to 1,460.16 um), so they must be stacked,
which takes 277.56 um of a core 434.70 to 442.26 um high. A stack covers the
slice's centre whether it stands at the west or the east end. The north pins,
90.44 um wide, fit beside it, but that part of the north edge lies under the
slice's two histogram memories, whose halos are only 9.17 um (at 1,440 um) to
21.65 um (at 1,464.96 um) apart, over the stack. The longest stretch of north
edge clear of both kinds of memory is 2.24 um at 1,440 um and 8.48 um at
1,464.96 um. The north pins would therefore sit under a histogram memory, where
the band is most crowded today.

The narrower outline meets the goal only if the band routes in 20 rows, or 21 at
two widths. It would do so on a die 860 to 960 um narrower, with 441,102 to
484,806 um2 left to the band's logic in place of 644,315 um2, at 59.6% to 65.6%
density against 44.9% today and above the placement density of 0.55, and with
every slice's north pins added under a histogram memory. Twenty rows only just
routed at r2's width and density, so this outline is not taken to a layout.

No floorplan, placement or routing of these outlines was run. The cell area of a
narrower die was taken as r2's and not estimated on its own, and the slice with
stacked window memories was not laid out. In such a stack the upper memory's
pins, on its south edge, face the lower memory across their 20 um of halos.

Sixteen rows with the memories' own clock tree (t35)
----------------------------------------------------

The histogram memories' clock pins now take a tree of their own, tapped from the
trunk ahead of the registers that launch into them, so that the hold repair need
not delay the memories' inputs. Run t35 takes a band of 16 rows
(60.48 um) to global routing on this clock tree, at commit ``dadf513``, whose
layout settings differ from release 1.2's only in the memories' tree. The band
height was given on the command line alone, and the committed settings keep 20
rows::

   make grt-top BAND_HEIGHT=60.48 NUM_CORES=4 SYNTH_THREADS=4
   make congestion-top CUT_AREA="4341.6 14.4 5032.8 460.8"

The die came out 6,830.88 by 598.13 um. The clock tree stage finished on this
floorplan. It put every memory clock pin 0.561 to 0.581 ns ahead of its launching
registers at the fast corner (0.55 ns planned), and its repair added 786 hold
buffers and ended at +0.03 ns of setup and +0.10 ns of hold on estimated
parasitics. The flat skew check was not run, because ``grt-top`` does not call
it. Global routing failed::

   Total  874075  377019  43.13%  6 / 7 / 8348
   Tightest area (4348.8, 460.8) (4377.6, 489.6) um: 186% of what detailed
   routing can fill; 12.0% of the die is above 100%.
   698 nets must cross the edge of the area from (4341.6, 14.4) to
   (5032.8, 460.8) um, but at these settings the router counts 571 tracks
   across it

Metal3 carries 4,881 of the overflow, TopMetal1 1,974 and Metal5 1,175. The
picture is the target's, drawn at the 1,600-pixel width of the others.

.. image:: images/t35_congestion.png
   :alt: Overflow of run t35: red under the six inner histogram memories, most under u_hist1_0 and u_hist2_1

The area is the one that the router names, the band under ``u_hist2_1`` from
the same x range as in t23, and it ends on the routing grid's line above the
memory's south edge (460.8 um here, 446.4 um at 12 rows). The nets were grouped
as in t23, in this order: the memory test, the register file, the histogram
update and the memories, the vector pipeline, and then the signal nets with no
register, memory, slice or port within four cells at either end. The target
prints the 40 largest groups, so the 22 nets in smaller groups were sorted from a
full listing of the same script. Sorting the 40 printed groups alone, with the
rest under Other, gives 313, 174, 70, 20, 85 and 35. The script finds 697 nets
leaving the area, one fewer than the router.

.. list-table:: Nets leaving the band under ``u_hist2_1``
   :header-rows: 1

   * - Ends
     - t23, 12 rows
     - t35, 16 rows
   * - Histogram update and the memories
     - 324
     - 317
   * - Register file and bridge
     - 157
     - 177
   * - Memory test
     - 69
     - 76
   * - Vector pipeline
     - 22
     - 21
   * - Repair buffer and delay chains, with no register within four cells
     - 126
     - 85
   * - Other, with three clock-tree nets that have no register within four cells
     - 42
     - 21
   * - Router's count, and its tracks across the area
     - 739 / 452
     - 698 / 571

None of the 85 nets in the chain group now passes through a delay cell or a hold
buffer. A query of the same database finds 77 of them driven by cells that the
timing repair added when it rebuffered nets (mostly inverters), three by slew
repair buffers, and the rest by a fanout buffer, three gates and a spare cell's
tie. Of all 697 nets, three connect to a delay cell and none of them leads through
buffers to a memory pin. Over the whole die, 9 of the 2,464 histogram memory input
pins are driven by a delay cell, four of them by hold buffers. The t23 record does
not say how many of its 126 nets were delay chains.

Sixteen rows still do not route. The overflow is about a third of t23's at 12
rows and a little above that of t29 (16 rows with attempts 1 and 2, 6,557), and
the 698 nets that must leave the band under ``u_hist2_1`` lie within the 690 to
740 of every band tried. Taking the delay cells off the memory inputs therefore
did not lower the count that sets the band's height. The shortfall of 127 tracks
is about four rows at 30 tracks a row, which agrees with the 20-row band that just
fits, and the band stays at 20 rows.

Before the top's stages, the make target ran the slice's layout stages again,
because the memories' new clock script is among the slice's layout inputs. The
slice's DEF, GDS, timing views and abstract came out byte for byte as before.
