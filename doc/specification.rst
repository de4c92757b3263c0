Gironde-PIFO specification
==========================

Gironde-PIFO is the push-in first-out scheduler for four 800GbE egress ports.
Each port owns one hardened partition, ``gpifo_part`` (instances ``u_part0`` to
``u_part3``), which holds up to ``SUBLISTS`` x 32 entries and always offers its
smallest rank. The top, ``gpifo_top``, steers enqueues from four ingress links
to the partitions, returns dequeues to four egress links, counts traffic and
carries the register ring. The kit is ASAP7, and the core clock ``clk`` runs at
1.2 GHz (833 ps) at SS, 0.63 V, 100 C.

The pins, the link handshakes, the order rule, the register map and the effect
of each reset are given in "Gironde-PIFO interface" and are not repeated here.

Partition
---------

A partition keeps its entries in sublists. A sublist holds up to 32 entries,
unsorted, in four SRAM rows of eight. The sublists cover disjoint rank ranges,
and the lower bound of each range is its pivot. The 64 smallest entries are held
sorted in the front, which alone feeds the dequeue port. Every front entry is at
or below the lowest pivot, so front slot 0 is the queue's minimum. Entries of
equal rank leave in no guaranteed order, because each flow is enqueued once.

Enqueue stage and pivot array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enqueue stage (``gpifo_enq``) holds the pivot array, a register array of
``SUBLISTS`` slots sorted by pivot.

=================  =====  =====================================================
field              width  content
=================  =====  =====================================================
valid              1      the slot holds a sublist
pivot              16     lowest rank that the sublist may hold
sublist ID         8      the sublist's address in the banks
fill count         6      entries in the sublist, 0 to 32
=================  =====  =====================================================

The search takes two stages. The first compares the arriving rank with every
pivot and registers the match vector. The second encodes the vector, selects
the slot and routes the entry either to the front (its rank is below the lowest
pivot, or no sublist exists yet) or to the slot's sublist.

The array changes in three ways:

* A split inserts a new pivot and shifts the slots above it up by one.
* A refill removes the lowest slot and shifts the array down by one.
* An eviction that joins the lowest sublist lowers that slot's pivot in place.

In a cycle that changes the array, the match vector held between the stages
shifts with the array. The ranks held in both stages are also compared with any
pivot written in that cycle (two extra comparators), so no entry is routed by a
stale pivot. Every operation in flight names its sublist by ID, never by slot
index, because slot indices move.

Front
~~~~~

The front (``gpifo_front``) holds 64 slots sorted by rank. In each cycle it can
pop slot 0, insert one entry at its sorted place, and append up to eight sorted
entries from the refill path at its tail. The arriving rank is compared with all
64 slots in the cycle in which it is written, so compare, slot select and shift
form a one-cycle loop beside the pop.

Each entry is checked against the lowest pivot when it is written. An entry
that ranks above it goes to that sublist as an eviction instead. When an insert
finds the front full, the larger of the new entry and the last slot leaves as an
eviction to the lowest sublist, and that sublist's pivot drops to the evicted
rank. With no sublist yet, the eviction opens one from the free list.

An insert whose slot is the first slot of a same-cycle append collides with the
append. The insert is written and the append waits one cycle. This case is
decoded as its own signal, so that the priority can be changed without moving
other logic.

SRAM banks
~~~~~~~~~~

Each of the four banks (``gpifo_bank``) is two ``fakeram_256x128`` macros behind
``gpifo_sram``. A 128-bit word holds four entries.

* Row ``r`` (0 to 3) of sublist ``s`` is placed in bank ``(s + r) mod 4`` at
  address ``s``.
* Entries 0 to 3 of a row are in the low macro and entries 4 to 7 in the high
  macro.
* Entry ``f`` of a sublist (its fill count before the insert) is in row
  ``f / 8``, position ``f mod 8``.

Each macro has its own enable, so an insert is a read-modify-write of one word
in one macro. The macros have no write mask. The rotation spreads the inserts
into rows 2 and 3, where most inserts land, over all four banks, and it lets a
refill or a split reach the four rows of one sublist in the same cycle. At
``SUBLISTS`` = 160 addresses 160 to 255 are unused.

