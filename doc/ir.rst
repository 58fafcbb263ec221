Muggy-CTRC IR drop
==================

Muggy-CTRC takes its supply from the package bumps straight onto the M9 grid of ``ctrc_top``. The
top's M9 and M8 carry the current down to its M7 straps, which feed the strip's cells, the input
port buffers in the south and north margins, the two park queues and the M6 supply pins of the
four ``ctrc_slice`` copies. Each slice spreads the
current over its own grid to its cells and nine SRAM macros. The static drops of the two levels
add at a slice's cells, so each level is judged against its own share of the limit. The drop
figures are static drop from the sign-off command's ``ir`` check at the workload's power. Drop in
the package and in the bumps themselves is not part of them.


Limits and power
----------------

The limit is 3% per rail at 1.25 times the power of the sustained write-heavy hit stream. Static
drop grows in proportion to the current, so this is 3% / 1.25 = 2.4% at the workload's own power,
which is the power that sign-off measures. The Muggy-CTRC specification, section Power and clock
distribution, splits it between the levels as follows.

==============  ================================  =====  ===============
Level           Path                              Share  Of 0.7 V supply
==============  ================================  =====  ===============
``ctrc_slice``  slice power pins to cells         0.4%   2.8 mV
``ctrc_top``    bumps to cells and slice pins     2.0%   14.0 mV
==============  ================================  =====  ===============

The power comes from the testbench's workload run (``test=workload``). It is a sustained hit
stream of two requests a cycle, 75% of them writes, spread so that each slice takes one request
every other cycle, with the crossing bus busy. Sign-off runs it on the final netlist with
extracted parasitics, in mode ``func`` at the typical corner, over 5,521 ns. Glitch power is not
counted.

==============  ==========  ================  =====================  ====================
Level           Run         Power (estimate)  1.25 times (estimate)  In macros (estimate)
==============  ==========  ================  =====================  ====================
``ctrc_slice``  slice-s8    61.9 mW           77.4 mW                45.2 mW
``ctrc_top``    top-s7b     292.1 mW          365.1 mW               259.9 mW
``ctrc_top``    top-s10     294.7 mW          368.4 mW               260.7 mW
==============  ==========  ================  =====================  ====================

The SRAMs are fakeram models, not real memories, so their power is not measured. Sign-off adds
the specification's SRAM power to each macro, 3 mW for each 256-deep macro and 1 mW for each
smaller one at 1 GHz, to what the models' Liberty states. In a slice that is 19 mW stated and
26.2 mW from Liberty (estimate), so the macros draw 73% of the slice's power. Every power and drop
figure in this document rests on that SRAM power and is an estimate, and each is marked so. In the
top, the macros are the four slices (246.8 mW, estimate, at the 61.71 mW of their run slice-s7)
and the two park queues (13.0 mW, estimate, of which 2 mW is stated), and the top's own cells draw
32.2 mW (estimate). A rail carries about 88 mA in a slice and 417 mA in the top (estimates).


Slice
-----

Grid
~~~~

``flow/ctrc_slice/pdn.tcl`` builds the slice grid from M1 rails with M2, M5 and M6 straps. The M6
straps are the slice's supply pins, and the top's M7 straps land on them.

=======================  ========  ================  ==============================
Layer                    Width     Pitch             Job
=======================  ========  ================  ==============================
M1, M2                   0.018 um  0.27 um, one row  cell supply rails
M5                       0.216 um  2.7 um            joins M2 to M6
M6                       0.288 um  2.7 um            supply pins
M5 over the tag macros   0.216 um  0.72 um           crosses the macros' M4 stripes
M5 over the data macros  0.216 um  1.08 um           crosses the macros' M4 stripes
=======================  ========  ================  ==============================

The tag macros get the densest straps because each draws about 5.5 mA (estimate) within
14.6 x 6 um, the densest load in the slice. Sign-off feeds each rail at the slice's own M6 pin
shapes (56 for VDD, 54 for VSS) as ideal sources, so the slice figures leave out the top's drop at
those pins.

Results
~~~~~~~

Run slice-s8 is the whole sign-off run on the slice built with its pins in the order of the top's
data flow. Its ``ir`` check passes on both rails.

====  =====================  =====  ==================================  ===========  ==================
Rail  Worst drop (estimate)  Limit  Peak at                             x, y (um)    Average (estimate)
====  =====================  =====  ==================================  ===========  ==================
VDD   1.51 mV, 0.22%         0.4%   ``u_tags.g_way[1].u_sram.u_macro``  139.0, 74.4  0.06 mV
VSS   1.26 mV, 0.18%         0.4%   ``clkload17``                       92.0, 116.1  0.05 mV
====  =====================  =====  ==================================  ===========  ==================

