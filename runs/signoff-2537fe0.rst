Partition sign-off on 2537fe0
=============================

We ran the sign-off command on the partition whole, with ``--record``, on
the layout of commit ``2537fe0`` (RTL ``0276078``, the layout of
``layout-round-four.rst`` with the net names of the eco stage), alone on the
machine with four cores, from 00:45 UTC. It is the first whole run of the
partition that finished. The same run from ``031a813``, started at 00:20,
was stopped after 21 minutes: its netlist reader refused nine nets that had
the names of the ring_clk delay buffers, which failed the RTL, structure,
crossing, equivalence, power and IR checks, and the eco stage now renames
such nets (``2537fe0``). The top was not run whole on this layout.

Results
-------

The run took 118 minutes and ended::

    SIGNOFF FAIL gpifo_part (not signed off): 22 passed; failed: ir, goals; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_latency_cycles=10 synth_cells=96012 die_area_um2=44790 core_area_um2=43880 cell_area_um2=16557 wire_length_um=1.4083e+06 power_mw=55.948 period_ns=0.833 setup_slack_ns=0.003721 hold_slack_ns=0.005262 timed_endpoints=70167 exceptions=15 excepted_endpoints=27674 max_delays_ns=0.833

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass        LVS traces metal and vias to the cells' pins
equiv, rtl                             pass
power                                  pass        55.9 mW on the refill run
slack                                  pass        setup +3.7 ps at SS, hold +5.3 ps at FF
electrical, parasitics, corners        pass
routing, drc                           pass        DRC on 93 of 462 windows
clocks, sdc, constrained, exceptions   pass        these four took 117 minutes
ir                                     fail        1.0104% against 1% (below)
goals                                  fail        a pending row for the workload's loss figure
                                                   that only the top reads; moved to the top
bench, gatesim                         open        workload and bottom fail, as in pending
coverage, mutants                      open        judge only when every run passes
record                                 written     14 figures into ``runs/signoff.csv``
=====================================  ==========  =================================================

The slack check passed every item at every corner and mode::

    PASS  slack        39 of 39 items passed, 2658 s
    PASS  electrical   13 of 13 items passed, 2653 s

The IR check missed its bound by 0.01 point, at a clock buffer in the west
macro channel::

    FAIL  ir           1 of 2 items passed, 3325 s
            fail drop/VDD: 1.0104 % (at most 1), 7.07 mV at clkbuf_4_2_0_clk (29.43, 126.09)

The drop is fed at the top's drop points onto the partition's M6 pins
(``signoff/gpifo_part.toml``), which come from the top's route of an earlier
session and were not measured again. The channels between the macro
columns have the sparsest grid of the partition.

The bench, gate-level and mutant checks fail on the workload and bottom
runs as listed in ``signoff/pending``. The DRC deck ran on 93 of the die's
462 windows, as the command chooses them, and judged no marker.

Not checked
-----------

- The top's whole run on this layout, with its DRC deck and the IR drop
  with the partitions' current, did not run in this session.
- Coverage and mutants have no figure while workload and bottom fail.
