===================================
Bacolod-TPE interface specification
===================================

Bacolod-TPE sits beside the address translation cache of one PCIe controller.
The cache sends it every miss as a lookup request. The block learns sequential
and strided DMA streams per PASID, asks the ATS request engine for translations
of whole page ranges before they are used, stages the returned translations in
an 8-way, 128-set buffer and answers later lookups from it. Host invalidations
arrive on their own port. APB registers on their own clock hold the controls and
the counters.

Terms
=====

A page is 4 KB. A VA page number is VA[56:12] (45 bits) and a PA page number is
PA[51:12] (40 bits). A PASID key is the 21 bits {pasid_valid, pasid}, and keys
are always compared whole. A granule is an aligned group of 8 pages (32 KB), and
granule(p) is p >> 3. A 2 MB region is VA[56:21]. Cycle c is the ``clk`` cycle
whose closing rising edge samples a handshake, so a transfer "in cycle c" takes
effect at the end of c.

Ports
=====

Budgets are the delays outside the block, from the clock edge at the port. The
minimum input and output delay is 0 for hold.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 20

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     - none
     - 800 MHz clock
   * - ``pclk``
     - in
     - 1
     - none
     - 100 MHz clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous, active low
   * - ``presetn``
     - in
     - 1
     - none
     - asynchronous, active low
   * - ``lookup_req_valid``, ``lookup_req_data``
     - in
     - 1, 96
     - clk
     - 500 ps
   * - ``lookup_req_ready``
     - out
     - 1
     - clk
     - 560 ps
   * - ``lookup_rsp_valid``, ``lookup_rsp_data``
     - out
     - 1, 72
     - clk
     - 560 ps
   * - ``lookup_rsp_ready``
     - in
     - 1
     - clk
     - 500 ps
   * - ``prefetch_req_valid``, ``prefetch_req_data``
     - out
     - 1, 96
     - clk
     - 680 ps
   * - ``prefetch_req_ready``
     - in
     - 1
     - clk
     - 625 ps
   * - ``completion_valid``, ``completion_data``
     - in
     - 1, 128
     - clk
     - 625 ps
   * - ``completion_ready``
     - out
     - 1
     - clk
     - 680 ps
   * - ``inval_req_valid``, ``inval_req_data``
     - in
     - 1, 96
     - clk
     - 625 ps
   * - ``inval_req_ready``
     - out
     - 1
     - clk
     - 560 ps
   * - ``inval_cpl_valid``, ``inval_cpl_data``
     - out
     - 1, 16
     - clk
     - 560 ps
   * - ``inval_cpl_ready``
     - in
     - 1
     - clk
     - 625 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - pclk
     - 5 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - 5 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - none
     - static in each mode
   * - ``scan_in``
     - in
     - 8
     - clk, pclk
     - 2.5 ns, shift mode only
   * - ``scan_out``
     - out
     - 8
     - clk, pclk
     - 2.5 ns, shift mode only

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1
and ``clk`` and ``pclk`` run at 200 MHz. Bits 0 to 6 of ``scan_in`` and
``scan_out`` belong to ``clk`` and bit 7 to ``pclk``.

Handshakes
==========

Every interface except APB is valid/ready. A transfer takes place at a rising
edge of ``clk`` at which valid and ready are both high. Once you raise valid on
an input, hold it and the data unchanged until the transfer. The block may read
the data before it raises ready, and the invalidation port does. The block does
the same on its outputs, and it never waits for ready before raising valid. You
may drive a ready low for as long as you like, except that the translation
cache must never make ``lookup_rsp_ready`` depend on an invalidation
completion. A stall of bounded length is allowed (see Invalidations).

Payloads
========

Bits not listed are ignored on inputs and zero on outputs. The attribute field
of the response and of the data word uses one order: R, W, U, X (execute), Priv
(privileged), Global, NoSnoop at bits 0 to 6.

