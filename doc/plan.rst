Connection state engine plan
============================

The connection state engine ``cse`` holds the hot transport state of 2,048
RDMA connections and updates it once per event. Events arrive from the
packet parser on three 128-bit streams at the north edge (receive headers,
ACK/NAK and timer expiries, transmit doorbells). A steering table picks the
tile that owns the event's connection, and a credit-based crossbar delivers
the event to that tile. The tile reads the connection's 128-bit context from
its context bank, checks and updates it, writes it back and emits one 96-bit
action. Actions leave towards the DMA engine on two streams at the south
edge. Data therefore flows from north to south, and the configuration port
(APB, on its own clock) sits at the west end.

What is seen at the ports and registers, the field layouts, the event
rules, the order rules and the resets are given in *Connection state engine
interface*. This plan describes how the engine is built to meet that
interface, together with its floorplan, clocks, test structure and budgets.
It targets ASAP7 at 1.0 GHz, timed at SS (0.63 V, 100 C) with 5% OCV and
with hold checked at FF as well.

The design has two levels. The update tile ``cse_tile`` is hardened once
and placed eight times (``u_tile0`` to ``u_tile7``). The top ``cse`` holds
the steering logic, the crossbar, the action merge, the migration
controller, the APB slave, the clock and test control, and the eight
context banks. Each bank is a 256 x 128 single-port SRAM (``fakeram_256x128``
behind the wrapper ``cse_ctx_ram``) placed in the top so that it abuts its
tile, which keeps the tile free of macros.

============  ===============  =========  ==========  =======  ==========
level         module           instances  own cells   flops    cell limit
============  ===============  =========  ==========  =======  ==========
top           ``cse``          1          31,676      9,967    32,000
tile          ``cse_tile``     8          14,016      3,860    48,000
context bank  ``cse_ctx_ram``  8, in top  macro
============  ===============  =========  ==========  =======  ==========

The cell counts come from the project's synthesis of each level with Yosys
at SS, before the plain flops are swapped for scan flops (the top with the
tiles and banks as black boxes; runs *Update tile through global placement*
and *Engine top through global placement*). They replace the earlier estimates of 16,000
cells for the top and 24,000 for a tile. Routed, the tile has 19,802 cells
with its port, clock and hold buffers. The top had about 40,000 after its
first clock tree and hold repair, an estimate from an unrouted run, so the
engine as placed comes to about 8 x 19,800 + 40,000 = 198,000 cells and
eight banks.

