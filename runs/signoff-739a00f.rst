Partition sign-off on 739a00f
=============================

We ran the sign-off command on the partition whole, with ``--record``, at
``e75a58e``: the RTL of ``3f190b9`` on the partition layout of round fourteen
(``layout-round-fourteen.rst``). The commits up to ``739a00f`` change only the
top's flow and the documents. It started at 07:40 UTC with four cores, beside
the top's layout, the own checks and bench sweeps.

.. image:: round-fourteen-partition.png
   :width: 360

Results
-------

The run took about 4 hours 40 minutes, slower than the 104 minutes of the
last run because other work shared the cores, and ended::

    SIGNOFF PASS gpifo_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off on the RTL of ``3f190b9``.

=====================================  ==========  =================================================
check                                  result      figure
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass
equiv, rtl                             pass
bench                                  pass        12 runs at seed 1, through the top
gatesim                                pass        24 of 24: every run on both netlists
coverage                               pass        99.7% of lines, 98.9% of branches
mutants                                pass        27 of 30, and 17 of 20 in control logic
power                                  pass        54.7 mW on the refill run at TT
ir                                     pass        VDD 0.41% (2.89 mV), VSS 0.40% (2.81 mV)
slack                                  pass        setup +28.6 ps at SS, hold +5.5 ps at FF
electrical                             pass        slew 290 ps at SS at worst (limit 320)
clocks                                 pass        port skew 15.4 ps at SS, clock slew 32.0 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        0 opens, 0 shorts, 258 rules run
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  ir           2 of 2 items passed, 12601 s
       drop/VDD  pass  0.41329 % (at most 1), 2.89 mV at clkbuf_leaf_239_clk (199.908, 118.53)
       drop/VSS  pass  0.402 % (at most 1), 2.81 mV at u_enq.chain_down[24]$_SDFF_PP0_ (214.137, 203.04)
    PASS  slack        39 of 39 items passed, 8585 s
       setup/func/SS  pass  0.028553 ns, u_split.write_macro[5]$_DFFE_PP_/QN to u_sublist_ctl.g_bank[1].u_bank.g_half[0].u_sram.u_macro/wd_in[9]
       hold/func/FF   pass  0.00552 ns, scan_in[1] to u_refill.buffer[7][18]$_DFFE_PP_/SI
    PASS  coverage     3 of 3 items passed, 8697 s
       lines     pass  99.745 % (at least 90), 1567 of 1571 covered
       branches  pass  98.865 % (at least 90), 697 of 705 covered
    PASS  mutants      2 of 2 items passed, 15589 s
       all       pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
       control   pass  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The survivors are those of round thirteen: the insert queue's count reset
(5), an SRAM write enable stuck on (13) and the refill buffer's clock gate
enable stuck on (14), and in the control draw the fine select's start (92),
the insert queue's held position (101) and a move's fit count (108).

=======================  ==============  ==============
figure                   23b44ff         739a00f
=======================  ==============  ==============
RTL                      93358e0         3f190b9
layout                   round thirteen  round fourteen
setup, SS                +8.3 ps         +28.6 ps
hold, FF                 +6.5 ps         +5.5 ps
worst slew, SS           291.2 ps        290 ps
IR drop, VDD             0.40%           0.41%
IR drop, VSS             0.42%           0.40%
power, TT                54.6 mW         54.7 mW
clock slew, TT           33.0 ps         32.0 ps
mutants, all             27 of 30        27 of 30
=======================  ==============  ==============

The DRC deck ran on 93 of the die's 462 windows, as the command draws them;
72,743 markers lie in 13 rules that stock blocks break too and are not
judged.
