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
   * - top-s1
     - top, synthesis with clock gating
     - \-
     - \-
     - \-
     - \-
     - \-
     - 38,866 logic
     - 97 clock gates
   * - top-p4
     - top, placed, port registers and clock gating, re-reported with the slice's routed views
     - +19.5
     - 0
     - \-
     - \-
     - \-
     - 49,239
     - 8,127 cells, 89,456 macros
   * - top-g2
     - top, trial global route, router reaches M8 at no capacity
     - \-
     - \-
     - \-
     - 548
     - \-
     - \-
     - \-
   * - top-c1
     - top, clock tree, placement estimates
     - -46.8
     - \-
     - -33.0 (FF)
     - \-
     - \-
     - 58,428
     - 7,136 hold buffers
   * - top-g3
     - top, global route of the clock-tree database (stopped at iteration 15 of 30)
     - \-
     - \-
     - \-
     - 2,871
     - \-
     - \-
     - \-
   * - top-g4
     - top, trial: 318 south ports on M3 and M5 in the channel and end margins, placed and
       routed globally for 10 iterations
     - -44.9
     - -2,496
     - \-
     - 1,316
     - \-
     - \-
     - \-
   * - slice-r1
     - slice, routed (stitched scan, clock tree, M2 to M6)
     - +35.6
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 30,642
     - 4,213 cells, 6,671 macros
   * - slice-r2
     - slice on its frozen outline (145.26 um core), denser grid, routed
     - +17.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 31,025
     - 4,246 cells, 6,671 macros
   * - top-g5
     - top, trial: global route of the earlier placement (top-p4) with M7 doubled in the
       router and cut back outside the slices
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
   * - top-p5
     - top, placed on the frozen slice outline (die 314.664 x 413.640 um), then global route
       without the tree as a check
     - +1.0
     - 0
     - \-
     - 0
     - \-
     - 48,853
     - \-
   * - top-c2
     - top, clock tree balanced to the slices on the new placement, then setup and hold repair
       (flow constraints, placement parasitics)
     - -0.95
     - \-
     - -588 (one gating check at the AHB test clock mux, which only the flow sees)
     - \-
     - \-
     - \-
     - 6,941 hold buffers, 1,225 clock delay cells
   * - top-g6
     - top, global route of the tree database in the flow, then setup repair on the global routes
     - -97.7 after repair (-288 before)
     - -6,970
     - \-
     - 0
     - \-
     - \-
     - \-
   * - top-c3a
     - top, clock tree on top-p5 with the slices' final views, leaves balanced as in top-c2 and
       long leaf wires buffered (flow constraints, placement parasitics)
     - -5.73
     - \-
     - -0.35
     - \-
     - \-
     - \-
     - 6,965 hold buffers; hierarchy skew 192.1 ps SS
   * - top-c3b
     - as top-c3a, with each clock gate delayed ahead of its registers
     - -5.69
     - \-
     - +0.90
     - \-
     - \-
     - \-
     - 6,704 hold buffers; skew 120.7 ps SS
   * - top-c3c
     - as top-c3b, with 40 ps of setup margin in the repair (not kept)
     - -17.29
     - \-
     - +0.90
     - \-
     - \-
     - \-
     - 6,703 hold buffers
   * - top-c3
     - as top-c3b, with registers that share a net with clock buffers on leaves of their own;
       the top's tree from here
     - -5.69
     - \-
     - -13.34 (one scan input)
     - \-
     - \-
     - \-
     - 6,559 hold buffers; skew 75.3 ps SS, 57.1 ps FF
   * - top-g7
     - top, global route of top-c3b, setup repair on the global routes (stopped)
     - -228.8 before repair, -292.6 when stopped
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
   * - top-g8
     - top, global route of top-c3 with long wires buffered on the global routes (stopped)
     - -213.7 before repair
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
   * - top-g9
     - top, global route of top-c3 in the flow (variant base), slew and capacitance repair only
     - -192.2 (-213.7 before repair)
     - \-
     - -38.7
     - 0
     - \-
     - \-
     - 84 buffers, 88 cells resized
   * - top-g10
     - top, placement repair with wires over 150 um buffered (top-p6), its tree (top-c4) and
       global route (not kept)
     - -608.4 on the global routes (-33.07 after placement, -6.32 after the tree)
     - \-
     - +1.90 after the tree
     - 0
     - \-
     - \-
     - 2,660 placement buffers; skew 72.6 ps SS
   * - top-r1
     - top, detailed route of top-g9 (14 threads), stopped in its second iteration
     - \-
     - \-
     - \-
     - 0
     - 42,039 after the first iteration
     - \-
     - nothing written
   * - top-r2
     - top, detailed route of top-g9 bounded to two iterations (15 threads)
     - \-
     - \-
     - \-
     - 0
     - 8,161 (931 shorts)
     - \-
     - 1.52 m of wire; no antenna violation
   * - top-t1
     - top trial on the slice's early views: placement at a target density of 0.30, no tree, global
       route with cuts of 0.5 on M2 and 0.4 on M3
     - \-
     - \-
     - \-
     - 46 after 15 extra iterations, stopped
     - \-
     - \-
     - timing meaningless on early views
   * - top-p7
     - top, placed on the slice of slice-s7 at a target density of 0.30 (8 threads)
     - 0.0 (+0.04 after repair)
     - 0
     - \-
     - \-
     - \-
     - \-
     - logic across the strip's width
   * - top-c5
     - top, tree of top-p7
     - -2.02
     - \-
     - +3.06
     - \-
     - \-
     - \-
     - register leaves 518.3 to 564.0 ps at SS
   * - top-g11
     - top, global route of top-c5, cuts of 0.25 on M2 to M6 (8 threads)
     - -169.3 (-230.6 before repair)
     - -53,031
     - -53.6
     - 0
     - \-
     - \-
     - 1.71 m of wire; 17 minutes
   * - top-r3
     - top, detailed route of top-g11 bounded to two iterations (14 threads), then fill, final
       report and GDS
     - \-
     - \-
     - \-
     - 0
     - 5,170 (463 shorts)
     - \-
     - 1.58 m of wire, 801,538 vias; 93 minutes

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
   * - bench-6
     - top: lock, design, bench, after the slice's port handshakes moved to its registered reset
     - 11 of 11 passed; a first attempt that also took ``rst_n`` out of the slice's assertions
       failed ``test=resets`` on an entry-number assertion in the first cycle of a reset
   * - cov-1
     - top and slice: coverage
     - top 99.6% of lines and 97.2% of branches, slice 100% and 99.4% (bar 90%)
   * - bench-7
     - top and slice: lock, design, bench, mutants, with the port registers
     - 11 of 11 passed at both levels: requests_per_cycle 2.000, hit_latency_cycles 8,
       bist_cycles 11,539; mutants 28 of 30 and 19 of 20
   * - gate-1
     - slice and top: gatesim and the own netlist simulations on the synthesised netlists
     - 11 of 11 runs pass from four starts on each; reset X check and March C- pass (38 of 38 at
       the top, started over the TAP and over AHB)
   * - slice-record
     - slice: every check again, with ``--record``, after the entry bits were listed and the
       clock-path slew limit was added
     - SIGNOFF OPEN: 25 checks pass, ir and electrical open as in slice-full; 17 figures written
       to ``runs/signoff.csv``
   * - slice-so1
     - slice: every check on the routed slice (run slice-full)
     - FAIL: ir 1.33% (limit 0.4%), two slew pins at 333 and 329 ps (limit 320 ps), four
       entry bits flagged constant or unread, no record row; every other check passes
   * - verify-1
     - top bench: the scan session as a tester drives it (4 ns shift, four at-speed launch and
       capture pairs), with the scan protocol checker in the bench; own clock checks on slice-full
     - bench 16 of 16 items pass with the checker; ``make check-scan-protocol`` passes (200
       strobes a session, earliest 3.5 ns after the edge; latest input change 0.5 ns); each of
       four bad testers fails on its assertion; clock-pin slew on the routed slice 56.9 ps at SS
       against 100 ps; hierarchy skew on top-c1 183.9 ps (SS) and 144.5 ps (FF) in capture and shift
   * - slice-s3
     - slice: every check on the routed slice of the frozen outline (run slice-r2)
     - FAIL only on the two pending rows that its passes made stale (ir 0.216% and 0.185%,
       every slew item) and on the record, whose areas moved with the outline
   * - slice-s3-record
     - slice: every check again, with ``--record``, after the stale rows were removed
     - SIGNOFF PASS: 27 checks pass; 17 figures written to ``runs/signoff.csv``
   * - top-s3-function
     - top: lock, design, size, bench, coverage, mutants on the RTL of the freeze, with the scan
       protocol checker in the bench
     - all pass: bench 16 of 16 items, synthesis 42,201 cells (size bar 45,000), mutants as in
       bench-7
   * - own-s3
     - the project's own checks on the signed-off slice (slice-s3) and the top's tree database
       (top-c2)
     - slice: scan shift 8 of 8 chains, reset check, March 9 of 9 macros in 2,561 cycles, clock-pin
       slew 59.1 ps (limit 100 ps), utilisation 52.14%; SLVT 12.31% (slice), 9.36% (top), 11.36%
       (whole); hold cells 2.27%, 8.76%, 4.56%; channels 11.064 and 4.32 um; all pass
   * - top-s6
     - top: every check on the routed top of top-r2, with the slice's run slice-s3-record;
       stopped in drc when the workplace stopped, and its folder was lost with the machine
     - lock, design, size, bench (16 of 16), coverage and mutants pass; antenna, placement,
       grid, structure, parasitics, power and corners pass, so their pending rows were removed;
       open: gatesim (``test=scan`` on the final netlist), equiv and rtl (the slices' scan
       inputs), crossings (8 of 16), macros (the slice's LEF), electrical (682 slew pins at SS),
       ir (bump points off the VDD straps), slack (setup -274.5 ps, hold -54.3 ps at SS), lvs
       (443 shorts); drc, levels, goals and record not reached
   * - bench-s7
     - top: lock, design, bench, with the slice's assertions held off after a scan session
     - 16 of 16 items pass
   * - slice-s7
     - slice: every check, with ``--record``, on the slice built again from synthesis with its
       assertions held off after a scan session (run slice-r3)
     - SIGNOFF PASS: 27 checks pass; setup +19.8 ps at SS, hold +0.46 ps at FF (an input port,
       ``fill_data[171]``, into a data macro), IR 0.218% and 0.164%, worst data slew 265.4 ps;
       17 figures written to ``runs/signoff.csv``
   * - top-g11-checks
     - top: crossings, equiv, rtl and gatesim alone on the global-route database of top-g11, through a copy
       of the configuration that names it as the layout (not committed)
     - crossings: 18 of 19 items pass; the test-mode entry matched no crossing and was removed;
       equiv and rtl: every item passes (75 and 80 s), with the slices' scan inputs held at 0 with
       scan_en, and rtl lists three registers found only in the netlist (two lockup latches and
       ``clknet_0__37764_``); gatesim (run alone after them): 22 of 22 runs pass on the
       synthesised and global-route netlists from four starts each, ``test=scan`` included; so
       the four pending rows were removed
   * - top-s7
     - top: every check, with ``--record``, on the routed top of top-r3 and the slice's run slice-s7
       (15 jobs, 42 minutes)
     - SIGNOFF FAIL only on the three pending rows that its passes made stale (macros, levels,
       goals), which were removed; 19 checks pass, gatesim, equiv, rtl and crossings among them;
       open: routing (5,170 router violations, 413 shorts), ir (5.97% VDD, 8.71% VSS against 2%),
       drc (12 of 15 items), lvs (229 shorts), slack (setup -216.3 ps, hold -60.2 ps at SS),
       clocks (port skew 62.0 ps against 50), electrical (573 slew pins at SS); 18 figures
       written to ``runs/signoff.csv``
   * - top-s7b
     - top: every check again on the same layout, after the three stale rows were removed
       (14 jobs, 40 minutes, beside the own checks)
     - SIGNOFF OPEN: 23 checks pass, record among them (20 of 20 figures within 2% of
       ``runs/signoff.csv``); open: routing, ir, drc, lvs, slack, clocks, electrical, each in
       ``signoff/pending``
   * - own-top-s7
     - the project's own checks on the slice's run slice-s7 and the top's run top-s7, at low
       priority beside other runs
     - SLVT 16.16% (slice), 9.55% (top), 13.99% (whole); hold cells 2.23%, 8.80%, 4.58%;
       channels 11.064 and 4.32 um; utilisation 52.17%: all pass; skew fails through the
       hierarchy, 140.3 ps at SS against 100 ps (slice 50.2 ps against 80 ps), and clock-pin
       slew at the top, 192.9 ps at SS against 100 ps on 46 core-clock pins (slice 57.9 ps),
       and flat timing (setup -330.6 ps, hold -52.0 ps at slow); scan shift passes through all
       32 chains of the top's final netlist with its slices, and no control output or status
       register is unknown in 2,375 core cycles after reset
   * - slice-r4
     - slice: RTL to GDS and views with the pin order of design review R24, 8 threads, in
       ``build/flow-s8``
     - setup +18.4 ps after the tree; detailed route clean after six iterations in 38 minutes
   * - slice-s8
     - slice: every check on slice-r4, through a copy of the configuration naming
       ``build/flow-s8`` (4 jobs)
     - SIGNOFF FAIL on the record alone (wire 330,218 um against 320,740 recorded); 28 checks
       pass: setup +26.7 ps, hold +4.5 ps, IR 0.215%, power 61.9 mW
   * - slice-s9
     - slice: every check on slice-r4 in the flow's own folder, with ``--record`` (3 jobs)
     - SIGNOFF PASS, 28 checks: setup +26.7 ps, hold +4.5 ps, IR 0.215% and 0.181%; 17 figures
       written to ``runs/signoff.csv``
   * - top-e1
     - top: the routed ECO round on top-r3 with top-s7's parasitics, 6 threads
     - setup -216.3 to -82.6 ps (TNS -121.2 to -53.8 ns, no buffer inserted), 732 hold buffers
       (-2.8 ps left); the detailed route rerouted the whole top and was stopped 40% into its
       first iteration after 80 minutes
   * - top-p8, top-c6, top-g12
     - top on slice-r4: 130 um strip, request and response ports at the south edge's middle,
       rebuilt M8 and M9, tree built to the clock limits; 8 threads to global route
     - placement +0.2 ps; tree: leaves 574.3 to 615.2 ps, setup -20.05 ps, hold +1.28 ps;
       global route: no overflow, 1.79 m, setup -123.5 ps (907 endpoints, 709 of them behind
       the outbound grant), hold -31.7 ps
   * - top-r4
     - top: detailed route of top-g12 without an iteration bound, 12 threads; fill, final report
       and GDS after it
     - no violation after 14 iterations (39,136 after the first, 124 after the fourth), 2 hours
       59 minutes, 42 GB; 1.66 m of wire, 792,783 vias
   * - top-s8
     - top: ``--only ir,slack,electrical`` on the routed top of top-r4, made the flow's own
       (14 jobs)
     - setup -188.1 ps at SS (1,387 endpoints, behind the outbound grant), hold -40.0 ps (SS) and
       -24.9 ps (FF), output setup -78.5 ps; 439 slew pins and 6 capacitance pins at SS;
       IR 2.37% on VDD and 2.52% on VSS against 2% (5.97% and 8.71% in top-s7); SIGNOFF PARTIAL
   * - own-top-s9
     - own checks on slice-s9 and top-s8
     - SLVT, hold cells, channels, utilisation pass; skew through the hierarchy 112.7 ps at SS
       (fails, 140.3 ps before); clock-pin slew not ended at landing; flat timing, scan shift,
       reset check and March not run
   * - top-s9
     - top: whole sign-off run on the routed top of top-r4 with slice-s9, ``--record``, 12 jobs
     - SIGNOFF FAIL, 22 groups pass; routing and LVS pass (their pending rows had to go), DRC
       fails M4.W.3 only (tool row); port skew 53.1 ps, clock-pin slew 96.3 ps at TT on 54 pins;
       slack, electrical and IR as in top-s8; 47 minutes
   * - own-top-r4
     - own checks on slice-s9 and top-s9
     - scan shift (32 of 32 chains), reset check, March over the TAP and AHB (38 of 38) pass;
       skew 112.7 ps, clock-pin slew 205.8 ps at the clock ports' own wires, flat timing
       setup -234.5 ps and hold -48.8 ps fail
   * - top-func-s9
     - top: lock, design, bench, coverage and mutants on the held outbound grant, 3 jobs
     - pass: 16 of 16 bench items, 99.76% lines, 97.55% branches, mutants 28 of 30 and 19 of 20;
       the three survivors are those reasoned equivalent in mut-3
   * - top-p9, top-c7, top-g13
     - top with the held outbound grant, alternating bumps with M9 over the die, and the repair
       after global route on calibrated wires with a fifth of each limit spare; 8 threads
     - 41,181 cells; placement +0.6 ps; tree -8.9 ps, hold +4.7 ps; global route no overflow,
       1.99 m; after 1,763 repair buffers -192.2 ps and hold -101.3 ps on its estimate
       (-83.3 ps on placement estimates); three hook attempts stopped on EST-0104; not routed
   * - ir-p9
     - top: IR estimate of the alternating bumps on the placed top-p9
     - 1.68% VDD, 1.85% VSS against 2.0% (estimates)
   * - top-e2
     - top: routed ECO round on top-r4 with top-s9's parasitics and locked legalisation,
       6 threads
     - setup -188.1 to -32.2 ps on its own timing, 3 hold buffers, 96 slew buffers; 1,167 cells
       moved; detailed route 17,068 and 2,101 violations after its first two iterations
       (52 and 50 minutes), stopped at landing in the third
   * - ir-g12
     - top: IR drop of the rebuilt grid estimated on top-g12's global-route database with
       ``scripts/ir_estimate.tcl`` (checked on top-s7b: 8.70% against sign-off's 8.71%)
     - VDD 2.38%, VSS 2.52% against 2.0% (estimates), peaks at the slices' single-point loads;
       without the slices' power 2.02% and 1.56%
   * - own-top-s8
     - March C- on the top's final netlist of run top-s7 with the slice's of slice-s7
       (``scripts/gate/gate_sim.sh``), started over the TAP and, with ``+start=ahb``, over AHB
     - both pass: 38 of 38 macros, BIST_CYCLES 11,539, each macro's bit read over AHB and the
       TAP; 38 minutes (TAP) and 20 minutes (AHB) in Icarus. The TAP run's script stopped on
       a syntax error after the bench's PASS line, because the script was being edited for the
       AHB run while it ran
   * - own-s7
     - the project's own checks on the signed-off slice (slice-s7), with no top layout
     - slice: scan shift 8 of 8 chains, reset check, March 9 of 9 macros in 2,561 cycles,
       utilisation 52.17%; every check that needs the top fails on its missing layout, and the
       SLVT, hold-cell, skew and clock-slew checks stop there before printing the slice's figures
   * - rc-cal1
     - top: top-g13's global-route database timed on placement estimates with each of four
       signal wire values, against its global-route estimate (scratch script)
     - global routes 909 endpoints, -32.1 ns; placement estimate 185 and -2.9 ns on the
       platform's wire, 765 and -30.5 ns on the mean of the fitted M2 and M3 values
   * - top-p10, top-c8, top-g14
     - top placed again from top-p9's floorplan with the fitted wire values set from global
       placement on; 3 threads
     - placement -81.0 ps (5 endpoints), tree -89.5 ps and hold -24.2 ps, global route no
       overflow, 1.99 m, -240.7 ps over 2,083 endpoints (-99.0 ns) and hold -121.5 ps: worse
       than top-g13 on the replay paths from the park queues; not kept
   * - top-g13r
     - top: setup repair on top-g13's global-route estimate in an incremental route (scratch
       script, no database written), one thread
     - setup -192.2 ps over 909 endpoints to -0.6 ps (-0.7 ps in all) with 452 cells resized and
       74 buffers, 27 minutes; hold -101.3 ps unchanged
   * - top-r5
     - top: detailed route of top-g13 (held outbound grant, alternating bumps), 12 threads
     - no violation after 8 iterations, 2 hours 29 minutes, 1.84 m of wire, 30.3 GB peak
   * - top-s10
     - top: whole ``signoff run`` on top-r5 with the slice of slice-r4, 11 jobs, ``--record``
     - SIGNOFF FAIL, 22 groups pass; IR passes at 1.69% and 1.85% (its stale row removed),
       routing and LVS pass; crossings fails (first stages before scan lockup latches); levels
       fails on slice-s9 being older than the top's RTL change; DRC only M4.W.3 (2,521); setup
       -217.0 ps (-200.3 ps functional), hold -103.0 ps, 162 slew pins, port skew 110.8 ps,
       clock-pin slew 299.2 ps at TT
   * - own-top-r5
     - the project's own checks on runs slice-s9 and top-s10
     - scan shift (8 and 32 chains), reset check, March over the TAP and AHB (38 of 38), chain
       order, SLVT, hold cells, channels, utilisation pass; skew 194.6 ps, clock-pin slew
       305.4 ps, flat timing setup -404.8 ps and hold -109.4 ps fail
   * - top-p11, top-c9
     - top placed again from top-p9's floorplan with the mended scan stitch; 8 threads
     - first attempt stopped on a chain whose AHB flops were all first stages; then placement
       +0.2 ps, 32 chains with no first stage before a lockup latch, crossings passes on the
       placed database (probe); tree -3.0 ps, hold +4.4 ps, leaves 586.3 to 628.2 ps
   * - slice-s10
     - slice: whole ``signoff run`` on slice-r4 again, after the top's RTL change and the stitch
       change, 7 jobs, ``--record``
     - SIGNOFF PASS, 28 checks pass
   * - top-g15
     - top: global route of top-c7 again with the setup repair inside the stage's hook, 8 threads
     - slew repair as top-g13; the setup repair stopped on GRT-0228 1,300 passes in, after its
       worst slack jumped to -560.7 ps; the repair moved to a step of its own
   * - top-g13s
     - top: the setup repair step of its own (``grt_repair.tcl``) on a copy of top-g13, 8 threads
     - setup -192.2 ps to -0.6 ps (-0.7 ps in all), 452 cells resized, 71 buffers; hold
       -101.3 ps; 10 minutes
   * - handoff-s10
     - ``make handoff`` on runs slice-s10 and top-s10
     - every view of both levels built, status 0 (views of a top that is not signed off)
   * - top-g16, top-g16s
     - top: global route of top-c9 with every pin held to 320 ps, then the setup repair step,
       8 threads
     - no overflow, 1.99 m, 2,828 slew buffers; -246.2 ps over 1,864 endpoints, hold -72.7 ps;
       the repair step stopped on GRT-0228 after removing buffers, and with buffers kept took
       setup to -133.1 ps (-0.17 ns in all) in 10 minutes; not routed
   * - top-g13h
     - top: hold repair on top-g13s's global routes (scratch script)
     - stopped on GRT-0232 congestion after 339 s
   * - clk-s11
     - analysis of top-s10's clock slew on top-r5's database and parasitics (scratch scripts)
     - worst pin on a halfway repeater beside its driver; leaf clock nets routed on M2 and M3
       and estimated with signal values; port wires of about 150 um to the first buffer
   * - top-r6
     - top: detailed route of top-g16s, 12 threads
     - no violation after 6 iterations, 2 h 58 min, 1.85 m, 887,591 vias, 30.1 GB
   * - top-s11
     - top: whole ``signoff run`` on top-r6 with slice-s10, 11 jobs, ``--record``
     - SIGNOFF FAIL, 24 groups pass, crossings failing only on its stale pending row; IR 1.85%,
       routing, LVS and levels pass; DRC only M4.W.3 (2,611); setup -69.7 ps (132 endpoints),
       output -80.5 ps, hold -76.7 ps, 180 slew pins, port skew 100.6 ps, clock-pin slew
       271.1 ps at TT
   * - top-crossings-s11
     - top: ``--only crossings`` on top-r6 after removing the stale row
     - passes
   * - top-p12, top-c10
     - top placed and its tree built with the clock ports' chains, group splitting and leaf
       estimates (commit 8b309ce), 3 threads
     - placement +0.08 ps, floorplan check passes; two trials stopped (chains before the tree;
       repair before the balancing); tree leaves 726.4 to 768.4 ps, setup -58.1 ps, hold -30.2 ps
       after the capped hold repair
   * - top-g17, top-g17s
     - top: global route of top-c10 and the setup repair step, 3 threads
     - no overflow, 1.92 m; -199.5 ps and hold -43.6 ps before the step; setup -63.3 ps (73.8 ps
       in all) and hold -47.2 ps after it; not routed
   * - own-top-r6
     - the project's own checks on runs slice-s10 and top-s11
     - scan shift, reset check, March over the TAP and AHB (38 of 38), chain order, SLVT, hold
       cells, channels, utilisation pass; skew 168.8 ps, clock-pin slew 277.2 ps, flat timing
       setup -86.8 ps and hold -75.0 ps fail
   * - slice-release-s11
     - slice: ``signoff run --release`` on slice-r4, 5 jobs
     - SIGNOFF PASS, 29 checks pass
   * - handoff-s11
     - ``make handoff`` on runs slice-s10 and top-s11
     - every view of both levels built from top-r6 and slice-r4, status 0 (views of a top that
       is not signed off)
   * - top-r7
     - top: detailed route of top-g17s (clock ports chained through the centre channel), 12
       threads
     - one M6 short left (``req1_data[10]`` against slice 0's obstruction) at the router's bound of
       64 iterations, 4 h 01 min, 1.79 m, 876,675 vias, 30.9 GB
   * - top-s12
     - top: whole ``signoff run`` on top-r7 with slice-s10, 9 jobs, ``--record``
     - SIGNOFF FAIL, 24 groups pass, routing fails on the one short; IR 1.85%, LVS, levels and
       crossings pass; DRC only M4.W.3 (2,891); setup -38.7 ps (77 endpoints), output -82.0 ps,
       hold -75.5 ps (shift) and -68.6 ps (func), removal -26.4 ps, 194 slew pins, port skew
       75.9 ps, clock-pin slew 97.1 ps at TT
   * - own-top-r7
     - the project's own checks on runs slice-s10 and top-s12
     - scan shift, reset check, March over the TAP and AHB (38 of 38), SLVT, hold cells, channels,
       utilisation pass; chain order passes against a file not committed; skew 122.5 ps,
       clock-pin slew 115.1 ps, flat timing setup -89.5 ps and hold -79.0 ps fail
   * - eco-t1
     - top: the ECO round's edit step alone on top-r6 with top-s11's parasitics (scratch script,
       no detailed route), 3 threads
     - 655 new cells, 278 threshold-voltage swaps locked in place, 70 cells moved or resized, 1,423
       nets to route again (2,240 before the footprint compare); on the step's own view setup
       -111.8 ps to -20.0 ps and hold +5.0 ps with 519 hold buffers; changed nets estimated from
       global routes failed (SIGFPE in the detailed placer, RSZ-0074)
   * - top-p13, top-c11
     - top placed and its tree built with the input port buffers in the south and north margins
       (commit 4b3e54b), 3 threads
     - placement +0.14 ps, 678 input port buffers in the margins, floorplan check fails on one cell
       in a channel row; tree leaves 769.8 to 809.8 ps, setup -14.55 ps, hold +0.76 ps with the
       hold repair below its cap
   * - top-g18
     - top: global route of top-c11 and the setup repair step, 3 threads
     - no overflow, 1.99 m; -256.1 ps over 1,890 endpoints (-89.1 ns) and hold -100.4 ps after the
       slew repair (3,248 buffers); the step reached -28.8 ps and its incremental route stopped on
       GRT-0232; not routed
   * - eco-r1, eco-r2
     - top: ECO round on top-r7 with top-s12's parasitics, 8 threads (eco-r2 with the kept wires
       marked fixed)
     - edit step: setup +0.13 ps, hold -84.6 ps to -33.1 ps with 347 hold buffers, 3,139 nets to
       route again; the detailed router routed every net again in both, stopped in its first
       iteration
   * - drt-t1
     - a second detailed route in one session on the flow's stock example design (scratch)
     - the second call routes the whole design again: the kit's router has no incremental mode
       that the flow can use
   * - eco-t2
     - top: the ECO round's edit step on its own extraction of top-r7, 3 threads (scratch, then
       the committed edit step at 1 thread with the same figures)
     - loaded setup -81.4 ps, hold -68.3 ps; after the edits setup +0.07 ps, hold -21.4 ps with
       1,153 hold buffers, 2,605 nets to route again
   * - eco-r3
     - top: the ECO round's route step on eco-t2's edit with the other nets' wires kept, 14
       threads
     - 904,811 violations a fifth of the way through the first iteration; stopped
   * - clk-r7
     - top: OpenSTA sessions on top-r7 with top-s12's SS parasitics (scratch scripts), one thread
     - the core clock's late tail is the slew repair's buffers added after the balancing (all 23
       port-skew misses, the latest point at 797.3 ps); the balancing target sits about 55 ps
       high on a latch's falling edge; inserted cells measure 10 to 20 ps over their rating
   * - top-c12
     - top: tree stage on top-p12's placement with the target from rising-edge leaves, slew
       repair ahead of the balancing, cells rated as measured and the routed slice's insertion,
       1 thread (two trials stopped, on EST-0104 and on DPL-0036)
     - setup -8.91 ps (-49.7 ps in all), hold +4.05 ps with 7,486 hold buffers (top-c10: -58.10
       ps, -30.23 ps, 7,757 at the cap); registers 551.9 to 701.4 ps at SS on the estimate, one
       register left on a mixed leaf, 656.7 to 701.4 ps without it; port skew estimate 127.1 ps
       (22.3 ps without it, top-c10 74.5 ps); 1,165 balancing cells against 1,414
   * - top-c13
     - top: tree stage as top-c12 with the mixed leaves split again after the slew repair, 1
       thread
     - no leaf left out of the balancing; setup -8.91 ps after its repair, hold -93.5 ps over
       7,540 endpoints before its repair (top-c12: -101.0 ps); stopped during the hold repair
   * - eco-r4
     - top: the ECO round's route step on eco-t2's edit of top-r7, all signal wires removed
       first, 14 threads (commit f04a0ed)
     - no violation after 8 iterations (49,043 after the first), 2 h 59 min, 1.82 m, 900,546
       vias, peak 31.7 GB; fill, final report and GDS in the variant ``eco``
   * - top-s13q
     - top: ``signoff run --only slack,electrical`` on eco-r4 with slice-s10, 8 jobs
     - SIGNOFF PARTIAL, both open: setup -656.2 ps (509 endpoints) on the memory fill inputs, hold
       -55.4 ps, 444 slew pins (worst at the round's hold buffers, 1,072 ps): worse than top-r7
   * - eco-t3
     - top: the ECO round's edit step on top-r7 with every signal wire removed first and the
       changes timed on the placement estimate, inside the incremental global route, 2 threads
       (scratch driver)
     - stopped in the setup repair: GRT-0703 on a resized cell's pin outside its net's global
       route
   * - eco-t4
     - top: as eco-t3 without the incremental global route (the committed edit step), 2 threads
     - loaded setup -81.4 ps, hold -68.3 ps; after the edits setup -32.4 ps, hold -11.9 ps on
       ``mem_fill_data[99]`` (a skew of the tree), new nets with wire; 1,097 new cells, 2,287
       nets to route again
   * - eco-g1
     - top: the route step's whole global route on eco-t4's edit, 3 threads (scratch)
     - no overflow, 1,918,100 um; not routed further
   * - top-c14
     - top: tree stage of commit d795cc3 on top-p12's placement, 6 threads
     - setup -8.91 ps, hold +4.05 ps with 7,486 hold buffers; registers 687.3 to 718.2 ps at SS
       on the estimate, no leaf left out of the balancing
   * - top-c15
     - top: the same tree stage on top-p13's placement (input port buffers in the margins), 6
       threads
     - setup -18.07 ps, hold +3.59 ps with 7,841 hold buffers; registers 810.2 to 848.1 ps, about
       125 ps later than top-c14, 86 ps of it between the clock port's chain and the tree's root
   * - top-g19
     - top: global route of top-c14, 6 threads
     - no overflow, 1.92 m; setup -174.3 ps (8.06 ns in all), hold -45.9 ps on the estimate
   * - top-g19s
     - top: the setup repair step on top-g19
     - setup -7.2 ps (13.3 ps in all), hold -45.9 ps; top-g17s read -63.3 ps
   * - outslew
     - top: OpenSTA on top-r7 with top-s12's SS and FF parasitics, one thread (scratch)
     - slews equal sign-off's; 151 of 1,881 output port drivers over 300 ps, all BUFx2 to BUFx4;
       ``repair_design`` without a global route stopped with a segmentation fault
   * - eco-t5
     - top: eco-t4 with the output port drivers over 256 ps swapped to the strongest buffer, 1
       thread
     - 367 drivers swapped; flow's slew count 789 to 521, all but 12 of them output port pins;
       setup -32.4 ps, hold -11.9 ps
   * - top-g20
     - top: global route of top-c15 (margin buffers), 2 threads
     - no overflow, 1.98 m; setup -238.2 ps (113.0 ns in all), hold -82.8 ps on the estimate
   * - top-g20s
     - top: the setup repair step on top-g20
     - -24.6 ps in its passes, then -336.1 ps (8.80 ns) after 107 of its cells were moved from
       outside the strip into it; not routed
   * - top-r8
     - top: detailed route of top-g19s, 14 threads
     - no violation after 7 iterations, 2 h 25 min, 1.79 m, 872,291 vias, peak 32.0 GB
   * - top-s14q
     - top: ``signoff run --only slack,electrical,clocks`` on top-r8 with slice-s10, 8 jobs
     - SIGNOFF PARTIAL: port skew passes; clock-pin slew 105.3 ps at TT (31 pins), setup -43.2
       ps, output setup -44.2 ps, hold -55.1 ps (SS), removal -3.7 ps, 190 slew pins
   * - eco-t6
     - top: the ECO round's edit step on top-r8, 2 threads
     - 356 output drivers swapped, 738 new cells; setup +1.42 ps, hold -8.25 ps on its own view;
       not routed
   * - mtest
     - top: the tree's slew repair with macro clock pins grouped, on top-r8's extraction, 1 thread
     - 8 slow clock nets split into 25 groups, none left over 65 ps (one left before)
   * - eco-r5
     - top: the ECO round's route step on eco-t6, 14 threads
     - no violation after 6 iterations, 2 h 40 min, 1.78 m, 859,262 vias, peak 32.9 GB
   * - top-s15
     - top: whole ``signoff run`` on eco-r5 with slice-s10, 7 jobs, ``--record``
     - SIGNOFF FAIL, 24 groups pass: routing (72 nets on M8), drc (M4.W.3 2,683, M8.S.5 1); setup
       -111.7 ps, output setup -75.6 ps, hold -35.7 ps, port skew 59.8 ps, clock-pin slew
       86.7 ps, 218 slew pins
   * - own-top-s15
     - both levels: own checks on slice-s10 and top-s15 (simulations not run)
     - skew through the hierarchy and clock-pin slew pass for the first time (92.0 ps, 95.6 ps);
       flat timing setup -120.8 ps, hold -33.5 ps slow and -21.4 ps fast; the rest pass
   * - bench-8
     - top: lock, design, bench, coverage, mutants on the mended AHB handshake, re-encryption
       sequencer and slice response valid
     - the new run ``test=bist_release,reenc_done`` fails with 63 errors before the mends and
       passes after them; bench 17 of 17, lines 99.76%, branches 97.57%, mutants 27 of 30 and
       19 of 20
   * - slice-r5
     - slice: ``make flow-slice`` at 8 threads on the registered response valid (commit 656b70e)
     - routed and written to GDS and views; 28,886 cells after synthesis
   * - slice-s12
     - slice: whole ``signoff run`` on slice-r5
     - SIGNOFF FAIL, 26 groups pass: setup +9.0 ps, hold -7.9 ps at SS on ``scan_in[6]`` with no
       port buffer, clock-pin slew 62.5 ps at TT on a leaf that clocked a minor SRAM
   * - top-p14
     - top: synthesis to placement of the mended RTL (commit 3cee53e) with slice-r5, 8 threads
     - 40,585 cells after synthesis; setup -4.0 ps in func at SS on the placement estimate
   * - top-c16
     - top: the tree on top-p14
     - setup -56.1 ps at one scan path into a slice, hold +4.0 ps
   * - top-g21
     - top: global route and its setup repair step on top-c16
     - no overflow, 1.92 m; setup -209.0 ps before the repair step, -46.2 ps after it at one
       endpoint (the flow's at-speed check of a slice's scan input), every functional path met;
       hold -49.2 ps; not routed
   * - slice-r6
     - slice: ``make flow-slice`` at 8 threads on commit 528f395, from placement on
     - no violation after 7 iterations, 66 minutes, 325,817 um
   * - slice-s13
     - slice: whole ``signoff run`` on slice-r6, 12 jobs
     - every check of the design passes (setup +33.9 ps, hold +2.4 ps, clock-pin slew 22.5 ps);
       SIGNOFF FAIL only on the three pending rows of slice-s12, which are removed
   * - slice-s13b
     - slice: ``signoff run --only slack,electrical,clocks`` on slice-r6, 12 jobs, without the
       three rows
     - SIGNOFF PARTIAL: all three groups pass
   * - slice-s14
     - slice: whole ``signoff run`` on slice-r6, 6 jobs, without the three rows
     - SIGNOFF PASS, 29 groups pass (setup +33.9 ps, hold +2.4 ps)
   * - bench-9
     - top: lock, design, bench, coverage, mutants with the TAP start, statistics clear and AHB
       reset tests at a core reset's release (commit edf0496)
     - bench 17 of 17, all three new tests pass, each seen to fail on one mutation of a scratch
       copy of the RTL; lines 99.76%, branches 97.57%, mutants 27 of 30 and 19 of 20
   * - top-p15
     - top: synthesis to placement of commit e54bca2 with slice-r6, 8 threads
     - 40,585 cells after synthesis; setup +0.22 ps on the placement estimate
   * - top-c17
     - top: the tree on top-p15
     - setup -34.8 ps (17 endpoints, at the AHB read data), hold +4.8 ps
   * - top-g22
     - top: global route and its setup repair step on top-c17
     - no overflow, 1.96 m; setup -148.9 ps before the repair step, -27.9 ps after it (14
       endpoints, at the AHB read data); hold -61.7 ps
   * - slice-r6b
     - slice: ``make flow-slice`` at 8 threads on commit 4487c25, from synthesis on a new machine
       with an empty build folder
     - no violation, 325,815 um (the layer sum of slice-r6's 325,817 um), 46 minutes for the
       whole flow with its views
   * - slice-s15
     - slice: whole ``signoff run`` on slice-r6b, 6 jobs
     - SIGNOFF PASS, 29 groups pass; every figure as slice-s14 (setup +33.9 ps, hold +2.4 ps)
   * - top-r9
     - top: ``make flow-top-finish`` at 8 threads (14 for route and finish) on commit 950787a
       against slice-r6b, from synthesis; placement to global route repeat top-p15 to top-g22
     - detailed route with no violation, 1.82 m, 2 h 18 min; its ECO round and sign-off run are
       eco-r6 and top-s16
   * - eco-r6
     - top: ``make flow-top-eco`` on top-r9 at 14 threads, commit f9584f0
     - edit step on the top's extraction: setup -63.1 ps and hold -91.1 ps before, -26.9 ps and
       -22.3 ps after (changed nets on the placement estimate), 850 new cells; global route with
       no overflow (1.94 m); detailed route with no violation after 8 iterations, 1.80 m,
       2 h 4 min, peak 33.2 GB; 2 h 29 min for the whole command
   * - top-s16
     - top: whole ``signoff run`` on eco-r6 with slice-s15, 11 jobs, ``--record``
     - SIGNOFF OPEN, 24 groups pass: routing (99 port nets reach M8), drc (M4.W.3 2,913, M8.S.5
       1); setup -169.3 ps, output setup -99.7 ps, hold -41.8 ps, port skew 50.9 ps, clock-pin
       slew 73.2 ps, 260 slew pins; IR 1.68% and 1.85%
   * - own-top-s16
     - both levels: every own check and both gate-level simulations on slice-s15 and top-s16
     - skew 99.3 ps, clock-pin slew 88.3 ps, scan shift (32 and 8 chains), chain order, SLVT,
       hold cells, channels, utilisation and the reset check pass; flat timing fails (setup
       -179.1 ps, hold -23.1 ps); March C- on 38 macros over the TAP and over AHB and on the
       slice's 9 pass
   * - top-g23
     - top: synthesis to global route at commit ee7ad8d, M8 and M9 blocked for signals
     - no overflow, 1,959,841 um of wire, as top-g22; the repair after it, the detailed route
       and the ECO round not run
   * - slice-s16
     - slice: whole ``signoff run`` on the slice rebuilt for top-g23, 6 jobs
     - SIGNOFF PASS, 29 groups pass; every figure as slice-s15 (setup +33.9 ps, hold +2.4 ps)
   * - short-edge-test2
     - the short-edge gap check's test with M1 to M3 cases (commit b1d1eb3), in ``make ci``
     - PASS: tip to tip, tip to side and corner gaps on M1 to M3 fail on their rules, a 27 nm
       diagonal passes, markers in a kit cell's own drawing are counted as such
   * - short-edge-slice
     - ``check_short_edge_gaps.py`` on slice-s16's GDS (commit b1d1eb3)
     - M2 and M3 none; M1 15,530 (S.2 4,899, S.4 3,160, S.5 1,393, S.6 6,078), each at the M1
       pad of a router via on a cell pin; status 2, since the slice has no M8 or M9
   * - top-r10
     - top: ``make flow-top-finish`` at 8 threads (14 for route and finish) on commit df4c96a,
       from top-g23's tree, against slice-s16
     - global route and its repair step as top-g23 and top-g22; detailed route's first pass
       48,637 violations, 1.82 m, no wire on M8 or M9; stopped in its second pass (16,551 at
       80%) with the session

The runs that decided something have records in the Muggy-CTRC run records document.
