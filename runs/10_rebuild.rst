.. ============================================================================
.. 10_rebuild.rst : rebuild with the clock-wire ECO, and the heads' ring pins
.. ============================================================================

===============================================================
Run 10: rebuild with the clock-wire ECO, and the heads' ring pins
===============================================================

Run 10 is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty folder at
commit a3352b1, the first build with the ECO step of commit f7876e3 (a buffer
at the middle of a long single-load clock wire). Beside it, trial 10a found
why the heads' ring clock pins leave the top's tree stage up to 100 ps apart
(run 09 record, section 5) and tried a fix on a copy of run 09k's placement.
The fix is on branch ``ring-feed`` and is not in the rebuild.

1. Heads' ring clock pins: the cause
====================================

A script outside the flow read run 09k's tree-stage database back and listed,
for each head pin, the cells that drive it and their places (x, y in um):

.. code-block:: text

   u_head0/ring_clk: <- clock_tune_285(7.5,101.5) <- wire5692(105.9,172.5) <- head_feed_270(237.7,71.0)
   u_head1/ring_clk: <- clock_tune_291(127.9,173.1) <- clock_tune_290(127.5,172.5) <- clock_tune_289(127.9,172.8) <- head_feed_272(237.7,71.5)
   u_head2/ring_clk: <- clock_tune_298(242.7,101.5) <- ... <- clock_tune_295(243.1,101.5) <- head_feed_274(237.7,70.7)
   u_head3/ring_clk: <- clock_tune_301(363.5,172.8) <- clock_tune_300(363.5,172.5) <- wire5691(242.5,87.2) <- head_feed_276(237.7,71.8)

Each ring pin is on its head's west edge at y = 101.6 um. The ring clock's
root is in the channel between heads 1 and 2, which keeps rows for its
repeaters, as does the channel west of head 0; the channels between heads 0
and 1 and between heads 2 and 3 have none (floorplan, channel rows). The
balancing puts its delay buffers at the head pin, which lies inside the
head's outline, and the repair of long clock wires puts its repeaters on a
straight line across the heads. Legalization then moves them to the nearest
row: beside the pin for heads 0 and 2, but into the strip 71 um north of the
pin for heads 1 and 3, and the repeater of head 0's feed into the strip too.
Every such buffer then drives 71 um of wire down the channel to its pin, and
its own feed runs up to the strip first. The balancing measured the buffers
where it had put them, before legalization, and so ended within 6 ps; the
stage's last legalization added the two detours to heads 0, 1 and 3 (their
pins at 332.7, 329.4 and 315.2 ps) and none to head 2 (222.1 ps). Head 0's
detour is also the 232 um wire whose slew (343.6 ps) failed the top's
electrical check in run 09k.

2. Trial 10a: balance on legal places
=====================================

