CI run on 7f86053
=================

We ran ``make ci`` in a clean clone of commit ``7f86053`` with an empty
build folder, eight threads (the layout takes four), as the CI machine
does. It is the first run in which every layout came from committed files
only: partition RTL ``d5d047a`` with the three ordering fixes, scan chains
that start and end on ``clk`` flops, the shift and eco stages, and the SRAM
clock taps. It took 21 min 40 s and ended with 14 steps passed and 3
failed. The locked limits were not beside the clone, so the lock step read
N/A; in the checkout it passes.

.. image:: ci-7f86053-partition.png
   :width: 360

.. image:: ci-7f86053-top.png
   :width: 360

Results
-------

=====================  ===============  ==============
figure                 ``gpifo_part``   ``gpifo_top``
=====================  ===============  ==============
synthesized cells      95,977           25,223
registers              13,560           6,907
synthesis estimate     +8 ps            -2 ps
placed utilization     60.8%            --
SLVT share             19.3%            --
setup WNS at SS (eco)  -64.3 ps         +39.1 ps
setup TNS at SS        -28.2 ns         0
hold WNS (eco)         +5.1 ps          +9.9 ps
router violations      0                0
route stage            211 s            42 s
=====================  ===============  ==============

Flat timing of both levels with each partition's SPEF under its instance
path, after the fix below:

=======  =====  =========  =========  ========  ========
corner   mode   setup WNS  setup TNS  hold WNS  hold TNS
=======  =====  =========  =========  ========  ========
slow     func   -64.3      -112.7 ns  +16.2     0
slow     shift  +4785.9    0          +16.2     0
fast     func   +179.9     0          -8.6      -117.6
fast     shift  +4846.5    0          -23.8     -296.0
=======  =====  =========  =========  ========  ========

The CI run itself read -152.4 ps at slow func, on paths from ``scan_en``
into the partitions' flops. The layout's SDC leaves ``scan_en`` free so
that shift paths get hold repair, and the flat script now holds it low in
func as the sign-off modes do (``18b73db``).

Scan chains
-----------

The chain trace stopped on chain 7 of the partition after 896 flops: the
repair had resized the second lockup latch to ``DLLx2``, and the trace
only took the master it had placed. With the trace taking any drive
strength (``caa980b``), both levels pass the shift simulation on the same
layouts: eight chains of 1,693 to 1,694 flops in the partition, with the
100 ``ring_clk`` flops in the middle of chain 7 between two lockup latches,
and four chains of 1,724 to 1,725 at the top, each length and parity as
traced.

What failed, and why
--------------------

- ``slack_part``: the worst paths are the SRAM write data into
  ``wd_in``. They start in the split engine's pending state, run through
  the bank's write mux and end with a driver whose slew reaches 163 ps on
  the long wire to the macros' edge pins. The SRAM clock pins are tapped
  about 108 ps ahead of the launching flops there, which the read paths
  need and the write paths pay for. Listed in ``signoff/pending``.
- ``scan_shift``: the resized lockup latch, fixed as above.
- ``flat_timing``: ``scan_en`` in func, fixed as above. The remaining misses
  (the same SRAM write paths, hold into the top's enqueue input registers at
  FF, and the ring stop's acknowledge into its synchronizer in shift at FF)
  are listed in ``signoff/pending``.

Not checked by this run: the whole sign-off, which runs separately (see
``signoff-7f86053.rst``).

The global router's incremental passes during repair warned of overflow
(GRT-1276: 944 gcell-edge tracks in the partition, 64 at the top). We did
not read a congestion map after the last global route, so the runs table
gives no overflow figure for this run; detailed routing ended with no
violation at either level.
