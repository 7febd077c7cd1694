.. ============================================================================
.. interface.rst : Amalfi-DCX ports, protocols and registers
.. ============================================================================

=====================================
Amalfi-DCX interface specification
=====================================

1. Design
=========

Amalfi-DCX is the display crossbar of the cockpit SoC. It takes eight plane
streams from the display pipe, buffers each in an ingress buffer, routes every
plane to the head partition that owns it, blends up to S planes in each head
(two as built) and drives four displays (cluster, center, passenger, head-up)
at one pixel per core cycle each. A deadline arbiter hands out fetch credits, one per cycle, to
the plane whose head is nearest underrun. A configuration ring on its own clock
reaches every register and starts the memory BIST of each level.

The top level is ``amalfi_dcx``. It holds four instances of the head partition
``dcx_head`` (``u_head0`` to ``u_head3``). ``PLANES_PER_HEAD`` (S) is the number
of slots in a head. Every rule below holds for S from 2 to 4, and the built
value is given in the package ``dcx_pkg``.

This document states what is seen at the ports and registers. The
implementation plan, floorplan and clocking are in the Amalfi-DCX plan.

2. Clocks and resets
====================

The design has two clocks and two resets. They are asynchronous to each other.

.. table:: Clocks and resets

   ==============  ==========  =======================================================
   Port            Kind        Use
   ==============  ==========  =======================================================
   ``clk``         1.000 GHz   core clock: planes, crossbar, arbiter, heads, registers
   ``ring_clk``    200 MHz     ring shift path and the ring side of each node
   ``rst_n``       active low  core reset
   ``ring_rst_n``  active low  ring reset
   ==============  ==========  =======================================================

Both resets are asserted and released synchronously. Each level passes each
reset through a three-stage synchronizer in every domain that uses it. Counting
the first rising edge of the clock after the pin changes as edge 1, the
function's flip-flops take their reset values from edge 4 after the pin falls,
and run again from edge 4 after the pin rises. In scan shift (``test_mode`` =
1) the synchronizers are bypassed, so a reset pin acts at the next edge and a
ready output follows it there. Every clock gate is open in test mode, so a head that is
off can drive its pixel outputs there, and a register behind a gate reloads in
every cycle. The pixel outputs, and the data and outcome of a ring access, are
defined in functional mode only. In test mode the ring takes a packet as in
functional mode.

A ready output is taken from the second stage of the synchronizer. It is low
from edge 3 after the pin falls, one edge before the logic behind it is reset,
and it can rise at edge 3 after the pin rises, so the first transfer completes
at edge 4 at the earliest. No port therefore accepts a transfer while the logic
behind it is in reset. A transfer completed just before the reset may be lost
by it.

3. Top-level ports
==================

The ports of ``amalfi_dcx`` are listed below. ``p`` is a plane from 0 to 7 and
``h`` a head from 0 to 3. Every output is driven by a flip-flop.

.. table:: Ports of amalfi_dcx

   ==========================================  =======  ========  ===============================================
   Port                                        Dir      Clock     Meaning
   ==========================================  =======  ========  ===============================================
   ``pl<p>_valid``                             in       clk       beat valid on plane link p
   ``pl<p>_data[63:0]``                        in       clk       two pixels, the first in bits 31:0
   ``pl<p>_sof``                               in       clk       first beat of a frame
   ``pl<p>_eol``                               in       clk       last beat of a line, not read
   ``pl<p>_ready``                             out      clk       the beat is taken when valid and ready are high
   ``px<h>_data[29:0]``                        out      clk       pixel of head h (R 29:20, G 19:10, B 9:0)
   ``px<h>_de``                                out      clk       active video
   ``px<h>_hsync``, ``px<h>_vsync``            out      clk       synchronization pulses, active high
   ``fc_valid``                                out      clk       one fetch credit this cycle
   ``fc_plane[2:0]``                           out      clk       plane of the credit
   ``fc_sof``                                  out      clk       the credit is the first of a frame
   ``fe_ready[7:0]``                           in       clk       fetch engine takes credits for plane p
   ``ring_in_valid``, ``ring_in_data[7:0]``    in       ring_clk  ring byte stream in
   ``ring_out_valid``, ``ring_out_data[7:0]``  out      ring_clk  ring byte stream out
   ``scan_en``, ``test_mode``                  in       both      scan controls, 0 in functional mode
   ``scan_in[7:0]``, ``scan_out[7:0]``         in, out  both      scan chains (chain 7 on ring_clk)
   ``clk``, ``rst_n``                          in                 core clock and reset
   ``ring_clk``, ``ring_rst_n``                in                 ring clock and reset
   ==========================================  =======  ========  ===============================================

