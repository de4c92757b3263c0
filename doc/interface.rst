Gironde-PIFO interface
======================

Gironde-PIFO schedules four egress ports. Each port has a queue of up to
``SUBLISTS`` x 32 entries (1,024 at ``SUBLISTS`` = 32), and each entry is a
16-bit rank and a 16-bit flow ID. The smallest rank leaves first. This note
gives what is seen at the pins of ``gpifo_top`` and of each partition
``gpifo_part``, and the registers on the ring. All signals are active high
unless their name ends in ``_n``. Every input is sampled on the rising edge of
its clock.

Top ports
---------

============================  ===  ======  ========  ==================================================
port                          dir  width   clock     function
============================  ===  ======  ========  ==================================================
``clk``                       in   1       --        core clock, 833 ps
``rst_n``                     in   1       async     core reset, active low
``ring_clk``                  in   1       --        ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``                in   1       async     ring reset, active low
``enq{i}_valid``              in   1       clk       link ``i`` (0 to 3) offers an entry
``enq{i}_data``               in   34      clk       {egress port (2 b), rank (16 b), flow (16 b)}
``enq{i}_credit``             out  4       clk       bit ``p``: one credit for lane (``i``, ``p``)
``deq{p}_valid``              out  1       clk       port ``p`` (0 to 3) offers its next entry
``deq{p}_data``               out  32      clk       {rank (16 b), flow (16 b)}
``deq{p}_ready``              in   1       clk       the egress queue manager takes the entry
``ring_in_valid``             in   1       ring_clk  a ring flit arrives
``ring_in_data``              in   50      ring_clk  {op (2 b), address (16 b), data (32 b)}
``ring_out_valid``            out  1       ring_clk  a ring flit leaves
``ring_out_data``             out  50      ring_clk  {op (2 b), address (16 b), data (32 b)}
``scan_en``                   in   1       --        scan shift enable, low in functional mode
``scan_in``                   in   36      clk       chains 0 to 3 of the top, ``4 + 8p + c`` chain ``c`` of ``u_part{p}``
``scan_out``                  out  36      clk       as ``scan_in``, tied low in the RTL until the chains are stitched
============================  ===  ======  ========  ==================================================

Enqueue links
-------------

Link ``i`` is a valid line with credit return. Each link has a lane of eight
entries in each port, so link ``i`` holds four credit counts, one for each
egress port. The sender may raise ``enq{i}_valid`` for port ``p`` only while it
holds a credit for lane (``i``, ``p``), and spends that credit in the same
cycle. The top never refuses an entry, so an entry sent without a credit is
outside this specification.

* ``enq{i}_credit[p]`` is high for one cycle for each credit returned. At most
  one credit a lane is returned in a cycle.
* The sender holds no credits after reset. Asserting ``rst_n`` clears every
  sender's credits and stops its ``enq{i}_valid``; the ingress pipes share
  ``rst_n`` with the top for this reason.
* ``CREDIT_START_DELAY`` (16) cycles of ``clk`` after the top's own reset
  synchronizer releases, the top returns the eight initial credits of every
  lane, one a cycle on all 16 lanes together. The top's synchronizer releases
  two or three ``clk`` edges after ``rst_n`` rises, so the first initial credit
  is seen between 18 and 20 cycles after release. Every sender must be out of
  reset by then.
* Later credits return as entries leave the lane. Credits owed to a lane are
  counted and returned one a cycle, so no credit is lost when a return and an
  initial credit fall in one cycle.
* While port ``p``'s partition holds 5/8 of capacity or more (640 entries at
  ``SUBLISTS`` = 32, counted from the entries the top has sent it less those it
  has sent back), every lane of port ``p`` keeps four credits owed. The count
  that decides the credit of an entry leaving a lane lags the lanes by three
  cycles, so it does not yet include that entry or those that left in the two
  cycles before it. An entry that leaves alone and brings the count to 640
  therefore still has its credit returned. The sender's credits and the lane's
  entries then come to at most four, once four entries have left the lane
  without a return. The owed credits return when the partition holds fewer
  entries again. Above 60% of capacity no rate is specified for the partition
  (see Throughput), and this bounds the number of entries that wait in the
  lanes, whose time there counts against the order window (see Order).
* Near capacity the partition can take inserts at one in five to seven
  cycles on average, with waits of 30 to 100 cycles for a move. While the
  throttle above applies, port ``p`` turns slow once a count that rises in
  every cycle in which its entries are held up at the arbiter, and falls once
  in every eight cycles without that, reaches 31.
  The lanes of port ``p`` then take turns to hold one credit, each turn
  ending when an entry leaves the lane or after 16 cycles, and the arbiter
  sends the partition at most two entries ahead of its search, except for the
  last 16 entries of capacity, where the partition keeps its credits back.
  The port stays slow until its partition holds less than 5/8 of capacity.
  The entries that wait for the order then wait at the sender, before the
  enqueue pins.

