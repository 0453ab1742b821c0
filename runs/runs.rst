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
