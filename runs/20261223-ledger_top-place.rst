ledger_top placement and global route, 23 December 2026
========================================================

1 Runs
------

The top was placed on abstracts written from the partitions' placed
databases of the same runs (lane run 2 or 3, DR run 3 or 5). Every timing
figure is at SS with 5% OCV, 30 ps of setup uncertainty and an ideal clock,
on wires estimated from the placement. The runs are listed below; the
commits are those of runs/runs.csv.

=====  ========  ========  ========  =========  ==============================================
Run    WNS (ps)  TNS (ps)  Hold      Overflow   Change
=====  ========  ========  ========  =========  ==============================================
1      -129.5    -950.4    not run   not run    previous stitch and scan ports
2      +45.3     0         +2.4      43,983     stitch in rows, scan ports at the chain ends
3      +142.9    0         +2.2      42,860     setup repair before detailed placement
=====  ========  ========  ========  =========  ==============================================

Run 3 holds 4,133 cells of the top's own and 6,143 taps, with 0.7% SLVT
cells. Its four chains hold 205 flops each.

2 Scan outputs
--------------

Every path that missed in run 1 ended at a scan output, the worst at the DR's
first chain:

::

     1   33.51  350.16  471.90  471.90 ^ u_dispatch/scan_out[0] (dispatch_reorder)
     1    1.29   27.81   86.84  560.44 ^ wire1891/Y (BUFx2_ASAP7_75t_R)
     1   18.54   31.82   25.16  585.65 ^ rebuffer227/Y (BUFx6f_ASAP7_75t_SL)
                 84.87   25.87  611.53 ^ scan_out[16] (out)
                               -129.53   slack (VIOLATED)

Two causes added up. Inside the DR the chain ended at the far end of its
band, so the abstract's arc from the clock to scan_out[0] took 472 ps with
a slew of 350 ps. At the top the port stood 90 um east of the DR's scan pins,
and its repair buffers landed in a distant channel. The lanes' scan outputs
broke the 320 ps slew limit at their pins for the same first cause.

Each partition chain now ends at the flop nearest its scan_out pin (see the
DR's placement record of the same day), and the DR's chain ports 16 to 19
stand on the north edge straight above its scan pins (x = 22.43 to
22.76 um). The top's own chains 20 to 23 leave by the south mouth of the
centre channel (x = 224.32 to 227.68 um) and scan_en enters by its north
mouth (x = 226.00 um), where their repeaters have rows. The floorplan check
now takes scan ports anywhere on the north edge, and on the south edge east
of x = 100 um. In run 3 the scan outputs of the partitions keep 284 to
302 ps.

3 Worst paths
-------------

The worst paths of run 3 are listed below. The top's own chains start and
end 188 to 307 um from their ports, because the top's registers stand in the
spine band.

======  ================================================  ==================================
Slack   Start                                             End
======  ================================================  ==================================
+142.9  u_agent.returned_count[1][0]                      u_agent.returned_count[1][31]
+145.7  u_return1.return_result[42]                       scan_out[20]
+148.6  scan_in[21]                                       u_return1.return_result[65]
+159.2  u_dispatch/dec1_credit                            dec1_credit
+159.7  dec0_event[48]                                    u_dispatch/dec0_event[48]
======  ================================================  ==================================

4 Outlines and coordinates
--------------------------

The outlines are unchanged: lane 166 x 192 um, DR 40 x 396 um and top
400 x 400 um. The partitions stand as listed below after snapping.

==========  ===========  ====================================
Instance    Orientation  Box (um)
==========  ===========  ====================================
u_dispatch  R0           (2.016, 2.112) to (42.016, 398.112)
u_lane0     R0           (54.000, 206.062) to (220.000, 398.062)
u_lane1     MY           (231.944, 206.062) to (397.944, 398.062)
u_lane2     MX           (54.000, 2.112) to (220.000, 194.112)
u_lane3     R180         (231.944, 2.112) to (397.944, 194.112)
==========  ===========  ====================================

The spine band runs from y = 194.112 to 206.062 um (11.95 um) and the centre
channel from x = 220.000 to 231.944 um (11.94 um). Clock and reset enter at
x = 47.00 and 49.02 um on the north edge.

5 Global route
--------------

make congestion-ledger_top routed run 3 globally on the abstracts, with the
route step's layers and adjustments (M2 50%, M3 to M7 15%). It ended with
42,860 tracks of overflow, almost all horizontal, in the spine band:

::

    Total          5054372        344100            6.81%            15 /  7 / 42860
    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 148% near (215.5, 196.1) um.

The top has no horizontal signal layer above a partition, so every wire
that runs east or west crosses the band on M2, M4 or M6. The band's 11.95 um
hold 742 horizontal tracks, about 524 after the adjustments and fewer where
the M6 straps and the rails of its own rows lie. The nets that the guides
carry across the band at each x are listed below.

==========  =====  ====  ====  ====  =====================================
x (um)      Nets   M2    M4    M6    Band section
==========  =====  ====  ====  ====  =====================================
60          469    134   226   131   spine only
130         480    130   262   165   spine only
170         594    251   250   172   lane 0 and 2 ports
216         655    285   280   171   lane 0 and 2 ports
226         418    122   209   133   mouth of the centre channel
240         629    290   235   171   lane 1 and 3 ports
300         146    36    67    44    east of the lane 1 and 3 ports
==========  =====  ====  ====  ====  =====================================

The spine alone is 469 to 480 nets, as the plan's estimate of 460 had it. In
the sections where the lanes' ports meet the pair merges, the grant logic
and the return registers, 115 to 175 local nets come on top. Nine tenths of
the overflow lies in the band, from x = 40 to 280 um, and it peaks at
x = 200 to 220 um, next to the centre channel.

A diagnostic route of run 2 with no adjustment on any layer (every track
free, a script outside the repository) still left 2,145 tracks of overflow
and 156% of what detailed routing can fill near (216.6, 200.6) um. The
adjustments are therefore not the cause: the band cannot carry the spine
and the lanes' port traffic within 12 um on three horizontal layers. Top
placement settings cannot mend this. It needs a decision on the floorplan
or the interfaces, for example fewer wires across the band (a narrower
return path), a horizontal signal layer for the top over the partitions, or
a wider band, which the specification's 12 um channel limit does not
allow.

6 Not run
---------

Hold was read with an ideal clock only, and no clock tree, detailed route or
sign-off was run on these databases. The partition abstracts are placed
views, without their clock trees. The placement picture is
runs/pictures/20261223-ledger_top-place.png, drawn by make flow-pictures.
