Muggy-CTRC specification
========================

Muggy-CTRC is the counter cache of a server processor's memory-encryption controller. For every
DRAM line that the controller reads or writes, it returns that line's encryption counter, made of a
64-bit page major and a 7-bit line minor. A read returns the stored counter and a write returns it
incremented. The block is built in ASAP7 at 1.0 GHz as four copies of one hardened slice
(``ctrc_slice``) inside a top level (``ctrc_top``), with 38 SRAM macros, full scan, memory BIST and
an IEEE 1149.1 TAP. The processor carries six such controllers.

Requests arrive on two valid/ready ports, one for each DDR5 channel, and the top steers them to
the four slices by a hash of the page. Each slice caches 256 counter blocks, 4-way set
associative, and keeps its misses in a miss-status table. Fills and dirty evictions move whole
512-bit blocks over one valid/ready port to the memory controller. A minor that would pass 127
starts a re-encryption of its page by the AES engine, and until that completes the top parks
later requests to the page. Configuration, statistics and BIST status are on a 32-bit AHB-Lite
port. The block sustains two requests per cycle on a hit stream spread over the slices.

The ports, registers and ordering rules are given in the Muggy-CTRC interface document, and the
faults found in the design and their fixes in the Muggy-CTRC design review.


Counter block and address map
-----------------------------

A counter block covers one 4 KB page and is stored in DRAM as one 512-bit line. Bits [63:0] hold
the major, and minor *i* (0 to 63) is held in bits [64+7i+6:64+7i].

A request carries a 42-bit line address (a 64-byte line of a 48-bit physical address), which is
split as follows.

========================  ==========================================  ===============================
Field                     Bits                                        Use
========================  ==========================================  ===============================
page                      ``line[41:6]`` (36 bits)                    counter block number
line in page              ``line[5:0]``                               minor index
slice                     ``page[1:0]`` XOR fold of ``page[35:8]``    steering to one of four slices
set                       ``page[7:2]`` (6 bits)                      tag and data index
tag                       ``page[35:8]`` (28 bits)                    stored in the way's tag macro
========================  ==========================================  ===============================

The fold is the XOR of the fourteen 2-bit fields ``page[9:8]``, ``page[11:10]`` up to
``page[35:34]``. Because the fold uses only tag bits, a slice recovers ``page[1:0]`` from its own
number and the stored tag, so the tag macros need not hold them.

A read is answered with ``{major, minor}``. A write is answered with ``{major, minor + 1}``, which is
also stored. A write that finds its minor at 127 overflows. It is answered with
``{major + 1, 0}``, the block becomes ``major + 1`` with all 64 minors at 0, and a re-encryption
command for the page is sent. No counter value is ever returned twice to writes of one line.


Units
-----

====================  =======  ===========================================================================
Unit                  Level    Function
====================  =======  ===========================================================================
request steering      top      a port register per request port, park check and slice hash in the next
                               cycle, one input queue per slice (two writes and one read a cycle)
response merge        top      a response queue per slice and per response port, credits to the slices,
                               one arbiter per response port
memory path           top      round-robin of the four slices' outbound channels onto ``mem_req_*``,
                               fill data to the slice named by ``mem_fill_id``
re-encryption         top      a message register per slice, a 4-entry re-encryption table, the
sequencer                      ``reenc_*`` port and the replay of parked requests
park queues           top      two ``fakeregfile_128x64`` (1R1W), one FIFO of parked requests per port
crossing stages       top      two registered stages of the neighbour's 512-bit ciphertext bus
AHB slave             top      configuration, statistics counters, BIST control and status
TAP                   top      IEEE 1149.1 controller with IDCODE, BYPASS, SCAN_MODE, BIST_RUN and
                               BIST_STATUS
BIST controller       top      runs the five partitions' March C- engines one after another
tag array             slice    four ``fakeram7_64x28``, one per way, with valid and dirty bits and a
                               tree pseudo-LRU in flops
data array            slice    one ``fakeram_256x64`` for majors and four ``fakeram_256x128`` for minors
hit pipeline          slice    lookup, minor read-modify-write with a one-cycle forward, response
miss-status table     slice    ``MSHR_ENTRIES`` entries of four merge slots, fill, install, eviction,
                               replay, and a retry queue
overflow handler      slice    re-encryption message, major increment, minor clear
March C- engine       both     one per partition, testing that partition's macros in parallel
====================  =======  ===========================================================================

The data array address of a block is ``{set, way}``. Minor macro *k* holds minors 16k to 16k+15
of each block in bits [111:0] of its word (minor *j* of the word at bits [7j+6:7j]), and bits
[127:112] are written as zero. For line-in-page *L*, the minor macro is ``L[5:4]`` and the minor
within the word is ``L[3:0]``.


