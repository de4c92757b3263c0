Layout round eight: the top with held-back lane credits
=======================================================

This round builds the top again for the RTL of ``9dadd8a``, where each lane
of a port keeps four of its eight credits owed while the port's partition
holds 5/8 of capacity or more (specification, Enqueue lanes and port
arbiter). The partition's RTL is unchanged. Its synthesis ran again, because
every RTL file is one of its inputs, and wrote the same netlist byte for
byte, so none of its layout stages ran again and the partition of round
seven (flow of ``101638e``) stands. All figures here come from the build of
``9dadd8a`` with the flow of ``74f9fe4``.

.. image:: round-eight-top.png
   :width: 360

Why the change
--------------

The ring reset run failed its order check on 6 of seeds 1 to 12. With the
egress taking 70% of the cycles and the sender offering more, a port fills
towards capacity. Above about 600 entries no sublist ID is free, the partition
takes inserts in bursts between waits for room, and all four lanes of the port
stay full. On seed 1 an entry waited 107 cycles in its lane behind 31 others,
left it 32 cycles before the window closed and saw 11 overtakers. The lanes
now hold at most 16 entries and credits a port once the partition holds 640,
and the run passes on all twelve seeds. The same change lets the capacity run
pass on seed 5. The bench results are in the specification, Rules not met.

Top
---

The top gains a fill counter and a hold-back flag for each port, 48 flops.

=========================  ==============  ==============
top figure                 74f9fe4         9dadd8a
=========================  ==============  ==============
synthesized cells          25,069          25,101
synthesized registers      6,907           6,955
eco setup, SS              +21.9 ps        +25.2 ps
eco hold                   +7.8 ps         +6.6 ps
router violations          0               0
=========================  ==============  ==============

The clock tree was built anew. The stage's own estimate on global routes put
every partition ``clk`` pin within 8 ps of the spine's median flop::

    clock: u_part0/clk pin 232.0 ps, registers 530.2 ps, -6.2 ps from the spine
    clock: u_part2/clk pin 246.0 ps, registers 544.2 ps, +7.8 ps from the spine

Flat, with extraction, the partitions' median flops come earlier than that
(``make clock_report``, SS, in ps):

=============  ==================  ==================
group          74f9fe4 median      9dadd8a median
=============  ==================  ==================
spine, clk     545.3               520.4
u_part0, clk   541.7 (3.5 ahead)   495.6 (24.8 ahead)
u_part1, clk   541.8 (3.5 ahead)   495.0 (25.3 ahead)
u_part2, clk   531.5 (13.8 ahead)  513.8 (6.6 ahead)
u_part3, clk   531.8 (13.5 ahead)  513.4 (7.0 ahead)
spine, ring    591.7               584.5
=============  ==================  ==================

Flat timing passes at both corners in both modes, so the offsets stay. The
spine's ``clk`` and ``ring_clk`` medians now lie 64 ps apart (46 ps in round
seven). Shift passes flat at both corners, so this is recorded, not mended.

Flat timing
-----------

======  ======  =========  =========  ========  ========
corner  mode    setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  ========
slow    func    +1.9       0.0        +7.5      0.0
slow    shift   4652.5     0.0        +7.5      0.0
fast    func    157.2      0.0        +6.6      0.0
fast    shift   4790.9     0.0        +6.6      0.0
======  ======  =========  =========  ========  ========

The worst setup path is still the partition's own SRAM write, as in round
seven.

Other checks on this build
--------------------------

The scan shift simulation passes at both levels (36 chains, 6,982 shift
cycles). The top's floorplan check, its early sign-off, the slack and router
checks at both levels (0 violations) and equivalence of the partition's
netlist pass. The whole sign-off of both levels on this build is recorded in
its own run records.
