Gironde-PIFO design review
==========================

The plan was reviewed by reading it against the statement of work and working
concrete cases through its own rules: area and pin counts against the
floorplan, timing budgets across the boundary, the clock and power plans, and
the design's hazards. Every row below is a fault that could be shown with its
failing case. R1 to R12 came from the first reading, and S1 to S5 from a second
reading of the plan after those fixes. F1 to F3 were found in the RTL by
simulation. The fixes are part of "Gironde-PIFO specification" and
"Gironde-PIFO interface".

Each row points at the bench run or layout run that covers it. A bench run is
named by its ``+test=`` argument, and sign-off runs each with seed 1, except
``reset_capture``. That run forces flops inside the design, and the sign-off
bench may not reach inside it, so ``reset_capture`` runs in the project's bench
(``make bench`` and CI) under a wrapper top, outside the sign-off bench. Bench
results are those of seed 1 with the bench of f76be3e on the RTL of e3635a4,
which is the frozen RTL of 0276078 with the eight later changes listed in the
specification (RTL freeze). There all twelve runs pass.
Results on other seeds, and those of 0276078, are marked as such. The RTL
stress test is not in the repository, and its results are those that the
commits record. "Not yet shown" means that no passing run shows the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix as built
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
     - ``split``: pass
   * - R2
     - The refill join opens too late and uses the wrong bound. Rank 1500
       arrives after sublist 1000 to 1019 left the array but before its rows
       reach the buffer, takes the front's tail and leaves first. Rank 1005,
       arriving after 1000 to 1014 were appended, joins the buffer and leaves
       after 1014.
     - serious
     - The refill keeps its sublist's pivot. From the grant until the buffer is
       empty, a rank at or above that pivot and above the last appended entry
       joins the buffer, and any other takes its front slot.
     - ``refill``: pass. It also puts a join at every place of a buffer
       loaded with a full sublist, up to place 37, and no larger entry may
       leave ahead of a join once it is in the buffer. ``refill_bound``
       (an eviction fills the lowest sublist while a rank above the evicted
       one waits for the front behind a redirected eviction, and the egress
       drains the front): pass. It does not reach a refill grant while that
       rank waits, because the split engine claims the full sublist first, so
       the front's join-rule check is not yet shown for an entry that waited
       across a grant. The run also lowers the join bound by a full front's
       evictions just after a rank was routed to the front, and the check
       sends that rank to the buffer: pass on the RTL of 5fdcfde, and on
       seeds 1 to 16.
   * - R3
     - A refill overruns the front. With ``deq_ready`` low, inserts fill the
       front while 32 entries wait in the buffer, an overflow sends 130 back to
       a sublist while 131 is still in the buffer, and 131 leaves first.
     - serious
     - Fixed (commit 87ef302). The front and the refill buffer overflow as
       one sorted sequence. A full front evicts its last entry during a
       refill, the eviction joins the buffer, and the refill's join bound
       drops to its rank. A full buffer spills its largest entry into the
       pivot array as a full front's eviction, and a waiting spill stands in
       for the lowest pivot.
     - ``refill_stall`` (falling ranks below every held entry into a full
       front during a refill, the egress stalled): pass, and on seeds 1 to
       16 (RTL of ba7aeca). On 00b2b1a it failed on 10 of them. ``stall`` and
       ``refill``: pass.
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
     - Splits are asked for at 28 entries, and at 20 for the highest sublist
       (commit d9110a8). A sublist held for a split takes up to four inserts
       beyond 32 (commit d2c2f9f). Its pivot is then sampled again between
       the two pivots that failed, so the split ends even when every insert
       lies between two samples. Any other insert to a full sublist waits
       with ``enq_credit`` withheld and counts as a lost slot.
     - ``sublists`` (two full neighbours taking inserts in turn): pass.
       ``split_settle`` (inserts between two samples of the first row): pass
       on the RTL of 10ddc00 and on seeds 1 to 32, FAIL on 44c2bc5.
       ``workload``: FAIL, see R7.
   * - R6
     - Sublist IDs run out long before capacity. With rising, falling or equal
       ranks each split leaves 16 entries behind, so IDs are gone at 2,640
       entries, and with random ranks near three quarters of 5,120.
     - serious
     - Fixed. New IDs for rising, falling and equal ranks are built. With no
       free ID, entries move into a neighbour, for a wait into one of 30 or
       fewer, and chains pass them towards room (see S1).
     - ``capacity``: pass, and on seeds 1 to 32 (on 9dadd8a seeds 9, 21
       and 24 failed, where the rising port held 1,008 to 1,015 at the
       count check against 1,016). ``bottom``: pass, see S1.
   * - R7
     - The throughput workload drifts. With uniform 16-bit ranks and the
       minimum removed, the queue moves to its largest ranks, the share of
       inserts reaching sublists falls to 13% by cycle 20,000, and
       ``enq_loss_ppm`` comes out about three times too low.
     - serious
     - Ranks are drawn from the 8,192 values at and above the last dequeued
       rank, and the bench prints the share of inserts that reach sublists
       beside the loss. Measuring stops before a port's window would pass
       65,535, and the ports are drained and filled again until 20,000
       cycles are measured.
     - ``workload``: FAIL, ``enq_loss_ppm`` 8,450 against 5,000 at 614
       entries a port on seed 1, and 6,300 to 9,800 on seeds 1 to 16
       (specification, Rules not met).
   * - R8
     - A reset of one domain breaks the ring handshake. A ring reset clears
       request fields that the core is still reading, so the core writes
       cleared fields. A 4 ns core reset during an acknowledge either returns
       cleared data as good or repeats the access.
     - serious
     - Field registers have no reset and load only on the handshake. Each stop
       brings ``rst_n`` to its ring side through a two-flop synchronizer and
       answers with an error while it sees the core in reset, also a request
       whose handshake the reset cut. After a core reset the core acts on a
       request only once it has seen the request line low. ``rst_n`` lasts at
       least three ``ring_clk`` cycles.
     - ``reset_core``, ``reset_ring`` and ``reset_both``, at minimum length,
       in each cycle of a ring transfer, from a random start state: pass.
       ``reset_core`` also sends a request to each stop that reaches it on the
       second ``ring_clk`` edge after ``rst_n`` rises, which must be refused.
       ``reset_capture`` drops ``rst_n`` 20 ps before or after the edge at
       which each stop takes a write and the edge after it, and holds the
       stop's request or state flop, or the first flops of both
       synchronizers, at the old value through that edge. It checks the error
       response, that nothing is performed and that the stop answers again:
       pass on seeds 1 to 24. On 44c2bc5, whose stop cleared its view of the
       core at once, a held request stayed raised and every stop left later
       requests unanswered.
       ``reset_ring`` passes on seeds 1 to 12 since the top holds back lane
       credits above 5/8 of capacity (9dadd8a). On d13b65a it failed its
       order check on 6 of them, where the 70% egress filled a port towards
       capacity and an entry waited 107 cycles in its lane (see S1).
   * - R9
     - A sender holding eight credits sends in the first cycle after ``rst_n``
       rises. The top's input is still held by its synchronizer, and the entry
       and its credit are lost.
     - moderate
     - Senders start with no credits, and the top returns eight a lane
       ``CREDIT_START_DELAY`` (16) cycles after its own release.
     - ``reset_core`` (an access in the first cycle after the reset): pass
   * - R10
     - The partition's enqueue credit loop passes four registers and a
       registered counter but had four credits, so four entries pass in five
       cycles, 200,000 lost slots per million.
     - moderate
     - Eight-entry partition input buffer and eight credits.
     - ``latency`` (no wait without contention): pass. ``workload``: 8,450
       lost slots per million on seed 1, far below the 200,000 that four
       credits would cost. The loss counted by cause is inserts waiting on
       full sublists, not this loop.
   * - R11
     - The partition's M6 supply pins are minimum-width wires between reserved
       tracks. The partition's IR run fed them along their length and the top's
       at its drops, so neither saw the drop along them (about 1.2% with drops
       20 um apart, 4.2% in all).
     - moderate
     - The top's M7 straps drop onto the M6 pins every 5.184 um, and the
       partition's sign-off takes its IR sources at the 3,154 drops (commit
       5fcbf8b).
     - partition and top sign-off IR runs: not run, not yet shown
   * - R12
     - The die height of 379 um put the partitions off the 8.64 um grid, and
       the flop count was low (the named registers reach about 9,600).
     - minor
     - Figures corrected. The trial outline is 216.0 by 207.36 um and the die
       466.56 by 423.36 um, both on the grid. Synthesis counts 13,481
       registers at ``SUBLISTS`` = 32.
     - partition floorplan check on the placed design: pass (wider outline
       and routed partition records). The top's check has no recorded result.

