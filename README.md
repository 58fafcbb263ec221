# Muggy-CTRC

Muggy-CTRC is the counter cache of a server memory-encryption controller. For every DRAM line that
the controller reads or writes, it returns the line's encryption counter: a 64-bit page major and a
7-bit line minor, incremented on every write. Two request ports (one per DDR5 channel) are steered
by a page hash to four copies of one hardened slice (`ctrc_slice`), each a 256-block, 4-way cache
with a miss-status table, inside a top level (`ctrc_top`) that holds the response merge, the
memory path, the re-encryption sequencer and park queues, the neighbour's crossing bus, an
AHB-Lite slave, memory BIST control and an IEEE 1149.1 TAP. It is built in ASAP7 at 1.0 GHz with
38 SRAM macros, full scan on 32 chains and March C- BIST on every macro.

![Top with its slices](doc/images/ctrc_top.png)

*The routed top after its ECO round (run eco-r6 on top-r9), each slice drawn from its routed
layout (slice-r6b) and mirrored as placed (R0 south-west, MY south-east, MX north-west, R180
north-east), drawn by `make picture` from the final database
(`build/flow/ctrc_top/results/asap7/ctrc_top/eco/6_final.odb`); wires are not drawn. Cells are
green, flops and latches red and macros blue. The 130 um strip between the slice rows holds the
top's logic, the two park queues at its ends and the two crossing-bus stages, seen as red columns
at one third and two thirds of the width.*

**Status: not signed off, and release 1.0 is not made.** The slice signs off: its whole
`signoff run` ends SIGNOFF PASS with 29 groups passing (slice-s15, on slice-r6b). The top, built
against that slice's views (top-r9) and taken through the ECO round (eco-r6), ends its whole
`signoff run` with SIGNOFF OPEN, not signed off: 24 groups pass, among them LVS, IR, levels, crossings, gate-level simulation and every function group, and routing, drc, slack, clocks and electrical are open (top-s16). Everything that fails is in `signoff/pending`.
The top's flow has changed since eco-r6: signal routing is kept off M8 and M9 (commit ee7ad8d).
The layout picture and the top's layout figures below are of eco-r6, built before that change;
no top has been routed to its end since: with the change, the global route (top-g23) has no overflow, and the first pass of the detailed route (top-r10) put no wire on M8 or M9, but that route was stopped in its second pass, so no top GDS with the change exists.
Open, with their figures:

| open item | figure (run) |
|---|---|
| top slack | setup -169.3 ps at SS in func, capture and bist, from slice 2's `rsp_valid` into the response merge's `port_payload[126]` (339 endpoints, 8.34 ns in all): the slice's output reads 359 ps after its clock pin into 24 fF, and an OA211x2 into 27 fF (157 ps) and an OR4x1 (198 ps) follow in the merge's payload select; output setup -99.7 ps at `reenc_block[381]` (7 endpoints); hold -41.8 ps at SS and -31.2 ps at TT on the memory fill inputs into the memory path's fill register (101 endpoints), -28.9 ps at FF on the crossing-bus inputs (top-s16) |
| top electrical | 260 pins over the 320 ps slew limit at SS (123 at TT, 111 at FF), worst 581.5 ps at `_49536_/A` (top-s16) |
| top clocks | port skew 50.9 ps at SS against 50 ps at 3 of about 3,000 port registers; clock-pin slew 73.2 ps at TT against 60 ps on 15 of 11,093 pins (top-s16) |
| top routing | 99 port nets at the die's north and south edges reach M8, above the top layer M7 (top-s16). The flow has since kept signal routing off M8 and M9 by whole-die obstructions from pin access to the end of each detailed route, and stops if a signal net has a shape on either layer (commit ee7ad8d, `flow/ctrc_top/power_layers.tcl`); the first detailed-route pass with it put no wire on either layer (top-r10), but no route with it has ended |
| top drc | M4.W.3, 2,913 markers, a limit of the `signoff` command (below), and one M8.S.5 marker at the die's east edge (top-s16); both M8 markers below lie where the power grid draws no shape (grid-probe), so on shapes that the route added |
| short-edge gaps (own check) | the slice's layout, held four times in the top's GDS: 15,530 M1 gaps (4,899 tip to side under 25 nm, 4,553 tip to tip under 31 nm, 6,078 corner to corner under 20 nm), each at the M1 pad of a router via on a cell pin, none inside a kit cell; M2 and M3 none (short-edge-slice). The top: an M8.S.4 gap (60 nm at an edge of 60 to 80 nm) at (150.298, 111.356) um in eco-r6's GDS, outside the windows that `signoff` read in top-s16, in the gap between two M8 straps; `check-short-edge-gaps` has not run on a top GDS |
| flat timing (own check) | setup -179.1 ps at slow from slice 2's `rsp_valid` register into the response merge (391 endpoints), hold -23.1 ps at slow on the memory fill inputs and -17.8 ps at fast inside the top (own-top-s16); skew through the hierarchy 99.3 ps against 100 ps and clock-pin slew 88.3 ps against 100 ps pass |
| release 1.0 | `make signoff` from a clean checkout not run to its end; `signoff run --release` on the top not run |

