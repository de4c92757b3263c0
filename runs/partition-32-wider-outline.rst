Partition placement at 32 sublists, wider outline
=================================================

This run placed the partition from a clean export of commit ``cbd27f8`` (RTL
as of ``ae810d0``, with the new scan order) on the first outline of 203.904 by
207.36 um. The RTL's timing work had brought the placed WNS from -59.6 to
-10.2 ps, yet the floorplan check still read 64.5%. It decided the wider
outline and the hold repair of the ``scan_in`` paths, which the following
build (commit ``e99724c``, same RTL) confirmed.

.. image:: partition-32-wider-outline.png
   :alt: Placed partition on the first outline, before it was widened

Utilization
-----------

With the timing nearly met, timing-driven global placement still kept
1,029 um2 of buffers and larger cells, so this growth belongs to the netlist
and will not go away with the remaining timing work:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 1028.66 (+7.30%)
   Design area 26712 um^2 65% utilization.
   check_floorplan: FAIL utilization_pct              64.5           61.0 +- 2.0

The floorplan DEF holds 25,570 um2 (scan cells, taps and macros), and the
placed one 26,712 um2, so placement adds 1,142 um2 (4.5% of the standard
cell area). We now size the outline for 61% of the placed content: 26,712 /
0.61 = 43,790 um2 of core. Keeping the height of 207.36 um, so that the top's
rows and its die height stay as they are, the core must be 213.4 um wide, and
the next width on the grid is 216.0 um (125 steps). The core of 213.84 by
205.2 um (43,880 um2) then holds the placed design at 60.9%, and the
synthesized cells with scan and the macros at 57.9%. The macro block keeps
its place on the west side, so all of the added width goes to the logic east
of it.

Scan input hold
---------------

With the chains turned back at the east edge, each chain starts at a flop a
few microns from its ``scan_in`` pin. Under ideal clocks the input arrives
2.3 ps after the edge against 11.5 ps of uncertainty and hold time:

.. code-block:: text

   scan_in[3] -> u_front.slots[55][14]$_DFFE_PP_/SI   -9.1 ps (VIOLATED)
   scan_in[2] -> u_front.slots[47][8]$_DFFE_PP_/SI    -1.5 ps (VIOLATED)

Placement now ends with a hold repair. These two port paths were the only
misses, and it added two buffers. The clock stage repairs hold again on the
built tree.

Results
-------

=============================  ===================  ===================
figure                         this run             wider outline
=============================  ===================  ===================
outline (um)                   203.904 x 207.36     216.0 x 207.36
utilization (floorplan check)  64.5%                61.0%
placed WNS / TNS               -10.2 ps / -0.86 ns  -10.7 ps / -0.47 ns
placed hold (ideal clocks)     -9.1 ps              +5.7 ps
SLVT share of cells            22.0%                23.4%
floorplan check                1 failed             passed
=============================  ===================  ===================

The early sign-off passed on this placement, in 285 s:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 18 s
   PASS  sdc          21 of 21 items passed, 272 s
   PASS  exceptions   3 of 3 items passed, 272 s
   PASS  constrained  19 of 19 items passed, 284 s

Stage times were 29 s for synthesis, 87 s for placement and 22 s for the four
views.

Not run or not met
------------------

- The placed setup slack (-10.2 ps) fails the slack check, as it is not in
  the pending list.
- The early sign-off was not repeated on the wider outline in this build.
- The clock tree and routing were left to the build on the wider outline.
