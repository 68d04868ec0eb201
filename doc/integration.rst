Strobe-window compare core: integration
=======================================

``swc_top`` is a hardened block in IHP SG13G2 that compares the strobe samples of
32 tester pins at 133 MHz. It contains four ``swc_slice`` blocks on the switched
supply ``VDD_SW`` and, on the always-on supply ``VDD``, the AXI4-Lite control port,
the power sequencer, the isolation clamps and eight histogram SRAMs. You place it
with its south edge toward the timing generator and its north edge toward the
pattern sequencer. The control port, ``ctl_clk`` and both resets enter on the west
edge, ``clk`` at the centre of the south edge, and the power handshake and the
test ports on the east edge.

The function is described in *Strobe-window compare core: specification* and
every port and register in *Strobe-window compare core: interface*. This guide
gives what you need to place, supply, time and test the block.

Outline and supplies
--------------------

The block has two supplies and a common ground. ``VDD_SW`` is switched on the
tester card, not in the block, which contains no power switch.

.. list-table::
   :header-rows: 1

   * - Supply
     - Power domain
     - Feeds
     - TopMetal2 stripes (run r1)
     - Power (run r1)
   * - ``VDD``
     - ``PD_TOP``, always on
     - top logic, histogram SRAMs, clamps and isolation registers
     - 15 of 4 um
     - 19.8 mW
   * - ``VDD_SW``
     - ``PD_SLICE``, switched by the card
     - the four slices and their window SRAMs
     - 10 of 4 um, over the slice row
     - 29.9 mW
   * - ``VSS``
     - shared
     - both domains
     - 15 of 12 um
     - 49.6 mW

The supply pins are horizontal TopMetal2 stripes across the whole width of the
die, at a pitch of about 40 um. The abstract obstructs every layer from Metal1 to
TopMetal2 over the whole die, so you cannot route across the block. The power
figures are from the sign-off run at the slow corner with the bench workload's
activity, and count each slice with the 7.464 mW of its own run.

Each rail is fed at five taps on one of its stripes, at a tenth, three tenths,
half, seven tenths and nine tenths of the die width. ``make taps-top`` reads them
from the routed layout and prints them in the form that the sign-off
configuration takes. The table holds the outline and the taps together, so that
one edit updates both when the outline changes.

.. list-table:: Outline and supply taps, run r9 (um, from the lower left corner)
   :header-rows: 1

   * - Item
     - x
     - y
   * - Die
     - 0 to 6,830.88
     - 0 to 605.69
   * - ``VDD`` taps, on the north band's stripe
     - 683.09, 2,049.26, 3,415.44, 4,781.62, 6,147.79
     - 402.88
   * - ``VDD_SW`` taps, on the stripe nearest the middle of the slice row
     - 683.09, 2,049.26, 3,415.44, 4,781.62, 6,147.79
     - 218.36
   * - ``VSS`` taps, on the stripe along the slice row's north edge
     - 683.09, 2,049.26, 3,415.44, 4,781.62, 6,147.79
     - 389.88

The block's static IR drop was computed with ideal supplies at these taps. It
came to 0.25% on ``VDD``, 0.30% on ``VSS`` and 0.15% on ``VDD_SW`` (run r9)
against the 0.8% that the block may take, so any drop in your grid up to these
points comes on top of it.

Clocks and resets
-----------------

Drive ``clk`` at 133 MHz (7.5 ns) and ``ctl_clk`` at half that rate, divided from
the same source, so that every rising edge of ``ctl_clk`` lies within 0.25 ns of a
rising edge of ``clk`` at the block's pins. Hold ``rst_n`` low for at least four
``clk`` cycles and ``ctl_rst_n`` for four ``ctl_clk`` cycles, with the clocks
running. Either reset can fall at any time and can be applied alone. Both are
released through two-stage synchronizers. The block's registers take a reset
at the second or third edge of their clock, except the isolation registers, which clamp
at once, and the control port's response flags, which drop at once.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Isolation engages at once. The slices are held in reset and their clocks
       stop, and ``pwr_req`` drops at a later clock edge, after isolation. The
       power state is OFF, ownership is FREE and every core register takes its
       reset value. ``ps_fail`` shows the fails of one more vector, at the
       first ``clk`` edge after the fall, and is 0 from the second. Later
       vectors are dropped. Histogram words keep their contents, except the
       word of a vector in flight, each of whose counts reads either its value
       before the vector or its value after it. The control side completes with
       SLVERR every transfer that the core has not answered before the reset
       reaches it, takes none after the fifth ``clk`` edge of the reset, and
       holds its ready signals low until the core is out of reset.
   * - ``ctl_rst_n``
     - The transfer in flight on the control port is abandoned with no
       response. The ready signals can still be 1 at the first two ``ctl_clk``
       edges of the reset, and a transfer taken there is abandoned the same
       way. The core's registers are kept. Such a write takes effect if its
       request reached the core before the control side took the reset, and is
       dropped otherwise.
   * - Slice reset
     - Driven by the power sequencer, or by ``rst_n`` when ``test_mode`` is 1.
       The loop, drift and slice registers take their reset values. The window
       memories are not cleared, but their contents are lost whenever
       ``VDD_SW`` is off.

