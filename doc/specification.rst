Strobe-window compare core: specification
==========================================

The strobe-window compare core checks the response of 32 tester pins at 133 MHz.
Each cycle every pin delivers 16 strobe samples, eight from its high comparator
and eight from its low comparator. The core compares the samples that fall inside
a programmable window with the expected state, counts failures per window set in
histograms, and runs a proportional-integral loop that returns an 8-bit strobe
delay code to the timing generator so that the strobes stay centred on the pin's
transition. The extremes of each code are kept as drift.

The core is built in IHP SG13G2 as two hardened levels. ``swc_slice`` serves eight
pins and is placed four times (``u_slice0`` at the west end to ``u_slice3`` at the
east end). ``swc_top`` holds the slices, the AXI4-Lite control port, the register
file, the power sequencer, the fail histograms and the isolation clamps. The slices
and their window memories run on the switched supply ``VDD_SW``. Everything else
runs on ``VDD``.

Every port and register is listed in the interface description (*Strobe-window
compare core: interface*). This document gives the function, the timing of the
pipeline, the arithmetic, and the rules for memories, power, resets and test.

Clocks and pins
---------------

The core runs on ``clk`` (7.5 ns). The control port runs on ``ctl_clk`` (15 ns),
which is divided from the core clock outside the block. Every rising edge of
``ctl_clk`` coincides with every other rising edge of ``clk``, within 0.25 ns at
the ports. The two clocks are timed together as related clocks. Scan shift runs
both clocks at 40 ns.

Pin ``n`` (0 to 31) is served by slice ``n / 8`` as its local pin ``p = n % 8``.

.. list-table:: Signals of pin n
   :header-rows: 1

   * - Signal
     - Bits
   * - High comparator samples, strobes 0 to 7
     - ``tg_sample[16n+7:16n]`` (bit ``16n+k`` is strobe k)
   * - Low comparator samples, strobes 0 to 7
     - ``tg_sample[16n+15:16n+8]`` (bit ``16n+8+k`` is strobe k)
   * - Strobe delay code
     - ``tg_code[8n+7:8n]``
   * - Expected state
     - ``ps_expect[2n+1:2n]``
   * - Mask
     - ``ps_mask[n]``
   * - Fail
     - ``ps_fail[n]``

``ps_valid`` and ``ps_set`` are common to all pins. A high comparator sample is 1
when the pin is above the high threshold. A low comparator sample is 1 when the
pin is below the low threshold.

Pipeline
--------

A vector is the set of ``ps_*`` values of one cycle together with the samples of
the cycle four edges later. Edge S is the edge that captures the vector's samples
at ``tg_sample``. Its ``ps_*`` values are captured at edge S-4.

.. list-table:: Pipeline of one vector
   :header-rows: 1

   * - Edge
     - Place
     - Work
   * - S-4
     - top, north
     - ``ps_*`` input registers; the vector is accepted or dropped
   * - S-3
     - slice, north edge
     - set index, expected state and mask registered in the slice
   * - S-2
     - slice, window memory
     - set index registered into the window SRAM (read)
   * - S-1
     - slice, beside the SRAM
     - start and width of the eight pins registered from the SRAM
   * - S
     - slice, south edge
     - samples registered; window masks, window centre, expected state and mask registered
   * - S+1
     - slice
     - compare, fail bit, transition position registered; ``fail`` leaves the slice
   * - S+2
     - slice
     - phase error, proportional and integral products registered
   * - S+2
     - top, north band
     - clamped fail registered; histogram read data registered
   * - S+3
     - slice
     - integrator add and saturate (loop-carried), proportional term held
   * - S+3
     - top, north
     - ``ps_fail`` output register; new histogram counts registered
   * - S+4
     - slice
     - code sum and saturate
   * - S+4
     - top, histogram row
     - new counts written to the histogram SRAM
   * - S+5
     - slice, south edge
     - ``tg_code`` output register; drift minimum and maximum updated

Latency is counted in edges from the edge that captures a sample at the port to
the edge that launches its result at the port. The code latency is 5 (limit 6) and
the fail latency is 3 (limit 5). Only the integrator update is loop-carried. The
core accepts one vector per cycle, sustained, with no stall.

Vector acceptance
~~~~~~~~~~~~~~~~~

At edge S-4 a vector is accepted when ``ps_valid`` is 1, the memory ownership
state is STREAM, the slices are on (power state ON) and the core is out of reset.
Any other vector is dropped. A dropped vector changes no state and gives
``ps_fail`` = 0 for all pins. Its samples are ignored. An accepted vector is
carried to the end of the pipeline unless the slices lose power first (see
`Power`_).

Window
------

The window of a pin is defined in the strobe frame, which divides the period into
256 steps. Strobe k (0 to 7) lies at step ``32k``. Each window set (0 to 255)
holds, for each of the 32 pins, an 8-bit ``start`` and an 8-bit ``width`` in
steps. Strobe k is inside the window when::

    start <= 32k  and  32k < start + width

