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
   planes per head       ``PLANES_PER_HEAD`` (S) in ``dcx_pkg``, 2 to 4, planned at 4
   crossbar lanes        ``LANES`` (L) = (S + 1) / 2, 2 at S = 3 and 4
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
   ingress buffer            8      64-beat buffer of one plane with a side store for ``sof``
                                    and ``eol``, ``pl<p>_ready`` and the beat drop rules
   crossbar slice            4      L lanes from the eight plane buses to one head
   deadline arbiter          1      credit loop, outstanding pixels and burst sizing per plane
   owner table               1      ``PL_OWNER``, slot reservations and the handover sequence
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

2.2 Arbiter loop
----------------

The arbiter loop runs from the head's ``fl_level`` register to the ``fc_``
port register. It is planned at 5 cycles, against the limit of 7, in the
stages below.

.. table:: Arbiter loop

   =====  ======================================================================
   Cycle  Stage
   =====  ======================================================================
   0      head registers ``fl_level``, ``fl_wait`` and ``fl_size``
   1      capture beside the arbiter, with each plane's owner slot selected and
          ``fe_ready`` registered
   2      slack and eligibility of each plane
   3      slack comparison of the eligible planes
   4      choice of the least slack, round robin among equals, grant and
          outstanding update
   5      ``fc_`` port register
   =====  ======================================================================

Slack is the slot's fill plus the plane's outstanding pixels plus ``fl_wait``,
the cycles until the slot's next read. At one pixel a cycle, pixels held and
cycles of wait are the same unit, so slack is the time left before the slot
underruns. Without ``fl_wait``, a plane waiting in vertical blanking with an
empty slot would win credits from a plane on screen and make it underrun. The
room check uses the fill alone, because waiting does not change the room in a
slot.

The plane granted in cycle t is left out of stages 3 and 4 in cycles t + 1 and
t + 2, because the slack that those stages hold was formed before its grant.
One plane therefore gets at most one credit in three cycles. That is 16 / 3 =
5.3 pixels a cycle, well above the 2 pixels a cycle of its link.

A drop of ``fe_ready[p]`` is seen by stage 2, and decisions already made in
stages 2 to 4 and the port register can still put credits for p on the port
for 4 cycles. With one credit in three cycles for a plane that is at most 2,
within the 4 that the fetch engine must accept.

2.3 Crossbar
------------

Each ingress buffer drives its plane bus from a register at its read port, and
all eight buses run the length of the strip above the heads. The crossbar
slice above each head has L lanes. In each cycle every lane takes one beat from
a plane that its head owns and whose slot shows ``xb_ready``, and no plane is
taken by two lanes in one cycle. The beats are registered in the slice and
again at the head's north edge.

A head can take 2L pixels a cycle. At S = 4 that is 4, against the 3.5 pixels
a cycle that four full-screen planes need over a line of 1,920 active pixels in
2,200 cycles (4 x 1,920 / 2,200). At S = 2 it is 2 against 1.75.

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
                                    in bits 63:0, and holds a write that loses to a read
   line-buffer bank          4      256 words of four pixels, with the bank scheduler
   slot read engine          S      one word every four cycles, two-word prefetch buffer, one
                                    pixel a cycle to the blender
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
given to one slot, and a slot uses its banks as one circular buffer. Two slots
do not share a bank. A slot's word goes to the bank that holds its write
pointer. Reads have priority in a bank, and a write that loses waits in the
packer. The load that one slot puts on a bank is shown below.

.. table:: Bank use by one slot

   ==========================================  ============  ==========
   Access                                      Rate          Bank share
   ==========================================  ============  ==========
   read, one word of 4 pixels for the engine   1 in 4        1/4
   write, two beats at the link's 2 pixels     1 in 2        1/2 at most
   total                                                     3/4 at most
   ==========================================  ============  ==========

A bank therefore has at least one free cycle in four, and the packer's held
writes drain.

2.6 Read engines and blender
----------------------------

A slot's read engine fetches one word every four cycles into its prefetch
buffer and gives the blender one pixel a cycle while the raster is inside the
slot's rectangle. The blender composes slots 0 to S-1 upward over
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

The ingress macro has one write and one read port, both on ``clk``. A plane
beat with ``sof`` and ``eol`` is 66 bits and the macro holds 64, so the
ingress wrapper keeps the two flags in a flip-flop side store beside it. The
platform's behavioural model of ``fakeregfile_64x64`` is a single-port memory
that does not match the macro's abstract, and the project carries a model of
its own in ``rtl/macro``.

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

