.. ============================================================================
.. integration.rst : Amalfi-DCX integration notes for the SoC
.. ============================================================================

=============================
Amalfi-DCX integration notes
=============================

1. Design
=========

Amalfi-DCX is the multi-head display crossbar of the cockpit SoC, which holds
one instance of its top level, ``amalfi_dcx``. The block takes eight plane
streams from the display pipe on 64-bit valid/ready links and drives the
cluster, center, passenger and head-up displays at one 30-bit pixel per core
cycle each. A deadline arbiter hands fetch credits back to the display pipe's
fetch engine, and a configuration ring on its own clock reaches every register
and starts the memory BIST.

The top holds four instances (``u_head0`` to ``u_head3``) of the hardened head
partition ``dcx_head``, whose views are delivered with the top's.
Both levels are built in ASAP7 for a 1.0 GHz core clock at the slow corner
(SS, 0.63 V, 100 C), with two slots per head (``PLANES_PER_HEAD`` = 2). The
ports, protocols and registers are specified in the Amalfi-DCX interface
specification, and the floorplan, clocking and budgets are derived in the
Amalfi-DCX plan. These notes give what the SoC must supply and what the block
assumes at its boundary.

The main physical figures of the top are listed below (the Amalfi-DCX plan,
sections 6.2 and 6.4).

.. table:: Outline of amalfi_dcx

   ========================  =====================================================
   Item                      Value
   ========================  =====================================================
   die                       481.2 x 240.8 um, 2:1
   heads                     four of 107.8 x 160.4 um in a row along the south
                             side, head 0 to head 3 from west to east, in 10 um
                             channels
   signal layers             M1 to M7
   supply                    M8 and M9 mesh, fed by VDD and VSS bumps (section 10)
   pins                      north and south edges only, on M5
   ========================  =====================================================

2. Pins
=======

Every pin lies on the north or the south edge, on M5, 0.192 um deep from the
die edge and centred on an M5 track. The west and east edges carry no pin.
Within each span below, the pins are spread evenly over the span in the order
given, from west to east. The exact positions are in the LEF abstract
(section 11).

.. table:: Pin spans of amalfi_dcx

   ======  ===============================  ====================================================  ====
   Edge    Span                             Pins, west to east                                    Pins
   ======  ===============================  ====================================================  ====
   north   above ``u_head0``                plane 0, plane 1, ``px0``                             169
   north   above ``u_head1``                plane 2, plane 3, ``px1``                             169
   north   channel between ``u_head1``      ``fc_valid``, ``fc_plane[0]`` to ``fc_plane[2]``,     15
           and ``u_head2``                  ``fc_sof``, ``fe_ready[0]`` to ``fe_ready[7]``,
                                            ``clk``, ``rst_n``
   north   above ``u_head2``                plane 4, plane 5, ``px2``                             169
   north   above ``u_head3``                plane 6, plane 7, ``px3``                             169
   south   channel west of ``u_head0``      ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]``     16
                                            to ``scan_out[7]``
   south   40 um about the middle of the    ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0]``     22
           edge                             to ``ring_in_data[7]``, ``ring_in_valid``,
                                            ``ring_out_data[0]`` to ``ring_out_data[7]``,
                                            ``ring_out_valid``, ``scan_en``, ``test_mode``
   ======  ===============================  ====================================================  ====

A plane group p holds ``pl<p>_valid``, ``pl<p>_sof``, ``pl<p>_eol``,
``pl<p>_data[0]`` to ``pl<p>_data[63]`` and ``pl<p>_ready`` in that order, and a
pixel group h holds ``px<h>_de``, ``px<h>_hsync``, ``px<h>_vsync`` and
``px<h>_data[0]`` to ``px<h>_data[29]``. Each head group spreads its 169 pins
over the head's 107.8 um, 0.64 um a pin. The north edge holds 691 signals and
the south edge 38.

The display pipe abuts the north edge, and its pins must meet these in the
same order and at the same positions. Planes 2h and 2h + 1 sit above head h,
but ownership is set by software, and any plane can be assigned to any slot of
any head (section 7).

3. Clocks
=========

