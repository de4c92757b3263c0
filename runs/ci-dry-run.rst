CI dry run from a clean clone
=============================

``make ci`` ran from a fresh clone of 29b21aa with four threads. Six of twelve
steps passed: lock, the partition's placement, floorplan check and early
sign-off, the partition's equivalence, and the top's early sign-off.

* Both bench steps failed on the runs that the RTL misses at 32 sublists
  (workload, capacity, bottom, split), and on runs whose fills still assumed
  160 sublists. The bench then took its fills from ``SUBLISTS``.
* The partition placed at -10.7 ps (hold +5.7 ps), which the slack check
  failed because no pending row listed it.
* The top's picture target pulled in the route stage, whose global route
  failed with congestion: the partition abstract's bloated M6 obstructions
  touched 1,079 of 1,080 reserved tracks. The abstract now obstructs the
  partition's own M6 tracks one by one (9a3b1d9).
* The top ran the partition's floorplan check, which has no top settings. CI
  now runs the top's own check.
* Hold at placement is read with ideal clocks. CI now checks slack and router
  violations on the routed stage of each level.

After the abstract fix the clone routed both levels (9a3b1d9):

==========  ==========  =========  ===================
level       setup (ps)  hold (ps)  router violations
==========  ==========  =========  ===================
gpifo_part  -64.2       +5.1       0
gpifo_top   +4.5        +10.1      0
==========  ==========  =========  ===================

The whole ``make ci`` has not been rerun with these changes, and its run time
through routing is not yet measured (partition route about 5 minutes and top
about 1 minute on four threads, on top of about 16 minutes to placement).
