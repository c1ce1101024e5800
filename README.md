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

![wce_top placed, partitions in grey along the south edge, macros in blue](runs/wce_top/placed_small.png)

**The design is not signed off.** Both levels are synthesized, constrained
in all three modes and placed, the top is globally routed, and the
partition is routed and streamed to GDS. The table gives each target
against its measured result and the run that gave it. Open items stand in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 990 flits per 1,000 core cycles | 1,000 | testbench `+test=workload`, commit 7dbb632 |
| testbench | every run passes | 12 of 12 runs pass on the RTL | `make bench`, commit 831a49a |
| mutants caught, `wce_top` | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, commit 7dbb632 |
| mutants caught, `wce_link` | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off mutants, commit 7dbb632 |
| coverage | 90% of lines and branches | 100% and 100% (both levels) | sign-off coverage, commit 7dbb632 |
| partition setup, `full_rate` and `half_rate`, SS | no negative slack | +80.0 ps routed, extracted | partition run `route_4` |
| partition hold, every mode, FF | no negative slack | +4.3 ps | partition run `route_4` |
| partition slew, FF | Liberty limit 320 ps | 335 ps on 26 scan-enable pins | partition run `route_4` (open) |
| module clock insertion and skew | at most 350 ps, 80 ps | 286 ps latest, 274 ps mean, 25 ps skew (SS) | partition runs `route_3`, `route_4` |
| `core_clk` inside the partition | about 150 ps of the 595 ps | 181 ps latest, 14 ps skew (SS) | partition run `route_3` |
| `core_clk` to every flop, both levels | at most 595 ps, skew 100 ps | not measured: the top has no clock tree yet | (open) |
| partition utilization | 58% | 52.8% placed, 57.5% routed | `place_2`, `route_4` (open) |
| top utilization, every level's cells | 53% | 43.9% placed | top run `route_5` (open) |
| channels between partitions and macros | at most 12 um | 11.9 um; pair channels 10.0 um | top run `route_5` |
| top placed setup, `full_rate`, SS | within 50 ps of the period | +187 ps (ideal clocks, placed partition views) | top run `route_5` (estimate) |
| top global route | no overflow | 0 | top run `route_5` |
| SLVT share | at most 32% of cells | 8.1% partition, 9.2% top | `place_2`, `route_5` |
| IR drop, partition share | at most 0.5% | 0.28% | partition run `route_4` |
| rate-switch run | no switch pulse under 0.5 ns, no flit lost or duplicated | 499 ps shortest (half the fastest measured 998 ps period), 5,177 sent and released | `make rate-switch`, commit 36179bb |
| partition sign-off | SIGNOFF PASS | 23 checks pass; open: scan-enable slew at FF, record | `make link-signoff`, run `route_4` |
| top sign-off | SIGNOFF PASS | not run: no routed top yet | (open) |

Figures at the slow corner that time a macro rest on the kit's typical-only
SRAM view with a 10% derate, so they are estimates.

## Status

Closed for this stage:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review
  table (`doc/design_review.rst`).
- The whole RTL at full size, with `WINDOW_SLOTS` = 256 and 14 macros.
- The Python reference model with its self-test, and the testbench with
  twelve runs, whose mutant and coverage bars pass at both levels.
- Constraints for `full_rate`, `half_rate` and `scan_shift` at both
  levels, with the early sign-off check passing at the partition.
- Both levels placed on a designed floorplan with scan chains; the top
  globally routed without overflow; the partition routed to GDS with its
  views.

Open (items that a check judges stand in `signoff/pending` with their
figures):

- The partition's sign-off: 26 scan-enable pins over the slew limit at FF
  (335 ps against 320 ps), and the record of its figures.
- The partition's PHY pins reach the top's `mN_` ports without a buffer of
  the top's own, which the full run's electrical check will flag.
- The partition's utilization (57.5% routed against 58%) and the top's
  (43.9% against 53%, set by the stack).
- The partition's timing views carry no module-clock arcs, so the top does
  not yet time its PHY ports.
- The top's clock tree, routing, GDS and sign-off run, flat timing across
  both levels, and the insertion check on routed trees.
- The locked planned sizes are twice the specification's estimates.

Figures in the table come from the runs named in `runs/runs.csv` and the
records beside it in `runs/`, made at commits 7dbb632 to e5d6fcc.

## Building

The project needs these tools on the path: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and
`rumur` (Debian package) for the protocol models.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci`, which runs `signoff run --only lock,design,bench,mutants` on both levels, the partition through global placement with its floorplan and scan check, and the early sign-off check of both levels' constraints |
| `make bench` | every testbench run in Verilator, outside sign-off |
| `make link-place`, `make top-place` | each level through detailed placement |
| `make link-gds`, `make link-signoff` | the partition to GDS, then its sign-off run |
| `make top-groute` | the top through global routing, with its congestion map |
| `make model` | the Murphi protocol models and the reference model's self-test (not in CI) |
| `make four-state`, `make rate-switch`, `make scan-shift-link` | the project's own checks |

Each flow stage saves its database under `build/` and reruns only when the
content of its inputs changes.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, shared wrappers and the SRAM model |
| `tb/` | the self-checking top-level testbench |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC of each level for `full_rate`, `half_rate` and `scan_shift` |
| `flow/` | ORFS synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the plan, the interface, the review table |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | inputs of the project's own checks |
