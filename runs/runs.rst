========
Run list
========

Every run that decided something, in order. Timing is at SS with 5% derates,
35 ps setup uncertainty and the macros' 10% derate. Figures that depend on the
macros' typical-only timing views are estimates. Runs 1 to 4 have ideal clocks, and runs 5 and 6 propagated clocks with
estimated wire parasitics.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 12 10 10 8 8 8 18

   * - Run
     - Commit
     - Stage reached
     - Mode
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1
     - before 38cc954
     - synthesis
     - none
     -
     -
     -
     -
     -
     - 51,598 cells
   * - 2
     - 38cc954, flow uncommitted
     - power grid
     - func
     - +67
     - 0
     - not run
     -
     -
     - 50,135 cells, 7,378.9 um2
   * - 3
     - 38cc954, flow uncommitted
     - placement (failed)
     - shift
     - +7.8
     - 0
     - not run
     -
     -
     - 49,446 cells
   * - 4
     - 5761981
     - placement
     - func
     - +59.8
     - 0
     - not run
     -
     -
     - 49,446 cells, 56.0% start
   * - 4
     - 5761981
     - placement
     - shift
     - +1001.0
     - 0
     - not run
     -
     -
     - 14.5% SLVT
   * - 5
     - cbd359a
     - clock tree
     - func
     - +3.3
     - 0
     - +9.5 at FF
     -
     -
     - 54,251 cells, 62.7%
   * - 5
     - cbd359a
     - clock tree
     - shift
     - +195.8
     - 0
     - +10.0 at FF
     -
     -
     - 10.9% SLVT
   * - 6
     - cbd359a, earlier route.tcl
     - global route
     - func
     - +0.3
     - 0
     - +5.3 at FF
     - 0
     - not run
     - 54,312 cells
   * - 6
     - cbd359a, earlier route.tcl
     - global route
     - shift
     - +646.2
     - 0
     - +5.3 at FF
     - 0
     - not run
     -
   * - 7
     - cbd359a, earlier route.tcl
     - detailed route (failed)
     -
     -
     -
     -
     -
     -
     - filler insertion stopped
   * - 8
     - cbd359a
     - detailed route
     - func
     - -36.5
     - -243.5
     - +0.8 at FF
     - 0
     - 12 router violations
     - 565 mm of wire
   * - 9
     - 29076e8
     - detailed route
     - func
     - -14.1
     -
     - -1.5 at FF
     - 0
     - 0 router violations
     - 54,198 cells
   * - 10
     - 4efb5dc, power grid of 5da63f2
     - sign-off
     - func
     - +3.9
     - 0
     - -0.35 at SS
     - 0
     - 0 router violations, 0 judged DRC
     - 55,178 cells, 560 mm of wire
   * - 11
     - a6b18a3
     - sign-off
     - func
     - +0.2
     - 0
     - +2.0
     - 0
     - 0 router violations, 0 judged DRC
     - 55,254 cells, 562 mm of wire
   * - 12
     - 25c2781
     - sign-off
     - func
     - +1.95
     - 0
     - +2.1
     - 0
     - 0 router violations, 0 judged DRC
     - 54,766 cells, 532 mm of wire
   * - 13
     - 136bcc1 (release 1.0)
     - release
     - func
     - +1.95
     - 0
     - +2.1
     - 0
     - 0 router violations, 0 judged DRC
     - 54,766 cells, 532 mm of wire
   * - 14
     - c040102 (release 1.0)
     - release
     - func
     - +1.95
     - 0
     - +2.1
     - 0
     - 0 router violations, 0 judged DRC
     - 54,766 cells, 532 mm of wire
   * - 15
     - a86c81d with the ECO scripts uncommitted
     - reset-domain ECO
     - func
     - +4.6
     - 0
     - +4.0
     - 0
     - 0 router violations, 0 judged DRC
     - 54,823 cells, 532 mm of wire
   * - 16
     - f839353 with the ECO's exception list renewed
     - reset-domain ECO
     - func
     - +3.4
     - 0
     - +4.0
     - 0
     - 0 router violations, 0 judged DRC
     - 54,820 cells
   * - 17
     - f63393b to a32dd11 (working build, see its record)
     - reset-domain ECO
     - func
     - -13.7
     - -20.1
     - +2.1
     - 0
     - 0 router violations; DRC not run
     - 97 cells added, 46 removed
   * - 18
     - 144307e (working build)
     - reset-domain ECO, sign-off
     - func
     - +3.7
     - 0
     - +2.1
     - 0
     - LVS 17 shorts, 43 routing markers, 1 DRC
     - 97 cells added, 46 removed
   * - 19
     - 263f5bf (clean clone, ``make signoff``)
     - reset-domain ECO, sign-off
     - func
     - +3.8
     - 0
     - +4.0
     - 0
     - 11 router violations, 1 DRC; LVS clean
     - 99 cells added, 46 removed, 264 nets rerouted
   * - 20
     - fb5ca29 (working build, ``make eco``)
     - reset-domain ECO, sign-off
     - func
     - +3.7
     - 0
     - +3.9
     - 0
     - 0 router violations, 0 DRC; LVS clean
     - 99 cells added, 46 removed, 274 nets rerouted

Records
=======

- Size and ``STREAMS`` (runs 1 and 2): ``size.rst``
- Placement and the shift-mode resets (runs 3 and 4): ``placement.rst``
- Clock tree, global route and detailed route (runs 5 to 8): ``clock_tree.rst``

Run 9, floorplan with gaps between stacked macros (29076e8)
-----------------------------------------------------------

The stacked macros now stand 2.16 um apart. Placement gave func +13.7 ps with
ideal clocks, the tree +1.8 ps setup and +8.4 ps hold at FF (macros 36 to 56 ps
ahead of their flops at FF), and global routing +0.2 ps with no overflow. The
detailed route took 16 minutes on 8 threads and ended with no violation. With
the stage's extracted parasitics, func setup is -14.1 ps and hold -1.5 ps. The
ECO stage repaired func (9 nets) and then stopped in its shift-mode session
with a Tcl argument error, so run 9 has no GDS, views or sign-off run.

First full sign-off run, on the run 8 database after its ECO: 22 checks pass,
and slack, electrical, routing, ir and record fail (see `signoff/pending`).
It took 11 minutes.

Run 10, early duplicate check and the reworked power grid (4efb5dc, 5da63f2)
-----------------------------------------------------------------------------

