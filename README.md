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

The RTL carries three more port repairs since release 1.1 (see RTL freeze).
Its latest layout, run full-17 (`runs/full-17.rst`), is **not signed off**.
It was made by `make signoff` from an empty build folder, with three flow
changes since run full-16: a clock gate's copies take at most 24 flops and
the gate is an ICGx5; each ECO pass resizes a leaf driver whose flops' clock
slew at SS is over 68 ps (sign-off's 60 ps at TT); and the ECO's last step
puts repeaters on a net still over the slew limit on an SLVT driver, and
routes them. `signoff run signoff/hxe.toml --record` on that database ends
SIGNOFF FAIL, 27 checks passed: clock-pin slew at TT now passes (49.4 ps
by a probe), but routing, DRC and LVS fail, because the last step wrote its
database after the extractor had rewritten every wire (34,553 routing-rule
violations, 34 wires missing from the GDS, where the router reported none).
The step now writes the database before the extraction (commit 4d16587);
sign-off has not yet read a database so written. `signoff/pending` lists
each miss, and `record` too, since `runs/signoff.csv` keeps release 1.1's
figures. Everything else passes in that run:

- setup +12.98 ps and hold +1.17 ps, the worst over corners and modes;
- data slew, clock-pin slew at TT, and IR drop (1.41%);
- standard-cell power, 20.50 mW against the goal of 21.4 mW;
- the `rtl` check, equivalence, gate-level simulation, the bench,
  coverage, mutants and faults.

`make check-clock-tree` passes every target, with clk_core skew at 72.8 ps
against the limit of 80.

The last signed-off state is release 1.1, commit 3aa8f4a (tag `v1.1`):
the RTL with five port repairs and the batch overlap since release 1.0,
laid out by run full-13 up to its final database and by run full-14's ECO
passes, which balance the clock trees by threshold voltage and buffer the
input `scan_mode` (`runs/full-14.rst`). One `signoff run signoff/hxe.toml
--release` at that commit ends SIGNOFF PASS, 31 checks, lock, the ten
rebuilt views and the record included (`runs/release-1.1.rst`): setup
+22.1 ps at SS and hold at least +6.8 ps at FF in both modes (estimates, like the
clock figures below, because the SRAM macros have a typical view only,
timed at SS and FF with a 10% derate), no slew miss, routing, LVS, DRC,
IR drop, standard-cell power 21.32 mW against the goal of 21.4 mW, the
function checks, mutants and the SDC checks; `make check-clock-tree`
passes every target (clk_core skew 69.3 ps) and `make check-views` passes
on its views. The stages before the ECO are run full-13's from an empty
build folder; the release's own flow has not rebuilt them from nothing.

Release 1.0 is commit 32b0c6e (tag `v1.0`), with release 1.0.1 (commit
71ae1ad, tag `v1.0.1`) adding early timing views: run full-9's two-pass
ECO database, SIGNOFF PASS (`runs/release-1.rst`), and its `make signoff`
from a clean clone and an empty build folder (run full-10) rebuilt it bit
for bit. The RTL is frozen at commit e54a155, with four timing changes and
five port repairs since (see below). Each row below names the run that
gave its figure.

## Targets and results

Figures name the run that gave them; runs are listed in `runs/index.rst`.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Sending, one peer per node over eight peers | >= 443 rows per 1,000 link cycles | 461 over six back-to-back batches of 512 entries, from first to last flit (`tx_rows_per_kcycle`); 463 inside a batch | bench `test=workload`, `--only lock,design,bench,coverage,mutants` at commit 950b6f1 |
| Sending, one peer | >= 443 rows per 1,000 link cycles | 464 over six back-to-back batches (`tx_single_peer_rows_per_kcycle`); 466 inside a batch | bench `test=single_peer`, `--only lock,design,bench,coverage,mutants` at commit 950b6f1 |
| Sending at `GATHER_ENTRIES` = 32 | recorded | 303 | own Verilator run, `runs/trial-netlist.rst` |
| clk_core, clk_lnk 1.0 GHz, clk_fab 500 MHz, SS | setup slack >= 0 | estimate: +12.98 ps, the worst over corners and modes (full-17's record run, whose routing failed sign-off); full-16: +11.0 ps at SS in `func`, +659.0 ps in `shift`; release 1.1 (full-14): +22.1 ps; release 1.0 (full-9): +12.4 ps; full-4: -245.8 ps | full-17 record run, `runs/full-17.rst`; full-16 sign-off |
| Setup and hold at SS, TT, FF with OCV, both modes | slack >= 0 | estimate: setup and hold pass at every corner in both modes; least hold +1.17 ps (full-17); full-16: +8.0 ps at FF in both modes | full-17 record run |
| Skew per domain, macro clock pins included | <= 80 ps | estimate: 72.8 / 28.5 / 33.9 ps (core, fab, link), routed and extracted; full-17's final database before the threshold-voltage step: 75.3 / 58.3 / 47.7; full-16: 75.6 / 38.8 / 41.8; release 1.1 (full-14): 69.3 / 23.1 / 34.8; release 1.0: 65.3 / 57.2 / 39.2 | full-17 ECO, `make check-clock-tree` |
| Insertion delay per domain | <= 350 ps | estimate: latest 311.6 / 265.0 / 172.4 ps, mean 287.3 / 256.5 / 168.4 ps (core, fab, link), routed and extracted | full-17 ECO, `make check-clock-tree` |
| Clock-pin slew at TT (sign-off's limit for ASAP7) | at most 60 ps | passes in both modes (full-17's record run); worst 49.4 ps by a probe on sign-off's TT parasitics; full-16: missed, 80.3 ps on 507 pins behind clock gates of 30 to 32 flops | full-17 record run, `runs/full-17.rst` |
| clk_core to clk_fab insertion | within 40 ps | estimate: 30.8 ps (clk_core later, mean); full-16: 30.0 ps | full-17 ECO, `make check-clock-tree` |
| Macro clock pins early | about 30 to 35 ps at SS | estimate: 31.7 (core) and 26.9 (link) ps ahead of the flops on average, routed and extracted (the tree report's offset); link below the planned range | full-17 ECO, the ECO stage's `clock_tree.rpt` |
| Hold buffers | < 10% of standard-cell area | estimate: 4.7% (8,269 buffers, 602.8 of 12,771.2 um2) | full-17 ECO, `make check-clock-tree` |
| SLVT cells | <= 25% | 1.4% (1,079 of 74,502) | full-17 ECO, `make check-clock-tree` |
| Outline | 1.3 : 1 at 54% starting utilization | 1.301 : 1 at 53.5%, core 279.50 x 213.84 um, die 283.82 x 218.16 um, from 8,708.0 um2 of synthesized cells and 23,243.1 um2 of macros | full-1 floorplan (full-2 the same) |
| Routing | no overflow, signals on M2 to M7 | 0 overflow at global route; detailed route 49.4 min with 0 violations; ECO routes 17.8, 15.7, 15.0 and 24.2 (last step) min with 0 violations; sign-off's routing check failed on the database that the last step wrote after extraction (34,553 corner-spacing and minimum-area violations), with DRC and LVS (34 wires missing from the GDS); the step now writes it before, and sign-off's routing and LVS checks pass on the database so written (`--only routing`, `--only lvs`; DRC and the record run not yet run on it); full-16: sign-off's routing, DRC and LVS pass | full-17 record run, `runs/full-17.rst` |
| Static IR drop | <= 3% per rail | 1.41% (9.9 mV, VDD) and 1.17% (8.2 mV, VSS), macros at their Liberty power plus the specified figure; full-16: 1.48%; release 1.1: 1.34% (VDD) and 1.17% (VSS); release 1.0: 1.46% | full-17 record run |
| Power | recorded | 132.8 mW in the sign-off workload (full-17); full-16: 132.4 mW; release 1.1: 133.6 mW; release 1.0: 136.14 mW | full-17 record run |
| Standard-cell power (`power_mw - macro_power_mw`), workload at TT | at most 21.4 mW, 10% below release 1.0's 23.86 mW (the project's goal) | 20.50 mW with 1,125 clock gates of at most 24 flops (full-17); full-16: 20.08 mW with 999 of at most 32; full-15: 22.01 mW with 1,384; release 1.1: 21.32 mW (release 1.0: 23.86 mW) | full-17 record run, `runs/full-17.rst`; full-16 sign-off, `runs/full-16.rst` |
| Standard cells as placed | about 48,000 in the plan, corrected to 52,171 standard cells as synthesized at `GATHER_ENTRIES` = 56, by unit in the specification (section Cell count by unit) | 60,401 at placement without taps (full-6); 72,868 on the ECO database after the trees, repair and both ECO passes (full-9); 75,928 on the ECO database of the RTL with the issue-30 mends (full-15); 74,198 with fewer clock-gate copies (full-16); 74,502 with copies of at most 24 flops (full-17) | full-6 place (cell types counted on its database); full-9, full-15, full-16 and full-17 ECO, `make check-clock-tree` |
| Macros | 24 | 24 | full-2 |

## Using it

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and `signoff`, the project's
sign-off command, which the project needs and does not contain. The ASAP7
kit and its macros are used where they are installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: case check, bench, coverage and mutants, the clock-tree check on its bad input, flow through global placement with its checks, and `signoff --early` |
| `make signoff` | from an empty build folder to the ECO stage's GDS, then the scan-shift simulation, the clock-tree check (which stops it on a miss that has no `clock_tree:` row in `signoff/pending`), the hand-off views and their check on the ECO database, and `signoff run signoff/hxe.toml` in full (both modes, every corner, all checks) into `build/signoff-runs/full`; started early in a session, outside CI |
| `make place` | synthesis through detailed placement, with scan chains stitched, into `build/flow/` |
| `make cts clockroute groute` | own clock trees and repair; the clock nets routed globally and in detail alone, their extracted parasitics kept as SPEF; then global route of the signals around those wires, and repair |
| `make final` | detailed route, fill, final database, DEF, netlist and GDS (KLayout; the fakeram views have no GDS and stay black boxes) |
| `make eco` | three ECO passes with the unchanged cells locked, each routing again the nets it changed, with fill: the first (`build/flow/eco1/`) on sign-off's parasitics of the final database (`signoff run -D layout=final --only parasitics`) gives each clock-tree cell the slowest threshold voltage that keeps its branch within its clock's latest flop and its sinks' slacks above floors (`flow/clock_vt.tcl`; a swap keeps the cell's layout and wires), buffers each input that still drives its loads directly, then repairs slew, setup and hold and splits long nets; each pass gives a leaf driver with a flop clock pin over 68 ps at SS (sign-off's 60 ps at TT, by the SS-to-TT ratio of run full-16's clock pins) its SLVT twin and then a larger size (`flow/clock_slew.tcl`), and the first pass relaxes no leaf driver past that slew; the second (`build/flow/eco2/`) on the first pass's extraction gives each net still near the slew limit a strong driver for its far loads, and repairs again; the third (`build/flow/eco3/`) repeats the second on the second's extraction; a route that stops with DRT-1231 goes on in a new session; a last step (`build/flow/eco/`, `flow/eco_slew.tcl`) gives each driver still over the slew limit on the third pass's extraction its next faster threshold voltage, with the wires unchanged, puts repeaters on a net still over on an SLVT driver and routes them, and fails if a pin stays over; ECO database, DEF, netlist and GDS in `build/flow/eco/` |
| `make views` | the hand-off views from the ECO database (the final one with `VIEWS_DB=`) into `build/views/`: GDS, LEF abstract, late and early Liberty at SS and FF for `func` and `shift`, netlists, SPEF, each mode's SDC, pin order and chain list (`flow/views.mk`; `VIEWS_DB=` picks the database); `make update-views` copies the LEF, Liberty and pin order into `views/` and `doc/`, where sign-off compares them with the rebuilt ones |
| `make check-views` | reads the late and early views of each mode back in OpenSTA at SS and FF and times a few port arcs, min and max, against the block's own netlist and parasitics (`scripts/check_views.tcl`); `make check-views-bad` shows it failing on views of the wrong corner and on the late view read as the early one |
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
listed there with it. Four changes have been made since run full-4, each for
a setup path of runs full-4 and full-6 into the halo cache's clock-gate
enables or the configuration table writer. The halo cache's write room and
the unpacker's queue heads are now registers, the table writer's selects are
decoded a cycle ahead, and the unpacker sends one push bit for each halo bank
from one-hot bank registers. Behaviour at the ports and both fixed latencies
are unchanged. Five later changes repair behaviour at the ports against
rules of the interface and the specification, each with a bench check that
failed before it: status packets are released only when the fabric takes
their last beat, `fab_out_data` holds while `fab_out_valid` is low after a
reset, a header that cuts a packet drops its lookups at once, a batch
completes once the tracker holds its reads so that the next batch starts
while its last rows are packed, and the batch-end flush waits for the last
claim. Three more repair takes at the ports that fall between a reset pin's
edge and its synchronized reset, and stray read returns: a status packet
whose last beat the fabric takes after `rst_fab_n` fell is sent again whole,
a flit taken at `lnk_tx` after `rst_lnk_n` fell counts as flushed, and a read
return matches only a read whose request the fabric has taken. The
synthesized netlist has 53,371 cells and gives the same outline. Runs
full-15 to full-17 lay these changes out from an empty build folder. CI runs the bench,
coverage and mutants (`make function`) on every submission.

## Timing at one level

The design is one flat level, `hxe`, so there is no hierarchy to time flat:
the sign-off run times the whole layout in each mode and corner.

## Status

Closed:

- Specification, interface and review table (`doc/`), integration notes
  (`doc/integration.rst`) with the pin order (`doc/pin_order.rst`).
- RTL of every unit at full size, frozen, with four timing changes and ten
  port repairs since (RTL freeze, above). Bench (17 items), coverage (99.8%
  of lines, 99.6% of branches) and mutants (28 of 30, 20 of 20 in control
  logic) pass on the present RTL, and four deliberate bench faults are
  caught (`signoff run --only lock,design,bench,coverage,mutants,faults` at
  commit 7ce1340, and run full-17's record run).
- The four-state check (`make fourstate`, Icarus): no control output unknown
  after reset, with a deliberate fault that it catches (`make fourstate-fault`).
- 16 scan chains stitched by location and domain after global placement; the
  scan-shift simulation shifts every chain on the layout and catches a broken
  chain (`make scan-shift`, `make scan-shift-fault`).
- Own clock trees (`flow/clone_gates.tcl`, `flow/clock_tree.tcl`): SLVT
  buffers and clock gates, one leaf stage for every flop, macro clock pins one
  leaf stage early, the early branches given LVT or RVT cells on the routed
  design by the ECO's first pass (`flow/clock_vt.tcl`; run full-14: clk_core
  skew 89.2 to 69.3 ps with the latest flop unchanged, 0.63 mW less
  standard-cell power), `clk_fab` matched to `clk_core` against the extracted
  trees. The clock nets are routed first (`flow/clockroute.tcl`) with double
  spacing on M4 to M7, which the tree nets above the leaf drivers keep for
  the signals' route (detailed route 47 min in run full-7, 1 h 55 min in
  full-6 with the rule on every clock net).
