Layout round five
=================

This round carries the partition RTL of the round-six changes (``d2c2f9f``
to ``536c9b4`` and ``2e16852``, listed with their reasons in the
specification's RTL-freeze section) through layout at both levels, with
four flow changes that the runs below asked for. The closing build ran from
commit ``501cc54`` in a clean checkout of this line, on four threads.
Synthesis gave 99,504 partition cells and 13,739 registers, area
24,743 um2 with the macros at their Liberty size, estimated +18 ps.

.. image:: round-five-partition.png
   :width: 360

Bench
-----

At seed 1, ten of the twelve runs pass. The workload run passes with
``FIGURE enq_loss_ppm 4250`` against 5,000 (17,800 on 0276078), and the
bottom and reset_ring runs fail on order-window errors near capacity
(``signoff/pending``). Over seeds 1 to 8 the workload reads 2,850 to
5,150 ppm, so seed 5 misses. All of the loss falls in the first 8,000 or
so cycles: after that the bench's rank window stands at 65,535 and every
rank is equal, so over the rising phase alone the loss is about two and a
half times the printed figure.

Crowded corner and detours
--------------------------

Placement came to 62.0% (61.0% +- 2.0 asked). The detailed router needed 25
iterations to clear a crowded corner below the lower macro stack, x 93 to
134 um and y 8 to 32 um, where it held 300 to 470 markers for ten
iterations, and left two nets far longer than their spans::

    eco: _014310_ routed 482.9 um over a span of 187.3 um
    eco: net1607 routed 209.1 um over a span of 72.9 um

The first, an SRAM read net, read -221.3 ps of setup after routing, and 45
rounds of routed repair found no place for a buffer on it. The second drove
494 ps of slew at SS into a macro channel; a first whole sign-off of this
layout, stopped after 28 minutes, passed all 39 slack items and failed
electrical on its two pins. The eco stage now takes up and routes again
every net on a failing setup path, or at a pin over its slew or load
limit, whose wire runs over 1.5 times its span plus 20 um. Both nets were
routed again, and the eco stage reads -1.4 ps at ``scan_out[6]`` in the
flow, with no slew or load violator left.

Clock slew
----------

On ``31d7810`` one register stood 20 um from its leaf buffer and read
90.4 ps of clock slew at TT against 60. The clock stage now moves every
register over 16 um from its leaf buffer to the nearest leaf buffer of the
same clock net, before the tree is timed (54 registers on this build). The
worst register clock slew at TT on this build is 32.5 ps.

Pin-edge cuts
-------------

The top's DRC on ``31d7810`` found one V4 spacing marker where its via met a
partition via on ``deq_data[29]``. The abstract now obstructs the
partition's own V3 and V4 cuts within the pin-edge strip (154 and 10 cuts on
this build). The top routes with 0 violations against it; the top's DRC deck
has not been run on this layout.

Results
-------

=============================  ==================  ==================
figure                         ``31d7810``         ``501cc54``
=============================  ==================  ==================
partition cells (synthesis)    96,020              99,504
partition placed               61.1% (031a813)     62.0%
partition SLVT                 23.0% (031a813)     21.6%
partition setup / hold (eco)   +1.4 / +6.9 ps      -1.4 / +5.4 ps
partition route stage          561 s               2,941 s
top setup / hold (eco)         +17.5 / +8.9 ps     +12.0 / +10.3 ps
router violations              0 / 0               0 / 0
flat setup, SS func            +1.4 ps             +2.2 ps
flat hold, FF func / shift     +6.9 / +6.9 ps      +5.4 / +2.6 ps
SRAM clock lead                57.4 ps             57.4 ps
partition clock skew           56.7 ps             68.0 ps
=============================  ==================  ==================

A build before the last eco change read -11.4 ps of flat hold at FF on the
top's enqueue inputs into ``g_link[N].u_input.out_data``, whose input delay
counts from the register nearest the mean clock arrival: in the flat design
that is a partition register. On the closing build the top's tree brings
the partition clock pins 38 to 41 ps after the spine's median, and flat hold
at FF reads +5.4 ps in func and +2.6 ps in shift. The top's own timing
against the partition views reads +10.3 ps. The route stage took 49 minutes
with the sign-off of the previous layout running beside it.

The top's whole sign-off on this layout was started and stopped after 50
minutes. Its mutant check held two proof processes of 21 and 17 GB beside
the command's own 10 GB, more than the machine's 47 GB, and the machine
stalled; on ``31d7810`` the same processes took 19 and 16 GB and finished in
five minutes. A second attempt, with nothing else large on the machine,
went through (``signoff-501cc54-top.rst``).
