export DESIGN_NAME = mfp
export DESIGN_NICKNAME = mfp
export PLATFORM = asap7

MFP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
MFP_FLOW := $(MFP_ROOT)/flow

export SDC_FILE = $(MFP_ROOT)/constraints/mfp.sdc

# libraries
# flops and clock buffers take the first threshold named, and RVT leaves the most room for the sign-off Vt mix
export ASAP7_USE_VT = RVT LVT SLVT
# setup is closed at SS and hold at FF, so the flow times and repairs both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the register file's abstract with its M4 supply stripes clear of the signal pins (scripts/regfile_lef.py)
export ADDITIONAL_LEFS = $(MFP_ROOT)/build/macros/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# the platform bars SDF*, which would keep the resizer from sizing the scan flops,
# and override is needed because the platform sets this list after the design
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# floorplan: 3:2 core at 56% of the netlist's area with scan flops, computed by the hook
export PRE_FLOORPLAN_TCL = $(MFP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(MFP_FLOW)/scan_replace.tcl
export MFP_UTILIZATION = 0.56
export MFP_ASPECT = 1.5
# the outline frozen with the RTL, 136.296 x 90.990 um, which the rule above gave on the netlist of the freeze
export MFP_CORE_SITES = 2524
export MFP_CORE_ROWS = 337
# four rows, a multiple of the site and row, so the core starts on both grids
export MFP_CORE_MARGIN = 1.08

# a level's own outline, densities and pin placement replace release 1.0's (flow/levels/LEVEL.mk)
ifneq ($(wildcard $(MFP_FLOW)/levels/$(MFP_LEVEL).mk),)
include $(MFP_FLOW)/levels/$(MFP_LEVEL).mk
endif

# macros
export MACRO_PLACEMENT_TCL = $(MFP_FLOW)/macro_place.tcl
export MFP_MACRO_MASTER = fakeregfile_128x64
# room in front of each macro for the escapes of its 212 pins on M3, M5 and M7
export MFP_MACRO_CHANNEL = 4.32
export MFP_MACRO_HALO = 1.08
# rows are cut over the channels and halos, so no tap or endcap lands in them
export MACRO_ROWS_HALO_X = $(MFP_MACRO_CHANNEL)
export MACRO_ROWS_HALO_Y = $(MFP_MACRO_HALO)

# power grid: rails, straps on M5 to M7, and the M8 and M9 mesh as the block's supply pins
export PDN_TCL = $(MFP_FLOW)/pdn.tcl

# pins by edge, or those of MFP_PINS, or release 1.0's edge and order at the level's own positions
# (MFP_PIN_ORDER), and scan chains stitched by location after the first placement
export PRE_IO_PLACEMENT_TCL = $(if $(MFP_PIN_ORDER),$(MFP_FLOW)/pin_order_place.tcl,$(if $(MFP_PINS),$(MFP_PINS),$(MFP_FLOW)/pin_place.tcl))
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MFP_FLOW)/scan_stitch.tcl
export MFP_SCAN_CHAINS = 12

# routing: signals on M1 to M7, M8 and M9 carry only the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, routing and finishing
include $(MFP_FLOW)/route.mk
