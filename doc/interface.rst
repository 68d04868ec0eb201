Strobe-window compare core: interface
=====================================

This is what the core shows at its ports and registers. The function behind it,
and the cycle of each pipeline stage, are in the specification (*Strobe-window
compare core: specification*).

Ports of swc_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``ctl_clk``
     - in
     - 1
     -
     - west
     - Control clock, 15 ns, rising edges on every other ``clk`` rising edge
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - west
     - Control reset, active low
   * - ``tg_sample``
     - in
     - 512
     - ``clk``
     - south
     - Strobe samples, 16 per pin
   * - ``tg_code``
     - out
     - 256
     - ``clk``
     - south
     - Strobe delay codes, 8 per pin
   * - ``ps_valid``
     - in
     - 1
     - ``clk``
     - north
     - Vector valid
   * - ``ps_set``
     - in
     - 8
     - ``clk``
     - north
     - Window set index
   * - ``ps_expect``
     - in
     - 64
     - ``clk``
     - north
     - Expected state, 2 bits per pin
   * - ``ps_mask``
     - in
     - 32
     - ``clk``
     - north
     - Mask, 1 bit per pin
   * - ``ps_fail``
     - out
     - 32
     - ``clk``
     - north
     - Fail, 1 bit per pin
   * - ``axi_*``
     - both
     -
     - ``ctl_clk``
     - west
     - AXI4-Lite slave, 17-bit byte address, 32-bit data
   * - ``pwr_req``
     - out
     - 1
     - ``clk``
     - east
     - Request for ``VDD_SW``
   * - ``pwr_good``
     - in
     - 1
     - async
     - east
     - ``VDD_SW`` is good
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - east
     - Test mode
   * - ``scan_in``
     - in
     - 11
     -
     - east
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 11
     -
     - east
     - Scan chain outputs