The block has two clock inputs and generates no clock of its own. They are
listed below.

.. table:: Clocks

   ============  ==================  ==========  ==========  =====================================
   Clock         Pin                 ``func``    ``shift``   Drives
   ============  ==================  ==========  ==========  =====================================
   ``clk``       north, fetch group  1.000 ns    10.000 ns   the core logic of both levels, scan
                                                             chains 0 to 6
   ``ring_clk``  south, middle       5.000 ns    10.000 ns   the ring path and the ring side of
                                                             each node, scan chain 7
   ============  ==================  ==========  ==========  =====================================

``clk`` is the SoC's 1.0 GHz core clock, on which the display pipe's links and
the fetch engine also run, and ``ring_clk`` is the 200 MHz clock of the SoC's
configuration master. In scan shift both come from the tester at 100 MHz. The
two clocks are asynchronous in both modes, and every crossing between them is
synchronized inside the block (the Amalfi-DCX plan, section 4.1). No port is
on a divided or generated clock. Both clocks must run while either reset is
asserted, because every flip-flop is reset synchronously.

Each clock is timed with 30 ps of setup and 8 ps of hold uncertainty, which
must cover the SoC's jitter at the pin. Cells and nets carry a 5% early and
late derate, and the SRAM macros 10%. Each clock pin is assumed to be driven
by a ``BUFx4_ASAP7_75t_R``.

The top's tree feeds each head's clock pin early by the head's insertion delay
and brings the heads' registers to the top's own (the Amalfi-DCX plan,
section 4.6). Port budgets count from the mean clock arrival at the top's
registers, not from the clock pin. Because the Liberty models carry the tree
from the clock pin to the registers in their arcs, the SoC times its paths to
the block from its own clock at the ``clk`` and ``ring_clk`` pins. The mean
insertion delay of each clock is written beside the models by the views step
(``<level>_<corner>.clock`` in ``build/<level>/views``). The figures of run 07
are listed below.

.. table:: Mean insertion delay at the registers, run 07

   ===========  =========  =====  =====  =====
   Level        Clock      WC ps  TC ps  BC ps
   ===========  =========  =====  =====  =====
   dcx_head     clk        479.5  351.3  278.3
   dcx_head     ring_clk   122.2  94.0   78.0
   amalfi_dcx   clk        624.1  457.8  362.8
   amalfi_dcx   ring_clk   327.7  262.8  224.4
   ===========  =========  =====  =====  =====

The head's registers see ``clk`` 5.0 to 15.4 ps after the top's mean in flat
timing. On ``ring_clk`` head 3's registers are up to 114 ps
late against the top's, which the 5 ns ring period and the ring's hold
margins cover (flat timing of run 07).

4. Resets
=========

``rst_n`` resets the core logic and ``ring_rst_n`` the ring. Both are active
low and may change at any time relative to the clocks, since each level passes
each reset through a three-stage synchronizer in every domain that uses it. The
path from each reset pin to its synchronizers is bounded to 1.0 ns and has no
hold check. A reset reaches its logic at the 4th edge of the domain's clock
after the pin falls, and the logic runs again from the 4th edge after the pin
rises. The response of each output, edge by edge, is given in the interface
specification, section 2, and the outcome of each reset applied alone in its
section 11.

The sequences that the SoC must follow are listed below.

.. table:: Reset sequences

   ====================  =============================================  ==============================================
   Case                  Sequence                                       Effect at the ports
   ====================  =============================================  ==============================================
   both, at power-on     Start both clocks. Hold ``rst_n`` and          the effects of both rows below
                         ``ring_rst_n`` low together for at least 4
                         ``ring_clk`` cycles, then release them in
                         either order.
   ``rst_n`` alone       Hold ``rst_n`` low for at least 4              ``pl<p>_ready`` low in reset, then high for
                         ``ring_clk`` cycles, so that the ring side     the drain window of 2,048 ``clk`` cycles in
                         sees it. A shorter pulse can end an access     which every beat is dropped and no credit is
                         in flight as LATE.                             given. Every register is cleared, with all
                                                                        heads off and no plane owned. The
                                                                        ring keeps shifting and answers with RESET.
   ``ring_rst_n`` alone  Hold ``ring_rst_n`` low for at least 4         the packet in flight is lost, and a write
                         ``ring_clk`` cycles, with ``ring_in_valid``    that it cuts may or may not be done. No
                         low.                                           register changes and the streams run on.
   ====================  =============================================  ==============================================

