Partition sign-off on b7eb478
=============================

We ran the sign-off command on the partition whole, with ``--record``, at
``b7eb478``: the top's RTL of ``9dadd8a`` (lane credits held back above 5/8
of capacity), the bench of ``f76be3e`` (order checks at eight entries), and
the partition's layout of round seven (flow of ``101638e``), which round
eight left unchanged (``layout-round-eight.rst``). It started at 21:24 UTC
with four cores, beside the scan shift simulation and bench work.

Results
-------

The run took 65 minutes and ended::

    SIGNOFF OPEN gpifo_part (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

No check fails. Every open check is open only on the listed bottom run,
which now fails at seed 1 where the ring reset run failed before.

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass
equiv, rtl                             pass        rtl: 32 of 13,880 registers rest on random runs
power                                  pass        56.9 mW on the refill run
ir                                     pass        VDD 0.68% (4.77 mV), VSS 0.66% (4.63 mV)
slack                                  pass        setup +7.1 ps at SS, hold +9.4 ps at FF
electrical                             pass        slew 300.7 ps at SS at worst (limit 320)
clocks                                 pass        port skew 16.7 ps at SS, clock slew 26.6 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 93 of 462 windows, 0 markers judged
bench, gatesim                         open        bottom fails, as in pending; the other eleven
                                                   runs, reset_ring among them, pass on RTL and
                                                   both netlists
coverage, mutants                      open        judge only when every run passes
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    OPEN  bench        15 of 16 items passed, 1394 s
            fail run/test=bottom,seed=1: BENCH FAIL, after: ERROR bottom cycle 11708: port 0: the DUT handed out rank 32359 while it held rank 32358
    PASS  electrical   13 of 13 items passed, 1827 s
    PASS  slack        39 of 39 items passed, 1832 s
    OPEN  gatesim      22 of 24 items passed, 2970 s
    PASS  drc          3 of 3 items passed, 3551 s
            note: the deck ran on 93 of the die's 462 windows; --seed draws others

Against the run of 101638e
--------------------------

The layout is the same, so every layout figure repeats. Only the function
checks moved:

=======================  ======================  ======================
figure                   101638e                 b7eb478
=======================  ======================  ======================
verdict                  OPEN                    OPEN
checks passed            23                      23
failing bench run        reset_ring              bottom
order slack of the bench ten entries             eight entries
setup at SS, hold at FF  +7.1 ps, +9.4 ps        +7.1 ps, +9.4 ps
=======================  ======================  ======================

What was not checked: DRC ran on 93 of 462 windows, as the command draws
them. Coverage and mutants have no figure here.

A run of the bench, coverage and mutant checks alone, with the bench of
``2542adf`` and the bottom run taken out of the configuration for that run
only, gave these figures. It is a probe, not a sign-off result::

    coverage lines pass 99.442 % (at least 90), 1426 of 1434 covered
    coverage branches pass 98.92 % (at least 90), 641 of 648 covered
    mutants all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The bench of ``2542adf`` catches three mutants that an earlier probe left
alive (a join compare and a word lane of the refill buffer, and the mask of
the highest sublist). Six survive. Three change nothing that the pins can
show, by our reading of the RTL, which is not a proof: the refill buffer's
clock gate held on, a macro's write enable held high (each stale word it
writes is written again before it is read), and the insert queue's count
reset to two (the stale entries land above every fill count). Three are not
caught: an eviction's check of the lowest slot, the fine select started
with no room, and a stage of the fine select held at zero. The last was
caught only by the bottom run, which the probe left out.
