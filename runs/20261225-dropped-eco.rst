===========================================================
Metal-only change of the lane: the dropped register (eco-a)
===========================================================

The lane's dropped register (specification, section 18) was mapped onto release
1.4's routed lane by the metal-only stage in five development runs, eco-a to
eco-e, and two test cases of the stage. Release 1.4's lane was read from run
clean-8's build folder with ``METAL_ECO_RELEASE``, so nothing of release 1.4 was
built again, and each run took under a minute::

    make metal-eco METAL_ECO_LEVEL=book_lane METAL_ECO_CASE=eco/dropped METAL_ECO_RELEASE=CLEAN8 \
      FLOW_CORES=4 LEDGER_METAL_ECO_SETUP_PS=10 LEDGER_METAL_ECO_HOLD_PS=10

The figures below are the stage's own timing on its extraction of the changed
layout, at the slow corner for setup and the fast one for hold, before the bars
came from the build in d8f7bb0. eco-a to eco-c ran change lists that were not
committed, on the stage of 6b15f94 with its first edits; eco-d's list is that of
4fe28c8 and eco-e's that of 2ac964c.

1 Nets of the change
====================

The released final netlist was simulated beside the RTL on the lane's random run
(seed 1, 3,147 cycles), and each of its 29,024 nets was compared in every cycle
with the RTL signals of the update stage, the write register, the configuration
decode and the result. A net matched when it equalled a signal, or its inverse,
in every cycle where both were known. Each match was then read in the netlist.
The two loop nets match only on the add cycles in the first pass, since they are
X in the RTL elsewhere: ``_12476_`` is an ``OR3`` of the inverted add flag and the
match terms, so it is ``!insert``, and ``_11946_`` is the ``AND5`` tree over the 32
quantity bits of the forwarded level 2. The nets are listed in the change list's
notes. The review evaluated them again from the cells' functions on 20,000
vectors (design review, section 7).

2 Development runs
==================

The runs are listed below.

=====  =====================================================  ===========  ========  ==========================
Run    Change list                                            Setup (ps)   Hold      Verdict of the stage
=====  =====================================================  ===========  ========  ==========================
eco-a  ORs behind the result's ask multiplexers, register-4    -83.9       +14.5     fail, 2 slew misses
       decode in five levels
eco-b  read terms into the configuration inputs, decode in     +1.9        +14.5     fail, 1 slew miss
       four levels
eco-c  clear into the keep gate, clear ahead of the reads      -103.7      +14.5     fail, 2 slew misses
       in the list
eco-d  list ordered decode, reads, clear, sticky bits,         +35.3       +14.5     pass
       status, condition register
eco-e  eco-d with the review's fixes (bars, tap report)        +35.3       +14.5     pass
=====  =====================================================  ===========  ========  ==========================

In eco-a the OR of the read term sat behind the AO332 and OR3 that form ask bits 0
and 1, on the read-out and event paths to the output queues, and the read term
came through five levels of spare gates from the write register, each 60 to 150 ps
with its wire::

    spare_09_nand2_0/Y (NAND2xp5)   77.4  544.2 v
    spare_09_inv_0/Y (INVx2)        62.6  606.8 ^
    spare_08_nand2_0/Y (NAND2xp5)  100.0  706.9 v
    spare_04_nor2_0/Y (NOR2xp33)   133.8  840.6 ^
    spare_08_ao22_0/Y (AO22x1)     134.0  974.6 ^
    u_output.response_data[10]$_DFFE_PP_/D                       -79.0 (VIOLATED)

The same paths had +141.4 and +158.3 ps before the change. eco-b joined the read
terms to configuration-only inputs instead: the status input of ask bit 0's
configuration product (A3 of ``_22836_``, 320 ps of slack) and the configuration
OR input of ask bit 1 (B of ``_22859_``), and took the decode in four levels with
the register-4 and read decodes sharing their first two. The worst path then ran
through the clear, whose gates had taken clusters 37 um away after the decode used
up cluster 9. eco-c moved the clear into the keep gate and listed it before the
reads, and ask bit 1's AOI21 then went to cluster 14, 34 um away (-103.7 ps). The
list order gives the nearest spares to the gates listed first, so eco-d lists the
decode and the read terms first, which take cluster 9 beside the write register,
then the clear, the sticky bits, the status and the condition register.

eco-d's worst paths through the change's nets kept at least +100 ps of setup: ask
bit 1's configuration term +103.0 ps, the condition register +102.4 ps, the clear
+354.8 ps. Hold at the change's flip-flop inputs was at least 55.4 ps at D and
23.1 ps at SI. The lane's worst paths are those of the release (+35.3 ps setup,
+14.5 ps hold). Sign-off's equivalence check then proved the changed netlist equal
to the patched RTL's netlist (6 of 6 items, 21 s).