Hit pipeline
------------

Each slice takes at most one request a cycle. Edges are rising edges of ``core_clk`` counted from
the edge that accepts the request (``reqN_valid`` and ``reqN_ready`` high). Stages 1 to 5 are the
slice's own and keep these numbers in the rest of this document.

====  ========  ===========================================================================
Edge  Stage     Work
====  ========  ===========================================================================
0     port      request port register (top), loaded at every edge
1     steering  park check and slice hash on the port register, request written into the
                slice's input queue (top)
2     1         slice input register, the four tag macros capture the set
3     2         tag compare, valid bits and miss-status match registered
4     3         major macro and one minor macro capture ``{set, way}``
5     4         minor selected, incremented for a write, forward applied, overflow detected
6     5         slice response register
7     response  response port register (top), through the response queue's bypass when it is
                empty
====  ========  ===========================================================================

The hit latency is counted from the accepting edge to the first edge at which the controller
samples ``rspN_valid`` high with that response. The response port register at edge 7 drives the
port, so the controller samples it at edge 8, which gives a latency of 8 cycles, the limit itself.
The request pins are on the south edge, and a request crosses a south slice (about 315 ps of wire
and buffers) before it reaches the strip. With the 400 ps input budget and the 30 ps setup
uncertainty, nothing but a register fits behind that crossing, so the park check and the hash
run in the cycle after the accepting edge.

Each slice's input queue has eight places (``IN_QUEUE_DEPTH``). A port's ready is a register, and a
request is written into its input queue one edge after it is accepted, so ready is raised only
while every input queue can take four more writes, two from each port over two edges. With eight
places the randomly hashed hit run keeps 1.998 requests a cycle, while six places lose about 4%.

Back-to-back writes to one minor word take the incremented word from the stage-4 register instead
of the stale macro data. This loop closes in one cycle. Each minor macro has a one-word write-back
buffer, which is written into the macro when that macro is idle and forwards to reads of the same
word. When a write-back finds the buffer holding another word of the same macro while a hit is
about to read that macro, the stall is decided at the macro-read stage. The requests before stage 3
hold for one cycle, no read of that macro takes place at stage 3, and that macro cycle writes the
buffer's word, so no incremented word is lost. A request that has already read the macro is not
held, because the macro write in the stall cycle would end its read data. It completes with the
forwards as usual.

The miss-status match at stage 2 also compares with the request one stage ahead that is allocating
or merging, so two misses to one page in consecutive cycles share one entry and count its slots
correctly.

A slice admits a request only while it holds a credit, a free place in its response queue, for
each response port, because its ready cannot depend on the request. Each queue has six places
(``RSP_QUEUE_DEPTH``). Requests that pass through the pipeline without being answered return
their credit at once. An even hit stream of two requests a cycle gives each slice one request
every other cycle, so it runs without stalls.
Randomly hashed traffic makes collisions on the response ports, which the queues absorb. Each
slice has a separate queue for each port, so responses for one port do not wait behind those
for the other.


Misses, fills and evictions
---------------------------

A miss with no matching entry allocates the lowest free miss-status entry and sends a fill
request. A miss that matches an entry with a free slot is merged into it. An entry holds up to
four requests (``MERGE_SLOTS``), the one that allocated it included, and a slot is not reused
until its entry frees. A request whose page has an entry waiting for a fill or a re-encryption, or
an entry with requests not yet replayed, merges into it even if its tag hits. A release always
puts an entry into replay, and an entry frees only at the end of a cycle in which its last request
has been answered and no request is merging into it.

A request that finds its entry full, or the table full, is retried. The retry takes back the
failing request together with the younger requests behind it and the older request one stage
ahead, which has not been answered yet, whatever their own lookups found. It writes them at the
head of the retry queue in age order, because requests still in the pipeline are older than those
already queued. Replayed requests among them go back to their slots instead. The queue holds four
requests, one for each of stages 1 to 4. The slice then waits until an entry frees, and takes new
input only while the retry queue is empty. Retried requests re-enter after replays and ahead of
new input, and look up the tags again. The drain before an install does not wait for the retry
queue, so a full entry cannot block its fill.

When a fill arrives and no install or replay is running, the slice stops its input and lets the
pipeline and the write-back buffers drain. It then picks the victim, which is the lowest invalid
way, else the pseudo-LRU way, else the lowest other way, skipping any way whose page has an entry
waiting for re-encryption or replaying. A dirty victim's whole block is read in one cycle from all
five data macros and sent as an eviction. The tag, major and minors are then written from the
fill, and the entry replays its requests one a cycle in arrival order, ahead of retries and new
input. If all four ways of the set are held by such entries, the fill waits until one of them
frees.