Second review
-------------

We read the plan again with the first fixes in it. It gave five cases, and the
design as built handles them as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 18 28

   * - id
     - case
     - severity
     - status
     - check and result
   * - S1
     - No sublist ID is free, an insert waits on a full sublist and both its
       neighbours are full. The move has nowhere to go and the partition stops
       below capacity. If the split has already claimed the sublist, a refill
       of it waits too, and the partition deadlocks.
     - serious
     - Fixed up to 64 sublists, open above. A split claims only with its
       destination secured, so a refill is never blocked. A move for a wait takes a neighbour of 30 or fewer,
       and chains pass entries towards the nearest sublist with room (commit
       286a58a). Above 64 sublists a sublist of 31 is room as well, a chain
       step fills its neighbour to 32, and a chain under the farthest rule
       reaches no more than 32 sublists beyond the nearest room (commits
       8ddbb9a and dec46f0). Moves for waits are sized to fill the neighbour's room
       exactly (commit d13b65a). Under a stream of evictions, or at a rising
       highest sublist, a chain pulls room from the farthest sublist with
       room, a chain step moves only towards its room, and while the egress
       stands still the last free ID is kept for the last 32 entries of
       capacity or a wait that finds no room (commit e3635a4).
     - ``split`` (the replayed seed 2 fill): pass. ``capacity``: pass, and on
       seeds 1 to 32 (see R6). ``bottom``: pass, and on seeds 1 to 200. On
       9dadd8a it failed on 88 of those seeds: ``OCCUPANCY`` read 1,000 to
       1,015 against 1,016, or the last entries of a port with falling ranks
       found room only when the egress resumed and were overtaken by nine
       entries where eight are allowed. Each eviction into the full lowest
       sublist then waited for room that chains brought from the nearest
       room a few places at a time, about 140 cycles an entry on seed 1
       (specification, Rules not met). The bottom run also reads
       ``FREE_SUBLISTS`` at 968 entries with the egress stalled and needs
       the kept ID. ``reset_ring``: pass since 9dadd8a, and on seeds 1 to 24
       (see R8). On the RTL of 00b2b1a the ``bottom`` and ``capacity`` parts
       pass on seeds 1 to 16. At ``SUBLISTS`` = 176 the ``fill_low`` run
       (``make -f tb/bench.mk bench-176``) stopped at 5,457 of 5,632 entries
       on 00b2b1a, because every sublist could hold 31 or 32 entries with
       places still free. On dec46f0 it takes all 5,632 on seeds 1 to 16
       once its limit is raised, and still fails within the default limit.
       Fills of few distinct ranks at 176 sublists still run out of IDs far
       below capacity (F7), so the case stays open above 64 sublists
       (specification, Rules not met).
   * - S2
     - The front is full and evicts rank 300 while the lowest sublist (pivot
       500) cannot take it yet. A pop makes room, rank 400 is compared with
       pivot 500, enters the front and leaves ahead of 300.
     - serious
     - Fixed. While the eviction waits, its rank stands in for the lowest
       pivot in the front's write-time check, and once accepted it lowers the
       lowest pivot in the next cycle.
     - ``split`` (an eviction meeting later ranks while it waits, built to
       meet its hazard in 2591beb): pass, and in the top's sign-off run on
       7f86053. A probe showed that the eviction is accepted in its
       own cycle there, so the waiting path (insert queue over 10 or hold
       queue over 4) is not yet reached by any run
   * - S3
     - During a refill, entries 1010 to 1017 are appended in the cycle in which
       rank 1012 arrives. It is above the last appended entry (1009) and joins
       the buffer, but 1013 to 1017 are already in the front ahead of it.
     - serious
     - Fixed. An append waits in any cycle in which a rank that may join
       loads into the route register or stands in it, or anything is merged
       into the buffer.
     - ``refill`` (an odd rank sent in each cycle of the appends, 2591beb):
       pass in the top's sign-off run on 7f86053 (``runs/signoff-7f86053.rst``)
   * - S4
     - A sender keeps its credits through a reset of the top in mid-traffic
       and then also receives the initial eight, so it holds up to sixteen
       credits for an eight-entry lane and overflows it.
     - moderate
     - Fixed. Asserting ``rst_n`` also clears the senders' credits and stops
       their valid, and the top's initial credits start
       ``CREDIT_START_DELAY`` (16) cycles after its own release.
     - ``reset_core`` (exactly eight credits a lane after a reset in
       traffic, 72b607d): pass in the top's sign-off run on 7f86053
   * - S5
     - The order rule did not say where order is fixed. A small rank that
       arrives after larger entries have left the front, while they are still
       in the dequeue register, the spine station and the output FIFO, leaves
       after them, and a bench that demands strict order fails a correct
       design.
     - minor
     - Already handled by the design. The interface now fixes order when an
       entry leaves the front and allows at most eight entries past it to
       precede a smaller later rank, the number of dequeue credits.
     - ``stall`` (exactly the entries past the partition leave ahead of rank
       1, 72b607d): pass. Since f76be3e the bench's order checks allow the
       interface's eight entries, not ten. The reference model had failed
       them at eight because it moved an entry out of its store into its
       dequeue register without an output credit, so a ninth entry could
       wait past its front. It now takes an entry only against a credit, as
       the partition does. At eight the ``stall``, ``ring``, ``capacity``
       and ``bottom`` runs pass (``bottom`` since e3635a4, see S1).

