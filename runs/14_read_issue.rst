.. ============================================================================
.. 14_read_issue.rst : rebuild after the read engine's earlier read
.. ============================================================================

=====================================================
Runs 14 to 16: rebuild after the read engine change
=====================================================

A pixel that followed a padded half word in a slot's prefetch buffer was
shown as an underrun although it had arrived long before the raster reached
it. The read engine now issues its next read in the cycle that pops the
head word's last pixel (commit b715125, called for by the bench step
beat_gaps of commit e298b66). The design is laid out, so both levels were
built again from an empty folder. The flat timing script's shift-mode miss
of runs 11 to 13 was traced to the script itself and mended (commit
96ee065).

1. The bench step and what it showed
====================================

Plane 2 is shown alone in a 24 x 8 rectangle of head 1 (60/80 x 8/30,
fetch latency 40), and the link pauses once ahead of beat 3 or beat 5 of the
slot's first frame. Every beat is taken more than 1,700 cycles before the
raster reaches its pixels, so no pixel may underrun. Before the change every
round failed, and after it every round passes:

.. code-block:: text

   before: ERROR model: head 1 cycle 36308 x 6 y 0 frame 11: slot 0 transparent at pixel 6 of plane 2 frame 4, whose beat was taken at the link at cycle 34586, 1715 cycles before the raster reached it
   before: beat_gaps: slot 1.0, beat 3 taken 3 cycles after beat 2: head 1 counted 1 underrun pixels, expected 0 to 0
   after:  beat_gaps: slot 1.0, beat 3 taken 3 cycles after beat 2: head 1 counted 0 underrun pixels, 0 reached before their beat was taken, 0 to 0 allowed
   after:  beat_gaps: slot 1.1, beat 5 taken 7 cycles after beat 4: head 1 counted 0 underrun pixels, 0 reached before their beat was taken, 0 to 0 allowed

The lone third beat is written as a half word, because its partner is late
and the slot holds nothing else once the engine has read the first word.
The half word then sits behind that full word in the prefetch buffer. The
engine's room was counted from the registered word flags, so the next read
went out one cycle after the full word's last pop. A read can be used three
cycles after it is issued, and the half word covers only two strobes. With beat 5 late the step needed a pause of 4 cycles to fail before
the change, not 3, so it uses 4 and 7 there. The twelve bench runs pass at
both levels with the change. Only PLANES_PER_HEAD = 2 was simulated; the
engine has no dependence on the number of slots.

2. Flat timing in shift mode
============================

Runs 11 to 13 read up to -20.9 ps of hold in shift mode on the top's input
ports, while the top's sign-off read none. The path lies inside the top
(``pl0_valid`` through a hold buffer to ``g_plane[0].u_ingress.link_valid_reg``),
and only the launch reference differed:

.. table:: Shift mode hold of pl0_valid at the slow corner on run 13, ps

   ========================================  ============  ================
   Item                                      Flat script   Top's sign-off
   ========================================  ============  ================
   clock at the budget's reference register  570.8         602.1
   port, hold buffer, gate and wire          75.3          75.3
   clock at ``link_valid_reg``               658.6         658.6
   uncertainty and library hold              8.4           8.4
   slack                                     -20.9         +10.4
   ========================================  ============  ================

The shift constraints hold ``scan_en`` and ``test_mode`` at 1 before they
set the port budgets, and OpenSTA passes no rising edge through an ICG whose
SE is 1. The script released the gates only after reading the constraints,
so the budgets' reference register was picked among the ungated registers,
which are clocked earlier. The release now comes before the first arrival
is measured. On run 13's netlists the script then read +8.3 ps (slow corner)
and +2.3 ps (fast corner) of shift hold, and the two ports above +10.4 and
+7.4 ps, within 0.1 ps of the top's sign-off reports. On run 16's
netlists the script's bad input still fails as it must:

.. code-block:: text

   case flat_head_clock_late: fails as it must: FLAT_TIMING FAIL: func WC: hold -191.9 ps across the boundary (u_head2/scan_lockup_6/D)

3. Run 14 and trial 14h
=======================

``make signoff SIGNOFF_FLAGS=--record`` from an empty folder, in a checkout
of f5144b9 with the read engine change and the flat timing script of the
commits above applied, from 00:18. Its RTL, flow and scripts are those of
commit b715125, and only the bench is older. The head failed two items:

.. code-block:: text

   eco: detailed route stopped (DRT-1231), every signal net is routed again
   eco: setup 11.0 ps hold 4.8 ps slew violations 5 unbuffered ports 0
   electrical slew/func/SS: 5 pins over; worst _22026_/A1 0.3972 ns (at most 0.32)
   clocks slew/func/TT: 61.198 ps (at most 60), u_core.g_slot[0].u_reader.word1_data[81]_reg/CLK; 5 of 3664 pins over

The ECO's router stopped on two scan inputs without an access point and
routed every net again, after which five pins behind hold buffers read up to
397 ps of slew. The head ran one ECO round, so nothing repaired them. The
run was stopped in the top's ECO.

