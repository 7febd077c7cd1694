.. ============================================================================
.. 07_release.rst : both levels rebuilt from an empty build folder
.. ============================================================================

=====================================================
Run 07: both levels from an empty build folder, 1.0
=====================================================

Run 07 rebuilt both levels with ``make`` from an empty build folder in a clean
clone, closed the top's misses of run 06e, and ran ``make signoff`` on commit
a2f3a0c. The head used 4 threads for placement and 8 from the tree on, the
top the same.

1. How the build folder was filled
==================================

Every stage is stamped with the content of its inputs (``flow/stamp.sh``), and
``make`` redoes a stage only when that content changes. The stages below ran
at the commits given, and ``make signoff`` at a2f3a0c found each of them up
to date by its stamp, so each equals what a2f3a0c builds from an empty
folder.

.. table:: Stages of run 07 and the commits they ran at

   ====================================  ==========  ===============================================
   Stages                                Commit      Note
   ====================================  ==========  ===============================================
   head synthesis to detailed route      5be9edf     empty build folder
   top synthesis                         5be9edf     beside the head's flow
   head ECO, GDS, views (07b)            29d1fe5     broke the head's routing, see section 2
   head ECO, GDS, views again            e2cc3d1     views equal to run 06a's, byte for byte
   top floorplan to detailed route       495c392     new bump phase, see section 3
   top ECO to GDS, first (07d)           c73d691     one slew miss left, see section 4
   top ECO to GDS, sign-off, scripts     a2f3a0c     ``make signoff SIGNOFF_FLAGS=--record``
   ====================================  ==========  ===============================================

The head's views of run 07 are equal to those of run 06a, byte for byte, so
the head's flow reproduces exactly at fixed thread counts.

2. Extraction after the ECO's save (07b)
========================================

Commit 29d1fe5 put the ECO's rounds into one session and saved the database
after extracting it. The head's sign-off then failed three groups, although
the router had left no violation:

.. code-block:: text

   FAIL  routing      5 of 13 items passed, 613 s
           fail rules/Min_Area/M2: 8035 in build/signoff/dcx_head/routing/violations.txt
           fail rules/Corner_Spacing/M3: 1037 in build/signoff/dcx_head/routing/violations.txt
   FAIL  drc          2 of 7 items passed, 1074 s
           fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
   FAIL  lvs          6 of 7 items passed, 200 s

The DEF of the saved database was half the size of run 06a's. Extraction
rewrites the routed wires in the database and drops their patches, which
carry the minimum-area fixes. The database is saved before extraction again,
and each later round starts a session of its own from the saved database and
its SPEF (commit e2cc3d1). The head's ECO, GDS and views were rebuilt, and the
head's sign-off passed.

3. Bump phase of the top (07c)
==============================

The top's drop was worst at the centres of the register files along the
north edge, 24 um north of the last VSS row. The bump array keeps its 50 um
pitch and the 25 um offset of VSS, and its phase against the die was tried on
the routed top of run 06e with the sign-off's own ir check:

.. table:: Bump phase trials on run 06e

   ========  =====================  ===========  ========  ========
   Trial     VDD from (VSS from)    Bumps        VDD       VSS
   ========  =====================  ===========  ========  ========
   run 06e   25, 25 (50, 50) um     50 / 36      1.937%    2.185%
   T1        25, 10 (0, 35) um      50 / 45      2.031%    1.571%
   T2        25, 36 (0, 11) um      50 / 45      1.840%    1.668%
   T3        39, 36 (14, 11) um     45 / 50      1.802%    1.614%
   T4        32, 36 (7, 11) um      45 / 50      1.801%    1.576%
   ========  =====================  ===========  ========  ========

T4 puts a row of each rail over the register files (VSS at 211 um, VDD at
236 um) and is the flow's phase from commit 495c392. The integration notes
give the phase that the SoC's bump map must keep.

4. Routed ECO of the top (07d, 07e)
===================================

Run 06e's single ECO round repaired hold to +5 ps, and its reroute of 7,110
nets then took up to 20 ps from 35 endpoints. A trial on run 06e's routed
database with rounds in one session read:

.. table:: ECO rounds on run 06e (trial, 6 threads)

   =====  ==========  =========  ===============  ===========
   Round  Setup ps    Hold ps    Slew misses      Rerouted
   =====  ==========  =========  ===============  ===========
   start  -33.4       -29.6      147              n/a
   1      +8.6        -27.1      8                8,178 nets
   2      +10.4       -3.6       22               3,521 nets
   3      +10.4       +5.0       1                877 nets
   =====  ==========  =========  ===============  ===========

The top now allows four rounds and repairs slew with a 5% margin. Its head
clock steps come before the size-gate steps, which aim at 30 ps beyond the
miss. On run 07's own routed top (07d) the size gates met setup without a
step. Two rounds gave setup +23.4 ps and hold +5.0 ps, and rounds 3 and 4
left one slew miss that the resizer did not touch:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst scan_out[2] 0.3613 ns (at most 0.32)

