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

![wce_top placed in run route_9: partitions in grey along the south edge, register files in blue, the window slices in red, the coalescer in green](runs/wce_top/placed_small.png)

![wce_link routed in run route_5](runs/wce_link/routed.png)

**The design is not signed off.** The partition is routed to GDS and its
sign-off run is OPEN on one item. The top is placed, has its clock trees
and repairs, and routes globally, but no run of it has reached GDS yet, so
it has no sign-off run. The table gives each target against its measured
result and the run that gave it. Open items stand in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 990 flits per 1,000 core cycles | 1,000 | testbench `+test=workload`; partition sign-off `route_5` |
| testbench | every run passes | 12 of 12 runs pass on the RTL and on the partition's final netlist | sign-off bench and gatesim, partition run `route_5` |
| mutants caught, `wce_top` | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants in CI, commit b1481f0 |
| mutants caught, `wce_link` | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off mutants, partition run `route_5` and CI at commit b1481f0 |
| coverage | 90% of lines and branches | 100% and 100% at both levels (top 516 lines, 169 branches; partition 241 and 76) | sign-off coverage in CI, commit b1481f0 |
| partition setup, functional modes, SS | no negative slack | +74.2 ps, extracted | partition sign-off `route_5` |
| partition hold, every mode | no negative slack | +2.9 ps (FF) | partition sign-off `route_5` |
| partition slew | Liberty limit 320 ps | 343 ps on 117 scan-enable pins (SS) | partition sign-off `route_5` (open) |
| module clock insertion and skew | at most 350 ps, 80 ps | 273 ps mean, 25 ps skew (SS), partition alone | partition sign-off `route_5` |
| top placed setup, `full_rate`, SS | within 50 ps of the period | +191.5 ps (ideal clocks, routed partition views) | top run `route_9` (estimate) |
| top setup and hold after the tree and repair | no negative slack | +160.3 ps setup (SS), +8.0 ps hold (FF) | top run `route_9`, placement parasitics (estimate) |
| top setup and hold after global routing | no negative slack | +86.4 ps (SS), -14.3 ps (FF) | top run `route_8` (open) |
| top global route | no overflow | 0 in `route_7` and `route_8`; 16 in `route_9` | top runs `route_7` to `route_9` (open) |
| top detailed route | no violation, no unrouted net | stops with DRT-0255 beside a register file | top runs `route_7`, `route_8` (open) |
| `core_clk` to every flop, both levels | at most 595 ps, skew 100 ps | not measured on routed trees; 374 ps and 62 ps (SS) on a development database | (open) |
| top sign-off | SIGNOFF PASS | not run: no routed top | (open) |
| partition utilization | 58% | 57.3% routed | own script, partition run `route_5` (open) |
| top utilization, every level's cells | 53% | 46.5% after global routing | own script, top run `route_7` (open) |
| channels between partitions and macros | at most 12 um | 11.9 um; pair channels 10.0 um | own script, top run `route_7` |
| SLVT share | at most 32% of cells | 8.5% partition, 8.6% both levels | own script, `route_5`, `route_7` |
| IR drop, partition share | at most 0.5% | 0.28% | partition sign-off `route_5` |
| rate-switch run | no switch pulse under 0.5 ns, no flit lost or duplicated | 499 ps shortest (half the fastest 998 ps word clock), 5,271 sent and released, none lost or duplicated, on the RTL and on the partition's final netlist | `make rate-switch`, `make rate-switch-netlist`, partition run `route_5` |
| scan shift | every chain shifts | 4 chains of the partition's final netlist | `make scan-shift-link-final`, partition run `route_5` |
| partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, `electrical` fails on the scan-enable slew | `make link-signoff`, partition run `route_5` |

Figures that time a register file rest on the kit's typical-only SRAM view
with a 10% derate, so they are estimates.

## Status

The figures above come from the partition's run `route_5` (flow of commit
ffd4917) and the top's runs `route_7` to `route_9` (flows of commits
e40f43e and b1481f0), recorded in `runs/runs.csv` and the records beside
it. `.ci/run` passed on a clean clone of commit b1481f0.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review
  table (`doc/design_review.rst`).
- The whole RTL at full size, with `WINDOW_SLOTS` = 256 and 14 macros. The
  RTL is frozen at commit 831a49a (`doc/plan.rst`, RTL freeze), and coverage
  runs in CI at both levels.
- The Python reference model, two Murphi models and the twelve-run
  testbench, whose mutant and coverage bars pass at both levels.
- Constraints for `full_rate`, `half_rate` and `scan_shift` at both levels.
  The partition's timing views carry every clock's arcs, so the top times
  its PHY ports; the early check of both levels passes.
- The partition routed to GDS with its trees, repairs and views, signed off
  OPEN on one item.
- The top's flow through global routing: floorplan with the partitions on
  their track pitch, scan chains, the clock tree with the register files on
  buffers of their own and delay cells for hold, the partitions' scan clock
  matched to their core clock, repairs in function and shift, and global
  routing without overflow (`route_7`, `route_8`).
- Own checks: floorplan and scan targets, four-state, rate switch on the RTL
  and on the partition's final netlist, scan shift on the partition's final
  netlist, and the flat-timing and tree scripts, each seen to fail on a bad
  input.

Open (items that a check judges stand in `signoff/pending` with their
figures):

- The partition's scan-enable nets: 117 SE pins at 343 ps against 320 ps at
  SS. Repair before routing cannot size them (a branch estimated at 142 ps
  read 335 ps extracted); the repair must move to an ECO stage on the routed
  database.
- The top's detailed routing: with rows up to one site from the register
  files, cells beside their pin edges are walled in (DRT-0255); with rows
  kept 1.512 um from every macro side, global routing leaves 16 overflows in
  the merge channel. The next run keeps cells off the pin sides alone
  (`runs/wce_top/route_7_to_9.rst`). Until the top routes, it has no GDS, no
  sign-off run, no flat timing and no tree check on routed wires.
- The top's hold after global routing (-14.3 ps at FF on scan paths in the
  merge fences, where the repair found no room), and the PHY pins' hold in
  shift, which the top's repair leaves to the partition.
- The partition's utilization (57.3% routed against 58%) and the top's
  (46.1% against 53%, set by the stack of partition, channel, macro row and
  strip).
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
