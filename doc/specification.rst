Gironde-PIFO specification
==========================

Gironde-PIFO is the push-in first-out scheduler for four 800GbE egress ports.
Each port owns one hardened partition, ``gpifo_part`` (instances ``u_part0`` to
``u_part3``), which holds up to ``SUBLISTS`` x 32 entries and always offers its
smallest rank. ``SUBLISTS`` is 32, so a port holds up to 1,024 entries. The top,
``gpifo_top``, steers enqueues from four ingress links to the partitions,
returns dequeues to four egress links, counts traffic and carries the register
ring. The kit is ASAP7, and the core clock ``clk`` runs at 1.2 GHz (833 ps) at
SS, 0.63 V, 100 C.

The pins, the link handshakes, the order rule, the register map and the effect
of each reset are given in "Gironde-PIFO interface" and are not repeated here.
This note describes the RTL as built. Where it departs from the implementation
plan or from a fix of "Gironde-PIFO design review", the text says so, and the
open departures are collected under "Rules not met".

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
``SUBLISTS`` slots sorted by pivot, and the free list of sublist IDs.

=================  =====  =====================================================
field              width  content
=================  =====  =====================================================
valid              1      the slot holds a sublist
pivot              16     lowest rank that the sublist may hold
sublist ID         8      the sublist's address in the banks
fill count         6      entries in the sublist, 0 to 32 (36 under a split)
=================  =====  =====================================================

A separate register holds the largest rank of the highest sublist. The free
list is a bit vector of ``SUBLISTS`` bits, all set by reset. The lowest free ID
is kept in a register and its successor is found ahead of time, so an
allocation only picks between two IDs.

The search takes two stages. The first compares the arriving rank with every
pivot and registers the match vector. The second encodes the vector, selects
the slot and routes the entry to one of three places:

* the front, when its rank is below the lowest pivot or no sublist exists,
* the refill buffer, when it joins a refill (see Refill path),
* the selected sublist, through the insert queue of the banks.

The array changes in one way a cycle, an accepted eviction first:

* An eviction that joins the lowest sublist lowers that slot's pivot in place.
* An eviction into a full lowest sublist opens a new lowest slot from the free
  list and shifts the array up by one.
* A refill removes the lowest slot and shifts the array down by one.
* A split inserts a new pivot above its sublist and shifts the slots above it
  up by one.
* A move between neighbours rewrites the pivot between them in place.
* A rank at or above the largest entry of a full highest sublist opens a new
  highest slot.

In a cycle that changes the array, the match vector held between the stages
shifts with the array. The ranks held in both stages are also compared with the
pivot written in that cycle (two extra comparators), so every route decided from
the next cycle on uses the new array. The route decided in the cycle of the
change still uses the old one. This matters only for an accepted eviction that
lowers the lowest pivot. A rank between the evicted rank and the old pivot is
then sent to the front, and the front's write-time check sends it back as an
eviction into the lowest sublist (see Front). Every operation in flight names
its sublist by ID, never by slot index, because slot indices move.

Front
~~~~~

The front (``gpifo_front``) holds 64 slots sorted by rank. In each cycle it can
pop slot 0, insert one entry at its sorted place, and append up to four sorted
entries from the refill buffer at its tail. The arriving rank is compared with
all 64 slots in the cycle in which it is written, so compare, slot select and
shift form a one-cycle loop beside the pop.

Each entry is checked against the lowest pivot when it is written, and an
entry that ranks above it leaves as an eviction instead of being written. While
an eviction from a full front waits in the eviction register, its rank stands
in for the lowest pivot, so a later rank between the two cannot enter the front
and leave ahead of it. An entry evicted because it ranks above the pivot does
not stand in, since the pivot already bounds the front below it. An insert
that would evict while the register is occupied waits in the route register.

While a refill is in flight, the lowest pivot in the array is that of the next
sublist, which bounds the refilled entries only from above. The check then also
applies the refill's join rule (see Refill path) to the written entry. An entry
that would join the buffer leaves as an eviction and joins through the join
register, and the appends wait while it is in the eviction register, and in
the route register unless the eviction register waits (below). This covers an entry that was sent to the front before the
grant and waited in the route register across it, for example behind an
eviction held for a full lowest sublist, and an entry that was sent to the
front before the refill's join bound dropped. The front sends such a join
whatever the buffer holds, because a full buffer makes room by a spill (see
Refill path). An entry that ranks above a spill waiting in the eviction
register does not hold the appends. The spill lowers the lowest pivot to its
own rank, so the entry follows it into the pivot array and never joins the
buffer.

No append waits for the eviction register while that register waits. An
entry held to the join bound holds the appends, and is taken into the
register, only in a cycle that follows one in which the register was empty
or its entry left. While the register waits, for room in a full sublist or
for the buffer, the appends go on and the entry stays in the route register.
Appends that pass its rank turn it into a plain insert, and the end of the
refill lets it go by the lowest pivot. The wait of the register itself
therefore never stops the front.

The insert's slot select assumes a sorted front. It writes the entry into every
slot whose left neighbour ranks at or below it and whose own entry ranks above
it, which is exactly one slot while the front is sorted. The checks above keep
the front sorted, so the select never sees an unsorted front.

When an insert finds the front full, the larger of the new entry and the last
slot leaves as an eviction. This holds during a refill as well, and the front
and the refill buffer then overflow as one sorted sequence (see Refill path).

The eviction register holds one entry, and it also carries the refill
buffer's spills into the pivot array. The pivot array accepts it while the
insert queue holds at most 10 entries and the split engine's hold queue at most
four, and an accepted eviction lowers the lowest pivot in the next cycle, before
its write reaches the banks. It joins the lowest sublist when that has room,
and the pivot drops to its rank if that is lower. A full front's eviction into
a full lowest sublist, or into an empty array, opens a new lowest sublist from
a free ID instead. With no free ID it waits and makes the full sublist the
split engine's waiting candidate, as an insert does (see Split engine).

An entry evicted because it ranks above the lowest pivot never opens a new
sublist, because its rank lies inside the range of an existing one. It joins
the second sublist when it ranks at or above the second pivot, and the lowest
sublist otherwise. The second case arises when the eviction just before it
has opened a new lowest sublist below its rank (commit 37281cf). Taken into
that new sublist, the entry would be refilled into the front while smaller
entries of the second sublist were still held, and would leave ahead of them.
When the sublist that it belongs to is full, the eviction waits and makes that
sublist the waiting candidate whether or not an ID is free (commit e41d47c).
Before this change an eviction named its sublist only when no ID was free, so
with free IDs nothing split the sublist, the eviction was held for good and the
port stopped taking entries.

While a refill is in flight, an eviction that ranks below the lowest pivot, or
finds no sublist at all, joins the refill buffer through the join register
instead of the next sublist (commit c32b875). This is the case of a full
front's eviction during a refill, and of an eviction that waited across a
refill grant. Taken into the next sublist, it would leave after the refilled
entries above it. Appends and joins from the route stage wait until the
eviction is in the buffer. A spill from the refill buffer is the one eviction
below the lowest pivot that goes into the array (see Refill path).

An insert at or after the front's last entry, or into a front of at most one
entry, lands on the first slot of a same-cycle append. The insert is written
and the append waits one cycle. The case is decoded as its own signal
(``collision``), so that the priority can be changed without moving other
logic. It compares the insert with the last entry, which is a shorter path than
the insert slot.

SRAM banks
~~~~~~~~~~

Each of the four banks (``gpifo_bank``) is two ``fakeram_256x128`` macros behind
``gpifo_sram``, each with a read register beside it. A 128-bit word holds four
entries.

* Row ``r`` (0 to 3) of sublist ``s`` is placed in bank ``(s + r) mod 4`` at
  address ``s``.
* Entries 0 to 3 of a row are in the low macro and entries 4 to 7 in the high
  macro.
* Entry ``f`` of a sublist (its fill count before the insert) is in row
  ``f / 8``, position ``f mod 8``.

At ``SUBLISTS`` = 32 addresses 0 to 31 are used and 32 to 255 are not. The
rotation spreads the inserts into rows 2 and 3, where most inserts land, over
all four banks, and it lets a refill or a split reach the four rows of one
sublist without waiting on one bank.

The bank controller (``gpifo_sublist_ctl``) holds an insert queue of 16
entries. It takes routed inserts, accepted evictions and the entries that the
split engine releases, and it issues up to two inserts a cycle to different
macros. The macros have no write mask, so an insert is a read-modify-write of
one word. The word is read, registered beside the macro and written back two
cycles after the read. The controller keeps the last word written to each macro
and forwards it when a held read has the same address, so a later insert to
the same word sees the earlier one.

Each macro serves one access a cycle, in this order:

1. an insert's write-back, which owns its cycle,
2. refill reads, while the front holds fewer than 32 entries,
3. split reads and writes, while the insert queue holds fewer than six entries,
4. insert reads,
5. split writes, then split reads,
6. refill reads.

Refill reads go ahead of inserts only while the front holds fewer than 32
entries, so a refill requested at 32 to 47 entries (see Refill path) reads
behind the inserts until the front falls below 32. With the plan's bound of 16,
a refill of a full sublist of equal ranks on the workload took about 23 cycles
from the grant to the first append, and the front ran empty for a few cycles in
each refill (commit 7f14630).

The split engine goes ahead of insert reads while the queue is short, so that a
steady stream of inserts cannot starve a split. Its requests come from
registers, so the insert issue does not wait for the split grants.

An insert into the word that the previous cycle's insert read needs no read of
its own. Its write-back follows the earlier one and takes the word from the
forwarding register, so a run of inserts into one word issues every cycle
instead of every second one (commit 5b3fea1). Such an insert still gives way
to an urgent refill read and, while the queue is short, to the split engine.

Refill path
~~~~~~~~~~~

The refill path (``gpifo_refill``) asks for the lowest sublist when the front
holds fewer than 48 entries. The grant waits for a cycle in which the pivot
array did not change and the split engine holds neither the lowest sublist nor
its other half. At the grant the sublist leaves the pivot array, and the refill
path keeps its ID, count and pivot in registers.

While the front holds fewer than 48 entries, the split engine claims neither
of the two lowest sublists and makes no move down into the second one. The
second sublist becomes the lowest at the grant, so a split of it claimed while
the refill was wanted held up the next refill. Split halves at the bottom are
also small, and back-to-back refills of 8 to 18 entries delivered fewer
entries than the port handed out. Below 56 entries the engine claims the two
lowest sublists only for a wait, so a split claimed ahead of any wait has
run for at least nine cycles by the time the refill asks (see FIFO and credit
depths).

An eviction that waits while a refill is in flight is served below 48 as
well, and so is every chain step that brings it room. Such an eviction is a
spill of the refill buffer or an eviction above the lowest pivot, and its
sublist is the lowest or the second one. The refill already holds its own
sublist, so the claim cannot hold it up, and the front below 48 never delays
the room that the eviction waits for. The appends do not wait for such an
eviction either (see Front), so the front keeps handing out the refilled
entries while it waits.