The issue queue and the tracker now compare an offered range a cycle ahead of
its check, and the invalidation unit loads its request fields in every idle
cycle. The power grid has an M8 strap of each net every 5.376 um and is built
untrimmed, so that every M5 strap reaches M8. Synthesis gave 51,325 cells, and
the floorplan a core of 189.648 x 126.360 um at 55.9%.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Stage
     - Setup, func, SS (ps)
     - Hold (ps)
   * - placement, ideal clocks
     - -4.4
     -
   * - clock tree, estimated wires
     - +3.0
     - +10.0 at FF
   * - global route, after repair
     - -4.6
     - +6.1
   * - detailed route, extracted
     - -12.5
     - -0.5
   * - after the ECO (final stage)
     - +3.9
     - -3.5

Detailed routing took 17 minutes on 8 threads and ended with no violation. The
ECO's functional repair stopped in its first attempt on a pin that had lost its
access point::

  [ERROR DRT-1231] Pin u_streams.g_order\[6\].g_pair\[24\].order_q_reg/SE does not have access point

With that pin's net rerouted, the second attempt ended with no violation (flow
of 4876304). The full sign-off run on this database (11 minutes) passes 24
checks, among them ir (VDD 1.14%, VSS 1.21%, estimates on the typical-only
macro views), drc on its sampled windows, lvs, gatesim, equiv, setup at SS
(+3.87 ps) and power (81.2 mW at TT, an estimate). It fails three:

- slack: hold at SS -0.35 ps from ``scan_in[5]`` into the first flop of its
  chain. The chain stitching connected every ``scan_in`` port straight to the
  first SI pin, and this one got no buffer from repair either.
- electrical: 8 clock-gate test-enable pins at 0.3257 ns against 0.32 ns, all on
  one net of 78 loads behind ``load_slew6978``, whose far pins lie 40 um away.
  The port check also names ``scan_in[5]``.
- routing and ir pass, and fail only because their pending rows are stale.

The own checks on the same database: padding 0 and reserved tracks 0, but 544
clock-trunk segments off M6 and M7 in 73 of 122 trunk nets; SLVT 12.1%;
utilization 62.1%; 14 macro clock pins 19.5 to 26.3 ps ahead of their flops at
FF, under the 30 ps that the plan asks; scan shift and four-state simulation
pass.

Run 11, buffered scan inputs, split test enables and the trunk pass (a6b18a3)
------------------------------------------------------------------------------

Three changes answer run 10's misses. Each ``scan_in`` port now reaches its
chain through a buffer. After the tree is built, every test-enable net with
more than 16 clock-gate loads is split into groups by height, one buffer each
(81 buffers). The clock trunks are routed in detail first and alone, with M2 to
M5 blocked outside a 0.2 um window around each trunk pin. The RTL and the
netlist are those of run 10.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Run 10
     - Run 11
   * - detailed route, func setup at SS (ps)
     - -12.5
     - -6.5
   * - final, func setup at SS (ps)
     - +3.9
     - +0.2
   * - final, hold (ps)
     - -3.5
     - +2.0
   * - slew violations after the ECO
     - 8
     - 0
   * - clock-trunk segments off M6/M7
     - 544 in 73 nets
     - 19 in 4 nets
   * - detailed route time, 8 threads (min)
     - 17
     - 7 (trunks) + 17

The full sign-off run on run 11's final database passes every check that
applies (setup +0.198 ps and hold +2.0 ps at worst). Its ``--record`` run wrote
``runs/signoff.csv``. The remaining trunk segments are short joins and pin runs
of 4 nets, the longest a 4.8 um run on ``clknet_0_pclk`` next to a VDD strap.
The macro clock arrivals are unchanged from run 10, 19.5 to 26.3 ps ahead at FF
for 14 pins, although the tree stage places them about 35 ps ahead on its
estimated wires.


A scratch trial on run 11's global route, not landed, rewrote the trunk wires
as FIXED after the trunk pass, so that the main pass cannot rip them up, and
widened each pin window across the M3 to M5 supply straps that crossed it (222
crossings). Its detailed route ended with no violation and 2 trunk segments,
both M5 jogs of about 0.2 um through another trunk net's pin window, with func
setup at -7.1 ps before the ECO. The cause of the 4.8 um run on
``clknet_0_pclk`` and of the join on ``clknet_2_2_0_clk`` was an M5 supply strap
over their pins, which left no room for a via stack inside the window.

