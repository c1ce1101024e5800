Magnesite-WCE release notes
===========================

Release 1.4
-----------

Release 1.4 carries three corrections to what sign-off and the flow judge:
the top buffers every port that is not a PHY data port or a clock, the
asynchronous inputs of both levels are referred to a virtual clock so that
their one-period bound times paths, and the partition's flow times the rate
switch's leg gates. The documents correct the ``rfd`` bit, the promise
about refusals within the word-clock limit and nine rules that they left
open. The RTL is that of release 1.2.

What changed
~~~~~~~~~~~~

- Top floorplan (``flow/wce_top/floorplan.tcl``): each of the 677 ports
  that is neither one of the 588 PHY data ports nor a clock gets a
  ``BUFx4`` of its own, so that its net joins the pin to that buffer alone
  (``db_data``, ``db_header``, ``db_valid``, ``db_credit``, ``status``,
  ``core_rst_n``, ``scan_en``, ``test_mode``, and ``scan_in`` and
  ``scan_out`` of chains 0 to 15; chains 16 to 19 keep the buffers of their
  stitch).
- Constraints of both levels: the asynchronous inputs (``rate_half``,
  ``phy_rst_n``, ``core_rst_n`` and their ``mN_`` ports) have an input
  delay of 0 on the virtual clock ``core_clk_async_virtual``, so that their
  bound of one period and no hold is in force on every path from them.
- Flat timing fails on any unconstrained endpoint in ``full_rate`` and
  ``half_rate``, and in ``scan_shift`` on any outside the switches' enable
  flops named in the top's shift constraints; it maps the partition's
  virtual clock to the top's.
- Partition flow: stages ``switch_gates_SS`` and ``switch_gates_FF`` time
  the rate switch's leg gates on the routed partition with both legs live,
  a clock-gating setup and hold check on each gate for the rising and the
  falling enable, and stop where a slack is negative
  (``constraints/wce_link/switch.sdc``).
- Top closing ECOs (commits 6ef5aec and 600df70): a tie load far from its
  tie cell goes to a tie cell beside it, and every input over 310 ps at SS
  on the extracted wires gets a buffer, within the closing hold ECO's route
  of every signal net (``flow/wce_top/far_ties.tcl``,
  ``flow/wce_top/slow_inputs.tcl``); the hold ECO's last round confirms
  slew with hold. The tie ECO's and the slew ECO's routes of their changed
  nets did not converge on this layout.
- ``make check-port-buffers`` fails where the top's ``port_buffers`` item
  names a port outside the 588 PHY data ports.
- Documents: ``rfd`` shows the room in the module clock before its word;
  within the word-clock limit a module can be refused for a full FIFO now
  and then while the phases of two modules cross; and the interface note
  gives the status and configuration timing, the latency at the ports,
  ``core_ready`` at a core reset, the unselected word clock, retraining in
  the selected word clock, the sender's stop counted from the sideband pins
  and the credit loop as 5 + T.

The release rebuild
~~~~~~~~~~~~~~~~~~~

Run ``release_1.4`` (``runs/release_1.4.rst``) built both levels on this
machine from an empty build folder. The partition was built and signed off
with the flow of commit 86381fe. The top's stages up to the functional ECO
ran with commit 86381fe; its closing ECOs ran three times, with commits
86381fe, 6ef5aec and 600df70, each from the functional ECO's database, and
the last run's results stand. A build of commit 600df70 from an empty
folder was not made.

Results
~~~~~~~

- ``wce_link``: ``SIGNOFF PASS``, 27 checks; every figure as in release
  1.3: setup +19.4 ps at SS, hold +6.5 ps at FF, die 5,447.6 um2 within
  its goal of 5,550 um2, IR drop 0.19%, 11.55 mW; utilization 59.17%, SLVT
  7.50%; leg gates +301.0 ps of setup and +55.8 ps of hold at least
  (``runs/wce_link/switch_gates_release_1.4.txt``).