After either reset the configuration master must wait before its first
packet, as given in section 6.2. After a core reset every register must be
written again. The fetch engine may go on presenting beats owed from before
the reset, which are taken and dropped in the drain window. ``STATUS[0]`` of
the top reads 1 while the window is open.

In test mode (``test_mode`` = 1) the synchronizers are bypassed, and a reset
pin acts at the next edge of its clock.

5. Port timing
==============

Every output of ``amalfi_dcx`` comes from a flip-flop. The external budgets of
the functional mode are listed below. An input delay is the time after the
clock edge at which the SoC's data reaches the pin, and an output delay is the
time the SoC needs after the pin before the next edge. Both count from the mean
clock arrival at the top's registers, and every minimum delay is 0.

.. table:: Port budgets in func

   ================================================  ====  ============  ========  ========  =====
   Ports                                             Dir   Clock         Input     Output    Load
   ================================================  ====  ============  ========  ========  =====
   ``pl<p>_valid``, ``_data``, ``_sof``, ``_eol``    in    ``clk``       0.450 ns
   ``pl<p>_ready``                                   out   ``clk``                 0.550 ns  4 fF
   ``px<h>_data``, ``_de``, ``_hsync``, ``_vsync``   out   ``clk``                 0.400 ns  4 fF
   ``fc_valid``, ``fc_plane``, ``fc_sof``            out   ``clk``                 0.550 ns  4 fF
   ``fe_ready``                                      in    ``clk``       0.500 ns
   ``ring_in_valid``, ``ring_in_data``               in    ``ring_clk``  2.500 ns
   ``ring_out_valid``, ``ring_out_data``             out   ``ring_clk``            2.500 ns  10 fF
   ``scan_in[6:0]``                                  in    ``clk``       0.100 ns
   ``scan_out[6:0]``                                 out   ``clk``                 0.300 ns  10 fF
   ``scan_in[7]``                                    in    ``ring_clk``  2.000 ns
   ``scan_out[7]``                                   out   ``ring_clk``            2.500 ns  10 fF
   ================================================  ====  ============  ========  ========  =====

The reset pins have no input budget. Their path to the synchronizers is
bounded to 1.0 ns (section 4).

In ``shift`` every input and output has 3.000 ns outside at 100 MHz, and
every output is loaded with 10 fF. In both modes every input, the clocks and
resets included, is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and every
net of the block is held to the cell library's slew limit of 320 ps. Scan
ports keep their shift budgets at the functional clock so that one set of port
timing serves both modes. The budgets are derived in the Amalfi-DCX plan,
section 7.2.

A driver weaker than the one assumed, or a heavier load, must be timed again
by the SoC with the Liberty models, whose arcs do not include the assumed
driver (section 11).

The display pipe and its fetch engine must keep the link and credit rules of
the interface specification, sections 4.2 to 4.4. The main ones are these:

* each credit allows one burst of up to 8 beats, and bursts are sent in credit
  order;
* every beat of a credit is presented within 1,024 cycles in which
  ``pl<p>_ready`` is high;
* up to 4 more credits for a plane are taken after its ``fe_ready`` falls.

The full-load throughput of 1,000 pixels per 1,000 cycles on every head is
specified for a fetch latency of up to 512 cycles from a credit to the first
beat of its burst (the interface specification, section 4.5).

6. Configuration ring
=====================

6.1 Packets
-----------

The SoC's configuration master sends packets into ``ring_in`` and takes them
back from ``ring_out`` 80 ``ring_clk`` cycles later. On the way they pass the
top's node (hop 0) and the nodes of ``u_head0`` to ``u_head3`` (hops 1 to 4).
A packet is 7 consecutive valid bytes, and packets are separated by at least
one idle cycle. The node addressed by the hop takes the packet, carries out
the access and writes the result and a status byte into it. The packet format,
the status codes and the delay of each node are given in the interface
specification, section 8.1, and the registers in its sections 9 and 10. A write
to a head is not ordered with a later write to the top or to a head of lower
number, because a node nearer ``ring_in`` can carry out the later one first.

