.. ============================================================================
.. plan.rst : Amalfi-DCX design, floorplan, clocking and budgets
.. ============================================================================

===============
Amalfi-DCX plan
===============

1. Design
=========

Amalfi-DCX is the multi-head display crossbar of the cockpit SoC. Eight plane
streams arrive from the display pipe on 64-bit valid/ready links, two
ARGB2101010 pixels a beat. The top level holds an ingress buffer for each
plane, a deadline arbiter that gives one fetch credit a cycle to the plane
whose head is nearest underrun, and a crossbar that carries each plane to the
head that owns it. Four head partitions blend up to ``PLANES_PER_HEAD`` planes
each and drive the cluster, center, passenger and head-up displays at one
30-bit pixel per cycle. A configuration ring on a separate clock reaches each
register and starts the memory BIST of both levels.

The design is built in ASAP7 for a core clock of 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C). The head partition is hardened once and placed four times
in the top. Ports, protocols and registers are given in the Amalfi-DCX
interface specification and are not repeated here.

The names in the table below are fixed, because the sign-off configurations
and the limits files ``signoff/amalfi_dcx.limits.toml`` and
``signoff/dcx_head.limits.toml`` use them.

.. table:: Levels and names

   ====================  =================================================================
   Item                  Name
   ====================  =================================================================
   top level             ``amalfi_dcx``
   head partition        ``dcx_head``
   head instances        ``u_head0`` to ``u_head3`` (cluster, center, passenger, head-up)
   core clock            ``clk``, 1.000 ns in ``func``
   ring clock            ``ring_clk``, 5.000 ns in ``func``, asynchronous to ``clk``
   resets                ``rst_n`` (core) and ``ring_rst_n`` (ring), active low
   modes                 ``func`` and ``shift``
   planes per head       ``PLANES_PER_HEAD`` (S) in ``dcx_pkg``, built at 2 (section 7.6)
   crossbar lanes        ``LANES`` (L) = (S + 1) / 2, 1 at S = 2
   ingress buffer        ``fakeregfile_64x64`` in the wrapper ``dcx_ram_tp64x64``
   line-buffer bank      ``fakeram_256x128`` in the wrapper ``dcx_ram_sp256x128``
   ====================  =================================================================

2. Units and pipeline
=====================

2.1 Top level
-------------

The top level contains the units listed below.

.. table:: Units of amalfi_dcx

   ========================  =====  ==============================================================
   Unit                      Count  Function
   ========================  =====  ==============================================================
   ingress buffer            8      64-beat buffer of one plane, ``pl<p>_ready`` and the drop
                                    filter, the only reader of ``pl<p>_sof``
   crossbar slice            4      L lanes from the eight plane buses to one head
   deadline arbiter          1      credit loop, outstanding pixels and burst sizing per plane
   owner table               1      ``PL_OWNER``, slot reservations, the handover sequence and
                                    the reset drain window
   register block            1      the other top registers, including ``HEAD_CTRL`` and
                                    ``BIST_CTRL``
   ring node                 1      hop 0 of the ring
   BIST engine               1      March C- over the eight ingress buffers
   ========================  =====  ==============================================================

Flow control is kept apart from arbitration. The arbiter only orders requests,
and a plane is eligible for a credit only while its outstanding pixels fit in
the free room of its slot. A credit therefore cannot overflow a line buffer. The
ingress buffer is protected by ``pl<p>_ready`` alone and is not counted in
credits.

Frame markers are used only at the entry of the ingress buffer. The drop filter
reads ``sof`` to find the start of a plane's stream, and the buffer, the plane
bus and the crossbar lanes carry the 64 data bits alone. Beyond that point the
arbiter counts lines and frames from ``PL_SIZE`` and each head from
``SLOT_SIZE``. ``pl<p>_eol`` is a port of the display pipe's link and is not
read.

Each plane link is registered at the pins (valid, data and ``sof``) before the
drop filter and the buffer's write port. The 450 ps input budget then leaves a
whole cycle to the filter and write address, and the register file's write
pins, which need about 50 ps of hold, are fed from a flip-flop and not from a
port with no minimum delay. ``pl<p>_ready`` falls when more than 61 beats are
held, because three beats can be on their way when it is computed.

2.2 Arbiter loop
----------------

The arbiter loop runs from the head's ``fl_level`` register, which is the
slot's fill counter itself, to the ``fc_`` port register. Each stage ends in the
register listed below.

.. table:: Arbiter loop

   =====  ======================================================================
   Cycle  Stage
   =====  ======================================================================
   0      head registers ``fl_level``, ``fl_wait`` and ``fl_size``
   1      capture beside the arbiter of half of the planes, alternating, with
          each plane's owner slot selected, and ``fe_ready`` registered
   2      slack, room check and eligibility of each plane
   3      two compare levels, the best two planes of each group of four
   4      last compare with the stale mask and the stop, grant, outstanding
          and burst update
   5      ``fc_`` port register
   =====  ======================================================================

The loop takes 5 cycles, and 6 for the half of the planes that is captured a
cycle later, against the limit of 7. Capturing half of the planes in each cycle
lets four slot multiplexers serve eight planes.

Slack is the slot's fill plus the plane's outstanding pixels plus ``fl_wait``,
the cycles until the slot's next read. At one pixel a cycle, pixels held and
cycles of wait are the same unit, so slack is the time left before the slot
underruns. Without ``fl_wait``, a plane waiting in vertical blanking with an
empty slot would win credits from a plane on screen and make it underrun. The
room check uses the fill alone, because waiting does not change the room in a
slot.

Stages 3 and 4 work on a slack and an outstanding count formed in stage 2,
before the grants that they make. The plane granted in cycle t is removed from
the last compare in cycle t + 1, where the runner-up of its group stands in,
and from the entries of stage 3 in cycle t + 1, which reach the last compare in
cycle t + 2. No plane is granted in the two cycles after its grant, and every
grant rests on an outstanding count that holds the grants before it. A mask
formed in stage 2 misses the grant of its own cycle and lets a plane through
three times in a row (R23). One plane therefore gets at most one credit in three
cycles, 16 / 3 = 5.3 pixels a cycle against the 2 of its link. The arbiter
gives up to 16 pixels a cycle in all, against the 7.0 that full load takes
(8 x 1,920 / 2,200).

The round-robin point that orders planes of equal slack follows the grant one
cycle late, from the registered grant. It only breaks ties, and a plane just
granted is masked for two cycles anyway, so the late update keeps the order
fair and takes the pointer logic out of stage 4.

A move or a release stops a plane once the last burst of its frame is
credited. The stop is applied in stage 2 and again at the grant in stage 4,
because a move can be taken between a plane's compare and its grant, and the
owner table would then let the old slot go while a first credit of a new frame
is on its way to it (R22).