The path first waits until no insert for that ID is queued or in a
read-modify-write. It then reads the sublist's words one a cycle, with no more
than three words in flight or waiting, into a three-word queue. Each word is
sorted as it arrives. Its unused lanes are cleared and placed last, because
they may never have been written. The sort makes the six rank compares of four
lanes side by side and sends each lane straight to its place, one compare level
instead of a three-level network (commit 1ff8b7a). The oldest word is then
merged into the sorted refill buffer of 40 entries, four entries a cycle. Once
every word has been read, the ID returns to the free list.

Appends start when the whole sublist is in the buffer. The front takes up to
four entries a cycle at its tail, fewer when the buffer or the free tail holds
fewer. An append waits in any cycle in which

* a word or a held join is merged into the buffer,
* a join waits in the route register and ranks at or below the append bound,
* a rank that may join (see below) is in the encode stage, ranks at or below
  the append bound and loads into the route register in that cycle, or
* an eviction joins the buffer.

A rank that may join but cannot load, because the route register waits for the
eviction register, holds no append, and the refill may end while it waits. The
route register can wait there for room that only the split engine makes, and a
hold would then keep the front empty. Appends that pass the rank make it a
plain insert of the front, and after the refill it is routed by the lowest
pivot.

The append bound is the largest entry that the append can take: the fourth
buffer entry, or the last one when the buffer holds fewer. Without the hold, a
rank that joins the buffer could be compared with the last appended entry while
entries above it are written to the front in the same cycle, and it would then
leave after them. A join above the bound lands behind the appended entries, so
it needs no hold. When every join held the appends for its encode, route and
merge cycles, a buffer that took a join every other cycle moved about four
entries in eight cycles, and the front ran empty.

From the grant until the buffer is empty, the following holds:

* An arriving rank at or above the join bound and above the last appended
  entry joins the buffer. A rank that matched the lowest sublist in the cycle
  of the grant joins as well.
* A joining rank is registered and goes into the buffer alone in its cycle. It
  waits while the buffer and the entries owed to it reach 40.
* Any other rank takes its sorted slot in the front.

The join bound is the refilled pivot, or the rank of an eviction that waited
across the grant when that is lower. The front and the buffer overflow as one
sorted sequence, in which every front entry ranks at or below every buffer
entry and every buffer entry at or below the lowest pivot. A full front evicts
its last entry during a refill as at any other time, and the eviction joins
the buffer (see Front). The join bound and the last appended rank then drop to
the rank of that entry, or of any other eviction that joins below them, so a
later rank above it joins the buffer instead of entering the front ahead of
it. An entry routed to the front before the drop is caught by the front's
write-time check.

A full buffer makes room by a spill of its largest entry into the pivot
array:

* A joining eviction goes into the buffer, and the largest buffer entry takes
  the eviction register in the same cycle. An eviction that ranks above every
  buffer entry stays in the register and is the spill itself.
* A join that waits for room in the encode stage spills the largest entry
  when the front holds 63 entries or more and neither the eviction register
  nor a front insert is occupied. With room in the front, the appends make
  room instead.

A spill waits until the whole sublist and every owed join are in the buffer,
so it is the largest entry that the refill will hold. It then enters the pivot
array like a full front's eviction. It joins the lowest sublist and lowers its
pivot, or opens a new lowest sublist from a free ID, or with no ID free waits
and makes the lowest sublist the split engine's waiting candidate. While it
waits, its rank stands in for the lowest pivot both in the front's write-time
check and in the join rule, so a rank at or above it goes to the front and
the check sends it into the array after the spill. A spill is marked as such
only while its refill lasts. An eviction that a later grant leaves behind
joins that refill's buffer.

The plan read all rows in one cycle, sorted rows of eight and appended eight a
cycle. The refill path as built appends four a cycle. The 47 entries left in
the front at the request cover the refill of a full sublist, but not every
split of a low sublist, nor short sublists refilled one after another (see
FIFO and credit depths and Rules not met). The
eight-entry sorting network ``gpifo_sort8`` serves only the split engine's
pivot sample.

Split engine
~~~~~~~~~~~~

A sublist becomes a split candidate at 28 entries, so four more inserts still
fit while the engine finishes another split. The highest sublist becomes one at
20 entries (commit d9110a8). On the sustained workload the window of ranks
rises, so the highest sublists hold the widest ranges and take most of the
inserts, and neither four nor eight places covered the engine's queue. A
candidate holds at most 31 entries. A highest sublist that is still taking
rising ranks and a lowest one that is still taking only evictions are not
candidates (see Capacity). A full sublist is split only when an insert or an
eviction waits for it, because a sublist closed by a new ID may never take
another entry.

The split engine (``gpifo_split``) works on two splits at once. The front half
claims a sublist and reads its words into a 32-entry store. When no insert for
the sublist is queued, in a read-modify-write or being pushed into the queue,
the reads start in the cycle after the claim. Otherwise the words that no
pending insert touches are read while the others drain, and the rest follow
once the last of those inserts is written. The bank controller reports the
pending words by macro a cycle late, which is safe because no new insert for
the sublist reaches the banks after the claim.

The front half sorts a sample of eight ranks with ``gpifo_sort8`` (19
compare-exchange cells, two layers before its stage register and four after it)
and takes the middle one as the new pivot. A sublist of 25 entries or more is
sampled once a word, at slots 0, 4, 8 and so on to 24 and at slot 27. Below 28
entries its last entry takes the place of slot 27. The first row holds the
oldest entries, which sit low in a range that is still rising, and its middle
split such sublists far off their median (commit 5b3fea1). Sublists of 25 to 27
entries are what a chain of moves leaves behind, and with bottom ranks their
first rows hold the oldest and largest entries, so a move sampled there carried
two entries a step instead of the room that the neighbour had (commit 0bf7580).
A smaller sublist is sampled in its first row, so a claim needs at least eight
entries.

The engine then counts the two halves. When the pivot array takes the new
pivot, the front half hands the store to the back half, which packs the halves
into words, writes up to two words of each half a cycle, and then releases the
inserts held for them. The entries below the new pivot stay at the old ID and
the rest go to a free ID.

In a split, entries that tie with the pivot go to the two halves by turns, the
first one low, so a sublist of equal ranks still splits and neither half is
empty.

Inserts to a sublist under split are handled in two ways:

* Until the new pivot is in the array, an insert or eviction for the sublist
  is written into the engine's store at its position. A sublist held for a
  split, not a move, also takes up to four inserts beyond 32 in that time,
  which the engine keeps beside its store.
* After that, inserts for either half wait in an eight-entry hold queue and
  are released into the insert queue once the halves are written.

Without these places an insert to a full sublist that the engine had already
claimed waited for the rest of the split, 13 to 17 cycles, and held up every
insert behind it (commit d2c2f9f). They are taken only by inserts, never by
evictions, and only in a cycle that follows no change of the pivot array and
accepts no eviction. In other cycles such an insert waits.

The extra entries are counted into the halves with the store, and one that ties
with the pivot goes to the upper half. If either half would then hold more than
32, the pivot steps one sample towards that half and the halves are counted
again. The extra entries are written after the halves. When the pivot array
takes the pivot they enter the hold queue ahead of any later insert, and they
are released with the held inserts.

Stepping alone need not settle. The inserts taken since the claim can all lie
between two neighbouring samples, so that the higher one leaves too many
entries low and the lower one too many high. A sample of the first row makes
this likely, since it holds only the oldest entries. The engine therefore marks
the store entries at or below the last pivot that left too many high, and those
below the last pivot that left too many low. When the step turns back, or would
pass the end of the sample, it gathers the marked entries that lie between the
two pivots, eleven slots a cycle on the gather of the fine select (see
Capacity). The first eight of them in slot order are sorted as a new sample,
the middle one becomes the pivot, and the step continues within that sample.

This always ends, for these reasons:

* The store is full whenever a half exceeds 32.
* The 16th smallest of the 32 store entries always fits as the pivot. With
  its share of the ties and all four extra entries a half then holds at most
  28.
* Every pivot that failed lies on the side of that entry that it failed on, so
  the entry always lies strictly between the two marked pivots.
* A new round starts only between two entries of the last sample, or beyond
  its end, so it excludes every entry of that sample. A gather of eight
  entries or fewer has taken every entry between the marked pivots, and the
  step then reaches a pivot that fits without turning.

The first gather finds at most 24 store entries, because the eight samples lie
outside it, so a split needs at most three rounds whatever the inserts do. A
refill that waits for the lowest sublist is then granted once the halves are
written.

An insert that the split redirects into a half that is already full waits, and
from the next cycle on it waits on that full sublist like any other insert.
The cycle of the redirect is not counted in ``LOST_SLOTS``.

Any other insert to a full sublist, one that takes no extra place, waits with
``enq_credit`` withheld. Each cycle of such a wait is a lost slot and counts in
``LOST_SLOTS``.

The candidate is chosen afresh every cycle, in this order:

1. the sublist that an insert or eviction waits for, when it can be split or
   moved at once (a free ID, or a neighbour with room, see Capacity),
2. otherwise, while something waits, the next mover of the chain towards room
   (see Capacity),
3. the candidates holding 31, then 30, then 29 entries, with the highest
   sublist counted as four more than it holds, highest first within each
   count,
4. the other candidates, highest first.

The counts come first because most lost slots on the workload were inserts to
a sublist that reached 32 while the engine served another one. The order of
commit 0276078 took the highest sublist at 24 ahead of a middle one at 31
(commit d9110a8).

The choice is registered, and a split written in the same cycle shifts it with
the array. The claim is made in a cycle that follows either a split or no
change of the pivot array, so the count that it reads is current and the engine
can claim again in the cycle after a split. A claim also needs a secured
destination: a free ID for a split, or else a neighbour that may take the move
(see Capacity). When both neighbours may, the one with fewer entries is taken,
the upper one on a tie. Without a destination the sublist stays unclaimed. A
sublist whose halves the back half is still writing is not claimed again.

Sublist ownership
~~~~~~~~~~~~~~~~~

The split engine holds a sublist and its destination from the claim until the
back half has released the held inserts. Inserts and evictions for either ID go
to the engine in that time.

* A refill never takes a lowest sublist that either half of the engine holds.
  It waits until the halves are written and then takes the new lowest sublist.
  The plan let it go as soon as the new pivot was in the array.
* The engine never claims the lowest sublist in the cycle of a refill grant,
  and the candidate is chosen afresh each cycle, so no queued split outlives a
  refill of its sublist.
* A move down into the lowest sublist holds that sublist from the claim cycle
  (commit b831b29). Before, a refill could be granted it in that cycle and
  free its ID, and the entries that the move then pushed into it were lost.
* A split claims its sublist only once its destination is secured, either a
  free ID or a neighbour with room. Until then the sublist stays unclaimed and
  a refill can take it.
