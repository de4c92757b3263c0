First bench runs on the full RTL
================================

The top-level bench ran on the RTL at 1060260 (``SUBLISTS`` = 160) in the
sign-off command's bench check and in the simulator's two-state mode. Nine of
twelve runs passed. Latency into an empty queue was measured at 10 cycles
against the bound of 11.

==========  ======  ============================================================
run         result  figure or first failure
==========  ======  ============================================================
workload    FAIL    ``FIGURE enq_loss_ppm 51450`` against the limit of 5,000
latency     pass    ``FIGURE latency_cycles 10``
capacity    FAIL    rising ranks stop at 2,631 of 5,120 entries, random at 4,314
bottom      FAIL    bottom ranks after 3,000 entries fill at about 4 a 1,000 cycles
others      pass    split, refill, stall, sublists, three reset runs, ring
==========  ======  ============================================================

About 1,000 of 20,000 slots were lost on every port, which matches each
partition's ``LOST_SLOTS``. The split count read over the ring puts 86 to 92%
of inserts into sublists. The partition's own smoke tests show the cause:
inserts wait on full sublists while the free ID pool is nearly empty, with
sublists holding 17 to 19 entries on average. The capacity and bottom runs
stop for the same reason, because a move into a neighbour needs the neighbour
to hold 27 entries or fewer.

The split run with ``+seed=2`` deadlocked on port 0 with 1,002 entries unsent.
Sign-off runs seed 1 only, so this case was carried into the bench's second
round as a required seed.

The four-state check failed. Dequeue data was unknown while valid at the first
dequeues after 80 entries a port, and three partition registers were unknown
from the first insert. The runs took 50 s in all against the 40 s that
sign-off allows before gate-level runs and mutants slow down.
