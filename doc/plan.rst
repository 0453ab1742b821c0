==================================
Bacolod-TPE specification and plan
==================================

Bacolod-TPE is the range-translation prefetch engine of a SmartNIC's PCIe Gen5
x16 endpoint. There is one beside the address translation cache of each PCIe
controller. It sees every miss of the cache as a lookup, learns sequential and
strided DMA streams per PASID, asks the ATS request engine for translations of
whole page ranges ahead of use, and stages the returned translations so that a
later lookup hits. Host invalidations discard or trim what is in flight and
sweep what is staged.

The block is closed on ASAP7 at 800 MHz at the SS corner (0.63 V, 100 C), with
an estimated 50,000 cells and 18 SRAM macros. It is one flat level, whose top
module and sign-off level are both ``tpe``. A flat block of this size fits one
flow run and needs no budgets or abstracts between levels. What you see at the
ports and registers is fixed in the Interface specification. This document
says how the block does it.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 20 27 35

   * - Unit
     - Module
     - Storage
     - Job
   * - Lookup front end
     - ``tpe_lookup``
     - port register, response queue of 8
     - accepts a request in every cycle that the queue has room, feeds the
       stream table and the staging lookup, returns responses in order
   * - Stream table
     - ``tpe_stream_table``
     - ``STREAMS`` entries in flops
     - matches and updates one request per cycle, keeps each stream's class,
       confidence and prefetch pointer, passes ranges
   * - Issue queue
     - ``tpe_issue_queue``
     - 8 ranges in flops
     - drops duplicate ranges, allocates tracker entries, drives the prefetch
       request port
   * - In-flight tracker
     - ``tpe_inflight``
     - 24 entries in flops
     - holds each issued range with a kill mask of one bit per page until its
       last beat is handled
   * - Completion buffer
     - ``tpe_completion_buffer``
     - two 32x46 register files side by side
     - holds 32 returned beats until install
   * - Staging buffer
     - ``tpe_staging``
     - 8 tag and 8 data 128x64 macros, valid bits and round-robin pointers in
       flops
     - lookup, install and sweep pipelines and the tag-macro arbiter
   * - Invalidation unit
     - ``tpe_invalidate``
     - one registered invalidation
     - marks the tracker, starts the sweep, holds the completion for an
       offered response
   * - APB registers
     - ``tpe_apb_regs``
     - CTRL, STATUS and snapshot copies on ``pclk``
     - configuration and counters across the clock crossing

Memories, clock gates and synchronizers sit behind the wrappers
``tpe_sram_128x64``, ``tpe_regfile_32x46``, ``tpe_clock_gate`` and ``tpe_sync``.
The project has its own simulation models of both macros, because the kit's
register-file model ORs each write into the old word and ignores its write mask.

Memories and words
==================

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Macro
     - Size (um)
     - Count
     - Use
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 8
     - tag words, one macro per way
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 8
     - data words, one macro per way
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 2
     - completion buffer, 92 bits per entry

A staged entry covers a naturally aligned range of 1, 2, 4 or 8 pages inside one
granule. Its set is VA[21:15] XOR VA[28:22] XOR PASID[6:0] of its base page, so
streams of one PASID that lie 2 MB apart fall in different sets. The sweep
recovers VA[21:15] from the set index, the tag and the PASID.

.. list-table:: Tag word
   :header-rows: 1
   :widths: 12 30 40

   * - Bits
     - Field
     - Notes
   * - 20:0
     - PASID key
     - {pasid_valid, pasid}
   * - 55:21
     - VA[56:22]
     -
   * - 58:56
     - base offset
     - VA[14:12] of the staged base
   * - 60:59
     - size
     - log2 pages of the staged range
   * - 61
     - W
     - checked before the way is chosen
   * - 62
     - X
     - checked before the way is chosen
   * - 63
     - Priv
     - checked before the way is chosen

Validity is not in the tag word. Eight valid flops per set (1,024 in all) are the
only record of it, which frees the word for the three permission bits and lets a
sweep clear a set without writing the macros. A 3-bit round-robin pointer per
set sits beside them.

.. list-table:: Data word
   :header-rows: 1
   :widths: 12 30 40

   * - Bits
     - Field
     - Notes
   * - 39:0
     - PA page
     - of the staged base
   * - 46:40
     - attributes
     - R, W, U, X, Priv, Global, NoSnoop
   * - 63:47
     - zero
     -

