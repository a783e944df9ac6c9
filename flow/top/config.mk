# ORFS settings for ldq_top (included by mk/top_flow.mk through DESIGN_CONFIG)

export DESIGN_NAME = ldq_top
export DESIGN_NICKNAME = ldq_top
export PLATFORM = asap7
export PLATFORM_DIR = $(LDQ_ROOT)/build/platform/asap7

# Run control
export NUM_CORES = 6
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# Synthesis
# The hardened bank comes in as Liberty and LEF only, so Yosys keeps ldq_bank as a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_RTL_FILES)
export SDC_FILE = $(LDQ_ROOT)/flow/top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Hardened bank views
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB_SLOW)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST)

# Floorplan
# Two rows of four 114.48 x 57.24 um banks with 8.64 um channels and a 24.3 um spine:
# 4 x 114.48 + 3 x 8.64 = 483.84 um of row plus 6.048 um at each end, and 2 x 57.24 + 24.3 = 138.78 um.
# Both sizes are whole multiples of the site (0.054 x 0.27 um), and floorplan.tcl checks the fit.
# The spine's height is set by the wires along it. About 1,040 nets cross the middle of the placed
# spine, and after the global router's derating M2, M4 and M6 give about 51 tracks a micron there.
# At 21.6 um (1,100 tracks) the global route stalled at an overflow of 13 to 15 in the spine's
# centre. At 24.3 um (1,240 tracks, 84% taken by the crossing nets) it converged without overflow.
export DIE_AREA = 0 0 495.936 138.78
export CORE_AREA = 0 0 495.936 138.78
export FOOTPRINT_TCL = $(LDQ_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LDQ_ROOT)/flow/top/floorplan_post.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export ROW_MIN_WIDTH = 14
export TAPCELL_TCL = $(LDQ_ROOT)/flow/common/tapcell.tcl
export POST_TAPCELL_TCL = $(LDQ_ROOT)/flow/top/clock_ports.tcl
export PDN_TCL = $(LDQ_ROOT)/flow/top/pdn.tcl

# Placement
# Routability mode is off. Its congestion comes from the wires that pass through the spine, which no
# inflation of the spine's cells can relieve, and against the fixed banks the inflation rounds
# made the result swing between runs. Global routing takes the layer adjustments instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.50
# One free site on each side of every cell. The first detailed route spent its last 25 iterations
# on M2 shorts between neighbouring cells' pin wires in the spine's densest bins (about 16 pins a
# square micron at x = 220 to 265 um).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# repair_design works to 80% of the slew and capacitance limits. At the full limit, 120 pins of the
# first routed top were over the slew limit after extraction.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(LDQ_ROOT)/flow/top/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(LDQ_ROOT)/flow/top/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(LDQ_ROOT)/flow/top/detail_place_post.tcl

# Scan
# Chains 32 to 38 take the top's clk flops and chain 39 its rp_clk flops. The bank chains 0 to 31
# only pass through. No chain may end on the first stage of a synchroniser.
export SCAN_ENABLE_PORT = scan_en
export SCAN_PLAN = clk {32 33 34 35 36 37 38} rp_clk {39}
export SCAN_MAX_LENGTH = 600
export SCAN_NOT_LAST = *sync*meta*
export SLVT_MAX_PCT = 25

# Routing
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and final report
include $(LDQ_ROOT)/flow/top/backend.mk
