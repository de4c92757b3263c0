Partition placement at 32 sublists, first outline
=================================================

This was the first official partition build at ``SUBLISTS`` = 32, made from a
clean export of commit ``7cb58c5`` (RTL as of ``ad63ec2``) through synthesis,
floorplan, power grid, placement, the views and the picture. It decided the
scan chain order and showed that the outline was too small.

.. image:: partition-32-first-outline.png
   :alt: Placed partition on the first outline, with the macros in four columns on the west side and the pins on the east edge

The outline was sized from the synthesized netlist. Synthesis gave 93,303
cells and 24,080 um2 with the macros at their Liberty area. Counted at their
LEF size (8 x 16.72 x 84.0 = 11,236 um2), with the 982 um2 that the scan flops
add, the partition holds 25,291 um2. At 61% that needs a core of 41,460 um2,
and the nearest outline on the grid is 203.904 by 207.36 um (118 and 24 steps)
with a core of 41,398 um2 (61.1%).

Utilization
-----------

The placed design read 64.1%, over the band of 61 +- 2 that the floorplan
check allows. The taps take 171 um2 (0.4 points). The rest is placement's own
repair. Timing-driven global placement keeps the buffers and sizes of its two
repair passes, and here they came to 1,041 um2:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 915.726 um^2 (+6.55%)
   [INFO GPL-1013] Total timing-driven delta area: 1041.43 (+7.45%)
   [INFO DPL-0009] Utilization: 64.0%
   check_floorplan: FAIL utilization_pct              64.1           61.0 +- 2.0

We tried leaving the netlist alone during global placement
(``-keep_resize_below_overflow 0``). The same area came back in the repair
after placement (3,984 buffers for slew and capacitance, then 9,630 in setup
repair), utilization was 64.2% and TNS was worse, so we dropped that change.
The growth is what the netlist needs at this size, and the next run showed
that it does not shrink when the timing improves.

Scan chain ends
---------------

The chains followed a serpentine over horizontal bands, which starts and ends
every chain at the west end of a band, far from the scan pins on the east
edge. Chain 5 ended on ``evict_push_entry[24]``, 139 um from ``scan_out[5]``,
and missed its 616 ps output budget:

.. code-block:: text

   evict_push_entry -> scan_out   -35.5 ps   buffers 127 ps   wire 39 ps   distance 139 um

Each chain now takes a strip parallel to the edge that holds its scan ports
and runs out from that edge over half of its flops and back over the other
half, so both ends lie beside the pins (commit ``cbd27f8``). In a placement of
the same netlist with that order no scan path failed. The first flops then sit
so close to ``scan_in`` that two of them missed hold, which the next run
repaired.

Results
-------

=============================  ===================  ===================
figure                         this run             scan order trial
=============================  ===================  ===================
placed WNS / TNS               -59.6 ps / -24.5 ns  -61.9 ps / -29.2 ns
placed hold (ideal clocks)     +1.3 ps              -8.4 ps
utilization (floorplan check)  64.1%                64.2%
SLVT share of cells            18.8%                21.3%
worst scan port path           -35.5 ps             met
=============================  ===================  ===================

The trial column also left the netlist alone during global placement, which
is why its TNS differs. Stage times were 29 s for synthesis, 1 s each for the
floorplan and power grid, 76 s for placement, 20 s for the four views and 16 s
for the floorplan check.

The worst placed paths spend 540 to 700 ps in 16 to 34 gates of logic, so they
went back to the RTL:

.. code-block:: text

   u_sublist_ctl.kind_held  -> u_refill.word_data   -59.6 ps  logic 615 ps  34 gates
   u_refill.join_held_entry -> u_refill.buffer      -42.3 ps  logic 608 ps  19 gates
   u_split.total            -> u_split.high_count   -40.2 ps  logic 705 ps  20 gates
   u_refill.kept_pivot      -> u_enq.slot_count     -37.5 ps  logic 672 ps  25 gates
   u_refill.join_held       -> u_refill.buffer      -37.2 ps  logic 557 ps  16 gates
   u_split.group_extreme    -> u_split.pair_extreme -36.9 ps  logic 693 ps  25 gates

Not run or not met
------------------

- The floorplan check failed on utilization, and the placed slack failed the
  slack check.
- The early sign-off was not run on this placement.
- The clock tree and routing were not run, because the placed WNS was 7% of
  the period.
