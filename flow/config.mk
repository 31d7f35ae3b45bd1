export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lsg
export DESIGN_NICKNAME = lsg

# sources
RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/lsg_pkg.sv $(filter-out %/lsg_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/lsg_func.sdc

# sram views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# corners for repair; the SRAMs' fast view is characterized at -55 C, the cells' at -40 C
export CORNERS = slow fast

# threads of each stage. A stage repeats exactly only at the same thread count, and every recorded run used eight,
# which lets make signoff lay out both revisions side by side on 15 cores.
export NUM_CORES = 8

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6734

# floorplan, in um; the outline is the die's width and height. The core outside the macros is twice the cell area
# after the clock trees and their repair (1,117,565 um2 in run cts-04), at the plan's height.
export LSG_OUTLINE ?= 2640 1292
export CORE_MARGIN = 10
export MACRO_GAP = 40
export SPINE_GAP = 3
export PIN_CORRIDOR = 80
export MACRO_HALO = 10
export MIN_ROW_WIDTH = 100

# the shading region at the east end of the north band, whose density the placement report gives: its width from the
# core's east edge
export SHADING_REGION_WIDTH = 400

# placed standard-cell area over the core outside the macros: the plan's 50%, and two points for a trial outline
export UTILIZATION_MAX = 0.52
# and no band above the highlight revision's planned 55%, so that the base leaves it room
export BAND_DENSITY_MAX = 0.55

# power grid, in um
export PDN_METAL5_WIDTH = 2.0
export PDN_METAL5_PITCH = 30.0
export PDN_METAL5_OFFSET = 5.0
export PDN_TOPMETAL1_WIDTH = 4.0
export PDN_TOPMETAL1_PITCH = 75.6
export PDN_TOPMETAL1_OFFSET = 20.0

# scan
export SCAN_CHAINS = 8

# placement and repair; signals stay on Metal5 and below. Tie cells are shared by up to the Liberty fanout limit of
# loads within a bin, in um.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60
# Both revisions take routability-driven placement and the layer adjustments below. The highlight's global route
# converged only so: it overflowed 15 edges with Metal3 held back 40% and Metal5 5%, all in the channel below the
# falloff table, where a column of supply vias under a TopMetal1 strap at x = 2,410 um leaves 17 to 18 horizontal
# tracks per gcell (runs trial-04, route-14 and trial-06). The base of release 1.1 took 92 more signal nets and 16
# more clock nets across the spine than release 1.0 with the stock placement, and the pads stage's global route then
# overflowed 3,751 gcells over the spine macros, where the highlight's placement of the same RTL left none (r11-base).
export PLACE_ROUTABILITY ?= 1
export TIE_FANOUT = 8
export TIE_BIN = 50

# global route of the placed design, and by layer after the clock trees
export ROUTING_LAYER_ADJUSTMENT = 0.3
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0
# most of the Metal2 and Metal4 tracks in an opening of the spine rows that the global routes of crossing nets may take,
# at the global-route cell boundary nearest either row's middle line (scripts/check_spine.tcl). The plan sizes the
# openings for at most half; route-11's global routes took 52.6% in gap 1 and 49.5% in gap 2 at the middle lines and
# route clean (clean-04's: 50.0% and 49.5% on the cell boundaries). The bar stands within the 60% of the two
# layers that the global route's adjustments leave (35% of Metal2, 85% of Metal4), beyond which crossings overflow or
# run to a farther opening.
export SPINE_TRACK_USE_MAX = 55

# clock trees; the Liberty fanout limit of 8 binds them too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
# The builder puts the list's strongest buffer at every level, leaves too: in the base of run repair-04, 1,026
# sg13g2_buf_8 of the clk tree stood in the north band, whose density ended at 56.1%. The leaves take sg13g2_buf_4,
# which on the base's placement kept the tree's spread at slow (0.548 ns against 0.585) and its clock pins' slew (35
# over 0.15 ns at slow against 38), and took 4,300 um2 out of the north band's tree. Leaves of sg13g2_buf_2 took 9,200
# um2 out, but on the extracted routes they left 117 port registers up to 0.709 ns ahead of the clk mean at slow,
# against sign-off's 0.5 and 0.6 ns (run repair-05).
export CTS_SINK_BUFFER = sg13g2_buf_4

# aclk root padding: the cells that the chain may use and its longest length, then in ns the mismatch to clk's mean
# insertion delay at which refinement stops, and the plan's limit at every corner
export CLOCK_PAD_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_PAD_LIMIT = 24
export CLOCK_MATCH_TOLERANCE = 0.03
export CLOCK_MATCH_LIMIT = 0.1
# the cells that the ECO's later rounds try on two pads together, and how many of the pairs predicted best they time
export CLOCK_PAD_PAIR_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_PAD_PAIR_TRIES = 8
# the delay cells that the ECO's later rounds try ahead of a leaf buffer for useful skew, and the setup slack in ns
# that a cell must gain to be kept
export LEAF_SKEW_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export LEAF_SKEW_GAIN = 0.02
# clk balance on the global routes: delay cells with their delay at slow in ns, longest first (measured ahead of the
# clk root buffer on the global routes of a clean build), ahead of tree buffers whose registers arrive over
# CLOCK_BALANCE_MIN ns before the CLOCK_BALANCE_QUANTILE quantile of all arrivals at slow; at most
# CLOCK_BALANCE_LIMIT cells
export CLOCK_BALANCE_CELLS = sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.10
export CLOCK_BALANCE_QUANTILE = 0.9
export CLOCK_BALANCE_MIN = 0.08
export CLOCK_BALANCE_LIMIT = 600

# repair on the global routes: margins in % on the Liberty slew and capacitance limits, for the nets round the macro
# rows whose Metal5 runs the estimates undercount (a 1,438 um read-back net: 0.164 pF and 2.43 ns estimated, 0.298 pF
# and 4.42 ns at sign-off in route-08)
export GROUTE_SLEW_MARGIN = 30
export GROUTE_CAP_MARGIN = 20

# repair after the tree, in ns
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
# the setup slack that each repair on the routed design keeps for the detailed route after it: repaired to zero slack
# on the estimates of the nets that it changed, each detailed route took back 0.45, 0.08 and 0.13 ns (the highlight of
# run clean-05)
export ECO_SETUP_MARGIN = 0.15
# the ECO's second hold repair, on its own extracted routes, after which no clock net is routed again
export HOLD_ECO_MARGIN = 0.05
# a hold cell leaves the routed design when it would keep HOLD_ECO_MARGIN plus this much hold slack without it
export HOLD_RECOVER_GUARD = 0.10
# and the slew and capacitance margin in percent of its repair_design
export ECO_DESIGN_MARGIN = 10
# repairs on the routed design, the first included; the third also chooses the aclk pads again and mends the clocks,
# and the fourth repairs on their routes. With two, the base of run repair-02 left 11 clock pins over sign-off's slew
# limit and the slow corner 0.361 ns short of setup.
export ECO_ROUNDS ?= 4

# routing; decap cells break M1.b on this kit, so the fill is plain
export ANTENNA_DIODE = sg13g2_antennanp
# detailed-route violations that the route stage may hand to the ECO stage
export ROUTE_VIOLATIONS_MAX = 20

# ECO on the routed database: a driver on a failing path whose net carries this load in pF gets a buffer beside it
export HEAVY_NET_LOAD = 0.08
export HEAVY_NET_BUFFER = sg13g2_buf_8
# and 1 to do so in every round on the ECO's own routes as well as in the first
export HEAVY_NET_EVERY_ROUND = 1
# buffers that the ECO replaces by HEAVY_NET_BUFFER on a failing path, and drivers that need no buffer beside them
export HEAVY_WEAK_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export HEAVY_STRONG_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
# ECO: an SRAM whose read misses by more than this many ns takes its clock from an earlier clk net, with a load pin
# within SRAM_TAP_REACH um of its clock buffer
export SRAM_READ_MARGIN = 0.1
export SRAM_TAP_REACH = 400
# ECO on the routed database: a clock buffer whose sinks see more than this slew in ns at the slow corner takes the
# next stronger buffer (sign-off holds clock pins to 150 ps at typical, which is about 190 ps at slow)
export CLOCK_SLEW_ECO = 0.19
export CLOCK_BUFFER_LADDER = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# ECO: a register on a port path whose clock arrives more than this many ns ahead of its clock's mean at the slow
# corner gets this cell on its clock pin, at most CLOCK_PORT_MAX of them. Sign-off holds them within 0.5 ns in func
# and 0.6 ns in shift, where the reset bypass makes every register with a synchronous reset a port register.
export CLOCK_PORT_EARLY = 0.58
# and the bound for the registers on port paths of the functional arcs, which sign-off holds within 0.5 ns at slow
export CLOCK_PORT_EARLY_FUNC = 0.45
export CLOCK_PORT_DELAY_CELL = sg13g2_buf_2
export CLOCK_PORT_MAX = 32
# ECO: 1 gives a port register later than its bound after its clock's mean an earlier clock net of its branch
export CLOCK_PORT_LATE_MOVE = 1
# ECO: the delay cell between each reset port and its synchronizer's first stage, for hold in shift
export RESET_HOLD_DELAY_CELL = sg13g2_dlygate4sd3_1
# extraction: capacitance factor of each timing corner against the kit's nominal rules, as sign-off's corners take
# them (maximum capacitance at slow, minimum at fast)
export RC_CORNER_CAP = slow 1.12 fast 0.88
# signal wire capacitance by layer in fF/um for the global-route estimates, in place of the platform's; empty keeps the
# platform's. The fitted figures come from route-11's extracted nets (scripts/fit_layer_capacitance.py, run route-14).
LAYER_CAPACITANCE_FITTED = Metal2 0.148 Metal3 0.153 Metal4 0.164 Metal5 0.163
export LAYER_CAPACITANCE ?= $(LAYER_CAPACITANCE_FITTED)
export ANTENNA_RATIO_MARGIN = 20
export ANTENNA_ITERATIONS = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
