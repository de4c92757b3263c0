Partition routed at 32 sublists
===============================

This was the first routed build at ``SUBLISTS`` = 32, made from a clean
export of commit ``e99724c`` (RTL as of ``ae810d0``) on the 216.0 by 207.36 um
outline: synthesis, floorplan, power grid, placement, the views from the
placement, clock tree, routing and the views from the routed layout. The
placed WNS of -10.7 ps (1.3% of the period) was close enough to route. It
routed with no router violations, and it showed that clock skew into the
channels, more than the wires, costs the slack lost after placement.

.. image:: partition-32-routed.png
   :alt: Placed partition on the 216.0 by 207.36 um outline

========================  ==========  ==========  ==========
figure                    placed      clock tree  routed
========================  ==========  ==========  ==========
WNS (ps)                  -10.7       -20.6       -64.2
TNS (ns)                  -0.47       -3.74       -82.2
hold (ps)                 +5.7        +5.1        +5.1
utilization               61.0%       61.9%       62.7%
SLVT share of cells       23.5%       23.4%       21.2%
hold buffers added        2           3,470       3,306
stage time (s)            74          188         316
========================  ==========  ==========  ==========

The placed utilization is from the floorplan check, the later ones from the
detailed placer (cells without fill over the core). The check passed on the
placed design in 20 s, and the views took 24 s after placement and 51 s after
routing. Global routing ended 200 tracks over the adjusted capacity on 194
gcell edges, all of which had free tracks, with 46.4% of the tracks used
(M6 52.7%). Detailed routing ended with 0 violations in the router's own
check.

Clock skew
----------

The routed worst paths all start at the bank read registers in the channels
and end in the refill path east of the macros:

.. code-block:: text

   u_sublist_ctl.g_bank[2].u_bank.rdata[114] -> u_refill.word_data[0][43]   -64.2 ps
     clock network delay (propagated)   355.9 launch    265.4 capture (early)
     data path                          705 ps in 31 gates

Median clock arrivals of the flops at the slow corner, in bands of 20 um from
the west edge (the macro block ends at 98 um):

==========  =====  ==========  ==========
band (um)   flops  clock tree  routed
==========  =====  ==========  ==========
0           82     347 ps      337 ps
20          492    344 ps      332 ps
60          636    321 ps      331 ps
80          227    324 ps      325 ps
100         1,916  321 ps      326 ps
120         1,858  321 ps      315 ps
140         2,313  321 ps      314 ps
160         2,092  322 ps      308 ps
180         2,051  322 ps      306 ps
200         1,817  322 ps      304 ps
==========  =====  ==========  ==========

The registers of the west channel (bands 0 and 20) were already 25 ps late
after the tree was built, and after routing both channels sit 25 to 30 ps
after the east logic. The 5% derates on
about 300 ps of latency open a further 30 ps, which the common path gives back
only in part (10.7 ps on the worst path). The tree builder's bound of 20 ps
of skew was not met: the flops' arrivals span 305 to 383 ps after the tree.

The SRAM taps were aimed 50 ps ahead of the flops (272 ps against a median of
322 ps) but arrive at 305 to 337 ps, about level with the flops. The tap is
chosen by the arrival at the driver of a tree net, before the macro's own pin
and the repairs after the tree add their delay.

RTL paths
---------

At placement the worst paths are still logic. The worst one runs from
``u_refill.reads_out`` through 30 gates (607 ps, every cell SLVT) into
``u_refill.word_data``, the same registers that end the routed paths. Others
within 11 ps of the period:

.. code-block:: text

   u_refill.reads_out   -> u_refill.word_data     -10.7 ps  logic 607 ps  30 gates
   u_enq.chosen         -> u_enq.free_id          -10.5 ps  logic 555 ps  16 gates
   u_input.read_ptr     -> u_enq.match_vec         -8.9 ps  logic 687 ps  21 gates
   u_split.total        -> u_split.group_extreme   -8.6 ps  logic 608 ps  21 gates
   u_front.fill         -> u_front.slots           -6.2 ps  logic 628 ps  26 gates

Not run or not met
------------------

- The setup slack fails the slack check at every stage (-10.7, -20.6 and
  -64.2 ps), and none of these is in the pending list.
- The early sign-off was not run on this build. Sign-off slack, electrical
  checks, the GDS merge and the equivalence check were not run.
- The skew into the channels and the SRAM tap advance are open in the clock
  stage script.