The flow's ECO round (`make flow-top-eco`: `flow/ctrc_top/eco.tcl`, `eco_edits.tcl` and
`eco_route.tcl`, with `flow/common/eco_round.tcl`) is a stage of the top's build, not a patch for
one layout: it extracts the routed top, repairs clock balance, slew, setup and hold on those
parasitics, and routes the edited top again in full, since the kit's detailed router routes every
net in any call. It runs at the current commit, as part of `make signoff`. The slice's repair
round on sign-off's parasitics (`make flow-slice-eco`, `flow/ctrc_slice/eco.tcl`) is no longer
needed, since the slice signs off without it; it stays in the tree, outside `make signoff` and
`make ci`, and runs at commit d3ada36, where it was written for the slice built there; it has
not been run to its end (run record slice-record).

One DRC item is a limit of the `signoff` command, not of the layout: 2,913 markers of M4.W.3
(top-s16, version 1.6d of the command) sit on the M4 pads of the slice grid's vias over the
SRAMs' M4 supply stripes, because the SRAMs inside the slice GDS have no layout and the command
draws black-box pins only at the level it checks. The slice's own sign-off on the same GDS, which
draws them, has no such marker (slice-s15) and stands in; the item stays open in
`signoff/pending` with a reason that starts with `tool:`.

## Release 1.0

Release 1.0 is not made. What it needs and where each part stands:

| step | state |
|---|---|
| `make signoff` from a clean checkout (both levels to GDS, both sign-off runs, every own check) | not run to its end: a run started at commit 6263296 in a clean clone ended with its session; each stage's content stamp lets such a run resume from the first stage whose inputs changed; on this machine the slice takes 46 minutes, the top to its routed and filled layout 4 h 21 min and the ECO round 2 h 29 min (slice-r6b, top-r9, eco-r6) |
| `signoff run --release` on the slice | SIGNOFF PASS on slice-r4 (slice-release-s11), of the RTL before the changes listed under RTL freeze; not run on slice-r6b |
| `signoff run --release` on the top | not run: the top's whole run does not pass (top-s16) |
| hand-off views (`make handoff`) | last built from top-r6 and slice-r4 (handoff-s11), not from the current layouts |
| shift simulation and March C- on the final netlists | pass on eco-r6 with slice-r6b's netlist (own-top-s16) |

## RTL freeze

The RTL was frozen at commit 43142f7. After it, an RTL change needs a reason from a report, a
review finding or a failing test. Four changes have followed. The registered and held outbound
grant of commit f8dfa38 (design review R25 to R29) has the routed top's timing report as its
reason and changes the top alone. The AHB slave's handshake for core-domain registers, so that an
access that ends with ERROR has no effect (commit e9b0bb9), and the re-encryption sequencer's
count of outstanding commands, so that a `reenc_done` pulse with none outstanding is ignored
(commit 87a133d), have failing bench runs as their reason (run record bench-8). The slice's
response valid, now driven straight from its register so that `rsp_valid` and `rsp_port` can
leave the top 650 ps for its response merge (commit 656b70e), has the top's worst setup path in
every run from top-s7 to top-s15 as its reason. The outline that 52% utilisation gives on the areas measured
on the routed slice (run slice-full: 6,671.3 um2 of macros and 4,298.6 um2 of cells and taps) is:

| outline | figure |
|---|---|
| slice core | 145.26 x 145.26 um (538 rows) |
| slice | 147.480 x 147.420 um |
| die (4.32 um margins, 11.064 um channel, 131.76 um strip) | 314.664 x 435.240 um (413.640 um tall with the first 110.16 um strip) |

The slice's width follows the rule that puts its clock pin on an M5 track at the midpoint (0.024 um
off a multiple of 0.096 um), which gives 147.480 um; the figure first written with the freeze,
147.492 um, did not apply it. The slice is built on this outline (runs slice-r2 and slice-r3) and reads 52.17% (run own-s7).
The derivation is in the specification's floorplan section.