* The destination of a move may still be written by the back half of the
  previous move (commit 286a58a). The new pivot waits for the back half in any
  case, so the two writes never overlap, and a chain of moves overlaps the
  reads of one step with the writes of the step before.
* A refill reads its sublist only after the inserts queued for it are written.

Capacity
~~~~~~~~

Capacity is ``SUBLISTS`` x 32 entries (1,024), and the front, the refill buffer
and entries in flight count against the same total. The partition returns an
enqueue credit only while the entries it holds and the credits the top holds
stay below capacity. The plan requires every entry up to capacity to be
accepted, more slowly near the top. Sublist IDs must not run out before that,
and the pivot array has these rules for it:

* A full highest sublist that receives a rank at or above its largest entry
  opens a free ID instead of splitting. The new pivot is the rank, or one above
  the old largest entry when the rank is higher, so a rank that the lanes
  deliver late still finds room above the full sublist.
* A full front's eviction into a full lowest sublist opens a free ID in the
  same way.
* A highest sublist opened for a rising rank is not split at the threshold
  while it keeps taking rising ranks, and it fills to 32 before the next ID is
  opened. Because the four lanes reorder a rising sequence slightly, it stops
  counting as rising when a rank lands in the lower half of its range or more
  than 64 below its largest entry. A lowest sublist opened for an eviction is treated the same way while
  it takes only evictions. Rising, falling and equal ranks therefore fill
  sublists to 32 instead of leaving 16 behind at each split.
* A rising or equal rank that fills the highest sublist to 32 opens the next
  one in the following cycle, with its own rank as the pivot, so the next such
  rank finds room without a wait (commit 5b3fea1). The opening goes ahead only
  if the rank then in the encode stage matches the highest sublist and lies at
  or above that pivot.
* With no free ID, the split engine moves the lowest entries of a full sublist
  into its lower neighbour, or its highest entries into its upper neighbour,
  and moves the pivot between them. The moved entries go to the neighbour as
  single inserts after its last entry. A full highest sublist with no free ID
  is moved like any other (commit 852e2f3).
* When neither neighbour of a waiting sublist may take a move, entries pass
  along a chain of moves towards room, as described below.
* Sublists that share one pivot hold entries of that rank alone, and narrow
  rank windows leave many such groups. An insert whose rank equals the pivot
  of its full sublist goes to the nearest sublist of the same pivot below it
  with room, a cycle after its wait starts, and no split or move is claimed
  for that wait. The group is found from a registered flag per slot, set when
  its pivot equals the next slot's, and the insert goes only if the array did
  not change in either cycle.

A move is made either for a wait or ahead of any wait, and the two kinds need
different room in the neighbour (commit 286a58a). Room for a wait depends on
the size of the array: up to 64 sublists it is a sublist of 30 or fewer, and
above 64 (``SUBLISTS`` greater than ``FRONT_SLOTS``) a sublist of 31 or fewer.

=====================================  ============================  ==================================
move                                   neighbour at the claim        entries moved, at most
=====================================  ============================  ==================================
wait or chain step, up to 64 sublists  30 or fewer                   enough to fill the neighbour to 31
wait, above 64 sublists                30 or fewer                   enough to fill the neighbour to 31
wait, above 64 sublists                31                            exactly one
chain step, above 64 sublists          31 or fewer                   enough to fill the neighbour to 32
ahead of any wait                      27 or fewer, and at least     half the difference
                                       four below the mover
=====================================  ============================  ==================================

A move ahead of any wait leaves the two sublists about level, so the entries
are not sent back by the next move. Its bound of 27 is the one that commit
725644a restored after a bound of 29 for every move had pushed the ring reset
run past the order window.

Up to 64 sublists a move for a wait leaves one place in its neighbour, which
the entries of the front make up for (see the argument at the end of this
section). Above 64 sublists every place must be reached, so a chain step
fills its neighbour to 32 (``CHAIN_FILL`` in ``gpifo_pkg``) and carries every
place that it passes. The move of the waiting sublist itself still fills a
neighbour of 30 or fewer only to 31, because a move that filled it could
leave the waiting rank on the full side. Two neighbours then passed the same
18 entries back and forth on the ``fill_low`` run at 176 sublists. An insert
that a move redirects into a neighbour it has just filled waits on that
neighbour. While the route register is held, an insert's wait above 64
sublists does not take the engine, and the other wait is served, usually the
eviction that holds the register. Otherwise the eviction's chain could fill
the insert's sublist and the insert's own move undo the step, as on seed 9 of
that run.

A chain runs while something waits, no ID is free and neither neighbour of the
waiting sublist may take a move. While any sublist holds 24 entries or fewer,
the chain runs towards the nearest such sublist, and otherwise towards the
nearest room for a wait. The sublist next to that room, on the side of the
waiting sublist, moves first, so entries pass along towards the room (the
nearer side first, upwards on a tie). The bound of 24 makes each step carry
several entries instead of one. A chain step moves its entries only towards
the chain's room, never into its other neighbour (commit e3635a4); before,
a step took whichever neighbour had more room and could send the entries
away from the wait.

A chain ends as soon as an ID is free, because the waiting sublist can then be
split. The choice learns that the waiting sublist can be split or moved at once
a cycle late, so in the cycle in which a refill frees an ID it may still name
the chain's next mover, which would take the ID. While something waits, a
claim whose choice does not name the waiting sublist is therefore not made
while an ID is free, and the waiting sublist is claimed two cycles later
(commit 75dbe6d). The chain's own search is registered over two more cycles,
so a step claimed two or three cycles after a refill grant, a new lowest
sublist or a split below the step names the sublist next to the one it meant,
and moves entries between two sublists that may both have room.

Two waits pull room from the farthest room for a wait instead, once no
sublist holds 24 or fewer (commit e3635a4):

* a wait at the lowest sublist after it has taken 16 or more evictions from
  a full front and no insert since its last refill, as under falling or equal
  ranks, and
* a wait at the highest sublist while it counts as rising.

Such a wait comes back after every few entries, and the room lies spread one
to six places a sublist over the far end of the array. A nearest-first chain
then crossed the same full sublists again for every few places: on port 0 of
the bottom run of seed 1 each chain carried one to six places over 6 to 20
steps of about 16 cycles. A chain from the farthest room carries each
sublist's room as it passes, 9 to 22 places a chain there. Random ranks wait
in the middle of the array, near room, and keep the nearest rule, under which
the capacity run passes on more seeds. Above 64 sublists the farthest room is
sought no more than 32 sublists beyond the nearest one. A chain from the far
end of 176 sublists gathered more places than a step can move and then
shuffled entries among the sublists that it had emptied.

While the egress stands still (the front has handed out nothing for 64
cycles), the last free ID is kept back (commit e3635a4). Splits ahead of any
wait never take it. A wait or an opening takes it once the partition holds
``CAPACITY - RESERVE_TAIL`` entries (``RESERVE_TAIL`` = 32, so 992), or when
a wait finds no room at all. The entries that arrive last
then find a sublist of room at once rather than at the end of a chain of moves
across the array, which took up to 1,000 cycles on port 0 of the bottom run and
let the resumed egress overtake them. While entries leave, the ID is free to
every claim as before: on the throughput workload a kept ID cost more slots
than it saved.

