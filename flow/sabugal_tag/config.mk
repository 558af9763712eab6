export DESIGN_NAME = sabugal_tag
export PLATFORM = asap7

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_LIB = $(PROJECT)/flow/lib
export BLOCK_DIR = $(PROJECT)/flow/sabugal_tag

# SOURCES
# The file list is the one that sign-off reads. The slices are hardened, so
# synthesis keeps tag_slice as a black box and the later stages read its
# abstract and its timing views. Synthesis still needs the SRAM cells, which
# the slice RTL names, to elaborate the hierarchy before the black box cuts
# it off.
DESIGN_JSON = $(PROJECT)/designs/sabugal_tag.json
# The final revision is built from the patched tree that eco/apply.sh writes
# (make final), with the same file list.
SOURCE_ROOT = $(if $(filter final,$(FLOW_VARIANT)),$(PROJECT)/build/final/)
export VERILOG_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(addprefix $(SOURCE_ROOT),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')))
export SYNTH_BLACKBOXES = tag_slice
export SDC_FILE = $(PROJECT)/constraints/sabugal_tag.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

SLICE_VIEWS = $(PROJECT)/build/tag_slice/views/$(FLOW_VARIANT)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/tag_slice.lef
export ADDITIONAL_GDS = $(PROJECT)/build/tag_slice/results/asap7/tag_slice/$(FLOW_VARIANT)/6_final.gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tag_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tag_slice_fast.lib

# SYNTHESIS

export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN
# Die 656.1 x 268.38 um (2.44:1). Across: west band 19.968 um, four columns
# of 149.04 um slices with 12 um channels, east margin 3.972 um. Up: south
# band 12.15 um for the tag ports' buffers, two rows of 110.16 um slices
# with an 11.88 um channel, north band 24.03 um. The core keeps 2.16 um off
# every die edge, as in the slice.
export DIE_AREA = 0 0 656.1 268.38
export CORE_AREA = 2.16 2.16 653.94 266.22
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
# The column channels keep 2 um clear beside the slices. With 1 um, cells at
# the channel edges left wires that the routers could only end inside a
# slice's blockage (23 router violations, and overflow in the gcells on
# the slice edges).
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 2 1
# The column channels, 8 um wide inside the halos, keep their rows for the
# clock trunk's repeaters and the crossings between the bands.
export TAPCELL_TCL = $(BLOCK_DIR)/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 6
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT

export PLACE_DENSITY = 0.60

# Global placement leaves some cells over the channels between the columns,
# which have no rows, up to 75 um (half a slice) from the nearest row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 100}
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
# The optimizer after legalization moved fabric-region cells out of their
# region (DPL-0008), so it is left out.
export ENABLE_DPO = 0
export SCAN_CHAINS = 32:clk 33:clk 34:clk 35:hclk
export SCAN_OUT_BUFFER_AT_PORT = 1
# The ports' own buffers stand at their pins (port_drivers.tcl), and timing
# repair removes no buffer.
export PRE_RESIZE_TCL = $(BLOCK_DIR)/port_drivers.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/connect_supplies.tcl
export SKIP_BUFFER_REMOVAL = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect_supplies.tcl
# Repair before routing works to 80% of the slew and capacitance limits. In
# top-route-5 global routing's estimate left 12 pins over the slew limit and
# the extraction after detailed routing 221.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE

# Our own trunk reaches the slices' clock pins and eight taps, one per band
# and column (clock_trunk.tcl), and the tree builder works below the taps.
# The pads delay the taps by about a slice tree less the top's own tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_HOP = 165
export CLOCK_TAP_PADS = 0
export SLICE_CLOCK_TREE_PS = 205
export POST_CTS_TCL = $(BLOCK_DIR)/clock_balance.tcl
# The tree's buffers of x16 and up keep this many free sites (0.054 um) on
# either side: 50 sites make a BUFx24's stretch of row 7.0 um, more than the
# 5.4 um between the M5 straps (clock_balance.tcl).
export CLOCK_BUFFER_PAD_SITES = 50
# Long nets that placement left unbuffered, such as scan inputs running
# across the die to a slice, are repaired once the tree is built.
export POST_CTS_REPAIR_DESIGN = 1
# Cloning would split a clock gate or a trunk buffer off its tree.
export SKIP_GATE_CLONING = 1
export HOLD_SLACK_MARGIN = 15

# ROUTING AND FINAL REPORT
# Global routing may end with overflow, which the detailed router clears.
# In clean-signoff-9 the final top's global route dropped the trunk rule on
# five nets and still ended with an overflow of 91 on M5 to M7 along the
# west band and the row channel, and stopped the flow (GRT-0116).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The full global route gives the trunk's nets a one-track rule on M6 and
# M7 in place of their own, which the global router counts as far more
# than it is and drops net by net, starting over after each (4,798 s
# against 96 s on clean-signoff-10's base top; global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl

export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl

# ECO
# Setup misses left after routing are mended by threshold-voltage swaps on
# the routed database (flow/lib/eco_vt.tcl), with this margin in ps.
export ECO_SETUP_MARGIN = 10
# and, for a path still short after that, by an SLVT launch register.
export ECO_VT_REGISTERS = 1
# Hold left after routing is repaired on the routed database with this
# margin in ps (flow/lib/eco_repair.tcl). With 5 ps, sign-off still found
# -6.1 ps at FF on bm_req_ready to the arbiter's fill_ready_reg (final-top-1).
export ECO_HOLD_MARGIN = 15
# Slew and capacitance margin in % for that repair, since the new nets are
# sized without extracted wires.
export ECO_SLEW_MARGIN = 10
# The ECO also sizes for setup, and gives registers more than 55 um from
# their clock leaf's driver, or over 50 ps of clock slew at SS (10 ps under
# the 60 ps at TT), a buffer of their own (eco_repair.tcl).
export ECO_SETUP_REPAIR = 1
export CLOCK_LEAF_REACH = 55
export CLOCK_LEAF_SLEW = 50
