=============================
Bacolod-TPE integration notes
=============================

Bacolod-TPE is a hard block that sits beside the address translation cache of
one PCIe controller, so the chip holds two. Place each with its west edge toward
its controller's translation cache and its east edge toward the ATS request
engine. Port behaviour, payloads and registers are in the Interface
specification, and the block's own floorplan and clocking are in the
specification and plan.

The block is 193.968 x 131.760 um. The ``MANIFEST`` of the views folder names
the commit that built the views, and the README names the release commit and
its run. Figures below come from run 12 (a clean ``make signoff`` of commit
25c2781) and its sign-off run unless a row says otherwise. Runs 13 and 14
rebuilt the same placed, routed and repaired databases; run 14 is the release
build. The model figures come from run 14. Timing and IR
drop rest on the macros' typical-only views, so they are estimates.

Reset and the invalidation order
================================

Connect ``rst_n`` to the controller reset that also resets the translation cache
and the ATS request engine of the same controller. The block forgets its
in-flight ranges and any accepted invalidation when ``rst_n`` is low. If the ATS
engine kept running, an old completion could land on a reused tracker entry and
stage one PASID's page under another's, and an invalidation could be lost
without a completion. ``presetn`` is the APB reset and may come from the APB
fabric.

The translation cache must apply its copy of an invalidation when this block's
invalidation completion for it arrives, to everything it holds at that moment,
including entries filled from a response that was held across the
invalidation. The endpoint must send the ATS invalidation completion to the
host only after both. This block may hand the cache a hit on an old translation
up to its own completion. Applied in this order, the cache drops that
translation afterwards and never refills it.

The translation cache must also keep taking lookup responses while it waits for
the completion, and never hold ``lookup_rsp_ready`` low for it. The completion
waits for the handshake of the response offered when the invalidation was
accepted, so a cache that stops taking responses deadlocks with the block.

The neighbours must also keep these rules, which the Interface specification
states in full:

* The ATS request engine returns the beats of each request in increasing offset
  order, sends last = 1 on exactly the final beat, and sends nothing more for
  that index until the block reuses it.
* Every requester drives pasid to zero when pasid_valid is 0.
* The translation cache takes a response with looked_up = 0 as a plain miss.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 34

   * - Port
     - Frequency
     - Pin (south, M5)
     - Notes
   * - ``clk``
     - 800 MHz, 200 MHz in shift
     - x = 96.97 um
     - controller clock, the middle of the south edge
   * - ``pclk``
     - 100 MHz, 200 MHz in shift
     - x = 92.99 um
     - APB clock, asynchronous to ``clk``. No phase relation is needed

Each clock drives its own tree from its pin. The insertion delay below is the
mean arrival at the registers, the point from which the port budgets count. It
is measured by sign-off with the block's own SDC, which drives each clock pin
from a BUFx2_ASAP7_75t_R, so the driver's delay is included.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 22 20

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Flop arrivals, late, no derate (ps)
     - Liberty clock tree path, min to max (ps)
   * - ``clk``
     - SS
     - 279.5
     - 263.1 to 319.0
     - 134.4 to 304.3
   * - ``clk``
     - TT
     - 202.2
     -
     - 99.3 to 233.0
   * - ``clk``
     - FF
     - 159.6
     - 145.5 to 189.6
     - 79.4 to 192.5
   * - ``pclk``
     - SS
     - 181.6
     - 156.9 to 198.3
     - 100.0 to 164.3
   * - ``pclk``
     - TT
     - 128.4
     -
     - 73.0 to 121.8
   * - ``pclk``
     - FF
     - 98.6
     - 83.3 to 108.5
     - 57.9 to 97.3

The flop arrivals come from the project's clock report, run on sign-off's SPEF.
The last column is the insertion delay that the Liberty models carry for the
clock pin, early and late with the block's derates, from the edge that a
BUFx2_ASAP7_75t_R gives the pin. Balance the chip's tree so that the block's
clock pin is reached earlier than the neighbours' registers by the mean arrival
of its corner, and the budgets below hold as written. Of the mean arrival, the
BUFx2 driver accounts for about 45 ps at SS, which your own driver replaces.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 46

   * - Port
     - Kind
     - Notes
   * - ``rst_n``
     - asynchronous, active low
     - synchronized inside on ``clk``. Pin at x = 101.00 um, south edge
   * - ``presetn``
     - asynchronous, active low
     - synchronized inside on ``pclk``, and on ``clk`` for the core half of
       the counter snapshot handshake. Pin at x = 92.03 um, south edge