A fall of ``fe_ready[p]`` is registered in stage 1. Grants already past stage 2
can still put credits for p on the port in the cycle of the fall and in the 3
cycles after it. With one credit in three cycles for a plane that is at most 2,
within the 4 that the fetch engine must accept.

2.3 Crossbar
------------

Each ingress buffer drives its 64-bit plane bus from a register at its read
port, and all eight buses run the length of the strip above the heads. The
crossbar slice above each head has L lanes, one at S = 2. In each cycle every
lane takes one beat from a plane that its head owns, whose slot shows
``xb_ready`` and whose buffer holds more beats than are already on their way.
With two lanes, lane 0 takes the first candidate after a round-robin pointer and
lane 1 the last, so no plane is taken by two lanes in one cycle. The beats are
registered in the slice, in a band of the strip just above the head, and again
at the head's north edge.

A head can take 2L pixels a cycle. At S = 2 one lane gives 2 pixels a cycle,
which is what two full-screen planes use during active video, and 1.75 over a
whole line of 1,920 active pixels in 2,200 cycles (2 x 1,920 / 2,200). The
line buffers refill during blanking. At S = 3 and 4 two lanes give 4 against at
most 3.5.

``xb_ready[s]`` is high while the slot has room for 4 more beats. When the head
lowers it, at most 3 beats already chosen by the slice are still on their way,
so the slot cannot overflow.

2.4 Head partition
------------------

The head partition contains the units listed below.

.. table:: Units of dcx_head

   ========================  =====  ==============================================================
   Unit                      Count  Function
   ========================  =====  ==============================================================
   crossbar input stage      1      registers the L lanes
   write packer              1      joins two beats of a slot into one 128-bit word, first beat
                                    in bits 63:0, and parks the second half of a word that loses
                                    its bank to a read
   line-buffer bank          4      256 words of four pixels, with the bank scheduler
   slot read engine          S      one word every two cycles at most, two-word prefetch buffer,
                                    one pixel a cycle to the blender, drops owed pixels
   timing generator          1      raster counters, frame boundary and ``sl_frame``
   blender                   1      S slot stages over ``BG_COLOR``
   output CRC                1      CRC-32 of the active pixels of each frame
   register block            1      head registers
   ring node                 1      hop 1 + h of the ring
   BIST engine               1      March C- over the four banks
   root clock gate           1      with the always-on group of section 4.3
   ========================  =====  ==============================================================

2.5 Write packer and banks
--------------------------

A line-buffer word holds four pixels. A bank (256 words, 1,024 pixels) is
given to one slot, and a slot uses its banks as one circular buffer in bank
order. Two slots do not share a bank. After reset bank b is given to slot
b mod S, so at S = 2 slot s holds banks s and s + 2 and 2,048 pixels. A slot's
word goes to the bank that holds its write pointer. Reads have priority in a
bank. A word that loses keeps its first half in place and parks its second half
beside the bank, and it is written in the next cycle. The load that one slot
puts on a bank is shown below.

.. table:: Bank use by one slot

   ==========================================  ============  ==========
   Access                                      Rate          Bank share
   ==========================================  ============  ==========
   read, one word of 4 pixels for the engine   1 in 4        1/4
   read, while the engine catches up           1 in 2        1/2 at most
   write, two beats at the link's 2 pixels     1 in 2        1/2 at most
   ==========================================  ============  ==========

Reads of one slot are at least two cycles apart, so a parked half is always
written in the next cycle, before the slot's next word is complete. The engine
reads every other cycle only to refill its prefetch buffer, after blanking or
after an underrun, and one word in four cycles while it follows the raster.

A beat can arrive without its partner, at the end of a stream or when the
fetch engine stops a plane's credits in mid-frame. When the partner is two
cycles late and the slot holds nothing else, the packer writes the beat as a
padded half word, and the next beat starts a new word. The half word is then
the next word that the read engine takes, so the engine knows it holds two
pixels. A stream that arrives every other cycle stays in whole words.

2.6 Read engines and blender
----------------------------

A slot's read engine fetches words into its two-word prefetch buffer and gives
the blender one pixel a cycle while the raster is inside the slot's rectangle.
A read can be used three cycles after it is issued, so the engine issues the
next read in the cycle that pops the last pixel of the head word. The word
behind the head then covers the read even when it is a half word of two
pixels.
A pixel that has not arrived when the raster reaches it is an underrun, and the
slot owes it. The engine drops owed pixels as they arrive, the rest of a
buffered word in one cycle and a word still in the bank without reading it, so
it catches up at the rate that the pixels arrive. A pixel of the raster that
comes while pixels are owed is taken that many places behind the head of the
buffer, and every pixel that has arrived is shown.

Slot s pops its pixels 1 + 2s cycles after the raster takes them, so at a frame
boundary the last pixels of the frame can still be in the prefetch buffer. The
slot is released at the boundary when it holds no pixel beyond those already
taken, and the engine keeps its buffer until their strobes have passed. The blender composes slots 0 to S-1 upward over
``BG_COLOR``, two pipeline stages per slot, as shown below.

.. table:: Blender stages of one slot

   ============  ==================================================================
   Stage         Work
   ============  ==================================================================
   weight        ``w`` from a four-entry table of the slot, one entry per value of
                 ``A``, loaded at the frame boundary from ``SLOT_ALPHA``, and the
                 differences ``c - below`` of the three colours
   multiply-add  ``(below * 256 + (c - below) * w) >> 8`` for each colour
   ============  ==================================================================

The multiply-add form is the blend of the interface specification (section 6)
rearranged, so it gives the same result for every input with one 10-bit
multiply-add per stage. The raster's ``de``, ``hsync`` and
``vsync`` pass through the same number of stages, and the four pixel outputs
share one latency. The CRC is computed from the output register.

3. Memories and wrappers
========================

Every memory is reached only through a wrapper, which also holds its BIST
multiplexer. The two macros are listed below.

.. table:: Memories

   ================  =====================  ============  ============  ======================
   Use               Macro                  Count         Size (um)     Wrapper
   ================  =====================  ============  ============  ======================
   ingress buffer    ``fakeregfile_64x64``  8 (top)       8.36 x 28.0   ``dcx_ram_tp64x64``
   line-buffer bank  ``fakeram_256x128``    16 (4/head)   16.72 x 84.0  ``dcx_ram_sp256x128``
   ================  =====================  ============  ============  ======================

The ingress macro has one write and one read port, both on ``clk``, and a plane
beat fills its 64-bit word. Its Liberty does not state that the read data holds
between reads, so the buffer takes the read data only in the cycle after the
read, into the plane bus register or into a 64-bit spare register that feeds it
later. The platform's behavioural model of ``fakeregfile_64x64`` is a
single-port memory that does not match the macro's abstract, and the project
carries a model of its own in ``rtl/macro``.

