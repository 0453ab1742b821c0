# Bacolod-TPE

Bacolod-TPE is the range-translation prefetch engine of a SmartNIC's PCIe
endpoint. It sits beside the address translation cache of one PCIe controller,
learns sequential and strided DMA streams per PASID from the cache's misses,
requests ATS translations for whole page ranges ahead of use, and stages them in
an 8-way, 128-set buffer so that later lookups hit. It is one flat block on
ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with about 50,000 cells and 18 SRAM macros.

![Routed layout](runs/routed.png)

Routed layout, run 14 (release 1.0, commit c040102), cells only: the sixteen tag and data
ways stand in four columns at the north edge, the completion buffer pair to
their east. Colours show the units: stream table red, staging green, tracker
cyan, issue queue yellow, lookup blue, APB dark grey, unnamed logic light grey.

## Release 1.0

Release 1.0 is commit c040102. Run 14 is one `make signoff` of that commit on a
clean checkout with an empty build folder, followed by `signoff run
signoff/tpe.toml --release`, which gave SIGNOFF PASS with the release bars met
and nothing pending. `make signoff` itself ended with status 0: sign-off
passed 29 checks, the locked limits compared included, and every own check and
view check passed. Run 14 rebuilt every stage to the same databases as runs 12
and 13, the same flow on the same netlist, so its timing, route and power
figures are theirs. All four exit criteria hold on that build: 1 (sign-off at
SS and FF with the rules applied), 2 (conformance at zero on all three rules),
3 (sustained throughput, staged hit within 6 cycles) and 4 (the GDS, netlist,
LEF, Liberty models with their early models, SPEF, constraints and rules
script are handed over and read back clean).

An earlier release candidate, commit 136bcc1 (run 13), passed sign-off but
left the timing models without an early clock-to-output arc; its checkout
stood outside the project folder, so its sign-off run compared no locked
limits.

## Reset-domain ECO, release 1.1 in progress

Release 1.1 is release 1.0 with a functional ECO of two fixes: the
reset-domain crossings between the core reset `rst_n` and the APB reset
`presetn`, and a snapshot that holds the eight counters and STATUS[6:1] of
one `clk` edge. It is not yet released. The fixes are patches in
`eco/reset_crossing/` (`rtl.patch` and `rtl_snapshot.patch` for the RTL,
`bench.patch` and `bench_snapshot.patch` for the bench and the reference
model), applied by `make eco` to a copy under `build/reset_crossing/src`. The
ECO is a script on release 1.0's final database (plan, Reset-domain crossings
and Scan; Interface specification, Resets that cross a transfer and
Registers; design review rows C1 to C7 and D1). `rtl/`, `tb/` and the flow's
stage scripts stay as released in 1.0, and run 21 rebuilt release 1.0's
synthesized netlist and its placed, clock-tree, routed and final databases
byte for byte (run list, run 21).

![ECO layout](runs/eco.png)

The ECO's final database, run 26 (commit a7b90e1), cells only, in the colours
of the picture above.

Run 26 is `make eco THREADS=8` of commit a7b90e1 with release 1.0's stages up
to date, then `signoff run signoff/tpe_eco.toml -j 10 --record` with the
goals of commit bed1969, and the own checks (run list, runs 25 and 26). The
ECO's configuration gave SIGNOFF PASS: 29 checks passed, with slack in both
modes at SS, TT and FF, electrical, routing (0 violations), DRC, LVS, frozen,
equiv, rtl (with the renamed registers), crossings, gatesim, bench (the
snapshot case included), coverage, mutants (survivors 20, 97 and 98, as in
release 1.0), power, IR drop and the goals among them
(runs/signoff_run26_eco.txt). `signoff/pending` is empty.