Found in simulation
-------------------

The RTL stress test found F1 and F2 in the partition's RTL after both
readings of the plan, and a sign-off run on a further seed found F3. Random
traffic with narrow rank windows and a stalling egress found F4 to F7.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 18 28

   * - id
     - case
     - severity
     - status
     - check and result
   * - F1
     - The front is full, and an eviction opens a new lowest sublist below the
       old one. The next entry, evicted because it ranks above the new lowest
       pivot, also ranks at or above the second pivot, but it is taken into
       the new lowest sublist. A refill later appends it to the front while
       smaller entries of the second sublist are still held, and it leaves
       ahead of them. The stress test reached the case once moves could fill
       fuller neighbours, but the RTL before that had the same fault.
     - serious
     - Fixed. Such an eviction joins the second sublist, or waits for it and
       makes it the waiting candidate when it is full (commit 37281cf).
     - RTL stress test: found on seed 7, then seeds 1 to 16 clean of losses,
       duplicates and order errors. At 0276078 seeds 1 to 16 at a fill of 85%
       and 1 to 8 at 95% are clean. At 7f14630 seeds 1 to 6 are clean of
       lost, duplicated, changed and unsorted entries, and count 334
       order-window errors against 496 on 0276078 (commits d9110a8 and
       7f14630). No bench run targets the case.
   * - F2
     - The lowest sublist is full and IDs are free. An entry evicted because
       it ranks above the lowest pivot cannot open a new lowest sublist, and
       its wait names the full sublist as a candidate only when no ID is free.
       Nothing splits the full sublist, so the eviction register holds the
       entry for good and the port stops taking entries.
     - serious
     - Fixed. Such a wait names the full sublist as the waiting candidate
       whether or not an ID is free (commit e41d47c).
     - RTL stress test: found on seeds 5 and 16 (a falling fill to 870, then
       bottom ranks, with 45 entries left in the lanes). Seeds 1 to 32 at a
       fill of 85% and 1 to 8 at 95% then clean, every run reaching capacity
       in its bottom phase, and clean again at 0276078. No bench run is shown
       to reach the case.
   * - F3
     - An insert waits for a full sublist near capacity, no ID is free, and a
       chain of moves runs towards room. A refill frees an ID, and in that
       cycle the choice still names the chain's next mover, whose claim takes
       the ID for a split. The waiting sublist stays full until the chain
       ends, and every entry in the input buffer waits with it.
     - serious
     - Fixed for the freed ID. While something waits, a claim whose choice
       does not name the waiting sublist is not made while an ID is free
       (commit 75dbe6d). The wait itself is still unbounded (F5).
     - ``capacity`` then ``order_full`` on the RTL of 75dbe6d: pass, and on
       seeds 1 to 64. On the RTL of 00b2b1a seed 5 failed, where an insert
       waited 122 cycles and rank 1,679 behind it saw nine larger ranks
       leave. The throttle at the top (specification, Enqueue lanes and port
       arbiter) does not cover the case, because it bounds how many entries
       wait behind the search and not for how long.
   * - F4
     - A refill is in flight and its buffer has spilled its largest entry
       into the eviction register, which waits for the full lowest sublist
       with no ID free. An entry at or above the refill's join bound in the
       route register holds every append until it can take the eviction
       register, and a rank that may join waits in the encode stage behind
       that route register. Appends, join, eviction and room wait on one
       another, and the front runs empty while the port holds entries, for
       hundreds of cycles or for good. An eviction above the lowest pivot
       closes the same circle.
     - serious
     - Fixed. No append waits for the eviction register while that register
       waits. The entry holds the appends, and takes the register, only
       after a cycle in which the register was empty or its entry left
       (commit 93358e0). A rank that may join counts as the refill's
       candidate, and holds the appends, only in a cycle in which it loads
       into the route register (commit 3f190b9). An eviction that waits
       during a refill may also claim the lowest two sublists (commit
       12f311d).
     - ``stop_low`` (``+test=stop_low``, outside the sign-off bench): over
       seeds 1 to 2000 a port stops on 5 seeds on the RTL of 93358e0 (69,
       527, 703, 1395 and 1654) and on none on 3f190b9. ``stop_low@69`` in
       the bench's own runs (``make -f tb/bench.mk bench-own``): FAIL on
       93358e0, port 0 handing out nothing in 128 ready cycles with 876
       entries held, and PASS on 3f190b9.
   * - F5
     - An insert waits for a full sublist with no ID free while chains of
       moves of about 20 cycles a step run, and the entries behind it in the
       input buffer, the lanes and the enqueue stage miss the order window.
       At 32 sublists this happens near capacity. Above 64 sublists it also
       happens far below capacity, once falling ranks have cut the array
       into many short sublists of close pivots.
     - serious
     - Open. A rank equal to the pivot of its full sublist joins a sublist of
       the same pivot with room (commit cd2d7cc), which helps only such
       ranks. No bound on the wait exists.
     - ``order_backlog`` after ``latency``: pass on seed 1, FAIL on 10 of
       seeds 1 to 32. ``order_narrow`` after ``sublists``: pass on seed 1,
       FAIL on 6 of seeds 1 to 32. ``order_fall`` at 176 sublists
       (``make -f tb/bench.mk bench-176``): FAIL on seeds 1 to 4 with 18 to
       36% of capacity held.
   * - F6
     - The engine claims the lowest sublist for a split with exactly 48
       entries in the front, and the refill asked in the next cycle waits
       about 35 cycles for it, so the port misses dequeue cycles while it
       holds sorted entries. Above 64 sublists short sublists refilled one
       after another bring fewer entries than the port hands out.
     - moderate
     - Fixed at 32 sublists for splits ahead of a wait. Below 56 entries in
       the front the engine claims the two lowest sublists only for a wait
       (commit 217d6b7). Refills of short sublists in a row are open.
     - ``deq_rate_1024`` after ``reset_ring``: pass on seed 1. ``deq_rate``
       misses one or two cycles on 2 of seeds 1 to 400 and
       ``deq_rate_1024`` two on seed 16. At 176 sublists ``workload_rate``
       shows no missed cycle on seeds 1 to 12, so the short refills rest on
       a trace.
   * - F7
     - Above 64 sublists, fills of few distinct ranks cut the sublists into
       small ones of one pivot that use up every ID far below capacity, and
       chains between sublists of equal pivots move one entry a step. With
       the egress stalled the port stops at 51 to 58% of capacity.
     - serious
     - Open. Ranks equal to a shared pivot now reach the lower sublists of
       that pivot (F5), which raises the fill but does not reach capacity.
     - ``fill_pair`` and ``fill_flat`` in ``make -f tb/bench.mk bench-176``:
       FAIL on seed 1, port 0 holding 3,960 and 5,617 of 5,632 at the limit
       (2,834 and 5,617 on 8a4a98c).

