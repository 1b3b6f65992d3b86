# ============================================================================
# config.mk : ORFS design configuration of guarana_nsd
# ============================================================================

NSD_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NSD_FLOW  := $(NSD_ROOT)/flow/scripts
NSD_VIEWS ?= $(NSD_ROOT)/build/views

# ---------------------------------------------------------------- design

export DESIGN_NAME     = guarana_nsd
export DESIGN_NICKNAME = guarana_nsd
export PLATFORM        = sky130hd

NSD_RTL ?= $(NSD_ROOT)/rtl/nsd_pkg.sv \
           $(filter-out %/nsd_pkg.sv,$(sort $(wildcard $(NSD_ROOT)/rtl/*_pkg.sv))) \
           $(filter-out %_pkg.sv,$(sort $(wildcard $(NSD_ROOT)/rtl/*.sv)))
export VERILOG_FILES      = $(NSD_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(NSD_ROOT)/constraints/func.sdc
export NSD_SDC            = $(SDC_FILE)

# ---------------------------------------------------------------- macros

NSD_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# The macro views are run-time copies made by the top-level Makefile. The
# LEFs carry antenna gate areas, and the Liberty files drop the 0.04 ns pin
# slew limit.
export ADDITIONAL_LEFS = $(foreach m,$(NSD_MACROS),$(NSD_VIEWS)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(NSD_MACROS),$(NSD_VIEWS)/$(m).lib)
export ADDITIONAL_GDS  = $(foreach m,$(NSD_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

# ---------------------------------------------------------------- corners

NSD_SC_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(NSD_SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(NSD_SC_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- synthesis

# ADDER_MAP_FILE is left empty, so that ABC's delay script maps the
# Kogge-Stone carry logic. The kit's adder map strings full adders into ripple
# carries (1.1 ns each at the slow corner), which put the symbol accumulator
# 10 ns over the period. ABC_AREA stays 0, because the delay-mapped recipe of
# ABC_AREA = 1 gave 91,000 to 102,000 synthesized cells, against 61,619 with
# this recipe and a sign-off ceiling of 111,000 (1.5 times the limits' 74,000).
export SYNTH_SCRIPT        = $(NSD_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL  = 1
export ABC_AREA            = 0
export ADDER_MAP_FILE      =
export NSD_GATE_CELL       = sky130_fd_sc_hd__sdlclkp_2
export NSD_GATE_MIN_FLOPS  = 4

# ---------------------------------------------------------------- floorplan

export PRE_FLOORPLAN_TCL   = $(NSD_FLOW)/outline.tcl
export NSD_UTILIZATION     = 46
export NSD_ASPECT          = 1.5
# Outline fixed at RTL freeze (Guarana-NSD design specification, section 13)
export NSD_DIE_WIDTH       = 2925.36
export NSD_DIE_HEIGHT      = 1950.24
export FOOTPRINT_TCL       = $(NSD_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(NSD_FLOW)/scan.tcl
export POST_TAPCELL_TCL    = $(NSD_FLOW)/root_gates.tcl
export PDN_TCL             = $(NSD_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(NSD_FLOW)/reserved_tracks.tcl
# Routing cells are 6.9 um square from the origin. The SRAMs' ends that face
# up stand this far (um) past a routing cell edge, and their halos end on
# cell edges.
export NSD_MACRO_END       = 1.3
export MAX_ROUTING_LAYER   = met4
export MIN_CLK_ROUTING_LAYER = met3

# ---------------------------------------------------------------- placement

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(NSD_FLOW)/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(NSD_FLOW)/padding.tcl
export PRE_RESIZE_TCL       = $(NSD_FLOW)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(NSD_FLOW)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(NSD_FLOW)/global_connect.tcl
export POST_RESIZE_TCL      = $(NSD_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(NSD_FLOW)/global_connect.tcl
# The global placer ignores padding per master, so it pads every cell by one
# site. The detailed placer pads exactly the pin-dense masters.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# A density of 0.50 spreads the lane and CRC logic over more of the core.
# At the first global route of grt_18 it gave -1.26 ns of setup slack at ss
# against -3.74 at 0.62, for 2.4% more wire length.
export PLACE_DENSITY        = 0.50

# Detailed placement optimization stays off. Its improve_placement after
# legalization left two padded cells one site apart, which the final placement
# check rejects.
export ENABLE_DPO           = 0
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN    = 1

# ---------------------------------------------------------------- clock tree, routing

# The stages after placement take their settings from backend.mk, which the
# top-level Makefile hashes into the keys of those stages only.
include $(NSD_ROOT)/flow/backend.mk

# ---------------------------------------------------------------- run

export OR_SEED   = 1
export NUM_CORES ?= 12