The AXI4-Lite signals are ``axi_awaddr[16:0]``, ``axi_awprot[2:0]``,
``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_araddr[16:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and
``axi_rready``. The protection inputs are ignored.

Vector timing
-------------

The ``ps_*`` inputs of a vector are sampled at one rising edge of ``clk`` and its
``tg_sample`` inputs exactly four edges later. ``ps_fail`` for that vector is
launched three edges after the sample edge, and ``tg_code`` reflects the vector's
loop update five edges after the sample edge. A new vector can be given at every
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port activity
   * - S-4
     - ``ps_valid``, ``ps_set``, ``ps_expect``, ``ps_mask`` sampled
   * - S
     - ``tg_sample`` sampled
   * - S+3
     - ``ps_fail`` launched (valid from S+3 until S+4)
   * - S+5
     - ``tg_code`` launched with the code after this vector's update

``ps_fail`` is 0 for every pin in a cycle that carries no accepted vector.

AXI transfers
-------------

The control port serves one transfer at a time. It raises ``axi_awready`` and
``axi_wready`` together for a write, or ``axi_arready`` for a read, and chooses at
the ``ctl_clk`` edge before the handshake: a write when ``axi_awvalid`` and
``axi_wvalid`` are both 1 there, else a read when ``axi_arvalid`` is 1. A write
completed after that edge therefore follows the read. A write response or read
data is returned before the next transfer is taken.

.. list-table:: Responses
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - Access to a mapped register or memory word, allowed in the present state
     - OKAY
     - done
   * - Write with ``axi_wstrb`` other than ``4'b1111``
     - SLVERR
     - nothing written
   * - Write to a read-only register
     - SLVERR
     - nothing written
   * - Histogram or window memory access outside FREE
     - SLVERR
     - nothing written, read data 0
   * - Slice register or window entry of a slice that is not ON
     - SLVERR
     - nothing written, read data 0
   * - Slice power lost while the access is outstanding
     - SLVERR
     - the write may or may not have taken effect
   * - Refused command (``CTRL.RUN``, ``POWER.ON``, ``BIST_CTRL``)
     - SLVERR
     - nothing changes
   * - Address outside every region below
     - DECERR
     - nothing written, read data 0
   * - Transfer outstanding when ``rst_n`` falls, or taken up to the fifth ``clk``
       edge after it, whatever its address
     - SLVERR, unless the core answered it before the reset reached the control
       side
     - the write may or may not have taken effect

Read data is 0 wherever a register has no bit. Address bits 1:0 are ignored.
DECERR takes precedence over every SLVERR cause except a core reset, so a
partial-strobe write to an unmapped address answers DECERR.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Byte address
     - Region
   * - ``0x00000`` to ``0x0001F``
     - top registers
   * - ``0x08000`` to ``0x09FFF``
     - histograms: ``0x08000 + 0x800 s + 0x400 h + 4 set`` is the word of set
       ``set`` in ``u_hist{s}_{h}``
   * - ``0x10000`` to ``0x1FFFF``
     - slice registers: ``0x10000 + 0x4000 s + 4 offset`` is slice register
       ``offset`` of slice ``s``, in data bits 15:0

A histogram word holds the counts of four pins: local pin ``4h + i`` in bits
``[8i+7:8i]``. Writing a histogram word sets its four counts, so writing 0 clears
them.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - ``0x000``
     - ``ID``
     - RO
     - 31:0 identifier ``0x53574301``
     - ``0x53574301``
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0 ``RUN``
     - 0
   * - ``0x008``
     - ``STATUS``
     - RO
     - 1:0 ``OWN`` (0 FREE, 1 STREAM, 2 DRAIN, 3 BIST); 5:4 ``PWR`` (0 OFF,
       1 UP, 2 ON, 3 DOWN)
     - 0
   * - ``0x00C``
     - ``POWER``
     - RW
     - 0 ``ON``
     - 0
   * - ``0x010``
     - ``ERROR``
     - W1C
     - 0 ``UP_TIMEOUT``, 1 ``DOWN_TIMEOUT``, 2 ``PWR_LOST``, 3 ``BIST_ABORT``
     - 0
   * - ``0x014``
     - ``PWR_TIMEOUT``
     - RW
     - 15:0 cycles allowed for each power wait, 0 acts as 1
     - ``0x1000``
   * - ``0x018``
     - ``BIST_CTRL``
     - RW
     - 3:0 ``SLICES`` (one bit per slice), 4 ``HIST``, 8 ``START`` (write only,
       reads 0)
     - 0
   * - ``0x01C``
     - ``BIST_STATUS``
     - RO
     - 0 ``BUSY``, 1 ``DONE``, 5:2 ``SLICE_FAIL``, 6 ``HIST_FAIL``
     - 0

``CTRL.RUN`` reads 1 only in STREAM. Writing 1 in FREE starts STREAM and writing 0
in STREAM starts DRAIN. Writing 1 in STREAM and 0 outside STREAM change nothing
and answer OKAY. Writing 1 in DRAIN or BIST, or while the power state is not ON,
is refused.

``POWER.ON`` reads back the last accepted request. It is cleared when
``ERROR.UP_TIMEOUT`` or ``ERROR.PWR_LOST`` is set, so a later write of 1 starts a
new power-on. Writing the present value answers OKAY and changes nothing. Writing the other value starts the power-on or
power-off sequence, and is refused unless the ownership state is FREE and the
power state is OFF or ON.

A new ``PWR_TIMEOUT`` applies at once, also to a wait in progress, which ends at
the next edge if it has already lasted that long.

A write of ``BIST_CTRL`` with ``START`` = 1 starts the selected engines and clears
``DONE`` and the fail bits. It is refused outside FREE, when no engine is selected,
and when a selected slice is not ON, and a refused write stores nothing. A write
with ``START`` = 0 only stores the selection. ``BUSY`` is 1 while the ownership
state is BIST, and ``DONE`` rises when every started engine has ended.

Bits of ``ERROR`` are set by the events in the specification (section *Power*)
and cleared by writing 1. An event on the same edge as the clear wins.

Revision 2
~~~~~~~~~~

The tables above describe revision 1. Revision 2 is made from revision 1's routed
layout by a change of the wiring alone, and differs from it in two registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 1
     - Revision 2
   * - ``ID``
     - reads ``0x53574301``
     - reads ``0x53574302``
   * - ``ERROR`` bit 4
     - reads 0, writes are ignored
     - ``BIST_FAIL``, W1C, reset 0

``BIST_FAIL`` is set on the ``clk`` edge after which ``BIST_STATUS.DONE`` reads 1
for the first time after a ``START``, when any bit of ``SLICE_FAIL`` or ``HIST_FAIL``
reads 1 at that edge. The fail bits do not change on that edge, so they read the
same before and after it. A test that ends with every engine passed leaves
``BIST_FAIL`` as it was. ``BIST_FAIL`` is cleared by writing 1 to bit 4 of ``ERROR``,
and an event on the same edge as the clear wins, as for the other bits. It is 0
after the core reset (``rst_n``), and a slice reset does not change it.

A clear near the end of a test acts as the table gives. It holds for a test that
runs to its end and for one that a power loss aborts, in which every slice engine
that ran reads failed. A clear on the edge at which ``DONE`` rises leaves
``BIST_FAIL`` at 1 when an engine failed, because the event wins, and clears it
when every engine passed, because that edge then brings no event.

.. list-table:: ``BIST_FAIL`` after a clear near the end of a test
   :header-rows: 1

   * - Clear acts
     - An engine failed
     - Every engine passed
   * - before the edge at which ``DONE`` rises
     - 1
     - 0
   * - on that edge
     - 1
     - 0
   * - after that edge
     - 0
     - 0

Slice registers
---------------

Slice register offsets are 12 bits. Window entries need FREE and every slice
register needs the slice ON. Reserved offsets answer DECERR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - ``0x000`` to ``0x7FF``
     - ``WINDOW``, entry ``8 set + p``
     - RW, FREE only
     - 7:0 ``START``, 15:8 ``WIDTH`` of local pin ``p`` in set ``set``
     - not cleared
   * - ``0x800``
     - ``LOOP_GAIN``
     - RW
     - 7:0 ``KP``, 15:8 ``KI``
     - ``0x1040``
   * - ``0x801``
     - ``CODE_BASE``
     - RW
     - 7:0 base code
     - ``0x0080``
   * - ``0x802``
     - ``LOOP_CTRL``
     - RW
     - 0 ``TRACK``; 1 ``DRIFT_CLEAR`` and 2 ``LOOP_CLEAR`` (write 1, read 0)
     - 0
   * - ``0x803``
     - ``INFO``
     - RO
     - 4:0 ``INTEGRATOR_WIDTH``
     - parameter
   * - ``0x810 + p``
     - ``CODE``
     - RO
     - 7:0 present code of local pin ``p``
     - 0
   * - ``0x818 + p``
     - ``DRIFT``
     - RO
     - 7:0 ``MIN``, 15:8 ``MAX``
     - ``0x00FF``
   * - ``0x820 + p``
     - ``INTEG_LO``
     - RO
     - 15:0 integrator bits 15:0
     - 0
   * - ``0x828 + p``
     - ``INTEG_HI``
     - RO
     - 15:0 integrator bits ``W-1:16``, sign-extended (all sign bits for
       ``W`` of 16 or less)
     - 0

A read of ``CODE``, ``DRIFT`` or the integrator while vectors stream returns the
value at one edge during the access. Which vector's update it includes is not
defined. ``CODE`` reads the registered ``tg_code`` of the pin, and ``INTEG_LO``
reads the integrator sign-extended to 16 bits when ``W`` is below 16.

Slice ports
-----------

Each slice is a hardened block with the ports below. The top drives its inputs and
clamps its outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north, centre
     - gated slice clock
   * - ``rst_n``
     - in
     - 1
     - side
     - slice reset from the power sequencer (``rst_n`` in test mode), active
       low
   * - ``tg_sample``
     - in
     - 128
     - south
     - samples of local pin ``p`` in ``[16p+15:16p]``
   * - ``tg_code``
     - out
     - 64
     - south
     - codes, registered
   * - ``vec_valid``
     - in
     - 1
     - north
     - accepted vector, from the top's input registers (edge S-4)
   * - ``vec_set``
     - in
     - 8
     - north
     - set index
   * - ``vec_expect``
     - in
     - 16
     - north
     - expected states
   * - ``vec_mask``
     - in
     - 8
     - north
     - masks
   * - ``fail``
     - out
     - 8
     - north
     - fail bits, registered at S+1
   * - ``reg_valid``, ``reg_write``
     - in
     - 1, 1
     - north
     - register bus request
   * - ``reg_addr``
     - in
     - 12
     - north
     - register offset
   * - ``reg_wdata``
     - in
     - 16
     - north
     - write data
   * - ``reg_ready``
     - out
     - 1
     - north
     - one-cycle answer
   * - ``reg_rdata``
     - out
     - 16
     - north
     - read data, valid with ``reg_ready``
   * - ``bist_start``
     - in
     - 1
     - side
     - one-cycle start of the window memory BIST
   * - ``bist_done``
     - out
     - 1
     - side
     - BIST ended, held until the next start or reset
   * - ``bist_fail``
     - out
     - 1
     - side
     - BIST found a fault, valid with ``bist_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - side
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - side
     - scan chains

Slice inputs and answers
~~~~~~~~~~~~~~~~~~~~~~~~

The slice answers every request on its register bus once, with ``reg_ready`` = 1
for exactly one cycle. ``reg_rdata`` changes only at the edge that raises
``reg_ready`` and holds until the next answer, whatever the other bus inputs do
in between. It is 0 after a slice reset and carries the read data with the answer
to a read. Its value after the answer to a write is not defined.

The table gives what the slice does with each input, including those that the
top never drives.

.. list-table::
   :header-rows: 1

   * - Input
     - Slice
   * - Request held until the edge that samples ``reg_ready``
     - one answer
   * - ``reg_valid`` still 1 at the next edge
     - taken as a new request, with the offset and data given then
   * - Write to an offset from ``0x803`` to ``0xFFF`` (read-only or reserved)
     - answered, nothing changes; the top answers these itself and never sends them
   * - ``bist_start`` while a BIST runs, up to the edge that raises ``bist_done``
     - ignored, so the run ends as it would and ``bist_done`` rises
   * - ``bist_start`` with the engine idle
     - a new run, with ``bist_done`` cleared at its start
   * - Slice reset asserted before the edge after a window write's answer
     - the write may be lost, because it reaches the memory at that edge

A window memory is read only for a vector and for a bus read of a window entry.
A bus write does not read it, so the memory's output and the word registered
beside it keep the last read.

While the slice reset is held, ``clk`` must rise at least four times and
``vec_valid`` must be 0. The top keeps ``vec_valid`` at 0 in every slice reset,
because the power sequencer accepts no vector outside ON and ``rst_n``, which is
the slice reset in test mode, also clears the top's vector registers. The power
sequencer holds its reset for 16 clocked cycles, and in test mode you give the
four edges with ``rst_n``. A slice reset that begins while ``test_mode`` is 0
and ends while it is 1 is not held for four edges by the top. Section *Test mode*
gives what you must do then.

Test mode
---------

Scan chain ``2s`` and ``2s+1`` belong to slice ``s``, chains 8 and 9 to the top's
``clk`` registers and chain 10 to its ``ctl_clk`` registers.

While ``test_mode`` is 1 the block serves scan alone, and its function is not
defined. The top opens every clock gate, bypasses its reset
synchronizers, holds every isolation clamp open and ``pwr_req`` at 1, and drives
every slice reset from ``rst_n`` alone. The slice resets, the clamps and
``pwr_req`` follow ``test_mode`` through gates, so they change as it rises,
without a clock edge. The power sequencer's slice reset, isolation and power
request are overridden, and the top does not wait for ``pwr_good``.

At the entry into test mode each slice reset therefore takes the value of
``rst_n``.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` as ``test_mode`` rises
     - Slice resets
   * - 0
     - every slice held in reset, now with its clock running
   * - 1
     - every slice that the power sequencer holds in reset (power state OFF, for
       example) released at once, the others unchanged

A slice released at the entry can have had its reset for fewer than four edges
of its clock (at most one when it was off, the last edge of its power-off), and it
may have had no ``VDD_SW`` until ``pwr_req`` rose. Its state is undefined. The
same holds for every slice reset that begins while ``test_mode`` is 0 and ends
while it is 1. Such a reset ends as ``test_mode`` rises when ``rst_n`` is 1, and
when you release ``rst_n`` when it was 0 at the entry.

Whenever you enter test mode with a slice in reset (``rst_n`` at 0, or the power
state OFF), you must have ``VDD_SW`` on and then hold ``rst_n`` at 0 for at least
four rising edges of ``clk`` after ``test_mode`` has risen, before you release
``rst_n``. With ``rst_n`` at 1 at the entry, you drive it to 0
after the entry. Note that ``rst_n`` also resets the core, so its registers and
the power state return to their reset values. A slice reset that begins while
``test_mode`` is 1 comes from ``rst_n`` alone and must meet the four-edge rule of
section *Slice inputs and answers* like any other.