As an example, a read of the top's ``ID`` register goes in and comes back as
shown below.

.. table:: Read of the top's ID

   ======  ========  =========  ==================================================
   Byte    Sent      Returned   Meaning
   ======  ========  =========  ==================================================
   0       0x00      0x0F       read, hop 0 on the way in, hop 15 once taken
   1       0x00      0x00       word address of ``ID``
   2 to 5  0x00      0x54,      data, least significant byte first (0x44435854)
                     0x58,
                     0x43,
                     0x44
   6       0x00      0x01       status DONE
   ======  ========  =========  ==================================================

The master must check the status byte of every packet. A write that returns
REFUSED (0x05) changed nothing and can be sent again once its condition has
cleared, and a packet that returns RESET (0x03) met a level whose core logic
was in reset. A packet that returns with a hop other than 15 reached no node.
Two packets sent back to back reach the top 40 core cycles apart, more than
the 35 cycles between two writes that the handover relies on (the Amalfi-DCX
credit and handover protocol, section 2).

6.2 First accesses after reset
------------------------------

``ring_in_valid`` must be low during reset and for at least one cycle before
the first packet. A packet is taken normally when its first byte enters
``ring_in`` no earlier than the 5th ``ring_clk`` rising edge after
``ring_rst_n`` rises, and no earlier than 5 ``ring_clk`` cycles after ``rst_n``
rises (the interface specification, section 8.2). After a reset of both
domains the later release counts. The edges are derived in the Amalfi-DCX
plan, section 7.4.

The first accesses that bring the block up are listed below.

.. table:: Bring-up accesses

   ====  ===========================================  ===============================================
   Step  Access                                       Expected
   ====  ===========================================  ===============================================
   1     read ``ID`` at hop 0                         0x44435854, status 0x01
   2     read ``ID`` at hops 1 to 4                   0x44435848 from each head, status 0x01
   3     read the top's ``STATUS`` until bit 0 is 0   the drain window is over, about 2,048 ``clk``
                                                      cycles after ``rst_n`` rises
   4     BIST of the levels, if required              section 8
   5     head timing, ``HEAD_CTRL``, plane sizes and  section 7
         ``PL_OWNER``
   ====  ===========================================  ===============================================

Steps 1 and 2 check the ring path through every node. Plane and head
registers may be written during the drain window, but the top's BIST is
refused until it ends.

7. Heads and plane handover
===========================

7.1 Switching a head on
-----------------------

Software switches a head on in the order below.

1. Write the head's ``H_TIMING``, ``V_TIMING``, ``H_SYNC``, ``V_SYNC`` and
   ``BG_COLOR``. They are "frame" registers and take effect at the frame
   boundary at which the head starts. Horizontal blanking must be at least 8
   cycles and vertical blanking at least one line (the interface
   specification, section 5).
2. Once the writes of step 1 have returned their answers, read
   ``HEAD_CTRL``, set bit h and write it back with the other bits unchanged. A
   write that changes a head whose BIST runs, or that turns off a head in use,
   is refused whole.
3. The head applies 4 cycles of local reset and starts from a frame boundary.
   Its ``STATUS[8]`` (hop 1 + h) then reads 1.

Switching a head on or off clears its ``CRC`` and ``FRAMES`` and keeps its
other registers.

7.2 Assigning a plane
---------------------

A plane is assigned to a free slot of a head that is on, as follows.

1. Write ``PL_SIZE`` of the plane (even width) and the slot's ``SLOT_POS``,
   ``SLOT_SIZE`` and ``SLOT_ALPHA`` in its head. ``SLOT_SIZE`` must equal
   ``PL_SIZE``, or the outcome is undefined (the interface specification,
   section 4.2). A rectangle must lie wholly above or wholly below the frame
   boundary line (section 6 there).
