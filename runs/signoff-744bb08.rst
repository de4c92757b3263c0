Partition sign-off on 744bb08
=============================

We ran the sign-off command on the partition whole, with ``--record``, at
``744bb08``: the RTL of ``c129ffa`` with the bench lists of ``f67a9fb``, on
the partition layout of round twelve (``layout-round-twelve.rst``). It
started at 12:02 UTC with four cores, beside the top's layout, flat timing,
the scan shift simulation and the equivalence checks for the first hour.

.. image:: round-twelve-partition.png
   :width: 360

Results
-------

The run took 136 minutes and ended::

    SIGNOFF FAIL gpifo_part (not signed off): 26 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==========  =================================================
check                                  result      figure
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass
equiv, rtl                             pass
bench                                  pass        12 runs at seed 1, through the top
gatesim                                pass        24 of 24: every run on both netlists, from
                                                   three random starts and from all ones
coverage                               pass        99.7% of lines, 98.9% of branches
mutants                                pass        27 of 30, and 17 of 20 in control logic
power                                  pass        54.6 mW on the refill run at TT
ir                                     FAIL        VDD 1.22% (8.51 mV) against 1.0%, VSS 0.62%
slack                                  pass        setup +4.9 ps at SS, hold +6.1 ps at FF
electrical                             pass        slew 287.2 ps at SS at worst (limit 320)
clocks                                 pass        port skew 14.8 ps at SS, clock slew 30.8 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        0 opens, 0 shorts, 258 rules run
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    FAIL  ir           1 of 2 items passed, 5929 s
       drop/VDD  fail  1.2159 % (at most 1), 8.51 mV at clkbuf_2_2_0_clk (98.334, 47.79)
       drop/VSS  pass  0.62143 % (at most 1), 4.35 mV at clkbuf_4_7_0_clk (29.43, 43.74)
    PASS  slack        39 of 39 items passed, 5116 s
       setup/func/SS  pass  0.004948 ns, scan_in[3] to u_refill.buffer[23][31]$_DFFE_PP_/SI
       hold/func/FF   pass  0.006141 ns, u_sublist_ctl.last_data[0][107]$_DFFE_PP_/QN to u_sublist_ctl.last_data[4][55]$_DFFE_PP_/SI
    PASS  coverage     3 of 3 items passed, 4891 s
       lines     pass  99.745 % (at least 90), 1563 of 1567 covered
       branches  pass  98.862 % (at least 90), 695 of 703 covered
    PASS  mutants      2 of 2 items passed
       all       pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
       control   pass  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

=======================  ==============  ==============
figure                   5fdcfde         744bb08
=======================  ==============  ==============
RTL                      5fdcfde         c129ffa
layout                   round eleven    round twelve
setup, SS                +15.7 ps        +4.9 ps
hold, FF                 +7.1 ps         +6.1 ps
worst slew, SS           301.2 ps        287.2 ps
IR drop, VDD             0.54%           1.22%
power, TT                54.5 mW         54.6 mW
lines covered            99.7%           99.7%
mutants caught           27 of 30        27 of 30
control mutants caught   16 of 20        17 of 20
bench runs passed        12 of 12        12 of 12
=======================  ==============  ==============

IR drop
-------

The drop is local. Of the partition's supply nodes only nine lie below 0.8%
of VDD, all on the M1 rail of one row at y = 47.79 um between x = 97.8 and
99.4 um. That is the left end of a row beside the SRAM channel, where the
round-twelve clock tree put two BUFx12f tree buffers side by side
(``clkbuf_2_2_0_clk`` and ``clkbuf_3_2_0_clk``), and their current reaches
the straps only along the rail. In round eleven ``clkbuf_2_2_0_clk`` stood at
(103.3, 136.1) um and the worst node read 0.54%. A repair means keeping the
tree's large buffers off the row ends at the channel, or adding a strap
there, and then a new partition layout. It has not been made. The item is
listed in ``signoff/pending``, and so is the top's levels item, which needs
this run to read PASS.

Survivors
---------

The three survivors of the whole draw are those of 5fdcfde: the reset value
of the insert queue's count (5), an SRAM write enable stuck on (13) and the
refill buffer's clock gate enable stuck on (14). By our reading none of them
changes what the pins show, which is not a proof. The control survivors are
the fine select's start (92), the insert queue's position for an eviction
push (101) and the enqueue stage's count of a move's fit (108, numbered 107
in the draw of ``74bfdd9``). None has a test yet.

The top's whole sign-off on the same layout started after this run ended.