Entries of one lane keep their order. The port arbiter serves the four lanes of
a port round robin, one entry a cycle, whenever the partition has a credit
(more than six while the port is slow).

Dequeue links
-------------

``deq{p}_valid``, ``deq{p}_data`` and ``deq{p}_ready`` form a valid/ready
handshake. An entry transfers in each cycle in which both are high. Once
``deq{p}_valid`` is high, it and ``deq{p}_data`` hold until the transfer.
``deq{p}_ready`` may change in any cycle, and ``deq{p}_valid`` does not wait for
it. ``deq{p}_ready`` reaches no partition logic in the same cycle, because the
top holds an eight-entry output FIFO per port.

Order
-----

Each port's partition hands out the smallest rank it holds. Order is fixed
when an entry leaves the front into the partition's dequeue register, and the
entry then passes the dequeue register, the spine station and the eight-entry
output FIFO to the pin. The partition moves an entry out of the front only
against one of its eight dequeue credits, so at most eight entries are past
the front at any time.

* An entry that has entered the partition and a later hand-out of a larger rank
  from the front never occur in that order, once the entry has had
  ``ORDER_WINDOW`` (128) cycles from the start of its window to reach the
  partition's sorted order. The window covers the lane, the arbiter, the
  partition's input buffer, the enqueue stage and an insert that waits for a
  sublist split.
* The window starts at the entry's enqueue pin cycle. An entry enqueued while
  its port holds capacity less 16 entries or more at the pins (1,008 at
  ``SUBLISTS`` = 32, accepted and not yet handed out) can wait in its lane
  until the partition has room, so its window starts at the last cycle at which
  the port held that many.
* At most eight entries that left the front before a smaller rank arrived can
  leave the dequeue pin ahead of it.
* Entries of equal rank leave in no guaranteed order.
* No entry is lost, duplicated or changed. Every entry accepted at a pin leaves
  its port's dequeue pin exactly once while ``deq{p}_ready`` is offered.

A bench checks this as follows. When an entry Y leaves the dequeue pin of port
``p`` at cycle ``t``, every entry X of port ``p`` still held, whose window
started at cycle ``a`` with ``a + 128 <= t`` and whose rank is below Y's, counts
Y as an overtaker. No X may have more than eight overtakers.

Latency
-------

Into an empty queue, without contention and with ``deq{p}_ready`` high, let
``t_enq`` be the edge of ``clk`` that samples ``enq{i}_valid`` with the entry and
``t_deq`` the first edge that samples ``deq{p}_valid`` high with it. The latency is
``t_deq - t_enq`` cycles, which equals the number of registers on the path from
the enqueue pin to the dequeue pin. It is 10 in this design, and the
specification's bound is 11. The bench prints ``FIGURE latency_cycles N``.

Throughput
----------

Each port takes one enqueue and one dequeue a cycle. Splits and refills may
cost at most one enqueue slot in 200 (5,000 per million) on the sustained
workload, which runs in two steps:

1. Fill each port to 60% of capacity (614 entries at ``SUBLISTS`` = 32).
2. Offer one enqueue and accept one dequeue on every port in every cycle for
   20,000 cycles, each rank drawn uniformly from the 8,192 values at and above
   the port's last dequeued rank. Port ``p`` is offered on link
   (``p`` - ``c``) mod 4 in cycle ``c``, so every link serves each port in turn.

The 20,000 cycles are measured in parts. A part ends before the cycle in
which a port's window would reach past 65,535, and the ports are then drained
and filled again from step 1, with ranks from 0. A lost slot is a cycle in
which the link that offers the port's entry holds no credit for that port, so
the loss depends on this rotation of the links. The bench prints
``FIGURE enq_loss_ppm N`` for the worst port. The limit applies up to 60% of
capacity. No rate is specified above it (see Capacity).

Splits and refills cost no dequeue. A port whose egress is ready hands out an
entry in every cycle in which it holds entries that the window has sorted. The
bench checks this in its own run:

1. Fill each port with 300 entries of ranks 0 to 2,048, with the egress
   stalled.
2. With the egress ready in every cycle, offer one enqueue on every port in
   every cycle for 6,000 cycles, each rank drawn from the 2,048 values at and
   above the port's last dequeued rank.

A cycle counts as empty when the port hands out nothing while it holds more
than 64 entries, at least one of them older than 128 cycles. The bench prints
``FIGURE deq{p}_empty_cycles N`` for each port and fails on any empty cycle.

Capacity
--------

A port accepts every entry up to ``SUBLISTS`` x 32 entries held (1,024 at
``SUBLISTS`` = 32), for rising, falling, equal and random ranks, though more
slowly near the top. The same holds when the last entries up to capacity rank
below those already held, with the egress stalled. The front, the refill buffer
and entries in flight count against the same total. The partition returns an
enqueue credit only while the entries it holds and the credits held by the top
stay below capacity, so beyond capacity entries wait in the lanes until entries
leave.

