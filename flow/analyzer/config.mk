include flow/common/settings.mk

export DESIGN_NAME = analyzer

# SYNTHESIS
export VERILOG_FILES = rtl/pangolin_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/analyzer/*.sv))
export SDC_FILE = flow/analyzer/flow.sdc
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline comes from the first netlist: 3,550 um2 of cells, 275 um2 more
# for the scan flops, 150 um2 for five hold buffers on each of the 406 SRAM
# inputs and 45 um2 of taps, plus 10% for the tree and repair, and 1,790 um2
# of SRAM. At 53% routed utilization that needs 11,720 um2 of core, kept at
# the plan's aspect of 92 by 114.
export DIE_AREA = 0 0 99.414 122.58
export CORE_AREA = 1.08 1.08 98.334 121.5
export MACRO_PLACEMENT_TCL = flow/analyzer/macro_place.tcl

# PLACEMENT
# The four chains are stitched on the first, pin-free placement, so the pin
# placer then puts the scan ports beside the chain ends.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/analyzer/io_place.tcl

# CLOCK TREE
# The SRAM clock pins join the register tree's leaves after the tree is
# built (flow/common/pre_cts.tcl and post_cts.tcl).
export PRE_CTS_TCL = flow/common/pre_cts.tcl
# The tree builder's delay buffers, which balance the clock gates' branches
# as a group, are left out: balance_clock.tcl places each gate on the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -delay_buffer_derate 0 -buf_list {$(CTS_BUF_LIST)}
export FUNC_SDC = flow/analyzer/flow.sdc