A completion buffer entry keeps the beat as it arrived: translated address bits
51:12 (40 bits), S, R, W, U, X, Priv, Global and N (8), the index (5), the
offset (3), last and an error flag (status not zero). These 58 bits fill part of
the 92. The size, the trim and the PA of the staged base are worked out at
install, when the kill mask is read again. Both register files are written with
their full mask, and a word written in one cycle is read no earlier than the
next, since the macro returns the old word on a read at the same edge.

Pipelines
=========

A request accepted in cycle c flows through the lookup pipeline as below. The
tag macros sit in four columns beside channel A and the data macros beside
channel B (see Floorplan).

.. list-table:: Lookup
   :header-rows: 1
   :widths: 10 70

   * - Cycle
     - Action
   * - c
     - handshake at the west port, request into the port register
   * - c + 1
     - arbiter grants the tag macros, set index to all eight tag macros,
       captured at the end of the cycle. The request is also registered toward
       the stream table
   * - c + 2
     - tag words out. Each way compares key, VA[56:22], range and permission
       against its valid flop, and the lowest permitted hit is registered
   * - c + 3
     - only the hit way's data macro is enabled and captures the set index
   * - c + 4
     - data word through the way mux in channel B, PA page formed, response
       written into the queue
   * - c + 5
     - response offered at the port
   * - c + 6
     - spare, for closure to spend if it must

The response queue holds 8, so it has room for every lookup in flight and the
macro pipeline never stalls. A lookup that is not granted in c + 1 passes down
the same pipeline as a bubble and returns in order with looked_up = 0, also in
c + 5. An invalidation accepted while lookups are in the pipeline or the queue
turns them into misses, except the response being offered.

Two ways of a set can hold different translations of one page. The issue queue
compares a new range only with queued and in-flight ranges, so a page that is
already staged can be fetched again. If the host has remapped the page in the
meantime, the second copy carries the new translation, and both copies stay
until the invalidation that removes the older one completes. The lowest hitting
way wins. Its answer is legal because that invalidation has not completed, and
the sweep removes both ways. The way mux must therefore remain a priority
choice and never OR the data of several hitting ways.

**Stream table.** The training request is registered once more near the
stream table in c + 1. Match and update complete in c + 2, so a request of the
same stream in the next cycle matches the updated entry. Each entry computes its
own page step beside its compare and updates itself with its own hit bit, so no
32-way mux lies in the loop. The key is fanned out to all entries and a one-hot
update comes back each cycle. Neither can be pipelined away, and this loop is
the one that ``STREAMS`` lengthens. Confident entries then offer ranges, and one
is passed per cycle in round-robin order.

**Issue.** A passed range is compared with the 8 queued ranges and, through the
tracker's check port, with the 24 tracker entries, and is dropped on an overlap.
The compares run in the cycle in which the range is offered, ahead of its
check, and their results are registered. In the check cycle an entry released
since then is masked by its valid bit. An entry loaded since then held no range
at the compare, and its new range is compared directly: the range enqueued by
the previous check, or the head just allocated to the tracker, which stays in
the queue until the end of the check cycle.
In cycle a the head takes the lowest free tracker entry. At the end of a + 1 the
prefetch request register near the east edge is loaded, and the request is
offered from a + 2. Allocation waits while that register holds a request that is not being
accepted.

.. list-table:: Install (beat accepted in cycle a, no waiting)
   :header-rows: 1
   :widths: 10 12 58

   * - Cycle
     - Stage
     - Action
   * - a
     - accept
     - handshake, beat registered at the port
   * - a + 1
     - write
     - beat written into the completion buffer
   * - a + 2
     - I0
     - oldest beat read from the buffer
   * - a + 3
     - I1
     - tracker entry read by index, tag and data words formed
   * - a + 4
     - I2
     - tag-macro grant, kill mask read again, trim or drop, victim chosen, tag
       written, valid flop set, tracker entry freed on the last beat
   * - a + 5
     - I3
     - wait for the data slot
   * - a + 6
     - I4
     - data word written into the victim's data macro

When I2 does not get the tag macros, it keeps its beat, and I1 and I0 hold
theirs. No beat is read from the buffer while I2 waits, so the pipeline needs no
skid buffer.

