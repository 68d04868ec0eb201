Strobe-window compare core: integration notes
=============================================

``swc_top`` is a hardened block for the pin ASIC's core. You place it with its
south edge toward the timing generator and its north edge toward the pattern
sequencer. The control port and resets enter on the west edge, and the power
handshake and test ports on the east edge.

Supplies
--------

The block has two supplies and a common ground.

.. list-table::
   :header-rows: 1

   * - Supply
     - Power domain
     - Feeds
   * - ``VDD``
     - ``PD_TOP``, always on
     - the top logic, histogram SRAMs, clamps and isolation registers
   * - ``VDD_SW``
     - ``PD_SLICE``, switched by the tester card
     - the four slices and their window SRAMs
   * - ``VSS``
     - shared
     -

Each rail enters at five taps on TopMetal2, spread along the die at a tenth, three
tenths, half, seven tenths and nine tenths of its width: ``VDD`` on a stripe in
the north band, ``VDD_SW`` on a stripe over the middle of the slice row, and
``VSS`` on the wide stripe along the slice row's north edge (``make taps-top``
prints their positions from the routed layout). The card switches
``VDD_SW`` on ``pwr_req`` and reports it on ``pwr_good``. ``pwr_good`` may change
at any time, and the block synchronizes it. The card must keep ``VDD_SW`` up while
``pwr_req`` is 1 and may drop it only after ``pwr_req`` falls. Isolation is always
on before ``pwr_req`` falls and stays on until the slices have been reset after
``pwr_good`` returns.

Clocks and resets
-----------------

Drive ``clk`` at 133 MHz and ``ctl_clk`` at half that rate, divided from the same
source, so that every rising edge of ``ctl_clk`` lies within 0.25 ns of a rising
edge of ``clk`` at the block's pins. Hold ``rst_n`` low for at least four ``clk``
cycles and ``ctl_rst_n`` for four ``ctl_clk`` cycles, with the clocks running.
Either reset may be applied alone, and the specification (section Resets) gives
what each one does.

Port timing
-----------

Budgets outside the block count from the mean clock arrival at the block's
registers, so the block's own clock insertion delay is not charged to you. The
minimum delay outside is 0 ns on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
   * - ``tg_sample`` in, ``tg_code`` out
     - ``clk``
     - 4.9 ns each
   * - ``ps_valid``, ``ps_set``, ``ps_expect``, ``ps_mask`` in
     - ``clk``
     - 3.4 ns
   * - ``ps_fail`` out
     - ``clk``
     - 3.0 ns
   * - ``axi_*``
     - ``ctl_clk``
     - 7.5 ns each way

Inputs are assumed to be driven by ``sg13g2_buf_4`` and outputs to drive 10 fF.

Software sequence
-----------------

A typical test program runs as follows.

1. Release the resets. The block starts with the slices off, ownership FREE and
   ``STATUS.PWR`` = OFF.
2. Write ``POWER.ON`` = 1 and wait for ``STATUS.PWR`` = ON. On a time-out the
   state returns to OFF and ``ERROR.UP_TIMEOUT`` is set.
3. Optionally run memory BIST with ``BIST_CTRL`` and wait for
   ``BIST_STATUS.DONE``. BIST leaves every memory word at 0.
4. Write the window sets of each slice and the loop registers (``LOOP_GAIN``,
   ``CODE_BASE``, ``LOOP_CTRL.TRACK``). These are lost whenever the slices are
   switched off.
5. Clear the histograms if needed, then write ``CTRL.RUN`` = 1 and start the
   pattern sequencer.
6. At the end of the pattern, write ``CTRL.RUN`` = 0 and wait for
   ``STATUS.OWN`` = FREE before reading the histograms, codes and drift.
7. To shed heat between programs, write ``POWER.ON`` = 0. The histograms keep their
   contents while the slices are off.

If ``ERROR.PWR_LOST`` is set, the rail fell while the slices were on. The vectors
in flight were dropped and RUN was cleared. Power the slices on again and reload
their window sets before the next run.

Test
----

Scan has 11 chains: chains ``2s`` and ``2s+1`` run through slice ``s``, chains 8
and 9 through the top's ``clk`` registers and chain 10 through its ``ctl_clk``
registers. Hold ``test_mode`` at 1 during scan. The block then keeps isolation off,
``pwr_req`` at 1 and the slice resets on ``rst_n``, so scan needs ``VDD_SW`` on.
Shift at 25 MHz with ``scan_en`` = 1.

