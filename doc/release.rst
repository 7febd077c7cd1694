.. ============================================================================
.. release.rst : Amalfi-DCX release 1.0
.. ============================================================================

==========================
Amalfi-DCX release 1.0
==========================

Release 1.0 of Amalfi-DCX is the commit tagged ``v1.0``. It holds the
frozen RTL of the top ``amalfi_dcx`` and of the head partition ``dcx_head``,
the flow that builds both levels from RTL to GDS, their constraints, the
sign-off configuration of each level, the testbench, the protocol models and
the project's own checks. The figures below come from run 07
(``runs/07_release.rst``), in which ``make signoff`` ran at commit a2f3a0c on
a build folder that ``make`` had filled from empty. The commits after a2f3a0c
up to the tag change only documents, run records, ``runs/signoff.csv``,
which that run wrote, and the project's row in the pending list.

1. Contents
===========

The release is the repository. Nothing built is committed, and ``make``
rebuilds every result from it with the installed tools that the README
lists.

.. table:: What the release builds

   =====================  ==========================================================
   Target                 Result
   =====================  ==========================================================
   ``make signoff``       both levels to GDS, ``signoff run`` on each level and the
                          project's checks, with each step's status
   ``make handoff``       GDS, LEF abstract, Liberty views at WC, TC and BC, netlist,
                          SPEF and constraints of both levels, in ``build/handoff``
   ``make ci``            the checks that CI runs on every commit
   =====================  ==========================================================

The SoC takes the top's views. The head's views are the ones that the top's
own build and sign-off read. ``doc/integration.rst`` describes the pins,
clocks, resets, port budgets, bumps and views, and ``doc/power.rst`` the power
by workload and the IR drop.

2. Sign-off verdicts
====================

The verdicts of the sign-off command are quoted as it printed them.

The sign-off of both levels in ``make signoff`` (run 07e) passed, and each
level's figures were recorded in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dcx_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amalfi_dcx: 30 passed; not applicable: frozen, antenna, faults, record

The release bars (``signoff run --release``) gave the following on the same
databases. The head's release run was made at commit c73d691, whose head
database is the one of run 07e, and the top's on the build of run 07e with
the figures that run recorded.

.. code-block:: text

   SIGNOFF PASS dcx_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS amalfi_dcx: 31 passed; not applicable: frozen, antenna, faults

3. Project checks
=================

The project's own scripts ran on the final netlists and databases of the same
run.

Every script passed except the partial-load cell power.

.. table:: Project checks of run 07e

   ====================================  =====================================  ========
   Check                                 Figure                                 Result
   ====================================  =====================================  ========
   floorplan, both levels                every rule                             pass
   SLVT share, head / top                9.8% / 9.2% against 32%                pass
   gated flip-flops, head / top          94.4% / 94.1% against 90%              pass
   four-state reset                      no unknown output in 2,000 cycles      pass
   scan shift, every chain               both levels                            pass
   BIST on the final netlists            8 ingress buffers, 16 banks            pass
   SRAM enables of off heads and planes  none asserted                          pass
   idle cell power                       11.07% of full load against 15%        pass
   partial-load cell power               38.66% of full load against 35%        fail
   flat timing                           setup +8.6 ps, hold +2.3 ps            pass
   summed IR at 1.25 x full load         VDD 2.513%, VSS 2.235% against 3%      pass
   ====================================  =====================================  ========

The power and IR figures rest on the typical-only SRAM views and the
requirement's access figures (4 mW a bank, 2 mW a register file), so they are
estimates.

4. Open items
=============

The release has one open target. The partial-load cell power is 38.66% of
full load against 35%. The top's arbiter has one clock gate, open whenever a
plane is owned, and the top keeps its clock-tree delay chains ahead of its
gates, since moving them behind cost the gates' enables up to 321 ps of
setup. Per-plane gates for the arbiter's stages need an RTL change. The three
attempts are listed in the sign-off's pending list and in the run records.

The release run was not one uninterrupted ``make signoff`` from an empty
folder, as ``runs/07_release.rst`` gives in section 1. The limitations of the
views are listed in ``doc/integration.rst``, section 12.

5. Known issues found after the release
=======================================

One uninterrupted ``make signoff`` from an empty folder at the tagged commit
(run 08c, ``runs/08_plane_gates.rst``) did not repeat the release run. The
head signed off again, but its tree stage wrote a database 12 bytes different
from the release run's on equal inputs, and the top then failed its clock
check (a 150 um clock leaf, 8 pins at 83.8 ps of slew against 60 ps), flat
timing missed hold by 10.1 ps on the ring into head 1, and partial load read
38.82%. The sign-off of 1.0 holds for the release run's build. The views
handed off with 1.0 come from that build.

Run 09k, a rebuild from an empty folder of a later commit with the
arbiter's plane gates and delay cells in the free-running clock chains,
signed off the head, met partial load (34.90%) and passed every project
script, but the top's sign-off found one clock pin over the slew limit
(``runs/09_delay_cells.rst``, section 6). It is not a release.

Run 10, a rebuild from an empty folder at commit a3352b1, signed off both
levels and passed every project script (``runs/10_rebuild.rst``, section
4). No hand-off views have been written from it and no release has been made
of it, so 1.0 remains the release.

Runs 11 and 12 rebuilt both levels after the slot pixel path and ring node
changes (``runs/11_slot_path.rst``). Run 12 signed off the head; the top
failed its clock slew and a gate-level bench run. Run 13, the top's ECO and
both sign-offs redone in run 12's folder, gave SIGNOFF PASS at both levels,
but the project's flat timing fails in shift mode. They are not releases.

Run 16 rebuilt both levels from an empty folder at commit 0a59f42 after the
read engine change (``runs/14_read_issue.rst``). It signed off both levels
and passed every project script. No hand-off views have been written from
it and no release has been made of it.