A word has at most one operation in flight. A later access to the same word
takes the modified word by forwarding from the bank controller, or waits.
Inserts have priority at the macros. Splits and refills use the free cycles,
except that a refill goes first while the front holds fewer than 16 entries.

Refill path
~~~~~~~~~~~

The refill path (``gpifo_refill``) starts when the front and the entries
already in flight towards it fall below 32. It reads every used row of the
lowest sublist, all in one cycle where the banks are free. Each row is
registered beside its macro, sorted by an eight-entry sorting network (19
compare-exchange cells in two pipeline stages) and merged, one row a cycle,
into a sorted refill buffer of 40 entries. The buffer appends up to eight
entries a cycle to the front.

The sublist leaves the pivot array when its read is issued, and the refill path
keeps its pivot in a register. From the read until the buffer is empty, the
following holds:

* An arriving rank at or above the refilled pivot and above the last appended
  entry joins the buffer.
* Any other rank takes its sorted slot in the front.
* The front and the buffer form one sorted sequence. When that sequence
  overflows, its largest entry (the buffer's last, or the arriving one if
  larger) goes to the lowest remaining sublist as an eviction.

Split engine
~~~~~~~~~~~~

A sublist asks for a split when its fill count reaches 28, so four more inserts
still fit while the engine finishes another split. The split engine
(``gpifo_split``) reads the sublist's eight words and takes a new pivot near the
median, using the middle of one sorted row as the sample. It writes the entries
below the new pivot back to the same ID and the rest to a free ID, then inserts
the new pivot into the array. Entries equal to the new pivot are dealt to both
halves, so a sublist of equal ranks still splits.

An insert to a sublist under split is held by the engine and written with the
halves. An insert to a full sublist that the engine has not reached waits with
``enq_credit`` withheld. Each cycle of such a wait is a lost slot and counts in
``LOST_SLOTS``.

Sublist ownership
~~~~~~~~~~~~~~~~~

A split, a refill and an eviction each claim their sublist by ID and hold the
claim until they finish. Another split, refill or eviction for a claimed ID
waits, and a move between neighbours claims both of them.

* A refill whose sublist is under split waits until the new pivot is in the
  array, then takes the new lowest half.
* A queued split is dropped when a refill claims its sublist.
* A split claims its sublist only once its destination is secured, either a
  free ID or room in a neighbour. Until then the sublist stays unclaimed and a
  refill can take it.

Capacity
~~~~~~~~

Capacity is ``SUBLISTS`` x 32 entries in SRAM, and the front, the refill buffer
and entries in flight count against the same total. Every entry up to capacity
is accepted, more slowly near the top. Three rules keep sublist IDs from running
out before that.

* A full highest sublist that receives a rank at or above its largest entry
  opens a free ID holding only the new entry instead of splitting. The largest
  rank of the highest sublist is kept in a register for this test.
* A full lowest sublist that receives an eviction opens a free ID in the same
  way.
* With no free ID, the split engine moves the lowest entries of a full sublist
  into its lower neighbour, or its highest entries into its upper neighbour,
  whichever has room, and moves the pivot between them. When both neighbours
  are full, entries pass from sublist to sublist towards the nearest one with
  room, one move at a time, each move freeing room for the one behind it.

The first two rules make rising, falling and equal ranks fill sublists to 32
instead of leaving 16 behind at each split. While fewer than capacity entries
are held, some sublist has room, so a chain of moves always ends and no insert
waits forever.

The free list is a bit vector of ``SUBLISTS`` bits, all set by reset, so no
memory is walked after reset. SRAM contents are never cleared, because a word is
read only below the fill count.

Hazard rules
------------

The rules below keep the order and the entry count right when operations meet.
Each is exercised by a directed bench run listed in "Gironde-PIFO design
review".

* **Search correction.** A pivot written while ranks are in either search stage
  is compared with them in the same cycle, and the match vector shifts with the
  array.
* **Write-time check.** The front compares every written entry with the lowest
  pivot and evicts one that ranks above it.
* **Pending eviction.** From the cycle after an entry leaves the front as an
  eviction, its rank is used as the lowest pivot by the search and by the
  front's write-time check, even while the eviction waits for its sublist's
  claim. Without this, a rank between the evicted rank and the old pivot would
  enter the front and leave ahead of the evicted entry.
