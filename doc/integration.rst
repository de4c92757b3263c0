Gironde-PIFO integration notes
==============================

``gpifo_top`` is one hard block that schedules four egress ports. It contains
four instances of the hardened partition ``gpifo_part`` in mirrored pairs about
a central spine, which holds the top's own logic. The block runs on ``clk`` at
833 ps and on the asynchronous ring clock ``ring_clk`` at 5 ns, in ASAP7 at SS,
0.63 V, 100 C. Its pins, handshakes, registers and resets are specified in
"Gironde-PIFO interface", and its floorplan and budgets in "Gironde-PIFO
specification". These notes cover what chip integration receives and how the
block is hooked up.

Deliverables
------------

``make`` builds every level, the partition first, under ``build/`` (or the
folder given as ``BUILD``). ``make LEVEL=gpifo_part level`` and
``make LEVEL=gpifo_top level`` build one level. A level runs through the
stages floorplan, power, place, clock, shift, route and eco, and the eco stage
gives the final files of the level. ``make signoff`` builds both levels to
GDS, runs the scan shift check, flat timing and the clock report, and then the
sign-off command on each level in turn. The tools that run each step are
listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - deliverable
     - file
     - target
   * - partition abstract
     - ``build/gpifo_part/views/gpifo_part.lef``
     - ``make LEVEL=gpifo_part abstract``
   * - partition timing views
     - ``build/gpifo_part/views/gpifo_part_slow.lib``, ``_typical.lib`` and
       ``_fast.lib``
     - ``make LEVEL=gpifo_part abstract``
   * - partition parasitics by corner
     - ``build/gpifo_part/views/gpifo_part_slow.spef``, ``_typical.spef`` and
       ``_fast.spef``
     - written with the timing views, which read the eco stage
   * - partition budgets
     - ``constraints/gpifo_part.func.sdc`` and ``constraints/gpifo_part.shift.sdc``
     - in the repository
   * - SDC of the block by mode
     - ``constraints/gpifo_top.func.sdc`` and ``constraints/gpifo_top.shift.sdc``
     - in the repository
   * - synthesized netlists
     - ``build/gpifo_part/synth.v`` and ``build/gpifo_top/synth.v``
     - ``make LEVEL=LEVEL synth``
   * - layout databases
     - ``build/LEVEL/STAGE.odb`` with ``STAGE.def`` beside it, for each stage
     - ``make LEVEL=LEVEL STAGE``
   * - routed netlist and parasitics
     - ``build/LEVEL/eco.v`` and ``build/LEVEL/eco.spef``
     - ``make LEVEL=LEVEL eco``
   * - partition DEF and GDS
     - ``build/gpifo_part/final.def`` and ``build/gpifo_part/final.gds``
     - ``make LEVEL=gpifo_part final``
   * - assembled top
     - ``build/gpifo_top/final.def`` and ``build/gpifo_top/final.gds``
     - ``make LEVEL=gpifo_top final``
   * - layout picture
     - ``build/LEVEL/LEVEL.png``
     - ``make LEVEL=LEVEL picture``
   * - scan shift, flat timing and clock reports
     - ``build/LEVEL/scan`` and ``build/gpifo_top/reports``
     - ``make scan_shift``, ``make flat_timing`` and ``make clock_report``
   * - sign-off results
     - ``build/signoff/gpifo_part`` and ``build/signoff/gpifo_top``
     - ``make signoff``

A few points about these files:

* The top reads the partition's abstract and timing views from
  ``build/gpifo_part/views``, so the partition must be built first. A new view
  builds the top again.
* The top's GDS takes the partition's own GDS for its four copies of
  ``gpifo_part``, so the partition's ``final`` must be built before the top's.
  The kit has no layout for ``fakeram_256x128``, so that cell stays empty in
  both GDS files.
* The routed netlist ``eco.v`` holds the scan chains and the buffers of the
  layout. The synthesized netlists have neither.
* The route stage also writes ``route.spef``, which the eco stage replaces
  with ``eco.spef`` after its repairs.
* The SDC files source the sign-off installation's helper for clock arrival
  times (``/opt/signoff/sdc.tcl``). A tool that reads them elsewhere needs that
  helper or its own ``at_mean_arrival``.
* The partition outline (216.0 by 207.36 um) is fixed since RTL freeze at
  ``0276078``. The die follows it and is 466.56 by 423.36 um.

Clocks and resets
-----------------

==============  ===================  ============================================================
pin             place                hook-up
==============  ===================  ============================================================
``clk``         north edge, spine    core clock, 833 ps, balanced inside the block
``rst_n``       north edge, spine    core reset, active low, at least 15 ns, shared with the ingress pipes
``ring_clk``    southwest corner     ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``  southwest corner     ring reset, active low, at least 15 ns
``scan_en``     south edge, spine    low in functional operation
==============  ===================  ============================================================

Both resets may assert at any time. Each level releases them through its own
synchronizers, so the chip needs no synchronizer of its own in front of them.
Either reset may be asserted alone, and what each one clears is given in
"Gironde-PIFO interface", Resets. For scan shift both clock pins are driven in
phase at 10 ns, with ``scan_en`` high and both resets held high.

Enqueue credits at start-up
---------------------------

Each ingress pipe keeps four credit counts, one for its lane into each egress
port. We rely on three rules at reset:

* Asserting ``rst_n`` must clear every ingress pipe's credit counts and stop its
  ``enq{i}_valid``. The simplest way is to reset the pipes with the same
  ``rst_n`` as the block.
* After reset a pipe holds no credits. The block returns the eight initial
  credits of every lane, one a cycle on all 16 lanes together,
  ``CREDIT_START_DELAY`` (16) cycles after its own synchronizer releases. The
  first of them reaches the pins 18 to 20 ``clk`` cycles after ``rst_n`` rises.
