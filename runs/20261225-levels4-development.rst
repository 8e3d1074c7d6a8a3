=============================================
The four-level derivative: first builds
=============================================

This record gives the runs that decided the outlines and the lane's clock tree of
the four-level derivative (specification, section 17). The whole runs and the
release runs are in "Release 1.4: the four-level derivative". Setup is at SS and
hold at FF, from sign-off unless another check is named.

1 Outlines
==========

The derivative's lane and DR were synthesised at LEVELS = 4 and placed on trial
outlines (run levels4-a, commit 18af11d, four layout threads). The lane kept its
width and took three of the top's 2.16 um steps in height (166 x 193.08 um), and
the floorplan check read it at 53.9%, as the released lane. A DR of 38.2 um width
read 54.9%, so the DR keeps the released 39.0 um, which reads 53.7%, and every x
position of the top stays as released::

    PASS book_lane utilisation: 53.9% of 31275 um2 (target 54% within 1 point)
    PASS dispatch_reorder utilisation: 53.7% of 14577 um2 (target 54% within 1 point)

Both partitions placed their pins from the derived pin files with no pin left to
the placer (``pin_placement: 461 pins from .../book_lane_levels4.pins``), and the
placer snapped the DR's M6 side pins by 0.016 um onto their tracks. The pin script
then moves M6 pins by whole tracks (6.464 um) and M4 pins by 6.48 um, so that the
pin file is what the layout holds.

2 First routed partitions
=========================

The partitions of levels4-a were routed with the released settings and signed off.
Both passed every check but ``record`` (no row in ``runs/signoff.csv`` yet).

=====================  ======  =====  ======  ======  ======  =====
Level                  Setup   Hold   Skew    Power   IR      Cells
=====================  ======  =====  ======  ======  ======  =====
``book_lane``          +28.6   +14.9  29.3    42.97   0.23%   25,261
``dispatch_reorder``   +68.3   +20.3  35.7    71.48   0.71%   32,188
=====================  ======  =====  ======  ======  ======  =====

The lane's skew missed the derivative's target of 27.9 ps. The top's sign-off of
levels4-a was stopped before it ended, by a stop of every sign-off process meant
for two other runs, so no top figure of levels4-a exists.

3 The lane's clock tree
=======================

The flow's clock report of the levels4-a lane read the registers from 200.7 to
231.0 ps (mean 212.7 ps). The registers between the macro columns (y above 80 um)
came 12 ps later than the rest on average, and the latest leaf, ``clkbuf_leaf_48``,
hung on a middle stage ``clkbuf_4_5__f_clk`` (``BUFx4f``) that drove eleven leaf
buffers and took 51 ps from input to output. The tree builder had left 14 ps of
skew and reserved 22 ps for routing::

    [WARNING CTS-0912] The tree of clk has a skew of 14.1 ps, and routing may add 21.8 ps.

Variants of the tree were built on the placed lane of levels4-a, each routed and
repaired to the end of the lane's ECO stage, and read by the clock report and by
sign-off's timing and clock checks.

=====  ============================================  ======  =======  ===========  ======  =====
Run    Tree                                          Mean    Skew     SRAM         Setup   Hold
=====  ============================================  ======  =======  ===========  ======  =====
a      released (BUFx4f, BUFx8, BUFx12f)             212.7   29.3     22.3 - 34.5  +28.6   +14.9
1      BUFx8 and BUFx12f only                        196.3   26.6     24.4 - 41.0  +28.1   +15.2
2      released, balanced levels                     212.7   (30.2)   -            -       -
3      released, clusters of 20 um                   212.1   (33.4)   -            -       -
4      as 1, SRAM lag aimed at 16 ps                 196.3   (26.3)   17.5 - 40.2  -       -
5      BUFx8 and BUFx12f, BUFx4f at the leaves       219.1   27.2     18.0 - 30.7  +29.1   +14.9
6      as 5, buffers at most 60 um apart             281.3   22.9     19.1 - 30.0  +31.4   +15.5
=====  ============================================  ======  =======  ===========  ======  =====

Skew is sign-off's where a sign-off run was made, else the clock report's in
brackets (the two differ by up to 0.9 ps). SRAM is the lane's SRAM clock pins after
the register mean at SS. Run 1's faster tree brought the registers 16 ps earlier,
but the far SRAMs, 80 to 100 um from the only inner net that reaches them, kept
their time, so they came 41 ps after the mean, over the plan's 39 ps, and an aim
of 16 ps in place of 22 found no earlier net (run 4). Run 5 keeps the fast inner
tree and the released leaf buffer, which gives back the register mean and meets
both bounds. Run 6 met them with more room but lengthened the lane's insertion by
62 ps, which the top's tree would have to absorb, so run 5 was taken (commit
aef73e3). Runs 5 and 6 were repeated with eight layout threads in place of three
and gave the same clock reports to 0.1 ps.

4 Second build
==============

The derivative was rebuilt with run 5's tree (run levels4-b, commit aef73e3, eight
layout threads). Its lane's clock report matched run 5 (mean 219.1 ps, skew
28.1 ps by the report), and the whole run of the derivative (clean-10) was then
started from a clean checkout.
