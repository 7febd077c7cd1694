.. ============================================================================
.. 08_plane_gates.rst : arbiter plane gates and a clean rebuild of 1.0
.. ============================================================================

==========================================================
Run 08: arbiter plane gates, and 1.0 from an empty folder
==========================================================

Run 08 rebuilt release 1.0 with one ``make signoff`` from an empty build
folder, and tried a clock gate for each plane of the top's arbiter against
the partial-load target of 35%. The head used 4 threads for placement and 8
from the tree on. The clean rebuild's top used the same, and the trial tops
6 from the tree on.

1. Release 1.0 from an empty folder (08c)
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 36973df in a fresh
clone with an empty build folder, uninterrupted, in 3 h 19 min beside the
trial tops. The head passed its sign-off. The top failed its clock check,
and two of the project's scripts failed:

.. code-block:: text

   SIGNOFF PASS dcx_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 1250 s
           fail slew/func/TT: 83.805 ps (at most 60), g_plane[7].u_ingress.pl_ready_reg/CLK; 8 of 3999 pins over
   SIGNOFF FAIL amalfi_dcx (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record
   POWER_MODES FAIL: partial 38.82% over 35%
   FLAT_TIMING FAIL: func BC: hold -10.1 ps (across, u_head1/u_aon.u_ring_node.in_data_q[4]_reg/D)

The build did not repeat run 07's. The head's databases match run 07's up to
placement, and its tree stage, with equal stamps and an equal summary line,
wrote a database that differs from run 07's in 12 bytes. From there the runs
part (head ECO hold +4.3 against +5.4 ps, top global route -19.6 against -4.7
ps). The head's tree stage was then run once more at a2f3a0c from run 07's
placed database, on a machine running nothing else (08e, 8 threads, 5.5
min). It wrote run 07's database byte for byte. Run 07's head had also
repeated run 06a's, so the flow repeats at fixed thread counts on a quiet
machine, and run 08c's stage, which ran beside two other builds, did not.
Where the tree stage depends on the load was not found.

The clock miss comes from the split of wide leaves. A leaf of the top's
register tree had sinks on both sides of its buffer, and the split, which
gave the half farther from the buffer a buffer of its own, took sinks from
both ends (``g_plane[4]`` at x = 257 um and ``g_plane[7]`` at x = 403 um).
Its new leaf spanned 150 um, and three more over 115 um were left. The tree
stage now cuts a wide leaf in two along its longer side and cuts the halves
again until none is over 60 um. Run again from run 08c's placement (08d, 4
threads), the stage left no leaf of flip-flops over 60 um:

.. table:: Leaves of flip-flops over 60 um after the tree stage

   ========  ==============  ===============================
   Run       Leaves split    Flip-flop leaves over 60 um
   ========  ==============  ===============================
   08c       5               4, widest 150.3 um
   08d       13 in 3 passes  none
   ========  ==============  ===============================

The flat timing miss is on the ring. The ECO steps early head clock pins
only, and in run 08c the ring clock pins of heads 1 and 3 ended 89.5 and
79.3 ps after the top's mean at the slow corner. Data from the ring node
ahead of head 1 then misses hold inside it by 10.1 ps at the fast corner.
The top's own sign-off reads the head's views and does not see it. No fix
was tried.

2. Partial load and the arbiter
===============================

Run 07e's partial-load breakdown put 1.23 mW of the top's 3.96 mW in the
arbiter, whose single gate opens while any plane is owned, so all 550 of its
clock pins ran for two owned planes. Another 0.53 mW went to 60 ``BUFx12``
of the delay chains that the top keeps ahead of its gates, which run in
every workload. The target needs 0.91 mW less at partial load.

The arbiter now has a gate for each plane (capture, slack, eligibility and
credit registers) and for each group of four planes (stage 3), open while
the plane, or a plane of the group, is owned or pending. The plan's section
4.3 gives the argument. The inner links of the kept chains, each driving
only the next delay buffer, are made ``BUFx4``.

The first trial (08a) put the new gates behind the arbiter's gate. The
tree's mean latency rose from 516 to 667 ps, every other branch was delayed
to match, and global route read -41.1 ps. The run was stopped at detailed
route. The gates now take the ungated clock, and the second trial (08b)
built to GDS:

.. table:: Tree stage of the top, run 07e and trials

   =====================================  ==========  ==========  ==========
   Figure                                 07e         08a         08b
   =====================================  ==========  ==========  ==========
   mean latency of ``clk``, slow corner   516 ps      667 ps      484 ps
   links of kept chains made ``BUFx4``    none        64          52
   global route, setup after repair       -4.7 ps     -41.1 ps    -28.5 ps
   =====================================  ==========  ==========  ==========

3. Review and testbench
=======================

The change got one round of independent review (design review rows R32 to
R35). It ran every bench run with the changed top and the top of run 07
side by side from the same inputs and found no cycle in which an output
differed. With the plane gate opened by ``owned`` alone, the same
comparison differed in 23,585 cycles. The review also swept 90 assignments
across a head's frame boundary. Where a release was written within a frame's
first 45 cycles, the bench's model reported a first credit for a plane that
is not running, for the top of run 07 as well. The design keeps to the
interface specification, section 12 (the frame fetched when the request is
taken is the last one shown), but the model takes a write when its packet
enters the ring and allows no frame start before the top takes it. The
bench's tests wait for a move point first (``wait_move_point``), so none of
them meets this, and it stands as a limit of the model.

