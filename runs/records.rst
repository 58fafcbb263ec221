Muggy-CTRC run records
======================

Each record gives what was run, the tool's own lines, the cause, the fix and the figures before and
after. Run names are those of the run table. Commands are run from the repository's root.

bench-1 and bench-2: readies open in the first cycle of a reset
---------------------------------------------------------------

``signoff run signoff/ctrc_top.toml --only lock,design,bench`` on the first integrated RTL. Besides
two slice faults that the slice fixed (a merge counted one short, an assertion that fired before
reset had acted), the bench's reset monitors found two faults at the top::

    req0_ready, req1_ready and mem_fill_ready high at the first rising edge after core_rst_n falls
    AHB NONSEQ read of 0x000 taken with HREADYOUT 1 in the first ahb_hclk cycle after ahb_hresetn
    rises, data phase OKAY with 00000000

The readies were registers that the synchronous reset clears only at the next edge, so a transfer
could be taken in reset. They are now gated by the synchronised reset, which asserts at once.
HREADYOUT was high while the AHB domain's synchronised reset was still asserted, so the slave
ignored an address phase that it had signalled as taken. It is now held low while that reset is
asserted. After both fixes all eleven runs pass (bench-2), and again with ``MSHR_ENTRIES`` at 8 at
both levels (bench-5).

mut-1: the mutant baseline fails on the RTL as Yosys reads it
--------------------------------------------------------------

``signoff run signoff/ctrc_top.toml --only mutants`` stopped before drawing a mutant::

    error run: with no mutant on, run test=bist of ctrc_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL (6 errors), after: ERROR cycle 16524: STATUS after the TAP run: expected running 0,
    done 1, pass 1, seen 00000004

The macro pins of all 38 macros were logged in both forms and were the same, so the engines saw
the same traffic. Only the captured fail word differed, and only for slices 1 to 3. The BIST
controller wrote it as ``fail_q[9*slice +: 9]``, which Yosys emits as a part-select with a
negative variable offset, and Verilator returns unknown bits for a partly out-of-range select of
that kind (random under ``--x-assign unique``). The write now uses constant offsets, one for each
slice, which behaves the same and leaves plain multiplexers. The run then drew its mutants (mut-2).

mut-2: four mutants short in the draw over all modules
------------------------------------------------------

The first complete mutant run caught 24 of 30 mutants over all modules (at least 26 needed) and 17
of 20 in control logic (at least 14 needed), in 677 s. The survivors, each still to get a better
test:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Mutant
   * - ``ctrc_march.sv`` (park-queue engine 1)
     - ``!busy`` inverted in the logic of ``done``
   * - ``ctrc_slice_mshr.sv`` (slice 1)
     - a bit of ``ENTRY_REENC`` inverted in the logic of ``pinned``
   * - ``ctrc_park_queue.sv`` (queue 1)
     - bit 17 of the prefetched request inverted in the blocked-page compare
   * - ``ctrc_slice_tags.sv`` (slice 2)
     - the clear of a dirty bit stuck at 0
   * - ``ctrc_stats.sv``
     - bit 1 of the two-port request increment stuck at 1
   * - ``ctrc_sram_major.sv`` (slice 1)
     - the major macro's ``ce_in`` stuck at 1
   * - ``ctrc_slice_fill.sv`` (slice 3, control draw)
     - the value after ``install_wait <= 1'b0`` stuck at 0
   * - ``ctrc_slice_pipe.sv`` (slice 3, control draw)
     - ``s1_source == SOURCE_RETRY`` inverted
   * - ``ctrc_slice_fill.sv`` (slice 1, control draw)
     - ``victim_stop`` stuck at 0

mut-3: the survivors answered with better tests
------------------------------------------------

Five survivors got tests. ``test=overflow`` now gives every miss-status entry of every slice the
re-encryption role and then misses into its set, fails any eviction of a page whose re-encryption
command is still outstanding, pins all four ways of a set before a miss into it, and parks
requests of both ports behind a slice's waiting message with the table full. ``test=ahb`` checks
STAT_RETRIES at every statistics point, and ``test=random`` requires at least 1.95 requests per
cycle on random hashing and 0.95 into each slice alone. The run then caught 27 of 30 and 19 of 20.
Four survivors change no output in any reachable state, by the reasoning below, and stand as
survivors within the bars:

- the park-queue engine's ``!busy`` inverted: its start comes once per core reset, so it never
  meets busy, and done is already low when it comes;
- the clear of a dirty bit stuck at 0: a dirty bit is read only while its way is valid, and the
  install that makes the way valid writes the bit in the same cycle;
- the major macro's ``ce_in`` stuck at 1: it adds reads in idle cycles whose data nothing uses;
- ``install_wait``'s hold value stuck at 0 in the one state where it is always 0 already.

slice-p1 to slice-p3: the slice placed
--------------------------------------

``make -f flow/flow.mk flow-slice-place``, slow corner, 5% derate, 30 ps setup uncertainty, scan
flops in, ideal clocks. The first RTL with 16 miss-status entries placed at 39,182 cells with
0.4 ps of slack. The outline came out at 157.68 um square against the plan's estimate of 143 um,
because the synthesised cell area was 4,774 um2 against the 4,000 um2 that the plan assumed.

The second RTL (slice-p2) gated ``in_ready`` and ``out_valid`` with the ``rst_n`` port itself, so
both became paths from an input to an output::

    report: ctrc_slice 3_place func slow: setup WNS -57.9 ps, TNS -97.3 ps
    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: out_valid (output port clocked by core_clk)

