# DESIGN
DESIGN_TOP     = hxe
TOP_PARAMETERS = GATHER_ENTRIES 56
MACROS         = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
SDC_FUNC       = constraints/hxe_func.sdc

# SYNTHESIS
CLOCK_PERIOD_PS = 1000
SYNTH_LOGIC_VT  = L R
DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*
TIEHI_CELL      = TIEHIx1_ASAP7_75t_R H
TIELO_CELL      = TIELOx1_ASAP7_75t_R L
BUFFER_CELL     = BUFx2_ASAP7_75t_R A Y

# FLOORPLAN
CORE_UTILIZATION = 54
ASPECT_RATIO     = 1.3
CORE_MARGIN      = 2.16
MACRO_HALO       = 2.0
PIN_CHANNEL      = 10.0

# TAPS AND POWER
TAP_CELL     = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
PDN_M5_STRAP = 0.12 5.4 0.3
PDN_M6_STRAP = 0.288 5.4 0.513
PDN_M7_STRAP = 0.544 10.8 2.0
PDN_MACRO_M5 = 0.12 4.32 1.08

# PLACEMENT
PLACE_DENSITY = 0.60
THREADS       = 8
ROUTE_THREADS = 14
REPAIR_VT     = L R
# Setup repair at global route and in the ECO may also take SLVT cells
# (the tree's 2.8% in run full-6, against the 25% cap).
SETUP_REPAIR_VT = L R SL

# CLOCK TREE
# Own trees (flow/clock_tree.tcl): leaf groups of at most CTS_LEAF_SINKS
# flops (CTS_GATE_SINKS behind a clock gate) within CTS_LEAF_SPAN um (half
# perimeter), CTS_FANOUT above them.
# Groups of up to CTS_BARRIER_SPAN um are cut where a macro lies between
# their pins, for the gates' copies, the leaf groups and tree levels up to
# CTS_BARRIER_LEVELS; 0 turns it off. Cut at 160 um, the level-1 nets kept
# their length in global routing, but the uneven groups raised the skew at
# placement from 77 to 108 ps and at global route from 160 to 241 ps (run
# full-2 trials), so it is off.
# A group of too many pins is cut into the fewest pieces that the limit
# allows (flow/clone_gates.tcl). At 32 pins a leaf that gave 999 gate copies,
# where halving at 24 gave 1,343: on one placement, with an activity of 0.1
# at TT, the clock network read 14.6 mW against 16.7, skew before routing 93
# against 112 ps, and hold repair added 7,983 buffers against 8,951
# (runs/clock-2.rst). Laid out (run full-16), sign-off's clock-pin slew at TT
# was 80.3 ps against 60 ps on 507 pins, all behind 31 ICGx4 gates of 30 to
# 32 flops; the leaf buffers (BUFx6f) drove 32 flops at up to 45.4 ps. In a
# probe on that run's sign-off parasitics at TT, the worst pin behind an
# ICGx4 was 50.2 ps for gates of 13 to 16 flops, 55.3 ps for 21 to 24 and
# 80.3 ps for 29 to 32. So the clock gates' copies take at most
# CTS_GATE_SINKS flops, the leaf buffers keep CTS_LEAF_SINKS, and the gate is
# an ICGx5, which has the ICGx4's clock-pin load and, swapped in for the 31
# gates of run full-16, left 72.9 ps against 80.3.
CTS_LEAF_SINKS       = 32
CTS_GATE_SINKS       = 24
CTS_LEAF_SPAN        = 40
CTS_BARRIER_SPAN     = 0
CTS_BARRIER_LEVELS   = 2
CTS_FANOUT           = 8
# The tree's buffers and gates are SLVT: at the tree stage clk_core's latest
# insertion fell from 388.0 to 334.6 ps and its skew from 76.6 to 65.7 ps
# against LVT (run clock-1), for about 2,000 of 68,000 cells.
# Level 1 and the leaf drivers carry at most 8 loads or 24 flops within 80
# and 40 um, and level 2 spans 160 um. Resized so on release 1.0's routed
# database (from BUFx16f and BUFx12), they took 3.0 mW off the standard
# cells' 23.8 mW at TT under the workload, with the same latest insertion and
# skew within 10 ps (runs/power-1.rst). A macro clock pin keeps its BUFx16f,
# so that the macros stay one leaf stage early.
CTS_LEAF_BUFFER      = BUFx6f_ASAP7_75t_SL
CTS_TREE_BUFFER      = BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_MACRO_BUFFER     = BUFx16f_ASAP7_75t_SL
CTS_PORT_BUFFER      = BUFx16f_ASAP7_75t_SL
CTS_CLOCK_GATE       = ICGx5_ASAP7_75t_SL
CTS_WIRE_LAYER       = M5
CTS_DELAY_BUFFER     = BUFx4_ASAP7_75t_L
CTS_FAB_OFFSET       = 35
# Hold repair at the tree stage aims HOLD_MARGIN ps past zero on the
# placement estimate. At 5 ps, FF hold lost 9.8 ps to the final database
# (+5.0 to -4.8 ps) and the ECO then had 940 endpoints under its margin, whose
# 988 buffers its detailed route could not finish (385 violations, run
# full-7). With the margin here the main route carries those buffers.
HOLD_MARGIN          = 15
# Slew and capacitance repair at the tree and global-route stages aims this
# many percent under the limits (41 pins over the slew limit after the ECO
# of run full-6, where it aimed at the limits).
REPAIR_SLEW_MARGIN   = 20

