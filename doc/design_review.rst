.. ============================================================================
.. design_review.rst : Amalfi-DCX plan review findings and fixes
.. ============================================================================

========================
Amalfi-DCX design review
========================

1. Review
=========

The plan of Amalfi-DCX was reviewed before design work by engineers who had
no part in it and worked from the requirements and the plan alone. They took
concrete cases through it step by step (area and pin counts against the
floorplan, timing budgets across the levels and corners, the clock and power
plans, and the hazards of the design itself), recomputed its budgets and
reported only faults that they could show with a failing case. The plan was
then fixed, and the fixes stand in the Amalfi-DCX plan and the Amalfi-DCX
interface specification.

Rows R1 to R12 come from that review. Rows R13 to R17 were found in the same
way on the plan with the first fixes applied, and R14 and R15 replace the fixes
of R9 and R7. Rows R18 to R23 are the counterexamples that model checking found
in the credit and handover rules as first written. Their fixes are the rules
P1 to P6 of the Amalfi-DCX credit and handover protocol, section 2, and its
section 6 gives each trace in full.

Later changes to the design are carried into the rows they touch. Two slots a
head were built from the first synthesis (R2, R12), the frame markers are no
longer stored past the ingress drop filter (R11), and both resets now pass
through three-stage synchronizers (R5, R7, R15).

2. Findings
===========

Each finding is listed below with its failing case, its severity, the fix now
in the design and the run or check that covers it. The runs are those of the
project's testbench, and a model is a Murphi run of ``make model``. The table
names the covering run, not its result, and the model results are given in
section 5 of the protocol document. Row R24 was found on the first routed top
level (run 05). Rows R25 to R31 come from an independent review of the clock
tree and hold repair changes of run 06, made by engineers who had no part in
them and worked from the requirements and the plan's sections 4.3 and 4.6, on
a trial tree stage of the head and on copies of the run 05 databases. Rows
R32 to R35 come from an independent review of the arbiter's plane gates of
run 08, worked in the same way from the requirements and the plan's sections
2.2, 4.3 and 5, with every bench run repeated in lock-step against the top of
run 07.
Rows R36 to R42 come from an independent review of the delay cells in the
free-running clock chains and of the top's routed ECO of run 09, worked in the
same way from the requirements and the plan's section 4.6, on the trial tree
stages and the trial route of run 09.