Because the install waits for the drain, every hit already in the pipeline completes on the old
contents, and its increment is part of the evicted block. A slice sends its fill requests and
evictions in order, so the eviction of a page always leaves ahead of a later fill request
of that page, and the memory controller must keep that order.

Fill requests carry the identifier ``{slice[1:0], entry[4:0]}``, and fills may return in any
order.

In the top, the valid and kind of each slice's outbound channel are registered before the
round-robin that shares ``mem_req_*`` and the re-encryption command register, and the grant is
registered after it. The slice holds its outbound register until ``out_ready``. A re-encryption
message is granted only while the command register is empty and not reserved, and it is loaded
at the edge after its grant. A fill request or eviction is granted whether or not the memory
request register is empty, and it waits in the grant registers until the first edge at which the
register is empty. No other grant is made while it waits. ``out_ready``, the selects of the
512-bit data and the load enables of both 512-bit registers come from the grant registers and
from copies of the request register's valid, with one copy of each for every 128-bit quarter of
the block, so no slice output, no round-robin signal and no port reaches a select or load enable.
``mem_req_ready`` reaches only the request register's valid and its copies. The slices'
``out_data`` reaches only the data inputs of the two registers, through the selects.

A fill request or eviction is loaded into the memory request register at the third edge after its
slice loads it, at the earliest. With ``mem_req_ready`` high and requests waiting in two or more
slices, requests leave every two cycles: the register is loaded at one edge, taken at the next,
and loaded again at the one after. One slice alone sends a request every four cycles, because its
outbound register takes the next request only once the top has loaded the last. The
message register, the table entry and the command register of a re-encryption message all change
at its load.

The top's fill register samples ``mem_fill_*`` at every edge while it is empty and offers the
fill to the slice named by ``mem_fill_id`` until that slice takes it.


Minor overflow and parking
--------------------------

A write that finds its minor at 127 overflows at stage 4. Except during a replay, described below,
an overflow needs two free miss-status entries, because it is decided from a registered flag and an
entry can be allocated in the same cycle. With fewer, nothing is changed. The write and the younger
requests behind it move in order to the retry queue, and installs go on until an entry frees. The
write is counted as a retry each time it is turned back.

With two entries free, the write is answered with ``{major + 1, 0}``, the lowest free entry becomes
the page's REENC entry, and the younger requests in stages 1 to 3 are flushed into the retry queue
in order. The slice then drains its write-back buffers and reads the whole block. At one edge it
loads the re-encryption message (page, overflowing line, entry and old block) into its outbound
register and writes ``major + 1`` with all 64 minors cleared, at least two cycles after the write's
response has left the slice. The flushed requests re-enter once the entry is open, so those to the
page merge into it, and so does any later request to the page that reaches the slice. No request to
the page other than the overflowing write is answered before the page's re-encryption is done.

An overflow can also occur while an entry replays after its fill. The replaying entry then turns
into the REENC entry itself, and its unanswered requests keep their merge slots, ahead of anything
in the retry queue, so the order of requests to the page holds.

Each slice has one message register in the top, which holds the page, entry and line. The old block
stays in the slice's outbound register until the command is issued, so the slice's later fill
requests and evictions wait behind it. Each request to the page that is accepted at or after the
edge at which the message reaches the register is parked in the park queue of its port. The top
enters the page in its re-encryption table and issues the command when a table entry is free and
all responses that were in that slice's response queues when the message arrived have left the
block. While a port's park queue is not empty, all new requests of that port are parked behind it,
so per-port order holds, and because a line always arrives on one port, per-line order holds too.

``reenc_done`` pulses once per command, in command order. On it the top frees the table entry and
releases the slice's REENC entry, which then replays its requests like a filled entry. The top
replays parked requests from the head of each queue, one a cycle for each port, whenever the head's
page is in neither the table nor a message register. A request parked in an empty queue reaches its
slice's input queue 5 edges after its accepting edge at the earliest. A table entry is held only
while the engine works, so a held message waits only on the engine and, for a few cycles, behind a
fill request or eviction whose grant waits for the memory request register. A port's ready falls when its
park queue's macro could not take two more requests.


Protocol models
---------------

The miss, overflow, parking and replay rules were model-checked in Murphi before their RTL was
written, in two models at the smallest size at which requests collide. The message model covers
a slice, the top, the memory controller and the re-encryption engine, and the pipeline model
covers the slice cycle by cycle with its tag, miss-status and write-back state. Both check that a
page has one copy and one entry, that no counter is issued twice to a line, that each read
decrypts, that per-line order holds, and that nothing deadlocks. The models and what they leave
out are described in the Muggy-CTRC protocol models document.

The models settled five rules that are stated in the sections above:

- a way whose page has an entry waiting for re-encryption or replaying is not chosen as victim
- a request merges into its page's entry while the entry waits or still has requests to replay,
  even if its tag hits, and a release always passes through replay
