# Bentbill-HXE

Bentbill-HXE is the halo exchange engine of a multi-chip GNN training
accelerator: one engine per chip-to-chip link port. On send it walks a
software-loaded send list, drops (node, peer) pairs already served this
epoch, reads each surviving node's 512-bit feature row over the fabric and
packs rows per peer into link packets. On receive it maps each incoming
global node ID to a halo cache row and stores the row, which the aggregation
engine reads 256 bits a cycle at a fixed latency of four cycles. It is one
flat level, `hxe`, in ASAP7 at a 1.0 GHz core clock, with 24 SRAM macros.

![The routed ECO database of run full-18: macros named by memory, standard cells coloured by unit](runs/full-18-units.png)

The picture shows the ECO database of run full-18. Link traffic enters and
leaves at the west edge through the FIFO macros, and the fabric and
aggregation ports are on the east edge beside the halo cache. A cell is
coloured by the unit in its instance name, or by the unit that names its
clock or output net.

## Sign-off state

The layout of the present RTL is run full-18, and it is signed off. It was
made by `make signoff` in a clean clone of commit 174b011, with an empty
build folder and an empty HOME: synthesis, floorplan, placement, clock
trees, routing, the three ECO passes and the last slew step, then the
scan-shift simulation, the clock-tree check, the hand-off views and their
check. `signoff run signoff/hxe.toml --record` on that database, at commit
2b053f2, ends SIGNOFF PASS with 30 checks passed in both modes at
every corner, and `runs/signoff.csv` holds its figures. The views in
`views/` and `doc/pin_order.rst` are that database's. The run record is
`runs/full-18.rst`.

Release 1.2 is commit ca6a98f (tag `v1.2`), with this layout.
`signoff run signoff/hxe.toml --release` at that commit ends SIGNOFF PASS
with 31 checks, the lock, the rebuilt views and the record among them
(`runs/release-1.2.rst`). Release 1.1 (commit 3aa8f4a, tag `v1.1`) is the
previous one, of the RTL before the last three port repairs (see RTL).
Releases 1.0 (commit 32b0c6e) and 1.0.1 (commit 71ae1ad) came before it.

Timing, clock and power figures are estimates, because the SRAM macros have
a typical view only, timed at SS and FF with a 10% derate.

## Targets and results

Figures are from run full-18 (`runs/full-18.rst`) unless the last column names
another source. "Record run" is
`signoff run signoff/hxe.toml --record` on its ECO database, and
"clock-tree check" is `make check-clock-tree` on the same database.

