Layout round seven: repair after the eco reroute, straight ring runs and the top's clock aim
============================================================================================

This round keeps the RTL of d13b65a and the partition outline. It changes
the partition's eco stage, the top's ring pins, clock balance and shift
stage, and the reading order of the project's own flat check. Each change
came from a report of round six or of this round's first build. The
partition figures come from the build of ``101638e``, the top and flat
figures from that of ``b1ee0d1``, merged into main as ``74f9fe4``, on the
same partition.

.. image:: round-seven-top.png
   :width: 360

Partition: repair after the eco stage's reroute
-----------------------------------------------

On the layout of round six the eco stage rerouted 41 detoured nets and did
not check the limits again, and the partition's sign-off found seven pins
over the 320 ps slew limit (``signoff-d3d2eb0.rst``). The eco stage now
runs the route stage's routed repair on the new wires, with the fillers
taken out for its buffers and placed again after it (``101638e``). After
the reroute of 41 nets, 10 pins were at or over the 10% slew margin and the
worst setup path read -1.0 ps. The repair ended with no pin over the
margin and +0.5 ps (its log lines are in ``tools/README.rst``), and the VT
swaps then brought setup to +1.9 ps::

    eco: 41 nets routed again
    eco: 68 cells swapped to SLVT on paths within 3.0 ps of a miss

The flow's extraction of the final database then reads no pin over 320 ps
and eight over the 288 ps margin (worst 305.5 ps). The sign-off command's
electrical check alone passed on this layout::

    slew/func/SS: 0 pins over; worst rebuffer16537/A 0.3007 ns (at most 0.32)
    slew/func/FF: 0 pins over; worst _172515_/B2 0.2776 ns (at most 0.32)

=========================  ==============  ==============
figure                     d3d2eb0         101638e
=========================  ==============  ==============
eco setup, SS              +0.4 ps         +1.9 ps
eco hold                   +7.5 ps         +7.5 ps
sign-off slew at SS        373.7 ps (7)    300.7 ps (0)
router violations          0               0
=========================  ==============  ==============

Top: ring pins on every second reserved track
---------------------------------------------

The first top build on the new partition views reported 24 ring input nets
over the slew limit, worst 502.5 ps at ``rebuffer2371/A``, the port buffer of
``ring_in_data[33]``. The ring pins sat on successive reserved M6 tracks
over ``u_part2``, which left the global router no spare room there, and it
sent 27 of the 104 ring nets up to 140 um round on M6 and M7 (round six had
27 nets round and 6 pins over, worst 384 ps, which its record read as
top nets into partition inputs).
The pins now take every second reserved track, from 4.4 to 44 um above the
die corner, inside the lower quarter of the partition edge that the top's
floorplan check allows. Every ring net then runs straight, 217 um, and the
route stage reports no slew violation.

Top: partition clock pins aimed at the median flop
--------------------------------------------------

Flat timing of round six failed at SS at port paths. Two causes were found:

* The flat script read the constraints before the parasitics, so the
  register that the port budgets count from was picked by its arrival
  without wires: ``u_part2/u_sublist_ctl.g_bank[0].u_bank.rdata[116]``, at
  345.6 ps without wires and 610.0 ps with them. The script now reads the
  parasitics first, as the stages do (``e923c04``).
* The top aimed each partition clock pin by the view's
  ``max_clock_tree_path``, which ends at the partition's latest flop. Flat,
  the partitions' median flops then came 20 to 41 ps ahead of the spine's.
  The pins are now aimed 31 ps later for ``clk`` and 24 ps earlier for
  ``ring_clk`` (``partition_clock_offset``), and a pin left off its target is
  trimmed by resizing the buffers that drive it alone.

With the partitions' clocks later, the ring stop's crossings from ``clk``
into ``ring_clk`` read -4.2 ps of hold flat at FF in shift, 13 ps less than
in the top's own timing. The top's shift stage now pads those crossings by
30 ps of hold uncertainty in the flow only (``b1ee0d1``).

Flat clock arrival at SS, median in ps (``make clock_report``):

=============  =====================  ==============
group          101638e (first build)  b1ee0d1
=============  =====================  ==============
spine, clk     549.0                  545.3
u_part0, clk   507.8                  541.7
u_part1, clk   523.5                  541.8
u_part2, clk   530.1                  531.5
u_part3, clk   529.9                  531.8
=============  =====================  ==============

Flat timing
-----------

======  ======  =========  =========  ========  ========
corner  mode    setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  ========
slow    func    +1.9       0.0        +7.5      0.0
slow    shift   4695.1     0.0        +7.5      0.0
fast    func    157.2      0.0        +7.4      0.0
fast    shift   4810.1     0.0        +7.4      0.0
======  ======  =========  =========  ========  ========

The worst setup path is the partition's own SRAM write from
``u_refill.reads_out[1]`` in each copy, as in the partition's flow. The
three flat misses of round six are out of ``signoff/pending``. Flat, the
spine's ``clk`` and ``ring_clk`` medians lie 46 ps apart (545 and
592 ps), against the 10 ps tolerance that the top's flow holds them to on
global routes. Shift passes flat at both corners, so this is recorded, not
mended.

=========================  ==============  ==============
top figure                 d3d2eb0         b1ee0d1
=========================  ==============  ==============
eco setup, SS              +23.2 ps        +21.9 ps
eco hold                   +8.4 ps         +7.8 ps
ring nets routed round     27              0
pins over the slew limit   6               0
router violations          0               0
=========================  ==============  ==============

Other checks on this build
--------------------------

The scan shift simulation passes at both levels (36 chains, 6,970 shift
cycles). The floorplan checks, early sign-off at both levels, the slack and
router checks (0 violations at both levels) and equivalence of the
partition's routed netlist pass. The partition's whole sign-off on this
layout is recorded in ``signoff-101638e.rst``.
