=====================================
Ledger-BLD design review of the plan
=====================================

The plan was read against the requirements in independent passes that worked
concrete cases through it (ordinary operation, limits and mode changes, budgets,
and a second pass on the lane store, configuration, queue depths and credits). Each
fault that could be shown with a failing case is listed below with its severity,
the change made to the plan or the reason for none, and the test or run that covers
it. Test names are the runs of the top testbench (``ledger_tb``), the lane
testbench (``book_lane_tb``) and the DR testbench (``dispatch_reorder_tb``), and
the protocol models of the model folder.

1 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A migration commit is written after two lookups of the same instrument have
       already read the old entry, so those events go to the old lane and slot,
       which the other stream may have taken by then.
     - high
     - Every directory write is compared with the two lookups behind it and with
       the event held at launch, and replaces their lane, slot and new-book flag
       (specification, section 7.1).
     - message model; ``ledger_tb +test=migration``; ``dispatch_reorder_tb``
       migration run
   * - R2
     - A read skipped inside the forwarding window lets an older write reach the
       macro unseen (order X, Y, Z, X on one bank), so the update starts from a
       stale book.
     - high
     - No read is skipped. RR takes the youngest match among W and the bank's write
       buffer as it loads, and only the W path is a one-cycle loop (section 6.2).
     - lane pipeline model; ``ledger_tb +test=forwarding``;
       ``book_lane_tb +test=forward``
   * - R3
     - With a three-entry return buffer behind a five-cycle credit loop, one lane
       returns 0.6 results per cycle per stream, so one busy book holds its stream
       to 0.6 events per cycle.
     - medium
     - The crossbar grants the lane's queue head directly and the grant pops it in
       the same cycle. The top holds no return queues (section 5).
     - ``ledger_tb +test=one_book``; ``ledger_tb +test=workload``
   * - R4
     - Back-to-back packets to the top agent under full lane traffic win one grant
       in five and have no credit, so results are lost and the stream stops.
     - high
     - A packet to the agent waits for an empty ROB and holds its stream's dispatch
       until its record retires, as a DR packet does.
     - ``ledger_tb +test=config``
   * - R5
     - A block reset alone leaves the neighbours' credit counts stale, and a retire
       credit in the first cycle after reset is dropped by logic still in reset.
     - medium
     - Both neighbours reset with the same ``rst_n``, everything in flight is
       dropped, and the retire credit input passes as many registers as the reset
       (section 2.2).
     - ``ledger_tb +test=reset``; ``dispatch_reorder_tb`` reset run
   * - R6
     - A migration takes the last free slot while the old slot stays allocated, so a
       new instrument in that window gets status 3 and its next event finds an
       empty book.
     - medium
     - While a migration is open, an allocation that finds no free slot stalls its
       stream until the old slot is freed (section 7.2).
     - ``ledger_tb +test=migration``
   * - R7
     - An execute larger than the level wraps, a modify to 0 leaves a level of size
       0, and an ask at price 0 looks empty.
     - low
     - A level is empty when its quantity is 0. An execute of at least the level's
       quantity and a modify to 0 remove the level, and an add of 0 changes
       nothing.
     - reference model cases; ``ledger_tb +test=smoke``
   * - R8
     - Clock and reset entering on the west edge cannot cross the DR, because the
       top has only vertical M7 over a partition.
     - high
     - Clock and reset enter on the north edge at the west channel and run down
       it to the spine (section 9).
     - floorplan check (clock pins); run record of the top's clock tree,
       23 December
   * - R9
     - With about 420 ps of clock latency at the decoder credit register, the
       665 ps output delay seemed to leave negative slack.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers, so the latency cancels and 329 ps remain. The port registers are
       kept within 30 ps of the mean.
     - sign-off port and clock items at every level; flat timing run
   * - R10
     - A 24 um spine band broke the 12 um channel limit, and 12 um already gives
       770 tracks for about 460 wires.
     - high
     - The band is 12 um, the die is re-derived from the outlines (400 x 400 um
       after the first synthesis), and the DR's macros sit at its ends so that its
       east edge beside the band takes the spine pins (section 9).
     - floorplan check (channels); run record of the top's route, 23 December
       (global route overflow)
   * - R11
     - A central return mux brings every lane's result to x = 208 um, about 1,016
       wires across one cut of the band.
     - high
     - The grant logic is central and one-hot, and each lane pair's results are
       merged at that pair's ports, so every cut carries about 460 wires.
     - run record of the top's route, 23 December (congestion of the band)
   * - S1
     - One book with an event every cycle fills its bank's write buffer at the
       first lost write and then stalls every other read, four events in eight
       cycles.
     - high
     - W replaces the buffer entry when both are on the same slot, and a read is
       held only when the buffer would be full with another slot than that of the
       write due (section 6.3).
     - lane pipeline model; ``book_lane_tb`` one-book run;
       ``ledger_tb +test=one_book``
   * - S2
     - A directory entry written by a configuration packet points to a slot that
       the allocator still counts as free and to a book that was never cleared.
     - high
     - The directory is never written by configuration. Placement for test goes
       through the migrate register, which keeps the allocator and the book
       consistent (section 7.1).
     - ``ledger_tb +test=config``; ``dispatch_reorder_tb`` configuration run
   * - S3
     - Four-entry output queues cover four issues in the six-cycle reservation
       loop, and a pipeline frozen on a full queue loses forwarding matches.
     - high
     - Each output queue has eight entries, an entry is reserved at issue, and the
       lane pipeline never stalls after the bank read (section 4).
     - lane pipeline model; ``book_lane_tb`` backpressure run
   * - S4
     - The number of retire credits was not defined, so a trigger block returning
       16 can wrap a counter sized for 8 and hang the stream.
     - medium
     - The trigger block holds at most 16 retire credits per stream, and the DR's
       counter is sized for 16. Full rate needs at least 5 + n (section 4).
     - ``ledger_tb +test=backpressure`` with 8 and 16 credits

