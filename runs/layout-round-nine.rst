Layout round nine: the partition with the kept sublist ID
=========================================================

This round builds both levels for the RTL of ``e3635a4``. In the partition,
chains under a stream of evictions (or at a rising highest sublist) pull room
from the farthest sublist with room, a chain step moves only towards its
room, and while the egress stands still the last free sublist ID is kept for
the last 32 entries of capacity or a wait that finds no room (specification,
Capacity). The top's RTL is unchanged; it was built again because the
partition's views changed. The flow is that of round eight (``74f9fe4``), and
all figures come from one build of the committed files.

.. image:: round-nine-partition.png
   :width: 360

.. image:: round-nine-top.png
   :width: 360

Why the change
--------------

The bottom run failed on seed 1, and over seeds 1 to 200 on 88 of them. A
trace of port 0 on seed 1 (the falling port) showed why. Once no sublist
held 24 or fewer, every eviction into the full lowest sublist waited for a
chain to the nearest sublist of 30 or fewer, 6 to 20 sublists away; each
chain carried one to six places at about 16 cycles a step, and the next
chain crossed the same sublists again. Some steps sent their entries to the
neighbour away from the wait. The last 20 entries took about 2,300 cycles,
and the bench resumed the egress before they were placed. The bench figures
before and after are in the specification, Rules not met.

Partition
---------

=========================  ==============  ==============
partition figure           round seven     round nine
=========================  ==============  ==============
synthesized cells          100,977         103,014
synthesized registers      13,880          13,898
placed utilization         62.8%           63.0%
SLVT share, placed         23.5%           23.7%
placement slack, SS        +46.5 ps        +34.5 ps
routed slack, SS           --              +10.9 ps
eco setup, SS              +1.9 ps         +1.9 ps
eco hold                   +7.5 ps         +6.3 ps
router violations          0               0
scan chains                8 of 1,733-4    8 of 1,736
=========================  ==============  ==============

The stages took 58 s to place, 285 s for the clock tree, 584 s to route and
76 s for the ECO at eight threads. The outline is unchanged (216.0 by
207.36 um), and the floorplan check passes within 61 +- 2%.

Top
---

=========================  ==============  ==============
top figure                 round eight     round nine
=========================  ==============  ==============
synthesized cells          25,101          25,003
synthesized registers      6,955           6,955
eco setup, SS              +25.2 ps        +23.2 ps
eco hold                   +6.6 ps         +5.2 ps
router violations          0               0
=========================  ==============  ==============

The top's synthesis reads the partition's new timing views, which moved its
sizing by 98 cells.

Clock arrival, flat with extraction (``make clock_report``, SS, in ps; a
negative offset means later than the spine):

=============  ==================  ==================
group          round eight median  round nine median
=============  ==================  ==================
spine, clk     520.4               571.1
u_part0, clk   495.6 (24.8 ahead)  602.0 (30.9 behind)
u_part1, clk   495.0 (25.3 ahead)  602.8 (31.7 behind)
u_part2, clk   513.8 (6.6 ahead)   584.9 (13.8 behind)
u_part3, clk   513.4 (7.0 ahead)   585.4 (14.3 behind)
spine, ring    584.5               633.0
=============  ==================  ==================

The new tree puts the partitions' flops 14 to 32 ps after the spine's, where
round eight had them 7 to 25 ps ahead. Flat timing passes at both corners in
both modes, so this is recorded, not mended. The spine's ``clk`` and
``ring_clk`` medians lie 62 ps apart (64 ps in round eight).

Flat timing
-----------

======  ======  =========  =========  ========  ========
corner  mode    setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  ========
slow    func    +1.9       0.0        +11.0     0.0
slow    shift   4693.1     0.0        +11.0     0.0
fast    func    128.9      0.0        +3.4      0.0
fast    shift   4811.5     0.0        +3.4      0.0
======  ======  =========  =========  ========  ========

Other checks on this build
--------------------------

The partition's and the top's floorplan checks, the early sign-off of both
placed levels, the slack and router checks at both levels (0 violations) and
equivalence of the partition's netlist pass. The scan shift simulation passes
at both levels: 8 chains in 6,978 shift cycles at the partition, and 36
chains in 6,982 at the top. The whole sign-off of both levels on this build is recorded in its own
run records.