On branch ``ring-feed`` the tree stage legalizes before it measures: the feed
wires are repaired and legalized until a repair adds no repeater (three
passes, 5, 2 and 1 repeaters), each balancing pass of the head pins starts
with a legalization, and the stage reports the pins again after its last
one. The trial ran the changed tree stage on a copy of run 09k's placement
at 4 threads, beside run 10, then global route, detailed route and the ECO.
The feeds now run along the strip (head 0's through four repeaters) and
every balancing buffer stands where it was measured:

.. code-block:: text

   clock: feed wires pass 0, 5 repeaters
   clock: feed wires pass 1, 2 repeaters
   clock: feed wires pass 2, 1 repeaters
   clock: feed wires pass 3, 0 repeaters
   clock: u_head0/ring_clk -4.0 ps from the top's mean (WC)     (after the last legalization)
   clock: u_head1/ring_clk 6.0 ps from the top's mean (WC)
   clock: u_head2/ring_clk 2.4 ps from the top's mean (WC)
   clock: u_head3/ring_clk -7.7 ps from the top's mean (WC)

Read back with the script of section 1, the ring pins of the tree-stage
database lie within 14.4 ps of each other (392.7 to 407.1 ps), against
110.6 ps in run 09k, and the core clock pins within 12.3 ps.

.. code-block:: text

                          run 09k          trial 10a
   4_cts                  -21.1 / +5.8     -21.8 / +5.3 ps   setup / hold
   clk register spread    56.7 ps          40.4 ps           slow corner, end of stage
   ring_clk insertion     350.7 ps         498.4 ps          slow corner
   hold buffers           2,775            2,871
   5_1_grt                -15.9 / +2.8     -9.3 / +2.1 ps
   clk register spread    74.7 ps          52.0 ps           after global route
   5_2_route              +11.9 / -6.3     +9.0 / -4.2 ps
   ECO, routed pins       104.9 ps late    27.8 ps late      latest head ring pin
                          57.4 ps early    7.7 ps early      earliest
   clock wires over 250   1 (343.5 ps)     none              routed, run 09m for 09k

The cost is the ring clock's insertion: heads 1 and 3 now arrive through
their real detours, so the top's own ring tree is delayed by 148 ps to meet
them, and head 2 takes eleven balancing buffers in place of four. The ring
clock runs at 200 MHz, so these cells add little power; the run 10 figures
below are without them.

The trial's ECO rounds (4 threads):

.. code-block:: text

   eco: setup 9.0 ps hold -4.2 ps slew violations 8 unbuffered ports 2      (routed)
   eco: round 1 ... 0 clock wires given a buffer
   eco: setup 36.9 ps hold -15.5 ps slew violations 0 unbuffered ports 0
   eco: round 2 ... 0 clock wires given a buffer
   eco: setup 35.9 ps hold 5.2 ps slew violations 0 unbuffered ports 0

Trial 10b ran branch ``ring-feed`` (commit efe1b74, 4 threads) from run 10's
own placement through global route, after run 10 had ended. Read back with
the same script, the tree-stage databases give:

.. code-block:: text

                          run 10            trial 10b
   ring pins, 4_cts       221.6 to 332.4    367.4 to 381.1 ps   slow corner, 110.8 against 13.7 ps
   clk pins, 4_cts        181.9 to 190.1    182.0 to 190.2 ps
   ring_clk insertion     354.3             475.8 ps            slow corner, register mean
   4_cts                  +5.7 / +3.8       +5.0 / +3.8 ps      setup / hold
   5_1_grt                -21.1 / -13.8     +2.0 / -12.1 ps     no overflow in either
   5_2_route              +14.6 / -40.9     +14.9 / -49.3 ps    10b: constraints read after the SPEF
   ECO, routed pins       -28.0 to +45.2    -30.8 to +5.4 ps    head pins against the top's mean

Trial 10b went on through detailed route and the ECO at 8 threads. With the
constraints read after the parasitics, the measure that ends a round and the
one that starts the next agree, and the first round's router ended clean:

.. code-block:: text

   eco: round 1 ... 0 clock wires given a buffer
   eco: 277 new or resized cells, 6039 nets rerouted
   eco: round 1, 0 routing violations left
   eco: setup 36.2 ps hold -4.5 ps slew violations 3 unbuffered ports 0     (end of round 1)
   eco: setup 36.2 ps hold -4.5 ps slew violations 3 unbuffered ports 0     (start of round 2)

Its second round (25 new or resized cells, 2,048 nets rerouted) met the
router fault of section 5 again: 2,725 violations after the first
iteration, with the same profile (449 shorts on M2, 321 on M3, 543
end-of-line keep-out on M2). The trial was stopped there, so the fault's
place is still not known; the next build writes each round's report.

Trial 10a's third ECO round was stopped to free the cores once its second
had ended, so neither trial has a final database or a sign-off. Branch ``ring-feed`` holds
the change (commit 8d1e43b) and the two fixes of sections 5 and 6; none of
them has been through a build from an empty folder.

3. Detailed routing does not repeat
===================================

Run 10's head stages repeated run 09k's figures up to global route, from the
same synthesis and placement databases, at the same thread counts. Its
detailed route did not (8 threads):

.. code-block:: text

   run 09k: summary: 5_2_route wns 12.4 ps tns 0.0 ps hold -6.3 ps cells 21985 ...
   run 10:  summary: 5_2_route wns 11.5 ps tns 0.0 ps hold -6.4 ps cells 21985 ...

The head's timing views differ with it, and the top's global placement,
which is timing-driven on those views, gave -40.8 ps in place of -36.3 ps
from the same floorplan. So the top of run 10 is a different layout from run
09k's from its placement on, and run 09m's result on run 09k's route does not
carry over to it as such.

4. Rebuild from an empty folder at a3352b1 (10)
===============================================

Run 10 ran ``make signoff SIGNOFF_FLAGS=--record`` at commit a3352b1 from an
empty folder, from 19:23 to 23:35 on the machine's clock, with ``make``'s
exit status 0. Trial 10a (4 threads) ran beside it from 19:30 to 22:20, and
two read-back scripts and a cut-short ECO trial (section 5) for a few
minutes each. The top's figures by stage:

.. code-block:: text

   summary: 3_place wns 69.2 ps tns 0.0 ps hold -10.1 ps cells 20048 ...
   summary: 4_cts wns 5.7 ps tns 0.0 ps hold 3.8 ps cells 24341 ...
   summary: 5_1_grt wns -21.1 ps tns -62.4 ps hold -13.8 ps cells 24366 ...
   summary: 5_2_route wns 14.6 ps tns 0.0 ps hold -40.9 ps cells 24366 ...
   eco: round 1 ... 0 clock wires given a buffer
   eco: setup 8.6 ps hold 3.3 ps slew violations 3 unbuffered ports 0
   eco: round 2 ... 0 clock wires given a buffer
   eco: setup 8.5 ps hold 5.5 ps slew violations 0 unbuffered ports 0
   summary: final wns 8.5 ps tns 0.0 ps hold -2.0 ps cells 24493 ...

The ECO's first round put two ``BUFx4`` ahead of the top's ring tree (head 3's
ring pin 45.2 ps late) and steps ahead of five head pins, gave five size
gates a later clock, and added 66 hold buffers. No clock wire of this layout
reached 250 ps of slew, so the step of commit f7876e3 added nothing. The
final stage's hold of -2.0 ps is the flow's own order of reading (section
6); sign-off read +5.5 ps. The verdicts and the project scripts:

.. code-block:: text

   SIGNOFF PASS dcx_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amalfi_dcx: 30 passed; not applicable: frozen, antenna, faults, record
   RESET_X PASS: 2000 cycles checked, no unknown output
   SCAN PASS: every chain of both levels (393 s)
   BIST PASS: 8 ingress buffers and 16 banks (320 s)
   idle: cells 9.84% of full load (2.435 of 24.750 mW, bar 15%)
   partial: cells 34.77% of full load (8.606 of 24.750 mW, bar 35%)
   POWER_MODES PASS (1827 s)
   FLAT_TIMING PASS: worst setup 7.1 ps (func_WC), worst hold 4.4 ps (shift_BC), every net annotated, no endpoint unconstrained (401 s)
   IR_SCALED PASS: worst rail VDD at 2.512% against 3.00%, at 1.25 times full load

and the floorplan, SLVT and gated flip-flop checks passed. The top's figures
in sign-off: setup +8.5 ps (``u_arbiter.winner_q[6]_reg`` to a credit
counter, SS), hold +5.5 ps (FF), port register skew 40.2 ps on ``clk`` (46.6
ps in run 09k) and 16.1 ps on ``ring_clk``, clock slew 54.9 ps against 60 ps,
worst pin slew 302 ps against 320 ps, IR drop 1.800% (VDD) and 1.576% (VSS)
against 1.92%, 146.5 mW. The head's: hold +6.7 ps, port register skew 35.1
ps, clock slew 49.6 ps, IR drop 0.210% and 0.211%, 22.29 mW. Flat timing puts
the heads' ``clk`` registers 6.9 to 14.0 ps after the top's at the slow
corner and their ``ring_clk`` registers 5.1 to 35.4 ps after, with the spread
of all port registers on ``clk``, heads included, at 66.4 ps. The routed
pictures of both levels and the top's drop maps in ``runs/`` come from this
run, the maps painted by ``checks/ir_map.py`` from sign-off's voltage reports
(supply 0.7 V, bar 1.92%).

5. The top ECO's first routing
==============================

The first round's detailed route ran all 64 of its iterations and stopped
with 2,697 violations (460 shorts on M2, 278 on M3, 486 end-of-line keep-out
on M2), unchanged from its fifth iteration on:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2697.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    460     30    278      6    116      1      4      0     51      0      0
   eolKeepOut           0    462      0    253      0     64      0      6      0     16      0      3
   eco: 120 new or resized cells, 4048 nets rerouted      (the round's edits, before the route)

The round saved its database with them, and since its hold was below the
margin a second round followed; that round's router started from 218
violations and ended with none, and sign-off's routing and drc checks found
none. Where the first round's violations lay is not known: the second
round wrote its empty report over the first's before either was read. A
copy of run 10's route with the first round's router stopped after one
iteration was started to find them and stopped once run 10 had passed on.
Branch ``ring-feed`` (commit efe1b74) keeps each round's report under its
own name and runs another round while violations are left; it has not been
built.

6. The order of constraints and parasitics
==========================================

The final stage of run 10 read hold -2.0 ps on input ports into plane 4's
link registers, where the ECO's last round had measured +5.5 ps and sign-off
read +5.5 ps. A script outside the flow loaded run 10's ECO database with
the constraints read before and after its SPEF:

.. code-block:: text

   order sdc_first: hold -2.0 setup 8.5     g_plane[4].u_ingress.link_data[6]_reg/D  -2.03 (VIOLATED)
   order spef_first: hold 5.5 setup 8.5     g_plane[5].u_ingress.spare_data[8]_reg/SI  5.50 (MET)

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read. Read before the parasitics,
they pick it on unannotated wires. Sign-off extracts first and then reads
the constraints, so the flow's ECO and final stages judged port paths on a
different reference. The ECO's measure of the head pins changed with the
order too (head 1's ring pin -17.2 ps one way, +14.9 ps the other). Branch
``ring-feed`` (commit 4d0ab80) reads the constraints after the parasitics at
the start of each ECO round and after every extraction; on run 10's ECO
database its first step then read hold +5.5 ps, as sign-off did.