RTL freeze: the RTL of both levels is frozen as it stands at commit
``c093e68`` (the tile's RTL unchanged since ``1bd7675``). Both levels meet
the coverage and mutant bars in the continuous-integration function runs.
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit and in the run record that follows it.
One change has been made since: the APB slave registers every input before
any logic (commit ``a6e20f3``), for run O's capture-mode setup miss of
-565.0 ps from the APB address port into the read data register (record
Engine top, sixth pass). A second change (record *Engine top, eleventh
pass*) makes each crossbar request a registered one-hot tile mask and gives
the bucket bits of each hold queue entry a clock gate of their own. Its
reasons are run R's sign-off report, where the request and grant loop
missed setup by up to 82.5 ps at SS (record Engine top, ninth pass), the
global route of every placement trial of the tenth pass, where the loop
was the worst path with its 27 cells close together, and run S's clock tree
report, where the bucket bits were the top's latest registers (record
Engine top, tenth pass). A third change registers the two selects that
start the loop's remaining paths on the global route of the first top
run of that pass (run T): whether a stream's hold queue goes first, loaded
with the queue's occupancy and the hold as they stand after the edge, and
the migration controller's look-up of a command's bucket (owner, whether
it moves, the target's buckets and the partner), loaded with the table's
read in step 1 (record *Engine top, eleventh pass*). A fourth change
(commit ``a00fe9b``) loads each stream's head register with its bucket's
class and entry decoded one-hot beside the event, so that the owner table's
read for the look-up is an AND-OR on register outputs; its reason is run
V's sign-off report, whose worst setup family at SS ran from the head
register's bucket bits through the 5-to-32 class decode, about 480 ps of
a 1,007 ps path (record *Engine top, thirteenth pass*). A fifth change
(commit ``11d87fe``) keeps the class predecoded instead, bits 4:3 and 7:5
each one-hot (12 register bits a stream in place of 40), and the entry
binary as before, since with the full one-hot class and entry the global
route of the north band overflowed and cleared only by detours through
the channels between tiles (record *Engine top, thirteenth pass*). Every test of the
top's testbench gives the same outputs on every cycle as the RTL before
these changes, and the probed registers equal the signals they replace
(``make lockstep``).


Connection mapping
------------------

Every event carries an 11-bit ``conn_id``. Its low byte selects one of 256
buckets of eight connections, and the steering table holds a 3-bit owner
tile per bucket. Buckets are grouped into 32 classes of eight, and each
tile owns one bucket of each class.

===================================  ====================
item                                 taken from
===================================  ====================
bucket                               ``conn_id[7:0]``
class                                ``bucket[7:3]``
context address in the owning tile   ``conn_id[10:3]``
owner after reset                    tile ``bucket[2:0]``
===================================  ====================

The eight connections of bucket b sit at the addresses ``{i, b[7:3]}``
(i = 0 to 7) of its owner's bank. Because a class has one bucket per
tile, the 256 words of each bank are always in use and no two buckets of
one class share a tile.

Firmware moves bucket b to tile t by naming b and t. The hardware then
swaps b with the partner bucket p, which is the bucket of b's class that t
owns. The partner moves to b's old tile. Because the two buckets use the
same eight addresses, the swap exchanges the words at those addresses
between the two banks.

For example, bucket 0x0B (class 1) is owned by tile 3 after reset. Moving
it to tile 5 makes bucket 0x0D, the class-1 bucket of tile 5, its partner.
Connections 0x00B, 0x10B, ... 0x70B live at addresses 0x01, 0x21, ...
0xE1 of bank 3, and connections 0x00D to 0x70D at the same addresses of
bank 5. After the swap the steering table reads tile 5 for bucket 0x0B
and tile 3 for bucket 0x0D, and the sixteen words have changed banks.


Update tile
-----------

The tile runs each operation to completion in a fixed pipeline and starts
one operation every second cycle. Each operation gets one read slot and
one write slot of the single-port bank. An operation is an event
(receive header, ACK stream event, doorbell) or one of the two maintenance
operations that the migration controller uses (context read, context
write). Operations enter a four-entry input FIFO, one credit per entry,
which is written straight from the tile's input pins.

Pipeline
~~~~~~~~

A slot bit toggles every cycle from reset, and operations issue on the
edges where it is set. The table follows operation k, issued at edge I.
The next operation issues at I+2 at the earliest.

=====  ===================================================  ================
edge   operation k                                          bank
=====  ===================================================  ================
I      FIFO head popped into stage 0, ``in_credit``         write of k-3
       registered, bank port register loaded with the
       read (``conn_id[10:3]`` or ``in_addr``)
I+1    bank port register loaded with the write of k-2      read of k
I+2    read data captured in ``rdata_q``, the register      write of k-2
       right behind the pins; merge and first half of the
       update follow
I+3    first half registered; second half follows           read of k+1
I+4    new context into the result register R (its          write of k-1
       previous content moves into the hazard buffer's
       ring), action into the output FIFO, first copy beat
I+5    bank port register loaded with the write of k,       read of k+2
       second copy beat
I+6                                                         write of k
=====  ===================================================  ================

Seen from the bank, the edges after issue edges are read slots and the issue
edges themselves are write slots. Operation k is written at edge I+6, five
cycles after its read. Each issue slot brings a write slot of its own, and a
maintenance write does not delay an event's write. A context read uses its
read slot only. A context write reads nothing, and its read slot stays
idle. An event always writes back, even when its context is
unchanged.

The merge in the cycle after I+2 takes the newest of three sources: R,
which holds the result of operation k-1 (the event just ahead), a
matching entry of the hazard buffer's ring, and ``rdata_q``. The part of
the update that depends on the previous context of the same connection
therefore closes in two cycles, which is the issue interval.

Hazard buffer
~~~~~~~~~~~~~

The hazard buffer keeps the results that the bank may not yet show. Its
newest copy is the result register R. Each operation that writes loads
its result into R at I+4 and pushes the previous content of R into a ring
of ``HAZARD_DEPTH`` entries (address, context, valid), over the oldest
entry. A new result also drops all older copies of its address. At most
one copy of an address is then live, and the merge is a one-hot select between
R, one ring entry and ``rdata_q``. The select of each operation is
registered a cycle ahead, against the state that the buffer will have when
the operation merges. The merge cycle then holds only the AND-OR of the
contexts. Reset clears the valid bits.

The bank read of operation k at edge 2k+1 (taking I = 2k) sees the writes
made at edge 2k or earlier. Operation j is written at 2j+6, and the read of
k therefore misses the writes of k-1 and k-2 and sees k-3. A copy must
therefore live until the merge of the second operation after it, which ends
at edge 2j+7. Note that this is later than its own bank write at 2j+6,
because a read issued one slot before the write merges after it.

Results come at most once every two cycles. The copy of operation j moves
from R into the ring with the next result, at 2j+6 at the earliest, and a
ring of depth D overwrites it with the D-th push after that, at 2j+6+2D at
the earliest. That must be no earlier than 2j+8, after the last merge that
needs it. At each merge two copies must be live, one in R and one in the
ring. The least safe depth of the buffer is therefore 2, and a ring of a
single entry would do. Any ``HAZARD_DEPTH`` from 4 to 12 is therefore safe
with a wide margin. Idle slots and context reads push nothing and only
lengthen a copy's life. The pipeline model (see Protocol models) checks the
rule cycle by cycle.

Sizing
~~~~~~

With about 140 flops, an address comparator and its share of the merge
per ring entry, ``HAZARD_DEPTH`` moves the tile's size more than anything
else. It was to be set after the first synthesis to the value from 4 to 12
that brings the tile nearest 24,000 cells. Even at 12, the largest legal
depth, the first synthesis gives 14,016 cells (see the run record *Update
tile through global placement*). ``HAZARD_DEPTH`` is therefore 12, the
module's default, and the tile's estimate is corrected to about 14,000
cells. Nothing is added to reach the old figure. The tile is instantiated
with no parameter override.

Issue and throughput
~~~~~~~~~~~~~~~~~~~~

On an issue edge the tile pops the FIFO head when the bank has been
cleared, its four startup credits have gone out and the head can go:

* an event, when the output FIFO entries in use plus the events in flight
  are fewer than four,
* a context read, when the copy port is idle (no context read in flight
  and its second beat sent),
* a context write, always.

Otherwise the slot stays idle. Because of this condition the pipeline
itself does not stall, and the table above holds for all operations. The
output FIFO has four entries and sends an action (``act_valid``,
``act_data``, from registers) whenever it holds an action credit. The tile
starts with four action credits.

A tile accepts one event every two cycles, which is 500 events per 1,000
cycles and is reached when its actions are taken without delay. Because
four tiles share one action stream, the engine with all eight tiles busy
sustains two events per cycle, which is the rate of the two action
streams.

Maintenance operations and copy port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context read returns the merged (newest) context of ``in_addr`` on the
64-bit copy port in two beats, bits [63:0] at I+4 and bits [127:64] at
I+5, both taken from the last pipeline register. It produces no action
and leaves R and the hazard buffer alone. The port is busy from the issue
until the second beat, and the next context read can issue at I+6 at the
earliest. A context write replaces the
context at ``in_addr``, goes through the hazard buffer like an event and
produces no action. Both operations share the FIFO with events and are
ordered with them.

Drain
~~~~~

The tile keeps a count of the actions it owes, which goes up for every
event accepted into the input FIFO and down for each ``act_credit``
pulse. The count covers events in the FIFO and the pipeline, actions in
the output FIFO and actions sent but not yet credited. When ``drain_req``
(registered at the tile) rises, the tile copies the count into a drain
counter, which each later ``act_credit`` pulse decrements. ``drain_ack``
is driven high while ``drain_req`` is high and the counter is zero, and it
falls in the cycle after ``drain_req`` is seen low.

The merge returns each tile's credits in the order of its actions, and
the tile processes events in FIFO order. The first credits after the
request therefore belong to the events accepted before it, so the count is
exact, and work accepted after the request does not delay the
acknowledge.
Maintenance operations owe no action and are not counted.

Clear after reset
~~~~~~~~~~~~~~~~~

The tile registers its ``rst_n`` input once. After reset it writes the
clear context (``rate`` = 0xFFF, all other fields 0) to the 256 addresses,
one per cycle and with no reads. ``clear_done`` rises at the 258th edge
after the last edge that samples ``rst_n`` low, and the tile then returns
its four input credits, one per cycle. Until then the crossbar holds no credit for the tile, and nothing
can reach it.


Top
---

Ingress
~~~~~~~

Each event stream enters a ``cse_ingress`` at the north pins, a
three-entry buffer whose ready comes from a register. Ready is computed
from the occupancy and the cycle's push alone, not from the steering
stage's pop: the pop follows the crossbar's grant, and a ready that waited
for it made the longest path of the top (hold compare, arbiter, grant,
pop, ready; about 30 cells, record *Engine top through global
placement*). Ready stays high while the entries after the push, counted as
if nothing were popped, leave room for one more, so the third entry takes
the event that arrives while ready is still high, and one event per cycle
passes while steering keeps up. The streams are ready only while the engine is ready, which means
that every tile has raised ``clear_done`` and the core-side configuration
copy is valid (see APB slave).

Steering and hold queues
~~~~~~~~~~~~~~~~~~~~~~~~

``cse_steer`` keeps the 256 owner entries in flops, reset to
``bucket[2:0]``. Each stream has a head register, which takes the ingress
head, and a look-up register, which loads the head register's event
whenever it is free and reads the owner from the table as it loads. The look-up register is the stream's request to the crossbar, and it
waits there until it is granted.

During a migration two buckets are held. The hold starts at an edge H, and
from the cycle after H a look-up register that holds an event of either
bucket does not request. It moves into its stream's hold queue (four
entries) in that cycle, with its owner, if the queue has room. Otherwise it
waits, and only then does its stream stall. Events of other buckets keep
requesting and pass the held ones. A hold queue does not request while the
hold is active.

