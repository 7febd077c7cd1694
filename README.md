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

The design is signed off. Run 16, one `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder at commit 0a59f42, built both levels to GDS and
gave:

    SIGNOFF PASS dcx_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amalfi_dcx: 30 passed; not applicable: frozen, antenna, faults, record

Every project script passed in the same run: floorplan, SLVT, gated
flip-flops, four-state reset, scan shift, BIST on the final netlists, power
by workload and SRAM enables, flat timing and the summed IR.
`signoff/pending` is empty, and `runs/signoff.csv` holds run 16's figures.
The commits after 0a59f42 change only run records, documents, pictures,
`runs/signoff.csv` and `signoff/pending`.

Run 16 is the first build of the RTL in which the slot read engine issues
its next read in the cycle that pops the head word's last pixel.
`runs/14_read_issue.rst` records runs 14 to 16.

Release 1.0 is tagged `v1.0` (`doc/release.rst`) and rests on run 07e, built
from the RTL before these changes. No later run is a release, and no
hand-off views have been written from run 16.

The table below gives run 16's figures.

| Target | Limit | Head | Top | Run |
|---|---|---|---|---|
| Setup slack, every mode and corner | not negative | met (sign-off; 0 ps at the lockup latch that borrows) | +9.2 ps (sign-off) | 16 |
| Hold slack, every mode and corner | not negative | +8.1 ps (sign-off) | +5.0 ps (sign-off) | 16 |
| Port register skew, slow corner | 50 ps | 46.1 ps on `clk` | 33.3 ps on `clk` (12.4 ps on `ring_clk` against 250 ps) | 16 |
| Clock slew at register clock pins | 60 ps | 55.2 ps, met | 43.7 ps, met | 16 |
| Slew at every pin | 320 ps | 265 ps, met | 311.5 ps, met | 16 |
| Throughput at full load | 1,000 pixels per 1,000 cycles | 1,000 | 1,000 | bench `test=full_load` |
| Planned cells | 21,000 / 16,000 | 20,534 synthesized | 18,779 synthesized | 16 |
| Partition utilization | 54% routed | 53.9% | n/a | 16 |
| Outline | 17,000 to 17,650 / 113,500 to 120,700 um2 | 17,507 um2 | 117,051 um2 | sign-off goals |
| Partition aspect | 1:1 to 1:1.5 | 1:1.499 (core) | 2:1 die | checks/floorplan.tcl |
| Top channels | at most 12 um | n/a | 9.98 to 10.13 um | checks/floorplan.tcl |
| SLVT share | at most 32% | 9.5% | 8.8% | checks/slvt_share.tcl |
| Flip-flops behind clock gates | at least 90% | 94.4% | 94.1% | checks/gated_flops.tcl |
| Uncertainty, derates, port budgets | the specification's | sign-off sdc passes | sign-off sdc passes | 16 |
| Static IR drop, each level | 0.48% / 1.92% | VDD 0.252%, VSS 0.256% | VDD 1.612%, VSS 1.498% (estimate) | 16 |
| Static IR drop at 1.25 x full load | 3% per rail, both levels | VDD 2.330%, VSS 2.193%, met (estimate) | (both levels summed) | 16, checks/ir_scaled.sh |
| Idle cell power | at most 15% of full load | 10.03%, met | (both levels together) | 16, checks/power_modes.sh |
| Partial-load cell power | at most 35% of full load | 34.85%, met | (both levels together) | 16, checks/power_modes.sh |
| SRAMs of off heads and unowned planes | none enabled | none | none | 16, checks/power_modes.sh |
| BIST on all 24 macros | passes on final netlists | passes (both levels together) | passes | 16, checks/bist_netlist.sh |
| Scan shift through every chain | passes | passes | passes | 16, checks/scan_shift.sh |
| Four-state reset, no unknown output | none | passes | passes | 16, checks/reset_x.sh |
| Flat timing across the levels | not negative | setup 0.0 ps (the lockup latch that borrows), hold +4.3 ps, met in both modes | (both levels together) | 16, checks/flat_timing.sh |

The power and IR figures rest on the typical-only SRAM views and the
requirement's 4 mW a bank and 2 mW a register file, so they are estimates.
The partial-load share passes by 0.15 percentage points (8.782 of 25.198 mW
of cell power). The head alone reads 22.36 mW at full load at sign-off and
the top 146.91 mW with each head counted at its own run's power.
`doc/power.rst` gives the power of both levels by workload and their IR drop,
and `runs/amalfi_dcx_ir_vdd.png` and `runs/amalfi_dcx_ir_vss.png` the top's
drop maps from run 16.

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
scan check and the four-state reset simulation. It passed in 528 s in a clean
clone with an empty home folder at commit 0a59f42, the commit of run 16. The
commits after it change only records, documents, pictures and
`signoff/pending`.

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

`signoff/pending` is empty. Open, with the run records that give the
figures:

- the heads' ring clock pins leave the top's tree stage up to 110 ps apart,
  because the balancing measures its delay buffers at the pin inside the
  head's outline before legalization moves them into the strip (run 10
  record, section 1). The ECO balances the pins after routing. A fix that
  legalizes before each measure was tried in trials 10a and 10b (run 10
  record, section 2) and is not in the repository;
- the flow's ECO and final stages read the constraints before the
  parasitics, so their port budgets count from a register picked without
  parasitics, while sign-off reads them the other way round (run 10 record,
  section 6). The change tried in trial 10b is not in the repository;
- the top ECO's first round in run 10 ended its router's 64 iterations with
  2,697 violations, which its second round cleared; the cause is not known.
  Runs 11 and 12 met no such stall (run 12's four rounds ended with 0
  violations);
- the head's port register skew is 46.1 ps against 50 ps, and the top's
  worst pin slew 311.5 ps against 320 ps (run 16);
- the partial-load share passes by 0.15 points (34.85% against 35%), on
  typical-only SRAM views;
- the head's detailed route gave +12.6 ps of setup in run 14 and +12.0 ps
  in run 15 from the same inputs, so detailed routing does not repeat
  exactly when two runs share the machine (runs 14 to 16 record,
  section 5);
- the bench step beat_gaps ran at PLANES_PER_HEAD = 2 only. Before the read
  engine change it failed with beat 3 late by 3 cycles, but with beat 5 only
  from 4 cycles late, so it checks beat 5 at 4 and 7 cycles. It holds the
  plane's `fe_ready` low from credit 14 until the release is taken, because
  the top credits a 24 x 8 frame within a few dozen cycles and the model's
  release window, described below, would otherwise report the next frame;
- at a fetch latency of 320 cycles the first frame of the bench's
  late_frames step counts exactly one row of underrun (122 pixels), of which
  115 were reached by the raster before their beat was taken at the link, so
  no design can count fewer than 115. The other 7 arrived within the arrival
  bound of the interface specification, section 6 (13 cycles plus 2 a beat
  queued);
- the ring's register values in test mode are not defined: every clock gate
  is open there, including those the flow puts in front of enable
  registers, so the ring node's access fields reload in every cycle
  (interface specification, section 2). The bench checks only that test-mode
  packets are taken;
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
- delay cells lose less delay from the slow to the fast corner than buffers,
  so branches behind many of them read up to 25 ps earlier against the mean
  at the fast corner (design review row R38);
- the read engine's index condition in slot 1 of heads 1 and 2, stuck at 0,
  is caught by no run (only heads 0 and 3 starve slot 1); it is not in the
  sign-off's draw;
- mutants that survive the bench, with the reasons in the table below.

Survivors of the mutant runs (head 27 of 30 and 18 of 20, top 29 of 30 and
20 of 20, all above the bars, run 16), with the reason that no bench run shows each:

| Level | Mutant | Why no test catches it |
|---|---|---|
| dcx_head | 10, bank 3 write enable stuck at 1 | A read of bank 3 also writes the word it reads, with the bank's last write data in function and with the element's data in BIST. A slot reads a word only after it is written, and its read and write pointers restart together when it goes live, so every word is written again before its next read. In the March C- of the interface specification, section 14, each read is followed by a write of the same data to the same word, and the closing up(r0) writes the 0 it reads. No element reads a word twice without a write between. |
| dcx_head | 17, reset value of one weight-table load flag | The flag is high only in reset and in the first cycle after it, so slot 1's weight table loads once more in that cycle. Reset forces a frame boundary in the same cycle, which loads the table again four cycles later with the same value in both designs, and no pixel of the slot reaches the table before then. |
| dcx_head | 24, bit 0 of a partial sum of slot 0's strobes in flight stuck at 1 | The count is read only at a frame boundary that can release the slot, where it is compared with the pixels the slot still holds. The mutant adds one when the partial sum is even, so a slot could be released holding one pixel more than its last strobes take. A released plane's stream ends with its frame, so at such a boundary the slot holds either no pixel beyond those strobes or a whole next frame, and only a plane of one pixel would put the next frame within one. No run has such a plane. |
| dcx_head | 99, a high bit of a frame counter stuck at 0 | The counter is read only in the last step of the wait engine, which every boundary restarts, so it holds 13 whenever it is read. Bit 14 of its increment matters only once the count passes 16,383. |
| dcx_head | 102, ring-node tag without reset | After a ring reset a head's node sees its first valid byte 17 ring cycles after it leaves reset at the earliest, because the byte must first cross the top's node, which the same reset clears. Every stale tag has left the 15-stage line by then. A tag with no packet behind it launches no access, writes only idle stages, which leave the node as zeros, and withdraws no request, since none is open after the reset. |
| amalfi_dcx | 26, clock-gate test enable without `test_mode` | Only head 3's clock gates differ, and only while `test_mode` = 1 and `scan_en` = 0, where they follow their enables instead of staying open. In test mode the specification defines the reset bypass, seen at the top's `pl<p>_ready`, and no register or pixel value (interface specification, section 2). The RTL has no scan chain that could carry head 3's state out. |

## RTL freeze

The RTL is frozen from commit 1e55135. An RTL change after it names, in its
commit, the report, review finding or failing test that calls for it.
Coverage (lines and branches, at least 90%) runs in CI with the mutants.