Each crossing goes through a two-flop synchronizer (``dcx_sync``) or through
the ring node's four-phase handshake, whose address and data words are held
while its request is up. The configuration registers are in the ``clk``
domain.

4.2 Resets
----------

Both resets are asserted and released synchronously. At each level, each reset
pin passes through a two-flop synchronizer of plain flip-flops
(``dcx_reset_sync``) in every domain that uses it, and ``test_mode`` bypasses
the synchronizers. An asynchronous assertion would reach ports that the running
display pipe samples. A ready output could change inside the display pipe's
setup window, and the synchronous reset input of the flip-flop that drives
``fc_valid`` would change at an arbitrary time.

The ready outputs (``pl<p>_ready`` and ``xb_ready``) come from flip-flops whose
next value is forced to 0 by the first synchronizer stage. They are therefore
low from the edge at which the logic behind them enters reset. Flip-flops are
reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset,
and no asynchronous-reset cell is used.

Each ring node keeps a ``ring_clk`` copy of its level's core reset. While it is
asserted, an access raises no request and is answered at once with RESET.
Either domain's reset returns the handshake to idle. The outcome of each reset
alone is given in the interface specification, section 11.

4.3 Clock gates and the always-on group
---------------------------------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells in the ``dcx_clock_gate`` wrapper.
The cell's enable is the wrapper's ``en`` ORed with ``rst``, an active-high
reset. A gate is therefore open while its logic is in reset, and the flip-flops
behind it take their reset values. In a head, ``rst`` is the combined reset
(the level reset ORed with the local head reset) at each gate, root and leaf.
The cell's ``SE`` input is ``scan_en`` ORed with ``test_mode``.

The top has a gate per plane ingress, open while the plane is owned, draining
or in BIST, a gate per crossbar slice, open while its head is on, and gates for
the arbiter and the BIST engine. Its reset synchronizers and the ring node run
on the ungated clock, and its registers sit behind write-enable gates.

Each head has an always-on group on the ungated ``clk``, which holds its reset
synchronizers, the ``clk`` side of its ring node, its configuration and status
registers (behind write-enable gates), the ``hd_on`` and BIST control
flip-flops and the root-gate enable flip-flop. The root gate's enable comes
from that flip-flop, placed beside the gate, because the gate samples its
enable on the clock at the root, about half a cycle before the leaves of the
tree where an ordinary flip-flop would launch it. The always-on group must stay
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

A head can be switched off only when it has no live or reserved slot, and its
BIST can be started only when it is on and has no live or reserved slot. The
top decides both in its ``clk`` domain, where it also keeps the slot
reservations. A handover cannot then wait on a head that is off.

4.5 Scan shift
--------------

In ``shift`` both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are 1
by case analysis. The top has eight chains. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``ring_clk``, and no chain crosses between the clocks. Chain k runs
through the top's segment k and then through chain k of ``u_head0`` to
``u_head3`` to ``scan_out[k]``. Each head's chain input has a lockup latch
(``DLLx1``), because the top's clock and the head's reach the two sides of the
boundary at different times.

The flow replaces each ``DFFHQN`` with an ``SDFH``, which has an inverted
output only, and stitches the chain from ``QN`` to ``SI``. Each stage therefore
inverts the shifted bit, and the shift simulation expects a chain of odd length
to return its pattern inverted.

5. Plane ownership and handover
===============================

The top's owner table holds for each plane its owning head and slot, or none,
and a pending request. The rules and their outcome are given in the interface
specification, sections 9, 12 and 13. The reasons for them are these:

* The destination slot is reserved when the request is taken. A request to a
  head that is off or to a slot that is owned or reserved is refused, and the
  head cannot be switched off or put into BIST while the reservation stands.
  A request therefore cannot wait on a head that is switched off later, and
  two planes cannot be sent to one free slot.
* Credits stop after the last burst of the current frame, and the old head
  receives whole frames.
* The old slot stays requested until every credited beat has been delivered,
  and is released at a frame boundary at which its buffer is empty. A frame
  that it still holds is shown first, and no beat reaches a released slot.
* The new slot goes live at a frame boundary of the new head, not in the
  middle of that head's frame.
* ``HEAD_CTRL``, ``BIST_CTRL`` and ``PL_OWNER`` are all in the top's ``clk``
  domain. Each refusal is decided on one clock, in the order of the ring
  writes.

