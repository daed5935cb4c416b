dingo-cpr interface
===================

The block has a core clock domain with the equalizer input and the
demapper output, and an AXI4-Lite register file on its own clock. The
function behind the ports is given in the dingo-cpr specification. Edges
below are rising edges of ``clk`` unless they are called AXI edges; every
AXI edge is also an edge of ``clk``.

Top ports
---------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads
10 fF. Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget (func)
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     - 
     - 
     - register-file clock, 562.5 MHz, from the source of ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - 
     - register-file reset, active low
   * - ``eq_valid``
     - in
     - 1
     - ``core_clk``
     - 400 ps
     - the word is a burst word
   * - ``eq_start``
     - in
     - 1
     - ``core_clk``
     - 400 ps
     - first word of a burst
   * - ``eq_end``
     - in
     - 1
     - ``core_clk``
     - 400 ps
     - last word of a burst
   * - ``eq_i``, ``eq_q``
     - in
     - 64 each
     - ``core_clk``
     - 400 ps
     - eight symbols, symbol j in bits [8j+7:8j]
   * - ``dm_valid``
     - out
     - 1
     - ``core_clk``
     - 578 ps
     - a burst word
   * - ``dm_start``
     - out
     - 1
     - ``core_clk``
     - 578 ps
     - first word of a burst
   * - ``dm_end``
     - out
     - 1
     - ``core_clk``
     - 578 ps
     - last word of a burst
   * - ``dm_abort``
     - out
     - 1
     - ``core_clk``
     - 578 ps
     - with ``dm_end``: the burst was cut by an input fault
   * - ``dm_i``, ``dm_q``
     - out
     - 48 each
     - ``core_clk``
     - 578 ps
     - eight symbols, symbol j in bits [6j+5:6j]
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``
     - in, out, in
     - 
     - ``axi_clk``
     - 889 ps
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - 
     - ``axi_clk``
     - 889 ps
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - 
     - ``axi_clk``
     - 889 ps
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[7:0]``
     - in, out, in
     - 
     - ``axi_clk``
     - 889 ps
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - 
     - ``axi_clk``
     - 889 ps
     - read data
   * - ``scan_en``
     - in
     - 1
     - 
     - 45% (func), 40% (shift)
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - 
     - 45% in, 65% out (func); 40% (shift)
     - scan chains, chain 0 on ``axi_clk``

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``bc_valid``, ``bc_start``, ``bc_end``
     - in
     - 1 each
     - word valid, window segment start and end
   * - ``bc_flush``
     - in
     - 1
     - clears the tile's control state and opens its clock gates
   * - ``bc_i``, ``bc_q``
     - in
     - 64 each
     - eight symbols, as ``eq_i`` and ``eq_q``
   * - ``bc_phase``
     - in
     - 96
     - eight 12-bit phases, symbol j in bits [12j+11:12j]
   * - ``tile_index``
     - in
     - 4
     - strap, tied at the top
   * - ``tr_metric``
     - out
     - 72
     - eight 9-bit metrics, symbol j in bits [9j+8:9j]
   * - ``tr_i``, ``tr_q``
     - out
     - 48 each
     - eight rotated symbols, symbol j in bits [6j+5:6j]
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The outputs for the word that the tile's input register loads at edge c
are in its output register after edge c + 8. Both sides of every tile port
are registered. Tile k of the top has ``tile_index`` = k; tiles 0 to N/2 - 1
form the north row and N/2 to N - 1 the south row, column by column.

Equalizer input
---------------

The equalizer offers a word in every cycle, and the block never pushes
back. A word with ``eq_valid`` low is idle. The burst rules, and what
happens to a burst that breaks them, are in the specification (Bursts).
While the core is in reset the port is not read.

Demapper output
---------------

The demapper receives each burst 273 cycles after it entered, word for
word, with ``dm_valid`` high on every word, ``dm_start`` on the first and
``dm_end`` on the last. A cut burst ends early with ``dm_end`` and
``dm_abort`` together. While ``dm_valid`` is low, every other ``dm_*``
output is zero, and so are all of them while the core is in reset.

AXI4-Lite slave
---------------

Addresses are byte addresses, and bits [1:0] are ignored. Every response
is OKAY (0) for a mapped address and SLVERR (2) for an unmapped one; an
unmapped read returns 0, and an unmapped write or a write to a read-only
register changes nothing.

- Write: ``axi_awready`` is high while no write address is held, no
  response is pending and the register file is out of reset, and
  ``axi_wready`` likewise for the write data. Both depend on registers
  alone, because the port budgets leave no time for a path from a valid to
  a ready. An address or data beat that comes alone is held until the other
  arrives. The write is performed at the AXI edge of the later of the two
  handshakes, or of both when they come together, with byte lanes by
  ``axi_wstrb``. ``axi_bvalid`` is high from that edge until an edge that
  samples ``axi_bready`` high.
- Read: ``axi_arready`` is high while no read data is pending and the
  register file is out of reset. At the AXI edge of the address handshake,
  the read data is taken from the register as it is just before that edge,
  and ``axi_rvalid`` is high from that edge until an edge that samples
  ``axi_rready`` high.