- ``wce_top``: ``SIGNOFF OPEN``, 26 checks pass; setup +60.9 ps at SS
  (estimate: register-file paths), hold +5.2 ps at FF in every mode and
  +0.8 ps at SS in ``scan_shift`` (``scan_in[0]`` into ``u_link0``), worst
  slew 300.0 ps against 320 ps, IR drop 1.13%, 177.7 mW (estimate), no
  routing or DRC violation, LVS clean; die 43,074 um2, utilization 47.81%,
  SLVT 7.96% of both levels' cells.
- Targets met: as in release 1.3, with the figures above, flat timing
  (+33.1 ps setup inside a partition, +5.2 ps hold in function, PHY receive
  hold +3.1 ps in shift, no unconstrained endpoint in function), the routed
  trees (``core_clk`` 384.0 ps with 84.6 ps of skew), the rate switch
  (499 ps against a bound of 499 ps), the word-clock runs (no refusal,
  lowest window 999), each reset alone on the RTL and the partition's
  netlist, scan shift, four-state, and the hand-off check (``core_rst_n``
  84.3 ps against its 120 ps tolerance in shift, ``db_credit`` 49.9 ps of
  60 ps in function). The README lists each with its figure.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and reason.

- ``wce_top:parasitics:*`` and ``wce_top:electrical:port_buffers``
  (``tool:``): the same 596 PHY nets without a top-level wire, and 588
  ports, each a PHY data port that meets its buffer inside a partition
  (607 in release 1.3, among them at least 19 top ports without a buffer).
  Flat timing of both levels stands in for their timing.
- ``wce_top:goals:die_area_um2`` and ``floorplan-wce_top-utilization``:
  43,074 um2 against 39,000 um2, 47.81% against 53%, for the reason given
  under release 1.0.

Not a pending row, but open as well: the top's least hold slack, +0.8 ps
in shift at SS, lies at a corner that the closing hold ECO does not judge;
the views' arcs carry no derate of the block's own paths; the closing hold
ECO routes every signal net again; the closing setup ECO judges shift hold
only through sign-off and the slew ECO judges no hold; and the partition's
crossing listing follows the name that synthesis gives the merged Gray
flop.

Release 1.3
-----------

Release 1.3 rebuilds both levels with the top's PHY budgets counted from
the partition's measured module-clock arrival, and closes a slew miss that
the rebuild found at the top with a new closing ECO. The RTL, the partition
and its constraints are those of release 1.2.

What changed
~~~~~~~~~~~~

- Top constraints, commit 26f7fa2: the PHY virtual clocks carry 278.4,
  210.2 and 173.6 ps at SS, TT and FF, the partition's mean module-clock
  arrival as measured on ``release_1.2``, in place of the 280.5, 211.6 and
  174.5 ps of ``route_8``. ``make handoff`` stops where a typed figure and
  the partition's measurement differ by more than 1 ps; on the build of
  ``release_1.2`` it stopped (280.5 against 278.4 ps).
- Top flow, commits 6133804 and d404aa0: a closing slew ECO,
  ``5_7_slew_eco``, gives every standard-cell input over 310 ps at SS on
  the extracted wires a ``BUFx12f`` halfway between its driving pin and
  itself, and routes only the changed nets.
- Records: the two ``tool:`` rows tried again on the final databases of
  ``release_1.2`` (``runs/wce_top/tool_rows_release_1.2.txt``), and a trial
  of the closing hold ECO's changed-net route
  (``runs/wce_top/hold_route_trial.txt``).

The release rebuild
~~~~~~~~~~~~~~~~~~~

