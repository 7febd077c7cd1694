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
of R9 and R7. A later change to the architecture is reviewed the same way and
adds its rows here.

2. Findings
===========

Each finding is listed below with its failing case, its severity, the fix now
in the design and the testbench run or check that covers it. The runs are
those of the project's testbench.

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

   R2     One head blends four full-screen planes (1,920  serious    L = (S + 1) / 2 crossbar lanes per head, each     ``four_planes``
          active cycles in 2,200). It needs 4 pixels a               carrying one beat a cycle, and a write packer
          cycle, one crossbar beat a cycle gives 2, and              that takes L beats a cycle.
          a slot of one bank underruns within two lines.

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
          the first bytes, the node takes a data byte as             cycle, and a packet that starts at the 4th edge
          the header, and a write goes to a wrong                    after the rise, or later, is taken.
          address.

   R6     Credits bounded by the ingress buffer allow 8   serious    Credits are bounded by the free room of the       ``full_load`` with the fetch
          bursts (128 pixels) in flight for a plane that             slot, and the ingress buffer is protected by      model at 512 cycles
          needs 0.9 pixel a cycle, so any fetch latency              ``pl<p>_ready`` alone.
          above about 128 cycles underruns.

   R7     ``rst_n`` falls between edges, and              moderate   Ready outputs come from flip-flops that the       ``core_reset``
          ``pl<p>_ready``, from a flip-flop with a                   first reset synchronizer stage clears, and are
          synchronous reset, stays 1 for the next edge.              low from the edge at which the logic behind them
          The display pipe counts a beat that the reset              enters reset. This replaced a ready gated by an
          then drops.                                                asynchronously asserted reset (R15).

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
                                                                     Ready outputs stay low while BIST runs.

   R11    A beat with ``sof`` and ``eol`` is 66 bits,     moderate   A flip-flop side store for the two flags in the   ``backpressure``, with line
          and the ingress macro holds 64.                            ingress wrapper.                                  widths that are not a multiple
                                                                                                                       of 16 pixels

   R12    (2,900 + 5,618) / (100 x 150) = 56.8% before    moderate   The outline is sized from the routed estimate     floorplan check on the routed
          routing adds 8 to 24% of the cell area, so the             (about 103 x 155 um) and checked after routing.   head
          first head outline was over 54%.

   R13    A handover reserved nothing at its              serious    The destination slot is reserved when the         ``handover``
          destination. It could wait forever on a head               request is taken. Requests to a head that is off
          switched off in the meantime, and two planes               or to a taken slot are refused, and switch-off
          could be sent to one free slot.                            and BIST are refused while a slot is reserved.
                                                                     All of it is decided in the top's ``clk``
                                                                     domain, with ``HEAD_CTRL`` and ``BIST_CTRL``
                                                                     moved to the top.

   R14    After a core reset, an owed beat that carried   moderate   For 2,048 cycles after the reset every beat is    ``core_reset``
          ``sof`` ended the drop rule of R9, and up to               dropped and no credit is given, against the
          320 stale pixels reached the next owner.                   fetch engine's bound of 1,024 cycles for every
                                                                     beat of a credit.

   R15    An asynchronous reset assertion reached ports   serious    Both resets are asserted and released through     ``core_reset``, crossing check
          that the running display pipe samples.                     two-flop synchronizers, and ready outputs are     of sign-off
          ``pl<p>_ready`` could change inside the pipe's             cleared by the first synchronizer stage.
          setup window, and the synchronous reset input
          of the ``fc_valid`` flip-flop changed at an
          arbitrary time.

   R16    Slack ignored blanking. Planes waiting in       serious    Each head reports the cycles until each slot's    ``arbiter``
          vertical blanking with empty slots won credits             next read (``fl_wait``), which is added to the
          from a plane on screen, which could underrun.              slack that orders the planes. The room check
                                                                     keeps the fill alone.

   R17    A head switched off and on again kept the       serious    Every leaf gate's enable is ORed with the         ``regs``, with a head switched
          state of flip-flops behind leaf gates that                 combined reset (the level reset or the local      off and on mid-stream
          were closed, because the local reset did not               head reset).
          open those gates.
   =====  ==============================================  =========  ================================================  ==============================

