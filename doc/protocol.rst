.. ============================================================================
.. protocol.rst : model checking of the credit and handover protocol
.. ============================================================================

=======================================
Amalfi-DCX credit and handover protocol
=======================================

1. Design
=========

A plane reaches its head through a credit loop. The top grants the plane a
credit (``fc_valid``, ``fc_plane``) for one burst of up to 8 beats when the
burst fits in the free room of the plane's slot, and counts the burst as
outstanding until the crossbar has delivered its beats to the head. The fetch
engine returns the beats in credit order on the plane's link, and the crossbar
sends each beat to the slot that owns the plane. The head counts a frame as
``w x h`` pixels of the slot's stream. A slot therefore shows whole frames only
if its stream starts at a frame and every beat arrives once and in order. A
plane moves between slots by the handover of the interface specification,
section 12.

Two Murphi models check this protocol. They were written alongside the first
RTL, and findings F4 to F6 changed that RTL afterwards. The messages
model (``model/murphi/handover.m``) treats each credit, beat, frame boundary,
ring write and reset as one atomic event, in any order, and a message that its
receiver does not expect is an error. The arbiter model
(``model/murphi/arbiter.m``) follows the arbiter loop cycle by cycle, because
the loop reads the owner table and the fill report in stage 2 and writes the
outstanding count in stage 4.

2. Rules
========

The models check the rules of the interface specification (sections 4, 9, 11,
12 and 13). The rules below were found necessary by the models and are part of
this specification. Each has a switch in its model that restores the rule
without it, and that form fails (section 6).

.. table:: Protocol rules fixed by model checking

   ====  ======================================================================  ====================
   Rule  Statement                                                               Model switch
   ====  ======================================================================  ====================
   P1    A slot is free for ``PL_OWNER`` only when no plane owns or reserves it  ``LIVE_SLOT_TAKEN``
         and its ``sl_live``, as seen by the top, is low.
   P2    The top's BIST is refused while the reset drain window is open.         ``BIST_AFTER_DRAIN``
   P3    Beats are dropped only in the drain window, for a plane without owner,  ``DROP_BY_ROUTE``
         and until the first ``sof`` after the plane starts to run. A plane
         that stops for a move or a release keeps its beats until step 3 is
         done.
   P4    A head is in use, for ``HEAD_CTRL`` and head BIST refusals, while one   ``IN_USE_BY_TABLE``
         of its slots is owned or reserved in the owner table or seen live. A
         reserved slot counts before its ``sl_active`` rises.
   P5    The stop of a move or release is applied again at the grant in stage    ``STOP_AT_GRANT``
         4. A plane that is stopping at a frame start is not granted, whatever
         request it holds in stages 3 and 4.
   P6    The stale mask is applied at the last compare in stage 4. A plane       ``MASK_AT_GRANT``
         granted in either of the two previous cycles is not granted. A mask
         formed in stage 2 from the grants of the two previous cycles is not
         enough.
   ====  ======================================================================  ====================

The protocol also relies on the figures below. Verification must hold the
design to each of them.

.. table:: Figures the protocol relies on

   ==========================================  ================================================
   Figure                                      Value
   ==========================================  ================================================
   spacing of two ring writes taken by the     at least 35 cycles (one packet and an idle
   top                                         cycle at 200 MHz is 40 cycles)
   ``sl_active`` into the head, ``sl_live``    each shorter than the spacing of two ring
   back to the top, ``HEAD_CTRL`` taking       writes, so that a write sees the effect of
   effect in the head                          the one before
   fetch latency bound                         1,024 cycles, counting only cycles with
                                               ``pl<p>_ready`` high
   fill report delay                           a beat is in ``fl_level`` no later than
                                               15 cycles after the cycle in which it leaves
                                               the plane's outstanding count
   credits after ``fe_ready[p]`` falls         at most 2 for plane p, in the cycle it falls
                                               and the 3 cycles after
   ==========================================  ================================================

The fill report delay follows from the room check. With the stale mask of P6,
the outstanding count that stage 2 reads is exact, and the room check misses
only the beats that have left the outstanding count but are not yet in the
captured fill. A slot takes at most one beat a cycle, so with ``D`` cycles
between the two counts the check misses ``D + 1`` beats. The margin of
32 pixels (16 beats) therefore covers ``D`` up to 15 cycles. Without the mask,
two stale grants put 2 x 8 beats in flight beyond the check, which takes the
whole margin.