Whether the look-up register's event is held is kept in a register of its
own (``lookup_held``), so that the crossbar request starts from registers
and not from the bucket compare. The migration controller gives the hold
as it stands after the coming edge (``hold_active_next`` and the two
buckets), and the flag is loaded with the compare of the look-up
register's next event against it. The flag thus equals, in every cycle,
the compare of the look-up register against the hold, which is the rule
above; the hold still starts at H. After the release a non-empty hold queue requests first,
in order, and its stream's look-up register waits until the queue is
empty. The events of a connection thus keep their order on each stream.

A hold queue's oldest event waits in an output register, which is the
queue's request to the crossbar, so that the request starts from registers
and not from the read pointer's select of four entries. The output
register loads only while it is empty, from registered state, so the
grant ends at the occupancy and the output's valid bit: after a grant the
next event is presented one cycle later, and a queue drains one event
every two cycles. While the oldest event moves into the output register
its stream requests nothing, so no later event overtakes it.

The owner used for a grant must be the table's value after the last flip.
At the flip, each waiting event of the two buckets takes its new owner in
place, in the look-up registers and in the hold queues (entries and output
register), including an event that is loaded, pushed or moved in that very
cycle. This is the same as looking it
up again in the new table. Because the hold is released on the flip edge,
each event that leaves a hold queue goes to its bucket's new owner.

Crossbar and input credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

``cse_xbar`` has four sources (the three streams and the migration
controller) and eight tile outputs. A stream source carries a 128-bit
event. The migration source carries 128 data bits, the 8-bit address and
the operation, and the tile's input port and FIFO entry are that wide.
Each tile has a round-robin arbiter and a credit counter (0 to 4, zero
after reset, incremented by the tile's ``in_credit``) in the middle of the
north band. An arbiter grants at most one source per cycle, and only with
a credit.

Each source requests with a one-hot mask of its tile, zero for no request.
The migration controller's mask is a register, loaded on each change of
state with the tile of the state it enters. A stream's mask is the select
of two registers by registered state: each owner register of the steering
(the look-up register's and each hold queue output register's) has a
one-hot copy that loads with it. No arbiter thus decodes a tile number
between the request and the grant; the decode and the controller's choice
of source or target tile sat at the start of the top's longest path, the
request and grant loop (record *Engine top, eleventh pass*).

A grant loads the source's bus register in the centre and the tile's
one-hot select. The four source buses run along the band, and the select
is made at the tile into a port register (``cse_xbar_port``) in front of
the tile's pins, which also returns the tile's credit through a register.
The far tiles are about 270 um from the centre, and each direction gets one
full cycle.

A tile takes one operation every two cycles. Its four credits keep it busy
when a credit is usable again within 4 x 2 = 8 cycles of its grant.
The loop takes 6 or 7 cycles, depending on the tile's issue slot.

=========  ============================================================
edge       step
=========  ============================================================
0          grant: count decremented, bus register and select loaded
1          port register at the tile loaded
2          the tile writes its FIFO and counts the event as owed
3 or 4     pop in the next issue slot, ``in_credit`` register set
4 or 5     return register at the tile's port
5 or 6     central count incremented
6 or 7     a grant that uses the credit
=========  ============================================================

Action merge
~~~~~~~~~~~~

``cse_merge`` has two halves. Tiles 0 to 3 feed ``act0`` and tiles 4 to 7
feed ``act1``. Each tile writes its actions into its own four-entry queue
(``cse_merge_queue``), and a round-robin arbiter moves one queue head per
cycle into a two-entry output buffer whenever the buffer has a free entry.
The arbiter and the buffer's write side see only registers (the queue heads,
the arbiter's pointer and the buffer's valid bits), so ``act*_ready`` never
reaches a 96-bit load enable or select. The pins show the older entry
through a two-way select on a registered read pointer. An accepted action
moves the read pointer, clears its entry's valid bit and sets its tile's
credit register, and these flops and ``act*_valid`` are all that
``act*_ready`` drives.

