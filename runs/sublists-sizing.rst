Sizing synthesis of the partition
=================================

We synthesized ``gpifo_part`` flat at the SS corner with the project's
synthesis script and the functional constraints, at four values of
``SUBLISTS``, from the committed RTL at 4951b59 (a clean export, three threads
each). The counts include the reset synchronizers and the ring stop, and the
area includes the eight SRAM macros (11,236 um2).

========  =======  =========  ==========  ==========================
SUBLISTS  cells    registers  area (um2)  estimated worst slack (ps)
========  =======  =========  ==========  ==========================
32        93,303   13,481     24,080      -220
64        102,376  14,729     --          -250
96        117,462  15,977     --          -289
160       139,484  18,473     29,940      -670
========  =======  =========  ==========  ==========================

The pivot array grows by about 290 cells a sublist, and the rest of the
partition is about 84,000 cells. Every value in the accepted range of 32 to
176 is above the planned 76,000 cells, so 32 comes nearest, and it also keeps
the level within the 110,000 synthesized cells that sign-off fits on this
machine. We set ``SUBLISTS`` to 32 (commit "Set SUBLISTS to 32 from the first
synthesis counts"). Capacity is then 1,024 entries a port.

The fixed part is about 1.1 times the plan's whole-partition estimate. At 160
sublists the pivot array alone took 58,500 cells against 18,000 planned, the
split engine 21,200 against 9,000 and the refill path 20,800 against 12,000.
Area reduction in these units is open work, and it could let ``SUBLISTS``
rise again before RTL freeze.

The estimated slack is by ideal clocks and fan-out wires. The worst path at 32
runs from the insert queue's held operation kind into the refill path's word
register. At 160 it runs from the split engine's pivot into the pivot array's
fill counts.