2 Clock gates
=============

The clock gating plan (specification, section 2.3) was read against the
specification, the RTL of the gated modules, the constraints and the clock tree,
scan and check scripts, by a pass that had no part in it. It worked each case on
the gated lane netlist and on small netlists in static timing and simulation. Each
fault is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The shift mode holds ``scan_en`` at 1, so the kit's gate passes no edge in
       static timing. The clock report then finds no arrival at the 4,298 gated
       lane registers and stops with a domain error, and the top's build stops
       behind it.
     - high
     - The clock report sets the gates' test enables to 0 after reading the
       constraints, and a register that no edge reaches fails it by name.
     - ``make clock-report`` in both modes at every level
   * - G2
     - Flat timing in the shift mode leaves the same registers and the chain links
       through them untimed, and takes the worst slack over what is left.
     - medium
     - Flat timing sets the gates' test enables to 0 and fails on any
       unconstrained register endpoint.
     - ``make flat-timing``
   * - G3
     - The SRAM clock hook took as a leaf any buffer that drives a pin named CLK,
       which includes the buffers below a gate. An SRAM hung there is clocked only
       in the cycles of that gate's enable, and a read in any other cycle returns
       stale data while static timing sees nothing wrong.
     - high
     - Leaves are found by a walk from the clock port through buffers that stops
       at the gates, and the hook stops if any SRAM copy does not trace back to the
       port through buffers alone.
     - the hook's check at every partition build; the gate simulation of
       sign-off on the final netlists
   * - G4
     - With ``scan_en`` unknown every gated clock is unknown, yet the four-state
       simulation passed, because a register loads on every edge to X and its
       data can stay known.
     - medium
     - The four-state simulation checks the enable of every gate of all five
       partition instances from the cycle after reset has acted.
     - ``make xcheck``, seen to fail with ``scan_en`` unknown
   * - G5
     - The plan said that the gated registers hold data only and that enables
       settle within 150 ps. The queue entries and write buffers feed issue
       control and the book macros' address, and the write buffer's enable is six
       cells deep.
     - low
     - Section 2.3 gives the fill counts and valid bits that mask each entry
       until it is written, and the depth of the enable logic.
     - specification, section 2.3