Run ``release_1.3`` (``runs/release_1.3.rst``) began at 00:42 UTC from a
clean clone of commit 26f7fa2 with an empty build folder, with ``make
signoff SIGNOFF_FLAGS="--record -j 12"``. The partition's databases came
out equal, byte for byte, to those of ``release_1.2``, and it passed
sign-off at the first run. The top's first sign-off failed ``electrical``
on one pin, ``wire2000/A`` at 335.4 ps at SS against 320 ps, the far end of
a 134 um scan-enable branch that the closing hold ECO's route of every
signal net had laid after the functional ECO's slew repair. With the slew
ECO added, a ``make`` of commit d404aa0 in the same folder kept every stage
up to ``5_6_setup_eco`` by its content stamp and ran the slew ECO, the
finish, the top's sign-off and own checks, ``make handoff
HANDOFF_TOP_RUN=release_1.3 HANDOFF_LINK_RUN=release_1.3`` and ``make
handoff-check``. A build of commit d404aa0 from an empty folder was not
made. ``make bench``, ``make bench-ppm`` and ``make bench-netlist`` ran on
the same clone and passed. On the release records (commit 3a1ac55), ``make
link-signoff top-signoff`` in the release folder kept every flow stage and
signed off both levels again with their record checks passing (``wce_link``
``SIGNOFF PASS``, 28 checks; ``wce_top`` ``SIGNOFF OPEN``, 27 pass).

Results
~~~~~~~

- ``wce_link``: ``SIGNOFF PASS``, 27 checks; every figure as in release
  1.2: setup +19.4 ps at SS, hold +6.5 ps at FF, die 5,447.6 um2 within
  its goal of 5,550 um2, IR drop 0.19%, 11.55 mW; utilization 59.17%, SLVT
  7.50%.
- ``wce_top``: ``SIGNOFF OPEN``, 26 checks pass; setup +64.3 ps at SS
  (estimate: register-file paths), hold +6.9 ps at FF in function and in
  ``scan_shift``, worst slew 290.6 ps against 320 ps, IR drop 1.13%, 177.2
  mW (estimate), no routing or DRC violation, LVS clean; die 43,074 um2,
  utilization 47.51%, SLVT 8.05% of both levels' cells.
- Targets met: as in release 1.2, with the figures above, flat timing
  (+33.2 ps setup inside a partition, +6.5 ps hold, PHY receive hold
  +22.3 ps), the routed trees (``core_clk`` 357.8 ps with 57.0 ps of skew),
  the rate switch (499 ps against a bound of 499 ps), the word-clock runs
  (no refusal, lowest window 999), each reset alone on the RTL and the
  partition's netlist, scan shift, four-state, and the hand-off check
  (``core_rst_n`` 116.6 ps against its 120 ps tolerance in shift, 54.3 ps
  of 60 ps in function). The README lists each with its figure.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and reason.

- ``wce_top:parasitics:*`` and ``wce_top:electrical:port_buffers``
  (``tool:``): the same 596 PHY nets without a top-level wire, and 607
  ports (606 in release 1.2): the 588 PHY data ports, which meet their
  buffers inside the partitions, and at least 19 top ports without a buffer,
  a miss of the layout, that the row did not name. Tried again on the final databases of release 1.2 with the same result.
  Flat timing of both levels stands in for their timing.
- ``wce_top:goals:die_area_um2`` and ``floorplan-wce_top-utilization``:
  43,074 um2 against 39,000 um2, 47.51% against 53%, for the reason given
  under release 1.0.

Not a pending row, but open as well: the hand-off check passes by 3.4 ps,
because the views' arcs carry no derate of the block's own paths, the
closing hold ECO still
routes every signal net again (the changed-net route converged in a trial
outside the flow), the closing setup ECO judges shift hold only through
sign-off and the slew ECO judges no hold, and the partition's crossing
listing follows the name that synthesis gives the merged Gray flop.

Release 1.2
-----------

Release 1.2 is release 1.1 rebuilt once, with no flow stage failed or run
twice, from a clean clone of the RTL that release 1.1 was signed off with
at its end: the FIFO
read side of commit 1615bd4 in the form of commit 9db78d8, which Icarus
elaborates. No RTL, constraint or flow script changed.

What changed
~~~~~~~~~~~~

