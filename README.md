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

The design is **not signed off**. The head partition is routed to GDS from
the current RTL, and its whole sign-off run passes 26 checks (run 04, second
run), among them bench, coverage, mutants, gate simulation, equivalence,
crossings, setup and hold slack at every corner, DRC, LVS, IR drop and power.
Its one miss is the port register skew, 52.0 ps against 50 ps, which stands in
`signoff/pending`. The top is placed and clock-tree built against the routed
head's views. Its first pass missed setup by 205 ps after global route and
stopped in detailed routing (no access point on a head pin); with the heads
moved onto the top's track grid, the rerun reached -93.1 ps after the clock
tree and -74.6 ps at global route before repair, and was not routed before
this stop (run 03). Head figures come from run 04 at commit 7ce1190, and top
figures from run 03.

The table below lists every target of the requirements against its measured
figure.

| Target | Limit | Head | Top | Run |
|---|---|---|---|---|
| Setup slack, every corner | not negative | sign-off slack passes | -74.6 ps at global route, before repair | runs 03, 04 |
| Hold slack, every corner | not negative | +1.9 ps | -41.3 ps at global route, before repair | runs 03, 04 |
| Throughput at full load | 1,000 pixels per 1,000 cycles | 1,000 | 1,000 | bench `test=full_load` |
| Planned cells | 21,000 / 16,000 | 19,577 synthesized | 18,185 synthesized | runs 01, 02, 04 |
| Partition utilization | 54% routed | 53.56% | n/a | run 04 |
| Partition aspect | 1:1 to 1:1.5 | 1:1.498 | 2:1 die (1.998) | checks/floorplan.tcl |
| Top channels | at most 12 um | n/a | 10.0 to 10.1 um | checks/floorplan.tcl |
| SLVT share | at most 32% | 9.4% | 7.4% | runs 03, 04 |
| Flip-flops behind clock gates | at least 90% | 94.4% | 94.1% | runs 03, 04 |
| Uncertainty, derates, port budgets | the specification's | sign-off sdc passes | early sdc check passes | run 04, CI |
| Static IR drop at full load | 0.48% head, 1.92% top (3% at 1.25 x) | 0.309% (estimate) | not run | run 04 |
| Idle power | at most 15% of full load | not run | not run | |
| Partial-load power | at most 35% of full load | not run | not run | |
| SRAMs of idle heads and planes | none enabled | not run | not run | |
| BIST on all 24 macros | passes on final netlists | passes (final head, placed top) | passes (placed top) | checks/bist_netlist.sh |
| Scan shift through every chain | passes | passes (final head) | passes (placed top) | checks/scan_shift.sh |
| Four-state reset, no unknown output | none | passes | passes | checks/reset_x.sh |

The IR and power figures rest on the typical-only SRAM views and the
requirement's 4 mW a bank, so they are estimates.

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

Every sign-off miss stands in `signoff/pending` with its reason, and the run
records in `runs/` give the figures. Open now:

- the top: setup after its clock tree and global route (run 03), detailed
  routing, GDS and its whole sign-off run;
- the head: port register skew (52.0 ps against 50 ps) from two scan lockup
  latches;
- idle and partial-load power, SRAM enables in those runs, flat timing across
  the levels, and the scan and BIST simulations on the top's final netlist;
- mutants that survive the bench (the sign-off output lists them), among them
  the drain-window drop of one plane, the BIST fail map, which needs a failing
  memory, and a clock gate's test enable;
- RTL freeze and coverage in CI, which follow the first whole run of both
  levels.
