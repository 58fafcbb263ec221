Muggy-CTRC runs
===============

Each run that decided something is listed here, failed ones too. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, read by the flow's own report after
placement repair, so it has no clock tree and no extracted parasitics. Hold, overflow and DRC are
given only where the run reached clock tree or routing; a dash means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 10 8 8 8 18

   * - Run
     - Level and stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - slice-p1
     - slice, placed, ``MSHR_ENTRIES`` 16
     - +0.4
     - 0
     - \-
     - \-
     - \-
     - 39,182
     - 5,353 cells, 6,671 macros
   * - slice-p2
     - slice, placed, second RTL
     - -57.9
     - -97.3
     - \-
     - \-
     - \-
     - 38,174
     - 5,335 cells
   * - slice-p3
     - slice, placed, ``MSHR_ENTRIES`` 8
     - +16.7
     - 0
     - \-
     - \-
     - \-
     - 29,197
     - 4,047 cells, 6,671 macros
   * - top-p1
     - top, placement repair (stopped)
     - -679
     - -81,000
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-p2
     - top, placement repair
     - -215
     - -53,200
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-p3
     - top, placed, no setup repair
     - -342.8
     - -993,161
     - \-
     - \-
     - \-
     - 66,938
     - die 318.0 x 416.9 um
   * - top-g1
     - top, trial global route, stub slice
     - \-
     - \-
     - \-
     - 389,451
     - \-
     - \-
     - \-

Function runs (``signoff run --only``) on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Checks
     - Result
   * - bench-1
     - top: lock, design, bench
     - 9 of 11 runs passed: ``test=misses`` saw a merged counter one short, and ``test=resets``
       hit a slice assertion before reset had acted
   * - bench-2
     - top: lock, design, bench
     - 11 of 11 passed after the readies were gated by the synchronised reset and HREADYOUT was
       held in AHB reset; requests_per_cycle 2.000, hit_latency_cycles 7, bist_cycles 11,539
   * - mut-1
     - top: mutants
     - error: the baseline run of ``test=bist`` failed on the RTL as Yosys reads it
   * - mut-2
     - top: mutants
     - all draw 24 of 30 caught (limit 26), control draw 17 of 20 (limit 14), 677 s
   * - mut-3
     - top: mutants, with the bench's new phases
     - all draw 27 of 30 caught, control draw 19 of 20; the eleven runs take 5.4 s together
   * - bench-5
     - top and slice: lock, design, bench, ``MSHR_ENTRIES`` 8
     - 11 of 11 passed at both levels; the slice is tested in place as its four copies

The runs that decided something have records in the Muggy-CTRC run records document.