**Tag-macro arbiter.** In each cycle the eight tag macros serve the sweep, else
an install in I2, else a lookup in c + 1. A tag grant in cycle g owns the data
macros in cycle g + 2. A lookup granted in g reads its hit way's data then, and
an install granted in g writes its data then. An install and a lookup therefore
never meet on a data macro, and a lookup granted before an install sees the old
tag and data while one granted after sees both new. Every beat takes one tag
grant, whether it is staged or dropped. Lookups and installs wait for the whole
sweep, including the cycles in which it only clears valid flops.

.. list-table:: Invalidation and sweep
   :header-rows: 1
   :widths: 16 64

   * - Cycle
     - Action
   * - v
     - request seen while idle. Its fields and decoded range mask are
       registered with ready still low. The fields are loaded in every idle
       cycle, so the port's valid does not reach their load enable
   * - v + 1
     - ``inval_req_ready`` high
   * - c (>= v + 1)
     - handshake. The registered range is compared with all 24 tracker
       entries and the entry being allocated, and kill bits are written at the
       end of c. This includes ranges whose prefetch request has not yet been
       accepted, which lose the covered pages like the others. Lookups in
       flight are marked to return as misses
   * - c + 1 + 2s
     - sweep reads the tags of set s (s = 0 to 127)
   * - c + 2 + 2s
     - matching ways' valid flops cleared at the end of the cycle
   * - c + 256
     - sweep done
   * - c + 257
     - completion offered, or later if a held response is still offered

Registering the request before ready rises gives the kill compare a full cycle
from flops. From the port, 1250 - 625 - 35 = 590 ps would not hold a size decode,
the broadcast to 24 entries and a 66-bit masked compare. Both ranges are
naturally aligned powers of two, so an overlap is an equality of the bits above
the larger size.

Throughput and round-trip bounds
================================

Each beat takes one tag cycle. With b beats per range and one range every two
cycles, installs take b/2 of the tag cycles. At b = 1 installs take half the
cycles and lookups get the other half, while the stream table still takes a
request every cycle. At b = 2 installs would take every cycle and no lookup
would be looked up, and beyond that the completion buffer fills and the prefetch
rate falls to the install rate. The install port therefore carries one request
every two cycles only for single-beat ranges.

A tracker entry is held from its allocation until its last beat reaches I2. At
one request every two cycles, the 24 entries cover 48 cycles. One request every
two cycles is therefore sustained only while the ATS round trip (allocation to
acceptance of the last beat, including the two issue cycles) plus the install
time (acceptance to I2, 4 cycles when nothing waits) stays under 48 cycles. The
workload returns single-beat completions within 40 cycles of the request, which
gives 2 + 40 + 4 = 46 cycles. A sweep stops installs for 256 cycles, so the
tracker fills and prefetching pauses during it. The prefetch figure is therefore
measured without a sweep in its window.

Stream count
============

``STREAMS`` is the sizing parameter of the stream table. The architects accept
24 to 40, and 32 is planned. It is set from the first synthesis, within that
range, to the value whose cell count comes nearest 50,000. Per-cycle throughput
does not depend on it. It sets the stream table's area and the fan-out of the
match loop.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 42

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``clk``
     - 1.25 ns
     - 5 ns
     - every unit except the APB registers
   * - ``pclk``
     - 10 ns
     - 5 ns
     - APB registers, asynchronous to ``clk``

Both clocks carry 35 ps of setup and 8 ps of hold uncertainty in every mode, and
hold is also met at the FF corner. Paths between the two clocks are bounded by a
maximum delay of one core period. Every crossing uses ``tpe_sync``. CTRL and the
snapshot request cross on one toggle handshake, and the core's counter and
status copies cross as held data that the returning acknowledge qualifies.
The core half of that handshake and the snapshot belong to the APB side. They
reset from ``presetn`` through a third synchronizer on ``clk``
(``u_handshake_reset``), never from ``rst_n``, so a core reset cannot change a
snapshot while the APB side copies it or repeat a capture that was already
acknowledged. That synchronizer takes the APB side's synchronized reset and
asserts as well as releases at an edge of ``clk``, so the capture of CTRL never
sees ``presetn`` between edges and the core half stays in reset until the APB
side has left its own. The APB side holds the values it sends through its
reset. The counters clear
from a synchronized copy of the core reset (``u_counter_reset``), and each
event and status bit passes a ``tpe_sync`` before it reaches a counter or the
snapshot, so a capture sees each counter whole, either before or after its
clear. Release 1.0 lacked these, and the reset-domain ECO added them.