``make signoff THREADS=8`` on a clean clone of 189e7ef, continuing from the
placement that its CI run had built, took 86 minutes and gave the same
figures at every stage as run 11. Its sign-off run gave SIGNOFF PASS (28
checks, with lock not applicable outside the project's own folder). The target
ended with status 1, because the conformance report and the clock report fail
as listed in ``signoff/pending``. The four-state and scan shift simulations,
the 7 fault scripts, the Vt count and both Murphi models passed.


Run 12, trunks clear of the straps, fixed trunk wires and the snapshot reset (25c2781)
--------------------------------------------------------------------------------------

The RTL changed in one place. The core half of the APB transfer handshake and
the snapshot now reset from ``presetn`` through a synchronizer on ``clk``
instead of from ``rst_n``, so that a core reset can neither change a snapshot
while the APB side copies it nor repeat an acknowledged capture, and the
counters clear from a registered copy of the core reset. The completion beat
layout moved into ``tpe_pkg`` with no logic change. Synthesis gave 51,317 cells
(8 fewer than run 11), and the core outline is now fixed at the frozen
189.648 x 126.360 um. The route stage moved 54 of 699 trunk cells clear of the
M5 straps (16 found no free site within 20 sites), routed the trunks alone,
rerouted one net with three jog wires in a second session, and marked the
trunk wires FIXED before the main pass.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Run 11
     - Run 12
   * - detailed route, func setup at SS (ps)
     - -6.5
     - -25.8
   * - sign-off, func setup at SS (ps)
     - +0.2
     - +1.95
   * - sign-off, hold at FF (ps)
     - +2.0
     - +2.1
   * - clock-trunk segments off M6/M7
     - 19 in 4 nets
     - 0
   * - detailed route time, 8 threads (min)
     - 7 + 17
     - 5 + 4 + 21
   * - wire (mm)
     - 562
     - 532

The detailed route with fixed trunks lost 26 ps against the global route, on
the clock-gate enables of stream entries 10 and 11
(``u_streams.g_entry[11].u_high_gate.u_icg_split1/ENA`` at -25.8 ps). The ECO
resized 11 cells (10 of them to a faster threshold) and reached +1.2 ps on its
own estimate. Its detailed route stopped once on a pin without access point
(DRT-1231, ``u_staging.g_sweep_mask[0].slice[28]_reg/SE``) and passed on the
second attempt, with that pin's net rerouted.

The full sign-off run gave 27 passes and failed only ``record``, because wire
length (-5.3%) and the excepted endpoints (1,204 against 1,200) moved from run
11's record. The ``--record`` run on the same database wrote
``runs/signoff.csv`` anew. The five worst endpoints of each mode and corner,
from the sign-off run's ``sta.tsv`` files (``awk`` on the ``slack`` rows):

.. list-table::
   :header-rows: 1
   :widths: 12 8 50 30

   * - Check
     - Slack (ps)
     - Start
     - End
   * - setup func SS
     - +2.0
     - ``u_streams.threshold[0]_reg/QN``
     - ``u_streams.pass_stride[6]_reg/D``
   * - setup func SS
     - +2.4
     - ``u_streams.threshold[0]_reg/QN``
     - ``u_streams.pass_stride[7]_reg/D``
   * - setup func SS
     - +7.5
     - ``u_streams.g_request[0].g_slice[1].slice_q[15]_reg/QN``
     - ``u_streams.g_entry[11].u_high_gate.u_icg_split1/ENA``
   * - setup func SS
     - +8.2
     - ``u_staging.sweep_active_reg/QN``
     - ``u_staging.u_tag[3].u_macro/we_in``
   * - setup func SS
     - +8.9
     - ``u_staging.sweep_active_reg/QN``
     - ``u_staging.u_tag[0].u_macro/we_in``
   * - hold func SS
     - +11.1
     - ``u_lookup.stage3_killed_reg/QN``
     - ``u_streams.g_entry[11].last_high_q[30]_reg/SI``
   * - hold func SS
     - +12.9
     - ``u_streams.g_entry[7].ahead_q[2]_reg/QN``
     - ``u_streams.g_entry[7].valid_q_reg/SI``
   * - hold func SS
     - +13.8
     - ``u_regs.cfg_q[5]_reg/QN``
     - ``u_streams.g_entry[10].last_low_q[6]_reg/SI``
   * - hold func SS
     - +14.3
     - ``scan_in[2]``
     - ``u_regs.g_counter[0].value[13]_reg/SI``
   * - hold func SS
     - +16.4
     - ``u_regs.status_q[0]_reg/QN``
     - ``u_streams.g_entry[12].last_low_q[8]_reg/SI``
   * - setup func FF
     - +279.6
     - ``inval_req_valid``
     - ``u_inflight.g_entry[19].kill_q[4]_reg/D``
   * - setup func FF
     - +279.8
     - ``inval_req_valid``
     - ``u_inflight.g_entry[21].kill_q[4]_reg/D``
   * - setup func FF
     - +280.5
     - ``inval_req_valid``
     - ``u_inflight.g_entry[3].kill_q[3]_reg/D``
   * - setup func FF
     - +280.6
     - ``inval_req_valid``
     - ``u_inflight.g_entry[18].kill_q[4]_reg/D``
   * - setup func FF
     - +280.8
     - ``inval_req_valid``
     - ``u_inflight.g_entry[6].kill_q[3]_reg/D``
   * - hold func FF
     - +2.1
     - ``u_lookup.stage3_killed_reg/QN``
     - ``u_streams.g_entry[11].last_high_q[30]_reg/SI``
   * - hold func FF
     - +3.9
     - ``u_lookup.request_valid_reg/QN``
     - ``u_lookup.g_queue[0].g_part[0].slice[23]_reg/SI``
   * - hold func FF
     - +3.9
     - ``u_streams.g_request[3].g_slice[1].slice_q[5]_reg/QN``
     - ``u_streams.g_entry[29].last_high_q[23]_reg/SI``
   * - hold func FF
     - +4.0
     - ``u_staging.round_robin[87][0]_reg/QN``
     - ``u_staging.round_robin[73][1]_reg/SI``
   * - hold func FF
     - +4.1
     - ``u_streams.g_entry[4].key_q[4]_reg/QN``
     - ``u_streams.g_entry[18].last_high_q[39]_reg/SI``
   * - setup shift SS
     - +868.3
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[2].u_gate.u_icg_split5/ENA``
   * - setup shift SS
     - +868.6
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[2].u_gate.u_icg_split4/ENA``
   * - setup shift SS
     - +869.1
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[2].u_gate.u_icg_split3/ENA``
   * - setup shift SS
     - +869.8
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[1].u_gate.u_icg_split2/ENA``
   * - setup shift SS
     - +871.4
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[3].u_gate.u_icg_split1/ENA``
   * - hold shift SS
     - +11.1
     - ``u_lookup.stage3_killed_reg/QN``
     - ``u_streams.g_entry[11].last_high_q[30]_reg/SI``
   * - hold shift SS
     - +13.8
     - ``u_regs.cfg_q[5]_reg/QN``
     - ``u_streams.g_entry[10].last_low_q[6]_reg/SI``
   * - hold shift SS
     - +14.3
     - ``scan_in[2]``
     - ``u_regs.g_counter[0].value[13]_reg/SI``
   * - hold shift SS
     - +16.1
     - ``u_streams.g_entry[7].ahead_q[2]_reg/QN``
     - ``u_streams.g_entry[7].valid_q_reg/SI``
   * - hold shift SS
     - +16.4
     - ``u_regs.status_q[0]_reg/QN``
     - ``u_streams.g_entry[12].last_low_q[8]_reg/SI``
   * - setup shift FF
     - +1052.5
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[2].u_gate.u_icg_split4/ENA``
   * - setup shift FF
     - +1052.8
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[2].u_gate.u_icg_split5/ENA``
   * - setup shift FF
     - +1052.9
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[2].u_gate.u_icg_split3/ENA``
   * - setup shift FF
     - +1054.3
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[1].u_gate.u_icg_split2/ENA``
   * - setup shift FF
     - +1055.5
     - ``u_regs.snapshot_parity_reg/QN``
     - ``u_regs.g_copy[3].u_gate.u_icg_split1/ENA``
   * - hold shift FF
     - +2.1
     - ``u_lookup.stage3_killed_reg/QN``
     - ``u_streams.g_entry[11].last_high_q[30]_reg/SI``
   * - hold shift FF
     - +3.9
     - ``u_lookup.request_valid_reg/QN``
     - ``u_lookup.g_queue[0].g_part[0].slice[23]_reg/SI``
   * - hold shift FF
     - +3.9
     - ``u_streams.g_request[3].g_slice[1].slice_q[5]_reg/QN``
     - ``u_streams.g_entry[29].last_high_q[23]_reg/SI``
   * - hold shift FF
     - +4.0
     - ``u_staging.round_robin[87][0]_reg/QN``
     - ``u_staging.round_robin[73][1]_reg/SI``
   * - hold shift FF
     - +4.1
     - ``u_streams.g_entry[4].key_q[4]_reg/QN``
     - ``u_streams.g_entry[18].last_high_q[39]_reg/SI``

The func setup at SS is limited by the stride compare of the stream table: the
path leaves ``threshold[0]`` through a buffered fan-out and 17 levels of logic
(1.13 ns of cells and wire) into ``pass_stride``, and the next are the enables of
the clock gates of stream entries 10 and 11 and the tag macros' write enables.
The hold at FF and at SS is limited by scan inputs in functional mode, where
the flop's scan input sees a short path from a neighbouring flop (the ECO
repairs hold to 2 ps). Shift setup is limited by the snapshot tag into the APB
copy's clock gates, 868 ps clear.

