.. ============================================================================
.. 01_trial_synthesis.rst : first synthesis and the choice of slots per head
.. ============================================================================

================================================
Run 01: first synthesis and ``PLANES_PER_HEAD``
================================================

Both levels were synthesized with the project's flow (``make synth``, Yosys
with ``read_slang``, ASAP7 slow-corner Liberty, LVT, RVT and SLVT) for two,
three and four slots per head, to set ``PLANES_PER_HEAD`` nearest the planned
21,000 cells a head and 16,000 at the top. The head was synthesized with its
banks as black boxes, and the top with ``dcx_head`` and the ingress buffers as
black boxes. The counts below include buffers and tie cells, which ABC and the
buffer insertion add.

.. table:: Synthesized cells by slots per head

   =====  ===========  ==============  ===========  ==============  ==================
   S      Head cells   Head area um2   Top cells    Top area um2    Unique cells
   =====  ===========  ==============  ===========  ==============  ==================
   2      19,356       2,647           22,983       3,011           42,339
   3      25,139       not recorded    not run      not run         not run
   4      31,716       4,236           28,000       3,600           59,716
   =====  ===========  ==============  ===========  ==============  ==================

Two slots come nearest the plan at both levels. The head at S = 2 is 8% under
the planned 21,000 and holds 3,650 flip-flops, 52 clock gates and 1,257
buffers and tie cells. At S = 4 the head is 51% over the plan. A per-module
count of that head puts the difference in the two extra read engines and blend
layers (about 1,500 and 1,300 cells each) and the wider write packer, and the
top grows by 5,000 cells from the second crossbar lane of each slice.

``PLANES_PER_HEAD`` is therefore 2, with one crossbar lane a head. One lane
carries two pixels a cycle, which is exactly what two full-screen planes use
during active video, and the blanking lets the line buffers refill. Four heads
of 19,356 cells and the top make 100,407 placed cells before scan, tree and
repair, against the requirement's estimate of about 100,000.

The top is 44% over its planned 16,000 cells, with 4,003 flip-flops and 67
clock gates. No logic was added to reach a size, and none was taken out to
meet one. A breakdown of the top's cells by unit has not been made yet.

Later RTL changes moved these counts. With the frame markers no longer
carried past the ingress filter and the ingress read data taken into a spare
register, the flow's synthesis gives 18,185 cells (2,491 um2, 3,454
flip-flops) at the top and 19,348 at the head (run 02).

Not run: S = 3 at the top. The S = 3 head area was not recorded.
