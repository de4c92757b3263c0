Layout round four
=================

This round closed setup and hold in the flow at both levels and in flat
timing in func. The closing build ran from commit ``031a813`` (partition RTL
``0276078``) in the checkout, with no uncommitted files, on four threads.
Synthesis gave 96,020 cells and 13,560 registers, area 24,381 um2 with the
macros at their Liberty size, estimated +9 ps.

.. image:: round-four-partition.png
   :width: 360

.. image:: round-four-top.png
   :width: 360

Partition SRAM write paths
--------------------------

On ``7f86053`` the partition missed setup by 64.3 ps on the SRAM write data.
Those paths start in the split engine's pending state, run some 20 levels to
the bank's write mux and then about 100 um into the macro channels, where
the routes detour: the global route put 16% of the die over capacity and one
27 um net carried 34 fF. The read paths had over 200 ps to spare, so the
miss was routing and repair, not the SRAM lead. The router's repair on
extracted wires now runs with all its gains and more rounds, and every
repair keeps port buffers, closes the ends within reach once the worst
cannot close, and pays more area for period (``tools/README.rst``). On the
closing build::

    [INFO RCX-0910] Routed: setup slack -137.627, total -15257.337, hold slack 0.235, pins at or over limits 224.
    ...
    [INFO RCX-0911] Round 10 kept: setup slack 3.130, total 0.000, hold slack 5.740, pins at or over limits 0.

Shift hold and the ring clock
-----------------------------

Sign-off on ``7f86053`` read -57.1 ps of hold in shift from the ring stop's
held fields into the core's result registers. In shift both clock pins are
driven in phase, and the partition's ring_clk tree (106 registers) ended
about 230 ps ahead of the core's. The shift stage padded those crossings,
and the route stage's func repairs could take the padding out again. Three
changes:

- nine buffers at the ring_clk root bring its registers to the core's
  median (296 ps against 291 ps on the closing build);
- the hold buffers of the shift stage are kept through the later repairs;
- crossings from clk into ring_clk get 100 ps of hold uncertainty in the
  shift stage, in the flow only, for the top's clock trees (below).

At the top, the earlier of the spine's two trees is delayed at its root to
the other's median, measured on global routes. The placement estimate put
ring_clk's run over ``u_part2`` about 300 ps late, and a balance on it
delayed clk by 400 ps, after which flat shift hold read -338 ps.

Constraints and ports
---------------------

The port budgets count from the register nearest the tree's mean arrival,
which the constraints choose when they are read. Every stage now reads them
again once its wires are estimated or extracted. Before, the flow chose
from arrivals without wires, and sign-off read -17.2 ps of func hold from
``scan_in[0]`` where the flow read +5.1 ps. Each port of both levels now has
a buffer beside its pin, and the top's ring inputs run straight along their
M6 track to buffers at the spine's west edge. Slew repair aims 10% under
the limit.

Results
-------

=========================  ===================  ==================
figure                     ``7f86053``          ``031a813``
=========================  ===================  ==================
partition setup (eco)      -64.3 ps             +2.8 ps
partition TNS              -28.2 ns             0
partition hold (eco)       +5.1 ps              +5.7 ps
partition placed           60.8%                61.1%
partition SLVT             19.3%                23.0%
partition route stage      211 s                523 s
top setup / hold (eco)     +39.1 / +9.9 ps      +18.9 / +8.4 ps
router violations          0 / 0                0 / 0
flat slow func setup       -64.3 ps             +2.8 ps
flat fast func hold        -8.6 ps              +5.7 ps
flat slow shift hold       +16.2 ps             +10.6 ps
flat fast shift hold       -23.8 ps             -8.1 ps
=========================  ===================  ==================

The sign-off command's slack and electrical checks on the partition layout
of ``576f496`` (RTL ``d5d047a``, the same flow but for the crossing padding
and the abstract) passed apart from pending rows that no longer failed::

    figures: period_ns=0.833 setup_slack_ns=0.011857 hold_slack_ns=0.004853
    FAIL  electrical   13 of 14 items passed, 1216 s
            fail pending/port_buffers: nothing fails under the pending row gpifo_part:electrical:port_buffers: remove the row

Clock figures of the closing build (``make clock_report``, late arrival at
SS):

======================  ======  ======  ======  ======
group                   min     median  max     skew
======================  ======  ======  ======  ======
partition clk flops     272.6   291.3   358.3   85.7
partition SRAM          228.6   258.1   274.2   45.6
partition ring_clk      295.1   295.6   296.1   1.0
top clk spine           497.5   509.2   515.8   18.3
top ring_clk spine      563.1   567.6   569.7   6.6
======================  ======  ======  ======  ======

Not met or not checked
----------------------

- Flat shift hold at FF is -8.1 ps (TNS -211.8 ps) on ``result_data`` into
  ``ring_out_data`` in ``u_part0``, whose ring_clk pin the top brings 54 ps
  later than its target. Listed in ``signoff/pending``.
- The SRAM lead is 33.2 ps against the plan's 50 ps, and the partition's
  flop spread grew from 51.6 to 85.7 ps: the routed repair moves the clocks
  of late registers.
- The route stage now takes about 9 minutes on four threads.
- The sign-off command has not yet run on this layout.