The move in the interface specification requests the new slot
(``sl_active``) only when the old slot is done (step 4). A form that requests
it at once (switch ``EARLY_REQUEST``) also passes both models, but it lets the
new slot go live and underrun for up to a frame of the old head before the
first credit.

3. Messages model
=================

3.1 Scope
---------

The model is at the smallest size at which requests collide: two planes can be
sent to one free slot, a move can be requested while another is pending, and a
head can be switched off or tested during a move. Its sizes are listed below.

.. table:: Sizes of the messages model

   ==================  ===========================================================
   Item                Size
   ==================  ===========================================================
   heads               2, with one slot each
   planes              2
   frame               2 lines of one burst, a burst of one beat
   slot capacity       2 beats (one frame)
   fetch engine        4 owed beats per plane
   core resets         1 (the fetch engine keeps its owed beats across it)
   ==================  ===========================================================

The model has these events: ``PL_OWNER`` assign, move and release,
``HEAD_CTRL`` on and off, ``BIST_CTRL`` top and head start, the end of each
BIST run, the core reset and the end of the drain window, a credit, the fetch
engine returning a beat (taken or dropped at the ingress), the crossbar
delivering a beat, ``sl_active`` reaching a head, ``sl_live`` reaching the top,
``hd_on`` taking effect, a line read by a head and a head's frame boundary.
Fields that hold nothing (an empty ingress buffer, a free slot's buffer, the
target of a plane with no request) are undefined, so that idle states do not
multiply.

3.2 Abstractions
----------------

* The latency of ``sl_active``, ``sl_live`` and ``hd_on`` is any number of
  events. A ring write waits until the previous write has settled, because the
  top takes writes at least 35 cycles apart. A frame boundary can still fall
  between two writes, so a write can see a stale ``sl_live``.
* The end of the drain window waits until no beat from before the reset is
  owed, unless the top's BIST held ``pl<p>_ready`` low during the window. This
  is the fetch latency bound counted over cycles with ``pl<p>_ready`` high.
* The room check reads the head's fill at once. Its delay is checked by the
  arbiter model.
* Any eligible plane may get the credit. Slack order and ``fe_ready`` only
  delay credits and are not modelled.
* A head that underruns discards the same number of later beats. The model
  keeps that count modulo the frame length, so it discards whole frames fewer
  than the head does. Line alignment, order and ownership are not changed by
  this.
* The head's frame (``SLOT_SIZE``) equals the plane's ``PL_SIZE``.

3.3 Properties
--------------

The model checks the properties below. Assertions fire on the event that
breaks them.

.. table:: Properties of the messages model

   ===========================================  =========  ==============================================
   Property                                     Kind       Meaning
   ===========================================  =========  ==============================================
   one plane per slot                           invariant  no slot owned or reserved by two planes
   slot holds two planes                        assertion  a slot receives beats of one plane until it
                                                           is released
   beat for a slot that is not live             assertion  the crossbar sends only to live slots
   beat delivered without a credit              assertion  every beat belongs to an outstanding credit
   beat from before the core reset delivered    assertion  no owed beat survives the drain window
   beat out of order                            assertion  the beats of a plane reach the heads once, in
                                                           credit order
   slot stream does not start at a frame        assertion  each slot's stream starts at line 0
   slot released in mid-frame                   assertion  each slot's stream ends at a frame end
   torn or repeated line                        assertion  the line read at raster line r is line r
   credits fit the slot                         invariant  fill plus outstanding within the capacity
   no slot requested at a head that is off      invariant  ``sl_active`` only at a head that is on
   head switched off with a live slot,          assertion  refusals of ``HEAD_CTRL`` and ``BIST_CTRL``
   head BIST started with a live slot                      hold in the head
   owner request completes                      liveness   from every state the plane's request can end
   drain window ends                            liveness   from every state the window can end
   all beats drain                              liveness   from every state every queue and buffer can
                                                           empty
   ===========================================  =========  ==============================================

Liveness in rumur means that from every reachable state a state with the
property can be reached. The single core reset is spent early in some paths,
so a state that is stuck without a reset is still found. Cover statements
confirm that the model reaches a move, a core reset with beats owed, a beat
dropped in the window, a discard after an underrun and a whole frame held
after ``sl_active`` has fallen.

4. Arbiter model
================

4.1 Scope
---------

The model follows one plane through the arbiter loop and moves it between
slot 0 of head 0 and slot 1 of head 1. The other planes appear only as the
winner of the last compare or of head 1's lane in a cycle. The model registers
match the loop as listed below.