* **Ownership by ID.** Splits, refills and evictions hold their sublist's ID as
  described above, and a split claims only with its destination secured.
* **Refill join.** The join rule of the refill path applies from the read, not
  from the first append, and compares with the refilled pivot.
* **Refill append race.** When an arriving rank at or above the refilled pivot
  is below the last entry about to be appended in the same cycle, the append is
  held for that cycle and the rank goes into the buffer.
* **Refill overflow.** The front and the refill buffer overflow as one sorted
  sequence, largest entry first.
* **Eviction.** An eviction lowers the lowest sublist's pivot to its rank, or
  opens a sublist when none exists or the lowest is full.
* **Split at 28.** Splits are asked for at 28 entries, and an insert to a full
  sublist waits with its credit withheld.
* **ID rules for capacity.** New IDs for rising, falling and equal ranks, and
  moves through neighbours when no ID is free.
* **Credits across reset.** Asserting ``rst_n`` also clears every
  sender's enqueue credits and stops its valid, and the top's initial credits
  start ``CREDIT_START_DELAY`` cycles after its own release, as "Gironde-PIFO
  interface", Enqueue links, states.
* **Order after the front.** Order is fixed when an entry leaves the front.
  Up to ten entries that left earlier (in the dequeue register, the spine
  station and the output FIFO) can precede a smaller rank that arrives later.
  The bench rule is in "Gironde-PIFO interface", Order.

Top
---

Enqueue lanes and port arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enqueue link has a lane of eight entries in each port's FIFO, so each port
has four lanes, 16 in all. An entry is registered at the north edge, written
into its lane beside its partition and freed from the lane when the port
arbiter takes it. A round-robin arbiter for each port picks one lane a cycle and
sends the entry to its partition against the partition's credits
(``enq_credit``). The partition's input buffer holds eight entries.

Dequeue path
~~~~~~~~~~~~

The partition sends an entry from its dequeue register against dequeue credits
(``deq_credit``). The entry passes a spine station and enters an eight-entry
output FIFO at the south edge, whose head drives ``deq{p}_valid`` and
``deq{p}_data``. ``deq{p}_ready`` acts only on the FIFO, which returns a credit
as each entry leaves.

Statistics and ring
~~~~~~~~~~~~~~~~~~~

The statistics counters and the ring registers are listed in "Gironde-PIFO
interface". The ring runs on ``ring_clk`` through the top's stop and then
``u_part2``, ``u_part0``, ``u_part1`` and ``u_part3``. A partition learns its stop
number from ``part_id``, tied at the top. The addressed stop crosses into the
core domain with a request and acknowledge pair, each through a two-flop
synchronizer (``gpifo_sync``), while the request and response fields are held
stable and have no reset.

Pipeline and latency
--------------------

Into an empty queue without contention, an entry passes ten registers from
input pin to output pin. The bound is 11, and the spare cycle is kept for a
spine station that timing may need.

=====  =========  ======================================
cycle  level      register
=====  =========  ======================================
1      top        north-edge input register
2      top        lane FIFO entry, beside the partition
3      top        arbiter output register
4      partition  partition input register
5      partition  pivot compare (match vector)
6      partition  encode and route
7      partition  front slot
8      partition  partition dequeue register
9      top        spine station
10     top        output FIFO head, south edge
=====  =========  ======================================

The count is measured as ``FIGURE latency_cycles`` by the latency run, defined
in "Gironde-PIFO interface", Latency.

Floorplan
---------

Top
~~~

The four partitions stand in mirrored pairs about a vertical spine:

=========  ==========  ===========
instance   position    orientation
=========  ==========  ===========
u_part0    northwest   R0
u_part1    northeast   MY
u_part2    southwest   R0
u_part3    southeast   MY
=========  ==========  ===========

Each partition's pins are on its spine edge, so the same abstract works in both
orientations. The partitions sit flush with the die edges. The channel between
the north and south pairs is 8.64 um, within the 12 um limit. The spine is
34.56 um wide and holds all of the top's logic.

* Enqueue pins and ``clk`` are on the north edge over the spine.
* Dequeue and scan pins are on the south edge over the spine.
* The ring pins and ``ring_clk`` are at the southwest corner, and the ring runs
  to the spine over ``u_part2`` on the reserved M6 tracks.
