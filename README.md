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
met at placement; the first clock trees miss their insertion and skew limits,
so detailed routing, the GDS and the full sign-off run are still to come (see
Status).

## Targets and results

Figures name the run that gave them; runs are listed in `runs/index.rst`.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Sending, one peer per node over eight peers | >= 443 rows per 1,000 link cycles | 466 | bench `test=workload`, commit 67fe94b |
| Sending, one peer | >= 443 rows per 1,000 link cycles | 466 | bench `test=single_peer`, commit 67fe94b |
| Sending at `GATHER_ENTRIES` = 32 | recorded | 303 | own Verilator run, `runs/trial-netlist.rst` |
| clk_core, clk_lnk 1.0 GHz, clk_fab 500 MHz, SS | setup slack >= 0 | +0.6 / +154 / +242 ps at placement, ideal clocks; -621 / +80 / -254 ps at global route | place-3, groute-1 |
| Setup and hold at SS, TT, FF with OCV, both modes | slack >= 0 | not run (not routed) | |
| Skew per domain, macro clock pins included | <= 80 ps | 137 / 108 / 84 ps (core, link, fab) after the tree, placement parasitics | cts-1 |
| Insertion delay per domain | <= 350 ps | 573 / 280 / 585 ps mean (core, link, fab) | cts-1 |
| clk_core to clk_fab insertion | within 40 ps | 11 ps | cts-1 |
| Hold buffers | < 10% of standard-cell area | 7.95% (13,999 buffers), hold at FF still -42.9 ps | cts-1 |
| SLVT cells | <= 25% | 0% | place-3 |
| Outline | 1.3 : 1 at 54% starting utilization | 1.301 : 1 at 53.5% (core 279.50 x 213.84 um) | place-3 floorplan |
| Routing | no overflow, signals on M2 to M7 | 0 overflow, M7 7% used | groute-1 |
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
| `make place` | synthesis through detailed placement, with scan chains stitched, into `build/flow/` |
| `make cts groute` | clock trees and repair, then global route |
| `make final` | detailed route, fill, final database, DEF and GDS (written, not yet run) |
| `make fourstate` | the four-state reset check in Icarus |
| `make scan-shift` | the scan-shift simulation of the placed netlist through every chain |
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
| `tests/fourstate/`, `tests/scan/`, `tests/faults/` | the four-state bench, the scan-shift targets and a deliberate fault |
| `constraints/` | `func` and `shift` SDCs |
| `flow/` | synthesis, floorplan, power grid, taps, scan, placement, clock tree and routing stages |
| `scripts/` | own checks (floorplan, four-state, scan shift) |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |

## Status

Closed:

- Specification, interface and review table (`doc/`).
- RTL of every unit at full size. `signoff run --only
  lock,design,bench,coverage,mutants` passes: twelve bench runs, 99.8% of
  lines and 99.6% of branches, 26 of 30 mutants and 19 of 20 in control logic
  caught. Gate simulation of the synthesized netlist passes every run from
  random starts (its final-netlist item fails, as no final database exists).
- The four-state check (`make fourstate`, Icarus): no control output unknown
  after reset, with a deliberate fault that it catches (`make fourstate-fault`).
- Flow through detailed placement with every clock met at placement, 16 scan
  chains stitched by domain, and global routing without overflow.
- Scan-shift simulation (`make scan-shift`, Icarus on the stitched netlist):
  all 16 chains shift with the right length and inversion, and a broken chain
  is caught (`make scan-shift-fault`). It checks shift only, without delays.
- CI (`make ci`): the checks above, the flow through global placement with its
  own checks and the floorplan check (with a bad case it must reject), and
  `signoff --early` on the placed database.

Open:

- Clock trees: insertion and skew miss (cts-1), so hold and setup after the
  tree miss too. Detailed routing, fill, the GDS and the full sign-off run have
  not been run, so DRC, LVS, IR drop, power, equivalence and crossings are not
  measured.
- Own scripts still to write: the skew, insertion, hold-buffer and SLVT
  measurements as standalone checks, each seen to fail on a bad input (the
  figures above come from the flow's clock report). The design has
  one level, so there is no hierarchy to time flat.
- The placed cell count is 29% above the planned 48,000 (`signoff/pending`).
- Five mutants survive: a dropped row's wait for write room in the unpacker,
  one cycle of packet preparation in the packer, two synchronizer reset values
  inside the link FIFOs, and `fab_out_type` while `fab_out_valid` is low. The
  interface leaves each of these free, and the mutants bar is met with no
  spare (26 of 30).
- Three modules repeat the same four-deep wide queue (`hxe_cfg`,
  `hxe_tracker`, `hxe_dedup`); one shared module would serve.
