Efate-CORR interface
====================

This manual lists what is seen at the ports and registers of ``efate_corr``
and at the ports of its partition ``corr_slice``. The arithmetic and the
schedule behind them are in the Efate-CORR specification.

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - core and register domain reset, active low, asynchronous assertion
   * - ``bus_clk``
     - in
     - 1
     -
     - west
     - pass-through bus clock, 1.0 GHz
   * - ``bus_rst_n``
     - in
     - 1
     -
     - west
     - bus domain reset, active low, asynchronous assertion
   * - ``chip_valid``
     - in
     - 1
     - core_clk
     - west
     - a chip is on ``chip_data``
   * - ``chip_first``
     - in
     - 1
     - core_clk
     - west
     - this chip is the first of a period (read only with ``chip_valid``)
   * - ``chip_data``
     - in
     - 16
     - core_clk
     - west
     - I in [7:0], Q in [15:8], two's complement
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - reg_clk
     - west
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - reg_clk
     - west
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - reg_clk
     - west
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - reg_clk
     - west
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - reg_clk
     - west
     - read data channel
   * - ``axi_phase``
     - out
     - 1
     - core_clk
     - west
     - high while ``reg_clk`` is high
   * - ``irq``
     - out
     - 1
     - reg_clk
     - west
     - level interrupt: high while an enabled bit of ``IRQ_STATUS`` is set
       (interrupt ECO build from release 1.3, see Interrupt)
   * - ``cube_in_valid``, ``cube_in_data``
     - in
     - 1, 576
     - bus_clk
     - west
     - pass-through bus input
   * - ``cube_out_valid``, ``cube_out_data``
     - out
     - 1, 576
     - bus_clk
     - east
     - bus output, three ``bus_clk`` stages after the input
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_last``
     - out, in, out, out
     - 1, 1, 64, 1
     - core_clk
     - east
     - map readout stream
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - west
     - scan shift enable, test clocking
   * - ``scan_in``
     - in
     - 6
     - core_clk, bus_clk
     - west
     - scan chain inputs; chains 0 to 3 on ``core_clk``, 4 and 5 on ``bus_clk``
   * - ``scan_out``
     - out
     - 6
     - core_clk, bus_clk
     - east
     - scan chain outputs

Every port is registered directly behind its pin, except ``res_ready``,
``axi_bready`` and ``axi_rready``, which drive the hold enables of their output
registers directly, because the source must know in the same cycle whether a
transfer took place. The handshake outputs are gated by the reset state of
their domain.

Port budgets in ``func``, counted from the mean clock arrival at the port
registers: chip stream inputs 410 ps, result stream 360 ps both ways, AXI4-Lite
900 ps both ways, ``axi_phase`` 360 ps, bus 400 ps both ways. In the interrupt
ECO build, ``irq`` has the AXI4-Lite outputs' 900 ps against ``reg_clk``.

Chip stream
~~~~~~~~~~~

A chip is transferred in every ``core_clk`` cycle with ``chip_valid`` high.
There is no back pressure. ``chip_first`` marks chip 0 of a period. The
acceptance, drop and discard rules are in the specification (Chip input and
periods).

Result stream
~~~~~~~~~~~~~

A word is transferred in every ``core_clk`` cycle with ``res_valid`` and
``res_ready`` high. While ``res_valid`` is high and ``res_ready`` low,
``res_valid``, ``res_data`` and ``res_last`` hold. ``res_ready`` may change in
any cycle. The word format is in the specification (Map word).

AXI4-Lite
~~~~~~~~~

The slave runs on ``reg_clk``. It takes ``axi_awvalid``, ``axi_wvalid`` and
``axi_arvalid`` into two-entry skid buffers, so that its ready outputs come from
flops, and it may hold up to two addresses and two data words before their
writes are done. A write is performed when the slave holds both an address and
a data word. It is performed at the ``reg_clk`` edge after which
``axi_bvalid`` rises, and a read at the edge after which ``axi_rvalid`` rises,
each when no earlier response of its channel is waiting. A read returns the
registers as they were before that edge. Write responses come in write order,
read data in read order.
``axi_wstrb`` selects the bytes written. Every register is 32 bits wide at a
word-aligned address, and ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are
ignored.