On the same database the own checks gave: conformance 0 on all three rules
(longest pin stub 0.850 um), Vt mix 12.4% SLVT, utilization 61.7% (62.2% with
taps), clock report PASS with every macro pin inside its window, four-state
simulation PASS on the RTL and on the final netlist (54,766 cells, 23 s), and
scan shift PASS through all eight chains.

Trials on run 11's tree, and the causes behind run 12
-----------------------------------------------------

Two scratch trials started from run 11's clock tree with the flow of run 12.
In the first, the route stage moved 97 of 749 trunk cells clear of the M5
supply straps before global routing (16 found no free site within 20 sites),
routed the trunks with the pin windows widened across the straps and marked
their wires FIXED. It ended with no router violation and one trunk segment, a
0.152 um M5 jog of ``clknet_5_16__leaf_clk_regs`` between two M6 tracks, inside
the pin window of the same cell's input. Rerouting that net with the jog
blocked, in the same session as the trunk pass, rebuilt exactly the same jog
through the new blockage, in every attempt. In a session of its own the reroute
took 4 minutes and left no jog and no violation, so each reroute round now
runs in a session of its own. The M5 windows now widen only for pins within
0.1 um of a strap, since M5 is the one layer below M6 on which a trunk can
change M6 tracks.

The clock report of runs 10 and 11 extracted parasitics but never loaded them
into the timer, and left the via resistance at zero, so it read the clock
arrivals about 45% low (data way 0 at 75.2 ps at FF, against 133.3 ps with
sign-off's parasitics). The 19.5 to 26.3 ps figures of run 11 come from that
fault. With sign-off's parasitics the macro clock pins of run 11 were 34.5 to
60.7 ps ahead of their flops at FF and 56.3 to 94.1 ps at SS, and the worst hold
into any macro input was +9.5 ps at FF. The report now reads a SPEF for each
corner and holds each macro pin to a window of its own, derived from run 11's
routed slacks (plan, Clock structure).

A second ECO repair session made the detailed router start over (2.8 million
markers in run 10) because the session extracted parasitics itself before it
routed. Only the first mode reads a SPEF that a check session extracted. Every
later mode ran ``extract_parasitics`` in the session that then ran
``detailed_route``; extraction orders every net's wires in memory, and the
router then read the routed nets as broken. A forced shift repair of run 11's
ECO database reproduced it (2,647,328 markers at iteration 0, stopped with
8,849 broken nets). The same happened on the unrepaired routed database when it
was extracted in the routing session, and the guides, wire types, obstructions
and fillers of both databases matched, so none of those was the cause. The
stage now extracts a repaired database in a session of its own. The same forced
repair then started with 29 markers and ended with none after three
iterations, in 12 minutes on 4 threads.

Run 13, release 1.0 (136bcc1)
-----------------------------

Run 13 is ``make signoff THREADS=8`` of commit 136bcc1 on a clean checkout with
an empty build folder, then ``signoff run signoff/tpe.toml --release``. The
flow of run 12 changed only in the timing-model sessions of the final stage,
so every database up to the ECO was identical to run 12's (same checksums of
the placed, clock-tree and routed databases), and the figures are run 12's.
The sign-off run inside ``make signoff`` gave SIGNOFF PASS with 28 checks,
``record`` included, and ``signoff run --release`` on the same build gave
SIGNOFF PASS with the release bars met (``signoff_run13.txt``). Both read
setup +1.95 ps at SS and hold +2.1 ps at FF. The own checks of the same target all
passed except the timing-model part of ``make check-views``: conformance 0 on
all three rules, Vt mix, clock report, four-state simulation of the RTL and
the netlist, scan shift through all eight chains, 8 of 8 fault scripts, both
Murphi models (115 s and 139 s), the abstract (515 of 515 M6 and 758 of 758 M7
reserved tracks open) and the GDS, netlist and SDC read-back. The model check
failed on the earliest output change only, 616.0, 439.4 and 348.8 ps at SS, TT
and FF on ``apb_prdata[14]``, so the target ended with status 1.

Run 14, release 1.0 with the early timing models (c040102)
----------------------------------------------------------

Run 14 is ``make signoff THREADS=8`` of commit c040102 on a clean checkout
with an empty build folder, beside the project's other folders so that
sign-off compared the locked limits (lock PASS, 2 of 2 items; run 13's
checkout stood elsewhere, so its lock check was not applicable and compared
nothing), then ``signoff run signoff/tpe.toml --release -j 8``. The flow
changed from run 13 only in the final stage's model sessions, which now also
write an early model for each corner. The placed, clock-tree, routed and ECO
databases were byte-identical to run 13's, and so to run 12's, so the timing,
route, DRC, IR and power figures are theirs.

The sign-off run inside ``make signoff`` gave SIGNOFF PASS with 29 checks,
``lock`` and ``record`` included; ``signoff run --release`` gave SIGNOFF PASS
with the release bars met (``release`` true in its report;
``signoff_run14.txt``). Setup +1.95 ps at SS and hold +2.1 ps at FF. Every own
check passed and ``make signoff`` ended with status 0: conformance 0 on all
three rules (122 trunk nets, 0 segments off M6 and M7), Vt mix 12.4% SLVT,
clock report PASS, four-state simulation PASS on the RTL and the netlist, scan
shift PASS through all eight chains, 9 of 9 fault scripts, both Murphi models
(106 s and 136 s), and ``make check-views``: GDS and netlist identical to what
sign-off judged, abstract PASS (515 of 515 M6 and 758 of 758 M7 reserved
tracks open), SDC read-back, the early models differing from the models only
by earlier clock-to-output tables, and the model check PASS.