With ``act*_ready`` high the buffer holds one action, and a new one enters
in each cycle in which one leaves, so the stream carries one action per
cycle. When ``act*_ready`` falls, the action picked in that cycle fills the
second entry and the arbiter waits. When it rises again, the first transfer
frees an entry a cycle before the arbiter can fill it, and the second entry
is shown meanwhile, so no cycle is lost at the pins. The tile sends
against its four action credits. A credit goes back to the tile
(``act_credit``) only when the action has been accepted at the pins, not
when it leaves the queue. Credits thus return in order per tile, and a
tile whose credits are all home has no action left in the engine. A tile
at full rate sends one action every two cycles, and this loop must also
close within eight cycles when the output is ready. It takes about five.

Latency
~~~~~~~

With no other traffic, an action is transferred 14 or 15 cycles after its
event, counted from edge 0, at which the event is transferred on its
stream. The event is in its stream's head register at edge 1, in the
look-up register at edge 2 and granted at edge 3. It reaches the tile's
FIFO at edge 5 and issues at edge 6 or 7 (I), as the tile's issue slot
falls. The action enters the output FIFO at I+4, leaves the tile at I+5,
is in its merge queue at I+6 and in the output buffer at I+7, and is
transferred at I+8. Which of the two it is depends only on the parity of
edge 0 against the tiles' issue slot, which toggles every cycle from
reset, for every stream and every tile.

Migration
~~~~~~~~~

``cse_migrate`` sits at the north centre and takes a command (bucket b,
target tile t) from the APB slave. The command is registered at edge C,
the class row of the table at C+1, and at C+2 the controller answers.

#. The command is refused if the engine is not ready, a migration is
   running or the previous one's done handshake is still pending. If t
   already owns b, it is accepted and done at once.
#. Otherwise it is accepted. The partner p is the bucket of class
   ``b[7:3]`` owned by t, and s is b's old owner. The hold of b and p
   starts at H = C+2.
#. The controller waits four cycles. An event granted at H is in its
   tile's FIFO at H+2, and ``drain_req`` to tiles s and t rises at H+4, so
   each tile has counted all such events when it samples the request at
   H+5.
#. It waits until the registered ``drain_ack`` of both s and t is high.
#. For i = 0 to 7 it reads address ``{i, b[7:3]}`` from s and then from t
   (two copy beats each), writes s's context into t and t's context into
   s. Each operation waits for its crossbar grant. Each tile's copy
   return is registered beside the tile, masked by its valid, and the
   eight registers pass an OR (only the tile being read drives it) into a
   register in the centre, from which the controller's buffer takes it in
   the next cycle. A tile's return that went
   straight across the band into the buffer missed by 172 ps after the
   first clock trees (run record *Engine top, second pass*).
#. The flip follows once the last two context writes have been granted.
   At the flip edge F the class row is written (b to t, p to s), every
   waiting event of b or p takes its new owner, and the hold and
   ``drain_req`` fall. A context write can therefore still be in a tile's
   FIFO after its drain request has fallen, which is harmless because FIFO
   order keeps it ahead of the first event for the new owner.
#. The controller stays busy until the hold queues are empty and no event
   that waited during the hold is left in a look-up register. It then
   signals done to the APB side.

Four rules keep the sequence, and the resets around it, correct:

* After a flip every ungranted event of the two buckets is looked up
  again wherever it waits. No event keeps an owner from before the flip.
* The drain counts the future action of each event still in the tile's
  FIFO or pipeline at the request, and acknowledges only when all of those
  credits are back. All actions of b from tile s have then been accepted
  before any event of b reaches tile t, even when s and t feed different
  action streams.
* The migration stays busy after the release until the events from the
  hold queues, and any event looked up again, have all been granted. An
  event is then held by one migration at most, and back-to-back commands
  on the same bucket cannot catch the events left from the first hold.
* After a reset of either clock domain the whole configuration is copied
  to the core-side shadows again, and after a core reset the streams stay
  not ready until that copy is complete.

A core reset aborts a running migration. The steering table then returns
to its reset map, which is correct because the contexts are cleared as
well.

APB slave
~~~~~~~~~

``cse_apb`` at the west end holds the configuration registers of the
interface on the APB clock. Every APB input passes a register before any
logic: in capture mode the domain runs on ``clk`` and its ports have half
of that clock's period outside, which left no room for the address decode
and the read multiplexer (run O: -565 ps from ``apb_paddr`` into
``apb_prdata`` at SS, record Engine top, sixth pass). A plain register
access therefore has one wait state (the setup phase is registered at edge
A and seen in the access phase, and ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` are registered at the next edge B). A transfer starts on
the registered ``apb_psel`` with ``apb_pready`` low, and one whose setup
phase fell in reset is answered after wait states. The register still
shows a transfer's access phase in the cycle after its answer, so that
transfer counts as answered until the register shows ``apb_penable``
low. Three four-phase handshakes cross to
the core. Each holds its data stable while the request is up, and only
the request and acknowledge pass synchronisers (``cse_sync``).

* Configuration copy. A dirty bit is set by an APB reset, by every
  configuration write and while the synchronised core ``cfg_valid`` is
  low. When it is set and the handshake is idle, the 71 configuration bits
  are captured into a snapshot register and ``cfg_req`` rises on the same
  edge. The core loads the snapshot into its shadows, sets
  ``cfg_valid`` and acknowledges. The shadows reach each pair of tiles
  (one phase) through a register of the pair's own, one cycle later.
* Command. ``MIG_CMD`` and ``OWNER[b]`` reach the core this way. With the
  synchronised core ready low at the start, the access ends at once with
  ``apb_pslverr``. Otherwise ``cmd_req`` rises once the acknowledge is
  low, the core answers (accepted or refused, or the owner) and holds the
  answer with ``cmd_ack`` high, and the APB side then sets
  ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` and drops its request.
* Done. The core raises ``done_req`` at the end of a migration, and the
  APB side sets ``MIG_STATUS.done``, clears ``busy`` and acknowledges.

``MIG_STATUS.busy`` is set by an accepted answer or by the rising
synchronised migration-active bit, and cleared by done or when the core
is no longer ready. The paths from the held data to the capturing
registers carry a ``set_max_delay`` of 1.0 ns, because the data is stable
for several cycles of either clock before the synchronised request
samples it.

Clock and test control
~~~~~~~~~~~~~~~~~~~~~~

``cse_clkctl`` decodes ``scan_phase`` into the enables of four phase clock
gates on ``clk`` and holds the test clock mux of the APB domain (see
Test). The phase gates sit at the clock pin in the middle of the north
edge, where the four phase trees start.

Each phase clocks two tiles and registers in both bands, so a phase tree
spans the outline on both sides of the tile row. Built over both bands at
once, the tree's upper levels split the outline across the tile row, and
on run K a branch ran from the north band down to the south band and back
up to the steering's hold queues, 650 ps after the registers they
exchange data with. Each phase gate therefore drives only its two tiles and
one buffer for each band, and each band buffer drives the registers and
data clock gates of its band. The tree builder builds each band's tree
inside the band and balances the band trees and the tiles against one
another; only the wire from a phase gate to its south buffer crosses the
tile row. The trees' upper levels get a buffer at least every 60 um (run
record *Engine top, sixth pass*).