The bottom run stops each port 48 entries short of capacity with the egress
stalled, so that each partition holds 968, and reads ``FREE_SUBLISTS``, which
must not be zero. With a full front the sublists then hold at most 904
entries, too few for a wait to find every other sublist full, so only the kept
ID can explain a free one. The check fails on the RTL of 9dadd8a and with the
kept ID released too early (mutant 109 of the sign-off command's draw).

A move is sized as follows:

* The pivot is first taken among the sorted samples nearer the end that
  leaves, the nearer the less room the neighbour has. A chain step, and a
  move for a wait that follows one until the next split or move ahead of any
  wait, starts one sample further in for every four places of room (commit
  d13b65a). Rising or falling ranks leave a sublist in rank order, so a
  sample there cuts off about four entries, and the usual start moved half
  the room or less.
* The size is checked against the neighbour's count of the cycle before, so a
  move waits for a cycle in which the neighbour took no entry.
* When too many entries would leave a move for a wait and at most eight of
  them leave, those entries are sorted once more on the sample sorter and the
  pivot is taken among them, so that exactly the neighbour's room leaves
  (the fine select, commit d13b65a). The leaving entries are gathered
  eleven slots a cycle over the last two cycles of the settle count and the
  cycle that starts the select, when the sides are already final, so the
  gather adds no cycle. Before it, a move with two to six places in the
  neighbour moved one entry.
* In other moves that would carry too many, the pivot steps one sample
  further out and the two sides are counted again. Only past the last
  sample, or after a fine select that no longer fits, does the largest (or
  smallest) entry become the pivot, and exactly one copy of it then moves. A move down at the smallest entry also takes every entry below
  that pivot, since an insert can reach the store after the pivot was taken
  (commit d5d047a).
* A move that no longer fits when the pivot array takes it is dropped, and the
  sublist keeps its entries.

We argue, without a proof, that a wait always finds room. With a full front
the sublists hold at most ``SUBLISTS`` x 32 - 64 entries (960 at 32
sublists). Up to 64 sublists a neighbour of 31 takes no move for a wait, so
one place a sublist can stay unused. If the waiting sublist held 32 and every
other one 31, they would hold 32 + (``SUBLISTS`` - 1) x 31 (993 at 32
sublists). That is more than the bound below 65 sublists, so some sublist
holds 30 or fewer and a chain can run towards it. Above 64 sublists a sublist
of 31 is room as well, and some sublist holds 31 or fewer whenever the
sublists hold fewer than ``SUBLISTS`` x 32 entries. A kept ID does not weaken
the argument, because a wait that finds no room takes the kept ID. The
argument covers only that room exists, not how long a chain takes to reach
it. The bottom and capacity runs measure that time at the end of capacity,
and the ``fill_low`` run at 176 sublists measures it above 64 sublists (see
Rules not met).

SRAM contents are never cleared, because a word is read only below the fill
count, and unused lanes of a word read by the refill path are cleared before
they are sorted.

Hazard rules
------------

The rules below keep the order and the entry count right when operations meet.
Each is exercised by a directed bench run listed in "Gironde-PIFO design
review", except an eviction that waited across a refill grant, the eviction
into the second sublist and the extra inserts of a split, which no directed run
targets yet.

* **Search correction.** A pivot written while ranks are in either search stage
  is compared with them in the same cycle, and the match vector shifts with the
  array. A rank routed to the front in the cycle of a pivot drop is caught by
  the write-time check.
* **Write-time check.** The front compares every written entry with the lowest
  pivot and evicts one that ranks above it. During a refill it also evicts an
  entry that meets the refill's join rule, which then joins the refill buffer.
* **Pending eviction.** While an eviction from a full front waits, its rank
  stands in for the lowest pivot in the write-time check, and once accepted it
  lowers the lowest pivot in the next cycle, before its write reaches the
  banks. Without this, a rank between the evicted rank and the old pivot would
  enter the front and leave ahead of the evicted entry.
* **Ownership by ID.** Splits and refills hold their sublist's ID as described
  above, and a split claims only with its destination secured.
* **Refill join.** The join rule of the refill path applies from the grant, not
  from the first append, and compares with the join bound, which starts at
  the refilled pivot.
* **Refill append race.** An append waits in any cycle in which a rank that may
  join the buffer loads into the route register or stands in it, or anything
  is merged into the buffer. A rank in the encode stage that cannot load,
  because the route register waits, holds no append and does not keep the
  refill from ending. Once appends pass its rank it no longer meets the join
  rule, and once the refill ends it is routed by the lowest pivot.
* **Eviction during a refill.** An eviction below the lowest pivot during a
  refill, from a full front or left behind by the grant, joins the refill
  buffer, and the refill's join bound drops to its rank.
* **Refill overflow.** A full refill buffer spills its largest entry into the
  pivot array as a full front's eviction, once the whole sublist and every
  owed join are in the buffer. A waiting spill stands in for the lowest pivot
  in the write-time check and in the join rule, and an entry above it holds no
  append. An eviction that waits during a refill may claim the two lowest
  sublists whatever the front holds.
* **Appends past a waiting eviction register.** An entry held to the join
  bound holds the appends, and takes the eviction register, only in a cycle
  after one in which the register was empty or its entry left.
* **Eviction.** An eviction lowers the lowest sublist's pivot to its rank, or
  opens a sublist when none exists or the lowest is full.
* **Eviction above the lowest pivot.** An entry evicted because it ranks above
  the lowest pivot joins the second sublist when it ranks at or above the
  second pivot. When its sublist is full it waits, and that sublist becomes the
  waiting candidate whether or not an ID is free.
* **Split thresholds.** Splits are asked for at 28 entries, and at 20 for the
  highest sublist. A sublist held for a split takes up to four inserts beyond
  32, and any other insert to a full sublist waits with its credit withheld.
* **ID rules for capacity.** New IDs for rising, falling and equal ranks, and
  moves through neighbours when no ID is free.
* **Credits across reset.** Asserting ``rst_n`` also clears every
  sender's enqueue credits and stops its valid, and the top's initial credits
  start ``CREDIT_START_DELAY`` cycles after its own release, as "Gironde-PIFO
  interface", Enqueue links, states.
* **Order after the front.** Order is fixed when an entry leaves the front.
  An entry leaves the front only against one of the eight dequeue credits, so
  at most eight entries that left earlier (in the dequeue register, the spine
  station and the output FIFO) can precede a smaller rank that arrives later.
  The bench rule is in "Gironde-PIFO interface", Order.

Rules not met
-------------

The RTL as built (commit 3f190b9) does not meet the rules below. The figures
come from the bench on that RTL, on seed 1 unless other seeds are named. Runs
over many seeds start every register and memory from the seed's random
values, as the bench's makefile does, and sign-off runs seed 1 alone.

* **Throughput.** The sustained workload loses 4,350 slots per million on the
  worst port on seed 1, within the limit of 5,000 and far from our target of
  1,000. Over seeds 1 to 32 the mean is 4,928, and 11 seeds are above the
  limit, the most 8,650 on seed 30 (R5, R7).
* **Order window while inserts wait.** Nothing bounds how long the search
  waits for a full sublist with no ID free, and the throttle bounds only how
  many entries wait behind it (see Enqueue lanes and port arbiter). Waits of
  about 20 cycles for moves follow one another, and the entries in the
  lanes, the input buffer and the enqueue stage then miss the window. At 32
  sublists this happens near capacity. Above 64 sublists it happens far below
  capacity as well, once falling ranks have cut the array into many short
  sublists of close pivots and the IDs have run out.

  - ``order_backlog`` (every port near 90% of capacity with random ranks, the
    sender queueing each offered entry, the egress ready half the time)
    passes behind ``latency`` on seed 1 and fails on 10 of seeds 1 to 32. On
    seed 3, rank 9,430 of port 0, enqueued at cycle 10,066, has nine larger
    ranks leave by 10,208.
  - ``order_narrow`` (one port offered ranks from the eight values at and
    above its last dequeued rank) passes behind ``sublists`` on seed 1 and
    fails on 6 of seeds 1 to 32. On seed 9, rank 10,534, enqueued at 12,414,
    leaves its lane at 12,541.
  - ``reset_ring`` fails on seed 6 of 1 to 32, with ranks 11,681 and 11,586
    of port 3 overtaken nine times.
  - ``capacity`` then ``order_full`` passes on seeds 1 to 32.
  - ``stop_low`` (``+test=stop_low``, outside the sign-off list: every port
    filled to 1,000 entries, then arrivals between neighbouring held entries
    48 to 96 places above the least while the egress stops and starts) fails
    on order alone on 157 of seeds 1 to 2000.
  - At ``SUBLISTS`` = 176, ``order_fall`` (port 0 offered falling ranks for
    4,000 cycles, then uniform random ranks with the egress always ready)
    fails on seeds 1 to 4 with 1,012 to 2,032 entries held, 18 to 36% of
    capacity. On seed 1, rank 163, enqueued at cycle 4,168, has nine larger
    ranks leave by 4,304. It is the fourth run of ``make -f tb/bench.mk
    bench-176``. The ``churn`` run misses the window there below the
    sustained fill as well, on 4 of seeds 1 to 12.

* **Intake above 64 sublists.** With the egress stalled a port above 64
  sublists does not take every entry up to capacity within the bench's
  limits. Sublists of few distinct ranks use up the IDs far below capacity,
  chains between sublists of one pivot move few entries a step, and the last
  free ID stays kept while the egress stands still (see Capacity). The three
  fill runs of ``make -f tb/bench.mk bench-176`` fail on seed 1:

  - ``fill_low`` (5,536 random ranks, then 96 ranks below all of them, each
    part within 25,000 cycles) stops at 5,563 of 5,632 entries,
  - ``fill_pair`` (two ranks on one port) holds 3,960 at its limit,
  - ``fill_flat`` (one rank on every port, then random ranks) holds 5,617 on
    port 0 at its limit, while the other three ports fill in 5,734 to 6,215
    cycles.

* **Dequeue gaps.** A port can still go a cycle without handing out while it
  holds sorted entries. The ``deq_rate`` part misses one or two cycles on 2 of
  seeds 1 to 400 (60 and 93), and ``deq_rate_1024`` behind ``reset_ring``
  misses two cycles on port 1 on seed 16. The 47 entries left in the front at
  a refill's request do not cover refills of short sublists one after
  another, because each refill costs about ten cycles whatever its sublist
  holds (reads behind inserts while the front holds 32 or more, the read
  latency, appends only once the whole sublist is loaded, and the next grant
  only after the last append). Above 64 sublists the lowest sublists of the sustained workload
  can hold 5 to 8 entries each, and refills of them 10 to 28 cycles apart
  bring fewer entries than the port hands out, so the front runs empty with
  over 3,000 entries held. That case was seen in a trace of the sustained
  workload. The ``workload_rate`` part, the workload with the count of
  ``deq_rate``, shows no such cycle at 176 on seeds 1 to 12, so no bench run
  reproduces it.
* **Equal ranks at the dequeue.** With every arrival at rank 65,535 a port
  goes without handing out in some ready cycles while it holds entries. The
  ``equal_top`` part plays the sustained workload until every port hands out
  rank 65,535 and then counts 4,000 cycles with the egress always ready. At
  ``SUBLISTS`` = 32 the worst port goes without an entry in up to 240 of
  them (6.0%, seed 9), and in more than 4% on 5 of seeds 1 to 32. At
  ``SUBLISTS`` = 176 it goes without in up to 116 (2.9%, seed 3).

The front's write-time check during a refill (commit 6e63ab5, see Front) was
made for a trace in which an entry was handed out twice. No bench run
reproduces that trace. The check also catches a rank that was sent to the
front before the join bound dropped, and traces of seeds 1 to 16 show it at
work a few times: once in ``reset_ring`` on seed 1, and in the ``stall`` part
on seeds 2 and 5.


A trace of the workload on the RTL of e3635a4, seed 1, while its ranks still
rose from 0 into 65,535, found 354 lost cycles in 91 waits over the four ports,
and no wait lasted over 19 cycles. It has not been repeated on the workload of
random ranks alone. By cause:

=====================================================  ============
cause of the wait                                      lost cycles
=====================================================  ============
split engine busy on another sublist                   57%
choice latency and changes of the pivot array          about 16%
the four extra places already taken                    12%
a move with no free ID                                 5%
=====================================================  ============

Near capacity no ID is free, and room reaches a full sublist only through
moves, often along chains of them. A move takes 16 to 18 cycles, almost all in
the front half of the engine: about 3 to read the sublist, 1 to write the
store, 3 to sort the samples, 4 for the counts to settle and about 4 for the
next choice after the array changes (traces of the bottom and ring reset runs
of 79c62dd). A faster engine, or a split and move policy that keeps IDs free
longer, is what the throughput and the intake near capacity need.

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

Each lane returns its credits through an owed-credit counter
(``gpifo_credit_return``). The top also counts, for each port, the entries it
has sent to the partition less those the partition has sent back. From 5/8 of
capacity (640 entries) on, the port's lanes keep four of their eight credits
owed, so the sender's credits and a lane's entries come to at most four
(interface, Enqueue links). Above 60% of capacity the partition may wait for
neighbour moves (see Capacity), and the ring reset run showed where that leads
with full lanes: an entry waited 107 cycles in its lane behind 31 others and
missed the order window by 11 overtakers (RTL of d13b65a). With the credits
held back, an entry waits behind at most 15 others. Four credits a lane still
carry one entry a cycle to the port while the credit loop is shorter than 16
cycles, and 5/8 lies above the 614 entries of the throughput workload.

Near capacity the partition takes inserts in short bursts between waits of 30
to 100 cycles for a move, and four entries a lane plus the eight of the input
buffer are then too many to pass within the order window. Each port therefore
keeps a count that rises in every cycle in which its lanes hold an entry that
the arbiter does not send, and falls once in every eight cycles without one.
When it reaches 31 while the port is at 5/8 of capacity or more, the port turns
slow until it falls below 5/8:

* The lanes take turns to hold one credit each, and a turn passes when that
  lane's entry leaves or after 16 cycles.
* The arbiter sends at most two entries ahead of the partition's search,
  except for the last 16 entries of capacity, where the partition keeps its
  own credits back.

The entries that wait then wait at the sender, before the enqueue pins, where
the order window has not started. The throttle bounds how many entries wait
inside the top and the partition, not for how long. The two entries in the
input buffer and the entry at the head of each lane wait out every wait of the
search, and may wait out two in a row. Those waits are not bounded, and near
capacity the order window is missed (see Rules not met).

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
stable and have no reset. A third ``gpifo_sync`` brings ``rst_n`` to the ring
side (see Resets).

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
4      partition  input buffer slot, loaded from the pins
5      partition  pivot compare (match vector)
6      partition  route register
7      partition  front slot
8      partition  partition dequeue register
9      top        spine station
10     top        output FIFO head, south edge
=====  =========  ======================================

The latency run measures the count as ``FIGURE latency_cycles``, defined in
"Gironde-PIFO interface", Latency. It gave 10 in the first bench runs and gives
10 on the RTL of 79c62dd.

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
orientations. The partitions sit flush with the die edges. The spine between
the west and east pairs is 34.56 um wide (20 x 1.728 um) and holds all of the
top's logic. The channel between the north and south pairs is 8.64 um, one
step of the vertical grid and within the 12 um limit. With the trial partition outline of 216.0 by 207.36 um the die
is 466.56 by 423.36 um (see Area and outline).

* Enqueue pins, ``clk`` and ``rst_n`` are on the north edge over the spine.
* Dequeue and scan pins are on the south edge over the spine.
* The ring pins and ``ring_clk`` are at the southwest corner, and the ring runs
  to the spine over ``u_part2`` on the reserved M6 tracks.
* No spine wire is longer than 300 um within one cycle. The longest run, from
  the north-edge input registers to the lanes beside the enqueue pins of the
  south pair, is about 250 um.
* The scan pins have no register on the top. From the south edge to the north
  pair they run about 300 um, which the partition's scan budget allows for (see
  Port budgets).