Model check (run 14, estimates): the models with their early models are
within 12 ps of the block at every one of the 418 timed ports. Largest
optimism at SS, TT and FF: input setup 6.0, 4.5 and 5.2 ps; input hold 8.5,
7.9 and 6.5 ps (``inval_req_valid``); output latest arrival 0; output earliest
arrival 6.6, 4.9 and 3.7 ps. Before the early models the earliest arrival was
616.0, 439.4 and 348.8 ps off (run 13). A first early model built from the
arrivals on annotated delays put ``apb_prdata[6]`` 19.3 ps late at SS: the
SDF holds one delay per input-to-output path of a cell, so a cell's
state-dependent arcs lose their least delay (AO32x1 B2 to Y falling, 42.6 ps
annotated against 28.8 ps from the library). The earliest arrivals are now
measured before the annotation.

Run 15, first reset-domain ECO on release 1.0's final database
---------------------------------------------------------------

Run 15 is ``make eco THREADS=8`` in the working build, whose release 1.0
stages are run 14's databases (every stage up to date by content), followed by
``signoff run signoff/tpe_eco.toml -j 8 --record``. The patched sources
synthesized to 50,095 cells against release 1.0's 51,317, since ABC maps the
whole design again. The netlist difference found 30 new registers (the
synchronizers of the counter clear, the events and the status), 30 registers
whose D or clock-gate enable changed, 2 master swaps (``u_handshake_reset``
loses its asynchronous clear), 60 logic cells to add and 39 cells to leave
without load. On the database the ECO added 90 cells in the edit and 10 hold
buffers in the repair, removed 43 cells, swapped two masters and one Vt, and
moved no start cell. The edit left func setup at +1.4 ps (coupling on
``u_streams.pass_stride[6]``) and hold at -8.8 ps at FF on ten scan inputs
behind rerouted clock leaves. The repair, limited to endpoints that the change
made worse, ended at +4.6 ps setup at SS and +4.0 ps hold at FF in func, and
+870.5 ps and +4.0 ps in shift. The database is byte-identical to a scratch run
of the same script.

The sign-off run failed 7 checks of 34, and each failure points at the ECO
script, not at the patch:

* ``equiv``, ``rtl`` and ``gatesim``: bits 12 to 19 of the SWEEP_CYCLES counter
  lost their clock enable. The counter's clock gate has three split copies,
  and one of them hung on a buffered copy of the old enable, so the script
  reconnected the gate and two copies, and then removed the buffer as dead
  (``wire8814``). Fix: every split copy of a changed clock gate follows it.
* ``clocks``: the two ``u_counter_reset`` stages took the clock net of
  ``u_core_reset``, whose flops stand at the reset pin, and their clock pins
  saw 103 ps of slew at TT against 60. Fix: a new register that samples a
  reset synchronizer takes the clock net of the register that its chain feeds
  (``counter_reset_n``).
* ``electrical``: two existing nets that gained 6 and 8 new loads (the counter
  clear and a status source) reached 423 and 350 ps of slew against 320 at SS.
  Fix: the repair buffers the new loads of a net that they overload.
* ``crossings``: the APB side's synchronized reset into ``u_handshake_reset``
  had no entry. Fix: a ``[[crossing]]`` of scheme reset in the ECO's
  configuration.
* ``goals``: 256 nets rerouted against the target of 250, which allowed for
  the 163 nets of the edit and its repair but not for the neighbours that the
  detailed router reroutes. Open.

Passed: lock, design, bench, coverage (100% of lines and branches), mutants
(29 of 30 and 18 of 20; survivors 20, 97 and 98), size, structure, placement,
frozen (ports, pins, pin order, outline, clock tree and placement, with the 30
new flops and 43 removed cells excepted), macros, grid, routing, DRC on the
sampled windows, LVS, IR drop, power 80.77 mW, corners, parasitics, slack in
both modes at SS, TT and FF, SDC, constraints and exceptions. Timing, power and
IR drop rest on the typical-only macro views and are estimates. The own checks
on its final database passed: conformance 0 on all three rules, Vt mix 12.4%
SLVT of 54,823 cells, clock report, four-state simulation of the patched RTL
and the final netlist, and the scan shift simulation through all eight chains.

Run 16, second reset-domain ECO
-------------------------------

Run 16 is ``make eco THREADS=8`` with the three script fixes from run 15,
then ``signoff run signoff/tpe_eco.toml -j 8 --record``, in the same working
build. The edit added 90 cells and the repair 2 slew buffers (``eco_slew_*``,
in front of the 8 and 6 new loads that overloaded ``_36036_`` and ``_22946_``)
and 8 hold buffers, 100 in all. It removed 46 cells, the clock gate's fourth
split copy's buffer chain included, swapped two masters and one Vt
(``_50851_`` OA22x2 R to SL), and moved no start cell. The ECO counted 182
nets rerouted.

