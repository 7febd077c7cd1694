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

Release 1.0 is tagged `v1.0` (`doc/release.rst`). Its sign-off rests on run
07e (`runs/07_release.rst`), in which `make signoff` ran at commit a2f3a0c
on a build folder that `make` had filled from empty, stage by stage: `SIGNOFF
PASS dcx_head: 28 passed` and `SIGNOFF PASS amalfi_dcx: 30 passed`, both
recorded in `runs/signoff.csv`, with every project script passing except
the partial-load cell power (38.66% against 35%).

One uninterrupted `make signoff` from an empty folder at the tagged commit
36973df (run 08c, `runs/08_plane_gates.rst`) did not repeat that result. The
head passed its sign-off again (`SIGNOFF PASS dcx_head: 28 passed`), but the
top failed its clock check (8 clock pins at 83.8 ps of slew against 60 ps,
`SIGNOFF FAIL amalfi_dcx: 29 passed; failed: clocks`), flat timing missed
hold by 10.1 ps on the ring into head 1, and partial load read 38.82%. The
head's tree stage wrote a database 12 bytes different from run 07's on equal
inputs, and the top's margins did not cover the difference. The sign-off of
1.0 therefore holds for run 07e's build only, and neither level of the
present commit is signed off.

The commits after the tag add a clock gate for each plane and each group of
four planes in the top's arbiter, `BUFx4` links in the top's kept delay
chains, and a split of wide clock leaves that left no flip-flop leaf over 60
um on run 08c's placement. Trial 08b built the top with the first two (run
07's head, and the changed RTL before the per-group views of design review
row R32, which change no logic) and read partial load at 35.51% of full load
(8.873 of 24.990 mW), 0.13 mW short of the bar, with idle at 10.80%. Its
sign-off failed the clock check on a wide leaf, which the new split removes,
and a 327.6 ps slew against 320 ps on the test enable at two clock gates.

The table below gives run 07e's figures, the last build that both levels
signed off.

| Target | Limit | Head | Top | Run |
|---|---|---|---|---|
| Setup slack, every mode and corner | not negative | met (sign-off) | met, +22.5 ps in the flow's final report (sign-off) | 07 |
| Hold slack, every mode and corner | not negative | +7.2 ps (sign-off) | +2.3 ps at FF (sign-off) | 07 |
| Port register skew | 50 ps | 35.4 ps | 32.4 ps on `clk` (59.7 ps on `ring_clk` against 250 ps) | 07 |
| Throughput at full load | 1,000 pixels per 1,000 cycles | 1,000 | 1,000 | bench `test=full_load` |
| Planned cells | 21,000 / 16,000 | 19,500 synthesized | 18,517 synthesized | 07 |
| Partition utilization | 54% routed | 54.1% | n/a | 07 |
| Outline | 17,000 to 17,650 / 113,500 to 120,700 um2 | 17,286 um2 | 115,904 um2 | sign-off goals |
| Partition aspect | 1:1 to 1:1.5 | 1:1.498 (core) | 2:1 die | checks/floorplan.tcl |
| Top channels | at most 12 um | n/a | 9.98 to 10.10 um | checks/floorplan.tcl |
| SLVT share | at most 32% | 9.8% | 9.2% | checks/slvt_share.tcl |
| Flip-flops behind clock gates | at least 90% | 94.4% | 94.1% | checks/gated_flops.tcl |
| Uncertainty, derates, port budgets | the specification's | sign-off sdc passes | sign-off sdc passes | 07 |
| Static IR drop at full load | 0.48% head, 1.92% top | 0.213% (estimate) | VDD 1.800%, VSS 1.575% (estimate) | 07 |
| Static IR drop at 1.25 x full load | 3% per rail, both levels | VDD 2.513%, VSS 2.235%, met (estimate) | (both levels summed) | 07, checks/ir_scaled.sh |
| Idle cell power | at most 15% of full load | 11.07%, met | (both levels together) | 07, checks/power_modes.sh |
| Partial-load cell power | at most 35% of full load | 38.66%, not met | (both levels together) | 07, checks/power_modes.sh |
| SRAMs of off heads and unowned planes | none enabled | none | none | 07, checks/power_modes.sh |
| BIST on all 24 macros | passes on final netlists | passes (both levels together) | passes | 07, checks/bist_netlist.sh |
| Scan shift through every chain | passes | passes | passes | 07, checks/scan_shift.sh |
| Four-state reset, no unknown output | none | passes | passes | 07, checks/reset_x.sh |
| Flat timing across the levels | not negative | setup +8.6 ps, hold +2.3 ps, met | (both levels together) | 07, checks/flat_timing.sh |