Above 60% of capacity the intake rate is free. It depends on the ranks that
arrive and on how the partition's sublists are filled at the time, and no
figure is given for it.

Ring
----

The register ring runs on ``ring_clk``. A flit is ``ring_in_data`` with
``ring_in_valid`` high for one cycle.

=========  ========  ==========================================================
op         name      meaning
=========  ========  ==========================================================
``2'b00``  read      request: read the register at the address
``2'b01``  write     request: write the data to the register at the address
``2'b10``  ack       response: done; data holds the read value or the written one
``2'b11``  error     response: not done; data is zero
=========  ========  ==========================================================

The address is {stop (4 b), register (12 b)}, and a response carries the
address of its request. Stop 0 is the top, and stop ``1 + p`` is ``u_part{p}``.
The flit visits the top's stop, then ``u_part2``, ``u_part0``, ``u_part1`` and
``u_part3``, then leaves at ``ring_out``.

* One request is outstanding at a time. The host sends the next request only
  after the response, or the returned request, has left ``ring_out``. A
  response arrives within 64 ``ring_clk`` cycles.
* The addressed stop removes the request, performs it in the core domain and
  puts the response on the ring in its place. Every other stop forwards a flit
  unchanged, one ``ring_clk`` cycle a stop.
* A request for a stop that does not exist (5 to 15) leaves ``ring_out``
  unchanged, still a request.
* A request for a register that the stop does not have, and a write to a
  read-only register, gets an error response. The register is unchanged.
* A response or an idle flit that enters ``ring_in`` passes unchanged.
* At the top, a flit passes two entry registers ahead of the top's stop, so a
  flit takes seven ``ring_clk`` cycles from ``ring_in`` to ``ring_out`` when no
  stop takes it.
* A second request that reaches a stop that is still busy with one is
  forwarded unchanged, as if the stop did not exist. The host that keeps to one
  outstanding request never sees this.
* While the core domain of the addressed stop is in reset, the stop answers
  with an error response at once and performs nothing. The stop sees ``rst_n``
  through two flops on ``ring_clk``, as it falls and as it rises. A request
  that reaches the stop on the first or second ``ring_clk`` edge after
  ``rst_n`` falls is taken, one on the third can be taken or refused, and one
  from the fourth edge on is refused. A request that was taken, and whose
  response has not left the stop when the stop sees the reset, is withdrawn
  from the core and answered with an error within the response time. It is
  not performed after the reset. Likewise a request that reaches the stop on
  the first or second edge after ``rst_n`` rises is still refused, one on the
  third can be refused or performed, and one from the fourth edge on is
  performed.
* The stops follow one another on the ring in the order 0, 3, 1, 2, 4 (the top,
  then partitions 2, 0, 1 and 3, as the floorplan places them). A flit taken
  from ``ring_in`` on ``ring_clk`` edge *a* reaches the *k*-th stop in that
  order on edge *a* + 2 + *k*, so a request sent in the first cycle after the
  release of ``rst_n`` reaches every stop on the third edge or later.

Top registers (stop 0)
~~~~~~~~~~~~~~~~~~~~~~

Port ``p`` has six words at 0x010 + 8p. Each 48-bit counter is read as two
words. Reading the low word latches the high 16 bits of that counter, and the
high word returns the latched value, so a low read followed by a high read gives
one consistent sample. The latched high words clear on ``rst_n``, so a high read
before any low read gives zero.

============  =====================  ====  ===============================================================
address       name                   type  content
============  =====================  ====  ===============================================================
0x000         ``TOP_INFO``           RO    [7:0] ``SUBLISTS``, [11:8] ports (4), others zero
0x001         ``TOP_SCRATCH``        RW    32 bits, zero after ``rst_n``
0x010 + 8p    ``ENQ_COUNT_LO[p]``    RO    entries accepted from the enqueue links for port ``p``, bits [31:0]
0x011 + 8p    ``ENQ_COUNT_HI[p]``    RO    [15:0] bits [47:32] latched by the low read
0x012 + 8p    ``DEQ_COUNT_LO[p]``    RO    transfers on ``deq{p}``, bits [31:0]
0x013 + 8p    ``DEQ_COUNT_HI[p]``    RO    [15:0] latched bits [47:32]
0x014 + 8p    ``WAIT_COUNT_LO[p]``   RO    cycles with an entry waiting for port ``p`` and no partition credit
0x015 + 8p    ``WAIT_COUNT_HI[p]``   RO    [15:0] latched bits [47:32]
============  =====================  ====  ===============================================================

Counters clear on ``rst_n`` and wrap at 2^48.

