# filler sources, as the revision's ECO stages leave them
# The top's ECO is taken to finish in the flow as the partition's does.
FILLER_PORT_WORK := $(BUILD)/filler/port
FILLER_TOP_WORK := $(BUILD)/filler/top
FILLER_PORT_ODB := $(FILLER_PORT_WORK)/flow/results/asap7/osb_port/eco/6_final.odb
FILLER_PORT_GDS := $(FILLER_PORT_WORK)/final.gds
FILLER_PORT_VIEWS ?= $(FILLER_PORT_WORK)/views
FILLER_TOP_ODB := $(FILLER_TOP_WORK)/flow/results/asap7/osb_top/eco/6_final.odb
FILLER_TOP_GDS := $(FILLER_TOP_WORK)/final.gds

# hand-off views
# Each revision's views go to build/handoff/REVISION/LEVEL, and the logs and
# intermediate files of their sessions to build/handoff-dev.
HANDOFF := $(BUILD)/handoff
HANDOFF_DEV := $(BUILD)/handoff-dev
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
PYTHON_EXE ?= python3
STA_EXE ?= sta
SIGNOFF_SDC := /opt/signoff/sdc.tcl

base.osb_port.odb := $(PORT_FINAL)
base.osb_port.gds := $(PORT_WORK)/final.gds
base.osb_port.views := $(PORT_VIEWS)
base.osb_top.odb := $(TOP_FINAL)
base.osb_top.gds := $(TOP_WORK)/final.gds
filler.osb_port.odb := $(FILLER_PORT_ODB)
filler.osb_port.gds := $(FILLER_PORT_GDS)
filler.osb_port.views := $(FILLER_PORT_VIEWS)
filler.osb_top.odb := $(FILLER_TOP_ODB)
filler.osb_top.gds := $(FILLER_TOP_GDS)
# the 1.2 GHz grade, in a make run with GRADE=1200, as revision g1200
ifneq ($(GRADE),)
g$(GRADE).osb_port.odb := $(PORT_FINAL)
g$(GRADE).osb_port.gds := $(PORT_WORK)/final.gds
g$(GRADE).osb_port.views := $(PORT_VIEWS)
g$(GRADE).osb_top.odb := $(TOP_FINAL)
g$(GRADE).osb_top.gds := $(TOP_WORK)/final.gds
endif
# a level's constraints, the grade's suffix included
handoff_constraints = constraints/$(1)$(GRADE_SUFFIX).$(2).sdc

# The partition's abstract is the same in both revisions, which share its
# outline, pins and grid.
HANDOFF_PORT_LEF := $(PORT_VIEWS)/osb_port.lef

# $(call handoff_level_files,REVISION,LEVEL)
handoff_level_files = $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).lef $(2).v $(2)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),$(2)_$(corner).$(mode).sdc)))
# $(call handoff_files,REVISION)
handoff_files = $(call handoff_level_files,$(1),osb_port) $(call handoff_level_files,$(1),osb_top)

# source stamps
# The hand-off reads the routed databases and never builds them. A stamp of
# their content stands in for the stages, because make -n cannot prove the
# stages' own content stamps unchanged and would list the whole flow.
handoff_sources = $($(1).$(2).odb) $($(1).$(2).gds) \
  $(foreach corner,$(HANDOFF_CORNERS),$($(1).osb_port.views)/osb_port_$(corner).lib)
handoff_port_sources = $(call handoff_sources,$(1),osb_port) $(HANDOFF_PORT_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$($(1).osb_port.views)/osb_port_$(corner).spef)

$(HANDOFF_DEV)/stamps/%-osb_port.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(call handoff_port_sources,$*) || { echo "hand-off of $* osb_port: a source is missing" >&2; exit 1; }; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DEV)/stamps/%-osb_top.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(call handoff_sources,$*,osb_top) || { echo "hand-off of $* osb_top: a source is missing" >&2; exit 1; }; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Make takes a stamp whose recipe ran as newer than every target but the
# first that it checks, so each stamp has exactly one dependent.
$(HANDOFF_DEV)/stamps/%.ready: $(HANDOFF_DEV)/stamps/%.sum
	touch $@

# both levels
define handoff_level
$$(HANDOFF)/%/$(1)/$(1).gds: $$(HANDOFF_DEV)/stamps/%-$(1).ready
	@mkdir -p $$(@D)
	cp $$($$*.$(1).gds) $$@