* Every pipe must be out of reset by then, and it sends only against a credit
  that it holds.

Above 5/8 of capacity a port's lanes keep four of their eight credits owed
(640 entries in the partition at ``SUBLISTS`` = 32), so a pipe's credits and
the lane's entries come to at most four a lane for that port until the
partition drains below it. The owed credits then return one a cycle. A pipe must not count on holding eight
credits a lane at any time other than start-up.

The egress side needs no start-up rule. ``deq{p}_ready`` may be low for any
time, and ``deq{p}_valid`` is low until an entry is held.

Register ring host
------------------

The ring host sits on ``ring_clk`` at the southwest corner and must keep to
these rules, which are given in full in "Gironde-PIFO interface", Ring:

* It keeps one request outstanding, and sends the next only after the response,
  or the returned request, has left ``ring_out``.
* It waits up to 64 ``ring_clk`` cycles for the response.
* A request that comes back unchanged addressed a stop that does not exist
  (stops 5 to 15).
* An error response means that the register does not exist, that a write
  went to a read-only register, or that the addressed stop's core was in reset.
  In the last case the request can be sent again after the reset.
* A request in flight when ``ring_rst_n`` is asserted is lost without a
  response, though a write that its stop has already taken is performed.
* A flit sent while ``ring_rst_n`` is low is dropped, and one sent on the first
  ``ring_clk`` edge after it rises can be dropped too. The host sends its first
  flit on the second edge or later.

Scan ports
----------

The block has 36 scan chains. The top's four chains are its own, and each
partition's eight chains pass straight through the top to the south-edge pins,
with no register on the way.

=================================  ==============================================
``scan_in`` and ``scan_out`` bit   chain
=================================  ==============================================
0 to 3                             chains 0 to 3 of the top
``4 + 8p + c``                     chain ``c`` (0 to 7) of ``u_part{p}`` (0 to 3)
=================================  ==============================================

Bit 12, for example, is chain 0 of ``u_part1``. The RTL ties ``scan_out`` low,
and the layout flow swaps the flops to scan flops and stitches the chains by
location.

Power
-----

The block has one supply pair, VDD and VSS. Its top power grid is an M8 and M9
mesh of 1.6 um straps at an 8.64 um pitch over the whole core, built by
``flow/gpifo_top/power.tcl``. It is fed from a centred array of 16 um bumps at a
34.56 um pitch, as many as fit in each direction (13 by 12 at the trial
outline). A bump is VDD where its column and row numbers add up to an even
number and VSS elsewhere. Within the top's share of the drop, the 78 bumps of a
net carry about 2.6 A, 1.8 W at 0.70 V, as derived in the specification. Chip
integration must feed the block at that array or a denser one.

The static drop limit of 3% a rail is used up inside the block, 2.0% at the top
and 1.0% in each partition, with each SRAM counted at 3 mW or more. The drop
budget therefore starts at the bumps. The top's power stage lists the source points of
its IR run, the M9 straps of the bump's net under each bump, in
``build/gpifo_top/power_sources.tsv``. The top's sign-off configuration takes
them as its sources, two straps under each of the 78 VDD and 78 VSS bumps. The
partition's own IR run is fed at the points where the top's M7 straps drop onto
its M6 supply pins, which ``scripts/power_sources.tcl`` reads from the top's
routed DEF into the partition's sign-off configuration.

Not signed off yet
------------------

Neither level is signed off, so the chip is not. The runs so far are listed
in ``runs/README.rst``, and every open item stands in ``signoff/pending`` with
its figure. In short:

* The partition has been through the sign-off command whole at 744bb08, on
  the layout of round twelve (``runs/signoff-744bb08.rst``). Its verdict is
  FAIL on IR drop alone: 1.22% against 1.0% at one row end beside the SRAM
  channel, where two large clock tree buffers sit together. The 26 other
  checks pass, at +4.9 ps of setup (SS), +6.1 ps of hold (FF), 287.2 ps of
  worst slew, with 99.7% of lines and 98.9% of branches covered and 27 of 30
  mutants caught.
* The top has been through the sign-off command whole at bb0a876, on the
  same RTL and layouts (``runs/signoff-bb0a876-top.rst``). Its verdict is
  OPEN: 27 checks pass, with +31.8 ps of setup (SS), +3.4 ps of hold (FF),
  187.1 ps of worst slew, 0.87% of IR drop and no DRC marker judged on 405
  of 2,021 windows. Its mutant check catches 24 of 30 where 26 are needed,
  since the proof tool runs out of memory, and its levels item fails on the
  partition's FAIL. Both items are listed in ``signoff/pending``.
* The workload run passes its limit at seed 1 (4,350 slots per million
  against 5,000), but over seeds 1 to 32 the mean is 4,928 and 11 seeds are
  above the limit (specification, Rules not met).
* Near capacity the order window is missed on some seeds, and at ``SUBLISTS``
  = 176 a port with the egress stalled does not fill to capacity within the
  bench's limits (specification, Rules not met). The built design has 32
  sublists.
* Flat timing on the current layout passes at SS and FF in func and shift
  (worst setup +0.6 ps at SS, worst hold +2.7 ps at FF). The top aims the
  partitions' clk pins so that their median flops lie within 5 ps of the
  spine's median (542.7 ps at SS), which keeps the flat port budgets counting
  from the spine's registers.
* Both levels route with 0 violations in the router's check. The scan shift
  check passes at both levels on the current layout.
* SRAM timing and power rest on a typical-only view, so every figure through a
  macro is an estimate.