The AXI ready signals stay low from the third ``ctl_clk`` edge of a control
reset and after the fifth ``clk`` edge of a core reset, until two synchronizer
cycles after the reset's release.

Switching the slices
--------------------

The card switches ``VDD_SW`` on ``pwr_req`` and reports the rail on
``pwr_good``. ``pwr_good`` may change at any time, because the block passes it
through a two-stage synchronizer. You must keep ``VDD_SW`` up while ``pwr_req``
is 1, and may drop it only after ``pwr_req`` falls. Isolation is on before
``pwr_req`` falls and stays on until the slices have been reset after
``pwr_good`` returns.

Software starts each sequence by writing ``POWER.ON``, which is accepted only
when the ownership state is FREE and the power state (``STATUS.PWR``) is OFF or
ON. It then polls ``STATUS.PWR`` until the state is ON or OFF.

.. list-table:: Power-on sequence, from OFF
   :header-rows: 1

   * - Step
     - The block
     - The card
   * - 1
     - waits for synchronized ``pwr_good`` = 0, so that a stale ``pwr_good``
       from an earlier cycle is never trusted
     - lowers ``pwr_good`` if it is still high
   * - 2
     - sets ``pwr_req`` = 1
     - switches ``VDD_SW`` on
   * - 3
     - waits for synchronized ``pwr_good`` = 1 in 16 consecutive cycles, and
       starts the count again after a shorter pulse
     - raises ``pwr_good`` once the rail is good, and holds it
   * - 4
     - turns the slice clocks on
     -
   * - 5
     - holds the slice resets for 16 more cycles and releases them
     -
   * - 6
     - turns isolation off one cycle later, and the state is ON
     -

.. list-table:: Power-off sequence, from ON
   :header-rows: 1

   * - Step
     - The block
     - The card
   * - 1
     - turns isolation on
     -
   * - 2
     - asserts the slice resets, one cycle later
     -
   * - 3
     - stops the slice clocks, one cycle later
     -
   * - 4
     - sets ``pwr_req`` = 0, one cycle later
     - may switch ``VDD_SW`` off, and lowers ``pwr_good``
   * - 5
     - waits for synchronized ``pwr_good`` = 0, and the state is OFF
     -

Each wait has a time-out of ``PWR_TIMEOUT`` ``clk`` cycles, counted from the edge
at which the wait began. The reset value is 0x1000 (4,096 cycles, 30.72 us). The
wait for good samples includes the card's own delay, the two synchronizer cycles
and the 16 counted cycles, so set ``PWR_TIMEOUT`` well above their sum. A
time-out sets ``ERROR.UP_TIMEOUT`` or ``ERROR.DOWN_TIMEOUT``, leaves isolation
on, drops ``pwr_req`` and ends in OFF.

If synchronized ``pwr_good`` falls while the state is ON, or during the power-on
sequence after its 16 good samples, isolation turns on at the next edge and
``CTRL.RUN`` is cleared at that edge. The slice reset, the clock stop and
``pwr_req`` = 0 follow one edge apart, as when powering off, and ``STATUS.PWR``
reads DOWN until the state reaches OFF. ``ERROR.PWR_LOST`` is set, the vectors in
flight are dropped and ``POWER.ON`` is cleared. Note that isolation engages about
three ``clk`` cycles after ``pwr_good`` falls at the pin (two synchronizer
stages and the isolation register), and that the slices' outputs reach the top
unclamped until then. Software powers the slices on again and reloads their
window sets and registers before the next run.

Port timing
-----------

