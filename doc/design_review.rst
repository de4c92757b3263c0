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

The fix column says what the RTL does, and "not yet" where it does not meet the
fix. A bench run is named by its ``+test=`` argument, and sign-off runs each
with seed 1. The results are those of the first bench runs on the full RTL at
``SUBLISTS`` = 160 ("First bench runs on the full RTL" in the runs folder), and
the failures are those listed in ``signoff/pending``. No bench result at
``SUBLISTS`` = 32 is recorded yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - run and result
   * - R1
     - A pivot written during a search is missed. Rank 1700 is compared just
       before a split inserts pivot 1500, goes to the lower half and leaves
       ahead of 1600. Or the front holds 100 to 163, rank 300 is routed to the
       front against pivot 500, rank 200 is then evicted into that sublist, a
       pop makes room, and 300 leaves before 200.
     - serious
     - Both search stages compare their ranks with any pivot written in the
       cycle, and the match vector shifts with the array. The front checks each
       written entry against the lowest pivot and evicts one above it.
     - ``split``: pass. With seed 2 the run deadlocked on port 0 with 1,002
       entries unsent.
   * - R2
     - The refill join opens too late and uses the wrong bound. Rank 1500
       arrives after sublist 1000 to 1019 left the array but before its rows
       reach the buffer, takes the front's tail and leaves first. Rank 1005,
       arriving after 1000 to 1014 were appended, joins the buffer and leaves
       after 1014.
     - serious
     - The refill keeps its sublist's pivot. From the grant until the buffer is
       empty, a rank at or above that pivot and above the last appended entry
       joins the buffer, any other takes its front slot.
     - ``refill``: pass
   * - R3
     - A refill overruns the front. With ``deq_ready`` low, inserts fill the
       front while 32 entries wait in the buffer, an overflow sends 130 back to
       a sublist while 131 is still in the buffer, and 131 leaves first.
     - serious
     - Not yet as planned. The front never evicts during a refill, and an
       insert into a full front waits for a pop. The order is kept, but
       enqueues stop while the egress is stalled during a refill. The RTL
       holds the insert instead of building the one-sequence overflow.
     - ``stall`` and ``refill``: pass
   * - R4
     - A refill takes a sublist under split. The split writes half of it to a
       new ID that the refill has already read, so 16 entries leave twice, and
       an insert held by the split engine is lost.
     - serious
     - The split engine holds a sublist and its destination by ID until the
       halves are written. A refill never takes a sublist it holds, and a
       split is never claimed in the cycle of a refill grant.
     - ``sublists`` (the lowest sublist filling while the front drains) and
       ``split``: pass
   * - R5
     - A 33rd insert reaches a full sublist whose split is queued behind
       another. It has no place, and stalling the enqueue stage for it costs
       several cycles a few thousand times per million.
     - moderate
     - Splits are asked for at 28 entries. An insert to a full sublist waits
       with ``enq_credit`` withheld and counts as a lost slot.
     - ``sublists`` (two full neighbours taking inserts in turn): pass.
       ``workload``: FAIL, see R7.
   * - R6
     - Sublist IDs run out long before capacity. With rising, falling or equal
       ranks each split leaves 16 entries behind, so IDs are gone at 2,640
       entries, and with random ranks near three quarters of 5,120.
     - serious
     - Not yet. New IDs for rising, falling and equal ranks are built. With no
       free ID, entries move into a neighbour only while it holds 27 or fewer,
       so full sublists on both sides block the inserts.
     - ``capacity``: FAIL, rising ranks stop at 2,631 of 5,120 entries and
       random ranks at 4,314. ``bottom``: FAIL, 3,284 to 3,384 of 5,120 in
       25,000 cycles.
   * - R7
     - The throughput workload drifts. With uniform 16-bit ranks and the
       minimum removed, the queue moves to its largest ranks, the share of
       inserts reaching sublists falls to 13% by cycle 20,000, and
       ``enq_loss_ppm`` comes out about three times too low.
     - serious
     - Ranks are drawn from the 8,192 values at and above the last dequeued
       rank, and the bench prints the share of inserts that reach sublists
       beside the loss. The loss limit is not met yet.
     - ``workload``: FAIL, ``enq_loss_ppm`` 51,450 against 5,000, with 86 to
       92% of inserts reaching sublists
   * - R8
     - A reset of one domain breaks the ring handshake. A ring reset clears
       request fields that the core is still reading, so the core writes
       cleared fields. A 4 ns core reset during an acknowledge either returns
       cleared data as good or repeats the access.
     - serious
     - Field registers have no reset and load only on the handshake. Each stop
       sees the core reset on its ring side and answers with an error while the
       core is in reset. ``rst_n`` lasts at least three ``ring_clk`` cycles.
     - ``reset_core``, ``reset_ring`` and ``reset_both``, at minimum length, in
       each cycle of a ring transfer, from a random start state: pass
   * - R9
     - A sender holding eight credits sends in the first cycle after ``rst_n``
       rises. The top's input is still held by its synchronizer, and the entry
       and its credit are lost.
     - moderate
     - Senders start with no credits, and the top returns eight a lane after
       its own release.
     - ``reset_core`` (an access in the first cycle after the reset): pass
   * - R10
     - The partition's enqueue credit loop passes four registers and a
       registered counter but had four credits, so four entries pass in five
       cycles, 200,000 lost slots per million.
     - moderate
     - Eight-entry partition input buffer and eight credits.
     - ``latency`` (no partition wait without contention): pass. The loss of
       ``workload`` matches ``LOST_SLOTS`` and does not come from this loop.
   * - R11
     - The partition's M6 supply pins are minimum-width wires between reserved
       tracks. The partition's IR run fed them along their length and the top's
       at its drops, so neither saw the drop along them (about 1.2% with drops
       20 um apart, 4.2% in all).
     - moderate
     - Not yet. The top's M7 straps drop onto the M6 pins every 5.184 um, but
       the partition's sign-off configuration does not take its IR sources at
       those drops yet.
     - partition and top sign-off IR runs: not run
   * - R12
     - The die height of 379 um put the partitions off the 8.64 um grid, and
       the flop count was low (the named registers reach about 9,600).
     - minor
     - Figures corrected. The trial outline is 203.904 by 207.36 um, on the
       grid, and synthesis counts 13,481 registers at ``SUBLISTS`` = 32.
     - floorplan check in CI: no result recorded yet
   * - S1
     - No sublist ID is free, a full sublist receives an insert and both its
       neighbours are full. The neighbour move has nowhere to go, and if the
       split has already claimed the sublist, a refill of it waits too, so the
       partition stops below capacity.
     - serious
     - Not yet. A split claims only with its destination secured, and entries
       pass along towards the nearest sublist with room. A sublist with one to
       four free places cannot take a move, so the chain can still stop.
     - ``capacity``: FAIL, random ranks reach only 4,314 of 5,120 entries
   * - S2
     - The front is full and evicts rank 300 while the lowest sublist (pivot
       500) is claimed by a split. A pop makes room, rank 400 is compared with
       pivot 500, enters the front and leaves ahead of 300.
     - serious
     - While the eviction waits, its rank is the lowest pivot for the front's
       write-time check, and once accepted it lowers the lowest pivot in the
       next cycle.
     - ``split`` (a full front ending at 500, pivot 600, then 100, a pop and
       550): pass
   * - S3
     - During a refill, entries 1010 to 1017 are appended in the cycle in which
       rank 1012 arrives. It is above the last appended entry (1009) and joins
       the buffer, but 1013 to 1017 are already in the front ahead of it.
     - serious
     - An append waits in any cycle in which a rank that may join the buffer
       is in the route stage or is being written to the buffer.
     - ``refill`` (single odd ranks among the appended entries): pass
   * - S4
     - A sender keeps its credits through a reset of the top and then also
       receives the initial eight, so it holds up to sixteen credits for an
       eight-entry lane and overflows it.
     - moderate
     - Asserting ``rst_n`` also clears the senders' credits and stops their
       valid. The top's initial credits start ``CREDIT_START_DELAY`` (16)
       cycles after its own release.
     - ``reset_core`` (a reset in mid-traffic and an access in the first
       cycle after it): pass
   * - S5
     - The order rule did not say where order is fixed. A small rank that
       arrives after larger entries have left the front, while they are still
       in the dequeue register, the spine station and the output FIFO, leaves
       after them, and a bench that demands strict order fails a correct design.
     - minor
     - Order is fixed when an entry leaves the front, and at most ten entries
       that left earlier can precede a smaller later rank. The bench rule is in
       the interface note, Order.
     - order check in every run, and ``stall`` (rank 1 sent behind a full
       output path of rank 1000): pass

No fault was shown in the switch between functional and scan-shift modes, the
latency table (10 of 11 cycles, and the latency run measured 10), the dequeue
credit loop (6 cycles on 8 credits), the macro load (about 3.5 of 8 operations a
cycle), the SRAM read path (over 500 ps of slack at SS, an estimate from the
typical-only SRAM view) or the cell count of each level against the sign-off
capacity. The cell count was wrong. At 160 sublists the partition synthesized to
139,484 cells, above the roughly 110,000 that sign-off fits, and ``SUBLISTS``
was set to 32 (specification, Sizing parameter).

The RTL departs from the plan in ways that this review has not seen: the
refill path reads and merges one word a cycle and appends four entries a cycle,
the front holds inserts during a refill, the split engine works on two splits at
once, and neighbour moves are limited as the specification describes. These
changes have not been through the same review yet.