Every scan output is driven by a repeater north of the heads and runs 200 to
250 um down the west channel to its pin. An output more than 100 um from its
driver now gets a ``BUFx4`` every 80 um along its path, 19 repeaters on the
eight scan outputs (commit a2f3a0c). Run 07d's sign-off met setup and hold
in every mode and corner, and failed only that slew and the stale pending
rows of the top's slack.

5. Release sign-off (07e)
=========================

``make signoff SIGNOFF_FLAGS=--record`` at a2f3a0c reran the top from its ECO
stage. The ECO took four rounds (setup, hold and slew misses after each):

.. table:: ECO rounds of run 07e

   =====  ==========  =========  ===========  =======================
   Round  Setup ps    Hold ps    Slew misses  Cells, rerouted nets
   =====  ==========  =========  ===========  =======================
   start  +38.9       -18.1      53           n/a
   1      +29.0       +1.6       7            128, 3,598
   2      +22.5       +4.1       0            16, 1,089
   3      +22.5       +3.5       0            2, 198
   4      +22.5       +5.1       0            1, 8
   =====  ==========  =========  ===========  =======================

The target's summary of steps and the verdicts:

.. code-block:: text

   SIGNOFF PASS dcx_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amalfi_dcx: 30 passed; not applicable: frozen, antenna, faults, record
   signoff: head-build passed
   signoff: top-synth passed
   signoff: top-build passed
   signoff: head-run passed
   signoff: top-run passed
   signoff: floorplan passed
   signoff: slvt passed
   signoff: gated passed
   signoff: reset-x passed
   signoff: scan-shift passed
   signoff: bist passed
   signoff: power-modes failed
   signoff: flat-timing passed
   signoff: ir-scaled passed

``record`` is not applicable in a run with ``--record``, which wrote both
levels' figures to ``runs/signoff.csv``. The top's figures are listed below
against run 06e.

.. table:: Top before and after

   ====================================  ==============  ==============
   Figure                                Run 06e         Run 07e
   ====================================  ==============  ==============
   setup slack, worst mode and corner    -11.3 ps        +22.5 ps
   hold slack, worst mode and corner     -15.2 ps        +2.3 ps
   slew misses                           5               0
   port skew, ``clk``                    33.5 ps         32.4 ps
   IR drop, VDD / VSS                    1.937 / 2.185%  1.800 / 1.575%
   summed IR at 1.25 x, worst rail       2.997% (VSS)    2.513% (VDD)
   power at full load                    146.71 mW       146.57 mW
   cell area                             3,677.3 um2     3,665.5 um2
   flat timing, setup / hold             -26.6 / -15.2   +8.6 / +2.3 ps
   idle / partial cell power             11.55 / 39.04%  11.07 / 38.66%
   ====================================  ==============  ==============

The project's scripts read as follows:

.. code-block:: text

   SLVT PASS 9.8 % (2186 of 22358 standard cells, at most 32.0 %)
   SLVT PASS 9.2 % (2228 of 24315 standard cells, at most 32.0 %)
   GATED PASS 94.4 % (3447 of 3653 flip-flops behind a clock gate, at least 90.0 %)
   GATED PASS 94.1 % (3762 of 3999 flip-flops behind a clock gate, at least 90.0 %)
   RESET_X PASS: 2000 cycles checked, no unknown output
   SCAN PASS: every chain of both levels (313 s)
   BIST PASS: 8 ingress buffers and 16 banks (247 s)
   SRAM_ENABLE PASS: no macro of an off head or unassigned plane enabled in idle and partial
   idle: cells 11.07% of full load (2.750 of 24.842 mW, bar 15%)
   partial: cells 38.66% of full load (9.605 of 24.842 mW, bar 35%)
   POWER_MODES FAIL: partial 38.66% over 35%
   FLAT_TIMING PASS: worst setup 8.6 ps (func_WC), worst hold 2.3 ps (func_BC)
   IR_SCALED PASS: worst rail VDD at 2.513% against 3.00%, at 1.25 times full load

Flat timing puts the heads' ``clk`` registers 5.0 to 15.4 ps after the top's
mean, and the spread of all port registers on ``clk``, heads included, at
56.1 ps (WC). Head 3's ``ring_clk`` registers are 114.1 ps late at WC, which
the ECO reports and cannot mend with a step ahead of the pin. The ring paths
keep their slack at 200 MHz, and the top's ``ring_clk`` port skew is 59.7 ps
against 250 ps. The routed pictures (``runs/dcx_head_route.png``,
``runs/amalfi_dcx_route.png``) and the top's drop maps
(``runs/amalfi_dcx_ir_vdd.png``, ``runs/amalfi_dcx_ir_vss.png``) come from
this run.

``make handoff`` then wrote the views of both levels to ``build/handoff``.
The head's ``signoff run --release`` on the same head database gave
``SIGNOFF PASS dcx_head: 29 passed`` (at c73d691), and the top's on the
build of run 07e, with the figures it recorded, ``SIGNOFF PASS amalfi_dcx:
31 passed``.

6. Open
=======

The partial-load cell power stays open at 38.66% against 35%, with its three
attempts in ``signoff/pending``. Per-plane clock gates for the top's arbiter
stages are an RTL change, with a round of independent review first, and were
not started. One uninterrupted ``make signoff`` from an empty folder has not
been run (section 1).
