Top sign-off at 51e0b4c
=======================

We ran the sign-off command on the top whole, with its DRC deck and
``--record``, from 03:35 UTC with four cores, at ``51e0b4c``, right after the
partition's whole run on the same RTL (``signoff-5fdcfde.rst``, PASS). The
RTL is that of ``5fdcfde``, and the layouts are those of round eleven
(``layout-round-eleven.rst``), with the top's clock pins aimed 20 ps before
the spine's median (``1a35074``).

.. image:: round-eleven-top.png
   :width: 360

Results
-------

The run took 118 minutes, of which the DRC deck on 405 windows finished
last. The mutant check's proof tool was killed for memory, as in every whole
run of the top so far. It ended::

    SIGNOFF OPEN gpifo_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The mutant check fails its draw over all modules at 22 of 30 caught where 26
are needed. Its item stands in ``signoff/pending``, so the verdict reads OPEN:
the top is not signed off.

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass
equiv, rtl                             pass
bench, gatesim                         pass        12 runs at seed 1, on RTL and on both netlists
                                                   from three random starts and from all ones
coverage                               pass        99.8% of lines, 99.2% of branches
mutants                                open        all: 22 of 30 caught (26 needed), none proved
                                                   equivalent; control: 16 of 20 (14 needed)
power                                  pass        234.1 mW on the refill run at TT
ir                                     pass        VDD 0.56% (3.90 mV), VSS 0.89% (6.26 mV)
slack                                  pass        setup +30.4 ps at SS, hold +2.8 ps at SS
electrical                             pass        slew 192.4 ps at SS at worst (limit 320)
clocks                                 pass        port skew 8.4 ps at SS, clock slew 23.6 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 405 of 2,021 windows, 0 markers judged
levels                                 pass        the partition's report (5fdcfde) reads PASS
goals                                  pass        bench_enq_loss_ppm 4,900 (at most 5,000)
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  slack        39 of 39 items passed, 1939 s
       setup/func/SS  pass  0.030424 ns (at least 0), scan_in[6] to u_part0/scan_in[2]
       hold/func/SS   pass  0.002785 ns (at least 0), ring_in_data[19] to entry_data[0][19]$_DFF_P_/D
    PASS  ir           2 of 2 items passed, 2230 s
       drop/VSS  pass  0.89386 % (at most 2), 6.26 mV at clkbuf_12_6__f_net3437 (236.412, 1.08)
    OPEN  mutants      1 of 2 items passed, 3821 s
       fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
       note: survivors were not tried for equivalence: yosys exited with -9
    PASS  levels       1 of 1 items passed, 0 s
       gpifo_part  pass  build/signoff/gpifo_part/report.json says PASS

=======================  ==============  ==============
figure                   44ec56f         51e0b4c
=======================  ==============  ==============
RTL                      e3635a4         5fdcfde
layout                   round nine      round eleven
setup, SS                +31.1 ps        +30.4 ps
hold                     +1.7 ps (SS)    +2.8 ps (SS)
worst slew, SS           200.4 ps        192.4 ps
IR drop, worst net       1.01%           0.89%
chip power, TT           239.5 mW        234.1 mW
mutants, all             24 of 30        22 of 30
bench runs passed        12 of 12        12 of 12
=======================  ==============  ==============

Survivors
---------

The eight survivors of the draw over all modules are 3 (an address bit of a
split word's high-half read in partition 0), 4 (one bit of the refill ID in
the pending-insert compare of partition 1), 6 (a bit of port 3's turn age in
the top's throttle), 9 (one bit of a sorted sample word in partition 2), 13
(the port select of the latched high word in the top's registers), 22 (a
clock gate enable held on), 23 (a reset synchronizer's first stage left
unreset) and 24 (a reset bit of the split engine's pending valids). The draw
differs from that of 44ec56f, since it follows the text of each expression
and the repairs rewrote some. The proofs that would try each survivor for
equivalence, and for differences that no output uses, were killed for memory
(exit -9), so none is set aside. We have not written tests for them; the
item is listed in ``signoff/pending``.

What was not checked
--------------------

DRC ran on 405 of 2,021 windows, as the command draws them. IR drop is static
with ideal supplies, and the macros' power is only what their views state.
The bench runs seed 1. Paths inside the partitions are timed by their views
here, and flat timing is our own check (``layout-round-eleven.rst``).