- a write-back stall holds only requests that have not yet read the macro
- the drain before an install waits until all write-back buffers are empty
- a retry takes the requests behind it along and puts them at the head of the retry queue, and
  new input waits until that queue is empty

They also showed why ``reenc_valid`` waits for the earlier responses of the slice, and why the
re-encryption engine must wait for the DRAM accesses that use the old counters. Parking turned
out not to be needed for correctness, because a request that reaches the slice while the page is
being re-encrypted merges into the REENC entry or is retried. Parking keeps such requests out of
the slice's slots and retry queue, so that other pages keep flowing.


Clocks, resets and modes
------------------------

=====  ==============  ======================================  ===================================
Clock  Port            Period                                  Contents
=====  ==============  ======================================  ===================================
core   ``core_clk``    1.0 ns (4.0 ns in shift)                slices and most of the top
AHB    ``ahb_hclk``    2.5 ns, asynchronous to core            AHB slave registers
TCK    ``tap_tck``     20 ns, asynchronous to both             TAP
=====  ==============  ======================================  ===================================

The slice has ``core_clk`` only. In test mode the AHB domain is clocked by ``core_clk`` through
its test clock mux, and its logic is designed to meet 1.0 ns.

Resets
~~~~~~

Each reset (``core_rst_n``, ``ahb_hresetn``, ``tap_trst_n``) is active low, asserts asynchronously
and is released through a two-flop synchronizer in its own domain. Functional registers take the
synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The slice
registers the top's synchronized core reset once more before it fans out. The three readies are
gated by copies of the synchronized core reset that stand next to the ports. Each copy is cleared
asynchronously by ``core_rst_n`` and set by the first edge that finds the synchronized reset
released, so a ready falls as soon as ``core_rst_n`` falls and the reset tree stays off the ready
outputs. Like the reset synchronizers, these copies are not scanned. The TAP is not scanned and is
cleared asynchronously, and it stays in Test-Logic-Reset for two rising edges of TCK after
``tap_trst_n`` rises. In test mode ``ahb_hresetn`` has no effect and ``core_rst_n`` only clears
the three ready gates, as described under modes below.

No port accepts a transfer while the logic behind it is in reset. ``req0_ready``, ``req1_ready`` and
``mem_fill_ready`` are low at every edge at which ``core_rst_n`` is low, and stay low until the core
domain is out of reset. ``rspN_valid``, ``mem_req_valid`` and ``reenc_valid`` are low from the
second rising edge of ``core_clk`` at which ``core_rst_n`` is low. At the first, they can still
present what was registered before it fell. The first request or fill can be accepted at the fourth
rising edge of ``core_clk`` after ``core_rst_n`` rises, or at the fifth when the release falls close
to an edge. ``ahb_hreadyout`` is low while the AHB slave is in reset, from the fall of
``ahb_hresetn`` until the second rising edge of ``ahb_hclk`` after it rises. This departs from the
AMBA recommendation that a slave drives HREADYOUT high in reset, because no port may accept a
transfer while the logic behind it is in reset. A transfer started in the first cycle after
``ahb_hresetn`` rises waits with ``ahb_hreadyout`` low and then completes as usual.

=================  ==========================================================================
Reset              Effect when it is asserted alone
=================  ==========================================================================
``core_rst_n``     Clears the slices and the core-domain units of the top, which are the
                   valid and dirty bits, pseudo-LRU, miss-status tables, retry queues,
                   write-back buffers, credits, input and response queues, the memory path,
                   message registers, re-encryption table, park queue pointers, statistics
                   counters and the BIST controller with its results. The SRAM contents are
                   kept but become invalid. Requests, fills and re-encryption commands in
                   flight are dropped without a response, and no new response, fill request,
                   eviction or re-encryption command is sent during the reset. The crossing
                   stages are not reset and go on passing the neighbour's bus. AHB accesses to
                   ID, CONTROL and STATUS are answered as usual and STATUS bit 0 reads 1, while
                   an access to a core-domain register completes with an ERROR response. An
                   access already waiting when the reset starts completes with ERROR, or with
                   OKAY and the value read before the reset. A BIST start requested during the
                   reset, over AHB or the TAP, is ignored and not flagged, except that a
                   BIST_RUN Update-DR less than one ``core_clk`` cycle before ``core_rst_n``
                   rises can start a run. The TAP works as usual, and BIST_STATUS reads 0
                   until BIST runs again.
``ahb_hresetn``    Returns the AHB slave to idle. A core-domain access in progress is
                   abandoned, so a BIST start it carries is made once or not at all and a
                   statistics clear may be lost. The core side of the handshake returns to
                   idle by itself, and the next core-domain access waits for it. Traffic,
                   statistics, BIST and the TAP are unaffected.
