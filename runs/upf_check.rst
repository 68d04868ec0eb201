UPF isolation signals traced in the final netlist
=================================================

The UPF named ``isolate_south[s]`` and ``isolate_north[s]`` as the isolation
signals, while every clamp takes its register gated with ``test_mode``
(``clamp_south[s]`` and ``clamp_north[s]`` in ``swc_top``). The hand-off's
``upf_names`` check only looked for a net or register of each name. The gated
nets have no name left in the netlist, so the registers stay the named signals,
and the file and the integration notes now state the gating. The check now
traces each signal in the final DEF of the top. It takes the register's output,
finds the enable input of every clamp of the signal's strategies (the input that
the slice output does not drive), requires that input's fan-in to start at the
register and ``test_mode`` alone, and sets both to each value by case analysis.
The register is a flop that holds the complement (it resets to 0, its name to
1), so its output at 0 must close every clamp of the group with ``test_mode`` at
0, and every clamp must be open with ``test_mode`` at 1.

Run u1 ran the check of commit ``75d9dad`` with the command line of the
``upf_names`` step of ``make handoff``, on the r1 layout
(``build/flow/swc_top/results/ihp-sg13g2/swc_top/base/6_final.def``) and the
hand-off's clamp list, against the UPF and copies of it made with ``sed``.

.. list-table::
   :header-rows: 1

   * - UPF, clamp list
     - Result
     - Failed checks
   * - ``upf/swc_top.upf`` after ``27a25de``, hand-off list
     - pass, 372 clamp enables traced
     - 0
   * - r1's hand-off copy (``build/handoff/swc_top.upf``), hand-off list
     - pass, 372 clamp enables traced
     - 0
   * - south and north signals swapped in every slice, hand-off list
     - fail
     - 436
   * - the same UPF, with the list's registers swapped alike
     - fail
     - 64
   * - ``isolate_nroth`` in the four ``NORTH_HIGH`` strategies
     - fail
     - 12
   * - sense low in the four ``SOUTH`` strategies
     - fail
     - 16

A passing run prints one line a signal::

   check upf: isolate_south[2] at isolate_south[2]$_DFF_PP1_/Q, closing at 0 with test_mode 0, 64 of 64 clamp enables as expected
   check upf: isolate_north[2] at isolate_north[2]$_DFF_PP1_/Q, closing at 0 with test_mode 0, 29 of 29 clamp enables as expected

With the signals swapped in the UPF alone, the check fails on the clamp list
first and on the trace as well. With the list swapped alike, so that the file
and the list agree, only the trace finds the fault::

   FAIL isolate_north[0]: u_clamp_code0.g_low.g_bit[0].u_and/B comes from isolate_south[0]$_DFF_PP1_/CLK, test_mode, not from isolate_north[0]$_DFF_PP1_/CLK and test_mode
   FAIL isolate_north[0]: 61 more enable inputs from elsewhere
   FAIL isolate_north[0]: u_clamp_code0.g_low.g_bit[0].u_and/B is X, not 0, with test_mode 0 and isolate_north[0]$_DFF_PP1_/Q 0

The misspelt name leaves the four ``bist_fail`` clamps unreached::

   FAIL isolation ISO_SLICE0_NORTH_HIGH: no net isolate_nroth[0] and no register named after it
   FAIL clamp u_clamp_bist_fail0.g_high.g_bit[0].u_or of u_slice0/bist_fail is reached by no isolation signal

The whole ``make handoff`` was not run. The trace reads the register's reset value
from the name that synthesis gave it, and fails where that name carries none.