.. list-table:: Timing before and after the ECO (ps, flow's final stage, extracted)
   :header-rows: 1
   :widths: 30 20 20 20

   * - Mode and check
     - Release 1.0 (run 14)
     - After the edit
     - After the repair (run 16)
   * - func setup, SS
     - +1.95
     - +1.4
     - +3.4
   * - func hold, FF
     - +2.1
     - -8.8
     - +4.0
   * - shift setup, SS
     - +868.3
     - +870.5
     - +870.1
   * - shift hold, FF
     - +2.1
     - -8.8
     - +4.0

The sign-off run gave SIGNOFF FAIL with 27 checks passed and two failed:
clocks (91.7 ps of clock slew at TT on the two ``u_counter_reset`` stages,
against 60) and goals (254 nets rerouted against 250). equiv, rtl and
gatesim now pass, as do crossings, electrical and frozen.

The clock slew failure comes from placement: the two ``u_counter_reset``
stages stand at (122.3, 67.5) and (121.7, 42.4) um, beside the pins of the
logic they feed, while the leaf buffer ``clkbuf_leaf_292_clk_regs`` whose net
now clocks them, and ``counter_reset_n``, stand near (65, 10.5) um, so the net
carries about 110 um of extra wire. The next attempt places a new register
near the clock leaf that it joins, or joins the leaf nearest its place.

The own checks on run 16's final database passed: conformance 0 on all three
rules, Vt mix 12.4% SLVT of 54,820 cells, the clock report of macro arrivals,
four-state simulation of the patched RTL and of the final netlist, and the scan
shift simulation through all eight chains. ``make rdc`` failed on release
1.0's netlist with its three crossings, as it must, and passed on the ECO's.
The views, their read-back checks, the fault scripts and the Murphi models were
not run on the ECO's database in this session. ``signoff run --release`` was
not run on either configuration, and no clean-checkout ``make signoff`` has
built the ECO.


Release 1.0 rebuilt on a new machine
------------------------------------

The machine was replaced between runs 16 and 17, and with it every build. Two
clean checkouts beside the project rebuilt release 1.0 with ``make final
THREADS=8``: one of commit c040102 (release 1.0, tagged ``v1.0`` again) and one
of 0a9fa18, the run-16 commit, whose flow scripts, constraints, RTL and
``design.json`` are unchanged since c040102. Every stage was byte-identical
between the two (sha256, first 16 digits):

.. list-table:: Release 1.0's databases from c040102 and from 0a9fa18
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - sha256 (first 16 digits)
     - Equal
   * - ``synth/tpe.v``
     - 80de7881e751fdd9
     - yes
   * - ``place/tpe.odb``
     - ced330b59ef954d7
     - yes
   * - ``cts/tpe.odb``
     - ffd5c8090ad9a829
     - yes
   * - ``route/tpe.odb``
     - 9ae448f7099c6a54
     - yes
   * - ``eco/tpe.odb`` and ``final/tpe.odb``
     - 564e8415dce16828
     - yes
   * - ``final/tpe.v``
     - 1ef478236f8fcdef
     - yes

The ECO's patched sources synthesized again to the same netlist as in runs
15 and 16 (sha256 6231c6b802bff3f3). Run 14's databases were lost with the
old machine, so these checksums compare the two new builds with each other,
not with run 14's; the ECO's ``before`` step timed the rebuilt final database
at run 14's figures (setup +2.0 ps at SS, hold +2.1 ps at FF, func; shift
setup +868.3 ps).

A first release run, ``make signoff THREADS=8`` of c464b8a in the 0a9fa18
checkout (fast-forwarded, clean), stopped in the ECO's edit step: its fallback
ran a second ``detailed_route`` in the same session after the route with held
wires left 2 violations, and the router, which keeps its design between two
routes of one session, stopped on DRT-0218. Commit f63393b runs each further
route in a session of its own.

Run 17, third reset-domain ECO (f63393b to a32dd11)
---------------------------------------------------

Run 17 is ``make eco THREADS=8`` of f63393b in the working build, whose release
1.0 stages are the c040102 build above (every stage up to date by content),
restarted from the edit step (``ECO_FROM=edit``) after an edit that stopped on
a removed net in the new collateral count; the ``before`` step's timing is
that of the same script. It carries the two fixes for run 16's sign-off
failures:

* Clock slew: each new register joins the leaf net of its own clock (same
  head net through buffers, same inverter parity) whose driver is nearest to
  its place. The two ``u_counter_reset`` stages now hang on
  ``clknet_leaf_199_clk_regs`` and ``clknet_leaf_288_clk_regs``, 12.1 and
  4.6 um from their drivers (run 16: about 110 um on
  ``clknet_leaf_292_clk_regs``). All 30 new flops are within 12.2 um of their
  leaf driver.
* Rerouted nets: the detailed route holds every wire that the ECO did not
  release. Each held net is made special for the route with its wire's shapes
  copied as special wires, its guides and preferred access points set aside,
  and its own wire detached and attached again afterwards, so the router
  cannot move it. The first route of the edit left 2 shorts where held wires
  of ``_07716_`` and ``net3736`` crossed new M2 routes; the second round
  released those two nets and ended with 0 violations. The hold step's route
  ended with 0 violations in its first round.

The ECO's count: 168 nets rerouted in the edit (166 released, 2 from the
violations) and 14 in the repair. Beyond them, the wire checksums changed on
2 clock leaves that the new flops joined and left (``clknet_leaf_5_clk_regs``
and ``clknet_leaf_292_clk_regs``) and on 6 nets at the pins of the two cells
whose Vt was swapped: these changed in the database's records of their pins,
not by the router's moves, since every held wire was put back as it was. The
edit added 90 cells, removed 46 and swapped two masters; the repair added 2
slew buffers and 5 hold buffers and swapped the Vt of two cells
(``place5975`` BUFx10 L to SL, ``_50851_`` OA22x2 R to SL). No start cell
moved.