3 SRAM clock gates
==================

The SRAM clock gating plan (specification, section 2.4) was read against the
specification, the interface, the changed RTL, the macro models, the clock tree
hooks, the constraints and the kit's Liberty, by a pass that had no part in it.
It timed the release 1.0 databases of both partitions in static timing with each
SRAM copy buffer replaced by the planned gate, and worked the functional cases
through the RTL. It ran no simulation, equivalence check, top-level or flat
timing. Each fault is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The standard gate ``ICGx2_ASAP7_75t_L`` drives the macro's clock pin of
       25 fF in 82 to 102 ps at SS with a slew of 157 to 202 ps, so the macro edge
       lands 40 to 65 ps after the registers instead of the planned 5 to 15 ps.
       Hold at FF on the ROB write data (``rtn0_result[39]`` to ``u_ask``) fell
       from +6.8 to -7.8 ps, and the lane's macro address and data from 24.7 and
       26.2 to 7.9 and 9.0 ps.
     - medium
     - SRAM gates take the strong cell ``ICGx8DC_ASAP7_75t_L`` (about 35 ps at
       28 fF), the gate stands beside the macro's pin, and the figure in section
       2.4 is taken from timing. Hold is repaired after the gates are hung.
     - sign-off's slack and clocks checks at both partitions; the run record of
       release 1.1
   * - S2
     - The bid and ask write enable starts at ``rtn{s}_valid`` and the migration
       beat decode of ``rtn{s}_result``, and shares its net with the three hold
       buffers (212 ps) that ``wen_in`` needs. Timed at the gate's clock pin, one
       leaf ahead of the macro, its setup at SS fell from +65.1 to +4.7 ps.
     - high
     - The gate is kept, since the ROB's write clocks are idle whenever no result
       returns. The enable path is timed by sign-off at every corner and is listed
       with its slack in the run record. Section 2.4 states the shared net.
     - sign-off's slack check at the DR; the run record of release 1.1
   * - S3
     - At one event per cycle per stream the header, bid and ask writes and all
       three reads are enabled in every cycle, so 12 of the DR's 16 gates never
       close in the power run.
     - low
     - Kept for the idle and partly loaded traffic, in which each ROB port is
       clocked only for its accesses. The power record gives the DR's figure
       with and without traffic.
     - the run record of release 1.1
   * - S4
     - With ``scan_en`` at 1 static timing passes no edge through the kit's gate,
       so the shift mode leaves the macro pins and 232 retire record inputs fed by
       ROB read data untimed, against the plan's claim that the shift paths stay as
       signed off.
     - low
     - Section 2.4 states that the flow's own analyses leave these paths untimed
       in the shift mode, where no macro data is used, and that sign-off times
       them.
     - specification, section 2.4
   * - S5
     - The tree hook detached only SRAM pins on the clock net. With the gates in
       the RTL those pins sit on gated nets, so the list is empty, the gates become
       ordinary tree sinks a whole gate delay ahead of their macros, and the
       trace check passes on an empty list.
     - low
     - The hook detaches the gates' clock pins, and stops unless it finds exactly
       one gate for each SRAM clock pin (8 in a lane, 16 in the DR).
     - the hook's check at every partition build

4 Spare cells, metal-only changes and SRAM gate clocking
========================================================

