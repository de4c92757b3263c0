Layout round fourteen: the join candidate, the partitions' clock aim
====================================================================

This round builds both levels for the RTL of ``3f190b9``, which adds one
repair to that of round thirteen: a rank that may join the refill buffer
counts as the refill's candidate, and holds the appends, only in a cycle in
which it loads into the route register (specification, Refill path). The
top's clk pins are aimed anew for the partition's view (``c65cb70``). Every
figure comes from one build of the committed files at ``c65cb70`` at eight
threads.

.. image:: round-fourteen-partition.png
   :width: 360

.. image:: round-fourteen-top.png
   :width: 360

Partition
---------

=========================  ==============  ==============
partition figure           round thirteen  round fourteen
=========================  ==============  ==============
RTL                        93358e0         3f190b9
synthesized cells          103,967         102,239
synthesized registers      14,050          14,050
placement slack, SS        +49.2 ps        +26.0 ps
clock stage slack, SS      +5.2 ps         +8.5 ps
routed slack, SS           +0.5 ps         +24.5 ps
eco setup, SS              +3.2 ps         +11.3 ps
eco hold                   +7.2 ps         +6.1 ps
router violations          0               0
placed utilization         63.5%           64.0%
SLVT share, placed         19.7%           25.5%
scan chains                8 of 1,755      8 of 1,755
=========================  ==============  ==============

The repair adds no register. The placed design reads 64.0%, still outside
the floorplan check's 61 +- 2%, so the utilization row stays in
``signoff/pending``. The stages took 161 s to place, 511 s for the clock
tree, 1,137 s to route and 261 s for the eco stage, slower than in round
thirteen because bench sweeps and the partition's sign-off run shared the
cores. The eco stage routed 67 detoured nets again.

Top
---

The first top build, with the clk pins aimed 18 ps late as in round
thirteen, routed with +33.8 ps of setup and +5.8 ps of hold, but flat
timing across both levels failed hold at SS:

::

  corner mode    setup_wns  setup_tns   hold_wns   hold_tns
  slow   func         11.3        0.0       -8.0       -8.0
  slow   shift      4666.1        0.0       -8.0       -8.0

  -8.0  g_port[2].u_deq_fifo.deq_data[8] -> scan_out[0]  (hold, reference
        u_part0/u_refill.buffer[16][15] at 551.6 ps against a launch at 454.7 ps)

The port budgets of flat timing count from the register nearest the mean
clock arrival of all flops, and the partitions hold four fifths of them. The
partition's view now puts its clock tree path (315.5 ps at the slow corner)
about 18 ps after its median clk flop, where round thirteen's stood about
44 ps after it, so the pins aimed 18 ps late put the partitions' median clk
flops 21.3 to 25.6 ps after the spine's, and the reference register with
them. The pins are now aimed 2 ps early (``c65cb70``), and the flops lie
5.5 to 6.1 ps after the spine's.

=========================  ==============  ==============  ==============
top figure                 round thirteen  first build     round fourteen
=========================  ==============  ==============  ==============
synthesized cells          25,177          25,046          25,046
synthesized registers      7,020           7,020           7,020
clock stage slack, SS      -19.8 ps        --              +44.0 ps
routed slack, SS           --              --              -2.0 ps
eco setup, SS              +37.2 ps        +33.8 ps        +13.4 ps
eco hold                   +8.7 ps         +5.8 ps         +9.3 ps
router violations          0               0               0
partitions' flat clk       0 to +10 ps     +21 to +26 ps   +5.5 to +6.1 ps
median after the spine's
flat setup, SS func        +3.2 ps         +11.3 ps        +11.3 ps
flat hold, SS func         +9.7 ps         -8.0 ps         +21.5 ps
flat hold, FF func         +7.2 ps         +4.7 ps         +7.0 ps
=========================  ==============  ==============  ==============

The flat setup figure is the partition's own worst path. The top's stages
took 90 s for the clock tree, 56 s to route and 12 s for the eco stage. A
second build after a change to a comment of the flow's settings gave the
same netlist, byte for byte.