- Partition sign-off configuration, commit 8ae4823: synthesis of the
  rewritten read side keeps the merged Gray and binary bit 2 of the read
  pointer as ``read_gray[2]`` again, so the name ``read_pointer[2]``,
  listed for release 1.1, started no crossing and leaves the listing.
- Records of the rebuild, the generated hand-off files and the documents.

The release rebuild
~~~~~~~~~~~~~~~~~~~

Run ``release_1.2`` (``runs/release_1.2.rst``) began at 20:05 UTC from a
clean clone of commit befb6ff with an empty build folder: ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` (3 h 15 min), then ``make handoff
HANDOFF_TOP_RUN=release_1.2 HANDOFF_LINK_RUN=release_1.2`` and ``make
handoff-check`` (9 min). No flow stage failed or ran twice. The partition's
first sign-off failed ``crossings`` on the listed name above; after commit
8ae4823 it was signed off again on the same build, ``SIGNOFF PASS``, before
the top's sign-off, which reads it. Since the sign-off configuration is no
input of any flow stage, a ``make`` of the release commit runs the same
stages: on commit 35651e6, in the release folder, ``make link-signoff
top-signoff`` kept all 73 flow stages by their content stamps and signed
off both levels again with every figure but the bench's
simulation time unchanged (``wce_link`` ``SIGNOFF
PASS``, 28 checks with the record check; ``wce_top`` ``SIGNOFF OPEN``, 27
pass). A second build from an empty folder was not made. ``make
bench``, ``make bench-ppm`` and ``make bench-netlist`` ran on the same
clone beside the flow and passed.

Results
~~~~~~~

- ``wce_link``: ``SIGNOFF PASS``, 27 checks; setup +19.4 ps at SS, hold
  +6.5 ps at FF, die 5,447.6 um2 within its goal of 5,550 um2, IR drop
  0.19%, 11.55 mW; utilization 59.17%, SLVT 7.50%.
- ``wce_top``: ``SIGNOFF OPEN``, 26 checks pass; setup +64.6 ps at SS
  (estimate: register-file paths; the closing setup ECO had nothing to
  swap), hold +5.5 ps at FF in function and in ``scan_shift``, worst slew
  297.6 ps against 320 ps, IR drop 1.13%, 177.2 mW (estimate), no routing
  or DRC violation, LVS clean; die 43,074 um2, utilization 47.52%, SLVT
  8.05% of both levels' cells.
- Targets met: throughput (999 flits per 1,000 cycles), testbench, mutant
  and coverage bars at both levels, the partition's sign-off, die,
  utilization and IR share, every timing, slew, clock and IR limit of the
  top in every mode and corner, flat timing (+33.2 ps setup inside a
  partition, +5.5 ps hold) and the routed trees (``core_clk`` 363.5 ps with
  59.8 ps of skew), channels, SLVT share, the rate switch (499 ps against a
  bound of 499 ps, 5,258 flits, none lost), the word-clock runs (no
  refusal, lowest window 999), each reset alone on the RTL and the
  partition's netlist, scan shift (20 chains at the top, 4 in the
  partition), four-state, and the hand-off check (``core_rst_n`` 117.5 ps
  against its 120 ps tolerance in shift, 54.1 ps of 60 ps in function).
  The README lists each with its figure.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and reason.

- ``wce_top:parasitics:*`` and ``wce_top:electrical:port_buffers``
  (``tool:``): the same 596 PHY nets without a top-level wire, and 606
  ports (604 in release 1.1): the 588 PHY data ports, which meet their
  buffers inside the partitions, and at least 18 top ports without a buffer,
  a miss of the layout, that the row did not name.
  Flat timing of both levels stands in for their timing.
- ``wce_top:goals:die_area_um2`` and ``floorplan-wce_top-utilization``:
  43,074 um2 against 39,000 um2, 47.52% against 53%, for the reason given
  under release 1.0.

The hand-off check's row of release 1.1 is gone, because the check passes
on this rebuild, by 2.5 ps. The views' arcs carry no derate of the block's
own paths, which is most of that difference (``doc/integration.rst``,
Hand-off views), so the check can fail again on another build. Not a
pending row, but open as well: the closing hold ECO still routes every
signal net again, the closing setup ECO judges shift hold only through
sign-off, and the top's constraints type the partition's module-clock
arrival of ``route_8`` (280.5 ps at SS, 278.4 ps measured).

Release 1.1
-----------

Release 1.1 changes the FIFO read side of ``wce_link`` and the merge
control of ``wce_top`` for the failing word-clock run of release 1.0, and
rebuilds both levels. Everything else is as in release 1.0.

What changed
~~~~~~~~~~~~

- RTL, commit 1615bd4: on a read the partition's head registers load the
  entry behind the head, and the merge control skips a read FIFO for two
  cycles instead of three, so each FIFO can be read every third core cycle
  (plan, FIFO read rate). No pin changes. Commit 9db78d8 selects the entry
  behind the head from an array of the four sequence numbers, the same
  logic in a form that Icarus elaborates.
- Testbench: ``+ppm0=`` to ``+ppm3=`` move the word clocks' offsets, and
  ``make bench-ppm`` adds a run with module 0 at +100 ppm.
- Interface: the four modules together may deliver at most one flit per
  core cycle (Latency and throughput). Review findings R1 to R4.
- Partition sign-off configuration: Gray bit 2 of the read pointer is
  listed under the binary pointer's name, which synthesis keeps for the
  merged flop (commit e07dcbc).
- Top flow: a closing setup ECO, ``5_6_setup_eco`` (commit 8e2c221), gives
  every logic cell on a path under 10 ps at SS its SLVT twin, whose layout
  has the same outline and pins, so no wire changes.

The release rebuild
~~~~~~~~~~~~~~~~~~~

Run ``release_1.1`` (``runs/release_1.1.rst``) began at 15:25 UTC from a
clean clone of commit 1615bd4 with an empty build folder, with ``make
signoff SIGNOFF_FLAGS="--record -j 12"``:

- The partition's first sign-off failed ``crossings``: the Gray bit 2 flop
  of the read pointer, merged with binary bit 2, kept the binary name. The
  listing was added and the partition was signed off again, ``SIGNOFF
  PASS``, while the top was built.
- The top's functional ECO read setup -11.7 ps at SS on the register files'
  read enables (+23.0 ps at global routing). The closing setup ECO was added
  while the hold ECO ran; the run's ``make`` was stopped after the tie ECO,
  and ``make top-gds``, the top's sign-off, the own checks and the hand-off
  followed in the same build folder on commit 8e2c221, every earlier stage
  kept by its content stamp.
- ``make four-state`` could not compile the new read side with Icarus. The
  line was rewritten after the run (commit 9db78d8), and both levels were signed off again on the release databases with that RTL: ``wce_link`` ``SIGNOFF PASS`` (28 checks; its equivalence and RTL checks hold the netlist to the rewritten RTL, and its record check finds every figure of the run unchanged) and ``wce_top`` ``SIGNOFF OPEN`` on the same three items (27 checks pass, the record check among them). The first of these top runs failed ``levels``, because it read the partition's sign-off of the older RTL text.

A ``make`` of the release commit synthesizes the partition again, because
that line changed, and so rebuilds both levels. That rebuild was not made.

Results
~~~~~~~

- ``wce_link``: ``SIGNOFF PASS``, 27 checks; setup +32.2 ps at SS, hold
  +8.0 ps at FF, die 5,447.6 um2 within its goal of 5,550 um2, IR drop
  0.20%, 11.54 mW; utilization 59.24%, SLVT 6.78%.
- ``wce_top``: ``SIGNOFF OPEN``, 26 checks pass; setup +63.3 ps at SS after
  the setup ECO (estimate: register-file paths), hold +5.4 ps at FF in
  function and in ``scan_shift``, worst slew 292.5 ps against 320 ps, IR
  drop 1.13%, 177.4 mW (estimate), no routing or DRC violation, LVS clean;
  die 43,074 um2, utilization 47.64%, SLVT 7.50% of both levels' cells.
- The word-clock run: seeds 13 to 16 at 0, -50, -100 and -200 ppm and seed
  16 with module 0 at +100 ppm, no refusal, lowest window 999 flits per
  1,000 cycles.
- Own checks: four-state (on the RTL of 9db78d8), the rate switch (499 ps
  against a bound of 499 ps, 5,258 flits, none lost), each reset alone on
  the RTL and the partition's netlist, scan shift (20 chains at the top, 4
  in the partition), flat timing (+63.3 ps setup, +5.4 ps hold) and the
  routed trees (``core_clk`` 375.8 ps with 80.1 ps of skew) pass. The
  hand-off check fails in ``scan_shift`` at SS (``core_rst_n`` 121.8 ps
  against its 120 ps tolerance), and the top's utilization check fails as
  before; both are listed.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and reason.

- ``wce_top:parasitics:*`` and ``wce_top:electrical:port_buffers``
  (``tool:``): the same 596 PHY nets without a top-level wire and 604
  ports as in release 1.0: the 588 PHY data ports, which meet their buffers
  inside the partitions, and at least 16 top ports without a buffer, a miss
  of the layout, that the row did not name. Flat
  timing of both levels stands in for their timing.
- ``wce_top:goals:die_area_um2`` and ``floorplan-wce_top-utilization``:
  43,074 um2 against 39,000 um2, 47.64% against 53%, for the reason given
  under release 1.0.
- ``handoff-check``: in ``scan_shift`` at SS the top's views give
  ``core_rst_n`` 121.8 ps more setup slack than sign-off, over the check's
  120 ps tolerance (107.7 ps in release 1.0).

Not a pending row, but open: the closing hold ECO still routes every
signal net again, the closing setup ECO judges shift hold only through
sign-off, and the hand-off Liberty of the top is optimistic against
sign-off at its inputs in ``scan_shift`` (``doc/integration.rst``, Open
items).

Release 1.0
-----------

Release 1.0 is the doorbell write-coalescing and ordering engine
``wce_top`` with its link partition ``wce_link``, placed four times, in
ASAP7 at 1.0 GHz, as specified in "Magnesite-WCE plan" and
"Magnesite-WCE interface".

What it contains
~~~~~~~~~~~~~~~~

- The RTL of both levels at full size (``WINDOW_SLOTS`` = 256, 14
  ``fakeregfile_128x64`` macros), frozen at commit 831a49a and unchanged
  since.
- The testbench, the Python reference model and the Murphi protocol
  models.
- The constraints of both levels for ``full_rate``, ``half_rate`` and
  ``scan_shift``.
- The flows of both levels, from synthesis to GDS, with their scan, clock
  tree, repair and ECO stages; the sign-off configurations and the pending
  list; the project's own checks.
- The hand-off scripts, and the generated hand-off constraints of both
  levels, the PHY black box and the south pin order in ``handoff/``.
- The plan, the interface, the review table, the integration note and
  these notes.

The release rebuild
~~~~~~~~~~~~~~~~~~~

Both levels were built once from a clean clone with an empty build folder,
four threads in the partition and seven at the top, with ``make signoff
SIGNOFF_FLAGS=--record``, then ``make handoff HANDOFF_TOP_RUN=release_1.0
HANDOFF_LINK_RUN=release_1.0`` and ``make handoff-check``: run
``release_1.0``, recorded in ``runs/release_1.0.rst``. It began at 09:18
UTC on commit 9cf742b and was resumed twice in the same build folder, each
time from the stage that a fix changed, every earlier stage kept by its
content stamp:

- from the top's closing hold ECO, on commit 785f8e5, which routes every
  signal net again in place of the changed nets alone (that route had not
  converged in two trials and showed the same pattern here);
- from a new closing tie ECO, on commit 2e44b0f, after the top's first
  sign-off failed one slew limit (338 ps against 320 ps on the D pin of
  ``u_coalescer.place_take_flit[0]``, driven by a tie cell 245 um away).

The partition took 51 minutes from synthesis to its views and 13 minutes
of sign-off; the top 77 minutes to its functional ECO, 64 minutes of
closing hold ECO, 15 of tie ECO, 4 to GDS and 12 of sign-off (at 12
threads), and the own checks and the hand-off followed. Stage times are in
the run record.

The release commit is the one that carries these notes. Between 2e44b0f
and it, only documents, run records, the reasons in the pending list, the
generated hand-off files and one comment of ``flow/wce_top/tie_eco.tcl``
changed, so a rebuild of the release
commit reruns the top from its tie ECO stage (its script's content
changed); stages have repeated exactly at a fixed thread count, but that
rerun was not made.

Results
~~~~~~~

- ``wce_link``: ``SIGNOFF PASS``, 27 checks; setup +39.4 ps at SS, hold
  +6.5 ps at FF, die 5,447.6 um2 within its goal of 5,550 um2, IR drop
  0.26%, 11.52 mW; utilization 58.88%. Equal to run ``route_8``.
- ``wce_top``: ``SIGNOFF OPEN``, 26 checks pass; setup +85.1 ps at SS
  (estimate: register-file paths), hold +5.4 ps at FF in function and in
  ``scan_shift``, worst slew 317.9 ps against 320 ps, IR drop 1.13%, 177.2 mW
  (estimate), no routing or DRC violation, LVS clean; die 43,074 um2,
  utilization 47.31%, SLVT 8.62% of both levels' cells.
- Targets met: throughput (999 flits per 1,000 cycles), testbench, mutant
  and coverage bars at both levels, the partition's sign-off, die, utilization
  and IR share, every timing, slew, clock and IR limit of the top in every
  mode and corner, flat timing and the routed trees (flat timing +39.1 ps setup and +5.4 ps hold; ``core_clk`` 357.5 ps with 56.6 ps of skew), channels,
  SLVT share, the rate switch (499 ps against a bound of 499 ps), each reset
  alone, scan shift (20 chains at the top, 4 in the partition) and the hand-off check (ports within 52.9 ps of sign-off in function and 107.7 ps in shift). The README
  lists each with its figure.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and reason.

- ``wce_top:parasitics:*`` and ``wce_top:electrical:port_buffers``
  (``tool:``): the 596 PHY nets have no top-level wire, because the block's
  PHY ports lie on the partitions' own pins, and the checks do not open the
  partitions; of the 604 ports that ``port_buffers`` named, the 588 PHY
  data ports meet their buffers inside them, and at least 16 were top ports
  without a buffer, a miss of the layout that the row did not name. Flat timing of
  both levels stands in for their timing. Both checks, run again on the
  release's final databases, gave the same counts
  (``runs/wce_top/tool_rows_release_1.0.txt``).
- ``wce_top:goals:die_area_um2`` and ``floorplan-wce_top-utilization``:
  43,074 um2 against 39,000 um2, 47.31% against 53%. At the outline that
  53% gives, the east-west tracks between register-file pairs fall about
  15% short of the nets that cross them; four trials left 35,981 to 2,578
  global-route overflows.
- ``bench-ppm``: with word clocks at 0, -50, -100 and -200 ppm, seed 16
  refuses 3 flits in 200,000 core cycles (lowest window 998 flits per 1,000
  cycles), because the merge reads a FIFO at most every fourth cycle. The
  RTL fix is in the plan (Testbench misses) and needs both levels rebuilt.
  Release 1.1 makes it (plan, FIFO read rate).

Not a pending row, but open: the closing hold ECO's route of the changed
nets alone did not converge on this top, so each of its routes takes every
signal net (about 30 minutes); and the hand-off Liberty of the top is
optimistic against sign-off at its inputs in ``scan_shift``
(``doc/integration.rst``, Open items).