Let a0 be the first AXI edge that samples ``axi_rst_n`` low, and a1 the
first that samples it high again. No transfer is accepted at AXI edges
a0 + 2 to a1 + 1, and ``axi_bvalid`` and ``axi_rvalid`` are low after edge
a0 + 2. The ready outputs are low until edge a1 + 1, and a transfer is
accepted from AXI edge a1 + 2 on.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: new bursts are taken; [1] ``BYPASS``: the estimator
       uses ``FIXED_FREQ``
   * - 0x04
     - ``FIXED_FREQ``
     - RW
     - 0
     - [19:0] frequency F in 2^-20 turn per symbol, two's complement;
       under ``BYPASS`` it must lie within 1,500 units below and 1,700
       above the burst's true frequency on clean bursts of 18 words or
       more with random payload data; a window whose payload points all
       lie in one of the two sets of the specification (Cycle budget and
       capture range), as with a repeated point or in about 3 of 100,000
       17-word bursts of random data, can leave decisions wrong at any
       error, zero included
   * - 0x08
     - ``CLEAR``
     - W
     - 
     - a 1 clears [0] ``BURSTS_IN``, [1] ``BURSTS_OUT``, [2] ``DROPPED``,
       [3] ``ABORTED``, [4] ``SLIPS`` (release 1.4); reads 0
   * - 0x0C
     - ``STATUS``
     - R
     - 
     - [0] the core is in reset: 1 for a read whose address handshake is at
       an AXI edge from r0 + 2 to r1 + 1 (specification, Resets)
   * - 0x10 to 0x2C
     - ``PREAMBLE0`` to ``PREAMBLE7``
     - RW
     - 0
     - preamble pattern bits 32i to 32i + 31
   * - 0x30
     - ``BURSTS_IN``
     - R
     - 0
     - burst attempts taken
   * - 0x34
     - ``BURSTS_OUT``
     - R
     - 0
     - bursts delivered whole
   * - 0x38
     - ``DROPPED``
     - R
     - 0
     - bursts dropped whole
   * - 0x3C
     - ``ABORTED``
     - R
     - 0
     - bursts cut after their head had left
   * - 0x40
     - ``LAST_FREQ``
     - R
     - 0
     - [19:0] F of the last estimate
   * - 0x44
     - ``LAST_PHASE``
     - R
     - 0
     - [19:0] theta, [21:20] q0 of the last estimate
   * - 0x48
     - ``SLIPS`` (release 1.4)
     - R
     - 0
     - quarter-turn steps that the unwrap has taken on payload symbols
       since the core reset or the last clear, those that track a phase
       drift included, so an upper bound on the cycle slips (specification,
       Slip counter)

Bits outside the fields read 0, and writes to them are ignored.

Release 1.4 adds ``SLIPS`` at 0x48 and bit 4 of ``CLEAR``, by a
functional ECO on release 1.3's routed top; in release 1.3 0x48 is
unmapped. Addresses from 0x4C on are unmapped in both (SLVERR, reads 0).
A write to 0x48 is answered OKAY and changes nothing, as for every
read-only register.

The counters are 32 bits, count in ``core_clk`` and wrap. ``CTRL``,
``FIXED_FREQ`` and ``PREAMBLE*`` are register-file registers; the core
latches them when a burst opens. The counters, ``STATUS`` and the estimate
registers are core registers, reset by the core reset, and the register
file reads them over the synchronous path. ``LAST_FREQ`` and ``LAST_PHASE``
change together at core edge k_s + 211, or k_s + 60 with ``CTRL.BYPASS``,
where k_s samples the burst's ``eq_start``. A read whose address handshake
is at edge k_s + 212 (k_s + 61) or later returns the new values, and one at
edge k_s + 211 (k_s + 60) the old ones. A burst dropped at an age of 209
(58) or less writes neither (specification, Bursts).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI write and read of one address at one AXI edge
     - the read returns the value before the write
   * - ``CLEAR`` written at AXI edge E
     - the named counters read 0 after core edge E + 1; an event counted
       at edge E is cleared with them
   * - a counter clear meeting an increment at core edge E + 1
     - the counter reads 1: the clear acts first and the event is counted
   * - ``CLEAR`` bit 4 meeting steps at core edge E + 1 (release 1.4)
     - ``SLIPS`` reads the number of steps added at that edge (0 to 8):
       the clear acts first and the steps are counted
   * - a read of ``SLIPS`` after a word leaves (release 1.4)
     - a word loaded into the output register at core edge d has its steps
       in ``SLIPS`` after edge d; a read whose address handshake is at an
       AXI edge d + 1 or later returns them, and one at edge d does not
       (K = 1, specification, Slip counter)
   * - ``CLEAR`` written during a core reset
     - no effect after the reset, since the counters are 0
   * - a read whose address handshake is at an AXI edge from r0 + 2 to
       r1 + 1 (a core reset)
     - counters (``SLIPS`` included) and estimate registers read 0,
       ``STATUS`` reads 1, the register-file registers read their contents
   * - a register write during a burst
     - no effect on that burst, which uses the values latched when it opened;
       the next burst takes the new ones
   * - a register write at the edge that samples ``eq_start``
     - a burst whose ``eq_start`` is sampled at edge k_s takes the register
       values as they are after edge k_s, so a write performed at that AXI
       edge or earlier counts
   * - ``CTRL.ENABLE`` cleared during a burst
     - the burst continues; no new burst is taken
   * - a burst that breaks the rules
     - dropped whole or cut, as the specification's Bursts section gives;
       never a change to the burst ahead
   * - core reset alone, mid-burst
     - the bursts in flight never leave; the register file is unchanged
   * - AXI reset alone, mid-burst
     - the burst continues on its latched parameters; the counters keep
       counting (``SLIPS`` too, from release 1.4); ``CTRL.ENABLE`` is 0
       afterwards, so no new burst is taken until it is written
   * - an AXI access in the first cycle after its reset
     - not accepted before AXI edge a1 + 2
   * - ``eq_start`` in the first cycles after core reset
     - taken from edge r1 + 1 on (specification, Resets)