``tap_trst_n``     Puts the TAP in Test-Logic-Reset with IDCODE selected and clears test mode
                   at once. A BIST run in progress continues, and a BIST_RUN start that is
                   being passed to the core domain at that moment may or may not take effect.
                   Traffic and the AHB slave are unaffected, unless test mode was set, in
                   which case the rule for leaving test mode applies.
=================  ==========================================================================

A core reset discards the cache contents, dirty counters included, so the request source, the
memory controller and the re-encryption engine must be reset with it.

Each reset must be held low, with the clocks running, for at least the number of cycles of each
clock given below.

=================  ============  ============  ============  ===============================================
Reset              core_clk      ahb_hclk      tap_tck       Reason
=================  ============  ============  ============  ===============================================
``core_rst_n``     8             3             none          The slice needs 2 edges, and the AHB slave must
                                                             see the reset through its synchronizer to refuse
                                                             a core-domain access that starts in it.
``ahb_hresetn``    none          2             none          The AHB slave needs one edge in reset, and the
                                                             core side of its handshake recovers by itself.
``tap_trst_n``     none          none          1             The TAP is cleared asynchronously, so a pulse
                                                             of one TCK cycle clears all of it.
=================  ============  ============  ============  ===============================================

You must reset all three domains after test mode is left, because scan leaves the registers in an
arbitrary state. After a BIST run, the functional ports stay closed until the next core reset,
because the SRAMs then hold test patterns. Read the BIST results first, since the core reset
clears them.

Modes
~~~~~

===========  ==================================================  =====================================
Mode         Clocks                                              Held by case analysis
===========  ==================================================  =====================================
``func``     core 1.0 ns, AHB 2.5 ns, TCK 20 ns                  test mode 0, scan enable 0, BIST idle
``shift``    core 4.0 ns for every scanned register, the AHB     test mode 1, scan enable 1
             domain through its test clock mux, TCK 20 ns
``capture``  core 1.0 ns for every scanned register, the AHB     test mode 1, scan enable 0
             domain through its test clock mux, TCK 20 ns
``bist``     core 1.0 ns, AHB 2.5 ns, TCK 20 ns                  BIST active, SRAM wrapper muxes on
                                                                 the engine
===========  ==================================================  =====================================

Test mode is set while the TAP's instruction register holds SCAN_MODE. In test mode the core and
AHB synchronized resets are held inactive, so scan controls all registers. The AHB clock mux is
selected by test mode alone, which is static for a whole scan session, so scan enable never
switches a clock. A glitch on the AHB domain's clock when SCAN_MODE is loaded or left does no
harm, because entering scan overwrites the scanned registers and all domains are reset after
test mode is left. The TAP's registers are not scanned, because they hold test mode during scan.

``tap_tdo`` changes on the falling edge of TCK, as IEEE 1149.1 requires, so its 10 ns output
budget is stated against that falling edge. Against the rising edge the budget would leave no
time inside the block. The AHB port budget binds in ``func`` and ``bist``, where ``ahb_hclk``
clocks its domain.


Test
----

Scan
~~~~

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]`` with one ``scan_en``,
shifted at 250 MHz from the ``core_clk`` pin in all domains. Each slice holds eight chain
segments of equal length, and the top's scanned registers are split into 32 equal segments. Chain
*k* runs from ``scan_in[k]`` through top segment *k* and then segment *k* mod 8 of one slice to
``scan_out[k]``. Chains 0 to 15 have their ports on the west edge and pass through the two west
slices (0 to 7 through slice 0, 8 to 15 through slice 2), and chains 16 to 31 have theirs on the east
edge and pass through the east slices (16 to 23 through slice 1, 24 to 31 through slice 3), so no
chain crosses the die. Chains are stitched by placement after global placement, and each is within
5% of the longest. A lockup latch (``DLLx1``) is placed wherever a chain enters or leaves a slice
and wherever it changes clock domain. No chain ends on the first stage of a synchronizer. The
chain order is written out with the hand-off views.

Memory BIST
~~~~~~~~~~~

Each partition has one March C- engine that tests its macros in parallel through the SRAM
wrappers. March C- takes 10N operations (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0), and a read is compared one cycle after it is issued, for the macros' read latency. The
BIST controller runs slice 0, 1, 2 and 3 and then the top's park queues, one partition at a time,
so that BIST power stays below that of the functional workload on which the IR limit is set.

==========================  =======================================  ======================
Step                        Longest macro                            Cycles
==========================  =======================================  ======================
start, settle                                                        4
each slice                  ``fakeram_256x64``, ``fakeram_256x128``  10 x 256 + 3 = 2,563
park queues                 ``fakeregfile_128x64``                   10 x 128 + 3 = 1,283
whole run                   four slices, then the park queues        11,539
==========================  =======================================  ======================

