Design review
=============

The plan of the connection state engine was reviewed against its
requirements before design work started, and again after the first fixes.
Each finding below was shown with a concrete failing case, and the plan
carries every fix. Bench runs are named by their plusargs.


Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bucket 0x0B moves from tile 3 to tile 5 while doorbells for another
       tile-3 bucket arrive every two cycles. Tile 3 always has actions
       out, so a drain that waits for all credits never ends.
     - serious
     - At the request the tile counts the actions it owes and acknowledges
       when exactly those credits are back. The merge returns credits in
       order.
     - migration model (deadlock), engine ``+test=migrate_load``, tile
       ``+test=drain``
   * - R2
     - An event of a held bucket at the head of its stream stops every
       connection of that stream for the whole migration, about 100 cycles
       and 200 events each time.
     - serious
     - A four-entry hold queue per stream that other connections pass. The
       stream stalls only while it is full.
     - engine ``+test=migrate_load`` and ``+test=migrate_hold``
   * - R3
     - Events A, B, C where A and C belong to connection 0x105. C reads
       the bank before A's write lands and merges after A's hazard entry
       was freed at that write, so A's update is lost.
     - serious
     - An entry lives until every read issued before its bank write has
       merged. The least safe depth (2) is derived in the plan, and 4 to
       12 are safe.
     - pipeline model, tile ``+test=hazard`` and ``+test=hazard_maint``
   * - R4
     - An event of connection 0x105 is looked up to tile 5 and then held.
       Bucket 0x05 moves to tile 1 and its partner 0x01 into tile 5 at the
       same addresses, so on release the event updates connection 0x101.
     - serious
     - The hold is checked at the crossbar request by bucket. Held events
       wait in the hold queue and are looked up again on release, and the
       drain request waits until earlier grants have reached their FIFOs.
     - migration model, engine ``+test=migrate_hold``
   * - R5
     - A context write needs 128 data bits, the 8-bit address and the
       operation, which does not fit a 130-bit source bus or an event-wide
       FIFO entry.
     - serious
     - The migration source, the tile's input port and its FIFO entry
       carry data, address and operation.
     - engine ``+test=migrate_load``, every moved context checked by later
       events
   * - R6
     - Contexts returned in four 32-bit beats while a maintenance read
       issues every two cycles, so the beats of two reads collide.
     - serious
     - A 64-bit copy port in two beats, and no further context read while
       it is busy.
     - tile ``+test=ctx_read``
   * - R7
     - With ``SDFHx1`` at SS, a stage filled to 850 ps arrives at 998 ps
       against 920 ps required.
     - serious
     - About 775 ps of logic and wire per stage and about 510 ps inside
       from a north input.
     - sign-off timing at SS at both levels, flat timing script; met in
       the tile (+115.7 ps). In the top the path from the hold check to
       ``tx_evt_ready`` is gone and placed timing met it at +10.2 ps
       (commit ``2137522``), but after the clock tree the crossbar grant,
       the copy return and ``act_ready`` miss, by 400 ps at global route,
       and the load enables that replaced late clock gates leave placed
       timing at -84.3 ps (run record *Engine top, second pass*)
   * - R8
     - The scan ports ran on internal phases that the tester cannot see,
       and a four-flop phase ring stayed off scan.
     - serious
     - The phase comes in on ``scan_phase[1:0]`` as a Gray count and is
       decoded into the four gate enables. No flop is off scan.
     - scan shift simulation with the phase sequence, shift timing of
       ``scan_phase`` at SS and FF
   * - R9
     - The phase ring's synchronous reset came from scan flops, so chain
       data reset it during shift and one phase got four pulses while the
       others got none.
     - serious
     - Nothing in the shift clock path depends on scan data (the ring is
       gone).
     - scan shift simulation with all-zero and all-one patterns, one run
       with ``rst_n`` held low
   * - R10
     - In capture the APB registers run on ``clk``, so a 5 ns budget on
       the APB ports leaves about -4 ns.
     - serious
     - The APB budget is 50% of the capturing clock's period in functional
       and capture modes and none in shift.
     - sign-off timing in capture mode
   * - R11
     - A one-cycle ``rst_n`` pulse reaches tile 7 a cycle after the
       crossbar. A credit sent just before tile 7's reset is counted after
       the crossbar's, leaving 5 credits for 4 entries, and a pre-reset
       action can leave after reset.
     - serious
     - The core reset is stretched to at least 16 cycles, longer than the
       distribution skew plus the credit and action paths.
     - engine ``+test=reset_pulse``


Follow-up review of the plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - An event of a moving bucket is looked up before the flip and then
       waits at the crossbar request, or behind a head event that lacks a
       credit. It keeps the old tile after the release and corrupts the
       partner connection at the same address.
     - serious
     - After a flip every ungranted event of the two buckets is looked up
       again wherever it waits.
     - migration model, engine ``+test=migrate_hold``
   * - F2
     - The drain acknowledge ignored events still in the old tile's FIFO
       and pipeline. With the old tile on ``act0`` and the new one on
       ``act1``, a connection's actions can leave out of order.
     - serious
     - The drain counts the future action of each event in the FIFO and
       pipeline and acknowledges only when those credits are back.
     - migration model (order), engine ``+test=migrate_again``, tile
       ``+test=drain``
   * - F3
     - A second migration of the same bucket, started right after done,
       holds again the events still waiting from the first hold. The
       review expected a reordering. The migration model shows instead
       that such events can be delayed without bound by back-to-back
       commands.
     - serious
     - The migration stays busy after release until every event from the
       hold queues, and every event looked up again, has been granted.
     - migration model, engine ``+test=migrate_again`` and
       ``+test=migrate_refuse``
   * - F4
     - After a core reset alone the tiles ran with default configuration
       while APB read back the programmed values, and after an APB reset
       alone the opposite.
     - serious
     - After either domain's reset the whole configuration is copied to
       the core shadows again, and after a core reset the streams stay not
       ready until the copy is complete.
     - engine ``+test=reset_core`` and ``+test=reset_apb``
