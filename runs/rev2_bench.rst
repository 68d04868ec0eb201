Revision 2 bench (rv1 to rv5)
=============================

Revision 2 reads ``0x53574302`` from ``ID`` and adds ``ERROR.BIST_FAIL`` (bit 4),
as the interface description gives it (*Strobe-window compare core: interface*,
section *Revision 2*). The bench and the reference model for it stand as
``eco/rev2/bench.patch``, which ``make eco-src`` applies with the RTL change to a
copy of the sources. The frozen sources keep revision 1's bench.

Changes and tests
-----------------

The reference model gives the identifier, the ``ERROR`` bits and the rule for one
edge of ``ERROR``: an event sets its bit, a write of 1 clears it, and the event
wins. The bench keeps a model of ``BIST_FAIL`` and reads ``ERROR`` after every
memory test, so every run that starts a BIST checks the bit. Every run reads
``ID`` at its start. The runs ``test=bist`` and ``test=bist_faults`` now expect
``BIST_FAIL`` after a failed or aborted test. The new run ``test=bist_fail``,
listed in both design descriptions, holds the tests below.

.. list-table::
   :header-rows: 1

   * - Test
     - Expected
   * - histogram engine with a stuck bit in ``u_hist1_1``
     - ``ERROR`` reads ``0x10``
   * - ``ERROR`` written ``0xFFFFFFEF``, then a passing test of all five engines
     - ``BIST_FAIL`` kept by the write of 0 and by the passing test
   * - ``ERROR`` written ``0x10``, then a passing test of the slice engines
     - ``BIST_FAIL`` cleared, and left at 0
   * - slice 2's engine with a stuck bit in its window memory 1
     - ``ERROR`` reads ``0x10``
   * - first read after ``ctl_rst_n``, once ``ERROR`` and once ``ID``
     - ``0x10`` and the identifier: the control reset keeps the core's registers
   * - first read after ``rst_n``, once ``ERROR`` and once ``ID``
     - 0 and the identifier
   * - slice BIST of all four slices ended by a power loss after 300 edges
     - ``BIST_STATUS`` ``0x3E``, ``ERROR`` ``0x1C``
   * - ``ID`` and ``ERROR`` read in the first ON cycle and the three cycles
       before it, which hold the first cycle after the slice reset
     - the identifier and ``0x10``: the slice reset leaves ``BIST_FAIL``
   * - a clear of ``BIST_FAIL`` one edge after, on and one edge before the
       edge that sets ``DONE``
     - ``0x0C``, ``0x1C`` and ``0x1C``

Each first read after ``rst_n`` or ``ctl_rst_n`` is offered while the reset is
held, so it is taken in the first cycle that the port allows. The bench requires
that within eight edges of the release, and it was taken after five edges
(``rst_n``) and six (``ctl_rst_n``).

The slice reset cannot be seen at the ports, and the bridge's latency is not
specified. The bench therefore starts one read a fixed 40 edges after ``pwr_req``
rises and moves the slice reset against it by the card's delay to ``pwr_good``,
one edge at a time, with a power-off and power-on for every read. Reads of
``STATUS`` find the longest delay at which the read still sees the power state
ON. The power-on sequence releases the slice reset and turns isolation off one
cycle later, then ON, so the next delay puts the read in the first cycle after
the release. ``ID`` and ``ERROR`` are read at that delay and at the two after
it, and at the ON delay itself.

The race needs a write on the exact edge that sets ``DONE``. AXI accesses start
only on a control edge, every second core edge, and from the ports a write one
edge before ``DONE``'s edge cannot be told from one on it, since both leave
``BIST_FAIL`` set. The test therefore ends a slice BIST by a power loss, whose
edge the card can move one core edge at a time. In each trial one access starts
on a control edge, and the loss follows it by a number of edges that the test
sweeps from 0. A read of ``BIST_STATUS`` and a write of ``ERROR`` started on the
same control edge execute on the same core edge, so the read shows ``DONE`` as
it was just before the write acts. The first offset at which the read finds
``DONE`` at 0 is the race. Writes of ``0x10`` at that offset and at the offsets
on either side must give the three results in the table. The test fails when no
offset up to 23 finds ``DONE`` at 0, or when the first one already does.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - rv1
     - ``make eco-src``, then ``signoff run signoff/swc_top_rev2.toml --only
       lock,design,bench -j 8``
     - PASS, 15 of 15 in 38 s, all 11 runs BENCH PASS
   * - rv2
     - ``make eco-src ECO_PATCHES=eco/rev2/bench.patch`` (revision 1 RTL), then
       the same command
     - FAIL as it must: 0 of 11 runs pass
   * - rv3
     - ``test=bist_fail`` in Verilator on a scratch copy of the revision 2 RTL
       in which a clear wins over ``BIST_FAIL``'s event
     - FAIL on the race alone
   * - rv4
     - ``test=bist_fail`` on a scratch copy of the bench with the first-read
       limit at four edges and the race swept over three offsets
     - FAIL on the four first reads and on the sweep, as it must
   * - rv5
     - the 11 runs of rv1's sources in the simulator in four states, one
       simulator run each with seed 1
     - PASS, each exiting 0 with BENCH PASS