Outside BIST, a wrapper's chip and write enables stay low while its plane has
no owner or its head is off. Both macros have a typical timing view only. They
are derated by 10%, and a figure that rests on them is an estimate. All their
pins are on one edge, on M4, and need about 50 ps of hold, which is why each
pin edge faces at least 15 um of logic where hold buffers can be placed.
Neither macro has a layout, and both are black boxes in DRC and LVS.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The two clocks are asynchronous. Their periods in each mode are given below.

.. table:: Clocks

   ============  ==========  ==========  ==========================================
   Clock         ``func``    ``shift``   Drives
   ============  ==========  ==========  ==========================================
   ``clk``       1.000 ns    10.000 ns   everything except the ring side of the
                                         nodes, scan chains 0 to 6
   ``ring_clk``  5.000 ns    10.000 ns   ring shift path and the ring side of each
                                         node, scan chain 7
   ============  ==========  ==========  ==========================================

Each data crossing goes through a two-flop synchronizer (``dcx_sync``) or
through the ring node's four-phase handshake, whose address and data words are
held while its request is up. The configuration registers are in the ``clk``
domain.

4.2 Resets
----------

Both resets are asserted and released synchronously. At each level, each reset
pin passes through a three-stage synchronizer of plain flip-flops
(``dcx_reset_sync``) in every domain that uses it, and ``test_mode`` bypasses
the synchronizers. The logic takes its reset from the third stage. The ready
outputs (``pl<p>_ready`` and ``xb_ready``) come from flip-flops whose next value
is forced to 0 by the second stage. They are low one edge before the logic
behind them enters reset, and the first transfer after the reset completes at
the first edge at which that logic runs again. The edges are given in the
interface specification, section 2.

Two rules set this form. An asynchronous assertion would reach ports that the
running display pipe samples, so a ready output could change inside the
pipe's setup window and the synchronous reset input of the ``fc_valid``
flip-flop would change at an arbitrary time (R15). The crossing check of
sign-off accepts a synchronizer only when its first stage feeds nothing but the
next, so the ready flip-flops take the second stage and the logic the third,
which keeps the ready outputs one edge ahead. Flip-flops are reset
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset, and no
asynchronous-reset cell is used.

Each ring node keeps a ``ring_clk`` copy of its level's core reset, through a
synchronizer of its own. While the copy is asserted, an access raises no
request and is answered at once with RESET. Either domain's reset returns the
handshake to idle. The outcome of each reset alone is given in the interface
specification, section 11.

4.3 Clock gates and the always-on group
---------------------------------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells in the ``dcx_clock_gate`` wrapper.
The cell's enable is the wrapper's ``en`` ORed with ``rst``, an active-high
reset. A gate is therefore open while its logic is in reset, and the flip-flops
behind it take their reset values. In a head, ``rst`` is the combined reset
(the level reset ORed with the local head reset) at each gate, root and leaf.
The cell's ``SE`` input is ``scan_en`` ORed with ``test_mode``.

The top has a gate per plane ingress, open while the plane is owned, holds
beats or is under test, a gate per crossbar slice, open while its head is on,
and gates for the arbiter, the owner table and the BIST engine. Its reset
synchronizers and the ring node run on the ungated clock, and its registers
sit behind write-enable gates.

The arbiter's gate is open while any plane is owned or pending. Beside it,
each plane has a gate for its capture, slack, eligibility and credit registers, open while the
plane is owned or pending, and each group of four planes a gate for its stage
3 registers, open while any of the four is. These gates take the ungated
clock, because behind the arbiter's gate they made the tree's mean latency
150 ps longer, and every other branch with it (run 08a).

Stage 3 takes a plane's slack only together with its eligibility, and the
eligibility is clear from the edge on which the plane's gate closes. The
owner table raises ``owned`` four cycles after ``pending`` at the earliest
(``sl_active``, the slot's port flip-flop and ``live`` at the boundary come
between), while the plane's capture register is written on the first or
second edge after ``pending``, as its half comes round, and ``fe_ready_q`` on
the first. A plane is released only when it is quiet and its ingress buffer
is empty, so no credit is outstanding and no beat is delivered while its gate
is closed. During a move the plane stays owned or pending throughout, and its
gate stays open.

Each head has an always-on group on the ungated ``clk``, which holds its reset
synchronizers, the ``clk`` side of its ring node, its configuration and status
registers (behind write-enable gates), the ``hd_on`` and BIST control
flip-flops and the root-gate enable flip-flop. The root gate's enable comes
from that flip-flop, placed beside the gate, because the gate samples its
enable on the clock at the root, about 400 ps before the leaves of the tree.
The flip-flop is clocked at the leaves like the rest of the always-on group,
which leaves the enable about 290 ps of setup at the slow corner. The always-on group must stay
small, because its flip-flops count against the 90% of flip-flops behind clock
gates.

4.4 Switching a head
--------------------

``hd_on`` comes from the top's ``HEAD_CTRL`` and is sampled in the always-on
group. On a change, the root gate opens and the local synchronous reset is
applied for 4 cycles. The head then starts at a frame boundary, or its root
gate closes. Because each leaf gate's enable is ORed with the combined reset,
flip-flops behind leaf gates that were closed are reset too. Switching clears
``CRC`` and ``FRAMES`` and keeps the other head registers, which are in the
always-on group. A head that is off holds its pixel outputs at 0.

``HEAD_CTRL`` and the BIST starts are registers of the top, decided in its
``clk`` domain, where the slot reservations are also kept. A head is in use
while one of its slots is owned or reserved in the owner table or is live as the
top sees it, and a reserved slot counts before its ``sl_active`` rises (R21). A
head can be switched off only when it is not in use, and its BIST can be
started only when it is on and not in use. A handover therefore cannot wait on
a head that is off.

4.5 Scan shift
--------------

In ``shift`` both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are 1
by case analysis. The top has eight chains. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``ring_clk``, and no chain crosses between the clocks. Chain k runs
from ``scan_in[k]`` through chain k of ``u_head0`` to ``u_head3``, head to head
as the RTL wires it, and then through the top's segment k to ``scan_out[k]``.
The stitching therefore rewires no pin of a head. It only inserts the top's
segment between the scan output of ``u_head3`` and the port. Each head's chain
input has a lockup latch (``DLLx1``), because the clock of the driving level
and the head's reach the two sides of the boundary at different times. The
top's segment has none, since the heads' clock pins are balanced to the top's
registers.

The flow replaces each ``DFFHQN`` with an ``SDFH``, which has an inverted
output only, and stitches the chain from ``QN`` to ``SI``. Each stage therefore
inverts the shifted bit, and the shift simulation expects a chain of odd length
to return its pattern inverted.

4.6 Clock trees and hold
------------------------

