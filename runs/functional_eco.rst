Revision 2 by a metal-only ECO (x1 to x20)
===========================================

Revision 2 (the interface document, section *Revision 2*) changes the ``ID``
value and adds ``ERROR.BIST_FAIL``. It is made on the routed, signed-off top of
release 1.2 by ``make eco-top``: the patched RTL is synthesized again as the
reference, the patch's own logic (``eco/rev2/patch.v``) is mapped onto the
spares' cell types, and ``tools/eco/func_eco.tcl`` wires it into the routed top
with every cell held, routes only the changed nets, and writes the flow's variant
``rev2``. ``scripts/eco_compare.py`` then fails on any cell that was added,
removed, moved, turned or resized.

The patch
---------

The change touches one new register and the read data of three bits. Each
function is written from revision 1's registers, so that the patch needs no net
that synthesis may have renamed or merged:

- ``BIST_FAIL``'s next state, from ``owner``, the engines' running and fail bits,
  the held write decode (``execute``, ``execute_write``, ``target_top``,
  ``strobe_error``, ``top_index``) and bit 4 of the bridge's held write data;
- the read data of bits 0, 1 and 4 (``ID`` and ``ERROR.BIST_FAIL``), from the
  held read decode, the new register and the read data's synchronous reset,
  rebuilt from the reset synchronizer, ``rst_n`` and ``test_mode``.

Revision 1's read data arrives late, behind the read data's synchronous reset,
whose synchronizer stands 1.3 mm west of the register file. In the base of run
k3 the sign-off slack at the data pins of bits 0, 1 and 4 is +0.264, +1.487 and
+1.456 ns. The new terms therefore meet the old data only in the last gate
before each register: an inverter and a NAND gate for bits 1 and 4, and for bit
0, whose slack is smallest, one AND-OR-invert gate that takes the three inputs
of revision 1's last NAND gate directly, with the register itself moved to the
spare flop beside that gate. The NAND gate and the old flop are left in place
with their outputs open and their inputs on spare tie-low nets. The read data's
synchronous reset is taken from revision 1's own multiplexer of the reset
synchronizer, found as the one multiplexer that the synchronizer's output enters.

