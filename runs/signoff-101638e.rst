Partition sign-off on 101638e
=============================

We ran the sign-off command on the partition whole, with ``--record``, on
the layout of round seven (RTL of ``d13b65a``, flow of ``101638e``,
``layout-round-seven.rst``), from 17:07 UTC with four cores, beside the
scan shift simulation and trial builds of the top. ``signoff/pending`` was
that of ``f9983b8``, without the slew rows, because a run of the electrical
check alone had passed on this layout first.

Results
-------

The run took 62 minutes and ended::

    SIGNOFF OPEN gpifo_part (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_enq_loss_ppm=4250 bench_latency_cycles=10 synth_cells=1.0097e+05 die_area_um2=44790 core_area_um2=43880 cell_area_um2=16919 wire_length_um=1.4057e+06 power_mw=56.908 period_ns=0.833 setup_slack_ns=0.007134 hold_slack_ns=0.00941 timed_endpoints=71767 exceptions=15 excepted_endpoints=28314 max_delays_ns=0.833

No check fails. Every open check is open only on the listed reset_ring run.

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass        LVS traces metal and vias to the cells' pins
equiv, rtl                             pass        rtl: 32 of 13,880 registers rest on random runs
power                                  pass        56.9 mW on the refill run
ir                                     pass        VDD 0.68% (4.77 mV), VSS 0.66% (4.63 mV)
slack                                  pass        setup +7.1 ps at SS, hold +9.4 ps at FF
electrical                             pass        slew 300.7 ps at SS at worst (limit 320)
clocks                                 pass        port skew 16.7 ps at SS (limit 41.65), clock
                                                   slew 26.6 ps at TT (limit 60)
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 93 of 462 windows, 0 markers judged
bench, gatesim                         open        reset_ring fails, as in pending; the other
                                                   eleven runs pass on RTL and both netlists
coverage, mutants                      open        judge only when every run passes
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  electrical   13 of 13 items passed, 1425 s
    PASS  slack        39 of 39 items passed, 1438 s
    OPEN  mutants      0 of 1 items passed, 2268 s
            error run: with no mutant on, run test=reset_ring,seed=1 of gpifo_tb does not pass on the RTL as Yosys reads it
    PASS  ir           2 of 2 items passed, 3176 s
    PASS  drc          3 of 3 items passed, 3687 s
            note: the deck ran on 93 of the die's 462 windows; --seed draws others

Against the run of d3d2eb0
--------------------------

=======================  ===============  ===============
figure                   d3d2eb0          101638e
=======================  ===============  ===============
verdict                  FAIL             OPEN
checks passed            22               23
worst slew at SS         373.7 ps (7)     300.7 ps (0)
setup at SS              +6.7 ps          +7.1 ps
hold at FF               +9.4 ps          +9.4 ps
IR drop, VDD             0.68%            0.68%
=======================  ===============  ===============

The slew pins of d3d2eb0 were mended by the routed repair that the eco
stage now runs after its detour reroute. The worst setup path at SS starts
at ``scan_in[6]``, a port budget, and the worst hold path at FF is a scan
shift between SRAM read registers.

What was not checked: DRC ran on 93 of 462 windows, as the command draws
them. Coverage and mutants have no figure, since they judge only when
every bench run passes.