Either reset may assert at any time and in any order. While a reset is low every
valid and ready output of its domain is low. The logic behind each reset clears
synchronously, so keep its clock running while the reset is low, and both clocks
while ``presetn`` is low. Counting the first edge that samples the port high as
edge 1, the reset is released at edge 2, and every port of the domain takes a
transfer offered to it by edge 4. Both reset inputs are timed only up to their
synchronizers, with a 1.25 ns ``set_max_delay``, and carry no input delay.

A reset of one domain alone leaves the other running. A ``rst_n`` reset loses
every lookup, range and invalidation in flight, clears the streams, the staged
translations and the core counters, and keeps the APB registers. A ``presetn``
reset returns the APB registers to their reset values, holds ``apb_pready`` low
so that an access waits, and leaves the core running with the control values it
last received. It also resets the core half of the snapshot handshake and the
core's copy of the counters. The core takes the reset value of CTRL after
``presetn`` is released. The Interface specification lists what each unit
keeps.

A counter snapshot holds the counts and STATUS[6:1] of one ``clk`` edge, four
edges before the one at which the core captured them, and a ``rst_n`` reset
never changes what the APB side copies.

Port timing
===========

The budgets are delays outside the block, counted from the mean clock arrival
at the block's registers. Every minimum delay is 0. Each signal input is driven
by a BUFx2_ASAP7_75t_R and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 36 7 8 8 8

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input (ps)
     - Output (ps)
   * - lookup request
     - ``lookup_req_valid``, ``lookup_req_data[95:0]`` in, ``lookup_req_ready``
       out
     - west
     - ``clk``
     - 500
     - 560
   * - lookup response
     - ``lookup_rsp_valid``, ``lookup_rsp_data[71:0]`` out,
       ``lookup_rsp_ready`` in
     - west
     - ``clk``
     - 500
     - 560
   * - prefetch request
     - ``prefetch_req_valid``, ``prefetch_req_data[95:0]`` out,
       ``prefetch_req_ready`` in
     - east
     - ``clk``
     - 625
     - 680
   * - completion
     - ``completion_valid``, ``completion_data[127:0]`` in,
       ``completion_ready`` out
     - east
     - ``clk``
     - 625
     - 680
   * - invalidation
     - ``inval_req_valid``, ``inval_req_data[95:0]``, ``inval_cpl_ready`` in,
       ``inval_req_ready``, ``inval_cpl_valid``, ``inval_cpl_data[15:0]`` out
     - east
     - ``clk``
     - 625
     - 560
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr`` out
     - south
     - ``pclk``
     - 5000
     - 5000
   * - scan
     - ``scan_in[6:0]``, ``scan_out[6:0]`` on ``clk``, ``scan_in[7]``,
       ``scan_out[7]`` on ``pclk``
     - south
     - both
     - 500 (4000 on ``pclk``), 2000 in shift
     - 500 (4000 on ``pclk``), 2000 in shift

In the hand-off SDC every budget is a ``set_input_delay`` or
``set_output_delay`` with a ``-reference_pin``, the clock pin of one register
whose arrival is nearest the mean at every corner. That pin is inside the block,
so the SDC serves only when you time the block flat from its netlist and SPEF.
At chip level, time the block as a cell through its Liberty model, whose arcs
count from the block's clock pin and include the insertion delay. The
neighbour's register and the chip wiring must fit in the budget, counted from a
clock edge that reaches the neighbour when it reaches the block's registers.

Pins and reserved tracks
========================

.. list-table::
   :header-rows: 1
   :widths: 8 8 54 10

   * - Edge
     - Layer
     - Ports
     - Pins
   * - west
     - M4
     - ``lookup_req_*`` (y = 5.2 to 74.6 um), ``lookup_rsp_*`` (y = 75.4 to
       127.6 um)
     - 172
   * - east
     - M4
     - ``inval_cpl_*`` (y = 5.2 to 11.3 um), ``inval_req_*`` (11.7 to
       46.3 um), ``prefetch_req_*`` (46.6 to 81.2 um), ``completion_*`` (81.6
       to 127.6 um)
     - 344
   * - south
     - M5
     - ``scan_in`` (x = 6.1 to 12.8 um), ``scan_en``, ``test_mode``,
       ``apb_*`` (15.6 to 91.1 um), ``presetn``, ``pclk``, ``clk``, ``rst_n``
       (92.0 to 101.0 um), ``scan_out`` (105.5 to 137.0 um)
     - 103

Signal routing inside the block uses M1 to M7. M8 and M9 carry power.