``rst_n`` comes straight from the top's reset synchroniser, so its budget was cut from 300 ps to
200 ps, which gave +42.1 ps. With ``MSHR_ENTRIES`` at 8 (slice-p3) the slice placed as follows::

    report: ctrc_slice 3_place func slow: setup WNS 16.7 ps, TNS 0.0 ps
    report: ctrc_slice 3_place cells 29197, SLVT 4604 (15.8%), scan flops 4431, plain flops 0
    report: ctrc_slice 3_place cell area 4047 um2, macro area 6671 um2, utilisation 49.7%

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS func, capture, bist (ps)
     - SLVT
     - Utilisation
     - Core (um)
   * - slice-p1
     - 39,182
     - +0.4
     - 5.0%
     - 48.4%
     - 157.68
   * - slice-p2, ``rst_n`` at 200 ps
     - 38,174
     - +42.1
     - 12.0%
     - 48.3%
     - 157.68
   * - slice-p3
     - 29,197
     - +16.7
     - 15.8%
     - 49.7%
     - 146.88

Hold, skew and the final utilisation were not measured, because no clock tree has been built.

top-p1 and top-p2: the top misses timing at placement
-----------------------------------------------------

``make -f flow/flow.mk flow-top-place`` on the real top RTL. The floorplan took several rounds: the
mirrored slices are placed with ``-exact`` because ``place_macro`` refused their M5 pins on the
track grid (MPL-0005), every row is kept because the placement checker indexes rows from the
core's bottom, soft blockages keep cells out of the slice rows, a hook moves stray cells into the
strip before each legalisation, and the two crossing stages are placed as fixed columns of
registers at one third and two thirds of the die width. Routability-driven placement is off at
the top, because its loop ran 25 minutes at a weighted congestion of 1.2 to 1.9.

Placement repair stopped at WNS -679 ps (top-p1) on paths into the AHB read data register, and
then at -215 ps with -53 ns of TNS (top-p2) on the input queues and the request ready registers::

    814* | ... | -213.277 | -53259.9 | ... | u_steer.ready_q\[1\]$_SDFF_PN0_/D
    830* | ... | -215.509 | -53241.8 | ... | g_in_queue\[3\].u_in_queue.slot\[173\]$_DFFE_PP_/D

Setup repair then held at -215 ps through 1,340 passes and 40 minutes, with every endpoint or
with the worst alone, so it is left out at the top (``CTRC_PLACE_REPAIR = 0``), and the placed top
(top-p3) stands at -342.8 ps in func, capture and bist and +1457.2 ps in shift, with
66,938 cells, 11.3% SLVT and 10,261 scan flops (80 plain flops, all in the TAP). The die is
318.0 x 416.9 um, with a strip of 110.16 um, a channel of 11.16 um and margins of 4.32 um, and the
floorplan check passes. The failing endpoints in func fall into four groups:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Endpoints
     - Worst path
   * - input queues
     - 1,596
     - ``req0_data`` (400 ps budget) at the south edge, about 315 ps across the south slice, then
       the park check
   * - response queues
     - 4,453
     - reset synchroniser, then the slice's ``rst_n`` to ``rsp_valid`` gate (184 ps), then the
       queue write enables
   * - memory path
     - 1,027
     - ``mem_fill_valid`` (500 ps budget) across the south slice into the enable of the 512-bit
       fill register
   * - re-encryption
     - 754
     - reset, then the slice's ``rst_n`` to ``out_valid`` gate, then the enable of the 512-bit
       block register

An earlier run with a stub slice shows the first cause in detail: the worst path starts at ``req0_data[16]`` with
its 400 ps budget, spends 315 ps crossing the south slice from the pin to the strip, and then goes
through the park check into the input queue. The plan's 570 ps for the park check and hash leaves
out that crossing. The top therefore misses the placement target of -50 ps, and the fix (a
register at each request port, which uses the spare cycle of the latency limit, or moving the
park check behind the queue write) is not made yet. A register behind each request port was
tried in a separate branch: all eleven bench runs pass at both levels with the hit latency at 8
(the limit) and ``IN_QUEUE_DEPTH`` raised to 8 to keep 2.000 requests per cycle on random hashing,
but it adds about 4,000 cells to the top. After global placement and resizing on that branch the
paths from the request pins have +256.9 ps (against -321.0 ps on the same stage of the main line),
while ``req0_ready`` misses by 81.5 ps through the synchronised reset's gate and the memory request
path by 504 ps, so it has not landed. The fill port
and the slice's combinational reset gates of ``in_ready``, ``out_valid`` and ``rsp_valid`` need the
same treatment.

top-g1: the south edge has too few tracks
-----------------------------------------

A trial global route of the top, built against a stub slice, overflowed by 389,451, nearly all of
it vertical over the south slices. There only M7 is open to the top for the 1,955 south-edge
signals that the plan routes over the slices to the strip. Horizontal overflow in the strip was
small, so the 110 um strip is not the limit. The pin plan of the south edge, or the layers open
over the slices, has to change before the top can route.

ci-1: the landing checks
------------------------

``make -f flow/flow.mk FLOW_CORES=4 flow-ci`` took 11 min 48 s (synthesis 1.5 min, global placement
2 min). Its first pass failed in the floorplan check on 82 cells in macro halos, which global
placement allows, so halos are judged only from detailed placement on. The CI timing check first
listed every open scan input as an unconstrained endpoint; it now counts them apart (5,744) and
fails on any other. The floorplan check was seen to fail on a bad input (the slice with
``MAX_ROUTING_LAYER=M7``)::

    check: FAIL MAX_ROUTING_LAYER is M7, expected M6

bench-6: the slice's port handshakes follow its registered reset
----------------------------------------------------------------

The placed top (top-p3) had the top's reset synchroniser in front of the response-queue, fill
and re-encryption enables, because the slice ANDed ``in_ready``, ``fill_ready``, ``out_valid``
and ``rsp_valid`` with its ``rst_n`` input. The gates now use the slice's registered reset. In the
first cycle of a reset the top, reset at the same edge by the same synchronised reset, discards
whatever crosses. A first attempt also took ``rst_n`` out of the slice's assertions and failed::

    fail run/test=resets,verilator+rand+reset+2: %Error: ctrc_slice.sv:600: Assertion failed in
    ctrc_tb.dut.u_slice1

The entry-number assertion then fired on the top's random register values in the first cycle of
a reset. The assertions watch ``rst_n`` again, and all eleven runs pass.

