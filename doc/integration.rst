Muggy-CTRC integration notes
============================

Muggy-CTRC is delivered as one hard macro, ``ctrc_top``, that contains four hardened
``ctrc_slice`` partitions, 38 SRAMs, scan, memory BIST and a TAP. It sits between the
memory-encryption controller's request path, the memory controller, the AES re-encryption engine
and the write-data path, whose ciphertext bus it carries across. The processor carries six such
controllers, and these notes apply to each copy.


Placement and pins
------------------

The macro is about 308 x 406 um (estimate, final after routing). Place it with its south edge
toward the memory controller.

===========  ==================================================================================
Edge         Ports
===========  ==================================================================================
south        ``core_clk`` (at the centre), ``core_rst_n``, requests, responses, fill and
             eviction, re-encryption
north        AHB-Lite and TAP, with ``ahb_hclk`` and ``tap_tck`` near the centre (on M5, 0.96 um
             either side of the vertical centre line)
west         ``xbus_in_*`` and scan chains 0 to 15, within the height of the central strip
east         ``xbus_out_*`` and scan chains 16 to 31, within the height of the central strip
===========  ==================================================================================

The macro routes signals up to M7, and M8 and M9 hold its power grid, so no chip signal can be
routed over it.


Power
-----

The macro's M9 grid is fed directly from the package bumps at the 50 um pitch, from 25 um inside
the die, with VDD and VSS alternating along every row and every column and VDD at the array's
lower left corner. The macro must be placed on a bump array with this pattern and parity, which
the Muggy-CTRC IR document gives in full. The macro
has no other supply connection. Its static IR share, bumps to cells, is 2.4% at the power of the
sustained write-heavy hit stream, which leaves 3% at 1.25 times that power. Drop outside the
bumps is not part of it. The IR figures that come with the views rest on a fixed SRAM power
(3 mW for each 256-deep macro and 1 mW for each smaller one at 1 GHz) and are estimates.


Clocks
------

=============  ========  ======================================================================
Clock          Period    At the boundary
=============  ========  ======================================================================
``core_clk``   1.0 ns    Enters at the centre of the south edge. The functional ports are
                         timed against it. 4.0 ns in scan shift.
``ahb_hclk``   2.5 ns    Enters near the centre of the north edge. Asynchronous to
                         ``core_clk``. Times the AHB port only.
``tap_tck``    20 ns     Enters near the centre of the north edge. Asynchronous to both.
                         ``tap_tdo`` changes on its falling edge.
=============  ========  ======================================================================

Inside the macro each clock pin drives a chain of six repeaters through the channel between the
slice columns to the central strip. They are part of the clock insertion delay that the Liberty
views give.

The port budgets in the Muggy-CTRC interface document are the part of each cycle left to the
neighbour, counted from the mean arrival of ``core_clk`` at the macro's port registers. The
Liberty views give the macro's clock insertion delay, and the chip's clock tree must deliver
``core_clk`` to the neighbours' registers balanced to it. For example, the request source has
400 ps from its clock edge to ``reqN_data`` at the macro's pin, and the memory controller
receives ``mem_req_*`` with 500 ps of its cycle left.


Resets
------

Each reset asserts asynchronously and is released inside the macro through a synchronizer in its
own domain, so you can drive them from any source with no timing relation to the clocks. Hold each
reset low for at least the lengths given in the specification's section on resets, with its
clocks running.

- Reset the request source, the memory controller and the re-encryption engine together with
  ``core_rst_n``. A core reset discards the cached counters, including dirty ones, and all
  outstanding fills and re-encryption commands.
- After test mode is left, reset all three domains (``core_rst_n``, ``ahb_hresetn`` and
  ``tap_trst_n``) before functional use.
- After a BIST run, read its results and then reset the core domain. The request and fill ports
  stay closed until you do.

An AHB access to a core-domain register during a core reset completes with an ERROR response, so
firmware can poll STATUS bit 0 to learn when the core domain is out of reset.

``ahb_hreadyout`` is low while the AHB slave is in reset, up to two ``ahb_hclk`` edges after
``ahb_hresetn`` rises, so that no transfer is taken then. A master connected straight to the
macro waits. In a fabric whose HREADY comes from another slave in that window, an address phase
to the macro can be completed by the fabric before the macro leaves reset and is then missed.
Release ``ahb_hresetn`` to the macro together with the fabric and start no transfer to it in the
first two ``ahb_hclk`` cycles after the release.


Neighbouring units
------------------

The macro relies on the behaviour of the request source, the memory controller and the
re-encryption engine that is listed in the interface document's section on duties of the
neighbouring units. Three of these need attention at chip level, because a memory or engine
model with unlimited queues does not show their failure.

- The memory controller accepts evictions and up to 32 outstanding fill requests (4 x
  ``MSHR_ENTRIES``) without waiting for fill data to be taken, and orders an eviction ahead of a
  later fill of the same page.
- The controller completes the DRAM accesses that use counters returned before ``reenc_valid``
  rises, before the engine reads any line of that page, and the engine skips ``reenc_line``. The
  engine's DRAM accesses must not wait for the macro to take fill data.
- The request source takes each response, since the response ports have no ready.