The bench's ``arbiter`` run now ends with the gated planes sequence: planes
2 and 7, one in each capture half, assigned after 4,000 idle cycles with
their fetch engines held off until 40 cycles after the slot goes live, and
plane 2 released and assigned on another head. It fails with each plane gate
opened by ``owned`` alone (``tests/cases/arbiter_plane_gate_owned.patch``,
applied by hand to a copy):

.. code-block:: text

   plane 2 cycle 7691: credit 7581 edges after fe_ready was seen low

The premise of the gates, that ``owned`` rises only after three cycles of
``pending``, and that no credit goes to a plane that is neither owned nor
pending, was checked by a checker bound into the arbiter outside the
repository, over every bench run: 138 rises, the shortest after 111 cycles
of ``pending``. The committed bench cannot hold it, since the sign-off's
bench rules forbid references into the design.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 712 s

Line coverage is 99.7%, branch coverage 99.4%, 29 of 30 mutants and 20 of
20 control mutants are caught. The survivor is a head clock gate's scan
enable, as before. A first run left a mutant of the size multiplexer (slot
1.1) alive, which only a slot of an odd number of banks shows; the gated
planes sequence gives head 1 such slots.

4. Trial top with the plane gates (08b)
=======================================

Trial 08b was built from the changed RTL before the per-group views of
design review row R32, which change no logic but let synthesis map 18,733
cells where the committed RTL gives 18,701, so its figures are those of an
equivalent netlist and not of the present commit. Its head is run 07's,
taken over with the build folder, and its tree stage has the link resizing
but not the new leaf split. The ECO took four rounds; the first stopped in
detailed route with DRT-1231 and routed every signal net again:

.. table:: ECO rounds of trial 08b

   =====  ==========  =========  ===========  =======================
   Round  Setup ps    Hold ps    Slew misses  Cells, rerouted nets
   =====  ==========  =========  ===========  =======================
   start  -13.9       -10.6      55           n/a
   1      +7.5        +0.6       6            117, every net
   2      +6.1        +4.3       2            49, 1,674
   3      +6.1        +4.9       2            6, 269
   4      +6.1        +5.1       2            3, 60
   =====  ==========  =========  ===========  =======================

``checks/power_modes.sh`` on its final netlists, with run 07's head:

.. code-block:: text

   idle: cells 10.80% of full load (2.698 of 24.990 mW, bar 15%)
   partial: cells 35.51% of full load (8.873 of 24.990 mW, bar 35%)
   POWER_MODES FAIL: partial 35.51% over 35%

.. table:: Top's cell power at partial load, mW

   ==================================  =========  =========
   Group                               07e        08b
   ==================================  =========  =========
   arbiter, logic and clock            1.37       0.64
   free-running clock cells            1.085      1.052
   delay chains (``delaybuf``)         0.566      0.435
   top, logic / clock                  1.626 /    1.284 /
                                       2.334      1.941
   top at full load, logic / clock     3.486 /    3.468 /
                                       3.527      3.693
   ==================================  =========  =========

The arbiter's share fell by 0.73 mW and the chains' by 0.13 mW, and partial
load came to 35.51%, 0.13 mW short of the bar. Each owned plane's gate
drives 16 balancing buffers for its 29 pins (0.09 mW a plane), and the 27
chain stages that drive gates are still ``BUFx12`` (0.27 mW). Full load
rose by 0.17 mW in the top's tree. As an estimate of the next step, those 27
stages were swapped for ``BUFx4`` in a copy of 08b's netlist, with its
parasitics and activity unchanged and no timing or slew judged: partial load
then read 8.760 of 24.892 mW, 35.19%. That step alone does not close the
target, so the balancing behind the plane gates has to shrink as well.

The top's own sign-off of 08b failed two checks, and flat timing one:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 636 s
           fail slew/func/SS: 2 pins over; worst g_plane[0].u_ingress.u_buffer_gate.u_icg/SE 0.3276 ns (at most 0.32), ...
   FAIL  clocks       14 of 16 items passed, 1054 s
           fail slew/func/TT: 81.235 ps (at most 60), g_plane[7].u_ingress.pl_ready_reg/CLK; 1 of 3999 pins over
   FLAT_TIMING FAIL: func WC: setup -9.1 ps (across, u_regs.g_size[0].u_size_gate.u_icg/ENA)

The verdict was ``SIGNOFF FAIL amalfi_dcx (not signed off): 27 passed;
failed: clocks, electrical, levels, record``. ``levels`` failed because the
head's sign-off report, taken over from run 07, predates the change of
``rtl/amalfi_dcx.sv`` and ``rtl/dcx_arbiter.sv``, and ``record`` because the
new gates add 20 excepted endpoints (2,966 against 2,946 recorded). Setup
read +6.1 ps and hold +5.1 ps, and full-load power 146.71 mW.

The clock miss is the wide leaf of section 1, which the new split removes.
The gates' test enable now reaches ten more gates. Its last net has 35
clock-gate pins over about 160 um, driven by one ``BUFx16f`` of the
resizer's, and the ECO reported these two slews after every round without
mending them. Why the repair left them was not traced. The size gate's enable missed setup in flat timing by 9.1 ps
against +6.1 ps in the top's own timing, beyond the 30 ps that the ECO's
steps aim past the miss, which covered run 07. None of these was fixed in
run 08.

5. Open after run 08
====================

No build of the present commit has been signed off. In order: one
``make signoff`` from an empty folder on a machine running nothing else; the
test enable's slew at the gates; hold across the ring into a late head pin,
and the size gates' setup in flat timing, at the ECO; and 0.13 mW more at
partial load, for which the chain stages that drive gates and the balancing
behind the owned planes' gates are the largest parts left.