Each level's tree is built of ``BUFx12`` and estimated on M5. The tree builder
balances the latency of each gate with chains of ``BUFx12`` on the
free-running clock, up to 19 deep ahead of a head's always-on gates and
registers, and those chains toggled while the head was off. In the head the
flow moves the chain of each free-running gate behind the gate, as the same
number of ``BUFx4``, where it stops with the gate. The chain that is left ahead
of the ungated registers is resized to ``BUFx4``. The top keeps its chains
ahead of its gates, because the enables of its register-write gates come from
head outputs and those of its plane gates from the display pipe's ports, and
moved chains left those enables up to 321 ps short of setup (run 06). Only its
chains ahead of registers alone are resized. The flow then
balances each gate's branch, taken at the gate's clock pin, and the ungated
registers at their leaf buffer, to within 15 ps of the mean arrival at the
slow corner, in up to twenty passes. A late gate with delay behind it loses a
stage of it, and an early free-running gate gains one there; at the top an
early free-running branch gains an ``HB1xp67`` ahead of it. No clock pin moves
up onto a net driven by a delay cell, since each load slows it and every
branch below it. Each lockup latch is balanced to
within 20 ps. A leaf whose registers span more than
60 um (half perimeter) is cut in two along its longer side, and its far half
gets a buffer of its own at the same depth (a ``BUFx6f`` at the top), until
no half is wider.

The chains that run whenever the clock does, ahead of the head's always-on
registers and ahead of the top's gates and ungated leaves, are then rebuilt of
the kit's delay cells. For the same delay an ``HB4xp67`` takes about a sixth of
the power of ``BUFx4`` links (77 against 29 ps a cell at the slow corner, 1.0
against 2.4 uW at the typical corner and 1 GHz). The links of each chain, from
the tree's net to the stage that drives the gates or leaves, are replaced by
the cheapest set of ``HB1xp67`` to ``HB4xp67`` (or ``BUFx4``) whose delay lies
within 8 ps of theirs. The set is timed in place and chosen again for the
difference, up to four different sets, until the loads of that stage see the
clock within 5 ps of their old arrival. A chain that no set brings within 8 ps
keeps its old links. Chains are rebuilt from the root down, so that a chain
below another takes up its error. The stage that
drives the gates stays a buffer, so that their clock pins keep a buffer's
slew; at the top it becomes a ``BUFx4`` where it drives at most six gates
within 40 um. At the top the hardened blocks' clock pins are hung on the tree
last, and the repair of their long wires also buffers wide nets of the top's
own tree, so the branches are balanced once more after them.

The top's register files need 50 ps of hold on every input at every corner.
Their clock pins each get a leaf buffer of their own and are placed 40 ps
before the registers' mean at the slow corner, about 20 to 25 ps at the fast
one, so that about half of that hold at the fast corner comes from the clock.
Their inputs lose as much setup, at least 100 ps of which was left on the
second routed top, and their read data gains it.

Hold is repaired with the kit's delay cells (``HB1xp67`` to ``HB4xp67``) allowed
besides buffers, since ``HB4xp67`` gives 34 to 48 ps at the fast corner for the
area of a ``BUFx4``. It gives 110 to 140 ps at the slow corner, which the
setup margins of the repair must cover. Endpoints that the resizer leaves get delay cells ahead of
their pin, where their setup slack allows about 120 ps a cell, and the lockup
latches, whose setup reads zero from time borrowing, get ``BUFx2`` of about
12 ps. Endpoints left below the margin are listed in the stage's log. The flat timing of run 05c read hold
inside ``u_head0`` 5.0 ps worse than the head alone (-3.2 against +1.8 ps),
from the slew and latency of the head's clock pin at the top. The head is
therefore signed off with at least 5 ps of hold plus 3 ps to spare. Routing took
about 5 ps from the tree stage's estimate, so the tree stage repairs to 10 ps
and the routed ECO of the head to 8 ps.

Each head's clock pin is fed early by the head's insertion delay. The top's
tree stage brings each head's registers to within 10 ps of the top's mean with
``BUFx4`` steps of about 25 ps. The routed ECO measures the offsets again on the
extracted parasitics, and ahead of a head pin that is more than 8 ps early it
puts the buffer, from ``BUFx2`` to ``BUFx12``, that brings the pin nearest the
mean, up to three a round. A ``BUFx2`` there adds 17 to 39 ps, so each
candidate is timed. The ring clock's pins moved most from the tree stage's
estimate after routing: 71 and 76 ps early on trial 08b, and 66 and 62 ps late
on run 08c, where head 1's ring registers then saw the clock 89.5 ps after the
top's and the ring data missed hold inside it by 10.1 ps in flat timing. A
head pin more than 20 ps late therefore delays the top's own tree of that
clock: the ECO puts the buffer, from ``BUFx4`` to ``BUFx12``, ahead of the
tree's loads on the clock's root net that brings the latest head nearest the
mean, up to three a round, and the heads that are then early get their steps.
The enables of the top's plane-size write gates come
from the heads' ``sl_live`` outputs through about 500 ps of logic, and missed
setup by up to 80 ps after the first route (run 06). The routed ECO gives a
gate whose enable has less than 20 ps of setup ``BUFx4`` steps of about 30 ps
ahead of its clock pin, as many as 30 ps beyond the miss need and the setup of
its registers' own paths allows. Flat timing read these paths 15 ps worse
than the top's own timing (run 06e, and 15.2 ps on trial 08b, where a size
gate at +6.1 ps got no step and read -9.1 ps flat). The head pins are stepped
first, since a later head clock also delays ``sl_live``. Run 06e did it the
other way round and left four gates 11.3 ps short.

Scan enable and test mode are held by case analysis in the functional
constraints, so the resizer leaves their nets alone after the tree stage,
although sign-off reads their slew. With the arbiter's plane gates the test
enable reaches 35 gates' ``SE`` pins over about 160 um from one buffer, and two
read 327.6 ps against 320 ps at the slow corner (trial 08b). The top's routed
ECO lifts the case analysis on both inputs for its slew and capacitance
repair.

The routed ECO works in rounds. Each round repairs, legalizes the new and
resized cells, routes their nets and those of their neighbours again, and
extracts. In run 06e the top's single round repaired hold to +5 ps, and the
reroute of 7,110 nets around its 251 cells then took up to 20 ps from 35 hold
endpoints and left five slews 1.4% over the limit. The top therefore allows
four rounds, each only while a repair is still due, and repairs slew with a
5% margin. The head keeps one round. Extraction rewrites the routed wires in
the database and drops their patches, so each round after the first starts a
session of its own from the saved database and its SPEF. Every scan output
runs 200 to 250 um from a repeater north of the heads down the west channel
to its pin, and the resizer left one of them at 361 ps of slew (run 07d). The
top's ECO gives an output more than 100 um from its driver a ``BUFx4`` every
80 um along its path.

5. Plane ownership and handover
===============================