4. Plane links and fetch credits
================================

4.1 Pixel format
----------------

A pixel is ARGB2101010: alpha in bits 31:30, red 29:20, green 19:10 and blue
9:0. A beat carries two pixels, the first in bits 31:0. A plane's frame is sent
in raster order, line by line. The plane's width in pixels is even.

4.2 Credits
-----------

A credit (``fc_valid`` high for one cycle, with ``fc_plane``) allows the fetch
engine to send one burst on that plane's link. A burst holds up to 8 beats
(16 pixels) and never crosses the end of a line, so the last burst of a line
holds ``(width / 2) mod 8`` beats when that is not zero. ``fc_sof`` marks the
first credit of a frame, and the burst of that credit starts with a beat that
carries ``sof``. The last beat of every line carries ``eol``. The top sizes
bursts and counts the frame from the plane's ``PL_SIZE`` register, which it
latches at each frame's first credit. A plane whose width is under 2 or whose
height is 0 gets no credit.

At most one credit is given per cycle, and a plane gets at most one credit in
any three consecutive cycles.

The fetch engine must keep to these rules:

* it sends the beats of each credit in credit order, with no gaps required;
* it presents every beat of a credit within 1,024 cycles of the credit,
  counting only cycles in which ``pl<p>_ready`` is high (the fetch latency
  bound);
* it may hold a beat while ``pl<p>_ready`` is low;
* it drops ``fe_ready[p]`` when it cannot take more credits for plane p, and
  then still accepts up to 4 credits for p.

The top gives at most 2 credits for plane p after the first ``clk`` edge that
samples ``fe_ready[p]`` low, the last of them at the third edge after it. Software keeps a plane's
``PL_SIZE`` equal to the ``SLOT_SIZE`` of its owner slot, and the outcome is
undefined otherwise.

4.3 Which plane gets the credit
-------------------------------

A plane is eligible for a credit when all of these hold:

* it is running: its owner slot is live and the plane is not waiting in a
  handover (section 9);
* ``fe_ready[p]`` is high;
* the reset drain window is over (section 11) and the top's BIST is not running;
* its outstanding pixels fit in the free room of its slot:
  ``level + outstanding + 16 + 32 <= 1024 * banks``, where ``level`` is the
  slot's fill in pixels, ``outstanding`` the pixels credited to the plane and
  not yet delivered to the head, ``banks`` the number of line-buffer banks
  given to the slot, and 32 pixels cover the delay of the fill report.

Among the eligible planes the credit goes to the one with the least slack, the
plane whose head is nearest underrun. Slack is ``level + outstanding + wait``,
where ``wait`` is the number of cycles until the slot's next pixel is read
(0 while the head is showing the plane, saturated at 4,095). Planes of equal
slack are served round robin. The loop from a change of fill in a head to the
credit it causes is at most 7 cycles.

4.4 Link flow control
---------------------

``pl<p>_ready`` is high when plane p's ingress buffer (64 beats) has room, and
it is also high while the plane's beats are being dropped. It is low while the
core logic is in reset and while the top's BIST runs.

The top reads ``sof`` only as beats enter the ingress buffer, to find the start
of a plane's stream. Beyond that point lines and frames are counted from
``PL_SIZE`` and ``SLOT_SIZE``, and ``eol`` is not read.