$$(HANDOFF)/%/$(1)/$(1).v $$(HANDOFF)/%/$(1)/$(1)_physical.v: $$(HANDOFF_DEV)/stamps/%-$(1).ready \
  $$(call content_of,scripts/handoff_netlists.tcl)
	@mkdir -p $$(@D) $$(HANDOFF_DEV)/$$*
	$$(call layout_script,scripts/handoff_netlists.tcl,$$(HANDOFF_DEV)/$$*/$(1)_netlists.log,NETLIST_ODB=$$($$*.$(1).odb) \
	  NETLIST_PHYSICAL=$$(HANDOFF)/$$*/$(1)/$(1)_physical.v NETLIST_LOGICAL=$$(HANDOFF)/$$*/$(1)/$(1).v \
	  NETLIST_PHYSICAL_CELLS="$$(physical_cells)")
endef
$(foreach level,osb_port osb_top,$(eval $(call handoff_level,$(level))))

# partition: the views that the partition's own rules write
$(HANDOFF)/%/osb_port/osb_port.lef: $(HANDOFF_DEV)/stamps/%-osb_port.ready
	@mkdir -p $(@D)
	cp $(HANDOFF_PORT_LEF) $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%/osb_port/osb_port_$(corner).lib $(HANDOFF)/%/osb_port/osb_port_$(corner).spef): \
  $(HANDOFF_DEV)/stamps/%-osb_port.ready
	@mkdir -p $(@D)
	$(foreach corner,$(HANDOFF_CORNERS),cp $($*.osb_port.views)/osb_port_$(corner).lib $($*.osb_port.views)/osb_port_$(corner).spef $(@D)/ && ) true

# top: abstract, cut open at its pins as the partition's is
# The keep-out holds nothing of the block below M5, so the abstract is also
# opened there on M1 to M4 and the threshold-voltage layers, for the monitor.
KEEPOUT_LAYERS := M1,M2,M3,M4,LVTN,LVTP,RVTN,RVTP,SLVTN,SLVTP
keepout_in = awk '$$1 == "export" && $$2 ~ /^KEEPOUT_/ { value[$$2] = $$4 } \
  $$1 == "SIZE" && !width { width = $$2; height = $$4 } \
  END { half = value["KEEPOUT_SIZE"] / 2; x = value["KEEPOUT_FROM_WEST"] * width; y = height - value["KEEPOUT_FROM_NORTH"] * height; \
  printf "%.3f %.3f %.3f %.3f", x - half, y - half, x + half, y + half }' flow/floorplan.mk $(1)

$(HANDOFF)/%/osb_top/osb_top.lef: $(HANDOFF_DEV)/stamps/%-osb_top.ready \
  $(call content_of,flow/scripts/partition_views.tcl scripts/abstract_pins.py flow/floorplan.mk)
	@mkdir -p $(@D) $(HANDOFF_DEV)/$*
	$(call layout_script,flow/scripts/partition_views.tcl,$(HANDOFF_DEV)/$*/osb_top_lef.log,VIEW_ODB=$($*.osb_top.odb) \
	  VIEW_LEF=$(HANDOFF_DEV)/$*/osb_top_closed.lef)
	python3 scripts/abstract_pins.py $(HANDOFF_DEV)/$*/osb_top_closed.lef $@ \
	  --open $$($(call keepout_in,$(HANDOFF_DEV)/$*/osb_top_closed.lef)) --open-layers $(KEEPOUT_LAYERS)

# top: timing views and parasitics, one corner a session, with the
# partition's view of the same corner
$(HANDOFF_DEV)/osb_top.views.sdc: $(call content_of,$(TOP_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

define handoff_top_corner
$$(HANDOFF)/%/osb_top/osb_top_$(1).lib $$(HANDOFF)/%/osb_top/osb_top_$(1).spef: $$(HANDOFF_DEV)/stamps/%-osb_top.ready \
  $$(HANDOFF_DEV)/osb_top.views.sdc $$(call content_of,flow/scripts/partition_views.tcl)
	@mkdir -p $$(@D) $$(HANDOFF_DEV)/$$*
	$$(call layout_script,flow/scripts/partition_views.tcl,$$(HANDOFF_DEV)/$$*/osb_top_$(1).log,VIEW_ODB=$$($$*.osb_top.odb) \
	  VIEW_SDC=$$(HANDOFF_DEV)/osb_top.views.sdc VIEW_LIBS="$$(call view_libs,$(1)) $$($$*.osb_port.views)/osb_port_$(1).lib" \
	  VIEW_RC=$$(ASAP7_RC) VIEW_RCX=$$(ASAP7)/rcx_patterns.rules VIEW_LIBERTY=$$(HANDOFF)/$$*/osb_top/osb_top_$(1).lib)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_corner,$(corner))))

