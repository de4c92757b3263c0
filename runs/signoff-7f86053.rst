Sign-off on the layout of 7f86053
=================================

We ran the sign-off command on the layouts of the clean-clone CI run
(``ci-7f86053.rst``), with the configuration of ``18b73db`` (the refill run
named for power, the top's lockup latches allowed). Neither level is signed
off. Every failure below stands in ``signoff/pending`` with its figure and
cause.

Top
---

The top ran every check but the DRC deck (``--only`` with all other
checks, three cores, 26 minutes). The DRC deck on the merged GDS, with four
copies of the partition, was left out for time, so the run is partial and
could not be recorded in ``runs/signoff.csv``.

=============  ==========  ==============================================
check          result      figure or cause
=============  ==========  ==============================================
design, size   pass        25,219 cells synthesized
placement      pass        die 197,520 um2
structure      pass        lockup latches allowed
crossings      fail, then  the raw resets end on the partitions' pins;
               pass        passed in a rerun with ``dfe7b94``
equiv, rtl     pass
macros, grid   pass
lvs            pass
power, ir      pass        15.85 mW on the refill run, drop 0.49% (3.4 mV)
clocks         pass
sdc,           pass
constrained,
exceptions
slack          fail        setup +45.0 ps, hold +8.1 ps; the partitions'
                           clock pins miss their minimum period by
                           64.3 ps (the partition's SRAM write paths)
electrical     fail        38 pins over the 0.32 ns slew limit, worst
                           0.593 ns behind ``ring_in_data``; 109 ports
                           without a buffer
routing        fail        412 M4 end-of-line keep-out misses beside the
                           mirrored partitions' pin column at x 250.644
bench,         open        workload, capacity and bottom fail on the RTL
gatesim
coverage,      error       need every run to pass
mutants
levels         fail        no recorded run of the partition has judged its
                           GDS
=============  ==========  ==============================================

The power and drop count the top's own cells only. The partitions add no
power here (macro power 0 mW), because a hardened block adds the power of
its own recorded run and the partition has none yet, so the top's 2.0% is
not yet judged with the partitions' current.

The routing misses are a rule that the router's own check does not hold
(it reports no violation), between top wires that end on a partition pin
and the partition's obstruction beside it, only in the MY copies. The slew
misses are the ring's inputs: the ring pins sit at the southwest corner
and the ring crosses ``u_part2`` on the reserved M6 tracks, about 216 um
with no place for a buffer on the way, as the floorplan intends.

Partition
---------

Two whole runs of the partition did not finish. The sign-off process needs
about 18 GB, and its RTL comparison starts Yosys processes of 15 to 28 GB;
both runs were stopped by the kernel's out-of-memory killer, the first at
17:03 while other builds ran, the second at 19:29 while the top's run ran
beside it. Before it stopped, the second (on this layout) passed size,
placement, structure, grid, design and crossings (7 of 7, after the scan
order of ``7f86053`` made every chain end on a ``clk`` flop). A whole run
of the partition alone, without anything else on the machine, is the next
step; it takes about 75 minutes with four cores.

A third run took the timing, electrical and power checks alone (four
cores, about 30 minutes to these results):

=============  ==========  ==============================================
check          result      figure or cause
=============  ==========  ==============================================
power          pass        on the refill run
ir             pass        within 1.0%, fed at the top's drop points
parasitics,    pass
corners
slack          fail        setup -52.7 ps at SS, 1,001 endpoints, on the
                           SRAM write data; -6.7 ps at ``scan_out[1]``;
                           hold -17.2 ps at SS from ``scan_in[0]`` into
                           SI pins in func; hold -57.1 ps in shift on the
                           ring stop's held fields into the core's result
                           registers
electrical     fail        14 ports without a buffer (``deq_credit``,
                           ``enq_data``, ``part_id`` and more)
=============  ==========  ==============================================

The sign-off reads the setup miss 11.6 ps smaller than the flow's own
report (-64.3 ps). The hold misses are new to this layout: the flow's shift
stage repairs hold against the shift constraints, and the func-mode SI
paths and the shift-mode ring paths fall between its two views. The IR
check passed, fed at the top's drop points onto the M6 pins. The clocks and
constraint checks had not ended after 36 minutes, and the run was stopped
for the landing, so they have no result on this layout.

An earlier partial run on the layout of ``725644a``, while the RTL and the
bench in the checkout were changing, passed LVS (7 of 7), macros, equiv,
grid and placement, and showed the problems that the later commits fixed:
a scan chain ending on a ``ring_clk`` flop (a crossing at ``scan_out``), the
lockup latch not allowed, the ring stop's schemes not listed, and the
bench comparing ``scan_out`` on the routed netlist.
