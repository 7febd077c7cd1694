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

![Routed top level](runs/amalfi_dcx_route.png)

## Status

The design is **not signed off**. Figures below come from run 06
(`runs/06_closure.rst`): the head rebuilt from its tree stage with the flow of
commit 45d2865, and the top rebuilt from synthesis with the flow of commits
45d2865 to 13faea1, as the record gives stage by stage.

The head partition is routed to GDS, and its whole sign-off run gives
`SIGNOFF PASS dcx_head: 28 passed` (run 06a, recorded in `runs/signoff.csv`).

The top is routed to GDS with no router violation. Its sign-off run ended
`SIGNOFF FAIL amalfi_dcx (not signed off): 26 passed; failed: ir, slack, clocks, electrical; open: record` (run 06e). The flow's own final report reads -11.3 ps of
setup, into four plane-size write gates whose enables come from the heads'
`sl_live` outputs, and -15.2 ps of hold. Every miss stands in
`signoff/pending`.

The table below lists every target of the requirements against its measured
figure.

| Target | Limit | Head | Top | Run |
|---|---|---|---|---|
| Setup slack, every mode and corner | not negative | met (sign-off) | -11.3 ps at SS, four plane-size gate enables (sign-off) | 06a, 06e |
| Hold slack, every mode and corner | not negative | +7.2 ps (sign-off) | -15.2 ps at FF, 35 endpoints after the ECO reroute (sign-off) | 06a, 06e |
| Port register skew | 50 ps | 35.4 ps | 33.5 ps | 06a, 06e |
| Throughput at full load | 1,000 pixels per 1,000 cycles | 1,000 | 1,000 | bench `test=full_load` |
| Planned cells | 21,000 / 16,000 | 19,500 synthesized | 18,517 synthesized | 06a, 06e |
| Partition utilization | 54% routed | 54.1% | n/a | 06a |
| Outline | 17,000 to 17,650 / 113,500 to 120,700 um2 | 17,286 um2 | 115,904 um2 | sign-off goals |
| Partition aspect | 1:1 to 1:1.5 | 1:1.498 (core) | 2:1 die | checks/floorplan.tcl |
| Top channels | at most 12 um | n/a | 9.98 to 10.10 um | checks/floorplan.tcl |
| SLVT share | at most 32% | 9.8% | 9.4% | checks/slvt_share.tcl |
| Flip-flops behind clock gates | at least 90% | 94.4% | 94.1% | checks/gated_flops.tcl |
| Uncertainty, derates, port budgets | the specification's | sign-off sdc passes | sign-off sdc passes | 06a, 06e |
| Static IR drop at full load | 0.48% head, 1.92% top | 0.213% (estimate) | VSS 2.185%, VDD 1.937%, not met (estimate) | 06a, 06e |
| Static IR drop at 1.25 x full load | 3% per rail, both levels | VSS 2.997%, VDD 2.685%, met (estimate) | (both levels summed) | 06, checks/ir_scaled.sh |
| Idle cell power | at most 15% of full load | 11.55%, met | (both levels together) | 06, checks/power_modes.sh |
| Partial-load cell power | at most 35% of full load | 39.04%, not met | (both levels together) | 06, checks/power_modes.sh |
| SRAMs of off heads and unowned planes | none enabled | none | none | 06, checks/power_modes.sh |
| BIST on all 24 macros | passes on final netlists | passes (both levels together) | passes | 06, checks/bist_netlist.sh |
| Scan shift through every chain | passes | passes | passes | 06, checks/scan_shift.sh |
| Four-state reset, no unknown output | none | passes | passes | checks/reset_x.sh (CI) |
| Flat timing across the levels | not negative | hold inside the heads +4.7 ps | setup -26.6 ps into the plane-size gate enables, hold -15.2 ps | 06, checks/flat_timing.sh |

The power and IR figures rest on the typical-only SRAM views and the
requirement's 4 mW a bank and 2 mW a register file, so they are estimates.
The head alone reads 22.33 mW at full load at sign-off, of which 17.82 mW is
in its banks. `doc/power.rst` gives the power of both levels by workload and
their IR drop.

## Using the repository

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.
`rumur` (Debian) is needed for `make model` only.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, its early constraint check at both levels, the head's
flow through global placement with the flow's own checks, the floorplan and
scan check and the four-state reset simulation. It took 601 s in a clean clone
at commit dc7edb4.

Other targets:

| Target | Result |
|---|---|
| `make LEVEL=dcx_head place` | the head through placement, in `build/dcx_head` |
| `make LEVEL=amalfi_dcx place` | the top through placement, with the head's views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` and the project's checks (floorplan, SLVT, gated flip-flops, four-state reset, scan shift, BIST, power by workload and SRAM enables, flat timing, summed IR) |
| `make handoff` | the hand-off views of both levels, as listed below |
| `make model` | the Murphi models of the handover protocol |