The 3 extra cycles of each partition cover its start pulse, the compare of its last read and
the edge that sees its done. The tag macros (640 cycles) finish inside their slice's run. The
whole run takes 11,539 cycles, well inside the limit of 20,000, and the bench measured the same
count (run bench-7). BIST_CYCLES reports the measured count.

The 38 macros are numbered for the pass/fail bits as follows. Slice *s* owns macros 9s to 9s+8
in the order tag way 0 to 3, major, minor 0 to 3. Park queue 0 is macro 36 and park queue 1 is
macro 37. You can read pass/fail for each macro, done and running through the TAP (BIST_STATUS)
and through AHB (STATUS, BIST_FAIL0 and BIST_FAIL1).

A BIST start, over AHB or by BIST_RUN, is accepted only after a core reset and before any
request, and the functional ports stay closed from an accepted start until the next core reset.
The complete rules are given in the Muggy-CTRC interface document. They exist because March C-
overwrites the tags, majors and minors while the valid and dirty bits live in flops.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and provides IDCODE, BYPASS and
three private instructions, SCAN_MODE, BIST_RUN and BIST_STATUS. It has no boundary-scan register,
because the block does not sit at the chip's pins. The codes and data registers are listed in the
Muggy-CTRC interface document.


Floorplan
---------

The block is four square slices in a 2x2 array at 52% utilization, inside a rectangular top with
a horizontal strip between the slice rows. The strip holds the top's logic, the two park queues
and the crossing bus, and its area is not capped. Utilization is cells, taps and macros over the
core area, as sign-off counts it, and is measured on the final layout.

Slice size
~~~~~~~~~~

======================  ===========================================  ===============
Item                    Derivation                                   Area
======================  ===========================================  ===============
tag macros              4 x 14.63 x 6.00 um                          351.1 um2
major macro             16.72 x 42.00 um                             702.2 um2
minor macros            4 x 16.72 x 84.00 um                         5,617.9 um2
macros                                                               6,671.3 um2
standard cells          22,000 cells after scan, tree and repair     4,000 um2
                        (estimate)
slice core              (6,671 + 4,000) / 0.52                       20,520 um2
slice outline           square root of the core area                 143 x 143 um
======================  ===========================================  ===============

The flow derives the outline in the same way from the synthesized cell area, with an allowance
for scan flops, the clock tree and repair, so the final outline follows the measured cells and the
die and clock figures below move with it.

All slice pins are on the slice's north edge (M3 and M5), which faces the strip, with the clock
pin at the edge's midpoint. The logic band lies along the pin edge and the macros in the far
part of the slice. The minor macros are 84 um tall, so they take the far 84 um and leave a band
of about 59 um for logic. They stand in two facing pairs (MY and R0) with a logic column between
the macros of each pair, because fakeram pins are all on one side. The major and tag macros stand
beside them with their pins toward the logic.

Strip height
~~~~~~~~~~~~

The strip is sized by the horizontal wires that cross its centre cut.

===========================================  =======
Bus                                          Wires
===========================================  =======
crossing bus                                 513
one column's outbound channel                558
fill data to the other column                521
requests and responses                       316
total                                        1,908
===========================================  =======

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 horizontal tracks per um, of which about 26 are
usable after power straps and blockages. The cut therefore needs 1,908 / 26 = 73 um of tracks at
full use. The strip was planned at 110 um, which uses two thirds of its tracks at the cut and
leaves the rest for the strip's logic. The park queues (33.6 um tall) block M1 to M4, so they
are placed away from the centre cut, where horizontal traffic is lightest. Global routing with no
overflow sets the final height.

At 110 um the strip routed globally with no overflow, but the detailed router left 5,170
violations after two iterations and 93 minutes (run top-r3), mostly end-of-line and spacing
misses on M2 and M3 in the strip, with 1.58 m of wire for 34,500 um2 of strip. The strip is
therefore 130 um (131.76 um on the 2.16 um grid), which gives the cut and the strip's logic 18%
more tracks. The die height follows, since the strip's area is not capped.

Die and channels
~~~~~~~~~~~~~~~~

==========================================  ==================================  =========
Dimension                                   Derivation                          Figure
==========================================  ==================================  =========
channel between the slice columns           at most 12 um                       12 um
margin from a slice to the die edge         at most 12 um                       5 um
die width                                   5 + 143 + 12 + 143 + 5              308 um
die height                                  5 + 143 + 110 + 143 + 5             406 um
==========================================  ==================================  =========

The die is about 308 x 406 um (estimate). The slices are placed R0 (south-west), MY
(south-east), MX (north-west) and R180 (north-east). They are mirror images about the die's centre
lines, so each slice's pin edge faces the strip and each slice clock pin lies 77.5 um
(6 + 71.5) from the die's vertical centre line and 55 um from the strip's centre.

