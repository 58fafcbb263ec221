Muggy-CTRC interface
====================

``ctrc_top`` has four functional neighbours. The memory-encryption controller sends requests on
two ports, one for each DDR5 channel, and takes the responses. The memory controller takes fill
requests and evictions and returns fill data. The AES engine takes re-encryption commands. The
write-data path sends its ciphertext bus through the block. Configuration, statistics and BIST
status are on AHB-Lite, and test control is on a TAP. The design behind these ports, its resets
and its modes are described in the Muggy-CTRC specification.

The functional ports are synchronous to the rising edge of ``core_clk``. The AHB port is
synchronous to ``ahb_hclk`` and the TAP to ``tap_tck``. A budget is the part of the clock period
used outside the block, an input or output delay counted from the mean clock arrival at the
block's registers. The port budgets bind in ``func``, ``capture`` and ``bist``, the AHB budget in
``func`` and ``bist``, and the TAP budget in all four modes.


Ports
-----

Requests
~~~~~~~~

There are two request ports, ``req0_*`` and ``req1_*``, one for each DDR5 channel.

==================  =====  =====  ==========  ======  ==============================================
Port                Dir    Width  Clock       Budget  Function
==================  =====  =====  ==========  ======  ==============================================
``reqN_valid``      in     1      core_clk    400 ps  request present
``reqN_ready``      out    1      core_clk    400 ps  request accepted at this edge if valid is high
``reqN_data``       in     64     core_clk    400 ps  request word
==================  =====  =====  ==========  ======  ==============================================

The request word is ``{write, tag[20:0], line[41:0]}``. Bit 63 is 1 for a write and 0 for a read,
bits [62:42] hold a 21-bit tag that is returned unchanged with the response, and bits [41:0] hold
the 64-byte line address.

Responses
~~~~~~~~~

Each request is answered on the response port with the same number as its request port.

==================  =====  =====  ==========  ======  ==============================================
Port                Dir    Width  Clock       Budget  Function
==================  =====  =====  ==========  ======  ==============================================
``rspN_valid``      out    1      core_clk    450 ps  response present in this cycle
``rspN_tag``        out    21     core_clk    450 ps  tag of the request
``rspN_major``      out    64     core_clk    450 ps  page major
``rspN_minor``      out    7      core_clk    450 ps  line minor
==================  =====  =====  ==========  ======  ==============================================

The response ports have no ready. Each response is presented in one cycle, and the
controller must take it. ``rspN_tag``, ``rspN_major`` and ``rspN_minor`` are meaningful only while
``rspN_valid`` is high.

Fills and evictions
~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========  ======  ===========================================
Port                   Dir    Width  Clock       Budget  Function
=====================  =====  =====  ==========  ======  ===========================================
``mem_req_valid``      out    1      core_clk    500 ps  fill request or eviction present
``mem_req_ready``      in     1      core_clk    500 ps  the controller takes it at this edge
``mem_req_write``      out    1      core_clk    500 ps  1 for an eviction, 0 for a fill request
``mem_req_page``       out    36     core_clk    500 ps  page of the counter block
``mem_req_id``         out    7      core_clk    500 ps  ``{slice[1:0], entry[4:0]}`` of a fill request
``mem_req_data``       out    512    core_clk    500 ps  counter block of an eviction
``mem_fill_valid``     in     1      core_clk    500 ps  fill data present
``mem_fill_ready``     out    1      core_clk    500 ps  the block takes it at this edge
``mem_fill_id``        in     7      core_clk    500 ps  identifier of the fill request answered
``mem_fill_data``      in     512    core_clk    500 ps  counter block read from DRAM
=====================  =====  =====  ==========  ======  ===========================================

``mem_req_data`` is meaningful for an eviction only. An eviction carries ``mem_req_id`` =
``{slice, 0}``, which the controller may ignore. A
counter block holds the major in bits [63:0] and minor *i* in bits [64+7i+6:64+7i].

Re-encryption
~~~~~~~~~~~~~

