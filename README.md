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

![wce_top routed in the release rebuild release_1.1, from its GDS: the four partitions along the south edge, the register-file row above them and the coalescer strip along the north edge](runs/wce_top/routed_small.png)

Only `SIGNOFF PASS` from the `signoff` command is signed off. **The design
is not signed off.** Release 1.1 (`doc/release_notes.rst`) was rebuilt once
from a clean clone (run `release_1.1`) after the FIFO read side was changed
for the failing word-clock run. The partition `wce_link` is SIGNOFF PASS.
The top `wce_top` meets every timing, clock, slew, routing, DRC, LVS, IR
and power item of its sign-off in every mode and corner and reads
`SIGNOFF OPEN`: open are two `tool:` rows on the PHY nets, whose top-level
ports lie on the partitions' own pins (`parasitics` and `port_buffers`),
and the die-area goal. The top's utilization is 47.64% against 53%: the
outline that 53% gives was tried four times and could not be routed
(`runs/wce_top/outline_53.rst`).

## Targets and results

Every figure is of the release rebuild `release_1.1` (commits in Status)
unless the row names another run.

| target | limit | measured | run, check |
|---|---|---|---|
| throughput, sustained workload | at least 990 flits per 1,000 core cycles | 999 | testbench `+test=workload` in the top's sign-off |
| testbench | every run passes | sign-off bench and gatesim pass on the RTL and the synthesized netlists of both levels (top 24 and 24 items, partition 18 and 24); 18 of 18 in `make bench` with the round-robin tie and the five reset runs (commit 9db78d8) | sign-off bench and gatesim of both levels |
| mutants caught, `wce_top` | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; 27 of 30 in the second sign-off with the rewritten RTL line, where mutant 7 survives again (plan, Mutants that survive) | top sign-off mutants |
| mutants caught, `wce_link` | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | partition sign-off mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | partition sign-off (see Status) |
| partition setup, functional modes, SS | no negative slack | +32.2 ps, extracted | partition sign-off |
| partition hold, every mode and corner | no negative slack | +8.0 ps (FF) | partition sign-off |
| partition die area | at most 5,550 um2 | 5,447.6 um2 (90.072 x 60.48 um) | partition sign-off |
| partition utilization | 58% | 59.24% routed (19,697 cells) | `make check-floorplan-link-final` |
| module clock insertion and skew | at most 350 ps, 80 ps | 277.8 ps mean arrival (SS), port skew 16.2 ps, partition alone; 285.9 ps and 13.2 ps (SS), 15.7 ps skew at FF, at the top | partition sign-off; `make clock-trees` |
| IR drop, partition share | at most 0.5% | 0.20% | partition sign-off |
| partition power | (reported) | 11.54 mW (TT, workload) | partition sign-off |
| top global route | no overflow | 0 | top stage `5_1_global_route` |
| top detailed route | no violation, no open net | 0 violations after the detailed route and each ECO route; the tie ECO's router marked 6 spacing violations between clock wires and the VDD rail that it did not lay, which sign-off's routing and DRC checks pass; no open net in sign-off | top stages `5_2` to `5_5`, sign-off `routing` and `drc` |
| top setup, functional modes, SS | no negative slack | +63.3 ps, after the closing setup ECO (-11.7 ps after the functional ECO) | top sign-off (estimate: register-file paths) |
| top hold, every mode and corner | no negative slack | +5.4 ps (FF) in function and in `scan_shift` | top sign-off |
| top slew and capacitance | Liberty limit 320 ps | 292.5 ps worst (SS), no pin over; clock pins 51.4 ps at TT against 60 ps | top sign-off |
| IR drop, top | at most 1.5% | 1.13% (VSS), 1.125% (VDD) | top sign-off |
| top power | (reported) | 177.4 mW (TT, workload, the four partitions and 158.4 mW of register files included) | top sign-off (estimate) |
| `core_clk` to every flop, both levels | at most 595 ps, skew 100 ps | 375.8 ps, 80.1 ps skew at most over 7,331 sinks (SS; 251.9 ps and 72.8 ps at FF) | `make clock-trees`, `full_rate` and `half_rate` at SS and FF |
| flat timing over both levels | no negative slack | +63.3 ps setup (SS), +5.4 ps hold (FF) in every mode; PHY rx hold +16.2 ps (FF, `scan_shift`), sideband hold +35.5 ps; partitions to the top +7.7 ps hold; 4 endpoints without timing in function and 16 in shift, named in the constraints | `make flat-timing`, `full_rate`, `half_rate` and `scan_shift` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; `parasitics` and `electrical` open on their `tool:` rows, `goals` on the die area | top sign-off (open) |
| top die area | at most 39,000 um2 | 43,074 um2 (360.936 x 119.34 um) | top sign-off (open) |
| top utilization, every level's cells | 53% | 47.64% | `make check-floorplan-top-final` (open); best trial of the 53% outline left 2,578 global-route overflows |
| channels between partitions and macros | at most 12 um | 11.904 um merge channel; pair channels 11.928 um | `make check-floorplan-top-final` |
| SLVT share | at most 32% of cells | 6.78% partition; 7.50% (7,812 of 104,161 cells) both levels | `make check-floorplan-link-final`, `make check-floorplan-top-final` |
| rate-switch run | no switch pulse under half the faster word clock's period, no flit lost or duplicated | 499 ps against a bound of 499 ps (half the 998 ps simulated); 5,258 sent and released, none lost or duplicated, on the RTL and on the partition's final netlist | `make rate-switch`, `make rate-switch-netlist` |
| word clocks at 0 to -200 ppm, full load | no refusal, at least 990 flits per 1,000 cycles | seeds 13 to 16: no refusal, lowest window 999; seed 16 with module 0 at +100 ppm: no refusal, 999 (commit 1615bd4's RTL; `runs/ppm.txt`) | `make bench-ppm` |
| each reset alone, minimum length, first access after it | every run passes | 5 of 5 on the RTL and on the partition's final netlist | `make bench`, `make bench-netlist` |
| scan shift | every chain shifts | 4 chains of the partition's final netlist, 20 chains of the top's final netlist | `make scan-shift-link-final`, `make scan-shift-top-final` |
| hand-off views | the top's views time its ports as sign-off does | every pin of the abstract and Liberty matches the netlist; functional ports within 53.4 ps of sign-off (tolerance 60 ps), PHY ports within 0.1 ps; in shift `core_rst_n` 121.8 ps optimistic at SS against a tolerance of 120 ps (open), the views' hold optimistic by up to 62.5 ps at `scan_in` (SS) | `make handoff-check` (`runs/handoff_release_1.1.txt`) |

Figures that time or power a register file rest on the kit's typical-only
SRAM view with a 10% derate, so they are estimates.

## Status

Release 1.1 (`doc/release_notes.rst`). Every figure above comes from the
release rebuild `release_1.1` unless its row names another run or commit:
one build of both levels from a clean clone with an empty build folder
(record `runs/release_1.1.rst`), started with `make signoff` on commit
1615bd4, which changes the FIFO read side for the failing word-clock run.
The partition's first sign-off failed its crossings check on the name of a
merged flop; the listing (commit e07dcbc) and a second sign-off followed
while the top was built. The top's functional ECO left setup at -11.7 ps at
SS, so a closing setup ECO (commit 8e2c221) was added while the hold ECO
ran, and the run went on from there with the top's finish, sign-off, own
checks and hand-off. After the run one line of the read side was rewritten
so that Icarus elaborates it (commit 9db78d8, the same logic), and
both levels were signed off again on the release databases with that RTL: `wce_link` SIGNOFF PASS (28 checks; its equivalence and RTL checks hold the netlist to the rewritten RTL, and its record check finds every figure of the run unchanged) and `wce_top` SIGNOFF OPEN on the same three items (27 checks pass, the record check among them). Because that line changed, a `make` of the release commit
synthesizes the partition again and rebuilds both levels; that rebuild was
not made. Later commits change only documents, records, the generated
hand-off files and one line of `tb/bench.mk`. `.ci/run` passed on a clean clone of commit d8ff29c (429 s)
and of commit 61e2d23 (397 s).

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review
  table (`doc/design_review.rst`), the integration note
  (`doc/integration.rst`) and the release notes.
- The whole RTL at full size, with `WINDOW_SLOTS` = 256 and 14 macros,
  frozen at commit 831a49a and changed since only for failing checks: the
  FIFO read rate (commit 1615bd4) and the line that Icarus could not
  elaborate (commit 9db78d8) (`doc/plan.rst`, FIFO read rate and RTL
  freeze).
- The Python reference model, two Murphi models and the testbench, whose
  mutant and coverage bars pass at both levels; the round-robin tie run
  kills the last surviving mutant that could change an output, and the plan
  argues why the others cannot.
- The word-clock run: with the FIFO read every third cycle, no module is
  refused at 0 to -200 ppm, nor with one module at +100 ppm, and the
  interface limits the four modules to one flit a core cycle in all.
- Constraints for `full_rate`, `half_rate` and `scan_shift` at both levels,
  the top's crossings, and the endpoints without timing named in them.
- The partition, routed to GDS with its trees, repairs, hold ECO and views,
  SIGNOFF PASS in every mode and corner and within its die-area goal.
- The top's flow to GDS on the stack of `route_15`: scan chains, the clock
  tree with the register files on buffers of their own, the partitions'
  scan clock matched to their core clock, repairs in function and shift, a
  last slew repair at global routing, a shift ECO, a functional ECO, a
  closing hold ECO that judges both modes on a fresh extraction and routes
  every signal net again, a closing tie ECO, a closing setup ECO that gives
  logic cells on paths under 10 ps their SLVT twin without moving a wire
  (36 cells in `release_1.1`), fill and GDS. One ECO round script serves
  both levels (`flow/eco/eco_round.tcl`).
- The ECO sessions read the SDC after the extraction, as sign-off does, so
  the scan ports' budget counts from the register that sign-off picks.
- The north pins stand on tracks that no M5 strap covers (design review
  F5).
- Flat timing over both levels in every mode, the routed trees in both
  functional modes, the hand-off views and their check, and releases 1.0
  and 1.1.

Open (items that a check judges stand in `signoff/pending` with their
figures):

- The PHY nets: their ports lie on the partitions' pins, so they have no
  top-level wire, and the parasitics and port-buffer checks cannot see
  inside that connection (`tool:` rows; the same 596 nets and 604 ports
  with `signoff` 1.6d in `route_17`, `release_1.0`, a second run on the
  final databases of `release_1.0`, `runs/wce_top/tool_rows_release_1.0.txt`,
  and `release_1.1`). Flat timing stands in for their timing.
- The top's utilization (47.64% against 53%) and die area (43,074 um2
  against 39,000). Between two register-file pairs only the merge channel
  and M6 over the row carry east-west wires, about 15% fewer tracks than
  the nets that cross there at the outline that 53% gives; four trials left
  35,981 to 2,578 global-route overflows (plan, Outline at 53%).