* No spine wire is longer than 300 um within one cycle. The longest run, from
  the north-edge input registers to the lanes of the south pair, is about
  250 um.

Partition
~~~~~~~~~

The partition is drawn in R0 with the spine to its east.

* The eight macros stand in four columns of two on the west side. A macro has
  all its pins on one long edge, so the columns face each other in pairs across
  two logic channels about 13 um wide, and every pin edge faces a channel or the
  logic region. The bank controllers, hold buffers and read registers are placed
  in the channels.
* The pivot array is placed near the enqueue pins in the upper third of the
  spine edge, and the front near the dequeue pins in the lower third.
* The refill path and the split engine sit between the macros and those two
  units.
* Ring, clock, reset and scan pins are in the middle third of the spine edge.
* Small clusters of spare cells are placed near the front and the ring stop.

Grid and layers
~~~~~~~~~~~~~~~

The partition width is a multiple of 1.728 um (27 M7 tracks) and its height a
multiple of 8.64 um (135 M6 tracks). The top places the partitions on the same
grid, so rows and the M6 reservation line up in both orientations. The vertical
tracks of a mirrored copy can sit half a pitch off the top's, which does not
matter because the top routes no vertical layer below M7 over a partition.

==========  ======================================================================
level       layers
==========  ======================================================================
partition   M1 to M6, leaving every third M6 track (index 0 mod 3 from the
            partition origin) free for the top
top         M1 to M7 for signals, M6 only on the reserved tracks over a partition
power       M8 and M9 at the top
==========  ======================================================================

Power grid
~~~~~~~~~~

The partition grid uses the M1 and M2 rails, M5 straps over cells and macros
joined to the macros' M4 supply bars, and M6 straps kept off the reserved
tracks. The M6 straps are the partition's supply pins. Only a minimum-width M6
wire fits between two reserved tracks, so these pins are resistive along their
length.

The top runs an M8 and M9 mesh, with M7 straps over the partitions at a pitch of
10.368 um for each supply (six grid steps). Each M7 strap drops onto every M6
supply pin of its net that it crosses. The block is fed from a centred array of
11 by 11 bumps, 16 um square at a 34.56 um pitch, with VDD where the column and
row numbers add up to an even number and VSS elsewhere, so the bumps of one net
are about 49 um apart. The top's IR run takes its sources on every M9 strap of
the bump's net under each bump. Chip integration must feed the block at that
array or a denser one.

Clocks
------

* ``clk`` enters at the north edge above the spine. The top's tree runs down the
  spine to the four partition clock pins and the spine registers, and it is
  balanced against each partition's own insertion delay, read from the
  partition's timing views.
* Inside a partition, the SRAM clock pins are tapped about 50 ps ahead of the
  flops. The read path gains that time and most of the macros' input hold is
  covered (see SRAM timing).
* ``ring_clk`` enters at the southwest corner with the ring and is asynchronous
  to ``clk``. Only the ring stops' synchronizers cross between the two.
* Clock gates are ``gpifo_clock_gate`` instances on ``ICGx*`` cells, with
  ``scan_en`` as test enable.

Resets
------

Both resets assert asynchronously and release through a ``gpifo_reset_sync``
in each domain at each level, five for ``clk`` and five for ``ring_clk``. Each
ring stop also passes ``rst_n`` through a reset synchronizer of its own on
``ring_clk``, so its ring side learns at once that the core is in reset and
learns of the release two or three ``ring_clk`` edges later. What each reset
clears, and its minimum length, are given in "Gironde-PIFO interface", Resets.
The points below show why those lengths are enough.

Every flop that needs a reset takes the synchronized reset of its domain. The
synchronized reset asserts at once and stays low for at least two edges of its
clock after the pin rises, so every flop sees it on a clock edge, whether it
resets asynchronously or on the edge. The length of the pin's pulse is
therefore set by the handshakes between the domains.

``rst_n`` (15 ns, 3 ``ring_clk`` or 18 ``clk`` cycles):

* The ring side of each stop sees the core reset at once. On its next
  ``ring_clk`` edge, at most 5 ns after ``rst_n`` falls, it withdraws a pending
  request and answers it with an error, and it refuses new requests with an
  error until its synchronizer releases.