## Targets and results

Figures come from the runs named in the last column, which are listed in the Muggy-CTRC runs table
with their records in the Muggy-CTRC run records (both in `runs/`). The slice's layout figures are
of slice-r6b (commit 4487c25) and its sign-off run slice-s15; the top's are of top-r9 (commit
950787a, against slice-r6b's views), its ECO round eco-r6 (commit f9584f0), that layout's sign-off
run top-s16 and the own checks on both (own-top-s16), unless the row names another run.

| target | limit | measured | state | run |
|---|---|---|---|---|
| throughput, write-heavy hit stream | at least 2.0 requests per cycle | 2.000 | met on RTL and netlists | `test=workload` in bench-7, gate-1 |
| throughput, randomly hashed hits | 2.0 (review table) | 1.998 (2.000 before the port registers) | open, 0.1% short | `test=random,seed=1` in bench-7 |
| hit latency without contention | at most 8 cycles | 8 | met | `test=latency` in bench-7 |
| whole March C- run | under 20,000 cycles | 11,539 | met on RTL and netlists | `test=bist` in bench-7, gate-1 |
| coverage | 90% of lines and branches | top 99.76% and 97.57%, slice 100% and 99.36% | met | bench-9, slice-s14 |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30, 19 of 20; slice 90.0%, 85.0% | met; the top's three survivors change no output (run records mut-3, bench-8) | bench-9, slice-s14 |
| slice cells | planned 44,000, twice the estimate of 22,000 (size check: 66,000) | 28,886 after synthesis | met | slice-s12 |
| top's own cells | planned 80,000, twice the corrected estimate of 40,000 | 40,585 cells after synthesis | met | top-p14 |
| slice setup and hold, final layout | no violation, SS and FF, every mode | setup +33.9 ps (SS), hold +2.4 ps, with `rsp_valid` and `rsp_port` at 650 ps | met | slice-s15 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups pass | met | slice-s15 |
| slice IR drop | 0.4% | 0.215% VDD, 0.206% VSS (SRAM power an estimate) | met | slice-s13 |
| top IR drop | 2.0% | 1.68% VDD, 1.85% VSS with the bumps alternating along rows and columns (SRAM power an estimate) | met | top-s16 |
| top setup after placement, SS | no worse than -50 ps | +0.22 ps after the repair in detailed placement | met | top-r9 (as top-p15) |
| top setup and hold after the tree | no violation | setup -34.8 ps at 17 endpoints, hold +4.8 ps, on placement parasitics | open | top-r9 (as top-c17) |
| top setup at global route | no violation | -27.9 ps at 14 endpoints after the setup repair step (the AHB read data, `reenc_block[89]`, three input queue slots), hold -61.7 ps | open | top-r9 (as top-g22) |
| top global route | no overflow | 0, 1.96 m of wire; 0 again in the ECO round's route, 1.94 m | met | top-r9, eco-r6 |
| top detailed route | no violation | 0 in the router's count, 1.82 m, 2 h 18 min at 14 threads; after the ECO round 0 in 1.80 m, 2 h 4 min | met in the router's count; sign-off's routing group: see status | top-r9, eco-r6 |
| top setup and hold, final layout | no violation, SS and FF, every mode | setup -169.3 ps at SS into the response merge (339 endpoints), output setup -99.7 ps at `reenc_block[381]`, hold -41.8 ps (SS) on the memory fill inputs and -28.9 ps (FF) on the crossing-bus inputs | open | top-s16 |
| flat timing across both levels | no violation, slow and fast, every mode | setup -179.1 ps (slow) into the response merge, hold -23.1 ps (slow) on the memory fill inputs and -17.8 ps (fast) inside the top; every driver with a load annotated | open | own-top-s16 |
| skew | 80 ps in a slice, 100 ps through the hierarchy | slice 36.0 ps at SS; hierarchy 99.3 ps at SS, 97.2 ps at FF | met | own-top-s16 |
| clock-pin slew | 100 ps, the constraints' clock-path limit, every mode and corner | slice 76.5 ps; top 88.3 ps at SS (`core_clk`) | met | own-top-s16 |
| March C- on the final netlists | every macro passes | 38 of 38 in 11,539 cycles on the routed top with its slices, started over the TAP and over AHB; 9 of 9 in 2,561 cycles on the slice | met | own-top-s16 |
| SLVT share | at most 28% of cells | slice 13.85%, top 9.45%, whole block 12.36% | met | own-top-s16 |
| hold-buffer area | under 10% of cell area | slice 2.29%, top 8.47% (clock delay cells included), whole block 4.67% | met | own-top-s16 |
| channel between slice columns, margins | at most 12 um | 11.064 um, 4.32 um | met | own-top-s16 |
| slice utilisation | 52% | 52.11% | met | own-top-s16 |
| scan | 32 chains, each within 5% of the longest | 32 chains of 896 to 898 flops; shift simulation passes through all 32 chains of the routed top with its slices and all 8 of the slice; chain order in `doc/scan_chains.txt` from eco-r6 and slice-r6b | met | own-top-s16 |
| top sign-off in all four modes | SIGNOFF PASS | SIGNOFF OPEN: 24 groups pass (IR, LVS, levels, crossings and gate-level simulation among them); open: routing, drc (tool item M4.W.3 and one M8.S.5), slack, clocks, electrical, each in `signoff/pending` | open | top-s16 |