The plan of release 1.2 (specification, sections 2.4 and 15) was read against the
requirements, the scripts that implement it and the development build's placed,
tree and routed databases, by a pass that had no part in it. It opened the
databases read-only, moved no cell in them, and timed the planned SRAM gate
buffers with placement parasitics on the tree stage's database. It ran no flow,
sign-off or simulation, and read no RTL. Each fault is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S6
     - A clock buffer of its own beside each SRAM gate, fed from the tree net one
       level above the nearest leaves, still needs the long wire on its input (the
       lane's ``g_macro[0]`` gate is 94.7 um from its nearest leaf buffer) and adds
       its own delay. Tried on the tree stage's database, the lane's SRAM clock
       pins went from 4 to 81 ps after the register mean at SS to 21 to 86 ps, and
       the DR's from 1 to 12 ps to 25 to 34 ps.
     - medium
     - Not adopted as planned. In the lane each gate's own buffer is fed from the
       inner tree net chosen by arrival at SS and distance, through a tap buffer
       beside that net where it is more than 20 um away, so the long wire loads
       neither a register nor the gate (specification, section 2.4). The DR keeps
       release 1.1's scheme, since the new one cost it 5 ps of setup.
     - the lane's SRAM clock arrivals and sign-off's clock skew in the run record of
       release 1.2; the hook's own check, seen to stop on a gate with two buffers, a
       gate back on a tree net and a tap on a leaf net
   * - S7
     - The plan says that a later macro edge adds to the hold margin of the macro's
       inputs. It takes from it: in the trial of S6 the FF hold at the ROB's
       ``g_stream[1].u_reorder.u_bid.u_macro/wen_in`` fell from +8 to -3.9 ps. The
       plan also named no cell for the added buffer.
     - medium
     - The paragraph is rewritten with the right sign, and the macro inputs' hold is
       repaired after the SRAM gates are hung, as before.
     - sign-off's slack check at FF in both partitions
   * - S8
     - Spares and their tie nets are marked not to be touched, so the metal-only
       stage cannot disconnect a spare's pin (ODB-0370) or connect one (ODB-0369).
     - medium
     - The stage clears the mark on the spares that it uses and on their tie nets,
       and keeps it on the rest (section 15.3, step 1).
     - the stage's own test on the lane
   * - S9
     - "The nearest leaf clock net" can be a gated branch: 224 of the lane's 309 leaf
       nets sit behind a register gate of section 2.3, and for 23 of its 42 spare
       flip-flops the nearest leaf is gated (``spare_00_dff_0`` 0.5 um from
       ``clknet_leaf_1__08044_``, behind a queue entry's gate).
     - medium
     - A spare flip-flop joins the nearest leaf of the ungated tree, found by the
       walk of section 2.4, and the stage stops unless that net traces to the clock
       port through buffers alone (section 15.3, step 2).
     - the stage's walk from the clock port through buffers alone; a spare
       flip-flop wired so on a trial copy routed clean, but the stage's test case
       uses none and no sign-off ran on one
   * - S10
     - The scan trace set aside every scan flop named ``spare_*``, whatever it was
       connected to, so a spare flip-flop that a change had clocked would be on no
       chain and the trace would still pass.
     - medium
     - A flop counts as a spare only while its clock pin is on its cluster's tie
       net. A used spare then counts as a register on no chain, and the change
       lists it as a scan miss (section 15.3, step 2).
     - the scan trace, seen to fail on the lane's final netlist with one spare
       flop's clock on ``clk`` (5,966 of 5,967 flops on chains)
   * - S11
     - At 1% the DR's placement held 54.91% of its core, 0.09 point under the
       floorplan check's 55.0%.
     - low
     - The DR's spares take 0.8% of its cell area (section 15.1).
     - the floorplan check on every full build
   * - S12
     - The cluster count left out the design's own tie cells (512 in the lane,
       502 in the DR), so the placed cell area was stated as 3,740 and 4,760 um2
       instead of 3,763 and 4,782 um2.
     - low
     - Ties are counted in the area. The counts did not change.
     - the placement log
   * - S13
     - The two halves of the k-means were placed apart and landed on the same
       registers: at the top three pairs of sites stood within 0.4 um of each other,
       so 12 clusters gave 9 places.
     - low
     - The likely logic's half is placed first, and the rest is placed around its
       sites, which stay fixed. Two sites closer than 5 um stop the stage.
     - the placement log (closest sites 11.4 to 17.0 um apart)
   * - S14
     - One ``ao22`` per cluster: a 4-bit select fix in ``u_update`` reached the
       fourth-nearest cluster, up to 40.9 um away, and the plan did not state the
       size of fix that it provides for.
     - low
     - Two ``ao22`` per cluster, and the size of fix that one cluster serves is
       stated (section 15.1).
     - the placement log
   * - S15
     - The stage's timing repair "with spares and wires only" has no command behind
       it: the repair commands add, size or clone cells.
     - low
     - The stage repairs no timing itself. It stops on a setup, hold, slew or
       capacitance miss, and the fix is a further entry of the change list on
       spares, such as a spare buffer or a spare inverter on a port's load
       (specification, section 15.3, step 5).
     - the stage's test on the lane, which stopped at -22.4 ps and at -14.2 ps
       before its final change list (run record of the stage)

The pass also noted that the requirements ask that every cell serve the function.
Spares serve the metal-only fixes of section 15, which is their written reason, and
they are counted in the cells and the utilisation. The cases that held were the
ties (every input of every spare on its cluster's tie net, outputs open, every
spare locked and marked), the tie load (40 pins, routes of at most 15.3 um),
sign-off of the lane with its spare flip-flops in the equivalence (no unclocked
register pin and no unconstrained endpoint), fill and decap clear of every spare,
and the figures of section 15.

5 The 1,074.21875 MHz grade
===========================

The plan of the new grade (specification, section 16) was read against the
requirements, the constraints of both grades, the sign-off configurations, the
grade's make variables and flow scripts, and the figures of the first timing at
930.9 ps (run first1074), by a pass that had no part in it. It ran no flow,
sign-off or simulation. Each fault is listed below, with the run that covers it.
Runs g1074-b to g1074-g are the development builds of the new grade, clean-6 the
whole run of the released grade and clean-7 that of the new grade (run record of
release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The decoder entry path was called safe on the DR's own 57.9 ps, but the
       DR's budget leaves out the top's port buffer and wire (about 63 ps at SS),
       and the top met ``dec0_event[133]`` by only 2.7 ps in first1074. A DR that
       passes its own sign-off can fail at the top.
     - high
     - The DR's decoder inputs keep the chip's budget of 605.1 ps, since with the
       top's part (673.1 ps on the first layouts) the DR would be left 2 ps short,
       and the top's sign-off and flat timing judge the path whole. The decoder
       credit output's budget now holds the top's part (640 ps). Section 16.2
       states the path's figures.
     - the top's decoder group in clean-7's sign-off and flat timing at 930.9 ps
   * - G2
     - The band budgets did not cover the top's part: on first1074 the top took
       721.6 ps of the requests against a budget of 545, 856.2 of the results
       against 767 and 447.3 of ``rtn*`` against 364, so a rebuilt partition could
       spend the margin that the top relies on. The reason given for not moving
       budget contradicted its own figures.
     - high
     - The band budgets were split again from both sides measured on the new
       grade's first layouts (section 16.3). Every budget now covers the top's part
       or leaves the partition 25 ps over its need, and the two groups whose top
       part stays over budget (requests by 11.7 ps, returns by 12.5 ps) are stated
       with the top's own slack on them.
     - the split table of section 16.3; each level's sign-off in clean-7
   * - G3
     - The top's tree balances the partitions at SS only, nothing computes the
       residue, the branch for a late partition moves its pin up a whole driver,
       and the plan's "within 8 ps at SS and 5 ps at FF" had no figure.
     - high
     - The scheme is kept, since the band's loss was found in the data paths and
       not in the clock (section 16.5). The residue was measured on the first
       layouts: lanes 3 to 9 ps ahead of the top's mean at SS and 1 to 9 ps after
       it at FF, the DR 11.4 ps ahead at SS. No partition was late at SS, so the
       late branch did not act. The text now gives these figures in place of the
       expectation.
     - flat timing at SS and FF in clean-6 and clean-7
   * - G4
     - "A compare computed a cycle earlier" on the allocator would change the lane
       chosen for back-to-back allocations, and on the rebalancer would undo the
       last cycle's count of section 7.3.
     - medium
     - No RTL change was made at either grade (``rtl/`` is as in release 1.2). Any
       later one is held to the locked benches, which check the allocator's
       least-loaded choice at the ports.
     - the bench, coverage and mutant groups of clean-6 and clean-7
   * - G5
     - With the top synthesised at the released grade's period, no figure showed
       that layout repair closes the top's logic paths (40 to 69 ps short in
       first1074).
     - medium
     - Measured: on the first layouts of the new grade the top met every group,
       forward to agent by 30.2 ps and agent to return by 32.2 ps.
     - run g1074-f; the top's sign-off in clean-7
   * - G6
     - The ``scan_in`` group's 1024 ps figure was given as +83.6 ps, but its budget
       also moves with the grade, so it is +37.1 ps. The ECO's hold round on these
       inputs assumed 512 ps of setup budget.
     - medium
     - The table is corrected, and section 16.2 says which groups lose the full
       93.1 ps. The hold round keeps a 25 ps setup margin against the grade's own
       budget. The top met ``scan_in`` into the lanes by 24.5 ps on the first
       layouts.
     - the top's sign-off and flat timing in clean-7
   * - G7
     - The released grade's scripts changed (pin files, the ECO's second route)
       with no new sign-off.
     - medium
     - The pin files apply only at the new grade. The released grade was rebuilt
       and its final DEFs are identical to clean-5's at every level. It is signed
       off again from a clean checkout.
     - the rebuild of the released grade (run record of release 1.3); clean-6
   * - G8
     - Grade mechanism: a default ``make clean`` removed the new grade's folders;
       the new grade's metal-only configuration was not committed; CI read only
       the lane's new configuration; the released grade's configurations did not
       fix the grade; the period stood in several files unchecked.
     - medium
     - ``make clean`` removes only its grade's folders and runs. The metal-only
       configuration of the new grade is committed. CI reads every configuration
       (``make configs-check``, seen to fail on an unknown key). Every
       configuration sets ``LEDGER_GRADE``, and sign-off's value wins over the
       environment's. The rate check reads the bench period from the design
       description, which ``scripts/grade_designs.py --check`` ties to the
       default one, and sign-off's sdc check ties the constraints to the limits.
       The top's configuration of the new grade names the partitions' whole runs,
       which judged the same GDS as the release runs.
     - CI on the release commit
   * - G9
     - The top's power window of the new grade held one clock edge more than the
       released one.
     - low
     - Every window of the new grade is the released one scaled to the bench's
       period, which keeps the same clock edges.
     - ``make workload-rate`` at both grades (run record of release 1.3)
   * - G10
     - The return registers sit up to 4 ps from the top's mean, not within 1 ps;
       no IR-drop estimate was given; comments carried the released grade's
       budgets; the SLVT check counts the spares in its total.
     - low
     - The text and the comments are corrected. IR drop is measured by sign-off at
       each level. The spares are standard cells of the layout, none of them SLVT,
       and they stay in the SLVT check's total.
     - the IR-drop figures of clean-7; ``make check-slvt``