2. Once the head's writes of step 1 have returned their answers, write
   ``PL_OWNER`` with bit 7 set, the head in bits 5:4 and the slot in bits 1:0.
3. Read ``PL_OWNER`` until bit 15 (pending) is 0. The slot goes live at the
   head's next frame boundary, and the plane's first credit carries
   ``fc_sof``.

A slot's banks can be changed with ``BANK_MAP`` only while the slot is not
live. After reset each slot holds two banks, 2,048 pixels.

7.3 Moving a plane
------------------

A running plane moves to another slot as follows.

1. Make sure that the destination head is on and the destination slot is
   neither owned, reserved nor live (``STATUS[3:0]`` of that head).
2. Write the destination slot's ``SLOT_POS``, ``SLOT_SIZE`` and
   ``SLOT_ALPHA``.
3. Once the writes of step 2 have returned their answers, write ``PL_OWNER``
   with the new head and slot. The destination slot is reserved at once, so it
   cannot be given to another plane, and its head can neither be switched off
   nor tested until the move is done.
4. Read ``PL_OWNER`` until bit 15 is 0.

The frame being fetched when the move is taken is the last one shown on the
old head, and the next frame is the first one on the new head. That frame is
shown whole when the new head's vertical blanking lasts longer than the fetch
latency plus 32 cycles, and otherwise its first pixels are shown as underrun.
The steps inside the block are given in the interface specification,
section 12, and the outcome of requests that meet in its section 13. While a
request of a plane is pending, a second request of that plane is refused.

7.4 Releasing a plane and switching a head off
----------------------------------------------

A plane is released by a ``PL_OWNER`` write with bit 7 clear. Credits stop
after the last burst of the current frame, and the old head shows every frame
it holds before it lets the slot go. Software reads ``PL_OWNER`` until bit 15
is 0.

A head can be switched off once none of its slots is owned, reserved or live.
Software releases or moves every plane of the head, waits until its
``STATUS[3:0]`` reads 0, and then clears bit h of ``HEAD_CTRL``, again with
the other bits unchanged. The head holds its pixel outputs at 0 within 80
cycles.

8. Memory BIST
==============

Each level runs March C- over its own macros at the core clock, the top over
its eight ingress buffers and each head over its four line-buffer banks. A run
is started by a write to the top's ``BIST_CTRL`` and its result read from
``BIST_STATUS`` (the interface specification, sections 9 and 14). The runs are
listed below with the specified bound on each run and the cycles of its
march alone, which follow from the Amalfi-DCX plan, section 7.5.

.. table:: BIST runs

   ======  ===================  =========================  ==============================  =============  ========
   Run     Start                Refused while              Result                          Bound          March
   ======  ===================  =========================  ==============================  =============  ========
   top     ``BIST_CTRL[0]``     a plane is owned or        ``BIST_STATUS`` bit 0 busy,     under 1,000    640
                                pending, the drain window  bit 1 pass, bit 2 fail, bits    cycles         cycles
                                is open or the run is      23:16 failing buffers
                                going
   head h  ``BIST_CTRL[1+h]``   head h is off, has a live  ``BIST_STATUS`` bit 4 + h       under 3,500    2,560
                                or reserved slot, or its   busy, bit 8 + h fail, the       cycles         cycles
                                run is going               head's ``BIST_FAIL`` failing
                                                           banks
   ======  ===================  =========================  ==============================  =============  ========

BIST fits between steps 3 and 5 of the bring-up in section 6.2, because the
top's run is refused while a plane is owned. Software switches on the heads to
be tested (section 7.1), starts each run with its own ``BIST_CTRL`` write so
that a refusal can be traced to one run, and reads ``BIST_STATUS`` until the
busy bits are 0. A head has passed when it is not busy and shows no fail. While
the top's BIST runs every ``pl<p>_ready`` is low and no credit is given, and
while a head's BIST runs that head takes no beats. A read of ``BIST_CTRL``
returns 0.

9. Scan and test modes
======================

The block is constrained and signed off in two modes, given below. Any other
setting of ``scan_en`` and ``test_mode`` is not timed.