The top's owner table holds for each plane its owning head and slot, or none,
and one pending request. The rules and their outcome are given in the interface
specification, sections 9, 12 and 13. The reasons for them are these:

* The destination slot is reserved in the owner table when the request is
  taken. A request to a head that is off, or to a slot that is owned, reserved
  or still live, is refused, and the head cannot be switched off or put into
  BIST while the reservation stands. A request therefore cannot wait on a head
  that is switched off later, two planes cannot be sent to one slot, and a slot
  that still holds a released plane's last frame is not given away (R18).
* Credits stop after the last burst of the current frame, and the old head
  receives whole frames. A plane that stops keeps its beats. Beats are dropped
  only in the drain window, for a plane without owner, and until the first
  ``sof`` after the plane starts to run (R20).
* The old slot stays requested until every credited beat has left the ingress
  buffer for the old head, and is released at a frame boundary at which its
  buffer is empty. A frame that it still holds is shown first, and no beat
  reaches a released slot.
* Only then is the new slot requested (``sl_active``), and it goes live at a
  frame boundary of the new head, not in the middle of that head's frame.
  Requesting it when the move is taken also passes both protocol models, but
  the new slot could then go live and underrun for up to a frame of the old
  head before its first credit.
* ``HEAD_CTRL``, ``BIST_CTRL`` and ``PL_OWNER`` are all in the top's ``clk``
  domain. Each refusal is decided on one clock, in the order of the ring
  writes. The top's BIST is also refused in the reset drain window, because it
  holds ``pl<p>_ready`` low and keeps owed beats from arriving in the window
  (R19).

The credit and handover protocol is model-checked with two Murphi models
(rumur) at two heads and two planes. One covers the messages (credit, beat,
frame boundary, owner request, reservation, reset and BIST), in which a message
that a state does not expect is an error. The other follows the arbiter
pipeline of section 2.2 cycle by cycle, since it reads the owner table at
capture and writes the outstanding count at the grant. Both check ownership,
data order, buffer bounds and deadlock. ``make model`` runs them outside CI,
with a broken form of each rule that must fail. Their scope, results and
findings are given in the Amalfi-DCX credit and handover protocol. Each finding
is a row of the design review (R18 to R23), which names the testbench run that
covers it.

6. Floorplan
============

6.1 Head partition
------------------

The head outline is sized so that the routed head is at 54% utilization
(standard cells, taps and macros over the core) with an aspect of 1:1.5,
taller than wide. Scan, the clock tree and repair add 8 to 24% to the
synthesized cell area, and the floorplan step takes the middle of that range.
The step derives the outline from the synthesized netlist as shown below, at
S = 2.

.. table:: Head outline

   ====================================================  ================
   Item                                                  Value
   ====================================================  ================
   standard cells, synthesis buffers removed             2,545 um2
   scan flip-flop swap                                   266 um2
   after routing, (2,545 + 266) x 1.16                   3,261 um2
   four banks, 4 x 16.72 x 84.0                          5,618 um2
   taps and end caps                                     124 um2
   core at 54%, (3,261 + 5,618 + 124) / 0.54             16,671 um2
   core width, (16,671 / 1.5) ^ 0.5, on a 0.216 um grid  105.6 um
   core height, 16,671 / 105.6, on a 0.54 um grid        158.2 um
   die, with a 1.08 um margin on each side               107.8 x 160.4 um
   ====================================================  ================

The cell and scan figures are those that the floorplan step measured on the
present netlist, whose synthesized area (about 2,640 um2 with buffers) is close
to the 2,647 um2 of ``runs/01_trial_synthesis.rst``. No run record holds the
outline yet. The floorplan check verifies the utilization on the placed and the
routed head.

The four banks stand along the south edge as two mirrored pairs. Banks 0 and 2
are flipped (MY) so that their pins face east, and banks 1 and 3 keep their
pins to the west. Each pair faces a channel that holds its address and data
logic, (105.6 - 4 x 16.72) / 2 = 19.4 um wide against the least of 15 um. Banks
1 and 2 stand back to back, and banks 0 and 3 are flush with the west and east
edges. The 74 um above the banks hold the read engines, the blender, the timing
generator and the registers, next to the north pins.

6.2 Top level
-------------

The top is a 2:1 rectangle. The four heads stand in a row along its south
side, head 0 to head 3 from west to east, each under its pin group. The
channels between the heads and between the row and the west, south and east
edges are 10 um wide (12 at most). Their rows are removed, so they carry only
ring, test, clock and supply routes. The exceptions are the channel between
heads 1 and 2 and the part of the south channel under the ring and test pins,
which keep their rows for the repeaters and port buffers of those pins. Without
them the wires from the strip to the south edge ran 160 um with no cell and
reached 656 ps of slew. The strip above the row holds the top's logic. The
outline follows from the row, as shown below.

.. table:: Top outline

   ====================================================================  ===============
   Item                                                                  Value
   ====================================================================  ===============
   width, 4 x 107.8 + 5 x 10, on a 0.216 um grid                         481.2 um
   height, half the width, on a 0.54 um grid                             240.8 um
   strip above the heads, 240.8 - 160.4 - 10                             70.5 um
   ingress buffers, 8 x 8.36 x 28.0                                      1,873 um2
   top standard cells at synthesis                                       about 2,500 um2
   plane bus wires, 8 buses of 64 data and 2 stock bits                  528
   tracks in the strip, 70.5 / 0.048 on M4 + 70.5 / 0.064 on M6          2,567
   ====================================================================  ===============

Each ingress buffer stands at the north of the strip under its plane's pins,
with its pin edge facing at least 15 um of logic. The registers of each
crossbar slice are held in a 20 um band of the strip right above their head, and
their logic follows them. The arbiter, the owner table, the register block and
the ring node sit in the middle, under the fetch pins. The plane buses run east
to west along the strip on M4 and M6, where they take about a fifth of the
tracks, and do not pass over a head. They are registered at both ends, because
the crossbar crosses the top both ways.

6.3 Pins
--------

All wide interfaces are on the top's north edge in the display pipe's pin
order, because the display pipe abuts there. Pins on the north and south edges
are on M5 and those on the west and east edges on M4. The edges and their
order are given below, with the head's counts at S = 2.

.. table:: Pin edges

   ==============  ============  =====================================================  =======
   Level           Edge          Order                                                  Signals
   ==============  ============  =====================================================  =======
   ``amalfi_dcx``  north         west to east, for head h from 0 to 3: plane 2h,        691
                                 plane 2h + 1, ``px<h>``. The fetch group (``fc_``,
                                 ``fe_ready``), ``clk`` and ``rst_n`` lie between the
                                 head 1 and head 2 groups.
   ``amalfi_dcx``  south         middle: ring, ``ring_clk``, ``ring_rst_n``,            38
                                 ``scan_en``, ``test_mode``. West end, beside
                                 ``u_head0``: ``scan_in``, ``scan_out``
   ``dcx_head``    north         west to east: the L lanes, ``clk`` and ``rst_n``,      169
                                 each slot's ``xb_ready``, ``sl_*`` and ``fl_*``,
                                 ``sl_frame``, ``hd_*``, then ``px_*``
   ``dcx_head``    west          above the banks: ``ring_clk``, ``ring_rst_n``,         21
                                 ``ring_in_*``, ``scan_en``, ``test_mode``,
                                 ``scan_in``
   ``dcx_head``    east          above the banks: ``ring_out_*``, ``scan_out``          17
   ==============  ============  =====================================================  =======