The credit and handover protocol is model-checked with Murphi (rumur) before
its RTL is written, at two heads and two planes. One model covers the
messages (credit, beat, frame boundary, owner request and reservation), in
which a message that a state does not expect is an error. A second follows the
arbiter pipeline of section 2.2 cycle by cycle, since it reads the owner table
at capture and writes the outstanding count at the grant. Both check
ownership, data order, buffer bounds and deadlock. ``make model`` runs them
outside CI, and every counterexample becomes a testbench case.

6. Floorplan
============

6.1 Head partition
------------------

The head outline is sized so that the routed head is at 54% utilization
(standard cells, taps and macros over the core) with an aspect of 1:1.5,
taller than wide. Scan, the clock tree and repair add 8 to 24% to the
synthesized cell area. The first estimate is derived below, and the floorplan
script repeats the arithmetic from the synthesized area.

.. table:: Head outline

   ====================================================  ============
   Item                                                  Value
   ====================================================  ============
   standard cells after routing, synthesis + 8 to 24%    3,000 um2
   four banks, 4 x 16.72 x 84.0                          5,618 um2
   core at 54%, (3,000 + 5,618) / 0.54                   15,960 um2
   width, (15,960 / 1.5) ^ 0.5                           103 um
   height, 1.5 x 103                                     155 um
   ====================================================  ============

The four banks stand along the south edge as two mirrored pairs. Banks 0 and 2
are flipped (MY) so that their pins face east, and banks 1 and 3 keep their
pins to the west. Each pair faces a channel that holds its address and data
logic, (103 - 4 x 16.72) / 2 = 18 um wide against the least of 15 um. Banks 1
and 2 stand back to back, and banks 0 and 3 are flush with the west and east
edges. The 71 um above the banks hold the read engines, the blender, the timing
generator and the registers, next to the north pins.

6.2 Top level
-------------

The top is a 2:1 rectangle. The four heads stand in a row along its south
side, head 0 to head 3 from west to east, each under its pin group. The
channels between the heads and between the row and the west, south and east
edges are 10 um wide (12 at most) and carry only ring, test, clock and supply
routes. The strip above the row holds the top's logic. The outline follows from
the row, as shown below.

.. table:: Top outline

   ====================================================================  ===============
   Item                                                                  Value
   ====================================================================  ===============
   width, four heads and five channels, 4 x 103 + 5 x 10                 462 um
   height at 2:1                                                         231 um
   strip above the heads, 231 - 155 - 10                                 66 um
   ingress buffers, 8 x 8.36 x 28.0                                      1,873 um2
   top standard cells                                                    about 3,000 um2
   plane bus wires, 8 buses of 67                                        536
   horizontal tracks in the strip, 66 / 0.048 on M4 + 66 / 0.064 on M6   2,406
   ====================================================================  ===============

Each ingress buffer stands in the strip under its plane's pins, with its pin
edge facing at least 15 um of logic. Each crossbar slice stands above its
head. The arbiter, the owner table, the register block and the ring node sit
in the middle, under the fetch pins. The plane buses run east to west along
the strip on M4 and M6, where they take under a quarter of the tracks, and
do not pass over a head. They are registered at both ends, because the crossbar
crosses the top both ways.

6.3 Pins
--------

All wide interfaces are on the top's north edge in the display pipe's pin
order, because the display pipe abuts there. Pins on the north and south edges
are on M5 and those on the west and east edges on M4. The edges and their
order are given below.

.. table:: Pin edges

   ==============  ============  =====================================================  =======
   Level           Edge          Order                                                  Signals
   ==============  ============  =====================================================  =======
   ``amalfi_dcx``  north         west to east, for head h from 0 to 3: plane 2h,        691
                                 plane 2h + 1, ``px<h>``. The fetch group (``fc_``,
                                 ``fe_ready``), ``clk`` and ``rst_n`` lie between the
                                 head 1 and head 2 groups.
   ``amalfi_dcx``  south         middle: ring, ``ring_clk``, ``ring_rst_n``, scan       38
                                 and test ports
   ``dcx_head``    north         west to east: the L lanes, ``clk`` and ``rst_n``,      302
                                 each slot's ``xb_ready``, ``sl_*`` and ``fl_*``,       at S = 4
                                 ``sl_frame``, ``hd_*``, then ``px_*``
   ``dcx_head``    west          above the banks: ``ring_clk``, ``ring_rst_n``,         21
                                 ``ring_in_*``, ``scan_en``, ``test_mode``,
                                 ``scan_in``
   ``dcx_head``    east          above the banks: ``ring_out_*``, ``scan_out``          17
   ==============  ============  =====================================================  =======