=====================  =====  =====  ==========  ======  ===========================================
Port                   Dir    Width  Clock       Budget  Function
=====================  =====  =====  ==========  ======  ===========================================
``reenc_valid``        out    1      core_clk    450 ps  re-encryption command present
``reenc_ready``        in     1      core_clk    450 ps  the engine takes it at this edge
``reenc_page``         out    36     core_clk    450 ps  page to re-encrypt
``reenc_line``         out    6      core_clk    450 ps  line whose write overflowed, to be skipped
``reenc_block``        out    512    core_clk    450 ps  counter block before the overflow
``reenc_done``         in     1      core_clk    450 ps  one-cycle pulse when a command is complete
=====================  =====  =====  ==========  ======  ===========================================

Crossing bus
~~~~~~~~~~~~

The write-data path's neighbour sends its ciphertext bus to the memory controller through the
top, from the west edge to the east edge.

=====================  =====  =====  ==========  ======  ===========================================
Port                   Dir    Width  Clock       Budget  Function
=====================  =====  =====  ==========  ======  ===========================================
``xbus_in_valid``      in     1      core_clk    400 ps  word present, west edge
``xbus_in_data``       in     512    core_clk    400 ps  ciphertext, west edge
``xbus_out_valid``     out    1      core_clk    400 ps  ``xbus_in_valid`` two cycles later, east edge
``xbus_out_data``      out    512    core_clk    400 ps  ``xbus_in_data`` two cycles later, east edge
=====================  =====  =====  ==========  ======  ===========================================

A word sampled on ``xbus_in_*`` at edge *n* is driven on ``xbus_out_*`` after edge *n* + 1, so that
the next unit samples it at edge *n* + 2. There is no back-pressure. The two stages belong to the
neighbour's path, and the top only places and scans them.

AHB-Lite
~~~~~~~~

=====================  =====  =====  ==========  ======  ===========================================
Port                   Dir    Width  Clock       Budget  Function
=====================  =====  =====  ==========  ======  ===========================================
``ahb_hclk``           in     1                          AHB fabric clock, 400 MHz
``ahb_hresetn``        in     1      async               AHB reset, active low
``ahb_hsel``           in     1      ahb_hclk    1.2 ns  slave select
``ahb_haddr``          in     12     ahb_hclk    1.2 ns  byte address
``ahb_htrans``         in     2      ahb_hclk    1.2 ns  transfer type
``ahb_hwrite``         in     1      ahb_hclk    1.2 ns  write
``ahb_hsize``          in     3      ahb_hclk    1.2 ns  transfer size
``ahb_hwdata``         in     32     ahb_hclk    1.2 ns  write data
``ahb_hready``         in     1      ahb_hclk    1.2 ns  previous transfer complete on the bus
``ahb_hreadyout``      out    1      ahb_hclk    1.2 ns  this slave's transfer complete
``ahb_hrdata``         out    32     ahb_hclk    1.2 ns  read data
``ahb_hresp``          out    1      ahb_hclk    1.2 ns  ERROR response
=====================  =====  =====  ==========  ======  ===========================================

TAP
~~~

=====================  =====  =====  ==========  ======  ===========================================
Port                   Dir    Width  Clock       Budget  Function
=====================  =====  =====  ==========  ======  ===========================================
``tap_tck``            in     1                          test clock, 50 MHz
``tap_trst_n``         in     1      async               test reset, active low
``tap_tms``            in     1      tap_tck     10 ns   test mode select
``tap_tdi``            in     1      tap_tck     10 ns   test data in
``tap_tdo``            out    1      tap_tck     10 ns   test data out, changes on the falling edge
=====================  =====  =====  ==========  ======  ===========================================

The output budget of ``tap_tdo`` is counted against the falling edge of ``tap_tck`` that launches
it.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========  ======  ===========================================
Port                   Dir    Width  Clock       Budget  Function
=====================  =====  =====  ==========  ======  ===========================================
``core_clk``           in     1                          core clock, 1.0 GHz, 250 MHz in shift
``core_rst_n``         in     1      async               core reset, active low
``scan_en``            in     1      core_clk    40%     scan enable, in test mode only
``scan_in``            in     32     core_clk    40%     scan chain inputs
``scan_out``           out    32     core_clk    40%     scan chain outputs
=====================  =====  =====  ==========  ======  ===========================================

The scan ports are given 40% of the core period, which is 1.6 ns in ``shift``. In ``shift`` and
``capture`` the AHB domain runs on ``core_clk``, and its ports are given 40% of the core period as
well. Outside test mode ``scan_en`` must be held low.

