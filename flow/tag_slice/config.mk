export DESIGN_NAME = tag_slice
export PLATFORM = asap7

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_LIB = $(PROJECT)/flow/lib
export BLOCK_DIR = $(PROJECT)/flow/tag_slice

# SOURCES
# The file list is the one that sign-off reads.
DESIGN_JSON = $(PROJECT)/designs/tag_slice.json
# The final revision is built from the patched tree that eco/apply.sh writes
# (make final), with the same file list.
SOURCE_ROOT = $(if $(filter final,$(FLOW_VARIANT)),$(PROJECT)/build/final/)
export VERILOG_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(addprefix $(SOURCE_ROOT),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')))
export SDC_FILE = $(PROJECT)/constraints/tag_slice.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
# Synthesis maps at the slow corner. The later stages load both corners, so
# that setup is repaired at SS and hold at SS and FF. The typical corner is
# loaded only to write the slice's typical view.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. The stock adder map
# and ABC's own pass inside synth give slow carry chains at this size.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN
# Outline 149.04 x 110.16 um. The first synthesis gave 40,700 cells and
# 5,590 um2, 6,120 um2 with scan flops. With 12% for the clock tree and
# repairs, 6,850 um2 at 50% needs 13,700 um2 of core beside the SRAMs'
# 2,107 um2. The core leaves 2.16 um at the north and south edges, where the
# pins are, so that the edge rails keep their vias; 2.16 um is 8 rows and a
# whole number of M4 tracks, so the SRAMs' M4 pins land on tracks. One site
# at the east and west edges keeps the rails off the die edge, where they
# would become supply pins on M1 and M2.
export DIE_AREA = 0 0 149.04 110.16
export CORE_AREA = 0.054 2.16 148.986 108.0
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# floorplan.tcl places the SRAMs, so the macro placer only checks that they
# fit with this halo and then stops.
export MACRO_PLACE_HALO = 1 1
export TAPCELL_TCL = $(FLOW_LIB)/tapcell.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT

export PLACE_DENSITY = 0.60

# The final revision's walk marks every in-flight entry's retired bits from
# one signal. Placement repair drove its 142 loads from one BUFx24, global
# routing estimated the net within its limits, and the routed net, a chain
# across the table on thin metal, gave 0.53 ns of slew and -116 ps of setup
# (final slice, first build). Repair holds fanout to 24 there.
export MAX_FANOUT = $(if $(filter final,$(FLOW_VARIANT)),24)
export PRE_RESIZE_TCL = $(FLOW_LIB)/max_fanout.tcl
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk
export POST_RESIZE_TCL = $(FLOW_LIB)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect_supplies.tcl

# CLOCK TREE

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_LIB)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# ECO
# Setup misses left after routing are mended by threshold-voltage swaps on
# the routed database (flow/lib/eco_vt.tcl), with this margin in ps.
export ECO_SETUP_MARGIN = 10
# Hold, slew and capacitance left after routing are repaired on the routed
# database with the extracted parasitics (flow/lib/eco_repair.tcl), hold
# with this margin in ps. The flow's own repair had left one pin over its
# capacitance limit at FF.
export ECO_HOLD_MARGIN = 5
# Slew and capacitance margin in % for that repair, since the new nets are
# sized without extracted wires.
export ECO_SLEW_MARGIN = 10