| Target | Specified | Measured | From |
|---|---|---|---|
| Sending, one peer per node over eight peers | >= 443 rows per 1,000 link cycles | 461 over six back-to-back batches of 512 entries, from first to last flit; 463 inside a batch | record run, bench `test=workload` |
| Sending, one peer | >= 443 rows per 1,000 link cycles | 464 over six back-to-back batches; 466 inside a batch | record run, bench `test=single_peer` |
| Sending at `GATHER_ENTRIES` = 32 | recorded | 303 | own Verilator run on the netlist (`runs/trial-netlist.rst`) |
| Setup: clk_core, clk_lnk 1.0 GHz, clk_fab 500 MHz | slack >= 0 at SS, TT and FF with OCV, both modes | estimate: +12.98 ps, the worst over corners and modes | record run |
| Hold | slack >= 0 at SS, TT and FF with OCV, both modes | estimate: +1.17 ps, the worst over corners and modes | record run |
| Skew per domain, macro clock pins included | <= 80 ps | estimate: 72.8 / 28.5 / 33.9 ps (core, fab, link) | clock-tree check |
| Insertion delay per domain | <= 350 ps | estimate: latest flop 311.6 / 265.0 / 172.4 ps, mean 287.3 / 256.5 / 168.4 ps (core, fab, link) | clock-tree check |
| clk_core to clk_fab insertion | within 40 ps | estimate: 30.8 ps (mean, clk_core later) | clock-tree check |
| Macro clock pins early | about 30 to 35 ps | estimate: 31.7 ps (core) and 26.9 ps (link) ahead of the flops' mean | ECO stage's `clock_tree.rpt` |
| Clock-pin slew at TT | <= 60 ps | passes in both modes | record run, `clocks` |
| Hold buffers | < 10% of standard-cell area | 4.7% (8,269 buffers, 602.8 of 12,771.2 um2) | clock-tree check |
| SLVT cells | <= 25% | 1.4% (1,079 of 74,502) | clock-tree check |
| Outline | 1.3 : 1 at 54% starting utilization | 1.301 : 1 at 53.8%, core 279.50 x 213.84 um, die 283.82 x 218.16 um | floorplan log |
| Routing | no overflow, signals on M2 to M7 | no overflow at global route; detailed route and every ECO route end with 0 violations; sign-off's routing, DRC and LVS pass | flow logs, record run |
| Static IR drop | <= 3% per rail | 1.41% (9.9 mV) on VDD, 1.17% (8.2 mV) on VSS, the macros at their Liberty power plus the specified figure | record run |
| Standard-cell power, workload at TT | <= 21.4 mW, 10% below release 1.0's 23.86 mW | 20.50 mW | record run |
| Power | recorded | 132.8 mW in the sign-off workload, macros included | record run |
| Standard cells as placed | about 48,000 | 74,502 on the ECO database, 53,371 cells with the macros as synthesized (open, see below) | clock-tree check, synthesis log |
| Macros | 24 | 24 | floorplan log |