# stand-alone constraints, one mode and corner a session
# The port budgets of the project's constraints count from a register clock
# pin that the sign-off's sdc.tcl picks in the routed layout. Each file
# gives them as numbers against the clock at its port instead, from a timing
# session of the level's own views, so it reads without that installation.
# $(call timing_script,SCRIPT,LOG,VARIABLES)
timing_script = $(3) $(STA_EXE) -no_splash -no_init -threads 1 -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
# $(call handoff_timing_libs,REVISION,LEVEL,CORNER)
handoff_timing_libs = $(call view_libs,$(3)) $(if $(filter osb_top,$(2)),$(HANDOFF)/$(1)/osb_port/osb_port_$(3).lib)
# $(call handoff_timing_inputs,LEVEL,CORNER), for a pattern rule over the revision
handoff_timing_inputs = $(HANDOFF)/%/$(1)/$(1).v $(HANDOFF)/%/$(1)/$(1)_$(2).spef \
  $(if $(filter osb_top,$(1)),$(HANDOFF)/%/osb_port/osb_port_$(2).lib)

define handoff_sdc
$$(HANDOFF)/%/$(1)/$(1)_$(2).$(3).sdc: $$(call content_of,$$(call handoff_constraints,$(1),$(3)) scripts/handoff_sdc.tcl) $$(SIGNOFF_SDC) \
  $$(call handoff_timing_inputs,$(1),$(2))
	@mkdir -p $$(HANDOFF_DEV)/$$*
	$$(call timing_script,scripts/handoff_sdc.tcl,$$(HANDOFF_DEV)/$$*/$(1)_$(2).$(3).sdc.log,\
	  SDC_LIBS="$$(call handoff_timing_libs,$$*,$(1),$(2))" SDC_NETLIST=$$(HANDOFF)/$$*/$(1)/$(1).v SDC_DESIGN=$(1) \
	  SDC_SPEF=$$(HANDOFF)/$$*/$(1)/$(1)_$(2).spef SDC_SOURCE=$$(call handoff_constraints,$(1),$(3)) SDC_OUT=$$@ SDC_LABEL="$(1) of $$* at the $(2) corner")

# the same layout timed with the project's constraints and with the
# stand-alone file, which must give every budgeted port the same slack
$$(HANDOFF_DEV)/%/compare/$(1)_$(2).$(3).rpt: $$(HANDOFF)/%/$(1)/$(1)_$(2).$(3).sdc $$(SIGNOFF_SDC) \
  $$(call content_of,$$(call handoff_constraints,$(1),$(3)) scripts/handoff_sdc_compare.py scripts/handoff_port_slack.tcl) \
  $$(call handoff_timing_inputs,$(1),$(2))
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) scripts/handoff_sdc_compare.py --design $(1) --netlist $$(HANDOFF)/$$*/$(1)/$(1).v \
	  --spef $$(HANDOFF)/$$*/$(1)/$(1)_$(2).spef --libs "$$(call handoff_timing_libs,$$*,$(1),$(2))" \
	  --reference $$(call handoff_constraints,$(1),$(3)) --standalone $$< --work $$(HANDOFF_DEV)/$$*/compare/$(1)_$(2).$(3) \
	  --report $$@.new --label "$(1) $$* $(2) $(3)" --sta $$(STA_EXE)
	mv $$@.new $$@
endef
$(foreach level,osb_port osb_top,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sdc,$(level),$(corner),$(mode))))))

# $(call handoff_reports,REVISION)
handoff_reports = $(foreach level,osb_port osb_top,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(HANDOFF_DEV)/$(1)/compare/$(level)_$(corner).$(mode).rpt)))