# ROUTING
# Clock nets that drive no register (the tree's upper levels) take M6 and M7,
# where the signals leave room and the wires have 40% less resistance than
# M5; routed with the signals on M4 to M7 they were detoured, and clk_core's
# skew rose from 83 to 277 ps in global routing (run full-1), on M6 and M7 to
# 160 ps (run full-2 trials). The clock nets are routed with double spacing
# on M4 to M7 (CLOCK_SPACING, in um; M2 and M3 at the default). With
# CLOCK_SPACING_NETS = upper only the nets that drive no register keep it
# for the signals' route; with all, every clock net does (run full-6, whose
# detailed route took 1 h 55 min against 18.5 min without the rule). Setup repair at
# global route is bounded in iterations and aims 40 ps past zero, since
# extraction takes some back (35.6 ps in run full-7, 30 ps in full-6, with
# an aim of 20 ps). Hold repair there is off: 2,785
# endpoints missed by up to 158.9 ps at global route in run full-2, and a
# repair that waits for the router on each of them does not end in a session
# (run full-1).
MIN_ROUTING_LAYER        = M2
MAX_ROUTING_LAYER        = M7
MIN_CLOCK_ROUTING_LAYER  = M6
ROUTING_LAYER_ADJUSTMENT = 0.25
CLOCK_SPACING            = M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064
CLOCK_SPACING_NETS       = upper
GROUTE_SETUP_MARGIN      = 40
GROUTE_REPAIR_ITERATIONS = 300
GROUTE_HOLD_ITERATIONS   = 0
# Detailed route stops after ROUTE_END_ITERATIONS iterations; at 12 it left
# two Metal3 spacing violations against the rails (run full-7).
ROUTE_END_ITERATIONS     = 20

# ECO
# Setup repair on the routed database is bounded in iterations and aims
# ECO_SETUP_MARGIN ps past zero: aimed at zero, it read +0.3 ps and the
# routes of its changes and of the hold buffers left -9.8 ps (run full-7).
# Hold repair aims ECO_HOLD_MARGIN ps past zero and keeps every setup slack
# above zero. The margin covers the typical corner, which the stage does not
# load, and the estimated wires of the new buffers: in run full-7 FF hold
# came out 4.4 ps under the aim of 10 ps once routed, and in full-6 sign-off's
# extraction read 1.4 ps under the flow's.
ECO_HOLD_MARGIN      = 8
ECO_SETUP_MARGIN     = 10
ECO_SETUP_ITERATIONS = 200
# First pass: a net with a load over ECO_SLEW_SPLIT_PS at SS after the
# ECO's repair_design gets an ECO_SLEW_BUFFER halfway to its far loads
# (flow/eco.tcl, long-net slew). The limit is 320 ps; the 50 ps left cover
# the new wires' route. On run full-8's ECO database, 64 pins were over
# 270 ps and 15 over 320 ps; run full-9 left 2 over 320 ps.
ECO_SLEW_SPLIT_PS    = 270
ECO_SLEW_BUFFER      = BUFx4f_ASAP7_75t_R
# Second pass, on the first pass's routed and extracted database: a net with
# a load over ECO_SLEW_FIX_PS at SS gets an ECO_SLEW_DRIVER for its far loads
# (flow/eco.tcl, long-net drive). 20 ps under the limit cover the changed
# nets' new route.
ECO_SLEW_FIX_PS      = 300
ECO_SLEW_DRIVER      = BUFx24_ASAP7_75t_R
# Each pass: a leaf driver with a flop clock pin over ECO_CLOCK_SLEW_SS ps at
# SS gets its SLVT twin, then the next size of its chain, until its flops
# are under (flow/eco.tcl, clock-pin slew). Sign-off's limit is 60 ps at TT;
# on run full-16's sign-off parasitics a clock pin's slew at SS was at least
# 1.23 times that at TT, so 68 ps at SS is at most 55.3 ps at TT, and the
# 4.7 ps left cover the resized cells' new route.
ECO_CLOCK_SLEW_SS    = 68
ECO_CLOCK_GATE_SIZES = ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
ECO_CLOCK_LEAF_SIZES = BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Last step: a net with a pin still over the slew limit on an SLVT driver
# gets an ECO_REPEAT_BUFFER at most every ECO_REPEAT_SPAN um on the straight
# line from its driver to its slow loads (flow/eco_slew.tcl, repeaters).
# Run full-17's worst such net read 753.9 ps at SS over 143 um in a line,
# routed about 370 um on M2 and M3; a wire's slew grows with the square of
# its length, so a third of it is about a ninth.
ECO_REPEAT_BUFFER    = BUFx4f_ASAP7_75t_R
ECO_REPEAT_SPAN      = 50
# First pass: each clock-tree cell takes the slowest of RVT and LVT that
# keeps every flop below it no later than its clock's latest flop, and every
# macro clock pin ECO_CLOCK_MACRO_AHEAD ps ahead of that, and that leaves no
# sink below it with less than ECO_CLOCK_SETUP_FLOOR ps of setup slack on
# the paths that it launches or ECO_CLOCK_HOLD_FLOOR ps of hold slack on
# those that it captures, on sign-off's parasitics (flow/clock_vt.tcl). The
# hold repair that follows takes the hold misses. Trials on run full-13's
# final database (clk_core skew 89.2 ps, setup +27.0 ps at SS, hold -7.3 ps
# at FF):
#   macro ahead, setup, hold floor   clk_core skew   setup   hold   macro offset
#   30 ps, 15 ps, 0 ps                   78.7 ps     +15.0   -5.1     29.8 ps
#   25 ps, 10 ps, -10 ps                 69.1 ps     +17.5   -3.0     29.2 ps
ECO_CLOCK_MACRO_AHEAD = 25
ECO_CLOCK_SETUP_FLOOR = 10
ECO_CLOCK_HOLD_FLOOR  = -10

# FINISHING
FILL_CELLS      = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
GDS_BLACK_BOXES = fake.*
