.. ============================================================================
.. 03_clock_tree_and_route.rst : clock tree, routing and GDS of both levels
.. ============================================================================

===================================================
Run 03: clock tree, routing and GDS, both levels
===================================================

Both levels were taken from their placed databases through the clock tree,
global and detailed routing, the routed ECO, fill and GDS with ``make final``,
the head on eight threads and the top on six. The head's views were then
written from its final database, one corner a session, and the top was built
against them. Slack is at the slow corner (WC) for setup and the fast corner
(BC) for hold.

1. Clock tree
=============

The tree is built from BUFx12 in LVT, with clock wires estimated on M5. The
tree builder balanced the clock gates against each other coarsely. On the
head, the registers behind the gates on the ungated clock arrived up to 80 ps
after those behind the root gate, and the spread of register arrivals at BC
was 88 ps. The first tree needed 3,404 hold buffers and left -74 ps of hold.
Each gate's branch, and each leaf of ungated registers, is now moved up the
tree or given a buffer until it is within 15 ps of the mean at WC:

.. code-block:: text

   clock: clk branches pass 0, worst 83.8 ps from the mean 513.3 ps, 20 moved up, 17 buffered
   clock: clk branches pass 4, worst 12.5 ps from the mean 517.0 ps, 0 moved up, 0 buffered
   clock: clk BC insertion 296.6 ps spread 32.5 ps registers 3402

The scan lockup latches kept hold misses of up to -71 ps, since their setup
reads zero slack from time borrowing and the resizer would not delay their
inputs. Their inputs now get BUFx2 cells by hand.

The top's heads are reached early by the head's own insertion delay, measured
on the routed head (474.8 ps at WC). Each head pin has a feed buffer of its
own, and the top's tree was delayed by seven buffers at its root so that the
heads' registers, which were 120 to 185 ps late, come within 11 ps of the
top's mean:

.. code-block:: text

   clock: u_head0/clk -6.8 ps from the top's mean (WC)
   clock: u_head1/clk 9.9 ps from the top's mean (WC)
   clock: u_head2/clk -3.4 ps from the top's mean (WC)
   clock: u_head3/clk -2.3 ps from the top's mean (WC)

2. Results
==========

The figures below are from the stage summaries. The head was taken through
twice: first from the RTL before the fix of the frame-boundary wait in the
slot window (commit 1e55135), then again from synthesis after it, with the
ECO's port buffers. Clock figures are the mean insertion delay and the spread
of register arrivals.

.. table:: Head by stage, first pass

   =========  ========  ======  ========  ========  =====  ===========  =====  ================  ================
   Stage      WNS ps    TNS     Hold ps   Overflow  DRC    Area um2     Util   Insertion WC/BC   Spread WC/BC
   =========  ========  ======  ========  ========  =====  ===========  =====  ================  ================
   3_place    +80.8     0       -10.8     n/a       n/a    2,860.3      51.1%  ideal             ideal
   4_cts      +36.2     0       +4.6      n/a       n/a    3,275.2      53.6%  514 / 295 ps      80 / 33 ps
   5_1_grt    +21.5     0       +3.6      0         n/a    3,284.5      53.7%  529 / 303 ps      81 / 32 ps
   5_2_route  +26.8     0       -4.1      n/a       0      3,284.5      53.7%  500 / 289 ps      75 / 37 ps
   5_3_eco    +26.4     0       +1.4      n/a       0      3,298.3      53.8%  500 / 289 ps      75 / 37 ps
   final      +26.4     0       +1.4      n/a       0      3,298.3      53.8%  500 / 289 ps      75 / 37 ps
   =========  ========  ======  ========  ========  =====  ===========  =====  ================  ================

.. table:: Head by stage, second pass

   =========  ========  ======  ========  ========  =====  ===========  =====  ================  ================
   Stage      WNS ps    TNS     Hold ps   Overflow  DRC    Area um2     Util   Insertion WC/BC   Spread WC/BC
   =========  ========  ======  ========  ========  =====  ===========  =====  ================  ================
   3_place    +115.1    0       -10.5     n/a       n/a    2,887.4      51.2%  ideal             ideal
   4_cts      +11.4     0       +3.5      n/a       n/a    3,264.8      53.5%  489 / 282 ps      70 / 26 ps
   5_1_grt    +20.8     0       -0.6      0         n/a    3,271.8      53.5%  501 / 289 ps      68 / 24 ps
   5_2_route  +47.2     0       -8.0      n/a       0      3,271.8      53.5%  473 / 275 ps      70 / 31 ps
   5_3_eco    +46.9     0       +0.9      n/a       0      3,282.7      53.6%  473 / 275 ps      70 / 31 ps
   final      +46.9     0       +0.9      n/a       0      3,282.7      53.6%  473 / 275 ps      70 / 31 ps
   =========  ========  ======  ========  ========  =====  ===========  =====  ================  ================