| Figure | Release 1.0 (run 14) | ECO (run 26, sign-off) |
|---|---|---|
| Setup at SS, func | +1.95 ps | +3.02 ps |
| Hold at FF, func and shift | +2.09 ps | +3.21 ps |
| Hold at SS | +11.1 ps | +13.0 ps |
| Scan shift setup at SS | +868.3 ps | +872.5 ps |
| Cells added, removed, resized, moved | | 102 (30 synchronizer flops, 64 patch gates, 4 slew and 4 hold buffers), 57 (5 event registers, 52 cells without load), 3, 0; 2 registers renamed |
| Nets rerouted (sign-off's count) | | 268, against the target of at most 276 |
| Router violations, DRC markers judged | 0, 0 | 0, 0 |
| Worst transition at SS | within 320 ps | 313.6 ps (electrical passes) |
| IR drop, VDD and VSS | 1.14%, 1.21% | 1.14%, 1.21% |
| Power at TT, workload | 80.7 mW | 80.7 mW |
| Placed cells, wire | 54,766, 532 mm | 54,811, 532 mm |

Timing and power rest on the typical-only macro views and are estimates.

The ECO's cells, from its report: the edit added 30 synchronizer flops and 64
patch gates, removed the 5 event registers that the snapshot patch drops
(taken out of their scan chains, two of them through their chains' hold
buffers) and 52 cells left without load, and swapped the masters of the
handshake synchronizer's 2 stages. It gave `u_regs.event_q[3]_reg` and
`u_regs.event_q[5]_reg`, which hold the next states of staging's
`compare_valid` and `data_valid`, those registers' names. Each new cell
stands on the nearest free site, at most 6.5 um from the centre of its
neighbours, where its metal and cut shapes touch no wire that the ECO keeps.
The repair added 4 slew buffers and 4 hold buffers and changed the Vt of 1
cell. No start cell moved, and no clock trunk was routed again.

The ECO's targets in `signoff/tpe_eco.toml` come from the patches'
cell-level difference. The net target is 276: 250 for the reset-domain
patch, from the nets of its added cells and changed pins, and 26 for what the
snapshot patch adds. Sign-off counts 268 rerouted nets. By the DEF files
that it wrote, 270 nets' routing differs from release 1.0: 102 new, 57 gone,
96 of release 1.0 whose pins changed and 15 whose pins did not, 8 of these
routed again by the route rounds beside a new wire (run list, run 26).

The project's reset-domain check (`make rdc`), which the sign-off command
does not replace, fails on release 1.0's synthesized netlist with three
crossings, as it must: the core's copy of CTRL (`u_regs.cfg_q`) from
`presetn`, and the snapshot's counters and status from `rst_n`. It passes on
the ECO's synthesized netlist with one crossing left and allowed with its
reason (`cfg_q` reading `send_ctrl`), run 26 for both netlists. Its fault
script plants a crossing and sees it fail (`make faults`, after run 26).

Own checks on run 26's database, all passed: the conformance report (0 on
all three rules), the Vt mix (12.4% SLVT of 54,811 cells), the clock report,
the four-state simulation of the patched RTL and of the final netlist, the
scan shift simulation through all eight chains in the ECO's chain order, and
the reset-domain check. The view checks (`make check-views`) passed:
the GDS and netlist against what sign-off judged, the abstract's pins and
open reserved tracks, both SDC files, the early models, and the timing
models against the block's own timing, within 10 ps at every port (largest
optimism 8.3 ps, input hold at SS, `inval_req_valid`; an estimate). The
fault scripts (10 of 10) and both Murphi models passed in the same session;
the fault scripts plant their faults in copies of release 1.0's database,
netlists and hand-off views.

Not yet run: a clean-checkout `make signoff` of the release commit and
`signoff run --release` on either configuration.

## Targets and results