::

  check_slack: pass gpifo_part_eco_setup_slack 11.3 ps
  check_slack: pass gpifo_part_eco_hold_slack 6.1 ps
  check_route: pass gpifo_part_route_violations 0
  check_slack: pass gpifo_top_eco_setup_slack 13.4 ps
  check_slack: pass gpifo_top_eco_hold_slack 9.3 ps
  check_route: pass gpifo_top_route_violations 0
  flat_timing: pass

The partition's ring_clk flops still lie 25.5 to 41.4 ps after the spine's
in flat timing, since the tree brings those pins in later than their aim and
the flow only adds delay. Flat timing passes with it.

Bench on the RTL of this round
------------------------------

The ``stop_low`` run over seeds 1 to 2000 at ``SUBLISTS`` = 32 stops a port
on no seed, against 5 on the RTL of ``93358e0`` (69, 527, 703, 1395 and
1654). At ``SUBLISTS`` = 176, with the run's own fill of 5,608 entries a
port (where every seed fails its intake, see the specification's Rules not
met), a port stops on 3 of seeds 1 to 64 on ``93358e0`` (5, 14 and 21) and on
none on ``3f190b9``; with a fill of 1,000 no port stops on either. The run
misses the order window as before: 157 of the 2000 seeds at 32 fail on order
alone, against 164 on ``93358e0``, with 4 seeds failing that passed there and
11 passing that failed.

The twelve sign-off runs on seeds 1 to 32 give the same results as on
``93358e0``: the workload loses 4,350 slots per million on seed 1, 4,928 on
average and 8,650 at most (seed 30), with 11 seeds above 5,000;
``order_backlog`` fails on 10 seeds, ``order_narrow`` on 6, ``reset_ring``
on seed 6 and ``deq_rate_1024`` on seed 16. ``deq_rate`` played alone still
misses one cycle on seed 60 and two on seed 93, as on ``93358e0``.

Trials left out of the RTL
--------------------------

Two further repairs were tried on the RTL of ``3f190b9`` in bench copies of
their own, and neither went into the RTL of this round. Their patches are
not in the tree.

The order window while inserts wait. Traces of ``order_backlog`` showed waits
that follow one another, each holding every entry behind it in the encode
stage, and a wait for the lowest sublist that lasts until the next refill
removes that sublist (seed 2, port 0: rank 44,795 waited for a full sublist
from cycle 8,942 to 9,017 and rank 43,013 for the lowest from about 8,972
to the grant near 9,035, and rank 5,707 sat in its lane from 8,946 to 9,080).
The trial gave the enqueue stage four places in which a waiting insert steps
aside, tracked against the pivot array and sent through the compare stage
again once its sublist has room, and served parked waits first in the split
engine.

=======================================  ==============  ==============
run                                      3f190b9         trial
=======================================  ==============  ==============
``order_backlog``, seeds 1 to 32         10 fail         2 fail
``order_narrow``, seeds 1 to 32          6 fail          0 fail
sign-off runs, seeds 1 to 8              91 of 96        95 of 96
``order_fall`` at 176, seeds 1 to 4      4 fail          4 fail
=======================================  ==============  ==============

It was left out because ``order_fall`` at 176 still fails, because it adds a
failure (``stall`` then ``deq_rate`` on seed 7, one empty cycle), and
because its park decision puts the tie search on a new path into the input
buffer's pop that no timing run has judged.

Dequeue gaps. A trace of ``deq_rate_1024`` behind ``reset_ring`` on seed 16
showed a fixed cost of about ten cycles a refill whatever the sublist holds:
reads that wait behind inserts while the front holds 32 or more, three
cycles of read latency, appends only once the whole sublist is loaded, and
the next grant only after the last append. Refills of 12, 6, 8, 17 and 14
entries in a row, one of them waiting for a split engine claim of the lowest
sublist and one draining inserts for its ID, let the front fall from 39
entries to none. The trial let the next grant come while the buffer still
appends, for a next sublist of 12 entries or fewer. It removed the gaps of
that run on seeds 9 to 40 and kept ``stop_low@69`` passing, but the
workload on seed 1, which sign-off runs, lost 5,100 slots per million
against the limit of 5,000 (4,350 without it), and the mean over seeds 1 to
32 rose from 4,928 to 5,042, so it was left out.