## Using it

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and `signoff`, the project's
sign-off command, which the project needs and does not contain. The ASAP7
kit and its macros are used where they are installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: case check, bench, coverage and mutants, the clock-tree check on its bad input, the flow through global placement with its checks and the scan-shift simulation there, and `signoff --early` |
| `make signoff` | from an empty build folder to the ECO stage's GDS, then the scan-shift simulation, the clock-tree check, the hand-off views and their check, and `signoff run signoff/hxe.toml` in full into `build/signoff-runs/full`; it runs for about four and a half hours, outside CI |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/flow/` |
| `make cts clockroute groute` | own clock trees and hold repair, the clock nets routed alone and extracted, then global route of the signals round them, with repair |
| `make final` | detailed route, fill, final database, DEF, netlist and GDS |
| `make eco` | three ECO passes and a last slew step on the final database (below), with the ECO database, DEF, netlist and GDS in `build/flow/eco/` |
| `make views` | the hand-off views from the ECO database into `build/views/`: GDS, LEF, late and early Liberty at SS and FF for `func` and `shift`, netlist, SPEF, SDC per mode, pin order and chain list; `make update-views` copies the LEF, Liberty and pin order into `views/` and `doc/`, where sign-off compares them with rebuilt ones |
| `make check-views` | times port arcs of each mode's views at SS and FF in OpenSTA against the block's own netlist and parasitics; `make check-views-bad` shows it failing on wrong views |
| `make check-clock-tree` | skew, insertion, the core-fab match, the hold-buffer share and the SLVT share on the ECO database, held to the specification; `make check-clock-tree-bad` shows it failing on a bad input |
| `make fourstate`, `make scan-shift` | the four-state reset check in Icarus, and the scan-shift simulation through every chain (`SCAN_DATABASE=` picks the database), each with a deliberate fault that it catches |
| `make function` | `signoff run signoff/hxe.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | writes `tests/cases/` from the reference model (`model/`) |
| `make image-units` | the layout as a PNG in `build/hxe_units.png` (`UNITS_DB=` picks the database) |

`build/` may be a link to a cache folder. Every stage runs again when the
content of its inputs changes.

The ECO stage works on sign-off's parasitics of the final database with the
unchanged cells locked, and routes again only the nets that it changes.
Its first pass gives each clock-tree cell the slowest threshold voltage
that keeps its branch inside its clock's latest flop (`flow/clock_vt.tcl`),
buffers the inputs, and repairs slew, setup and hold. The second and third
passes give a strong driver to each net still near the slew limit and
repair again, each on the pass before's extraction. Every pass resizes a
leaf clock driver whose flops see more than 68 ps of slew at SS
(`flow/clock_slew.tcl`). The last step (`flow/eco_slew.tcl`) gives a
driver still over the slew limit a faster threshold voltage, puts
repeaters on a net that is still over, and fails if a pin stays over. It
writes the routed database before the extraction, which rewrites every
wire.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our own macro models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, the four-state bench, scan-shift targets, deliberate faults and the bad inputs of our own checks |
| `constraints/` | `func` and `shift` SDCs |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock trees, routing, ECO and view scripts |
| `scripts/` | our own checks and the probes that run records cite |
| `signoff/` | the sign-off configuration, the locked limits and `pending` |
| `doc/` | specification, interface, design review table, integration notes with the pin order |
| `views/` | the committed LEF abstract and Liberty views (generated by `make views`) |
| `runs/` | run table, run records and `signoff.csv` |

## RTL

The RTL is frozen at commit e54a155, and the specification lists every
later change with its reason (section RTL freeze). Four changes serve setup
paths into the halo cache's clock-gate enables and the configuration table
writer. Eight repair behaviour at the ports against the interface and the
specification, each with a testbench check that failed before it. The last
three are that a status packet whose last beat the fabric takes after
`rst_fab_n` fell is sent again whole, that a flit taken at `lnk_tx` after
`rst_lnk_n` fell counts as flushed, and that a read return matches only a
read whose request the fabric has taken. CI runs the testbench, coverage
and mutants on every submission.

## Open

Each sign-off miss stands in `signoff/pending` with its figure.

- The placed cell count, 74,502 standard cells, is above the planned
  48,000. The specification gives the count by unit (Cell count by unit),
  and `signoff/pending` holds the figure under `cell_count`.
- Hold at sign-off is +1.17 ps, the worst over corners and modes. The ECO
  aims 8 ps past zero on the flow's own extraction, which reads +4.8 ps at
  FF on this database.
- clk_core skew is 72.8 ps, 7.2 ps inside the limit.
- The macro clock pins of clk_lnk lead its flops by 26.9 ps on average,
  below the planned 30 to 35 ps.
- The ECO's clock-pin slew step reads slew at SS only, and takes its
  threshold of 68 ps from the ratio of SS to TT slew (1.23 to 1.53) on the
  clock pins of an earlier layout. Clock pins outside that ratio could pass
  the step and miss sign-off's limit at TT.
- The ECO routes send long nets of placement buffers that cross the packer
  macros round them on M2 and M3. Two such nets are still over the slew
  limit after the third pass, and the last step mends them with four
  repeaters placed on the straight line from driver to loads. Why the
  incremental route takes those nets onto the lower layers is not traced.
- The ECO's clock step judges each threshold-voltage swap from the slacks
  before the step, so it may leave tree cells in SLVT that a full timing
  update would allow to change. How many was not measured.
- The first ECO pass's route has stopped with DRT-1231 on three scan pins
  of unchanged flops in two earlier layouts, and routed clean in a later
  session. The Makefile allows five sessions. The cause is not found.
- In run full-8, detailed route rewired 1,905 of the 1,906 clock nets
  that the clock stage had routed first, with their lengths unchanged. It
  has not been counted since, and the cause is not found.
- Sign-off's DRC runs the deck on 128 of the die's 638 windows, drawn by
  its seed. The other windows have not been checked.
- The lock check reads the locked limits only in a checkout beside the
  lock folder, as in the record run. Other clones read it as not
  applicable.
- Two mutants survive (28 of 30 caught, 20 of 20 in control logic), in the
  transmit FIFO's released-pointer synchronizer and the receive FIFO's
  acknowledgement synchronizer. The specification gives the reasons
  (Verification, Surviving mutants).
- `hxe_cfg`, `hxe_tracker` and `hxe_dedup` each hold the same four-deep
  wide queue, which one shared module would serve.
