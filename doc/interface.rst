Connection state engine interface
==================================

The engine ``cse`` keeps a 128-bit transport context for each of 2,048
connections. Every event that enters on one of the three event streams
updates the context of its connection and produces exactly one 96-bit
action on one of the two action streams. This document gives what is seen
at the ports and registers of the engine and of its update tile
``cse_tile``, fully enough to verify both from it. The structure behind the
ports is in the *Connection state engine plan*.

All streams use the usual valid/ready rule: a transfer happens on a rising
edge of ``clk`` where ``valid`` and ``ready`` are both high. A source must
hold ``valid`` and its data until the transfer. ``ready`` may depend on
nothing but registers.


Ports of the engine
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1.0 GHz (800 MHz during scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, synchronised inside
   * - ``rx_evt_valid``, ``rx_evt_ready``, ``rx_evt_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - north
     - receive header events
   * - ``ack_evt_valid``, ``ack_evt_ready``, ``ack_evt_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - north
     - ACK, NAK and timer expiry events
   * - ``tx_evt_valid``, ``tx_evt_ready``, ``tx_evt_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - north
     - transmit doorbell events
   * - ``act0_valid``, ``act0_ready``, ``act0_data``
     - out, in, out
     - 1, 1, 96
     - ``clk``
     - south
     - actions of tiles 0 to 3
   * - ``act1_valid``, ``act1_ready``, ``act1_data``
     - out, in, out
     - 1, 1, 96
     - ``clk``
     - south
     - actions of tiles 4 to 7
   * - ``apb_pclk``
     - in
     - 1
     -
     - west
     - configuration clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - west
     - configuration reset, active low, synchronised inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - west
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - west
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - ``apb_pclk``
     - west
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_pclk``
     - west
     - transfer end and error
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - high in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - high during scan shift
   * - ``scan_phase``
     - in
     - 2
     - ``clk``
     - north, beside ``clk``
     - Gray-coded shift phase, changes every 1.25 ns during shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32 each
     - ``clk`` phase of the chain
     - south
     - scan chains, four per tile; chain 4t+j ends in tile t

A scan chain runs only in test mode. Until the chains are stitched after
synthesis, ``scan_out`` is driven low.

In test mode (``test_mode`` high) the APB registers are clocked by ``clk``,
and ``apb_pclk`` is ignored. The APB ports are then sampled and driven at
the rising edges of ``clk``, and with ``scan_en`` low the registers,
transfers and wait states behave as in functional mode. Because
``test_mode`` is static, it is changed only while ``rst_n`` and
``apb_presetn`` are both low.


Field layouts
-------------

Bit numbers are within the 128-bit event word, the 128-bit context and
the 96-bit action. All PSN arithmetic is modulo 2^24 and all time
arithmetic modulo 2^16. Reserved event bits are ignored, and reserved
action bits are driven low.

Event
~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [10:0]
     - ``conn_id``
     - connection
   * - [12:11]
     - ``kind``
     - on the ACK stream: 0 ACK, 1 NAK, 2 timer expiry, 3 reserved (treated as ACK); ignored on the other streams
   * - [15:13]
     - reserved
     -
   * - [39:16]
     - ``psn``
     - packet sequence number: received PSN (rx), last acknowledged PSN (ACK), expected PSN at the peer (NAK); unused for timer and doorbell
   * - [55:40]
     - ``count``
     - doorbell: packets posted; unused elsewhere
   * - [71:56]
     - ``now``
     - current time in timer ticks, supplied by the source
   * - [99:72]
     - ``tag``
     - opaque, copied into the action
   * - [127:100]
     - reserved
     -

The bucket of an event is ``conn_id[7:0]`` and the context address in the
owning tile is ``conn_id[10:3]``.

Context
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value after the clear
     - meaning
   * - [23:0]
     - ``rx_epsn``
     - 0
     - next expected receive PSN
   * - [47:24]
     - ``rx_bitmap``
     - 0
     - bit i set: PSN ``rx_epsn + 1 + i`` was received out of order
   * - [71:48]
     - ``tx_una``
     - 0
     - oldest unacknowledged send PSN
   * - [95:72]
     - ``tx_nxt``
     - 0
     - next send PSN
   * - [107:96]
     - ``rate``
     - 0xFFF
     - current send rate
   * - [123:108]
     - ``rto_deadline``
     - 0
     - time at which the retransmit timer expires
   * - [126:124]
     - ``retries``
     - 0
     - retransmissions since the last forward ACK
   * - [127]
     - ``armed``
     - 0
     - retransmit timer running

Action
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [10:0]
     - ``conn_id``
     - the event's connection
   * - [14:11]
     - ``code``
     - see the action codes below
   * - [15]
     - reserved
     -
   * - [39:16]
     - ``psn``
     - depends on the code
   * - [55:40]
     - ``count``
     - depends on the code
   * - [67:56]
     - ``rate``
     - the context's rate after the update, limited to ``RATE_MAX``
   * - [95:68]
     - ``tag``
     - the event's tag

Action codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - ``RX_ACK``
     - in-order receive; ``psn`` is the cumulative acknowledged PSN
   * - 2
     - ``RX_SACK``
     - out-of-order receive inside the bitmap window
   * - 3
     - ``RX_DUP``
     - duplicate receive
   * - 4
     - ``RX_NAK``
     - receive beyond the bitmap window
   * - 5
     - ``TX_ACKED``
     - ACK moved ``tx_una`` forward
   * - 6
     - ``TX_STALE``
     - ACK or NAK outside the send window, or a NAK after the retry limit was reached
   * - 7
     - ``TX_RETRANSMIT``
     - NAK or timer expiry, go back to ``psn``
   * - 8
     - ``TX_TIMER_IDLE``
     - timer event before the deadline, or with the timer stopped
   * - 9
     - ``TX_ERROR``
     - retry limit reached
   * - 10
     - ``TX_SEND``
     - doorbell, send ``count`` packets from ``psn``
   * - 11
     - ``TX_BLOCKED``
     - doorbell with the send window full

Codes 0 and 12 to 15 are never produced.


Event processing
----------------

An event reads the newest context of its connection, computes the new
context and one action from the context, the event and the configuration,
and writes the new context back. The rules below define both outputs. A
field not named under a case keeps its value. In the formulas ``E`` is the
event, ``C`` the context before and ``C'`` after the event, and ``cfg`` the
configuration registers of the APB map. ``d(a, b)`` is ``(a - b) mod 2^24``
and a PSN distance counts as negative when it is 2^23 or more.
``after(t, u)`` is true when ``(t - u) mod 2^16`` is below 2^15.

Receive header (rx stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``k = d(E.psn, C.rx_epsn)``.

* ``k = 0``: let ``n`` be the number of consecutive ones in ``C.rx_bitmap``
  from bit 0. ``C'.rx_epsn = C.rx_epsn + 1 + n`` and ``C'.rx_bitmap =
  C.rx_bitmap >> (1 + n)``. Action ``RX_ACK`` with ``psn = C'.rx_epsn - 1``
  and ``count = 1 + n``.
* ``1 <= k <= 24``: bit ``k - 1`` of ``rx_bitmap`` is set. Action
  ``RX_SACK`` with ``psn = C.rx_epsn`` and ``count = k``.
* ``k >= 2^23``: no change. Action ``RX_DUP`` with ``psn = C.rx_epsn - 1``
  and ``count = 0``.
* otherwise: no change. Action ``RX_NAK`` with ``psn = C.rx_epsn`` and
  ``count = 0``.

ACK (ack stream, kind 0 or 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``a = E.psn + 1``, ``f = d(a, C.tx_una)`` and ``w = d(C.tx_nxt,
C.tx_una)``.

* ``1 <= f <= w``: ``C'.tx_una = a``, ``retries = 0``, ``rate =
  min(C.rate + cfg.RATE_AI, cfg.RATE_MAX)``. If ``a = C.tx_nxt`` the timer
  stops (``armed = 0``), otherwise ``armed = 1`` and ``rto_deadline =
  E.now + cfg.RTO``. Action ``TX_ACKED`` with ``psn = a`` and ``count = f``
  (low 16 bits).
* otherwise: no change. Action ``TX_STALE`` with ``psn = C.tx_una`` and
  ``count = 0``.

NAK (ack stream, kind 1)
~~~~~~~~~~~~~~~~~~~~~~~~

Let ``f = d(E.psn, C.tx_una)`` and ``w = d(C.tx_nxt, C.tx_una)``.

* ``f <= w`` and ``C.retries < cfg.RETRY_MAX``: ``C'.tx_una = E.psn``,
  ``retries = C.retries + 1``, ``rate = max(C.rate >> 1, cfg.RATE_MIN)``,
  ``armed = 1``, ``rto_deadline = E.now + cfg.RTO``. Action
  ``TX_RETRANSMIT`` with ``psn = E.psn`` and ``count = d(C.tx_nxt, E.psn)``.
* ``f <= w`` and ``C.retries >= cfg.RETRY_MAX``: ``armed = 0``. Action
  ``TX_ERROR`` with ``psn = C.tx_una`` and ``count = 0``.
* otherwise: no change. Action ``TX_STALE`` with ``psn = C.tx_una`` and
  ``count = 0``.

Timer expiry (ack stream, kind 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``C.armed = 1`` and ``after(E.now, C.rto_deadline)`` and ``C.retries <
  cfg.RETRY_MAX``: ``retries = C.retries + 1``, ``rate = cfg.RATE_MIN``,
  ``rto_deadline = E.now + (cfg.RTO << C'.retries)`` (16 bits), ``armed``
  stays 1. Action ``TX_RETRANSMIT`` with ``psn = C.tx_una`` and ``count =
  d(C.tx_nxt, C.tx_una)``.
* ``C.armed = 1`` and ``after(E.now, C.rto_deadline)`` and ``C.retries >=
  cfg.RETRY_MAX``: ``armed = 0``. Action ``TX_ERROR`` with ``psn =
  C.tx_una`` and ``count = 0``.
* otherwise: no change. Action ``TX_TIMER_IDLE`` with ``psn = C.tx_una``
  and ``count = 0``.

Doorbell (tx stream)
~~~~~~~~~~~~~~~~~~~~

Let ``w = d(C.tx_nxt, C.tx_una)``, all 24 bits, and ``room = cfg.WINDOW - w``
when ``w < cfg.WINDOW``, else 0. Let ``n = min(E.count, room)``.

* ``n > 0``: ``C'.tx_nxt = C.tx_nxt + n``. If ``C.armed = 0`` then ``armed
  = 1`` and ``rto_deadline = E.now + cfg.RTO``. Action ``TX_SEND`` with
  ``psn = C.tx_nxt`` and ``count = n``.
* ``n = 0``: no change. Action ``TX_BLOCKED`` with ``psn = C.tx_nxt`` and
  ``count = 0``.

In every action ``rate = min(C'.rate, cfg.RATE_MAX)``, ``conn_id =
E.conn_id`` and ``tag = E.tag``.


Order and throughput
--------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two events of one connection on one stream
     - processed in arrival order, and their actions leave in that order
   * - two events of one connection on different streams
     - processed in the order in which the crossbar grants them, which is free; the actions leave in processing order
   * - events of different connections
     - order free, on any stream
   * - events of one connection while its bucket migrates
     - as above; events of the two buckets of a migration wait in the engine and are processed by the new owner after the contexts have moved
   * - actions of one connection across a migration
     - the first action from the new tile is presented only after the last action from the old tile was accepted
   * - two actions on one action stream
     - order free between connections
   * - a migration command while another runs
     - refused, ``apb_pslverr`` high and ``MIG_STATUS.refused`` set; the running migration goes on. A command is refused until the running migration's ``done`` is set, and one written after a read of ``MIG_STATUS`` that shows busy 0 is accepted
   * - a migration command whose target already owns the bucket
     - accepted, nothing moves, done at once

The engine accepts one event per cycle on each stream while its hold
queues and the tiles' input FIFOs have room. A tile processes at most one
event every two cycles, and each action stream accepts at most one action
per cycle, so the engine sustains two events per cycle when each
stream's consecutive events go to the eight tiles in turn and both action
streams are ready. With connections drawn at random it carries about
1,910 to 1,950 events per 1,000 cycles with all three streams at full
rate, and 1,770 to 1,790 with two, because a stream's look-up register
waits for its own tile. Latency
from an event transfer to its action at the south pins, with no other
traffic, is given in the plan.

Each tile grants its sources (the three streams and the migration
controller) in round-robin order. When several streams keep offering
events for one tile, each of them is therefore granted at least once in
every four grants of that tile, and over a long run the streams share the
tile equally. Within one action stream the four tiles are served the same
way.


Configuration and status registers
----------------------------------

The APB slave answers every transfer after one wait state, and after more
where stated; every register is 32 bits wide. Unused bits read 0 and ignore writes. An address not in
the table reads 0 and completes without error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0C5E0100
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] ``core_ready``: the core is out of reset, the banks are clear and the configuration has been copied; [1] ``mig_busy``
   * - 0x010
     - ``RTO``
     - RW
     - 0x0100
     - [15:0] retransmit timeout in ticks
   * - 0x014
     - ``RATE_AI``
     - RW
     - 0x010
     - [11:0] additive rate increase per forward ACK
   * - 0x018
     - ``RATE_MIN``
     - RW
     - 0x010
     - [11:0] lowest rate
   * - 0x01C
     - ``RATE_MAX``
     - RW
     - 0xFFF
     - [11:0] highest rate
   * - 0x020
     - ``RETRY_MAX``
     - RW
     - 7
     - [2:0] retransmissions allowed before ``TX_ERROR``
   * - 0x024
     - ``WINDOW``
     - RW
     - 0x0400
     - [15:0] send window in packets
   * - 0x040
     - ``MIG_CMD``
     - WO
     -
     - [7:0] bucket, [10:8] target tile; a write starts a migration (wait states until the core answers)
   * - 0x044
     - ``MIG_STATUS``
     - RO, W1C
     - 0
     - [0] ``busy``, [1] ``done`` (sticky), [2] ``refused`` (sticky); writing 1 to bit 1 or 2 clears it. A done that arrives in the cycle of a write that clears it stays set
   * - 0x400 + 4b
     - ``OWNER[b]``
     - RO
     - ``b[2:0]``
     - [2:0] tile that owns bucket b (wait states until the core answers). During a migration it reads the old owner until the steering entries flip and the new one after

A read of ``MIG_CMD`` returns 0, and a write to a read-only register
(``ID``, ``STATUS``, ``OWNER[b]``) is ignored. Both complete after one
wait state without error.

Configuration registers live in the APB domain. After every write to one
of them, and after either domain leaves reset, the APB side copies the
whole configuration to the core side by a request/acknowledge handshake,
and the core side keeps it in shadow registers that feed the tiles. A
write is seen by the tiles within about 10 ``apb_pclk`` cycles. Events
already in the engine may use the old or the new value. An event uses one
copy of the configuration, the old or the new one, for all of its
fields.

``MIG_CMD`` and ``OWNER[b]`` reach core-side logic. While ``STATUS.core_ready``
reads 0 they complete at once with ``apb_pslverr`` high and have no effect
(an ``OWNER`` read returns 0). Otherwise the transfer is stretched until
the core answers, which takes a few ``apb_pclk`` cycles. A refused
command also completes with ``apb_pslverr`` high. ``MIG_STATUS.busy`` is
set from the accepted command until the contexts have moved, the
steering entries are flipped and every event that waited for the
migration has been granted to its new tile. ``done`` is then set.

A bucket b moves to tile t by swapping it with the bucket of the same class
(``b[7:3]``) that tile t owns. That partner bucket moves to b's old tile.
The steering table always gives each tile exactly one bucket of each
class.


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what keeps its state
     - when the ports accept again
   * - ``rst_n`` low for two ``clk`` cycles or more (stretched to 16 or more cycles inside)
     - every event and action in the engine, the steering table (back to tile ``b[2:0]``), a running migration, every context (cleared to the values above) and the core-side configuration
     - the APB registers, which are copied to the core again
     - ``*_evt_ready`` rises once every bank is clear and the configuration has been copied. With ``rst_n`` released just after a ``clk`` edge, the streams first accept an event at the 282nd ``clk`` edge after that release. ``act*_valid`` stays low until then
   * - ``apb_presetn`` low
     - the APB registers (back to reset values), which are then copied to the core; ``MIG_STATUS`` sticky bits; an APB transfer in progress
     - every context, event, action, the steering table and a running migration
     - APB: a transfer may start in any cycle. One that starts before the reset has ended inside the slave, or in the first cycles after it, is stretched by wait states until the reset has ended and the core has finished any command that the reset cut short, and is then performed. At 100 MHz a transfer that starts in the first cycle after a one-cycle reset has eight wait states. A ``MIG_CMD`` whose transfer the reset cuts short may still take effect, and ``MIG_STATUS.busy`` and ``OWNER`` show whether it did from the first transfer after the reset. The event streams keep running

An access in the first cycle after a reset ends is legal. An event offered
with ``*_evt_ready`` low simply waits. ``act0_ready`` and ``act1_ready``
may be low for any time, and the engine then stops accepting events once
its queues are full.


Update tile interface
---------------------

``cse_tile`` has one clock port, ``clk``, and every input is sampled and
every output driven by a register at its edge, except ``bank_rdata``,
which goes straight into a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, the tile's shift phase clock in shift mode
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous core reset, active low
   * - ``in_valid``
     - in
     - 1
     - north
     - an operation enters the input FIFO (only with a credit)
   * - ``in_op``
     - in
     - 3
     - north
     - 0 rx event, 1 ack event, 2 doorbell, 4 context read, 5 context write; 3, 6 and 7 are never sent
   * - ``in_addr``
     - in
     - 8
     - north
     - context address of a maintenance operation
   * - ``in_data``
     - in
     - 128
     - north
     - event word, or the context of a context write
   * - ``in_credit``
     - out
     - 1
     - north
     - one-cycle pulse: an input FIFO entry was freed
   * - ``clear_done``
     - out
     - 1
     - north
     - the bank has been cleared since the last reset
   * - ``drain_req``, ``drain_ack``
     - in, out
     - 1 each
     - north
     - drain handshake
   * - ``cfg_rto``, ``cfg_rate_ai``, ``cfg_rate_min``, ``cfg_rate_max``, ``cfg_retry_max``, ``cfg_window``
     - in
     - 16, 12, 12, 12, 3, 16
     - north
     - configuration shadows
   * - ``copy_valid``, ``copy_data``
     - out
     - 1, 64
     - north
     - context read return: bits [63:0] in the first beat, [127:64] in the next cycle. ``copy_valid`` is high in both beats
   * - ``act_valid``, ``act_data``
     - out
     - 1, 96
     - south
     - action to the merge (only with a credit)
   * - ``act_credit``
     - in
     - 1
     - south
     - one-cycle pulse: an action of this tile was accepted at the engine's output
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - scan
   * - ``bank_ce``, ``bank_we``, ``bank_addr``, ``bank_wdata``
     - out
     - 1, 1, 8, 128
     - east
     - bank port, from registers
   * - ``bank_rdata``
     - in
     - 128
     - east
     - bank read data

Input credits
   After reset the tile holds its credits until its bank is clear, then
   returns four credits, one per cycle. The sender starts with none and
   may send one operation per credit. Every FIFO pop returns one credit.

Action credits
   The tile may have four actions outstanding. It starts with four credits
   after reset, and each ``act_credit`` pulse returns one.

Maintenance operations
   A context read (op 4) produces no action. It returns the newest
   context of ``in_addr`` on ``copy_valid``/``copy_data`` in two beats.
   The tile issues no further context read while the copy port is busy.
   A context write (op 5) replaces the context at ``in_addr`` by
   ``in_data`` and produces no action. Both are processed in FIFO order
   with events.

Drain
   ``drain_req`` is a level. When it rises, the tile takes the number of
   actions that it still owes for events that it has accepted: events in
   the FIFO and the pipeline, actions in its output register, and actions
   sent but not yet credited. It raises ``drain_ack`` once that many
   ``act_credit`` pulses have arrived, and holds it high until
   ``drain_req`` falls. An operation that enters the FIFO at the edge that
   first samples ``drain_req`` high is counted. ``drain_ack`` rises at the
   edge after the later of that edge and the edge that samples the last
   owed ``act_credit`` pulse. It can still rise at the edge that first
   samples ``drain_req`` low, and is low from the next edge. Work accepted
   after the request never delays the acknowledge.

Bank
   The bank is a 256 x 128 single-port SRAM (``fakeram_256x128``), read
   and written on the rising edge of its clock, which is the tile's clock.
   Read data appear after the edge at which ``bank_ce`` is high and
   ``bank_we`` low. Write data replace the word.
