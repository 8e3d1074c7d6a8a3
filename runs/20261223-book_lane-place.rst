book_lane placement, 23 December 2026
======================================

1 Runs
------

The lane was placed again from its unchanged netlist after two flow changes:
the scan chains are stitched in rows, out from their ports and back, and
setup is repaired before detailed placement. Every figure is at SS with 5%
OCV, 30 ps of setup uncertainty and an ideal clock, on wires estimated from
the placement. The runs are listed below; the commits are those of
runs/runs.csv.

=====  ========  ========  ========  ========  ===========================================
Run    WNS (ps)  TNS (ps)  Hold      Area      Change
=====  ========  ========  ========  ========  ===========================================
1      -9.9      -104.9    not run   17,480    previous stitch
2      +6.4      0         +20.3     17,474    scan chains stitched in rows, out and back
3      +25.1     0         +20.2     17,460    setup repair before detailed placement
=====  ========  ========  ========  ========  ===========================================

Run 3 holds 31,930 cells and 3,176 taps, 56.1% of the 31,098 um2 core, with
4.8% SLVT cells. Its four chains hold 1,619 to 1,620 flops each.

2 Causes and fixes
------------------

Run 1 missed on a response output:

::

    Startpoint: u_output.response_data[175]$_DFFE_PP_
    Endpoint: rsp1_data[37] (output port clocked by clk)
                                 -9.94   slack (VIOLATED)

The stitch sorted each strip by row and then the whole list again by the
position along the strip, so every chain ran across its band in x and each
flop drove a scan wire of up to the height of its band (about 48 um) besides
its logic. The fix and its effect on the DR are given in the DR's placement
record of the same day. In the lane the chains now start 53 to 88 um from scan_in and end 57
to 100 um from scan_out, because the north edge that carries the scan ports
is taken by the macros, and worst slack went to +6.4 ps.

The setup repair of run 3 resized 3,996 cells, removed 734 buffers and added
621 before legalisation. The worst paths are now the response outputs, with
844 ps of output budget, and the grant input, with 754 ps of input budget:

======  ==========================================  ==========================
Slack   Start                                       End
======  ==========================================  ==========================
+25.1   u_output.response_data[167]                 rsp1_data[29]
+33.3   rsp1_grant                                  u_output.reserved[1][1]
+47.1   u_update.update_from_this                   u_update.write_this[143]
======  ==========================================  ==========================

The update loop (W through the forwarding mux, compares and shift) keeps
47 ps. The request inputs keep 267 ps and the credit outputs 276 ps.

3 Global route
--------------

make congestion-book_lane routed run 3 globally with the route step's layers
and adjustments (M2 50%, M3 to M6 15%). It ended with 17 tracks of overflow:

::

    Total          2988610        858290           28.72%             3 /  2 / 17
    [INFO GRT-9011] Tightest area (119.7, 143.6) (122.0, 145.9) um: 116% of what detailed routing can fill; 3.0% of the die is above 100%.

The overflow lies under the south edge of the back-to-back macro pair, where
the update datapath meets the pins of the pair and of the columns. Run 2
routed the same way with 15 tracks. Both are small enough for the detailed
router to absorb, which the route step will show.

4 Not run
---------

Hold was read with an ideal clock only, and no clock tree, detailed route or
sign-off was run on these databases. The placement picture is
runs/pictures/20261223-book_lane-place.png, drawn by make flow-pictures.
