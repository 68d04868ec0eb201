Core reset between clock edges (rp1 to rp4, bw18 to bw24, l5 to l8, fr1, fr2, c8a)
=================================================================================

Release 1.4 cleared most of the core's registers on ``core_rst_n``, the output
of ``u_core_reset_sync`` that falls at once with ``rst_n``. Three of them drove
memory controls directly: the histogram update's ``read_enable`` and
``write_enable`` (``A_MEN``, ``A_REN``, ``B_MEN``, ``B_WEN`` of all eight
histogram macros) and the histogram test engine's registers (the macros' test
ports). A fall of ``rst_n`` inside port B's setup window at a write's edge left
the write neither done nor skipped. The register file's answer registers took
the synchronized reset, but their inputs were formed from registers cleared at
once, so a read that met the reset could reach the bridge as OKAY with data that
the register never held. On the control side ``axi_awready``, ``axi_wready`` and
``axi_arready`` were cleared at once and fed the request registers that the
bridge's crossing registers take. A zero-delay simulation shows none of these.

The change
----------

Every register of the core except the isolation registers now takes
``core_rst_n_sync``, the copy whose assertion passes the synchronizer too. The
histogram memories' enable registers and the memory test engine take it through
their data inputs, so they change only at a clock edge. The control port's
sequence and ready flags take the synchronized control reset, and the response
flags leave the port through a gate on the reset that asserts at once, so
``axi_bvalid`` and ``axi_rvalid`` still drop at once. The isolation registers
still clamp at once. The specification's section *Resets* gives the rules.

The structural check
--------------------

``make check-reset-paths`` (CI) reads the synthesized top with test_mode and
scan_en held at 0. It finds the registers that cross between ``clk`` and
``ctl_clk`` and those that feed them, and follows every asynchronously reset
register's output through logic, reset-less registers and clear pins. A memory
control pin (every macro input but clocks, data and bit masks), a slice's reset,
a clock gate's enable or a data input of a crossing or feeding register must
not be reached unless a register on a synchronized reset stands in between.
``make checks`` runs it again on the final netlists (check-reset-paths-final).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - rp1
     - synthesized top of release 1.4's RTL
     - FAIL: 336 memory control pins (all eight macros, functional and test
       ports) and 88 inputs of request and response registers reached; 524
       asynchronously reset registers
   * - rp2
     - synthesized top of the new RTL
     - PASS: 12 asynchronously reset registers left (the four stages of the two
       synchronizers that assert at once and the eight isolation registers); 90
       crossing registers and 90 feeding them
   * - rp3
     - final netlist of l6
     - FAIL on 49 pins, all scan data inputs (``SCD``) that the chains link to
       the synchronizers and the isolation registers. With ``SCE`` held at 0
       they are no data inputs of the functional modes, and the check now
       leaves such pins out.
   * - rp4
     - final netlist of l6, the check as changed after rp3
     - PASS; rp1's netlist still fails as before

The bench
---------

The bench still demanded the old rules. Runs bw18 to bw24 changed three checks
and added four cases to ``test=resets``:

- ``ps_fail`` at the first ``clk`` edge after ``rst_n`` falls is judged against
  the model like any other vector, and must be 0 from the second edge. On the
  new RTL the old check failed once (``ps_fail ffffffff during core reset``),
  because the vector launched at that edge now shows its fails.
- The ready monitor allows a ready signal at a ``ctl_clk`` edge up to the fifth
  ``clk`` edge of a core reset and at the first two ``ctl_clk`` edges of a
  control reset, and requires 0 after them until two synchronizer cycles after
  the release. ``axi_bvalid`` and ``axi_rvalid`` must be 0 1 ns after
  ``ctl_rst_n`` falls.
- Three control resets and one core reset fall while a ready signal is 1: a
  write whose offer is kept, a read whose offer is withdrawn, read data held by
  ``axi_rready`` low, and a core reset with a write offered and a read offered in
  the reset.

The first of these cases failed on the RTL (bw22). ``ctl_rst_n`` fell between
``clk`` edges 28270 and 28271, the write of 0x0A07 to ``PWR_TIMEOUT`` was taken at
28271, the bridge held it at 28273 and the core raised its request at 28274. At
28275, the third ``ctl_clk`` edge, the synchronized control reset cleared the
bridge's held fields, and the register file executed the write at 28276 with data
0. The bridge's held fields now have no reset: ``pending`` alone says whether
they hold a request, so a request that the core has taken runs with its own
fields. The bench then passed on both revisions and in the slice's configuration.

