Partition layout trial at 160 sublists
======================================

This run took the partition at ``SUBLISTS`` = 160 (about 125,000 cells after
synthesis, RTL of about 08:00 UTC, uncommitted trial outline) through every
layout stage. It decided the outline question and the RTL timing work.

The committed outline of 186.624 by 190.08 um did not place: global placement
stopped at 110.9% of the free area (GPL-0301). With a trial outline of 224.64
um square the flow ran end to end.

The first attempt did not route globally. About 4,470 nets had to cross the
macro block over 2,921 tracks, because the placer had filled the channels
between the macro columns and the rows above and below the macros with other
logic. We capped the channels at 40% density and cleared those rows during
global placement only, opened an 11 um street between the two macro rows and
eased the routing adjustment above M2. It then routed with no router
violations.

==========================  =============  ==============
figure                      first attempt  after the fix
==========================  =============  ==============
global route overflow       yes            none (53.5% used, M6 60.1%)
placed WNS / TNS            --             -172 ps / -427 ns
WNS after the clock tree    --             -153 ps
routed WNS / TNS / hold     --             -191 ps / -601 ns / +5.3 ps
router violations           --             0
utilization                 --             62.3%
SLVT share of cells         --             12.7% placed, 14.5% after the tree
==========================  =============  ==============

The worst placed paths spend 700 to 875 ps in 22 to 37 gates of logic and
under 200 ps in buffers and wire, so placement settings cannot close them:

.. code-block:: text

   u_refill.reads_out  -> u_refill.word_data     -194 ps  logic 769 ps  35 gates
   u_enq.free_map      -> u_enq.free_id          -187 ps  logic 802 ps  31 gates
   u_input.read_ptr    -> u_enq.match_vec        -185 ps  logic 778 ps  29 gates
   u_split.store       -> sort stages            -182 ps  logic 875 ps  30 gates
   u_refill.join_held  -> u_refill.buffer        -176 ps  logic 732 ps  23 gates
   u_split.total       -> u_split.high_count     -174 ps  logic 716 ps  22 gates

These went to the RTL as timing work. The cell count (over the sign-off
capacity of this machine) led to the sizing run in "Sizing synthesis of the
partition". Hold repair added 2,400 to 3,300 buffers a stage, mostly on the
macro inputs and input ports, and the SRAM clock taps arrived 14 to 36 ps ahead
of the flops rather than the planned 50. Sign-off was not run on this layout.
