# Bentbill-HXE

Bentbill-HXE is the halo exchange engine of a multi-chip GNN training
accelerator: one engine per chip-to-chip link port. On send it walks a
software-loaded send list, drops (node, peer) pairs already served this
epoch, reads each surviving node's 512-bit feature row over the fabric and
packs rows per peer into link packets. On receive it maps each incoming
global node ID to a halo cache row and stores the row, which the aggregation
engine reads 256 bits a cycle at a fixed latency of four cycles. It is one
flat level, `hxe`, in ASAP7 at a 1.0 GHz core clock, with 24 SRAM macros.

![Routed layout, run full-2, drawn from the GDS: M2 blue, M3 green, M4 orange, M5 purple, M6 and M7 in outline; the macros are black boxes](runs/full-2-routed.png)

The design is **not signed off**. Run full-2 took it from the netlist to a
routed GDS (no router or DRC violation, LVS and equivalence clean, IR drop
1.47%) and through a complete `signoff run` in both modes, every corner and
every check. With every miss listed in `signoff/pending` the verdict is
SIGNOFF OPEN: 25 groups pass, and slack, clocks and electrical are open.
What fails is timing: setup (-185.8 ps at SS), hold (-184.0 ps at FF),
port-register skew and slew. In routing the clock trees lose the balance
they had at placement (clk_core skew 317.8 ps extracted, against 80), which
the hold misses and the port skew come from; the setup and slew misses are
not diagnosed beyond that. See Status and `runs/full-2.rst`. The RTL is
frozen at commit e54a155 (see below).

## Targets and results

Figures name the run that gave them; runs are listed in `runs/index.rst`.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Sending, one peer per node over eight peers | >= 443 rows per 1,000 link cycles | 466 | bench `test=workload` (sign-off bench, full-2) |
| Sending, one peer | >= 443 rows per 1,000 link cycles | 466 | bench `test=single_peer` (full-2) |
| Sending at `GATHER_ENTRIES` = 32 | recorded | 303 | own Verilator run, `runs/trial-netlist.rst` |
| clk_core, clk_lnk 1.0 GHz, clk_fab 500 MHz, SS | setup slack >= 0 | -185.8 ps at SS in `func` (362 endpoints; TT +63.6, FF +133.5 ps); at the final stage clk_fab -74.5 ps (its two reset-pin paths only) and clk_lnk +115.2 ps | full-2 sign-off; final stage |
| Setup and hold at SS, TT, FF with OCV, both modes | slack >= 0 | setup fails at SS in `func` only; hold -155.7 / -171.8 / -184.0 ps (SS / TT / FF), 1,308 to 2,344 endpoints, in both modes | full-2 sign-off |
| Skew per domain, macro clock pins included | <= 80 ps | 317.8 / 106.4 / 50.4 ps (core, fab, link), routed and extracted; 76.6 / 53.3 / 51.7 ps after the trees at placement parasitics | full-2 `make check-clock-tree`; full-2 cts |
| Insertion delay per domain | <= 350 ps | latest 625.0 / 438.8 / 197.5 ps, mean 402.3 / 368.1 / 185.7 ps (core, fab, link), routed and extracted | full-2 `make check-clock-tree` |
| clk_core to clk_fab insertion | within 40 ps | 34.2 ps | full-2 `make check-clock-tree` |
| Macro clock pins early | about 30 to 35 ps at SS | mean 16.9 (core) and 33.1 (link) ps ahead of the flops, routed; 24.8 and 34.1 at placement | full-2 final, cts |
| Hold buffers | < 10% of standard-cell area | 2.0% (3,362), but hold is not met | full-2 `make check-clock-tree` |
| SLVT cells | <= 25% | 0% (the flow uses none) | full-2 `make check-clock-tree` |
| Outline | 1.3 : 1 at 54% starting utilization | 1.301 : 1 at 53.5%, core 279.50 x 213.84 um, die 283.82 x 218.16 um, from 8,708.0 um2 of synthesized cells and 23,243.1 um2 of macros | full-1 floorplan (full-2 the same) |
| Routing | no overflow, signals on M2 to M7 | 0 overflow at global route; detailed route 0 violations, 1,096,084 um, 901,684 vias; sign-off DRC 0 violations, LVS clean | full-2 |
| Static IR drop | <= 3% per rail | 1.47% (10.3 mV) | full-2 sign-off |
| Power | recorded | 134.2 mW in the sign-off workload (macros 112.3 mW) | full-2 sign-off |
| Standard cells as placed | about 48,000 | 62,034 without taps at placement; 68,569 placed cells by sign-off's count on the final database, after the trees and repair | full-1 / full-2 place; full-2 sign-off |
| Macros | 24 | 24 | full-2 |