Beats are dropped (taken and discarded, and counted in ``PL_STATUS``) in these
cases:

* during the reset drain window;
* while the plane has no owner;
* after the drain window, or after the plane became running, until a beat with
  ``sof`` arrives.

4.5 Throughput
--------------

Every head takes one pixel per cycle from each of up to S full-screen planes
while showing them. The figure ``head_pixels_per_kcycle``, the lowest over the
heads of correct pixels per 1,000 active cycles, is 1,000 at full load (every
head blending two full-screen planes, all eight streaming) with a fetch latency
of up to 512 cycles from a credit to the first beat of its burst.

5. Pixel outputs and timing generator
=====================================

Each head runs a timing generator with a horizontal counter ``x`` from 0 to
``h_total - 1`` and a vertical counter ``y`` from 0 to ``v_total - 1``. The
counters start at a frame boundary when the head is switched on. Video is
active when ``x < h_active`` and ``y < v_active``.

``v_active`` must be at least 1. Horizontal blanking (``h_total - h_active``)
must be at least 8 cycles, and vertical blanking at least one line. With less,
a slot can be released one frame late.

The frame boundary is the first cycle of vertical blanking (``y = v_active``,
``x = 0``). Registers marked "frame" in section 8.2 are applied there, and slots
go live or are released there. A boundary that applies a new ``V_TIMING`` sets
``x`` to 0 and ``y`` to the new ``v_active``.

The outputs of head h are listed below. They share one fixed latency from the
counters.

.. table:: Pixel outputs

   =================  ===============================================================
   Output             Value
   =================  ===============================================================
   ``px<h>_de``       1 while video is active
   ``px<h>_data``     the blended pixel while active, 0 otherwise
   ``px<h>_hsync``    1 while ``hsync_first <= x <= hsync_last``
   ``px<h>_vsync``    1 while ``vsync_first <= y <= vsync_last``
   =================  ===============================================================

The outputs lag the counters by 3 + 2S cycles (7 at S = 2). A head that is
off holds all four outputs at 0, from edge 5 after ``rst_n`` falls and within
80 cycles of being switched off.

6. Blending
===========

Slot 0 is the bottom plane. The blender starts from the background colour
``BG_COLOR`` and composes slots 0 to S-1 upward. Slot s takes part at a pixel
when it is live and the pixel lies inside its rectangle (``x0 <= x < x0 + w``
and ``y0 <= y < y0 + h``, from ``SLOT_POS`` and ``SLOT_SIZE``). It then
supplies its next pixel, with 2-bit alpha ``A`` and colours ``c``, and with the
plane alpha ``PA`` from ``SLOT_ALPHA``. Pixels are taken at every raster
position inside the rectangle, blanking included, so a plane that extends past
the active area still uses exactly ``w * h`` pixels a frame. A rectangle must lie
wholly above the frame boundary line (``y0 + h <= v_active``) or wholly below
it (``y0 >= v_active``). The pixel order of one that crosses it is not
defined.

.. code-block:: text

   e     = (A * PA * 171) >> 9                      0 to 255
   w     = e + (e >> 7)                             0 to 256
   out_c = (c * w + below_c * (256 - w)) >> 8       each 10-bit colour

A slot whose next pixel has not arrived (an underrun) is transparent at that
pixel, and the head counts the pixel in ``FRAMES``. A pixel has arrived at the
latest 13 cycles after its beat is taken at the link, plus 2 cycles for each
beat ahead of it in the plane's ingress buffer, counted to the cycle in which
the raster reaches it. The slot then discards the
same number of pixels when they arrive, so every frame of the plane still holds
exactly ``w * h`` pixels and the next frame starts aligned.

7. Output CRC
=============

Each head computes a CRC-32 over the active pixels of every frame, for the
safety monitor. The running value is set to 0xFFFFFFFF at the first active
pixel of a frame. Each active pixel's ``px<h>_data`` (30 bits) is shifted in
bit 0 first:

