# Muggy-CTRC

Muggy-CTRC is the counter cache of a server memory-encryption controller. For every DRAM line that
the controller reads or writes, it returns the line's encryption counter: a 64-bit page major and a
7-bit line minor, incremented on every write. Two request ports (one per DDR5 channel) are steered
by a page hash to four copies of one hardened slice (`ctrc_slice`), each a 256-block, 4-way cache
with a miss-status table, inside a top level (`ctrc_top`) that holds the response merge, the
memory path, the re-encryption sequencer and park queues, the neighbour's crossing bus, an
AHB-Lite slave, memory BIST control and an IEEE 1149.1 TAP. It is built in ASAP7 at 1.0 GHz with
38 SRAM macros, full scan on 32 chains and March C- BIST on every macro.

**Status: not signed off.** The RTL passes all eleven testbench runs at both levels. The slice
goes from RTL to GDS on its frozen outline with stitched scan, a clock tree and routing, with its
pins in the order of the top's data flow (design review R24), and its whole `signoff run` ends
SIGNOFF PASS (run slice-s9). The top of the current floorplan (130 um strip, request and response
ports at the middle of the south edge) routes with no violation (run top-r4), and its whole
`signoff run` ends SIGNOFF FAIL with 22 groups passing (run top-s9): routing and LVS pass, DRC
fails only the tool item M4.W.3 below, and slack (setup -188.1 ps, hold -40.0 ps at SS), clocks
(port skew 53.1 ps against 50 ps, clock-pin slew 96.3 ps at TT against 60 ps), electrical (439
slew pins) and IR (2.37% and 2.52% against 2.0%) stay open. The two failures were pending rows for
routing and LVS that nothing failed under any more, and they are gone. On the same layouts the
own checks pass the scan shift through all 32 chains, the reset check, March C- on all 38 macros
over the TAP and over AHB, SLVT share, hold cells, channels and utilisation, and fail skew through
the hierarchy (112.7 ps), flat timing (setup -234.5 ps) and clock-pin slew at the three clock
ports' own wires (own-top-r4). Each miss stands in `signoff/pending` with its figure and cause.

After that run the RTL and the grid changed, each with a review in the design review table. The
outbound grant is registered and a request's grant is held until the memory request register is
empty, so that no slice output, round-robin signal or port reaches a 512-bit select or load
enable (R25 to R29); this removes the paths behind 709 of the 907 endpoints that failed at
global route. The bumps now alternate VDD and VSS along rows and columns, with 2.0 um M9 straps
of both rails over the whole die, which is estimated at 1.68% and 1.85% IR drop (run ir-p9,
estimate, R30). The repair after global route now uses wires calibrated to sign-off's extraction
and keeps a fifth of each slew and capacitance limit spare. A top built with these changes is
placed with setup +0.6 ps (top-p9), its tree has setup -8.9 ps and hold +4.7 ps (top-c7), and it
reaches global route with no overflow (top-g13). There its estimate reads setup -192.2 ps and hold
-101.3 ps after 1,763 repair buffers, and placement estimates on the same database -83.3 ps over
185 endpoints, led by request inputs into the steering, `mem_req_ready` into the request register
and the memory request and re-encryption output ports. It has not been routed; the detailed route
takes about three hours and is the next step, followed by the routed ECO round. On top-r4 that
round, with its cell moves now limited to new and resized cells, repaired setup from -188.1 ps to
-32.2 ps on extracted parasitics with 3 hold buffers, but its detailed route still began with a
full pass over the die (17,068 violations after the first iteration, 2,101 after the second)
and had not ended at landing (top-e2).

One DRC item is a limit of the `signoff` command, not of the layout: the top reads 2,819 markers
of M4.W.3 (run top-s9, version 1.6d of the command) on the M4 pads of the slice grid's vias over the SRAMs' M4 supply stripes, because the
SRAMs inside the slice GDS have no layout and the command draws black-box pins only at the level
it checks. The slice's own sign-off on the same GDS, which draws them, has no such marker (runs
slice-s7 and slice-s9) and stands in; the item stays open in `signoff/pending` with a reason
that starts with `tool:`.

![Top with its slices](doc/images/ctrc_top.png)

*The top of the current floorplan after its detailed route (run top-r4, no violation), each slice
drawn from its routed layout with the new pin order (run slice-r4) and mirrored as placed (R0
south-west, MY south-east, MX north-west, R180 north-east), drawn by `make picture` from the top's
final database; wires are not drawn. Cells are green, flops and latches red and macros blue. The
130 um strip between the slice rows holds the top's logic, the two park queues at its ends and
the two crossing-bus stages, seen as red columns at one third and two thirds of the width.*

## RTL freeze

The RTL was frozen at commit 43142f7. After it, an RTL change needs a reason from a report, a
review finding or a failing test. One change has followed, with the routed top's timing report as
its reason: the registered and held outbound grant of commit f8dfa38 (design review R25 to R29),
which changes the top alone. The outline that 52% utilisation gives on the areas measured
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
top-s7, top-s7b, own-top-s7 and own-top-s8 are of the earlier floorplan, built from the
configuration of commit fb98ad2 with the slice of slice-r3. Those of top-p8 to top-r4, top-s8,
top-s9, own-top-s9 and own-top-r4 are of the current floorplan with the rails in bump columns and
the outbound grant in the same cycle, built from the configuration of commit d456b5d. The slice's
and the rest are of this commit's configuration.