Both rails use about half of the 0.4% share, close to the 0.2% that the specification expects. On
VDD the four tag macros take the four highest drops (1.26 to 1.51 mV, estimates), and buffers of
the clock tree follow. On VSS the clock tree's cells in the logic band lead (``clkload17`` and
``clkbuf_5_24_0_core_clk`` at 1.26 mV, estimate), with the tag macros just behind. The average is
taken over every supply pin in the voltage file.

.. figure:: images/ir_ctrc_slice_VDD.png
   :alt: VDD drop map of ctrc_slice in run slice-s8

   Worst VDD drop in each 3 um bin of the slice, run slice-s8 (estimate). The red square marks the
   peak. Grey bins hold no supply pin. The voltage file gives each macro as a single point, so
   the macros show as grey areas with one bin each. Written by ``scripts/ir_report.py``.

.. figure:: images/ir_ctrc_slice_VSS.png
   :alt: VSS drop map of ctrc_slice in run slice-s8

   Worst VSS drop in each 3 um bin of the slice, run slice-s8 (estimate), drawn as for VDD.
   Written by ``scripts/ir_report.py``.


Top
---

The top has had three grids. The first alternated the rails by column, with single 1.6 um straps
on M8 and M9 (run top-s7b on top-r3). The second kept the columns and rebuilt M8 and M9 from the
bump currents (run top-s9 on top-r4). The third, which ``flow/ctrc_top/pdn.tcl`` builds now,
alternates the rails along rows and columns and lays M9 over the whole die. It has no sign-off run
yet, only the estimate at the end of this section.

Grid
~~~~

The Muggy-CTRC specification, section Top grid, sizes the M8 and M9 straps from the bump currents,
within the rule deck's 2.0 um cap on both layers.

======  ========================================  ========================  ========================
Layer   Now                                       In run top-s9             In run top-s7b
======  ========================================  ========================  ========================
M1, M2  0.018 um rails on every row               the same                  the same
M5      0.12 um, 5.4 um pitch                     the same                  the same
M6      0.288 um, 5.4 um pitch                    the same                  the same
M7      0.544 um, 10.8 um pitch, joined to the    the same                  the same
        slices' M6 pins
M8      2.0 um, VDD and VSS alternating every     the same                  1.6 um, each rail every
        3.125 um                                                            25 um, VSS 12.5 um off
                                                                            the bump rows
M9      2.0 um, VDD and VSS alternating every     four 2.0 um straps, 5 um  one 1.6 um strap under
        3.333 um over the whole die               apart, under each bump    each bump column
                                                  column
Bumps   rails alternating along rows and columns  rails alternating by      rails alternating by
                                                  column                    column
======  ========================================  ========================  ========================

M8 and M9 carry power only. Over the park queues the M5 straps drop onto the macros' M4 supply
stripes.

Bump sources
~~~~~~~~~~~~

The bumps are on the package's 50 um pitch from 25 um inside the die, in six columns from
x = 25 um and nine rows from y = 25 um, counted from the die's lower left corner. VDD's bump is
at the lower left corner of the array and wherever the column and row numbers, counted from 0,
add up to an even number, and VSS's wherever they add up to an odd one. You must place the macro
on a bump array with this pattern and this parity. Mirrored about a vertical line, the array
keeps its parity, and mirrored about a horizontal line, it does not. Every pad lies over M8 and M9
straps of both rails, so a pad must reach only its own rail's straps, through the pad layer.

Sign-off takes the bumps as the sources in the ``[power]`` table of ``signoff/ctrc_top.toml``,
which ``scripts/bump_sources.py`` writes. Each 16 um pad is given as five points along each M9
strap of its rail that lies wholly under it. A pad on a column whose centre line carries its own
rail's strap has three such straps, and the others two, so a rail has 27 pads and 345 points.
If the bump array or the die changes, edit the script's constants, run it, and put its output in
place of the table. Run top-s9 used the column pattern, with 20 points a pad (540 a rail), and
run top-s7b 5 points a pad along its single strap.

Results
~~~~~~~

Run top-s10, on the routed top with the bumps alternating along rows and columns, passes the
``ir`` check on both rails. The two earlier runs, on the grids before it, fail on both rails.