top-s1 and top-p4: port registers and clock gating
--------------------------------------------------

Each request port now ends in a register loaded at every edge, so the hash, the park check and
the input-queue write happen one edge later (hit latency 8, the limit; ``IN_QUEUE_DEPTH`` 8 keeps
2.000 requests per cycle on random hashing). The readies are gated by three port-side reset flops
that ``core_rst_n`` clears at once, the fill register samples the fill port while it is empty,
the memory path's round-robin works on registered slice valids, and the response-queue and
message-register enables come from registers only.

The top's synthesis runs Yosys ``clockgate`` with ``ICGx1_ASAP7_75t_R`` ahead of ``dfflibmap``
(groups of at least four flops, SE on ``scan_en``): 97 gates over 8,694 enable flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p3
     - top-p4
   * - logic cells after synthesis (buffers and ties aside)
     - 51,754
     - 38,866 (54,797 without clock gating)
   * - placed cells
     - 66,938
     - 49,239
   * - setup WNS at SS, func / capture / bist
     - -342.8 / -342.8 / -342.8 ps
     - +5.0 / +19.5 / +5.0 ps
   * - SLVT share
     - 11.3%
     - 10.4%

``signoff run signoff/ctrc_top.toml --only size`` passes on the gated netlist (42,201 cells).

top-g2: the router closed M7 over the slices
--------------------------------------------

The global router blocks its top layer over any macro that obstructs the layer below. The slices
obstruct M1 to M6 and the top's top layer was M7, so the router took M7 as closed over all four
slices (M7 resources 1.08 million with the slices, 3.21 million without) and the 1,955 south
nets had no vertical layer over the south slices. About a tenth of the south pins also sat under
M7 straps. The router's range now reaches M8 at zero capacity (detailed routing stays on M7),
the pins keep off every strap that reaches their edge, and M7 is adjusted by 0.1. A ten-iteration
trial on the new placement left an overflow of 548, against 328,481 before.

The mirrored slices' M3 pins then sat half a pitch off the top's M3 grid, which stopped pin
access (``DRT-0073 No access point for u_slice1/bist_done``): no slice width keeps both M3 and M5
on grid when mirrored. Extra M3 tracks under those pins (518 tracks in 16 runs) give them access.

slice-r1 and slice-so1: the slice to GDS and its first whole sign-off run
-------------------------------------------------------------------------

Scan flops are stitched after global placement into eight chains of 553 and 554 flops, each
starting at the flop nearest its ``scan_in`` pin and ending on a DLLx1 lockup at its ``scan_out``
pin. The SRAM clock pins are taken off before the clock tree and hung on register leaves after
it. Global routing had no overflow (24.7% of resources) and detailed routing ended with no
violation after four passes (11,201, 1,729, 1,128, 27, 0).

Each lockup opens on the falling edge, so at 1 GHz ``scan_out`` missed its 400 ps budget by 17.6
ps. The setup check on ``scan_out`` is left out in func, capture and bist, where the tester does
not strobe it, and shift is timed in full (+274.6 ps).

``signoff run signoff/ctrc_slice.toml`` (run slice-full) passed lock, design, bench, coverage,
mutants (93.3%, 80.0%), gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing,
antenna, power, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained and exceptions.
Its misses::

    fail drop/VDD: 1.3279 % (at most 0.4), 9.29 mV at u_tags.g_way[1].u_sram.u_macro (140.641, 74.4)
    fail slew/func/SS: 2 pins over; worst input180/A 0.3334 ns (at most 0.32), hold6019/Y 0.3289 ns
    fail constant_output: 2 constant outputs not listed under [[allow]]: out_entry[3], out_entry[4]
    fail unread_input: 4 unread inputs not listed: fill_entry[3], fill_entry[4], reenc_entry[3], reenc_entry[4]

The entry fields are five bits wide for up to 24 entries, and with ``MSHR_ENTRIES`` at 8 the top
two bits are constant or unread; they are now listed with that reason. The IR drop is worst at the
tag macros' supply, and the worst standard cell (a clock buffer) reads 0.52%. Closing it needs
denser M5 and M6 straps over the tag stack and the logic band, which means a new floorplan run.
The slew misses are a hold delay cell driving a port buffer over a long wire.

.. list-table::
   :header-rows: 1

   * - Figure (run slice-full)
     - Value
     - Limit
   * - setup slack, SS, func / capture / bist / shift
     - +35.6 / +35.6 / +35.6 / +274.6 ps
     - 0
   * - hold slack, FF, every mode
     - +3.7 ps
     - 0
   * - skew (registers, lockups and SRAM clock pins)
     - 38.5 ps
     - 80 ps
   * - SLVT share
     - 12.6% (3,867 of 30,642 cells)
     - 28%
   * - hold-repair cells
     - 996 cells, 98.4 um2, 2.34% of cell area
     - under 10%
   * - utilisation (cells, taps and macros over the core)
     - 50.85%
     - 52%
   * - power in the workload window
     - 61.4 mW, of which 45.2 mW in the macros
     -

The project's own checks
------------------------

Each check ends with one PASS or FAIL line and was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result on it
   * - skew
     - placed databases (no clock tree)
     - FAIL at 1,396 ps
   * - slvt_share
     - 5,000 cells swapped to SLVT
     - FAIL at 45.87%
   * - hold_buffer_area
     - 7,000 added hold buffers
     - FAIL at 11.41%
   * - channel_width
     - ``u_slice1`` moved 5 um
     - FAIL at 16.16 um and -0.68 um
   * - slice_utilisation
     - the placed slice
     - FAIL at 49.68%
   * - clock_pin_slew
     - a scratch copy of the constraints with a 60 ps clock-path limit
     - FAIL on the slice's root buffer at 78.8 ps
   * - flat_timing
     - placed netlists without parasitics
     - FAIL on 187,865 unannotated drivers
   * - scan_shift
     - a chain file with one flop removed
     - FAIL: chain 3 found at 554 flops, not 553
   * - x_after_reset
     - no core reset (``+core_reset_cycles=0``)
     - FAIL on 17,449 unknowns at the top, 1,602 at the slice
   * - march_on_final_netlist
     - bit 5 of every 256x128 model stuck at 0
     - FAIL on macros 5 to 8
   * - floorplan check, chains
     - ``CTRC_SCAN_CHAINS=9``, and the last flop of chain 0 named as a first stage
     - FAIL: chain 8 has no end pin; chain 0 ends on the named flop