The second pass took 1,824 hold buffers at the tree, 92 at global route and
128 in the ECO, besides the 6 port buffers and 4 bank clock buffers. Its views
give the top an insertion delay of 447.2 ps at WC, 330.2 ps at TC and 264.7 ps
at BC for clk, and 119.1, 90.9 and 74.8 ps for ring_clk (first pass: 474.8,
350.1 and 279.7 ps for clk).

.. table:: Top by stage

   =========  ========  ========  ========  ========  =====  ===========  =====  ================  ================
   Stage      WNS ps    TNS ps    Hold ps   Overflow  DRC    Area um2     Util   Insertion WC/BC   Spread WC/BC
   =========  ========  ========  ========  ========  =====  ===========  =====  ================  ================
   3_place    -344.7    -1,394    -101.5    n/a       n/a    3,031.6      64.9%  ideal             ideal
   4_cts      -339.6    -1,359    +3.1      n/a       n/a    3,889.9      65.6%  645 / 372 ps      78 / 72 ps
   5_1_grt    -204.7    -745      -8.1      0         n/a    3,917.4      65.6%  n/a               n/a
   =========  ========  ========  ========  ========  =====  ===========  =====  ================  ================

The top's placed figures are timed with ideal clocks against the routed head's
views, whose arcs carry the head's insertion delay, so the paths out of the
heads read 475 ps too long there. The top's worst path after the tree runs
from ``u_head3/scan_out[5]`` to the port ``scan_out[5]`` over an unbuffered
wire (1.4 to 1.6 ns of slew), since the head's model sets no limit that
repair_design can act on. The ECO now buffers such outputs, but the top did
not reach it.

The top's detailed route stopped in pin access:

.. code-block:: text

   [WARNING DRT-0418] Term u_head0/clk has no pins on routing grid
   [ERROR DRT-0073] No access point for u_head0/clk (dcx_head).
   [ERROR DRT-0073] No access point for u_head2/ring_clk (dcx_head).

The heads stood at exact 10 um channels, which lie off the 48 nm pitch of the
M4 and M5 tracks for every head but head 2, and 321 head pins were off the
routing grid. With the heads moved by at most 16 nm onto that grid in the
global-route database, pin access passed with no warning or error. The top's
floorplan now rounds the head positions to that pitch, and the top is being
placed again.

3. Decisions
============

Scan enable reached all 3,653 flops of the head with no buffer, because the
functional constraints hold it by case analysis. The routed head read 3,711
slew violations. The tree stage now lifts that case analysis for scan enable
and test mode and buffers both nets (173 buffers).

Each bank's clock pin is the only load of its own gate, so the tree builder
skips it, and the ICGx1 drove it at 385 to 452 ps of slew against 320 ps. The
head's ECO puts a BUFx12 beside each pin. The ECO also buffers every port that
meets logic directly, as the sign-off check does (the two resets, four scan
outputs, and at the top each head output wired straight to a port).

The top's hold repair ran out of buffers at 20% of the instances (RSZ-0060,
5,073 buffers). The eight register files need 50 ps of hold on each input at
every corner, and the top's register arrivals spread by 72 ps at BC. The share
is 35% at the top, and the tree stage inserted 8,063 hold buffers.

Routing needed no soft blockage or layer change. Global route had no overflow
on either level (15.2% of the head's resources used, 8.3% of the top's), and
the head's detailed route ended with no violation after five iterations.

4. Sign-off and CI
==================

The head's sign-off runs are recorded in run 04. The second pass gave
``SIGNOFF FAIL dcx_head (not signed off): 26 passed; failed: clocks``, on the
port register skew (52.0 ps against 50 ps, two scan lockup latches), which is
listed as pending.

``make ci`` passed from an empty build folder in a fresh clone in 712 s (11.9
minutes), pinned to seven cores while the head's sign-off ran on the other
eight. A first timed run (1,074 s) had failed when both levels unpacked the
same kit library at once, and the libraries are now unpacked first.

5. Not checked
==============

The top has no routed database, GDS or sign-off yet. Its first tree was built
against the first pass's head views, and its clock spread of 72 ps at BC was
not improved, since the branch balancing works at WC only. Flat timing of the
two levels was not run.