One track in four on M6 and M7 is left empty across the whole block for chip
routes that cross it. The reserved tracks are the first of every four on the
kit's track grid, counted from the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 8 14 22 12 12

   * - Layer
     - Direction
     - First reserved track
     - Pitch (um)
     - Tracks
   * - M6
     - horizontal
     - y = 0.016 um
     - 0.256
     - 515
   * - M7
     - vertical
     - x = 0.016 um
     - 0.256
     - 758

The LEF abstract keeps every one of these tracks open, with the block's own M6
and M7 wires as exact obstructions. Place the block in R0 with x and y on a
multiple of 0.064 um, so that its reserved tracks fall on the kit's M6 and M7
grid (offset 0.016 um, pitch 0.064 um). The block is 3030.75 pitches wide and
2058.75 tall, so a mirrored placement keeps the tracks on the grid only with its
origin 0.016 um short of such a multiple in the mirrored direction. Route across
the block on the reserved tracks only.

Supply and IR drop
==================

The supply pins are the block's M9 straps, where the chip grid lands: ten VDD
and ten VSS straps, each 1.6 um wide, running from y = 3.23 to 129.6 um, one
pair every 20.24 um from x = 3.16 um.

The block's own static drop in run 12, counted from those pins with ideal
supplies, is 7.96 mV on VDD (1.137%) and 8.46 mV on VSS (1.209%), at the TT
supply of 0.7 V and with 1.2 mW for each 128x64 macro and 0.6 mW for each
32x46 macro (estimate). The worst point is the completion buffer macro
``u_completion.u_buffer[0]``. The specification's limit is 2.5% per rail for
the block and the chip grid together, because the drops add. This leaves 1.36%
(9.5 mV) on VDD and 1.29% (9.0 mV) on VSS for the chip grid up to the M9 pins.

Scan and modes
==============

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 30

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Resets
     - Clocks
   * - func
     - 0
     - 0
     - as driven
     - ``clk`` 800 MHz, ``pclk`` 100 MHz
   * - shift
     - 1
     - 1
     - held at 1
     - both 200 MHz

Tie ``scan_en`` and ``test_mode`` to the chip's test controller, which holds both
at 0 in functional operation. ``test_mode`` opens every clock gate and makes
both resets follow their ports directly. Only these two modes are timed. In
shift, the tester and the chip's scan routing take 2000 ps of the 5000 ps cycle
on each side of the block.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 40

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 6
     - ``clk``
     - 1377 (chain 0), 1378 (the others)
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 7
     - ``pclk``
     - 294
     - ``scan_in[7]`` to ``scan_out[7]``

The chains are inserted after placement, so they exist in the hand-off netlist
and not in the RTL, where ``scan_out`` is tied low. The ten synchronizer flops
of the three reset synchronizers and the two toggle synchronizers stay out of
the chains.

Hand-off views
==============

``make views`` collects the views of the final stage in ``build/views``, with
``MANIFEST``, which lists every file with its size and SHA-256 checksum and the
commit that built them, marked dirty when the tree held changes. ``make
check-views`` reads each view back as its user does.

.. list-table::
   :header-rows: 1
   :widths: 18 62

   * - File
     - Contents and how to read it
   * - ``tpe.gds``
     - the merged stream of the final database, top cell ``tpe``. It is
       exactly the file that sign-off's LVS judged. The 18 macros are empty
       cells named after the kit's abstracts, so merge your memory layout at
       chip level
   * - ``tpe.v``
     - the final netlist with the scan chains, without fill, decap and tap
       cells. It is exactly the netlist of sign-off's gate-level simulation
   * - ``tpe.lef``
     - abstract with the pins above, VDD and VSS on M9, and obstructions. M6
       and M7 carry the block's wires shape by shape and leave the reserved
       tracks open. The other layers carry merged obstructions
   * - ``tpe_slow.lib``, ``tpe_typical.lib``, ``tpe_fast.lib``
     - timing models at SS (0.63 V), TT (0.7 V) and FF (0.77 V), each written
       in a session with that corner alone loaded, from the functional
       constraints and the SPEF. Their arcs carry the block's derates. Read
       one with the cell libraries of its corner, for max paths
       (``read_liberty -max``)
   * - ``tpe_slow_early.lib``, ``tpe_typical_early.lib``,
       ``tpe_fast_early.lib``
     - the early models of the same corners, for min paths
       (``read_liberty -min``). Each is its corner's model with every
       clock-to-output table moved to the output's earliest arrival. Setup,
       hold and clock tree arcs are the same as in the model
   * - ``tpe.spef``
     - parasitics of the routed block from OpenRCX with the kit's rule file
       and via resistance. The kit has one extraction corner, so the one file
       serves SS, TT and FF. It differs from sign-off's extraction only in its
       date line
   * - ``tpe_func.sdc``, ``tpe_shift.sdc``
     - the constraints of each mode as resolved on the routed block. They name
       no file and read with no unmatched object against ``tpe.v`` and
       ``tpe.spef``. Times are in ps, the unit of the kit's Liberty
   * - ``rules.tcl``
     - the manufacturability rules, as the flow applies them
   * - ``integration.rst``
     - these notes