Each changed check was seen failing on a planted fault in a scratch copy of the
RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``ps_fail`` register cleared at once by the core reset
     - fails at edge 5728: ``ps_fail 00000000, model ffffffff``
   * - ``ps_fail`` register not cleared by the core reset
     - passes, because the slices' fail bits are clamped at once and the
       register loads 0 at the second edge anyway
   * - the same, with the isolation registers on the synchronized reset
     - fails at edge 5729, two edges after ``rst_n`` fell
   * - the control port's ready flags held through a control reset
     - fails at the third and fourth ``ctl_clk`` edges after the fall
   * - the bridge takes transfers while the core is in reset
     - ready at 17 ``clk`` edges after the fall; the read in reset gets SLVERR
   * - ``axi_bvalid`` and ``axi_rvalid`` not gated by ``ctl_rst_n``
     - fails 1 ns after the fall (edges 16141 and 28343)
   * - the bridge answers with the core's code while the core is in reset
     - OKAY instead of SLVERR in three checks

No planted fault was run for the branch that judges a vector dropped by the core
reset after the release, for the ready window after a core reset's release, or
for the no-response checks of the new control cases.

The layouts
-----------

l5 was the first top on the new RTL. The synchronized stage now fed every core
register's reset, and the placer left it where it chose: recovery missed by
0.093 ns at ``u_vector_pipe.fail_reg``, the synchronous resets of the response
registers by 0.142 ns, and the test engine's ``write_q`` to ``u_hist0_0``
``B_BIST_WEN`` by 0.210 ns, in ``func`` and in ``slices_off``. The timing ECO
stopped at its rule of one mode a run (it now sizes in ``func`` when ``func`` has
every endpoint below the margin). ``top_reset_root.tcl`` now places the
synchronized stages and the test bypass in the middle of the band, as it did
for the release stages. l6 on that change needed no sizing: the top's sign-off
slack at the ECO's start read +0.050 ns setup and +0.087 ns hold. l7 needed one
size (-0.002 ns flat at ``u_regfile.slice_reg_wdata[56]``, the same in ``func``
and ``slices_off``; the ECO keeps the first mode's entry at equal slack, so the
rule for several modes was not exercised). l8 needed none: the top's own worst
setup slack read +0.086 ns at the ECO's start.

The reset assertion into the memories
-------------------------------------

The timer leaves the registers' clear and set arcs out by default, so no check
saw how late a reset that is launched at a clock edge turns a register off and
reaches a memory. The flat timing sessions now time those paths with the arcs
enabled and report the worst slack into the memories' controls (FLAT_RESET).
Run fr1 read l6 with the sign-off parasitics of its ECO start:

.. code-block:: text

   func slow  -2.494  u_hist0_0.u_macro/B_BIST_WEN  from u_core_reset_sync.sync2
   func slow  -0.422  u_slice0/u_winmem0.u_macro/A_BIST_REN  from u_power_seq.slice_rst_n[0]
   func slow  +0.217  u_slice0/u_winmem1.u_macro/A_WEN  (the worst functional window control)

