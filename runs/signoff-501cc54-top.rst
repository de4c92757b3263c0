Top sign-off on the layout of 501cc54
=====================================

We ran the sign-off command on the top whole, with its DRC deck and
``--record``, from 09:51 UTC with four cores and nothing else large on the
machine, at d66b2ad. The RTL, constraints and flow are those of 501cc54,
and so are both layouts: the partition's whole run on the same GDS is
``signoff-501cc54.rst``. The top was placed and routed against the abstract
that obstructs the partition's V3 and V4 cuts in the pin-edge strip, which
was written after the V4 spacing marker of ``signoff-31d7810-top.rst``.

.. image:: signoff-501cc54-top.png
   :width: 360

Results
-------

The run took 96 minutes, of which the DRC deck on 405 windows finished
last, and ended::

    SIGNOFF OPEN gpifo_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_enq_loss_ppm=4250 bench_latency_cycles=10 synth_cells=24895 die_area_um2=1.9752e+05 core_area_um2=13882 cell_area_um2=4762.5 wire_length_um=2.7636e+05 power_mw=240.01 period_ns=0.833 setup_slack_ns=0.02492 hold_slack_ns=0.010031 timed_endpoints=35735 exceptions=11 excepted_endpoints=14418 max_delays_ns=0.833

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros           pass
equiv, rtl                             pass
power                                  pass        240.0 mW, each partition at its own 55.92 mW
ir                                     pass        VDD 0.70% (4.89 mV), VSS 1.02% (7.15 mV),
                                                   limit 2%, fed at the 156 bump straps
slack                                  pass        setup +24.9 ps at SS, hold +10.0 ps at FF
electrical, parasitics, corners        pass
clocks, sdc, constrained, exceptions   pass
routing, lvs                           pass        LVS traces metal and vias to the pins
drc                                    pass        0 markers on 405 of 2,021 windows
goals                                  pass        4,250 ppm (limit 5,000), latency 10 (limit 11)
levels                                 open        the partition's run on this GDS says OPEN
bench, gatesim                         open        bottom and reset_ring fail, as in pending
coverage, mutants                      open        judge only when every run passes
record                                 written     15 figures into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  slack        39 of 39 items passed, 712 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 5782 s
            note: the deck ran on 405 of the die's 2021 windows; --seed draws others
            note: 483143 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
            fail gpifo_part: build/signoff/gpifo_part/report.json says OPEN [open: listed at the block's level]
    PASS  goals        2 of 2 items passed, 0 s

What this run settled
---------------------

- The V4 spacing marker at ``u_part0``'s ``deq_data[29]`` is gone, and the
  deck found no other marker on its windows. The deck ran on 405 of 2,021
  windows, so the rest of the die is not checked.
- With the partition OPEN, the top is OPEN rather than FAIL: every check
  that does not depend on the bench passes at both levels on this layout.
- The worst setup path at SS is ``deq0_ready`` into the dequeue credit
  counter of port 0 (+24.9 ps), and the worst hold at FF is between two
  scan-adjacent arbiter registers (+10.0 ps). The top's slack is timed with
  the partition's Liberty views, so paths inside a partition are left to
  the partition's run and to the flat timing of ``layout-round-five.rst``.

Memory
------

The mutant step ran two proof processes of 20 and 16 GB beside the
command's own 7 GB about 20 minutes into the run, and the
machine's free memory fell to 1 GB at 10:11:54. An earlier attempt on this
layout, with other work on the machine, ran out of memory there and was
stopped. The top's whole run needs the machine to itself for its first
30 minutes.