Each reset port is asserted asynchronously and released by a two-stage reset
synchronizer on its own clock. Everything behind it resets synchronously,
because ASAP7 has no scan flop with an asynchronous reset. The top gates every
valid and ready of a domain with its synchronized reset, which asserts at once,
so no port accepts a transfer while the logic behind it is in reset. What each
reset alone keeps and loses is stated in the Interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 54

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - both clocks at 200 MHz, every clock gate open, both resets taken
       straight from their ports

Floorplan
=========

The outline is a 1.5:1 rectangle sized for 56% utilization. From the
estimate of 6,500 um2 of cells and the macros' 5,983 um2 (16 x 361.15 plus
2 x 102.14), the block holds 12,483 um2. Divided by 0.56 that is 22,291 um2, so
the width is sqrt(1.5 x 22,291) = 182.9 um and the height 121.9 um. The core is
about 183 x 122 um. The outline is recomputed from the first synthesis and
fixed at RTL freeze. Scan flops are swapped in after placement, so that
recomputation counts every flop at its scan size (SDFHx1 is 1.35 um wide against
1.08 um for DFFHQNx1).

The sixteen 128x64 macros stand in four columns of four, flush with the north
edge. A column is 4 x 21.6 = 86.4 um tall, which leaves a band of 35.6 um below.
From west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 12 48

   * - x (um)
     - Width
     - Contents
   * - 0 to 10
     - 10
     - lookup port register, response queue and response registers
   * - 10 to 26.72
     - 16.72
     - data ways 0 to 3, mirrored (MY), pins facing east
   * - 26.72 to 44.72
     - 18
     - channel B (data address and enables, way mux, response path)
   * - 44.72 to 61.44
     - 16.72
     - data ways 4 to 7, R0, pins facing west
   * - 61.44 to 65.44
     - 4
     - macro backs, no pins
   * - 65.44 to 82.16
     - 16.72
     - tag ways 0 to 3, MY, pins facing east
   * - 82.16 to 100.16
     - 18
     - channel A (arbiter, set index, tag compare, hit register, sweep compare)
   * - 100.16 to 116.88
     - 16.72
     - tag ways 4 to 7, R0, pins facing west
   * - 116.88 to 183
     - 66.12
     - stream table (west part), issue queue, tracker and invalidation unit
       against the east pins, completion buffer beside the tracker

The macros' pins all lie on one side on M4, so each pair of columns faces its own
channel and no macro is rotated. The data ways lie west because the response
leaves at the west edge, and the tag ways lie next to the sweep and install
logic in the east. The band below the columns carries the request pipeline
toward the stream table, the APB registers and the clock and reset entry.

Derived margins:

* The macros leave 22,326 - 5,983 = 16,343 um2, of which the estimated cells
  fill 40%.
* Each channel is 18 x 86.4 = 1,555 um2 beside 4 x 138 signal pins per side.
* Macros block M1 to M4. The response crosses data ways 0 to 3, and the tag
  compare inputs cross to channel A, on M6, which has 1,350 tracks over a column
  and about 1,000 after the reserved quarter.
* The west edge holds 172 pins, the east 344 and the south 103. On M4, at a
  48 nm pitch, the 122 um east edge has 2,541 tracks, one pin to seven tracks.

Pins are grouped by edge: the lookup request and response on the west, the
prefetch request, completion and invalidation ports on the east, and APB,
clocks, resets and scan on the south. West and east pins are on M4, south pins
on M5.

Manufacturability rules
=======================

The product's three rules come from the foundry yield review and the chip
floorplan. ``flow/rules.tcl`` applies them to a run-time copy of the installed
kit's settings at build time, and the same script goes to chip integration.

.. list-table::
   :header-rows: 1
   :widths: 35 45

   * - Rule
     - How the flow applies it
   * - One site of padding on each side of flops, clock gates and cells with
       five or more signal pins
     - placement padding by master, the masters found by querying their
       signal pins. Every later placement step keeps it
   * - Clock nets from the root to the last buffer level on M6 and M7 only,
       vias and pin stubs excepted
     - those nets get M6 and M7 as their routing layers. Leaf nets from the
       last buffer level to the sinks may use any signal layer
   * - One track in four on M6 and M7 left empty for chip routing across the
       block
     - a routing blockage on the first track of every four, over the whole
       block