- The closing hold ECO's route of the changed nets alone did not converge
  on this top (two trials); it now routes every signal net again, about
  30 minutes a route. A likely cause, from reading the shared ECO round: a
  later pass does not destroy again the wires of the nets given in an
  earlier one. The round was not changed and that reading was not tested.
- The closing setup ECO judges hold again in function only; shift hold
  after it is judged by sign-off (+5.4 ps at FF in `release_1.1`).
- The hand-off check fails in `scan_shift` at SS: the views give
  `core_rst_n` 121.8 ps more setup slack than sign-off, against its 120 ps
  tolerance (107.7 ps in `release_1.0`), most likely because the views'
  arcs fold the block's reset path and scan-clock tree without sign-off's
  5% derate. The functional modes stay within 53.4 ps of 60 ps.
- The top's constraints keep the partition's module-clock arrival of
  `route_8` (280.5 ps at SS) as a typed figure, where `release_1.1`
  measures 277.8 ps, so the PHY budgets at the top count from a latency
  2.7 ps later than the partition's registers see (1.4 ps at FF). Flat
  timing, which reads the partition's own trees, passes.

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
| `make bench-ppm`, `make bench-netlist` | the testbench with the four word clocks at 0 to -200 ppm over 200,000 cycles and one run with module 0 at +100 ppm, and the reset runs on the partition's final netlist (not in CI) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels from their final databases into `build/handoff`: GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC by mode and corner, the PHY black box and the south pin order (the last three also in `handoff/`); the check reads the top's abstract and Liberty back and times its ports against the top's sign-off (not in CI) |
| `make top-outline-53` | placement and global route of the outline at 53% in a build folder of its own, with `OUTLINE_M6=open` for M6 over the partitions (plan, Outline at 53%) |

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
| `doc/` | the plan, the interface, the review table, the integration note |
| `handoff/` | generated hand-off constraints of both levels, the PHY black box and the south pin order |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tests/cases/` | inputs of the project's own checks, bad inputs among them |