A lane brings 67 pins (``xb_valid``, ``xb_slot`` and ``xb_data``) and a slot 31,
so the head's north edge holds 67L + 31S + 40 pins. Each head's pixel pins are
at the east end of its north edge, under the top's ``px<h>`` pins, which follow
that head's two planes. The ring and the chains enter a head on the west and
leave on the east, and hop from head to head across a channel. The top's scan
pins sit at the west end of the south edge, where each chain enters
``u_head0`` and where the top's segment ends, at the west end of the strip.
The channel west of ``u_head0`` keeps rows for their repeaters, like the
channel between heads 1 and 2 and the south channel under the ring pins. Each of the
top's head groups spreads 169 pins over the head's 107.8 um, 0.64 um a pin, and
the head's north edge has 0.61 um a pin. That is 13 and 12 M5 tracks a pin.

6.4 Routing layers and power grid
---------------------------------

The layers of each level are given below.

.. table:: Layers

   ==============  ==========  ========================================================
   Level           Layers      Use
   ==============  ==========  ========================================================
   ``dcx_head``    M1 to M6    signals, M1 and M2 rails, M5 and M6 straps, supply pins
                               on the M6 straps
   ``amalfi_dcx``  M1 to M7    signals, M7 straps over the whole die down to the
                               heads' M6 pins
   ``amalfi_dcx``  M8, M9      supply mesh only, fed by the bumps
   ==============  ==========  ========================================================

The VDD bumps stand on a 50 um pitch in both directions, and the VSS bumps on
the same pitch offset by 25 um in both directions. Each rail then has one bump
per 2,500 um2, which gives 50 VDD and 36 VSS bumps over the die. A checkerboard
on a 50 um grid would give each rail only one bump per 5,000 um2, which puts
the top's drop over its share. Each bump is entered in sign-off as source points
on the M9 straps under its pad.

7. Budgets
==========

7.1 IR drop
-----------

Static IR drop is linear in current, so the limit of 3% at 1.25 times
full-load power is 3% / 1.25 = 2.4% at the full-load workload. The drops of the
two levels add, and the limit is shared as below.

.. table:: IR-drop budget at 0.63 V

   ===================================================  =======  =====
   Budget                                               Percent  mV
   ===================================================  =======  =====
   limit at 1.25 times full-load power                  3.00     18.9
   at full-load power                                   2.40     15.1
   top, from the bumps to the head pins and top rails   1.92     12.1
   head, from its M6 pins to its rails                  0.48     3.0
   ===================================================  =======  =====

The top takes four fifths because its current passes M9, M8 and M7 on the way
from the bumps, and the current of a head passes only the head's straps. For IR
each bank is counted at 4 mW and each ingress buffer at 2 mW, their power at
full access, which is more than they draw at full load. That is 16 mW a head
and 16 mW at the top, 80 mW in all. The bank band along the south of the die
then carries 64 mW / (481.2 x 84 um) = 1.6 W/mm2 from the banks alone.

The sum is checked by ``checks/ir_scaled.sh`` from both levels' sign-off
reports. For each rail the head's and the top's drops are added, multiplied by
1.25 and compared with 3%. A missing report or rail fails the check.

7.2 Timing
----------

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
Cells and nets are derated by 5% early and late, and the two macros by 10%
because they have a typical view only. The top's port budgets, which count
from the mean clock arrival at the port registers, are listed below.

.. table:: Port budgets of amalfi_dcx

   ================================================  =====  ========  ========  ===============================
   Ports                                             Mode   Input     Output    Driver and load
   ================================================  =====  ========  ========  ===============================
   ``pl<p>_valid``, ``_data``, ``_sof``, ``_eol``    func   0.450 ns            ``BUFx4_ASAP7_75t_R``, 4 fF
   ``pl<p>_ready``                                   func             0.550 ns  ``BUFx4_ASAP7_75t_R``, 4 fF
   ``px<h>_*``                                       func             0.400 ns  ``BUFx4_ASAP7_75t_R``, 4 fF
   ``fc_*``                                          func             0.550 ns  ``BUFx4_ASAP7_75t_R``, 4 fF
   ``fe_ready``                                      func   0.500 ns            ``BUFx4_ASAP7_75t_R``, 4 fF
   ``ring_in_*``, ``ring_out_*``                     func   2.500 ns  2.500 ns  ``BUFx4_ASAP7_75t_R``, 10 fF
   ``scan_in[7]``, ``scan_out[7]``                   func   2.000 ns  2.500 ns  ``BUFx4_ASAP7_75t_R``, 10 fF
   ``scan_in[6:0]``                                  func   0.100 ns            ``BUFx4_ASAP7_75t_R``, 10 fF
   ``scan_out[6:0]``                                 func             0.300 ns  ``BUFx4_ASAP7_75t_R``, 10 fF
   every port                                        shift  3.000 ns  3.000 ns  ``BUFx4_ASAP7_75t_R``, 10 fF
   ================================================  =====  ========  ========  ===============================

``pl<p>_ready`` has no figure in the specification and takes the tighter of
the two output budgets of the north edge. ``pl<p>_eol`` is not read but keeps
the budget of its link.

Scan ports have no figure in functional mode, where ``scan_en`` holds the
chains idle. They stay timed at the functional clocks, so that their wires are
kept short and buffered. Each scan input enters a lockup latch in ``u_head0``
beside its pin. The head's timing model checks that latch at the falling edge,
with no time borrowing, and at 0.500 ns outside the inputs missed by up to
301 ps after the top's tree stage (run 06). They keep 0.100 ns outside, and
the ring chain's input 2.000 ns. A core chain's output comes from the last
flop of the top's segment, about 200 um above its pin, and keeps 0.300 ns
outside. Every net of the top is held to the
cell library's 320 ps slew limit, because the head's timing model sets no
limit on its outputs.

Each head input goes straight to a flip-flop and each output comes straight
from one, and a head port path spends little of its time inside the head. Each
head port still gets half the period on each side, which leaves the top
0.500 ns, less the uncertainty, for its route. The pixel outputs get the
top's 0.400 ns outside plus 0.100 ns for the top's route from the head to its
north pins. The head budgets and the top's part of each path are given below.