On the routed slice, the scan shift passes through all eight chains, the reset X check passes
(200 cycles) and March C- passes on all nine macros in 2,561 cycles. signoff's gatesim passes
from four starts on the synthesised and final netlists (22 of 23 items; the 23rd was the stale
pending row).

top-c1 and top-g3: the top's clock tree and global route
--------------------------------------------------------

The first tree of the top was built against the slice's placed views, which give ``core_clk`` a
2.27 pF pin with no tree behind it. That put 3.5 ns on the slice clock pins and 1,035 delay
buffers in the top's tree, so the tree was rebuilt against views written from the slice's
clock-tree database (insertion 184 to 236 ps at SS). The park queues' clock pins hang on ungated
core-clock leaves. Hold repair is capped at 12% of the cells, because an unbounded repair kept
adding buffers without progress; the cap was reached.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - func
     - -46.8
     - -33.0 (TNS -14.6 ns)
   * - capture
     - -32.1
     - -33.0
   * - bist
     - -46.8
     - -33.0
   * - shift
     - +288.9
     - -22.9

With the slice's routed views, the top's registers arrive at 486 to 594 ps and the slices' flops
at 434 to 467 ps at SS, because the routed insertion (156 to 175 ps) is about 30 ps shorter than
the one the tree was balanced to. That is about 160 ps of skew through the hierarchy, against
100 ps. An ECO that delays the four slice clock pins (``flow-top-eco``) is written but has not
run. The top's shift-mode skew was not measured, because OpenSTA passes no clock through a clock
gate whose SE is held at 1.

Global routing of the clock-tree database first crashed at iteration 3 in timing-driven net
ordering (``ORD-2018 Pin is not ITerm or BTerm or modITerm``) and now runs with
``-critical_nets_percentage 0``. Its overflow fell from 12,455 at iteration 5 to 3,156 at 10
and 2,871 at 15, where the run was stopped. The strip is nearly clean (about 23); the rest is vertical over the south
slices, where the router halves M7's capacity above the slices' M6 blockage and leaves about four
tracks per routing cell for about 4.45 south pins at the 0.128 um pin pitch. The next step is to
put about 300 south ports on M3 and M5 in the centre channel and the side margins and place again.
Detailed routing, GDS and the top's whole sign-off run were not reached.

slice-record: the slice's recorded run
--------------------------------------

``signoff run signoff/ctrc_slice.toml --record`` on the same routed slice, with the unused entry
bits listed and the 100 ps clock-path slew limit in the constraints, ended::

    SIGNOFF OPEN ctrc_slice (not signed off): 25 passed; open: ir, electrical; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults, record

Structure now passes. The slew and hold ECO stage (``flow-slice-eco``) was started before this
run and stopped after 25 minutes in the detailed router's pin access, so the two slew pins stay
open; the run keeps the slice's GDS and views the same as those the top was built with.

top-g4: south ports in the channel and margins (failed)
-------------------------------------------------------

The response ports (186) were put on M3 and M5 in the centre channel and the request ports (66
each) in the west and east end margins, every second track and off the straps, so that 318 south
ports left M7. Floorplan, placement and the same 10-iteration global-route trial that gave 548 on
top-p4's placement then gave 1,316:

.. list-table::
   :header-rows: 1

   * - Region
     - top-p4 placement
     - trial
   * - south slices, vertical
     - 276
     - 1,302
   * - south slices, horizontal
     - 241
     - 9
   * - channel
     - 16
     - 0
   * - strip
     - 15
     - 5

The remainder sits in five routing-cell columns over the south-west slice, each one over capacity
along the slice's whole height, and its nets are almost all ``mem_req_data`` and
``reenc_block``, whose pins did not move: three to five per 0.57 um cell against a capacity of
two or three. Moving other ports off M7 left that density as it was, and wire length grew from
1.75 to 2.02 m. The pin file was restored. The next trial keeps at most four M7 pins per routing
cell (about a 0.144 um pitch), which with the channel and margin ports gives about 1,890 places
for the 1,637 ports left on M7.

The trial also showed that the placed top's setup figure of top-p4 (+5.0 ps in func) was taken
with the slice's placed views: re-reported with the routed views, the same placement reads
-51.3 ps, all of it on the 32 ``scan_out`` ports, which leave through the slices' lockup latches
half a cycle late and had no at-speed exception at the top. They now carry the slice's
exception (setup false path in func, capture and bist, shift timed in full), and the same
placement then reads +19.5 ps in func, capture and bist and +248.7 ps in shift at SS.


verify-1: the tester protocol behind the scan exceptions
--------------------------------------------------------

Both levels leave out the setup check on ``scan_out`` in func, capture and bist, and the top's flow
constraints give ``scan_en`` and ``scan_in`` a multicycle of four at 1 GHz. Both rest on how the
tester drives the chains: inputs settle within 1.6 ns (40% of the 4 ns shift period) after a
rising edge, never change between a launch and its capture edge, and ``scan_out`` is strobed only
in shift, at least 2.4 ns after the edge that launched its bit. The bench's scan session changed
``scan_en`` and ``scan_in`` on every 1 ns cycle, which broke the second rule, so it now shifts at
4 ns and runs four at-speed launch and capture pairs with ``scan_en`` low and ``scan_in`` held.

A checker in the bench (``tb/ctrc_scan_protocol.sv``) asserts the three rules in every bench
run, and the scan shift simulation of the final netlists carries it too. ``make
check-scan-protocol`` runs the scan session alone and is part of ``make ci``:

