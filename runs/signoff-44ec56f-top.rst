Top sign-off at 44ec56f
=======================

We ran the sign-off command on the top whole, with its DRC deck and
``--record``, from 10:02 UTC with four cores, at ``44ec56f``, right after the
partition's whole run at the same commit (``signoff-44ec56f.rst``, PASS). The
top's and the partitions' layouts are those of round nine
(``layout-round-nine.rst``, RTL of ``e3635a4``), as in
``signoff-e9d6a6c-top.rst``. Only the bench changed: the refill run puts a
join at every place of a buffer loaded with a full sublist and watches that
no larger entry leaves ahead of it, and the core reset run sends a request to
each of the five ring stops that reaches it on the second ``ring_clk`` edge
after ``rst_n`` rises, which must be refused.

.. image:: round-nine-top.png
   :width: 360

Results
-------

The run took 129 minutes, of which the DRC deck on 405 windows finished last;
the mutant check's proof tool filled the machine's memory from about 10:40
to 11:00 and slowed every other check beside it. It ended::

    SIGNOFF OPEN gpifo_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_enq_loss_ppm=4350 bench_latency_cycles=10 synth_cells=24999 die_area_um2=1.9752e+05 core_area_um2=13882 cell_area_um2=4729.6 wire_length_um=2.7418e+05 power_mw=239.49 period_ns=0.833 setup_slack_ns=0.031133 hold_slack_ns=0.001735 timed_endpoints=35975 exceptions=11 ...

The mutant check still fails its draw over all modules, now at 24 of 30
caught where 26 are needed. Its item stands in ``signoff/pending``, so the
verdict reads OPEN: the top is not signed off.

=====================================  ==========  =================================================
check                                  result      figure or cause
=====================================  ==========  =================================================
lock, design, size, placement, grid    pass
structure, crossings, macros, lvs      pass
equiv, rtl                             pass
bench, gatesim                         pass        12 runs at seed 1, on RTL and on both netlists
                                                   from three random starts and from all ones
coverage                               pass        99.5% of lines, 98.8% of branches
mutants                                open        all: 24 of 30 caught (26 needed), none proved
                                                   equivalent; control: 17 of 20 (14 needed)
power                                  pass        239.5 mW on the refill run at TT
ir                                     pass        VDD 0.76% (5.35 mV), VSS 1.01% (7.08 mV)
slack                                  pass        setup +31.1 ps at SS, hold +1.7 ps at SS
electrical                             pass        slew 200.4 ps at SS at worst (limit 320)
clocks                                 pass        port skew 6.5 ps at SS, clock slew 22.8 ps
parasitics, corners                    pass
sdc, constrained, exceptions           pass
routing, drc                           pass        DRC on 405 of 2,021 windows, 0 markers judged
levels                                 pass        the partition's report (44ec56f) reads PASS
goals                                  pass        bench_enq_loss_ppm 4,350 (at most 5,000)
record                                 written     into ``runs/signoff.csv``
=====================================  ==========  =================================================

Excerpts::

    PASS  slack        39 of 39 items passed, 659 s
       setup/func/SS  pass  0.031133 ns (at least 0), enq0_valid to g_link[0].u_input.out_data[33]$_DFFE_PP_/D
       hold/func/SS   pass  0.001735 ns (at least 0), ring_in_data[13] to entry_data[0][13]$_DFF_P_/D
    PASS  coverage     3 of 3 items passed, 3161 s
       lines     pass  99.51 % (at least 90), 1624 of 1632 covered
       branches  pass  98.767 % (at least 90), 721 of 730 covered
    PASS  gatesim      24 of 24 items passed, 3505 s
    OPEN  mutants      1 of 2 items passed, 4502 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -9: ...
            note: survivors were not tried for differences that no output uses: the design is too large
    PASS  drc          3 of 3 items passed, 7721 s
    PASS  levels       1 of 1 items passed, 0 s

The mutant check
----------------

The draw is the same as at ``e9d6a6c``. Two of its eight survivors there are
now caught, both in the core reset and refill runs at seed 1 (checked
beforehand on the command's own mutant netlist):

* 23, the first stage of partition 0's ring stop reset synchronizer stuck at
  1, which lets the stop see the release of ``rst_n`` one ``ring_clk`` edge
  early. The new request on the second edge after the release is then
  performed instead of refused. The interface now states which edges refuse
  and the order of the stops on the ring.
* 25, bit 0 of the buffer address inverted in partition 3's join look-ahead
  for place 15. A join at place 15 then lands one place late, and the entry
  it should precede leaves first. The old refill run put joins only at the
  low places of the buffer; the new sets reach every place up to 37. On a
  copy of the RTL with the same change at any one place from 0 to 38 in any
  one partition, the refill run fails; place 39 is only ever the end of the
  buffer, where the look-ahead is not read.

The proof tool was killed for memory again, so none of the six survivors was
tried:

==========  ===================================================================
survivor    place and change, and what it can show
==========  ===================================================================
2           split engine, the read address of one default lane of its high
            buffer. By our reading it fills only a padding lane of a partly
            filled word, which no reader takes as an entry.
3           bank controller, the refill's pending-insert compare for slot 12 of
            the 16-deep insert queue (the compare never matches, since IDs stop
            at 31). It shows only when 13 inserts are queued and the refilled
            sublist's insert is in slot 12 alone while the refill is granted;
            the runs reach queue depths of 13 to 15, but not in that
            arrangement. The same change on all 16 slots at once, on a copy
            of the RTL, is caught by the workload run in every partition.
8           sample sorter, one rank bit of the sixth sorted sample. The pivot
            then moves by four ranks and is used as it is for both halves, so
            by our reading only the split's balance changes.
12          top registers, the high-word latch read for port 1 in place of
            port 0; the high 16 bits of every counter are zero in runs this
            short.
22          split engine, its store's clock gate enable stuck at 1; every store
            register loads under its own condition, so only power changes.
24          split engine, one pending-write flag set by reset: one write of a
            stale word into a row that no sublist holds after the reset.
==========  ===================================================================

So by our reading, which is not a proof, 3 and 8 can change what the pins
show and no run at seed 1 shows them, and the other four cannot. Three
control mutants survive (92, 94, 108), within that draw's bar.

What was not checked
--------------------

DRC ran on 405 of 2,021 windows, as the command draws them. IR drop is static
with ideal supplies at the stated bump array. The bench runs seed 1.