A conformance script on the routed database counts the violations of each rule,
and each count must be zero. Every clock gate drives its flops directly, so the
nets behind gates are leaf nets and the layer rule does not reach into the
logic.

Power grid and static IR drop
=============================

M1 and M2 carry the cell rails. M5 carries vertical straps over the core and
over the macros, where it joins their M4 supply stripes. M8 and M9 carry the
main mesh. No strap runs on M6 or M7, and the via stacks from M5 to M8 stand
between the reserved tracks. The block's supply pins are its M9 straps, where
the chip grid lands.

The static drop limit is 2.5% per rail. The check assumes 1.2 mW for each
128x64 macro and 0.6 mW for each 32x46 macro, 20.4 mW for the macros in all, and
takes the cells' power from the workload run on the final netlist. The drop is
counted from the block's M9 pins. The chip's own drop to those pins adds to it,
so the chip grid is held to its own share.

Clock structure
===============

``clk`` enters at the middle of the south edge, and its trunk climbs to M6 and
M7. The macros do not stay on a separate macro tree. Their clock pins get leaf
buffers of their own on the register tree, which the tree stage places 30 to
60 ps ahead of the flops around them at FF on estimated wires. The early clock
was first sized from hold at the macro inputs. Their typical-only views need
50 ps of hold, 55 ps with the 10% derate, against a launch of about 37 ps at FF
and 8 ps of hold uncertainty (estimate). Routing moves every offset, so the
clock report holds each macro to a window taken from the routed figures.

The offset of a macro clock pin is the mean late arrival of the flops that
launch into the macro or capture from it, minus the pin's own arrival, both
without derates. A larger offset (an earlier macro clock) adds hold into the
macro's inputs and setup out of its outputs, and it takes setup from the inputs
and hold from the flops behind the outputs. The low edge of a window is
therefore offset - (slack - 5) / 1.05 for the smaller of the first two slacks,
and the high edge is offset + (slack - 5) / 1.05 for the smaller of the other
two, at each corner. The factor 1.05 is the late derate, which a shift of the
pin carries into the slacks. The 5 ps margin covers what a plain shift leaves
out when a leaf buffer moves: the reconvergence credit and the clock slew at the
macro pin change, and the flops on the worst path need not follow the mean.

The figures below come from the final database of run 11. They were read with
OpenSTA, one corner in each session, with sign-off's SS and FF parasitics and
the functional constraints and their derates (5% on cells and nets, 10% on the
macros). They rest on the typical-only macro views and are estimates. Each row
gives the range over the macros of one kind, in ps. The clock report holds each
macro to its own window.

.. list-table::
   :header-rows: 1
   :widths: 16 7 11 11 11 11 11 11 11

   * - Macros
     - Corner
     - Offset
     - Hold into inputs
     - Setup into inputs
     - Hold out of outputs
     - Setup out of outputs
     - Low edge
     - High edge
   * - Data ways 0 to 7
     - FF
     - 34.5 to 52.3
     - 9.5 to 40.5
     - 841 to 898
     - 160.3 to 175.7
     - 848 to 861
     - 19 to 35
     - 192 to 202
   * - Data ways 0 to 7
     - SS
     - 56.3 to 77.5
     - 73.6 to 114.1
     - 533 to 646
     - 160.2 to 174.1
     - 690 to 748
     - -26 to 3
     - 209 to 229
   * - Tag ways 0 to 7
     - FF
     - 37.2 to 60.7
     - 18.4 to 39.1
     - 460 to 492
     - 166.1 to 202.2
     - 660 to 710
     - 10 to 36
     - 203 to 239
   * - Tag ways 0 to 7
     - SS
     - 59.6 to 94.1
     - 76.8 to 122.4
     - 33.9 to 65.4
     - 143.2 to 231.8
     - 345 to 475
     - -38 to 6
     - 95 to 126
   * - Completion buffers 0 and 1
     - FF
     - 36.9 to 56.1
     - 13.0 to 30.6
     - 762 to 783
     - 127.2 to 127.3
     - 495 to 893
     - 30 to 32
     - 153 to 171
   * - Completion buffers 0 and 1
     - SS
     - 63.9 to 91.6
     - 77.3 to 93.0
     - 431 to 458
     - 78.8 to 86.9
     - 125 to 812
     - -4 to 8
     - 134 to 169