.. code-block:: text

   for i in 0 .. 29:
       fb  = crc[0] xor data[i]
       crc = (crc >> 1) xor (fb ? 0xEDB88320 : 0)

The ``CRC`` register takes the inverse of the running value 2 cycles after the
frame boundary reaches the pixel outputs, and holds it until 2 cycles after the
next boundary does.

8. Configuration ring
=====================

8.1 Packets
-----------

The ring runs from ``ring_in`` through the top's node, then the nodes of
``u_head0`` to ``u_head3``, to ``ring_out``. A packet is 7 consecutive valid
bytes, and packets are separated by at least one idle cycle
(``ring_in_valid`` low).

.. table:: Ring packet

   =====  =================================================================
   Byte   Content
   =====  =================================================================
   0      bit 7 write (1) or read (0), bits 6:4 zero, bits 3:0 hop
   1      register word address
   2-5    data, least significant byte first
   6      status, sent as 0
   =====  =================================================================

A node takes a packet whose hop is 0, and forwards it with hop 15. A node
forwards hop 15 unchanged and decrements any other hop, so hop 0 reaches the
top, and hop 1 + h reaches head h. A packet that comes out with a hop other
than 15 reached no node.

The node that takes a read replaces bytes 2 to 5 with the register's value. A
write passes its data through unchanged, whatever its status. The taking node writes the status byte:

.. table:: Status byte

   ====  ==========  ===============================================================
   Bit   Name        Meaning
   ====  ==========  ===============================================================
   0     DONE        the node took the packet
   1     RESET       the node's core logic was in reset; nothing done, data 0
   2     REFUSED     a write refused by a rule of section 9 or 10; nothing changed
   3     BADADDR     no register at that address; nothing done, data 0
   4     LATE        the core side did not answer in time; outcome unknown
   ====  ==========  ===============================================================

The status byte therefore reads 0x01 for a completed access, 0x03 for RESET,
0x05 for REFUSED, 0x09 for BADADDR and 0x10 for LATE. Read data is 0 with
RESET, BADADDR and LATE. A write to a read-only register is refused, and a read
of ``BIST_CTRL`` returns 0.

Every node delays the byte stream by exactly 16 ``ring_clk`` cycles, so a byte
that enters ``ring_in`` comes out of ``ring_out`` 80 cycles later.
``ring_out_data`` is 0 whenever ``ring_out_valid`` is low. A packet of fewer
than 7 bytes does no access and gets no status. A node drops a packet whose
start it did not see (one that began during its reset or was cut by it), so no
fragment travels on.

A LATE access can still be carried out after its status has left, but before
the node's next access. The core side answers within 12 ring cycles of the
header, so LATE is seen only with ``clk`` stopped.

8.2 Resets and the ring
-----------------------

A ring reset clears every node's delay line, so a packet in flight is lost. A
write whose packet is cut by a ring reset may or may not have been done. The
ring reset does not change any register. After its reset ends, a node takes a
packet only once it has seen an idle cycle. A packet whose first byte enters
``ring_in`` at the fifth ``ring_clk`` rising edge after ``ring_rst_n`` rises,
or later, after at least one idle cycle, is taken.

While a level's core logic is in reset, its node answers every access at once
with DONE and RESET, and raises no request to the core side. A core reset must be
held for at least 4 ``ring_clk`` cycles to be seen by the ring side, and a
shorter pulse can end an access in flight as LATE. A packet whose
first byte enters ``ring_in`` at least 5 ``ring_clk`` cycles after ``rst_n``
rises is taken normally.

9. Top registers
================

The top's node is hop 0. Registers are 32 bits wide at word addresses. Fields
not listed read 0 and ignore writes. Every register is cleared by the core
reset to the value given.

