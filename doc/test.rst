Muggy-CTRC test
===============

``ctrc_top`` contains four copies of the hardened ``ctrc_slice`` and the top's own logic, with 38
SRAM macros. Each slice has nine macros (four ``fakeram7_64x28`` tag macros, one
``fakeram_256x64`` major macro and four ``fakeram_256x128`` minor macros), and the top has the two
``fakeregfile_128x64`` park queues. Every register outside the TAP, the two reset synchronizers and
the ready gates is on one of 32 scan chains, and each partition has a March C- engine that tests
its macros. You reach both through an IEEE 1149.1 TAP, and you can also run the memory BIST and
read its results over AHB-Lite. The functional ports and the register map are given in the
Muggy-CTRC interface document, and the clocks, resets and modes in the Muggy-CTRC specification,
section Clocks, resets and modes.


Test ports
----------

The TAP and AHB ports are on the north edge. ``scan_en`` and the ports of chains 0 to 15 are on
the west edge, and those of chains 16 to 31 on the east edge, within the height of the central
strip.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Use in test
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 ns, and 4.0 ns in shift. In test mode it clocks every scanned register,
       the AHB domain included.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low. Hold it high in test mode, where it reaches only the three
       ready gates, which are not scanned.
   * - ``ahb_hclk``
     - in
     - 1
     - AHB clock, 2.5 ns. It is not used in test mode and can be stopped there.
   * - ``ahb_hresetn``
     - in
     - 1
     - AHB reset, active low. It has no effect in test mode.
   * - ``ahb_*``
     - both
     -
     - AHB-Lite slave for BIST control and status, as in the interface document.
   * - ``tap_tck``
     - in
     - 1
     - TCK, 20 ns, asynchronous to both other clocks.
   * - ``tap_trst_n``
     - in
     - 1
     - TAP reset, active low, asserted asynchronously.
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - Sampled on the rising edge of TCK, with 10 ns of the period used outside the block.
   * - ``tap_tdo``
     - out
     - 1
     - Changes on the falling edge of TCK and settles within 10 ns of it. It has no output
       enable and is driven low outside Shift-IR and Shift-DR.
   * - ``scan_en``
     - in
     - 1
     - High to shift. It must be low outside test mode.
   * - ``scan_in``
     - in
     - 32
     - Chain inputs, bit *k* for chain *k*.
   * - ``scan_out``
     - out
     - 32
     - Chain outputs, bit *k* for chain *k*.


TAP
---

The TAP has a 4-bit instruction register, which captures ``4'b0001``. Data registers are shifted LSB
first, and every register other than IDCODE and BIST_STATUS is one bit long and captures 0. A new
instruction takes effect on the falling edge of TCK in Update-IR. The TAP is cleared asynchronously
by ``tap_trst_n``. It ignores TMS at the first two rising edges of TCK after ``tap_trst_n`` rises,
so hold TMS high there. Test-Logic-Reset selects IDCODE. The block has no boundary-scan register, so
EXTEST, SAMPLE/PRELOAD and every unused code select the bypass bit.

======  ============  ======  =================================================================
Code    Instruction   Length  Data register
======  ============  ======  =================================================================
0x1     IDCODE        32      captures ``32'h1C7C_0001``
0x8     SCAN_MODE     1       bypass bit, with test mode set while this instruction is current
0x9     BIST_RUN      1       Update-DR with 1 in the bit requests a BIST start
0xA     BIST_STATUS   41      BIST results, as in the table below
0xF     BYPASS        1       bypass bit
======  ============  ======  =================================================================

The IDCODE fields follow IEEE 1149.1. The manufacturer identity is 0, not a JEDEC code.

=======  =====================  ==========
Bits     Field                  Value
=======  =====================  ==========
[31:28]  version                0x1
[27:12]  part number            0xC7C0
[11:1]   manufacturer identity  0x000
[0]      fixed                  1
=======  =====================  ==========

