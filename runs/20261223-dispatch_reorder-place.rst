dispatch_reorder placement, 23 December 2026
=============================================

1 Runs
------

The DR was placed from its netlist after the RTL change that added the
two-slot launch queue (30,883 cells, 6,818 registers, 7,051 um2 with macros).
Every figure below is at SS with 5% OCV, 30 ps of setup uncertainty and an
ideal clock, on wires estimated from the placement. The runs are listed
below; the commits are those of runs/runs.csv.

=====  ===========  =========  ========  =======  ==========================================
Run    WNS (ps)     TNS (ps)   Hold      Area     Change
=====  ===========  =========  ========  =======  ==========================================
1      -52.3        -270.4     not run   8,282    previous netlist, before the RTL change
2      -54.2        -232.2     not run   8,059    new netlist, old scan stitch
3      +58.4        0          +1.1      8,015    scan chains stitched in rows, out and back
4      -114.6       -402.7     +1.0      8,011    two-corner settings of the route step
5      +58.0        0          +1.0      8,042    setup repair before detailed placement
=====  ===========  =========  ========  =======  ==========================================

Run 5 holds 34,929 cells and 3,647 taps, 54.0% of the 14,880 um2 core, with
3.9% SLVT cells. Its four chains hold 1,704 to 1,705 flops each.

2 Stale database
----------------

The first attempt at run 2 placed 7,104 flops, the count of the old netlist.
The flow is told that its copy of the netlist is up to date, so it kept a
1_synth.odb read before the RTL change. That file is now removed before every
placement (commit 7824994).

3 Scan stitch order
-------------------

Run 2 missed on the rebalancer's vote counters. The placement of the cone was
compact (start and end 15 um apart), but the start flop drove 11.4 fF:

::

     2   11.4  183.7  151.3  151.3 ^ u_rebalancer.candidate_stream[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    ...
                             -54.2   slack (VIOLATED)

Its QN also fed the SI pin of u_rebalancer.book[266] at y = 182 um, 59 um from
the flop at y = 123 um. The stitch sorted each strip by row and then sorted
the whole list again by the position along the strip, so the second sort
undid the first and each chain ran across its quarter of the die in x, with
hops of tens of um between neighbours. Every flop carried such a wire.

The chains are now cut along the edge of the scan ports into four groups,
and each chain runs away from that edge through one half of its group and
back through the other in 5 um strips. It starts at the flop nearest its
scan_in pin and ends at the flop nearest its scan_out pin, because scan_out
leaves by a single buffer. In run 3 the ends lie 16 to 32 um from the pins,
where a repeater of run 2 still drove scan_out[0] over 204 um. Worst slack
went from -54.2 to +58.4 ps.

4 Setup repair at placement
---------------------------

The route step's settings, with corners WC and BC, were then included in the
DR's configuration, and run 4 missed by 115 ps on the rebalancer's state
register, whose cone was spread from y = 96 to 208 um on x1 drivers:

::

     7   15.5  173.9  109.4  109.4 ^ u_rebalancer.state[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
     5   14.7  165.2  131.7  241.1 v rebuffer2216/Y (INVx1_ASAP7_75t_L)
     2   12.7  201.6  129.6  860.4 ^ _49256_/Y (OA331x1_ASAP7_75t_R)
     3   12.9  174.8  142.3 1002.7 v _49257_/Y (INVx1_ASAP7_75t_R)
                            -114.6   slack (VIOLATED)

The placement stages repair only slew and capacitance. Setup is now repaired
after them and before legalisation (place_repair.tcl, commit 9b339ed). The
repair resized 6,028 cells (793 up, 322 down, 4,913 to another threshold
voltage, mostly to RVT) and reached +51.4 ps, and detailed placement then
gave +58.0 ps. It also inserted 72 buffers for ideal-clock hold misses of up
to 17 ps at the reorder macros' data inputs, which the tree repair judges
again.

The worst paths of run 5 are listed below.

======  =================================================  =============================================
Slack   Start                                              End
======  =================================================  =============================================
+58.0   g_stream[0].u_dispatch.launched                    u_rebalancer.count[16]
+65.9   u_config.pending_register[14]                      u_config.done_data[15]
+72.5   u_config.pending_register[14]                      u_config.done_data[23]
======  =================================================  =============================================

The port groups keep the margins below in run 3. The entry registers and
decoder credit flops stand at the west edge, and the 665 ps decoder budgets
keep more than 150 ps.

==========================  ==========
Group                       Slack (ps)
==========================  ==========
dec inputs                  +169.7
dec credits                 +155.9
rtn inputs                  +74.7
fwd outputs                 +260.9
ret outputs                 +314.9
scan_out                    +298.6
==========================  ==========

5 Global route
--------------

make congestion-dispatch_reorder routed run 5 globally with the route step's
layers and adjustments (M2 50%, M3 to M6 15%, from the working copy of
route.tcl at the time). It ended with no overflow:

::

    Total          1759357        515423           29.30%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (25.1, 126.5) (27.4, 128.8) um: 115% of what detailed routing can fill; 7.7% of the die is above 100%.

The tightest gcells lie in the 4 um in front of the macro column, where the
macros' pins meet the logic. Run 3 routed the same way with no overflow.

6 Not run
---------

Hold was read with an ideal clock only, and no clock tree, detailed route or
sign-off was run on these databases. The placement picture is
runs/pictures/20261223-dispatch_reorder-place.png, drawn by make
flow-pictures.
