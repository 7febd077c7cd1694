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

The design is **not signed off**. Figures below come from run 05
(`runs/05_both_levels.rst`), built with the flow of commit 28ed323 for the
head and bf4d1f2 for the top.

The head partition is routed to GDS, and its whole sign-off run gives
`SIGNOFF PASS dcx_head: 28 passed`. The flow has changed since in ways that
do not touch the head's commands, apart from the ECO stage, which now routes
again the nets around its new cells and has not been rerun on the head.

The top is routed to GDS with no router violation. At sign-off one scan
input path misses setup by 2.9 ps (12.3 ps in the flow's own report), three
repeater inputs on that wire are over the slew limit, and six ring-node clock
pins are over the clock slew limit. Its whole sign-off run ended `SIGNOFF FAIL amalfi_dcx: 23 passed; failed:
equiv, rtl, slack, clocks, electrical, record; open: power, ir` (run 05c),
and every miss now stands in `signoff/pending`. The sign-off command
cannot judge the top's power and IR drop, since it stops on the locked
limits' 4 mW entry for the banks, which lie inside the heads (a `tool:` row).
The project's own power check fails its idle and partial-load targets.

The table below lists every target of the requirements against its measured
figure.

| Target | Limit | Head | Top | Run |
|---|---|---|---|---|
| Setup slack, every mode and corner | not negative | met (sign-off) | -2.9 ps, one scan input path (sign-off) | 05a, 05c |
| Hold slack, every mode and corner | not negative | +1.8 ps (sign-off) | met (sign-off) | 05a, 05c |
| Port register skew | 50 ps | 21.8 ps | passes (sign-off clocks) | 05a, 05c |
| Throughput at full load | 1,000 pixels per 1,000 cycles | 1,000 | 1,000 | bench `test=full_load` |
| Planned cells | 21,000 / 16,000 | 19,577 synthesized | 18,651 synthesized | 05 |
| Partition utilization | 54% routed | 53.55% | n/a | 05a |
| Partition aspect | 1:1 to 1:1.5 | 1:1.495 (core) | 2:1 die (1.997) | checks/floorplan.tcl |
| Top channels | at most 12 um | n/a | 9.98 to 10.13 um | checks/floorplan.tcl |
| SLVT share | at most 32% | 11.0% | 7.7% | checks/slvt_share.tcl |
| Flip-flops behind clock gates | at least 90% | 94.4% | 94.1% | checks/gated_flops.tcl |
| Uncertainty, derates, port budgets | the specification's | sign-off sdc passes | sign-off sdc passes | 05a, 05c |
| Static IR drop at full load | 0.48% head, 1.92% top | 0.306% (estimate) | not measured (`tool:` row) | 05a |
| Static IR drop at 1.25 x full load | 3% per rail, both levels | 0.38% alone | not formed, no top figure | checks/ir_scaled.sh |
| Idle cell power | at most 15% of full load | 16.35%, not met | (both levels together) | 05c, checks/power_modes.sh |
| Partial-load cell power | at most 35% of full load | 42.26%, not met | (both levels together) | 05c, checks/power_modes.sh |
| SRAMs of off heads and unowned planes | none enabled | none | none | 05c, checks/power_modes.sh |
| BIST on all 24 macros | passes on final netlists | passes (both levels together) | passes | 05c, checks/bist_netlist.sh |
| Scan shift through every chain | passes | passes | passes | 05c, checks/scan_shift.sh |
| Four-state reset, no unknown output | none | passes | passes | checks/reset_x.sh |
| Flat timing across the levels | not negative | hold -3.2 ps at BC in head 0's ring node | setup -19.9 ps at WC from head 3 to `scan_out[2]` | 05c, checks/flat_timing.sh |

The power and IR figures rest on the typical-only SRAM views and the
requirement's 4 mW a bank, so they are estimates. Full-load cell power of
both levels together is 26.39 mW (checks/power_modes.sh, 05c); the head alone
reads 22.71 mW at sign-off, of which 17.82 mW is in its banks.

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
scan check and the four-state reset simulation. It took 668 s in a clean clone
at commit 1313941.

Other targets:

| Target | Result |
|---|---|
| `make LEVEL=dcx_head place` | the head through placement, in `build/dcx_head` |
| `make LEVEL=amalfi_dcx place` | the top through placement, with the head's views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` and the project's checks (floorplan, SLVT, gated flip-flops, four-state reset, scan shift, BIST, power by workload and SRAM enables, flat timing, summed IR) |
| `make model` | the Murphi models of the handover protocol |

`build/` holds every result and is never committed.

## Documents

- `doc/interface.rst`: the specification of ports, protocols and registers
- `doc/plan.rst`: the plan, floorplan, clocking and derived budgets
- `doc/protocol.rst`: what the protocol models check and found
- `doc/design_review.rst`: the review table of the plan
- `runs/`: the run records and the table of runs

## Open items

Every sign-off miss stands in `signoff/pending` with its reason, and the run
records in `runs/` give the figures. Open now:

- the top's last setup miss, from `scan_in[2]` to a plane 7 scan input: each
  core chain starts at the far east end of its band, away from its pin;
- idle and partial-load cell power (16.35% and 42.26% against 15% and 35%): in
  each off head, 109 delay buffers that the tree builder adds on the
  always-on clock ahead of the root gate take 0.45 mW of 0.71 mW;
- the top's power and IR drop, which the sign-off command does not measure
  here (a `tool:` row), and so the summed IR drop at 1.25 times full load;
- flat timing across the levels: hold inside a head reads 5 ps worse than
  the head alone (-3.2 ps), and head 3's scan output path to `scan_out[2]`
  misses setup by 19.9 ps, since head 3's registers see the clock 21 ps
  before the top's mean;
- the top's equivalence check counts the heads' scan inputs, rewired by the
  scan stitching, as differing macro inputs (a `tool:` row);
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
