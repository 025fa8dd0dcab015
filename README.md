# Bentbill-HXE

Bentbill-HXE is the halo exchange engine of a multi-chip GNN training
accelerator: one engine per chip-to-chip link port. On send it walks a
software-loaded send list, drops (node, peer) pairs already served this
epoch, reads each surviving node's 512-bit feature row over the fabric and
packs rows per peer into link packets. On receive it maps each incoming
global node ID to a halo cache row and stores the row, which the aggregation
engine reads 256 bits a cycle at a fixed latency of four cycles. It is one
flat level, `hxe`, in ASAP7 at a 1.0 GHz core clock, with 24 SRAM macros.

![Placed layout, run place-3](runs/place-3.png)

The design is **not signed off**. It is placed at full size with every clock
met at placement; the clock tree, routing and the full sign-off run are still
to come (see Status).

## Targets and results

Figures name the run that gave them; runs are listed in `runs/index.rst`.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Sending, one peer per node over eight peers | >= 443 rows per 1,000 link cycles | 466 | bench `test=workload`, commit 67fe94b |
| Sending, one peer | >= 443 rows per 1,000 link cycles | 466 | bench `test=single_peer`, commit 67fe94b |
| Sending at `GATHER_ENTRIES` = 32 | recorded | 303 | own Verilator run, `runs/trial-netlist.rst` |
| clk_core, clk_lnk 1.0 GHz, clk_fab 500 MHz, SS | setup slack >= 0 | +0.6 / +154 / +242 ps at placement, ideal clocks | place-3 |
| Setup and hold at SS, TT, FF with OCV, both modes | slack >= 0 | not run (not routed) | |
| Skew per domain | <= 80 ps | not built | |
| Insertion delay per domain | <= 350 ps | not built | |
| clk_core to clk_fab insertion | within 40 ps | not built | |
| Hold buffers | < 10% of standard-cell area | not built | |
| SLVT cells | <= 25% | 0% at placement | place-3 |
| Outline | 1.3 : 1 at 54% starting utilization | 1.301 : 1 at 53.5% (core 279.50 x 213.84 um) | place-3 floorplan |
| Static IR drop | <= 3% per rail | not run | |
| Standard cells as placed | about 48,000 | 61,949 | place-3 |
| Macros | 24 | 24 | place-3 |

## Using it

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and `signoff`, the project's
sign-off command, which the project needs and does not contain. The ASAP7
kit and its macros are used where they are installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: case check, bench, coverage and mutants, flow through global placement with its checks, and `signoff --early` |
| `make place` | synthesis through detailed placement, into `build/flow/` |
| `make function` | `signoff run signoff/hxe.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | writes `tests/cases/` from the reference model (`model/`) |
| `make image` | the placed layout as `build/hxe_placed.png` |

`build/` may be a link to a cache folder; every stage reruns when the content
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our own macro models |
| `tb/` | the self-checking top-level bench (twelve runs) |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and the floorplan check's bad case |
| `constraints/` | `func` and `shift` SDCs |
| `flow/` | synthesis, floorplan, power grid, taps, scan, placement and clock tree stages |
| `scripts/` | own checks (floorplan) |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |

## Status

Closed:

- Specification, interface and review table (`doc/`).
- RTL of every unit at full size; the bench passes all twelve runs
  (`signoff run --only lock,design,bench`).
- Flow through detailed placement with every clock met at placement.

Open:

- Clock trees, scan stitching, routing, GDS and the full sign-off run.
- The own scripts for skew, insertion, hold-buffer share and SLVT share, the
  scan-shift simulation and flat timing (the design has one level, so there
  is no hierarchy to time flat).
- The placed cell count is 29% above the planned 48,000.
