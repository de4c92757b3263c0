Gironde-PIFO design review
==========================

The plan was reviewed by reading it against the statement of work and working
concrete cases through its own rules: area and pin counts against the
floorplan, timing budgets across the boundary, the clock and power plans, and
the design's hazards. Every row below is a fault that could be shown with its
failing case. R1 to R12 came from the first reading. S1 to S5 came from a second
reading of the plan after those fixes. The fixes are part of the specification
("Gironde-PIFO specification") and of the interface note ("Gironde-PIFO
interface").

No bench or layout exists yet, so every test below is planned. A bench run is
named by its ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A pivot written during a search is missed. Rank 1700 is compared just
       before a split inserts pivot 1500, goes to the lower half and leaves
       ahead of 1600. Or the front holds 100 to 163, rank 300 is routed to the
       front against pivot 500, rank 200 is then evicted into that sublist, a
       pop makes room, and 300 leaves before 200.
     - serious
     - Both search stages compare their ranks with any pivot written in the
       cycle. The front checks each written entry against the lowest pivot and
       evicts one above it.
     - planned: directed bench run (test=search), splits and evictions with
       searches in flight, and the change from filling to draining with a full
       front
   * - R2
     - The refill join opens too late and uses the wrong bound. Rank 1500
       arrives after sublist 1000 to 1019 left the array but before its rows
       reach the buffer, takes the front's tail and leaves first. Rank 1005,
       arriving after 1000 to 1014 were appended, joins the buffer and leaves
       after 1014.
     - serious
     - The refill keeps its sublist's pivot. From the read until the buffer is
       empty, a rank at or above that pivot and above the last appended entry
       joins the buffer, any other takes its front slot.
     - planned: directed bench run (test=refill), inserts in every cycle of a
       refill with ranks below, inside and above the refilled range
   * - R3
     - A refill overruns the front. With ``deq_ready`` low, inserts fill the
       front while 32 entries wait in the buffer, an overflow sends 130 back to
       a sublist while 131 is still in the buffer, and 131 leaves first.
     - serious
     - During a refill the front and the buffer are one sorted sequence, and an
       overflow evicts its largest entry.
     - planned: directed bench run (test=refill), egress held off during
       refills
   * - R4
     - A refill takes a sublist under split. The split writes half of it to a
       new ID that the refill has already read, so 16 entries leave twice, and
       an insert held by the split engine is lost.
     - serious
     - Splits, refills and evictions claim a sublist by ID. A refill waits for
       the split's pivot and takes the new lowest half, and a queued split is
       dropped when a refill claims its sublist.
     - planned: directed bench run (test=split), the lowest sublist reaching 28
       entries while the front drains
   * - R5
     - A 33rd insert reaches a full sublist whose split is queued behind
       another. It has no place, and stalling the enqueue stage for it costs
       several cycles a few thousand times per million.
     - moderate
     - Splits are asked for at 28 entries. An insert to a full sublist waits
       with ``enq_credit`` withheld and counts as a lost slot.
     - planned: sustained workload (test=workload, ``enq_loss_ppm``) and a
       directed bench run (test=split) with two sublists filling back to back
   * - R6
     - Sublist IDs run out long before capacity. With rising, falling or equal
       ranks each split leaves 16 entries behind, so IDs are gone at 2,640
       entries, and with random ranks near three quarters of 5,120.
     - serious
     - A full highest sublist receiving a rank at or above its largest entry,
       and a full lowest one receiving an eviction, open a new ID holding only
       that entry. With no free ID, entries move into a neighbour with room.
     - planned: directed bench runs (test=capacity) to 5,120 entries with
       rising, falling, equal and random ranks
   * - R7
     - The throughput workload drifts. With uniform 16-bit ranks and the
       minimum removed, the queue moves to its largest ranks, the share of
       inserts reaching sublists falls to 13% by cycle 20,000, and
       ``enq_loss_ppm`` comes out about three times too low.
     - serious
     - Ranks are drawn from the 8,192 values at and above the last dequeued
       rank, which keeps about 95% of inserts in sublists. The bench prints that
       share beside the loss.
     - planned: sustained workload (test=workload), ``FIGURE enq_loss_ppm`` and
       the sublist share
   * - R8
     - A reset of one domain breaks the ring handshake. A ring reset clears
       request fields that the core is still reading, so the core writes
       cleared fields. A 4 ns core reset during an acknowledge either returns
       cleared data as good or repeats the access.
     - serious
     - Field registers have no reset and load only on the handshake. Each stop
       sees the core reset on its ring side and answers with an error while the
       core is in reset. ``rst_n`` lasts at least three ``ring_clk`` cycles.
     - planned: directed bench runs (test=reset_core, test=reset_ring,
       test=reset_both) at minimum length, in each cycle of a ring transfer,
       from a random start state
   * - R9
     - A sender holding eight credits sends in the first cycle after ``rst_n``
       rises. The top's input is still held by its synchronizer, and the entry
       and its credit are lost.
     - moderate
     - Senders start with no credits, and the top returns eight a lane after
       its own release.
     - planned: directed bench run (test=reset_core), an access in the first
       cycle after the reset
   * - R10
     - The partition's enqueue credit loop passes four registers and a
       registered counter but had four credits, so four entries pass in five
       cycles, 200,000 lost slots per million.
     - moderate
     - Eight-entry partition input buffer and eight credits.
     - planned: sustained workload (test=workload) at one enqueue a cycle per
       port
   * - R11
     - The partition's M6 supply pins are minimum-width wires between reserved
       tracks. The partition's IR run fed them along their length and the top's
       at its drops, so neither saw the drop along them (about 1.2% with drops
       20 um apart, 4.2% in all).
     - moderate
     - The top's M7 straps drop onto the M6 pins every 10.368 um, and the
       partition's IR run takes its sources at those drop points.
     - planned: partition and top sign-off IR runs with the drop points as
       sources
   * - R12
     - The die height of 379 um put the partitions off the 8.64 um grid, and
       the flop count was low (the named registers reach about 9,600).
     - minor
     - Figures corrected: 190.08 um partition height in the working outline
       and 9,600 flops.
     - planned: floorplan check in CI
   * - S1
     - No sublist ID is free, a full sublist receives an insert and both its
       neighbours are full. The neighbour move has nowhere to go, and if the
       split has already claimed the sublist, a refill of it waits too, so the
       partition stops below capacity.
     - serious
     - Entries pass along the sublists towards the nearest one with room. A
       split claims its sublist only once its destination is secured, so a
       refill can proceed. While fewer than capacity entries are held, some
       sublist has room and the chain ends.
     - planned: directed bench run (test=capacity), random ranks held just
       below 5,120 entries with dequeues in between
   * - S2
     - The front is full and evicts rank 300 while the lowest sublist (pivot
       500) is claimed by a split. A pop makes room, rank 400 is compared with
       pivot 500, enters the front and leaves ahead of 300.
     - serious
     - From the cycle after an eviction leaves the front, its rank is the
       lowest pivot for the search and for the front's write-time check, even
       while it waits for its sublist.
     - planned: directed bench run (test=search), evictions while the lowest
       sublist is under split
   * - S3
     - During a refill, entries 1010 to 1017 are appended in the cycle in which
       rank 1012 arrives. It is above the last appended entry (1009) and joins
       the buffer, but 1013 to 1017 are already in the front ahead of it.
     - serious
     - When an arriving rank at or above the refilled pivot is below the last
       entry about to be appended, the append is held for that cycle and the
       rank goes into the buffer.
     - planned: directed bench run (test=refill), arrivals inside each
       appended group of eight
   * - S4
     - A sender keeps its credits through a reset of the top and then also
       receives the initial eight, so it holds up to sixteen credits for an
       eight-entry lane and overflows it.
     - moderate
     - Asserting ``rst_n`` also clears the senders' credits and stops their
       valid. The top's initial credits start ``CREDIT_START_DELAY`` (16)
       cycles after its own release.
     - planned: directed bench run (test=reset_core), reset in mid-traffic and
       an access in the first cycle after it
   * - S5
     - The order rule did not say where order is fixed. A small rank that
       arrives after larger entries have left the front, while they are still
       in the dequeue register, the spine station and the output FIFO, leaves
       after them, and a bench that demands strict order fails a correct design.
     - minor
     - Order is fixed when an entry leaves the front, and at most ten entries
       that left earlier can precede a smaller later rank. The bench rule is in
       the interface note, Order.
     - planned: order check in every bench run, and a directed bench run
       (test=latency) with a small rank sent behind ten queued entries

No fault was shown in the switch between functional and scan-shift modes, the
latency table (10 of 11 cycles), the dequeue credit loop (6 cycles on 8
credits), the macro load (about 3.5 of 8 operations a cycle), the SRAM read path
(over 500 ps of slack at SS, an estimate from the typical-only SRAM view) or the
cell count of each level against the sign-off capacity.
