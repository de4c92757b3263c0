Partition sign-off on 501cc54
=============================

We ran the sign-off command on the partition whole, with ``--record``, on
the layout of commit ``501cc54`` (the round-six RTL, ``layout-round-five.rst``),
from 07:30 UTC with four cores. It ran in a second checkout of the
repository, where the lock check has no locked limits beside it and reads
N/A; ``signoff lock`` passes in the main checkout with the same limits.

A first run on the layout before the eco stage's slew change was stopped
after 28 minutes, when it had failed electrical on two pins of one detoured
net (494 ps of slew against 320) and passed all 39 slack items.

Results
-------

The run took 57 minutes (22.4 GB at most) and ended::

    SIGNOFF OPEN gpifo_part (not signed off): 22 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_enq_loss_ppm=4250 bench_latency_cycles=10 synth_cells=99496 die_area_um2=44790 core_area_um2=43880 cell_area_um2=16572 wire_length_um=1.4006e+06 power_mw=55.925 period_ns=0.833 setup_slack_ns=0.010616 hold_slack_ns=0.00495 timed_endpoints=71062 exceptions=15 excepted_endpoints=28032 max_delays_ns=0.833

Every check that failed is listed in ``signoff/pending``, so the verdict is
OPEN: no check failed outside the list.

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
design, size, placement, grid          pass
structure, crossings, macros, lvs      pass        LVS traces metal and vias to the cells' pins
equiv, rtl                             pass        rtl: 32 of 42,414 points rest on random cycles
power                                  pass        55.9 mW on the refill run
ir                                     pass        VDD 0.54% (3.79 mV), VSS 0.62% (4.34 mV)
slack                                  pass        setup +10.6 ps at SS, hold +5.0 ps at FF
electrical, parasitics, corners        pass
clocks, sdc, constrained, exceptions   pass
routing, drc                           pass        DRC on 93 of 462 windows
bench, gatesim                         open        bottom and reset_ring fail, as in pending;
                                                   workload passes at 4,250 ppm
coverage, mutants                      open        judge only when every run passes
record                                 written     15 figures into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  slack        39 of 39 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 2732 s
    PASS  clocks       16 of 16 items passed, 2930 s
    OPEN  mutants      0 of 1 items passed, 2060 s
            error run: with no mutant on, run test=bottom,seed=1 of gpifo_tb does not pass on the RTL as Yosys reads it

The mutant check now stops at the bottom run, which fails on the RTL too,
and no longer at refilled entries read back as rank 0. The rtl check proved
all but 32 of its 42,414 compare points (``u_split.high_count`` among them),
which rest on 20,000 random cycles, as its note says. The DRC deck ran on 93
of the die's 462 windows, as the command chooses them.
