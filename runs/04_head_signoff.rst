.. ============================================================================
.. 04_head_signoff.rst : whole sign-off runs of the head
.. ============================================================================

==================================
Run 04: whole sign-off of the head
==================================

The head's final database of run 03 (clock tree, routing, ECO and GDS) was
signed off whole with ``signoff run signoff/dcx_head.toml``, with the top's
bench run through the head instances. The RTL of that database is the one
before the fix of ``fl_wait`` for planes that start below the frame boundary
(commit 1e55135), so the bench's arbiter run fails on it.

1. Verdict
==========

The verdict was ``SIGNOFF FAIL dcx_head: 21 passed; failed: bench, coverage,
gatesim, crossings, clocks, electrical, record``. Slack, parasitics, corners,
placement, routing, grid, macros, power, ir, drc, lvs, equivalence, rtl,
structure, size, sdc, constrained and exceptions passed.

.. table:: Head sign-off figures

   ==========================  ===============  ===========================
   Figure                      Value            Limit
   ==========================  ===============  ===========================
   hold slack, worst corner    +2.9 ps          not negative
   utilization                 53.76%           54% (project target)
   static IR drop              0.405%           0.48%
   power at full load          22.80 mW         none (17.82 mW in macros)
   clock skew                  74.5 ps          none
   port register skew          53.0 ps          50 ps
   DRC violations              0                0
   ==========================  ===============  ===========================

The power and IR figures rest on the typical-only SRAM views and the
requirement's 4 mW a bank, so they are estimates.

2. Misses and their fixes
=========================

* ``bench``, ``gatesim`` and ``coverage``: the arbiter run fails (plane 4
  credited after plane 5 although its slack is lower), on the RTL and on both
  netlists. The fault was in ``dcx_slot_window`` and is fixed in commit
  1e55135, after which the bench passes all runs on the RTL. The head is being
  rebuilt from that RTL.
* ``clocks``: port register skew of 53.0 ps against 50 ps, from the lockup
  latch ``scan_lockup_3`` clocked 53 ps after the mean of the port registers.
* ``electrical``: six ports (``rst_n``, ``ring_rst_n`` and four ``scan_out``
  bits) meet logic with no buffer between. The ECO now buffers such ports
  (commit e803850), not yet run through sign-off.
* ``crossings``: the pending row for the reset synchronizer no longer covers a
  failure, since the three-stage synchronizer (commit 9b4500a) fixed it, so
  the row must go.
* ``record``: ``runs/signoff.csv`` has no row yet. It is written with
  ``--record`` from a run on the final design.

The project's scan shift and BIST simulations (``checks/scan_shift.sh``,
``checks/bist_netlist.sh``) passed on this final head netlist under the top's
placed netlist: every chain shifted its traced length, and all 24 macros
passed BIST. Not run: the top's sign-off, flat timing across the levels, idle
and partial-load power.

3. Second run
=============

The head was rebuilt from the RTL with the slot-window fix, with its ports
buffered by the ECO, and signed off whole again. The verdict was ``SIGNOFF
FAIL dcx_head: 26 passed; failed: clocks``. Bench, coverage, mutants, gate
simulation, equivalence, rtl, crossings, electrical, slack, DRC, LVS, IR and
power passed. The figures of this run are recorded in ``runs/signoff.csv``.

.. table:: Head sign-off, second run

   ==========================  ===============  ===========================
   Figure                      Value            Limit
   ==========================  ===============  ===========================
   hold slack, worst corner    +1.9 ps          not negative
   utilization                 53.56%           54% (project target)
   static IR drop              0.309%           0.48%
   power at full load          22.70 mW         none (17.82 mW in macros)
   clock skew                  69.7 ps          none
   port register skew          52.0 ps          50 ps
   DRC violations              0                0
   placed cells                22,128           none
   ==========================  ===============  ===========================

The one miss is the port register skew. Two scan lockup latches on leaves of
the ungated clock come late (``scan_lockup_0`` at 525.1 ps against a mean of
473.1 ps for the port registers), because the tree holds each branch within
15 ps of the mean of all registers and not of the port registers. It stands in
``signoff/pending``. The power and IR figures are estimates, as above.
