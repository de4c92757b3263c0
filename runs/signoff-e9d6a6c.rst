Partition sign-off on e9d6a6c
=============================

We ran the sign-off command on the partition whole, with ``--record``, at
``e9d6a6c``: the partition's RTL of ``e3635a4`` (chains from the farthest
room under streams of evictions, chain steps only towards their room, the
last sublist ID kept while the egress stands still), the bench of
``abf8ca5`` (the bottom run's check of ``FREE_SUBLISTS`` at 968 entries) and
the layout of round nine (``layout-round-nine.rst``, flow of ``74f9fe4``).
It started at 02:33 UTC with four cores, beside the flat timing, clock
report and scan shift runs of the same build.

Results
-------

The run took 80 minutes and ended::

    SIGNOFF PASS gpifo_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

This is the partition's first sign-off that passes. ``signoff/pending`` is
empty.

=====================================  ==========  =================================================
check                                  result      figure
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass
equiv                                  pass        13,898 of 13,898 registers proved against the
                                                   synthesized netlist
rtl                                    pass        13,863 of 13,898 registers proved against the
                                                   RTL, 35 on 64 random runs of 20,000 cycles
bench                                  pass        12 runs at seed 1, through the top
gatesim                                pass        24 of 24: every run on both netlists, from
                                                   three random starts and from all ones
coverage                               pass        99.5% of lines, 98.6% of branches
mutants                                pass        27 of 30, and 17 of 20 in control logic
power                                  pass        56.2 mW on the refill run
ir                                     pass        VDD 0.59% (4.14 mV), VSS 0.68% (4.76 mV)
slack                                  pass        setup +13.5 ps at SS, hold +6.7 ps at FF
electrical                             pass        slew 303.7 ps at SS at worst (limit 320)
clocks                                 pass        port skew 20.0 ps at SS, clock slew 25.5 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 93 of 462 windows, 0 markers judged
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  bench        16 of 16 items passed, 1103 s
    PASS  gatesim      24 of 24 items passed, 3481 s
       synth/test=bottom,seed=1     pass  passes from seed1, seed2, seed3, ones
    PASS  coverage     3 of 3 items passed, 1737 s
       lines     pass  99.455 % (at least 90), 1461 of 1469 covered
       branches  pass  98.638 % (at least 90), 652 of 661 covered
    PASS  mutants      2 of 2 items passed, 4752 s
       all       pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
       control   pass  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    PASS  slack        39 of 39 items passed, 1701 s
       setup/func/SS  pass  0.013489 ns (at least 0), scan_in[3] to u_front.slots[4][9]$_DFFE_PP_/SI
    PASS  ir           2 of 2 items passed, 3881 s
    PASS  drc          3 of 3 items passed, 4234 s
            note: the deck ran on 93 of the die's 462 windows; --seed draws others

Against the run of b7eb478
--------------------------

=======================  ======================  ======================
figure                   b7eb478                 e9d6a6c
=======================  ======================  ======================
verdict                  OPEN                    PASS
checks passed            23                      27
failing bench run        bottom                  none
synthesized cells        100,969                 103,006
setup at SS, hold at FF  +7.1 ps, +9.4 ps        +13.5 ps, +6.7 ps
worst slew at SS         300.7 ps                303.7 ps
IR drop, worst rail      0.68%                   0.68%
power                    56.9 mW                 56.2 mW
=======================  ======================  ======================

The worst setup path is now a scan input into the front, at the partition's
port budget; the worst hold path runs between two read registers of the
banks along a scan chain.

Mutants
-------

Six of the draw survive. Mutant 109 (the kept ID's release inverted), which
survived a probe on the bench of ``2542adf`` with this RTL, is caught by the
bottom run's ``FREE_SUBLISTS`` check. Three survivors change nothing that the
pins can show, by our reading of the RTL, which is not a proof: the refill
buffer's clock gate held on (14), a macro's write enable held high, whose
stale words are written again before they are read (13), and the insert
queue's count reset to two, whose stale entries land above every fill count
(5). Three are not caught and no test is yet written for them: an
eviction's check of the lowest slot (98), the fine select started with no
room (92) and a stage of the fine select held at zero (99).

What was not checked
--------------------

DRC ran on 93 of 462 windows, as the command draws them. IR drop is static
with ideal supplies at the sources that the configuration lists, and the
macros' power is only what their views state. The RTL comparison rests on
random runs for 35 registers of the split engine's fine select. The bench
runs seed 1; the figures over other seeds are in the specification, Rules
not met, where the workload exceeds its limit on 52 of seeds 1 to 96.
