Top sign-off at e9d6a6c
=======================

We ran the sign-off command on the top whole, with its DRC deck and
``--record``, from 03:52 UTC with four cores and nothing else large on the
machine, at ``e9d6a6c``. The top's and the partitions' layouts are those of
round nine (``layout-round-nine.rst``, RTL of ``e3635a4``), and the partition's
whole run at the same commit, ``signoff-e9d6a6c.rst``, reads PASS. The bench
is that of ``abf8ca5``.

.. image:: round-nine-top.png
   :width: 360

Results
-------

The run took 86 minutes, of which the DRC deck on 405 windows finished
last, and ended::

    SIGNOFF FAIL gpifo_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_enq_loss_ppm=4350 bench_latency_cycles=10 synth_cells=24999 die_area_um2=1.9752e+05 core_area_um2=13882 cell_area_um2=4729.6 wire_length_um=2.7418e+05 power_mw=241.21 period_ns=0.833 setup_slack_ns=0.031133 hold_slack_ns=0.001735 timed_endpoints=35975 exceptions=11 ...

Every check but one passes. The mutant check fails its draw over all
modules: 22 of 30 caught, where 26 are needed.

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass        LVS traces metal and vias to the cells' pins
equiv, rtl                             pass
bench, gatesim                         pass        12 runs at seed 1, on RTL and on both netlists
                                                   from three random starts and from all ones
coverage                               pass        99.5% of lines, 98.8% of branches
mutants                                FAIL        all: 22 of 30 caught (26 needed), none proved
                                                   equivalent; control: 17 of 20 (14 needed)
power                                  pass        241.2 mW on the refill run at TT
ir                                     pass        VDD 0.77% (5.36 mV), VSS 1.02% (7.11 mV)
slack                                  pass        setup +31.1 ps at SS, hold +1.7 ps at SS
electrical                             pass        slew 200.4 ps at SS at worst (limit 320)
clocks                                 pass        port skew 6.5 ps at SS, clock slew 22.8 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 405 of 2,021 windows, 0 markers judged
levels                                 pass        the partition's report reads PASS
goals                                  pass        bench_enq_loss_ppm 4,350 (at most 5,000)
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  slack        39 of 39 items passed, 608 s
       setup/func/SS  pass  0.031133 ns (at least 0), enq0_valid to g_link[0].u_input.out_data[33]$_DFFE_PP_/D
       hold/func/SS   pass  0.001735 ns (at least 0), ring_in_data[13] to entry_data[0][13]$_DFF_P_/D
    PASS  gatesim      24 of 24 items passed, 992 s
    FAIL  mutants      1 of 2 items passed, 2227 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -9: ...
            note: survivors were not tried for differences that no output uses: the design is too large
    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 5104 s
            note: the deck ran on 405 of the die's 2021 windows; --seed draws others

The mutant check
----------------

This is the first run in which the top's mutant check judged, since every
bench run passes. Its draw comes from every module of the design, the four
partitions' RTL included: 21 of its 30 mutants lie in partition modules, of
which 7 survive, and 9 in the top's own, of which 8 are caught. The proofs that replace a mutant which changes no
output did not run: at 04:10 the kernel's out-of-memory killer stopped the
proof tool, then holding 20.6 GB, while the run's other checks ran beside it
on the machine's 47 GB. The run's note also calls the design too large for
the search for differences that no output uses. So none of the eight survivors
of the wider draw was tried:

==========  ===================================================================
survivor    place and change
==========  ===================================================================
2           split engine, the read address of its high buffer, bit 0 inverted
3           bank controller, the refill's sublist ID bit 6 inverted in the
            pending-insert compare (IDs stop at 31, so bit 6 is always 0)
8           sample sorter, one output bit of a rank inverted
12          top registers, the port of the high-word latch read stuck at 1
22          split engine, its store's clock gate enable stuck at 1
23          ring stop, the first stage of its core reset synchronizer stuck at 1
24          split engine, one reset bit of its pending-insert flags inverted
25          refill path, bit 0 of a buffer read address inverted in the join
            look-ahead
==========  ===================================================================

By our reading, which is not a proof, 22 changes only power, 23 moves the
ring side's view of a core release by one ``clk`` cycle inside the cycle in
which the bench accepts either answer, and 12 changes only a latched high
word that is zero on every port in runs this short. The others change the
split engine's pivot sample, a refill hazard or a join decision, and no run
at seed 1 shows them. Three control mutants survive as well (92, 94, 108),
within that draw's bar. The outcome is listed in ``signoff/pending``; a run
of the mutant check alone follows below.

The mutant check alone
----------------------

We ran ``signoff run signoff/gpifo_top.toml --only mutants -j 4`` from 05:19
UTC with nothing else on the machine, to see whether the proofs can run when
no other check shares the memory. They could not: two proof processes ran
side by side, one reached 27 GB and the other 16 GB, and the first was
killed. The draw and its outcome were the same::

    FAIL  mutants      1 of 2 items passed, 895 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -9: 7. Executing OPT_EXPR pass (perform const folding).

A second run of the mutant check alone, on one core (``-j 1``), from 05:33
UTC, gave the proof step the machine to itself. It ran, at about 34 GB, and
then tried each survivor for equivalence with 20 s of processor time each.
None was decided, so every survivor stands and the figure is the same::

    FAIL  mutants      1 of 2 items passed, 3435 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

So the top's miss is not the machine's memory alone: eight mutants in this
draw survive the bench at seed 1, and the command's proofs cannot set any of
them aside on a design this large. It stands in ``signoff/pending``.

