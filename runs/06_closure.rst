.. ============================================================================
.. 06_closure.rst : closure of run 05's misses, head and top rebuilt
.. ============================================================================

======================================================
Run 06: clock trees, hold, scan order and the top's IR
======================================================

Run 06 took the open items of run 05 at their causes. The head was rebuilt
from its tree stage with the flow of commit 45d2865 (placement unchanged from
that commit's synthesis), with 4 threads for placement and 8 from the tree on.
The top was rebuilt from synthesis with the flow of commits 45d2865 to 6a29a40,
as section 3 gives stage by stage.

1. Top power and IR on run 05c
==============================

The specification's limits no longer give the 256x128 banks a power at the
top, so the sign-off command measured the top's power and IR drop for the
first time, on the routed top of run 05c (``--only power,ir``).

.. code-block:: text

   PASS  power        4 of 4 items passed, 329 s
           note: each dcx_head counts with the 22.71 mW of its own run
   FAIL  ir           0 of 2 items passed, 965 s
           fail drop/VSS: 3.1503 % (at most 1.92), 22.1 mV at g_plane[4].u_ingress.u_ram.u_macro (271.888, 224.256)
           fail drop/VDD: 3.1943 % (at most 1.92), 22.4 mV at g_plane[3].u_ingress.u_ram.u_macro (197.344, 224.256)

The drop map (``checks/ir_map.py``) shows the strip at 0.5 to 1.2% and eight
single nodes over the limit, each at the centre of a register file. The
nodes on each file's supply bars read 0.8 to 1.2%. The file's current enters
at its centre and reaches the grid only through its M4 bars, which the core's
M5 straps cross every 5.4 um. The register files now get a grid of their own,
M5 straps every 1.08 um clear of the pin edge and M6 straps every 2.7 um,
joined to the M7 straps.

The cell power of run 05c was broken down by unit and clock-tree cell
(``checks/power_modes.sh breakdown`` on its SAIFs). In the idle run, 3.52 of
the 4.32 mW of cell power was in clock cells, and 2.38 mW of that in the tree
builder's delay chains on the free-running clock: 62 ``BUFx12`` ahead of each
head's root gate (0.445 mW a head) and 74 at the top (0.594 mW). In the
partial-load run the top's arbiter took 1.19 mW (its one gate opens whenever a
plane is owned), nearly its full-load figure.

2. Causes and fixes
===================

.. table:: Misses of run 05 and their fixes

   ===================================  =================================================================
   Miss                                 Fix
   ===================================  =================================================================
   rtl: 79 arbiter registers differ,    Yosys merged the arbiter loop's constant-address writes into wide
   39 unmatched                         words (``level_q[1]`` held four planes). Arrays are now mapped to
                                        registers before the coarse passes (commit db9bd06).
   equiv and rtl: 32 head scan inputs   The RTL now wires each chain through the heads, and the flow only
                                        inserts the top's segment before ``scan_out`` (commit 28da43d).
   setup and slew on the scan wires     Scan pins moved to the west end of the south edge, beside
                                        ``u_head0`` and the segments' ends, with rows for repeaters.
   six ring-node clock pins at          Leaves wider than 60 um get a second leaf buffer at the same depth.
   77.4 ps
   idle and partial cell power          Delay chains move behind the free-running gates, which stop them
                                        when closed (head), and the rest become ``BUFx4``.
   hold inside a head in flat timing    Hold repaired to 10 ps at the tree stage and 8 ps in the head's
                                        ECO, with the kit's delay cells allowed.
   head 3 early at the top              The routed ECO times each candidate buffer ahead of an early
                                        head clock pin.
   5,999 hold buffers at the top        Register-file clocks 40 ps before the mean, and delay cells.
   top IR 3.19%                         Register-file grid, as in section 1.
   mutants 4, 97 and 103                A bank model with a stuck bit for BIST, and every plane through
                                        every slot in the handover run.
   ===================================  =================================================================

An independent review of the clock and hold changes found seven faults
(design review rows R25 to R31), each fixed before the head's tree stage was
run for this record.

3. Head (run 06a)
=================

.. table:: Head by stage

   =========  ========  ======  ========  ========  =====  ===========  =====
   Stage      WNS ps    TNS     Hold ps   Overflow  DRC    Area um2     Util
   =========  ========  ======  ========  ========  =====  ===========  =====
   3_place    +98.3     0       -10.5     n/a       n/a    2,877.9      51.2%
   4_cts      +4.9      0       +7.7      n/a       n/a    3,346.8      54.1%
   5_1_grt    +1.4      0       +4.9      0         n/a    3,349.0      54.1%
   5_2_route  +10.8     0       -4.1      n/a       0      3,349.0      54.1%
   final      +11.0     0       +5.4      n/a       0      3,357.1      54.1%
   =========  ========  ======  ========  ========  =====  ===========  =====