Trial 14h ran the head's ECO again on run 14's routed head with a second
round allowed. The second round cleared the slew (setup +11.3 ps, hold
+8.1 ps, no slew violation), and the head now allows two rounds (commit
101c465).

4. Run 15
=========

``make signoff SIGNOFF_FLAGS=--record`` from an empty folder at commit
101c465, 00:55 to 03:09, make exit 2. The head's router did not stop this
time, and its second ECO round cleared the 5 slew violations of the first.
The head failed clock slew only, and the top failed only the levels check
that follows from it:

.. code-block:: text

   SIGNOFF FAIL dcx_head (not signed off): 27 passed; failed: clocks
   clocks slew/func/TT: 61.065 ps (at most 60), u_core.g_slot[0].u_reader.word1_data[81]_reg/CLK; 5 of 3664 pins over
   SIGNOFF FAIL amalfi_dcx (not signed off): 29 passed; failed: levels
   FLAT_TIMING PASS: worst setup 0.0 ps (func_WC), worst hold 3.6 ps (func_BC), every net annotated, no endpoint unconstrained

The leaf behind slot 0's word1 gate reaches five flip-flops 48 um from its
buffer. They read 64.2 ps at the slow corner, under the head's clock-pin
threshold of 66 ps, which assumed a tenth more slew at the slow corner than
at TT. Here the slow corner reads 5% more, as at the top, so the head now
uses the top's 62 ps (commit 0a59f42). Flat timing passes in both modes with
the mended script; its 0.0 ps of setup is the lockup latch that borrows.
Every other project script passed.

5. Run 16
=========

``make signoff SIGNOFF_FLAGS=--record`` from an empty folder at commit
0a59f42, 01:47 to 03:53, make exit 0. The head's ECO buffered the far
word1 pins in its first round and cleared 5 slew violations in its second.
The top's ECO ran three rounds. The first left 7 slew violations, which the
second cleared, and the third took hold from +4.7 to +5.0 ps, above the
ECO's 5 ps margin.

.. code-block:: text

   eco: clknet_4_0__leaf_u_core.g_slot\[0\].u_reader.u_word1_gate.gclk, 5 clock pins over 62.0 ps, BUFx12_ASAP7_75t_L at their centroid
   summary: final wns 14.5 ps tns 0.0 ps hold 8.1 ps cells 23047 ... cell_area 3437.5 um2 util 53.9%   (head)
   summary: final wns 9.2 ps tns 0.0 ps hold 5.0 ps cells 24776 ... cell_area 3727.6 um2 util 65.7%   (top)
   SIGNOFF PASS dcx_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amalfi_dcx: 30 passed; not applicable: frozen, antenna, faults, record
   clocks slew/func/TT 55.157 ps (at most 60), u_core.g_slot[0].u_reader.word1_data[21]_reg/CLK; 0 of 3664 pins over   (head)
   FLAT_TIMING PASS: worst setup 0.0 ps (func_WC), worst hold 4.3 ps (func_BC), every net annotated, no endpoint unconstrained
   idle: cells 10.03% of full load (2.527 of 25.198 mW, bar 15%)
   partial: cells 34.85% of full load (8.782 of 25.198 mW, bar 35%)
   IR_SCALED PASS: worst rail VDD at 2.330% against 3.00%, at 1.25 times full load

Every project script passed: floorplan, SLVT (head 9.5%, top 8.8%), gated
flip-flops (94.4%, 94.1%), four-state reset, scan shift through every chain,
BIST on the final netlists, power by workload and SRAM enables, flat timing
and the summed IR. The mutant survivors are those of run 12 (head 10, 17,
24, 99 and the ring-node tag, now numbered 102; top 26). The head
synthesized to 20,534 cells (run 12: 20,354) in the same outline.

.. table:: Run 13 against run 16

   ===================================  ============  ============
   Figure                               Run 13        Run 16
   ===================================  ============  ============
   head synthesized cells               20,354        20,534
   head hold, ps                        +6.6          +8.1
   head clock slew at TT, ps            59.96         55.2
   head port skew on clk, ps            33.9          46.1
   top setup / hold, ps                 +28.1 / +5.1  +9.2 / +5.0
   top port skew on clk, ps             48.3          33.3
   top clock slew at TT, ps             41.0          43.7
   top pin slew at SS, ps               297           311.5
   flat timing, worst hold, ps          -20.9         +4.3
   partial-load share                   34.78%        34.85%
   idle share                           9.81%         10.03%
   summed IR at 1.25 x, VDD             2.255%        2.330%
   ===================================  ============  ============

Not run or not checked: no hand-off views were written from run 16 and no
release was made of it. Run 14 and run 15 differ in the head's detailed
route (setup +12.6 and +12.0 ps after it) although their inputs were the
same, so detailed routing did not repeat exactly under the load of two
runs side by side.
