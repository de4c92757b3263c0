Layout round six: the RTL of d13b65a
====================================

This round took both levels through the flow on the RTL of d13b65a, whose
split engine sizes moves for waits exactly (specification, Capacity). The
change was asked for by the bottom run, which failed on every seed tried.
The flow, constraints and outline are those of round five, apart from the
partition's eco stage (below). All figures come from one build of the
committed files unless a trial is named.

.. image:: round-six-partition.png
   :width: 360

Bench
-----

=================  ==========================  ==========================
run                79c62dd                     d13b65a
=================  ==========================  ==========================
seed 1             10 of 12 pass               11 of 12 pass
bottom, seeds      fail on 1 to 12             fail on 3, 4, 5, 8, 9
1 to 12
capacity, seeds    fail on 2 and 5             fail on 5
1 to 6
reset_ring, seeds  fail on 1, 2, 5, 8, 10, 11  fail on 1, 3, 5, 7, 8, 11
1 to 12
workload, seeds    4,250 4,750 4,150 4,100     the same
1 to 8 (ppm)       5,150 2,850 3,450 4,050
=================  ==========================  ==========================

Synthesis and placement
-----------------------

The first form of the fine select gathered the leaving entries of all 32
slots of the store in one cycle. Three trial builds, each synthesized and
placed on its own:

=====================================  ==========  =====================  =========
gather                                 cells       estimated slack        placed
=====================================  ==========  =====================  =========
32 slots, running count                --          -753 ps                --
32 slots, parallel count, registered   103,253     +19 ps                 63.4%
11 slots a cycle in the settle cycles  100,977     +5 ps                  62.8%
=====================================  ==========  =====================  =========

The floorplan check allows 61 +- 2%, so only the last fits the frozen
outline. A gather of 8 slots a cycle after the settle count (100,414 cells)
and one of 16 slots over two cycles after it both lost a cycle, and the
bottom run then failed on seed 1 (on 9 of seeds 1 to 12 for the second).
The gather in the settle cycles gives the bench results of the one-cycle
form on every seed tried.

The flow's build of d13b65a: 100,977 cells, 13,880 registers and
24,956 um2 with the macros; placed at 62.8% with an SLVT share of 23.5%;
eight chains of 1,733 to 1,734 flops. The top synthesizes to 24,785 cells.

Routing
-------

The partition's route stage took 11 minutes. After the first detailed
route the slow corner read -182.9 ps at SRAM write-data pins (``wd_in``),
and the stage's repair loop closed it in 17 rounds to +0.6 ps, with hold at
+7.2 ps and 0 router violations. The top routed in under a minute with
0 violations.

The partition's first whole sign-off on this layout failed one check::

    FAIL  electrical   11 of 13 items passed, 1571 s
            fail slew/func/SS: 1 pins over; worst load_slew108434/A 0.3271 ns (at most 0.32)

The buffer's input net ran 244 um over a 24 um span, down to the south
edge and back. The flow's own extraction read its slew under 320 ps, so the
eco stage, which reroutes detoured nets only at pins over a limit, left it.
The stage now takes pins from the flow's 10% slew margin under the limit
(656e7d1). That run was stopped after 41 minutes, and the eco stage then
rerouted 41 detoured nets, this one among them:

::

    eco: net15593 routed 244.4 um over a span of 24.1 um
    eco: 41 nets routed again

The rerouted nets moved the worst setup path of the flow's eco timing to
-1.1 ps, at an SRAM write-data pin from ``u_refill.word_count[1]``, with
three more such paths at -0.2 to -0.1 ps, and flat timing read the same
-1.1 ps. The eco stage now also swaps LVT cells on setup paths within 3 ps
of a miss to their SLVT twins, which keep the footprint and pins, so no wire
moves (d3d2eb0). Hold buffers, which the database marks dont_touch, are left
alone. The first form swapped 7 cells at paths under 0 ps and reached
0.0 ps; with the 3 ps reach 70 cells are swapped and the worst path reads
+0.4 ps::

    eco: 41 nets routed again
    eco: 70 cells swapped to SLVT on paths within 3.0 ps of a miss

The worst path is the same refill write into an SRAM. Its cells that can be
swapped are SLVT now, so only resizing with a reroute would gain more there.

=========================  ==============  ==============
figure                     501cc54         this build
=========================  ==============  ==============
partition eco setup, SS    -1.4 ps         +0.4 ps
partition eco hold         +5.4 ps         +7.5 ps
top eco setup, SS          +12.0 ps        +23.2 ps
top eco hold               +10.3 ps        +8.4 ps
router violations          0 and 0         0 and 0
=========================  ==============  ==============

Flat timing, clocks and scan
----------------------------

Flat timing on this build, with each partition's SPEF under its instance
path:

======  ======  =========  =========  ========  ========
corner  mode    setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  ========
slow    func    -27.0      -256.4     -9.2      -106.0
slow    shift   4662.6     0.0        -9.2      -106.0
fast    func    156.3      0.0        8.4       0.0
fast    shift   4797.6     0.0        8.4       0.0
======  ======  =========  =========  ========  ========

The five worst setup paths and the five worst hold paths at SS all start or
end at a port (``deq3_ready``, ``scan_in[5]`` to ``scan_in[10]``,
``deq*_data``, ``scan_out[2]``). Flat, the constraints' port budgets count
from the register nearest the mean clock arrival of all 61,795 registers,
which is a partition register at 610 ps, where the top's own timing counts
from a spine register and passes. On the build before the VT swaps the
worst flat path was the partition's -1.1 ps SRAM write, and no port path
failed. The swaps changed the partition's views, and the top's tree then
brought the clock pins of ``u_part2`` and ``u_part3`` 20 ps later than
aimed, which the delay buffers cannot undo::

    clock: u_part2/clk at 279.2 ps, aimed at 259.1 ps (spine 588.3 ps, view 329.2 ps)
    clock: u_part2/clk pin 281.6 ps, registers 610.8 ps, +36.4 ps from the spine

The three misses stand in ``signoff/pending``. The same report reads top
nets into partition inputs at up to 384 ps of slew (378 ps on 501cc54),
which the top's sign-off, with the views' pin loads, does not see.

The clock report gives the partition's ``clk`` registers 272 to 360 ps
(88 ps of skew) and its SRAM clock pins 60.8 ps ahead. The scan shift
simulation passes through all 36 chains (8 of 1,733 to 1,734 flops in each
partition, 4 of 1,724 to 1,725 at the top) in 6,970 shift cycles, and the
floorplan checks, early sign-off at both levels and equivalence pass.