Partition registers (stop 1 + p)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ====================  ====  ===========================================================
address    name                  type  content
=========  ====================  ====  ===========================================================
0x000      ``PART_INFO``         RO    [7:0] ``SUBLISTS``, [9:8] ``part_id``, others zero
0x001      ``OCCUPANCY``         RO    [12:0] entries held by the partition
0x002      ``FREE_SUBLISTS``     RO    [8:0] free sublist IDs
0x003      ``SPLIT_COUNT``       RO    splits done, 32 bits, wraps
0x004      ``REFILL_COUNT``      RO    refills started, 32 bits, wraps
0x005      ``LOST_SLOTS``        RO    cycles in which an insert waited for a full sublist, 32 bits, wraps
0x006      ``PART_SCRATCH``      RW    32 bits, zero after ``rst_n``
0x007      ``RESERVED``          RO    reads zero; held for a later counter
=========  ====================  ====  ===========================================================

``OCCUPANCY`` counts entries from the partition's input buffer to its dequeue
register. Counters clear on ``rst_n``.

Resets
------

Both resets assert asynchronously and release through a synchronizer in each
domain at each level. ``ring_clk`` must run from power-up, and a ring clock that
stands still is outside this specification. A stop's request line resets only on
a ``ring_clk`` edge, so with the ring clock stopped its power-up value reaches
the core side, which can then perform an access after ``rst_n`` is released.

=====================  ===========================  =============================================================
reset                  minimum length               effect of this reset alone
=====================  ===========================  =============================================================
``rst_n``              15 ns (3 ``ring_clk``,       clears every queue, lane, FIFO, credit and counter of the core
                       18 ``clk`` cycles)           domain. ``deq{p}_valid`` and ``enq{i}_credit`` fall on the first
                                                    ``clk`` edge after ``rst_n`` falls, and an entry that ``deq{p}``
                                                    offers at that edge can still transfer. Entries in flight are
                                                    dropped. The ring keeps running and answers requests to every
                                                    stop with an error response while the core is in reset.
``ring_rst_n``         15 ns (3 ``ring_clk``)       clears the ring stops' ring side. ``ring_out_valid`` falls,
                                                    and a request in flight is lost without a response. A write in
                                                    flight may or may not have been performed. One that its stop
                                                    has taken is performed, and one still on its way to the stop is
                                                    not. Traffic and counters are unaffected.
=====================  ===========================  =============================================================

No port accepts a transfer while the logic behind it is in reset. The enqueue
links carry no credits until the initial credits above. ``deq{p}_valid`` is low
in reset and until the partition holds an entry. A ring flit that enters while
``ring_rst_n`` is low is dropped. One that enters on the first ``ring_clk`` edge
after ``ring_rst_n`` rises can be dropped too, because the stops' synchronizers
release two or three edges after the rise. One that enters from the second edge
on is handled.

The request and response fields of a ring stop have no reset and load only on
the handshake between the domains, so a reset on one side cannot change fields
that the other side is reading. The stop starts a handshake only after the core
side has dropped its acknowledge of the one before, and after a core reset the
core side acts on a request only once it has seen the request line low.

Partition ports
---------------

===================  ===  =====  ========  ===============================================================
port                 dir  width  clock     function
===================  ===  =====  ========  ===============================================================
``clk``              in   1      --        core clock
``rst_n``            in   1      async     core reset
``ring_clk``         in   1      --        ring clock
``ring_rst_n``       in   1      async     ring reset
``enq_valid``        in   1      clk       an entry from the port arbiter, sent against a credit
``enq_data``         in   32     clk       {rank, flow}
``enq_credit``       out  1      clk       one credit returned as an entry leaves the input buffer
``deq_valid``        out  1      clk       an entry for the output FIFO, sent against a credit
``deq_data``         out  32     clk       {rank, flow}
``deq_credit``       in   1      clk       one credit returned as an entry leaves the output FIFO
``ring_in_valid``    in   1      ring_clk  ring flit in
``ring_in_data``     in   50     ring_clk
``ring_out_valid``   out  1      ring_clk  ring flit out
``ring_out_data``    out  50     ring_clk
``part_id``          in   2      static    the partition's port number, tied at the top
``scan_en``          in   1      --        scan shift enable
``scan_in``          in   8      clk       eight scan chains
``scan_out``         out  8      clk       eight chains, tied low in the RTL until stitching
===================  ===  =====  ========  ===============================================================

Every enqueue, dequeue and ring port is registered inside the partition, and
the top registers its side too. The scan ports pass straight to the top's pins.
Both credit loops work alike: the receiver owns an eight-entry
buffer, the sender starts with no credits, and the receiver returns eight
initial credits, one a cycle, ``CREDIT_START_DELAY`` cycles after its own reset
synchronizer releases, then one for each entry that leaves its buffer.