# the views of a revision, checked together
.PHONY: handoff handoff-base handoff-filler handoff-g1200 handoff-check-fault handoff-compare-fault
handoff: handoff-base handoff-filler g1200-handoff-g1200

handoff-base handoff-filler handoff-g1200: handoff-%: $(call handoff_files,%) $(call handoff_reports,%) scripts/check_handoff.py
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF)/$* $(GRADE_SUFFIX)
	@tail -q -n 1 $(call handoff_reports,$*)

# The check must reject a view set with one file missing, one with a pin
# taken out of the partition's abstract, one whose top abstract is opened
# over a partition instead of the keep-out, and one whose constraints source
# the sign-off's sdc.tcl again. Each is a copy of the base views,
# linked but for the file that is changed. The cut of the top's abstract
# must refuse a clearance below zero, as the partition's does, and an
# opening that reaches past the block's edge.
HANDOFF_FAULT := $(HANDOFF_DEV)/fault
HANDOFF_FAULT_PIN := tx_valid
HANDOFF_FAULT_OPENING := 60 60 95 95
HANDOFF_FAULT_SDC := osb_top_fast.shift.sdc

handoff-check-fault: $(call handoff_files,base) scripts/check_handoff.py
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/missing $(HANDOFF_FAULT)/pin
	cp -rs $(abspath $(HANDOFF)/base)/. $(HANDOFF_FAULT)/missing/
	rm $(HANDOFF_FAULT)/missing/osb_port/osb_port_typical.spef
	cp -rs $(abspath $(HANDOFF)/base)/. $(HANDOFF_FAULT)/pin/
	rm $(HANDOFF_FAULT)/pin/osb_port/osb_port.lef
	awk '$$0 == "  PIN $(HANDOFF_FAULT_PIN)" { skip = 1 } !skip { print } $$0 == "  END $(HANDOFF_FAULT_PIN)" { skip = 0 }' \
	  $(HANDOFF)/base/osb_port/osb_port.lef > $(HANDOFF_FAULT)/pin/osb_port/osb_port.lef
	mkdir -p $(HANDOFF_FAULT)/keepout
	cp -rs $(abspath $(HANDOFF)/base)/. $(HANDOFF_FAULT)/keepout/
	rm $(HANDOFF_FAULT)/keepout/osb_top/osb_top.lef
	python3 scripts/abstract_pins.py $(HANDOFF_DEV)/base/osb_top_closed.lef $(HANDOFF_FAULT)/keepout/osb_top/osb_top.lef \
	  --open $(HANDOFF_FAULT_OPENING) --open-layers $(KEEPOUT_LAYERS)
	mkdir -p $(HANDOFF_FAULT)/sourced
	cp -rs $(abspath $(HANDOFF)/base)/. $(HANDOFF_FAULT)/sourced/
	rm $(HANDOFF_FAULT)/sourced/osb_top/$(HANDOFF_FAULT_SDC)
	sed '1a source $(SIGNOFF_SDC)' $(HANDOFF)/base/osb_top/$(HANDOFF_FAULT_SDC) > $(HANDOFF_FAULT)/sourced/osb_top/$(HANDOFF_FAULT_SDC)
	@for fault in missing:osb_port_typical.spef pin:$(HANDOFF_FAULT_PIN) keepout:keep-out; do \
	  copy=$${fault%%:*}; item=$${fault##*:}; \
	  if $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_FAULT)/$$copy > $(HANDOFF_FAULT)/$$copy.log 2>&1; then \
	    echo "$$copy: passed the hand-off check"; exit 1; \
	  fi; \
	  grep '^FAIL' $(HANDOFF_FAULT)/$$copy.log; \
	  grep -q "^FAIL .*$$item" $(HANDOFF_FAULT)/$$copy.log \
	    || { echo "$$copy: rejected, but not for $$item"; exit 1; }; \
	  echo "$$copy: rejected for $$item"; \
	done
	@if $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_FAULT)/sourced > $(HANDOFF_FAULT)/sourced.log 2>&1; then \
	  echo "sourced: passed the hand-off check"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_FAULT)/sourced.log
	@grep -q '^FAIL  osb_top/$(HANDOFF_FAULT_SDC): line 2 calls source' $(HANDOFF_FAULT)/sourced.log \
	  || { echo "sourced: rejected, but not for its source line"; exit 1; }
	@echo "sourced: rejected for the source line of $(HANDOFF_FAULT_SDC)"
	@if python3 scripts/abstract_pins.py $(HANDOFF_DEV)/base/osb_top_closed.lef $(HANDOFF_FAULT)/covered.lef --side -0.05 \
	    > $(HANDOFF_FAULT)/covered.log 2>&1; then \
	  echo "abstract_pins.py passed the top's abstract with covered pins"; exit 1; fi
	@grep -q '^abstract_pins: still covered: ' $(HANDOFF_FAULT)/covered.log \
	  || { echo "abstract_pins.py failed on the top, but not for covered pins"; cat $(HANDOFF_FAULT)/covered.log; exit 1; }
	@echo "top abstract with covered pins: rejected"
	@if python3 scripts/abstract_pins.py $(HANDOFF_DEV)/base/osb_top_closed.lef $(HANDOFF_FAULT)/outside.lef \
	    --open 400 60 440 95 --open-layers $(KEEPOUT_LAYERS) > $(HANDOFF_FAULT)/outside.log 2>&1; then \
	  echo "abstract_pins.py opened the top's abstract past its edge"; exit 1; fi
	@grep -q '^abstract_pins: the opened rectangle .* is not inside the block' $(HANDOFF_FAULT)/outside.log \
	  || { echo "abstract_pins.py failed on the opening, but not for its place"; cat $(HANDOFF_FAULT)/outside.log; exit 1; }
	@echo "top abstract opened past its edge: rejected"