.. table:: Modes

   =========  ===========  =============  =================================================
   Mode       ``scan_en``  ``test_mode``  Clocks
   =========  ===========  =============  =================================================
   ``func``   0            0              ``clk`` 1.0 GHz, ``ring_clk`` 200 MHz
   ``shift``  1            1              both at 100 MHz
   =========  ===========  =============  =================================================

With ``test_mode`` = 1 every clock gate is open and the reset synchronizers are
bypassed. The pixel outputs are defined in functional mode only. The top has
eight chains, listed below.

.. table:: Scan chains

   ========  ============  ==================================================================
   Chain     Clock         Path
   ========  ============  ==================================================================
   0 to 6    ``clk``       ``scan_in[k]``, chain k of ``u_head0``, ``u_head1``, ``u_head2``
                           and ``u_head3``, the top's segment k, ``scan_out[k]``
   7         ``ring_clk``  as chains 0 to 6
   ========  ============  ==================================================================

No chain crosses between the clocks. Each head's chain input has a lockup latch
(``DLLx1``), and the top's segment has none, since the heads' clock pins are
balanced to the top's registers. Every scan flip-flop (``SDFH``) shifts from
its inverted output, so each stage inverts the shifted bit, and a chain of odd
length returns its pattern inverted. In run 07 each head's chains 0 to 6 hold
485 flip-flops and its chain 7 holds 258, and the top's segments 535 or 536
flip-flops (chains 0 to 6) and 252 (chain 7).

10. Supply bumps and IR drop
============================

The block has one supply, VDD and VSS, with no switched or separate domain. It
is fed by bumps onto the top's M8 and M9 mesh of 1.6 um straps on an 8.0 um
pitch. M7 straps on a 10.8 um pitch run over the whole die and reach the M6
supply pins of every head. The bump grid is given below, with coordinates from
the die's south-west corner.

.. table:: Supply bumps

   =====  ============  ====================  ======
   Rail   First bump    Pitch, x and y        Bumps
   =====  ============  ====================  ======
   VDD    32, 36 um     50 um                 45
   VSS    7, 11 um      50 um                 50
   =====  ============  ====================  ======

Each rail therefore has one bump per 2,500 um2. The sign-off takes each bump
as source points on the M9 straps of its net within a pad of 16 um, on the
pad's centre line. The SoC's bump map must place a bump of the right rail at
each of these points.

The phase of the array is an assumption of the block, and its IR figures hold
only at that phase. The block must be placed in orientation N with its origin
32 um west and 36 um south of a VDD bump of the SoC's array, or a whole number
of 50 um pitches from that point. This phase puts a row of each rail over the
ingress buffers along the north edge (VSS at y = 211 um, VDD at y = 236 um),
where each rail has its worst drop. With the array at 25, 25 um the VSS drop
there was 2.19%, over the top's share. The pads of the northmost VDD row reach
3.2 um beyond the north edge, and those of the westmost VSS column 1 um beyond
the west edge.

The limit of 3% static drop per rail at 1.25 times full-load power is 2.4% at
the full-load workload, and it is shared between the two levels as below (the
Amalfi-DCX plan, section 7.1). The shares of the levels are the limits of each
level's sign-off.

.. table:: IR-drop budget at 0.63 V

   ====================================================  =======  =====
   Budget                                                Percent  mV
   ====================================================  =======  =====
   limit at 1.25 times full-load power                   3.00     18.9
   at full-load power                                    2.40     15.1
   top, from the bumps to the head pins and top rails    1.92     12.1
   head, from its M6 pins to its rails                   0.48     3.0
   ====================================================  =======  =====

Each bump is an ideal source in the block's analysis. No share of the 3% is
assumed outside the block, so the drop of the package, the bumps and the SoC's
own supply distribution must be budgeted by the SoC on top of it. For IR each
line-buffer bank is counted at 4 mW and each ingress buffer at 2 mW, their
power at full access, 80 mW in all for the 24 macros.

11. Hand-off views
==================

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/amalfi_dcx`` and ``build/handoff/dcx_head``. It first
brings each level's final database and views up to date, the head first. The
top's netlist instantiates ``dcx_head`` four times, and the SoC takes both
sets. The
files of each level are listed below.

