Layout round eleven: refill overflow and the freed-ID claim
===========================================================

This round builds both levels for the RTL of ``5fdcfde``, which adds two
repairs to that of round ten: the refill overflow (``87ef302``, ``ba7aeca``),
in which a full front evicts into the refill buffer during a refill and a
full buffer spills its largest entry into the pivot array, and the claim
rule for an ID freed while an insert waits (``75dbe6d``). The flow is that of
round ten, and every figure comes from one build of the committed files at
eight threads (the router takes four). A rebuild of round ten from the same
files before the merge gave its figures to the tenth of a picosecond, so the
flow repeats.

.. image:: round-eleven-partition.png
   :width: 360

.. image:: round-eleven-top.png
   :width: 360

Partition
---------

=========================  ==============  ==============
partition figure           round ten       round eleven
=========================  ==============  ==============
RTL                        00b2b1a         5fdcfde
synthesized cells          103,653         103,065
synthesized registers      13,967          13,969
placement slack, SS        +50.5 ps        +47.3 ps
clock stage slack, SS      +2.4 ps         +5.8 ps
routed slack, SS           +0.5 ps         +11.6 ps
eco setup, SS              +3.8 ps         +11.9 ps
eco hold                   +7.8 ps         +7.0 ps
router violations          0               0
placed utilization         63.4%           63.3%
SLVT share                 --              23.7%
scan chains                8 of 1,744-5    8 of 1,744-5
=========================  ==============  ==============

The repairs add two registers, and synthesis gives 588 fewer cells than at
``00b2b1a``. We have not traced where the cells went. The stages took 63 s
to place, 353 s for the clock tree, 478 s to route and 170 s for the eco
stage. The outline is unchanged (216.0 by 207.36 um).

The floorplan check fails on utilization alone, 63.3% against 61 +- 2%, and
the miss stays listed in ``signoff/pending``. Every other item passes, the wire
items on the routed DEF of the eco stage among them (no signal wire above M6,
none of 62,118 M6 wires off the free tracks).

Top
---

The first top build, with the partitions' clk pins aimed 31 ps after the
spine's median as in round ten, routed with +2.8 ps of setup after the eco
stage, but flat timing across both levels failed:

::

  corner mode    setup_wns  setup_tns   hold_wns   hold_tns
  slow   func        -20.4     -116.5       -6.2      -23.2
  fast   func        160.9        0.0       -5.9      -40.7

  -20.4  enq3_valid (input)                  -> g_link[3].u_input.out_data[25]
   -6.2  g_port[2].u_deq_fifo.deq_data[22]   -> scan_out[0] (hold)

The port budgets count from the register nearest the mean clock arrival. In
the top's own timing that mean lies among the spine's registers, but flat it
lies among the partitions' 55,452 flops, whose median clk arrival was 44 to
58 ps after the spine's (the clock report's flat rows). Flat, the input and
output paths of the spine therefore lost about 50 ps against the top's own
view, and the worst input path also carries six hold buffers. The clk pins
are now aimed 20 ps before the spine's median instead of 31 ps after it
(``flow/gpifo_top/setup.tcl``), which brings the partitions' flat medians to
within 8 ps of the spine's. The partition is untouched.

=========================  ==============  ==============  ==============
top figure                 round ten       first build     round eleven
=========================  ==============  ==============  ==============
synthesized cells          25,350          24,915          24,915
synthesized registers      7,020           7,020           7,020
clock stage slack, SS      --              -58.8 ps        -17.2 ps
eco setup, SS              +14.5 ps        +2.8 ps         +21.0 ps
eco hold                   +9.0 ps         +10.4 ps        +9.1 ps
router violations          0               0               0
partitions' flat clk       --              +44 to +58 ps   -8 to +1 ps
median after the spine's
flat setup, SS func        +0.0 ps         -20.4 ps        +11.9 ps
flat hold, SS func         +17.5 ps        -6.2 ps         +20.1 ps
flat hold, FF func         +7.8 ps         -5.9 ps         +7.3 ps
=========================  ==============  ==============  ==============

The top's RTL is that of round ten, and its netlist differs only through the
partition's new timing views. The clock stage's miss is repaired by the
route stage's own repair, as in earlier rounds. The round-ten flat figures
come from a rebuild of that round from the same files. The stages took 69 s
for the clock tree, 23 s to route and 7 s for the eco stage.

::

  check_slack: pass gpifo_part_eco_setup_slack 11.9 ps
  check_slack: pass gpifo_part_eco_hold_slack 7.0 ps
  check_route: pass gpifo_part_route_violations 0
  check_slack: pass gpifo_top_eco_setup_slack 21.0 ps
  check_slack: pass gpifo_top_eco_hold_slack 9.1 ps
  check_route: pass gpifo_top_route_violations 0
  check_top_floorplan: PASS, build/gpifo_top/place.def and build/gpifo_top/eco.def
  flat_timing: pass
