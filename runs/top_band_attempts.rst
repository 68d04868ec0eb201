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