.. list-table::
   :header-rows: 1

   * - response
     - code
     - when
   * - OKAY
     - 0b00
     - the access was performed; also a write to ``ID`` or ``STATUS``, which
       changes nothing
   * - SLVERR
     - 0b10
     - a write to a locked setting, or a start or fill command that is refused;
       nothing is changed
   * - DECERR
     - 0b11
     - an address that holds no register; a read returns 0

Registers
---------

Reset values are 0 unless listed. RW registers read back what was written.
W1C bits are cleared by writing 1. A write to a counter clears it, whatever its
data and strobes. Counters count across dwells, and only such a write or
``rst_n`` clears them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x45434F52
   * - 0x004
     - ``CONTROL``
     - W, reads 0
     - bit 0 ``START``: start a dwell; bit 1 ``FILL``: fill the code table
       from the LFSR
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``ACTIVE``: a dwell is taking periods or processing them;
       bit 1 ``PENDING``: a start waits for its first marker, and for the
       previous map to be sent; bit 2 ``READOUT``: from the end of a dwell
       until the last word of its map is taken; bit 3 ``LOCKED``: the dwell
       settings are locked; bit 4 ``FILLING``: the LFSR fill runs
   * - 0x00C
     - ``DWELL``
     - RW, locked
     - [5:0] number of periods minus one
   * - 0x010
     - ``LFSR``
     - RW, locked
     - [15:0] seed, [31:16] feedback taps
   * - 0x014
     - ``DROPPED``
     - counter
     - [15:0] periods dropped, saturating at 65,535
   * - 0x018
     - ``SKIPPED``
     - counter
     - [15:0] periods not integrated while a start waited, saturating
   * - 0x01C
     - ``DISCARDED``
     - counter
     - [15:0] chips discarded after chip 1,023 of an accepted period,
       saturating
   * - 0x020
     - ``ERRORS``
     - W1C
     - bit 0 ``SHORT``: a period was cut short by an early marker;
       bit 1 ``LONG``: chips came after chip 1,023; bit 2 ``NO_BUFFER``: a
       period found no free buffer
   * - 0x024
     - ``PERIOD_CYCLES``
     - counter
     - [15:0] the largest processing time of a period, in core cycles, from
       its first pass start to its last LTA write
   * - 0x028
     - ``IRQ_STATUS``
     - W1C
     - bit 0 ``MAP_SENT``: the last word of a map was accepted on the result
       stream; bit 1 ``ERROR``: an error event set or kept set a bit of
       ``ERRORS``; bit 2 ``FILL_DONE``: an LFSR fill finished (interrupt ECO
       build, from release 1.3)
   * - 0x02C
     - ``IRQ_ENABLE``
     - RW
     - [2:0] one enable per bit of ``IRQ_STATUS`` (interrupt ECO build, from
       release 1.3)
   * - 0x100 + 4i
     - ``CODE[i]``, i = 0 to 31
     - RW, locked
     - bit ``n`` is code chip ``32i + n``; 1 means -1
   * - 0x200 + 16h
     - ``DELAY_START[h]``, h = 0 to 7
     - RW, locked
     - [25:0] delay of period 0 in chips, 16 fraction bits
   * - 0x204 + 16h
     - ``DELAY_RATE[h]``
     - RW, locked
     - [25:0] delay change per period, two's complement
   * - 0x208 + 16h
     - ``PHASE[h]``
     - RW, locked
     - [15:0] phase of period 0, [31:16] phase change per period, in units of
       1/65,536 of a turn
   * - 0x300 + 4f
     - ``COEF[f]``, f = 0 to 15
     - RW, locked
     - [7:0] ``a0``, [15:8] ``a1``, [23:16] ``a2``, [31:24] ``a3``