Request, response, fill, eviction and re-encryption ports are on the south edge, facing the
memory controller. AHB and TAP are on the north edge, with ``ahb_hclk`` and ``tap_tck`` on M5 at
the north end of the centre channel, 0.96 um either side of the die's vertical centre line. The crossing bus enters on the west edge and
leaves on the east edge, and scan chains 0 to 15 are on the west edge and 16 to 31 on the east
edge, all within the strip's height. The south edge carries about 1,960 signals. They reach the
strip on M7 over the south slices, which route only to M6. Across 286 um of slice width M7 offers
about 4,470 tracks, so the signals take less than half of them and the rest carry the power
straps. Each input port on the south and north edges drives its own buffer, placed in the
margin's placement rows (y = 1.08 to 3.24 um, and the same band at the north edge) within
20 um of its pin, and that buffer drives the wire across the slice. The margins keep whole rows
for these buffers alone. Output ports are driven from the strip. Inside the strip, the two crossing stages stand at about one third and two thirds of the
die width, each slice's fill and eviction buses run straight across the strip between the facing
slices of a column, and the re-encryption sequencer sits near the strip's centre.

Slices route M1 to M6 and the top routes to M7. M8 and M9 carry power only.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen with the outlines that 52% utilization gives on the areas measured on the
routed slice (run slice-full). The slice was routed on the 146.88 um core derived before the
measurement, where it reads 50.85%.

==========================================  ====================================  ================
Item                                        Derivation                            Figure
==========================================  ====================================  ================
macros                                      measured                              6,671.3 um2
cells and taps                              measured, after scan, tree and        4,298.6 um2
                                            repair
slice core                                  10,969.9 / 0.52, rounded up to        145.26 x 145.26 um
                                            538 rows of 0.27 um
slice outline                               core and the 1.116 um and 1.08 um     147.492 x 147.420 um
                                            rings of the current floorplan
die width                                   4.32 + 147.492 + 11.16 + 147.492      314.784 um
                                            + 4.32
die height                                  4.32 + 147.420 + 110.16 + 147.420     413.640 um
                                            + 4.32
==========================================  ====================================  ================

The die height is not frozen: with the strip raised to 131.76 um (see Strip height) it is
435.240 um.

After the freeze, an RTL change needs a reason from a report, a review finding or a failing test.


Power and clock distribution
----------------------------

Bumps are placed at the package's 50 um pitch with VDD and VSS alternating, so each rail has one
bump every 5,000 um2. The top's M7 straps join M8 to the slices' M6 power pins and to the strip's
grid. The slice grid uses M1 rails with M2, M5 and M6 straps, and its M5 straps cross the macros'
M4 supply stripes.

The static IR limit is 3% per rail at 1.25 times the power of the sustained write-heavy hit
stream, which is 3% / 1.25 = 2.4% at the workload's power, the figure that sign-off measures.
Because the two levels' drops add, the limit is split as follows.

=========  ================================  ==========
Level      Path                              IR share
=========  ================================  ==========
slice      slice power pins to cells         0.4%
top        bumps to cells and slice pins     2.0%
=========  ================================  ==========

With one bump per rail every 5,000 um2 and 1.2 to 1.4 W/mm2, the top's mesh carries most of the
drop. It meets 2.0% only with the bump pads, not single points, given to sign-off as sources, and
with wide M8 and M9 straps of both rails under every pad. The slice grid, fed at its M6 pins across the whole slice, needs
about 0.2%, so 0.4% leaves it margin. The SRAM power is taken as 3 mW for each 256-deep macro and
1 mW for each smaller macro at 1 GHz, which is 19 mW a slice and 78 mW for the block. IR results
that rest on it are estimates.

Top grid
~~~~~~~~

M8 and M9 carry power only, and the rule deck caps their width at 2.0 um (M8.W.5, M9.W.5). The
bumps stand on the package's 50 um pitch from 25 um inside the die, and VDD and VSS alternate along
every row and every column, so each rail has a bump in every column and every row, 70.7 um from
its nearest neighbours of the same rail. The straps are sized from the workload's power at the top
(292 mW in run top-s7, SRAM power an estimate), which is 0.42 A a rail or about 3.0 uA per um2
over the die, with 27 bumps a rail of about 15 mA each. The sheet resistance of M7 to M9 is
0.401 ohm per square. The 2.0% share is 14 mV, and a rail's drop along a strap that collects a
uniform current density J over a run of length L is J x L^2 / 2 x R / f, where f is the share of
the area that the rail's metal covers.

