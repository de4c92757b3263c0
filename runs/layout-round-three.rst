Layout round three
==================

This round made the top route clean, gave the SRAMs their early clock, added
the shift and eco stages, and brought the clock and flat timing reports.
The closing build ran at 17:45 from commit ``4e42183`` with the working
tree's partition RTL, in which four files (``gpifo_enq``, ``gpifo_part``,
``gpifo_refill``, ``gpifo_split``) still held uncommitted edits. Synthesis
gave 95,977 cells and 13,560 registers. Both levels ran with four threads.

Top router violations
---------------------

The two M4 Metal Spacing markers sat at (250.56, 96.89) and
(250.56, 312.89), at the pin ``ring_out_data[20]`` of the mirrored
``u_part3`` and ``u_part1``. The abstract's bloated M4 obstruction wrapped
the whole pin column (x 215.916 to 216 over y 71.28 to 136.008) and was cut
back to 24 nm below the pin. It came from the partition's own
``ring_out_valid`` wire one track down, which really ends 0.18 um from the
pin. A bloated shape is wide, and the LEF asks 72 nm between wide and
minimum metal. In the MY copies the router reached this pin from below on
M3 and dropped a VIA34 inside the pin, whose pad lay 24 nm from the
obstruction::

   violation type: Metal Spacing
       srcs: net:net590 inst:u_part3
       bbox = (250.5600, 96.8880) - (250.6440, 96.9120) on Layer M4

The eco stage alone could not clear them. Three rounds of taking up the
nets and their neighbours brought the same via back each time, because the
abstract was unchanged. The fix is in the abstract. Within
``pin_edge_depth`` (0.5 um) of the pins, the pin layer is now obstructed by
the partition's own wires and vias, shape by shape, and by bloated shapes
only beyond. The router then reached the pin on M4 from the spine. Two
routes of the same top database on four threads gave the same DEF, both
with 0 violations.

Clock trees
-----------

Each SRAM clock pin now has a BUFx12f of its own, fed from the tree net
whose timed arrival comes nearest 50 ps ahead of the flops' median. Before,
up to three 25 fF macro pins hung straight on level-6 nets, which made
those nets and the flops beneath them late. On the placement of the earlier
RTL (``725644a``), routed at SS:

=============================  =========  ========
figure                         before     after
=============================  =========  ========
flops' median arrival (ps)     295.7      303.5
flops' spread (ps)             80.3       46.5
SRAM lead on flops (ps)        -5.3       55.3
setup WNS (ps)                 +8.9       +19.7
hold WNS (ps)                  +5.0       +5.4
=============================  =========  ========

At the top the tree builder left the partition clock pins 15 to 29 ps
earlier than the spine's median less the view's clock tree path (266.4 ps),
and a BUFx3 or BUFx8 in front of each brought them within 10 ps. Both trees
are built with ``-max_skew 20``.

Closing build
-------------

The clock report on the closing build, late arrivals at SS with derates,
"ahead" being the lead of the SRAMs on their flops and of a partition on the
spine:

==========  ========  ======  ======  ======  =====
scope       group     median  max     skew    ahead
==========  ========  ======  ======  ======  =====
partition   flops     268.4   298.2   50.4    --
partition   SRAM      212.4   218.8   17.0    56.0
top         spine     502.5   508.1   15.5    --
flat        spine     502.5   508.1   15.5    --
flat        u_part0   499.8   529.7   50.5    2.7
flat        u_part1   495.9   525.8   50.4    6.6
flat        u_part2   506.6   536.5   50.4    -4.1
flat        u_part3   507.9   537.7   50.4    -5.4
flat        all clk   505.3   537.7   62.4    --
==========  ========  ======  ======  ======  =====

Each level timed alone, one corner a session, from the routed SPEF:

===========  ==========  ==========  ==========  ==========
level        setup SS    hold SS     setup FF    hold FF
===========  ==========  ==========  ==========  ==========
partition    -65.6       +6.4        +49.9       +0.4
top          -166.0      +23.0       +43.8       +10.0
===========  ==========  ==========  ==========  ==========

Flat timing (``make flat_timing``), in ps:

======  ======  =========  =========  ========  ========
corner  mode    setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  ========
SS      func    -207.8     -28,066.7  +13.5     0
SS      shift   +4837.8    0          -13.4     -241.7
FF      func    +32.1      0          -1.8      -4.3
FF      shift   +4893.0    0          -11.0     -299.1
======  ======  =========  =========  ========  ========

Both levels routed with 0 router violations, and the eco stage found none
to mend. Stage times of the partition were 61 s for placement, 140 s for
the clock tree, 11 s for shift hold, 304 s for routing and 19 s for the eco
stage, 12 minutes in all with the views, the picture and the GDS. The top
took 2.2 minutes. The clock report took 29 s and flat timing 72 s.

What fails
----------

- Every worst setup path, at both levels and flat, runs from a ``scan_in``
  port into a ``ring_clk`` flop. Since the chains start in the smallest
  domain, ``scan_in`` (616 ps of input delay on the core clock's mean
  arrival) meets the 833 ps bound of the core to ring crossing, which no
  layout can meet. The chain order or that bound must change.
- SRAM write paths (``wd_in`` from ``u_refill``) miss setup
  by up to 14.8 ps at SS in the partition. A trial on the same placement
  with the SRAMs 2.8 ps ahead instead of 56 missed by 12.9 ps, so the early
  clock is not what costs them. Reads have 112 ps to spare, and hold into
  the macros is met by 13.0 ps at FF.
- Flat shift hold misses by up to 13.4 ps on ring to core crossings at the
  top (``u_ring_stop.field_addr`` into ``u_regs.high_latch``). The shift
  stage repairs them at placement, and routing leaves this much. A 40 ps
  margin there added 6,294 buffers and made it no better.
- Flat func hold misses by 1.8 ps at FF on ``enq1_data`` into
  ``g_link[1].u_input``, where the mean clock arrival that port budgets
  count from takes in the partitions' registers.
- ``make ci``, the early sign-off and sign-off were not run on this build.
  The partition's equivalence check was not run on the working-tree RTL.