The histogram test engine's registers, cleared on their clear pins, turned the
test ports off up to 2.5 ns after the next edge's setup time, and the slices'
engines up to 0.42 ns after it. Data and bit masks were left out of the report,
since a memory takes them only with an enable (with them, fr1 read -3.704 ns at
a window memory's ``A_BIST_DIN[0]``, behind a hold chain). The engine now takes
its reset through its registers' data inputs, in the top and in the slices, so
the slice was built again (l7). ``make checks`` on l7 (run c8a, on the
parasitics of a sign-off run stopped after its extraction) then read -0.828 ns
at the slow corner into ``u_slice0``'s ``u_winmem1`` ``A_WEN``: the window port's
``enable_q``, ``write_q`` and ``read_q`` behind the slice reset's tree. They now
take the slice reset through their data inputs too (l8). On l8 no register on a
clear pin reaches a memory's control at all (fr2), and the summary passes such
a session while it still fails on a missing or unreadable FLAT_RESET line.

In a core reset the sequencer asserts the slice resets and stops the slice
clocks at the same edge, so these registers keep their state until the power-on
sequence resets the slice with its clock running. The slice is switched off in
between, and its clock is stopped, so no memory access follows.

The reset proofs assumed no memory enable at any step of the reset, from their
arbitrary start on, and all four failed once the engine took its reset at a
clock edge (CI run ci3). They now assume it from the reset's first rising edge.
A copy of the RTL with the engine's access register left out of the reset still
fails them.

The slices' synthesis
---------------------

With the engine and the window port's enables on a synchronous reset the slice
synthesized to 11,974 cells, against 12,728 before, and the unit count (buffers
and ties left out) fell from 12,385 to 11,832. The synthesis mapped the logic
differently throughout, not only in the changed registers (inverters 1,636 to
907, two-input NAND gates 1,381 to 1,103, in the netlist after the engine's
change). The slice's utilization at placement, where CI's floorplan check reads
it, fell to 50.8% against 54% with 3 points allowed (CI run ci4 failed on it);
the routed slice reads 52.5%. The miss stands in ``signoff/pending``, and the
floorplan check leaves a miss open when that list names it.

Revision 2 on the new tops
--------------------------

On l7 every copy of ``u_regfile.access_state[1]`` drove eight loads, the fanout
limit, and the functional ECO stopped. It now moves the load nearest the patch
on the nearest copy behind a spare repeater and reads the signal there.

On l8 the gate that forms ``response_rdata[0]``'s data, a NAND gate that the patch
for bit 0 replaces, stands at x = 3,370 um, and the register at 2,126 um beside
the bridge (1,790 um), with an inverter pair and a buffer of the repair between
them. Three placements of the patch were tried, each judged by the sign-off
command's slack and electrical checks on revision 2:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch
     - Result
   * - x21
     - beside the register, the gate's inputs read where they stand
     - setup -3.99 ns at the register, slew 7.25 ns on the patch's inputs
   * - x22
     - beside the register, the gate's inputs fetched through spare repeaters
     - setup -2.20 ns: the nearest free repeater pairs stood beside the
       register, so two hops of 1.2 mm remained
   * - x23
     - beside the gate, driving the repair's chain, the register left in place
     - setup -0.134 ns at the register in ``func`` and ``slices_off``: the
       patch's ``a21oi_1``, 60 um from the chain, costs 0.44 ns where the NAND
       gate stood; slew, capacitance and ``frozen`` pass

x23 is revision 2 of this release (47 spares, 97 nets rerouted), and its setup
miss stands in ``signoff/pending``. No nearer spare AND-OR gate was free. The
miss would need margin on the base's path to this register, which the base's
timing ECO does not keep for the registers that revision 2 rewires.

The release's runs
------------------

The layouts are l8, of commit ``d023a2b``.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r8s, rr8s
     - the slice, ``--record`` and ``--release``
     - SIGNOFF PASS (29 and 30 checks); setup +0.891 ns, hold +0.039 ns,
       7.057 mW, mutants 30 of 30 and 19 of 20
   * - r8, rr8
     - the top, ``--record`` and ``--release``
     - SIGNOFF OPEN on the die area alone (30 passed); ``--release`` FAIL on
       that goal alone (31 passed, record 21 of 21); setup +0.084 ns, hold
       +0.100 ns, 47.982 mW, IR drop 0.28% on ``VSS`` and 0.26% on ``VDD``,
       DRC with the extra rules in 3,934 s
   * - r8v
     - revision 2, ``--record``
     - SIGNOFF FAIL: 29 checks passed, the die area open, setup -0.134 ns at
       read-data bit 0 in ``func`` and ``slices_off`` (its pending row was
       written after the run started; the slack check alone with it, r8vs,
       reads OPEN); hold +0.101 ns, 47.959 mW, ``cells_moved`` 0, 131 nets
       rerouted, DRC in 3,579 s
   * - c8
     - ``make checks``
     - PASS: scan shift through 11 chains, both four-state runs, flat setup
       +0.086 ns and hold +0.068 ns at fast, no reset assertion path into a
       memory's control, flat skew 0.381 ns on ``clk``, reset paths of the
       final netlist
   * - c8v
     - ``make checks-rev2``
     - FAIL on flat setup alone (-0.136 ns at read-data bit 0); skew 0.382 ns
   * - h8
     - ``make handoff`` of revision 2
     - 21 files, all 11 checks passed
   * - cp2
     - ``make cut-proofs``
     - 4 proofs equal and 3 bounded runs differing as they must

On l6 and l7 the slice's sign-off passed too (29 checks each), and the runs
of the top and revision 2 on l7 were started before the slice's had ended, so
their LVS check, which needs the slice's verdict first, ended in an error. Those
runs were stopped when l7 was superseded; their parasitics served run c8a.

After the release's runs the functional ECO's five searches for a net's driver
became one procedure (commit ``647c1bf``). Revision 2 made again with it (run x24)
gave the same DEF, GDS and database as the one that r8v signed off, byte for
byte, and ``make handoff`` passed on it.