.. table:: Top registers

   =========  ===========  ====  ===========  ===============================================
   Address    Name         Type  Reset        Fields
   =========  ===========  ====  ===========  ===============================================
   0x00       ID           RO    0x44435854   constant
   0x01       HEAD_CTRL    RW    0            [3:0] head h on
   0x02       BIST_CTRL    WO    0            [0] start the top's BIST, [4:1] start head h
   0x03       BIST_STATUS  RO    0            [0] top busy, [1] top pass, [2] top fail,
                                              [7:4] head h busy, [11:8] head h fail,
                                              [23:16] failing ingress buffers
   0x04       STATUS       RO    0            [0] drain window, [15:8] plane owned,
                                              [23:16] plane handover pending
   0x10+4p    PL_SIZE      RW    0            [11:0] width (even), [27:16] height
   0x11+4p    PL_OWNER     RW    0            see below
   0x12+4p    PL_STATUS    RO    0            [15:0] frames started, [31:16] beats dropped
   =========  ===========  ====  ===========  ===============================================

A write to ``PL_OWNER`` requests a new owner. Bit 7 set assigns the plane to
head [5:4], slot [1:0]. Bit 7 clear releases it. A read returns the current
owner in [7] (owned), [5:4] and [1:0], and a pending request in [15] (pending),
[13:12] and [9:8]. A pending release reads as pending with head and slot 0.
During a move the owner fields of ``PL_OWNER`` and the plane's bit of
``STATUS[15:8]`` show the old owner until step 3 of section 12, then no owner
until the new slot is live.

"Frames started" counts the credits with ``fc_sof`` given to the plane, and
"beats dropped" counts dropped beats up to 0xFFFF. "Top pass" is set when a run
of the top's BIST ends with no failure. A run's start clears its pass and fail
bits and its failing buffers or banks. The top's pass bit and a head's fail
bit are set at the run's end, and the top's fail bit and the failing buffers
and banks as each failure is found.

The write rules of the top are listed below. A refused write changes nothing.

.. table:: Refused top writes

   ===============  ================================================================
   Register         Refused when
   ===============  ================================================================
   ``HEAD_CTRL``    it turns off a head that has a live or reserved slot, or
                    changes a head whose BIST is running
   ``BIST_CTRL``    top: any plane is owned or pending, the top's BIST runs, or
                    the reset drain window is open;
                    head h: head h is off, has a live or reserved slot, or its
                    BIST runs
   ``PL_OWNER``     a request of this plane is pending; the head is off or its
                    BIST runs; the slot is S or more, is owned or reserved by
                    any plane, or is still live; the top's BIST runs; the
                    request names the current owner; a release of a plane
                    without owner
   RO registers     always
   ===============  ================================================================

10. Head registers
==================

The node of head h is hop 1 + h. Registers marked "frame" are applied at the
next frame boundary, and a read returns the value last written. Fields not
listed read 0, and the slot registers of slots S and above answer BADADDR. Every register is cleared by the core reset to the value
given. Switching a head on or off clears ``CRC`` and ``FRAMES`` and keeps the
others.

.. table:: Head registers

   =======  ==========  ====  ==========  =======  =============================================================================
   Address  Name        Type  Reset       When     Fields
   =======  ==========  ====  ==========  =======  =============================================================================
   0x00     ID          RO    0x44435848           constant
   0x01     H_TIMING    RW    0x00180010  frame    [11:0] h_active, [27:16] h_total
   0x02     V_TIMING    RW    0x00060004  frame    [11:0] v_active, [27:16] v_total
   0x03     H_SYNC      RW    0           frame    [11:0] hsync_first, [27:16] hsync_last
   0x04     V_SYNC      RW    0           frame    [11:0] vsync_first, [27:16] vsync_last
   0x05     BANK_MAP    RW    see below   at once  bank b in [3b+2:3b]: [2] given, [1:0] slot
   0x06     STATUS      RO    0                    [3:0] live, [7:4] active, [8] on, [9] BIST busy
   0x07     BG_COLOR    RW    0           frame    [29:0] background pixel
   0x08+s   SLOT_POS    RW    0           frame    [11:0] x0, [27:16] y0
   0x0C+s   SLOT_SIZE   RW    0           frame    [11:0] w, [27:16] h
   0x10+s   SLOT_ALPHA  RW    0xFF        frame    [7:0] plane alpha
   0x14     CRC         RO    0                    CRC of the last complete frame
   0x15     FRAMES      RO    0                    [15:0] frame boundaries since switch-on, [31:16] underrun pixels up to 0xFFFF
   0x16     BIST_FAIL   RO    0                    [3:0] failing banks of the last BIST run
   =======  ==========  ====  ==========  =======  =============================================================================

