Static IR drop at the pin strip (ha1, ir1, ir2)
===============================================

The sign-off IR check reads the static drop of each supply net at the workload's
power, fed at five taps on TopMetal2. Release 1.2 read 0.47% on ``VDD`` (run r4).
Release 1.3 read 0.64% on ``VDD`` although the power fell (run r6), against a
limit of 0.8%.

.. code-block:: text

   r6   drop/VDD     0.64009 % (at most 0.8), 6.91 mV at hold15054 (6699.44, 4.115)
   r6   drop/VDD_SW  0.1538 % (at most 0.8), 1.66 mV at u_slice0 (850.08, 204.12)
   r6   drop/VSS     0.30907 % (at most 0.8), 3.34 mV at hold15188 (6621.67, 7.343)

Where and why
-------------

The run's voltage map puts every node that drops more than 4.9 mV on ``VDD`` in the
pin strip, the two rows under the slices. Along the strip the drop is least at the
middle channel and grows towards both ends:

.. list-table:: Worst ``VDD`` drop in the strip, run r6, in the 200 um of x from each position (mV)
   :header-rows: 1

   * - x (um)
     - 0
     - 800
     - 1,600
     - 2,400
     - 3,400
     - 4,400
     - 5,200
     - 6,000
     - 6,600
   * - drop
     - 6.66
     - 6.60
     - 6.28
     - 5.69
     - 4.96
     - 6.09
     - 6.62
     - 6.85
     - 6.91

The strip's cells reach ``VDD`` through its own TopMetal2 stripe, and that stripe
reaches the band's grid only where a TopMetal1 strap runs through a channel
between two slices, since no top strap may cross a slice. With the grid's strap
pitch of 75.6 um only the middle channel holds a ``VDD`` strap from the strip to
the band. The third channel's strap stops at 390 um, below the band's first
``VDD`` stripe, and the first channel has none. The whole strip was therefore fed
through one 2.2 um strap, 400 um long.

The strip holds 2,841 cells. The power check's instance table of r6 gives them
0.819 mW: 910 hold cells 0.363 mW, the strip's 15 clock cells 0.235 mW and the 768
port buffers 0.220 mW. Release 1.2's strip held 665 hold cells (its routed DEF),
so the current through that strap rose with the hold cells that the top puts on
the slices' sample inputs (``runs/slice_input_hold.rst``). Of the three
candidates, the SRAM tree's root buffer stands in the band at (3421.9, 400.7) and
draws nothing from the strip. The strip's clock cells were not measured in
release 1.2.

Fix
---

``flow/scripts/top_channel_straps.tcl`` runs after the grid and gives every
channel without one a strap of each rail, 4 um wide, from the strip's stripe of
that rail to the band's first stripe of it, with a column of vias at every stripe
of the rail that it crosses. It added a ``VDD`` strap in the first and third
channels and a ``VSS`` strap in the second, whose own ``VSS`` strap began above
the strip.

.. list-table:: Static drop by rail (% of the supply)
   :header-rows: 1

   * - Run
     - Layout
     - ``VDD``
     - ``VDD_SW``
     - ``VSS``
   * - r4
     - release 1.2
     - 0.47
     - 0.17
     - 0.30
   * - r6
     - release 1.3
     - 0.640
     - 0.154
     - 0.309
   * - ir1
     - l1: channel straps and the new SRAM tap
     - 0.242
     - 0.154
     - 0.290
   * - ir2
     - l4: the release's layout
     - 0.253
     - 0.154
     - 0.305
   * - r7
     - the release's sign-off, l4 with the new bench
     - 0.253
     - 0.154
     - 0.305

ir1 and ir2 are ``signoff run signoff/swc_top.toml --only ir`` on the trial
layouts, with the slice of release 1.3. The worst ``VDD`` node is still at the
strip's east end (hold17451 at 6548.1, 3.6 in ir2), now at 2.74 mV. ``VSS`` keeps
its worst node there too: east of the third channel its strip stripe is fed from
one end over 1.7 mm. It stays at release 1.2's figure, and no strap at the die's
east edge was tried. ``VDD_SW`` feeds the slices alone and did not change.