The power and IR figures rest on the typical-only SRAM views and the
requirement's 4 mW a bank and 2 mW a register file, so they are estimates.
The head alone reads 22.33 mW at full load at sign-off, of which 17.82 mW is
in its banks, and the top 146.57 mW with each head counted at its own
run's power. `doc/power.rst` gives the power of both levels by workload and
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
scan check and the four-state reset simulation. It passed in 743 s in a clean
clone with an empty home folder at commit f7876e3, beside a build of the top.

Other targets:

| Target | Result |
|---|---|
| `make LEVEL=dcx_head place` | the head through placement, in `build/dcx_head` |
| `make LEVEL=amalfi_dcx place` | the top through placement, with the head's views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` and the project's checks (floorplan, SLVT, gated flip-flops, four-state reset, scan shift, BIST, power by workload and SRAM enables, flat timing, summed IR), each step's status listed at the end |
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
- `doc/release.rst`: the release note of 1.0
- `runs/`: the run records and the table of runs

## Open items

Every sign-off miss stands in `signoff/pending` with its reason, and the run
records give the figures. Open at the present commit:

- no build of the present commit has been signed off. The next step is one
  uninterrupted `make signoff` from an empty folder, on a machine running
  nothing else. The head's tree stage repeated run 07's database byte for
  byte on a quiet machine (run 08e) and not beside two other builds (run
  08c);
- the top's clock slew on a rebuild (run 08c, 8 pins at 83.8 ps). The tree
  stage now cuts wide leaves until none is over 60 um (run 08d, tree stage
  only), which has not yet been through sign-off;
- the test enable's slew at two ingress clock gates on trial 08b (327.6 ps
  against 320 ps), which the ECO reported without mending;
- setup into a size gate's enable in flat timing on trial 08b (-9.1 ps,
  against +6.1 ps in the top's own timing);
- hold across the ring into a head whose ring clock pin ends late (run 08c,
  -10.1 ps in flat timing, head 1's pin 89.5 ps after the top's mean). The
  ECO steps early head pins only, and the top's sign-off, which reads the
  head's views, does not see the miss. No fix has been tried;
- partial-load cell power, 38.66% of full load against 35% in run 07e and
  35.51% on trial 08b with the arbiter's plane gates. The chain stages that
  drive the top's gates (27 `BUFx12`, 0.27 mW) and the balancing buffers
  behind each owned plane's gate (0.09 mW a plane) are the largest parts
  left. Earlier attempts: the heads' delay chains moved behind their
  gates (42.26% to 39.04%, run 06), the top's chains moved behind all its
  gates (setup missed by up to 321 ps, run 06b), and moved only where the
  enable's setup allowed (three gates missed by up to 143 ps, run 06d);
- the bench's model takes a register write when its packet enters the ring
  and allows no frame start of the plane before the top takes it. The
  design may start one in that window (interface specification, section
  12), so a release written within a frame's first 45 cycles is reported as
  a credit for a plane that is not running. The bench's tests wait for a
  move point first and never meet it (run 08, section 3);
- the premise of the arbiter's plane gates (`owned` rises only after three
  cycles of `pending`) is checked only by a checker bound into the design
  outside the repository (run 08), since the sign-off's bench rules forbid
  references into the design;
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
