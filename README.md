# Bacolod-TPE

Bacolod-TPE is the range-translation prefetch engine of a SmartNIC's PCIe
endpoint. It sits beside the address translation cache of one PCIe controller,
learns sequential and strided DMA streams per PASID from the cache's misses,
requests ATS translations for whole page ranges ahead of use, and stages them in
an 8-way, 128-set buffer so that later lookups hit. It is one flat block on
ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with about 50,000 cells and 18 SRAM macros.

![Routed layout](runs/routed.png)

Routed layout, run 11 (commit a6b18a3), cells only: the sixteen tag and data
ways stand in four columns at the north edge, the completion buffer pair to
their east. Colours show the units: stream table red, staging green, tracker
cyan, issue queue yellow, lookup blue, APB dark grey, unnamed logic light grey.

## Targets and results

Figures come from run 11 (flow of commit a6b18a3, RTL frozen at 4efb5dc) and
its full sign-off run, unless the row names another run. Timing, power and IR
drop rest on the macros' typical-only views and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, func, SS | 1.25 ns, 35 ps uncertainty | setup +0.2 ps, TNS 0, extracted | run 11, sign-off |
| Hold, func and shift | met at SS and FF, 8 ps uncertainty | +11.4 ps at SS, +2.0 ps at FF | run 11, sign-off |
| Scan shift, SS | 5 ns | setup +836.6 ps | run 11, final stage |
| Electrical (slew, capacitance, fanout, port buffers) | the kit's limits | pass | run 11, sign-off |
| DRC, LVS | kit deck | 0 judged DRC markers on the 56 sampled windows; LVS clean | run 11, sign-off |
| Detailed route | no violations | 0 router violations, 0 opens, 0 shorts, 562 mm of wire | run 11 |
| Static IR drop | 2.5% per rail | VDD 1.14%, VSS 1.21% (estimate) | run 11, sign-off |
| Power at TT, workload | recorded | 81.2 mW, of which macros 65.9 mW (estimate) | run 11, sign-off |
| Conformance: padding | 0 violations | 0 | run 11, `make reports` |
| Conformance: reserved tracks | 0 violations | 0 | run 11, `make reports` |
| Conformance: clock trunks on M6/M7 | 0 violations | 19 segments in 4 of 122 trunk nets (open) | run 11, `make reports` |
| Macro clock ahead of its flops | 30 to 60 ps (plan) | inside at SS; 14 pins 19.5 to 26.3 ps at FF (open) | run 11, `make reports` |
| SLVT share | at most 35% | 12.1% of 55,254 cells | run 11, `make reports` |
| Cells | about 50,000 | 51,325 after synthesis (`STREAMS` = 32), 55,254 routed | run 11 |
| Macros | 18 | 16 fakeram7_128x64, 2 fakeregfile_32x46 | |
| Outline | 1.5:1, 56% starting utilization | die 193.968 x 131.760 um, core 189.648 x 126.360 um (1.501:1) at 55.9%; 62.1% routed | run 11 |
| Stream updates per 1000 cycles | at least 1000 | 1000 | bench workload |
| Prefetches per 1000 cycles | at least 500 | 500 | bench workload |
| Lookups per 1000 free cycles | at least 1000 | 1000 | bench workload |
| Staged hit latency | at most 6 cycles | 5 | bench workload |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | run 11, sign-off |
| Coverage | 90% of lines and branches | 100% | run 11, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`runs/signoff_run11.txt`); two own checks open, see Status | run 11 |

## Status

The RTL is frozen at commit 4efb5dc. Its outline, from the floorplan of that
netlist, is a die of 193.968 x 131.760 um and a core of 189.648 x 126.360 um
(1.501:1) at 55.9% starting utilization.

Closed: the specification and interface, the Murphi models, the reference
model and the bench, the RTL at full size, constraints for both modes, and the
flow from synthesis to GDS and the hand-off views (`make final`). On run 11's
final database the full `signoff` run passes every check that applies: setup
and hold in both modes at SS, TT and FF, electrical, routing, DRC on the
sampled windows, LVS, IR drop, power, crossings, equivalence, gate-level
simulation, bench, coverage and mutants. The record run wrote
`runs/signoff.csv`. The scan shift simulation, the four-state simulation of
the RTL and of the final netlist, and the Vt count pass.

Open, and listed in `signoff/pending` as the project's own rows:

- The clock-trunk rule. 19 wire segments of 4 trunk nets lie off M6 and M7
  (9 joins between nearby pins, 8 pin runs over 1 um, 2 short jogs). The
  conformance report fails, so exit criterion 2 is not met.
- The macro clock arrivals. Fourteen macro clock pins are 19.5 to 26.3 ps ahead
  of their flops at FF, under the plan's 30 ps. Sign-off's hold and setup
  checks pass with them.

The design is therefore not signed off: the sign-off command passes, but two
of the project's own checks fail. `make signoff` from a clean clone of
189e7ef reproduced run 11's figures and verdict (see `runs/runs.rst`). The
block is flat, so flat timing across a hierarchy does not apply to it. The kit
has no antenna rules, so the sign-off's antenna check has nothing to judge.

## Known weaknesses

These were found by reasoning, probes or tests, and are not fixed.

- Setup at SS passes by 0.2 ps and hold by 2.0 ps, which leaves no margin for
  the typical-only macro views that both rest on.
- Mutant survivors. 12 (the CTRL request synchronizer's first stage has no
  reset) and 97 (`u_regs.start` no longer waits for the transfer in flight)
  only move CTRL and snapshot transfers by a cycle within the specification's
  10-cycle bound, so no test from the specification separates them. 98 (entry
  15's kill-mask reset) changes no reachable state, since the mask is reloaded
  at every allocation, but its proof times out.
- The bench assumes a beat installs within 16 cycles of its acceptance, which the
  specification does not bound. The race of R1 (an install two cycles behind a
  hitting lookup on one way) is covered statistically, not forced. Staged
  contents near an invalidation are checked by the hit rule only, not exactly.
- A range checked in the same cycle as an overlapping tracker entry is
  released is dropped, and the issue queue reports full one range early.
- `inval_cpl_valid` depends on the lookup unit's held-response flop through
  logic that crosses the block.
- A core reset within about two `pclk` cycles of a snapshot capture can let
  the APB side sample changing bits. Sign-off does not judge reset crossings.
- The DRC deck runs on 56 of the die's 280 windows. 24,443 markers (run 11) in rules
  that stock blocks break too are not judged.
- In the ECO stage, a second repair session on the repaired database made the
  detailed router start over (2.8 million markers in run 10). The stage now
  runs only the sessions whose mode still misses.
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

It runs `signoff` on the bench and mutants, builds the flow through placement,
checks the placed design against its floorplan and scan targets, runs the early
sign-off on the placed database and checks that the floorplan check fails on
broken copies. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, rerun only when its inputs' content changed |
| `make global-route` | global routing alone, to judge congestion and timing |
| `make views` | the hand-off views in `build/final/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both SDC files |
| `make signoff` | the flow to GDS, the full `signoff` run and every own check (about 90 minutes on 8 threads) |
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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run list, run records and pictures |
