.. ============================================================================
.. 02_placement.rst : first placement of both levels
.. ============================================================================

====================================
Run 02: first placement, both levels
====================================

Both levels were taken through floorplan, scan flip-flop swap, global
placement, chain stitching, repair and detailed placement with ``make place``
at four threads, with the slow corner (WC) for setup and the fast corner (BC)
for hold, 5% derates and 10% on the macros. Clocks are ideal at this stage.
The head was placed first and the top read the head's placed views.

1. Outline
==========

The head's outline follows the measured area. Its routed cell area is taken as
the synthesized area plus the scan swap, grown by 16% for the tree and repair:

.. code-block:: text

   cells   (2,544.9 + 266.3) x 1.16             = 3,261.0 um2
   core    (3,261.0 + 5,617.9 + 123.5) / 0.54   = 16,671 um2
   shape   105.624 x 158.220 um (aspect 1.498), die 107.784 x 160.380 um
   top     4 x 107.784 + 5 x 10                 = 481.248 x 240.840 um

2. Results
==========

The figures below are from the flow's stage summaries. "Trial route" is a
global route of the placed database, used to judge wire delay.

.. table:: Placed timing and size

   ==============================  =============  ===============
   Figure                          dcx_head       amalfi_dcx
   ==============================  =============  ===============
   WNS / TNS, placement            +80.8 / 0 ps   +15.1 / 0 ps
   WNS / TNS, trial route          +53.4 / 0 ps   -68.9 / -1,026 ps
   Worst hold, fast corner         -10.8 ps       -27.2 ps
   Global-route overflow           0              0
   Cells                           18,662         20,048
   Cell area                       2,860.3 um2    2,920.7 um2
   Utilization                     51.1%          64.8%
   SLVT share                      10.2%          10.1%
   Flip-flops behind clock gates   94.4%          93.6%
   ==============================  =============  ===============

The top's utilization counts the heads as macros.

3. Decisions
============

The first check after global placement failed with 3,653 unconstrained
endpoints, all on the scan inputs left open by the flip-flop swap. Chains are
now stitched by location after global placement, eight a level, with a lockup
latch at each head's chain input and the top's chains running through the
heads in order.

The top's first placement put every cell of the strip in one clump at the
middle. Regions over the whole strip made global placement diverge
(GPL-0305), a region for the arbiter made it diverge twice more (GPL-0307)
and once left 10 cells that detailed placement could not legalize
(DPL-0036). The flow now places the crossbar slice registers in bands over
their heads for global placement only and removes the bands afterwards.

The top misses the -50 ps aim on the trial route. The worst path is the
arbiter's last compare into its round-robin state
(``u_arbiter.best_q[0][19]_reg`` to ``u_arbiter.after[6]_reg``, about 20
logic levels, arriving at 1,010 ps against 941 ps), and the plane inputs go
from the pins straight into the ingress write logic with 550 ps to spare
after their budget. Both are being fixed in the RTL. Hold is not repaired at
this stage.

Not checked: routed timing, hold after the tree, scan shift timing.