Partition
~~~~~~~~~

The partition is drawn in R0 with the spine to its east. Its trial outline is
216.0 by 207.36 um (125 x 1.728 um by 24 x 8.64 um) with the core 1.08 um
inside each edge, and it holds the placed design at 61% (see Area and outline).

* The eight macros stand in four columns of two on the west side. A macro has
  all its pins on one long edge, so the columns face each other in pairs across
  two logic channels 12.96 um wide, and every pin edge faces a channel or the
  logic region. The bank controllers, hold buffers and read registers are placed
  in the channels. A street of 10.8 um separates the two rows of macros.
* During global placement, cells may take at most 40% of each channel, and the
  rows above and below the macros are kept clear. Without this the placer
  filled the macro block and the design did not route (see "Partition layout
  trial at 160 sublists" in the runs folder).
* Every pin is on M4 on the spine edge. The enqueue pins are spread over the
  upper third, the dequeue pins over the lower third, and the ring, clock,
  reset, scan and ``part_id`` pins over the middle third. The pivot array is
  thereby drawn to the enqueue pins and the front to the dequeue pins.
* The refill path and the split engine sit between the macros and those two
  units.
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

The top runs an M8 and M9 mesh of 1.6 um straps at an 8.64 um pitch. Over the
spine its M7 straps have a pitch of 10.368 um for each supply. Over the
partitions the M7 straps are twice as dense, 5.184 um for each supply, because
the partitions' minimum-width pins carry the whole partition current to the
drops. Each of these straps drops onto every M6 supply pin of its net that it
crosses.

The block is fed from a centred array of 16 um bumps at a 34.56 um pitch, as
many as fit in each direction. The pitch is four mesh pitches and twenty
sites, so every bump sits over the same strap pattern. The 466.56 by
423.36 um die takes 13 columns and 12 rows (156 bumps) with margins of 25.92
and 21.60 um. A bump is VDD where its column and row numbers add up to an even
number and VSS elsewhere, so the nearest bump of the same net is 48.9 um away
on the diagonal, and each of the 78 bumps of a net feeds about 2,530 um2 of
die. The two M9 straps of its net under each pad are the source points of the
top's static IR run. Chip integration must feed the block at that array or a
denser one.

Clocks
------

``clk`` enters at the north edge above the spine, and ``ring_clk`` at the
southwest corner with the ring. The two are asynchronous, and only the ring
stops' synchronizers and held fields cross between them. Clock gates are
``gpifo_clock_gate`` instances on ``ICGx*`` cells, with ``scan_en`` as test
enable.

Partition tree
~~~~~~~~~~~~~~

The tree is built for the flops with the macros' clock pins left off it, so
that they do not form a macro tree of their own. Each SRAM clock pin is then
driven by a ``BUFx12f`` of its own beside the pin, so that no tree net carries
a macro's 25 fF. The buffer hangs on the tree net whose timed arrival at the
macro pin comes nearest the flops' median arrival less 50 ps. The likeliest
nets by a simple delay model are tried in turn, each timed with its wire. The
read path gains the 50 ps, and most of the macros' input hold is covered (see
SRAM timing).

Before these buffers, up to three macro pins hung on one tree net and routed
about 5 ps behind the flops. By the figures in commit 89d5768, from the same
placement:

================================  ==============  ==============
routed partition at SS            pins on tree    own buffers
================================  ==============  ==============
SRAM clock pins against flops     5 ps behind     55 ps ahead
spread of the flops' arrivals     80 ps           47 ps
setup slack                       +8.9 ps         +19.7 ps
hold slack                        +5.0 ps         +5.4 ps
================================  ==============  ==============

Top tree
~~~~~~~~

The top's tree runs down the spine to the spine registers and the clock pins
of the four partitions. The tree builder balances each partition pin against
the partition's own insertion delay, which the partition's slow timing view
gives as its clock tree path. After the tree is built, each partition's
``clk`` and ``ring_clk`` pins are checked against the spine flops' median less
that path, plus an offset. The view's path ends at the partition's latest
flop, 44 ps after its median flop in layout round twelve, and the
global-route estimate on which the check runs differs from extraction by
about 25 ps, so the ``clk`` pins are aimed 18 ps later and the ``ring_clk``
pins 24 ps earlier. The offset follows the partition's tree, and each new
partition layout needs the flat clock report to confirm it. Where a
pin arrives early by more than 5 ps, up to two buffers in front of it delay
it, as long as that brings it nearer, and a pin still off by more is
trimmed by resizing the buffers that drive it alone. Both trees are built
with a skew bound of 20 ps.

In layout round three the builder left the partition clock pins 15 to 29 ps
early, and a ``BUFx3`` or ``BUFx8`` in front of each brought them within
10 ps. The clock report of that round's closing build gives, at SS:

==========  ========  ===========  =========  ===============
scope       group     median (ps)  skew (ps)  ahead (ps)
==========  ========  ===========  =========  ===============
partition   flops     268.4        50.4       --
partition   SRAM      212.4        17.0       56.0 of flops
flat        spine     502.5        15.5       --
flat        u_part0   499.8        50.5       2.7 of spine
flat        u_part1   495.9        50.4       6.6 of spine
flat        u_part2   506.6        50.4       -4.1 of spine
flat        u_part3   507.9        50.4       -5.4 of spine
==========  ========  ===========  =========  ===============

The partitions' registers therefore see the edge within 7 ps of the spine's.

Round six aimed by the latest flop alone, and flat the partitions' median
flops then came 20 to 41 ps ahead of the spine's. With the offsets of round
seven (``runs/layout-round-seven.rst``) they lie within 14 ps of it:

==========  ========  ===========  =========  ===============
scope       group     median (ps)  skew (ps)  ahead (ps)
==========  ========  ===========  =========  ===============
flat        spine     545.3        13.0       --
flat        u_part0   541.7        88.2       3.5 of spine
flat        u_part1   541.8        88.2       3.5 of spine
flat        u_part2   531.5        88.2       13.8 of spine
flat        u_part3   531.8        88.2       13.5 of spine
==========  ========  ===========  =========  ===============

The aim holds only as well as the global-route estimate matches extraction.
On the top of round eight (RTL of 9dadd8a, ``runs/layout-round-eight.rst``),
whose clock tree was built anew around 48 more flops, the same offsets put the
pins within 8 ps of the spine on global routes, and flat the partitions'
median flops came 6.6 to 25.3 ps ahead of the spine's (520.4 ps). Flat
timing passes on that layout, so the offsets were left as they are. On round nine
(RTL of e3635a4, ``runs/layout-round-nine.rst``), with the partition's tree
built anew, they come 13.8 to 31.7 ps after the spine's (571.1 ps), and flat
timing passes again.

Resets
------

Both resets assert asynchronously and release through a ``gpifo_reset_sync``
in each domain at each level, five for ``clk`` and five for ``ring_clk``. Each
ring stop also samples ``rst_n`` as data through a two-flop synchronizer
(``gpifo_sync``, without reset) on ``ring_clk``. Its ring side learns that the
core is in reset two or three ``ring_clk`` edges after ``rst_n`` falls, and of
the release two or three edges after it rises. What each reset clears, and its
minimum length, are given in "Gironde-PIFO interface", Resets. The points below
show why those lengths are enough.

Every flop that needs a reset takes the synchronized reset of its domain. The
synchronized reset asserts at once and stays low for at least two edges of its
clock after the pin rises, so every flop sees it on a clock edge, whether it
resets asynchronously or on the edge. A reset of one domain reaches flops of
the other only through a synchronizer. The stop's ring side reads the core's reset state
only from its synchronizer, because a reset synchronizer there would clear its
output as soon as ``rst_n`` falls. The stop's ``ring_clk`` flops, which
``rst_n`` does not reset, could then take that edge unevenly, and a stop left
with its request raised in idle stops answering until ``ring_rst_n`` is
pulsed. The length of the pin's pulse is therefore set by the handshakes
between the domains.

``rst_n`` (15 ns, 3 ``ring_clk`` or 18 ``clk`` cycles):

* The stop's synchronizer must sample ``rst_n`` low on at least one
  ``ring_clk`` edge with its capture window clear of both transitions. Any
  pulse longer than two ``ring_clk`` periods (10 ns) spans such an edge, and
  15 ns adds a period of margin. The ring side then sees the core in reset for
  at least one cycle. A pulse that it misses leaves a handshake in progress
  hanging, because the core waits for the request to fall and the ring side
  waits for the acknowledge.
* The ring side sees the reset at most three ``ring_clk`` edges (15 ns) after
  ``rst_n`` falls. On its next edge it withdraws a pending request, and it
  answers with an error every request whose response has not left the stop,
  also one already acknowledged. The edge at which ``rst_n`` falls can raise a
  one-cycle acknowledge over a partly loaded result, so an acknowledge in that
  window proves nothing. The register behind the access is cleared by the
  reset in any case. Until its synchronizer releases, the stop refuses new
  requests with an error.
* The withdrawn request falls on the core side at most three ``clk`` edges
  later, up to 22.5 ns after ``rst_n`` falls. With a 15 ns pulse the core can
  leave reset, two or three ``clk`` edges after ``rst_n`` rises, while it still
  sees the request. The core side therefore acts on a request only after it
  has seen the request line low once since its own reset (``idle_seen``), so a
  request pending across the reset is never performed, whatever the pulse
  length.
* The ring side releases two or three ``ring_clk`` edges after ``rst_n`` rises,
  at least 5 ns after the pin and later than the core side, which releases
  within 2.5 ns. The ring treats the core as in reset for longer than it is,
  never shorter. Its request line stays low for at least two ``ring_clk``
  cycles between a withdrawn request and the next, so the core has seen it low
  before a new request arrives.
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

