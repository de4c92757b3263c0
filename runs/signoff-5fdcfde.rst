Partition sign-off on 5fdcfde
=============================

We ran the sign-off command on the partition whole, with ``--record``, at
``5fdcfde``: the RTL with the refill overflow repair and the claim rule for a
freed ID, on the partition layout of round eleven
(``layout-round-eleven.rst``). It started at 01:46 UTC with four cores, beside
the top's layout and our own checks for the first half hour.

.. image:: round-eleven-partition.png
   :width: 360

Results
-------

The run took 106 minutes and ended::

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
coverage                               pass        99.7% of lines, 99.1% of branches
mutants                                pass        27 of 30, and 16 of 20 in control logic
power                                  pass        54.5 mW on the refill run at TT
ir                                     pass        VDD 0.54% (3.79 mV), VSS 0.49% (3.44 mV)
slack                                  pass        setup +15.7 ps at SS, hold +7.1 ps at FF
electrical                             pass        slew 301.2 ps at SS at worst (limit 320)
clocks                                 pass        port skew 17.8 ps at SS, clock slew 35.4 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 93 of 462 windows, 0 markers judged
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  bench        16 of 16 items passed, 3246 s
    PASS  gatesim      24 of 24 items passed, 4824 s
       final/test=bottom,then=refill_stall,seed=1   pass  passes from seed1, seed2, seed3, ones
    PASS  coverage     3 of 3 items passed, 2917 s
       lines     pass  99.738 % (at least 90), 1520 of 1524 covered
       branches  pass  99.138 % (at least 90), 690 of 696 covered
    PASS  mutants      2 of 2 items passed, 6301 s
       all       pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
       control   pass  80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    PASS  slack        39 of 39 items passed, 3152 s
       setup/func/SS  pass  0.015679 ns, scan_in[4] to u_split.u_sample.out_words[49]$_DFFE_PP_/SI
       hold/func/FF   pass  0.007145 ns, u_sublist_ctl.last_data[1][97]$_DFFE_PP_/QN to u_split.store[22][4]$_DFFE_PP_/SI
    PASS  ir           2 of 2 items passed, 4499 s
       drop/VDD  pass  0.54214 % (at most 1), 3.79 mV at clkbuf_leaf_252_clk (98.172, 177.39)

=======================  ==============  ==============
figure                   44ec56f         5fdcfde
=======================  ==============  ==============
RTL                      e3635a4         5fdcfde
layout                   round nine      round eleven
setup, SS                +13.5 ps        +15.7 ps
hold, FF                 +6.7 ps         +7.1 ps
worst slew, SS           303.7 ps        301.2 ps
IR drop, VDD             0.59%           0.54%
power, TT                55.8 mW         54.5 mW
lines covered            99.5%           99.7%
mutants caught           27 of 30        27 of 30
control mutants caught   17 of 20        16 of 20
bench runs passed        12 of 12        12 of 12
=======================  ==============  ==============

The bench run ``test=bottom,then=refill_stall``, which failed on rule R3 at
``00b2b1a``, passes on the RTL and on both netlists. The draw of control mutants differs
from that of 44ec56f (98 and 99 are gone, 100, 104 and 111 are new), since the
draw follows the text of each expression and the repairs rewrote some.

Survivors
---------

Three of the 30 mutants over all modules survive: 5 (a bit of the reset value
of the insert queue's count), 13 (one SRAM's write enable stuck at 1) and 14
(the refill buffer's clock gate held on). Four of the 20 in control logic
survive: 92 (``live_room != 0`` stuck at 1 in the split engine's fine select),
100 (an insert queue position select after an eviction push stuck at 1), 104
(the fine select's second stage bit stuck at 0) and 111 (``insert_entry.rank
>= join_pivot`` stuck at 0 in the front's join-bound check, which then never
sends a front-bound entry to the refill buffer). No bench run at seed 1
fails with any of them. Mutant 111 shows that no sign-off run exercises the
front's join-bound check at the pins, although traces of other seeds show the
check at work. A run that makes an entry wait in the route register across a
refill grant, or across a drop of the join bound, and that fails without the
check, is still owed (see the review's R2 row). None of the survivors is set
aside by a proof.

What was not checked
--------------------

DRC ran on 93 of 462 windows, as the command draws them. IR drop is static
with ideal supplies at the sources that the configuration lists, and the
macros' power is only what their views state. Paths through the macros rest on
typical-only views. The bench runs seed 1. The mutant survivors above have no
test that catches them.