BIST_STATUS captures the following in Capture-DR. Done, running and rejected pass through
synchronizers into the TCK domain and can lag the core domain by up to three TCK cycles.

=======  ================================================================================
Bits     Content
=======  ================================================================================
[37:0]   fail bit of macros 37 to 0, numbered as under memory BIST below, and 0 until done
[38]     done
[39]     running
[40]     last start rejected
=======  ================================================================================


Scan
----

Entering and leaving scan
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Move the TAP to Run-Test/Idle, shift 0x8 into the instruction register and pass Update-IR.
   Test mode rises on the falling edge of TCK in Update-IR. Leave the TAP in Run-Test/Idle with
   ``tap_trst_n`` high for the whole session.
2. Test mode holds the core and AHB synchronized resets inactive and hands the AHB domain's clock
   from ``ahb_hclk`` to ``core_clk``. The AHB domain's clock can glitch at this point, which does
   no harm because the first full load of the chains overwrites every scanned register. Start
   that load after Update-IR.
3. Shift and capture to the tester timing below, with the functional inputs held still during
   shift.
4. Leave test mode in one of three ways: load another instruction, pulse ``tap_trst_n``, or hold
   TMS high for five TCK cycles. Test mode falls at once with ``tap_trst_n``, and otherwise on the
   falling edge of TCK in Update-IR or Test-Logic-Reset.
5. Reset all three domains, because scan leaves every register in an arbitrary state.

Hold each reset low for at least the length below, with the clocks running, after test mode has
fallen. The core and AHB resets are ignored while test mode is high.
You can reset the domains together or one after another. If you left test mode with
``tap_trst_n``, that pulse is the TAP's reset.

=================  ==========================  ==================================================
Reset              Minimum low time            Afterwards
=================  ==========================  ==================================================
``core_rst_n``     8 ``core_clk`` cycles and   The request and fill ports open at the fourth
                   3 ``ahb_hclk`` cycles       ``core_clk`` edge after release, or the fifth.
``ahb_hresetn``    2 ``ahb_hclk`` cycles       ``ahb_hreadyout`` is low up to the second
                                               ``ahb_hclk`` edge after release.
``tap_trst_n``     1 ``tap_tck`` cycle         Test-Logic-Reset with IDCODE selected.
=================  ==========================  ==================================================

After the resets, ID (0x000) reads ``32'h4354_5243``, STATUS (0x008) reads 0 in bits 0, 1 and 5,
and the TAP returns IDCODE. The testbench checks these three before it sends traffic again.

Chains
~~~~~~

Chain *k* runs from ``scan_in[k]`` through a segment of the top's registers and then through
segment *k* mod 8 of one slice to ``scan_out[k]``. Chains 0 to 7 pass through slice 0, 8 to 15
through slice 2, 16 to 23 through slice 1 and 24 to 31 through slice 3, so no chain crosses the
die. The flow stitches the chains by placement after global placement and writes their order, one
line for each flop and latch, to ``scan_chains.txt`` in each level's results. The order changes
with every placement, so generate patterns from the chain order delivered with the views.

A lockup latch (``DLLx1_ASAP7_75t_R``, open while its clock is low) closes every segment. The
top's latch stands where the chain enters its slice, and the slice's latch drives the scan output,
so every chain has one where it enters a slice and one where it leaves. Chains 16 and 24 carry the
AHB domain's registers and have a third latch where they pass from the core domain into it. No
chain ends on the first stage of a synchronizer.

