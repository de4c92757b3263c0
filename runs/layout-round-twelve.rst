Layout round twelve: the stopped port, the dequeue gaps and tied pivots
=======================================================================

This round builds both levels for the RTL of ``c129ffa``, which adds three
repairs to that of round eleven: an eviction that waits during a refill may
claim the two lowest sublists and an entry above a waiting spill no longer
holds the appends (``12f311d``), the two lowest sublists are claimed ahead
of any wait only while the front holds 56 entries or more (``217d6b7``), and
a rank equal to the pivot of its full sublist joins another sublist of that
pivot (``cd2d7cc``). The flow is that of round eleven except for the aim of
the partitions' clk pins at the top (``f24b1a6``, below). Every figure comes
from one build of the committed files at eight threads (the router takes
four).

.. image:: round-twelve-partition.png
   :width: 360

.. image:: round-twelve-top.png
   :width: 360

Partition
---------

=========================  ==============  ==============
partition figure           round eleven    round twelve
=========================  ==============  ==============
RTL                        5fdcfde         c129ffa
synthesized cells          103,065         104,950
synthesized registers      13,969          14,049
placement slack, SS        +47.3 ps        +42.8 ps
clock stage slack, SS      +5.8 ps         +3.8 ps
routed slack, SS           +11.6 ps        -28.3 ps
eco setup, SS              +11.9 ps        +0.6 ps
eco hold                   +7.0 ps         +6.2 ps
router violations          0               0
placed utilization         63.3%           64.9%
SLVT share                 23.7%           32.0%
scan chains                8 of 1,744-5    8 of 1,754-5
clk flops, SS with wires   291 to 336 ps   164 to 375 ps
=========================  ==============  ==============

The repairs add 80 registers and 1,885 cells. The routed design missed
setup by 28.3 ps on the path from a bank's read register to the refill
path's word queue (``u_sublist_ctl.g_bank[1].u_bank.rdata[182]`` to
``u_refill.word_data[0][121]``), which runs across the partition and whose
end flop is clocked early. The eco stage repaired it to +0.6 ps, and in doing
so took the SLVT share to 32.0%, the bar of the floorplan check, from 23.7%.

The clock tree is wider than in round eleven. With extracted wires at SS the
flops' clk arrivals lie between 300 and 375 ps, against 291 to 336 ps, and
one flop, ``u_refill.word_data[0][121]``, hangs on the leaf that feeds the
refill buffer's clock gate, at 164 ps. In round eleven that leaf drove the
gate and a tree buffer but no flop. We have not traced why the tree builder
placed the flop there. The stages took 93 s to place, 238 s for the clock
tree, 1,951 s to route and 368 s for the eco stage. Routing ran beside the
sign-off command's mutant check at six jobs and two bench sweeps, which
accounts for part of its time against round eleven's 478 s. The outline is
unchanged (216.0 by 207.36 um).

The floorplan check fails on utilization alone, 64.9% against 61 +- 2%, and
the miss stays listed in ``signoff/pending``. Every other item passes, the
wire items on the routed DEF of the eco stage among them (none of 64,002 M6
wires off the free tracks).

Top
---

The first top build aimed the partitions' clk pins 20 ps ahead of the spine's
median, as in round eleven. It routed with +4.6 ps of setup after the eco
stage, but flat timing across both levels failed on hold at the enqueue
inputs:

::

  corner mode    setup_wns  setup_tns   hold_wns   hold_tns
  slow   func          0.6        0.0      -17.7      -31.8
  fast   func        159.0        0.0       -8.0      -15.6

  -17.7  enq3_data[32] (input)  -> g_link[3].u_input.out_data[32]  (hold)

The top aims each clk pin from the partition's view, whose
``max_clock_tree_path`` is the partition's latest flop. That flop now lies 44
ps after the median flop instead of 23 ps, so the view's insertion grew by 39
ps (303.0 to 341.7 ps at the placement estimate) while the median grew by 18.
The partitions' flops therefore came 38 to 42 ps ahead of the spine's in flat
timing. The port budgets count from the register nearest the mean clock
arrival, which moved earlier with them, so the inputs launched about 40 ps
early against the spine's registers. The pins are now aimed 18 ps late
(``flow/gpifo_top/setup.tcl``), and the partitions' flat medians lie 3 to 5
ps after the spine's. The partition is untouched.

=========================  ==============  ==============  ==============
top figure                 round eleven    first build     round twelve
=========================  ==============  ==============  ==============
synthesized cells          24,915          25,668          25,668
synthesized registers      7,020           7,020           7,020
clock stage slack, SS      -17.2 ps        -81.4 ps        -40.4 ps
eco setup, SS              +21.0 ps        +4.6 ps         +33.4 ps
eco hold                   +9.1 ps         +7.9 ps         +9.1 ps
router violations          0               0               0
partitions' flat clk       -8 to +1 ps     -42 to -38 ps   +3 to +5 ps
median after the spine's
flat setup, SS func        +11.9 ps        +0.6 ps         +0.6 ps
flat hold, SS func         +20.1 ps        -17.7 ps        +12.7 ps
flat hold, FF func         +7.3 ps         -8.0 ps         +2.7 ps
=========================  ==============  ==============  ==============

The top's RTL is that of round eleven, and its netlist differs through the
partition's new timing views. The clock stage's miss is repaired by the route
stage's own repair, as in earlier rounds. The flat setup figure is the
partition's own worst path. The stages took 85 s for the clock tree, 29 s to
route and 8 s for the eco stage. The ring_clk pins are aimed as before, and
the partitions' ring_clk flops now lie 38 to 59 ps after the spine's (22 ps
after to 7 ps ahead in round eleven). The flat run times those paths against
the 5 ns period, and they pass.

::

  check_slack: pass gpifo_part_eco_setup_slack 0.6 ps
  check_slack: pass gpifo_part_eco_hold_slack 6.2 ps
  check_route: pass gpifo_part_route_violations 0
  check_slack: pass gpifo_top_eco_setup_slack 33.4 ps
  check_slack: pass gpifo_top_eco_hold_slack 9.1 ps
  check_route: pass gpifo_top_route_violations 0
  check_top_floorplan: PASS, build/gpifo_top/place.def and build/gpifo_top/eco.def
  flat_timing: pass
