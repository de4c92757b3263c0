Top sign-off at 2542adf
=======================

We ran the sign-off command on the top whole, with its DRC deck and
``--record``, from 22:31 UTC with four cores and nothing else large on the
machine, at ``2542adf``. The top's layout is that of round eight
(``layout-round-eight.rst``, RTL of ``9dadd8a``), with lane credits held back
above 5/8 of capacity. The partitions are the layout of round seven, whose
whole run at ``b7eb478`` is ``signoff-b7eb478.rst``. The bench is that of
``2542adf``, with the order checks at eight entries and the refill and
capacity additions for mutants.

.. image:: round-eight-top.png
   :width: 360

Results
-------

The run took 80 minutes, of which the DRC deck on 405 windows finished
last, and ended::

    SIGNOFF OPEN gpifo_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_enq_loss_ppm=4250 bench_latency_cycles=10 synth_cells=25097 die_area_um2=1.9752e+05 core_area_um2=13882 cell_area_um2=4734.7 wire_length_um=2.7614e+05 power_mw=244.05 period_ns=0.833 setup_slack_ns=0.014344 hold_slack_ns=0.006518 timed_endpoints=35975 exceptions=11 ...

No check fails.

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass        LVS traces metal and vias to the cells' pins
equiv, rtl                             pass
power                                  pass        244.0 mW on the refill run at TT, with each
                                                   partition at the 56.91 mW of its own run
ir                                     pass        VDD 0.58% (4.09 mV), VSS 0.90% (6.3 mV)
slack                                  pass        setup +14.3 ps at SS, hold +6.5 ps at FF
electrical                             pass        slew 176.5 ps at SS at worst (limit 320)
clocks                                 pass        port skew 6.9 ps at SS, clock slew 24.0 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 405 of 2,021 windows, 0 markers judged
bench, gatesim                         open        bottom fails, as in pending; the other eleven
                                                   runs pass on RTL and both netlists
coverage, mutants                      open        judge only when every run passes
levels                                 open        the partition's report reads OPEN
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  slack        39 of 39 items passed, 593 s
    setup/func/SS 0.014344 ns (at least 0), scan_in[10] to u_part0/scan_in[6]
    hold/func/FF 0.006518 ns (at least 0), g_port[2].g_lane[0].u_lane.head_valid$_SDFF_PP0_/QN to g_port[2].g_lane[1].u_lane.read_ptr[2]$_SDFF_PP0_/SI
    OPEN  gatesim      22 of 24 items passed, 1063 s
    PASS  drc          3 of 3 items passed
            note: the deck ran on 405 of the die's 2021 windows; --seed draws others

Against the run of 74f9fe4
--------------------------

=======================  ===============  ===============
figure                   74f9fe4          2542adf
=======================  ===============  ===============
verdict                  OPEN             OPEN
checks passed            24               24
failing bench run        reset_ring       bottom
setup at SS              +21.1 ps         +14.3 ps
hold at FF               +5.9 ps          +6.5 ps
worst slew               185 ps           176.5 ps
IR drop, VSS             0.91%            0.90%
power                    243.9 mW         244.0 mW
=======================  ===============  ===============

The worst setup path is now a scan input into ``u_part0``, a port path
that the top times against the partition's view with the mode's port
budget. The clock tree of round eight brings ``u_part0``'s capture clock
earlier than round seven's (553.4 ps against 598.0 ps at the view's pin at
SS, from ``make clock_report``), which takes margin from the port paths
into it.

What was not checked: DRC ran on 405 of 2,021 windows, as the command
draws them. Coverage and mutants have no figure, and levels stays open
while the partition reads OPEN.