Clocks and resets
-----------------

===============  ==================  ==================  ==================
clock            functional          scan shift          scan capture
===============  ==================  ==================  ==================
``clk``          1.0 GHz             800 MHz on the pin  1.0 GHz
``clk_ph[3:0]``  equal to ``clk``    200 MHz each,       equal to ``clk``
                                     1.25 ns apart
``apb_pclk``     100 MHz, async      not used            not used
APB domain       ``apb_pclk``        ``clk_ph[0]``       ``clk_ph[0]``
===============  ==================  ==================  ==================

The phase clocks are the outputs of the four phase gates, and in shift
mode the constraints name them ``shift_ph0`` to ``shift_ph3``. In
functional and capture modes all four phase gates are open. The four phase
trees then carry the same 1.0 GHz clock and are balanced as one clock.

Every flop is a mux-D scan flop, and ASAP7's have no asynchronous reset. The
RTL therefore uses synchronous resets throughout. ``rst_n`` passes a
two-flop synchroniser on ``clk_ph[0]``, and each low sample restarts a
counter that releases the core reset 17 cycles after the synchronised
``rst_n`` is high again. The counter's output is registered once more in
each region (each tile slot with its crossbar port, each unit of the bands
and the configuration side: 17 copies, each on its region's phase clock),
so that no reset path crosses the outline in one cycle. All top units leave
reset on the same edge, one edge after the counter, and the tiles one edge
later, through their input register. The stretch is longer
than the reset's distribution skew plus the credit and action paths. The
whole domain is thus in reset together, and no credit or action crosses a
reset edge. Note that ``rst_n`` must be low at a rising edge of ``clk`` to
be seen, so a glitch shorter than a clock period can be missed.
``apb_presetn`` passes a two-flop synchroniser on the APB clock.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the streams' ready, the credit counts, every
look-up, hold, merge and output buffer register, the steering table, a
running migration, the contexts and the core-side configuration. The
shadows return to their reset values with ``cfg_valid`` low, which makes
the APB side send the programmed values again. The engine is ready when
the registered ``clear_done`` of all tiles and ``cfg_valid`` are high.
The wait is made of 2 cycles for the synchroniser, 17 for the stretch, 1
for the distribution and the tile's clear with its registers, and the
*Resets* section of *Connection state engine interface* gives the edge at
which the streams first accept. The event streams accept, and
``act*_valid`` can rise, only from then on. An
acknowledge that was high when the reset came stays high until the APB
side drops its request, a command whose answer was not yet sent is
answered (refused) after the reset, and a pending done is dropped.

An APB reset alone returns the APB registers to their reset values, clears
the sticky status bits, ends a transfer in progress and drops the APB
side's requests. The core may already have started a command whose
request the reset drops. Its answer then raises no acknowledge, and after
the reset the APB side answers no transfer until a flush handshake comes
back, which the core acknowledges only with no command requested, running
or acknowledged. A late answer is thus never taken for the next transfer,
and the command fields stay put while the core may still load them. The
bus drops ``apb_psel`` two cycles before the synchronised reset reaches
the slave, and the next transfer can be in its access phase by then, so
the slave gives up a transfer as soon as its ``apb_psel`` falls before the
answer and takes back an answer already raised for it. The reset values are then copied to the core, and the
tiles do not run with values that the registers do not read back. Contexts,
events in flight, the steering table and a running migration are
untouched, the event streams keep running, and ``MIG_STATUS.busy`` is
restored from the migration-active bit. The *Resets* section of
*Connection state engine interface* gives when each port accepts again.


Test
----

Shift phases
~~~~~~~~~~~~

In scan shift the tester drives 800 MHz on ``clk`` and a Gray count on
``scan_phase[1:0]`` (00, 01, 11, 10 for phases 0 to 3) that steps every
1.25 ns. ``cse_clkctl`` enables phase gate k with
``~scan_en | (scan_phase == gray(k))``, so each gate passes every fourth
edge and each phase runs at 200 MHz, a quarter period after the one
before. Nothing in the shift clock path depends on scan data, and the
phase clocks keep running whatever the chains hold. The phase gates are
``cse_clock_gate`` instances with their test enable tied low.

Each phase clocks two tiles with their banks and about a quarter of the
top's flops. The per-tile pieces of the top (the crossbar port and the
merge queue, 532 flops per tile) run on their tile's phase. The central
units go whole to one phase each, chosen by flop count rather than by
place, because the rules below leave little room. One split that meets
them is shown here (flop counts from an unmapped Yosys run of the RTL).