* The withdrawn request reaches the core side through two flops on ``clk``, at
  most three ``clk`` edges (2.5 ns) later. The core side therefore stops seeing
  the request at most 7.5 ns after ``rst_n`` falls, and it leaves reset no
  earlier than two ``clk`` edges after ``rst_n`` rises. With 15 ns the request
  has been gone for at least 7.5 ns when the core leaves reset, so a request
  that was pending across the reset is never performed. A shorter pulse (4 ns,
  for example) can release the core while it still sees the request, and the
  core then performs an access that the ring has already answered with an
  error.
* The ring side releases two or three ``ring_clk`` edges after ``rst_n`` rises,
  later than the core side, so the ring treats the core as in reset for longer
  than it is, never shorter.
* In the core, the pipelines, lanes, FIFOs and credit counters clear on the
  first ``clk`` edge of the reset. The partition needs no walk after release,
  because the free list and the pivot valid bits clear directly. The top
  returns its initial enqueue credits ``CREDIT_START_DELAY`` (16) cycles after
  its release. By then both levels' synchronizers have released, since their
  release edges differ by at most one cycle, and the senders, which share
  ``rst_n``, hold no credits until then. The partition returns its own initial
  credits to the top, and the top its dequeue credits to the partition, after
  the same delay from their own release.

``ring_rst_n`` (15 ns, 3 ``ring_clk``):

* The ring side of every stop clears on its next ``ring_clk`` edge: the stop
  returns to idle, drops its request line and ``ring_out_valid`` falls. The
  synchronized reset guarantees that edge for any pulse, and 15 ns gives three.
* The core side sees the request line low through its two flops on ``clk``. It
  has already performed an access in progress with its field registers stable,
  and it drops its acknowledge. The response is lost, as the interface states.
* The acknowledge synchronizer on the ring side has no reset and keeps tracking
  the core's acknowledge. A stop accepts a new request only while it shows the
  acknowledge low, so a stale acknowledge is never taken as the answer to a new
  request.

Both resets together clear both sides, and the rules above still hold because
neither side starts a handshake until the other has shown its idle level.

Modes and scan
--------------

==========  ===================================  =======================================
mode        clocks                               setting
==========  ===================================  =======================================
``func``    ``clk`` 833 ps, ``ring_clk`` 5 ns    ``scan_en`` low
``shift``   both clock pins at 10 ns             ``scan_en`` high, both resets held high
==========  ===================================  =======================================

Every flop is a scan flop except the synchronizers. A partition has eight
balanced chains and the top four. A chain crosses between the two clock domains
only through a lockup latch, and no chain ends on a synchronizer's first stage.
The scan ports are present in the RTL, with ``scan_out`` tied low until scan
insertion.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

=========================================  ==========================
unit                                       cells (estimate)
=========================================  ==========================
front                                      12,000
enqueue stage and pivot array              18,000
refill path                                12,000
split engine                               9,000
four bank controllers                      8,000
input, output, ring stop, counters         5,000
buffers, hold cells, clock tree            12,000
partition                                  76,000
top                                        28,000
chip                                       332,000 and 32 macros
=========================================  ==========================

A partition holds about 9,600 scan flops. The largest groups are the pivot
array (160 x 31 = 4,960 bits), the front (64 x 32 = 2,048) and the refill buffer
(40 x 32 = 1,280). At 0.38 um2 a scan flop and 0.09 um2 for the other 66,400
cells, the cell area is 3,648 + 5,976 = 9,624 um2, which we carry as about
9,700 um2. A macro is 16.72 by 84.0 um, so eight of them take 11,236 um2. At 61%
utilization (cells and macros over the core) the partition needs about

    (9,700 + 11,236) / 0.61 = 34,300 um2,

or about 185 um square. We use 186.624 by 190.08 um (108 and 22 grid steps) as
the working outline. Its core, 1.08 um (four rows) inside the outline on each
side, is 184.464 by 187.92 um (34,660 um2), which gives 60.4% at the estimate.
RTL freeze fixes the outline at 61% from the measured cell area. The macro
columns take about 95 um of the width (four macros of 16.72 um, two 12.96 um
channels and a 2.16 um gap between the backs of the middle columns), and the
core keeps about 23,400 um2 outside the macros for 9,700 um2 of cells, a local
density of about 41%.