Unused bits read 0. Every other address in the 4 KB window, including
0x20C + 16h, gets DECERR. ``IRQ_STATUS`` and ``IRQ_ENABLE`` exist only in the
interrupt ECO build (configuration ``efate_corr_irq``), from release 1.3. In
the builds of release 1.2 and their rebuilds (``efate_corr`` and
``efate_corr_eco``) 0x028 and 0x02C get DECERR like any other free address, and
there is no ``irq`` port.

LFSR fill
~~~~~~~~~

``FILL`` loads all 1,024 code chips from a 16-bit Galois LFSR. Starting from
``s = LFSR[15:0]``, chip ``c`` (0 to 1,023) is ``s[0]``, and then
``s = (s >> 1) xor (s[0] ? LFSR[31:16] : 0)``. The fill takes at most 1,100
``reg_clk`` cycles, with ``FILLING`` set. A seed of 0 gives an all-zero code.

Interrupt
~~~~~~~~~

In the interrupt ECO build, ``irq`` is high while any bit of ``IRQ_STATUS``
is set whose bit in ``IRQ_ENABLE`` is set. It is a level, not a pulse: it
stays high until software clears the bit or its enable. Each status bit is set
by its event and stays set until a write of 1 clears it. Writes of 0 do
nothing, and only byte 0 (``axi_wstrb[0]``) of a write is read. Neither
register is locked, and a write to either is OKAY at any time.

The events, and the ``reg_clk`` rising edge E at which each sets its bit:

- ``MAP_SENT``: ``READOUT`` falls, after the last word of a map was accepted.
  E is the first edge at which the register domain samples ``READOUT`` low
  after it sampled it high, that is, the edge at which a read of ``STATUS`` is
  performed that first returns ``READOUT`` clear.
- ``ERROR``: an error event (``SHORT``, ``LONG`` or ``NO_BUFFER``) whose
  ``ERRORS`` bit is not cleared in the same cycle. E is the edge at which the
  event sets, or keeps set, its ``ERRORS`` bit.
- ``FILL_DONE``: ``FILLING`` falls at the end of an LFSR fill. E is the edge
  after the one at which ``FILLING`` clears.

