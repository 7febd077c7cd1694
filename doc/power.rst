.. ============================================================================
.. power.rst : Amalfi-DCX power by workload and IR drop
.. ============================================================================

==================================
Amalfi-DCX power and IR drop
==================================

1. Power by workload
====================

Power is taken from the final netlists of both levels with their extracted
parasitics and the activity of the testbench runs ``full_load``, ``idle`` and
``partial``, simulated on the top's netlist with the four heads from the head's
netlist. OpenSTA reports it at the typical corner (TT, 0.7 V, 25 C) with the
loads and drivers of the functional constraints (``checks/power_modes.sh``),
and ``checks/power_modes.sh breakdown`` splits it by level and by clock-tree
cell. The figures below come from run 07e, the release run (the Amalfi-DCX
runs, record 07).

The workloads are those of the requirements. Full load is every head
blending two full-screen planes with all eight planes streaming, idle is all
heads off with the ring reading registers, and partial load is head 0 alone
with planes 0 and 1, the parked-car cluster.

The cell power of each workload is listed below against the bars of the
requirements.

.. table:: Cell power by workload

   ===========  ==========  ==============  ===========  ==========
   Workload     Cells mW    Share of full   Bar          Result
   ===========  ==========  ==============  ===========  ==========
   full load    24.842      100%            none
   idle         2.750       11.07%          15%          met
   partial      9.605       38.66%          35%          not met
   ===========  ==========  ==============  ===========  ==========

The cell power of each level, split into logic and clock-tree cells, is
given below. Clock cells are the tree's buffers, the clock gates and the
delay cells of the tree; logic is every other standard cell.

.. table:: Cell power by level, mW

   ========  ==============  ==============  ==============
   Level     Full load       Idle            Partial load
             logic / clock   logic / clock   logic / clock
   ========  ==============  ==============  ==============
   top       3.486 / 3.527   0.221 / 1.211   1.626 / 2.334
   u_head0   2.627 / 1.829   0.135 / 0.192   2.761 / 1.938
   u_head1   2.630 / 1.830   0.136 / 0.192   0.128 / 0.191
   u_head2   2.636 / 1.830   0.139 / 0.192   0.124 / 0.191
   u_head3   2.632 / 1.830   0.140 / 0.192   0.124 / 0.191
   ========  ==============  ==============  ==============

In the idle run 1.980 of the 2.751 mW is in clock cells, and 1.905 mW of that
runs on the free-running clocks: the ring clock trees, each head's delay chain
ahead of its 21 ungated registers, and the top's delay chains ahead of its
gates, which it keeps for their enables' setup (the Amalfi-DCX plan, section
4.6). Each off head now takes 0.33 mW, against 0.71 mW in run 05c, whose 62
``BUFx12`` ahead of the root gate moved behind the always-on gates.

In the partial-load run the top takes 4.0 mW. Its arbiter has one clock gate,
which opens whenever a plane is owned, so its 550 clock pins and their tree
run for planes that no head shows. The share of 38.66% is open. The arbiter
now has a gate for each plane and each group of four planes, and the top's
kept delay chains have ``BUFx4`` links. A trial top with both (run 08b, on
run 07's head) read 8.873 of 24.990 mW at partial load, 35.51%, and 10.80%
idle, with the arbiter down from 1.37 to 0.64 mW.

The rebuild of run 09k (the Amalfi-DCX runs, record 09, section 6), with
the arbiter's plane gates and delay cells in the free-running clock chains,
read 24.785 mW of cell power at full load, 2.450 mW idle (9.89%) and 8.650
mW at partial load (34.90%), so both bars are met; its macro figures are the
same as below (3.120 mW idle, 12.688 mW partial). The signed-off rebuild of
run 10 (record 10, section 4) read 24.750 mW at full load, 2.435 mW idle
(9.84%) and 8.606 mW at partial load (34.77%), with the same macro figures.
Run 12, the rebuild after the slot pixel path change (the Amalfi-DCX runs,
record 11), read 25.029 mW at full load, 2.449 mW idle (9.78%) and 8.699 mW
at partial load (34.75%), with the same macro figures. Run 16, the signed-off
rebuild after the read engine change (record 14), read 25.198 mW at full
load, 2.527 mW idle (10.03%) and 8.782 mW at partial load (34.85%), with
the same macro figures, and the top's drop maps are run 16's. The tables
above and below are run 07e's.

The totals of each workload, both levels together, are given below. The
macro figures come from the bench's activity on the typical-only views of
the SRAMs and register files, so they and the totals are estimates.

.. table:: Power by workload, both levels, mW

   ===========  ======  ===========  ======  ======
   Workload     Cells   Clock cells  Macros  Total
   ===========  ======  ===========  ======  ======
   full load    24.842  10.846       41.099  65.942
   idle         2.750   1.980        3.120   5.870
   partial      9.605   4.844        12.688  22.293
   ===========  ======  ===========  ======  ======

By level the macros take 34.08 mW at the top and 1.76 mW in each head at full
load, 1.05 and 0.52 mW idle, and 9.27 mW at the top, 1.86 mW in head 0 and
0.52 mW in each other head at partial load. Clock cells are part of the cell
figure. The sign-off command instead counts the requirements' 4 mW for
each bank at full access: the head reads 22.33 mW at full load, 17.82 mW of it
in its banks, and the top 146.57 mW, each head counted at the head's figure
(run 07e).

2. IR drop
==========

Static IR drop is measured by the sign-off command at full load, with ideal
supplies at the bumps, which stand on a 50 um pitch on M9 (VDD from 32, 36 um,
VSS offset by half a pitch in both directions). Each head copy
counts at the top with its own run's power. The figures are listed below.

.. table:: Static IR drop at full load

   ==========  ====  ==========  =======  =================================================
   Level       Net   Drop        Limit    Worst node
   ==========  ====  ==========  =======  =================================================
   dcx_head    both  0.213%      0.48%    run 07e
   amalfi_dcx  VDD   1.800%      1.92%    centre of ``g_plane[6]``'s register file (07e)
   amalfi_dcx  VSS   1.575%      1.92%    centre of ``g_plane[4]``'s register file (07e)
   ==========  ====  ==========  =======  =================================================

The register files' own grid took the top's drop from 3.19% (VDD) and 3.15%
(VSS) on run 05c to 1.94% and 2.19% on run 06e, and the bump phase of run 07
to the figures above. The worst nodes are still the register files' centres
along the north of the strip (``runs/amalfi_dcx_ir_vss.png``,
``runs/amalfi_dcx_ir_vdd.png``, painted by ``checks/ir_map.py``: green no drop,
yellow half the limit, red the limit, magenta above it; the maps are run
10's, which read 1.800% and 1.576%, both at ``g_plane[6]``'s register file). The bump array now
puts a row of each rail over them (VSS at 211 um, VDD at 236 um).

The sum of the levels' drops at 1.25 times full-load power is checked by
``checks/ir_scaled.sh`` against 3% on each rail:

.. table:: Summed IR drop at 1.25 times full load

   ====  =================================  =======  ==========
   Net   Head + top at 1.25 x               Limit    Result
   ====  =================================  =======  ==========
   VDD   0.211% + 1.800%, 2.513%            3%       met
   VSS   0.213% + 1.575%, 2.235%            3%       met
   ====  =================================  =======  ==========

Every IR figure rests on the 4 mW a bank and 2 mW a register file of the
requirements and on typical-only SRAM views, so all of them are estimates.
