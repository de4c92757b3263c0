Top sign-off on the layout of 74f9fe4
=====================================

We ran the sign-off command on the top whole, with its DRC deck and
``--record``, from 18:28 UTC with four cores and nothing else large on the
machine, at 74f9fe4. The top's layout is that of round seven
(``layout-round-seven.rst``): straight ring runs, partition clock pins aimed
at their median flops and the shift crossings padded in the flow. The
partitions are the layout of 101638e, whose whole run is
``signoff-101638e.rst``. This is the first whole run of the top on the RTL
of d13b65a.

.. image:: round-seven-top.png
   :width: 360

Results
-------

The run took 80 minutes, of which the DRC deck on 405 windows finished
last, and ended::

    SIGNOFF OPEN gpifo_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_enq_loss_ppm=4250 bench_latency_cycles=10 synth_cells=25065 die_area_um2=1.9752e+05 core_area_um2=13882 cell_area_um2=4694.3 wire_length_um=2.6827e+05 power_mw=243.86 period_ns=0.833 setup_slack_ns=0.021066 hold_slack_ns=0.005894 timed_endpoints=35735 exceptions=11 ...

No check fails.

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros           pass
equiv, rtl                             pass
power                                  pass        243.9 mW on the refill run
ir                                     pass        VDD 0.53% (3.71 mV), VSS 0.91% (6.37 mV),
                                                   limit 2%, fed at the 156 bump straps
slack                                  pass        setup +21.1 ps at SS (deq2_ready into the
                                                   dequeue FIFO), hold +5.9 ps at FF
electrical                             pass        slew 185 ps at SS at worst (limit 320)
parasitics, corners                    pass
clocks                                 pass        port skew 8.9 ps at SS (limit 41.65), clock
                                                   slew 24.0 ps at TT (limit 60)
sdc, constrained, exceptions           pass
routing, lvs                           pass        LVS traces metal and vias to the pins
drc                                    pass        0 markers judged on 405 of 2,021 windows
goals                                  pass        4,250 ppm (limit 5,000), latency 10 (limit 11)
levels                                 open        the partition's run says OPEN
bench, gatesim                         open        reset_ring fails, as in pending
coverage, mutants                      open        judge only when every run passes
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  electrical   13 of 13 items passed, 200 s
    PASS  slack        39 of 39 items passed, 202 s
    PASS  ir           2 of 2 items passed, 946 s
    PASS  drc          3 of 3 items passed, 4788 s
            note: the deck ran on 405 of the die's 2021 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
            fail gpifo_part: build/signoff/gpifo_part/report.json says OPEN [open: listed at the block's level]

Against the run of 501cc54
--------------------------

=======================  ===============  ===============
figure                   501cc54          74f9fe4
=======================  ===============  ===============
checks passed            24               24
setup at SS              +24.9 ps         +21.1 ps
hold at FF               +10.0 ps         +5.9 ps
worst slew at SS         --               185 ps
IR drop, VSS             1.02%            0.91%
power                    240.0 mW         243.9 mW
=======================  ===============  ===============

Hold at FF fell to +5.9 ps, on ``enq1_data[2]`` into the input register of
lane 1, a port budget. The ring input nets, which on round six's layout had
read up to 384 ps in the flow, are now at most 185 ps in sign-off's
extraction.

What was not checked: DRC ran on 405 of 2,021 windows, as the command draws
them. Coverage and mutants have no figure, since they judge only when every
bench run passes.
