.. ============================================================================
.. 09_delay_cells.rst : delay cells in the free-running clock chains
.. ============================================================================

===================================================
Run 09: delay cells in the free-running clock trees
===================================================

Run 09 worked on the three items that failed on run 08: partial-load power
(35.51% against 35% on trial 08b), the test enable's slew at the new clock
gates, and flat timing across the ring and into the size gates. The trials
started from run 08b's databases: the top's tree stage from its placement, the
routed ECO from its detailed route, and the head's tree stage from run 08c's
placement. They ran 4 to 8 threads at a time beside each other, so their
figures show the effect of each change and are not a build of any commit.

1. Free-running clock power
===========================

Partial load needs 0.13 mW less than trial 08b. A saving in cells that run in
every workload counts with 0.65 of its value against the 35% bar, since full
load falls with it. A saving behind the plane gates counts with less than
nothing, since all eight planes run at full load and two at partial load.
Only the free-running clock cells were worked on.

Delay in the tree's kept chains was made of ``BUFx4`` links. In a chain of its
own kind, an ``HB4xp67`` gives 77 ps at the slow corner for 1.0 uW at the
typical corner and 1 GHz, and a ``BUFx4`` 29 ps for 2.4 uW. The links of each
free-running chain are now replaced by the cheapest set of delay cells of the
same delay, timed in place until the gates below see the clock within 5 ps of
their old arrival:

.. code-block:: text

   clock: chain to delaybuf_107_clk, try 0 for 453.0 ps: 7 cells, -25.1 ps
   clock: chain to delaybuf_107_clk, try 3 for 499.4 ps: 7 cells, +1.9 ps
   clock: 1 kept chains, 18 links replaced by 7 delay cells, 0 chain ends made BUFx4

The first three trials of the top's tree stage show where this breaks the
balancing. Put in before the balancing (09a), the delay cells gave it steps of
20 to 80 ps, and it had not settled after five passes (worst 81 to 105 ps from
the mean). Put in after it and followed by a second balancing (09b), gates
moved up onto a delay cell's net slowed it and every branch below it, and the
second balancing ran away:

.. code-block:: text

   clock: clk branches pass 7, worst 328.1 ps from the mean 577.8 ps, 12 moved up, 97 buffered
   clock: clk branches pass 9, worst 550.6 ps from the mean 690.7 ps, 0 moved up, 97 buffered

Timed in place with no second balancing (09c), the chains kept their gates'
arrival, but the registers' spread at the slow corner came out at 124 ps
against 40 ps on trial 08b. The registers under some leaves saw the clock up to
100 ps before the mean. A print of the worst branches after each step showed
them within 21 ps until the heads' clock pins were hung on the tree, whose
long-wire repair also buffers wide nets of the top's own tree. The top now
balances its branches once more after that step.

In trial 09d the top's early free-running branches were tuned with an
``HB1xp67`` in place of a ``BUFx4``, with moves onto a delay cell's net barred.
Moves went through buffers only, so that a branch could not move back past
its own tune cell, and the balancing stopped at 93 ps. A clock pin now moves
up through a delay cell but never onto a net that a delay cell drives
(``movable_parent``). Trial 09e has every change:

.. table:: Top's tree stage, trial 08b and trial 09e

   ======================================  ==========  ==========
   Figure                                  08b         09e
   ======================================  ==========  ==========
   balancing passes, worst from mean       6, 14.1 ps  13, 16.8 ps
   last balancing, after the heads         none        6, 14.9 ps
   register spread, slow / fast corner     40.4 /      46.6 /
                                           47.6 ps     47.9 ps
   free-running clock cells                205         243
   their power, placement estimate         1.153 mW    1.073 mW
   setup / hold after the stage            +3.9 /      -1.8 /
                                           +7.1 ps     +6.3 ps
   setup at global route, after repair     -28.5 ps    -48.3 ps
   ======================================  ==========  ==========

The power is the free-running clock cells' own at the typical corner, on the
stage's placement estimate (a script outside the flow, reading each stage's
database). Of the 243 cells, 75 are ``HB1xp67`` tune cells, 26 the chains'
delay cells and 17 the ``BUFx6f`` of split leaves. The eight worst endpoints at
global route are the size gates' enables (-39.7 to -48.3 ps), which the routed
ECO meets with clock steps.

A sixth trial (09f) also made ``BUFx4`` of the free-running stages with at
most three loads within 40 um. The balancing then moved the same three
branches up and back down for twenty passes (36.5 and 39.2 ps), and the
change was dropped.

The head's tree stage with the same chain rebuild (09g, 4 threads, from run
08c's placement) replaced its chain of 18 ``BUFx4`` links ahead of the
always-on registers:

.. table:: Head's tree stage, run 08c and trial 09g

   ======================================  ==========  ==========
   Figure                                  08c         09g
   ======================================  ==========  ==========
   free-running clock cells                53          42
   their power, placement estimate         0.179 mW    0.144 mW
   register spread, slow corner            71.3 ps     74.7 ps
   setup / hold after the stage            +4.9 /      +4.9 /
                                           +7.7 ps     +8.7 ps
   ======================================  ==========  ==========

Together the top's 0.081 mW and the heads' 4 x 0.035 mW come to 0.22 mW in
every workload, about 0.14 mW against the bar at partial load. That is an
estimate from the placement, within 0.02 mW of what is needed.

2. Routed ECO
=============

The ECO was run on trial 08b's detailed route with the new top ECO (09h). The
test inputs' case analysis is lifted for the slew repair, early head pins take
up to three steps a round, and every gate enable under 20 ps of setup gets
clock steps:

.. code-block:: text

   eco: u_head0/ring_clk -71.4 ps, BUFx2_ASAP7_75t_L ahead of it, then -44.0 ps
   eco: u_head0/ring_clk -44.0 ps, BUFx2_ASAP7_75t_L ahead of it, then -26.8 ps
   eco: u_head0/ring_clk -26.8 ps, BUFx2_ASAP7_75t_L ahead of it, then -9.5 ps
   eco: u_regs.g_size\[0\].u_size_gate.u_icg enable 3.0 ps, its registers' paths 236.4 ps, 1 clock steps

.. table:: Routed ECO on trial 08b's route

   =====  ==========================  ==========================
   Round  08b: setup, hold, slews     09h: setup, hold, slews
   =====  ==========================  ==========================
   start  -13.9, -10.6, 55            -13.9, -10.6, 55
   1      +7.5, +0.6, 6               +15.9, +1.3, 0
   2      +6.1, +4.3, 2               +31.0, +4.0, 0
   =====  ==========================  ==========================

The trial was stopped in its third round to free the machine. No head pin
was late on that route, so the new step that delays the top's own tree was
tried alone on the second round's database with its limit lowered: the ring
clock's latest head went from 9.5 to 0.8 ps with a ``BUFx6f`` ahead of the
top's tree, and the other heads then read 6 to 13 ps early, which the early
steps mend.

3. Rebuild from an empty folder
===============================

Run 09i built commit 75408f1 by ``make signoff SIGNOFF_FLAGS=--record`` from
an empty folder. Trial tree stages of both levels ran beside it from the top's
tree stage on, at 3 and 4 threads. The machine stopped while the top was in its
tree stage, and its build folder was lost, so run 09i has no sign-off of the
top and no record row. What it gave before that:

.. code-block:: text

   dcx_head placement       same database as run 08c
   dcx_head tree stage      setup +4.9 ps, hold +8.7 ps; 18 links replaced by 7 delay cells, +1.9 ps at the gates
   dcx_head global route    setup +3.4 ps, hold +4.8 ps
   dcx_head final           setup +13.6 ps, hold +6.5 ps
   dcx_head sign-off        SIGNOFF PASS dcx_head: 28 passed (power 22.288 mW, cell area 3,327.1 um2)
   amalfi_dcx placement     setup +56.4 ps
   amalfi_dcx tree stage    first and last balancing ended on the pass limit

The top's last balancing did not settle: from pass 17 on, two branches moved
up and back down each pass, and the worst branch read 25.5 and 30.1 ps from
the mean (696.6 ps) in turn. An independent review of the chain rebuild and
the routed ECO (design review rows R36 to R42) found the chain targets held
as pin handles across edits, the ECO's trials leaving moved pins without
extracted parasitics, and the delay cells placed on the first of the old
links. Commit da42edb fixes these, and the balancing now keeps a branch that
has been both moved up and buffered where it is.

Run 09j built commit da42edb the same way, with one CI run beside it in its
first quarter hour. The head repeated run 09i up to its tree stage and then
signed off:

.. code-block:: text

   summary: 4_cts wns 4.9 ps tns 0.0 ps hold 8.7 ps cells 21966 ...
   summary: 5_1_grt wns 3.1 ps tns 0.0 ps hold 4.8 ps cells 21985 ...
   summary: final wns 16.5 ps tns 0.0 ps hold 7.1 ps cells 22066 ...
   SIGNOFF PASS dcx_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(power 22.287 mW, cell area 3,327.2 um2, hold slack 7.1 ps). The top's tree
stage showed that the balancing's new rule was wrong. A branch that had been
both moved up and buffered was left where it was, and in the first passes the
mean moves by up to 30 ps under the branches, so that many branches turn back
once for a good reason:

.. code-block:: text

   clock: clk branches pass 5, worst 50.1 ps from the mean 522.1 ps, 9 moved up, 9 buffered
   clock: clk branches pass 6, worst 58.0 ps from the mean 523.3 ps, 0 moved up, 0 buffered
   clock: clk branches pass 5, worst 52.8 ps from the mean 654.1 ps, 0 moved up, 0 buffered
   clock: clk WC insertion 681.3 ps spread 81.4 ps registers 3747