.. code-block:: text

   scan_protocol: 200 strobes, earliest 3.500 ns after its edge (at least 2.400); 205 input
   changes, latest 0.500 ns after its edge (at most 1.600), next edge at least 4.000 ns after
   that edge (at least 4.000); 0 violations
   scan_protocol: PASS (2 scan sessions keep the tester protocol of the scan exceptions)

Each bad tester fails on its assertion:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - first strobe 1 ns after a capture edge
     - ``scan_out strobed 1.000 ns after the at-speed edge at 1094.500 ns, earlier than 2.400 ns``
   * - strobe inside capture
     - ``scan_out strobed at 1093.750 ns with test mode 1 and scan_en 0``
   * - ``scan_in`` changed between launch and capture
     - ``scan input changed after the edge at 1093.500 ns and an edge followed at 1094.500 ns``
   * - inputs changed 2 ns after the edge
     - ``scan input changed 2.000 ns after the edge at 929.500 ns, outside the tester's 1.600 ns``
   * - shift simulation of the routed slice, strobe at 1 ns
     - ``FAIL (0 of 8 chains shift correctly; 618 scan protocol violations)``

The checker shows the tester keeps the rules in simulation. It is not a formal proof, and the
production test program must be generated to the same timing.

The clock-pin slew check read the constraints' 100 ps clock-path limit on the routed slice
(slice-full): worst 56.9 ps at SS, 51.5 ps at TT and 52.4 ps at FF, no pin over in any mode. The
hierarchy skew check now times shift with ``scan_en`` free, since shift uses the same tree, and
fails if shift clocks fewer ``core_clk`` pins than capture; on the top's first tree (top-c1,
placement parasitics) it reads 183.9 ps at SS and 144.5 ps at FF against 100 ps.

slice-r2 and slice-s3: the slice on its frozen outline, with a grid that meets IR
---------------------------------------------------------------------------------

The slice was built again from synthesis on the frozen outline: a 145.26 um core (538 rows) and a
die of 147.480 x 147.420 um. The die's width follows the outline's rule (0.024 um off a multiple
of 0.096 um, so that the clock pin sits on an M5 track at the midpoint), which gives 147.480 um
and not the 147.492 um first written with the freeze.

The drop of slice-full (1.33% of VDD against 0.4%) sat at the tag macros. Each draws about
5.5 mA within 14.6 x 6 um, and its current ran through thin M4 stripes to three M5 straps and a
few M5 to M6 vias. The flow's own ``analyze_power_grid``, given slice-full's power per instance
and sign-off's resistances, read the same 1.33% on the routed slice, and then compared grids on
it:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M5 and M6 straps at 5.4 um (slice-full, sign-off)
     - 1.33%
     - 1.29%
   * - M5 and M6 straps at 2.7 um (estimate)
     - 0.69%
     - \-
   * - the same, with M5 straps at 0.72 um over the tag macros and 1.08 um over the others
       (estimate)
     - 0.216%
     - 0.164%
   * - the last grid, built and routed (slice-s3, sign-off)
     - 0.216%
     - 0.185%

The flow's own constraints now repair data slew to 250 ps, because extraction read a hold cell's
long wire 13 ps over the 320 ps limit in slice-full. Global route used 29.2% of the tracks (24.7%
before), and detailed routing ended with no violation after 88 minutes (73 before).

In ``signoff run`` (slice-s3) every design check passed: setup +17.0 ps at SS in func, capture and
bist (+229.1 ps in shift), hold +4.7 ps at FF, IR 0.216% and 0.185%, worst data slew 265.3 ps,
DRC and LVS clean. The run failed only on the two pending rows that those passes made stale and
on the record, whose areas and wire length moved with the outline. Own measurements on the same
layout: SLVT 12.31% of cells, hold cells 2.27% of cell area, utilisation 52.14%, skew 33.2 ps at
SS and 25.6 ps at FF in func, shift and capture.

Setup fell from +35.6 to +17.0 ps on the smaller core, and hold at FF is +4.7 ps on a scan path
inside the MSHR (``u_mshr.count[2][0]`` to ``count[2][2]/SI``), which leaves little for the
4 to 6 ps that flat timing can read worse inside a block. A hold cell still drives a 44 um wire
to an input buffer (``hold6941`` to ``input203``), now 55 ps under the slew limit.

top-g5, top-p5 and top-c2: the south ports over the slices, and a tree balanced to the slices
----------------------------------------------------------------------------------------------

The global router read less than half of M7's tracks over the slices even with M8 in its layer
range at no capacity (top-g3). Per routing cell (0.57 um, 8.9 M7 tracks at the 0.064 um pitch),
a zero-iteration global route read these free M7 tracks along a row over the south slices:

.. list-table::
   :header-rows: 1

   * - Router settings
     - Over the slices
     - In the strip
   * - M7 as the router's top layer
     - 0.45
     - \-
   * - M8 at no capacity, M7 adjustment 0.1 (top-g3)
     - 2.77
     - 6.96
   * - the same, M7 adjustment 0
     - 3.62
     - 7.92
   * - M7 adjustment -1.0, then 0.55 outside the slices (top-g5)
     - 6.64
     - 7.87

The router halves every layer whose default via to the layer above is wider than 0.8 of its
pitch (VIA78 on M7 is 0.054 um on 0.064 um) over each macro obstruction of the layer below, which
for the top is every slice's M6. The south ports need about 4.45 tracks a cell, so the router
pushed them into the channel and margins. M7 is now doubled over the whole die in the router and
cut back by region outside the slices, in whole cells between the M7 straps, so that both keep
about 90% of their tracks. The detailed router keeps M7 as its top layer and sees the real
tracks.