Without a fault
---------------

No fault was shown in the switch between functional and scan-shift modes, the
latency table (10 of 11 cycles, and the latency run measured 10), the dequeue
credit loop (6 cycles on 8 credits), the macro load (about 3.5 of 8 operations a
cycle) or the SRAM read path. The review estimated over 500 ps of read slack
at SS, and layout round three measured 112 ps, still positive but resting on
the typical-only SRAM view. The review also found the cell count of each level
within the sign-off capacity, and that was wrong. At 160 sublists the
partition synthesized to 139,484 cells, above the roughly 110,000 that
sign-off fits, and ``SUBLISTS`` was set to 32 (specification, Sizing
parameter).

The refill's wait for inserts still queued for its sublist (specification,
Refill path) showed no fault either. The ``refill_queue`` run, played after
``ring``, loads every port with 600 random ranks and then sends one entry a
cycle at 20 to 115 above the last rank handed out while the egress takes one a
cycle, for 8,000 cycles: pass. With that wait dropped from the queued inserts
of one partition, the run hands out a rank that the port does not hold.

Changes not yet reviewed
------------------------

The RTL departs from the plan in ways that neither reading has seen:

* the refill path reads and merges one word a cycle and appends four entries a
  cycle,
* the front holds inserts during a refill, and its write-time check applies
  the refill's join rule, so an entry that waited in the route register across
  a grant joins the refill buffer through the eviction register,