====  =======  =====================  =====  ================================  ============  ==================
Rail  Run      Worst drop (estimate)  Limit  Peak at                           x, y (um)     Average (estimate)
====  =======  =====================  =====  ================================  ============  ==================
VDD   top-s10  11.81 mV, 1.69%        2.0%   ``u_slice0``                      80.3, 77.9    1.95 mV
VSS   top-s10  12.96 mV, 1.85%        2.0%   ``u_slice1``                      236.6, 77.5   1.74 mV
VDD   top-s9   16.6 mV, 2.37%         2.0%   ``u_slice0``                      80.3, 77.9    2.22 mV
VSS   top-s9   17.6 mV, 2.52%         2.0%   ``u_slice1``                      236.6, 77.5   1.90 mV
VDD   top-s7b  41.79 mV, 5.97%        2.0%   ``u_park_queue1.u_sram.u_macro``  287.8, 204.9  14.96 mV
VSS   top-s7b  61.00 mV, 8.71%        2.0%   ``u_slice1``                      236.6, 77.5   30.51 mV
====  =======  =====================  =====  ================================  ============  ==================

Run top-s10 measured 294.7 mW on the workload (368.4 mW at 1.25 times, 260.7 mW of it in the
macros), all of it an estimate, since each slice counts with the power of its own run and the
SRAMs with the power that the specification gives them. The estimate on the placed top of the
same grid (ir-p9) read 1.68% and 1.85%.

The voltage file gives each slice and each park queue as a single point near its centre, and
these points take the highest drops. In top-s9 the slices' centres (x = 80 and 237 um) lie
midway between their rail's columns, which stand 100 um apart when the rails alternate by
column, and the strip's own cells see at most about 10 mV. In top-s7b the VSS drop was high
everywhere, which the specification's Top grid section explains: VSS's M8 straps lay 12.5 um off
the bump rows, so each VSS bump's current ran 5 um along one 1.6 um M9 strap before it reached
M8 (28.3 mA in one segment, estimate).

.. figure:: images/ir_ctrc_top_VDD.png
   :alt: VDD drop map of ctrc_top in run top-s10

   Worst VDD drop in each 3 um bin of the top, run top-s10, with the bumps alternating along rows
   and columns (estimate). The red square marks the peak. Grey bins hold no supply pin of the
   top. The four slices show as grey squares with one bin each, the park queues as grey bars at
   the strip's ends, and the band between the slices is the strip. Written by
   ``scripts/ir_report.py``.

.. figure:: images/ir_ctrc_top_VSS.png
   :alt: VSS drop map of ctrc_top in run top-s10

   Worst VSS drop in each 3 um bin of the top, run top-s10 (estimate), drawn as for VDD. Written by ``scripts/ir_report.py``.


Estimate on the current grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The current grid was estimated on the placed top that carries it (run ir-p9, on
``3_place.odb`` of top-p9) with ``scripts/ir_estimate.tcl``: OpenROAD's ``analyze_power_grid``
with the kit's resistances, the same feed points that sign-off takes (``scripts/bump_sources.py
--points``), the grid's own M9 pins turned into wires, and the instance powers of run top-s9 by
name (50,117 instances, with 8,259 new ones at the mean of their cell and each slice at its run's
61.9 mW). The same script read 2.38% and 2.52% on the second grid before routing (run ir-g12),
against sign-off's 2.37% and 2.52% on the routed top.

====  =====================  =====  ===================================
Rail  Worst drop (estimate)  Limit  Peak
====  =====================  =====  ===================================
VDD   11.8 mV, 1.68%         2.0%   ``u_slice0`` (80.3, 77.9)
VSS   12.9 mV, 1.85%         2.0%   ``u_slice1`` (236.6, 77.5)
====  =====================  =====  ===================================

With a bump of each rail in every column, no point of the die lies more than 50 um from a bump of
either rail, against 55.9 um with the rails alternating by column, and M9 carries current across
the rows everywhere instead of only under the columns. These were estimates before routing; the
sign-off run on the routed top (top-s10) read 1.69% and 1.85%.

Drop at the slices' cells
-------------------------

A cell in a slice sees the top's drop at the slice's pins plus the slice's own drop. Adding the
worst figures of both levels gives a bound, since the two peaks need not lie at the same place.

====  ==============================  ===========================  ===========================  =====
Rail  Slice, run slice-s9 (estimate)  Top, run top-s10 (estimate)  Top, run top-s9 (estimate)   Limit
====  ==============================  ===========================  ===========================  =====
VDD   0.22%                           1.69%, sum 1.91%             2.37%, sum 2.59%             2.4%
VSS   0.18%                           1.85%, sum 2.03%             2.52%, sum 2.70%             2.4%
====  ==============================  ===========================  ===========================  =====

The slice uses about half of its share, and with the top of run top-s10 the sum stays within
the 2.4% of the whole path on both rails.