.. list-table::
   :header-rows: 1

   * - Database
     - Last session's settings
     - New settings
   * - last session's placement (top-p4), 10 iterations
     - 548
     - 0 (top-g5)
   * - last session's tree database (top-c1)
     - 12,455 at iteration 5, 3,156 at 10
     - 974 at 5, 67 at 10 (stopped at 13)
   * - the new placement on the frozen slice outline (top-p5)
     - \-
     - 0 at iteration 11
   * - the new tree database (top-c2), in the flow
     - \-
     - 528 at iteration 5, 12 at 10, 0 at 11

The top was placed again on the slice's early abstract of the frozen outline (its pins do not
move after global placement), with last session's routed timing views: die 314.664 x
413.640 um, channel 11.064 um, 48,853 cells, setup +5.7 ps in func and bist and +1.0 ps in
capture at SS (top-p5).

On last session's tree the top's registers saw their clock at 454 to 599 ps at SS and the slices'
flops at 417 to 475 ps (181.4 ps through the hierarchy). The builder put the 97 clock gates on
the slices' branch, balanced the gated branches only loosely, and the lockup latches, which open
on the falling edge, sat far from their leaf buffers. After the builder, the flow now adds delay
cells in front of every core clock leaf, each slice clock pin included (as its pin arrival plus
the midpoint of its view's insertion), that is more than 10 ps earlier than the latest at SS, and
gives each lockup latch a leaf of its own. On a copy of last session's placement that read
65.6 ps at SS and 51.5 ps at FF in func and shift, with hold met by 6,130 buffers.

On the new placement (top-c2) the tree has 1,225 delay cells and 6,941 hold buffers. About 900 of
those went to one clock gating check at the AHB test clock mux, which the flow constraints saw
with test mode free and no buffer can meet (-588 ps). The constraints now drop the paths between
TCK and ``ahb_hclk`` in the flow only, but the tree was not built again. Measured on top-c2 by an
sta session with the slice's routed views of the frozen outline and placement parasitics (not
the project's skew check, which reads a sign-off run's export), the hierarchy spreads
154.0 ps at SS and 100.2 ps at FF, against 100 ps. The slices' flops lie at 538.0 to 595.7 ps at
SS and the ungated top registers at 549.1 to 578.2 ps. The early sinks are the AHB domain behind
the test clock mux (468.3 to 478.4 ps) with three lockup latches there (437.6 to 440.2 ps), which
the balancing does not reach because it stops at the mux, and part of the largest gated net
(``_68989_``, 565 sinks from 441.6 to 585.1 ps). A trial of the balancing that also buffers long
leaf wires took the pins over the 100 ps clock-path slew limit from 28 to 5 on last session's
placement; it was not used for this tree.

top-g6: repair on the global routes
-----------------------------------

Global route of the tree database ended with no overflow at iteration 11 (528 at iteration 5, 12
at iteration 10; usage M2 30.9%, M3 39.4%, M4 35.0%, M5 35.8%, M6 35.4%, M7 21.1%; 1.67 m of wire)
after 28 minutes of pin access. On the global routes setup read -288 ps at SS, against -0.95 ps
on placement parasitics after the tree. Setup repair took it to -97.7 ps, with a total of
-6.97 ns over 393 endpoints, in 55 minutes:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst  
             | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            |            | Endpts | St/EnPt 
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -287.885 |   -67701.2 |   -87561.9 |   1447 | u_mem_path.mem_req_data\[222\]$_DFFE_PP_/D
       2300* |      20 |     938 |       84 |     11 |   133 |    +0.0% |  -82.891 |   -57049.4 |   -11123.0 |   1447 | u_mem_path.mem_req_data\[141\]$_DFFE_PP_/D

Two kinds of path remain. The memory path's request register (``u_mem_path.mem_req_data``)
reads +16.6 ps on placement parasitics and -97.7 ps on the global routes. One clock gate's enable
(``_68925_/ENA``) loses 262 ps, because the gate takes its clock at 401 ps while the flop that
launches its enable sits at 663 ps: the balancing delays the leaves below each gate, which moves
the launching flops later without moving the gate.

Hold repair on the global routes then took the total from -7.7 ns to -0.83 ns with about 770
buffers in its first 1,000 iterations, and stayed at -822.5 ps from iteration 1,010 to 1,160 at
8 s an iteration, worst -41.3 ps on ``u_reenc_seq.reenc_page[16]/SI`` (+42.8 ps on placement
parasitics). The stage was stopped there, so its database was not written. Both repairs are now
bounded to 1,000 iterations, and the stage was started again; it could not reach detailed
routing within this session.

top-c3: clock gates delayed ahead of their registers, and mixed leaves split
----------------------------------------------------------------------------