The tester must keep to this timing, on which the scan constraints rest:

- ``scan_en`` and ``scan_in`` settle within 1.6 ns after a rising edge of ``core_clk``, and never
  change between a launch edge and its capture edge.
- ``scan_out`` is strobed only in shift, at least 2.4 ns after the edge that launched its bit,
  the capture edge included. Outside shift its value is not defined.

The testbench checks these rules in every run.


Handshakes
----------

A valid/ready transfer takes place at a rising edge of ``core_clk`` at which both valid and ready
are high.

- The block's ``reqN_ready`` and ``mem_fill_ready`` come from registers and do not depend on the
  valid or data of the same cycle. The block takes nothing when valid is low, and you may lower
  valid without a transfer.
- Once the block raises ``mem_req_valid`` or ``reenc_valid``, it holds it high with its payload
  unchanged until the transfer or a core reset. Its valid does not depend on the ready of the
  same cycle, and the neighbour's ready may depend on the valid.
- The memory controller holds ``mem_fill_valid``, ``mem_fill_id`` and ``mem_fill_data`` unchanged
  until the block takes them.
- ``reenc_done`` is a one-cycle pulse, one for each accepted command, in the order in which the
  commands were accepted. Each cycle in which ``reenc_done`` is high is one pulse. A command is
  outstanding from the edge after the one that transfers it until its pulse, and a pulse with no
  command outstanding is ignored.
- The block presents at most one memory request every two cycles and at most one re-encryption
  command every two cycles.
- While the core domain is in reset, ``reqN_ready`` and ``mem_fill_ready`` are low.
  ``rspN_valid``, ``mem_req_valid`` and ``reenc_valid`` are low from the second rising edge of
  ``core_clk`` at which ``core_rst_n`` is low. At the first, they can still present what was
  registered before it fell. The crossing stages are not reset and keep passing ``xbus_in_*``.

``reqN_ready`` is high only while all of the following hold:

- the core domain is out of reset, as given in the specification's section on resets
- no BIST run has been started since the last core reset
- the park queue of that port has room for two more requests
- the input queue of each slice has room for four more requests after this edge, because a request
  is written into its input queue at the edge after the one that accepts it

``mem_fill_ready`` is high while the top's fill register is empty, the core domain is out of reset
and no BIST run has been started since the last core reset. The block takes at most one fill every
two cycles.


Counters returned
-----------------

Each accepted request is answered once, on the port of its request, with its tag. A read of line
*L* of page *P* is answered with the major of *P* and the minor of *L*. A write is answered with
the minor incremented by one, and that counter is stored. A write that finds the minor at 127
overflows. It is answered with ``{major + 1, 0}``, the page's major becomes ``major + 1`` and all
64 minors become 0, and a re-encryption command for the page is sent. A major of all ones wraps
to 0. No counter is returned to two writes of one line.

The block serves the requests to one page one at a time, and each response carries the counter
of its line at the point where its request is served. For each page the serving order is the
order of acceptance, with port 0 first when both ports are accepted at the same edge, with one
exception. While a port's park queue is not empty, requests of the other port to the page can be
served ahead of that port's parked requests. Because a line always arrives on one port, requests
to one line are always served in the order of acceptance, and a read returns the counter of the
last write to its line accepted before it. The order between requests to different pages is
free. Responses on one port can leave in any order except that responses to one line leave in
the order of their requests.

A request whose counter block is cached and that meets no contention is answered with
``rspN_valid`` sampled high 8 edges after its accepting edge. When both ports send to one slice
at the same edge, the second request is answered one cycle later. A response can be delayed by
misses, stalls and contention for the response port, and there is no upper bound on that delay
while the memory controller or the re-encryption engine holds back.


Where requests meet
-------------------