Latency, in ``reg_clk`` cycles (one ``reg_clk`` cycle is two ``core_clk``
cycles):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - latency
   * - the edge E that sets an enabled status bit
     - ``irq`` high
     - 1: ``irq`` rises after edge E + 1
   * - the edge W at which a write of 1 to ``IRQ_ENABLE`` is performed, with
       its status bit already set
     - ``irq`` high
     - 1: ``irq`` rises after edge W + 1
   * - the edge C at which a clearing write to ``IRQ_STATUS`` (or a write of
       0 to the bit's enable) is performed, with no other enabled bit set
     - ``irq`` low
     - 1: ``irq`` falls after edge C + 1
   * - ``rst_n`` low
     - ``irq`` low
     - none: at once, with ``reg_clk`` stopped

With a write performed as defined in AXI4-Lite, ``irq`` falls one ``reg_clk``
cycle after ``axi_bvalid`` rises for the clearing write. ``irq`` comes from a
register of the register domain, ANDed with the register domain's reset, which
is asserted at once by ``rst_n`` and released by two ``reg_clk`` edges, as the
handshake outputs are. ``rst_n`` clears both registers, and ``irq`` is low
from the assertion of ``rst_n``, and from power-up, until an enabled event
after the release. The reset itself records no event: ``IRQ_STATUS`` reads 0
after the release. ``bus_rst_n`` has no effect on ``irq`` or on the two
registers. ``irq`` changes only after a ``reg_clk`` edge or at the assertion
of ``rst_n``, and never glitches. The SoC takes it as an asynchronous level
and synchronizes it in its own clock domain.

Locking
~~~~~~~

The settings marked locked are locked from the ``START`` write until the
dwell's last pass has finished, and during a fill. While they are locked, a
write to them gets SLVERR and changes nothing. ``START`` gets SLVERR while a
dwell is active, while a start is pending, or during a fill. ``FILL`` gets
SLVERR while the settings are locked. A write with both ``START`` and ``FILL``
set gets SLVERR and does neither. A write of 0 to ``CONTROL`` is OKAY and
does nothing.

Requests that meet on one address or resource
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write and a read of one register performed in the same ``reg_clk``
       cycle
     - the read returns the value from before the write
   * - a counter or ``ERRORS`` bit cleared in the cycle in which its event
       occurs
     - an event of a chip or marker whose pin cycle ends at ``core_clk`` edge
       e reaches its counter or ``ERRORS`` bit at the first ``reg_clk`` edge
       that comes two or more ``core_clk`` edges after e; a clear performed at
       that edge wins, and the event is neither counted nor flagged
   * - a write to a dwell setting during a dwell
     - refused with SLVERR; the running dwell uses the settings it started
       with
   * - ``START`` while the previous map is still being sent
     - OKAY; the new dwell starts at the marker given in the specification
       (Chip input and periods)
   * - the next dwell against the map readout
     - the next dwell's first LTA write comes after the previous map's last word,
       so the readout never sees a new sum
   * - a chip buffer against its reads
     - an accepted period's buffer takes no chips until the last read of its
       processing; a period with no free buffer is dropped
   * - write address and write data arriving in different cycles
     - the write is performed once both are held, in order
   * - AXI write and read to different registers
     - independent; their order is free
   * - an ``IRQ_STATUS`` event in the cycle of a write of 1 to its bit
       (interrupt ECO build)
     - the event wins: the bit stays set, and ``irq`` stays high if the bit is
       enabled, so no event is lost
   * - an error event in the cycle of a write of 1 to its ``ERRORS`` bit
       (interrupt ECO build)
     - the ``ERRORS`` clear wins, so that bit stays clear and the event does
       not set ``ERROR``. An error event of another, uncleared bit in the same
       cycle still sets ``ERROR``
   * - ``IRQ_ENABLE`` written in the cycle of an event (interrupt ECO build)
     - the status bit is set and the new enable takes effect at the same edge:
       ``irq`` rises one cycle later if the new enable bit is 1, and not if it
       is 0
   * - any access in the first ``reg_clk`` cycle after the reset's release
       (interrupt ECO build)
     - performed as at any other time: a read of ``IRQ_STATUS`` or
       ``IRQ_ENABLE`` returns 0 with OKAY, a write is performed with OKAY,
       and ``irq`` is low

Ports of the partition
----------------------

``corr_slice`` has one master and eight instances. Every input is captured in
a flop at its pin and every output leaves from a flop. All pins are on the
north edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``slice_id``
     - in
     - 3
     - partition index, tied at the top
   * - ``chip_valid``, ``chip_first``, ``chip_data``, ``chip_buffer``
     - in
     - 1, 1, 16, 1
     - chip broadcast with the buffer to write
   * - ``pass_start``
     - in
     - 1
     - start of a hypothesis pass
   * - ``pass_hypothesis``
     - in
     - 3
     - ``h``
   * - ``pass_shift``
     - in
     - 10
     - integer shift ``d``
   * - ``pass_coeff``
     - in
     - 32
     - ``{a3, a2, a1, a0}``
   * - ``pass_cos``, ``pass_sin``
     - in
     - 12, 12
     - phasor
   * - ``pass_buffer``
     - in
     - 1
     - chip buffer to read
   * - ``pass_first``
     - in
     - 1
     - first accepted period of the dwell: overwrite the LTA
   * - ``code_block``
     - in
     - 16
     - code chips ``c[16b]`` to ``c[16b + 15]`` of the current lane cycle, bit
       ``i`` is chip ``16b + i``
   * - ``map_request``, ``map_address``
     - in
     - 1, 9
     - map read request, address ``{h, k}``
   * - ``map_valid``, ``map_data``
     - out
     - 1, 50
     - map read response, bits 49:0 of the map word
   * - ``pass_done``
     - out
     - 1
     - one cycle high when the last LTA write of a pass has landed
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

The cycle-level contract between the top and the partition is in the
specification (Timing contract between top and partition).