The tree stage moved 277 delay buffers behind the head's 16 always-on gates
and left 20 ahead of its 21 ungated registers, as ``BUFx4``. It inserted
2,064 hold buffers and delay cells (1,821 in run 05 at a 6 ps margin) and 28
delay cells by hand. The always-on registers' branches came out 50 ps late
after routing, which widened the register spread at the slow corner from
38 ps to 99.6 ps. Those registers hold configuration and sit on no port path,
and the port registers stay within 35.4 ps of the mean.

.. code-block:: text

   clock: 277 delay buffers moved behind 16 free-running gates, 20 left ahead of ungated registers made BUFx4
   clock: clk branches pass 4, worst 14.9 ps from the mean 529.4 ps, 0 moved up, 0 buffered
   hold: 4 cells by hand, worst hold 8.1 ps against a margin of 8.0 ps
   eco: setup 11.0 ps hold 5.4 ps slew violations 0 unbuffered ports 0

The first sign-off run passed every check but the record, whose cell area
(3,357.1 against 3,282.7 um2) and excepted endpoints (1,188 against 1,190)
had moved beyond 2%. The run was repeated with ``--record``.

.. table:: Head sign-off figures

   ==========================  ===============  ===========================
   Figure                      Value            Limit
   ==========================  ===============  ===========================
   setup slack, every corner   met              not negative
   hold slack, worst corner    +7.2 ps          not negative
   port register skew          35.4 ps          50 ps
   clock skew                  99.6 ps          none
   utilization                 54.1%            54% +- 2 (project target)
   die area                    17,286 um2       17,000 to 17,650 um2
   static IR drop              0.213%           0.48%
   power at full load          22.33 mW         none (17.82 mW in macros)
   mutants                     28 of 30, 18/20  26 of 30, 14 of 20
   coverage, lines/branches    99.4% / 98.6%    90%
   DRC violations              0                0
   ==========================  ===============  ===========================

4. Top (runs 06b to 06e)
========================

The top's RTL now carries each scan chain through the heads, and its
synthesis maps register arrays before the coarse passes (18,529 cells against
18,651). Four tree stages and two global-route stages stopped before the one
that was routed, each for the cause that the table gives.

.. table:: Top runs that stopped

   =====  ====================================================  ==========================================
   Run    What stopped it                                       Change that followed
   =====  ====================================================  ==========================================
   06b    delay chains moved behind every free-running gate:    keep a gate's chain where its enable would
          setup -321 ps (TNS -4,975 ps) into register-write     keep under 100 ps of setup (commit
          gates whose enables come from head outputs            c87ca06)
   06b'   branch balancing 70 ps from the mean after ten        stages that still feed a gate keep their
          passes, once every chain stage was made BUFx4         BUFx12 (commit affbfae)
   06c    scan inputs into the heads' lockup latches, which     scan inputs keep 0.1 ns outside in
          the head's model checks at the falling edge:          functional mode (2.0 ns for the ring
          -301 ps; then GRT-0228 (edge usage 65535) in the      chain); the top repairs without
          incremental repair after the first route              incremental routing (commit 6a29a40)
   06c'   three gates still moved, checked on tree-stage        the top keeps every chain ahead of its
          estimates that time ports before the tree: -143 ps    gates (commit f5cc1b6)
          into plane link gates after the first route
   06d    hold repair without incremental routing legalized     the top's global-route stage leaves hold
          after every move and had not ended in 20 minutes      to the routed ECO
   =====  ====================================================  ==========================================

.. table:: Top by stage (run 06e)

   =========  ========  ======  ========  ========  =====  ===========  =====
   Stage      WNS ps    TNS     Hold ps   Overflow  DRC    Area um2     Util
   =========  ========  ======  ========  ========  =====  ===========  =====
   3_place    -299.5    -2,206  -9.9      n/a       n/a    3,085.7      65.0%
   4_cts      -62.8     -356    +4.6      n/a       n/a    3,643.0      65.5%
   5_1_grt    -79.8     -510    -185.5    0         n/a    3,651.3      65.5%
   5_2_route  -33.4     -154    -29.6     n/a       0      3,651.3      65.5%
   final      -11.3     -35     -15.2     n/a       0      3,677.3      65.5%
   =========  ========  ======  ========  ========  =====  ===========  =====

