Partition sign-off on 44ec56f
=============================

We ran the sign-off command on the partition whole, with ``--record``, at
``44ec56f``: the RTL of ``e3635a4`` and the layout of round nine
(``layout-round-nine.rst``), as in ``signoff-e9d6a6c.rst``, with the bench of
``44ec56f``. That bench adds two checks: the refill run puts a join at every
place of a buffer loaded with a full sublist, and watches that no larger
entry leaves ahead of it, and the core reset run sends a request to each ring
stop that reaches it on the second ``ring_clk`` edge after ``rst_n`` rises,
which must be refused. It started at 08:35 UTC with four cores and nothing
else large on the machine.

Results
-------

The run took 87 minutes and ended::

    SIGNOFF PASS gpifo_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==========  =================================================
check                                  result      figure
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass
equiv, rtl                             pass
bench                                  pass        12 runs at seed 1, through the top
gatesim                                pass        24 of 24: every run on both netlists, from
                                                   three random starts and from all ones
coverage                               pass        99.5% of lines, 98.6% of branches
mutants                                pass        27 of 30, and 17 of 20 in control logic
power                                  pass        55.8 mW on the refill run at TT
ir                                     pass        VDD 0.59% (4.12 mV), VSS 0.68% (4.75 mV)
slack                                  pass        setup +13.5 ps at SS, hold +6.7 ps at FF
electrical                             pass        slew 303.7 ps at SS at worst (limit 320)
clocks                                 pass        port skew 20.0 ps at SS, clock slew 25.5 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 93 of 462 windows, 0 markers judged
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  bench        16 of 16 items passed, 2010 s
    PASS  gatesim      24 of 24 items passed, 3520 s
       synth/test=refill,seed=1     pass  passes from seed1, seed2, seed3, ones
    PASS  coverage     3 of 3 items passed, 2007 s
       lines     pass  99.455 % (at least 90), 1461 of 1469 covered
       branches  pass  98.638 % (at least 90), 652 of 661 covered
    PASS  mutants      2 of 2 items passed, 4791 s
       all       pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
       control   pass  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    PASS  power        4 of 4 items passed, 2502 s
       total     pass  55.75 mW on the run test=refill,seed=1, mode func, corner TT
    PASS  ir           2 of 2 items passed, 3745 s
       drop/VSS  pass  0.67886 % (at most 1), 4.75 mV at clkbuf_5_12__f_clk (68.526, 132.84)
    PASS  drc          3 of 3 items passed, 4169 s
            note: the deck ran on 93 of the die's 462 windows; --seed draws others

Only the bench changed since ``e9d6a6c``, so the timing, electrical, IR,
routing and DRC figures are those of that run. Power fell from 56.2 to
55.8 mW, because the refill run, which gives the activity, now ends with the
three sets of joins. The mutant draw, its outcome and its six survivors (5,
13, 14, 92, 98, 99) are as before, for the reasons given in
``signoff-e9d6a6c.rst``.

What was not checked
--------------------

DRC ran on 93 of 462 windows, as the command draws them. IR drop is static
with ideal supplies at the sources that the configuration lists, and the
macros' power is only what their views state. The bench runs seed 1.
