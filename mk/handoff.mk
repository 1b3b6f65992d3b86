# ============================================================================
# handoff.mk : views of the routed block for chip integration
# ============================================================================

# ---------------------------------------------------------------- settings

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_DB      ?= $(STAGES)/6_final.odb
HANDOFF_GDS     ?= $(STAGES)/6_final.gds
HANDOFF_SPEF    ?= $(BUILD)/signoff/$(DESIGN)/parasitics
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The timing models take the Liberty that sign-off times with: the kit's
# standard cells at each corner and the SRAMs' only, typical, view.
HANDOFF_SC_LIB   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
HANDOFF_SRAM_LIB = $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_TT_1p8V_25C.lib)
HANDOFF_LIBS     = $(call HANDOFF_SC_LIB,$(1)) $(HANDOFF_SRAM_LIB)
HANDOFF_LEFS     = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                   $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                   $(foreach m,$(SRAMS),$(SRAM_KIT)/lef/$(m).lef)

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

HANDOFF_VIEWS := $(HANDOFF)/gds/$(DESIGN).gds \
                 $(HANDOFF)/lef/$(DESIGN).lef \
                 $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(DESIGN)_$(c).lib) \
                 $(HANDOFF)/netlist/$(DESIGN).v \
                 $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(c).spef) \
                 $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(m).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $^

# ---------------------------------------------------------------- final database

# The views follow the routed database and sign-off's extraction through this
# key, which changes with their sizes and dates. Naming the final files as
# prerequisites would let make rebuild the whole flow to reach them.
$(HANDOFF)/final.key: FORCE
	@mkdir -p $(@D)
	@stat -c '%n %s %Y' $(HANDOFF_DB) $(HANDOFF_GDS) $(STAGES)/6_final.v \
	  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SPEF)/$(c).spef) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# ---------------------------------------------------------------- GDS

# The GDS that the final target streams and sign-off reads, as it is
$(HANDOFF)/gds/$(DESIGN).gds: $(HANDOFF)/final.key
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# ---------------------------------------------------------------- LEF

$(HANDOFF)/lef/$(DESIGN).lef: $(HANDOFF)/final.key $(ROOT)/scripts/handoff_abstract.tcl
	@mkdir -p $(@D)
	NSD_DB=$(HANDOFF_DB) NSD_OUT=$@ $(HANDOFF_OPENROAD) $(ROOT)/scripts/handoff_abstract.tcl | tee $(HANDOFF)/lef.log

# ---------------------------------------------------------------- netlist

# The netlist with supply pins is written beside the plain one
$(HANDOFF)/netlist/$(DESIGN).v: $(HANDOFF)/final.key $(ROOT)/scripts/handoff_netlist.tcl
	@mkdir -p $(@D)
	NSD_DB=$(HANDOFF_DB) NSD_OUT=$(@D) $(HANDOFF_OPENROAD) $(ROOT)/scripts/handoff_netlist.tcl | tee $(HANDOFF)/netlist.log

# ---------------------------------------------------------------- SPEF

$(HANDOFF)/spef/%.spef: $(HANDOFF)/final.key
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF)/$*.spef $@

# ---------------------------------------------------------------- SDC

$(HANDOFF)/sdc/%.sdc: $(ROOT)/constraints/%.sdc $(ROOT)/scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	tclsh $(ROOT)/scripts/handoff_sdc.tcl $< $@

# ---------------------------------------------------------------- Liberty

# One session a corner, on the functional mode's hand-off SDC, which has no
# driving cell: the model would count it into every arc.
$(HANDOFF)/lib/$(DESIGN)_%.lib: $(HANDOFF)/final.key $(HANDOFF)/sdc/func.sdc $(ROOT)/scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	NSD_DB=$(HANDOFF_DB) NSD_CORNER=$* NSD_LIBS="$(call HANDOFF_LIBS,$*)" NSD_SPEF=$(HANDOFF_SPEF)/$*.spef \
	  NSD_SDC=$(HANDOFF)/sdc/func.sdc NSD_OUT=$@ \
	  $(HANDOFF_OPENROAD) $(ROOT)/scripts/handoff_timing.tcl | tee $(HANDOFF)/lib_$*.log

# ================================================================ check

CHECK_VIEWS = python3 $(ROOT)/scripts/check_views.py --views $(HANDOFF) --db $(HANDOFF_DB) \
  --netlist $(STAGES)/6_final.v --gds $(HANDOFF_GDS) --spef-dir $(HANDOFF_SPEF) \
  --constraints $(ROOT)/constraints --lefs "$(HANDOFF_LEFS)" \
  $(foreach c,$(HANDOFF_CORNERS),--libs "$(c)=$(call HANDOFF_LIBS,$(c))")

.PHONY: check-views check-views-bad
check-views: handoff
	$(CHECK_VIEWS) --work $(HANDOFF)/check | tee $(HANDOFF)/check.log

# A copy of the LEF with the dump_valid pin moved one met3 track north, and
# a copy of the slow model with dump_valid's setup 0.1 ns later. The check
# must fail on both, each for its own reason.
HANDOFF_BAD := $(HANDOFF)/bad

check-views-bad: handoff
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/lib
	awk '/^  PIN dump_valid$$/ { pin = 1 } \
	     pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.68); $$5 = sprintf("%.3f", $$5 + 0.68); \
	                            $$0 = "        " $$0; pin = 0 } { print }' \
	  $(HANDOFF)/lef/$(DESIGN).lef > $(HANDOFF_BAD)/$(DESIGN).lef
	cp $(HANDOFF)/lib/*.lib $(HANDOFF_BAD)/lib/
	awk '/pin\("dump_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	     setup && /values\(/ { match($$0, /[-0-9.]+/); \
	       $$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 0.1) substr($$0, RSTART + RLENGTH); \
	       pin = 0; setup = 0 } { print }' \
	  $(HANDOFF)/lib/$(DESIGN)_ss_100C_1v60.lib > $(HANDOFF_BAD)/lib/$(DESIGN)_ss_100C_1v60.lib
	! diff -q $(HANDOFF)/lef/$(DESIGN).lef $(HANDOFF_BAD)/$(DESIGN).lef > /dev/null
	! diff -q $(HANDOFF)/lib/$(DESIGN)_ss_100C_1v60.lib $(HANDOFF_BAD)/lib/$(DESIGN)_ss_100C_1v60.lib > /dev/null
	if $(CHECK_VIEWS) --work $(HANDOFF_BAD)/check --lef $(HANDOFF_BAD)/$(DESIGN).lef \
	     --lib-dir $(HANDOFF_BAD)/lib > $(HANDOFF_BAD)/check.log 2>&1; then \
	  tail -n 1 $(HANDOFF_BAD)/check.log; echo "check-views-bad: the check passed planted faults"; exit 1; \
	fi
	tail -n 1 $(HANDOFF_BAD)/check.log
	grep -q '^CHECK views FAIL: .*LEF pin positions differ from the database on 1 pins: dump_valid met3 moved 0.680 um' \
	  $(HANDOFF_BAD)/check.log
	grep -q '^CHECK views FAIL: .*ss_100C_1v60: 1 arcs off by .*dump_valid setup_rising rise' $(HANDOFF_BAD)/check.log
	@echo "check-views-bad: failed as it should"