Four trees were built on the placement of top-p5 with the slices' final timing views (written from
the routed slice of slice-s3, one corner a session, from constraints without a driving cell), each
by the flow's tree step at 4 threads. All carry the leaf-wire change of the last session's trial:
a leaf more than 30 um from its parent driver gets its delay cells beside the driver, behind a
buffer that drives the long wire, and each lockup latch's buffer sits halfway along its wire.
Skew was read in shift mode by an sta session with placement parasitics and clock wires on M5
(slice flops counted as the slice pin plus the view's shortest and longest clock path); hold
buffers were counted in the database by name.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 12 14

   * - Tree
     - Balancing
     - Skew SS (ps)
     - Skew FF (ps)
     - Hold buffers
     - After repair (setup / hold, ps)
   * - top-c3a
     - leaves only, as in top-c2
     - 192.1
     - 120.9
     - 6,965
     - -5.73 / -0.35
   * - top-c3b
     - each clock gate delayed by what all its registers need (105 cells on 96 gates)
     - 120.7
     - 89.3
     - 6,704
     - -5.69 / +0.90
   * - top-c3c
     - as top-c3b, with 40 ps of setup margin in the repair after the tree
     - \-
     - \-
     - 6,703
     - -17.29 / +0.90
   * - top-c3
     - as top-c3b, and registers that share a net with clock buffers on a leaf of their own
       (3 nets: 20, 13 and 1 registers)
     - 75.3
     - 57.1
     - 6,559
     - -5.69 / -13.34

In top-c3a the earliest registers sat 140 ps before the latest, below clock gates whose leaves
had all been delayed while the gate had not: a gate's enable then has to arrive a few hundred ps
before the registers that it gates take their edge, which cost one gate's enable 262 ps on the
global routes of top-g6. Delaying the gate by what its latest register is short of the target
(less half the tolerance) moves the whole branch at once. The one register left at 478.6 ps in
top-c3b (``u_reenc_seq.reenc_block[249]``) hung on a net that also drove clock buffers, which
the balancing leaves alone; top-c3 gives such registers a leaf buffer first. The setup margin of
top-c3c cost more than it gave and was not kept. The hold miss left in top-c3 is one scan input
(``u_reenc_seq.blocked_page[263]/SI``) that hold repair could not mend within its bounds; it is
left to the repair after detailed routing. The top's tree is top-c3 (flow variant base from here).

top-g7: setup repair on the global routes stopped
-------------------------------------------------

Global route of top-c3b (top-g7, 7 threads) ended with no overflow (1.66 m of wire, 13.5 minutes
after 25 minutes of pin access). Setup on the global routes read -228.8 ps over 1,737 endpoints
before repair. Setup repair took it to -103.4 ps by iteration 1,000, then, still running past the
bound of 1,000 iterations that its options set, back to -292.6 ps at iteration 1,735, where the
stage was stopped. A second global route of top-c3 was stopped for the same reason when its
repair began. Its worst path before repair shows the cause:

.. code-block:: text

       1   53.3   20.4   31.2 1396.6 v place18503/Y (BUFx8_ASAP7_75t_SL)
       2    7.4   66.0  304.3 1701.0 v _39436_/Y (OA21x2_ASAP7_75t_SL)
                                     ...
                                -213.7   slack (VIOLATED)

``place18503`` stands at x = 292.7 um and its one load ``_39436_`` at x = 69.1 um, both in the
strip: a 224 um net on M2 and M3 with 304 ps of wire delay, where the placement estimate, with
the platform's mean wire resistance, read about half that. The repair on the global routes now
repairs slew and capacitance only, and timing is left to a repair on extracted parasitics after
detailed routing.

top-g8 tried to buffer every wire longer than 100 um there as well (``repair_design
-max_wire_length 100``, below the 151 um that the resizer names as the best buffer distance).
The resizer legalised the whole placement after each handful of buffers: six rounds added 62
buffers in 20 minutes with 62,594 nets to go, and the stage was stopped. The long nets across the
strip are a placement matter (buffer trees whose stages run east and then west along it), left
open for the next placement.

top-g9: global route of the tree top-c3
---------------------------------------

Global route of top-c3 in the flow's variant base, with the repair on the global routes cut to
slew and capacitance (14 threads): pin access and routing took 27 minutes, the route ends with
no overflow (1.65 m of wire, 30.7% of the routing resources used), and the repair found 175 slew
and 7 capacitance violations, resized 88 cells and inserted 84 buffers. On the global routes
setup then reads -192.2 ps and hold -38.7 ps at SS (flow constraints). The worst path before the
repair is the 224 um net of top-g7, at -213.7 ps.

Detailed route of top-g9 was started at 14 threads. Its first iteration reached 80% after 40
minutes, with 29,282 violations open, and the stage was stopped there, since it could not end
within the session; nothing of it was written.

top-p6, top-c4 and top-g10: long wires buffered at placement (not kept)
-----------------------------------------------------------------------

The placement repair of top-p5 was run again (flow variant w, from its resized database) with
``repair_design -max_wire_length 150`` ahead of its setup repair: 2,660 buffers went into 2,461
nets in 27 s, and setup on placement parasitics read -33.07 ps after the repair (top-p6). Its
tree (top-c4, as top-c3) read 72.6 ps through the hierarchy at SS and 52.4 ps at FF in shift,
6,676 hold buffers (7.51% of the top's logic area with the clock delay cells) and setup -6.32 ps,
hold +1.90 ps after repair. Its global route (top-g10) reached no overflow after 29 minutes of
routing (13 for top-g9), with 1.78 m of wire against 1.65 m, and setup on the global routes read
-608.4 ps, against -213.7 ps for top-g9:

.. code-block:: text

       7   16.3   46.3  220.9 1339.9 v place18950/Y (BUFx6f_ASAP7_75t_L)
                                     ...
       1   47.8   51.6  280.8 1806.9 v place18504/Y (BUFx6f_ASAP7_75t_SL)
       2   14.5   82.7  275.9 2082.8 v _39428_/Y (OA21x2_ASAP7_75t_SL)
                                     ...
                              -608.4   slack (VIOLATED)

The new buffers crowd the strip further, and the router takes the nets around it: a net that the
150 um limit left behind carries 47.8 fF, about 270 um of wire. The change was not kept. The
long paths come from congestion in the middle of the strip, where the placement packs the logic
while its east and west ends stay nearly empty (layout picture); spreading it is the next trial.

top-r1: the top's detailed route does not end within a session
---------------------------------------------------------------

Detailed route of top-g9 (flow variant base) at 14 threads, with no bound on its iterations. Pin
access took 14 minutes. The first iteration took 68 minutes and ended with 42,039 violations; the
routed slice had 13,493 after its first iteration, 2,366 after its second and none after its eighth (run
slice-r2, 83 minutes).
The second iteration was 30% done after 30 more minutes, with 32,746 violations open, slower than
the first, and the route was stopped: it could not have ended in time for the stages after it.
Nothing of it was written.

The top's detailed route is now bounded to two iterations (the router's end iteration 1, which
runs its iterations 0 and 1), so that the top reaches a routed database, GDS and a whole sign-off
run however dirty, and its violations stand in that run. The crowding that slows the router is the
one that sets the worst paths in top-g9: the strip's logic packed in its middle, with M2 to M6
cut by only a quarter in the global router. The global router now reads other cuts from
``CTRC_LAYER_ADJUSTMENTS`` (pairs of layers and cut), to judge heavier cuts on M2 and M3 at
global route.

top-r2: the top routed in two iterations
----------------------------------------

Detailed route of top-g9 (flow variant base) bounded to two iterations, at 15 threads: 3 hours
and 15 minutes in all, 12 of them for pin access. The first iteration ended as in top-r1, with
42,039 violations after 68 minutes; the second took 112 minutes and left 8,161. The router's
report (``5_route_drc.rpt``) counts them by kind:

.. code-block:: text

   3009 Lef58EolKeepOut      473 Lef58CutSpacingTable
   1897 Metal Spacing         444 Rect Only
    931 Short                 130 Cut Short
    696 Lef58SpacingEndOfLine  83 Cut Spacing
    498 Recheck

Of the 931 shorts, 390 are on M2, 282 on M3, 216 on M4 and 43 on M5 to M7: the violations sit
in the strip's crowded lower layers. The route has 1.52 m of wire (M3 347 mm, M7 350 mm, M2
177 mm) and 783,148 vias, and check_antennas finds no violation on it. The database goes on to
fill, the final report and GDS as it is; a clean route waits on a strip that is less crowded.