The crossing bus belongs to the write-data path. The macro only passes it through two registers
that it places and scans, so the write-data path must count exactly two ``core_clk`` cycles from
``xbus_in_*`` to ``xbus_out_*``. The stages are not reset, so a core reset of the counter cache
does not drop the neighbour's data in flight.


Scan
----

The macro has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]`` with one ``scan_en``. Each
chain passes through the top and one slice, with lockup latches at the slice boundaries and
domain changes, and all domains are shifted from the ``core_clk`` pin. A scan session runs as
follows.

1. Load SCAN_MODE into the TAP and leave the TAP in Run-Test/Idle. Test mode is then set, the
   core and AHB resets are held inactive, and the AHB domain runs on ``core_clk``.
2. Shift with ``scan_en`` high at up to 250 MHz and capture with ``scan_en`` low at 1.0 GHz on
   ``core_clk``.
3. Load another instruction or reset the TAP to leave test mode, and then reset all three domains.

``scan_en`` must be low outside test mode. The scan chain order, with each chain's registers and
lockup latches in order, is delivered with the views.


Memory BIST
-----------

You can run BIST over the TAP (BIST_RUN, then BIST_STATUS) or over AHB (BIST_CONTROL, then STATUS,
BIST_FAIL0 and BIST_FAIL1). A start is accepted only after a core reset and before any request. A
run takes 11,539 ``core_clk`` cycles (measured in run bench-7) with the functional clocks running, tests
one partition at a time, and draws less power than the functional workload. The instruction
codes, register map, start rules and macro numbering are in the interface document.


TAP
---

The TAP follows IEEE 1149.1, with a 4-bit instruction register, IDCODE ``32'h1C7C_0001`` and BYPASS.
It ignores TMS at the first two rising edges of TCK after ``tap_trst_n`` rises, so hold TMS high
there. The macro has no boundary-scan register, because it does not sit at the chip's pins, so
connect its TAP behind the chip's TAP as a private test port, for example in the chip's TAP chain.
``tap_tdo`` has no output enable and is driven low outside Shift-IR and Shift-DR, so a shared TDO
line needs a multiplexer at chip level.


Hand-off views
--------------

=========================  ==============================================================
View                       Content
=========================  ==============================================================
GDS                        ``ctrc_top`` with the slices and macros, and ``ctrc_slice``
LEF                        abstract of ``ctrc_top`` (pins, blockages up to M7, power on M9)
Liberty                    timing views of both levels, one for each corner (SS, TT and FF)
netlist                    final Verilog netlists of ``ctrc_top`` and ``ctrc_slice``
SPEF                       parasitics of both levels, one for each corner
SDC                        constraints for ``func``, ``shift``, ``capture`` and ``bist``
scan chain order           each chain's registers and lockup latches, in order
TAP and BIST description   the test document
IR results                 both levels, with SRAM-based figures marked as estimates
=========================  ==============================================================

Each timing view is written in a session with one corner loaded.


Building the views
------------------

``make handoff`` builds the views of both levels into ``build/handoff/ctrc_slice/`` and
``build/handoff/ctrc_top/``, and none of them is committed. It reads the flow's final databases
and the sign-off run of each level, which you choose with ``SLICE_RUN`` and ``TOP_RUN`` as for
``make signoff``. A missing input stops the target with the file named, and the slice's abstract
views are refused when they are older than its final database.

=================  ====================  =====================================  ==============================
View               Corner or mode        File in ``build/handoff/<level>/``     Target
=================  ====================  =====================================  ==============================
GDS                                      ``<level>.gds``                        ``handoff``
LEF                                      ``<level>.lef``                        ``handoff``, from
                                                                                ``flow-slice-abstract`` for
                                                                                the slice
Liberty            slow, typical, fast   ``<level>_slow.lib``,                  ``handoff``, from
                                         ``<level>_typical.lib``,               ``flow-slice-abstract`` for
                                         ``<level>_fast.lib``                   the slice
netlist                                  ``<level>.v``                          ``handoff``
SPEF               slow, typical, fast   ``<level>_slow.spef``,                 ``handoff``
                                         ``<level>_typical.spef``,
                                         ``<level>_fast.spef``
SDC                func, shift,          ``sdc/func.sdc``, ``sdc/shift.sdc``,   ``handoff``
                   capture, bist         ``sdc/capture.sdc``, ``sdc/bist.sdc``
                                         and ``sdc/common.sdc``
scan chain order                         ``scan_chains.txt`` of ``ctrc_top``,   ``handoff``, ``scan-order``
                                         and ``doc/scan_chains.txt`` in the
                                         repository
=================  ====================  =====================================  ==============================

The SPEF files are the sign-off run's SS, TT and FF extractions. Each timing view of ``ctrc_top``
is written with the ``func`` constraints and the SPEF of its corner, and its input drivers are
left out as in the slice's views. The mode files source ``common.sdc`` beside them, which in turn
sources the sign-off package's ``sdc.tcl`` to find the register that each port budget is counted
from, so read them with the netlist and SPEF of the same level.

The scan chain order lists every chain from its scan input port to its scan output port, through
its slice segment, with each register and lockup latch in shift order. ``make check-scan-order``
runs in ``make signoff`` and fails when ``doc/scan_chains.txt`` differs from the order traced in
the final databases, and ``make scan-order`` writes the file again.
