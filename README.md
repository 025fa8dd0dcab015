# Bentbill-HXE

Bentbill-HXE is the halo exchange engine of a multi-chip GNN training
accelerator: one engine per chip-to-chip link port. On send it walks a
software-loaded send list, drops (node, peer) pairs already served this
epoch, reads each surviving node's 512-bit feature row over the fabric and
packs rows per peer into link packets. On receive it maps each incoming
global node ID to a halo cache row and stores the row, which the aggregation
engine reads 256 bits a cycle at a fixed latency of four cycles. It is one
flat level, `hxe`, in ASAP7 at a 1.0 GHz core clock, with 24 SRAM macros.

![Floorplan of hxe from the placed database of run full-5, with each macro named by its memory, standard cells coloured by unit and the pin edges outside the die](runs/full-5-units.png)

The picture shows the placed database of run full-5 (`make image-units`).
Link traffic enters and leaves at the west edge through the FIFO macros, and
the fabric and aggregation ports are on the east edge beside the halo cache.
A cell is coloured by the unit in its instance name, or by the unit that names
its clock or output net. Cells that synthesis left unnamed take the unit of
their nearest named neighbours in the netlist.

The design is **not signed off**. Run full-6 is the first layout of the RTL
changed after the freeze, with an SLVT tree whose nets are routed first and
spaced, one set of parasitics at global route, and the new ECO stage. On its
ECO database sign-off passes DRC, LVS, IR drop, power, the function checks
and every clock-tree target (clk_core 78.9 ps skew, 305.3 ps latest, clk_fab
within 0.1 ps), and the committed views match the rebuilt ones. It fails
setup at SS by 63.2 ps at the halo cache's slot clock-gate enables, whose
fix is in the RTL, and leaves hold misses of 1.1 and 3.9 ps at FF and 41
slew pins. See Status, `runs/full-6.rst` and `runs/eco-1.rst`. The RTL is
frozen at commit e54a155, with three timing changes since (see below).

## Targets and results