Figures come from run 14 (release 1.0, commit c040102) and its full sign-off
run, unless the row names another run. Timing, power and IR drop rest on the
macros' typical-only views and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, func, SS | 1.25 ns, 35 ps uncertainty | setup +1.95 ps, TNS 0, extracted | run 14, sign-off |
| Hold, func and shift | met at SS and FF, 8 ps uncertainty | +11.1 ps at SS, +2.1 ps at FF | run 14, sign-off |
| Scan shift, SS | 5 ns | setup +868.3 ps | run 14, sign-off |
| Electrical (slew, capacitance, fanout, port buffers) | the kit's limits | pass | run 14, sign-off |
| DRC, LVS | kit deck | 0 judged DRC markers on the 56 sampled windows; LVS clean | run 14, sign-off |
| Detailed route | no violations | 0 router violations, 0 opens, 0 shorts, 532 mm of wire | run 14 |
| Static IR drop | 2.5% per rail | VDD 1.14%, VSS 1.21% (estimate) | run 14, sign-off |
| Power at TT, workload | recorded | 80.7 mW, of which macros 65.9 mW (estimate) | run 14, sign-off |
| Conformance: padding | 0 violations | 0 | run 14, `make reports` |
| Conformance: reserved tracks | 0 violations | 0 | run 14, `make reports` |
| Conformance: clock trunks on M6/M7 | 0 violations | 0 segments in 122 trunk nets, longest pin stub 0.85 um | run 14, `make reports` |
| Macro clock arrivals | each pin inside its own window (plan, Clock structure) | 40 of 40 pin rows inside, least room 0.9 ps (data way 0 at FF) | run 14, `make reports` |
| SLVT share | at most 35% | 12.4% of 54,766 cells | run 14, `make reports` |
| Cells | about 50,000 | 51,317 after synthesis (`STREAMS` = 32), 54,766 routed | run 14 |
| Macros | 18 | 16 fakeram7_128x64, 2 fakeregfile_32x46 | |
| Outline | fixed at RTL freeze, die area 25,550 to 25,565 um2 | die 193.968 x 131.760 um (25,557 um2), core 189.648 x 126.360 um (1.501:1) at 55.9%; 61.7% routed | run 14 |
| Stream updates per 1000 cycles | at least 1000 | 1000 | run 14, bench workload |
| Prefetches per 1000 cycles | at least 500 | 500 | run 14, bench workload |
| Lookups per 1000 free cycles | at least 1000 | 1000 | run 14, bench workload |
| Staged hit latency | at most 6 cycles | 5 | run 14, bench workload |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run 14, sign-off |
| Coverage | 90% of lines and branches | 100% (800 lines, 265 branches) | run 14, sign-off |
| Timing models against the block | within the model check's 10 ps | largest optimism 8.5 ps (input hold, SS); outputs' earliest arrival within 6.6 ps (estimate) | run 14, `make check-views` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars met, nothing pending | run 14 |

## Status

Closed: the specification and interface, the Murphi models, the reference
model and the bench, the RTL at full size, constraints for both modes, the flow
from synthesis to GDS, and the hand-off views (`make views`). On run 14's final
database the full `signoff` run passes every check that applies: the locked
limits, setup and hold in both modes at SS, TT and FF, electrical, routing, DRC
on the sampled windows, LVS, IR drop, power, crossings, equivalence, gate-level
simulation, bench, coverage, mutants and the record of `runs/signoff.csv`. The
conformance report is at zero on all three rules, and the clock report, the Vt
count, the scan shift simulation through all eight chains, the four-state
simulation of the RTL and of the final netlist, the nine fault scripts, both
Murphi models and the view checks pass, the timing models' comparison with the
block's own timing included. No row of `signoff/pending` concerns release 1.0's
configuration. The block is signed off.

Open: release 1.1, the reset-domain ECO with the snapshot fix (see above).
Its latest sign-off (run 26, commit a7b90e1) gives SIGNOFF PASS on the ECO's
configuration, with nothing pending, and every own check and the view checks
pass on its database. Release 1.1 is not cut: a clean-checkout `make
signoff` and the release runs have not run on the ECO. The README's other
figures come from run 14 (commit c040102).
The weaknesses below are known and not fixed.

The block is flat, so flat timing across a hierarchy does not apply to it. The
kit has no antenna rules, so the sign-off's antenna check has nothing to judge.

## Known weaknesses

These were found by reasoning, probes or tests, and are not fixed.

