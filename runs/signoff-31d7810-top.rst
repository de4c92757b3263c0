Top sign-off on 31d7810
=======================

We ran the sign-off command on the top whole, with its DRC deck and
``--record``, from 05:37 UTC with four cores, after the partition's whole
run on the same layout (``signoff-31d7810.rst``). It is the first whole run
of the top. The partition layout is that of ``31d7810``, and its abstract
was written by ``views.tcl`` of ``f9b431f``, which splits each M6 supply pin
into ports between the cuts to the M5 straps; the top was placed and routed
against that abstract.

.. image:: signoff-31d7810-top.png
   :width: 360

Results
-------

The run took 94 minutes (the DRC deck alone about 70, on 405 windows) and
ended::

    SIGNOFF FAIL gpifo_top (not signed off): 22 passed; failed: drc, levels; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_latency_cycles=10 synth_cells=25324 die_area_um2=1.9752e+05 core_area_um2=13882 cell_area_um2=4760.9 wire_length_um=2.7611e+05 power_mw=242.28 period_ns=0.833 setup_slack_ns=0.006896 hold_slack_ns=0.008835 timed_endpoints=35735 exceptions=11 excepted_endpoints=14418 max_delays_ns=0.833

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros           pass
equiv, rtl                             pass
power                                  pass        242.3 mW, each partition at its own 56.46 mW
ir                                     pass        VDD 0.78% (5.46 mV), VSS 1.00% (7.00 mV),
                                                   limit 2%, fed at the 156 bump straps
slack                                  pass        setup +6.9 ps at SS, hold +8.8 ps at FF
electrical, parasitics, corners        pass
clocks, sdc, constrained, exceptions   pass
routing, lvs                           pass        LVS traces metal and vias to the pins
drc                                    fail        one V4 spacing marker at u_part0's pin edge
levels                                 fail        the partition's run on this GDS says FAIL
bench, gatesim                         open        workload and bottom fail, as in pending
coverage, mutants                      open        judge only when every run passes
goals                                  open        no loss figure while the workload run fails
record                                 written     14 figures into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  ir           2 of 2 items passed, 1232 s
    FAIL  drc          3 of 4 items passed, 5649 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (215.94, 224.70) in gpifo_top; stock blocks have none
            note: the deck ran on 405 of the die's 2021 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail gpifo_part: build/signoff/gpifo_part/report.json says FAIL

IR with the partitions' current
-------------------------------

The top's IR check now counts each partition at the power of its own run.
An earlier analysis with the partition's current drew each supply pin's
share at the middle of the 214 um M6 pin and read 6.38% on VSS, most of it
along the minimum-width pin, which the partition's own analysis already
counts from the drops inward. With the pins written as ports between the
partition's cuts, the top reads 1.00% at its worst, at a spine clock buffer.

Misses
------

- The DRC marker lies on ``deq_data[29]`` of ``u_part0``. The partition's
  wire leaves that pin through a VIA45 on the pin itself, at
  (215.916, 8.700) in the partition, and the top's via onto the pin stands
  closer than 33 nm to it. The abstract showed the pin layer, not the
  partition's cuts on it. Only 405 of 2,021 windows were checked, so other
  pins may have the same fault.
- The levels check reads the partition's verdict on this GDS, which is
  FAIL for one register's clock slew (``signoff-31d7810.rst``).
