# Amalfi-DCX

Amalfi-DCX is the multi-head display crossbar of a cockpit SoC. It takes eight
plane streams from the display pipe on 64-bit valid/ready links, buffers each
plane, routes it to the head partition that owns it, blends two planes in each
of four heads and drives the cluster, center, passenger and head-up displays at
one 30-bit pixel per core cycle each. A deadline arbiter hands out one fetch
credit a cycle to the plane nearest underrun, and a configuration ring on its
own 200 MHz clock reaches every register and runs the memory BIST of all 24
SRAMs.

The design is built in ASAP7 for a 1.0 GHz core clock at the slow corner
(SS, 0.63 V, 100 C) as one top level, `amalfi_dcx`, holding four instances of
one hardened head partition, `dcx_head`.

![Placed top level](runs/amalfi_dcx_place.png)

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-stitched and placed. Clock tree, routing, GDS and the whole sign-off run
are in progress. The figures below come from commit `dcefd75` and name
the run that gave them.

The table below lists every target of the requirements against its measured
figure.

| Target | Limit | Head | Top | Run |
|---|---|---|---|---|
| Setup slack, slow corner, after placement | not negative | +80.8 ps | +15.1 ps | runs/02_placement.rst |
| Throughput at full load | 1,000 pixels per 1,000 cycles | 1,000 | 1,000 | bench `test=full_load` |
| Planned cells | 21,000 / 16,000 | 19,384 | about 18,000 | runs/01_trial_synthesis.rst |
| Partition utilization | 54% routed | 51.1% placed | n/a | runs/02_placement.rst |
| Partition aspect | 1:1 to 1:1.5 | 1:1.498 | 2:1 die (1.998) | checks/floorplan.tcl |
| Top channels | at most 12 um | n/a | 10.0 to 10.1 um | checks/floorplan.tcl |
| SLVT share | at most 32% | 10.2% | 10.1% | checks/slvt_share.tcl |
| Flip-flops behind clock gates | at least 90% | 94.4% | 93.6% | checks/gated_flops.tcl |
| Uncertainty, derates, port budgets | the specification's | SDC early check passes | SDC early check passes | `signoff run --early` |
| Static IR drop at 1.25 x full load | 3% (0.48% head, 1.92% top) | not run | not run | |
| Idle power | at most 15% of full load | not run | not run | |
| Partial-load power | at most 35% of full load | not run | not run | |
| SRAMs of idle heads and planes | none enabled | not run | not run | |
| BIST on all 24 macros | passes on final netlists | passes in RTL | passes in RTL | bench `test=bist` |
| Four-state reset, no unknown output | none | passes | passes | checks/reset_x.sh |

## Using the repository

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.
`rumur` (Debian) is needed for `make model` only.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, its early constraint check at both levels, the head's flow through
global placement with the flow's own checks, the floorplan and scan check and
the four-state reset simulation.

Other targets:

| Target | Result |
|---|---|
| `make LEVEL=dcx_head place` | the head through placement, in `build/dcx_head` |
| `make LEVEL=amalfi_dcx place` | the top through placement, with the head's views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` and the project's checks |
| `make model` | the Murphi models of the handover protocol |

`build/` holds every result and is never committed.

## Documents

- `doc/interface.rst`: the specification of ports, protocols and registers
- `doc/plan.rst`: the plan, floorplan, clocking and derived budgets
- `doc/protocol.rst`: what the protocol models check and found
- `doc/design_review.rst`: the review table of the plan
- `runs/`: the run records and the table of runs

## Open items

Every sign-off miss stands in `signoff/pending` with its figure and reason.
Items not reached yet: clock tree, routing, GDS, the whole sign-off run at
either level, power and IR, gate-level and scan-shift simulation, flat timing
across the levels, and BIST on the final netlists.