- Setup at SS passes by 1.95 ps and hold at FF by 2.1 ps, which leaves little
  margin for the typical-only macro views that both rest on. The worst setup
  path runs from the stride threshold register through 17 levels of the stream
  table's stride compare into `pass_stride`; the worst hold paths end on scan
  inputs in functional mode.
- The macro clock windows were derived from run 11's routed slacks, so the
  clock report passes run 11 by construction and judges later trees against
  them. It fails a pin that sits inside its window while a slack of its macro
  falls under 5 ps. Data way 0 has 0.9 ps of room at FF in run 14.
- Mutant survivors. 12 (the CTRL request synchronizer's first stage has no
  reset) and 97 (`u_regs.start` no longer waits for the transfer in flight)
  only move CTRL and snapshot transfers by a cycle within the specification's
  10-cycle bound, so no test from the specification separates them. 98 (entry
  15's kill-mask reset) changes no reachable state, since the mask is reloaded
  at every allocation, but its proof times out. 20 (the reset value of
  `snapshot_wanted`) is equivalent: the flag is read only together with
  `capture_pending`, which is set only in the cycle after a capture has loaded
  the flag.
- `clk` must run while `presetn` is asserted, since the core half of the APB
  handshake resets on `clk`. In release 1.0 the assertion of `presetn`
  reaches the enable of the core's CTRL copy without a synchronizer, and the
  counter clear samples the core reset in one flop (design review C1 to C3).
  The ECO fixes both, and is not yet released.
- The reset-domain check recognizes a synchronizer by the `tpe_sync` stage
  names and structure, and it does not look inside macros. The crossing that
  it allows in the ECO rests on the order of the two resets' edges (clock
  ratio and the synchronized APB reset), which no zero-delay simulation can
  fail. The bench run `reset_crossing` checks the specification's edges and
  whole values but passes on release 1.0 too, since a mixture needs
  metastability or reset skew.
- The bench's snapshot case (`+test=reset_crossing+snapshot_edge`) requires
  that one edge exists at which all eight counters, SWEEP_ACTIVE and
  TRACKER_USED equal the model's. It would pass if all ten came one edge
  later together; only the copy_reset case ties the copy to its edge. Only the
  values that change pin the edge: SWEEP_ACTIVE is checked at the sweep's ends
  by four aimed copies only, and a slip of TRACKER_USED shows only where the
  count changes. It runs with `STREAMS` = 32 and one seed.
- The ECO's new event and status synchronizers are unscanned flops between
  scanned logic, and a full rebuild from the patched RTL would need the flow's
  synchronizer pattern to cover their names (design review C5).
- The ECO's database script repeats procedures of the released stage scripts,
  which stay unchanged so that release 1.0 rebuilds byte for byte; its guide
  set-aside repeats the route stage's.
- The ECO's held route clears the preferred pin access points of every held
  net's pins (the router's write-back crashed on them otherwise), so the ECO's
  database keeps access points only for the rerouted nets. A later route on it
  computes pin access again. Its count of the router's changes compares a
  checksum of each wire's codes, which also moves when a pin joins or leaves a
  routed net or a cell's Vt is swapped, without any wire moving.
- The ECO's held route does not report the end-of-line and corner rules
  between a held wire and a new one; only the router's check after each
  round finds them. The first round keeps a held net behind a keep-out of
  0.1 um where its markers lie on M3 or above, and a clock trunk always; a
  marker at pins, on M1 and M2, still has both nets routed again (8 nets of
  release 1.0 in run 26).
- The ECO sets a new cell on the nearest free site within 10 um of the
  centre of its neighbours, not at that centre. In run 26 the worst
  transition at SS came to 313.6 ps at a patch gate's input (limit 320 ps),
  against 303.6 ps in run 24; its cause was not looked into.
- Staged contents near an invalidation are checked by the hit rule only, not
  exactly. Beats whose tag-write cycle no lookup probes are checked only
  indirectly.