The registers' spread at the slow corner rose from 46.6 ps (trial 09e) to
81.4 ps. A branch now turns back only if it is further off than it was at its
last step, which stops the limit cycle of run 09i, where each step took the
branch from 25.5 ps on one side to 30.1 ps on the other, and lets a branch
follow the mean. The tree stage alone with this rule, at the same thread count
on run 09j's placement (09jt):

.. code-block:: text

   clock: clk branches pass 7, worst 22.6 ps from the mean 528.4 ps, 0 moved up, 0 buffered (worst: u_owner.u_owner_gate.u_icg -22.6)
   clock: 17 kept chains, 65 links replaced by 44 delay cells, 3 chain ends made BUFx4
   clock: clk branches pass 2, worst 14.6 ps from the mean 658.5 ps, 0 moved up, 0 buffered (worst: _31470_ +14.6)
   summary: 4_cts wns -21.1 ps tns -76.0 ps hold 5.8 ps cells 24239 ...
   clock: clk WC insertion 660.3 ps spread 56.7 ps registers 3747
   clock: clk BC insertion 374.4 ps spread 36.2 ps registers 3747

The four setup misses left after the stage are size gates' enables (worst
``u_regs.g_size[5]``, -19.4 ps), which the routed ECO gives clock steps. The
rest of run 09j went on at the lowest priority beside the next rebuild, for
what its routed ECO and checks show; its tree is not the committed one.

Run 09k builds commit b12d3dc by ``make signoff SIGNOFF_FLAGS=--record`` from
an empty folder.

4. Clock wires after routing
============================

Run 09j's routed ECO went on at the lowest priority until its fourth round,
and was then stopped to free the machine for run 09k. Each round reported one
slew violation that the resizer left, since it does not edit clock nets. A
script outside the flow read the third round's database with its extraction:

.. code-block:: text

   wire5692/A                            320.00  343.53  -23.53 (VIOLATED)
   Net head_feed_net_269
    Wire capacitance: 38.32-38.32
    head_feed_269/Y output (BUFx12_ASAP7_75t_L) (238, 71)
    wire5692/A input (BUFx16f_ASAP7_75t_SL) 1.72-2.34 (106, 173)
   head_feed_net_269 sig CLOCK M3 732 M4 131940 M5 100608

The feed of head 0's ring clock pin drives 232 um of M4 and M5 to the next
buffer of the tree stage's long-wire repair. The ECO now gives a clock net
with one load, driven by a buffer, whose slew there is over 250 ps a buffer of
the driver's size at the middle of the wire, after the steps on the heads'
clock pins. A first try put it ahead of them: the new nets have no extraction
until the round is routed, and head 0's ring pin read 107 ps early on them.

One round of the changed ECO on the third round's database (09l, 4 threads):

.. code-block:: text

   eco: head_feed_net_269, 343.5 ps of slew at wire5692, BUFx12_ASAP7_75t_L at the middle of its wire
   eco: setup 38.7 ps hold 5.4 ps slew violations 0 unbuffered ports 0
   eco: u_head0/ring_clk -46.9 ps from the top's mean (WC)

The slew is mended, and head 0's ring pin, 4.3 ps early before, is now 46.9
ps early, which the early-head steps of the next round mend. This comes after
commit b12d3dc and is not part of run 09k.

5. Heads' ring clock pins
=========================

In runs 08c, 09j and 09k the tree stage's last report put the heads' ring
clock pins within 6 ps of the top's mean, and the routed ECO's first round
found one up to 109 ps late and another up to 61 ps early, so that the ECO
spent most of its rounds on the ring. A script outside the flow read run
09k's tree-stage database back, with the flow's own arrival measure, its
placement estimate and one or both corners loaded (the same figures either
way):

.. code-block:: text

   u_head0/ring_clk flow 3.137155951682402e-10 max 332.725830 ...
   u_head1/ring_clk flow 3.1125921284846925e-10 max 329.425323 ...
   u_head2/ring_clk flow 2.0898734132135388e-10 max 222.072510 ...
   u_head3/ring_clk flow 2.9757975250621627e-10 max 315.189636 ...

and the stage's own clock skew report, which follows its last legalization,
reads the same:

.. code-block:: text

   clock: u_head2/ring_clk 5.4 ps from the top's mean (WC)
   Clock ring_clk
     329.8 source latency u_head1/ring_clk ^
    -196.1 target latency u_head2/ring_clk ^