Hold into the inputs sets every low edge, and the FF edges are the higher. The
worst case is +9.5 ps into ``addr_in`` of data way 5, which is 34.5 ps ahead
against its low edge of 31 ps. Hold at FF therefore needs no earlier macro clock than run 11
has. At SS, setup into the tag ways sets their high edges, of which tag way 4
has the lowest (95 ps, with the pin at 59.6 ps). Setup out of the outputs sets
no edge. The windows hold only while the paths around the macros stay as they
were in run 11. The report also prints the four slacks of each macro, and it
fails as not judged when a pin is inside its window while one of them is under
5 ps. After a change to the logic around the macros, you must derive the
windows again.

Stream-table entries, tracker entries and wide pipeline registers are clock
gated. Each gate is an ICGx2 cell that drives at most 32 flops directly on one
leaf net, and its enable is exactly the load condition of those flops, so no
enable mux stands behind it. The gate's test enable is ``scan_en`` or
``test_mode``. ``pclk`` also enters on the south edge and feeds a small tree for
the APB registers. After the tree is built, each test-enable net that reaches
more than 16 gates is split into groups by height, with a buffer for each group.
The split gates spread one enable over a unit's area, and its routed wire is
too slow at the far pins without the split.

Before global routing, every cell with a pin on a trunk net is checked against
the vertical supply straps on M3 to M5. A pin must keep at least 0.05 um of its
shapes 0.1 um clear of any strap, so that a via stack can rise straight to M6
above it. A cell that fails moves along its row, by whole sites and at most 20
sites, to the nearest place that passes and is free with the padding of both
neighbours kept, so no legalization moves it back. A cell with no such place
within reach stays and is reported by the route stage.

The trunk nets are then routed in detail before every other net. M2 to M5 are
blocked outside a window of 0.2 um around each of their pins, widened across
any supply strap that crosses it, and their guides are moved up to M6 and M7
apart from one via stack at each pin. A net that still jogs below M6 away from
its pins is routed again with the jog blocked. The trunk wires are then marked
FIXED, because the detailed router leaves such a net alone and would otherwise
reroute a trunk next to a violation of another net. The other nets are routed
around them.

Threshold voltages
==================

Cells are LVT first, flops and clock buffers included. Timing repair may use
SLVT for at most 35% of the cells, and RVT is used where slack allows. A project
script counts the cells of each threshold in the final netlist.

Scan
====

Full scan uses eight chains, stitched by location after global placement.
Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``pclk`` flops, so no chain
crosses a domain. A script swaps DFFHQN flops for SDFH, because the flow has no
scan replacement for ASAP7. Synchronizer flops stay out of the chains, because
a scan mux in front of a second stage takes from the time that its first stage
has to resolve, and the asynchronously cleared stages have no scan twin. No
chain ends on a synchronizer's first stage. The macros are not scanned.

The reset-domain ECO keeps the released chains. It takes each register that
its patch removes out of its chain, so that the next flop shifts from the
removed one's scan input, and writes its database's chain order for the scan
shift simulation. Its new flops are all synchronizer stages.

Verification
============

The specification and a reference model in SystemVerilog come before the RTL.
A self-checking testbench, written from the specification by someone other
than the RTL's author, drives every interface and checks responses, prefetch
requests and invalidation completions against the model. You select a run with
``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Bench run
     - Content
   * - ``+test=workload``
     - sustained traffic, prints the figures below and gives the activity for
       power
   * - ``+test=directed``
     - one case per design review finding that a bench can show
   * - ``+test=review``
     - design review cases S1 to S4
   * - ``+test=inval``
     - invalidations in mid-traffic
   * - ``+test=backpressure``
     - random ready on every output and gaps on every input
   * - ``+test=errors``
     - error status, R = 0, beats outside their range or for no range, and
       ranges killed in flight
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic
   * - ``+test=apb_reset``
     - ``presetn`` alone in mid-traffic and during an access, with a read in
       the first cycle after release
   * - ``+test=apb``
     - register fields, errors, snapshots and the effect of each CTRL field
   * - ``+test=strides``
     - training, replacement and range requests of sequential and strided
       streams
   * - ``+test=random``
     - mixed traffic with invalidations, back-pressure, errors and both resets