Every flop is stitched from its inverting output, and the latches do not invert. A chain with an
odd number of flops therefore delivers the complement of what was shifted in. The lengths below
were read from the chain order files of the routed slice of run slice-r3 and the routed top of run
top-r3, which were signed off in runs slice-s7 and top-s7. The top has 10,935 scanned flops and
each slice 4,431, so the block has 28,659. A latch takes no shift cycle, so the shift cycles of a
chain equal its flops.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 12 12 10 12

   * - Chains
     - Slice, segments
     - Top flops
     - Slice flops
     - Flops
     - Latches
     - Inverts
   * - 0 to 6
     - slice 0, 0 to 6
     - 342
     - 554
     - 896
     - 2
     - no
   * - 7
     - slice 0, 7
     - 342
     - 553
     - 895
     - 2
     - yes
   * - 8 to 14
     - slice 2, 0 to 6
     - 342
     - 554
     - 896
     - 2
     - no
   * - 15
     - slice 2, 7
     - 342
     - 553
     - 895
     - 2
     - yes
   * - 16
     - slice 1, 0
     - 341
     - 554
     - 895
     - 3
     - yes
   * - 17
     - slice 1, 1
     - 341
     - 554
     - 895
     - 2
     - yes
   * - 18, 19
     - slice 1, 2 and 3
     - 342
     - 554
     - 896
     - 2
     - no
   * - 20, 21
     - slice 1, 4 and 5
     - 341
     - 554
     - 895
     - 2
     - yes
   * - 22
     - slice 1, 6
     - 342
     - 554
     - 896
     - 2
     - no
   * - 23
     - slice 1, 7
     - 342
     - 553
     - 895
     - 2
     - yes
   * - 24
     - slice 3, 0
     - 341
     - 554
     - 895
     - 3
     - yes
   * - 25 to 27
     - slice 3, 1 to 3
     - 342
     - 554
     - 896
     - 2
     - no
   * - 28 to 30
     - slice 3, 4 to 6
     - 341
     - 554
     - 895
     - 2
     - yes
   * - 31
     - slice 3, 7
     - 341
     - 553
     - 894
     - 2
     - no

The longest chain has 896 flops and the shortest 894. A full load or unload of every chain
therefore takes 896 shift cycles, 3.584 us at 4.0 ns.

The TAP, the core and AHB reset synchronizers and the three registers that gate
``req0_ready``, ``req1_ready`` and ``mem_fill_ready`` are not scanned. The TAP holds test mode
during scan, and the others carry the resets. The SRAM macros are not on the chains and have no
bypass, so scan neither sets nor observes their contents.

Tester timing
~~~~~~~~~~~~~

The constraints give the tester 40% of the ``core_clk`` period on every scan port, counted from
the rising edge. The timing exceptions on the scan ports hold only if the tester keeps to the
timing below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Shift
     - Capture
   * - ``core_clk`` period
     - 4.0 ns (250 MHz)
     - 1.0 ns, for the launch and capture edges only
   * - ``scan_en``
     - high, settled within 1.6 ns after a rising edge
     - low, lowered 1.6 ns at most after the last shift edge, one full 4.0 ns period ahead of
       the launch edge
   * - ``scan_in``
     - settled within 1.6 ns after a rising edge
     - held still from the last shift edge until after the capture edge
   * - ``scan_out``
     - strobed at least 2.4 ns after the edge that launched its bit
     - not strobed, and not timed for setup
   * - functional inputs
     - held still, and timed with 1.6 ns
     - their functional budgets against ``core_clk``, and 0.4 ns for the AHB inputs
   * - ``tap_*``
     - TAP held in Run-Test/Idle, 10 ns budgets
     - as in shift

A change of ``scan_en`` or ``scan_in`` must be followed by a full 4.0 ns period before the next
rising edge. The first bit of the unload is strobed at least 2.4 ns after the capture edge. Each
scan output is driven by a lockup latch that opens on the falling edge, so a bit reaches
``scan_out`` in the low half of the cycle. The testbench drives its inputs 0.5 ns after the edge
and strobes 3.5 ns after it.


Memory BIST
-----------

Macros
~~~~~~