Read the netlist, SPEF and one mode's SDC together in OpenSTA with the kit's
cell libraries and the macros' Liberty to time the block flat. With the SS
libraries this gives the sign-off figures of run 12, setup +2.0 ps and hold
+11.1 ps in func.

The manufacturability rules
===========================

``flow/kit.tcl`` copies the installed kit's technology, cell and macro LEF, the
cell Liberty of every corner (the oldest release where the kit has two), the
macro views and the track and RC settings into ``build/kit`` at build time. It
reads the copy back and records in ``build/kit/padded_masters.txt`` the masters
that take padding. The placement stage and the project's own checks read their
Liberty from this copy, and the other stages read the installed kit itself. No
rule edits a kit file. ``flow/rules.tcl`` applies each rule in the stages, by
procedures that query the loaded libraries and the database:

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Procedure
     - Where the flow calls it
   * - ``rules_reserve_tracks``
     - floorplan, after the tracks are made. It puts a routing blockage on
       every fourth M6 and M7 track over the whole die
   * - ``rules_reserved_tracks``
     - power grid, which sets its M5 to M8 via stacks between the reserved
       tracks
   * - ``rules_padding``
     - every session before detailed placement. Padding lives in the placer's
       memory, not in the database
   * - ``rules_clock_layers``
     - clock tree, routing, ECO and final timing. It holds the clock trunk
       nets to M6 and M7

Apply ``rules_padding`` and ``rules_clock_layers`` in the chip flow in the same
way, so that the padding and the clock layer rule hold across the chip. The
reserved tracks are the block's side of the crossing rule. At chip level you
use them and must not block them again.

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Limitation
     - Figure (run 12)
   * - Sign-off passes, with the release bars, and the clock trunks keep to
       M6 and M7
     - SIGNOFF PASS in run 14, 0 trunk segments off M6 and M7 in 122 trunk
       nets
   * - Setup margin at SS, func
     - +1.95 ps (estimate)
   * - Hold margin at FF, func
     - +2.1 ps (estimate)
   * - The clock report holds each macro clock pin to its own window of
       offsets from the flops around it. The windows were derived from run
       11's routed slacks. Every pin is inside its window at SS and FF
     - data way 0 has 0.9 ps of room at FF (estimate)
   * - DRC runs on sampled windows only
     - 56 of 280 windows, 0 judged markers, 25,012 markers of the classes
       that stock blocks also break
   * - Timing, power and IR drop rest on the macros' typical-only views, with
       a 10% derate
     - estimates
   * - The Liberty models differ from the block's own timing (see below)
     - estimates
   * - The early models put the earliest change of an output slightly
       late (see below)
     - up to 6.6 ps at SS (estimate)
   * - The shift SDC leaves the flops behind clock gates untimed in OpenSTA,
       where ``test_mode`` holds every gate's test enable at 1. With the 1,001
       test-enable pins held at 0, as the flow's own shift timing does, every
       endpoint is timed
     - 12,507 unconstrained endpoints

Liberty model against the block
-------------------------------

The models come from OpenSTA's ``write_timing_model``, one corner to a
session, with the functional constraints and the SPEF. The writer would count a
driving cell into every arc on top of your own driver, so the constraints lose
theirs, and each input keeps the transition that a BUFx2_ASAP7_75t_R gives it
instead. The writer also sets every ``set_timing_derate`` aside, so the block's
derates (5% on cells and nets, 10% on the macros) go into annotated delays
before it runs. Every arc of the models carries them: setup, hold,
clock-to-output and the clock tree paths.

Leave the block's instance out of your own cell derates for that reason, for
example:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells u_tpe0]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_tpe0]

Your derates still apply to your own cells and wires around the block. The
arcs do not follow the transition at an input, because the setup and hold arcs
are single values and the clock-to-output tables depend on the load only. With
a driver much stronger or weaker than BUFx2_ASAP7_75t_R, time the block flat.

Read each corner's two models together, for example at SS:

