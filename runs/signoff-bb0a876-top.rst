Top sign-off at bb0a876
=======================

We ran the sign-off command on the top whole, with its DRC deck and
``--record``, from 14:19 UTC with four cores, at ``bb0a876``, right after the
partition's whole run (``signoff-744bb08.rst``, FAIL on IR drop). The RTL is
that of ``c129ffa``, and the layouts are those of round twelve
(``layout-round-twelve.rst``), with the top's clock pins aimed 18 ps late
(``f24b1a6``).

.. image:: round-twelve-top.png
   :width: 360

Results
-------

The run took 116 minutes, of which the DRC deck on 405 windows finished
last. The mutant check's proof tool was killed for memory, as in every whole
run of the top so far. It ended::

    SIGNOFF OPEN gpifo_top (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

Both failing items stand in ``signoff/pending``, so the verdict reads OPEN:
the top is not signed off. The levels item fails because the partition's
run reads FAIL.

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass
equiv, rtl                             pass
bench, gatesim                         pass        12 runs at seed 1, on RTL and on both netlists
                                                   from three random starts and from all ones
coverage                               pass        99.8% of lines, 99.0% of branches
mutants                                open        all: 24 of 30 caught (26 needed), none proved
                                                   equivalent; control: 17 of 20 (14 needed)
power                                  pass        234.5 mW on the refill run at TT
ir                                     pass        VDD 0.56% (3.95 mV), VSS 0.87% (6.10 mV)
slack                                  pass        setup +31.8 ps at SS, hold +3.4 ps at FF
electrical                             pass        slew 187.1 ps at SS at worst (limit 320)
clocks                                 pass        port skew 10.3 ps at SS, clock slew 23.9 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 405 of 2,021 windows, 0 markers judged
levels                                 open        the partition's report (744bb08) reads FAIL
goals                                  pass        bench_enq_loss_ppm 4,350 (at most 5,000)
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  slack        39 of 39 items passed, 1147 s
       setup/func/SS  pass  0.031812 ns (at least 0), scan_in[12] to u_part1/scan_in[0]
       hold/func/FF   pass  0.00344 ns (at least 0), ring_in_data[11] to entry_data[0][11]$_DFF_P_/D
    OPEN  mutants      1 of 2 items passed, 3683 s
       fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
       note: survivors were not tried for equivalence: yosys exited with -9
    OPEN  levels       0 of 1 items passed, 0 s
       fail gpifo_part: build/signoff/gpifo_part/report.json says FAIL
    PASS  drc          3 of 3 items passed, 6494 s

=======================  ==============  ==============
figure                   51e0b4c         bb0a876
=======================  ==============  ==============
RTL                      5fdcfde         c129ffa
layout                   round eleven    round twelve
setup, SS                +30.4 ps        +31.8 ps
hold, worst corner       +2.8 ps (SS)    +3.4 ps (FF)
worst slew, SS           192.4 ps        187.1 ps
IR drop, worst net       0.89%           0.87%
chip power, TT           234.1 mW        234.5 mW
mutants, all             22 of 30        24 of 30
bench runs passed        12 of 12        12 of 12
=======================  ==============  ==============

Survivors
---------

The draw over all modules leaves six survivors: a constant address bit of
the split engine's high-half read (3), one bit of the refill ID in the
pending-insert compare (4), the port select of the latched high word in the
top's registers (13), a clock gate enable held on (22), a reset
synchronizer's first stage left unreset (23) and a reset bit of the split
engine's pending valids (24). The control draw's survivors are the chain
flag's wait term (93), a reset of the bank's held kind (95) and a port's
turn reset in the throttle (96). None has a test yet, and the proofs that
could set an equivalent one aside did not run.