Figures name the run that gave them; runs are listed in `runs/index.rst`.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Sending, one peer per node over eight peers | >= 443 rows per 1,000 link cycles | 466 | bench `test=workload` (sign-off bench, full-2) |
| Sending, one peer | >= 443 rows per 1,000 link cycles | 466 | bench `test=single_peer` (full-2) |
| Sending at `GATHER_ENTRIES` = 32 | recorded | 303 | own Verilator run, `runs/trial-netlist.rst` |
| clk_core, clk_lnk 1.0 GHz, clk_fab 500 MHz, SS | setup slack >= 0 | -63.2 ps at SS in `func` (58 endpoints), all at the halo cache's slot clock-gate enables; clk_fab and clk_lnk pass; full-4: -245.8 ps | full-6 sign-off (ECO database) |
| Setup and hold at SS, TT, FF with OCV, both modes | slack >= 0 | setup fails at SS in `func` only; hold passes at SS and TT in both modes, -1.1 ps at FF in `func` (1 endpoint) and -3.9 ps at FF in `shift` (3 endpoints, `rst_fab_n`); before the ECO -9.1 ps at FF (32 and 34 endpoints) | full-6 sign-off (ECO and final databases) |
| Skew per domain, macro clock pins included | <= 80 ps | 78.9 / 68.3 / 37.5 ps (core, fab, link), routed and extracted; 62.8 / 55.0 / 36.1 ps with the clock nets routed and no signals yet; full-4: 82.1 / 49.7 / 50.6 | full-6 `make check-clock-tree` (ECO database); full-6 clock-routing stage |
| Insertion delay per domain | <= 350 ps | latest 305.3 / 284.7 / 162.2 ps, mean 267.9 / 268.0 / 154.7 ps (core, fab, link), routed and extracted; full-4: 385.9 / 371.4 / 198.4 latest | full-6 `make check-clock-tree` (ECO database) |
| clk_core to clk_fab insertion | within 40 ps | 0.1 ps | full-6 `make check-clock-tree` (ECO database) |
| Macro clock pins early | about 30 to 35 ps at SS | 20.9 (core) and 27.5 (link) ps ahead of the flops on average, routed and extracted (the tree report's offset) | full-6 final |
| Hold buffers | < 10% of standard-cell area | 3.3% (5,473 buffers, 399.0 of 12,065.8 um2) | full-6 `make check-clock-tree` (ECO database) |
| SLVT cells | <= 25% | 2.8% (1,921 of 68,835, the clock tree's buffers and gates) | full-6 `make check-clock-tree` (ECO database) |
| Outline | 1.3 : 1 at 54% starting utilization | 1.301 : 1 at 53.5%, core 279.50 x 213.84 um, die 283.82 x 218.16 um, from 8,708.0 um2 of synthesized cells and 23,243.1 um2 of macros | full-1 floorplan (full-2 the same) |
| Routing | no overflow, signals on M2 to M7 | 0 overflow at global route; detailed route 0 violations on the final database (1 h 55 min), 1,141 of the router's own violations after the ECO, all against the clock nets' spacing rule; sign-off DRC and LVS pass on both | full-6 |
| Static IR drop | <= 3% per rail | 1.46% VDD (10.2 mV), 1.17% VSS | full-6 sign-off (ECO database) |
| Power | recorded | 135.76 mW in the sign-off workload | full-6 sign-off (ECO database) |
| Standard cells as placed | about 48,000 in the plan, corrected to 52,171 standard cells as synthesized at `GATHER_ENTRIES` = 56, by unit in the specification (section Cell count by unit) | 60,401 at placement without taps; 68,835 on the ECO database after the trees, repair and ECO | full-6 place (cell types counted on its database); full-6 `make check-clock-tree` |
| Macros | 24 | 24 | full-2 |

## Using it

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and `signoff`, the project's
sign-off command, which the project needs and does not contain. The ASAP7
kit and its macros are used where they are installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: case check, bench, coverage and mutants, the clock-tree check on its bad input, flow through global placement with its checks, and `signoff --early` |
| `make signoff` | from an empty build folder to the ECO stage's GDS, then the scan-shift simulation, the clock-tree check, the hand-off views and their check on the ECO database, and `signoff run signoff/hxe.toml` in full (both modes, every corner, all checks) into `build/signoff-runs/full`; started early in a session, outside CI |
| `make place` | synthesis through detailed placement, with scan chains stitched, into `build/flow/` |
| `make cts clockroute groute` | own clock trees and repair; the clock nets routed globally and in detail alone, their extracted parasitics kept as SPEF; then global route of the signals around those wires, and repair |
| `make final` | detailed route, fill, final database, DEF, netlist and GDS (KLayout; the fakeram views have no GDS and stay black boxes) |
| `make eco` | sign-off's parasitics of the final database (`signoff run -D layout=final --only parasitics`), then slew and hold repair on it with the unchanged cells locked, the changed nets routed again, fill, ECO database, DEF, netlist and GDS in `build/flow/eco/` |
| `make views` | the hand-off views from the ECO database (the final one with `VIEWS_DB=`) into `build/views/`: GDS, LEF abstract, Liberty at SS and FF for `func` and `shift`, netlists, SPEF, each mode's SDC, pin order and chain list (`flow/views.mk`; `VIEWS_DB=` picks the database); `make update-views` copies the LEF, Liberty and pin order into `views/` and `doc/`, where sign-off compares them with the rebuilt ones |
| `make check-views` | reads the `func` views back in OpenSTA at SS and FF and times a few port arcs against the block's own netlist and parasitics (`scripts/check_views.tcl`); `make check-views-bad` shows it failing on a view of the wrong corner |
| `make check-clock-tree` | measures skew, insertion, the core-fab match, the hold-buffer share and the SLVT share on the ECO database (`scripts/clock_figures.tcl`) and holds them to the specification (`scripts/check_clock_tree.py`) |
| `make check-clock-tree-bad` | shows that check failing on a hand-written bad input (`tests/clock/bad_figures.txt`) |
| `make fourstate` | the four-state reset check in Icarus |
| `make scan-shift` | the scan-shift simulation through every chain (`SCAN_DATABASE=` picks the database) |
| `make function` | `signoff run signoff/hxe.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | writes `tests/cases/` from the reference model (`model/`) |
| `make image`, `make image-final`, `make image-routed` | the placed or final cells as a PNG in `build/`, or the routed layers drawn from the GDS (`flow/routed_image.py`, KLayout's Python) |
| `make image-units` | the floorplan picture of this README in `build/hxe_units.png`: macros by memory, cells by unit, pin edges (`UNITS_DB=` picks the database, the placed one by default) |

`build/` may be a link to a cache folder; every stage reruns when the content
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our own macro models |
| `tb/` | the self-checking top-level bench (twelve runs) |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and the floorplan check's bad case |
| `tests/fourstate/`, `tests/scan/`, `tests/faults/`, `tests/clock/` | the four-state bench, the scan-shift targets, a deliberate fault, the clock-tree check's bad input |
| `constraints/` | `func` and `shift` SDCs |
| `flow/` | synthesis, floorplan, power grid, taps, scan, placement, own clock trees (`clone_gates.tcl`, `clock_tree.tcl`), routing and finishing stages |
| `scripts/` | own checks (floorplan, four-state, scan shift, clock tree and cell shares) |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes with the pin order |
| `views/` | the committed LEF abstract and Liberty views (generated by `make views`) |
| `runs/` | run table and records |

## RTL freeze

The RTL is frozen at commit e54a155 ("Reset lnk_tx_sop with its FIFO's output
stage"), as the specification records (section RTL freeze). Every later RTL
change needs a reason from a report, a review or a failing test, and is
listed there with it. Three changes have been made since run full-4, each for
one of its setup paths into the halo cache's clock-gate enables or the
configuration table writer. The halo cache's write room and the unpacker's
queue heads are now registers, and the table writer's selects are decoded a
cycle ahead. Behaviour at the ports and both fixed latencies are unchanged.
The synthesized netlist has 52,195 cells (52,926 before) and gives the same
outline. Run full-6 is the first layout of the changed RTL. CI runs the
bench, coverage and mutants (`make function`) on every submission.

## Timing at one level

The design is one flat level, `hxe`, so there is no hierarchy to time flat:
the sign-off run times the whole layout in each mode and corner.

## Status

Closed:

- Specification, interface and review table (`doc/`), integration notes
  (`doc/integration.rst`) with the pin order (`doc/pin_order.rst`).
- RTL of every unit at full size, frozen, with three timing changes since
  (RTL freeze, below). Bench (17 items), coverage (99.8% of lines, 99.6% of
  branches) and mutants (28 of 30, 20 of 20 in control logic) pass on the
  present RTL (`make function`); four deliberate bench faults are caught
  (`faults`).
- The four-state check (`make fourstate`, Icarus): no control output unknown
  after reset, with a deliberate fault that it catches (`make fourstate-fault`).
- 16 scan chains stitched by location and domain after global placement; the
  scan-shift simulation shifts every chain on the layout and catches a broken
  chain (`make scan-shift`, `make scan-shift-fault`).
- Own clock trees (`flow/clone_gates.tcl`, `flow/clock_tree.tcl`): SLVT
  buffers and clock gates, one leaf stage for every flop, macro clock pins one
  leaf stage early, `clk_fab` matched to `clk_core` against the extracted
  trees. The clock nets are routed first (`flow/clockroute.tcl`) with double
  spacing on M4 to M7.
- Global route times the signals on their estimate and the clock nets on
  their extraction, in one SPEF (`flow/spef_merge.py`), and repairs setup
  there (run full-5: -197.4 to +4.8 ps).
- The reset synchronizers' first stages are fixed beside their pins
  (`flow/reset_sync.py`); the reset pins pass by 66 ps or more (full-6).
- The macros are placed on the track grid the first time: the floorplan log
  has no `MPL-0041`.
- Hold in `shift` at the link FIFO synchronizers: the shift SDC carries the
  crossing exceptions of `func` (`runs/shift-sdc.rst`).
- The ECO stage (`make eco`, `flow/eco.tcl`) on the final database with
  sign-off's parasitics: slew, setup and hold repair with unchanged cells
  locked, the changed nets routed again, fill. In run full-6 it added 276
  cells and took hold at FF from -9.1 to -1.1 ps and the slew misses at SS
  from 145 to 41; sign-off's DRC and LVS pass on its database
  (`runs/eco-1.rst`).
- The committed LEF, Liberty and pin order match the rebuilt views
  (sign-off's `rebuilt`, run full-6), and `runs/signoff.csv` holds run
  full-6's figures (written by `signoff run --record`).
- Hand-off views (`make views`, `make check-views`, `flow/views.mk`).
- The clock-tree and cell-share check (`make check-clock-tree`) reads the
  routed design with extracted parasitics read back as SPEF, fails when a
  clock net is left unannotated, and is seen to fail on its bad input in CI.

Open (every sign-off miss is in `signoff/pending` with its figure):

- Setup at SS in `func`: the halo cache's slot clock-gate enables. Each
  bank's enable reaches the gate's copies over four wire buffers, and the
  copies are clocked a leaf stage before the flops. Run full-6 reads -62.2 ps
  on the final database (from `halo_cancel_bank[1]`, 17 levels) and -32.3 ps
  at global route (from the core reset synchronizer, 19 levels). The fix
  belongs in the RTL, for example a register on the unpacker's write into the
  banks if the receive bound of 7 cycles leaves room for it, and needs a run
  of its own.
- Hold at FF: -1.1 ps at one `func` endpoint and -3.9 ps at `rst_fab_n` in
  `shift` after the ECO, which repairs under the flow's constraints and
  judged its margin on its own extraction. Slew: 41 pins at SS, mostly
  `scan_en` into clock-gate copies that the flow holds as clock cells.
- Setup at global route did not reach its +20 ps aim (-32.3 ps in full-6),
  for the slot-gate enables above.
- After the ECO, the router reports 1,141 violations of its own rules
  against the clock nets' spacing rule; sign-off's deck does not hold that
  rule and passes. The cause of the router's stall is not found.
- Release 1.0 is not made: `signoff run signoff/hxe.toml --release` on run
  full-6's ECO database reads SIGNOFF FAIL, 29 groups passed, failed slack
  and electrical, the pending setup, hold and slew misses above
  (`runs/full-6.rst`).
- Detailed route takes 1 h 55 min (18.5 min in full-4), and it reroutes
  1,925 of the 1,926 clock nets. The clock nets' spacing rule is the likely
  cause (`runs/full-6.rst`).
- The views' clock-to-output arcs hold the latest arrival only
  (`write_timing_model` builds no table from the earliest), so on the routed
  design an output's earliest change is 10.7 to 22.1 ps (SS) and 5.9 to 13.0
  ps (FF) later in the view than in the block, which is optimistic for the
  chip's hold (`views_output_arcs`, `runs/views-1.rst`, run full-6's ECO
  database). The latest arrivals agree within 1.7 ps since the views are
  written without the SDC's port loads, which a routed output net had
  counted twice.
- The placed cell count is above the planned 48,000; the specification
  gives the count by unit (Cell count by unit).
- Two mutants survive (28 of 30 caught, 20 of 20 in control logic): a lost
  reset in the transmit FIFO's released-pointer synchronizer and a first
  stage that is never written in the receive FIFO's acknowledgement
  synchronizer. The flush handshake hides both from the ports, apart from an
  earlier rise of `lnk_rx_ready` that the interface allows; the
  specification gives the reasons (Verification, Surviving mutants).
- Three modules repeat the same four-deep wide queue (`hxe_cfg`,
  `hxe_tracker`, `hxe_dedup`); one shared module would serve.