* the split engine works on two splits at once,
* a move for a wait fills its neighbour up to 31, a move ahead of any wait
  evens out the two sublists, and chains pass entries towards the nearest
  sublist with room, and above 64 sublists a chain step fills its neighbour
  to 32,
* the highest sublist is a split candidate at 20, and candidates are taken
  by count, the highest sublist counted four fuller, highest first within a
  count,
* a sublist held for a split takes up to four inserts beyond 32, counted into
  the halves, with the pivot stepped towards a half that would exceed 32 and
  sampled again between two pivots that failed,
* the engine claims again in the cycle after a split, and reads the words
  that no pending insert touches while the others drain,
* refill reads go ahead of inserts while the front holds fewer than 32,
* the refill starts while the front holds fewer than 48, the split engine
  leaves the two lowest sublists alone meanwhile, and an append waits only
  for joins that rank at or below the entries it takes,
* a highest sublist that takes rising ranks is not split at the threshold,
  and the next one opens as soon as it fills,
* the split pivot is sampled across the sublist from 25 entries on, instead of
  from its first row,
* an insert into the word that the previous insert read skips its own read,
* an eviction left behind by a refill grant joins the refill buffer, a move
  into the lowest sublist holds it from the claim, and a move down at the
  smallest entry takes the entries below it (commits c32b875, b831b29 and
  d5d047a, each found by the RTL stress test),
* an eviction above the lowest pivot may join the second sublist, and its wait
  names a full sublist as the candidate while IDs are free (F1 and F2),
* an eviction that waits during a refill may claim the two lowest sublists,
  and below 56 entries in the front they are claimed only for a wait (F4 and
  F6),
* a rank equal to the pivot of its full sublist joins another sublist of that
  pivot (F5).

These changes have not been through the same review yet.