Lookup request (``lookup_req_data``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 50

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - tag
     - returned with the response
   * - 27:8
     - pasid
     -
   * - 28
     - pasid_valid
     -
   * - 73:29
     - page
     - VA page of the access
   * - 74
     - write
     - the access writes
   * - 75
     - execute
     - the access is an instruction fetch
   * - 76
     - privileged
     - the access is privileged

Lookup response (``lookup_rsp_data``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 50

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - tag
     - the request's tag
   * - 8
     - hit
     - a staged translation was found
   * - 9
     - looked_up
     - the request got the tag macros
   * - 49:10
     - pa_page
     - PA page of the requested page
   * - 56:50
     - attr
     - R, W, U, X, Priv, Global, NoSnoop
   * - 58:57
     - size
     - log2 pages of the staged range (0 to 3)

On a miss every field except tag and looked_up is zero.

Prefetch request (``prefetch_req_data``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 50

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - index
     - tracker entry, 0 to 23
   * - 24:5
     - pasid
     -
   * - 25
     - pasid_valid
     -
   * - 70:26
     - page
     - VA page of the range base, aligned to the size
   * - 72:71
     - size
     - log2 pages of the range, 0 or 3

Completion beat (``completion_data``). The upper half is one ATS translation
entry, whose own bit numbers are given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - index
     - the request's index
   * - 7:5
     - offset
     - page of this translation within the range
   * - 8
     - last
     - final beat of the request
   * - 10:9
     - status
     - 0 for success, any other value is an error
   * - 64 (0)
     - R
     -
   * - 65 (1)
     - W
     -
   * - 66 (2)
     - U
     -
   * - 67 (3)
     - X
     -
   * - 68 (4)
     - Priv
     -
   * - 69 (5)
     - Global
     -
   * - 74 (10)
     - N
     - NoSnoop
   * - 75 (11)
     - S
     - size flag
   * - 115:76 (51:12)
     - address
     - translated address, bits 51:12 (bits 63:52 are ignored)

With S = 0 the entry translates one page. With S = 1 it uses the PCIe size
encoding. When address[12] upward holds k ones followed by a zero, the entry
covers 2^(k+1) pages, naturally aligned in VA and PA. Its PA base is the address
with those k ones and the zero above them cleared, and VA page v maps to PA page
base | (v & (2^(k+1) - 1)). With every bit of address[51:12] set, the PA base is
0 and VA page v maps to PA page v & (2^40 - 1).

Invalidation request (``inval_req_data``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 50

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - itag
     - returned with the completion
   * - 24:5
     - pasid
     -
   * - 25
     - pasid_valid
     -
   * - 26
     - global
     - compare no PASID key
   * - 71:27
     - page
     - a VA page inside the range
   * - 77:72
     - size
     - log2 pages of the naturally aligned range

The covered range is the aligned block of 2^size pages that contains page, so
the low size bits of page are ignored. A size of 45 or more covers every page.

Invalidation completion (``inval_cpl_data``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 50

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - itag
     - the request's itag
   * - 6:5
     - status
     - always 0

Lookups
=======

``lookup_req_ready`` comes from a register. It is high in cycle t exactly when
fewer than 8 lookups accepted before t still await their response handshake at
the start of t. While you take responses as they come, the block accepts one
request every cycle. Responses return in the order of acceptance.

In the cycle after acceptance the request asks for the tag macros. A sweep is
served first, then an install, then the lookup. A lookup that does not get the
macros in that cycle is not looked up, and its response is a miss with
looked_up = 0. Every other response has looked_up = 1.

A staged entry hits when its valid bit is set, its PASID key equals the
request's, the requested page lies inside its staged range, and it permits the
access. It permits the access unless the request has write set and the entry
lacks W, has execute set and the entry lacks X, or has privileged set and the
entry lacks Priv. Every staged entry has R set. An entry that fails the
permission check does not hit, and of the entries that hit, the one in the
lowest way is returned.

Two ways can hold different translations of one page. A staged page can be
fetched again, and if the host has remapped it meanwhile, the new translation
is staged beside the old one. Both stay until the invalidation that removes the
older one completes, and until then a lookup returns the lowest way's
translation. This answer is legal because the invalidation has not completed.

A hit returns the PA page of the requested page, which is the staged base's PA
page plus the page's offset in the staged range, with the entry's attributes and
size.

Without contention a request accepted in cycle c has its response handshake in
cycle c + 5. This holds for hits and misses alike, and for lookups that are not
looked up, which pass through the same pipeline. Contention means an older
response waiting, or ``lookup_rsp_ready`` low. A response is offered from cycle
c + 5, or from the cycle after the older response's handshake if that is later.
The limit for an uncontended hit is 6 cycles.

Stream training
===============

Every accepted lookup request trains the stream table, whether it is looked up
or not, and counts as one stream update. The update completes two cycles after
acceptance, and a request of the same stream accepted in the next cycle sees it.
The table has ``STREAMS`` entries (32 in this build). Each holds a PASID key, the
last page, a class (none, sequential, or a stride value), a 2-bit confidence and
a prefetch pointer.

A request matches an entry when the entry is valid, the keys are equal, and the
request's 2 MB region is the last page's region or the one above it. The top
region has none above it. When two entries match, the lower index wins. With
d = page - last, the step is:

* none, when d = 0. Only the recency changes.
* sequential, when d > 0 and granule(page) - granule(last) is 0 or 1. A forward
  step into the next granule is therefore sequential.
* a stride of d, for any other d, negative values included.

A step of the stored class (sequential again, or the same stride) adds 1 to the
confidence, which saturates at 3. A step of another class sets the class,
sets the confidence to 1 and restarts the pointer. In both cases the last page
becomes the request's page.

A request that matches nothing replaces an entry with its key, last = page,
class none and confidence 0. Invalid entries are used first, the lowest index
among them. Otherwise the least recently used entry is replaced. An entry is
used by each request that matches or replaces it.

Prefetch requests
=================

A stream is confident when its class is not none and its confidence is at least
CTRL.THRESHOLD. Let D be CTRL.DISTANCE + 1. A confident stream passes ranges to
the issue queue as follows.

* Sequential. A range is one whole granule (base 8g, size 3). The pointer is the
  next granule to pass. It restarts at granule(last) + 1 and moves up to it
  whenever it falls behind. Granule g is passed while g <= granule(last) + D.
* Stride s. A range is one page (size 0). The pages last + k * s for k = 1 to D
  are passed, each once. The pointer restarts at last + s and moves up to it
  whenever it falls behind in the direction of the stride.

For example, with the reset values a stream of pages 0, 1, 2 is confident after
its third request. It then passes the granules with bases 8 and 16. When its last
page reaches 8 it passes base 24, and so on. Each range is passed once.

Page and granule numbers wrap at the ends of the VA space.

At most one range per cycle is passed, chosen round-robin among the streams
that have one. Strided ranges need CTRL.STRIDE_ENABLE. When
CTRL.PREFETCH_ENABLE is 0 no range is passed, while training goes on.

The issue queue holds 8 ranges. Each passed range is checked in one cycle, and
a passed range that overlaps a queued range or a range in flight with the same
PASID key is dropped. A range is in flight from the cycle its index is taken up
to and including the cycle of the tag write of its beat with last = 1. A range
checked in that very cycle is therefore dropped, although the index is free from
the next cycle. The queue takes a passed range only while the queued ranges plus
the range under check are fewer than 8, and otherwise the stream table waits.
The range under check keeps its place even when its check drops it, and the head
keeps its place until its request register is loaded, so the stream table can
wait while only 7 ranges are queued. The queue's head takes the lowest free
tracker index of 24 in some cycle a, and its prefetch request is offered from
cycle a + 2 until accepted. The block offers at most one request every two
cycles, and the head waits while all 24 indexes are in flight. The block never
requests a range while an overlapping range of the same key is in flight.

Completions and installs
========================

``completion_ready`` is high while the 32-beat completion buffer is not full.
Beats are handled in the order of acceptance. Every beat, staged or dropped,
takes one cycle of the tag macros, which it gets in any cycle that no sweep
holds them. Lookups never delay it, and neither does back-pressure on any port.

A beat accepted in cycle a has its tag write in the first cycle t that no sweep
holds, with t >= a + 4 and t later than the tag write of the beat accepted
before it. A lookup accepted in cycle t or later sees the beat's outcome, and a
lookup accepted in t - 1 is not looked up. Without a sweep t is always a + 4,
because the install pipeline takes one beat per cycle, as fast as the port can
accept them.

The install latency t - a is at most 2848 cycles. A beat can find 32 beats ahead
of it (31 in the buffer and one waiting for the tag macros), and each sweep holds
the tag macros for 256 cycles. At least three free cycles pass between two
sweeps (when the completion is accepted at once and the next request is already
waiting), so the 33 tag writes need eleven such gaps, which makes
11 x 256 + 33 - 1 = 2848 cycles. The testbench checks every beat against this
rule, with a lookup in its tag cycle wherever traffic provides one.

The ATS request engine returns the beats of a range in increasing offset
order, with last = 1 on the final beat. The beat's page p is the range base
plus offset. The block drops the beat when its status is not 0, R is 0, or page
p has been killed by an invalidation. Otherwise it stages the beat. In both
cases a beat with last = 1 ends the range, and the index is free again.

A beat whose index has no range in flight, or whose offset is not below
2^(range size), is a protocol error of the ATS request engine. The block drops
it as well, and it counts in DROPS like every dropped beat.

The staged size s is the smallest of the range size, log2 of the translation's
pages, and 3. While the aligned block of 2^s pages that contains p holds a
killed page, s is reduced by one. The staged entry is that block. Its PA base is
the translation's PA base | (staged base VA page & (T - 1)), for a translation of
T pages, and it keeps the translation's attributes.

The entry goes into the set given by the staged base's page. The victim is the
lowest invalid way of the set. When all eight ways are valid it is the way at
the set's round-robin pointer, and the pointer advances by one. A lookup that
gets the tag macros after the install's tag write sees the new entry. One that
got them earlier sees the old contents of the way.

Invalidations
=============

The block handles one invalidation at a time. When ``inval_req_valid`` is high
in a cycle v in which the block is idle, the block registers the request at the
end of v and raises ``inval_req_ready`` in v + 1. Let c be the handshake cycle.
``inval_req_ready`` is low from c + 1 until the completion has been accepted, and
the block is idle from the next cycle.

A staged entry, a range in flight or a beat matches the invalidation when its
pages overlap the covered range and its PASID key equals the invalidation's.
With global set the key is not compared. The invalidation accepted in cycle c
acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 55

   * - Target
     - Outcome
   * - Lookups accepted in cycle c or before whose response is neither
       handed over nor offered in cycle c
     - returned with hit = 0 and every field but tag and looked_up zero,
       looked_up as it would have been
   * - The response offered in cycle c (valid high, whatever ready does)
     - unchanged, because an offered response never changes. If it is not
       accepted in c, the completion waits for its handshake
   * - Ranges in flight, and a range whose index is taken in cycle c
     - the pages inside the covered range are marked killed at the end of c.
       The range keeps its index until its last beat
   * - Prefetch requests first offered in cycle c + 2 or earlier
     - their ranges were in flight by cycle c, so they are marked when they
       match
   * - Ranges still in the issue queue, and later ranges
     - not affected. Their requests leave after the invalidation
   * - Beats whose tag write comes after cycle c
     - trimmed or dropped by the killed marks (see Completions and installs)
   * - Staged entries, beats written by cycle c included
     - removed by the sweep
   * - Lookups accepted in cycles c to c + 255
     - not looked up (looked_up = 0), because the sweep holds the tag macros.
       This includes the lookup accepted in cycle c itself

The sweep holds the tag macros from c + 1 to c + 256. It reads set s in cycle
c + 1 + 2s and clears the matching ways at the end of cycle c + 2 + 2s. No
install writes a tag during the sweep.

A response offered in cycle c and not accepted then is held from c + 1 until
its handshake. ``inval_cpl_valid`` rises in the first cycle in which no
response is held, and never before c + 257. It stays high until accepted.

Hits on a translation that the invalidation removes can reach the translation
cache until the held response is accepted. The translation cache therefore
applies its copy of the invalidation only when the completion arrives, and it
keeps accepting responses meanwhile (see What the block needs from its
neighbours). A cache that holds ``lookup_rsp_ready`` low until the completion
never accepts the held response, so the completion never rises and the two
deadlock.

Ordering
========

Lookup responses leave in the order their requests were accepted. Prefetch
requests leave in the order their ranges entered the issue queue. Beats are
handled in the order they were accepted, whatever their index. Invalidations
are handled one at a time, and each completion is accepted before the next
request is. Between different ports no order is kept beyond what the
Invalidations section states.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Case
     - Outcome
   * - Lookup, install and sweep on one set in one cycle
     - the tag macros serve the sweep, else the install, else the lookup. The
       lookup that loses is not looked up
   * - Lookup and install on one way in nearby cycles
     - decided by the order of their tag-macro cycles. The lookup sees either
       the old tag and data or the new ones, never a mix
   * - Invalidation and lookups in flight
     - see Invalidations. No hit on an invalidated page is handed over after
       the invalidation completion
   * - Invalidation and a range in flight, returned or staged
     - see Invalidations. After the completion no covered page of a matching
       key is staged, and none is staged later from a range marked killed
   * - Completion for a killed range
     - beats of killed pages are dropped, the others are staged trimmed to
       exclude killed pages, and the last beat frees the index
   * - Completion and invalidation in one cycle
     - the beat is checked against the new marks, since its tag write comes
       later
   * - Duplicate ranges
     - a passed range overlapping a queued or in-flight range of the same key
       is dropped. A staged range can be fetched again, so two ways can hold
       one page, with different translations if the host remapped it. The
       lowest way wins until the invalidation completes (see Lookups)
   * - Two streams in one set
     - they share the eight ways through the victim rule, so one stream's
       install can evict the other's entry before it is used. The lookup then
       misses
   * - Two streams of one key in one region
     - the lower index matches first
   * - Two invalidations
     - the second waits, since ``inval_req_ready`` is low until the first
       completion is accepted
   * - Index reused after its last beat
     - every later beat with that index belongs to the new range
   * - APB access during a reset
     - see Resets

Rates
=====

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Rate
     - Condition
   * - one lookup request accepted and one stream update per cycle
     - responses accepted as they come
   * - one lookup looked up per cycle
     - in each cycle that no install or sweep takes the tag macros
   * - one prefetch request every two cycles
     - ``prefetch_req_ready`` high and a tracker index free
   * - one beat installed or dropped per cycle
     - no sweep running
   * - one sweep of all 128 sets in 256 cycles
     - per invalidation

Throughput of the issue queue
=============================

The two queue rules above (a range checked in the tag-write cycle of an
overlapping range's last beat is dropped, and the range under check holds a
place) are designed behaviour. Their cost was measured in the sustained workload
run (``+test=workload +seed=1``, 3,594 cycles from the start of its traffic to
the end of its drain) by probes on the issue queue's and the tracker's own signals.
The testbench reads only the ports, so these probes were added to a copy of it
for the measurement and are not part of the regular runs.

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - Figure
     - Workload
   * - ranges checked
     - 1,599
   * - ranges dropped, all causes
     - 0
   * - ranges dropped at the last beat's tag write of an overlapping range
     - 0
   * - cycles in which the stream table waited
     - 1,813
   * - of these, cycles with 7 ranges queued and one under check
     - 1,585
   * - of these, cycles whose range under check was then dropped
     - 0
   * - mean queue occupancy
     - 6.71 ranges

The workload's streams never pass a range twice, so neither rule costs it a
request, and it sustains one prefetch request every two cycles (500 per 1000
cycles). The rules cost more where ranges are passed again. Over the other bench
runs, one range was dropped at a last beat's tag write (``+test=random
+seed=11``), and the stream table waited on the held place of a dropped range
for 0 to 17 cycles per run (17 of 2,650 waiting cycles in ``+test=backpressure
+seed=5``).

Resets
======

Each domain has its own reset port, asserted asynchronously and released
through a two-stage synchronizer on its own clock. While the reset of a domain
is asserted, every valid and ready output of that domain is low and its valid
and ready inputs are ignored. No transfer therefore completes at an edge while
the port is low. The logic behind it resets synchronously, so the clock must
run. Counting the first edge that samples the port high as edge 1, the reset is
released at edge 2, and every port of the domain completes a transfer offered
to it by edge 4.

.. list-table::
   :header-rows: 1
   :widths: 25 30 30

   * - Unit
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Lookup front end
     - lookups and responses in flight are lost
     - keeps running
   * - Stream table
     - all streams cleared
     - keeps running
   * - Issue queue and tracker
     - queued and in-flight ranges forgotten, every index free
     - keeps running
   * - Completion buffer
     - emptied
     - keeps running
   * - Staging buffer
     - every way invalid, round-robin pointers at way 0
     - keeps running
   * - Invalidation unit
     - an accepted invalidation is lost, with no completion
     - keeps running
   * - Core counters
     - cleared
     - keep counting
   * - Core copy of CTRL
     - reset values until the first transfer after release
     - receives the reset value of CTRL after release
   * - APB registers
     - keep CTRL and the snapshot. A snapshot request completes as usual
     - reset values. ``apb_pready`` is low, so an access waits

``rst_n`` also resets the translation cache and the ATS request engine, so no
response, completion or invalidation of a transfer from before the reset
crosses a port after it. In the first cycles after release a lookup misses, a
beat is dropped because no range is in flight, and an invalidation runs its
full sweep. An APB access that waited through a ``presetn`` reset completes in
the first ``pclk`` cycle after release, against the reset values.

The core half of the APB handshake takes the APB side's synchronized reset
through a synchronizer on ``clk``, so it stays in reset until two ``clk``
edges after the APB side leaves its own, however short the pulse on
``presetn``. ``clk`` must run meanwhile.

Resets that cross a transfer
----------------------------

Either reset can assert in the middle of a CTRL transfer or of the core's
snapshot copy, which sit between the two domains. The table gives what each
reset alone then leaves in the core's copy of CTRL and in the snapshot. Edges
are rising edges of ``clk``, and edge 1 is the first one after the port falls.
The path from each reset port to its first flop may take up to one ``clk``
period, and a reset that reaches that flop within its setup time may count
from the next edge, so each edge number below can be one later, but never
earlier.
Values are never a mixture of two edges or of old and new bits, except where
the table says so.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset alone
     - Core copy of CTRL, reset during a CTRL transfer
     - Snapshot, reset around the core's copy
   * - ``rst_n``
     - The copy holds the reset value of CTRL from edge 2. At edge 1 it is
       undefined, while every unit that reads it is held in reset. The
       transfer completes on the APB side, and the first transfer after
       release brings CTRL again
     - A copy taken at edges 1 to 4 holds the counts that the Registers
       section gives, with no count cleared. A copy at edge 5 holds
       either those counts or 0 in every counter. A copy from edge 6 until
       release reads 0 in every counter. STATUS[6:1] follows the same edges,
       except that at edge 5 each bit reads its value from before the reset
       or 0, since the units that it reports are themselves being reset
   * - ``presetn``
     - A transfer that the core takes at edge 1 or 2 is taken whole, so the
       copy holds the whole old or the whole new value. From edge 3 the
       core takes no transfer. The first transfer after release brings the
       reset value of CTRL
     - A copy that the core takes at edge 1 or 2 is taken whole, and the core
       takes none from edge 3. The APB side is reset and reads 0 in every
       counter and in STATUS[6:1] until the first snapshot after release

With both resets asserted, each part follows the reset that clears it, and the
core's copy of CTRL holds the reset value from edge 2 of ``rst_n``. The
counters clear at the fourth edge after ``rst_n`` asserts because their clear
passes a two-stage synchronizer and one register. Every event passes one
register and a two-stage synchronizer, so it counts three edges after its
handshake, and counting resumes with the first event after release. No event
is lost or counted twice.

Registers
=========

The APB3 slave decodes the whole 12-bit address and answers without wait
states. Each access takes the usual setup and access cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 40

   * - Offset
     - Register
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0027
     - control fields below
   * - 0x004
     - STATUS
     - RO
     - 0
     - status fields below
   * - 0x008
     - SNAPSHOT
     - WO
     - 0
     - write bit 0 = 1 to copy every counter and STATUS[6:1]. Reads 0
   * - 0x010
     - LOOKUPS
     - RO
     - 0
     - responses handed over with looked_up = 1
   * - 0x014
     - HITS
     - RO
     - 0
     - responses handed over with hit = 1
   * - 0x018
     - SKIPPED
     - RO
     - 0
     - responses handed over with looked_up = 0
   * - 0x01C
     - STREAM_UPDATES
     - RO
     - 0
     - lookup requests accepted
   * - 0x020
     - PREFETCHES
     - RO
     - 0
     - prefetch requests accepted
   * - 0x024
     - INSTALLS
     - RO
     - 0
     - beats staged
   * - 0x028
     - DROPS
     - RO
     - 0
     - beats dropped
   * - 0x02C
     - SWEEP_CYCLES
     - RO
     - 0
     - cycles in which a sweep holds the tag macros

.. list-table:: CTRL and STATUS fields
   :header-rows: 1
   :widths: 15 8 25 8 40

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - CTRL
     - 0
     - PREFETCH_ENABLE
     - 1
     - streams pass ranges
   * - CTRL
     - 1
     - STRIDE_ENABLE
     - 1
     - strided streams pass ranges
   * - CTRL
     - 3:2
     - DISTANCE
     - 1
     - ranges ahead of the last page, minus one
   * - CTRL
     - 5:4
     - THRESHOLD
     - 2
     - confidence at which a stream passes ranges
   * - STATUS
     - 0
     - SNAPSHOT_BUSY
     - 0
     - a snapshot is on its way
   * - STATUS
     - 1
     - SWEEP_ACTIVE
     - 0
     - a sweep was running, as of the last snapshot
   * - STATUS
     - 6:2
     - TRACKER_USED
     - 0
     - ranges in flight, as of the last snapshot

Other bits read 0, and writes to them are ignored. ``apb_pslverr`` is 1 for an
address not in the table and for a write to STATUS or a counter. Such a write
changes nothing, and such a read returns 0.

The counters are 32 bits wide in the core, wrap, and are cleared by ``rst_n``.
Each counts once per event as the table says, at the event's handshake or
cycle. Every beat is counted once, as an install or as a drop. A lookup forced to
a miss by an invalidation counts in LOOKUPS or SKIPPED by its looked_up bit and
never in HITS. A sweep adds 256 to SWEEP_CYCLES.

CTRL reaches the core through a toggle handshake that repeats without pause, so
the core uses a value written to CTRL within 10 ``pclk`` cycles of the write,
and within the same time after either reset ends. ``pclk`` may stop while
``presetn`` is high. The core keeps the CTRL it last received, and transfers
resume when ``pclk`` runs again. A snapshot request travels on
the same handshake. The core copies all eight counters and the status in one
cycle, and the APB side takes the copies when the acknowledge returns, which
clears SNAPSHOT_BUSY. A snapshot request while SNAPSHOT_BUSY is 1 is ignored.
The counter registers read 0 after a ``presetn`` reset until the first snapshot.

The handshake and the core's copy of the counters are reset by ``presetn``
through a synchronizer on ``clk``, so ``clk`` must also run while ``presetn``
is asserted. ``rst_n`` clears the counters and the core copy of CTRL, but not
the handshake, so a snapshot requested before or during a core reset completes
in the usual time. The eight counter registers and STATUS[6:1] then read the
values of exactly one ``clk`` edge. A copy that the core takes at edge E holds
every event whose handshake or cycle ends at edge E - 4 or earlier, and
STATUS[6:1] of the cycle that ends at edge E - 4.
Which values a copy holds when ``rst_n`` asserts near it is given under Resets.
A copy taken after release holds the counts since release. A core reset after
the copy does not change what the APB side reads.

What the block needs from its neighbours
========================================

* The translation cache applies its copy of an invalidation when this block's
  completion for it arrives, to everything it then holds, including entries
  filled from a held response. The endpoint sends the ATS invalidation
  completion only after both. Without this the cache can refill a stale
  translation from a lookup response.
* The translation cache keeps accepting responses. It may stall
  ``lookup_rsp_ready`` for a bounded time, but never until an invalidation
  completion arrives, or the two deadlock.
* The translation cache treats a response with looked_up = 0 as a plain miss.
* The ATS request engine returns the beats of each request in increasing
  offset order, each inside the requested range, sends last = 1 on exactly the
  final beat and nothing more with that index until the block issues a new
  request with it.
* Every requester drives pasid to zero when pasid_valid is 0, because keys are
  compared whole.
* ``rst_n`` is the controller reset, shared with the translation cache and the
  ATS request engine.