`build/` holds every result and is never committed.

`make handoff` builds the hand-off views of both levels from their final
databases into `build/handoff/dcx_head/` and `build/handoff/amalfi_dcx/`. Each
folder holds the GDS (`<level>.gds`), the LEF abstract (`<level>.lef`), Liberty
timing models at WC, TC and BC (`<level>_WC.lib`, `_TC.lib`, `_BC.lib`), each
written in a session with that corner alone and from constraints without
`set_driving_cell`, the final Verilog netlist (`<level>.v`), SPEF under each
corner's name (the kit has one set of extraction rules, so the three are the
same extraction) and the constraints of both modes (`<level>.func.sdc`,
`<level>.shift.sdc`). The target first brings each level's final database and
views up to date, the head before the top, so on a fresh checkout it runs the
whole flow. `doc/integration.rst` describes the views, their corners and what
the SoC must provide.

## Documents

- `doc/interface.rst`: the specification of ports, protocols and registers
- `doc/plan.rst`: the plan, floorplan, clocking and derived budgets
- `doc/protocol.rst`: what the protocol models check and found
- `doc/design_review.rst`: the review table of the plan and of later changes
- `doc/integration.rst`: integration notes for the SoC
- `doc/power.rst`: power by workload and IR drop of both levels
- `runs/`: the run records and the table of runs

## Open items

Every sign-off miss stands in `signoff/pending` with its reason, and
`runs/06_closure.rst` gives the figures. Open now:

- setup into four plane-size write gates of the top (-11.3 ps at sign-off,
  -26.6 ps in flat timing), whose enables come from the heads' `sl_live`
  outputs through about 500 ps of logic; the routed ECO's one or two clock
  steps a gate were too few;
- hold at the top (-15.2 ps, 35 endpoints at the fast corner) and five nets
  up to 324.4 ps of slew against 320 ps, left by the routed ECO's reroute of
  7,110 nets;
- the top's static IR drop (VSS 2.185%, VDD 1.937% against 1.92%) at the
  register files along the north edge, where the VSS bumps' last row is
  41 um away; the summed drop at 1.25 times full load passes at 2.997%;
- partial-load cell power (39.04% against 35%): the top's arbiter has one
  clock gate for all planes;
- the top's row in `runs/signoff.csv`, written once its run has no miss;
- the clocks check of the top's run failed only on two pending rows whose
  ring-node slew miss is gone, and those rows are removed;
- the top was routed with the flow of several commits, 45d2865 to 13faea1,
  and a clean `make signoff` from an empty build folder has not been run on
  one commit;
- mutants that survive the bench, with the reasons in the table below.

Survivors of the mutant runs (head 28 of 30 and 18 of 20, top 29 of 30 and
20 of 20, all above the bars), with the reason that no bench run shows each:

| Level | Mutant | Why no test catches it |
|---|---|---|
| dcx_head | 10, bank 3 write enable stuck at 1 | A read of bank 3 also writes the word it reads, with the bank's last write data in function and with the element's data in BIST. A slot reads a word only after it is written, and its read and write pointers restart together when it goes live, so every word is written again before its next read. In the March C- of the interface specification, section 14, each read is followed by a write of the same data to the same word, and the closing up(r0) writes the 0 it reads. No element reads a word twice without a write between. |
| dcx_head | 17, reset value of one weight-table load flag | The flag is high only in reset and in the first cycle after it, so slot 1's weight table loads once more in that cycle. Reset forces a frame boundary in the same cycle, which loads the table again four cycles later with the same value in both designs, and no pixel of the slot reaches the table before then. |
| dcx_head | 101, a high bit of a frame counter stuck at 0 | The counter is read only in the last step of the wait engine, which every boundary restarts, so it holds 13 whenever it is read. Bit 14 of its increment matters only once the count passes 16,383. |
| dcx_head | 105, ring-node tag without reset | After a ring reset a head's node sees its first valid byte 17 ring cycles after it leaves reset at the earliest, because the byte must first cross the top's node, which the same reset clears. Every stale tag has left the 15-stage line by then. A tag with no packet behind it launches no access, writes only idle stages, which leave the node as zeros, and withdraws no request, since none is open after the reset. |
| amalfi_dcx | 26, clock-gate test enable without `test_mode` | Only head 3's clock gates differ, and only while `test_mode` = 1 and `scan_en` = 0, where they follow their enables instead of staying open. In test mode the specification defines the reset bypass, seen at the top's `pl<p>_ready`, and no register or pixel value (interface specification, section 2). The RTL has no scan chain that could carry head 3's state out. |

## RTL freeze

The RTL is frozen from commit 1e55135. An RTL change after it names, in its
commit, the report, review finding or failing test that calls for it.
Coverage (lines and branches, at least 90%) runs in CI with the mutants.