.. table:: Port budgets of dcx_head

   ========================================================  ====================  ==============================================
   Head ports                                                Budget                Top's part of the path
   ========================================================  ====================  ==============================================
   ``xb_*`` inputs                                           input 0.500 ns        slice register above the head, under 30 um
   ``sl_active``, ``hd_on``, ``hd_bist_start``               input 0.500 ns        top registers in the middle of the strip, up
                                                                                   to about 200 um
   ``xb_ready``                                              output 0.500 ns       slice above the head
   ``fl_*``, ``sl_live``, ``sl_frame``, ``hd_bist_*``        output 0.500 ns       capture registers beside the arbiter, up to
                                                                                   about 200 um
   ``px_*``                                                  output 0.500 ns       0.100 ns of route, 70 um up the strip and
                                                             (0.400 + 0.100)       along the pin group, then 0.400 ns outside
   ring ports, ``scan_in[7]``, ``scan_out[7]``               2.500 ns each way     across a 10 um channel to the next head
   ``scan_in[6:0]``, ``scan_out[6:0]``                       0.500 ns each way     across a 10 um channel to the next head
   every port in ``shift``                                   3.000 ns each way
   ========================================================  ====================  ==============================================

The top's ``clk`` tree must reach each head's clock pin earlier than its own
registers by the head's insertion delay. Port paths across the levels, and
the clock arrival at each head's registers against the top's, are checked by
``checks/flat_timing.sh`` on the final netlists. The top's netlist is linked
with four copies of the head's. The top's SPEF is read once and the head's once
for each instance, and each mode is timed at the slow and fast corners in a
session of its own. Port budgets count from the mean arrival at the top's own
registers, as in the top's sign-off, and the head's 10% bank derate is added.
In scan shift the test enable of each clock gate is held at 0, because OpenSTA
passes no rising edge through a gate whose enable is held at 1. The check fails
on any negative slack, a loaded net without parasitics, an unconstrained
endpoint, a combinational loop or a name that matches nothing.

Crossings between ``clk`` and ``ring_clk``, and the reset pins into their
synchronizers, are bounded at one core period (1.000 ns, clock latency
ignored) and have no hold check. The bound keeps a held handshake word and a
reset edge from arriving later than the synchronizer that samples them
assumes.

7.3 Credits
-----------

The room check of the interface specification (section 4.3) keeps 32 pixels
(16 beats) of margin for the delay of the fill report. The check misses the
beats that have left the plane's outstanding count but are not yet in the fill
that stage 2 reads. A slot takes at most one beat a cycle, so a report delay of
n cycles misses n + 1 beats, and the margin covers a delay of up to 15 cycles.
The stale mask of section 2.2 keeps the outstanding count exact, and without it
two stale grants would take the whole margin. As built, a beat reaches the
head's ``fl_level`` one cycle after it leaves the outstanding count, and the
capture adds one or two, so the delay is 2 or 3 cycles.

The fetch latency that full load tolerates follows from a slot of two banks,
the default at S = 2, drained at one pixel a cycle. The round trip from a drop
in the slot's fill to the arrival of the burst that it causes must fit in what
the slot may hold, as shown below.

.. table:: Fetch latency at full load

   ====================================================================  ==========
   Term                                                                  Cycles
   ====================================================================  ==========
   slot of two banks, at one pixel a cycle                               2,048
   room margin, one burst (16) and the report margin (32)                -48
   arbiter loop at its limit                                             -7
   wait for a grant behind the seven other planes                        -7
   burst of 8 beats on the link                                          -8
   pin, ingress buffer, plane bus, slice and head input registers        -7
   fetch latency tolerated, credit to the first beat                     1,971
   ====================================================================  ==========

The interface specification supports a fetch latency of up to 512 cycles at
full load (section 4.5), which leaves 1,971 - 512 = 1,459 cycles of margin.
The fetch engine's bound of 1,024 cycles for every beat of a credit, counted
over cycles with ``pl<p>_ready`` high (section 4.2), is a bound for
correctness, used by the drain window below. A fetch engine at that bound does
not underrun a slot of two banks. A slot left with one bank by a ``BANK_MAP``
write tolerates 1,024 cycles less, 948.

7.4 Resets and the ring
-----------------------

After a core reset no credit is given and every plane keeps ``pl<p>_ready``
high and drops every beat for 2,048 cycles. The fetch engine presents every
beat of a credit within 1,024 cycles in which ``pl<p>_ready`` is high, so the
last beat owed from before the reset arrives inside the window with
2,048 - 1,024 = 1,024 cycles to spare. Waiting for a beat with ``sof`` is not
enough, because an owed beat can itself carry ``sof``. The top's BIST would
hold ``pl<p>_ready`` low and stretch the fetch engine's bound past the window,
which is why it is refused while the window is open.

A ring node delays the byte stream by D = 16 ring cycles. Counting from the
ring edge t0 at which the header enters the node's input register, the node
launches its ``clk``-side access once byte 6 is held and writes the answer
(read data into bytes 2 to 5, the status into byte 6) behind the header as it
leaves, at t0 + D. Each crossing below counts two flip-flops and one cycle of
phase.

.. table:: Ring access as built

   ======================================================================  ==============
   Step                                                                    Ring edge
   ======================================================================  ==============
   header in the input register                                            t0
   request raised, access fields held                                      t0 + 7
   request into ``clk`` (3 ns), register access and acknowledge (3 ns)     t0 + 8 to 9
   answer captured in ``ring_clk``                                         t0 + 12
   request low seen in ``clk``, acknowledge dropped (4 ns)                 t0 + 12 to 13
   handshake idle in ``ring_clk``                                          t0 + 14
   next packet's request, header at t0 + 8 at the earliest                 t0 + 15
   answer written behind the header                                        t0 + 16
   next packet's answer captured, at the earliest                          t0 + 18
   ======================================================================  ==============

The answer must be captured by t0 + D - 1, so D must be at least 13. The
handshake is idle before the next packet can launch. The next packet's answer
can overwrite the node's single answer register from t0 + 18, after the answer
of this packet has left, so one answer register suffices for D up to 18.
D = 16 leaves 3 ring cycles (15 core cycles) for a slower register access
before the node reports LATE. Five nodes give 80 ring cycles from ``ring_in``
to ``ring_out``, and the top adds no register between ``u_head3`` and
``ring_out``.

The first packet taken after each reset is derived below, counting the
``ring_clk`` rising edges after the reset pin rises.

.. table:: First packet after a reset

   ==================  ================================================================  ==========
   Reset               Edges                                                             First byte
   ==================  ================================================================  ==========
   ``ring_rst_n``      1 to 3: the synchronizer releases the node. 4: the node is live   5th edge
                       and the idle cycle is sampled. 5: byte 0 is sampled.
   ``rst_n``           1 to 3: the ``ring_clk`` copy of the core reset is released.      5th edge
                       The node decides between RESET and an access at launch, 5
                       edges after byte 0.
   ==================  ================================================================  ==========