============  ================================================  ===============  ========
Layer         Straps                                            Longest run      Drop
============  ================================================  ===============  ========
M9            2.0 um, VDD and VSS alternating every 3.333 um    25 um, to the    1.3 mV
              over the whole die, so each rail covers 30%       nearest row
M8            2.0 um, VDD and VSS alternating every 3.125 um,   25 um, to the    1.2 mV
              so each rail covers 32% of the die                nearest column
============  ================================================  ===============  ========

A point of the die lies at most 25 um across and 25 um up or down from a pad position. Where that
pad belongs to the other rail, the current also runs along both layers to the next pad of its
own, so the table gives the lower bound of each layer's share. That leaves about 11 mV for M7 and
the layers below it, for the slices' pins and for the slices' denser load (about 4 uA per um2).

The first two grids alternated the rails by column, so a rail's columns stood 100 um apart and its
current ran up to 50 um along M8 to them. The first, with single 1.6 um straps on M8 (each rail
every 25 um) and under each column on M9, measured 5.97% on VDD and 8.71% on VSS (run top-s7).
Its VSS M8 straps lay 12.5 um off the bump rows, so each VSS bump's whole current ran 5 um along
one 1.6 um M9 strap before it reached M8 (28 mA in one segment). The second put the M8 straps
every 3.125 um, so that each pad covers M8 straps of both rails, and four 2.0 um M9 straps under
each column. It measured 2.37% on VDD and 2.52% on VSS (run top-s9), with the peaks at the slices
that lie farthest from their rail's columns. Sign-off takes each pad as five points along each M9
strap of its rail under the pad, three or two straps depending on the column.

``core_clk`` enters at the centre of the south edge and rises through the centre channel to the
strip's centre, and ``ahb_hclk`` and ``tap_tck`` enter at the channel's north end and come down
it. The channel keeps placement rows beside the slices, which hold only each clock port's repeaters: a BUFx12f
beside the pin and then one about every 36 um to the strip's edge (six for each port), fixed in
place after the tree is built. They add to the top's clock insertion delay, which the timing
views give, in each clock domain alike. From there a balanced H-structure drives the four slice clock pins, each 132.5 um
of wire from the centre (77.5 um across and 55 um up or down), and the top's registers hang on
branches balanced to the slice insertion delay. The skew limits are 80 ps within a slice and
100 ps through the hierarchy, in shift mode too. The slices are one netlist on equal branches, so
the 20 ps between the two limits is left for the spread of arrivals at the four slice pins and
the balance of the top's registers. SRAM clock pins hang on the register tree.


Size and the miss-status setting
--------------------------------

The requirements estimate about 22,000 cells for each slice and about 15,000 for the top's own
logic, about 103,000 in all. ``MSHR_ENTRIES`` moves the slice's size most. It is planned at 16,
and any setting from 8 to 24 is accepted, with the merge capacity following it. It is set at the
first synthesis to bring the slice nearest 22,000 cells.

======================  ===========  ==========================================
Figure                  Planned      Measured (flow synthesis, run slice-p3)
======================  ===========  ==========================================
cells of one slice      22,000       29,163 (29,197 after placement)
cells of the top's own  15,000       51,754, buffers and ties aside (57,026 in all)
cells in all            103,000      168,406
``MSHR_ENTRIES``        16           8
======================  ===========  ==========================================

At the first synthesis a plain Yosys mapping of the slice gave 25,136 cells with 8 entries and
31,847 with 16, and the flow's first placement with 16 entries gave 39,182, so ``MSHR_ENTRIES`` is
set to 8, the accepted setting nearest 22,000 cells. The merge capacity is then 32 requests for
each slice. Even so the slice is 33% over the estimate, and the top's own logic is over three
times it. Most of the top is registers with enables (eight response queues, four input queues of
two write ports, the memory path and the crossing stages), and ASAP7 has no enable flop, so each
such bit costs a flop and a multiplexer. The top is over the 45,000 cells that sign-off allows
for the planned 30,000, and this stands as a miss. Clock gating of the queue registers in
synthesis is the planned remedy; neither the function nor the size of any unit is cut.


Targets
-------

========================================  ==========================================
Target                                    Limit
========================================  ==========================================
core clock                                1.0 GHz, 250 MHz in ``shift``
uncertainty                               30 ps setup, 8 ps hold
throughput on a hit stream                2.0 requests per cycle
hit latency without contention            8 cycles (planned 7)
whole BIST run                            under 20,000 cycles
SLVT cells                                at most 28%
clock skew                                80 ps within a slice, 100 ps through the
                                          hierarchy
hold buffers                              under 10% of cell area
channels outside the strip                at most 12 um
static IR drop                            0.4% slice, 2.0% top at the workload power
scan chains                               32, each within 5% of the longest
========================================  ==========================================

The port budgets are given with the ports in the Muggy-CTRC interface document.