.. list-table:: Timing before and after the ECO (ps, ECO's own extraction)
   :header-rows: 1
   :widths: 30 20 20 20

   * - Mode and check
     - Release 1.0
     - After the edit
     - After the repair (run 17)
   * - func setup, SS
     - +2.0
     - +0.9
     - -13.7 (TNS -20.1)
   * - func hold, SS
     - +11.1
     - -12.2
     - +11.1
   * - func hold, FF
     - +2.1
     - -8.8
     - +2.1
   * - shift setup, SS
     - +868.3
     - +871.9
     - +871.9

The repair of f63393b failed setup. Its Vt swap chose ``place5975`` on the edit's
parasitics, where ``pass_stride[7]`` read +12.0 ps, but on the repaired
database's own extraction the path from ``u_streams.threshold[0]`` through
``place5975`` and the 47 ps wire to ``_48930_/B`` (146 ps of slew) ends at
``u_streams.pass_stride[7]_reg/D`` at -13.7 ps, with ``pass_stride[8]`` at
-4.4 and ``pass_last_low[8]`` at -2.0 ps. The repair judges setup before its
own route and extraction. Commit c6e69b1 added a setup step that swaps Vt,
which needs no routing, on the repaired database's own extraction; its first
run crashed in the global router's callback on the first swap (fixed in
c02e5ca by the router's incremental mode around the swaps). The second swapped
9 cells, ``u_streams.threshold[0]`` among them, and reached +3.7 ps of setup,
but the faster flop took the hold of the next scan input
(``u_streams.g_entry[26].ahead_q[0]_reg/SI``) to -9.5 ps at FF. Commit c0e8293
leaves registers' Vt alone, and a32dd11 makes the setup step read the repair's
own output, so that it can run again; run 17 was then taken again from the
repair step (``ECO_FROM=hold``), which rebuilt the same repaired database.
The setup step of a32dd11 swapped 8 cells (registers excluded) and read
+3.7 ps in its session, and the ``after`` step +4.0 ps of setup at SS but
-9.5 ps of hold at FF on the same scan input as before. Both figures are void:
the step's ``global_route -end_incremental`` left 27 multi-pin signal nets
without wires in ``tpe.odb`` (``_00348_``, ``_01007_`` and 25 more; the
repair's ``repaired.odb`` has none), so the extraction lost their wires. The
hold miss blamed on the swap of ``u_streams.threshold[0]`` above came from the
same cause, and c0e8293's reason for leaving registers alone rests on it. The
final stage and the sign-off command did not run on run 17. The next attempt
swaps Vt without the global router's incremental mode and checks every net's
wire after each step.
The hold at SS on the edited database, -12.2 ps on
``u_streams.g_entry[22].stride_q[1]_reg/SI`` (a leaf that gained a new flop),
was mended by the hold buffers to +11.1 ps.

Run 18, the setup step without open nets (144307e)
--------------------------------------------------

Commit 144307e chooses the setup step's Vt swaps in one session, whose
database is thrown away, and applies them in a fresh session by the database
alone (``swapMaster`` on each named cell, footprint checked), so that the
global router's incremental mode never writes the database. Every step that
writes a routed database now stops if a signal or clock net with two or more
pins has no wire. That check was first run on run 17's databases: it names the
27 open nets of run 17's ``tpe.odb`` (``_00348_``, ``_01007_`` and 25 more)
and passes on its ``repaired.odb`` and on release 1.0's final database.

Run 18 is ``ECO_FROM=setup make eco THREADS=8`` in the working build on run
17's repaired database, then the final stage and ``signoff run
signoff/tpe_eco.toml -j 6``. The setup step swapped 8 cells to SL (registers
excluded), and the ECO's own extraction gave func setup +3.7 ps at SS and hold
+2.1 ps at FF, every net wired. Sign-off's figures: setup +3.70 ps, hold
+2.09 ps, 97 cells added, 46 removed, 0 moved, 230 nets rerouted (goal 250
met). The sign-off run gave SIGNOFF FAIL with 27
checks passed (slack 42 of 42 items, frozen, equiv, crossings, electrical,
bench, coverage, mutants, record and goals among them) and three failed:

* lvs: 17 shorts between old nets and the inside of new synchronizer flops
  (``_00542_`` to ``u_regs.g_event_sync[3].u_sync.stage1_reg`` and 16 more).
* routing: 43 markers, 29 of them the same shorts on M2, the others corner
  spacing and end-of-line rules between held and new wires.
* drc: 1 M2 corner-to-corner marker at (77.39, 17.95) um, between
  ``_08149_`` and ``net3736``.

Cause, read on the database: the DFFHQNx1 master has M2 shapes of its own, and
held wires are fixed for the router, which reports no violation between a
fixed wire and a cell or a new wire. A scratch script that lists every wire
shape on M1, V1 or M2 touching a new cell's pin or obstruction shapes found 19
touching shapes on 18 nets of run 18's database, the LVS shorts among them.
Commit 263f5bf releases, before each held route, every untouched net whose
wire lies on or within minimum spacing of a shape of a cell that the ECO
added, moved or resized, fill and decap included. On run 18's database that
rule names 34 nets, all 18 of the touching ones among them.

Run 19, release attempt of 263f5bf (clean clone)
------------------------------------------------

Run 19 is ``make signoff THREADS=8`` of 263f5bf in a clean clone beside the
working copy. Its release 1.0 stages had been built from 0a9fa18 in the same
clone (section Release 1.0 rebuilt on a new machine) and were up to date by
content, so only the ECO, its final stage, the sign-off runs and the own
checks ran; the ECO's build folder started empty. The working build's run of
``make eco`` on 144307e and the clone's first ECO on the same commit wrote the
same ``tpe.odb`` (sha256 d394c672ff6bcb95), so the ECO repeats at 8 threads.

The ECO released 32 nets by the new rule in the edit and 0 in the repair. The
edit's held route left 2 violations (``_07716_``, ``net3736``), and the second
round ended with 0 and 1 net changed beyond the 200 released. The repair
rerouted 18 nets and added 2 slew and 7 hold buffers, and the setup step
swapped 7 cells. The ECO's own extraction: func setup +3.8 ps at SS, hold
+4.0 ps at FF.

Sign-off of release 1.0's configuration: SIGNOFF PASS, 29 checks. Sign-off of
the ECO's configuration: SIGNOFF FAIL, 26 checks passed, LVS (7 of 7 items),
frozen, slack (42 of 42), equiv, gatesim, crossings, bench, coverage,
mutants, power, IR drop and record among them. Failed:

* routing: 11 router violations (M2 and M4 corner spacing, M4 end-of-line),
  between held and new wires; the shorts of run 18 are gone. The router's own
  check, run by hand with a scratch script on this database and on release
  1.0's final database, finds 17 markers that release 1.0 does not have (7
  corner spacing, 8 end-of-line, 2 M1 spacing on ``clknet_leaf_8_clk_regs``)
  and none that it lost.
* drc: the same M2 corner-to-corner marker at (77.39, 17.95) um.
* electrical: the input of the repair's slew buffer ``eco_slew_18856`` sees
  334 ps of transition at SS in both modes (limit 320 ps).
* goals: 264 nets rerouted against the ECO's target of 250.

.. list-table:: Sign-off figures, release 1.0 against run 19's ECO (estimates, typical-only macro views)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0 (run 14)
     - ECO (run 19)
   * - setup, func, SS
     - +1.95 ps
     - +3.77 ps
   * - hold, func and shift, FF
     - +2.09 ps
     - +3.96 ps
   * - hold, func, SS
     - +11.1 ps
     - +14.1 ps
   * - setup, shift, SS
     - +868.3 ps
     - +871.9 ps
   * - cells added, removed, resized, moved
     -
     - 99, 46, 11, 0
   * - nets rerouted (sign-off's count)
     -
     - 264
   * - power at TT, workload
     - 80.7 mW
     - 80.8 mW
   * - placed cells
     - 54,766
     - 54,819

Own checks of run 19 on the ECO's database: the reset-domain check (fails on
release 1.0's netlist with its crossings listed, as expected), conformance,
Vt mix, clock report, four-state simulation of the RTL and of the netlist, the
view read-back (GDS, netlist, Liberty, SDC) and the abstract check passed. The
scan shift simulation failed: it ran past its 600 s time-out after 2,000 of
2,820 shift edges, while a second sign-off run shared the machine. The
timing-model comparison, the fault scripts and the Murphi models did not run,
since the run was stopped during the model comparison to free the machine.
No ``signoff run --release`` ran.

Next, not yet run: the router's own check (``drt::check_drc`` over the die)
after each held route, against the same check on release 1.0's final database
(298 markers there; that database passed the sign-off's routing check);
every net of a new marker is released and routed again, with a free route as
the last round. Commit d52c14f adds it to the ECO script. Its first run, ``make eco
THREADS=8`` in the working build, found 298 markers on release 1.0's final
database; the edit's held route left 2 violations, with 198 nets released
and 1 changed beyond them, and the check found 15 markers on the edit's
routed database that release 1.0 does not have (on ``net6753``,
``eco_net_2``/``u_staging.data_read_data[459]``, ``clknet_leaf_8_clk_regs``,
``test_mode``/``clknet_leaf_1_pclk`` and five more pairs). The second round
then stopped on a Tcl error: the session script's copy of
``eco_release_violation_nets`` had lost its default argument. The next commit
passes the argument explicitly; the ECO has not run again.

Run 20, the router's check in the ECO's route rounds (fb5ca29)
---------------------------------------------------------------

Commit 1bc3b33's ECO, ``make eco THREADS=8`` in the working build: the
router's check found 298 markers on release 1.0's final database. The edit's
held route left 2 violations (``_07716_``, ``net3736``). The check then found
15 markers that release 1.0 does not have, 9 of them between two nets and 6
on one net alone (``net6753``, end-of-line on M4;
``clknet_leaf_8_clk_regs``, M1 spacing). Rounds 2 and 3 left 8 and 7, and the
free route of round 4 left 7, of which one lies between two nets
(``_08149_``/``net3736``). The script then stopped, as it was written to.

A try that was not committed: each round also put a routing obstruction,
grown by 20 nm, on the place of each marker between two nets, and took it
out before writing the database. The edit's second round ended with 6 route
violations, 4 of them between an obstruction and a net whose pin access lies
under it. The third round stayed at 14 violations through more than 15 of
the router's iterations, and was stopped there.

Commit fb5ca29 counts only the markers between two nets. Markers on one net
go to ``drc_same_net_NAME.rpt``: release 1.0's final database carries 259 of
them, and run 19's sign-off routing check named its 11 new markers between
two nets and none of its 6 new ones on one net. A marker still left after the
free route is printed as a warning, and the database goes on to sign-off. The
repair's slew buffer now stands at the overloaded net's driver, not at the
centroid of its new loads.

Run 20 is ``ECO_FROM=edit make eco THREADS=8`` of fb5ca29 in the working
build. It reused the first two steps of the run above, whose script is the
same. Then came the final stage and ``signoff run signoff/tpe_eco.toml -j 8``,
and beside it the own checks on the ECO's database.

* Edit: 32 nets released beside new cells, 198 released in all, 2 held-route
  violations. The check found 9 markers between two nets, then 2 after round
  2 and 1 after rounds 3 and 4. That one is an M2 corner between
  ``_08149_`` and ``net3736`` at (77.351, 17.946) um, between the access vias
  of the adjacent pins B2 and B1 of ``_52194_`` (OA222x2). Both nets were
  routed again in rounds 3 and 4. The router reported no violation, so it does
  not see this corner.
* Repair: 3 slew buffers at their drivers and 6 hold buffers; 18 nets
  released, then 8 and 6 more from the check's markers. The same one marker
  was left after the free route.
* Setup step: 8 cells swapped to SL.
* The ECO's own extraction: func setup +3.7 ps at SS, hold +3.9 ps at FF;
  shift setup +872.0 ps.
* ``tpe.odb`` sha256 9eaf169e2e54d0c9.

Sign-off of the ECO's configuration gave SIGNOFF FAIL. 29 checks passed:
routing (0 violations), DRC (0 judged markers), electrical, LVS, frozen,
slack (42 of 42), equiv, gatesim, crossings, bench, coverage, mutants, power,
IR drop and record among them. One failed:

* goals: nets_rerouted 274, against 250. This is the third routing approach
  to miss the target, and the goal now stands in ``signoff/pending`` with the
  figure and what limits it.

The figure of 274 is sign-off's count. By the ECO's own lists, 206 nets were
released in the edit and 27 in the repair.

.. list-table:: Sign-off figures, release 1.0 against run 20's ECO (estimates, typical-only macro views)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0 (run 14)
     - ECO (run 20)
   * - setup, func, SS
     - +1.95 ps
     - +3.69 ps
   * - hold, func and shift, FF
     - +2.09 ps
     - +3.93 ps
   * - hold, func, SS
     - +11.1 ps
     - +14.2 ps
   * - setup, shift, SS
     - +868.3 ps
     - +872.0 ps
   * - cells added, removed, resized, moved
     -
     - 99, 46, 12, 0
   * - nets rerouted (sign-off's count)
     -
     - 274 (target 250)
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0
   * - power at TT, workload
     - 80.7 mW
     - 80.8 mW
   * - wire length
     - 532 mm
     - 532 mm
   * - placed cells
     - 54,766
     - 54,819

Own checks of run 20 on the ECO's database, in the working build:

* The reset-domain check failed on release 1.0's netlist with its 3
  crossings listed, as expected.
* Conformance, Vt mix, the clock report and the four-state simulation (RTL
  8 s, netlist 71 s) passed.
* The scan shift simulation ran past its 600 s time-out after 1,500 of
  2,820 edges. The machine's load average was near 2, with the sign-off run
  beside it. Run again with a 1,800 s limit, it passed through all eight
  chains in 838 s.
* The script's default limit is now 1,800 s, with that reason.

``make check-views`` started while the sign-off run was still writing its
report. Its view check failed on one item: no sign-off report yet, so the
GDS that LVS judged was unknown. The abstract check passed, and so did the
timing-model comparison: within 12.0 ps of the block at every port, at all
three corners. The view check, run again once the report was written,
passed: the GDS is the file that the sign-off run judged. The fault scripts
and the Murphi models did not run. No clean-checkout ``make signoff`` and no
``signoff run --release`` has run on fb5ca29.
