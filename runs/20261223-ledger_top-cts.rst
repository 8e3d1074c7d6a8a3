ledger_top clock tree and global route, 23 December 2026
========================================================

1 Runs
------

The top was taken from its placed database of 23:19 onto the partitions'
routed views: LEF abstracts and Liberty at SS and FF from the lane's run 3
and the DR's runs 1 and 2. The clock enters on the north edge at the west
channel (x 47 um). Four BUFx16f repeaters, 70 um apart, carry it down the
channel to the centre of the spine band (y 200 um), and the band tree is
built below the last of them, over 820 top registers and the five partition
clock pins. The runs are listed below. Slack is the flow's after the tree,
on placement estimates, at SS for setup and at SS and FF for hold.

=====  ========  ========  =========  ========  ========================================
Run    WNS (ps)  Hold      Overflow   Commit    Change
=====  ========  ========  =========  ========  ========================================
1      +45.4     -14.5     not run    21bce2d   trunk and band tree
2      +45.7     -14.6     not run    21bce2d   partition pins balanced on their views
3      +39.4     -15.9     not run    none      DR aimed a stage early, taken back
4      +34.5     +1.7      44,099     21bce2d   DR views with 30 ps of hold margin
=====  ========  ========  =========  ========  ========================================

2 Partition balance
-------------------

A partition's registers should arrive with the top's, so its pin is due one
insertion delay ahead of the top registers' mean. In run 1 the tree builder
balanced the pins on the views' clock tree paths, which left them as below
(flat mean of the partition, pin arrival plus its own mean insertion, less
the top's mean):

==========  ============  ============
Partition   SS            FF
==========  ============  ============
u_dispatch  +2.9 ps       +9.0 ps
u_lane0/2   -31.5 ps      -15.2 ps
u_lane1/3   -18.1 ps      -2.6 ps
==========  ============  ============

Run 2 puts a BUFx4f in front of every pin more than half a stage early and
moves a late one up a stage. Lanes 0 and 2 came to -14 ps at SS and -5 ps
at FF, lanes 1 and 3 to -1 and +7 ps.

The hold miss of runs 1 and 2 was on the decoder inputs of the DR, which
come straight from the top's ports (see the DR's routing record of this
day). Run 3 moved the DR's pin up a stage, which gained only 3 ps at FF,
and was taken back. Run 4, on the DR's views with 30 ps of hold margin,
met hold at +1.7 ps and setup at +34.5 ps.

3 Global route
--------------

Run 4 failed global routing:

::

    [WARNING GRT-1285] 676 nets must cross the edge of the area from (0.0, 0.0)
    to (218.9, 400.0) um, but at these settings the router counts 609 tracks
    across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow is 23,601 on M2, 7,483 on M4 and 12,938 on M6, all horizontal,
in the spine band. Above a partition the top has only M7, so every wire
from the west lanes to the east ones crosses the centre channel inside the
12 um band, which has 744 horizontal tracks on M2, M4 and M6 before any is
held back. The nets across x = 218.9 um were counted by what they join:

======  =======================================================
Nets    Join
======  =======================================================
483     top cells only
185     response pins of u_lane1 and u_lane3 (rsp0_data, rsp1_data)
======  =======================================================

The plan counts about 460 wires in any cut of the band: the forward
broadcast (2 x 84), the merged responses of lanes 1 and 3 (2 x 138), and
credits and grants. The 483 crossings between top cells match that. The
185 response bits of lanes 1 and 3 that cross unmerged are the excess, so
part of that pair's merge logic was placed west of the centre channel.
Layer adjustments cannot bring 676 nets through 609 tracks, and with none
held back the band would be 91% full. The fix is in the top's placement:
the lane 1 and 3 merge cells and their return path east of the centre
channel. Detailed routing, GDS and sign-off of the top were not run.