rv1 found the race at an offset of 4 edges, the ON delay at 15 edges::

   [224287500] bist_fail: write on the DONE edge with the loss 4 edges after it started
   [236452500] bist_fail: clear after the DONE edge, ERROR 0000000c
   [248527500] bist_fail: clear on the DONE edge, ERROR 0000001c
   [260977500] bist_fail: clear before the DONE edge, ERROR 0000001c

A scratch copy of the bench that printed the register file's write and done
signals, not kept, showed the write of the middle trial and ``DONE``'s set on
the same edge, and the reads of the slice reset test in the cycles that their
messages name.

In rv2 every run fails at the first ``ID`` read::

   CHECK FAIL at edge 37 (277500): reset value ID: read 53574301 from 00000, expected 53574302

and the new checks fail where revision 1 differs (lines from ``test=bist``,
``test=bist_faults`` and ``test=bist_fail``)::

   CHECK FAIL at edge 22963 (172222500): ERROR 0000000c after power loss during BIST (BIST_FAIL, BIST_ABORT and PWR_LOST)
   CHECK FAIL at edge 23055 (172912500): ERROR keeps BIST_FAIL with bit 4 written 0: read 00000000 from 00010, expected 00000010
   CHECK FAIL at edge 9461 (70957500): ERROR after a BIST that found a memory fault (BIST_FAIL, no BIST_ABORT): read 00000000 from 00010, expected 00000010
   CHECK FAIL at edge 6855 (51412500): BIST_FAIL kept by a write of 0: read 00000000 from 00010, expected 00000010
   CHECK FAIL at edge 14917 (111877500): ERROR: first read after ctl_rst_n answered OKAY with 00000000, expected 00000010
   CHECK FAIL at edge 16463 (123472500): ID: first read after rst_n answered OKAY with 53574301, expected 53574302
   CHECK FAIL at edge 18297 (137227500): ERROR after an aborted BIST: read 0000000c from 00010, expected 0000001c
   CHECK FAIL at edge 21187 (158902500): ERROR 00000000 read in the first cycle after the slice reset, expected BIST_FAIL alone
   CHECK FAIL at edge 33137 (248527500): ERROR 0000000c after a clear of BIST_FAIL on the DONE edge, expected 1c
   BENCH FAIL: 22 of 1199311 checks failed in test bist_fail

``test=bist_faults`` failed 274 checks: the ``ID`` read, the 272 tests with a
fault and the fault-free test after them, which must leave ``BIST_FAIL`` set.

rv3 shows that the race is judged::

   CHECK FAIL at edge 33137 (248527500): ERROR 0000000c after a clear of BIST_FAIL on the DONE edge, expected 1c
   BENCH FAIL: 1 of 1199332 checks failed in test bist_fail

Time
----

The machine ran other builds during these runs, so the two benches were run one
after the other for the comparison. Cycle counts do not depend on the load.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Cycles
     - Processor time of the runs
     - Bench check
   * - revision 1, ``signoff/swc_top.toml``
     - 10
     - 1,009,300
     - 32.8 s
     - 42 s
   * - revision 2, ``signoff/swc_top_rev2.toml``
     - 11
     - 1,044,519
     - 36.6 s
     - 46 s

``test=bist_fail`` takes 34,817 cycles and 1.2 to 1.5 s. The check runs the runs
side by side, and ``test=bist_faults`` (23 to 26 s) sets its length. The
aim of 40 s for all runs together was already passed by revision 1 on this
loaded machine.

Open
----

- Only the race at the end of an aborted test is placed on ``DONE``'s edge. The
  end of a test that runs to completion falls on a fixed edge after its start,
  which AXI accesses reach only in steps of two edges, and the ports cannot tell
  a write on that edge from one an edge before it. That race is not tested.
- The slice reset test names its reads from the power-on sequence, with ON one
  edge after the release. Were ON two edges after it, the first cycle after the
  release would still be read, one message later.
- Revision 2 was run at RTL only, in the top's configuration. No gate-level run
  and no run of the slice configuration with the patched sources were made, so
  the slice reset check, which only the slice's configuration arms, did not run
  on revision 2.