.. table:: Hand-off files of a level

   ===========================  ===============================================================
   File                         Content
   ===========================  ===============================================================
   ``<level>.gds``              layout of the routed level, the top with the head's layout
                                merged in
   ``<level>.lef``              abstract: outline, pins and an obstruction of every signal layer
                                of the level over the whole die
   ``<level>_<corner>.lib``     timing model of the routed level at WC, TC and BC
   ``<level>.v``                final netlist
   ``<level>_<corner>.spef``    extracted parasitics of the level's own nets, at WC, TC and BC
   ``<level>.func.sdc``         constraints of the functional mode
   ``<level>.shift.sdc``        constraints of scan shift
   ===========================  ===============================================================

The corners are listed below.

.. table:: Corners

   ======  ================================  ==========================================
   Corner  Cell library                      Use
   ======  ================================  ==========================================
   WC      SS, 0.63 V, 100 C                 setup
   TC      TT, 0.70 V, 25 C                  power
   BC      FF, 0.77 V, 0 C                   hold
   ======  ================================  ==========================================

The timing models are written by OpenROAD from the routed level with its built
clock tree and its extracted parasitics, one corner a session, with the
functional constraints read without their ``set_driving_cell``. They
therefore describe the functional mode, and their arcs carry neither the
assumed port driver nor any source latency. Scan shift is timed at the SoC on
the netlists with the SPEF and the shift constraints. The SRAM macros have a
typical timing view only, which serves every corner under a 10% derate.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction under each corner's name. The top's SPEF covers the
top's own nets, and for flat timing the head's SPEF is read once for each
instance.

The LEF abstract of the top obstructs M1 to M7 over the whole die, and M8 and
M9 carry the block's supply mesh. No signal of the SoC may be routed over the
block.

12. Limitations
===============

Both levels pass the sign-off command (run 07e). One project target is open,
as section 13 gives. The following limitations hold for the views as delivered.

* The SRAM macros (``fakeregfile_64x64`` and ``fakeram_256x128``) have a
  typical timing view only, and every figure that rests on them is an
  estimate. They have no layout, and they are black boxes in the GDS, in DRC
  and in LVS.
* The SPEF of every corner comes from one extraction.
* The timing models cover the functional mode only (section 11).
* Timing uses the cell libraries at their nominal voltages, and the static
  drop of section 10 is not applied to them.
* The SDC files source the sign-off command's ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``, which sets the port budgets from the mean clock
  arrival at the level's registers. An SoC flow without that file must give the
  budgets its own reference.
* The block is built with two slots and one crossbar lane per head, and a
  head blends at most two planes. Three or four slots need a rebuild and a new
  sign-off of both levels.
* The pixel outputs are defined in functional mode only.
* LATE (status 0x10) is seen only with ``clk`` stopped.
* A plane whose ``PL_SIZE`` differs from its slot's ``SLOT_SIZE``, or a slot
  rectangle that crosses the frame boundary line, gives an undefined result.

13. Open items
==============

The head and the top pass the sign-off command, and every project check
passes except the partial-load cell power. The open item and the figures that
the SoC needs are listed below, from run 07 (the Amalfi-DCX runs, record 07).

.. table:: Open items and figures, run 07

   ================================================================  ===============================
   Item                                                              Figure, run 07
   ================================================================  ===============================
   partial-load cell power, share of full load                       38.66% against 35%, open
   idle cell power, share of full load                               11.07%, met
   setup and hold slack of the top, worst mode and corner            +22.5 ps and +2.3 ps
   flat timing across the levels, setup and hold                     +8.6 ps and +2.3 ps
   static IR drop of the top, VDD and VSS                            1.800% and 1.575%
   summed IR drop at 1.25 times full load, worst rail                2.513% (VDD)
   ================================================================  ===============================

The partial-load share stays open because the top's arbiter has one clock
gate for all planes and the top keeps its clock-tree delay chains ahead of
its gates. At partial load the SoC should budget 9.6 mW of cell power for the
block instead of the 8.7 mW that the 35% target gives.
