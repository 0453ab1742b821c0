=============
Design review
=============

Before design work the plan was reviewed by readers who had no part in it and
who worked from the requirements and the plan alone. They traced concrete cases
through it and reported only faults that they could show. Rows R1 to R11 come
from that review and rows S1 to S4 from the same review of the later changes.
Rows M1 and M2 come from model checking of the invalidation protocol. Rows C1
to C3 are the reset-domain crossings that the reset-domain check listed in
release 1.0's netlist, and rows C4 to C7 come from one reviewer who had no part
in the fix. The reviewer read the requirements, the plan, the Interface
specification, the proposed fix and its first patch before the ECO was built,
and worked cases through them in small simulations of the reset logic, with late
flop outputs deposited by hand. C4 and C6 changed the patch. Row D1 is a
fault of the patched design that snapshot copies taken under traffic showed.
Each row gives the failing case, its severity, the fix, and the test or run that covers
it. A check that has not run yet is marked planned. You select a bench run with
its ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lookup granted in cycle t hits way 3 of set 5. In t + 2 an install into
       way 3 of set 9 wins the arbiter and writes tag 3 and data 3, so the data
       macro gets two accesses at one edge
     - high
     - The install writes its data macro two cycles after its tag, in the data
       slot that its tag grant owns
     - bench run ``+test=directed +seed=2``, case "R1 forced": a hit on way 0
       of one set reads its data in exactly the cycle in which a one-beat
       install into way 0 of an empty set takes the tag macros. The lookup
       accepted two cycles after the hit returns looked_up = 0, which shows
       from the ports that the install took that cycle, and the hit matches the
       reference model. The same run keeps the statistical case (installs
       among hitting lookups), and the pipeline model covers the order
   * - R2
     - A strided stream requests page 8G+2 alone and gets a 2 MB translation.
       An invalidation of 8G+5 marks nothing, and the install then stages all
       of granule G
     - high
     - A staged entry is the translation clipped to its tracked range, whose
       kill mask covers every page
     - bench run ``+test=directed`` (large translation, invalidation of a
       neighbouring page) and the message model
   * - R3
     - At one single-beat prefetch every two cycles, installs take half the
       tag cycles, the lookup queue fills and stream updates run at half rate.
       With 8 beats a range prefetches cap at 111 per 1000 cycles
     - high
     - A request is accepted every cycle, and one without a tag slot returns in
       order as a miss that was not looked up. The prefetch pointer lets a
       stream run several ranges ahead. The plan states the bounds
     - bench run ``+test=workload`` and its four throughput figures
   * - R4
     - A sequential stream at half the link rate crosses a page every 104
       cycles. Range G+1 is issued at page 8G, freed within about 52 cycles,
       and issued again at each later page, seven times per granule
     - medium
     - A range is passed only when the stream's prefetch pointer advances
     - bench run ``+test=directed`` (each range requested once)
   * - R5
     - A copy in PASID 9 from 0x4000_0000 to 0x4020_0000 maps granule g of both
       buffers to one set, and each stream evicts the other's beats before use
     - medium
     - Set index VA[21:15] XOR VA[28:22] XOR PASID[6:0]
     - bench run ``+test=directed`` (two streams 2 MB apart that both hit)
   * - R6
     - Tracker entry 0 requests a page of PASID 7 and ``rst_n`` is low for 20
       cycles. Entry 0 is reused for PASID 9, and the old beat stages PASID 7's
       page under PASID 9. An accepted invalidation is lost, and a transfer at
       the edge where reset asserts is dropped
     - high
     - ``rst_n`` is the controller reset, shared with the translation cache and
       the ATS request engine. Every valid and ready is gated by the
       synchronized reset, which asserts asynchronously
     - bench run ``+test=core_reset`` (core reset with a range in flight on
       tracker entry 0 and its old beat offered)
   * - R7
     - A lookup of page P hits way 3, and an invalidation of P is accepted at
       the next edge. The sweep does not touch the data macros, so the lookup
       returns the old page after the cache has applied the invalidation
     - high
     - Every lookup not yet handed over when an invalidation is accepted
       returns as a miss (refined by S3)
     - bench run ``+test=directed`` (hitting lookup in the pipeline and in a
       back-pressured queue) and the pipeline model
   * - R8
     - From the port, 1250 - 625 - 35 = 590 ps must hold a size decode (105 ps),
       the broadcast to 24 entries (73), the masked match (47), a 66-input AND
       (249), the handshake (37), the kill OR (48) and setup (26). That is
       585 ps, or 614 ps with OCV, before any wire
     - high
     - The request and its decoded mask are registered while ready is low, and
       the compare runs from flops in the handshake cycle
     - bench run ``+test=directed`` (valid held high with ready low), and
       sign-off setup at SS on the kill path in run 12: ``inval_req_valid``
       into ``u_inflight.g_entry[1].kill_q[6]`` at +53.6 ps
   * - R9
     - A macro clock pin of 25 fF on a leaf sized for 20 fF raises its delay at
       SS from 51 to 90 ps. The macro clocks 18 ps late at FF, and hold at its
       inputs is 37 - 55 - 8 - 18 = -44 ps on about 1,200 pins (estimate from
       the typical-only macro views)
     - medium
     - Macro clock pins get leaf buffers of their own, ahead of their flops.
       Each macro is held to its own window of offsets, derived from the
       routed slacks of run 11 (plan, Clock structure)
     - clock report (``make reports``) on the final database of run 11 with
       sign-off's SS and FF parasitics: every pin inside its window, worst
       hold into a macro input +9.5 ps at FF
   * - R10
     - A stream or tracker entry of 80 to 87 flops is about 40 fF of clock
       pins. An ICGx1 into it gives 215 ps delay and 463 ps slew at SS, over
       the 320 ps limit. Buffers behind each gate would put about 56 nets under
       the clock layer rule
     - medium
     - ICGx2 gates, each driving at most 32 flops on one leaf net
     - sign-off electrical check of run 12 at SS, TT and FF: no pin over the
       320 ps slew limit, worst 298 ps on a clock-gate enable
   * - R11
     - The kit's 32x46 register-file model ORs each write into the old word and
       ignores its write mask, so a reused completion-buffer entry returns a
       corrupt beat
     - medium
     - The project's own models of both macros, with the LEF's pins
     - bench run ``+test=directed`` (every completion-buffer entry reused
       under back-pressure)
   * - S1
     - The translation cache applies an invalidation before this block has
       accepted it, then takes a hit response of the old translation and
       refills it
     - high
     - The cache applies an invalidation only after this block's completion
       for it, and the endpoint sends the ATS invalidation completion only
       after both
     - the message model, and bench run ``+test=review``
   * - S2
     - A successful completion with R = W = 0 is staged and later returned as a
       hit
     - high
     - Beats with R = 0 are dropped. A way hits only if its permissions allow
       the request, checked before the lowest way is chosen. Validity moved
       from the tag word to per-set flops to make room for W, X and Priv
     - bench run ``+test=review`` (R = W = 0 beats, write and execute
       lookups on entries without W or X, a permitted copy in a higher way)
   * - S3
     - An invalidation turns the response being offered, with ready low, into a
       miss, so offered data changes
     - high
     - The response offered in the handshake cycle stays unchanged, and the
       invalidation completion waits until it is accepted
     - bench run ``+test=review`` (response ready low across the
       invalidation) and the pipeline model
   * - S4
     - A sequential stream over 32 KB translations misses once per granule.
       Its steps of 8 pages train it as a stride of 8, which fetches single
       pages
     - medium
     - A forward step into the next granule counts as sequential
     - bench run ``+test=review`` (a cache that fills 32 KB at a time)
   * - M1
     - Page P is staged with translation A in way 0. The host remaps P to B,
       and its invalidation waits at the endpoint. P is fetched again, because
       the issue queue does not compare with staged ranges, and B is staged in
       way 1. A lookup of P hits both ways and returns A
     - low
     - The answer is legal because the invalidation has not completed, and its
       sweep removes both ways. The Interface specification states that two
       ways can hold different translations of one page until then, and the
       hit choice stays a lowest-way priority, never an OR of the ways' data
     - the pipeline model, bench run ``+test=directed`` (model case M1)
   * - M2
     - The translation cache holds ``lookup_rsp_ready`` low while it waits for
       an invalidation completion. The completion waits for the handshake of
       the response held since the invalidation was accepted, so neither side
       moves
     - high
     - The Interface specification forbids holding ``lookup_rsp_ready`` low
       for a completion
     - the message model
   * - C1
     - ``presetn`` asserts in the cycle in which the core captures a CTRL
       transfer. ``u_handshake_reset`` and the request synchronizer clear at
       once, and ``send_ctrl`` is reset at the next ``pclk`` edge, so each bit
       of ``cfg_q`` can take its old or new value or resolve late, and units
       read a mixture until the next transfer
     - high
     - ``u_handshake_reset`` asserts at an edge of ``clk`` (two-stage
       synchronizer without asynchronous clear), and ``send_ctrl`` and
       ``send_snapshot`` hold their values through the APB reset
     - the reset-domain check (release 1.0 fails, the ECO passes with the
       ``send_ctrl`` entry allowed). A mixture cannot occur in zero-delay
       simulation, so no bench run can fail on it. Bench run
       ``+test=reset_crossing`` (case ctrl_reset) checks that the copy changes
       from old to new once while ``presetn`` is placed at every edge from 10
       before to 14 after the capture. Release 1.0 passes it too
   * - C2
     - ``rst_n`` asserts just before a ``clk`` edge. ``counter_reset_n`` is one
       flop sampling the core reset, and a late value reaches the counters'
       clear and clock gates at the next edge, so a snapshot can copy a
       half-cleared counter
     - high
     - The counter clear passes ``u_counter_reset``, a two-stage synchronizer,
       before ``counter_reset_n``
     - the reset-domain check. Bench run ``+test=reset_crossing`` (case
       copy_reset) places ``rst_n`` so that the copy falls from 8 edges before
       to 12 after it and checks that every word keeps the counts of one edge
       up to edge 4 and reads 0 from edge 5. It fails on a copy whose clear
       comes one edge early, but release 1.0 passes it, since its events and
       clear are both two edges earlier
   * - C3
     - ``rst_n`` asserts in a cycle with a counted handshake or with a change
       of STATUS. ``event_q`` and ``status_q`` sample logic that the reset
       changes between edges, and a late bit reaches a counter's clock gate or
       the snapshot at the next edge
     - medium
     - Each event and status bit passes a ``tpe_sync`` before the counter or
       the snapshot
     - the reset-domain check, as C2
   * - C4
     - A ``presetn`` pulse shorter than one ``pclk`` period, 0.5 ns before a
       ``pclk`` edge. The core half of the handshake leaves its reset before
       the APB side's second reset edge, at which ``start`` can glitch and
       ``send_ctrl`` load a mixture of old and reset bits of ``ctrl_q``, and
       the core then captures it (0x07 for 32 cycles after software wrote
       0x00)
     - medium
     - ``u_handshake_reset`` takes the APB side's synchronized reset instead of
       the port, so the core half stays in reset until the APB side has left
       its own
     - the reviewer's simulation of the reset logic with late values
       deposited. It cannot fail in zero-delay simulation of the whole block,
       and the reset-domain check's allowed entry rests on this ordering
   * - C5
     - The event and status synchronizers are new unscanned flops between
       scanned logic, and a full rebuild from the patched RTL would chain them,
       since the flow's scan script names synchronizers by the reset
       synchronizers' pattern
     - medium
     - Not changed. They are synchronizer stages and stay out of the chains by
       the plan's rule, and the ECO changes the released chains only where
       its patch removes a register. A full rebuild from the patched RTL must
       first extend the flow's pattern
     - scan shift simulation of the ECO's netlist through every chain
   * - C6
     - ``rst_n`` releases. ``status_q`` clears from ``counter_reset_n``, which
       releases two edges after the events do, so a snapshot at the seventh or
       eighth edge after release holds live counts but STATUS 0
     - low
     - ``status_q`` has no clear of its own, since the units it reports are
       cleared by the core reset
     - the reviewer's simulation. No bench run checks STATUS at release
   * - C7
     - The specification counted edges from the port, but each reset may take
       up to one ``clk`` period to reach its first flop, which shifts every edge
       number as a setup-window assertion does
     - low
     - The Interface specification says so under Resets
     - text only
   * - D1
     - A snapshot copies counters and STATUS[6:1] of different ``clk`` edges.
       The events reach their synchronizers through none to two registers,
       so SWEEP_CYCLES counts at the third edge and STREAM_UPDATES at the
       fifth, and TRACKER_USED leaves out a range in the cycle its index is
       taken
     - medium
     - Every event passes exactly one register before its synchronizer, and
       the status one more, as the counters stand one register behind their
       events. TRACKER_USED adds the index taken in the cycle before to the
       count of valid entries
     - bench run ``+test=snapshot_edge``, which fails on the patch without
       the fix

The review also corrected the outline arithmetic. At 180 x 120 um the
utilization is 57.8%, and 56% gives about 183 x 122 um. The first synthesis
set the outline at 189.216 x 126.090 um, and the floorplan check in CI holds the
placed design to 56%.