=====  ===============================================  ===========  ======
phase  clocks                                           top's flops  share
=====  ===============================================  ===========  ======
0      tiles 0 and 1, the APB domain, the reset         about 2,270  24.8%
       synchroniser, receive ingress and hold queue,
       merge half 0
1      tiles 2 and 3, steering table and look-up        about 2,340  24.9%
       registers, the APB slave's core side
2      tiles 4 and 5, crossbar centre, migration        about 2,540  25.4%
       controller, ACK hold queue
3      tiles 6 and 7, transmit ingress and hold queue,  about 2,320  24.9%
       ACK ingress, merge half 1
=====  ===============================================  ===========  ======

Scan chains
~~~~~~~~~~~

There are 32 chains, four per tile. Chain 4t+j starts at
``scan_in[4t+j]`` on the south edge under tile t, passes a segment of the
top's flops of tile t's phase, enters the tile at its ``scan_in[j]`` and
leaves through ``scan_out[j]`` to ``scan_out[4t+j]``. Phase k thus owns
chains 8k to 8k+7. No chain crosses a phase, which makes each shift path
a same-clock hold path.

Each shift edge clocks one phase. With F flops per tile and T_k of the top's
flops in phase k, an edge clocks 2F + T_k out of 8F + T flops. With F =
3,860 and T = 9,487 that is about 10,000 of 40,400, or 25% for an even
split, against the 30% target. The chains of phase k are (2F + T_k) / 8
long, about 1,250 flops. The tile's four chains are stitched to within a
flop of each other, and the top's segments are cut to even out the chains of
each phase. What binds the split between phases is therefore the 5% target
on chain length. The T_k must stay within 5% of 8 x 1,250, about 500 flops,
of each other, which is much tighter than the 30% target (T_k up to about
4,400). The split above keeps them within about 270 flops. Putting each
central unit on the phase of its location would put about 4,900 of the top's
flops on phase 1 (31% of all flops on one edge) and fail both targets.
Stitched on the placed top, the 32 chains hold all 40,368 flops in lengths
of 1,248 to 1,288 (3.1% apart), and the busiest shift edge clocks 25.5% of
them (run record *Engine top clock tree and global route*).

A chain enters a tile from the top's flops, and the tile's flops are
clocked later than the top's by the tile's clock tree. Each such
entry is a hold path in shift. Hold is fixed at the tile's ``scan_in``
pins in the top and checked in shift mode at SS and FF. A central unit's
segment runs along the north band to its phase's tiles, which costs one
wire per chain.

Clock gates, banks and the APB domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register group with an enable sits behind a ``cse_clock_gate`` (around
``ICGx1_ASAP7_75t_R``) whose test enable is ``scan_en``, and every flop
shifts. Two groups are the exception and load on plain enables: the
look-up registers of the steering stage, whose load follows the crossbar's
grant, and the two output buffer entries of each merge half. A gate's clock
runs ahead of its registers' by the branch below it. After the first clock
tree of the top, the look-up enables and the merge's enables of that time,
which followed ``act_ready`` from the pin, missed their gates by 100 to
150 ps (run record *Engine top, second pass*). The buffer entries now load
whenever the arbiter moves a queue head. That enable comes from all four
queues and has not yet been timed through a gate on the placed top, so
they keep plain enables. The bank's chip enable is forced low while ``scan_en`` is high to
keep shifting from writing a bank. In both test modes (``test_mode`` high)
the mux ``cse_clock_mux`` puts the APB domain on ``clk_ph[0]``. In capture
the APB registers therefore run at 1.0 GHz, which is why their port budget
follows the capturing clock.


Floorplan
---------

The outline is a strip about 683 x 142 um (4.8:1) between the packet
parser to the north and the DMA engine to the south, with the tiles in one
row. From west to east it holds a 16 um end column and eight tile slots.
Each slot holds the tile and, east of it, its bank in R0 orientation,
whose pins face the tile's east edge across a gap of about 1 um. A plain
channel separates the bank from the next tile. Above the row a north band
holds ingress, steering, crossbar and migration, and below it a south band
holds the two merge halves.

==================  ==================================  =====================
item                size                                from
==================  ==================================  =====================
end column          16 um wide                          APB, reset, test mux
tile                60.97 x 84.24 um                    58% routed
gap tile to bank    about 1 um                          bank pins face tile
bank                16.72 x 84 um, R0                   macro
channel             4.69 um                             at most 12 um
tile slot           60.97 + 1 + 16.72 + 4.69 = 83.4 um
length              16 + 8 x 83.4 = 683 um
north band          42 um                               source bus wiring
south band          16 um                               action bus wiring
height              42 + 84.24 + 16 = 142.3 um
==================  ==================================  =====================

The tile's size follows from its netlist. Its 14,016 cells take 2,077 um²
after synthesis, and the scan swap brings that to about 2,360 um². Port
buffers, the clock tree and about 4,400 hold buffers then add close to a
quarter again, so the routed tile holds 2,894 um² of cells. The
specification asks for 58% utilization in the tile, and we hold the routed
tile to it: the core is sized from the synthesized area times the growth
measured in the previous run, which places the tile at about 48% and ends
at 58.7% after routing (run record *Update tile sign-off*). The tile is made as
tall as the bank (84.24 um, whole rows plus the core margins), which keeps
the outline short and each bank pin opposite the tile, and it is 60.97 um
wide. The top's floorplan takes the size from the tile's abstract and
picks the channel that brings the outline nearest its ratio, down to 2 um.
That ratio was 5:1 with a 36 um north band (channel 4.53 um). When the band
grew to 42 um (below) the ratio went to 4.8:1, so that the channel stays
at 4.69 um and the outline keeps its length, since every east-west path
and the clock tree grow with it.

The bands are sized by their wires. Counting each of its 9,487 flops as a
scan flop (0.36 um²) and its other cells at about 0.09 um² (an
estimate), the top's cells take roughly 4,700 um², under a fifth of the
26,000 um² of the bands and the end column.

North band wiring
~~~~~~~~~~~~~~~~~