The outcomes below follow from the ordering rule above, and list what the rule leaves free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Back-to-back writes to one line
     - The increments chain. Writes W1 and W2 to a line with minor *m*, accepted at consecutive
       edges, are answered ``{M, m+1}`` and ``{M, m+2}``, and a following read returns
       ``{M, m+2}``. They are answered in that order.
   * - Back-to-back writes to different lines of one minor word
     - Each line's minor is incremented once for each write, and no increment is lost, whether the
       macro is busy or not. The slice may stall its input for one cycle, which delays later
       requests but changes no counter.
   * - Writes to two words of one minor macro with the macro busy
     - Each incremented word reaches the macro. Later reads of both lines return the incremented
       minors.
   * - Misses to one page at consecutive edges
     - One fill request is sent for the page. The later request merges into the entry opened by
       the earlier one, and both are answered after the fill, in order.
   * - A miss to a page whose entry holds four requests
     - The request goes to the slice's retry queue with the requests around it that are not yet
       answered, and the slice takes no new request until an entry frees. It is answered after
       the entry's four requests, in order. Other slices are not held.
   * - More outstanding misses than ``MSHR_ENTRIES``
     - The request that finds the table full waits in the retry queue until an entry frees, and
       the slice takes no new request meanwhile. Nothing is lost and the order per page holds.
   * - A fill or install meeting a hit in flight
     - The install waits until the slice pipeline has drained, so each request accepted into the
       slice before the fill completes on the old contents. A hit to the victim page is part of the
       evicted block. A later request to the victim page misses and sends a new fill request,
       which the memory controller must order after the eviction.
   * - Fills returning in any order
     - Free. Each fill is matched by its ``mem_fill_id``, and the requests of its entry are
       answered in their order of arrival.
   * - A fill for a slice that is still installing or replaying
     - The fill waits in the top's single fill register until its slice takes it, and
       ``mem_fill_ready`` stays low meanwhile, so later fills wait too, whatever their slice.
       A fill whose set has all four ways held by entries waiting for re-encryption or
       replaying waits until one of them frees.
   * - Fill requests and evictions of several slices
     - The slices share ``mem_req_*`` in round-robin order, and the order between slices is
       free. Each slice's fill requests and evictions leave in the slice's order.
   * - An overflow with younger requests in the pipeline
     - The younger requests are taken back and re-enter after the write. Requests to the same page
       are held in the page's re-encryption entry and answered only after ``reenc_done`` for the
       page, with counters under ``major + 1``. Requests to other pages are answered as usual, and
       their order relative to the held requests is free.
   * - An overflow while an entry replays after its fill
     - The entry's remaining requests stay in it and are answered after ``reenc_done``, in their
       order and ahead of requests to the page that wait in the retry queue.
   * - An overflow with fewer than two free miss-status entries
     - An overflow needs two free miss-status entries. With fewer, nothing is changed. The write
       and the younger requests wait in the retry queue, and fills go on installing. The write
       re-enters each time an entry frees and is counted as a retry each time it is turned back.
       Once two entries are free, it is answered as an ordinary overflow.
   * - A request to a page that is being re-encrypted
     - A request to the page that is accepted at or after the edge at which the page's
       re-encryption message reaches the top is written into the park queue of its port. While that
       queue is not empty, each new request of the port is parked behind it. Parked requests are
       replayed in port order, each once its page is no longer being re-encrypted, and are answered
       with counters under the new major. A request accepted up to the edge after the one that
       samples the page's ``reenc_done`` can still be parked. A port's ready falls while its park
       queue holds 126 or more requests in its macro. Besides its macro, each park queue holds up
       to three requests in registers. A request parked in an empty park queue reaches its slice's
       input queue 5 edges after its accepting edge at the earliest, and a port whose queue is not
       empty keeps parking until the queue drains.
   * - Two overflows of one slice in quick succession, or more pages than table entries
     - A message waits in its slice's message register until the 4-entry re-encryption table
       has a free entry. A slice that overflows again while its register is occupied stalls
       until the register empties. When several messages wait, the order between slices is
       free, and commands leave in the order the pages entered the table.
   * - A re-encryption command and earlier responses of the page
     - ``reenc_valid`` rises at least one cycle after every response that was waiting in the
       slice's response queues, when the re-encryption message reached the top, has been
       presented on its response port.
   * - Two slices answering one response port in the same cycle
     - One response leaves and the other waits in its slice's queue for that port. No response is
       lost, because a slice admits a request only with a free place in the queue of its port.
       The order between slices is free.
   * - Both ports sending to one slice in the same cycle
     - Both requests are accepted, port 0 first, and the slice takes them on consecutive cycles.
   * - Statistics clear meeting a counted event
     - Free. An event in the core cycle of the clear, or the one before it, may or may not be
       counted.
   * - A BIST start over AHB and over the TAP in the same cycle
     - They count as one start.