.. table:: Review findings

   =====  ==============================================  =========  ================================================  ==============================
   No.    Finding                                         Severity   Fix                                               Covered by
   =====  ==============================================  =========  ================================================  ==============================
   R1     All heads off at power-up. The root gate        serious    Every clock-gate enable is ORed with the reset.   four-state reset simulation
          closes in the first edges of reset, so about               An always-on group on the ungated clock holds     with all heads off, ``idle``,
          5,000 flip-flops with synchronous resets see               the reset synchronizers, the ``clk`` side of the  ``regs``
          no edge and the head outputs stay unknown. A               ring node, the registers and the root-gate
          ring write that switches the head on waits for             enable. Switching a head applies 4 cycles of
          an acknowledge from behind the closed gate,                local reset with the gate open.
          and BIST and register reads hang with it.

   R2     One head blends four full-screen planes (1,920  serious    L = (S + 1) / 2 crossbar lanes per head, each     ``four_planes``, with both
          active cycles in 2,200). It needs 4 pixels a               carrying one beat a cycle, and a write packer     slots of one head loaded
          cycle, one crossbar beat a cycle gives 2, and              that takes L beats a cycle. At the built S = 2 a
          a slot of one bank underruns within two lines.             head blends at most two planes, and its one lane
                                                                     gives 2 pixels a cycle against 1.75.

   R3     VDD and VSS bumps alternate on a 50 um grid,    serious    Each rail on its own 50 um pitch, with VSS        IR check of sign-off on
          which leaves each rail one bump per 5,000 um2.             offset by 25 um in both directions.               ``amalfi_dcx`` with the bumps
          With about 1.7 W/mm2 from the banks the top's                                                                as sources
          drop comes to about 2.8%, over its share of
          1.92%.

   R4     ``rst_n`` is held for 200 ring cycles while     serious    A four-phase handshake that either reset returns  ``core_reset``, with a ring
          the ring reads and writes. A request waits for             to idle. Each node keeps a ``ring_clk`` copy of   access in the first cycle
          an acknowledge that the reset holds off, the               the core reset, and while it is asserted an       after the reset
          response leaves with stale data, and a pending             access raises no request and is answered at once
          write is done after the reset (or, with a                  with RESET.
          toggle handshake, the last write is replayed).

   R5     A packet starts in the ring cycle after         serious    Packets of 7 bytes with an idle cycle between     ``ring_reset``
          ``ring_rst_n`` rises. The synchronizer loses               them. A node leaving reset waits for an idle
          the first bytes, the node takes a data byte as             cycle, and a packet that starts at the 5th edge
          the header, and a write goes to a wrong                    after the rise, or later, is taken.
          address.

   R6     Credits bounded by the ingress buffer allow 8   serious    Credits are bounded by the free room of the       ``full_load`` with the fetch
          bursts (128 pixels) in flight for a plane that             slot, and the ingress buffer is protected by      model at 512 cycles
          needs 0.9 pixel a cycle, so any fetch latency              ``pl<p>_ready`` alone.
          above about 128 cycles underruns.

   R7     ``rst_n`` falls between edges, and              moderate   Ready outputs come from flip-flops that the       ``core_reset``
          ``pl<p>_ready``, from a flip-flop with a                   second reset synchronizer stage clears, and are
          synchronous reset, stays 1 for the next edge.              low one edge before the logic behind them enters
          The display pipe counts a beat that the reset              reset (R15). This replaced a ready gated by an
          then drops.                                                asynchronously asserted reset.

   R8     Plane moves from head 2 to head 1, and head 2   moderate   A head cannot be switched off while it has a      ``handover``
          is switched off before its frame boundary,                 live or reserved slot, decided at the top (R13).
          which then never comes. The handover waits
          forever.

   R9     Plane 3 has 5 credits outstanding when          moderate   The drain window of R14, which replaced dropping  ``core_reset``
          ``rst_n`` falls. The beats owed for them                   beats until one carries ``sof``.
          arrive after the reset and reach the next
          owner ahead of its ``sof``.

   R10    The top's BIST starts while the heads display.  moderate   A top BIST start is refused while a plane is      ``bist``, with a start refused
          The ingress buffers switch to March data and               owned or pending, and a head BIST start while     while a slot is live
          the heads show it.                                         the head is off or has a live or reserved slot.
                                                                     Ready outputs stay low while BIST runs. The
                                                                     top's BIST is also refused in the drain window
                                                                     (R19).

   R11    A beat with ``sof`` and ``eol`` is 66 bits,     moderate   Replaced, because no marker is stored and the     ``backpressure``, which still
          and the ingress macro holds 64.                            case no longer arises. The drop filter reads      checks short last bursts (line
                                                                     ``sof`` before the buffer, ``eol`` is not read,   widths that are not a multiple
                                                                     and the plane bus and crossbar lanes carry the    of 16 pixels)
                                                                     64 data bits. The side store is removed.

   R12    (2,900 + 5,618) / (100 x 150) = 56.8% before    moderate   The outline is sized from the routed estimate     floorplan check on the routed
          routing adds 8 to 24% of the cell area, so the             (105.6 x 158.2 um at S = 2) and checked after     head
          first head outline was over 54%.                           routing.

   R13    A handover reserved nothing at its              serious    The destination slot is reserved when the         ``handover``
          destination. It could wait forever on a head               request is taken. Requests to a head that is off
          switched off in the meantime, and two planes               or to a taken or still live slot are refused
          could be sent to one free slot.                            (R18), and switch-off and BIST are refused while
                                                                     a slot is reserved (R21). All of it is decided
                                                                     in the top's ``clk`` domain, with ``HEAD_CTRL``
                                                                     and ``BIST_CTRL`` moved to the top.

   R14    After a core reset, an owed beat that carried   moderate   For 2,048 cycles after the reset every beat is    ``core_reset``
          ``sof`` ended the drop rule of R9, and up to               dropped and no credit is given, against the
          320 stale pixels reached the next owner.                   fetch engine's bound of 1,024 cycles with
                                                                     ``pl<p>_ready`` high for every beat of a credit.

   R15    An asynchronous reset assertion reached ports   serious    Both resets are asserted and released through     ``core_reset``, crossing check
          that the running display pipe samples.                     three-stage synchronizers. Ready outputs are      of sign-off
          ``pl<p>_ready`` could change inside the pipe's             cleared from the second stage and the logic from
          setup window, and the synchronous reset input              the third. Clearing the ready outputs from the
          of the ``fc_valid`` flip-flop changed at an                first stage, the first form of this fix, fails
          arbitrary time.                                            the crossing check of sign-off, which lets a
                                                                     synchronizer's first stage feed only the next.

   R16    Slack ignored blanking. Planes waiting in       serious    Each head reports the cycles until each slot's    ``arbiter``
          vertical blanking with empty slots won credits             next read (``fl_wait``), which is added to the
          from a plane on screen, which could underrun.              slack that orders the planes. The room check
                                                                     keeps the fill alone.

   R17    A head switched off and on again kept the       serious    Every leaf gate's enable is ORed with the         ``regs``, with a head switched
          state of flip-flops behind leaf gates that                 combined reset (the level reset or the local      off and on mid-stream
          were closed, because the local reset did not               head reset).
          open those gates.

   R18    Plane 0 is released from a slot that still      serious    A slot that is still live, as the top sees        ``handover``, ``protocol`` (an
          holds a frame not yet shown. Plane 1 is                    ``sl_live``, cannot be assigned (P1).             assignment while the slot
          assigned to the slot before head 0's frame                                                                   holds its last frame), model
          boundary and is accepted, because the slot is                                                                ``handover_live_slot``
          neither owned nor reserved. Its first beat
          joins plane 0's frame, or with other timing
          reaches the slot after the head has released
          it.

   R19    Plane 1 has a credit owed when ``rst_n``        moderate   A top BIST start is refused while the drain       ``core_reset`` (a top BIST
          falls. After the reset the top's BIST is                   window is open (P2).                              start in the window with beats
          started, which no owned plane blocks, and                                                                    owed), ``bist``, model
          holds ``pl<p>_ready`` low, so the owed beat                                                                  ``handover_bist_drain``
          arrives after the drain window. Plane 1 is
          assigned again, and the owed beat, which
          carries ``sof``, starts its new stream.

   R20    Every beat of a plane that was not running was  serious    Beats are dropped only in the drain window, for   ``protocol`` (a release and a
          dropped, and a plane stops running when the                a plane without owner, and until the first        move taken while a frame's
          last credit of its frame is granted in a move              ``sof`` after the plane starts to run. A plane    first beats are owed, none
          or a release. Plane 0 gets the credit for line             that stops keeps its beats until the old slot is  dropped), model
          0, a release is taken and the credit for line              done (P3).                                        ``handover_drop``
          1 ends the frame. The beat of line 0 then
          arrives and is dropped, the release never
          completes and head 0 shows a frame without its
          first line.

   R21    Plane 0 runs on head 1 and a move to head 0 is  serious    A head is in use while one of its slots is owned  ``handover`` (a move to an
          taken. Head 0's slot is reserved in the owner              or reserved in the owner table or is seen live.   empty head), ``protocol``,
          table but not yet requested, so a refusal that             A reserved slot counts before its ``sl_active``   model ``handover_in_use``
          looks at ``sl_active`` and ``sl_live`` lets                rises (P4).
          ``HEAD_CTRL`` switch head 0 off. The new slot
          is then requested at a head that is off, and
          the move waits forever.

   R22    A plane at a frame start is found eligible in   serious    The stop at a frame start is applied again at     model ``arbiter_stop``. The
          stage 2, and a move is taken in the next                   the grant in stage 4, whatever request the plane  ``protocol`` and ``handover``
          cycle. The owner table sees the plane stopped              holds in stages 3 and 4 (P5).                     runs check every credit and
          with nothing outstanding and drops the old                                                                   pixel but do not force this
          slot's ``sl_active``, while stage 4 grants the                                                               timing.
          earlier request, the first credit of a new
          frame. The head releases the empty slot at its
          frame boundary, and the burst's first beat
          reaches a slot that is not live.

   R23    With the stale mask formed in stage 2 from the  serious    A plane granted in either of the two previous     credit monitor in every run,
          grants of the two previous cycles, a plane is              cycles is left out at the compares after its      ``backpressure`` (``fe_ready``
          granted in three cycles in a row, because the              grant, the last compare included (P6), so the     drops), models
          later two requests were formed before the                  outstanding count behind every grant is exact.    ``arbiter_mask_stage2`` and
          first grant. The beats credited to the slot                                                                  ``arbiter_no_mask``
          exceed its capacity. Without any mask the same
          overflow occurs, and up to 4 credits follow a
          fall of ``fe_ready``.

   R24    The ring and test pins sit in the middle of     serious    The channel between heads 1 and 2 and the south   run 05, sign-off ``electrical``
          the south edge, 160 um below the strip, and                channel under those pins keep their rows for      and ``slack`` of the top, the
          no channel holds rows. Their wires from the                repeaters. Each head output that meets top logic  floorplan check
          strip and from the last head run with no                   or a port gets a buffer at its pin, and a port
          repeater. At the first routed top,                         it drives gets a second one, since the resizer
          ``scan_out[7]`` reached 656 ps of slew against             sizes nothing against the head's model and never
          320 ps and ``scan_in[5]`` missed setup by                  repeats a wire that ends on a port.
          76 ps.

   R25    Moving the tree builder's delay chains behind   serious    The stage repairs those enables before the        run 06, head tree stage and
          the always-on gates puts those gates' clock                branches are balanced, and sign-off times every   sign-off ``slack``
          pins on the clock port net, 350 ps earlier.                gate enable. The head's tree stage now ends at
          Their enables, launched by flip-flops at the               +2.8 ps.
          leaves, lose as much setup (down to -452 ps
          before repair), and the tree stage ended at
          -44.2 ps.

   R26    Gates whose delay moved behind them cannot be   serious    A late gate with delay behind it loses one stage  run 06, head tree stage
          made earlier, since their clock pin is already             of it, and an early free-running gate gains one
          on the port net. Balancing stopped with                    behind it.
          branches 25.8 ps late and a register spread of
          84.3 ps against 38.3 ps.

   R27    The lockup latches got delay cells with no      serious    Latches get ``BUFx2`` of about 12 ps at the fast  run 06, sign-off ``slack`` in
          setup check, since their setup reads zero from             corner, as few as the miss needs.                 ``shift``
          time borrowing. Three ``HB4xp67`` of 110 to
          135 ps each left the next flop of the chain at
          -44.2 ps.

   R28    Delay cells went to the endpoint cell's         serious    Cells go to the pin. The guard takes 120 ps a     run 06, tree and ECO stage
          origin, which for a bank is its corner, up to              cell, and every endpoint left below the margin    logs
          62 um from the pin. The setup guard assumed 90             is listed in the stage's log.
          ps a cell against 105 to 113 ps, and skipped
          endpoints went unreported.

   R29    The top's routed ECO assumed 10 ps for a        serious    Each candidate buffer from ``BUFx2`` to           run 06, top ECO log, flat
          ``BUFx2`` ahead of a head clock pin, which                 ``BUFx12`` is timed and the one nearest the mean  timing
          measures 28 to 39 ps. Heads 29.6 to 46 ps                  is kept. A late pin is reported.
          early would end 34 to 52 ps late, and late
          pins went unreported.

   R30    Splitting wide clock leaves skipped every leaf  moderate   Dummy loads are left out of the test and stay on  run 06, top tree stage log,
          with a dummy load, which on the second routed              the original leaf, and the clock nets are         sign-off ``clocks``
          top were the widest two (128.4 and 100.1 um).              repaired after a split.

   R31    The plan says the root gate's enable flip-flop  remark     The plan states the leaf clock and the 290 ps of  sign-off ``slack``
          is placed beside the gate because the gate                 setup that it leaves the enable at the slow
          samples it at the root, but the flip-flop is               corner.
          clocked at the leaves, about 400 ps after the
          gate.

   R32    The stage 3 registers, packed so that each      serious    Each group's plane bits are taken out as a view   four-state reset simulation
          group's can be written on its own clock, were              of their own, indexed by the generate index.
          read with a part select behind a loop index.
          The four-state reset simulation's compiler
          rejects that, and the check stopped with 8
          errors.

   R33    The plan's argument for the plane gates said    remark     Section 4.3 states the argument in full.          ``arbiter`` with the gated
          that a plane's registers are read only while                                                                 planes sequence, lock-step
          it is owned (stage 3 reads every plane's slack                                                               comparison (run 08)
          each cycle), that both capture halves hold the
          new slot (each plane is captured in one), and
          three cycles where four were seen. It left out
          delivered beats, ``fe_ready_q`` and the group
          gate's enable.

   R34    The gated planes sequence had no bench run of   remark     The ``arbiter`` run ends with a core reset and    ``arbiter``, which fails with
          its own, since the list already holds the                  the gated planes sequence.                        each plane gate opened by
          twelve runs that the sign-off allows.                                                                        ``owned`` alone

   R35    The partial-load row of the pending list and    remark     Both are rewritten with run 08's figures.         ``checks/power_modes.sh``
          the plan's section 7.6 still described a
          single arbiter gate.

   R36    Chain targets were held as pin handles taken    serious    Each target is kept by name, on a load that       tree stages of run 09
          before any edit. Where a chain's last stage                stays (or the stage's own output), and chains     (rebuild 09j)              
          feeds another chain's first link, the chain                are rebuilt from the root down.
          was timed against a destroyed pin (shown on a
          chain built by hand in the head's tree stage),
          and a chain below another was timed before it.

   R37    The routed ECO's trials undo their              moderate   The extraction is read again after each set of    run 09, late-head step on
          connections, but the moved pins lose their                 trials.                                           trial 08b's route
          extracted parasitics: one trial on the ring
          clock's root moved its mean by 5.4 ps, against
          the heads' tolerance of 8 ps.

   R38    Delay cells lose less delay from the slow to    remark     No change. Sign-off's clock check holds the port  sign-off ``clocks`` and
          the fast corner than buffers (0.53 against                 registers within 30 ps of the mean at every       ``slack`` of the rebuild
          0.57 of their delay). Branches behind many of              corner, and hold is repaired at both corners.
          them read up to 25 ps earlier against the
          mean at the fast corner than at the slow one
          (placement estimate).

   R39    The plan said a rebuilt chain lands within 5    remark     Sets already timed are not tried again, and the   tree stages of run 09
          ps, but up to 8 ps was kept, and the retries               plan states both bounds.
          could time the same set four times.

   R40    A clock pin could move up past a rebuilt        remark     No pin moves past a rebuilt chain's cell.         tree stages of run 09
          chain's only delay cell, which would drop the
          chain's whole delay in one step.

   R41    The new delay cells took the first of the old   remark     They are spread over the old links' places, the   tree stages of run 09
          links' places, so that the last, weakest one               last beside the chain's last stage.
          drove up to 21 um to the last stage (85 ps of
          slew).

   R42    The plan and the top's ECO comments left out    remark     Both are corrected.                               n/a
          the chains ahead of ungated leaves, still said
          that a late head pin is only reported, and
          gave the wrong step of a ``BUFx2``.
   =====  ==============================================  =========  ================================================  ==============================