.. table:: Arbiter loop in the model

   =====  ====================================================================
   Cycle  Model registers
   =====  ====================================================================
   0      slot fill (``level``), the head's ``fl_level`` register
   1      ``captured`` fill, ``fe_ready`` register
   2      eligibility from the owner table, the captured fill, the outstanding
          count, the stopping flag and, in the stage-2 form, the stale mask
   3      ``request_3``
   4      ``request_4``, last compare with the stale mask and the stop (P5,
          P6), grant, outstanding and burst count update
   5      ``fc_valid`` to the fetch engine
   =====  ====================================================================

Sizes are in beats and cut down from the design as shown below. The margin is
kept at two bursts, as in the design.

.. table:: Sizes of the arbiter model

   ==============================  =====  ======
   Item                            Model  Design
   ==============================  =====  ======
   burst                           2      8
   bursts per frame                2      any
   margin                          4      16
   slot capacity                   8      512 per bank
   head delay (``D``)              2      up to 15
   ingress buffer                  2      64
   ==============================  =====  ======

In every cycle the model chooses freely: ``fe_ready``, whether the fetch
engine returns a beat, whether the lane delivers one, whether the plane wins
the last compare, a read from each live slot, a frame boundary at each head
with a slot change pending, and a move request.

4.2 Abstractions
----------------

* One plane is followed in full. The slack order is not modelled, and any
  other plane may win the last compare or the lane.
* Each slot is read at up to one beat a cycle, faster than the head's one
  pixel a cycle, which only lowers the fill.
* There is no reset or BIST. Both are covered by the messages model.

4.3 Properties
--------------

The model checks the stream assertions of the messages model (beat without a
credit, beat for a slot that is not live, slot stream not starting at a frame,
slot released in mid-frame), the invariant that the beats credited to a slot,
wherever they are, fit in it, the bound on credits after ``fe_ready`` falls,
and that a move completes and credits keep flowing (liveness).

5. Results
==========

``model/murphi/run.sh build/model`` generates, compiles (``-O2 -mcx16``) and
runs every model and variant with 4 threads and a limit of 300 seconds each.
It fails when a model fails, a variant passes or fails for another reason, or
a run is cut by the limit. The runs gave the results below, with the time in
seconds.

.. table:: Model runs

   ===================  =========================================  =========  ==  =================
   Run                  Switches                                   States     s   Result
   ===================  =========================================  =========  ==  =================
   handover             rules as specified                         1,596,376  32  pass
   handover_early       ``EARLY_REQUEST``                          1,627,516  34  pass
   handover_reserve     no ``RESERVE_TARGET``                      2,372      0   fails as expected
   handover_live_slot   no ``LIVE_SLOT_TAKEN``                     12,703     0   fails as expected
   handover_drop        no ``DROP_BY_ROUTE``                       1,883,256  63  fails as expected
   handover_drain       no ``DRAIN_WINDOW``                        15,150     0   fails as expected
   handover_bist_drain  no ``BIST_AFTER_DRAIN``                    106,085    1   fails as expected
   handover_off         no ``OFF_REFUSED``                         288        0   fails as expected
   handover_bist        no ``BIST_REFUSED``                        557        0   fails as expected
   handover_in_use      no ``IN_USE_BY_TABLE``                     2,016      0   fails as expected
   arbiter              rules as specified                         405,286    40  pass
   arbiter_early        ``EARLY_REQUEST``                          458,376    51  pass
   arbiter_stop         no ``STOP_AT_GRANT``                       439        0   fails as expected
   arbiter_no_mask      no ``STALE_MASK``                          24,764     0   fails as expected
   arbiter_mask_stage2  no ``MASK_AT_GRANT``                       61,942     1   fails as expected
   arbiter_no_mask_fe   no ``STALE_MASK``, ``fe_ready`` bound      1,224      0   fails as expected
   arbiter_margin       ``MARGIN`` 2                               177,640    7   fails as expected
   arbiter_fe_count     at most 1 credit after ``fe_ready`` falls  667        0   fails as expected
   arbiter_fe_window    credits at most 2 cycles after it          79         0   fails as expected
   ===================  =========================================  =========  ==  =================

The runs ``arbiter_no_mask`` and ``arbiter_mask_stage2`` allow 4 credits in
6 cycles after ``fe_ready`` falls, so that they show the overflow rather than
the credit bound. With a head delay of 3 cycles the arbiter model passes at a
margin of 4 beats and fails at 3, which confirms the ``D + 1`` rule at a
second point (run by hand, not by ``run.sh``).