With that outline the die is 2 x 186.624 + 34.56 = 407.8 um wide and
2 x 190.08 + 8.64 = 388.8 um high, about 408 by 389 um. The spine
(34.56 x 388.8 = 13,400 um2) holds the top's 28,000 cells. Its 5,700 flops are
mostly the lanes (16 x 8 x 32 bits), the output FIFOs (4 x 8 x 32) and the
counters (12 x 48). That gives about 4,200 um2 of cells, 31% of the spine.

Port budgets
~~~~~~~~~~~~

Every partition port is registered inside the partition and again on the top's
side, so a crossing runs from one flop to one flop, and each side gets about
half the period. When this note was written the timing work had not reported its
chosen budgets, so the figures below are derived here.

We give the outside of the partition a round 400 ps. Timed alone, the partition
then keeps 833 - 25 - 400 = 408 ps for its own side, and the top's side of a
crossing must fit in the 400 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 34

   * - ports
     - mode
     - budget
     - reason
   * - enqueue, dequeue, credit, ``part_id`` and scan ports
     - func
     - 400 ps outside, 408 ps inside
     - flop to flop across the boundary
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - 2.5 ns (50%) outside
     - the same split on ``ring_clk``
   * - every clocked port
     - shift
     - 4.0 ns (40%) outside
     - the share the top's own pins have in shift
   * - ``rst_n``, ``ring_rst_n``
     - both
     - at most 833 ps to every synchronizer
     - asynchronous, and the release is resynchronized at each level

A port register on the partition side is placed within about 20 um of its pin.
Its path is a clock-to-output of 70 to 90 ps at SS (LVT flop, moderate load),
one buffer and the setup, well inside 408 ps. The top's side runs from the spine
register to the facing partition pin and is similar. Across both levels a
crossing therefore uses about 200 ps of the 808 ps, and the flat run with both
levels' parasitics checks that slack. The reset pins have no clock, and one
core period bounds their spread to the synchronizers so that all copies release
within a cycle of each other.

The top's clock tree is balanced against the partition's insertion delay, so the
skew between the two registers of a crossing stays within the uncertainty.

FIFO and credit depths
~~~~~~~~~~~~~~~~~~~~~~

A credit loop at full rate needs at least as many credits as its loop has
cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 8 60 12

   * - buffer
     - depth
     - registers in the credit loop
     - cycles
   * - enqueue lane
     - 8
     - top input register, lane entry, arbiter register, credit register,
       sender's input register
     - 5, plus the sender's
   * - partition input buffer
     - 8
     - arbiter register, partition input register, credit register, top credit
       register, registered credit counter
     - 5
   * - output FIFO
     - 8
     - dequeue register, spine station, FIFO entry, credit register, partition
       credit register, credit counter
     - 6

* The lane loop is five cycles inside the top and the link, which leaves three
  of the eight credits for the sender's own registers.
* The partition input loop passes four registers, and the registered credit
  counter adds a fifth cycle. Four credits would give four entries in five
  cycles, a loss of 200,000 slots per million, so the buffer holds eight.
* The dequeue loop is six cycles, and eight credits keep one dequeue a cycle
  with two to spare. ``deq{p}_ready`` acts only on the output FIFO.

The refill buffer holds 40 entries, a full sublist of 32 plus one row of
arrivals that join it. The front holds 64, and a refill starts when it falls
below 32. A refill reaches its first append about six cycles after the read
(read, read register, two sort stages, merge, append), and its last entry about
ten cycles after, so 32 entries in hand cover a refill at one dequeue a cycle.
The priority rule at 16 entries covers a refill that had to wait for the banks.

Macro operation budget
~~~~~~~~~~~~~~~~~~~~~~

The eight single-port macros offer eight operations a cycle. On the sustained
workload they carry:

======================  ======================================  ===================
source                  rate                                    operations a cycle
======================  ======================================  ===================
inserts into sublists   up to one a cycle, read and write       2.0
splits                  one per 14 inserts, 8 reads, 8 writes   1.15
refills                 one per 24 dequeued entries, 8 reads    0.33
front evictions         read and write, workload dependent      under 0.2
total                                                           about 3.7 (46%)
======================  ======================================  ===================