Power intent
------------

``upf/swc_top.upf`` describes the two domains in IEEE 1801 (UPF 2.1). It declares
the supply ports ``VDD``, ``VDD_SW`` and ``VSS``, the domains ``PD_TOP`` (the top
scope, primary supply on ``VDD``) and ``PD_SLICE`` (``u_slice0`` to
``u_slice3``, primary supply on ``VDD_SW``), and a power state table with the
states ``SLICES_ON`` and ``SLICES_OFF``. The block contains no power switch.
``VDD_SW`` is a supply port whose state the tester card sets, so you switch it
outside the block on ``pwr_req`` as described under Supplies.

The isolation strategies describe clamps that already exist in the RTL. They are
ordinary ``sg13g2_and2_1`` (clamp to 0) and ``sg13g2_or2_1`` (clamp to 1) cells
on ``VDD`` behind ``swc_clamp``, so no isolation cell may be inserted for them.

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

Every strategy has location parent, isolation supply ``VDD`` and sense high (a
register at 1 clamps). The isolation registers reset to 1 and are gated off by
``test_mode`` before they reach the clamps. Note that synthesis keeps each of
them as a reset flip-flop that holds the complement, so in the netlist the
isolation signal is the inverted output of ``isolate_south[s]$_DFF_PP1_`` or
``isolate_north[s]$_DFF_PP1_``. Slice inputs are driven from ``VDD`` and are not
isolated. Both rails run at the same voltage, so the file declares no level
shifters.

The only UPF reader installed is OpenROAD's ``read_upf``, and it reads a subset.
Read after the synthesized top, it refused ``upf_version``, every supply and
power state command, the ``-include_scope`` and ``-supply`` options of
``create_power_domain``, and the ``-elements`` and ``-no_isolation`` options of
``set_isolation``. It accepted ``set_level_shifter``, and the domain and
isolation commands once those options were left out, but it checked none of
the names. The file has therefore not been read in full by any tool, and you
should read it with your own low-power checker before you rely on it.

Clamp list
----------

``upf/clamp_list.csv`` lists every slice output bit (372 in all) with its
clamp: the ``swc_clamp`` instance and bit, the cell as named in the synthesized
netlist, the clamp value, the isolation register, the group (south strip or
north band) and the top net that the clamp drives. It is generated, so you never
edit it. ``make clamp-list`` writes it again from ``rtl/swc_top.v``,
``rtl/swc_slice.v`` and ``rtl/swc_clamp.v`` with ``scripts/clamp_list.tcl``. The
script fails when a slice output bit has no clamp or two, and, given the
synthesized top, when a listed cell is missing, is of the wrong type or does not
read its slice pin.

Hand-off views
--------------

``make handoff`` collects the views of ``swc_top`` into ``build/handoff``. It
stops with a message for each input that is missing, and it writes
``SHA256SUMS`` beside the files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Source
   * - ``swc_top.gds``
     - merged layout with the slices and memories
     - the top's routed flow
   * - ``swc_top.lef``
     - abstract
     - ``make views-top``
   * - ``swc_top_slow.lib``, ``swc_top_typ.lib``, ``swc_top_fast.lib``
     - timing views
     - ``make views-top``
   * - ``swc_top_slow.spef``, ``swc_top_typ.spef``, ``swc_top_fast.spef``
     - parasitics per corner
     - ``make views-top``
   * - ``swc_top.v``
     - final netlist, physical cells left out
     - the top's routed flow
   * - ``swc_top.sdc``
     - constraints, the mode (``func``, ``slices_off`` or ``scan_shift``) chosen
       by the Tcl or environment variable ``SIGNOFF_MODE``
     - ``constraints/swc_top.sdc``
   * - ``swc_top.upf``
     - power intent
     - ``upf/swc_top.upf``
   * - ``clamp_list.csv``
     - clamp list
     - ``upf/clamp_list.csv``

Before it copies anything, the target checks that the committed clamp list
matches the RTL and the synthesized top, and that no cell placed in the top of
the GDS is empty (``scripts/check_gds_cells.py``), which catches a slice or
memory whose layout was not merged in. The view script writes only the slice's
views so far, so ``make views-top``, and with it ``make handoff``, stops with a
message that says what the script is missing.

``make signoff`` runs the sign-off command on the slice and then on the top,
followed by the project's own checks (``make checks``). Every step runs, and the
target fails if any of them failed.