Head 2's ring pin is about 100 ps before the others when the stage ends,
although the stage's balancing of the head pins left it within 5.4 ps. The
steps between the two are the last balancing of the core clock's branches and
the legalization, which moves the delay buffers ahead of each head pin: they
are put at the pin, inside the head's outline, and legalization puts them
outside it. Which of the two moves head 2's pin is not yet known, and is the
next step. The same read of the routed database, before the ECO, gave 320,
315, 199 and 270 ps, so routing adds little to the skew that the stage left.

6. Rebuild from an empty folder at b12d3dc (09k)
================================================

Run 09k ran ``make signoff SIGNOFF_FLAGS=--record`` at commit b12d3dc from an
empty folder, from 13:42 to 18:01 on the machine's clock. Run 09j's top went
on beside it at the lowest priority for its first 1 h 40 min, and trials 09l
and a CI run beside it for about 45 minutes. The head's stages repeated run
09j's figures. The top's tree stage repeated trial 09jt. Its figures by
stage:

.. code-block:: text

   summary: 3_place wns 54.0 ps tns 0.0 ps hold -10.5 ps cells 19971 ...
   summary: 4_cts wns -21.1 ps tns -76.0 ps hold 5.8 ps cells 24239 ...
   summary: 5_1_grt wns -15.9 ps tns -60.5 ps hold 2.8 ps cells 24265 ...
   summary: 5_2_route wns 11.9 ps tns 0.0 ps hold -6.3 ps cells 24265 ...
   eco: round 1 ... setup 21.2 ps hold -15.3 ps slew violations 2
   eco: round 2 ... setup 37.4 ps hold -4.9 ps slew violations 1
   eco: round 3 ... setup 37.4 ps hold 5.1 ps slew violations 1
   eco: round 4 ... setup 37.4 ps hold 5.0 ps slew violations 1
   summary: final wns 30.3 ps tns 0.0 ps hold 5.4 ps cells 24497 ...

The ECO's first round put two ``BUFx4`` ahead of the top's ring tree for head
0's pin, 104.9 ps late, and steps ahead of heads 2 and 3, 57.4 and 42.0 ps
early; the later rounds took the four pins to within 14.5 ps, and gave six
clock gates a later clock for their enables' setup. The sign-off verdicts:

.. code-block:: text

   SIGNOFF PASS dcx_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       16 of 17 items passed, 1224 s
           fail pending/*: nothing fails under the pending row amalfi_dcx:clocks: remove the row
   OPEN  electrical   7 of 13 items passed, 733 s
           fail slew/func/SS: 1 pins over; worst wire5692/A 0.3436 ns (at most 0.32) [open: ...]
   SIGNOFF FAIL amalfi_dcx (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, faults, record

The clock check measured every item within its limit (port register skew
46.6 ps on ``clk`` against 50 ps, 12.2 ps on ``ring_clk``, clock slew 48.1 ps
against 60 ps) and failed on the pending list's row only, which still named
run 08c's wide leaf. The electrical miss is the clock wire of section 4, and
the pending row now names it. The test enable's slew at the clock gates'
``SE`` pins, open since trial 08b, is met: the ECO lifts the test inputs'
case analysis for its slew repair. Every project script passed:

.. code-block:: text

   idle: cells 9.89% of full load (2.450 of 24.785 mW, bar 15%)
   partial: cells 34.90% of full load (8.650 of 24.785 mW, bar 35%)
   POWER_MODES PASS (1835 s)
   FLAT_TIMING PASS: worst setup 16.5 ps (func_WC), worst hold 4.1 ps (func_BC), every net annotated, no endpoint unconstrained (450 s)
   IR_SCALED PASS: worst rail VDD at 2.512% against 3.00%, at 1.25 times full load
   BIST PASS: 8 ingress buffers and 16 banks (308 s)

Partial load passes for the first time, by 0.10 points. Against trial 08b,
full load fell from 24.990 to 24.785 mW and partial load from 8.873 to 8.650
mW; section 1's placement estimate put the saving in the free-running clock
cells at about 0.22 mW. In flat timing the heads' core
clock registers see the clock 3.5 to 9.8 ps after the top's at the slow
corner, and the ring registers 18.2 ps before to 23.4 ps after.

7. The changed ECO on run 09k's route (09m)
===========================================

The ECO of commit f7876e3 was started on a copy of run 09k's detailed route
at 8 threads, beside a CI run, after run 09k had ended. Its first round gave
head 0's ring clock feed its buffer; a repeater that the same round's
repair put on a data wire (``wire8533``, a ``BUFx2`` 188 um from its load,
467.7 ps) was mended by the second round:

.. code-block:: text

   eco: head_feed_net_270, 343.5 ps of slew at wire5692, BUFx12_ASAP7_75t_L at the middle of its wire
   eco: round 1 ... setup 21.5 ps hold -15.1 ps slew violations 1
   eco: round 2 ... setup 37.4 ps hold -5.2 ps slew violations 0

Its third round was still running when this record was written, so 09m has
no final database and no sign-off.
