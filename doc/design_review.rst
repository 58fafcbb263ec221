Muggy-CTRC design review
========================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it and recomputing its budgets. Rows R1 to R18 are the faults that those cases
showed, and rows R19 to R23 are counterexamples that the protocol models found in the fixed plan.
Row R24 was found on a routed top, and its fix, a new pin order for the slice, was reviewed in the
same way before any run was made with it. The review's two findings (the top's response ports and
the slice's scan pins) were taken into the fix before it was built.
Rows R25 to R27 come from the review of the registered outbound grant, made before a layout was
built with it. Rows R28 to R30 come from the review of its revised version, which holds the grant
until the memory request register is empty, and of the power plan with VDD and VSS bumps
alternating along rows and columns. Rows R31 to R35 come from the review of the clock ports'
chains of repeaters through the centre channel, made before a layout was built with it; their
fixes were made before the first tree was built with the chains (top-c10).
Rows R36 to R42 come from the review of the change that keeps the south and north margins'
rows whole and places the ports' own buffers in them, below or above their pins, made before
the first placement with it.
Each row gives the fix that the design carries and the test or run that covers it. Cycles are
counted in rising edges of ``core_clk`` from the accepting edge. A row marked passing names bench
runs that passed in run bench-7 of the run table (all eleven runs, on the RTL, at both levels) and
models that ran clean in ``make model``. A row marked open names a run that has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both ports send to slice 0 at edge 0 and to slices 1 and 2 at edge 1. Slice 0 answers one
       of its requests a cycle late, together with slice 1 or 2 on the same response port, which
       has no ready, so a response is lost. Replays after fills make longer bursts.
     - serious
     - A response queue per slice in the top, one arbiter per response port, credits taken at
       the slice input so that a slice admits a request only with a free place, and a bypass
       that keeps the uncontended latency.
     - ``test=random,seed=1`` (both ports into one slice, merged misses of four slices released
       together, every tag answered once), ``test=workload``, passing
   * - R2
     - Six reads of one cold page at edges 0 to 5. The first allocates an entry and the next
       ones merge until it is full, and the following read finds it full after the input stall
       was raised. Waiting in the pipeline, it stops the drain that the fill's install needs, and
       the slice hangs. A 17th cold miss with a full table does the same.
     - serious
     - A retry queue of four requests, one for each of stages 1 to 4, served after replays and
       ahead of new input, with a fresh tag lookup. The drain before an install does not wait
       for it.
     - ``test=misses`` (six reads of one cold page, more cold misses than entries in one slice
       and in all four), pipeline model, passing
   * - R3
     - Two writes to a line at minor 127 at edges 0 and 1. The second reads the old major and
       takes the first's wrapped minor through the forward, so a counter is issued twice. A read
       of the page at edge 2 is answered under the old major before re-encryption.
     - serious
     - On overflow, flush stages 1 to 3 into the retry queue in order, block the forward from the
       overflowing word, and let the flushed requests re-enter only once the page's REENC entry
       is open.
     - ``test=overflow`` (two writes to a line at minor 127 on consecutive edges, then reads and
       a write of the page), pipeline model, passing
   * - R4
     - Cold reads of lines 0 and 1 of one page at edges 0 and 1. The second is matched before the
       first's entry exists, two fills go out and the page is installed in two ways.
     - serious
     - The match stage also compares with the request one stage ahead that is allocating or
       merging, for the match and for the slot count.
     - ``test=misses`` (misses to one page on consecutive edges and in one cycle, one fill request
       per page), pipeline model, passing
   * - R5
     - Writes to two words of minor macro 0 followed by three reads of that macro. The buffer
       still holds the first word when the second needs it, the stall raised at the input acts
       two edges late, and the second increment is lost.
     - serious
     - Decide the stall at the macro-read stage, hold stages 1 to 3 for one cycle and give that
       macro cycle to the buffer.
     - ``test=writeback`` (the sequence in each minor macro, then reads and writes of both
       lines), passing
   * - R6
     - The re-encryption table holds four pages with parked requests for each on one port.
       After their ``reenc_done`` the first parked request needs slice 0, which is stalled on a
       fifth overflow whose message waits for a table entry that only the drained queue frees.
     - serious
     - Free a table entry on its ``reenc_done``, park every new request of a port while its queue
       is not empty, and give each slice a message register in the top, so that a held message
       waits on the engine alone.
     - ``test=overflow`` (five overflows in four slices, parked requests on one port,
       ``reenc_done`` delayed by 300 to 400 cycles), message model, passing
   * - R7
     - The AHB test clock mux was switched by scan enable between two asynchronous clocks, so
       each scan-enable edge could clip an AHB clock pulse and the AHB edges in a capture window
       varied from pattern to pattern.
     - serious
     - Select the mux by test mode alone, shift and capture all scanned domains from
       ``core_clk``, design the AHB domain for 1.0 ns, require a reset of all domains after
       test mode is left, and bind the AHB budget in ``func`` and ``bist`` only.
     - ``capture`` timing, shift simulation, ``test=scan`` (SCAN_MODE entered, left by IDCODE
       and by TRST, then resets and traffic), passing
   * - R8
     - ``tap_tdo`` is launched on the falling edge, and a 10 ns output budget against the rising
       edge leaves no time for the flop, buffer and wire inside the block.
     - serious
     - State the output delay against the falling edge that launches it, with the reason in the
       constraints.
     - timing in all four modes at both corners, and the bench's TAP driver, which samples TDO
       before the rising edge (``test=bist``, ``test=resets``, ``test=scan``); the bench part
       passes, and the constraints check and early sign-off of the top pass with the falling-edge
       budget (run top-c1); timing on a final top layout is open
   * - R9
     - With VDD and VSS bumps alternating at 50 um, each rail has a bump every 5,000 um2, and
       the top's mesh drops about 2.0 to 2.3%, more than the 1.8% share it was given.
     - serious
     - Split 2.4% as 0.4% for the slice and 2.0% for the top, give sign-off the bump pads as
       sources, and widen M9 under each bump.
     - IR at both levels: the slice reads 1.33% against its 0.4% share (run slice-full), so the
       split needs a denser slice grid; the top's grid has not been routed, open
   * - R10
     - With registers at edges 0 to 7 the controller samples the response at edge 8, the limit
       itself, with no spare cycle.
     - minor
     - None in cycles. The plan did the park check and slice hash in the accepting cycle for a
       latency of 7, but the request pins are a south slice away from the strip (about 315 ps),
       and that path missed by 321 ps at placement. The request is registered at the port, the
       check and hash run in the next cycle, and the latency is 8, the limit itself.
     - ``test=latency`` (``hit_latency_cycles`` 8), passing
   * - R11
     - With only the slice rows mirrored, the four slice clock pins lie up to 143 um apart in
       distance from the strip's centre, about 40 ps on M5 against the 100 ps hierarchy skew.
     - minor
     - Orient the slices R0, MY, MX and R180 and put each slice clock pin at the midpoint of its
       edge.
     - hierarchy skew measurement: about 160 ps after the top's first tree (run top-c1), from
       the tree's balance rather than the pin distances, open
   * - R12
     - About 1,900 wires cross the strip's centre cut with about 26 usable tracks per um, so a
       strip of 60 to 90 um is short, and a park queue on the cut removes M1 to M4 over 33.6 um.
     - minor
     - Plan the strip at about 110 um, set finally by global routing, and place the park queues
       away from the centre cut.
     - top-level global routing with no overflow: the strip is nearly clean (about 23) but the
       south slices overflow (2,871, run top-g3), open
   * - R13
     - A write to line 3 is answered under minor 10 while its ciphertext still waits in the
       controller's write queue. An overflow of line 7 then starts re-encryption, and the engine
       decrypts line 3's old DRAM data with minor 10, which corrupts it.
     - serious
     - Raise ``reenc_valid`` only after the responses that were queued for the slice have left
       the block, and require the engine to wait until DRAM accesses that use those counters
       have completed.
     - every run (the engine model fails a response with the old major after the command, and a
       command that rises before the page's earlier responses), ``test=overflow`` (an overflow
       right behind a write to another line, and an overflow behind responses queued for a busy
       response port), message model, passing
   * - R14
     - An entry of four requests replays after its fill and the first, a write, overflows. The
       other three are flushed into a retry queue that already holds younger requests to the
       page, which overflows the queue or puts older requests behind younger ones, so two
       writes to one line get their counters in the wrong order.
     - serious
     - When a replay overflows, its entry becomes the REENC entry and keeps its unanswered
       requests in their slots, ahead of the retry queue.
     - ``test=overflow`` (overflow during replay, with two requests retried), pipeline model,
       passing
   * - R15
     - Each read slot of a controller is held by outstanding fills. A fill whose victim is
       dirty waits for its eviction to leave, while the eviction waits for a slot that only an
       accepted fill frees, so the memory port stops.
     - serious
     - The memory controller must accept evictions and up to 4 x ``MSHR_ENTRIES`` outstanding
       fill requests without waiting for any fill data to be accepted. The top does not make a
       fill request or eviction wait for fill data.
     - every run (the memory model takes evictions and fill requests without waiting for fill
       data to be taken), passing. No run models a controller with fewer read slots.
   * - R16
     - All entries of a slice wait for fills when a hit write overflows. With no entry for the
       REENC state, the write either blocks the drain that the installs need, or leaves while
       requests to the page already past the park check are answered under the new major before
       re-encryption.
     - serious
     - Check for two free entries before the block is changed or the message sent, because the
       check is registered and an entry can be allocated in the same cycle. Without them, move
       the write and its younger requests in order to the retry queue and let installs proceed.
     - ``test=overflow`` (overflow with all entries waiting for a fill, then with four more
       misses retried), pipeline model, passing
   * - R17
     - BIST started over AHB or BIST_RUN while the cache holds valid dirty blocks overwrites
       tags, majors and minors while valid and dirty bits survive in flops. Later hits return
       test patterns as counters and evictions write them to DRAM.
     - serious
     - Accept a start only after a core reset and before any request, reject all other starts,
       keep ``reqN_ready`` and ``mem_fill_ready`` low from the start to the next core reset,
       and require that core reset.
     - ``test=bist`` (a second start and a start after a request rejected, ports closed until
       the core reset, requests served from DRAM afterwards), passing
   * - R18
     - Hits at random slices from both ports every cycle. With one mixed response queue per
       slice, all four queue heads want the same port in a quarter of the cycles and the other
       port idles, so throughput falls to about 1.75 requests per cycle.
     - serious
     - Give each slice one response queue and one set of credits for each response port, with
       six places in each to absorb collisions, and measure throughput with randomly hashed
       traffic.
     - ``test=random,seed=1`` (randomly hashed hits on both ports, throughput printed),
       ``test=workload`` (``requests_per_cycle``), passing
   * - R19
     - A page overflows and waits for its re-encryption while a fill to the same set picks its
       way as victim. When the release arrives, the requests merged into the REENC entry replay
       into a page that is no longer cached and have no entry to allocate.
     - serious
     - Do not choose as victim a way whose page has an entry waiting for re-encryption or
       replaying. A fill whose set has no other way waits, bounded by the engine alone.
     - message model, ``test=overflow`` (four misses into a set whose page is being
       re-encrypted, ``reenc_done`` after 400 cycles), passing
   * - R20
     - A read of an overflowing page is classified as a merge into the REENC entry in the same
       cycle in which the release frees that entry, so it merges into a free entry and is lost.
       If the match instead ignores a replaying entry, the read hits and overtakes the requests
       still in the entry's slots.
     - serious
     - A request merges into its page's entry while the entry waits or still has requests to
       replay, even if its tag hits. A release always passes through replay, and an entry frees
       only at the end of a cycle with no request merging into it.
     - pipeline model, ``test=overflow`` (reads and writes of the page at 11 offsets around
       ``reenc_done`` and the release), passing
   * - R21
     - A read in stage 3 reads a stale word while the new word waits in the write-back buffer. A
       write-back stall then writes that buffer into the macro and refills it with another word,
       so the held read loses its forward and returns the old minor.
     - serious
     - The stall holds only the requests that have not yet read the macro, and the macro read in
       stage 3 gives way to the buffer's write. A request that has read the macro goes on and
       takes its forwards before the buffer changes.
     - pipeline model, ``test=writeback`` (a read of A:0 one cycle behind the write to B:0, in
       each minor macro), passing
   * - R22
     - A write's word waits in the write-back buffer when a fill evicts that page. The eviction
       sends the stale word, and the buffer later writes it over the installed page's minors.
     - serious
     - The drain before an install waits until all write-back buffers of the slice are empty.
     - pipeline model, ``test=misses`` (writes to the victim at 12 offsets around its install,
       eviction data checked), passing
   * - R23
     - The table is full when two reads of one line arrive back to back. The first fails its
       lookup and heads for the retry queue, a release frees an entry in that cycle, and the
       second allocates it and sends the fill. The first re-enters behind it and is answered
       second.
     - serious
     - A retry takes the requests behind it in the pipeline along, whatever their lookups found,
       and puts them at the head of the retry queue in pipeline order. New input is taken only
       while the retry queue is empty, and replays stay in their slots.
     - pipeline model, ``test=misses`` (requests to one line of a new page with the table full,
       a fill released at 13 offsets around their arrival), passing
   * - R24
     - The slice's pins were placed anywhere along its north edge, so each mirrored copy showed
       its buses to the top in a different order and the top's buses crossed in the strip. The
       long strip nets that followed failed setup by 216.3 ps at the slow corner
       (``u_slice3/rsp_valid`` to the response merge, run top-s7).
     - serious
     - Place the slice's pins in a fixed order along the north edge, with the clock pin kept at
       the midpoint. The east end, which lies next to the die's centre in every orientation,
       takes the requests, responses and credits. Reset, slice identity, re-encryption release,
       statistics, BIST, the outbound and fill control and the major word's fill and eviction
       bits (0 to 63) follow to the west. The other fill and eviction bits are placed in pairs
       and in bit order, bits 288 to 511 over the middle logic column and bits 64 to 287 over the
       west one, and the scan pins take the west end, which faces the top's scan ports on the
       die's west or east edge in every orientation. Every run of 16 pins has its own stretch of
       the edge. The top holds its request and response ports to the middle 68 um of its south
       edge, below the request steering and response merge, since left free they sat at the
       die's west end (``u_rsp_merge.port_payload[12]`` at x = 7 um in top-s7, where the new
       order alone shortens the failing path by about 31 of its 285 um).
     - slice-r4 and slice-s8 (the slice routes clean and passes sign-off but for its record);
       top-g12 (global route: the response merge's paths at -54 ps against -169.3 ps for the
       whole top in top-g11, setup -123.5 ps, now set by the outbound grant); the routed top,
       open, which must also show the shift timing on ``scan_out``
   * - R25
     - The change grants a fill request or eviction while the memory request register is full if
       ``mem_req_ready`` is high, so that port now drives the round-robin and 38 registers behind
       it (the grant copies, ``out_ready``, the priority and the offered flags). On the routed top
       of run top-s8 the port needs about 273 ps after its 500 ps budget to cross the south slice,
       and its only path, into the register's valid, has 3.3 ps left at SS. The synthesized
       netlist of the change has about 155 to 277 ps more logic on the paths to those registers,
       before any wire, so they would miss by about 150 to 270 ps at SS, worse than the outbound
       paths that the change removes.
     - serious
     - A fill request or eviction is granted whether or not the request register is full, and it
       is held in the grant registers until the register is empty, with no other grant made
       meanwhile. ``out_ready`` and the load enables are formed from the grant registers and from
       four copies of the register's valid, one for each 128-bit group, so ``mem_req_ready``
       reaches only the valid and its copies. Requests from several slices still leave every two
       cycles.
     - Checked on the RTL by tracing the fan-out of each input. ``mem_req_ready`` reaches the D
       inputs of the valid and its four copies and nothing else. Worked cases with
       ``mem_req_ready`` high, low and random, a reset in the middle of a wait and back-to-back
       grants keep the copies equal (the RTL's assertion) and send each request once.
       ``test=misses`` and ``test=stress`` hold ``mem_req_ready`` low at random. The port's path
       had one load and 3.3 ps at SS in top-s8 and now has five loads, so the top's routed timing
       run on this RTL must show it, open
   * - R26
     - The text that the change adds to the specification's section on misses, fills and
       evictions says that neither a slice output nor the round-robin reaches a 512-bit register
       in the same cycle. The slices' ``out_data`` still reaches the data inputs of the memory
       request register and the command register through the 4:1 AND-OR in the cycle that ends
       at the load, and only the selects and load enables come from registers. The rate of one request
       every two cycles that the text gives rests on the path of R25.
     - minor
     - The specification now says that ``out_ready``, the selects and the load enables of both
       512-bit registers come from the grant registers and the copies of the valid, and that
       ``out_data`` reaches only the data inputs of the two registers. The RTL does what the text
       says. The request rate that it gives is corrected under R28.
     - none, a correction of the text
   * - R27
     - With the pending-response terms taken out of ``message_go``, a command can leave while
       responses that were queued ahead of its message still wait in the slice's response
       queues. All sixteen bench runs still pass, on this change and on the RTL before it, so the
       rule that R13 fixes is not covered, although the RTL keeps it.
     - minor
     - Add a case to ``test=overflow`` in which the page's earlier responses still wait in the
       slice's queue for a busy response port when its message arrives, for example behind
       replays and hits of the other three slices on that port, and check that the bench fails
       with those terms removed.
     - ``test=overflow``, an overflow in each slice behind responses queued for a busy response
       port, which fails with those terms removed, passing
   * - R28
     - The specification says that with ``mem_req_ready`` high, requests leave every two cycles.
       That holds only while two or more slices have requests waiting. A slice's outbound register
       takes a new request only while it is empty, and the grant now takes an edge of its
       own. A slice that loads a request at edge 0 is offered at edge 1, its grant is registered
       at edge 2, the request register is loaded and the slice's register freed at edge 3, and
       the next request is loaded at edge 4. A burst of cold misses in one slice therefore leaves
       at one request every four cycles, against one every three before the change.
     - minor
     - State both rates, one request every two cycles while two or more slices have requests
       waiting and one every four cycles from a single slice. No requirement sets the miss rate
       of a slice, so the RTL stays as it is.
     - none, a correction of the text, now in the specification
   * - R29
     - While a granted fill request or eviction waits for the request register, no message is
       granted either. A message from one slice, with the engine idle, a table entry free and its
       earlier responses gone, then waits behind another slice's request for as long as
       ``mem_req_ready`` stays low. Before the change it was granted at once. The specification's
       section on minor overflow and parking still says that a held message waits on the engine
       alone, and the interface allows a memory controller whose ``mem_req_ready`` waits for a
       re-encryption command to be issued, which would now deadlock with the block.
     - minor
     - Say in the specification that a message also waits for ``mem_req_ready`` while another
       slice's fill request or eviction holds the grant. Add to the interface's rules for the
       memory controller that ``mem_req_ready`` must not depend on ``reenc_valid`` or
       ``reenc_done``.
     - none, a correction of the specification and the interface, now in both
   * - R30
     - The power plan now alternates VDD and VSS bumps along rows and columns (VDD at the
       lower-left bump and wherever column plus row is even) and lays 2.0 um M9 straps of both
       rails every 3.333 um over the whole die. The specification's Top grid section and the IR document still
       describe the column pattern, with VDD's columns at x = 25, 125 and 225 um, four M9 straps
       under each bump column, M9 widened under each bump, 20 feed points a pad and 540 a rail.
       The IR document tells the integrator to place the bumps in that pattern, so a package
       built from it would have whole VDD columns, while sign-off checks the alternating pattern
       (345 feed points a rail, on the two or three straps of the pad's rail under each pad).
       Both rails lie under every pad, so such a package would still connect, but its drop would
       be unchecked.
     - minor
     - Rewrite the Top grid section and the IR document's grid table, bump sources and estimate
       for the new pattern, with its parity and the new estimate marked as such. The grid itself
       needs no change. Its straps are at the deck's widest M8 and M9 (2.0 um), with gaps of
       1.125 um on M8 and 1.333 um on M9 against 1.0 um for wide metal, M8 and M9 carry power
       only, and each rail keeps a bump every 5,000 um2 on the 50 um pitch. Because every pad lies
       over straps of both rails, each bump must reach only the straps of its own rail through
       the pad layer.
     - sign-off's ``ir`` check on the routed top with the new sources, open. OpenROAD's
       ``analyze_power_grid`` on the current layout reads 1.68% on VDD and 1.84% on VSS against
       the 2.0% share (estimates), where the column pattern read 2.37% and 2.52% in top-s8
   * - R31
     - The chain procedure looks each repeater up by the name that it gives ``insert_buffer``,
       but ``insert_buffer`` appends a number to every name. On top-r5 the latch buffers asked
       for as ``clock_latch`` are ``clock_latch31551`` and on, and the delay cell asked for as
       ``clock_delay_100`` is ``clock_delay_10031784``. The look-up of ``clock_port_core_clk_5``
       therefore finds nothing, and the clock stage stops at the first repeater, before the tree
       is built, with its own message that the buffer was not found. The next insertion also
       names that repeater's input pin by the requested name.
     - serious
     - Take each new repeater as the driver of its load pin's net after the insertion, as the
       balancing already does for its delay cells, and pass that repeater's input pin to the
       next insertion.
     - the top's clock stage with the chains (top-c10), which reports 18 repeaters fixed in the
       centre channel
   * - R32
     - The floorplan check (``make flow-check``) holds every ``ahb_*`` and ``tap_*`` pin to the
       north edge on M7, so on the placed top it fails with ``pin ahb_hclk is on the north edge
       on M5, expected the north edge on M7``, and the same for ``tap_tck``. Its keep-out rule
       allows no cell but taps outside the strip, so on any database after the tree it would
       also fail on the 18 repeaters.
     - minor
     - Give ``ahb_hclk`` and ``tap_tck`` a rule of their own ahead of the AHB and TAP rule
       (north edge, M5, within 1 um of the die's vertical centre line), and let the keep-out
       rule pass the fixed clock port repeaters in the centre channel and no other cell there.
     - the floorplan check on the top after its tree (top-c10), open
   * - R33
     - The change says that every other cell is still moved into the strip before
       legalisation, but only placement and the setup repair on the global routes make that
       move. The legalisations of the clock stage, of the slew repair after global routing and
       of the ECO round do not, and top-r5 kept 23 cells outside the strip, in the margin rows
       (``wire31549``, the buffer that the clock stage put on ``ahb_hclk``, at (311.6, 350.7)
       um, and 22 slew repair buffers from ``wire41488`` to ``wire41518``). With rows in the
       channel, a buffer left at (140, 75) um on a request net over the south-west slice is
       13 um from the channel rows and 78 um from the strip, so it is legalised into the
       channel. The request and response pins stand in the middle 68 um of the south edge, on
       both sides of the channel, and the floorplan check reads only the placed database.
     - minor
     - Move stray cells into the strip before each of those legalisations (the move leaves
       fixed cells alone), and run the keep-out rule of the floorplan check on the final top as
       well.
     - the floorplan check on the final top, open; the move is now made before the clock
       stage's legalisations, the slew repair's after global routing and the ECO round's
   * - R34
     - The comments give ``core_clk``'s first buffer 161.6 ps and ``ahb_hclk``'s 84 ps at the
       typical corner against sign-off's 60 ps (top-s10). Sign-off's clock-pin slew check reads
       register and macro clock pins only (11,090 pins in top-s10), so the buffers at the end
       of the port wires are held to the constraints' 100 ps clock-path limit by the project's
       own clock slew check. That check (own-top-r5) reads ``ahb_hclk``'s port wire at 75.8 ps
       typical and 97.2 ps slow, within the limit, and 84.0 ps is ``tap_tck``'s typical
       figure. No run record holds 161.6 ps for ``core_clk``.
     - minor
     - Name the 100 ps limit and the check that applies it, and quote each figure from the run
       that read it. The change itself still stands, because ``tap_tck``'s wire is 8.5 ps over
       at the slow corner, ``ahb_hclk``'s is 2.8 ps inside, and the ``core_clk`` port drives
       152.7 um of M5 to ``wire31547`` from the same BUFx4 that the constraints give it.
     - none, a correction of the comments, made
   * - R35
     - The specification's Floorplan section puts the top's logic in the strip, its Power and
       clock distribution section has only ``core_clk`` rising through the centre channel, and
       the integration notes give the entry point of ``core_clk`` alone. None of them says that
       ``ahb_hclk`` and ``tap_tck`` now enter on M5 at the middle of the north edge, 0.96 um
       either side of the centre line, or that each clock port drives six repeaters fixed in
       the channel, which add to the insertion delays that the timing views give the chip's
       clock trees.
     - minor
     - Add both pins and the chains to those sections and to the clock table of the
       integration notes.
     - none, a correction of the specification's Floorplan and Power and clock distribution
       sections and of the integration notes' pin and clock tables, made
   * - R36
     - The move takes every cell that stands alone on the net of a south or north port, and
       1,336 of those 2,046 ports are outputs (the responses, the memory request, the
       re-encryption command, the ready outputs and the AHB and TAP outputs). At the strip's
       edge an output buffer drove the wire to the pin itself. In the margin it drives only the
       pin's 5 fF, the wire falls to the cell ahead of it (the register bit behind
       ``reenc_block`` or ``mem_req_data``, or a buffer that repair adds at the strip's edge), and
       the output buffer's own delay is added to the path. With the 100 to 170 ps edge at the
       wire's end, a BUFx6f or BUFx12f into about 6 fF takes 45 to 60 ps in the kit's slow
       tables (estimate). The outputs already miss, ``reenc_block[506]`` at -80.5 ps at SS over
       13 endpoints (top-s11).
     - serious
     - Move the buffers of input ports only (710 of the 2,046), whose wire the external driver
       charged on top-s11, and leave output buffers to the move into the strip. The floorplan
       check then passes the buffers of input ports only.
     - made before the first placement with the change (top-p13), which moves 678 buffers of
       input ports; setup at the outputs on the first routed top with the change, open
   * - R37
     - The port's own cell is looked up again at every move, as whatever cell stands alone on
       the port's net, and hold repair changes that cell. OpenROAD's hold repair walks a failing
       path from its start and buffers the first driver whose loads have setup slack to spare.
       On an input path that driver is the port, so the delay cell goes between the pin and the
       port buffer and becomes the one cell on the port's net. In the clock stage the next move
       then puts the delay cell in the margin and pulls the port buffer, now off the port's net,
       to the strip's lower edge, which leaves an HB delay cell driving the 41 fF wire, and the
       floorplan check passes it. In the ECO round the old buffer is locked and stays in the
       margin, where the check on the final top fails it. The request inputs already miss hold
       (-76.7 ps at SS from ``req1_data[37]`` into ``u_steer.park_push_data[101]``, 194
       endpoints at SS and 650 at FF, top-s11), and the change shortens these paths.
     - serious
     - Mark the nets of the south and north input ports dont_touch once their buffers exist, so
       that neither hold repair nor buffer removal puts a cell on them or takes one off, and
       check that the repair still resizes the buffer. The other way is to take the chain of
       single-load buffers and delay cells from the pin as the port's cells and keep all of it
       in the margin.
     - made with the first fix: each move marks the port's net dont_touch (top-p13); the clock
       stage and the ECO round of the first top with the change, with one buffer on every such
       port net and in its band, open
   * - R38
     - The move and the floorplan check take whatever cell stands alone on the net of a south or
       north port, buffer or not, and the check passes it in either margin at any distance from
       its pin. The placement repair and the clock stage's setup repair may remove buffers (only
       the setup repair step after global routing keeps them), and OpenROAD removes a buffer
       with a port on one side by keeping the port's net. An output buffer at the pin adds delay
       and little else (R36), so the repair can take it out. The port's net then holds the
       register bit behind ``reenc_block`` or ``mem_req_data`` (or the inverter behind its QN),
       the next move puts that cell in the margin, 150 um from its logic and its clock branch,
       and the check passes it. Nothing fails either when an input port has no buffer in its
       band, which leaves its external driver on the wire without a message.
     - minor
     - Take a port's cell only when its master is a buffer, or a delay cell under R37. Let the
       check pass it only in the band of its own edge and within a few microns of its pin, and
       fail a south or north input port that has no buffer there.
     - made for buffers only and within 20 um of the pin, in the band of either edge (top-p13);
       a south or north input port without a buffer in its band is not failed yet, open
   * - R39
     - Every move sets each port cell to the middle of its band (y = 2.025 um in the south, half
       a row off the grid), whether or not it already stands legal there, and the legaliser then
       puts it back. The slew repair after global routing (``route_end.tcl``) and the setup
       repair step (``grt_repair.tcl``) make this move inside an incremental global route, where
       each moved cell marks its nets for rerouting. Each of those steps therefore reroutes
       about 4,100 nets besides its own changes, half of them the 150 um wires over the slices.
       Incremental routes in these steps stopped on GRT-0228 in top-g15 and top-g16.
     - minor
     - Move a port cell only when it lies outside its band or away from its pin, as the move
       into the strip already leaves alone the cells in the strip. The ECO round needs no
       change, because it locks every cell that keeps its place and the move skips locked
       cells.
     - made: a buffer in its band and within 20 um of its pin is left where it is (top-p13
       moved 493 buffers at its first legalisation and none at its second), the later steps'
       logs open
   * - R40
     - Before the change each south port's wire ran straight up on M7 from its pin over the
       slice. Now it drops from the M7 pin to its buffer's M1 pins and rises to M7 again within
       3.24 um of the edge, so each port needs two via stacks from M7 to M1 in the margin. That
       is about 13 stacks a micron along the 1,637 memory and re-encryption pins (about 247 um)
       and 9 a micron along the 68 um of request and response pins, against 15.6 M7 tracks a
       micron. The band also carries a VDD and a VSS M6 strap of 0.288 um across its middle, M5
       straps every 5.4 um, M7 straps every 10.8 um and the M1 and M2 rails of its eight rows.
     - minor
     - Route the top with the change and read the detailed router's violations within 4.32 um
       of the south and north edges. With input buffers only (R36) the memory side keeps 524 of
       its 1,637 buffers and the request side 130 of 318.
     - the detailed route of the first top with the change, open
   * - R41
     - The margin buffers draw their current at the die's edge, about 23 um below the lowest M8
       strap (on the first bump row, 25 um from the edge), so it rises on the M7 straps alone
       (0.544 um, one a rail every 10.8 um, 17 ohm over 23 um at 0.401 ohm per square). The 130
       input buffers of the request ports charge about 41 fF each, which the port's external
       driver charged before. With a quarter of their bits rising in each cycle of the hit
       stream they draw about 1 mA a rail in the 68 um span (about 7 uA per um2 against about
       3.0 over the die), about 0.16 mA a strap and about 3 mV of drop (estimates). The top's
       share is 14 mV, and top-s11 read 12.96 mV.
     - minor
     - Read sign-off's ``ir`` at the margin buffers. If the band is over the share, add M8
       straps of both rails over each margin, under the M9 straps that already cross it.
     - sign-off's ``ir`` on the first routed top with the change, open
   * - R42
     - The specification's Floorplan section puts the top's logic in the strip, and its Die and
       channels part has the south signals reach the strip on M7 over the south slices. Its
       Power and clock distribution section says that the channel's rows hold only the clock
       ports' repeaters, but the channel's part of the south band now also takes buffers of the
       request and response pins beside it, and ``core_clk``'s first repeater shares a whole row
       with them. The IR document has the top's M7 straps feed the strip's cells, the park
       queues and the slices only. None of them says that the margins keep whole rows for the
       port buffers. The integration notes stay right, since the timing views carry the pins'
       new loads.
     - minor
     - Add the margin rows (y = 1.08 to 3.24 um and the same band at the north edge) and their
       port buffers to the Floorplan and Power and clock distribution sections and to the IR
       document. No requirement is broken, since the margins stay 4.32 um against the 12 um
       limit, every pin keeps its edge and layer and the slices still route M1 to M6.
     - none, a correction of the specification's Floorplan and Power and clock distribution
       sections and of the IR document, made