.. list-table:: Figures from the workload run
   :header-rows: 1
   :widths: 30 50 12

   * - FIGURE line
     - Measures
     - Goal
   * - ``stream_updates_per_kcycle``
     - stream updates per 1000 cycles while a lookup is offered every cycle,
       with installs at the prefetch rate and one sweep in the window
     - >= 1000
   * - ``prefetches_per_kcycle``
     - prefetch requests per 1000 cycles while confident streams demand more
       than one range every two cycles, single-beat completions returned
       within 40 cycles
     - >= 500
   * - ``lookups_per_kfree``
     - lookups per 1000 cycles in which a request waited for the tag macros
       and no install or sweep took them
     - >= 1000
   * - ``hit_latency_max``
     - cycles from acceptance to response of the slowest uncontended hit
     - <= 6

Short project scripts cover what the sign-off command does not measure: a scan
shift simulation through every chain, a four-state simulation (Icarus) in which
no control output is unknown after reset, the threshold count, the rules
conformance report, the floorplan check, the clock report of macro arrivals
against their flops and the reset-domain crossing check below.

Reset-domain crossings
----------------------

The sign-off command judges clock-domain crossings but not reset-domain
crossings, so ``scripts/reset_domains.py`` checks them in a synthesized or
final netlist. It works in functional mode, with ``test_mode`` and ``scan_en``
held at 0, and takes every cell function from the kit's Liberty. Each flop's
clock is traced through buffers, inverters and clock gates to ``clk`` or
``pclk``.

The asynchronous nets of a reset port are the port, the outputs of every flop
whose asynchronous clear or set it drives, and the logic of these. Its reset
nets add the flops whose D depends only on reset nets, such as the stages of
``u_handshake_reset`` and ``counter_reset_n``. A flop belongs to the domain of a
reset when its next state is constant while that reset's nets are asserted and
every other net is unknown, and a clock gate then counts as loading only when
its enable is 1. That clear is immediate when the asynchronous nets alone make
the next state constant, since it then needs no edge after the first. A flop
that no reset clears is a data register of its clock's reset (``rst_n`` for
``clk``, ``presetn`` for ``pclk``).

A reset's change starts at its asynchronous nets and at the flops that it
clears immediately, and it spreads to every other flop of its domain whose D or
clock-gate enable reaches it. A reset-domain crossing is a flop of one domain
whose D or clock-gate enable reaches the change of the other reset. Two
exemptions apply. A flop cleared by the same reset is part of that reset's
domain, because the reset holds it for at least two edges. A change stops at a
two-stage synchronizer, that is the stage1 and stage2 flops of one
``tpe_sync`` on one clock, where stage1 drives nothing but stage2. The
report names each crossing, both domains and the registers where the change
enters, and lists the synchronizers that stopped a change. A crossing passes
only when ``scripts/reset_domains.allow`` lists it with a reason, and an entry
that matches nothing fails the check.

.. list-table:: Reset-domain crossings found in release 1.0's netlist
   :header-rows: 1
   :widths: 26 16 58

   * - Crossing register
     - Reset into domain
     - Fix in the reset-domain ECO
   * - ``u_regs.cfg_q[0..5]``, the core's copy of CTRL
     - ``presetn`` into ``rst_n``
     - ``u_handshake_reset`` takes the APB side's synchronized reset and
       asserts at an edge of ``clk``. ``send_ctrl`` and ``send_snapshot`` keep
       their values through the APB reset. One crossing stays, on
       ``send_ctrl``, and is allowed with its reason
   * - ``u_regs.g_snapshot[0..7].value``, through the counters from
       ``counter_reset_n`` and ``event_q``
     - ``rst_n`` into ``presetn``
     - The counter clear passes ``u_counter_reset``, a two-stage synchronizer,
       and each event bit a ``tpe_sync`` before the counter
   * - ``u_regs.snapshot_status[0..5]``, through ``status_q``
     - ``rst_n`` into ``presetn``
     - Each status bit passes a ``tpe_sync``, and ``status_q`` loses its clear

Model checking of the invalidation protocol
-------------------------------------------

The invalidation protocol is model-checked in Murphi at the smallest size at
which requests collide. ``make model`` runs both models outside CI. A model
fails when the checker reports an error, when its log lacks the summary, or
when it runs longer than 300 s.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Model
     - Scope
     - Size
   * - ``model/invalidation_messages.m``
     - messages between the host, the translation cache, this block and the
       ATS request engine. Lookup, install and sweep are single steps, and a
       message that a state does not expect is an error
     - 2 pages in one granule, 2 ways, 2 tracker entries, one lookup
       outstanding, a completion buffer of one beat, up to 2 invalidations
       outstanding at the host
   * - ``model/invalidation_pipeline.m``
     - the install, lookup and sweep pipelines cycle by cycle, with the kill
       marks, the response queue and the tag-macro arbiter
     - 2 pages, 2 sets of 2 ways, 1 tracker entry, a completion buffer of one
       beat, a response queue of 2, a sweep of 4 cycles

