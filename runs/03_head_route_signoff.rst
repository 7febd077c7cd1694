.. ============================================================================
.. 03_head_route_signoff.rst : head to GDS and its first whole sign-off
.. ============================================================================

=================================================
Run 03: head routed to GDS, first whole sign-off
=================================================

The head was taken from its placed database through clock tree, global route,
detailed route, a scripted ECO for hold, fill and GDS (``make LEVEL=dcx_head
final``, eight threads), and then ``signoff run signoff/dcx_head.toml``
whole, with the top's bench run through the head instances. The RTL of this
run is the one before the fix of ``fl_wait`` for planes that start below the
frame boundary (commit 1e55135), so the bench's arbiter run fails on it.

1. Stages
=========

The flow's stage summaries are listed below (slow corner for setup, fast for
hold).

.. table:: Head stages

   ================  ========  ========  ==========  ===========  ========
   Stage             WNS ps    Hold ps   Cells       Area um2     Util
   ================  ========  ========  ==========  ===========  ========
   clock tree        +36.2     +4.6      22,208      3,275.2      53.6%
   global route      +21.5     +3.6      22,336      3,284.5      53.7%
   detailed route    +26.8     -4.1      22,336      3,284.5      53.7%
   ECO (hold)        +26.4     +1.4      22,516      3,298.3      53.8%
   ================  ========  ========  ==========  ===========  ========

Global routing had no overflow, with M3 the busiest layer at 30% of its
resource. Detailed routing ended with 0 violations. The clock tree of ``clk``
has 489 ps of insertion at the slow corner with a spread of 70 ps over 3,402
registers, and ``ring_clk`` 157 ps over 259 registers.

2. Sign-off
===========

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

3. Misses and their fixes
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

Not run: the top's sign-off, flat timing across the levels, scan shift and
BIST simulations of the final netlists, idle and partial-load power.