The placement figures time the scan inputs into the heads with ideal clocks
and the old 0.5 ns budget, and the tree stage's figures are the first with the
heads' clock pins in place. The tree stage inserted 2,654 hold buffers and
delay cells (5,999 in run 05c), with the register files' clock pins placed
40 ps early, and split 7 leaves wider than 60 um. The routed ECO put one
buffer ahead of three early head clock pins (head 0 from -33.0 to -6.6 ps),
one or two ``BUFx4`` ahead of seven plane-size write gates, and 200 hold
buffers, and rerouted 7,110 nets around its 251 new cells.

.. code-block:: text

   eco: u_head0/clk -33.0 ps, BUFx2_ASAP7_75t_L ahead of it, then -6.6 ps
   eco: u_regs.g_size\[6\].u_size_gate.u_icg enable -33.4 ps, its registers' paths 248.8 ps, 2 clock steps
   eco: 251 new or resized cells, 7110 nets rerouted
   summary: final wns -11.3 ps tns -34.6 ps hold -15.2 ps cells 24376 flops 3999 gated 94.1% slvt 9.4%

The whole sign-off run ended ``SIGNOFF FAIL amalfi_dcx (not signed off): 26 passed; failed: ir, slack, clocks, electrical; open: record``. Equivalence and the RTL
comparison now pass, with no head pin counted, as do clocks (the ring-node
slew is gone), power, placement, routing, LVS, gate-level simulation, bench,
mutants and coverage. Its misses are given below.

.. code-block:: text

   fail setup/func/SS: -0.011259 ns (at least 0), u_head0/sl_live[1] to u_regs.g_size[1].u_size_gate.u_icg/ENA; 4 of 9067 endpoints miss
   fail hold/func/FF: -0.015209 ns (at least 0), g_plane[7].u_ingress.bus_data[17]_reg/QN to u_bist.group_fail[29]_reg/SI; 35 of 8983 endpoints miss
   fail slew/func/SS: 5 pins over; worst _24433_/A 0.3244 ns (at most 0.32)
   fail drop/VSS: 2.1851 % (at most 1.92), 15.3 mV at g_plane[4].u_ingress.u_ram.u_macro (271.432, 223.68)
   fail drop/VDD: 1.9371 % (at most 1.92), 13.6 mV at g_plane[6].u_ingress.u_ram.u_macro (389.224, 223.68)

The views step then wrote the top's hand-off views from its final database,
one corner a session: the LEF abstract and Liberty at WC, TC and BC, beside
the head's. The top's mean ``clk`` arrival in them is 638.8 ps at WC. The
``handoff`` target, which copies both levels' views into ``build/handoff``,
has not been run.

5. Project checks on the final netlists
=======================================

.. table:: Project checks, run 06

   ==========================  ==================================================  ========
   Check                       Figure                                              Result
   ==========================  ==================================================  ========
   floorplan, both levels      head utilization 54.1%, scan pins west of head 0    pass
   SLVT share                  head 9.8%, top 9.4%                                 pass
   flip-flops behind gates     head 94.4%, top 94.1%                               pass
   scan shift                  every chain of both levels                          pass
   BIST on the final netlists  8 register files and 16 banks                       pass
   SRAM enables                none of an off head or unowned plane                pass
   idle cell power             11.55% of full load (bar 15%)                       pass
   partial-load cell power     39.04% of full load (bar 35%)                       fail
   flat timing                 setup -26.6 ps across, hold -15.2 ps in the top     fail
   summed IR at 1.25 x         VSS 2.997%, VDD 2.685% of 3%                        pass
   ==========================  ==================================================  ========

Flat timing now reads hold inside the heads at +4.7 ps at the fast corner
(-3.2 ps in run 05c), and each head's registers 5.4 to 24.5 ps after the
top's mean (head 3 was 21 ps before it). The registers at the top's ports,
heads included, spread over 49.7 ps at the slow corner.

6. Open after run 06
====================

* Setup into the plane-size write gates (-11.3 ps): more ECO clock steps,
  measured rather than taken at 30 ps, or a register on the heads' slot live
  flags at the top.
* Hold after the ECO's reroute (-15.2 ps): a second ECO round, or a larger
  hold margin at the top's ECO to cover its reroute.
* IR drop at the top (VSS 2.185%, VDD 1.937%): a feed point for each rail
  near the north edge.
* Partial-load cell power (39.04%): a clock gate for each plane's arbiter
  stages.
* The top's record row, written once its run has no miss.