# The comparison must reject a stand-alone file in which one port's budget
# is 5 ps longer, and for that port alone.
HANDOFF_COMPARE_FAULT := $(HANDOFF_DEV)/compare-fault
HANDOFF_FAULT_PORT := tx_ready
HANDOFF_FAULT_LABEL := osb_port base typical func

handoff-compare-fault: $(HANDOFF)/base/osb_port/osb_port_typical.func.sdc scripts/handoff_sdc_compare.py \
  scripts/handoff_port_slack.tcl $(subst %,base,$(call handoff_timing_inputs,osb_port,typical))
	rm -rf $(HANDOFF_COMPARE_FAULT)
	mkdir -p $(HANDOFF_COMPARE_FAULT)
	awk '$$1 == "set_input_delay" && $$4 == "-max" && $$NF == "$(HANDOFF_FAULT_PORT)]" { $$5 = sprintf("%.4f", $$5 + 5); found++ } \
	  { print } END { exit found != 1 }' $< > $(HANDOFF_COMPARE_FAULT)/$(<F)
	@diff $< $(HANDOFF_COMPARE_FAULT)/$(<F) || true
	@if $(PYTHON_EXE) scripts/handoff_sdc_compare.py --design osb_port --netlist $(HANDOFF)/base/osb_port/osb_port.v \
	    --spef $(HANDOFF)/base/osb_port/osb_port_typical.spef --libs "$(call handoff_timing_libs,base,osb_port,typical)" \
	    --reference constraints/osb_port.func.sdc --standalone $(HANDOFF_COMPARE_FAULT)/$(<F) \
	    --work $(HANDOFF_COMPARE_FAULT)/sessions --report $(HANDOFF_COMPARE_FAULT)/budget.rpt \
	    --label "$(HANDOFF_FAULT_LABEL)" --sta $(STA_EXE) > $(HANDOFF_COMPARE_FAULT)/budget.log 2>&1; then \
	  echo "budget: passed the comparison"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_COMPARE_FAULT)/budget.log
	@grep -q '^FAIL $(HANDOFF_FAULT_PORT) setup: ' $(HANDOFF_COMPARE_FAULT)/budget.log \
	  || { echo "budget: rejected, but not for $(HANDOFF_FAULT_PORT)"; exit 1; }
	@if grep '^FAIL' $(HANDOFF_COMPARE_FAULT)/budget.log | grep -v '^FAIL $(HANDOFF_FAULT_PORT) setup: ' \
	    | grep -qv '^FAIL $(HANDOFF_FAULT_LABEL): '; then \
	  echo "budget: rejected for other ports too"; exit 1; fi
	@echo "budget: rejected for $(HANDOFF_FAULT_PORT) alone"