A split leaves two halves of about 14 entries, which reach 28 again after 14
inserts, so 16 operations are spread over 14 inserts. With the expected share of
95% of inserts reaching sublists the total is about 3.5. The load per macro is
under one half, and the rotation of rows over banks keeps any one bank from
taking a sublist's whole traffic. These figures count macro accesses only and
do not rest on the macro's timing view.

Throughput workload
~~~~~~~~~~~~~~~~~~~

The workload and the figure ``enq_loss_ppm`` are defined in "Gironde-PIFO
interface", Throughput. The limit is 5,000 lost slots per million, and our own
target is 1,000, a fifth of it. The bench prints the share of inserts that
reached a sublist beside the figure.

Ranks are drawn from the 8,192 values at and above the port's last dequeued
rank. With ranks uniform over the whole 16-bit range and the minimum removed
each cycle, the queue drifts to its largest ranks, most arrivals then land below
the lowest pivot and pass through the front alone. Worked through, the share of
inserts reaching sublists falls to about 13% by cycle 20,000, and that workload
would understate the loss about threefold. The moving window is expected to
keep about 95% of inserts in sublists throughout the run, and the ranks stay below 65,536 for the
20,000 cycles.

The throughput limit applies up to 3,072 entries held per port (60% of
capacity), the occupancy of that workload. Above it, and in particular once no
free ID is left (near three quarters of capacity with random ranks), inserts
can wait for neighbour moves. Every entry up to capacity is still accepted, but
no rate is specified there.

IR drop
~~~~~~~

The static drop limit of 3% a rail is shared between the levels because their
drops add. The top carries the whole current from the bumps, so it gets 2.0%,
and each partition 1.0%. Each SRAM counts as 3 mW. Its view gives about 3.3 mW
at 1.2 GHz from the clock pin alone, and the IR runs add the difference wherever
a workload gives less.

The partition's IR run takes its sources at the points where the top's M7
straps drop onto its M6 pins, so its 1.0% includes the drop along those
resistive pins. Fed from both ends, that drop grows with the square of the drop
pitch. Worked through, a pitch of 20 um costs about 1.2% along the pin, more than the whole
partition share. At 10.368 um it is about 1.2 x (10.368 / 20)^2 = 0.32%, which
leaves about 0.7% for the rails, the M5 straps and the vias. The sign-off IR run
with those sources decides. The figures rest on the SRAM power of its
typical-only view and are estimates.

SRAM timing
~~~~~~~~~~~

The macro's view is typical only. It gives a clock-to-output of 218 ps and a
setup and hold of 50 ps on every input, and the same figures are used at SS and
FF with a 10% derate on the macro. Every figure through a macro below is
therefore an estimate.

* Read. The macro clock arrives 50 ps early, so read data is at the macro pin
  218 x 1.1 - 50 = 190 ps after the flops' edge. The read register in the
  channel captures at 833 - 25 = 808 ps less its setup of about 20 ps, which
  leaves about 600 ps for the wire, over 500 ps of slack after routing.
* Write and address. A flop launches at the flops' edge, and the macro captures
  at 833 - 50 = 783 ps less 50 ps setup and 25 ps uncertainty, which leaves
  708 ps.
* Hold. The macro's 50 ps hold counts from its own early edge, so data must
  arrive 50 - 50 + 8 = 8 ps after the flops' edge. A flop's clock-to-output at
  FF covers that, and hold buffers in the channels cover the spread of the
  tapped clock.

Sizing parameter
----------------

``SUBLISTS`` in ``gpifo_pkg`` sets the sublists per partition: planned 160,
accepted 32 to 176. It sets the capacity (``SUBLISTS`` x 32), the pivot array
width and the free list, and it fits the 8-bit sublist ID and the 256 words of a
macro. The pivot array is the largest part of the partition that scales with
it.

The cell count at first synthesis decides the value. The sign-off command fits
about 110,000 synthesized cells in one level on ASAP7, and if a partition comes
out larger the parameter may go below its range. The measured count and the
value chosen are recorded here at first synthesis.