Each partition's engine tests all of its macros in parallel with March C- (up w0, up r0 w1, up r1
w0, down r0 w1, down r1 w0, up r0), which takes 10N cycles for a macro of N words. Each read is
compared one cycle after it is issued. Slice *s* owns macros 9s to 9s+8, and the park queues are
macros 36 and 37. The macro number is its bit position in BIST_STATUS.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 8 8 8 8

   * - Macro
     - Instance in its partition
     - Cell
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
   * - tag way 0
     - ``u_tags.g_way[0].u_sram.u_macro``
     - ``fakeram7_64x28``
     - 0
     - 9
     - 18
     - 27
   * - tag way 1
     - ``u_tags.g_way[1].u_sram.u_macro``
     - ``fakeram7_64x28``
     - 1
     - 10
     - 19
     - 28
   * - tag way 2
     - ``u_tags.g_way[2].u_sram.u_macro``
     - ``fakeram7_64x28``
     - 2
     - 11
     - 20
     - 29
   * - tag way 3
     - ``u_tags.g_way[3].u_sram.u_macro``
     - ``fakeram7_64x28``
     - 3
     - 12
     - 21
     - 30
   * - major
     - ``u_data.u_sram_major.u_macro``
     - ``fakeram_256x64``
     - 4
     - 13
     - 22
     - 31
   * - minor 0
     - ``u_data.g_minor[0].u_sram.u_macro``
     - ``fakeram_256x128``
     - 5
     - 14
     - 23
     - 32
   * - minor 1
     - ``u_data.g_minor[1].u_sram.u_macro``
     - ``fakeram_256x128``
     - 6
     - 15
     - 24
     - 33
   * - minor 2
     - ``u_data.g_minor[2].u_sram.u_macro``
     - ``fakeram_256x128``
     - 7
     - 16
     - 25
     - 34
   * - minor 3
     - ``u_data.g_minor[3].u_sram.u_macro``
     - ``fakeram_256x128``
     - 8
     - 17
     - 26
     - 35

===============  ======================================  ======================  ======
Macro            Instance in the top                     Cell                    Number
===============  ======================================  ======================  ======
park queue 0     ``u_park_queue0.u_sram.u_macro``        ``fakeregfile_128x64``  36
park queue 1     ``u_park_queue1.u_sram.u_macro``        ``fakeregfile_128x64``  37
===============  ======================================  ======================  ======

The pass/fail bit of macro *n* is read here:

==============  ===========  ============================================
Macros          TAP          AHB
==============  ===========  ============================================
0 to 31         bit *n* of   bit *n* of BIST_FAIL0 (0x010)
                BIST_STATUS
32 to 35        bit *n* of   bits 0 to 3 of BIST_FAIL1 (0x014), slice 3's
                BIST_STATUS  minor macros
36, 37          bit *n* of   bits 4 and 5 of BIST_FAIL1 (0x014), the park
                BIST_STATUS  queues
==============  ===========  ============================================

A fail bit of 1 means the macro read a wrong word at least once.

Run time
~~~~~~~~

The BIST controller runs slice 0, 1, 2 and 3 and then the park queues, one partition at a time,
so that BIST power stays below that of the functional workload. It runs with the functional clocks
(``core_clk`` at 1.0 ns) and test mode low. Each partition takes 10N cycles of its deepest macros
and 3 more for its start pulse, the compare of its last read and the edge at which the controller
sees its done. The tag macros (640 cycles) finish inside their slice's run.

==========================  ============================  ===============
Step                        Deepest macro                 Cycles
==========================  ============================  ===============
start, settle                                             4
each slice                  256 words                     10 x 256 + 3 =
                                                          2,563
park queues                 128 words                     10 x 128 + 3 =
                                                          1,283
whole run                                                 11,539
==========================  ============================  ===============

The testbench reads 11,539 in BIST_CYCLES in runs bench-2 and bench-7 (``test=bist``), against the
specification's limit of 20,000 cycles. At 1.0 GHz the run takes about 11.5 us, or about 580 TCK
cycles.

Starting over the TAP
~~~~~~~~~~~~~~~~~~~~~

1. Reset the core domain, and send no request before the start.
2. Load BIST_RUN (0x9), shift 1 into its bit and pass Update-DR. The request reaches the core
   domain through a synchronizer.
