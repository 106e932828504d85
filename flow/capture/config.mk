include flow/common/settings.mk

export DESIGN_NAME = capture

# SYNTHESIS
export VERILOG_FILES = rtl/pangolin_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/capture/*.sv))
export SDC_FILE = flow/capture/flow.sdc
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The width is the sample register column (12 um), the ring row of six macros
# with a 20 um channel for each pair (160.3 um) and 12 um east of it. The
# height comes from the first netlist: 2,200 um2 of cells, 270 um2 more for
# the scan flops, 330 um2 for five hold buffers on each of the 909 SRAM inputs
# and 115 um2 of taps, plus 10% for the tree and repair, and 9,130 um2 of
# SRAM. At 52% routed utilization that needs 23,720 um2 of core.
export DIE_AREA = 0 0 186.84 130.68
export CORE_AREA = 1.08 1.08 185.76 129.6
export MACRO_PLACEMENT_TCL = flow/capture/macro_place.tcl

# PLACEMENT
# The four chains are stitched on the first, pin-free placement, so the pin
# placer then puts the scan ports beside the chain ends.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/capture/io_place.tcl

# CLOCK TREE
# The SRAM clock pins join the register tree's leaves after the tree is
# built (flow/common/pre_cts.tcl and post_cts.tcl).
export PRE_CTS_TCL = flow/common/pre_cts.tcl
# The tree builder's delay buffers, which balance the clock gates' branches
# as a group, are left out: balance_clock.tcl places each gate on the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -delay_buffer_derate 0 -buf_list {$(CTS_BUF_LIST)}
export FUNC_SDC = flow/capture/flow.sdc
