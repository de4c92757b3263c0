Partition sign-off on 31d7810
=============================

We ran the sign-off command on the partition whole, with ``--record``, on
the layout of commit ``31d7810`` (RTL ``0276078``), from 04:21 UTC with four
cores. Two changes since ``signoff-2537fe0.rst`` went into this layout:

- The M5 straps stand 84 track pitches apart for each net instead of 112
  (one VDD and one VSS every 4.032 um). The IR miss of 2537fe0 was 7.07 mV
  at two BUFx12f clock buffers that share one VDD rail midway between two
  straps, in the west macro channel, where the rest of the die read 2 to
  3 mV. Straps a quarter closer shorten that rail.
- The shift stage pads crossings from clk into ring_clk by 130 ps instead of
  100 ps. Flat timing at FF in shift now reads +6.9 ps of hold where it read
  -8.1 ps.

The partition's IR sources were written again from the top's route of the
same session (``scripts/power_sources.tcl``), and matched the committed
list point for point.

.. image:: signoff-31d7810-partition.png
   :width: 360

Results
-------

The run took 70 minutes (21.8 GB at most) and ended::

    SIGNOFF FAIL gpifo_part (not signed off): 22 passed; failed: clocks; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_latency_cycles=10 synth_cells=96012 die_area_um2=44790 core_area_um2=43880 cell_area_um2=16428 wire_length_um=1.3927e+06 power_mw=56.457 period_ns=0.833 setup_slack_ns=0.004705 hold_slack_ns=0.005509 timed_endpoints=70167 exceptions=15 excepted_endpoints=27674 max_delays_ns=0.833

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass        LVS traces metal and vias to the cells' pins
equiv, rtl                             pass        rtl: 11 of 41,877 points rest on random cycles
power                                  pass        56.5 mW on the refill run
ir                                     pass        VDD 0.78% (5.46 mV), VSS 0.54% (3.81 mV)
slack                                  pass        setup +4.7 ps at SS, hold +5.5 ps at FF
electrical, parasitics, corners        pass
routing, drc                           pass        DRC on 93 of 462 windows
sdc, constrained, exceptions           pass
clocks                                 fail        one register pin at 90.4 ps of slew at TT
bench, gatesim                         open        workload and bottom fail, as in pending
coverage, mutants                      open        judge only when every run passes
record                                 written     14 figures into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  ir           2 of 2 items passed, 2964 s
    PASS  slack        39 of 39 items passed, 1982 s
    FAIL  clocks       14 of 16 items passed, 4029 s
            fail slew/func/TT: 90.404 ps (at most 60), u_split.write_data[282]$_DFF_P_/CLK; 1 of 13562 pins over
            fail slew/shift/TT: 90.404 ps (at most 60), u_split.write_data[282]$_DFF_P_/CLK; 1 of 13562 pins over

The clock slew miss is new on this layout. The register was placed at
x = 77.4 um and stayed there through every stage, and the tree builder put
it in a cluster whose BUFx12f stands at x = 97.8 um, with 27 other sinks
within 6 um of the buffer. Its 20 um branch gives 90 ps at TT, where every
other register pin reads 44 ps or less. The tree builder is now asked to
bound the slew at the register pins; that layout is not yet signed off.

The rtl check proved all but 11 of its 41,877 compare points; those 11
(``u_split.high_count``) rest on 20,000 random cycles, as its note says.
The DRC deck ran on 93 of the die's 462 windows, as the command chooses
them. The bench, gate-level and mutant checks fail on the workload and
bottom runs as listed in ``signoff/pending``.
