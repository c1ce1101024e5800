# Magnesite-WCE

Magnesite-WCE is the doorbell write-coalescing and ordering engine behind a
four-module die-to-die link on a chiplet accelerator's I/O die. Compute dies
send doorbell writes as 64-byte flits striped over four link modules. Each
link partition `wce_link` deskews and descrambles 16 lanes, checks the
CRC-32, acknowledges clean flits on capture and hands them to `core_clk`
through a four-entry asynchronous FIFO. The top `wce_top` merges the four
FIFOs, drops duplicates, stores flits in a 256-slot window of 14
`fakeregfile_128x64` macros, releases gap-free runs in order and coalesces
contiguous writes to one queue into 512-bit beats. It is built in ASAP7 at
1.0 GHz as two levels, with the partition hardened once and placed four
times.

![wce_top routed in run route_15, from its GDS: the four partitions along the south edge and the top-level routing above them](runs/wce_top/routed_small.png)

![wce_link routed in run route_7](runs/wce_link/routed.png)

**The design is not signed off.** The partition `wce_link` is SIGNOFF PASS
(run `route_7`). The top `wce_top` (run `route_15`) meets every timing,
clock, slew, routing, DRC, LVS, IR and power item of its sign-off in every
mode and corner: setup +61.9 ps at SS, hold +1.1 ps at FF. What stays open
is two `tool:` rows on the PHY nets, whose top-level ports lie on the
partitions' own pins (`parasitics` and `port_buffers`), the top's
utilization (47.50% against 53%), and the locked planned sizes, which are
twice the specification's. Its sign-off run reads `SIGNOFF OPEN wce_top
(not signed off): 27 passed; open: parasitics, electrical`. The table
gives each target against its measured result and the run that gave it.
Open items stand in `signoff/pending`; the runs are diagnosed in
`runs/wce_top/route_13_to_15.rst`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 990 flits per 1,000 core cycles | 1,000 | testbench `+test=workload`; sign-off of both levels, `route_7` and `route_15` |
| testbench | every run passes | 12 of 12 runs pass on the RTL and on the partition's final netlist | sign-off bench and gatesim, partition run `route_7` |
| mutants caught, `wce_top` | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants in CI, commit b1481f0 |
| mutants caught, `wce_link` | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off mutants, partition run `route_7` |
| coverage | 90% of lines and branches | 100% and 100% at both levels (top 516 lines, 169 branches; partition 241 and 76) | sign-off coverage in CI, commit b1481f0 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `make link-signoff`, partition run `route_7` |
| partition setup, functional modes, SS | no negative slack | +39.6 ps, extracted | partition sign-off `route_7` |
| partition hold, every mode and corner | no negative slack | +6.7 ps (FF) | partition sign-off `route_7` |
| partition slew | Liberty limit 320 ps | 235 ps worst (SS), no pin over | partition sign-off `route_7` |
| module clock insertion and skew | at most 350 ps, 80 ps | 280.5 ps mean arrival (SS), port skew 4.9 ps, partition alone | partition sign-off `route_7` |
| IR drop, partition share | at most 0.5% | 0.26% (VDD), 0.24% (VSS) | partition sign-off `route_7` |
| partition power | (reported) | 11.52 mW (TT, workload) | partition sign-off `route_7` |
| partition utilization | 58% | 58.88% routed (19,511 cells) | own script, partition run `route_7` |
| top global route | no overflow | 0 | top run `route_15` |
| top detailed route | no violation, no unrouted net | 0 violations after the functional ECO's route, no open net in sign-off | top run `route_15` |
| top setup, functional modes, SS | no negative slack | +61.9 ps | top sign-off `route_15` (estimate: register-file paths) |
| top hold, every mode and corner | no negative slack | +1.1 ps (FF) | top sign-off `route_15` |
| top slew | Liberty limit 320 ps | no pin over; clock pins within 60 ps at TT | top sign-off `route_15` |
| IR drop, top | at most 1.5% | passes | top sign-off `route_15` |
| top power | (reported) | 177.6 mW (TT, workload, the four partitions included) | top sign-off `route_15` (estimate) |
| `core_clk` to every flop, both levels | at most 595 ps, skew 100 ps | 370.3 ps, 70.7 ps skew at most over 7,335 sinks (SS, FF); module clocks at most 288.0 ps, 12.6 ps skew | `make clock-trees` script, `full_rate` and `half_rate` at SS and FF, top run `route_15` |
| flat timing over both levels | no negative slack | +39.2 ps setup (SS), +1.1 ps hold (FF) in every mode; PHY rx hold +26.1 ps, sideband hold +39.1 ps; partitions to the top +16.5 ps hold | `make flat-timing` script, `full_rate`, `half_rate` and `scan_shift`, top run `route_15` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; `parasitics` and `electrical` open on their `tool:` rows | `signoff run`, top run `route_15` (open) |
| top utilization, every level's cells | 53% | 47.50% | own script, top run `route_15` (open) |
| channels between partitions and macros | at most 12 um | 11.904 um merge channel; pair channels 11.928 um | own script, top run `route_15` |
| SLVT share | at most 32% of cells | 8.25% partition; 8.55% both levels (8,875 of 103,796 cells) | own script, partition run `route_7`, top run `route_15` |
| rate-switch run | no switch pulse under 0.5 ns, no flit lost or duplicated | 499 ps shortest (half the fastest 998 ps word clock), 5,271 sent and released, none lost or duplicated, on the RTL and on the partition's final netlist | `make rate-switch` (RTL unchanged since partition run `route_5`), `make rate-switch-netlist` on partition run `route_7` |
| scan shift | every chain shifts | 4 chains of the partition's final netlist; 20 chains of the top's final netlist | scan-shift scripts, partition run `route_7`, top run `route_15` |

Figures that time a register file rest on the kit's typical-only SRAM view
with a 10% derate, so they are estimates.

## Status

The partition's figures come from its run `route_7` (flow of commit
5e9b32a, signed off again unchanged with the flow of commit 1e8df7a); the
top's from its run `route_15` (flow of commit b18eb21; its last hold ECO
stage stopped in routing, so its functional ECO's database went to the
finish stage, GDS and sign-off by the stages' own commands, and this
commit's flow takes that path), recorded in `runs/runs.csv`,
`runs/signoff.csv` and the records beside them. `.ci/run` passed on a
clean clone of commit ad5c4ff (379 s).

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review
  table (`doc/design_review.rst`).
- The whole RTL at full size, with `WINDOW_SLOTS` = 256 and 14 macros. The
  RTL is frozen at commit 831a49a (`doc/plan.rst`, RTL freeze), and coverage
  runs in CI at both levels.
- The Python reference model, two Murphi models and the twelve-run
  testbench, whose mutant and coverage bars pass at both levels.
- Constraints for `full_rate`, `half_rate` and `scan_shift` at both levels,
  and the top's crossings.
- The partition, routed to GDS with its trees, repairs, hold ECO and views:
  SIGNOFF PASS in every mode and corner (`runs/wce_link/route_6_7.rst`).
- The top's flow to GDS: floorplan with the partitions on their track pitch
  and the register files' pins on the track grid, scan chains, the clock
  tree with the register files on buffers of their own, the partitions'
  scan clock matched to their core clock with trunk repeaters, repairs in
  function and shift with the PHY pins left to the partitions, a last slew
  repair at global routing, detailed routing without violation, a shift
  ECO and a functional ECO on the extracted wires, fill, GDS; in sign-off
  its timing in every mode and corner, clocks, slew, crossings, grid, IR
  drop, DRC, LVS trace, routing, placement, power, constraints and
  exceptions pass (`runs/wce_top/route_13_to_15.rst`).
- Flat timing over both levels in every mode, and the routed trees in both
  functional modes, at SS and FF.
- Own checks: floorplan and scan targets, four-state, rate switch on the RTL
  and on the partition's final netlist, scan shift on both levels' final
  netlists, and the flat-timing and tree scripts, each seen to fail on a
  bad input.

Open (items that a check judges stand in `signoff/pending` with their
figures):

- The PHY nets: their ports lie on the partitions' pins, so they have no
  top-level wire; the parasitics and port-buffer checks cannot see inside
  that connection (`tool:` rows).
- The top's utilization (47.50% against 53%, set by the stack of partition,
  channel, macro row and strip).
- The ECO round of the top stands in a file of its own beside an older copy
  in `hold_fix.tcl`, so that the partition's routed stages keep their
  inputs; the two are to be merged when the partition's flow runs again.
- A last hold ECO after the functional one, routing only its new cells'
  nets, stopped with DRT-1231 and its fallback route kept 11 spacing
  violations beside the core clock mux (run `route_15`); the functional
  ECO routes every net but the clock tree's, and it judges hold on a net
  that its slew repair splits with the parasitics of the whole net that
  was, so such a net can come out faster once routed: -14.6 ps on two scan
  paths in `route_14`; the worst hold of `route_15` is +1.1 ps.
- The locked planned sizes are twice the specification's estimates (40,000
  and 36,000 cells against 20,000 and 18,000); the plan records the measured
  sizes.

## Building

The project needs these tools on the path: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD and OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module in
`$PYTHON_EXE`, and `rumur` (Debian package) for the protocol models.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci`, which runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through global placement with its floorplan and scan check, and the early sign-off check of both levels' constraints |
| `make signoff` | both levels rebuilt as needed to GDS, `signoff run` on the partition and then the top, and every own check below; it fails at the end if any step failed |
| `make bench` | every testbench run in Verilator, outside sign-off |
| `make link-gds`, `make link-final-views`, `make link-signoff` | the partition to GDS, its routed views, its sign-off run |
| `make top-groute`, `make top-gds`, `make top-signoff` | the top through global routing (with its congestion map), to GDS, and its sign-off run |
| `make model` | the Murphi protocol models and the reference model's self-test (not in CI) |
| `make check-floorplan-link-final`, `make check-floorplan-top-final` | utilization, channels, pins, chains, routing layers and SLVT share on the routed databases |
| `make flat-timing`, `make clock-trees` | flat timing of both levels in `sta` with each copy's SPEF, and insertion and skew of the routed trees, from the sign-off outputs |
| `make four-state`, `make rate-switch`, `make rate-switch-netlist`, `make scan-shift-link-final`, `make scan-shift-top-final` | the project's other own checks |

Each flow stage saves its database under `build/` and reruns only when the
content of its inputs changes. Stages run with four threads in the partition
and seven at the top (from `route_8`); runs repeat exactly at a fixed thread
count.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, shared wrappers and the SRAM model |
| `tb/` | the self-checking top-level testbench |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC of each level for `full_rate`, `half_rate` and `scan_shift`, and the partition's view constraints |
| `flow/` | ORFS synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the plan, the interface, the review table |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tests/cases/` | inputs of the project's own checks, bad inputs among them |