Every flop is a scan flop except the synchronizers, whose registers are
left out of the chains. The RTL has the scan ports with ``scan_out`` tied low,
and the layout flow swaps the flops to scan flops and stitches the chains by
location after placement. A partition has eight chains and the top four, of
equal length to within one flop.

* The flops are grouped by the clock pin that they trace back to. The
  ``clk`` flops are cut into the chains in strips parallel to the edge that
  holds the scan ports.
* The flops of the smaller domains sit in the middle of the last chain, with a
  lockup latch (``DLLx1``, clocked by the flop before it) on the way in and
  another on the way out (commit 7f86053).
* Every chain therefore starts and ends on a ``clk`` flop. ``scan_in`` and
  ``scan_out`` are timed against ``clk``, and a chain that started or ended on
  a ``ring_clk`` flop made its port a crossing in functional mode or missed
  shift hold.
* Within a strip, each run of one domain goes out from the port edge over half
  of its flops and comes back over the other half, so both ends of a chain lie
  beside its scan ports. The partition's scan ports have little of the period
  left (see Port budgets), and a chain that ended 139 um from its pin missed
  its budget by 36 ps.

The scan shift check (``make scan_shift``) traces every chain in the routed
layout of each level and shifts through it in a four-state simulation of the
routed netlist, at the top with the partition's netlist in its four places. It
fails on a broken, unbalanced or unlatched chain and on a wrong length or
parity. Both levels passed it on the layouts of the router's eco stage
(commit 0c22fd8):

============  ======  ===============  ==============  ==========
level         chains  flops per chain  lockup latches  scan flops
============  ======  ===============  ==============  ==========
gpifo_part    8       1,693 to 1,694   1 (chain 0)     13,550
gpifo_top     4       1,724 to 1,725   1 (chain 0)     6,897
============  ======  ===============  ==============  ==========

These layouts were stitched with the ``ring_clk`` flops at the start of the
first chain, behind one latch, in the order of commit 7535315. The order
described above, with the smaller domains inside the last chain between two
latches, has not been through the scan shift check yet.

That earlier order also set the worst setup paths of the closing build of
layout round three, at both levels and flat. They run from a ``scan_in`` port
into a ``ring_clk`` flop, where 616 ps of input delay meets the 833 ps bound
of the crossing into ``ring_clk``, which no layout can meet. The order of
commit 7f86053 starts every chain on a ``clk`` flop for this reason.

In shift both clock pins run in phase, so the paths between the two domains
have hold checks there that func cuts, and the ``ring_clk`` tree ends up to
110 ps after the core's. A layout stage between the clock tree and routing
therefore repairs hold against the shift constraints alone. By commit 6f9e5b3
it added 434 hold buffers in the partition and 202 at the top, and the routed
layouts still miss shift hold:

===========  ==========  ==========
level        SS          FF
===========  ==========  ==========
gpifo_part   +3.9 ps     -11 ps
gpifo_top    -10 ps      -34 ps
===========  ==========  ==========

The top's misses were on ``scan_in`` ports whose chains then started on
``ring_clk`` flops, which the chain order of commit 7f86053 removes. No layout
with that order has been recorded yet.

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

