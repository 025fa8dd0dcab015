include = "signoff/hxe.limits.toml"
design = "design.json"
# clk_fab is clk_core divided by two in the chip clock generator and
# rise-aligned at the pins (architecture, clocks), so the two keep a fixed
# phase; every path between them is timed on one core period.
related_clocks = [["clk_core", "clk_fab"]]

# The ECO stage's layout is signed off; -D layout=final names the final
# stage's, from which the ECO stage reads sign-off's parasitics.
[vars]
layout = "eco"

[files]
synth = "build/flow/synth/hxe.synth.v"
odb = "build/flow/$layout/hxe.$layout.odb"
gds = "build/flow/$layout/hxe.gds"

[[mode]]
name = "func"
sdc = ["constraints/hxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# HAND-OFF VIEWS
# make views writes them from the final database, and make update-views
# copies them here.
# The power activity is the workload run's, up to the end of release 1.0's
# sequence. The back-to-back batches that follow it measure the send rate
# only, so the power goal keeps its basis.
[power]
workload = "test=workload"
to_ns = "power_window_end_ns"

# Standard-cell power under the workload at TT: release 1.0 read 23.86 mW
# (power_mw 136.14 less macro_power_mw 112.28, run full-9's two-pass ECO
# database), and the goal lies 10% below it.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 21.4

[[rebuilt]]
committed = "views/hxe.lef"
built = "build/views/hxe.lef"

[[rebuilt]]
committed = "views/hxe_func_ss.lib"
built = "build/views/hxe_func_ss.lib"

[[rebuilt]]
committed = "views/hxe_func_ff.lib"
built = "build/views/hxe_func_ff.lib"

[[rebuilt]]
committed = "views/hxe_shift_ss.lib"
built = "build/views/hxe_shift_ss.lib"

[[rebuilt]]
committed = "views/hxe_shift_ff.lib"
built = "build/views/hxe_shift_ff.lib"

[[rebuilt]]
committed = "views/hxe_func_ss_early.lib"
built = "build/views/hxe_func_ss_early.lib"

[[rebuilt]]
committed = "views/hxe_func_ff_early.lib"
built = "build/views/hxe_func_ff_early.lib"

[[rebuilt]]
committed = "views/hxe_shift_ss_early.lib"
built = "build/views/hxe_shift_ss_early.lib"

[[rebuilt]]
committed = "views/hxe_shift_ff_early.lib"
built = "build/views/hxe_shift_ff_early.lib"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/views/pin_order.rst"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain registers after floorplan, and the chains are stitched by location after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_lnk_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a three-stage reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_lnk_n"]
modes = ["shift"]
reason = "scan_mode bypasses every reset synchronizer, so the tester drives each reset as a synchronous input"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.wr_request", "u_tx_fifo.wr_ack", "u_tx_fifo.g_transmit.packet_gray", "u_tx_fifo.g_transmit.packet_count[5]", "u_tx_fifo.rd_request", "u_tx_fifo.rd_ack", "u_tx_fifo.released_gray", "u_tx_fifo.released[6]"]
modes = ["func", "shift"]
reason = "transmit FIFO: flush request and acknowledge levels, Gray packet count (core to link) and Gray released pointer (link to core), each through a two-flop synchronizer; a Gray code's top bit equals the binary count's, so synthesis keeps one register under the binary name (packet_count[5], released[6])"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_request", "u_rx_fifo.wr_ack", "u_rx_fifo.g_receive.wr_gray", "u_rx_fifo.rd_request", "u_rx_fifo.rd_ack", "u_rx_fifo.released_gray", "u_rx_fifo.released[6]"]
modes = ["func", "shift"]
reason = "receive FIFO: flush request and acknowledge levels, Gray write pointer (link to core) and Gray released pointer (core to link), each through a two-flop synchronizer; a Gray code's top bit equals the binary count's, so synthesis keeps one register under the binary name (released[6])"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_receive.sop_column"]
modes = ["func", "shift"]
reason = "start-of-packet column, read on the core side only at places that the synchronized write pointer has passed"

[[allow]]
what = "constant_output"
names = ["fab_out_tag[6]"]
reason = "the tag is a tracker entry's index, sized for the legal 96 entries; with GATHER_ENTRIES = 56 the tags run 0 to 55, so bit 6 is always 0"

[[fault]]
patch = "tests/faults/bench_miss_waits_for_bank.patch"
fails = "bench:run/test=receive"

[[fault]]
patch = "tests/faults/bench_slow_packet_preparation.patch"
fails = "bench:run/test=flush"

[[fault]]
patch = "tests/faults/bench_fab_out_type_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bench_fab_out_tag_cleared.patch"
fails = "bench"