The east-west buses run in the bands, on the horizontal layers M4 and M6.
At the ASAP7 pitches (48 nm on M4, 64 nm on M6) a 36 um band offers
750 + 562 = 1,312 tracks, and the 42 um band 875 + 656 = 1,531. The busiest cross-section lies beside the centre.

=======================================================  =========
wires beside the centre                                  count
=======================================================  =========
stream buses and migration bus (3 x 130 + 140)           530
configuration shadows to the tiles                       71
select, credit, drain and clear wires of four tiles      about 36
copy returns, combined along the band                    65
total                                                    about 700
=======================================================  =========

That is 53% of a 36 um band's tracks (46% at 42 um). The copy returns of the eight tiles meet in an
AND-OR, and its gates must be placed along the band so that each half
brings a single 65-bit bus to the centre. If the whole AND-OR sat at the
centre, the four copy buses of one half (260 wires) would raise the count
to about 900. The band was first sized at 24 um (80% of its tracks for
these buses), but the steering side's cells, with their local wiring, then
did not fit: the placer put part of them in the south band and global
routing overflowed over the tile row. At 30 um the cells stayed in the band,
but after the clock tree and hold repair the middle of the band, where the
buses fan out from the crossbar, still overflowed (8,866 tracks after five
rounds). At 36 um a global route of the placed top leaves one track over
(run record *Engine top, second pass*). Later runs at 36 um cleared the
band's overflow only by detours through the channels beside tile 2, where
the steering table and its three look-up reads sit (31 nets on run X, the
worst path a single 635 ps hop), so the band is now 42 um (run record
*Engine top, fourteenth pass*).

Those track counts, and the global routes up to the sixth pass, held back a
quarter of each layer's tracks, the placer's estimate for the straps, vias
and pin access. The global route sees the straps and the blocks'
obstructions as they are, and with the quarter on top it cleared its
overflow only by laying the north band's long east-west nets and clock
wires round the middle of the band (run M: 1,164,114 um, setup -786.9 ps
on its parasitics). The top's global route and routed ECO therefore hold
back a tenth; the same clock tree then routes with 16% less wire, and the
detailed router clears the denser guides (trial T3 and run O, run record
*Engine top, sixth pass*). The placer keeps the quarter.

The south band offers 333 + 250 = 583 tracks. Its busiest cross-section,
between two tiles of one half, carries the queue outputs of two tiles
(about 2 x 97 wires, 33%).

Pins and layers
~~~~~~~~~~~~~~~

=====  =============  ===========================================================
level  edge           pins
=====  =============  ===========================================================
top    north, middle  the three event streams, ``clk``, ``rst_n``,
                      ``scan_phase``
top    south          ``act0_*`` under tiles 1 and 2, ``act1_*`` under tiles 5
                      and 6, ``scan_in`` and ``scan_out`` of each chain under
                      its tile
top    west           ``apb_*``, ``scan_en``, ``test_mode``
tile   north, M5      operations, credits, drain, configuration, copy port,
                      clock, reset
tile   south, M5      actions, action credit, scan
tile   east, M4       bank port, in the bank's pin order
=====  =============  ===========================================================

The bank's 267 signal pins are all on its west edge on M4, and the tile's
east pins stand opposite them. Each bank wire runs straight across the
1 um gap. The tile's 282 north pins use under a third of the M5 tracks of
its 51 um edge.

The tile routes on M1 to M6 and has its supply pins on M6. The top routes
signals up to M7. Over a tile only M7 (vertical) is free to it, which is
why the east-west buses run in the bands. The bank blocks M1 to M4, and M5
to M7 are free over it. M8 and M9 carry power only.


Power
-----

Bumps stand on a 50 um grid over the whole outline, VDD and VSS
alternating like a checkerboard. The outline spans about 12 by 2.5 bump
pitches, so no point is more than about 60 um from a bump of each rail. The
top's grid has M7 straps down to the tiles' M6 supply pins and, through
M5 straps, to the banks' M4 supply pins, and M8 and M9 meshes up to the
bump points, which sign-off takes as power sources. The tile's grid is M1
and M2 rails with M5 and M6 straps.

Static drop is limited to 3% per rail at 1.25 times the heavier of two
loads, the full-rate event workload and scan shift. At the load itself
that is 3% / 1.25 = 2.4%. The two levels' drops add, and the limit is
shared out as 1.9% for the top (bump to tile pin) and 0.5% for the tile
(tile pin to cell). Each bank counts as 5 mW. Sign-off measures the
functional workload, and our own script repeats the analysis with the
shift activity and at 1.25 times the heavier load.


Timing budgets
--------------

All budgets are at SS with 5% OCV. A register-to-register stage has
1,000 ps. After 30 ps of setup uncertainty, about 100 ps of clock to
output of ``SDFHx1`` and 35 ps of setup, 835 ps remain. The late derate
stretches the data path by 5% (about 40 ps), and the derates on the clock
paths that launch and capture do not share cost about 10% of that
unshared length (about 20 ps for 200 ps). That leaves about 775 ps of
logic and wire per stage.

============================  ===================================================
path                          budget
============================  ===================================================
register to register          about 775 ps of logic and wire
north inputs                  400 ps outside; 1,000 - 400 - 30 - 35 = 535 ps
                              less 5% leaves about 510 ps to the port register
outputs                       450 ps outside, from a register at the pin
                              (``*_evt_ready``, ``act*_valid``), and for
                              ``act*_data`` through a two-way select of two
                              registers on a registered read pointer
``act*_ready``                450 ps outside, about 460 ps inside
APB                           50% of the capturing clock's period outside: 5 ns
                              of ``apb_pclk`` in functional mode, 0.5 ns of
                              ``clk`` in capture, none in shift
scan ports, ``scan_phase``    40% of the clock's period outside, in every mode
bank read                     218 ps access (typical-only model), 240 ps with
                              10% derate, about 10 um of wire, ``rdata_q`` right
                              behind the tile pin; the bank's edge leads the
                              tile's flops by 206 to 237 ps at SS, so 250 ps
                              outside covers setup, and the data can change
                              45 ps before the tile's edge (196 ps after the
                              bank's, with margin), which the tile's read path
                              holds against