The sum ``start + width`` is taken with 9 bits, so a window never wraps. A width
of 0 gives an empty window. The window centre is ``centre = start + (width >> 1)``
(9 bits, 0 to 382).

The window does not depend on the code being computed, so the window masks of a
vector are complete at edge S.

Compare
-------

Each strobe sample pair ``(hi[k], lo[k])`` is compared with the expected state.

.. list-table:: Expected state
   :header-rows: 1

   * - ``ps_expect`` code
     - Name
     - Strobe k matches when
   * - 0
     - L (low)
     - ``lo[k] = 1`` and ``hi[k] = 0``
   * - 1
     - H (high)
     - ``hi[k] = 1`` and ``lo[k] = 0``
   * - 2
     - Z (between thresholds)
     - ``hi[k] = 0`` and ``lo[k] = 0``
   * - 3
     - X (no compare)
     - always

A pin fails when the vector is accepted, its mask bit is 0, and at least one strobe
inside the window does not match. ``ps_fail[n]`` is that fail bit, launched at edge
S+3.

Transition
----------

The transition of a pin is the first strobe k (1 to 7) for which strobes k-1 and
k are both inside the window and the match of strobe k differs from the match of
strobe k-1. The transition position is the step midway between the two strobes::

    position = 32k - 16

A pin has a transition only when the vector is accepted, its mask bit is 0 and
such a k exists. With expected state X every strobe matches, so there is no
transition.

Loop
----

Each pin has its own proportional-integral loop. The loop updates when the pin has
a transition and the slice's ``LOOP_CTRL.TRACK`` bit is 1. The gains ``KP`` and
``KI`` (8 bits, unsigned) and the base code ``CODE_BASE`` are slice registers,
common to the eight pins of the slice.

The integrator is a signed register of ``W = INTEGRATOR_WIDTH`` bits. It holds
codes with ``W - 9`` fraction bits, so its range is -256 to just under +256 codes
whatever the width. The arithmetic of one update, with ``>>>`` an arithmetic shift
right (rounding toward minus infinity)::

    error      = position - centre                      signed, 10 bits
    prop       = error * KP                              signed, 18 bits
    integral   = error * KI                              signed, 18 bits
    increment  = integral >>> (21 - W)
    integrator = saturate_W(integrator + increment)      to [-2^(W-1), 2^(W-1) - 1]
    held_prop  = prop

The slice is built with ``W`` = 20, the widest accepted width, which came nearest
the planned slice size at the first synthesis. Between updates the integrator and
``held_prop`` keep their values. The code is
formed every cycle from the present state::

    sum  = CODE_BASE + (integrator >>> (W - 9)) + (held_prop >>> 8)
    code = sum clamped to [0, 255]

A positive error means the transition lies later than the window centre, so the
code rises and the strobes are delayed. The integrator add and saturate take one
cycle (edge S+3), so a vector's update is seen by the next vector's update.

The gains and ``TRACK`` are sampled when the vector passes edge S+2. A write of
the gains takes effect at the edge that answers it on the slice register bus, so
the first vector to use them passes S+2 one edge later. ``CODE_BASE`` enters the
code sum every cycle, and ``tg_code`` shows a new base two edges after the answer.
``LOOP_CTRL.LOOP_CLEAR`` sets the integrator and ``held_prop`` to 0 one edge after
the answer. A clear wins over an update on the same edge, and that vector then
updates neither the loop nor the drift.

After a slice reset the integrator and ``held_prop`` are 0, ``KP`` is 0x40,
``KI`` is 0x10, ``CODE_BASE`` is 0x80 and ``TRACK`` is 0. ``tg_code`` is 0 for the
first cycles after the reset and then shows ``CODE_BASE``.

Drift
-----

Each pin keeps the least and the greatest code that its loop produced since the
last clear. Each vector that updated the loop updates the drift registers with the
code that the update gave, at edge S+5. A slice reset and
``LOOP_CTRL.DRIFT_CLEAR`` set the minimum to 255 and the maximum to 0, which reads
as "no update yet". The clear acts one edge after its write is answered, and wins
over a drift update on the same edge.

Fail histograms
---------------

For each slice the top keeps two histogram memories (``u_hist{s}_0`` for local
pins 0 to 3 and ``u_hist{s}_1`` for pins 4 to 7). Word ``set`` of a memory holds
four 8-bit fail counts, local pin ``p`` in bits ``[8(p%4)+7 : 8(p%4)]``. Each
accepted vector adds its fail bit to the count of its set and pin. A count
saturates at 255.

The update reads the word at edge S+1, registers it at S+2, forms the new counts
by S+3 and writes the whole word at S+4. Every accepted vector writes its word,
even without a fail. A read is therefore followed by its write three edges later,
and up to three younger writes to the same set can be in flight when a word is
read. The count is taken from the youngest accepted vector of the same set among
the three before it (write distances 1, 2 and 3, the last of which writes on the
same edge as the read), and from the SRAM only when none of them has the same set.
SRAM data read on the edge that port B writes the same address is never used,
because the macro has no collision logic and returns undefined data.