Each head's pixel pins are at the east end of its north edge, under the top's
``px<h>`` pins, which follow that head's two planes. The ring and the chains
enter a head on the west and leave on the east, and hop from head to head
across a channel. The top's north edge has 0.67 um a pin and the head's 0.34 um,
which is 14 and 7 M5 tracks a pin.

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
per 2,500 um2, about 43 over the die. A checkerboard on a 50 um grid would give
each rail only one bump per 5,000 um2, which puts the top's drop over its
share. Each bump is entered in sign-off as source points on the M9 straps
under its pad.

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
then carries 64 mW / (462 x 84 um) = 1.7 W/mm2 from the banks alone.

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
   every port                                        shift  3.000 ns  3.000 ns  ``BUFx4_ASAP7_75t_R``, 10 fF
   ================================================  =====  ========  ========  ===============================

``pl<p>_ready`` has no figure in the specification and takes the tighter of
the two output budgets of the north edge.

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
   ``px_*``                                                  output 0.500 ns       0.100 ns of route, 66 um up the strip and
                                                             (0.400 + 0.100)       along the pin group, then 0.400 ns outside
   ring ports, ``scan_in[7]``, ``scan_out[7]``               2.500 ns each way     across a 10 um channel to the next head
   ``scan_in[6:0]``, ``scan_out[6:0]``                       0.500 ns each way     across a 10 um channel to the next head
   every port in ``shift``                                   3.000 ns each way
   ========================================================  ====================  ==============================================

The top's ``clk`` tree must reach each head's clock pin earlier than its own
registers by the head's insertion delay. Port paths across the levels and the
skew between them are checked by the project's flat timing of both levels
together.

Crossings between ``clk`` and ``ring_clk``, and the reset pins into their
synchronizers, are bounded at one core period (1.000 ns, clock latency
ignored) and have no hold check. The bound keeps a held handshake word and a
reset edge from arriving later than the synchronizer that samples them
assumes.

7.3 Credits
-----------

The room check of the interface specification (section 4.3) keeps 32 pixels
of margin for the delay of the fill report. A beat leaves the plane's
outstanding count when the crossbar delivers it, and reaches the fill that
stage 2 sees only after the head's input register, the fill update, the
``fl_level`` register and the capture register. The margin allows 8 cycles for
that path, which covers the two further stages that the loop limit permits.
It counts the head's whole intake of 2L pixels a cycle rather than the 2 that
one slot can take, so that it does not depend on how the lanes share the
beats. That gives 8 x 2 x 2 = 32 pixels at L = 2.

The fetch latency that full load tolerates follows from a slot of one bank
drained at one pixel a cycle. The round trip from a drop in the slot's fill to
the arrival of the burst that it causes must fit in what the slot may hold, as
shown below.

.. table:: Fetch latency at full load

   ====================================================================  ==========
   Term                                                                  Cycles
   ====================================================================  ==========
   slot of one bank, at one pixel a cycle                                1,024
   room margin, one burst (16) and the report margin (32)                -48
   arbiter loop at its limit                                             -7
   wait for a grant behind the seven other planes                        -7
   burst of 8 beats on the link                                          -8
   ingress buffer, plane bus, slice and head input registers             -6
   fetch latency tolerated, credit to the first beat                     948
   ====================================================================  ==========

The interface specification supports a fetch latency of up to 512 cycles at
full load (section 4.5), which leaves 948 - 512 = 436 cycles of margin. The
fetch engine's bound of 1,024 cycles for every beat of a credit (section 4.2)
is a bound for correctness, used by the drain window below. A fetch engine that
takes that long is handled correctly but can underrun a slot of one bank. A
slot of two banks, as at S = 2, tolerates 1,024 cycles more.

7.4 Resets and the ring
-----------------------

After a core reset no credit is given and every plane keeps ``pl<p>_ready``
high and drops every beat for 2,048 cycles. The fetch engine presents every
beat of a credit within 1,024 cycles, so the last beat owed from before the
reset arrives inside the window with 2,048 - 1,024 = 1,024 cycles to spare.
Waiting for a beat with ``sof`` is not enough, because an owed beat can itself
carry ``sof``.