- Global route times the signals on their estimate and the clock nets on
  their extraction, in one SPEF (`flow/spef_merge.py`), and repairs setup
  there (run full-5: -197.4 to +4.8 ps; run full-7: -141.8 to +22.3 ps,
  the first run to meet the +20 ps aim in every clock).
- The reset synchronizers' first stages are fixed beside their pins
  (`flow/reset_sync.py`); the reset pins pass by 66 ps or more (full-6), and
  the flow repairs their hold as `shift` times it.
- The macros are placed on the track grid the first time: the floorplan log
  has no `MPL-0041`.
- Hold in `shift` at the link FIFO synchronizers: the shift SDC carries the
  crossing exceptions of `func` (`runs/shift-sdc.rst`).
- The ECO stage (`make eco`, `flow/eco.tcl`) on the final database with
  sign-off's parasitics: slew, setup and hold repair with unchanged cells
  locked, the changed nets routed again, fill. In run full-6 it added 276
  cells and took hold at FF from -9.1 to -1.1 ps and the slew misses at SS
  from 145 to 41 (`runs/eco-1.rst`); in run full-7 it added 1,095 cells and
  took hold at FF from -6.5 to +7.3 ps as sign-off reads it
  (`runs/full-7.rst`).
- Setup, hold and slew at every corner in both modes (run full-9, two-pass
  ECO database: +12.4 ps at SS, hold +7.4 ps at FF), with routing, DRC and
  LVS clean. The slew misses of runs full-8 and full-9 sat on nets that
  cross the packer macros and are routed about 200 um round their north
  edge; the ECO's second pass gives such a net a BUFx24 driver for its far
  loads on the first pass's routed extraction (`runs/full-9.rst`).
