==========================================
Power baseline of release 1.0 at full rate
==========================================

The release 1.0 layouts (commit 06afcde, the clean-3 build) were measured again
with the full-rate power runs of section 11 of the specification, by
``signoff run signoff/NAME.toml --only power,ir`` in a checkout of 06afcde with the
``[power]`` sections of commit 1078c87 added, each level with its own output folder.
The smoke figures are those of the release 1.0 sign-off reports. Figures are in mW.
Macro power includes the specification's fixed 3 mW per ``fakeram7_64x256`` and
2 mW per other macro. The kit's SRAM views are typical only, so every figure here
is an estimate.

1 Breakdown
===========

The breakdown of each partition on both workloads is listed below.

================  =========  =====  =====  ==========  =============  =====  =======  ====
Level             Workload   Total  Clock  Sequential  Combinational  Macro  Leakage  IR %
================  =========  =====  =====  ==========  =============  =====  =======  ====
book_lane         smoke      52.45  1.38   3.28        1.72           46.06  1.05     0.74
book_lane         full rate  54.35  1.63   3.87        2.63           46.21  1.05     0.74
dispatch_reorder  smoke      73.80  2.68   6.64        1.13           63.35  1.30     0.73
dispatch_reorder  full rate  76.58  2.84   6.82        3.26           63.66  1.30     0.73
================  =========  =====  =====  ==========  =============  =====  =======  ====

The lane's macro power at full rate is 24.0 mW fixed and 22.2 mW of clock pins,
which the kit's views charge on every edge whatever the enables are, about
2.78 mW per ``fakeram7_64x256``. The DR's is 20.0 mW fixed and 43.7 mW of clock
pins. Sequential power is about 7% of each partition. Of the DR's 6.8 mW, the
allocator's 1,073 registers take 1.27 mW, the rebalancer's 754 take 0.90 mW and
the two streams' entry FIFOs, pipelines and ROB state take 4.35 mW.

2 Top
=====

The top's figure is its own logic on the workload window, with each partition
instance counted at its own level's figure. With the smoke figures of the
partitions, sign-off gave 288.65 mW (IR drop 1.27%). The top's own logic takes
5.07 mW on the window, so on the full-rate figures the top's figure is
5.07 + 4 x 54.35 + 76.58 = 299.05 mW. That sum was formed by hand from the three
reports, since sign-off reads a partition's figure from that partition's whole
sign-off report, and the full-rate partition runs were partial.

3 Targets
=========

Release 1.1 must bring the lane at least 15% and the top at least 10% below these
full-rate figures, which is 46.20 mW for the lane and 269.15 mW for the top. No
target is set for the DR.