Duties of the neighbouring units
--------------------------------

The block relies on the following behaviour of the units around it. A neighbour that breaks one
can make the block return wrong counters or stop.

Request source
~~~~~~~~~~~~~~

- Take each response in the cycle it is presented.
- Send each line on one request port only. Per-line order across the park queues holds only
  because a line always arrives on the port of its DDR5 channel.
- Reset together with the block's core domain.

Memory controller
~~~~~~~~~~~~~~~~~

- Order an eviction ahead of any later fill request of the same page, so that the fill returns
  the evicted block.
- Accept evictions and up to 4 x ``MSHR_ENTRIES`` outstanding fill requests (32 with 8 entries)
  without waiting for any fill data to be accepted. A slice cannot take a fill while its dirty
  victim's eviction waits for ``mem_req_ready``, so a controller whose ready depends on
  ``mem_fill_ready`` can deadlock with the block.
- Raise ``mem_req_ready`` without waiting for ``reenc_valid`` or ``reenc_done``. A re-encryption
  command can wait behind a fill request or eviction that waits for ``mem_req_ready``, so a
  controller whose ready depends on the engine can deadlock with the block.
- Return one fill for each fill request, with its ``mem_req_id`` as ``mem_fill_id``, in any
  order, and no fill for an identifier that has no fill request outstanding.
- Reset together with the block's core domain, dropping all outstanding fills.

Re-encryption engine
~~~~~~~~~~~~~~~~~~~~

- Re-encrypt all lines of ``reenc_page`` except ``reenc_line``, from its old counter in
  ``reenc_block`` to ``{major + 1, 0}``, where the major is ``reenc_block[63:0]``. The line named
  by ``reenc_line`` is already encrypted under the new counter and must be skipped.
- Read no line of the page until every DRAM access that uses a counter returned before
  ``reenc_valid`` rose has completed. The block holds ``reenc_valid`` until those responses have
  left it, but writes can still wait in the controller's write queue.
- Pulse ``reenc_done`` once for each command, in command order, when the page has been written
  back.
- Keep the engine's DRAM accesses independent of the block's acceptance of fill data. A
  command that waits to be issued holds its slice's outbound channel, so that slice's evictions
  and fill requests wait behind it.
- Reset together with the block's core domain.


AHB registers
-------------

The AHB slave decodes ``ahb_haddr[11:0]``. Only aligned 32-bit accesses (``ahb_hsize`` = 2) are
supported. Any other size, a misaligned or unmapped address (0x01C, and 0x040 and above), or an
access to a core-domain register while the core domain is in reset completes with the two-cycle
ERROR response, a cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high followed by a cycle with
both high. An access that completes with ERROR has no effect. IDLE and BUSY transfers get a
zero-wait OKAY response. ``ahb_hreadyout`` is low while the slave is in reset, as given in the
specification's section on resets, so a transfer started then waits. ``ahb_hrdata`` is 0 except in
the last cycle of a read.

==========  ================  ======  =================================================
Offset      Register          Access  Content
==========  ================  ======  =================================================
0x000       ID                RO      ``32'h4354_5243``
0x004       CONTROL           RW      bit 0 STAT_CLEAR, write 1 to clear all
                                      statistics counters, reads 0
0x008       STATUS            RO      bit 0 core domain in reset, bit 1 BIST running,
                                      bit 2 BIST done, bit 3 BIST pass on all 38 macros,
                                      bit 4 last BIST start rejected, bit 5 test mode
0x00C       BIST_CONTROL      WO      bit 0 START, write 1 to request a BIST run
0x010       BIST_FAIL0        RO      fail bits of macros 0 to 31
0x014       BIST_FAIL1        RO      bits [5:0], fail bits of macros 32 to 37
0x018       BIST_CYCLES       RO      core cycles from the accepted start, counting
                                      while the run goes on and held at done. A core
                                      reset clears it.
0x020       STAT_REQUESTS     RO      requests accepted on both ports, parked ones
                                      included
0x024       STAT_HITS         RO      requests answered from the cache without a
                                      replay, overflowing writes included
0x028       STAT_MISSES       RO      miss-status entries allocated, one for each
                                      fill request