- Hand-off views (`make views`, `make check-views`, `flow/views.mk`).
- Early timing views beside the late ones: `write_timing_model` builds each
  clock-to-output arc from the latest arrival only, and
  `flow/views_early.py` moves each table to the block's earliest arrival
  (10.7 to 24.8 ps at SS, 5.8 to 14.1 ps at FF). `make check-views` reads
  each pair together, and every compared arc of both modes agrees with the
  block within 0.9 ps at SS and FF (`runs/views-2.rst`). `make signoff`
  stops on a failing `check-views`.
- The repaired RTL's layout (run full-14, `runs/full-14.rst`) signs off:
  `signoff run --record` at commit bceb753 ends SIGNOFF PASS with every
  check, setup +22.1 ps at SS, hold +6.8 ps at FF, no slew miss, standard-cell
  power 21.32 mW against the goal of 21.4, and the clock-tree check passes
  every target (clk_core skew 69.3 ps). `runs/signoff.csv` holds that run's
  figures.
- Synthesis keeps each register's RTL name: it maps each array of
  registers word by word before generic synthesis, and the `rtl` check
  pairs every register by name on runs full-16 and full-17 (it failed on
  32 packer registers in run full-15).
- Standard-cell power meets the goal on run full-17: 20.50 mW against
  21.4 mW (full-16: 20.08 mW; full-15: 22.01 mW). The clock step cuts a
  clock gate's group into the fewest pieces of at most 24 flops (1,125
  gates; `runs/clock-2.rst`, `runs/full-17.rst`).