bank write and address        from registers at the tile's east edge; 55 ps of
                              bank setup and the wire before the bank's edge,
                              which leads the tile's by about 223 ps at SS:
                              300 ps outside; the bank's 55 ps hold is held by
                              the tile alone
crossbar, copy return         one cycle each way over about 270 um, the
                              copy return after a register at the tile and
                              one in the centre
input credit loop             grant to usable credit 6 or 7 cycles, 8 at most
action credit loop            about 5 cycles, 8 at most
shift                         5 ns phase clocks and 1.25 ns on ``clk``, 150 ps
                              setup uncertainty, hold at SS and FF
clock domain crossings        ``set_max_delay`` of 1.0 ns
============================  ===================================================

The bank read budget rests on the typical-only SRAM model and is an
estimate. It is met with a wide margin, and the register behind the pin
keeps it so, because the merge then gets a full cycle. The top clocks
each bank from the net that drives its tile's clock pin, so the bank's
edge leads the tile's flops by the tile's whole insertion delay. That
costs the read hold and the write setup, which the tile's bank budgets
carry, and helps the write hold, for which the tile takes no credit.


Verification
------------

The reference model (``model/cse_model.py``) implements *Connection state
engine interface* and predicts each action and context. A generator
beside it writes the stimulus and expected results of each bench run into
``tests/cases/``. Two self-checking testbenches replay them, one for the
tile with a bank model and one for the engine. Each bench prints the
measured rate of its saturating workload as ``FIGURE events_per_kcycle
N``, which must be at least 495 for a tile and 1,980 for the engine. The
engine's workload run also gives the activity for power. *Design review*
names the runs and models that cover each finding of the plan's reviews.

========================  ===================================================
tile run                  checks
========================  ===================================================
``+test=workload``        saturating random events, rate figure
``+test=hazard``          read-after-write patterns (X, Y, X and X, Y, Z, X)
                          on one connection at full rate
``+test=hazard_maint``    the same with context writes and reads between them
``+test=ctx_read``        back-to-back context reads, one context at a time
                          on the copy port
``+test=drain``           drain with owed actions and a stalled action
                          credit, later work not counted
``+test=reset``           reset in mid-traffic, an operation in the first
                          cycle after the clear
``+test=starve``          long action credit starvation
``+test=random``          random operations, gaps and credit delays
``+test=config_change``   a configuration input that changes at every offset
                          from -4 to +8 cycles around a doorbell, ACK, NAK
                          or timer (window, ``RATE_MAX``, ``RATE_MIN`` and
                          every field at once): each action and its context
                          must match the old or the new configuration
========================  ===================================================

In every engine run the event data carry junk while valid is low, and the
data of a new event settle only in the last quarter of its first cycle.
An event captured anywhere but at the rising edge of ``clk`` then gives a
wrong action.

=========================  ============================================
engine run                 checks
=========================  ============================================
``+test=workload``         all streams at full rate over all tiles, rate
                           figure and power activity
``+test=random``           random traffic in phases, connections moving
                           between streams
``+test=migrate_load``     a retarget while the old tile's other buckets
                           run at full rate, bounded time, every moved
                           context checked by later events, a target that
                           already owns the bucket
``+test=migrate_hold``     the held buckets in every stage at the hold,
                           hold queues full and a fifth event stalled
``+test=migrate_again``    a second retarget right after done with events
                           of the first hold still queued, the old tile's
                           action stream stalled through the drain and
                           then ready in one cycle of every 100, so an
                           early acknowledge lets the new tile overtake
``+test=migrate_refuse``   commands refused while a migration waits on a
                           stalled tile, the same bucket moved back and
                           forth in the first access after each done, a
                           second command of another class that reaches
                           the controller as the first one ends (swept
                           in 1 ns steps): when busy first reads 0 the
                           bucket has moved, or the command was refused
``+test=reset_core``       core reset alone in mid-traffic, configuration
                           kept, steering back to its reset map
``+test=reset_pulse``      a one-cycle ``rst_n`` pulse in mid-traffic,
                           then full load on every tile
``+test=reset_apb``        APB reset alone in mid-traffic, defaults
                           return while events keep flowing; resets of
                           one to four cycles that cut a ``MIG_CMD`` or
                           ``OWNER`` handshake at swept points, the next
                           transfer in the first cycle after: every
                           ``OWNER`` read answers its own bucket, and
                           ``MIG_STATUS.busy`` and ``OWNER`` agree on
                           whether a cut command took effect
``+test=credit_end``       one end tile alone at one event every two
                           cycles
``+test=backpressure``     long action back-pressure
``+test=test_mode``        test mode with ``scan_en`` low (APB on
                           ``clk``): traffic, migrations, a configuration
                           write, an APB reset with an access in the
                           first cycle after it, and the cut handshakes
                           of ``+test=reset_apb`` at every cycle
=========================  ============================================

Protocol models
~~~~~~~~~~~~~~~

.. include:: protocol_models.rst

Project scripts
~~~~~~~~~~~~~~~

Sign-off checks the benches, equivalence, crossings, timing in every
mode, the physical checks and static drop. Our own scripts cover the
rest, and a script that cannot run counts as a failure.

===================================  ==========================================
script                               passes when
===================================  ==========================================
scan shift simulation                every chain of the netlist shifts all-zero,
                                     all-one and random patterns with the Gray
                                     phase sequence, once with ``rst_n`` low
four-state run (Icarus)              no control output is unknown after reset
flat timing                          the whole engine, from both levels'
                                     netlists and parasitics, meets setup and
                                     hold in every mode and corner
static drop                          at most 3% at 1.25 times the heavier of
                                     the workload and shift loads
shift edge share                     at most 30% of flops on any shift edge
chain lengths                        all 32 chains within 5% of each other
SLVT share                           at most 25% of cells
tile utilization                     58%
channels                             at most 12 um from a bank to the next tile
pin sides, bank orientation, layers  as in Floorplan
===================================  ==========================================