Memory ownership
----------------

The histogram and window memories have one owner at a time, shown as the
ownership state in ``STATUS.OWN``.

.. list-table:: Ownership states
   :header-rows: 1

   * - State
     - Owner
     - Left by
   * - FREE
     - AXI accesses to histogram and window memories
     - ``CTRL.RUN`` = 1 (to STREAM); a BIST start (to BIST)
   * - STREAM
     - the vector stream
     - ``CTRL.RUN`` = 0 (to DRAIN); loss of slice power (to DRAIN)
   * - DRAIN
     - vectors still in the pipeline
     - one idle cycle after the last accepted vector's histogram write (to FREE)
   * - BIST
     - the BIST engines
     - the end of every started engine (to FREE)

``CTRL.RUN`` = 0 stops accepting vectors at edge S-4. A write of ``CTRL.RUN`` = 1
is refused with SLVERR outside FREE and STREAM, and while the slices are not ON.
A BIST start is refused outside FREE. AXI accesses to the histogram or window
memories outside FREE complete with SLVERR and change nothing. Any access to a
slice register or window entry of a slice that is not ON completes with SLVERR
and changes nothing. The histogram memories are in the top on ``VDD``, so their
words can be read and written in FREE whatever the power state.

The window memories and all slice state are lost while ``VDD_SW`` is off. Software
reloads the window sets and the slice registers after power returns. The histogram
memories are on ``VDD`` and keep their contents.

Memory BIST
-----------

One March engine design, ``swc_mbist``, runs March C- through the BIST port of each
SRAM: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
with all-0 and all-1 words and every bit mask bit set. Each slice has one engine
for its two window memories and the top has one for its eight histogram memories,
which it tests side by side. An engine raises ``A_BIST_EN`` (and ``B_BIST_EN``) only
with an idle cycle on each side, as the macro's datasheet requires. A run leaves
every word of the memories it tested at 0, so histograms read 0 and every window
is empty afterwards.

``BIST_CTRL`` starts the engines of the selected slices and, with ``HIST``, the
top's engine. ``BIST_STATUS`` shows busy, done and a fail bit for each engine. If a
slice loses power during its BIST, its fail bit and ``ERROR.BIST_ABORT`` are set,
and the ownership state returns to FREE once the top's own engine, if running, has
ended.

Slice register bus
------------------

