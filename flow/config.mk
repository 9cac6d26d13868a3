# Cunner-ILM flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PLATFORM = asap7
export DESIGN_NAME = cunner_ilm
export DESIGN_NICKNAME = cunner_ilm

# Macros
MACRO_NAMES = fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Constraints
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export SDC_FILE = $(FLOW_SDC)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export CORNER = WC
# The first threshold voltage named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
# Leave adders to ABC's delay mapping, which the stock FAx1 and HAxp5 map is too slow for at 1 GHz.
export ADDER_MAP_FILE :=
# Keep state machines as written, so that their registers keep the RTL's names and encoding.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl

# Corners for timing and repair
# The flow reads copies of the register libraries whose clock gates have no `when` on their clock
# arcs, as sign-off does. With the condition, OpenSTA passes no edge through a gate whose ENA or SE
# is held at 1, and leaves every register behind it untimed (the unit gates in shift mode).
export FLOW_LIBERTY = $(WORK_HOME)/liberty
flow_gate_libraries = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLOW_LIBERTY)/$(notdir $(lib:.gz=)),$(lib)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call flow_gate_libraries,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call flow_gate_libraries,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Floorplan
export TARGET_UTILIZATION = 54
# The outline frozen at RTL freeze: 960 rows of 0.27 um and 4,800 sites of 0.054 um, set by the macro row
export CORE_SIDE = 259.2
# Eight rows between die and core, room for the pins to enter the channels.
export CORE_MARGIN = 2.16
export BUMP_PITCH = 50
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/core_size.tcl
# The pins are frozen against release 1.2, so the floorplan places each where release 1.2 has it
# (make flow-frozen-pins writes the file) and the pin placer is not run.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins_frozen.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_checks.tcl

# Placement
export PLACE_DENSITY = 0.50
# The group roots in the channel mouths before placement, then scan insertion, then the roots at
# their flops' centroids
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/root_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_after.tcl
export SCAN_CHAINS = 16
export SCAN_GROUPS = 4

# Spare cells, placed after scan insertion and repair so that the chains never see them
# An 18 um grid gives 98 clusters over the band and channels, with no register more than 17.6 um
# from one (run G's resized database).
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_insert.tcl
export SPARE_PITCH = 18
export SPARE_REACH = 20
export SPARE_FLAVOUR = R

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_before.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_after.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Clusters of 24 sinks within 20 um keep each leaf buffer next to its sinks for the 60 ps clock slew
# at TT. Clusters of 16 left 834 buffers below the trunk against release 1.1's 790, and 24 leave 699
# with the same worst slew.
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
# Trees of one clock are matched at their roots to within this many ps after the build.
export CLOCK_BALANCE_TOLERANCE = 10
# Port registers are brought within half this many ps of the mean of every register, which leaves
# 22.5 ps of the 35 ps that release 2.0 allows for routing.
export CLOCK_PORT_TARGET = 25
# The buffer that delays early port registers at their leaves. Most port registers are always-on,
# so it clocks at idle: BUFx8 there drew 0.111 mW of the idle slice's 1.25 mW.
export CLOCK_CENTRE_BUFFER = BUFx4_ASAP7_75t_L
# Clock sinks are split off a leaf above this slew at the slow corner. A slew set by a long leaf wire
# is about the same at every corner, so the limit stays under sign-off's 60 ps at TT.
export CLOCK_SLEW_LIMIT = 55
# The trunk from the clk_core pin to the root muxes has a BUFx12 at most this many um apart.
export CLOCK_TRUNK_FEED = 60
# Release 1.2's mean clk_core arrival at the registers at SS in ps, which the port budgets and the
# chip's clock balance count from, and the ratio of the flow's estimate of a tree's mean to its
# extracted mean (release 1.1: 720.2 against 639.4 ps at SS on one routed database). The trunk is
# delayed until the estimated mean is nearest their product.
export CLOCK_MEAN_TARGET = 653.3
export CLOCK_ESTIMATE_RATIO = 1.1264
# The ECO's clock session trims the trunk on the extracted wires to within this many ps of the
# target, then sizes the last two delay buffers for the mean nearest it. One delay buffer moves the
# mean by about 24 ps, so a tolerance of 4 ps overshot on f434aff's base (658.6 ps with one
# buffer out, 634.5 ps with two, 638.7 ps after the sizing); 8 ps stops inside the 10 ps that
# release 2.0 allows.
export CLOCK_MEAN_TOLERANCE = 8
# The planned clk_core arrival at the root gates at SS in ps. Before the trees the root gate
# enables are timed with the gates this far into the clock and the registers as release 1.2 clocked
# them.
export ENABLE_GATE_LATENCY = 380

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_after.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GDS: the regfile has no layout in the platform, so its cell stays empty in the merge
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl
