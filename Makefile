# ============================================================================
# Makefile : Guarana-NSD build, flow and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT   := $(CURDIR)
BUILD  := $(ROOT)/build
DESIGN := guarana_nsd
STAGES := $(BUILD)/$(DESIGN)
VIEWS  := $(BUILD)/views

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

.PHONY: all
all: place

# ================================================================ flow

# ---------------------------------------------------------------- settings

NSD_RTL ?= $(ROOT)/rtl/nsd_pkg.sv \
           $(filter-out %/nsd_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*_pkg.sv))) \
           $(filter-out %_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

ORFS_WORK    := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/$(DESIGN)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/sky130hd/$(DESIGN)/base
ORFS_LOGS    := $(ORFS_WORK)/logs/sky130hd/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
       NSD_RTL="$(NSD_RTL)" NSD_VIEWS=$(VIEWS) NUM_CORES=8

SDC_FILES    := $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc

# Hooks of each stage, so that a change to a check or report reruns nothing
HOOKS            := $(ROOT)/flow/scripts
FLOORPLAN_HOOKS  := $(addprefix $(HOOKS)/,outline.tcl floorplan.tcl scan.tcl root_gates.tcl \
                    pdn.tcl reserved_tracks.tcl)
PLACE_HOOKS      := $(addprefix $(HOOKS)/,padding.tcl global_connect.tcl place_repair.tcl)
CTS_HOOKS        := $(addprefix $(HOOKS)/,clock_tree.tcl scan_stitch.tcl clock_trunk.tcl \
                    clock_balance.tcl padding.tcl global_connect.tcl) $(ROOT)/flow/backend.mk
GRT_HOOKS        := $(addprefix $(HOOKS)/,route_layers.tcl route_repair.tcl padding.tcl \
                    global_connect.tcl) $(ROOT)/flow/backend.mk
ROUTE_HOOKS      := $(ROOT)/flow/backend.mk

# ---------------------------------------------------------------- SRAM views

SRAMS   := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

.PHONY: views
views: $(foreach m,$(SRAMS),$(VIEWS)/$(m).lef $(VIEWS)/$(m).lib)

# The kit's LEFs give no antenna gate area, which hides antenna faults on
# nets into the macros.
$(VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The kit's 0.04 ns pin slew limit is met by no cell at the slow corner.
$(VIEWS)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@

# ---------------------------------------------------------------- stage keys

# A stage reruns only when the hash of its inputs changes. Each key file is
# rewritten only when its content differs, so make's dates follow content.
FORCE:

define stage_key
$(STAGES)/$(1).key: FORCE $(4) | views
	@mkdir -p $(STAGES)
	@{ echo "$(2)"; cat $(3) $(4); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

# Synthesis hashes only its own settings of config.mk, the floorplan all of it.
SYNTH_INPUTS   := $(NSD_RTL) $(ROOT)/flow/scripts/synth.tcl $(ROOT)/constraints/func.sdc \
                  $(foreach m,$(SRAMS),$(VIEWS)/$(m).lib)
SYNTH_SETTINGS := $(shell grep -E '^export (DESIGN|PLATFORM|VERILOG|SYNTH|ABC|ADDER|NSD_GATE)' $(ROOT)/flow/config.mk)

$(eval $(call stage_key,synth,$(NSD_RTL) $(SYNTH_SETTINGS),$(SYNTH_INPUTS),))
$(eval $(call stage_key,floorplan,,$(ROOT)/flow/config.mk $(FLOORPLAN_HOOKS) $(ROOT)/constraints/func.sdc $(VIEWS)/*.lef,$(STAGES)/synth.key))
$(eval $(call stage_key,place,,$(PLACE_HOOKS),$(STAGES)/floorplan.key))
$(eval $(call stage_key,cts,,$(CTS_HOOKS) $(SDC_FILES),$(STAGES)/place.key))
$(eval $(call stage_key,grt,,$(GRT_HOOKS),$(STAGES)/cts.key))
$(eval $(call stage_key,route,,$(ROUTE_HOOKS),$(STAGES)/grt.key))

# ---------------------------------------------------------------- stages

.PHONY: synth floorplan place cts grt route final
synth:     $(STAGES)/1_synth.v
floorplan: $(STAGES)/2_floorplan.odb
place:     $(STAGES)/3_place.odb
cts:       $(STAGES)/4_cts.odb
grt:       $(STAGES)/5_1_grt.odb
route:     $(STAGES)/5_route.odb
final:     $(STAGES)/6_final.gds

$(STAGES)/1_synth.v: $(STAGES)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ORFS_RESULTS)/1_synth.odb $(STAGES)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(STAGES)/2_floorplan.odb: $(STAGES)/floorplan.key $(STAGES)/1_synth.v
	$(ORFS) do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

$(STAGES)/3_place.odb: $(STAGES)/place.key $(STAGES)/2_floorplan.odb
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.sdc $(STAGES)/3_place.sdc
	cp $(ORFS_RESULTS)/3_place.odb $@

# The clock tree stage is the project's own script, run in the flow's setting
$(STAGES)/4_cts.odb: $(STAGES)/cts.key $(STAGES)/3_place.odb
	cp $(STAGES)/3_place.odb $(STAGES)/3_place.sdc $(ORFS_RESULTS)/
	$(ORFS) run RUN_SCRIPT=$(HOOKS)/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	cp $(ORFS_RESULTS)/4_1_cts.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(ORFS_RESULTS)/4_cts.sdc $(STAGES)/4_cts.sdc
	cp $(ORFS_RESULTS)/4_cts.odb $@

$(STAGES)/5_1_grt.odb: $(STAGES)/grt.key $(STAGES)/4_cts.odb
	cp $(STAGES)/4_cts.odb $(STAGES)/4_cts.sdc $(ORFS_RESULTS)/
	$(ORFS) do-grt
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(STAGES)/5_1_grt.sdc
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

$(STAGES)/5_route.odb: $(STAGES)/route.key $(STAGES)/5_1_grt.odb
	cp $(STAGES)/5_1_grt.odb $(STAGES)/5_1_grt.sdc $(ORFS_RESULTS)/
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.sdc $(STAGES)/5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

# Final report, netlist, DEF and the streamed GDS. The GDS is streamed from
# the flow's results folder, where the layer file finds the LEFs.
$(STAGES)/6_final.gds: $(STAGES)/5_route.odb
	cp $(STAGES)/5_route.odb $(STAGES)/5_route.sdc $(ORFS_RESULTS)/
	$(ORFS) do-finish
	$(ORFS) do-gds
	for file in 6_final.odb 6_final.v 6_final.def 6_final.sdc 6_final.spef; do \
	  cp $(ORFS_RESULTS)/$$file $(STAGES)/$$file; \
	done
	cp $(ORFS_RESULTS)/6_final.gds $@

# ---------------------------------------------------------------- placed timing

RUN ?= $(shell date -u +%Y%m%d_%H%M)

.PHONY: place-timing
place-timing: $(STAGES)/3_place.odb
	mkdir -p $(BUILD)/timing
	NSD_DB=$< NSD_OUT=$(BUILD)/timing/place_$(RUN) NSD_VIEWS=$(VIEWS) NSD_SDC=$(ROOT)/constraints/func.sdc \
	  openroad -no_init -threads 8 -exit $(ROOT)/flow/scripts/report_placed.tcl \
	  | tee $(BUILD)/timing/place_$(RUN).log

# ================================================================ checks

# ---------------------------------------------------------------- flow through global placement

.PHONY: ci-flow
# Placement here is not timing-driven: the checks judge constraints, macros
# and supplies, and the resizer inside the placer would take most of CI's time.
ci-flow: $(STAGES)/2_floorplan.odb
	$(ORFS) GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $(STAGES)/3_3_place_gp.odb
	for sdc in $(SDC_FILES); do \
	  NSD_DB=$(STAGES)/3_3_place_gp.odb NSD_VIEWS=$(VIEWS) NSD_SDC_FILES=$$sdc NSD_OUT=$(STAGES) \
	    openroad -no_init -threads 8 -exit $(ROOT)/flow/scripts/check_setup.tcl \
	    | tee $(STAGES)/check_setup_$$(basename $$sdc .sdc).log; \
	done

# ---------------------------------------------------------------- early sign-off

.PHONY: ci-early
ci-early: $(STAGES)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff_early

# ---------------------------------------------------------------- floorplan and scan targets

.PHONY: ci-floorplan
ci-floorplan: $(STAGES)/3_place.odb
	NSD_DB=$< NSD_SYNTH_DB=$(STAGES)/1_synth.odb NSD_VIEWS=$(VIEWS) \
	  openroad -no_init -threads 8 -exit $(ROOT)/scripts/check_floorplan.tcl \
	  | tee $(STAGES)/check_floorplan.log

.PHONY: ci
ci: verify ci-flow ci-early ci-floorplan

# ================================================================ verification and power

include $(ROOT)/mk/verify.mk
include $(ROOT)/mk/power.mk

# ================================================================ housekeeping

.PHONY: clean
clean:
	rm -rf $(ORFS_WORK) $(STAGES) $(VIEWS) $(BUILD)/timing $(BUILD)/signoff_early