A signal that the patch reads is taken from its copy (through buffers and
pairs of inverters) nearest the gates that read it, within the library's fanout
limit of 8. A copy with no room is read through a spare inverter from a copy of
the other sense. When no copy of either sense has room, the load nearest the
patch on the nearest copy moves behind a spare repeater, and the patch reads the
repeater's output (release 1.5, ``runs/core_reset.rst``). A signal more than
200 um away is fetched through spare buffers or inverter pairs, one for every
600 um. A gate that the patch reads at a register's data input is found behind
the buffers and inverter pairs that the repair may put before the register.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Result
     - Cause and what followed
   * - x1
     - release 1.1's routed top with 104 spare cells added by a scratch script
     - 36 cells and the flop wired, no routing violation; the sign-off
       command's ``equiv``, ``rtl`` and ``structure`` passed on it
     - The same ``equiv`` on revision 1's own layout failed, with
       ``u_regfile.error[4]`` without a partner, so the check sees the change.
   * - x2
     - run sp3 (one NAND and one NOR a group)
     - stopped: ``ODB-0369`` on a spare that is ``dont_touch``; then the
       router's estimate of setup -9.0 ns
     - Each spare is freed of ``dont_touch`` while it is wired. The patch took
       gates from x = 1,990 to 5,384 um, because the groups near the register
       file held too few two-input gates.
   * - x3 to x6
     - run k1 (three NAND and three NOR a group, five groups along the register
       file)
     - final report's setup -2.41, -0.37, -0.83 and -2.01 ns
     - Revision 1's read data drove a wire 400 um to a spare (slew 2.0 ns); a
       new load on ``execute_write`` cost its own path 0.7 ns; the read data met
       two gates in series. The ECO then took each signal from its nearest
       copy (through buffers and inverter pairs), fetched far ones through
       spare buffers, took gates within 400 um first and put the gates on the
       old read data beside their registers.
   * - x7, x8
     - run k1
     - final report's setup -4.58 and -3.83 ns, slews up to 3.0 ns
     - The 40 gates stood in five groups up to 450 um apart, and gates of
       drive 1 drove the patch's own nets between them. The base got a stack
       of four groups at the register file's densest registers (run k2).
   * - x9
     - run k3 (the release's base)
     - sign-off: setup -0.182 ns at bit 0; fanout 9 on a reset buffer
     - The gates now stood within 60 um of each other. Bit 0's multiplexer
       cost its path 0.45 ns; the new flop's reset joined a net of 8 loads.
       The reset now comes from a copy with room, and a copy at the fanout
       limit is never given a load.
   * - x10
     - run k3
     - sign-off: setup -0.118 ns at bit 0
     - The AND-OR-invert gate on the last NAND gate's inputs, but the old NAND
       gate still loaded the late net.
   * - x11
     - run k3
     - sign-off: setup -0.130 ns at bit 0
     - With the old gate's inputs tied off, the gate and its 70 um of wire
       back to the register still cost 0.39 ns.
   * - x12
     - run k3
     - sign-off ``slack``, ``electrical`` and ``equiv`` passed; the whole run
       then failed ``rtl``: bit 0 and ``u_bridge.held_rdata[0]`` differed
     - The register moved to the spare flop beside the gate, but the RTL
       comparison found the register by its instance name on the old flop,
       whose inputs were tied low. The two flops now swap names, which the
       ``[frozen]`` check accepts, since it compares cells by type and place.
   * - x13
     - run k3
     - whole run passing; ``make checks-rev2`` failed the skew check on a
       register pin without a clock
     - The old flop's clock was tied low with its other inputs. It now stays on
       its clock leaf, as a spare flop does.
   * - x14
     - run k3
     - the release's revision 2 (run r4v in ``runs/release_1_2.rst``)
     - Run r4v failed revision 2's own goal ``cells_moved`` at 2, because the
       sign-off command counts cells by name.
   * - x15
     - run k3
     - every cell keeps its name; ``cells_moved`` 0, and ``frozen``,
       ``equiv`` and ``rtl`` pass (runs x16 to x20 below)
     -

Result (x14)
------------

``make eco-top`` printed every spare that it used and every net that it
connected (``build/eco/rev2/eco_report.tsv``):

- 47 spares: 40 gates of the patch (15 NAND, 13 NOR, 8 inverters and 4 AND-OR
  gates), the ``BIST_FAIL`` flop, the spare flop that takes read-data bit 0, an
  inverter for ``top_index[0]``, whose copies all drive 8 loads, and two
  buffers and an inverter pair that carry bit 4 of the held write data 1.2 mm
  from its nearest copy. All but those four repeaters stand within 60 um of each
  other, in the register file's stack and the group beside it.
- 103 nets connected or disconnected. The comparison of the final DEF with
  revision 1's found 266 nets rerouted, 163 of them only because the detailed
  router moved their wires, on Metal1 to TopMetal1 with vias Via1 to Via4 and
  TopVia1, and no cell added, removed, moved, turned or resized; the two flops
  that swapped names stand in each other's places. The sign-off command's
  ``cells_moved`` counts them by name as 2 moved cells (run r4v), while its
  ``frozen`` check, which compares cell types and places, passed.

.. list-table:: Slack before and after, sign-off runs r4 and r4v
   :header-rows: 1

   * - Figure
     - Revision 1 (r4)
     - Revision 2 (r4v)
   * - Setup, slow corner, every mode
     - +0.168 ns
     - +0.120 ns
   * - Hold, fast corner, every mode
     - +0.076 ns
     - +0.076 ns
   * - Read-data bit 0, setup
     - +0.264 ns
     - +0.122 ns
   * - Flat setup and hold over both levels (c4, c4v)
     - +0.096 and +0.037 ns
     - +0.095 and +0.037 ns

Names kept (x15 to x20)
-----------------------

Run r4v counted the two flops that swapped names as 2 moved cells, since the
sign-off command's ``cells_moved`` follows instance names. The ECO now leaves
every name as it was. The spare flop that takes read-data bit 0,
``spare_regfile_stack1_flop``, keeps its own name, and the old flop keeps the
register's name, with its inputs tied low but for its clock and its output open.
Revision 2's sign-off configuration lists ``u_regfile.response_rdata[0]`` under
``[[retimed]]``, with that reason, so that the RTL comparison no longer pairs
the register with the old flop by name. ``scripts/eco_compare.py`` and the
comparison inside the ECO no longer accept renamed flops. Given a DEF made
with the names swapped and its report without the rename rows, the script now
fails with both flops reported as changed.

The spares, the connections and the wiring are unchanged. x15 started from a
fresh build of the release's layouts, whose revision 2 was made with the names
swapped. Once the two flops' names are exchanged in that DEF, it equals the DEF
of x15 byte for byte, apart from the order of the two component lines. The
ECO's report lists 101 nets in place of 103, because the two flops' clock nets
had changed only in the instance names that they list. The comparison with
revision 1 found 257 nets rerouted (259 in the build before), 156 of them only
because the detailed router moved their wires. The sign-off command counts
253, as in r4v. The figures of x14 above (103 and 266 nets, 163 of them moved
by the router) were not met by that fresh build, which gave 103 and 259 with
156. A run of ``frozen``, ``placement`` and ``goals`` alone on that build gave
``cells_moved`` 2, as r4v did.

Runs x15 to x19 were made on the sources of commit ``e9b1b28``, and x20 on the
same sources with the ``cells_moved`` row taken out of ``signoff/pending``. Each
sign-off run had its own output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - x15
     - ``make eco-top``
     - 47 spares used, 101 nets connected, no violation after detailed routing;
       ``eco_compare: 257 nets rerouted, 156 of them not connected by the ECO``,
       ``eco_compare: PASS``
   * - x16
     - ``signoff run signoff/swc_top_rev2.toml --only
       frozen,goals,rtl,equiv,placement -j 8``
     - ``placement``, ``frozen`` (``base_layers`` 0 changes), ``rtl`` (2,345
       of 2,345 registers) and ``equiv`` (2,660 of 2,660 registers) passed,
       with no point left unproved. ``goals``: ``cells_added``,
       ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0, the die
       area open, and the three bench goals in error because this run left out
       the bench. ``SIGNOFF FAIL swc_top-rev2 (not signed off): 4 passed;
       failed: goals``
   * - x17
     - ``signoff run signoff/swc_top_rev2.toml --only gatesim -j 4``
     - 22 of 22 runs passed, the 11 bench runs on the synthesized and on the
       final netlist, each from three random starts and from all ones
   * - x18
     - ``--only rtl,equiv -j 8`` with the configuration as it stood before
       (no ``[[retimed]]``), on the layout of x15
     - ``rtl`` failed: ``2 of 2345 registers' next states differ from the RTL:
       u_regfile.response_rdata[0], u_bridge.held_rdata[0]``, and
       ``spare_regfile_stack1_flop`` had no partner. ``equiv`` passed.
   * - x19
     - ``make check-scan check-reset-x check-isolation-x`` with
       ``CHECK_DIR=build/checks/rev2`` and revision 2's results, the slice's
       routed database held as built (``make -o``)
     - all three passed: 11 chains shifted with no mismatch, no unknown control
       output after reset, no unknown output past the clamps
   * - x20
     - ``signoff run signoff/swc_top_rev2.toml --only
       bench,frozen,placement,goals -j 8``
     - ``goals`` OPEN, 7 of 8 passed with the die area open as listed;
       ``cells_moved`` 0; the bench passed. ``SIGNOFF PARTIAL swc_top-rev2
       (not signed off): 3 passed; open: goals``

Run x18 shows that the declaration is what lets the RTL comparison pass, since
the RTL's register otherwise pairs with the old flop by name. The equivalence
check passed with or without it.

A whole sign-off run of revision 2 has not been made since r4v. Its slack,
DRC, LVS and the project's flat timing and skew checks were not run again on
x15, whose wiring is that of the build it started from. That build's rerouted
nets by the sign-off command's count (253) equal r4v's, but only those runs
would show that its figures are r4v's.