- `inval_cpl_valid` depends on the lookup unit's held-response flop through
  logic that crosses the block.
- The DRC deck runs on 56 of the die's 280 windows. 25,012 markers (run 14) in
  rules that stock blocks break too are not judged.
- The timing models are only as early as the block within the model check's
  tolerance: an output's earliest change comes up to 6.6 ps earlier than the
  early models say at SS, and an input may arrive up to 8.5 ps earlier than
  the models' hold arcs accept (`inval_req_valid`), run 14. The output figure
  is nearly the same at every output; on the one path read, it came from the
  wire and transition behind the `pclk` pin, which a Liberty pin holds as one
  capacitance. The input hold arcs come from write_timing_model's own min
  analysis on annotated delays, which lose the least delay of state-dependent
  cell arcs; how much of the 8.5 ps that accounts for was not measured. The
  models were compared in func mode only.
- The hand-off shift SDC leaves the flops behind clock gates untimed in
  OpenSTA (12,507 unconstrained endpoints, run 12) unless the gates' 1,001
  test-enable pins are held at 0, as the flow's own shift timing does
  (integration notes, Known limitations).
- The four-state simulation uses the behavioural macro models, in which an
  unknown chip or write enable skips the access instead of making the read
  data or the memory unknown.
- The global placer pads every cell by one site, since it takes one padding for
  all cells. Detailed placement pads only the cells the rule names.
- The Murphi models show that draining is possible from every state, not that
  it happens under a fair environment, and they leave out the features listed
  in the plan.

## Use

The test command, which `.ci/run` calls, is:

    make test

It runs `signoff` on the bench and mutants, and on the ECO's patched design and
bench, synthesizes the ECO's sources and runs the reset-domain check on both
netlists, builds the flow through placement,
checks the placed design against its floorplan and scan targets, runs the early
sign-off on the placed database and checks that the floorplan check fails on
broken copies. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `timing-eco`, `final` | one stage each of release 1.0's flow, rerun only when its inputs' content changed |
| `make eco` | the reset-domain ECO after `make final`: applies the patches in `eco/reset_crossing` to a copy of the sources in `build/reset_crossing/src`, synthesizes it with the released script, edits release 1.0's final database by script and runs the final stage on the result, each step rerun only when its inputs' content changed |
| `make rdc` | the reset-domain crossing check on release 1.0's netlist, which must fail with its crossings listed, and on the ECO's, which must pass |
| `make global-route` | global routing alone, to judge congestion and timing |
| `make views` | the hand-off folder `build/views`, from the ECO's database: GDS (written without timestamps), netlist, LEF, Liberty models at SS, TT and FF with their early models for min paths, SPEF, both SDC files, the rules script and the integration notes, with a `MANIFEST` of the release, sizes, checksums and the commit |
| `make check-views` | reads the views back: GDS and netlist against what sign-off judged, the abstract's pins and open reserved tracks, the SDC against netlist and SPEF, the early models against the models, and the Liberty models against the block's own timing |
| `make signoff` | release 1.0's flow to GDS and the ECO, the full `signoff` run on both configurations (`signoff/tpe.toml` and `signoff/tpe_eco.toml`), the reset-domain check on both netlists, and every own check and the view checks on the ECO's database |
| `make reports`, `xcheck`, `scan-sim`, `faults` | own checks: rules conformance, Vt mix, clock report, four-state simulation of the RTL and the final netlist, scan shift, and their fault scripts |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make early` | early sign-off on the placed database |
| `make model` | Murphi models of the invalidation protocol (outside CI) |

Set `THREADS` to pin the thread count (default 8); runs repeat exactly at a
fixed count. `build/` holds every result, the own checks' scratch files in
`build/checks` included, and can be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`, and so
`make signoff`, needs the Debian package `rumur`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, macro models, Murphi models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the manufacturability rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, their shared settings, and the locked limits |
| `eco/reset_crossing/` | the reset-domain ECO: RTL and bench patches, the netlist difference and the database script |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run list, run records and pictures |
