# Muggy-CTRC

Muggy-CTRC is the counter cache of a server memory-encryption controller. For every DRAM line that
the controller reads or writes, it returns the line's encryption counter: a 64-bit page major and a
7-bit line minor, incremented on every write. Two request ports (one per DDR5 channel) are steered
by a page hash to four copies of one hardened slice (`ctrc_slice`), each a 256-block, 4-way cache
with a miss-status table, inside a top level (`ctrc_top`) that holds the response merge, the
memory path, the re-encryption sequencer and park queues, the neighbour's crossing bus, an
AHB-Lite slave, memory BIST control and an IEEE 1149.1 TAP. It is built in ASAP7 at 1.0 GHz with
38 SRAM macros, full scan on 32 chains and March C- BIST on every macro.

**Status: not signed off.** The RTL passes all eleven testbench runs at both levels. The slice is
placed on its designed floorplan and meets its placement timing. The top is placed on its floorplan
(slices R0, MY, MX and R180 around a 110 um strip) but misses its placement timing by 343 ps on the
south-edge inputs and the slice's reset gates, a trial global route overflows over the south
slices, and it is over its cell limit. Clock trees, routing, GDS and the full sign-off run have
not been made yet, so every later check is open. Each miss stands in `signoff/pending` with its
figure.

![Placed slice](doc/images/slice_placed.png)

*The placed slice (run slice-p3), drawn by `make picture`: cells in green and flops in red in the
logic band along the north pin edge, the four minor macros in two facing pairs with logic columns
between them, and the major and tag macros at the east side, all in blue.*

## Targets and results

Figures come from the runs named in the last column, which are listed in the Muggy-CTRC runs table
with their records in the Muggy-CTRC run records (both in `runs/`). They were made on the commit
that last changed this table.

| target | limit | measured | state | run |
|---|---|---|---|---|
| throughput, write-heavy hit stream | at least 2.0 requests per cycle | 2.000 | met on RTL | `test=workload` in bench-5 |
| throughput, randomly hashed hits | 2.0 (review table) | 2.000 | met on RTL | `test=random,seed=1` in bench-5 |
| hit latency without contention | at most 8 cycles | 7 | met on RTL | `test=latency` in bench-5 |
| whole March C- run | under 20,000 cycles | 11,539 | met on RTL | `test=bist` in bench-5 |
| mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | met | mut-3 |
| slice cells | about 22,000 (size check: 66,000) | 29,163 after synthesis, `MSHR_ENTRIES` 8 | over the estimate, within the check | slice-p3 |
| top's own cells | about 15,000 (size check: 45,000) | 51,754 after synthesis, 66,938 placed | open | top-p3 |
| slice setup WNS after placement, SS | no worse than -50 ps | +16.7 ps in func, capture and bist | met at placement | slice-p3 |
| top setup WNS after placement, SS | no worse than -50 ps | -342.8 ps in func, capture and bist without setup repair (repair stalls at -215 ps) | open | top-p3, top-p2 |
| top global route | no overflow | 389,451 overflow over the south slices (trial, stub slice) | open | top-g1 |
| SLVT share | at most 28% of cells | slice 15.8%, top 11.3% | met at placement | slice-p3, top-p3 |
| channel between slice columns, margins | at most 12 um | 11.16 um, 4.32 um | met at placement | top-p3 |
| slice utilisation | 52% | 49.7% at placement | open until the final layout | slice-p3 |
| early sign-off (`--early`) | PARTIAL at both levels | PARTIAL at both levels | met | ci-1 |
| skew, hold buffers, IR drop | the specification's | not measured | open | no clock tree or routing yet |
| sign-off in all four modes | SIGNOFF PASS at both levels | not run | open | |

## Using the repository

The test command is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top and `--only lock,design,bench`
on the slice, takes the slice through synthesis and global placement with the constraints of all
four modes checked on the placed database, runs `signoff run --early` on both levels, and holds
the placed slice to the floorplan and scan targets. Other targets:

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through `signoff` at both levels |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`; not part of `make ci`) |
| `make flow-place` | both levels through placement, slice first, with reports for every mode |
| `make docs` | checks that the documents parse |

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
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table and run records |