The constraints time three modes. ``func`` is normal operation. ``slices_off`` is
the same with every slice output clamp held by case analysis, so that no path
leaves a slice. ``scan_shift`` runs both clocks at 40 ns (25 MHz) with
``test_mode`` and ``scan_en`` at 1 and both resets held released.

Budgets count from the mean clock arrival at the block's registers, so the
block's clock insertion delay is not charged to you. The table gives the maximum
delay outside the block. The minimum is 0 ns on every timed port.

.. list-table:: Delay outside the block (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``slices_off``
     - ``scan_shift``
   * - ``tg_sample`` in
     - ``clk``
     - 4.9
     - 4.9
   * - ``tg_code`` out
     - ``clk``
     - 4.9
     - 4.9
   * - ``ps_valid``, ``ps_set``, ``ps_expect``, ``ps_mask`` in
     - ``clk``
     - 3.4
     - 3.4
   * - ``ps_fail`` out
     - ``clk``
     - 3.0
     - 3.0
   * - ``axi_*`` in and out
     - ``ctl_clk``
     - 7.5
     - 7.5
   * - ``pwr_req`` out
     - ``clk``
     - 3.0
     - held at 1
   * - ``scan_in[9:0]``
     - ``clk``
     - held at 0
     - 10.0
   * - ``scan_in[10]``
     - ``ctl_clk``
     - held at 0
     - 10.0
   * - ``scan_out[9:0]``
     - ``clk``
     - 3.0
     - 10.0
   * - ``scan_out[10]``
     - ``ctl_clk``
     - 3.0
     - 10.0

Flat timing over the top and the four slices meets every budget on the sign-off
extraction of each corner, with +0.126 ns of setup slack at the slow corner and
+0.043 ns of hold slack at the fast corner in every mode (run e1f). The layout's
timing ECO sized one inverter for this, on the path from the isolation register
of slice 2 to ``scan_out[4]``, which read 0.016 ns short before it.

``pwr_good``, ``rst_n`` and ``ctl_rst_n`` have no budget. Each is bounded inside
the block from its pin to its synchronizer (7.5 ns for ``pwr_good`` and
``rst_n``, 15 ns for ``ctl_rst_n``) and has no hold check. ``test_mode`` and
``scan_en`` are static, at 0 outside scan shift.

Every mode takes a setup uncertainty of 0.225 ns, a hold uncertainty of 0.05 ns,
derates of 0.95 and 1.05 on cell and net delays, and a source latency of
-0.25 to +0.25 ns on ``ctl_clk`` for its phase offset. Inputs are assumed to be
driven by ``sg13g2_buf_4``, ``clk`` and ``ctl_clk`` by ``sg13g2_buf_8``, and
every output to drive 10 fF. The Liberty views are written without the driving
cells, so you time the real drivers of your netlist against them.

Clock arrival
~~~~~~~~~~~~~

Your chip's clock tree must still be balanced against the block's own. The table
gives the arrival of the rising edge at the block's clock sinks after the edge at
its clock pin, in ``func``. Each sink counts at the middle of its early and late
arrival, so the derates and the source latency of ``ctl_clk`` are not in it.
Balance against the flat figures, which take the slices' registers and memories
with the top's. The port budgets count from the mean over the top's own
registers, which is what the block's sign-off sees. No memory is on ``ctl_clk``,
and every ``ctl_clk`` register is in the top.

.. list-table:: Clock arrival (ns, earliest / mean / latest, run ca5)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 9,070 registers, flat
     - 2.430 / 2.557 / 2.789
     - 1.543 / 1.638 / 1.784
     - 1.052 / 1.124 / 1.215
   * - ``clk``
     - 48 memory clock pins, flat
     - 1.241 / 1.644 / 2.468
     - 0.840 / 1.085 / 1.591
     - 0.613 / 0.770 / 1.100
   * - ``clk``
     - 2,202 registers, top alone
     - 2.533 / 2.696 / 2.789
     - 1.588 / 1.725 / 1.784
     - 1.073 / 1.173 / 1.215
   * - ``clk``
     - 32 memory clock pins, top alone
     - 1.241 / 1.251 / 1.263
     - 0.840 / 0.846 / 0.853
     - 0.613 / 0.617 / 0.621
   * - ``ctl_clk``
     - 154 registers
     - 2.516 / 2.527 / 2.535
     - 1.560 / 1.568 / 1.574
     - 1.056 / 1.061 / 1.066

The histogram SRAMs' clock pins, all four of each macro, take a tree of their own
that leads the registers that launch into them by 0.54 to 0.58 ns at the fast
corner and 1.44 to 1.50 ns at the slow one (run c9, against 0.42 ns planned at
the fast corner; specification, section *Clocking and port budgets*), so they
arrive well ahead of the top's registers. The window SRAMs'
pins in the slices arrive with the slices' registers.

``make clock-arrivals`` gives these figures again from the final netlists and
the sign-off parasitics of both levels.

Scan
----

Scan is full, in 11 chains that each stay on one clock and one supply. Every
chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``, and all 22 pins lie
on the east edge. Run r1 traced every chain through the routed netlists and
shifted a pattern through all of them.

.. list-table::
   :header-rows: 1

   * - Chain ``i``, from ``scan_in[i]`` to ``scan_out[i]``
     - Clock
     - Flops (run r1)
     - Route
   * - ``2s`` (0, 2, 4, 6)
     - ``clk``, gated for slice ``s``
     - 850
     - enters and leaves slice ``s`` on its west edge and runs through its
       west half, then passes the slice's scan clamp
   * - ``2s+1`` (1, 3, 5, 7)
     - ``clk``, gated for slice ``s``
     - 851
     - the same on the slice's east edge and east half
   * - 8
     - ``clk``
     - 1,093
     - the northern half of the top's ``clk`` flops
   * - 9
     - ``clk``
     - 1,093
     - the southern half of the top's ``clk`` flops
   * - 10
     - ``ctl_clk``
     - 154
     - the top's ``ctl_clk`` flops

Shift with a period of 40 ns (25 MHz) on both clocks, ``test_mode`` = 1,
``scan_en`` = 1 and both resets held at 1. With ``test_mode`` at 1 the block
opens every clock gate, bypasses the reset synchronizers, keeps isolation off,
drives the slice resets from ``rst_n`` and holds ``pwr_req`` at 1. Shifting
through the sequencer's registers therefore never clamps a slice chain, resets
a slice or switches the rail. The card must keep ``VDD_SW`` on, as it does
whenever ``pwr_req`` is 1. No chain ends on the first stage of a synchronizer.

The top's three chains are stitched in the layout, so they exist only in the
netlist. In the RTL ``scan_out[10:8]`` are tied to 0. The layout orders flops by
place, so the first and last flop of each chain can change with every layout.
``make check-scan`` writes each chain's length and its first and last flop from
the final netlists.

Memory test
-----------

Each slice has a March C- engine for its two window memories, and the top has one
for its eight histogram memories, which it tests side by side. The engines work
through the memories' own test ports and leave every word they tested at 0, so
histograms read 0 and every window is empty afterwards. You start and read them
from the control port with the registers below, which are described in full in
the interface description (section Top registers).

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Use
   * - ``BIST_CTRL`` (0x018)
     - 3:0 ``SLICES``, 4 ``HIST``, 8 ``START``
     - selects the slice engines and the histogram engine, and starts them when
       ``START`` is 1
   * - ``BIST_STATUS`` (0x01C)
     - 0 ``BUSY``, 1 ``DONE``, 5:2 ``SLICE_FAIL``, 6 ``HIST_FAIL``
     - progress and one fail bit per engine
   * - ``ERROR`` (0x010)
     - 3 ``BIST_ABORT``
     - a slice lost power during its test
   * - ``STATUS`` (0x008)
     - 1:0 ``OWN``
     - 3 (BIST) while the engines run

A test runs as follows.

1. Wait until ``STATUS.OWN`` is FREE (0). For a slice engine the slices must be
   ON (``STATUS.PWR`` = 2). The histogram engine runs with the slices on or off.
2. Write ``BIST_CTRL`` with ``START`` = 1 and the engines you want, for example
   0x11F for all five. The write answers SLVERR and starts nothing outside FREE,
   with no engine selected, or with a slice selected while the slices are not
   ON.
3. Poll ``BIST_STATUS`` until ``DONE`` is 1. ``BUSY`` is 1 until every started
   engine has ended.
4. Read the fail bits. ``SLICE_FAIL[s]`` set means a fault in either window
   memory of slice ``s``, or, with ``ERROR.BIST_ABORT`` set, that the slice lost
   power during the test. ``HIST_FAIL`` set means a fault in one or more of the
   eight histogram memories. A fail bit does not tell which memory or word
   failed.
5. Reload the window sets before the next run.

A new start clears ``DONE`` and the fail bits. A write with ``START`` = 0 only
stores the selection.

Isolation clamps
----------------

Every slice output passes a clamp in the top on ``VDD``. The clamps are ordinary
``sg13g2_and2_1`` cells (clamp to 0) and ``sg13g2_or2_1`` cells (clamp to 1, for
``bist_fail`` only) behind ``swc_clamp``, not isolation cells from a library.
Each slice output enters its clamp directly: the layout never buffers the net
ahead of a clamp, whose buffer would stand on ``VDD`` with a floating input while
the rail is off, but it may size a clamp up to drive the wire behind it. Each
slice has one isolation register for its 64 code clamps in the south pin strip
and one for its other clamps in the north band. A register at 1 clamps while
``test_mode`` is 0. Each clamp takes its register gated with ``test_mode``
(``clamp_south[s]`` = ``isolate_south[s]`` and not ``test_mode``, and
``clamp_north[s]`` likewise), so every clamp is open while ``test_mode`` is 1,
whatever the registers hold. ``pwr_req`` is then held at 1, so the card keeps
``VDD_SW`` on.

The clamp list names every one of the 372 slice output bits with its clamp. It
is in the hand-off as ``clamp_list.csv``, with these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``slice_pin``
     - the slice output bit, such as ``u_slice0/tg_code[0]``
   * - ``clamp_instance``, ``clamp_bit``
     - the ``swc_clamp`` instance and its bit
   * - ``clamp_cell``, ``cell_type``
     - the clamp cell as named in the synthesized netlist, and its type
   * - ``clamp_value``
     - 0 or 1
   * - ``isolation_register``
     - ``isolate_south[s]`` or ``isolate_north[s]``
   * - ``group``
     - south strip (256 code bits) or north band (116 bits)
   * - ``top_net``
     - the top net that the clamp drives

The list is generated, so you never edit it. ``make clamp-list`` writes it again
from the RTL and checks every listed cell against the synthesized top, and
``make handoff`` checks it against the final netlist, where
``clamp_cells_final.csv`` names the cell found on each output. Each check fails
when a slice output bit has no clamp or two, or when a cell is missing, of
another function or not on its slice pin, and the final check also when any cell
stands between a slice pin and its clamp. Note that synthesis keeps each isolation
register as a flip-flop that holds the complement, so in the netlist the
isolation signal is the inverted output of ``isolate_south[s]$_DFF_PP1_`` or
``isolate_north[s]$_DFF_PP1_``.

Power intent
------------

The UPF file (IEEE 1801, UPF 2.1) declares the supply ports ``VDD``, ``VDD_SW``
and ``VSS``, the domains ``PD_TOP`` (the top scope, on ``VDD``) and ``PD_SLICE``
(``u_slice0`` to ``u_slice3``, on ``VDD_SW``), and a power state table with the
states ``SLICES_ON`` and ``SLICES_OFF``. Its isolation strategies describe the
clamps above, so no tool may insert isolation cells for them.

.. list-table::
   :header-rows: 1

   * - Strategy (slice ``s``)
     - Slice outputs
     - Clamp value
     - Isolation signal
   * - ``ISO_SLICEs_SOUTH``
     - ``tg_code``
     - 0
     - ``isolate_south[s]``
   * - ``ISO_SLICEs_NORTH``
     - ``fail``, ``reg_ready``, ``reg_rdata``, ``bist_done``, ``scan_out``
     - 0
     - ``isolate_north[s]``
   * - ``ISO_SLICEs_NORTH_HIGH``
     - ``bist_fail``
     - 1
     - ``isolate_north[s]``

Every strategy has location parent, isolation supply ``VDD`` and sense high.
The isolation signals are the registers, not the gated nets that the clamps
take, because only the registers keep their names through synthesis and
layout. ``set_isolation`` takes a single net as its signal and cannot state the
gating with ``test_mode``, so the file states it in a comment. If your
low-power checker compares the file with the netlist, expect each clamp's enable
to come from its register through a gate with ``test_mode``, and expect the
clamps to stay open in scan shift. Slice inputs are driven from ``VDD`` and are
not isolated. Both rails run at the
same voltage, so the file declares no level shifters. No tool here reads the
file in full (see Open items), so read it with your own low-power checker before
you rely on it.

Hand-off
--------

``make handoff`` collects the views of ``swc_top`` into ``build/handoff`` and
writes ``SHA256SUMS`` beside them. Check the copy you receive with
``sha256sum -c SHA256SUMS`` in that folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``swc_top.gds``
     - layout, with the slices and memories merged in
   * - ``swc_top.lef``
     - abstract
   * - ``swc_top_slow.lib``, ``swc_top_typ.lib``, ``swc_top_fast.lib``
     - timing views at the slow, typical and fast corners
   * - ``swc_top.v``, ``swc_slice.v``
     - final netlists of the top and the slice, without physical cells
   * - ``swc_top_slow.spef``, ``swc_top_typ.spef``, ``swc_top_fast.spef``,
       ``swc_slice_slow.spef``, ``swc_slice_typ.spef``, ``swc_slice_fast.spef``
     - parasitics of each level at the slow, typical and fast corners, as the
       sign-off runs extracted them, for flat timing over both levels
   * - ``swc_top_func.sdc``, ``swc_top_slices_off.sdc``,
       ``swc_top_scan_shift.sdc``
     - constraints, one file for each mode
   * - ``swc_top.upf``
     - power intent
   * - ``clamp_list.csv``
     - clamp list
   * - ``clamp_cells_final.csv``
     - the clamp cell found on each slice output in the final netlist
   * - ``README.rst``
     - the files, the checks made on them and their results
   * - ``SHA256SUMS``
     - checksums of the files above

To rebuild the views, build both levels to GDS and revision 2 from them
(``make final-slice finish-top eco-top``) and run ``make handoff``. The target stops with a message for each input that is
missing and names the target that makes it. Before it copies anything it writes
the clamp list again and stops if it differs from the committed one, writes the
top's views, and checks that no cell placed in the top of the GDS is empty, which
catches a slice or memory whose layout was not merged in.

Revision 2
----------

The hand-off is of register revision 2 (the interface document, section
*Revision 2*): ``ID`` reads ``0x53574302`` and ``ERROR`` bit 4 is ``BIST_FAIL``.
Revision 2 was made from revision 1's routed layout by a change of its wiring
alone, with spare cells that the layout already held. Against revision 1:

- No cell was added, removed, moved, turned or resized, fill cells included, and
  the outline, ports, pins and pin order are unchanged. The abstract LEF is
  therefore the same in everything that placement reads.
- 58 spare cells of the top were wired in: 39 gates of the change, the
  ``BIST_FAIL`` flop, and 18 inverters and buffers that carry signals to the
  change. Every cell of revision 1 keeps its loads.
- Every instance keeps its name, and every register stays on its own flop.
- The ECO connected 115 nets. Its detailed routing changed the wiring of 468
  nets, 353 of them not connected by the ECO, on Metal1 to TopMetal1 with vias
  Via1 to Via4 and TopVia1, so the masks
  of those layers differ. The layers below Metal1 are revision 1's.
- The slices are not changed.

The timing views, netlist, parasitics and constraints of the hand-off are
revision 2's. A chip that was built with revision 1's views needs them again
for its timing, but not for its floorplan.

Open items
----------

- Utilization of the top's own area is below the specification's 52%, because
  the north band holds 20 rows: bands of 10 to 18 rows overflowed in global
  routing under the inner histogram SRAMs, and three attempts to lower it did
  not fit (the specification, section Floorplan).
- The outline is 6,830.88 by 605.69 um (4,137,396 um2) against a goal of at most
  4,010,000 um2. A lower band changes the die height and the tap positions under
  Outline and supplies.
- No tool here reads the UPF file in full. OpenROAD's ``read_upf`` (26Q2)
  refuses ``upf_version``, every supply and power state command, the
  ``-include_scope`` and ``-supply`` options of ``create_power_domain``, and the
  ``-elements``, ``-isolation_supply`` and ``-no_isolation`` options of
  ``set_isolation``. It accepts ``set_level_shifter`` and the rest of the domain
  and isolation commands, but checks none of the names. The router's own UPF
  reader accepts every command and checks no name either, and the sign-off
  command does not read UPF. ``make handoff`` therefore checks that every
  instance, port and net that the file names exists in the final netlist, and
  traces each isolation signal from its register through the gate with
  ``test_mode`` to the enable input of every clamp of its strategies. The trace
  fails when a clamp is not reached, is reached from another register, or does
  not close at the strategy's sense with ``test_mode`` at 0 and open with
  ``test_mode`` at 1.
