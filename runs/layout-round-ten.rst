Layout round ten: the repaired RTL
==================================

This round builds both levels for the RTL of ``00b2b1a``, which carries the
repairs made after round nine: the split engine's bounded settle
(``10ddc00``), the earlier refill and the append rule against dequeue bubbles
(``31cff0e``), the ring stop's synchronized view of ``rst_n`` (``967b186``),
the front's write-time check during a refill (``6e63ab5``), the top's
throttle for a slow partition (``510d030``) and the write data select of the
sublist control (``00b2b1a``). The flow is that of round nine, and all figures
come from one build of the committed files at eight threads (the router takes
four).

.. image:: round-ten-partition.png
   :width: 360

.. image:: round-ten-top.png
   :width: 360

The first build, of the RTL before ``00b2b1a``
-----------------------------------------------

The partition routed with 0 violations, but setup at SS missed after the eco
stage on 65 endpoints, all into the macros:

::

  route: 276 ends miss setup (851 before), the worst slack is -94.275
  eco:    65 ends miss setup (194 before), the worst slack is -81.956

  -82.0  u_split.front[0]        -> g_bank[3].g_half[1] u_macro/wd_in[72]
  -64.0  u_refill.reads_out[1]   -> g_bank[1].g_half[1] u_macro
  -51.3  u_split.write_macro[0]  -> g_bank[1].g_half[0] u_macro

Of the failing endpoints 44 were ``wd_in`` pins and one an address pin, and
the rest the forwarding register ``last_data`` beside the macros. The paths
ran from the split engine's state and the refill's read count through the
insert issue, the split write grant and its one-hot select into the write
data mux, about 750 ps of logic and wire against a capture edge 50 ps early.
Reads out of the macros kept 86 ps or more, so the early macro clock was not
the cause. Round nine had the same path at +8.4 ps.

A split write that wins a macro is always the first valid one for that macro,
and none wins a macro that writes back, so ``00b2b1a`` chooses the write data
from the registered write valids and macros alone. The macros are written
exactly as before, and the bench logs are the same. The grant chain still
drives the write enables and the addresses.

Partition
---------

=========================  ==============  ==============  ==============
partition figure           round nine      first build     round ten
=========================  ==============  ==============  ==============
RTL                        e3635a4         ca4533e         00b2b1a
synthesized cells          103,014         102,382         103,653
synthesized registers      13,898          13,967          13,967
placement slack, SS        +34.5 ps        +39.4 ps        +50.5 ps
clock stage slack, SS      --              +0.7 ps         +2.4 ps
routed slack, SS           +10.9 ps        -94.4 ps        +0.5 ps
eco setup, SS              +1.9 ps         -82.0 ps        +3.8 ps
eco hold                   +6.3 ps         +11.3 ps        +7.8 ps
router violations          0               0               0
placed utilization         63.0%           --              63.4%
SLVT share                 23.7%           --              27.4%
scan chains                8 of 1,736      --              8 of 1,744-5
=========================  ==============  ==============  ==============

The stages took 68 s to place, 290 s for the clock tree, 482 s to route and
105 s for the eco stage. The outline is unchanged (216.0 by 207.36 um).

The floorplan check fails on utilization alone: 63.4% against 61 +- 2%. The
repairs add 639 cells over round nine, and the placed design grows with them.
Every other item passes, the wire items on the routed DEF of the eco stage
among them (no signal wire above M6, none of 65,236 M6 wires off the free
tracks). The miss is listed in ``signoff/pending``.

Top
---

=========================  ==============  ==============
top figure                 round nine      round ten
=========================  ==============  ==============
synthesized cells          25,003          25,350
synthesized registers      6,955           7,020
eco setup, SS              +23.2 ps        +14.5 ps
eco hold                   +5.2 ps         +9.0 ps
router violations          0               0
=========================  ==============  ==============

The top's new registers are the slow-partition throttle (a score, a gap
counter, a turn and its age for each port). The stages took 69 s for the
clock tree, 33 s to route and 7 s for the eco stage.
