# ============================================================================
# config.mk : ORFS settings of the cluster top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW = $(PROJECT_ROOT)/flow/gbdt_cluster

include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME     = gbdt_cluster
export DESIGN_NICKNAME = gbdt_cluster
export PROJECT_DIR     = $(PROJECT_ROOT)
export TOP_FLOW_DIR    = $(TOP_FLOW)

# The partition's hand-off views (Liberty at SS, TT and FF, LEF, GDS) are
# used once they exist. Until then abstract.tcl writes the Liberty views and
# the LEF from the partition's latest database.
PARTITION_HANDOFF = $(PROJECT_ROOT)/build/gbdt_partition/views
ifneq ($(wildcard $(PARTITION_HANDOFF)/gbdt_partition_ff.lib),)
export PARTITION_VIEWS ?= $(PARTITION_HANDOFF)
else
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/gbdt_cluster/abstract
endif

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/gbdt_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/gbdt_cluster.sdc

# The partition, the border tables and the ID FIFO are black boxes, declared
# to the front end by their Liberty views alone. The partition's RTL is left
# out, because the front end would give its black box the generate indices
# of its body as parameters.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PARTITION_VIEWS)/gbdt_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PARTITION_VIEWS)/gbdt_partition_ss.lib

# ============================================================================
# Floorplan
# ============================================================================

export CHANNEL_LIMIT     = 10.0
export KEEPOUT_SIZE      = 25.0
export CORRIDOR_WIDTH    = 3.0
export WEST_COLUMN       = 5.4
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# No chain may end on the first stage of a synchronizer.
export SCAN_EXCLUDE = *_sync.meta*

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/pre_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY        = 0.50
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks

export SCAN_CHAIN_CLOCKS     = clk 32 33 34 pclk 35
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/repair_setup.tcl

# ============================================================================
# Clock tree
# ============================================================================

# From the tree on, every session holds the slow and the fast corner, each
# with the partition's view of that corner and the SRAMs' typical views.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/gbdt_partition_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/gbdt_partition_ff.lib

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/set_rc.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Left to itself the builder chose clusters of 30 and still gave one leaf 33
# loads, over the fanout limit of 32.
export CTS_CLUSTER_SIZE = 24

# The tree is built for the registers alone. The SRAMs are then tapped from
# it, and the partitions are clocked ahead of a delay in its trunk that
# balances them with the insertion delay of their view.
export PRE_CTS_TCL  = $(TOP_FLOW)/detach_clocks.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_done.tcl

export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)
export MACRO_CLOCK_LEAD       = 60

# Hold is repaired 15 ps past the 8 ps uncertainty. At 10 ps, two scan-input
# endpoints missed by 0.6 ps at FF in sign-off after routing.
export HOLD_SLACK_MARGIN      = 15

# ============================================================================
# Global routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_start.tcl

# The gate branches and the trunk delay are trimmed again on the routing
# guides, from the net below the trunk chain.
export CLOCK_TREE_ROOT   = clk_core
export TRUNK_BALANCE_TCL = $(TOP_FLOW)/balance_trunk.tcl

# The repair after global routing aims 20% inside the slew limit. Without a
# margin, 141 pins broke the limit at SS once the routed wires were
# extracted, among them scan-out ports behind long repeater runs.
export SLEW_MARGIN = 20

# ============================================================================
# Detailed routing
# ============================================================================

# Shorts that the router cannot mend took ten minutes an iteration in its
# stubborn-tile passes, so it stops after this many and leaves them to the
# report.
export DETAILED_ROUTE_END_ITERATION = 12

# ============================================================================
# Finishing
# ============================================================================

# The partition's layout is merged into the top's. The SRAMs have no layout
# in the platform and stay empty cells.
export ADDITIONAL_GDS   = $(PARTITION_VIEWS)/gbdt_partition.gds
export GDS_ALLOW_EMPTY  = fake.*

# M8 and M9 carry no resistance in the platform, which stops the final
# report's drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl

# ============================================================================
# Routing
# ============================================================================

export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M6
export IO_PLACER_V       = M5 M7