After reset bank b is given to slot ``b mod S``. A slot's banks form one
circular buffer in bank order, so its capacity is 1,024 pixels per bank. A
``BANK_MAP`` write is refused when it changes the banks of a live slot. A bank
given to slot S or above belongs to no slot. ``FRAMES[15:0]`` counts the
boundary at which the head starts after switch-on. A head's BIST has passed when it is
not busy and shows no fail.

11. Resets of one domain alone
==============================

The outcome of each reset applied alone, while the other domain runs, is given
below.

.. table:: Outcome of a reset of one domain

   =====================  ========================================================================
   Event                  Outcome
   =====================  ========================================================================
   core reset             every register is cleared (all heads off, no plane owned); credits
                          stop; ``pl<p>_ready`` is low while in reset; ring accesses are
                          answered with RESET; the ring keeps shifting
   end of core reset      the drain window: for 2,048 cycles every plane keeps ``pl<p>_ready``
                          high, drops every beat and gets no credit, so no beat owed from before
                          the reset survives; ``STATUS[0]`` is 1 during the window
   ring reset             the packet in flight is lost; no register changes; the core keeps
                          running, including every stream and handover
   end of ring reset      a packet is taken as stated in section 8.2
   =====================  ========================================================================

12. Plane ownership and handover
================================

Each plane has at most one owner slot, and each slot at most one plane. A
request (a ``PL_OWNER`` write) that is taken runs as follows.

Assign a plane without owner to slot (h, s):

1. Slot (h, s) is reserved and requested at once (``sl_active``).
2. It goes live at head h's next frame boundary.
3. The plane then runs, and its first credit carries ``fc_sof``.

Move a running plane from (h0, s0) to (h1, s1):

1. Slot (h1, s1) is reserved at once. The reservation is held in the top, so
   the slot cannot be given to another plane and head h1 cannot be switched off
   or tested.
2. Credits for the plane continue until the last burst of the current frame
   has been credited, then stop.
3. Once every credited beat has left the ingress buffer for head h0, slot
   (h0, s0) is no longer requested. Head h0 releases it at its first frame boundary at which
   the slot's buffer is empty, so a frame still held is shown first.
4. In the same cycle slot (h1, s1) is requested. It goes live at head h1's next
   frame boundary, the plane's beats then go to (h1, s1), and the next credit
   carries ``fc_sof``.

Release: steps 2 and 3 of a move, after which the plane has no owner.

A moved plane is therefore shown as whole frames, each complete on one head and
in order, with no line torn or repeated. The frame being fetched when the move
is requested is the last one shown on the old head, and the next frame is the
first one shown on the new head. The first frame after a slot goes live is
shown whole when the head's vertical blanking lasts longer than the fetch
latency plus 32 cycles. Otherwise its first pixels arrive late and are shown as
underrun (section 6).

13. Requests that meet on one resource
======================================

Where two requests can meet on one register or resource, the outcome is given
below.

.. table:: Concurrent requests

   ==================================================  ===============================================
   Case                                                Outcome
   ==================================================  ===============================================
   two planes requested for one slot                   the second request is refused
   two crossbar lanes and one slot                     cannot happen: a slot holds one plane and a
                                                       plane is never on two lanes in one cycle
   a read and a write on one bank in one cycle         the read goes first, the write waits; no data
                                                       is lost and the order is kept
   a ring write to a "frame" register in use           applied at the next frame boundary; a write
                                                       that completes in the boundary's cycle is
                                                       applied at that boundary or the next (free)
   ``PL_SIZE`` written while the plane runs            applied from the next frame's first credit
   a request while one of the plane is pending         refused
   a head switched off with a live or reserved slot    refused
   an assignment to a head that is off                 refused
   BIST started while a level is in use                refused (section 9)
   ``BANK_MAP`` changing a live slot                   refused
   a head switched on or off                           4 cycles of local reset, then the head runs
                                                       from a frame boundary, or stops
   ==================================================  ===============================================