top-s6: the first whole sign-off run of the top
------------------------------------------------

``signoff run signoff/ctrc_top.toml -D slice_run=...`` on the routed top of top-r2, with the
slice's run slice-s3-record, at 15 jobs. The workplace stopped while the run was in its drc
check, after about 30 minutes of it, and the machine that held the run's folder was replaced, so
the figures below are those read from its report while it ran; drc, levels, goals and record
were not reached.

Lock, design, size, bench (16 of 16 items), coverage and mutants passed, and so did antenna,
placement, grid, structure, parasitics, power and corners, each against a pending row that then
had to go. The open items, and what each asked for:

- gatesim: 21 of 22 runs passed. ``test=scan`` failed on the final netlist from three random
  starts and from all ones, on the slice's credit assertion in its entry stage at 938 ns. At the
  top the slice is simulated as its RTL, which has no chains: the scan session scrambles the top's
  registers, and the slice sees what they send. The slice's assertions now stay off from the first
  cycle with ``scan_en`` high until ``rst_n`` falls again (a flag that feeds the assertions alone).
  The bench may not reach inside the design, so the change is in the slice's RTL, with this report
  line as its reason. It moves the slice's synthesis: 29,027 cells against 29,110, the same RTL
  without the flag giving the old netlist exactly, so the slice is built again from synthesis.
- equiv and rtl: 32 of 2,728 macro inputs differed, the slices' scan inputs, which the netlist
  feeds from lockup latches and the RTL from the scan input ports, and the 35 lockup latches had
  no partner. A slice reads its scan inputs only while ``scan_en`` is high, so they are now held
  at 0 with it in the functional comparison. The rtl check also left 20 of 10,996 registers
  undecided (in queue 1: ``cancelled``, ``count``, head data) and found 44 registers without
  partner named ``clknet_0_*``: clock gates whose output nets the tree builder renamed.
- crossings: 8 of 16 items passed. Unlisted were the lockup latches of three chains whose top
  segment ends in the AHB domain, feeding slice scan inputs in func and bist; bits 4 and 3 of each
  slice's entry number, which the slice ties to 0 (eight entries take three bits of the top's
  five), so its timing view gives them no clock arc; the BIST status registers, which the
  netlists name after the ports they drive (``u_bist_ctrl.bist_done`` for ``done_q``); and the
  core reset into the three registers that gate the ready outputs. Each now has an entry.
- macros: the slice's LEF differed in 12 items from the one that the top was built with
  (obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN and seven more): the top had been floorplanned
  on an earlier write of the slice's views.
- electrical: 682 pins over the 320 ps slew limit at SS (worst 499 ps), 258 at TT, 280 at FF, and
  one pin at 25.9 fF against 23.04 fF. The top has no repair after its detailed route.
- ir: not measured. The bump points at x = 25 um lay on no VDD wire: pdngen began each layer with
  VSS and takes an offset to a strap's centre line, so VSS's M9 strap stood at 23.4 to 25.0 um.
  The grid now starts each layer with VDD and offsets to the centre; pdngen, run so on the
  top's floorplan, put VDD's M9 straps at 24.2 to 25.8, 124.2 to 125.8 and 224.2 to 225.8 um, VSS's
  74.2 to 75.8 and so on, and M8 starts with VDD at 24.2 to 25.8 um.
- slack: setup -274.5 ps at SS in func and capture (``u_reenc_seq.pending_q[20]`` to
  ``u_mem_path.mem_req_data[112]``), 2,221 of 24,635 endpoints, TNS -183.8 ns; -21.8 ps at TT;
  the output ``rsp0_major[1]`` -4.4 ps at SS. Hold -48.4 ps at SS (``mem_fill_data[357]``),
  -44.5 ps at FF over 603 endpoints, -54.3 ps in shift at SS.
- lvs: 6 of 7 items passed; 443 shorts, from the routing violations that two iterations left.

slice-r3 and slice-s7: the slice built again, and signed off
-------------------------------------------------------------

The machine that held the builds was replaced, and the slice's RTL changed (see top-s6), so the
slice was built again from synthesis with ``make -f flow/flow.mk FLOW_CORES=8 flow-slice`` on
eight cores, in 51 minutes to its timing views. The same RTL without the scan flag gave the
synthesis netlist of the freeze byte for byte at one thread and at eight. Detailed routing ended
with no violation after seven iterations (13,416, 2,498, 1,927, 103, 14, 5, 0).

``signoff run signoff/ctrc_slice.toml --record`` (run slice-s7) ends SIGNOFF PASS with 27
checks passing. Against slice-s3: setup +19.8 ps at SS (+17.0), hold +0.46 ps at FF (+4.7), on
the input port ``fill_data[171]`` into a data macro's write data, whose delay is the port budget;
at TT and SS the worst hold paths run between registers (+13.2 ps and +28.8 ps). IR 0.218% and
0.164%, worst data slew 265.4 ps. Synthesis gives 29,027 cells.