Flat synthesis of the partition at the SS corner ("Sizing synthesis of the
partition" in the runs folder) gave these counts:

========  =======  =========  ========================
SUBLISTS  cells    registers  area with macros (um2)
========  =======  =========  ========================
32        93,303   13,481     24,080
64        102,376  14,729     not recorded
96        117,462  15,977     not recorded
160       139,484  18,473     29,940
========  =======  =========  ========================

The pivot array grows by about 290 cells a sublist, and the rest of the
partition is about 84,000 cells, 1.1 times the plan's estimate of 76,000 for the
whole partition. At 160 sublists the pivot array took 58,500 cells against
18,000 planned, the split engine 21,200 against 9,000 and the refill path
20,800 against 12,000. With the top at its estimate of 28,000 cells, the chip
comes to about 4 x 93,300 + 28,000 = 401,000 cells and 32 macros, above the
statement of work's estimate of about 330,000. The top has been built through
routing against the partition's views, but its cell count is not recorded in
the runs.

The timing and capacity work on the RTL up to the freeze kept the partition
between 94,000 and 97,000 cells. Synthesis gave 94,071 before commit 1ff8b7a,
95,996 after it, 94,708 at commit 725644a, 94,974 at commit 5b3fea1, 95,977 at
commit d5d047a and 96,020 at commit 0276078, the RTL of the freeze, by the
counts in those commits. The four capacity changes before 0276078 gave 95,285
to 96,668.

The changes after the freeze raise the count. Synthesis at 536c9b4 gave 99,504
cells (3.6% above 0276078) and 13,739 registers, an area of 24,743 um2 with the
macros (1.5% above) and an estimated setup slack of +18 ps. It leaves out
2e16852, which is proved equal to the module it replaces. The flow's
synthesis of d13b65a gives 100,977 cells (5.2% above 0276078), 13,880
registers and 24,956 um2 with the macros, at an estimated setup slack of
+5 ps. At that count the partition is still within the roughly 110,000 that
the sign-off command fits in one level.

The largest register groups at ``SUBLISTS`` = 32 are the front
(64 x 32 = 2,048 bits), the split engine's two word stores and its extra
entries (2 x 32 x 32 + 4 x 32 = 2,176), the refill buffer and its word queue
(40 x 32 + 3 x 128 = 1,664), the read registers and last written words of the
banks (2 x 8 x 128 = 2,048), the pivot array (``SUBLISTS`` x 31 = 992) and the
insert queue (16 x 45 = 720).

Area and outline
~~~~~~~~~~~~~~~~

Utilization counts standard cells and macros over the core. The macros are
eight of 16.72 by 84.0 um, 11,236 um2 at their LEF size. The run records give
three measures of the partition at ``SUBLISTS`` = 32:

=====================================  ==========  =================  ==============================
content                                area (um2)  core at 61% (um2)  record
=====================================  ==========  =================  ==============================
synthesized cells with scan, macros    25,291      41,460             first outline (RTL ad63ec2)
the same with taps, floorplan DEF      25,570      41,918             wider outline (RTL ae810d0)
placed design                          26,712      43,790             wider outline (RTL ae810d0)
=====================================  ==========  =================  ==============================

The first line is the synthesized 24,080 um2, less the macros at their
Liberty area (8 x 1,375.9 = 11,008 um2), plus the macros at their LEF size and
the 982 um2 that the scan flops add:

    24,080 - 11,008 + 11,236 + 982 = 25,290 um2, and 25,290 / 0.61 = 41,460 um2.

The first trial outline was cut to that figure, and the placed design read
64.1% on it. Placement keeps about 1,140 um2 of buffers and larger cells from
its timing repair, and that growth did not shrink as the timing improved, so we
size the core for the placed design instead:

    26,712 / 0.61 = 43,790 um2.

The height stays at 207.36 um (24 x 8.64 um), so the top's rows and die height
do not move. The core lies 1.08 um (four rows) inside the outline on each side,
so it is 205.2 um high and must be 43,790 / 205.2 = 213.4 um wide. The next
width on the grid is 216.0 um (125 x 1.728 um). The trial outline is therefore
216.0 by 207.36 um with a core of 213.84 by 205.2 um (43,880 um2).

================================================  ===========  ==============================
measure on the 216.0 by 207.36 um outline         utilization  record
================================================  ===========  ==============================
synthesized cells with scan and macros            57.9%        wider outline (RTL ae810d0)
placed design, floorplan check                    61.0%        partition-32-routed
after the clock tree, detailed placer             61.9%        partition-32-routed
after routing, detailed placer                    62.7%        partition-32-routed
================================================  ===========  ==============================

The floorplan check holds the placed design to 61 +- 2%.

RTL freeze
^^^^^^^^^^

The RTL was frozen at ``0276078``. The partition outline is fixed at 216.0 by
207.36 um, a die of 44,789.76 um2 with a core of 213.84 by 205.2 um
(43,880 um2), and the top's die at 466.56 by 423.36 um (197,522.8 um2). At
``0276078`` the synthesized cells with scan and the macros take
24,381 - 11,008 + 11,236 + 982 = 25,591 um2, which is 58.3% of the core, and
the placed design reads 61.1% (layout round four). Sized from the synthesized
figure alone, 61% would ask for a core of 41,953 um2 and an outline 207.36 um
wide. We keep the outline sized for the placed design, for the reason given
above: the outline cut from the synthesized figure placed at 64.1%. From the
freeze on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

The freeze stays declared. These changes to ``rtl/`` were made after it:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - commit
     - change
     - asked for by
   * - d2c2f9f
     - A sublist held for a split takes up to four inserts beyond 32, which
       are counted into the halves (see Split engine).
     - The workload run, 17,800 lost slots per million on seed 1 against the
       limit of 5,000. Of port 1's 385 lost cycles, 299 were inserts to a full
       sublist already claimed for a split.
   * - d9110a8
     - Candidates taken by count, the highest sublist a candidate at 20, a
       claim in the cycle after a split, and reads of the words that no
       pending insert touches while the others drain.
     - The workload run, still 12,950 per million. The engine was busy for
       about three quarters of the rising phase.
   * - 7f14630
     - Refill reads ahead of inserts below 32 front entries instead of 16.
     - The workload run, still 7,400 per million. Refills of equal ranks took
       about 23 cycles from the grant to the first append, and the front ran
       empty in each of them.
   * - 536c9b4
     - The third compare layer of the pivot sample sort moves after its stage
       register. The network and its two-cycle latency are unchanged, so only
       timing changes.
     - Synthesis after d9110a8, which estimated a miss of 5 ps from the split
       engine's sample select through the first three layers.
   * - 2e16852
     - The bank controller writes the inserted entry into its 32-bit lane
       under one compare a lane instead of a part-select at a variable offset.
       The function is unchanged.
     - The sign-off command's mutant check, which failed with no mutant
       inserted.
   * - d13b65a
     - A move for a wait that would carry too many entries, with at most
       eight leaving, takes its pivot from those entries sorted once more,
       and chain steps start one sample further in for every four places of
       room (see Capacity).
     - The bottom run, which failed on all of seeds 1 to 12 (``OCCUPANCY``
       1,002, 991 and 1,009 against 1,016 on seed 1), and the capacity run on
       seed 2. A trace showed moves with two to six places moving one entry.
   * - 9dadd8a
     - At the top, above 5/8 of capacity each lane of the port keeps four of
       its eight credits owed (see Enqueue lanes and port arbiter). The
       partition is unchanged, and the top synthesizes to 25,101 cells
       against 25,069.
     - The ring reset run, which failed its order check on 6 of seeds 1 to
       12. On seed 1 an entry waited 107 cycles in its lane behind 31
       others and saw 11 overtakers.
   * - e3635a4
     - Under a stream of evictions into the lowest sublist, or at a rising
       highest sublist, a chain pulls room from the farthest sublist with
       room. A chain step moves only towards its room. While the egress
       stands still, the last free ID is kept for the last 32 entries of
       capacity or a wait that finds no room (see Capacity). The partition
       synthesizes to 103,014 cells against 100,977.
     - The bottom run, which failed on seed 1 and on 5 of seeds 1 to 12
       (S1 in "Gironde-PIFO design review"). A trace showed chains of 6 to 20
       steps carrying one to six places each, and steps moving away from
       the wait.
   * - 10ddc00
     - A split whose pivot would step back and forth, or past the end of its
       sample, samples again among the store entries between the two pivots
       that failed (see Split engine). It adds 68 registers.
     - The ``split_settle`` run, whose port stopped with 64 entries held. The
       split of a sublist sampled in its first row stepped between pivots
       64,842 (33 entries low) and 41,889 (34 high) for good.
   * - 31cff0e
     - The refill is requested below 48 front entries instead of 32, the
       split engine leaves the two lowest sublists alone meanwhile, and an
       append waits only for joins at or below its entries (see Refill
       path).
     - The deq_rate run, which failed on seeds 1 to 16. On seed 1 port 2
       handed out nothing in 233 of 6,000 cycles while it held sorted
       entries, mostly while a split held the next sublist to refill or
       while joins held the appends.
   * - 967b186
     - Each ring stop brings ``rst_n`` to its ring side through a two-flop
       synchronizer instead of a reset synchronizer. A core reset seen at any
       point of a handshake makes its response an error, and after a core
       reset the core side acts on a request only once it has seen the
       request line low (see Resets). Each stop gains one flop.
     - The ``reset_capture`` run, which failed at every stop on 44c2bc5.
       With ``rst_n`` falling in the capture window of the stop's request
       flop, the stop went idle with its request raised, the core performed
       the withdrawn write after its reset, and later requests to that stop
       left the ring unanswered.
   * - 6e63ab5
     - While a refill is in flight the front's write-time check also holds an
       entry to the refill's join bound, so an entry routed to the front
       before the grant leaves as an eviction and joins the buffer, and the
       appends wait for it (see Front).
     - A trace of random traffic on the top in which partition 3 handed out
       one entry twice. An entry waiting in the route register across a
       refill grant was written into the front ahead of the refilled entries,
       and the insert's slot select then wrote a later entry into two slots.
       The ``refill_bound`` run rebuilds the first half of that trace and
       passes before and after the change.
   * - 510d030
     - The top throttles the enqueue credits of a port whose partition takes
       inserts slowly above 5/8 of capacity, so the entries that wait for its
       search wait at the sender (see Enqueue lanes and port arbiter).
     - The ``order_full`` run, which failed on seeds 1 to 8. On seed 1 rank
       8,915 of port 3 waited in its lane and the input buffer while nine
       larger ranks left.
   * - 00b2b1a
     - The macro write data is chosen from the registered split write valids
       and macros alone, off the port grant chain. The macros are written as
       before, and the bench logs are the same.
     - Setup at SS in the routed partition of the RTL above, which missed by
       82 ps after the eco stage on 65 endpoints, all SRAM write data and
       the forwarding register behind it.
   * - 87ef302, ba7aeca
     - During a refill a full front evicts its last entry, which joins the
       refill buffer and drops the join bound to its rank. A full buffer
       spills its largest entry into the pivot array as a full front's
       eviction (see Refill path). It adds one register.
     - The ``refill_stall`` run, which failed on 10 of seeds 1 to 16, and the
       sign-off run ``test=bottom,then=refill_stall`` on seed 1. On seed 1
       port 1 left 27 of its 80 falling ranks unsent with the egress stalled,
       and rank 37,180 was overtaken by nine larger ranks once it resumed.
   * - 75dbe6d
     - While an insert or eviction waits, a claim whose choice does not name
       the waiting sublist is not made while an ID is free, so an ID freed
       during a chain splits the waiting sublist (see Split engine). It adds
       one register and a term of the claim, both from registers.
     - The sign-off run ``test=capacity,then=order_full`` on seed 5. Port 0's
       insert of rank 15,950 waited 122 cycles for a full sublist, because
       the ID that a refill freed split the chain's next mover. Rank 1,679,
       behind it in the input buffer, reached the front 139 cycles after its
       pin and saw nine larger ranks leave.
   * - 12f311d
     - An eviction that waits while a refill is in flight may claim the two
       lowest sublists whatever the front holds, with every chain step
       towards it, and an entry above a waiting spill holds no append.
     - Two traces of random traffic in which a port stopped for good, a
       spill at ``SUBLISTS`` = 32 and an eviction above the lowest pivot at
       176.
   * - cd2d7cc
     - An insert whose rank equals the pivot of its full sublist joins a
       lower sublist of the same pivot with room.
     - The ``order_narrow`` run behind ``sublists``, which missed the order
       window on seed 1 and on seeds 1 to 8.
   * - 217d6b7
     - Below 56 entries in the front the two lowest sublists are claimed
       only for a wait (see Refill path).
     - The ``deq_rate_1024`` run behind ``reset_ring``, in which port 3
       handed out nothing in 11 cycles while it held sorted entries, and
       ``deq_rate``, which missed cycles on 21 of seeds 1 to 400.
   * - 93358e0
     - No append waits for the eviction register while that register waits
       (see Front).
     - The ``stop_low`` run, which stopped a port for good on seeds 11, 35
       and 132 on the RTL of a25841f.
   * - 3f190b9
     - A rank that may join the refill buffer counts as the refill's
       candidate, and holds the appends, only in a cycle in which it loads
       into the route register (see Refill path).
     - The ``stop_low`` run, which stopped a port for 128 ready cycles or
       more on 5 of seeds 1 to 2000 on the RTL of 93358e0, seed 69 among
       them (``stop_low@69`` in the bench's own runs).
   * - 8ddbb9a, 8553bf2, dec46f0
     - Above 64 sublists a sublist of 31 is room for a chain, and a chain step
       fills its neighbour to 32. The waiting sublist's own move still fills a
       neighbour to 31, and moves one entry into a neighbour of 31. An insert
       redirected into a neighbour that a move has just filled waits on it, a
       chain under the farthest rule reaches at most 32 sublists past the
       nearest room, and an insert held behind a full route register does not
       take the engine. At 32 sublists synthesis gives the same netlist, byte
       for byte, and the bench the same logs.
     - The ``fill_low`` run at ``SUBLISTS`` = 176 (``make -f tb/bench.mk
       bench-176``), which stopped at 5,457 of 5,632 entries on seed 1, and
       for good on seeds 1 to 8 with its limit raised to 100,000 cycles a
       part.

The flow's synthesis of the partition gives 103,653 cells and 13,967 registers
at 00b2b1a (``runs/layout-round-ten.rst``), against 103,014 and 13,898 at
e3635a4. At 5fdcfde, with the refill overflow repair and the claim rule, it
gives 103,065 cells and 13,969 registers (``runs/layout-round-eleven.rst``).

The mutant check reads the RTL through Yosys, whose written Verilog turned the
variable part-select into a select that starts below bit 0 of a 32-bit value.
Verilator 5.046 reads such a select from bit 0, so in that flow alone every
insert into lanes 1 to 3 was written back as zero, and refilled entries came
back as rank 0 and flow 0. The new form was proved equal to the old one with
Yosys's ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` (13,393 of 13,393
points), and the netlist's twelve bench runs now match the RTL's.

The changes were made on the frozen outline and must fit it. The figures of
the RTL are:

==========================================  ==================  ===================  ===================
measure                                     RTL 0276078         RTL 79c62dd          RTL d13b65a
==========================================  ==================  ===================  ===================
synthesized cells                           96,020              99,504 (536c9b4)     100,977
synthesized registers                       13,560              13,739 (536c9b4)     13,880
synthesized area with macros (um2)          24,381              24,743 (536c9b4)     24,956
placed design                               61.1%               62.0% (501cc54)      62.8%
routed setup slack at SS                    +4.7 ps (31d7810)   +10.6 ps (501cc54)   +7.1 ps (101638e)
routed hold slack at FF                     +5.5 ps (31d7810)   +5.0 ps (501cc54)    +9.4 ps (101638e)
==========================================  ==================  ===================  ===================

The fine select of d13b65a first gathered the leaving entries of all 32
slots in one cycle. Synthesis missed the clock by 753 ps with it, and once
registered it still took about 3,700 cells (103,253 in all), which placed the
partition at 63.4%, outside the floorplan check's 61 +- 2%. Spread over three
cycles that the settle count already spends, it takes about 1,500 cells and
places at 62.8%, with the bench's results unchanged on every seed tried.

The synthesis figures of 536c9b4 come from the synthesis made with that
change; the flow's synthesis of 79c62dd gave the same 99,504 cells. The
placed and routed figures of 79c62dd come from the layout of 501cc54 and its
whole sign-off (``runs/signoff-501cc54.rst``), and those of d13b65a from the
flow's synthesis and placement of that commit (``runs/layout-round-six.rst``)
and the whole sign-off of its round-seven layout (``runs/signoff-101638e.rst``).

The macro columns take about 95 um of the width (four macros of 16.72 um, two
12.96 um channels and a 2.16 um gap between the backs of the middle columns),
and in the routed run the macro block ends 98 um from the west edge. All of the
width added for the second outline went to the logic east of the macros. The
core keeps 43,880 - 11,236 = 32,644 um2 outside the macros for 15,476 um2 of
placed cells, a local density of about 47%.

The die is 2 x 216.0 + 34.56 = 466.56 um wide and 2 x 207.36 + 8.64 =
423.36 um high. The spine (34.56 x 423.36 = 14,631 um2) holds all of the top's
cells. The top's cell count is not recorded in the runs, but its routed
layout holds 6,897 scan flops (commit 0c22fd8), mostly the lanes
(16 x 8 x 32 bits), the output FIFOs (4 x 8 x 32) and the counters (12 x 48).
At the plan's
0.38 um2 a scan flop and 0.09 um2 for each of the other cells of the 28,000
estimated, the spine holds about 6,897 x 0.38 + 21,100 x 0.09 = 4,520 um2 of
cells, 31% of its area. This is an estimate until the top's area is recorded.

Port budgets
~~~~~~~~~~~~

Every partition port except the scan ports is registered inside the partition
and again on the top's side, so a crossing runs from one flop to one flop. The
outside of the partition gets 416 ps, half the period. Each level is timed alone
with its own 25 ps of uncertainty, so each side of a crossing keeps
833 - 416 - 25 = 392 ps for its own path, and the flat run with both levels'
parasitics checks the crossing as a whole.

=====================================================  ========  ==========================  ==================================================
ports                                                  mode      outside budget (max / min)  reason
=====================================================  ========  ==========================  ==================================================
``enq_valid``, ``enq_data``, ``enq_credit``,           func      416 / 0 ps on ``clk``       flop to flop across the boundary
``deq_valid``, ``deq_data``, ``deq_credit``
``scan_in``, ``scan_out``                              func      616 / 0 ps on ``clk``       no register on the top, see below
``ring_in_*``, ``ring_out_*``                          func      2.5 ns / 0 on ``ring_clk``  the same half-period split on ``ring_clk``
every clocked port                                     shift     4.0 ns / 0                  40% of 10 ns, the share of the top's own pins
``part_id``                                            both      833 ps, hold check cut      tied at the top, reaches both clock domains
``scan_en``                                            func      833 ps, hold check cut      static in functional operation, both domains
``rst_n``, ``ring_rst_n``                              func      833 ps, hold check cut      asynchronous, released through synchronizers
``scan_en``, ``rst_n``, ``ring_rst_n``                 shift     held at 1                   case analysis for the whole shift
=====================================================  ========  ==========================  ==================================================

The scan ports run straight from the top's south-edge pins to the partitions.
The outside holds the top's own pin budget of 416.5 ps and about 200 ps of wire
to the north pair (300 um), 616 ps in all. That leaves the partition side
833 - 25 - 616 = 192 ps, which is met by starting and ending each chain at a
flop beside its pin. Two half-period budgets left nothing for the top's wire,
and the placed top missed by 21 ps on ``scan_out[12]``.

The ports without a budget reach registers of both clock domains, so they have
no clock of their own. One core period bounds their spread, which also makes
every copy of a reset release within a cycle of the others.

A port register on the partition side is placed within about 20 um of its pin.
Its path is a clock-to-output of 70 to 90 ps at SS (LVT flop, moderate load),
one buffer and the setup, well inside 392 ps. The top's side runs from the spine
register to the facing partition pin and is similar. The top's clock tree is
balanced against the partition's insertion delay, so the skew between the two
registers of a crossing stays within the uncertainty.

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
* Above 5/8 of capacity a lane keeps four credits owed (see Enqueue lanes and
  port arbiter). Its loop then carries four entries in five cycles or more,
  so a single link no longer feeds a port at one entry a cycle, while four
  links that take turns still do. No rate is specified at that occupancy.
* The partition input loop passes four registers, and the registered credit
  counter adds a fifth cycle. Four credits would give four entries in five
  cycles, a loss of 200,000 slots per million, so the buffer holds eight.
* The dequeue loop is six cycles, and eight credits keep one dequeue a cycle
  with two to spare. ``deq{p}_ready`` acts only on the output FIFO.

The refill buffer holds 40 entries, a full sublist of 32 plus eight arrivals
that join it. The front holds 64, and a refill starts when it falls below 48.
The refill queue admits no more than three words in flight or waiting, so reads
go out three in every four cycles and the eight words of a full sublist are read
in about ten cycles. With the banks free, the first append follows about 14
cycles after the first read and the last about eight cycles later. With two
cycles for the grant and the wait for queued inserts, the refill alone needs
about 16 of the 47 entries in the front at the request.

The rest covers a split of one of the two lowest sublists that was claimed
before the front fell below 48. In traces of the deq_rate run a split holds its
sublist for about 20 to 40 cycles (11 to 25 in the front half and 7 to 15 in
the back half). The engine claims these sublists ahead of any wait only while
the front holds 56 entries or more, so at least 9 of the 40 cycles have passed
at the request, and split and refill together need at most about 47 entries.
A claim for a wait can still come at 48 to 55, and arrivals below the lowest
pivot, which enter the front directly, make up the difference, so the margin
is not a bound (see Rules not met). Refill reads go ahead of inserts only
below 32 (see SRAM banks).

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
inserts, so 16 operations are spread over 14 inserts. The highest sublist
splits at 20 into halves of about 10, which reach their thresholds after about
10 (the new highest, at 20) and 18 inserts, so the average stays near 14. With
the expected share of 95% of inserts reaching sublists the total is about 3.5.
A move adds a read and a write for each entry that leaves, because the moved
entries go to the neighbour as single inserts. The load per macro is under one
half, and the rotation of rows over banks keeps any one bank from taking a
sublist's whole traffic. These figures count macro accesses only and do not
rest on the macro's timing view.

Throughput workload
~~~~~~~~~~~~~~~~~~~

The workload and the figure ``enq_loss_ppm`` are defined in "Gironde-PIFO
interface", Throughput. The limit is 5,000 lost slots per million, and our own
target is 1,000, a fifth of it. The bench prints the share of inserts that
reached a sublist beside the figure.

Each partition is filled to 60% of capacity, 614 entries at ``SUBLISTS`` = 32.
Ranks are then drawn from the 8,192 values at and above the port's last
dequeued rank. With ranks uniform over the whole 16-bit range and the minimum
removed each cycle, the queue drifts to its largest ranks, and most arrivals
then land below the lowest pivot and pass through the front alone. Worked
through, the share of inserts reaching sublists falls to about 13% by cycle
20,000, and that workload would understate the loss about threefold. The moving
window is expected to keep about 95% of inserts in sublists throughout the run.
The plan also expected the ranks to stay below 65,536 for the 20,000 cycles,
and they do not, because a port's window reaches 65,535 after about 8,000
cycles. The bench therefore measures in parts. Each part fills the ports from
empty with ranks from 0 and stops measuring before a port's window would pass
65,535, and the ports are drained before the next part. On seed 1 the three
parts measure 7,874, 8,262 and 3,864 cycles.

The throughput limit applies up to 60% of capacity, the occupancy of that
workload. Above it, and in particular once no free ID is left, inserts can wait
for neighbour moves. No rate is specified there.

At ``SUBLISTS`` = 32 the workload holds about 550 entries in sublists besides
the 64 in the front. At the 17 to 19 entries a sublist seen in the first
workload run (at 160 sublists) that takes about 30 of the 32 IDs, so we expect
the workload to run close to the point where no ID is free.

The first workload run, at 160 sublists, gave ``enq_loss_ppm`` 51,450 with 86
to 92% of inserts reaching sublists, and the loss matched each partition's
``LOST_SLOTS``. At 32 sublists on seed 1 it was 200,650 on the RTL of ad63ec2,
28,500 at 5b3fea1, 17,800 at 0276078, 12,950 at d2c2f9f, 7,400 at d9110a8 and
4,250 at 7f14630 (see Rules not met).

IR drop
~~~~~~~

The static drop limit of 3% a rail is shared between the levels because their
drops add. The top carries the whole current from the bumps, so it gets 2.0%
and each partition 1.0%. On the 0.70 V typical supply that is 14 mV at the top
and 7 mV in the partition. Each SRAM counts as at least 3 mW. On the
sustained workload its view gives 3.39 mW a macro (commit 9a2529f), so the
sign-off configurations add nothing for the SRAMs. A workload that gives less
would need the difference added.

The bump array is sized against the top's share:

* The sign-off analysis takes 0.40 ohm a square for M8 and M9. With 1.6 um
  straps every 8.64 um, the mesh of one net acts as a sheet of
  0.40 x 8.64 / 1.6 = 2.17 ohm a square in each direction.
* The bumps of one net form a lattice spaced a = 48.9 um, each fed over a
  radius of about 8 um (half the pad). Such a lattice drops about
  (I R / 2 pi)(ln(a / 8 um) - 0.6), which is 0.41 ohm times the current I of
  one bump.
* The 14 mV share then allows 34 mA a bump, or 2.6 A on the 78 bumps of a net,
  which is 1.8 W at 0.70 V.

The partition's IR run must take its sources at the points where the top's M7
straps drop onto its M6 pins, so that its 1.0% includes the drop along those
resistive pins. Fed from both ends, that drop grows with the square of the drop
pitch. Worked through, a pitch of 20 um costs about 1.2% along the pin, more
than the whole partition share. At 5.184 um it is about
1.2 x (5.184 / 20)^2 = 0.08%, which leaves about 0.9% for the rails, the M5
straps and the vias. The figures rest on the SRAM power of its typical-only view
and are estimates.

The sources of the two sign-off configurations are:

==========  =============================================================  ==============
level       sources                                                        commit
==========  =============================================================  ==============
gpifo_part  the 3,154 drops (1,558 VDD, 1,596 VSS) of the top's M7 straps  5fcbf8b
            onto ``u_part0``, 5.184 um apart along the pins and
            5.376 um between pins of one net
gpifo_top   two M9 straps under each of the 78 VDD and 78 VSS bumps        35e202a
==========  =============================================================  ==============

The mirrored copies have the same number of drops, shifted by 0.864 um along
the pins, and the partition is analysed once with the drops of ``u_part0``.
Neither level's IR run has been made.

SRAM timing
~~~~~~~~~~~

The macro's view is typical only. It gives a clock-to-output of 218 ps and a
setup and hold of 50 ps on every input, and the same figures are used at SS and
FF with a 10% derate on the macro. Every figure through a macro below is
therefore an estimate.

* Read. The macro clock arrives 50 ps early, so read data is at the macro pin
  218 x 1.1 - 50 = 190 ps after the flops' edge. The read register in the
  channel captures at 833 - 25 = 808 ps less its setup of about 20 ps, which
  leaves about 600 ps for the wire and the read register's logic.
* Write and address. A flop launches at the flops' edge, and the macro captures
  at 833 - 50 = 783 ps less 50 ps setup and 25 ps uncertainty, which leaves
  708 ps.
* Hold. The macro's 50 ps hold counts from its own early edge, so data must
  arrive 50 - 50 + 8 = 8 ps after the flops' edge. A flop's clock-to-output at
  FF covers that, and hold buffers in the channels cover the spread of the
  tapped clock.

The advance is what the layout reaches, not what it aims at. In the first
routed build at ``SUBLISTS`` = 32 the macro clock pins hung straight on tree
nets and arrived about level with the flops (305 to 337 ps against a median
of 322 ps). With a buffer of its own for each pin (commit 89d5768) they are
56 ps ahead in the closing build of layout round three. That build measured:

* Reads have 112 ps to spare at SS, far less than the estimate above.
* Writes from ``u_refill`` (``wd_in``) miss setup by up to 14.8 ps at SS. A
  trial with the SRAMs 2.8 ps ahead missed by 12.9 ps, so the early clock is
  not what costs them.
* Hold into the macros is met by 13.0 ps at FF.

Sizing parameter
----------------

``SUBLISTS`` in ``gpifo_pkg`` sets the sublists per partition: planned 160,
accepted 32 to 176. It sets the capacity (``SUBLISTS`` x 32), the pivot array
and the free list, and it must fit the 8-bit sublist ID and the 256 words of a
macro. The pivot array is the largest part of the partition that scales with
it.

``SUBLISTS`` is 32, chosen from the first synthesis counts above. Every value in
the accepted range gives more than the planned 76,000 cells, so 32 comes
nearest. It also keeps the partition within the roughly 110,000 synthesized
cells that the sign-off command fits in one level on this machine, which 96 and
above do not. Capacity is then 1,024 entries a port. Area reduction in the
pivot array, the split engine and the refill path, which could have let
``SUBLISTS`` rise again, was not made before RTL freeze.