- Clock-pin slew at TT passes sign-off in both modes on run full-17 (run
  full-16 missed it at 80.3 ps against 60): clock gates of at most 24 flops
  (`CTS_GATE_SINKS`), ICGx5 gates, and a step in each ECO pass that gives a
  leaf driver whose flops read over 68 ps at SS its SLVT twin and larger
  sizes (`flow/clock_slew.tcl`; one gate resized in run full-17).
- The clock-tree and cell-share check (`make check-clock-tree`) reads the
  routed design with extracted parasitics read back as SPEF, fails when a
  clock net is left unannotated, and is seen to fail on its bad input in CI.

Open (every sign-off miss is in `signoff/pending` with its figure):

- The lock check was read only in checkouts beside the lock folder: the
  `--record` run and the release runs. Clones elsewhere read it N/A.
- Run full-17 does not sign off: routing, DRC and LVS fail on the
  database that the ECO's last step wrote after extraction. The step now
  writes it before (commit 4d16587), and `make eco` ran it again in the
  run's build folder: no pin over the slew limit, 12 of 77,876 routed wires
  changed from the third pass's (all of them before), and sign-off's
  routing and LVS checks pass on it (`--only routing`, `--only lvs`). The
  views, the clock-tree check, DRC and a record run on that database have
  not been run. The misses are in `signoff/pending`,
  and `runs/signoff.csv` still holds release 1.1's figures (`record` row).