| target | limit | measured | state | run |
|---|---|---|---|---|
| throughput, write-heavy hit stream | at least 2.0 requests per cycle | 2.000 | met on RTL and netlists | `test=workload` in bench-7, gate-1 |
| throughput, randomly hashed hits | 2.0 (review table) | 1.998 (2.000 before the port registers) | open, 0.1% short | `test=random,seed=1` in bench-7 |
| hit latency without contention | at most 8 cycles | 8 | met | `test=latency` in bench-7 |
| whole March C- run | under 20,000 cycles | 11,539 | met on RTL and netlists | `test=bist` in bench-7, gate-1 |
| coverage | 90% of lines and branches | top 99.76% and 97.55%, slice 100% and 99.4% | met | top-func-s9, cov-1 |
| mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 (one more proved equivalent), 19 of 20; slice 93.3%, 80.0% | met; the three survivors change no output (run records mut-3, top-func-s9) | top-func-s9, slice-full |
| slice cells | planned 44,000, twice the estimate of 22,000 (size check: 66,000) | 29,027 after synthesis | met | slice-s9 |
| top's own cells | planned 80,000, twice the corrected estimate of 40,000 | 41,181 cells after synthesis with the registered outbound grant (42,207 before) | met | top-p9, top-p8 |
| slice setup and hold, final layout | no violation, SS and FF, every mode | setup +26.7 ps (SS), hold +4.5 ps (FF) | met | slice-s9 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, with the pins in the order of design review R24 | met | slice-s9 |
| slice IR drop | 0.4% | 0.215% VDD, 0.18% VSS (SRAM power an estimate) | met | slice-s9 |
| top IR drop | 2.0% | 2.37% VDD, 2.52% VSS with the rails in columns (5.97% and 8.71% on the first grid); 1.68% and 1.85% estimated with the rails alternating along rows and columns (SRAM power an estimate) | open | top-s9, top-s7, ir-p9 |
| top setup after placement, SS | no worse than -50 ps | +0.6 ps in func with the registered outbound grant (+0.2 ps before) | met | top-p9, top-p8 |
| top setup and hold after the tree | no violation | setup -8.9 ps, hold +4.7 ps (placement parasitics); -20.05 ps and +1.28 ps before | open | top-c7, top-c6 |
| top setup at global route | no violation | -123.5 ps (907 endpoints, 709 behind the outbound grant), hold -31.7 ps, after slew repair only; -169.3 ps on the earlier floorplan | open | top-g12, top-g11 |
| top global route | no overflow | 0, 1.79 m of wire | met | top-g12 |
| top detailed route | no violation | 0 after 14 iterations in 2 hours 59 minutes at 12 threads; sign-off's routing and LVS checks pass on it | met | top-r4, top-s9 |
| top setup and hold, final layout | no violation, SS and FF, every mode | setup -188.1 ps (SS, 1,387 endpoints, behind the outbound grant), hold -40.0 ps (SS), -24.9 ps (FF); no repair after the detailed route (-216.3, -60.2 and -39.3 ps on the earlier floorplan) | open | top-s9, top-s7 |
| flat timing across both levels | no violation, slow and fast, every mode | setup -234.5 ps (slow), hold -48.8 ps (slow), -24.2 ps (fast); every driver with a load annotated (-330.6 ps on top-r3) | open | own-top-r4, own-top-s7 |
| skew | 80 ps in a slice, 100 ps through the hierarchy | slice 47.9 ps at SS; hierarchy 112.7 ps at SS, 86.0 ps at FF on top-r4 (140.3 ps on top-r3, with park queue 0's clock pins early) | open | own-top-r4 |
| clock-pin slew | 100 ps, the constraints' clock-path limit, every mode and corner | slice 57.9 ps; top tree within the limit but for at most 5 of 17,835 core clock pins; the clock ports' own wires reach 140.8 ps (core_clk), 205.8 ps (ahb_hclk) and 111.7 ps (tap_tck) at their first buffer (192.9 ps on 46 pins on top-r3) | open | own-top-r4, own-top-s7 |
| March C- on the final netlists | every macro passes | 38 of 38 in 11,539 cycles on the routed top with its slices, started over the TAP and over AHB | met | own-top-r4 |
| SLVT share | at most 28% of cells | slice 16.11%, top 9.23%, whole block 13.81% | met | own-top-r4 |
| hold-buffer area | under 10% of cell area | slice 2.68%, top 8.53% (clock delay cells included), whole block 4.80% | met | own-top-r4 |
| channel between slice columns, margins | at most 12 um | 11.064 um, 4.32 um | met | own-top-r4 |
| slice utilisation | 52% | 52.28% | met | own-top-r4 |
| scan | 32 chains, each within 5% of the longest | 32 chains of 894 to 896 flops; shift simulation passes through all 32 chains of the routed top with its slices; chain order in `doc/scan_chains.txt` from top-r4 | met | top-p8, own-top-r4 |
| top sign-off in all four modes | SIGNOFF PASS | SIGNOFF FAIL: 22 groups pass; routing and LVS pass (their stale pending rows failed and are gone); open: drc (tool item M4.W.3 only), slack, clocks, electrical, ir, each in `signoff/pending` | open | top-s9 |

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
| `make signoff` | both levels from a clean checkout (8 threads to global route, 12 for the detailed route and finish, as the run records), `signoff run` on each (slice first), then every own check below; it fails unless both levels give SIGNOFF PASS and every check passes |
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
