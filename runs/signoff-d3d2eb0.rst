Partition sign-off on d3d2eb0
=============================

We ran the sign-off command on the partition whole, with ``--record``, on
the layout of round six (RTL of ``d13b65a``, flow of ``d3d2eb0``,
``layout-round-six.rst``), from 13:23 UTC with four cores, beside the
top's flow and the scan shift simulation.

Two earlier runs on this RTL were stopped. The first, on the layout before
the eco stage took detours from the slew margin, had failed electrical on
one pin (``load_slew108434/A``, 327.1 ps against 320) after 26 minutes. The
second, after the reroute of 41 nets, was stopped once the flow's VT swaps
were added, before its slack check.

Results
-------

The run took 68 minutes (22.5 GB at most) and ended::

    SIGNOFF FAIL gpifo_part (not signed off): 22 passed; failed: electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_enq_loss_ppm=4250 bench_latency_cycles=10 synth_cells=1.0097e+05 die_area_um2=44790 core_area_um2=43880 cell_area_um2=16916 wire_length_um=1.4062e+06 power_mw=56.908 period_ns=0.833 setup_slack_ns=0.006743 hold_slack_ns=0.009411 timed_endpoints=71767 exceptions=15 excepted_endpoints=28314 max_delays_ns=0.833

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass        LVS traces metal and vias to the cells' pins
equiv, rtl                             pass        rtl: 32 of 42,837 points rest on random cycles
power                                  pass        56.9 mW on the refill run
ir                                     pass        VDD 0.68% (4.77 mV), VSS 0.66% (4.63 mV)
slack                                  pass        setup +6.7 ps at SS, hold +9.4 ps at FF
parasitics, corners                    pass
clocks, sdc, constrained, exceptions   pass
routing, drc                           pass        DRC on 93 of 462 windows, 0 markers judged
electrical                             FAIL        slew: 7 pins over 320 ps at SS, worst 373.7 ps
bench, gatesim                         open        reset_ring fails, as in pending; bottom and
                                                   the workload (4,250 ppm) pass
coverage, mutants                      open        judge only when every run passes
record                                 written     15 figures into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    FAIL  electrical   7 of 13 items passed, 1755 s
            fail slew/func/SS: 7 pins over; worst load_slew108359/A 0.3737 ns (at most 0.32), rebuffer15474/A 0.363 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst load_slew108359/A 0.333 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 1761 s
    OPEN  mutants      0 of 1 items passed, 2418 s
            error run: with no mutant on, run test=reset_ring,seed=1 of gpifo_tb does not pass on the RTL as Yosys reads it
    PASS  ir           2 of 2 items passed, 3698 s
    PASS  drc          3 of 3 items passed, 4012 s

The slew misses
---------------

The eco stage rerouted 41 nets that it took from pins over 288 ps, 10% under
the limit, and several of them came out longer than before. The stage does
not check the limits again after its reroute, so nothing in the flow saw
it. The flow's own extraction of the final database reads the seven pins at
334 to 391 ps, so this is not a difference between the two extractions:

=====================  ==============  ==============
pin                    sign-off, SS    flow, SS
=====================  ==============  ==============
load_slew108359/A      373.7 ps        390.5 ps
rebuffer15474/A        363.0 ps        377.1 ps
load_slew108128/A      335.8 ps        348.4 ps
hold132865/A           335.7 ps        348.3 ps
load_slew108434/A      334.3 ps        333.8 ps
_128773_/A1            333.9 ps        349.5 ps
rebuffer16991/A        330.9 ps        341.1 ps
=====================  ==============  ==============

Before that reroute one pin was over (327.1 ps), so the change made this
check worse. The seven pins stand in ``signoff/pending`` with this cause,
and a run of the electrical check alone on the same layout
(``--only electrical``, 17 minutes) then reads ``OPEN electrical``. The fix that the flow needs is a
limit check and repair after the eco stage's reroute, as the route stage
already has, and a slew check of its own on the final database.

The mutant check now stops at reset_ring rather than at the bottom run, and
the bottom run passes in the bench and in both gate-level simulations.
