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
in all three modes and placed; the partition is also routed and streamed to
GDS. The table gives each target against its measured result and the run
that gave it. Open items stand in `signoff/pending`.

## Targets and results

FIGURES_TABLE

Figures at the slow corner that time a macro rest on the kit's typical-only
SRAM view with a 10% derate, so they are estimates.

## Status

STATUS_TEXT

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
