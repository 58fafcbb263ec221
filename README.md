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

*The last routed top, of the RTL before the changes listed under RTL freeze: the ECO round's
detailed route of top-r8 (run eco-r5, no violation in the
router's own count; its sign-off run top-s15 fails, see below), each slice drawn from its routed
layout (run slice-r4) and mirrored as placed (R0 south-west, MY south-east, MX north-west, R180
north-east), drawn by `make picture` from that final database
(`build/flow/ctrc_top/results/asap7/ctrc_top/eco/6_final.odb`); wires are not drawn. Cells are
green, flops and latches red and macros blue. The 130 um strip between the slice rows holds the
top's logic, the two park queues at its ends and the two crossing-bus stages, seen as red columns
at one third and two thirds of the width.*

**Status: not signed off, and release 1.0 is not made.** The RTL and the slice's constraints
changed after the last routed top (see RTL freeze): an AHB access that ends with ERROR now has no
effect, a `reenc_done` pulse with no command outstanding is ignored, and the slice's response
valid leaves from its register with 650 ps of the cycle left to the top's response merge. The slice of that RTL, with a
port buffer on every scan input and each SRAM clock pin on a buffer of its own (slice-r6),
signs off: its whole `signoff run` ends SIGNOFF PASS with 29 groups passing (slice-s14).
The top of the current RTL, built against that slice's views, is routed with no violation in the router's count (top-r9), but the ECO round has not run on it and it has no sign-off run. The top's figures below come from the last routed top, built from the RTL and slice before
these changes: top-r8 through the ECO round (eco-r5), whose whole `signoff run` ends SIGNOFF FAIL
with 24 groups passing (top-s15). Everything that still fails is in `signoff/pending`. Open,
with their figures:

| open item | figure (run) |
|---|---|
| top routing | 72 nets on M8, above the top layer M7, from the ECO round's route step, which left the global router's M8 as the detailed router's top layer (eco-r5, top-s15); fixed in the route step (commit 8a5474a), not rerun |
| top of the current RTL | built against slice-r6's views and routed with no violation in the router's count (top-r9, 1.82 m); at global route setup -27.9 ps at 14 endpoints after the setup repair step and hold -61.7 ps, left to the ECO round, which has not run on it; no sign-off run |
| top slack | on the previous RTL: setup -111.7 ps at SS from a slice's response valid into the response merge (153 endpoints), output setup -75.6 ps at `reenc_page[35]`, hold -35.7 ps at SS and -21.8 ps at FF on the memory fill inputs (top-s15). The response-valid path is traced to the slice's budget: the slice gave its response valid 300 ps of the top and drove it through an AND with its reset register, while the response merge behind it spends most of the cycle; the slice now drives it from its register against 650 ps (commit 656b70e), and that path is met at global route (top-g21) |
| top clocks | port skew 59.8 ps against 50 ps at one register, clock-pin slew 86.7 ps at TT against 60 ps on 19 pins (top-s15); the slew is traced to a register file's clock pins on a register leaf, which the tree's slew repair now buffers apart (commit 7e7137c, trial mtest), not yet on a routed top |
| top electrical | 218 pins over the 320 ps slew limit at SS, worst 561.8 ps (top-s15); about 40 lie on input port wires across the south slices, where no buffer can stand on this floorplan |
| top drc | M4.W.3, 2,683 markers, a limit of the `signoff` command (below), and one M8.S.5 marker among the M8 wires (top-s15) |
| flat timing (own check) | setup -120.8 ps at slow into the response merge, hold -33.5 ps at slow on the memory fill inputs and -21.4 ps at fast inside the response merge (own-top-s15); skew through the hierarchy (92.0 ps) and clock-pin slew (95.6 ps) now pass against 100 ps |
| release 1.0 | `make signoff` from a clean checkout started (commit 6263296) and not ended; `signoff run --release` on the top not run |

The clock misses of top-r6 had a traced cause (run record clk-s11): OpenROAD routes the clock
nets that clock registers directly as signals, on M2 and M3, and estimates them so, and the tree's
slow-net repair put one buffer halfway along a net whose loads surround its driver; the clock
ports drove about 150 um of wire from the pins to the strip. The flow now chains every clock port through
repeaters on rows in the centre channel (with `ahb_hclk` and `tap_tck` moved to the channel's
north end), splits slow clock nets by groups of loads, and estimates the leaves as routed (commit
8b309ce, design review R31 to R35). Routed with it (top-r7), the top reads port skew 75.9 ps
and clock-pin slew 97.1 ps at TT in sign-off (top-s12) and 122.5 ps of skew through the
hierarchy (own-top-r7), against 100.6 ps, 271.1 ps and 168.8 ps on top-r6. All three still miss
their limits. The skew misses are traced (run record clk-r7): the clock slew repair's buffers,
added after the balancing and placed at their loads rather than along the wire, make the late
tail, and the balancing aims about 55 ps high at a lockup latch's falling edge; the clock-pin slew
on top-r7 is not traced yet.

The input ports' buffers could stand in the south and north margins' rows beside their pins
(commit 4b3e54b, design review R36 to R42). After the tree that top reads setup -14.6 ps and hold
+0.8 ps with the hold repair ending below its cap (top-c11), against -58.1 ps and -30.2 ps
(top-c10). Its global route has no overflow, but the setup repair step after it stopped on
GRT-0232 congestion (top-g18), so it is not routed. The flow now leaves them out
(`CTRC_MARGIN_BUFFERS = 0`), since with the later tree that placement's global-route repair
ended at -336.1 ps (top-g20s) against -7.2 ps without them (top-g19s).

Hold and the remaining slew are left to the ECO round on extracted parasitics (`flow-top-eco`,
part of `make signoff`). Its edit step extracts the routed top itself. The kit's detailed router
routes every net again in any call (eco-r1, eco-r2, drt-t1), so the round's route step is a whole
route of the edited top. Its first run to the end (eco-r4, on top-r7: 2 h 59 min at 14 threads,
no violation in the router's own count) read worse than top-r7 in sign-off's slack and electrical
groups: setup -656.2 ps on the memory fill inputs and 444 slew pins, led by the round's own hold
buffers, whose new nets the edit step had timed without wire (top-s13q). The edit step now
removes every signal wire first and times the nets it changes on the placement estimate, the
rest on the extraction, and the route step routes the edited top globally again before the
detailed route: on top-r7 the edit ends at setup -32.4 ps and hold -11.9 ps with its new nets
timed with wire (eco-t4; eco-t2 read +0.07 ps and -21.4 ps with none), and the global route of
that edit has no overflow (eco-g1). Through this round top-r8 routed with no violation in the
router's count (eco-r5) and reads hold -35.7 ps against -55.1 ps before it, but setup -111.7 ps
against -43.2 ps, with 72 nets on M8 whose cause is fixed since (top-s15).

The traced tree causes are fixed in the tree flow, judged after the tree on top-r7's placement:
setup -8.91 ps and hold +4.05 ps after the stage, against -58.10 ps and -30.23 ps, with the
registers at 687.3 to 718.2 ps at SS on the estimate against 699.6 to 801.8 ps and no leaf left
out of the balancing (top-c14; top-c12 left one register on a mixed leaf). Its global route has
no overflow, and the setup repair step after it ends at -7.2 ps (13.3 ps in all), against
-63.3 ps on the top of top-r7 (top-g19s, top-g17s). Routed at 14 threads it has no violation in the router's count
(top-r8), and sign-off's slack, electrical and clocks groups on it (top-s14q) pass port skew for
the first time, with clock-pin slew 105.3 ps at TT on 31 pins, setup -43.2 ps, output setup
-44.2 ps, hold -55.1 ps at SS and 190 slew pins still open; the ECO round's edit step on it
reads setup +1.42 ps and hold -8.25 ps (eco-t6), and its route and sign-off are eco-r5 and
top-s15 above. On the placement with the input port buffers
in the margins, the same tree flow balances the registers within 38 ps but about 125 ps later,
at 810.2 to 848.1 ps, with setup -18.07 ps and hold +3.59 ps after the stage (top-c15); 86 ps
of that lies between the clock port's chain and the tree's root buffer, where the slew repair
put two group buffers and two wire buffers, and why the root net is longer there is not traced. Its
global route has no overflow but reads setup -238.2 ps on the estimate, and the setup repair
step's -24.6 ps became -336.1 ps when 107 of its cells, placed along wires that cross the slices
where no row stands, were moved back into the strip (top-g20, top-g20s); it is not routed.

On the top through the ECO round the own checks pass skew through the hierarchy, clock-pin slew,
the scan shift through all 32 chains, chain order, SLVT share, hold cells, channels and
utilisation, and flat timing fails (own-top-s15); the reset check and March C- on all 38 macros
over the TAP and over AHB last ran on top-r7, where they pass (own-top-r7).

One DRC item is a limit of the `signoff` command, not of the layout: the top reads 2,891 markers
of M4.W.3 (run top-s12, version 1.6d of the command) on the M4 pads of the slice grid's vias over
the SRAMs' M4 supply stripes, because the SRAMs inside the slice GDS have no layout and the
command draws black-box pins only at the level it checks. The slice's own sign-off on the same
GDS, which draws them, has no such marker (runs slice-s9, slice-s10 and slice-release-s11) and
stands in; the item stays open in `signoff/pending` with a reason that starts with `tool:`.

## Release 1.0

Release 1.0 is not made. What it needs and where each part stands:

| step | state |
|---|---|
| `make signoff` from a clean checkout (both levels to GDS, both sign-off runs, every own check) | started at commit 6263296 in a clean clone with an empty build folder: the slice to GDS and the top through its tree within about 80 minutes, then the top's global route; it had not ended when the session ended, and its stages' content stamps let it resume from the first stage whose inputs changed; the top's detailed route and the ECO round's route take about 2.5 hours each at 14 threads (top-r8, eco-r5) |
| `signoff run --release` on the slice | SIGNOFF PASS on slice-r4 (slice-release-s11), not after a clean-checkout build |
| `signoff run --release` on the top | not run: the top's whole run does not pass (top-s12) |
| hand-off views (`make handoff`) | built from top-r6 and slice-r4, status 0 (handoff-s11); views of a top that is not signed off |
| shift simulation and March C- on the final netlists | pass on top-r7 with its slices (own-top-r7), and on top-r6 (own-top-r6) |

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
with their records in the Muggy-CTRC run records (both in `runs/`). The routed figures of top-r3,
top-s7, top-s7b, own-top-s7 and own-top-s8 are of the first floorplan, built from the
configuration of commit fb98ad2 with the slice of slice-r3. Those of top-r4, top-s9 and
own-top-r4 are of the current floorplan with the rails in bump columns and the outbound grant in
the same cycle (configuration of commit d456b5d). Those of top-p9 to top-r5, top-s10 and
own-top-r5 are of the held outbound grant and the alternating bumps, built from the
configuration of commit 92a23c7. top-p11 and top-c9 come from the stitch of commit ffcffe2;
top-g16 to top-r6, top-s11 and own-top-r6 from the configuration of commit f38659f (the slew
limit on every pin and the setup repair step after global route); top-p12 to top-r7, top-s12
and own-top-r7 from the clock ports' chains of commit 8b309ce; top-p13 to top-g18 from the input
port buffers in the margins of commit 4b3e54b; top-c14, top-c15 and top-g19 from the tree flow
of commit d795cc3 on the placements of top-p12 and top-p13; slice-r5, slice-s12 and top-p14 to
top-g21 from the mended RTL of commit 3cee53e; slice-r6, slice-s13 and slice-s14 from commit 528f395; the rest from this commit's configuration.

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
| slice setup and hold, final layout | no violation, SS and FF, every mode | setup +33.9 ps (SS), hold +2.4 ps, with `rsp_valid` and `rsp_port` at 650 ps (slice-s12 read -7.9 ps of hold at a scan input with no port buffer) | met | slice-s13 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups pass, on slice-r6 | met | slice-s14 |
| slice IR drop | 0.4% | 0.215% VDD, 0.206% VSS (SRAM power an estimate) | met | slice-s13 |
| top IR drop | 2.0% | 1.69% VDD, 1.85% VSS with the bumps alternating along rows and columns (2.37% and 2.52% with the rails in columns, 5.97% and 8.71% on the first grid; SRAM power an estimate) | met | top-s12, top-s11, top-s10, top-s9, top-s7 |
| top setup after placement, SS | no worse than -50 ps | +0.14 ps in func with the input port buffers in the margins, where the floorplan check fails on one cell in a channel row (+0.08 ps with the clock ports' pins at the channel's ends) | met | top-p13, top-p12 |
| top setup and hold after the tree | no violation | setup -8.91 ps, hold +4.05 ps on placement parasitics, registers within 30.9 ps at SS (-18.07 ps and +3.59 ps with the input port buffers in the margins; -58.1 ps and -30.2 ps with the tree of top-r7) | open | top-c14, top-c15, top-c10 |
| top setup at global route | no violation | every functional path met after the setup repair step, one at-speed scan path into a slice at -46.2 ps in the flow's own mode, hold -49.2 ps (current RTL); -7.2 ps and -45.9 ps on the previous RTL (top-g19s) | open | top-g21, top-g19s |
| top global route | no overflow | 0, 1.92 m of wire | met | top-g21 |
| top detailed route | no violation | one short on M6 (`req1_data[10]`) at the router's bound of 64 iterations, 4 hours 1 minute at 12 threads, 1.79 m; sign-off's routing check fails on it and LVS passes (0 on top-r6, 1.85 m) | open | top-r7, top-s12, top-r6 |
| top setup and hold, final layout | no violation, SS and FF, every mode | setup -38.7 ps at SS into the response merge (77 endpoints), output setup -82.0 ps at `mem_req_data[40]`, hold -75.5 ps (SS) and -50.3 ps (FF) on the memory fill inputs, removal -26.4 ps; no repair after the detailed route (-69.7 ps, -80.5 ps and -76.7 ps on top-r6) | open | top-s12, top-s11 |
| flat timing across both levels | no violation, slow and fast, every mode | setup -89.5 ps (slow, `mem_req_data[40]`) and -72.6 ps into slice 2's minor SRAM, hold -79.0 ps (slow, memory fill inputs); every driver with a load annotated (-86.8 ps and -75.0 ps on top-r6) | open | own-top-r7, own-top-r6 |
| skew | 80 ps in a slice, 100 ps through the hierarchy | slice 47.9 ps at SS; hierarchy 122.5 ps at SS, 103.0 ps at FF in shift and capture on top-r7 (168.8 ps on top-r6) | open | own-top-r7, own-top-r6 |
| clock-pin slew | 100 ps, the constraints' clock-path limit, every mode and corner | slice 70.3 ps; top 115.1 ps at SS on 12 core clock pins, the `ahb_hclk` and `tap_tck` trees 74.8 ps and 55.6 ps (277.2 ps on top-r6) | open | own-top-r7, own-top-r6 |
| March C- on the final netlists | every macro passes | 38 of 38 in 11,539 cycles on the routed top with its slices, started over the TAP and over AHB | met | own-top-r7, own-top-r6 |
| SLVT share | at most 28% of cells | slice 16.11%, top 8.88%, whole block 13.67% | met | own-top-r7 |
| hold-buffer area | under 10% of cell area | slice 2.68%, top 8.45% (clock delay cells included), whole block 4.84% | met | own-top-r7 |
| channel between slice columns, margins | at most 12 um | 11.064 um, 4.32 um | met | own-top-r7 |
| slice utilisation | 52% | 52.28% | met | own-top-r7 |
| scan | 32 chains, each within 5% of the longest | 32 chains of 896 to 897 flops; shift simulation passes through all 32 chains of the routed top with its slices; chain order in `doc/scan_chains.txt` from the ECO round's routed top on top-r7's placement (eco-r4) | met | own-top-r7, own-top-r6 |
| top sign-off in all four modes | SIGNOFF PASS | SIGNOFF FAIL: 24 groups pass; IR, LVS, levels and crossings pass; routing fails on one M6 short, now in `signoff/pending`; open: drc (tool item M4.W.3 only), slack, clocks, electrical, each in `signoff/pending` | open | top-s12 |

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
| `make check-skew`, `check-clock-slew`, `check-flat-timing`, `check-slvt`, `check-hold-buffers`, `check-channels`, `check-utilisation`, `check-scan-shift`, `check-scan-order`, `check-x-reset`, `check-march` | the project's own checks of what `signoff` does not measure, on the final layouts that the sign-off runs export |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF, mode SDCs, scan chain order) into `build/handoff`, as the integration document lists them |
| `make scan-order` | writes `doc/scan_chains.txt` again from the final databases |
| `make picture` | the layout picture above |
| `make docs` | checks that the documents parse |

The own checks cover skew in a slice and through the hierarchy, clock-pin slew against the
constraints' 100 ps clock-path limit, flat timing across both levels' final netlists and
parasitics in every mode at the slow and fast corners, the SLVT share, the hold-buffer area,
the channels outside the strip, the slice's utilisation, a scan shift through every chain, a
four-state reset simulation in which no control output may be unknown, and March C- on every
macro of the final netlists. Each was seen to fail once on a bad input (run records).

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