0x02C       STAT_MERGES       RO      requests merged into an entry that waits for a
                                      fill or a re-encryption
0x030       STAT_RETRIES      RO      requests that found their entry or the table
                                      full, and overflows that found fewer than two
                                      free entries, each time
0x034       STAT_EVICTIONS    RO      dirty victims sent to the memory controller
0x038       STAT_OVERFLOWS    RO      overflows that opened a re-encryption entry
0x03C       STAT_PARKED       RO      requests written to a park queue
==========  ================  ======  =================================================

ID, CONTROL and STATUS are in the AHB domain and answer without wait states. The registers from
0x00C to 0x03C are in the core domain and are reached through a four-phase request and acknowledge
handshake across the clock domains, which adds four to six wait states, or up to seven when the
address phase comes at the edge that completes another core-domain access. A core-domain read
returns the register's value at the core edge that sees the request. An access that starts within
three ``ahb_hclk`` cycles after the core domain leaves reset can still get ERROR. Writes to
read-only registers are ignored, BIST_CONTROL reads 0, and reserved bits read 0. The STATUS bits are
passed through synchronizers and follow the core domain up to three ``ahb_hclk`` cycles late. BIST
pass reads 1 only together with BIST done. Statistics counters are 32 bits wide and wrap, and a core
reset or a STAT_CLEAR write clears them. Counters read 0 from about one ``ahb_hclk`` and five
``core_clk`` cycles after the STAT_CLEAR write, and events in the core cycle of the clear and the
cycle before it may be lost. A request taken back into the retry queue behind a failing one, or
flushed by an overflow, is not counted as a retry. A retried request is counted again by what
happens when it re-enters. A request replayed from its miss-status entry is not counted again. A
parked request is counted by its lookup when it reaches its slice, like any other request.


BIST start rules
----------------

A BIST run is requested by writing 1 to BIST_CONTROL.START or by Update-DR with 1 in BIST_RUN.

- A start is accepted only if no request has been accepted on either port since the last core
  reset and no BIST run has started since then. Any other start is rejected, and STATUS bit 4
  and BIST_STATUS bit 40 are set until the next accepted start or core reset. A second start
  after a run is therefore rejected.
- The ports close one edge after a start is accepted. If a request accepted before they closed is
  seen in the 4 cycles after the start, the start is cancelled as rejected and the ports open
  again.
- A start requested during a core reset is ignored and not flagged, except that a BIST_RUN
  Update-DR less than one ``core_clk`` cycle before ``core_rst_n`` rises can start a run.
- From an accepted start until the next core reset, ``req0_ready``, ``req1_ready`` and
  ``mem_fill_ready`` stay low.
- The run tests slice 0, 1, 2 and 3 and then the park queues, one after another.
- The results stay readable until the next core reset. BIST_FAIL0 and BIST_FAIL1 show each
  partition's bits from the end of its run, while BIST_STATUS shows fail bits only once done
  is set.

You must therefore start BIST right after a core reset, wait for done, read the results, and
reset the core domain before any traffic.


TAP instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose capture value is ``4'b0001``.
IDCODE is selected in Test-Logic-Reset. The TAP ignores TMS at the first two rising edges of TCK
after ``tap_trst_n`` rises, so hold TMS high there. A new instruction, and test mode with it, takes
effect on the falling edge of TCK in Update-IR. Data registers are shifted LSB first, and the 1-bit
registers capture 0. ``tap_tdo`` is low outside Shift-IR and Shift-DR.

======  ==============  ===========  =====================================================
Code    Instruction     DR length    Data register
======  ==============  ===========  =====================================================
0x1     IDCODE          32           ``32'h1C7C_0001``
0x8     SCAN_MODE       1            bypass bit. Test mode is 1 while this instruction is
                                     current
0x9     BIST_RUN        1            Update-DR with 1 requests a BIST start under the start
                                     rules
0xA     BIST_STATUS     41           [37:0] fail per macro, [38] done, [39] running,
                                     [40] last start rejected
0xF     BYPASS          1            bypass bit
others  BYPASS          1            bypass bit
======  ==============  ===========  =====================================================

The block has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided and decode
to BYPASS. BIST_STATUS uses the macro numbering of the specification's section on memory BIST.