3. Load BIST_STATUS (0xA) and read its 41 bits in repeated DR scans until bit 38 (done) is 1.
   Bit 39 is 1 while the run goes on, and bit 40 is 1 if the start was rejected.
4. Read the fail bits [37:0] in the same scan as done. They read 0 while done is 0.
5. Reset the core domain before any traffic.

Starting over AHB
~~~~~~~~~~~~~~~~~

Use aligned 32-bit accesses. BIST_CONTROL, BIST_FAIL0, BIST_FAIL1 and BIST_CYCLES are in the core
domain and take four to six wait states, or up to seven when the address phase comes at the edge
that completes another core-domain access. An access to them during a core reset ends with an
ERROR response.

==========  ============  ======  ==========================================================
Offset      Register      Access  Content
==========  ============  ======  ==========================================================
0x008       STATUS        RO      bit 0 core domain in reset, bit 1 BIST running, bit 2 BIST
                                  done, bit 3 BIST pass on all 38 macros (valid with done),
                                  bit 4 last start rejected, bit 5 test mode
0x00C       BIST_CONTROL  WO      bit 0 START, write 1 to request a run
0x010       BIST_FAIL0    RO      fail bits of macros 0 to 31
0x014       BIST_FAIL1    RO      bits [5:0], fail bits of macros 32 to 37
0x018       BIST_CYCLES   RO      ``core_clk`` cycles from the accepted start, counting while the
                                  run goes on and held at done. A core reset clears it.
==========  ============  ======  ==========================================================

1. Reset the core domain, and send no request before the start.
2. Write ``32'h0000_0001`` to BIST_CONTROL.
3. Read STATUS until bit 2 (done) is 1. Bit 4 set means that the start was rejected.
4. Read STATUS bit 3 for the whole result, then BIST_FAIL0, BIST_FAIL1 and BIST_CYCLES.
5. Reset the core domain before any traffic.

STATUS follows the core domain through synchronizers and can lag it by up to three ``ahb_hclk``
cycles.

Start rules
~~~~~~~~~~~

A BIST run overwrites the tags, majors and minors while the valid and dirty bits live in flops, so
a start is accepted only right after a core reset. The complete rules are in the interface
document, section BIST start rules.

- A start is rejected once a request has been accepted on either port since the last core reset,
  or once a run has started since then. A second run therefore needs a core reset first.
- A start requested during a core reset is ignored and not flagged as rejected, except that a
  BIST_RUN Update-DR less than one ``core_clk`` cycle before ``core_rst_n`` rises can start a run.
- The ports close one edge after an accepted start. A request accepted just before and seen in the
  four cycles after the start cancels it, and it is then flagged as rejected.
- A start over AHB and one over the TAP in the same cycle count as one.
- From an accepted start until the next core reset, ``req0_ready``, ``req1_ready`` and
  ``mem_fill_ready`` stay low.
- The results stay readable until the next core reset, which clears them. BIST_FAIL0 and
  BIST_FAIL1 show each partition's bits from the end of its run, while BIST_STATUS shows them only
  once done is set.


Checks in the repository
------------------------

These checks simulate the test logic and are run with ``make``. The figures are those of the
named runs.

==========================  ================================================  ====================
Target                      What it does                                      Recorded result
==========================  ================================================  ====================
``check-scan-protocol``     runs the testbench's scan session with the        passes (verify-1)
                            tester timing checker
``check-scan-shift``        shifts random bits through every chain of the     32 of 32 chains pass
                            final netlists, using the chain order files       (own-top-s7)
``check-march``             runs March C- on the final netlists, the slice    38 of 38 macros pass
                            alone and the top with its slices twice,          in 11,539 cycles on
                            started over the TAP and over AHB                 the routed top of
                                                                              top-r3, each way
                                                                              (own-top-s8)
``check-x-reset``           checks that no control output is unknown after    passes (own-top-s7)
                            the resets
==========================  ================================================  ====================

Both March runs on the top's final netlist read the pass bit of every macro over AHB and over
the TAP. A run takes 20 to 40 minutes in Icarus.