14. Memory BIST
===============

Each level has a BIST engine that runs March C- over its own memories at the
core clock: the top over its eight ingress buffers and each head over its four
line-buffer banks. The sequence is up(w0), up(r0, w1), up(r1, w0), down(r0,
w1), down(r1, w0), up(r0), with words of all zeros and all ones. A run is
started with ``BIST_CTRL`` and its result read from ``BIST_STATUS`` (and, per
bank, from the head's ``BIST_FAIL``). While the top's BIST runs every
``pl<p>_ready`` is low. While a head's BIST runs the head takes no beats.
A run of the top takes under 1,000 cycles and a run of a head under 3,500.

15. Head partition ports
========================

The ports of ``dcx_head`` are given here for integration. S is
``PLANES_PER_HEAD`` and L, the number of crossbar lanes, is ``(S + 1) / 2``.
Every input goes straight to a flip-flop and every output comes from one, scan
and test ports, clocks and resets aside.

.. table:: Ports of dcx_head

   ========================================================  ===  ==============================================
   Port                                                      Dir  Meaning
   ========================================================  ===  ==============================================
   ``xb_valid[L-1:0]``                                       in   a beat on lane l
   ``xb_slot[2L-1:0]``                                       in   slot of the beat on lane l
   ``xb_data[64L-1:0]``                                      in   the beat, two pixels
   ``xb_ready[S-1:0]``                                       out  the slot has room for at least 4 more beats
   ``fl_level[13S-1:0]``                                     out  pixels held for the slot, not yet read
   ``fl_wait[12S-1:0]``                                      out  cycles until the slot's next read, up to 4,095
   ``fl_size[3S-1:0]``                                       out  banks given to the slot
   ``sl_active[S-1:0]``                                      in   the slot is requested
   ``sl_live[S-1:0]``                                        out  the slot is live
   ``sl_frame``                                              out  one-cycle pulse at the frame boundary
   ``hd_on``                                                 in   the head is switched on
   ``hd_bist_start``                                         in   one-cycle pulse: run the BIST
   ``hd_bist_busy``, ``hd_bist_fail``                        out  BIST running, result of the last run
   ``px_data[29:0]``, ``px_de``, ``px_hsync``, ``px_vsync``  out  pixel output
   ``ring_in_valid``, ``ring_in_data[7:0]``                  in   ring, as at the top
   ``ring_out_valid``, ``ring_out_data[7:0]``                out  ring, as at the top
   ``scan_en``, ``test_mode``, ``scan_in[7:0]``              in   scan, as at the top
   ``scan_out[7:0]``                                         out  scan, as at the top
   ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``          in   clocks and resets
   ========================================================  ===  ==============================================

The top chooses a beat for a slot on the ``xb_ready`` it sees, and the beat
reaches ``xb_`` two cycles later, so the head must hold ``xb_ready`` high only
while 4 more beats fit. A beat delivered to the head must show in its
``fl_level`` within 15 cycles, because the room check's margin of 32 pixels
covers that delay.

``fl_wait`` of a slot is 0 while the slot is live and the raster lies between
the plane's first and last pixel of the frame, both included. Otherwise it is
the number of cycles until the raster reaches the plane's first pixel, up to
4,095, and it is 4,095 while the slot is not live. The value describes the
raster 2 cycles before the port. For the first 14 cycles after each frame
boundary it reads 4,095 while its counters are set up, so it is exact only for
planes whose first pixel comes at least 14 cycles after the boundary.