The top reaches the slice registers and window memories over a narrow synchronous
bus on ``clk``. The top holds ``reg_valid``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` steady until the slice answers with ``reg_ready`` = 1 for one cycle,
with ``reg_rdata`` valid in that cycle. The top drops ``reg_valid`` at the edge that
samples ``reg_ready``, and the slice ignores ``reg_valid`` in the cycle after it
has answered. A window memory access is served only in a cycle without a vector
read, and the top sends one only in FREE.

If a slice's power state leaves ON while a bus access is outstanding, the top
completes the AXI transfer with SLVERR from its own logic, because the clamped
``reg_ready`` of a slice that is off never rises.

Power
-----

The tester card switches ``VDD_SW`` on request. ``pwr_req`` asks for the rail and
``pwr_good`` reports it. ``pwr_good`` is asynchronous and passes a two-stage
synchronizer. Every slice output passes a clamp in the top on ``VDD``, built from
ordinary gates: ``tg_code``, ``fail``, ``reg_ready``, ``reg_rdata``, ``bist_done``
and ``scan_out`` clamp to 0, ``bist_fail`` clamps to 1. Each slice output enters
its clamp directly, with no buffer on ``VDD`` ahead of it, whose input would float
while the rail is off. Isolation is driven by one
register per slice at each group of clamps (south strip and north band). The
sequencer loads these registers one cycle ahead, so isolation engages one edge
after the sequencer decides it.

.. list-table:: Power states (``STATUS.PWR``)
   :header-rows: 1

   * - State
     - Meaning
   * - OFF
     - slices isolated, held in reset, clock stopped, ``pwr_req`` = 0
   * - UP
     - power-on sequence running
   * - ON
     - slices powered, clocked, out of reset and not isolated
   * - DOWN
     - power-off sequence running

A write that changes ``POWER.ON`` is accepted only in FREE and in the states OFF and ON. The
power-off sequence, from ON:

1. isolation on,
2. slice reset asserted, one cycle later,
3. slice clock stopped, one cycle later,
4. ``pwr_req`` = 0, one cycle later,
5. wait for synchronized ``pwr_good`` = 0, then OFF.

The power-on sequence, from OFF:

1. wait for synchronized ``pwr_good`` = 0 (so that a stale ``pwr_good`` from an
   earlier cycle is never trusted),
2. ``pwr_req`` = 1,
3. wait for synchronized ``pwr_good`` = 1 for 16 consecutive cycles,
4. slice clock on,
5. slice reset held for 16 more cycles and released,
6. isolation off one cycle later, then ON.

Each wait has a time-out of ``PWR_TIMEOUT`` cycles, counted from the edge at
which the wait began. The wait for 16 good samples begins at the edge that raises
``pwr_req``, so its time-out must cover the card's delay to ``pwr_good``, the two
synchronizer cycles and the 16 samples. A time-out sets
``ERROR.UP_TIMEOUT`` or ``ERROR.DOWN_TIMEOUT``, leaves isolation on, drops
``pwr_req`` and ends in OFF. A shorter glitch on ``pwr_good`` during step 3
restarts the count of 16. The 16th good sample wins over a time-out on the same
edge.

If synchronized ``pwr_good`` falls while the state is ON, or during the power-on
sequence after its 16 good samples, isolation turns on at the next edge and
``CTRL.RUN`` is cleared (STREAM to DRAIN) at that edge. The slice reset, the clock
stop and ``pwr_req`` = 0 follow one edge apart, as in the power-off sequence, and
``STATUS.PWR`` reads DOWN until the state reaches OFF. ``ERROR.PWR_LOST`` is set.
A later power-on starts again from step 1.

A slice counts as ON for register accesses, ``CTRL.RUN`` and a BIST start only in
the power state ON with synchronized ``pwr_good`` still 1.

The vectors in flight are dropped from the edge at which isolation turns on. A vector
whose ``ps_fail`` was launched before that edge still completes its histogram
write, so the histograms count exactly the fails shown at ``ps_fail``.

Slice inputs stay driven from ``VDD`` while the slices are off. An antenna diode
cell inside a slice is tied to ``VDD_SW``, so one on a slice input net would feed
the switched-off rail from the driving signal. No antenna diode cell may therefore
be connected to a slice input net inside the slice. Such nets are repaired with
layer jumpers, or with diode cells placed in the top on ``VDD``.

Resets
------

``rst_n`` (core) and ``ctl_rst_n`` (control) can fall at any time and are released
through two-stage reset synchronizers. The isolation registers take ``rst_n`` at
once, and ``ctl_rst_n`` gates the control port's response flags at once. Every other
register takes the copy of its domain's reset whose assertion passes the
synchronizer too, so that a reset changes it only after a clock edge, on a timed
path. The core's registers are cleared after the second ``clk`` edge after ``rst_n``
falls, and the control port's after the second ``ctl_clk`` edge after ``ctl_rst_n``
falls. A fall within an edge's setup or hold window can be taken at that edge or at
the next. Some registers use that copy as a synchronous reset and take it one edge
later: those whose outputs cross between the two clocks and those that feed them,
the power sequencer's, the histogram memories' enables and the memory test engine's.
A reset therefore changes what the other side captures, and what a memory samples at
its control pins, only on timed edges. ``rst_n`` must be held low for at least four
``clk`` cycles with the clock running, and ``ctl_rst_n`` for four ``ctl_clk``
cycles.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Isolation engages at once (its registers reset to clamp on), so every
       slice output takes its clamp value at once. ``ps_fail`` is launched once
       more at the first ``clk`` edge after the fall, with the fails of the vector
       whose S+3 is that edge, which the histograms count, and is 0 from the second
       edge. The slices are held in reset and their clocks stop. The power state
       is OFF, and ``pwr_req`` drops at a later clock edge, after isolation.
       Ownership is FREE, every register of the core takes its reset value, and
       later vectors are dropped. Histogram words keep their contents, except the
       word of a vector in flight, each of whose counts reads either its value
       before the vector or its value after it. The control side completes with
       SLVERR every transfer that the core has not answered before the reset
       reaches it, takes none after the fifth ``clk`` edge of the reset, and holds
       its ready signals low until the core is out of reset.
   * - ``ctl_rst_n``
     - The transfer in flight on the control port is abandoned with no response,
       because ``axi_bvalid`` and ``axi_rvalid`` drop at once. The ready signals
       can still be 1 at the first two ``ctl_clk`` edges of the reset, and a
       transfer taken there is abandoned the same way. The core's registers are
       kept. Such a write takes effect if its request reached the core before the
       control side took the reset, and is dropped otherwise.
   * - Slice reset
     - Driven by the power sequencer (or by ``rst_n`` in test mode). Clears all
       slice state: the loop, drift and slice registers take their reset values.
       The window memories' enables and the memory test engine take it at a
       clock edge, so after a core reset, which stops the slice clocks at the
       edge that asserts the slice resets, they keep their state until the
       power-on sequence resets the slice with its clock running. The window
       memories are not cleared, but their contents are lost whenever
       ``VDD_SW`` is off.

No port accepts a transfer while the logic behind it is in reset. The AXI ready
signals stay low from the third ``ctl_clk`` edge of a control reset and after the
fifth ``clk`` edge of a core reset, until two synchronizer cycles after the reset's
release. Vectors are dropped while the core or the slices are in reset.

Test
----

Scan is full. Every register is a scan flip-flop, and every clock gate is
``sg13g2_slgcp_1`` behind ``swc_clock_gate`` with its test enable tied to
``test_mode``. Chains never cross a power domain or a clock: two per slice, two in
the top on ``clk`` and one on ``ctl_clk``, 11 in all. No chain ends on the first
stage of a synchronizer.

``test_mode`` = 1 forces every clock gate on, bypasses the reset synchronizers,
forces isolation off, drives the slice resets from ``rst_n`` and holds ``pwr_req``
at 1, with gates in the top on ``VDD``. Shifting the sequencer's own registers then
never clamps a slice chain, resets a slice or switches the rail. Scan runs with
``VDD_SW`` on.

SRAM inputs are driven from registers. The histogram SRAMs want 0.85 to 1.09 ns
of hold on their inputs at the slow corner and 0.35 to 0.40 ns at the fast one.
Their clock pins take the clock ahead of the registers that launch into them (see
*Clocking and port budgets*), so the layout's hold repair adds little there. SRAM
outputs are registered next to the macro, because read data arrives 5.3 ns after
the clock at the slow corner.

Floorplan
---------

The die is a rectangle in which data flows from north to south in four columns,
one for each slice. The planned size is about 12,400 cells for a slice and 7,100
for the top's own logic, counted flat at synthesis without buffers and ties. The
estimates made before the RTL (17,000 and 12,500) counted about 1,800 cells for
each pin channel, which its arithmetic does not need, and 6,000 for the
histogram update, which took about 3,700, so the outlines below rest on the
synthesized and placed areas instead. Utilization is the standard-cell area (logic, buffers, clock
tree and taps, without fill) over the core area left after the macros and their
halos. For the top the slice footprints are left out as well. The targets are 54%
in the slice and 52% in the top's own area, and the outlines below are derived
from them and from the cell area measured in the layout runs.

.. list-table:: Slice outline
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Width
     - 1,680 um
     - two window SRAMs of 784.48 um with 10 um halos, 2.4 um inside the west and
       east edges of the north side, and a gap of about 106 um between them for
       the north pins and the clock pin
   * - Pin columns
     - eight of 210 um
     - each pin's samples and code enter and leave the south edge under its own
       column
   * - Core
     - 1,675.2 by 370.44 um (98 rows)
     - height (routed cell area / 0.54 + SRAM area with halos) / 1,675.2,
       to the nearest whole row of 3.78 um: (225,000 / 0.54 + 204,668) /
       1,675.2 = 370.9 um, or 98.1 rows, from the routed cell area of the
       slice as synthesized now; 2.4 um clear of each side edge, so
       that the slice's wells keep their spacing from the wells of top cells
       beside it
   * - Die
     - 1,680 by 378.0 um
     - the core, plus one empty row at the south edge and one at the north edge,
       so that no rail, strap or via of the slice lies outside its die and the
       pins on both edges stay open from outside

.. list-table:: Top outline, south to north
   :header-rows: 1

   * - Region
     - Height
     - Contents
   * - Pin strip
     - 11.34 um (3 rows)
     - the 768 ``tg_*`` pins, one buffer at each, the code clamps and their
       isolation registers, the ``clk`` pin at the centre
   * - Slice row
     - the slice's die height
     - ``u_slice0`` to ``u_slice3``, 1,680 um each, channels of 30.24 um
   * - North band
     - 75.6 um (20 rows)
     - histogram update logic under the SRAM pins, the vector pipeline, the
       north clamps
   * - Histogram row
     - 136.97 um
     - eight ``RM_IHPSG13_2P_256x32`` in R0 with their pins facing south, two
       above each slice, with 4 um halos; the ``ps_*`` pins and input registers
       in the gaps, the AXI block at the west end, the sequencer and the test
       ports at the east end
   * - North margin
     - 3.78 um (1 row)
     - room for the north pins

The top is 4 x 1,680 + 3 x 30.24 + 2 x 10.08 = 6,830.88 um wide and 605.69 um
high. The end columns of 10.08 um hold no rows: they keep the side pins of
``u_slice0`` and ``u_slice3`` off the die edge. The band height is the one free
size. Sized from the placed cell area, 10 rows gave the top's own area 49.8%,
but global routing then overflowed along the band, which carries all the top's
east-west wiring on Metal3 and Metal5 under the histogram SRAMs. Routing fitted
only at 20 rows, where the own area reads 39.8% against the 52% target. In a
lower band the router overflows under the inner histogram SRAMs: each SRAM's pins
span its whole south edge, so the band under it carries the SRAM's own data nets
besides the through traffic, and its nets can leave only sideways within the
band, since over an SRAM only TopMetal1 runs north-south. About 690 nets must
leave the band under ``u_hist2_1``, where a band of N rows gives about
452 + 30 (N - 12) tracks. Fewer east-west wires, Metal5 freed over the SRAMs and
registers placed under their SRAM pins each took off part of the overflow but
left that count, so the miss stays open.

Power grid
~~~~~~~~~~

The top's cells take their supplies from Metal1 rails, joined by TopMetal1 straps
every 75.6 um to horizontal TopMetal2 stripes, which are the block's supply pins.
Metal5 stripes 2 um wide every 24 um cross the histogram SRAMs' supply pins, so
that most of Metal5 over the SRAMs is left to the band's wiring.
The slices bring their own TopMetal1 grid, whose straps are their ``VDD_SW`` and
``VSS`` pins, and the TopMetal2 stripes cross them with a via at each crossing.
No top TopMetal1 may cross a slice, so the band and the slice row meet only
through the channels and through one ``VSS`` stripe laid across the slice row's
north edge, which reaches down over the slices' pins and up over the band's
straps. ``VSS`` carries the current of both domains, so its stripes are 12 um
wide, and the ``VDD`` and ``VDD_SW`` stripes 4 um, all at a pitch of about
40 um. The pin strip has a ``VDD`` stripe and a narrow ``VSS`` stripe of its own.
Each rail's five taps lie on one stripe: ``VDD`` in the band, ``VDD_SW`` over the
middle of the slice row and ``VSS`` on the stripe along the slice row's north
edge. Without that stripe the band's ``VSS`` current had to pass the three
channels, and the drop there was 3.3% against the 0.8% that the top may take.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for a late fix in the metal layers alone. They
stand in groups of 18 cells, each group compact, so that a fix finds a small
circuit's worth of gates and a flop next to each other. A late fix is mostly
two-input gates, so a group holds three each of NAND and NOR.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - low
   * - ``sg13g2_inv_1``
     - 2
     - low
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - low
   * - ``sg13g2_mux2_1``
     - 1
     - low
   * - ``sg13g2_buf_2``
     - 1
     - low
   * - ``sg13g2_sdfrbpq_1``, the scan flop of the design
     - 1
     - ``D``, ``SCD`` and ``SCE`` low, ``RESET_B`` high, ``CLK`` on ``clk``
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - the group's 27 low inputs and its one high input, at most 8 on each tie
       cell, which is the library's fanout limit

Every output of a spare is open. A spare takes the supply of the level that
holds it, so the slice's spares are on ``VDD_SW`` and the top's on ``VDD``.
Spare instances are named ``spare_<group>_<cell>`` (for example
``spare_regfile1_flop``), which is how the scan, utilization and final layout
checks find them.

.. list-table:: Spare groups
   :header-rows: 1

   * - Level
     - Groups
     - Cells
   * - ``swc_slice``
     - 16: one or two in each of the eight pin columns, two at the register bus
       (``u_regs``)
     - 288, with 16 flops
   * - ``swc_top``
     - 16: three along the register file (``u_regfile``) and a stack of four at
       its densest registers, one at the memory test (``u_mbist``), one at the
       power sequencer (``u_power_seq``), and one or two in the band above each
       slice
     - 288, with 16 flops

The groups follow the logic. A pin column, or the band above a slice, gets one
group for every 1,100 (slice) or 2,000 (top) of its cells, and at least one. The
named units get a fixed number, because a unit's need does not follow its size.
The register file's cells spread along most of the band, because its request
registers stand at each slice's north pins, so three groups follow that spread.
A change to its control and status registers takes about 40 gates and a flop, as
revision 2 does, and gates taken from groups a few hundred microns apart drive
their own nets too slowly for the slew limit. Four more groups are therefore
stacked one above the other, 8 rows high, at the register of ``u_regfile`` with
the most of its registers within 100 um. Each
group is placed after global placement at the cell of its share of the unit or
column that lies nearest the share's median point, and detailed placement
legalizes it there. The spares are 1.95% of the slice's cells and 2.01% of the
top's at global placement (run k2), about the 1% to 2% that a late fix is sized
for. The group counts follow from the placement,
so a new netlist can change them by one or two.

The spare flops are clocked by ``clk`` but stand on no scan chain. A flop that a
fix takes over then has a clock from the balanced tree already, while a flop on
a chain would make every use of it a change of that chain. The chain lengths and
the scan ports stay as they are. Each spare flop is held off the clock while the
tree is built and then joins the nearest leaf of the ungated ``clk`` tree that
drives scan flops alone, fewer than 8 of them, so it takes the arrival of the
registers next to it. A leaf that drives clock gates arrives early and is left
out. The builder is not given them as sinks, because its insertion delay moves by
several tenths of a nanosecond when a few sinks are added or taken away, and
the top's flat timing at its ports follows the slice's insertion delay.

Repair must neither remove nor size a spare, so the logic and tie cells are kept
from it (``dont_touch``). The flops are not kept, because the tree builder stops
at a flop that is. The spares are left out of the utilization targets of 54% and
52%. Utilization is reported with and without them, and judged without.

Clocking and port budgets
-------------------------

``clk`` enters at the centre of the south edge. Its trunk runs up the channel
between ``u_slice1`` and ``u_slice2`` into the north band, where one clock gate
per slice (``u_slice_clock_gate{s}``, enabled by the power sequencer) drives the
slice's clock pin at the centre of its north edge. Each slice builds its own tree
from that pin, and the top's tree is balanced against the slices' insertion
delay, which it takes from their timing views. ``ctl_clk`` clocks only the AXI
block at the west end and is balanced against ``clk`` at the crossings.

The 32 clock pins of the histogram SRAMs (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``
and ``B_BIST_CLK`` of each) have a tree of their own. It is built after the
registers' tree and tapped from the trunk at the stage where the SRAM pins arrive
a planned macro clock latency of -0.42 ns at the fast corner against the earliest
register that launches into the macro. Before the tree is built, the placement
repair gives the SRAM clock pins that latency and leaves their inputs' hold to
the repair behind the tree, since at the slow corner the lead is about 2.6 times
as long. It would otherwise pad the inputs for a hold demand that the tap covers.

The offset is sized from the hold demand measured at the SRAM data inputs on a
routed top (release 1.3, flat timing on the sign-off parasitics at the fast
corner), where the pins led by 0.642 to 0.687 ns and the worst hold slack of each
memory was 0.351 to 0.489 ns. The offset minus the slack gives each memory's
demand, which includes the 0.05 ns hold uncertainty and the derate on the
branches that launch and capture do not share.

.. list-table:: Planned SRAM clock offset at the fast corner
   :header-rows: 1

   * - Term
     - ns
   * - SRAM hold time plus uncertainty, less the register's clock-to-output and
       the wire, at the worst memory (``u_hist2_0``)
     - 0.232
   * - 5% derate on the unshared branches: about 1.08 ns from the trunk's first
       buffer to the launching register and 0.51 ns to the SRAM pin
     - 0.083
   * - Hold repair margin
     - 0.100
   * - Planned offset, rounded up
     - 0.42

The tap is chosen on the placed top's estimated wires, on which the demand read
0.16 to 0.27 ns, so the repair finds the SRAM inputs at least 0.15 ns clear there.
Routing adds to the offset, which reads 0.54 to 0.58 ns on the routed top of
release 1.6 (integration notes, *Clock arrival*). The tree scales by about 2.6
from the fast corner to the slow one, so the offset is about 1.4 to 1.7 ns
there. Setup of the register-to-SRAM paths loses the offset, and the read-data
registers gain it.

The south strip's registers hang on their own subtree, whose trunk tap is chosen
from the arrivals once the tree is built, for the least flat skew over the
registers of both levels. The flat skew (limit 0.6 ns) is checked right after the
clock tree stage, on the placed top with the routed slices, and the flow stops
there if it fails. The check also lists every SRAM clock pin's arrival and its
offset against the planned one.

Port budgets count from the mean clock arrival at the registers, so the common
insertion delay is not charged to either side. The slice's budgets follow from
the top's: a south input has 4.9 ns outside the top and about 0.5 ns from the top
pin through the strip buffer to the slice pin, and a code output has 4.9 ns
outside plus about 0.7 ns for the clamp, the strip buffer and the wire. North
inputs are launched by the top's input registers at edge S-4 and cross the band.

.. list-table:: Slice port budgets (delay outside the slice, ns)
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``tg_sample``, ``tg_code``
     - 5.4
     - 5.6
   * - ``vec_*``
     - 2.5
     -
   * - ``fail``
     -
     - 5.0
   * - ``reg_*``, ``bist_*``
     - 3.0
     - 3.0
   * - ``rst_n`` (recovery and removal timed)
     - 3.0
     -
   * - ``scan_*`` in scan shift
     - 10.0
     - 10.0

Every input is taken as driven by ``sg13g2_buf_4`` and every output as loaded by
10 fF, on both levels. The 5% derates and the uncertainty of 0.225 ns for setup
and 0.05 ns for hold apply in every mode.

Each level meets its budgets at its own sign-off, but over both levels together
the mean clock arrival lies earlier, because the slices' registers join it. Flat
timing of the top with the four slices, on the sign-off extraction of each
corner, is therefore the last timing step of the layout. The routed top gets a
timing ECO that takes every flat endpoint below 0.05 ns of setup slack, sizes
cells on its path in place, and routes only their nets again. A change may cost
the top's own worst slack no more than 1 ps, and no endpoint that it speeds up
may lose more hold slack than it has at the fast corner above 0.02 ns.

The paths that a late change rewires (see *Changes after routing*) keep wider
margins, because its spare gates cost them time: the data pins of the
registers whose data the change takes over are sized toward 0.7 ns, and the
paths that leave the registers whose outputs it reads toward 0.4 ns. The
repairs after the clock tree and after routing prepare for it, with 0.4 ns more
setup asked at those data pins and 0.035 pF more load on those outputs. The
registers are those that revision 2's connection list names.

Changes after routing
---------------------

A late functional change is made in the routed top's wiring alone, with the
spare cells that both levels hold (see *Floorplan*). The frozen revision's RTL,
testbench and scripts stay as they are, so that ``make`` still rebuilds its
layout. The change stands as patches in ``eco/``, which ``make eco-src`` applies
to a copy of the sources, and as the patch's own logic, written in terms of
revision 1's registers and of the data inputs that it takes over. ``make eco-top``
then does the following on the routed, signed-off top:

1. It synthesizes the patched RTL again. This netlist is the reference of the
   revision's equivalence check.
2. It maps the patch's logic onto the spares' cell types alone.
3. It wires each patch cell to the free spare of its type nearest to the cells
   that the patch cell connects to, taking the flip-flop first, beside the
   register that it joins, and spares within 400 um of it before any other.
   Each spare is found by its name and its open outputs. A gate on a register's
   data pin stands beside that register and meets its old data there through an
   inverter. A signal is read from its nearest copy with room under the fanout
   limit of 8, and one more than 200 um away is carried by spare buffers or
   inverter pairs, one for every 600 um, each taken only within 200 um of its
   place on the way.
4. It routes only the nets that changed, with every cell, fill included, held in
   place, and stops if a cell would be added, removed, moved or resized. A gate
   or flop of revision 1 that is left without a load keeps its place with its
   output open and its inputs on a spare tie-low net, the clock of a flop
   aside.
5. It writes the final report, netlist, DEF and GDS as the flow's variant
   ``rev2``, and compares the DEF with revision 1's, so that a changed cell
   fails the step.

Revision 2 (see the interface document, section *Revision 2*) is the first
such change. Its sign-off configuration includes the same locked limits as the
top's, holds revision 1's cells, ports, pins and outline by a ``[frozen]`` table
with ``base_layers``, and has targets of its own: no cell added, removed, moved
or resized.

Verification
------------

The testbench drives the top at its ports as the tester does: samples at
``tg_sample``, vectors from the pattern sequencer, the AXI4-Lite control port and
the card's ``pwr_good``. It checks every output against a reference model of the
pipeline, the histograms, the loops and the power sequencer. The slice is tested
through the same testbench, as the four slices of the top. A run is named by its
``+test`` argument and passes when it ends with ``BENCH PASS``. The sign-off
command runs every run on the RTL, and on the synthesized and the final netlists
from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - streaming with random gains and tracking on, over windows that every pin
       can fail and track in, with sets spread over all 256; throughput and
       latencies
   * - ``test=hist``
     - histogram forwarding (A A A, A B A, A B C A and A idle A with all pins
       failing), random sequences over four sets, saturation at 255 and clearing
   * - ``test=loop``
     - loop arithmetic at known transitions, clears, and random windows, gains,
       masks and expected states
   * - ``test=bist``
     - the five engines on good memories: contents 0 afterwards, refused starts,
       the histogram engine alone with the slices off, and power lost during a
       slice BIST
   * - ``test=bist_faults``
     - the engines on memories with faults (see below)
   * - ``test=axi``
     - every response of the control port
   * - ``test=drain``
     - ``RUN`` cleared mid-stream, then at once a clear, a read and a BIST start
   * - ``test=power``
     - power-off refused while streaming, and an unrequested fall while
       streaming
   * - ``test=sequencer``
     - the power sequencer: good samples, losses, time-outs, a stale
       ``pwr_good`` and test mode
   * - ``test=resets``
     - each reset alone in mid-traffic, each reset falling while a ready signal
       is 1, and a core reset with the card slow to drop ``pwr_good``

Memory faults
~~~~~~~~~~~~~

The kit's memory models never fail, so an engine whose compare never reports a
mismatch would pass every other run. In the testbench each memory is therefore
simulated by a model that wraps the kit's model and, when the testbench asks,
holds one read-data bit stuck or sends the accesses of one address to the word
of another. Run ``test=bist_faults`` starts all five engines for each of these
cases in turn:

1. No fault.
2. An address fault in each of the 16 memories alone. The two addresses differ
   in one bit, which changes from memory to memory, and the faulty address lies
   above its word in even memories and below it in odd ones.
3. Every read-data bit of every memory stuck once, in 256 runs. Each run has one
   stuck bit in a histogram memory and at most one in each slice, because a
   second faulty bit in the same engine would hide a compare that never fails.
   The stuck value alternates from bit to bit, so half the bits of each memory
   are stuck at 0 and half at 1, and each of March C-'s read values meets a
   fault. The first 16 runs fault every subset of the slices. The last 120 run
   the histogram engine alone with the slices off.
4. No fault, after the slices are powered on again.

After each run ``BIST_STATUS`` must show ``DONE`` with exactly the fail bits of
the engines that have a faulty memory (``SLICE_FAIL[s]`` for a window memory of
slice ``s``, ``HIST_FAIL`` for a histogram memory), and ``ERROR`` must read 0,
so that a memory fault is not taken for a power loss. With the kit's models alone
the run fails on every one of the 272 runs with a fault (run bf1).