## Using the repository

The test command is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench,coverage` on the slice, takes the slice through synthesis, global placement and
scan stitching with the constraints of all four modes checked on the placed database, holds the
placed slice to the floorplan and scan targets (utilisation, keep-outs, pin sides, macro
orientation, every chain traced from its end to its scan input, routing layers), writes the
slice's early views, synthesises the top against them and runs `signoff run --early` on both
levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through `signoff` at both levels |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`; not part of `make ci`) |
| `make flow-slice` | the slice from RTL to GDS and its timing views (LEF, slow, typical, fast) |
| `make flow-top` | the top from RTL to GDS, after the slice |
| `make signoff` | both levels from a clean checkout (8 threads to global route and the setup repair after it, 14 for the top's detailed route, finish and ECO round, as the run records), `signoff run` on each (slice first, the top on the ECO round's final layout), then every own check below; it fails unless both levels give SIGNOFF PASS and every check passes. Each stage keeps a content stamp of the files it reads and of its thread count (`scripts/flow_stamp.py`), so a stopped run resumes from the first stage whose inputs changed, whatever the checkout's file dates; a build without stamps runs from synthesis |
| `make check-skew`, `check-clock-slew`, `check-flat-timing`, `check-slvt`, `check-hold-buffers`, `check-channels`, `check-utilisation`, `check-scan-shift`, `check-scan-order`, `check-short-edge-gaps`, `check-x-reset`, `check-march` | the project's own checks of what `signoff` does not measure, on the final layouts that the sign-off runs export |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF, mode SDCs, scan chain order) into `build/handoff`, as the integration document lists them |
| `make scan-order` | writes `doc/scan_chains.txt` again from the final databases |
| `make picture` | the layout picture above |
| `make docs` | checks that the documents parse |

The own checks cover skew in a slice and through the hierarchy, clock-pin slew against the
constraints' 100 ps clock-path limit, flat timing across both levels' final netlists and
parasitics in every mode at the slow and fast corners, the SLVT share, the hold-buffer area,
the channels outside the strip, the slice's utilisation, a scan shift through every chain, a
four-state reset simulation in which no control output may be unknown, March C- on every
macro of the final netlists, and the gaps at short metal edges over the whole top GDS
(`scripts/check_short_edge_gaps.py`, where `signoff` reads windows of the die): rules S.1 to
S.5 of M1 to M3 between facing edges and their corner rule S.6, and rules S.1 to S.8 of M8 and
M9 with the Euclidean metric, each as the kit's rule wording gives it, on whole edges. The kit's
tables set the gaps of M4 to M7 regardless of edge length; the layers below M1 that also have
such rules (LISD, LIG) are drawn only inside the kit's cells and are not measured. Each check
was seen to fail once on a bad input (run records); the short-edge check's test on drawn
layouts, good and bad, runs in `make ci`.

Tools the project needs, all on the `chip` machine image: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its
Python module (for the layout picture), and `rumur` for `make model`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`slice/`, `top/`, `sram/` wrappers and March C- engine, `common/` synchronisers and clock mux) |
| `sim/` | behavioural models of the four macro types |
| `model/` | reference model used by the bench, and the Murphi protocol models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow library and the per-block setup, floorplan, power grid, clock and ECO files |
| `scripts/` | the project's own checks, the floorplan check, gate-level benches (`gate/`), the layout picture, the bump feed points, the IR estimate before routing and the fit of the wire resistance and capacitance |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `doc/` | specification, interface, design review, protocol models, integration notes and hand-off views, test (TAP, scan, BIST), IR results, scan chain order |
| `runs/` | run table and run records |