6. Findings
===========

Each finding below is a counterexample of the rules as first written, with
the rule that fixed it. Traces are shortened to the events that matter.

6.1 A released slot that is still live is given away (P1)
---------------------------------------------------------

Plane 0 runs on head 0 and its slot holds a whole frame that has not been
shown. Plane 0 is released. Every credited beat has been delivered, so step 3
ends at once and the slot is neither owned nor reserved. Plane 1 is assigned to
the same slot and accepted. The top still sees ``sl_live`` high, so the
assignment completes at once and plane 1's first beat joins plane 0's frame in
the slot ("slot holds two planes"). With different timing the head releases the
slot at a frame boundary while the top's copy of ``sl_live`` is still high, and
the beat reaches a released slot. The shortest trace (an assign that lands
just before head 0's frame boundary) ends in "slot released in mid-frame".

6.2 The top's BIST in the drain window lets an owed beat through (P2)
----------------------------------------------------------------------

Plane 1 runs on head 0 and has one credit owed when the core reset comes. After
the reset head 0 is switched on and the top's BIST is started, which the first
rules allowed because no plane is owned. The BIST holds ``pl<p>_ready`` low, so
the fetch engine cannot return the owed beat within the window. The window
ends, the BIST ends and plane 1 is assigned to head 0 again. The owed beat
carries ``sof`` and is taken as the start of the new stream ("beat delivered
without a credit"). The same trace without the drain window fails at once
(switch ``DRAIN_WINDOW``).

6.3 A plane that stops for a release drops its own last beats (P3)
-------------------------------------------------------------------

The first rules dropped every beat of a plane that is not running, and a plane
stops running when the last credit of its frame is granted during a move or a
release. Plane 0 runs on head 0 and gets the credit for line 0 of a frame. A
release is taken, the credit for line 1 ends the frame, and the beat of line 0
then arrives and is dropped. Its outstanding count never reaches 0, so the
release never completes ("owner request completes" fails) and head 0 shows a
frame without its first line.

6.4 A reserved slot is not seen as in use (P4)
----------------------------------------------

Plane 0 runs on head 1 and a move to head 0 is taken. Head 0's slot is
reserved in the owner table but not yet requested, so a refusal that looks at
``sl_active`` and ``sl_live`` lets ``HEAD_CTRL`` switch head 0 off. Step 3 then
requests a slot at a head that is off ("no slot requested at a head that is
off"), and the move waits forever.

6.5 A credit is granted after step 3 (P5)
-----------------------------------------

The counter of the plane is at a frame start and its fill is low. In cycle 1
stage 2 finds the plane eligible. In cycle 2 a move is taken, and the request
moves to stage 3. In cycle 3 step 3 finds the plane stopping at a frame start
with nothing outstanding and lowers the old slot's ``sl_active``, while
stage 4 grants the request of cycle 1 (a burst with ``fc_sof``). In cycle 5
head 0 releases its empty slot at a frame boundary, and in cycle 6 the first
beat of the burst is delivered to it ("beat for a slot that is not live").

6.6 The stale mask formed in stage 2 lets three grants through (P6)
--------------------------------------------------------------------

With the mask formed in stage 2 from the grants of the two previous cycles,
the plane is granted in cycles 10, 11 and 12. The requests of cycles 11 and 12
were formed in stage 2 before the grant of cycle 10 existed, so all three read
the same outstanding count. The outstanding count rises from 1 to 7 beats in
three cycles while the slot holds 3, and the beats credited to the slot exceed
its capacity of 8 ("credits in flight fit the slot"). Without any mask the
overflow comes the same way, and up to 4 credits reach the fetch engine after
``fe_ready`` falls.

6.7 Bounds that are exact
-------------------------

The margin run (``MARGIN`` 2, head delay 2) overflows, so the margin must
cover ``D + 1`` beats. The fetch engine runs show that 2 credits can follow a
fall of ``fe_ready`` and that the last can come 3 cycles after it. These
bounds are therefore tight in the model, not only safe.

7. Testbench cases
==================

Each counterexample is a case for the top-level testbench, driven through the
ports by ring writes, the fetch engine model and the head timing, and checked
pixel by pixel against the reference model. The cases are listed below. The
bench's protocol, handover, core_reset and bist runs hold them, except the
sweeps of ``slot_still_live`` and ``move_at_frame_end`` over the write time and
the ``credit_spacing`` case, which are not in the bench. Only the models cover
those timings.

.. table:: Testbench cases from the counterexamples

   ==================  =========================================================  ==========================================
   Case                Scenario                                                   Pass condition
   ==================  =========================================================  ==========================================
   slot_still_live     Plane 0 on head 0 slot 0 with ``PL_SIZE`` 16 x 2 and a     the assign is REFUSED while head 0 shows
                       fetch latency of 20 cycles, so the slot holds whole        slot 0 live; it is taken after the frame
                       frames not yet shown. Release plane 0, then write an       boundary at which the held frames end;
                       assign of plane 1 to head 0 slot 0 before head 0's next    head 0 shows plane 0's frames whole,
                       frame boundary. Repeat with the assign landing at each     then plane 1 from a frame start
                       of the 8 cycles around the boundary.
   bist_in_drain       Plane 2 running with 3 credits owed when ``rst_n`` falls.  BIST_CTRL[0] is REFUSED while STATUS[0]
                       The fetch model returns the owed beats, the first with     is 1; the owed beats are counted as
                       ``sof``, only after ``pl2_ready`` has been high for 1,000  dropped; after the window plane 2's first
                       cycles. Write BIST_CTRL[0] at the first ring access        shown frame is one credited after the reset
                       taken after the reset, then assign plane 2 after the
                       window.
   release_mid_frame   Plane 1 with ``PL_SIZE`` 16 x 64 (one burst a line) and    no beat of plane 1 is dropped
                       the fetch latency at 1,000 cycles, so that a frame's       (PL_STATUS), the release completes
                       first beats are still owed when its last credits are       (PL_OWNER pending clears), and the last
                       granted. Write a release in mid-frame, and in a second     frame is shown whole on the old head
                       run a move.
   reserved_head_off   Plane 0 on head 1. Write a move to head 0, then at once    both writes are REFUSED until the move
                       ``HEAD_CTRL`` turning head 0 off and BIST_CTRL starting    completes; the move completes
                       head 0's BIST.
   move_at_frame_end   Plane 3 with ``PL_SIZE`` 16 x 2, ``fe_ready`` high and a   no credit of plane 3 after the frame's
                       fetch latency of 10 cycles. Write a move so that it is     last burst until the new slot is live; the
                       taken in each of the 6 cycles after a credit ending a      next credit has ``fc_sof``; both heads show
                       frame (sweep of the write time).                           whole frames
   credit_spacing      One plane with ``fe_ready`` high, the shortest fetch       never two credits of the plane within
                       latency and a slot of one bank that is read slowly (a      three cycles; credited minus shown or
                       small rectangle in a long frame).                          discarded pixels never above 1,024
   fe_ready_drop       Two planes streaming. The fetch model lowers               at most 2 credits of the plane after each
                       ``fe_ready[p]`` for 1 to 6 cycles at random times.         fall, none later than 3 cycles after it
   two_to_one_slot     Assign planes 0 and 1 to head 2 slot 1 in two writes       the second write is REFUSED
                       back to back.
   head_off_in_move    Move plane 0 from head 0 to head 1. During the move        every such write is REFUSED until the
                       write ``HEAD_CTRL`` to turn off head 0, then head 1, and   move completes and head 0 releases its
                       start the BIST of each head.                               slot
   reset_owed_beats    Plane 5 running with 5 credits owed when ``rst_n`` falls.  the owed beats are dropped; the first
                       The fetch model returns them over 1,000 cycles after the   frame of plane 5 after the reset is
                       reset, then plane 5 is assigned again.                     credited after it and shown whole
   ==================  =========================================================  ==========================================

8. What the models leave out
============================

* The models count a slot's buffer in beats and do not model the write
  packer, which joins two beats into one word. When a frame holds an odd
  number of beats (``w x h / 2`` odd), the last beat of the last frame before a
  release has no partner. The head must write that beat to its bank as a half
  word at the end of the frame. If it waits for a partner, the frame's last two
  pixels are never shown, and if ``fl_level`` counts them, the slot never
  empties and is never released. This is not model-checked.
* The arbiter model follows one plane. Two planes sharing a lane or the last
  compare are seen only as a lost cycle for the plane followed.
* Neither model checks the slack order or the throughput. Both are covered by
  the testbench.
* Ring packets, the ring reset and the register handshake are not modelled.
  A ring write is an atomic event in the top's ``clk`` domain.
* Sizes are cut down as given in sections 3.1 and 4.1, and the figures of the
  design are derived from the model sizes in section 2.
