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

![wce_top routed in the release rebuild release_1.4, from its GDS: the four partitions along the south edge, the register-file row above them and the coalescer strip along the north edge](runs/wce_top/routed_small.png)

Only `SIGNOFF PASS` from the `signoff` command is signed off. **The design
is not signed off.** The last release is 1.4 (`doc/release_notes.rst`, run
`release_1.4`): the partition `wce_link` is SIGNOFF PASS, and the top
`wce_top` meets every timing, clock, slew, routing, DRC, LVS, IR and power
item of its sign-off and reads `SIGNOFF OPEN` on the PHY nets' parasitics
and on `port_buffers` (two `tool:` rows: the 596 PHY nets and the 588 PHY
data ports lie on the partitions' own pins, where the checks do not look)
and on the die-area goal. Every other top port but the clocks meets a
buffer of the top's own, the asynchronous inputs of both levels are timed
from a virtual clock, and the rate switch's leg gates are timed on the
routed partition. The top's utilization is 47.81% against 53%: the outline
that 53% gives was tried four times and could not be routed
(`runs/wce_top/outline_53.rst`).

## Targets and results

Every figure is of the release rebuild `release_1.4` (commits in Status)
unless the row names another run.

| target | limit | measured | run, check |
|---|---|---|---|
| throughput, sustained workload | at least 990 flits per 1,000 core cycles | 999 | testbench `+test=workload` in the top's sign-off |
| testbench | every run passes | sign-off bench and gatesim pass on the RTL and the synthesized netlists of both levels (top 24 and 24 items, partition 18 and 24); 18 of 18 in `make bench` with the round-robin tie and the five reset runs | sign-off bench and gatesim of both levels; `make bench` |
| mutants caught, `wce_top` | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; 86.7% of all by the design's own bench alone; mutant 7 survives (plan, Mutants that survive) | top sign-off mutants |
| mutants caught, `wce_link` | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | partition sign-off mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | partition sign-off |
| partition setup, functional modes, SS | no negative slack | +19.4 ps, extracted | partition sign-off |
| partition hold, every mode and corner | no negative slack | +6.5 ps (FF) | partition sign-off |
| partition die area | at most 5,550 um2 | 5,447.6 um2 (90.072 x 60.48 um) | partition sign-off |
| partition utilization | 58% | 59.17% routed (19,687 cells) | `make check-floorplan-link-final` |
| module clock insertion and skew | at most 350 ps, 80 ps | 278.4 ps mean arrival (SS), port skew 13.6 ps, partition alone; 284.7 ps and 11.6 ps (SS), 11.9 ps skew at FF, at the top | partition sign-off; `make clock-trees` |
| IR drop, partition share | at most 0.5% | 0.19% | partition sign-off |
| partition power | (reported) | 11.55 mW (TT, workload) | partition sign-off |
| top global route | no overflow | 0 | top stage `5_1_global_route` |
| top detailed route | no violation, no open net | 0 violations after the detailed route and after each ECO route; no open net in sign-off | top stages `5_2` to `5_4` (the later ECOs had nothing to route), sign-off `routing` and `drc` |
| top setup, functional modes, SS | no negative slack | +60.9 ps (+49.9 ps after the functional ECO; the closing setup ECO had nothing to swap) | top sign-off (estimate: register-file paths) |
| top hold, every mode and corner | no negative slack | +0.8 ps at SS in `scan_shift`, from `scan_in[0]` into `u_link0` (the closing hold ECO judges FF only; +15.8 ps on that mode and corner in flat timing); +5.2 ps (FF) in every mode | top sign-off |
| top slew and capacitance | Liberty limit 320 ps | 300.0 ps worst (SS, `_29858_/A2`), no pin over; clock pins 51.8 ps at TT against 60 ps | top sign-off |
| IR drop, top | at most 1.5% | 1.13% (VSS), 1.125% (VDD) | top sign-off |
| top power | (reported) | 177.7 mW (TT, workload): 158.5 mW in the four partitions and the 14 register files, 77.3 mW of it in the register files (5.52 mW each); 19.2 mW in the top's own cells | top sign-off (estimate) |
| `core_clk` to every flop, both levels | at most 595 ps, skew 100 ps | 384.0 ps, 84.6 ps skew at most over 7,331 sinks (SS; 257.1 ps and 80.8 ps at FF) | `make clock-trees`, `full_rate` and `half_rate` at SS and FF (`runs/wce_top/clock_trees_release_1.4.txt`) |
| flat timing over both levels | no negative slack, no endpoint without timing but those named | +33.1 ps setup (SS, inside `u_link3` on the FIFO read path), +5.2 ps hold (FF) in function, +3.1 ps in `scan_shift` (FF, PHY rx `m0_rx_data[17]`); PHY rx hold +106.2 ps (FF) in function, sideband hold +33.9 ps (FF, `half_rate`); partitions to the top +8.2 ps hold (FF, `full_rate`); no endpoint without timing in function, 16 in shift, named in the constraints; fails on an unreferenced asynchronous input (`tests/cases/flat_unreferenced_async.patch`, seen to fail) | `make flat-timing`, `full_rate`, `half_rate` and `scan_shift` (`runs/wce_top/flat_timing_release_1.4.txt`) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; `parasitics` (596 PHY nets) and `electrical` (`port_buffers`, the 588 PHY data ports alone, as `make check-port-buffers` finds) open on their `tool:` rows, `goals` on the die area | top sign-off (open); `make check-port-buffers` (seen to fail on `tests/cases/port_buffers_unbuffered_scan_en.py`) |
| top die area | at most 39,000 um2 | 43,074 um2 (360.936 x 119.34 um) | top sign-off (open) |
| top utilization, every level's cells | 53% | 47.81% | `make check-floorplan-top-final` (open); best trial of the 53% outline left 2,578 global-route overflows |
| channels between partitions and macros | at most 12 um | 11.904 um merge channel; pair channels 11.928 um | `make check-floorplan-top-final` |
| SLVT share | at most 32% of cells | 7.50% partition (1,477 of 19,687); 7.96% (8,357 of 104,983 cells) both levels | `make check-floorplan-link-final`, `make check-floorplan-top-final` |
| rate switch's leg gates, routed partition | no negative clock-gating slack, both directions, SS and FF | +301.0 ps setup (full leg, SS), +55.8 ps hold (half leg, FF) (`runs/wce_link/switch_gates_release_1.4.txt`) | partition flow stages `switch_gates_SS`, `switch_gates_FF` |
| rate-switch run | no switch pulse under half the faster word clock's period, no flit lost or duplicated | 499 ps against a bound of 499 ps (half the 998 ps simulated); 5,258 sent and released, none lost or duplicated, on the RTL and on the partition's final netlist | `make rate-switch`, `make rate-switch-netlist` |
| word clocks at 0 to -200 ppm, full load | at least 990 flits per 1,000 cycles; the bench also fails on any refusal | seeds 13 to 16: no refusal, lowest window 999; seed 16 with module 0 at +100 ppm: no refusal, 999 (`runs/ppm.txt`) | `make bench-ppm` |
| each reset alone, minimum length, first access after it | every run passes | 5 of 5 on the RTL and on the partition's final netlist (`runs/reset_alone.txt`) | `make bench`, `make bench-netlist` |
| scan shift | every chain shifts | 4 chains of the partition's final netlist, 20 chains of the top's final netlist | `make scan-shift-link-final`, `make scan-shift-top-final` |
| hand-off views | the top's views time its ports as sign-off does | passes: every pin of the abstract and Liberty matches the netlist; functional ports within 49.9 ps of sign-off (`db_credit`, tolerance 60 ps), PHY ports within 0.1 ps; in shift `core_rst_n` within 84.3 ps at SS against a tolerance of 120 ps (setup 65.5 ps optimistic; 116.6 ps in `release_1.3`, 121.8 ps and a failure in `release_1.1`), the views' hold optimistic by up to 66.7 ps at `scan_in` (SS) | `make handoff-check` (`runs/handoff_release_1.4.txt`) |

Figures that time or power a register file rest on the kit's typical-only
SRAM view with a 10% derate, so they are estimates.

## Status

Release 1.4 (`doc/release_notes.rst`). Every figure above comes from the
release rebuild `release_1.4` (record `runs/release_1.4.rst`), built on
this tree from an empty build folder: the partition and the top's stages up
to its functional ECO with the flow inputs of commit 86381fe, the top's
closing ECOs with those of commit 600df70 (the tie move of commit 6ef5aec
and the slow-input buffers of commit 600df70 ride in the closing hold ECO's
route of every signal net, since the tie and slew ECOs' routes of their
changed nets did not converge on this layout), and the own checks with
commits d031ccd and 2111359. A build of commit 600df70 from an empty folder
was not made. The partition passed sign-off (SIGNOFF PASS, 27 checks) with
every figure of `release_1.3`; the top reads SIGNOFF OPEN on its three
pending rows alone. `make bench`, `make bench-ppm`, `make bench-netlist`,
`make rate-switch-netlist`, `make rate-switch`, `make four-state`, `make
scan-shift-link-final`, `make scan-shift-top-final`, `make
check-floorplan-link-final`, `make check-floorplan-top-final` (utilization
alone fails, pending), `make flat-timing`, `make clock-trees`, `make
check-port-buffers`, `make handoff` and `make handoff-check` passed on it.
On the release records (commit b532e45), `make top-signoff` in the same
folder kept every stage and signed the top off again with its `record`
check passing (SIGNOFF OPEN, 27 pass), and `.ci/run` passed on a clean
clone of that commit (about 490 s).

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
- The word-clock run: with the FIFO read every third cycle, the runs of
  `make bench-ppm` refuse no flit at 0 to -200 ppm, nor with one module at
  +100 ppm. The interface limits the four modules to one flit a core cycle
  in all, and within that limit allows a refusal now and then while the
  phases of two modules cross (`doc/interface.rst`, Latency and
  throughput).
- Constraints for `full_rate`, `half_rate` and `scan_shift` at both levels,
  the top's crossings, the asynchronous inputs referred to the virtual clock
  `core_clk_async_virtual` at both levels so that their one-period bound
  times every path from them, and the endpoints left without timing in
  shift named in them; flat timing fails on any other.
- The rate switch's leg gates timed on the routed partition with both legs
  live, a clock-gating setup and hold check on each gate at SS and FF in
  both directions (flow stages `switch_gates_SS` and `switch_gates_FF`,
  which stop where a slack is negative): least slack +301.0 ps of setup and
  +55.8 ps of hold (`runs/wce_link/switch_gates_release_1.4.txt`).
- The partition, routed to GDS with its trees, repairs, hold ECO and views
  (each corner's Liberty written in a session of its own), SIGNOFF PASS in
  every mode and corner and within its die-area goal.
- The top's flow to GDS on the stack of `route_15`: scan chains, the clock
  tree with the register files on buffers of their own, the partitions'
  scan clock matched to their core clock, repairs in function and shift, a
  last slew repair at global routing, a shift ECO, a functional ECO, a
  closing hold ECO that judges hold at FF in both modes and slew at SS on a
  fresh extraction, gives each hold miss a delay cell, each input over
  310 ps a buffer halfway from its driver and each far tie load a tie cell
  beside it, and routes every signal net again (9 delay cells and 2
  buffers in `release_1.4`), a closing tie ECO, a closing setup ECO that
  gives logic cells on paths under 10 ps their SLVT twin without moving a
  wire (none needed in `release_1.4` to `release_1.2`, 36 cells in
  `release_1.1`), a closing slew ECO (nothing to mend in `release_1.4`),
  fill and GDS.
  One ECO round script serves both levels (`flow/eco/eco_round.tcl`).
- The ECO sessions read the SDC after the extraction, as sign-off does, so
  the scan ports' budget counts from the register that sign-off picks.
- The north pins stand on tracks that no M5 strap covers (design review
  F5).
- The top's PHY virtual clocks carry the partition's measured module-clock
  arrival, and `make handoff` stops where the typed figure and the
  partition's measurement differ by more than 1 ps (seen to stop on
  `release_1.2`, 280.5 against 278.4 ps).
- The top's ports: each of the 677 that is neither a PHY data port nor a
  clock meets a buffer of the top's floorplan, and `make
  check-port-buffers` fails where the sign-off item names any port outside
  the 588 PHY data ports (seen to fail on its bad input,
  `tests/cases/port_buffers_unbuffered_scan_en.py`).
- Flat timing over both levels in every mode, the routed trees in both
  functional modes, the hand-off views and their check, and releases 1.0,
  1.1, 1.2, 1.3 and 1.4.

Open (items that a check judges stand in `signoff/pending` with their
figures):

- The PHY nets: their ports lie on the partitions' pins, so they have no
  top-level wire, and the parasitics check cannot see inside that
  connection (`tool:` row, the same 596 nets in every run since
  `route_15`). The `port_buffers` item names the 588 PHY data ports alone,
  which meet the partition's own port buffers inside it, where the check
  does not look (`tool:` row; 607 ports in `release_1.3`, whose floorplan
  buffered no top port). The requirements place the partitions against
  the top's south edge, where the PHY pins are. Flat timing stands in for
  the PHY nets' timing, and `make check-port-buffers` for the scope of the
  item.
- The top's utilization (47.81% against 53%) and die area (43,074 um2
  against 39,000). Between two register-file pairs only the merge channel
  and M6 over the row carry east-west wires, about 15% fewer tracks than
  the nets that cross there at the outline that 53% gives; four trials left
  35,981 to 2,578 global-route overflows (plan, Outline at 53%).
- The closing hold ECO routes every signal net again, about 35 minutes a
  route (9 delay cells and 2 buffers in `release_1.4`, one delay cell in
  `release_1.3`). In `release_1.4` the tie ECO's and the slew ECO's routes
  of their changed nets stopped on scan-enable pins without access points
  (DRT-1231) and did not converge, so both repairs now ride in the hold
  ECO's route. Its route of the changed nets
  alone did not converge on `route_17` (two trials). A trial outside the
  flow on `release_1.2`'s database, with the margin raised to 9 ps for
  118 delay cells in shift, routed the 229 changed nets without violation
  in its first pass in 15 min 22 s (`runs/wce_top/hold_route_trial.txt`),
  so the reading that a later pass fails to destroy the wires of nets
  given earlier stays untested. The flow was not changed.
- The closing hold ECO judges hold at FF alone. The top's least hold
  slack in sign-off is +0.8 ps at SS in `scan_shift`, from `scan_in[0]`
  into `u_link0`, where the partition's slow view asks 128.9 ps of hold at
  its pin (+6.8 ps at TT, +5.2 ps at FF in every mode; flat timing, with
  the partition's netlist in place of the view, reads +15.8 ps for that
  mode at SS). It passes, but no flow stage aims a margin at it.
- The closing setup ECO judges hold again in function only, and the
  closing slew ECO does not judge it; hold after them is judged by
  sign-off (neither changed a cell in `release_1.4`).
- The hand-off check passes in `scan_shift` at SS with `core_rst_n`
  84.3 ps from sign-off (its hold, pessimistic; its setup 65.5 ps
  optimistic) against the check's 120 ps tolerance; the setup optimism was
  116.6 ps in `release_1.3` and 117.5 ps in `release_1.2`, and the check
  failed by 1.8 ps in `release_1.1`. On the
  worst such path of `release_1.1` (`core_rst_n` through the reset bypass
  into `gen_boundary[3].u_boundary.head_seq[6]`, 998 ps of data path in
  shift), a session of sign-off's database without the 5% derate read
  94.2 ps more slack; the rest is the mean scan-clock arrival of the
  constraints against sign-off's reference register (10.2 ps), the view's
  arc (10.7 ps) and the input pin's delay (6.7 ps). OpenSTA's
  `write_timing_model` leaves set derates out of the arcs (a view of
  `release_1.1` written with them set was the same, line for line, but for
  its header), so the views'
  setup and hold arcs carry no on-chip variation of the block's own paths;
  `doc/integration.rst` tells the user to allow for it.
- The partition's crossing listing names the merged Gray flop as synthesis
  names it, which changed between releases 1.0, 1.1 and 1.2 with the
  read side's RTL text; a listing that follows the name is needed again
  whenever that text changes.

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
| `make check-port-buffers` | fails where the top's sign-off item `port_buffers` names a port outside the 588 PHY data ports (`PORT_BUFFERS_BAD=tests/cases/port_buffers_unbuffered_scan_en.py` checks a changed copy instead) |
| `make link-switch-gates-bad` | the partition's leg-gate stage on a bad input (`tests/cases/switch_gates_late_enable.sdc`), which must stop |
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