A ring node delays the byte stream by D = 16 ring cycles. It launches its
``clk``-side access once byte 5, the last data byte, is held, when the header
is 5 stages into the delay line. It merges the answer (read data into bytes 2
to 5, the status into byte 6) as the header reaches the end of the line, so an
access has D - 6 ring cycles. The handshake takes the times below.

.. table:: Ring handshake

   ======================================================================  ==============
   Step                                                                    Time
   ======================================================================  ==============
   request into ``clk``, two flip-flops and up to one cycle of phase       3 ns
   register access and acknowledge flip-flop                               3 ns
   acknowledge into ``ring_clk``, two flip-flops and one cycle of phase    3 ring cycles
   answer held, from the launch                                            4 ring cycles
   request and acknowledge back to idle, from the launch                   8 ring cycles
   ======================================================================  ==============

An access therefore needs D of at least 6 + 4 = 10. D = 16 leaves 6 ring cycles
(30 core cycles) for a slower register access before the node reports LATE. A
full handshake takes at most 8 ring cycles, the shortest spacing of two packets
(7 bytes and an idle cycle). A packet therefore does not find the handshake of
the one before it still busy. Five nodes give 80 ring cycles from ``ring_in``
to ``ring_out``, and the top adds no register between ``u_head3`` and
``ring_out``.

The first packet taken after each reset is derived below, counting the
``ring_clk`` rising edges after the reset pin rises.

.. table:: First packet after a reset

   ==================  ================================================================  ==========
   Reset               Edges                                                             First byte
   ==================  ================================================================  ==========
   ``ring_rst_n``      1 and 2: the synchronizer releases the node. 3: the idle cycle    4th edge
                       is sampled. 4: byte 0 is sampled.
   ``rst_n``           1 and 2: the ``ring_clk`` copy of the core reset is released.     4th edge
                       The node decides between RESET and an access at launch, 6
                       cycles after byte 0.
   ==================  ================================================================  ==========

The node's input register and its record of the previous cycle sample the
ring even in reset. An idle cycle sampled in the last reset cycle therefore
counts, and a rise that the synchronizer takes one edge late still leaves the
4th edge valid. The core reset's copy has 6 more cycles of margin, because the
decision waits for the launch. Each head sees the packet 16 cycles after the
node before it.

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
                                                         25%, which leaves about 10 points for the arbiter,
                                                         the always-on groups and the clock trunks
   memory enables              none for an off head or   wrapper enables follow ownership and ``hd_on``
                               an unowned plane, in the
                               idle and partial runs
   ==========================  ========================  ====================================================

The cell plan is 21,000 cells a head and 16,000 at the top, 4 x 21,000 +
16,000 = 100,000 placed and 21,000 + 16,000 = 37,000 unique. The cell limit
of each level's sign-off is twice its plan.

``PLANES_PER_HEAD`` is set from the first synthesis. The head is synthesized at
S = 4, and its count plus 16% (the middle of the 8 to 24% that scan, the clock
tree and repair add) is compared with the plan of 21,000. S stays at 4 when it
fits. Otherwise the head is synthesized at S = 3 and then at S = 2, and the
largest S that fits is built. If none fits, S = 2 is built and the outline is
sized from its area. The top is held to its 16,000 cells in the same way at the
chosen S. Each value keeps one pixel a cycle per head. The counts measured at
the first synthesis and the value chosen are recorded in the run records in
``runs/``.

8. Planes per head in verification
==================================

The RTL and the testbench are written for each S from 2 to 4. Widths, loops
and slot checks follow the package constant, and the testbench reads it. Only
the built value is simulated, synthesized and signed off, and each testbench
run exercises that value alone.

At the built S, ``full_load`` and ``partial`` load two slots of a head, and
``four_planes`` loads all S slots of one head with full-screen planes. The
lanes and the packer run at their full rate only there. A refused request for
slot S or above exists only at S = 2 and 3, and a single lane only at S = 2.
These cases are exercised only by a build at that value, which reruns every
testbench run and the whole sign-off. At S = 4 a slot holds more than one bank
only after a ``BANK_MAP`` write.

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

CI runs the command's lock, design and testbench checks, the flow through
global placement with the command's early check on each level, and the
project's check of the placed design against the floorplan and scan targets.
``make signoff`` rebuilds both levels from a clean checkout to GDS and runs
the command and the scripts above. It runs outside CI.