3 Spares, taps and scan
=======================

eco-e took 31 spares in seven clusters, 66 nets changed, and routed with no
violation. The spares by kind are listed below.

=====  =====  =====  ======  ======  ======  ======  ======  ====
inv    nand2  nor2   aoi21   oai21   aoi22   ao22    dff     Sum
=====  =====  =====  ======  ======  ======  ======  ======  ====
7      2      5      4       1       3       6       3       31
=====  =====  =====  ======  ======  ======  ======  ======  ====

Cluster 9 gave 12 of them, cluster 8 seven, cluster 4 four, cluster 2 three,
clusters 0 and 6 two each and cluster 5 one, and the other 13 clusters are whole.
Cluster 9 keeps two buffers, a flip-flop, an OAI22 and an XOR2, and cluster 8 has no
AO22, AOI21 or inverter left. The stage's report lists each cluster's spares used
and left. The worst setup through the taps of the update
loop fell from +85.3 to +73.3 ps (``_12476_``) and from +93.5 to +73.3 ps
(``_11946_``), through the wire to spare cluster 6, 18 um from the loop's gates.
The other taps keep at least +99.7 ps.

The three flip-flops joined chains 0, 1 and 2 ahead of ``u_store.read_this[64]``,
``u_update.write_old_this[9]`` and ``u_update.write_not_found``, within 1.7 um of
each. The scan trace of the changed netlist gives chains of 1,492, 1,493, 1,492
and 1,492 flops, against 1,491, 1,492, 1,491 and 1,492, with one more inversion
on each of chains 0 to 2, and the shift simulation compared every bit with no
error.

4 Failures seen
===============

4.1 The farthest spares
-----------------------

``tests/cases/metal_eco/dropped_far`` maps the same list onto the farthest free
spare of each kind. The stage's gate failed as it must::

    metal_eco: setup -2966.2 ps at the slow corner, hold 14.3 ps at the fast corner and 30.2 ps at the slow one
    Error: metal_eco.tcl, 664 metal_eco: setup -2966.2 ps (bar 10.0), hold 14.3 ps (bar 10.0) and 66 electrical violations after the change

4.2 A raised hold bar at the change's inputs
--------------------------------------------

``tests/cases/metal_eco/dropped_hold`` holds the change's flip-flop and moved scan
inputs to 30 ps. Three were under it, and the stage's hold mending put the
nearest spare buffer ahead of each, routed the nine changed nets again and
measured again::

    metal_eco: hold buffer spare_08_buf_0         ahead of spare_08_dff_0/SI, 3.19 um
    metal_eco: hold buffer spare_09_buf_1         ahead of spare_09_dff_0/SI, 3.51 um
    metal_eco: hold buffer spare_04_buf_1         ahead of u_update.write_old_this\[9\]$_DFF_P_/SI, 2.70 um

The three rose from 23.1, 24.6 and 30.0 ps to 39.0, 42.3 and 46.1 ps, and the
lane's figures stayed +35.3 and +14.5 ps. The change itself needs no buffer at
the 10 ps bar.

4.3 A hold bar out of reach
---------------------------

``tests/cases/metal_eco/dropped_hold_far`` asks 300 ps at the same inputs. The stage
put 27 spare buffers in three rounds, nine a round, raised the nine inputs to 153.6
to 219.3 ps, measured them a fourth time and stopped::

    Error: metal_eco.tcl, 631 metal_eco: hold under 300.0 ps after three rounds at spare_08_dff_0/D, ...

4.4 Script faults
-----------------

The first stitch stopped on the tie net's protection (ODB-0372), the first
buffer on the spare's own (ODB-0370), and the first gate named no corner the
flow defines (STA-0102, the corners are WC and BC). Each was fixed in the stage
before eco-d.

5 Not checked
=============

* The development runs were judged by the stage's own timing and, after eco-e,
  by sign-off runs of every check but bench, coverage, mutants, gate simulation,
  power, IR drop, DRC and record, on release 1.4's folder (lane: 22 passed, setup
  +35.5 ps, hold +15.4 ps, skew 23.05 ps; top: 21 passed, setup +34.1 ps, hold
  +14.7 ps, goals failed only on the bench figures that the run left out). The
  whole sign-off is that of run clean-11 (run record of release 1.5).
* The net matching is a simulation over one random run, not a proof. The change
  is proved equal to the patched RTL's netlist by sign-off's equivalence check.
* The stage's hold mending is exercised only by the 30 ps and 300 ps test cases.
