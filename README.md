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

![wce_top routed in run route_11, from its GDS: the four partitions along the south edge and the top-level routing above them](runs/wce_top/routed_small.png)

![wce_link routed in run route_7](runs/wce_link/routed.png)

**The design is not signed off.** The partition `wce_link` is SIGNOFF PASS
(run `route_7`). The top `wce_top` routes to GDS with no routing violation,
and its first whole sign-off run (`route_11`, on the partition's `route_6`
views) failed on nine checks, each diagnosed in
`runs/wce_top/route_10_11.rst`; the flow of this commit carries the fixes,
and its run `route_12` had not finished when this status was written. The
table gives each target against its measured result and the run that gave
it. Open items stand in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 990 flits per 1,000 core cycles | 1,000 | testbench `+test=workload`; partition sign-off `route_7` |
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
| top global route | no overflow | 0 after 14 passes | top run `route_11` |
| top detailed route | no violation, no unrouted net | 0 violations; sign-off finds 2 nets open at one register file | top run `route_11` (open) |
| top setup, functional modes, SS | no negative slack | +37.6 ps | top sign-off `route_11` (estimate: register-file paths) |
| top hold, every mode and corner | no negative slack | -58.7 ps (FF, shift, 545 endpoints from the partitions into the boundary registers) | top sign-off `route_11` (open) |
| top slew | Liberty limit 320 ps | 163 pins over at SS, worst 1.51 ns on `test_mode` | top sign-off `route_11` (open) |
| IR drop, top | at most 1.5% | 1.54% (VSS), 1.51% (VDD) at the middle register file | top sign-off `route_11` (open) |
| top power | (reported) | 177.4 mW (TT, workload, the four partitions included) | top sign-off `route_11` (estimate) |
| `core_clk` to every flop, both levels | at most 595 ps, skew 100 ps | not measured on routed trees of a signed-off top | (open) |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass, 9 fail | `make top-signoff`, top run `route_11` (open) |
| top utilization, every level's cells | 53% | 46.5% after global routing | own script, top run `route_7` (open) |
| channels between partitions and macros | at most 12 um | 11.904 um merge channel; pair channels 11.928 um | floorplan of top run `route_11` |
| SLVT share | at most 32% of cells | 8.25% partition; 8.6% both levels | own script, `route_7` (partition and top) |
| rate-switch run | no switch pulse under 0.5 ns, no flit lost or duplicated | 499 ps shortest (half the fastest 998 ps word clock), 5,271 sent and released, none lost or duplicated, on the RTL and on the partition's final netlist | `make rate-switch`, `make rate-switch-netlist`, partition run `route_5` (the RTL is unchanged since) |
| scan shift | every chain shifts | 4 chains of the partition's final netlist | `make scan-shift-link-final`, partition run `route_7` |

Figures that time a register file rest on the kit's typical-only SRAM view
with a 10% derate, so they are estimates.

## Status

The partition's figures come from its run `route_7` (flow of commit
5e9b32a, signed off again unchanged with this commit's flow); the top's
from its runs `route_10` and `route_11` (flow of commit 5e9b32a without its
last fixes, and on the partition's `route_6` views), recorded in
`runs/runs.csv`, `runs/signoff.csv` and the records beside them.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review
  table (`doc/design_review.rst`).
- The whole RTL at full size, with `WINDOW_SLOTS` = 256 and 14 macros. The
  RTL is frozen at commit 831a49a (`doc/plan.rst`, RTL freeze), and coverage
  runs in CI at both levels.
- The Python reference model, two Murphi models and the twelve-run
  testbench, whose mutant and coverage bars pass at both levels.
- Constraints for `full_rate`, `half_rate` and `scan_shift` at both levels.
- The partition, routed to GDS with its trees, repairs, hold ECO and views:
  SIGNOFF PASS in every mode and corner (`runs/wce_link/route_6_7.rst`).
- The top's flow to GDS: floorplan with the partitions on their track pitch
  and the register files' pins on the track grid, scan chains, the clock
  tree with the register files on buffers of their own, the partitions'
  scan clock matched to their core clock, repairs in function and shift,
  global routing without overflow, detailed routing without violation, a
  slew and hold ECO stage on extracted wires, fill, GDS.
- Own checks: floorplan and scan targets, four-state, rate switch on the RTL
  and on the partition's final netlist, scan shift on the partition's final
  netlist, and the flat-timing and tree scripts, each seen to fail on a bad
  input.

Open (items that a check judges stand in `signoff/pending` with their
figures):

- The top's sign-off. `route_11` failed on `crossings` (no entries yet),
  `routing` and `lvs` (two write-data nets left open at one register file
  by the detailed router with no violation reported; 425 n-wells without a
  tap behind the pin-edge blockages), `ir` (1.54%), `parasitics` (the PHY
  nets, whose ports lie on the partitions' pins and have no wire, and the
  two open nets), `slack` (shift hold from the partitions, -58.7 ps, because
  the flow's two-corner sessions read the partition's slow view at FF),
  `electrical` (163 pins, `test_mode` and nets repaired on estimated wires),
  `levels` and `record`. This commit's flow answers all but the two open
  nets and the PHY nets' parasitics; its run `route_12` is the next figure.
- Flat timing, the routed-tree check and the top's scan shift on the final
  netlist wait for a top run that passes its own sign-off inputs; on
  `route_11` flat timing stops on the two open nets, as it should.
- The top's utilization (46.5% against 53%, set by the stack of partition,
  channel, macro row and strip).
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