- Hold at sign-off is +1.17 ps on run full-17 (full-16: +8.0 ps), the
  worst over corners and modes; the ECO aims 8 ps past zero on the flow's
  extraction, which read +4.8 ps at FF.
- clk_core skew is 72.8 ps on run full-17, 7.2 ps inside the limit of 80.
- The clock-pin slew step reads slew at SS only, with a ratio to TT taken
  from run full-16's clock pins (1.23 to 1.53); a layout whose clock pins
  fall outside that ratio could pass the step and miss sign-off at TT.
- The ECO passes' long-net steps leave nets of placement buffers that
  cross the packer macros routed on M2 and M3 round them: after run
  full-17's first pass 33 pins were over the flow's slew limit at SS, and
  after the third two nets stayed over (753.9 and 585.0 ps against 320),
  which the last step mended with four repeaters and a route of 24.2
  minutes. The passes resize such a net's driver (a BUFx24 at most), which
  cannot mend a wire that is slow by its own resistance; why the
  incremental route takes those nets round the macros on the lower layers
  was not traced. The last step's repeaters are placed on the straight line
  from driver to loads, with no regard to the route.
- The ECO's clock step judges each swap per sink from the slacks before the
  step and does not count gains, so it leaves some tree cells in SLVT that a
  full timing update would allow to change; how many was not measured.
  The macro clock pins' mean offset is off the planned 30 to 35 ps in
  clk_lnk (run full-17: 31.7 ps in clk_core, 26.9 ps in clk_lnk; run
  full-16: 38.0 and 32.8 ps).
- The first ECO pass's route stopped with DRT-1231 on the same three scan
  pins of unchanged flops in runs full-13 and full-14 and routed clean in its
  fourth session; the Makefile allows five. Runs full-15 to full-17 gave
  no stop. Why those pins lost their access points is not found.
- Detailed route still rewires 1,905 of the 1,906 clock nets among the
  signals (1,925 of 1,926 in full-6), so the spacing rule is not the cause
  of that; the cause is not found. The wires keep their length (51,126 to
  51,320 um, 1,590 nets exactly), so the clock wire's power is set by the
  clock-routing stage (`runs/power-1.rst`).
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