Both models check these properties:

* No translation removed by an invalidation is staged, or returned as a hit,
  after that invalidation's completion.
* Responses return in order.
* No beat is installed twice or lost before its tracker entry is released.
* No tag or data macro is accessed twice in one cycle, and a lookup never reads
  the data word of another install.
* From every state, every lookup, range and invalidation can still finish when
  the environment cooperates, so there is no deadlock.

.. list-table:: Model results
   :header-rows: 1
   :widths: 34 14 14 14 12

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 9,779,836
     - 43,154,840
     - 139 to 149
     - no error
   * - pipeline
     - 2,572,080
     - 10,781,932
     - 156 to 162
     - no error
   * - pipeline with 2 tracker entries, without the liveness check
     - 10,811,474
     - 56,292,452
     - 286
     - no error

The figures were measured with rumur 2025.02.02 on this project's build
machine. The state search takes about 49 s of the message model's time and
31 s of the pipeline model's. The rest is the liveness check, which runs on one
thread, so a loaded machine can push a model past the 300 s limit. The last row
was a single run outside ``make model``. Note that the liveness check shows that
every state can drain, not that it drains under a fair environment.

.. list-table:: What the models leave out
   :header-rows: 1
   :widths: 20 60

   * - Model
     - Left out
   * - both
     - more than one PASID, global invalidations, invalidation sizes other than
       one page or one granule, permissions, error status, beats with R = 0,
       reset, the stream table, the counters and the looked_up field
   * - messages
     - the pipelines' timing, more than one lookup or beat in the block, the
       translation cache's own translation requests, and a host that changes a
       page again before its previous change has completed. The cache's
       contents are checked at each fill instead of being stored
   * - pipeline
     - a second tracker entry (except in the extra run), full-depth queues and
       buffers, more than two sets, entries in the first set, which stays
       empty, the issue cycle between allocation and request, requests and
       beats offered while ready is low, invalidations presented while the
       unit is busy, and a completion that is not accepted at once

Broken copies of each model, with one fault planted in each, show that the
checks can fail. These faults were found:

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Model
     - Faults found
   * - messages
     - answered lookups not killed, tracker pages not killed, a large
       translation not clipped to its range (R2), a completion that does not
       wait for a held response, a tracker entry released on every beat, a
       translation cache that applies an invalidation on receipt, and a
       translation cache that holds ``lookup_rsp_ready`` low for a completion
       (found as a deadlock)
   * - pipeline
     - data written in the same cycle as its tag, queued responses, the hit
       stage or the tag stage not killed, the entry allocated in the handshake
       cycle not killed, no trim at I2, a sweep that skips the last set, a
       completion that does not wait for a held response, installs ahead of
       the sweep, and lookups during the sweep

Three broken pipeline copies passed, for sound reasons. Dropping the kill of a
lookup accepted in the handshake cycle changes nothing, because that lookup
asks for the tag macros in the sweep's first cycle and is never looked up.
Serving lookups ahead of installs costs throughput, not safety. Installs in the
sweep's valid-clearing cycles are safe because I2 reads the kill mask again.
The design keeps the stricter order in both cases.

The models also showed that two ways can hold different translations of one
page (see Pipelines). In the trace, page P is staged with translation A, the
host remaps P to B while its invalidation still waits at the endpoint, P is
fetched again and B is staged in a second way. A lookup of P returns A from the
lower way, which is legal until the invalidation completes, and the sweep then
removes both. The bench run ``+test=directed`` repeats it as model case M1. It
holds the invalidation back, stages both translations, expects exactly A from a
read and B from a write, and expects every lookup after the completion to miss.

The models forced these internal rules, which the sections above state with
their pipelines:

* The install pipeline stalls behind I2 and has no skid buffer.
* A completion-buffer word written in cycle t is read in t + 1 at the earliest.
* Lookups and installs wait for the whole sweep.
* The kill covers ranges whose prefetch request has not yet been accepted.

The rules that the ports show, including the translation cache's duties, are
stated in the Interface specification.