## Using it

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and `signoff`, the project's
sign-off command, which the project needs and does not contain. The ASAP7
kit and its macros are used where they are installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: case check, bench, coverage and mutants, the clock-tree check on its bad input, flow through global placement with its checks, and `signoff --early` |
| `make signoff` | from an empty build folder to the GDS, then the scan-shift simulation and the clock-tree check on the final database, and `signoff run signoff/hxe.toml` in full (both modes, every corner, all checks) into `build/signoff-runs/full`; started early in a session, outside CI |
| `make place` | synthesis through detailed placement, with scan chains stitched, into `build/flow/` |
| `make cts groute` | own clock trees and repair, then global route and repair |
| `make final` | detailed route, fill, final database, DEF, netlist and GDS (KLayout; the fakeram views have no GDS and stay black boxes) |
| `make check-clock-tree` | measures skew, insertion, the core-fab match, the hold-buffer share and the SLVT share on the final database (`scripts/clock_figures.tcl`) and holds them to the specification (`scripts/check_clock_tree.py`) |
| `make check-clock-tree-bad` | shows that check failing on a hand-written bad input (`tests/clock/bad_figures.txt`) |
| `make fourstate` | the four-state reset check in Icarus |
| `make scan-shift` | the scan-shift simulation through every chain (`SCAN_DATABASE=` picks the database) |
| `make function` | `signoff run signoff/hxe.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | writes `tests/cases/` from the reference model (`model/`) |
| `make image`, `make image-final`, `make image-routed` | the placed or final cells as a PNG in `build/`, or the routed layers drawn from the GDS (`flow/routed_image.py`, KLayout's Python) |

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
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |

## RTL freeze

The RTL is frozen at commit e54a155 ("Reset lnk_tx_sop with its FIFO's output
stage"), as the specification records (section RTL freeze). Every later RTL
change needs a reason from a report, a review or a failing test, and is
listed there with it; none has been made. CI runs the bench, coverage and
mutants (`make function`) on every submission.

## Timing at one level

The design is one flat level, `hxe`, so there is no hierarchy to time flat:
the sign-off run times the whole layout in each mode and corner.

## Status

Closed:

- Specification, interface and review table (`doc/`).
- RTL of every unit at full size, frozen. In the full sign-off run of full-2
  the bench (17 items), coverage (99.8% of lines, 99.6% of branches), mutants
  (26 of 30, 19 of 20 in control logic), equivalence, gate-level
  simulation and the crossings check pass.
- The four-state check (`make fourstate`, Icarus): no control output unknown
  after reset, with a deliberate fault that it catches (`make fourstate-fault`).
- 16 scan chains stitched by location and domain after global placement; the
  scan-shift simulation passes through every chain on the final routed
  database and catches a broken chain (`make scan-shift`, `make
  scan-shift-fault`, full-2).
- Own clock trees (`flow/clone_gates.tcl`, `flow/clock_tree.tcl`): LVT
  buffers and clock gates, one leaf stage for every flop, macro clock pins one
  leaf stage early, `clk_fab` matched to `clk_core`; the SDC is read again
  after the trees, then slew, setup and hold are repaired.
- `make signoff` from a clean checkout reaches the GDS and a complete sign-off
  report in both modes: run full-3, one uninterrupted `make signoff JOBS=8` in
  a fresh clone of 5a69cb3 with an empty build folder and an empty `HOME`,
  84 min, exit 0, SIGNOFF OPEN with every miss pending (`runs/full-3.rst`;
  its figures equal full-2's to the last digit). Global route without overflow,
  detailed route without violations, fill, final database, DEF, netlist and
  GDS (KLayout; the fakeram views have no GDS and stay black boxes). Sign-off
  DRC, LVS, IR drop (1.47%), power, routing, grid, placement and size pass;
  with the misses in `signoff/pending`, a later run with `--record` read
  SIGNOFF OPEN and wrote `runs/signoff.csv`, the figures that the record
  check holds later runs to (generated by `signoff run --record`).
- The clock-tree and cell-share check (`make check-clock-tree`) reads the
  routed design with extracted parasitics read back as SPEF, fails when a
  clock net is left unannotated, and is seen to fail on its bad input in CI.

Open (every sign-off miss is in `signoff/pending` with its figure; the own
check's misses are the rows `clock_skew` and `clock_insertion`):

- Clock balance after routing. Extracted, clk_core's skew is 317.8 ps and its
  latest flop 625.0 ps (clk_fab 106.4 and 438.8 ps), against 76.6 and 388.0
  ps at placement parasitics: the router detours tree nets through crowded
  channels (the east channel, the mapping macros' channels), and which nets
  it detours changes with small changes elsewhere (`runs/full-2.rst`).
  Putting the upper tree nets on M6 and M7 helped on one database and not on
  the next. Routed alone and first (global and detailed route of the 1,895
  clock nets, a trial beside full-2), the trees kept 61.4 ps of skew and
  315.9 ps latest on clk_core (clk_fab 41.8 and 310.8, clk_lnk 44.3 and
  190.1), within every target; the signals have not yet been routed around
  those wires.
- Hold: -155.7 / -171.8 / -184.0 ps at SS / TT / FF in both modes, 1,308 to
  2,344 endpoints. Hold repair at global route is off (one endpoint at a time
  on global-route parasitics it did not end in 75 minutes for 600
  endpoints), and there is no ECO stage on the routed database yet.
- Setup at SS in `func`: -185.8 ps, 362 endpoints, mostly clock-gate enables
  in the halo cache; the reset pins into their synchronizers miss by about
  125 ps, since their input delay counts from the mean tree arrival while
  their bound ignores latency at the capture end.
- Port-register clock skew 132.6 to 151.2 ps against 50 (clocks), and 26 to
  158 pins over the 320 ps slew limit (electrical), not diagnosed further.
- The placed cell count is 29% above the planned 48,000 (`signoff/pending`).
- Five mutants survive: a dropped row's wait for write room in the unpacker,
  one cycle of packet preparation in the packer, two synchronizer reset values
  inside the link FIFOs, and `fab_out_type` while `fab_out_valid` is low. The
  interface leaves each of these free, and the mutants bar is met with no
  spare (26 of 30).
- Three modules repeat the same four-deep wide queue (`hxe_cfg`,
  `hxe_tracker`, `hxe_dedup`); one shared module would serve.
- `flow/floorplan.py` prints MPL-0041 errors when it steps a macro back inside
  the core; the final macro placement is legal.
- The clock trees name each driver's net after the driver; the final stage
  renames those nets (and port nets named as their registers) so that the
  netlist and SPEF read cleanly. Naming them apart in the tree script would
  change the clock-tree stage and is left for the next run.
