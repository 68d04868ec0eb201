Design review
=============

The plan was reviewed before design work by engineers who had no part in it and
who were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second review of the plan
added DR12 to DR15, and a review of the plan's revision after release 1.2 added
DR16 to DR20. DR21 was found after release 1.4 by tracing which reset each
register takes and where its output goes. The table gives each finding, the change it led to, and the
test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR1
     - high
     - Histogram forwarding covered only back-to-back vectors. With sets 7, 9, 7
       and pin 0 failing, the third vector reads set 7 before the first one's
       write lands and writes 11 where 12 is due. With sets 7, 9, 11, 7 the read
       returns undefined data on the edge that port B writes the same word.
     - Forward from the youngest accepted vector of the same set at write
       distances 1, 2 and 3, the last on the same edge as the read. SRAM data is
       never used on a collision (specification, section Fail histograms).
     - Bench run ``test=hist``: A A A, A B A, A B C A and A idle A with all pins
       failing, then random sequences over four sets, histograms checked
       against the model.
   * - DR2
     - high
     - Clearing RUN handed the memories to AXI and BIST with up to ten vectors
       in flight. A clear of set 7 issued after RUN = 0 was overwritten by the
       last vector's write, and BIST_EN changed during a port B write.
     - One ownership state (STREAM, DRAIN, FREE, BIST). FREE only after the last
       histogram write and an idle cycle. SLVERR for memory accesses outside
       FREE. BIST_EN changes with idle cycles on each side.
     - Bench run ``test=drain``: RUN cleared mid-stream, then at once a clear, a
       read and a BIST start, checking the counts. DRAIN ends before the next
       AXI transfer reaches the core, so SLVERR in DRAIN is not reached from the
       port; the run reports how many accesses met it.
   * - DR3
     - high
     - In scan shift the sequencer's own registers drive isolation, the slice
       reset and ``pwr_req``. A 0011 flush through a slice chain unloads 0000
       through its clamp, a shifted 0 resets the slice, and ``pwr_req`` toggles.
     - ``test_mode`` forces isolation off, drives the slice resets from
       ``rst_n`` and holds ``pwr_req`` at 1, with gates in the top on VDD. Scan
       runs with VDD_SW on.
     - Bench run ``test=sequencer`` checks ``pwr_req`` in test mode. The
       project's scan shift simulation of all 11 chains of the routed netlists
       (``make check-scan``) holds ``pwr_req``, the slice resets and every clamp
       enable steady while shifting.
   * - DR4
     - high
     - Power-on trusted a stale ``pwr_good`` (off and on again within 1 us lets
       the card drop VDD_SW after isolation has released), accepted a 5 ns
       glitch, and ignored a fall while on.
     - Wait for ``pwr_good`` low before and after ``pwr_req`` changes, accept
       high only after 16 stable cycles, and on an unrequested fall isolate at
       once, hold reset, clear RUN and set an error bit. Both waits time out.
     - Bench runs ``test=sequencer`` (quick off-on, a glitch, a loss during
       power-on, ``pwr_good`` never returning or never falling) and
       ``test=power`` (a fall while streaming).
   * - DR5
     - high
     - The slices could be switched off with RUN = 1. In-flight fail bits were
       clamped and lost, and after power returned RUN was still 1 and empty
       window memories wrote unknown fails into the histograms.
     - Power-off accepted only in FREE, RUN = 1 refused while the slices are not
       ON, and software reloads the window sets after power returns.
     - Bench runs ``test=power`` (power-off refused while streaming, histograms
       intact after power returns) and ``test=axi`` (RUN and slice accesses
       refused while the slices are off). The four-state simulation of the routed
       netlists with the slice outputs unknown while off (``make
       check-isolation-x``) shows nothing unknown past the clamps and the
       histograms intact.
   * - DR6
     - high
     - A reset of one side of the AXI bridge cleared crossing registers
       asynchronously just before the core edge that captured them, so the core
       could write a wrong register. A core reset after a read was accepted left
       RVALID low for ever.
     - Crossing registers reset synchronously from their own domain's
       synchronized reset. A core reset makes the control side end an accepted
       transfer with SLVERR and then hold ready low.
     - Bench run ``test=resets``: each reset alone in mid-traffic, and a vector
       and an access in the first cycle after each reset ends.
   * - DR7
     - high
     - ``iso_en`` from the sequencer at the east end reached the west slice's
       code clamps over about 6.4 mm and was timed against the 2.6 ns
       ``tg_code`` budget, about 0.5 ns short at the slow corner.
     - One isolation register per slice at each group of clamps, on VDD, reset
       to clamp on and loaded one cycle ahead.
     - Sign-off timing of the routed top (run t22s): every ``tg_code`` path met
       in ``func`` and ``slices_off``; ``make check-isolation-x``.
   * - DR8
     - medium
     - The cell limits were set at twice the estimates, so the size ceiling of
       1.5 times the limit allowed three times the estimate.
     - The limits are 22,700 and 16,700 cells, so the ceiling is twice each
       estimate.
     - Sign-off size check, passed on the slice in run s7s.
   * - DR9
     - medium
     - Two window SRAMs of 784.48 um and a 40 um gap exceeded a 1,600 um slice,
       and the gap could not carry about 130 north signals on Metal2 and Metal4.
     - A gap of about 100 um, a slice about 1,690 um wide, a narrow register
       bus, and scan and BIST pins on the side edges.
     - Slice global route of runs s6 and s7: no overflow, the tightest area at
       74% of its tracks and not at the gap.
   * - DR10
     - medium
     - The drawn outline gave the top about 33% utilization against 52%, because
       strip, channels, gaps, end columns and margins already held the area the
       top needs.
     - No empty end columns or margins, logic in the histogram-row gaps, band
       sized from the 52% target, channels of 20 to 40 um.
     - The project's floorplan check: 49.8% with a band of 10 rows (run t6), but
       global routing needed 20 rows and the routed top reads 39.8% (run t22);
       a band of 12 rows failed global routing again (t21b). Open, listed as
       ``top_utilization``.
   * - DR11
     - rejected
     - The clock reaches the code registers about 2 ns after the ``clk`` port
       edge, which would leave too little of the 2.6 ns output budget.
     - None. Port budgets count from the mean clock arrival at the registers, so
       the common insertion delay is not charged. The south registers are kept
       near the mean arrival.
     - Port-register skew in the sign-off clock check, passed on the routed
       slice (s7s) and top (t22s); the project's flat skew check.
   * - DR12
     - high
     - Power is lost while the slice BIST runs. The slice engine is held in reset
       and its done signal is clamped, so the BIST state never ends, and RUN,
       BIST and power-off are refused until a core reset. A window memory read
       accepted just before the loss waits for a clamped ``reg_ready`` and hangs
       the AXI port.
     - On power loss the slice's BIST ends with its fail bit and
       ``ERROR.BIST_ABORT``, and ownership returns to FREE once the top's engine
       is idle. The top completes an outstanding slice access with SLVERR.
     - Bench runs ``test=bist`` (power lost during a slice BIST) and
       ``test=axi`` (power lost with a slice register read outstanding).
   * - DR13
     - high
     - Bridge registers were reset synchronously from a reset that asserts
       asynchronously. A ``ctl_rst_n`` edge just before a ``ctl_clk`` edge can
       reach some address registers and miss the valid register, so the core
       writes a register the master never addressed, or a register goes
       metastable.
     - The crossing registers, and the registers that feed them, are reset
       synchronously from a copy of the reset whose assertion is synchronized
       too, so the reset is a timed data input.
     - Bench run ``test=resets`` (control reset during register writes: all of
       a write or none of it). The project's check of the synthesized top that
       every bridge register and every request register feeding it has its
       reset pin tied off, so its reset is a timed data input.
   * - DR14
     - medium
     - With the slices off, the top still drives up to 512 slice inputs high.
       An antenna diode cell added inside the slice on an input net connects the
       net to VDD_SW through a diode, which feeds the switched-off rail from
       VDD. No timing, DRC, LVS or four-state check shows it.
     - No antenna diode cell on a slice input net inside the slice. Such nets
       are kept short by a buffer at each pin and repaired with layer jumpers,
       and inputs that need a diode get it in the top on VDD.
     - The project's diode check of the routed slice: it failed on run s5 (four
       diodes placed by the router on ``test_mode`` and ``vec_expect``) and
       found none on the 198 input nets of run s7.
   * - DR15
     - medium
     - The plan gave no reset value for ``pwr_req``. Reset low on the
       asynchronous reset, it falls together with isolation instead of after it,
       and a power-on soon after can trust a ``pwr_good`` that has not fallen
       yet.
     - A core reset engages isolation at once and drops ``pwr_req`` at a later
       clock edge through a synchronously reset register. A power-on waits for
       synchronized ``pwr_good`` low before raising ``pwr_req``.
     - Bench run ``test=resets`` (ten-cycle core reset with the slices on and
       the card slow to drop ``pwr_good``, then power-on).
   * - DR16
     - high
     - The delay cells do not set the band. A hold chain stands in series
       between its register and the SRAM pin, so removing it turns a crossing
       chain net into a crossing register net. Of the 739 nets leaving the band
       under ``u_hist2_1`` at 12 rows (run t23), 126 were repair chains, and
       without them 613 nets would still need 18 rows, against 13 for the
       outline goal.
     - The SRAM clock revision is a power and area recovery on the 20-row
       band, with no outline aim.
     - Run t35: a 16-row band on the SRAMs' own clock tree fails global routing
       (overflow 8,348) with 698 nets leaving the band under ``u_hist2_1``
       across 571 tracks, none of them through a delay cell.
   * - DR17
     - high
     - A base chosen by timing that nearly meets fails sign-off. Placement and
       flow estimates missed sign-off slack by 1.0 to 1.2 ns (t16, t19), and
       revision 2 costs 0.142 ns at read-data bit 0, so a base that only nearly
       meets leaves revision 2 failing.
     - A base is judged by its routed sign-off slack in every mode and corner,
       and revision 2 is made on it and signed off before it is taken.
     - Whole sign-off runs r6 of the new base and r6v of revision 2 on it. The
       first new base failed revision 2 (run r5v) and was not taken.
   * - DR18
     - medium
     - An offset sized at the slow corner leaves the fast corner short. Tree
       delay scales by 0.44 from slow to fast and the hold demand only by 0.55,
       so 1.05 ns at slow gives about 0.46 ns at fast, against 0.35 ns of
       demand, 0.08 ns of derate on the unshared branches and the 0.1 ns repair
       margin. The data inputs also need 0.98 to 1.09 ns at slow, not 0.85 ns.
     - The offset is sized at the fast corner with the derate and the repair
       margin, and setup at the SRAM inputs absorbs it. Release 1.3 planned
       0.55 ns from the macro's tables. Release 1.4 plans 0.42 ns from the hold
       demand measured on release 1.3's routed top (``runs/sram_clock_offset.rst``).
     - Hold at every SRAM input at both corners in every mode in sign-off runs
       r6 and r7 and in the flat timing checks of runs c6 and c7, and the delay
       cells on SRAM input nets: 323 in release 1.2 (run pb2), 11 in release 1.3
       (pb4) and none in release 1.4 (pb6).
   * - DR19
     - medium
     - Flat skew read 0.561 ns against 0.6 ns. Its ends were a strip register on
       a tap chosen by hand and a band register beside the SRAM clock pins that
       the revision takes out of the leaf clusters, and the tree builder has
       moved arrivals by tenths of a nanosecond when a few sinks changed.
     - The strip's tap is chosen from the arrivals measured after the tree is
       built, and the flat skew check runs right after the clock tree stage and
       stops the flow if it fails.
     - The flat skew check after the clock tree stage in every top build, and
       on the routed top in run c6. It failed on the first routed top (run c5a,
       0.601 ns), which led to the strip's budget rule.
   * - DR20
     - low
     - Each histogram SRAM has four clock pins (``A_CLK``, ``B_CLK``,
       ``A_BIST_CLK``, ``B_BIST_CLK``), 32 in all, but the clock arrival record
       listed 16. A tap and a report that follow that list leave the BIST port
       with its full hold demand, unseen.
     - The plan names all four pins of each macro, and the SRAM clock tree
       takes them by query.
     - The skew check reports all 32 SRAM clock pins against the planned
       offset at both corners, and fails on any fewer (run c6).
   * - DR21
     - high
     - A core reset cleared the histogram update's enable registers between
       clock edges. With a vector writing set 5 at every edge, ``rst_n`` falling
       inside port B's setup window at the write's edge drops ``B_MEN`` and
       ``B_WEN`` there, and set 5's word in all eight macros can take any value.
       The test engine drove the macros' test ports the same way. The register
       file's answer registers took the synchronized reset but sampled logic
       cleared at once, so a read of ``ERROR`` meeting the reset could return
       OKAY with data the register never held. The control port's ready flags,
       cleared at once, fed the request registers of the bridge.
     - Every register except the isolation registers takes the copy of its
       domain's reset whose assertion is synchronized; the memory enables and
       the test engine take it through their data inputs, and the control
       port's response flags leave through a gate on the reset that asserts at
       once (specification, section Resets). The bridge's held request keeps
       its fields through a control reset, so a transfer taken at the reset's
       first ``ctl_clk`` edge runs with its own data.
     - ``make check-reset-paths`` in CI on the synthesized top and in ``make
       checks`` on the final netlists: it failed on release 1.4's RTL (336
       memory control pins and 88 register inputs reached, run rp1) and passes
       now (rp2, c8). The flat timing check times the reset's assertion into
       the memories' controls through the clear arcs: -2.49 ns before the test
       engine's change (fr1), no such path left in run c8. Bench run
       ``test=resets``: each reset falling while a ready signal is 1
       (``runs/core_reset.rst``).