Sign-off also found a fault that the pass did not: at a bench period of 0.9309 ns
the SRAM models counted an access of 275 clock edges as 274 cycles, because the
half period rounds to whole picoseconds, and every DR bench run failed. The new
grade's benches ran at 0.930 ns in release 1.3. Release 1.4's SRAM models count an
access by clock edges, and the benches run at 0.9309 ns (section 16.1).

6 The four-level derivative
===========================

The plan of the four-level derivative (specification, section 17) was read against
the requirements, the specification and interface document, the RTL, the
testbenches, the reference model, the build's make variables, outlines and pin
files, the sign-off configurations and the reports of the derivative's first build
(run levels4-a), by a pass that had no part in it. It ran no flow, sign-off or
simulation. Each fault is listed below, with the test or run that covers it.
Runs levels4-a and levels4-b are the development builds of the derivative,
clean-8 and clean-9 the whole runs of the released design at its two grades and
clean-10 that of the derivative (run record of release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The plan said that the released lane synthesises to release 1.3's netlist,
       but the read-out fix changed it (17,971 to 18,156 cells), so the nets that
       both grades' metal-only change lists name are now other signals
       (``_10707_`` is driven by an inverter of a stall count, ``_10614_`` is an
       ``AO221`` on ``rsp0_data[12]``) and release 1.3's sign-off no longer covers
       the three-level build.
     - high
     - The read-out fix is kept as the release's one RTL change (a failing case of
       the interface document at both level counts). The released design was
       rebuilt and signed off again at both grades, both change lists were written
       again on the new netlists, and the text says which netlist is unchanged (the
       DR's).
     - clean-8 and clean-9, with each margin against release 1.3; the metal-only
       stage on both grades' lanes
   * - D2
     - The lane's skew was 29.3 ps at sign-off against the plan's 27.9 ps, with no
       means planned, while the plan said the first means closed every level. The
       bound of 27.9 ps was cited to section 2.4, which gives only the SRAM window.
     - high
     - The derivative's lane builds its tree of ``BUFx8`` and ``BUFx12f`` with
       ``BUFx4f`` at the leaves alone (section 17.5), which gave 27.2 ps with the
       SRAM clock pins 18.0 to 30.7 ps after the register mean. The bound is stated
       as the derivative's target, release 1.0's lane skew.
     - runs levels4-b and clean-10
   * - D3
     - Every read-out the lane testbench sends has a beat below LEVELS, whose result
       the fix does not change, and the bench's expectation cannot express a beat
       past the book, so a mutant that removes the fix survives.
     - medium
     - The lane testbench sends read-out beats of LEVELS and more (4, 5 and 63) and
       expects zero data and the requested beat number, at both level counts.
     - lane bench, mutants at both level counts
   * - D4
     - Write-in beats of 2 x LEVELS or more were unspecified, while the lane decodes
       bits 2 to 0 (at four levels beat 8 replaces bid level 0), the same class of
       fault as the read-out beat.
     - medium
     - The interface document now states that a write-in beat k of 8 or more acts as
       beat k mod 8, and that with three levels beats 6 and 7 change nothing. The DR
       never sends one, so the RTL is unchanged.
     - interface document, section 6
   * - D5
     - The derivative's figures had no run record, the partitions' reports failed the
       record check, and no top or flat timing existed, while the plan said the
       levels were signed off.
     - medium
     - The development builds and the whole run are recorded in ``runs/``, the
       derivative's rows are in ``runs/signoff.csv`` (``--record``), and section 17
       gives the top's and flat figures from clean-10.
     - clean-10, ``make checks LEVELS=4``
   * - D6
     - The derivative had no metal-only change list or configuration, and the released
       list cannot apply to its netlist.
     - medium
     - A change list of the derivative's lane (``lane_revision_levels4``) and its
       configuration ``book_lane_levels4.metal_eco`` were added.
     - the metal-only stage on the derivative's lane
   * - D7
     - The top's die ceiling was given as 173,640 um2, where its limits give 175,380.
     - low
     - Corrected.
     - section 17.3
   * - D8
     - The core sizes were the requested boxes and the top's upper coordinate, not the
       snapped cores whose areas the table gives.
     - low
     - The table gives the snapped cores (163.84 x 190.89, 36.83 x 395.82 and
       406.60 x 406.60 um).
     - section 17.3
   * - D9
     - The spare counts were left open and the rule was misstated, and the register
       counts included the spare flip-flops.
     - low
     - Section 17.5 gives 22, 20 and 11 clusters by the rule of section 15.1, and the
       size table gives registers without the spares.
     - each level's spare report in clean-10
   * - D10
     - The north margin over the DR is 4.17 um (the DR stands 0.05 um above the
       lanes), and the 2.16 um step is set by the top's partition placement, not by
       section 9.
     - low
     - Corrected.
     - section 17.3
   * - D11
     - Three-level wording remained: "384 as built" and the zero upper bits in the
       interface document, "low 192 bits" in section 6.1, "384-bit records" in the
       integration notes, beat counts of 3 and 6 in the model notes, and outline
       estimates in the derivative's limits files.
     - low
     - The documents give both values in terms of LEVELS. The limits files are
       locked and their comments are estimates, so they stay.
     - the documents named

7 The dropped-level register
============================

The plan of the lane's dropped register (specification, section 18) was read
against the requirements, the interface document, the released RTL, the patch's
RTL and reference model, the change list and the metal-only stage, by a pass that
had no part in it. It ran no flow, sign-off or simulator, and evaluated the
released netlists with the change list's gates from the cells' Liberty functions
on random and exhaustive vectors. Runs eco-a to eco-e are the development runs of
the change (run record of the dropped register), and clean-11 is the whole run of
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The stage read its setup and hold bars from the environment and took 0 ps
       when they were unset, and nothing set them, so a change that left +4 ps of
       hold at a spare's input passed the stage and failed only at sign-off.
     - medium
     - The build passes the bars (10 ps, section 18.5), and the stage stops when
       either is unset and prints both.
     - eco-e's log (bars 10.0 ps); the farthest-spare case, which fails the bar
   * - E2
     - Hold mending ended after its third round without measuring again, so an
       input still under the bar passed.
     - low
     - The inputs are measured after every round, and a fourth measurement under
       the bar stops the stage.
     - the 30 ps input-bar case (three buffers, all inputs over 30 ps after one
       round) and the 300 ps case, which stops after three rounds
   * - E3
     - A change list that named only one scan pin of a flip-flop left it off every
       chain with no error.
     - low
     - The stage stops unless both scan pins or neither are named.
     - the stage's check; the change names neither
   * - E4
     - Section 18.4 promised the chains' lengths before and after, and no document
       gave them.
     - low
     - Section 18.7 gives them from the scan trace of the changed netlists.
     - the scan shift simulation at the lane and the top in clean-11
   * - E5
     - The interface document ordered register 0x04 by the lane's issue order,
       which no port shows: a bank hold or a full result queue lets a read of one
       stream go ahead of an event of the other that arrived with it.
     - low
     - Section 8 gives the outcome per stream: exact for the own stream, free for
       the other, except that an event or clearing write whose result left first
       is always ahead.
     - the lane and top testbenches' ordering cases, which accept either value
       only inside that window
   * - E6
     - Section 18.1 said that the loop's paths keep their slack, and no bar measured
       the paths through the tapped loop nets.
     - low
     - The stage reports the worst setup through every tapped net before and after
       the change, and section 18.5 gives the loss.
     - the stage's tap report in eco-e and clean-11
   * - E7
     - The change list's notes named two nets that it does not use and left out two
       that it taps, the gate table left out the side inverter, section 15.3 said
       that used spares lose their protection, and figures named no run.
     - low
     - Corrected, and the run record of the change gives every figure with its run.
     - the documents named

The pass worked the following cases through the plan and found them sound: a read
or a clearing write one cycle behind a dropping event from either stream; an add
of quantity 0, an add to a held price, a new-book event, read-out and write-in
beats and the commit on a full book; an event whose slot bits equal 4; reset in
mid-traffic and the first read after it; the DR and the agent passing register
0x04 of a lane target to the lane; the clock walk, which never reaches a spare
clocked behind a register or SRAM clock gate; two spares ahead of one scan flop;
and every register number read and written against the patched RTL. It did not
check timing, routing or the equivalence proof. A drop and a clearing write that
take effect in one cycle cannot occur, because both take effect at the end of their
own request's write stage, so the set's precedence is not tested.