The node's input register and its record of the previous cycle sample the
ring even in reset. An idle cycle sampled in the last reset cycle therefore
counts, and a release that the synchronizer takes one edge late still leaves
the 5th edge valid. The core reset's copy has at least 6 edges of margin,
because the decision waits for the launch. Each head sees the packet 16 cycles
after the node before it.

7.5 BIST
--------

March C- makes 10 accesses per word (1 + 2 + 2 + 2 + 2 + 1) at one a cycle,
and each level tests its macros in parallel. The run times are given below.

.. table:: BIST run time

   ================  ======================  =====  ===========  ========  ================
   Level             Macros                  Words  Accesses     Cycles    Specified bound
   ================  ======================  =====  ===========  ========  ================
   ``amalfi_dcx``    8 ingress buffers       64     10 per word  640       under 1,000
   ``dcx_head``      4 banks                 256    10 per word  2,560     under 3,500
   ================  ======================  =====  ===========  ========  ================

The 360 and 940 cycles left cover the start, the read pipeline and the result.

7.6 Cells, thresholds, gating and power
---------------------------------------

The workloads are testbench runs. Full load is every head blending two
full-screen planes with all eight planes streaming. It gives the power and
the throughput figure ``head_pixels_per_kcycle``, the lowest over the heads of
correct pixels per 1,000 active cycles, which must be 1,000. Idle is all heads
off with the ring reading registers. Partial load is head 0 alone with two
planes, the parked-car cluster. The targets that the design must meet at each
level are listed below.

.. table:: Targets of each level

   ==========================  ========================  ====================================================
   Target                      Limit                     Provision
   ==========================  ========================  ====================================================
   SLVT cells                  at most 32% of cells      counted on each routed level
   flip-flops behind gates     at least 90%              small always-on groups, registers behind
                                                         write-enable gates
   cell power, idle            at most 15% of full load  root, plane and slice gates closed, leaving the
                                                         always-on groups, the ring and the clock trunks
   cell power, partial load    at most 35% of full load  one head of four and two planes of eight make about
                                                         25%, which leaves about 10 points for the arbiter's
                                                         shared stages, the always-on groups and the clock
                                                         trunks. The stages of unowned planes stop behind
                                                         their own gates.
   memory enables              none for an off head or   wrapper enables follow ownership and ``hd_on``
                               an unowned plane, in the
                               idle and partial runs
   ==========================  ========================  ====================================================

Idle and partial-load cell power and the memory enables are checked by
``checks/power_modes.sh`` on the final netlists of both levels. The runs
``full_load``, ``idle`` and ``partial`` are simulated with Verilator on the top
netlist with the four heads from the head netlist. Activity is recorded from
the rise of ``rst_n`` to the end of each run, so the configuration over the
ring is counted in all three. Power is reported by OpenSTA at the typical
corner with the extracted parasitics of each level and the loads and drivers of
the functional constraints. Cell power is the total less the 24 SRAM macros,
whose power rests on their typical-only view and is an estimate. A watch on
every macro records the bank chip enable (``ce_in``) and the buffer write and
read enables (``wen_in``, ``ren_in``) from the rise of ``rst_n``. The check fails
if a pin of a head that is off or of a plane without owner is asserted in the
idle or partial run, and also if a bank of head 0 or a buffer of planes 0 and 1
is never asserted in the partial run.

The cell plan is 21,000 cells a head and 16,000 at the top, 4 x 21,000 +
16,000 = 100,000 placed and 21,000 + 16,000 = 37,000 unique. The cell limit
of each level's sign-off is twice its plan.

``PLANES_PER_HEAD`` was set from the first synthesis, which is recorded with
its counts in ``runs/01_trial_synthesis.rst`` and summarized below. Each value
keeps one pixel a cycle per head.

.. table:: Slots per head at the first synthesis

   =====  ==========  ==========  ================================================
   S      Head cells  Top cells   Against the plan
   =====  ==========  ==========  ================================================
   2      19,356      22,983      head 8% under, top 44% over
   3      25,139      not run     head 20% over
   4      31,716      28,000      head 51% over, top 75% over
   =====  ==========  ==========  ================================================

S = 2 comes nearest the plan at both levels and is built. Four heads and that
top make 100,407 placed cells before scan, the clock tree and repair. The top
then lost the frame markers past the drop filter and gained the spare read
register of each ingress buffer, which brings it to about 18,000 cells at
synthesis. No run record holds that figure yet.

8. Planes per head in verification
==================================

The RTL and the testbench are written for each S from 2 to 4. Widths, loops
and slot checks follow the package constant, and the testbench reads it. Only
the built value, S = 2, is simulated, synthesized and signed off.

At S = 2, ``full_load`` and ``partial`` load both slots of a head, and
``four_planes`` loads both slots of one head with full-screen planes at their
own plane alphas, so the lane and the packer run at their full rate. The single
lane and the refusal of a request for slot 2 or 3 are exercised. Every slot
holds two banks from reset, so its circular buffer crosses banks in every run,
and a slot of one bank arises only after a ``BANK_MAP`` write. The second lane
and slots 2 and 3 are exercised only by a build at S = 3 or 4, which reruns
every testbench run and the whole sign-off.

9. Flow and sign-off
====================

The flow is a small Tcl library of the project, driven by make, with Yosys for
synthesis and OpenROAD for the rest, reading the ASAP7 platform where it is
installed. Each level has its own setup, floorplan, clock and ECO files, and
every stage saves a database that the next stage starts from. Scan is inserted
by the project's script (flip-flop swap after the floorplan, stitching by
location after global placement), because the stock scan replacement fails on
ASAP7.

Each level is signed off by the ``signoff`` command with a configuration of its
own, the head first and then the top with the head's views. The checks that
the command does not make are covered by short scripts of the project:
utilization, aspect, channels, SLVT share, gated flip-flops, idle and partial
power, memory enables, scan shift through each chain, the four-state reset
simulation, flat timing across the levels and BIST on the final netlists.

CI runs the command's lock, design, testbench, mutant and coverage checks,
the flow through global placement with the command's early check on each
level, the project's check of the placed design against the floorplan and
scan targets, and the four-state reset simulation.
``make signoff`` rebuilds both levels from a clean checkout to GDS and runs
the command and the scripts above. The top's synthesis runs beside the head's
flow, the head's sign-off beside the top's flow, and the scripts beside the
top's sign-off. Each step leaves its exit status in ``build/signoff/status``,
and the target lists every step as passed, failed or not run. It runs outside
CI, as does ``make model``.

9.1 RTL freeze
--------------

The RTL is frozen from commit 1e55135, after the first whole pass of both
levels through routing and sign-off. From then on an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names that
reason. Testbench changes that add checks remain open.
