dispatch_reorder clock tree and routing, 23 December 2026
=========================================================

1 Runs
------

The DR was taken from its placed database of 23:10 through the clock tree,
routing, GDS and views with the lane's hooks: a register tree with a 25 ps
skew bound, its 16 SRAM clock pins (four fakeram7_256x32, and six
fakeregfile_64x64 with a read and a write clock each) hung on copies of
their nearest leaf buffers, and repair at SS and FF. The runs are listed
below with the flow's own slack at SS on extracted parasitics.

=====  ========  =========  ========  ========  ========  ==========================================
Run    WNS (ps)  Overflow   DRC       Area      Commit    Change
=====  ========  =========  ========  ========  ========  ==========================================
1      +42.9     2          0         8,207     28bcd94   first tree and route, hold margin 10 ps
2      +59.0     2          0         8,655     f23e59e   hold margin 30 ps for the top's ports
=====  ========  =========  ========  ========  ========  ==========================================

2 Clock tree
------------

The clock enters at the middle of the east edge, so the tree spans 396 um
of height. It holds 218.6 to 224.8 ps of latency and 6 ps of skew as built.
The clock report of run 2 reads 204.6 ps of mean insertion, 14.0 ps of skew
and 7.2 ps of largest port register gap at SS, and 126.5 ps, 11.4 ps and
5.5 ps at FF. The worst clock slew, 69 ps at SS, is at the input of the
first buffer of the southern half (clkbuf_1_1_0_clk/A).

3 Hold margin
-------------

The top's first tree (see the top's clock tree record of this day) missed
hold by 14.5 ps at FF on the decoder inputs of the DR:

::

    Startpoint: dec1_valid (input port clocked by clk)
    Endpoint: u_dispatch (rising edge-triggered flip-flop clocked by clk)
       95.2  290.9   library hold time
             -14.4   slack (VIOLATED)

Those nets run straight from the top's ports to the DR's pins, and the top
leaves them without buffers. Their input delay counts from a top register
at about 270 ps of early clock path, against the DR's clock pin on the late
side, so the 5% derates cost the top about 20 ps more than the DR alone.
Run 2 repairs hold inside the DR with a 30 ps margin. It added 448 um2
(5.5%) of hold buffers and cleared the top's hold miss.

4 Open items
------------

Two gcell edges stay one track over the adjusted capacity, beside the spine
pins and beside a directory macro; detailed routing ends with no violation.
Sign-off's slack, electrical and clocks groups passed on run 1 (slack 36 of
36, electrical 13 of 13); on run 2 they were started again after this
record was written.