.. code-block:: tcl

   read_liberty -max tpe_slow.lib
   read_liberty -min tpe_slow_early.lib

``write_timing_model`` writes one clock-to-output arc for each output, from
the latest arrival, and OpenSTA takes that arc for the earliest arrival too:
read alone, a model puts the earliest change of an output up to 616, 439 and
349 ps later than the block makes it at SS, TT and FF (``apb_prdata[14]``, run
12). The early model holds the earliest arrivals. The model session measures
each output's earliest arrival, rising and falling, before it annotates the
derated delays, and its latest after writing the model, in the same way as the
writer. Each clock-to-output table of the early model is the model's table
moved earlier by the difference. The earliest arrivals are measured without
the annotated delays, since the SDF holds one delay for each input-to-output
path of a cell, so a cell's state-dependent arcs lose their least delay: on run
13's database at SS, the falling arc B2 to Y of one AO32x1_ASAP7_75t_R read
42.6 ps annotated against 28.8 ps from the library, and an early model built
from annotated arrivals put ``apb_prdata[6]`` 19.3 ps late.

Each corner's pair of models, written in this way by run 14 (the same placed,
routed and repaired database as run 12), was read in OpenSTA
around a one-instance wrapper, with the budgets of ``tpe_func.sdc`` counted
from the clock pins, propagated clocks, a BUFx2_ASAP7_75t_R on every input,
5 fF on every output, and the block's derates on the wrapper but not on the
models. The block itself was timed on the routed database with sign-off's SPEF
of the same corner and the functional constraints. Every port of the four
interfaces was compared (418 timed ports), and ``make check-views`` repeats the
comparison. The table gives the largest optimism left at any port of each
interface (estimates).

.. list-table:: Model optimism at the worst port, ps at SS / TT / FF
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Input setup (model accepts a later arrival)
     - Input hold (model accepts an earlier arrival)
     - Output, latest arrival (model is earlier)
     - Output, earliest arrival (model is later)
   * - lookup
     - 5.9 / 4.5 / 3.5
     - 3.9 / 2.4 / 2.3
     - 0 / 0 / 0
     - 6.6 / 4.9 / 3.6
   * - prefetch and completion
     - 5.9 / 4.5 / 5.2
     - 1.1 / 1.4 / 0
     - 0 / 0 / 0
     - 6.6 / 4.8 / 3.6
   * - invalidation
     - 6.0 / 4.5 / 3.5
     - 8.5 / 7.9 / 6.5
     - 0 / 0 / 0
     - 6.4 / 4.7 / 3.7
   * - APB
     - 6.0 / 4.4 / 3.5
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 6.4 / 4.5 / 3.4

Where the figure is 0, the model is pessimistic at every port of the
interface. Every figure is within 10 ps, the check's tolerance. What is left
at the inputs is most likely the Liberty pin, which holds the wire behind a
port as one capacitance, so your driver sees no wire resistance. The largest
input figure is on ``inval_req_valid``, whose pin a BUFx2_ASAP7_75t_R drives
with a 190 ps transition at SS, against 13 ps at the median input. The early
output figures are nearly the same at every output of a corner (5.1 to 6.6 ps
at SS). On the one path read in full (``apb_prdata[6]`` falling, SS, run 13's
database), the model session's clock tree path from ``pclk`` to the output of
its first buffer took 38.4 ps, with 4.1 ps of wire and a 129 ps transition at
the buffer's input, where the block behind a BUFx2_ASAP7_75t_R took 32.6 ps
with a 108 ps transition: the same single-capacitance pin, on the clock side.
The other outputs were not traced. The hold arcs of the inputs come from the writer's own min
analysis on annotated delays, so the state-dependent arcs above may account
for part of the input hold figures; this was not measured. Leave the larger
of these figures as hold margin at the block's outputs and inputs.

The earliest output arrivals in the block, counted from the edge at the driver
of the clock pin, are below; they are what the early models give within the
figures above.

.. list-table:: Earliest output arrival in the block, ps
   :header-rows: 1
   :widths: 30 14 14 14

   * - Interface
     - SS
     - TT
     - FF
   * - lookup
     - 368.2
     - 265.2
     - 207.0
   * - prefetch and completion
     - 354.5
     - 252.7
     - 195.2
   * - invalidation
     - 392.9
     - 281.7
     - 218.9
   * - APB
     - 323.8
     - 226.6
     - 172.1

All figures rest on the macros' typical-only views and are estimates. They hold
for the functional mode, a BUFx2_ASAP7_75t_R on every input and 5 fF on every
output. The models were compared in the functional mode only.
