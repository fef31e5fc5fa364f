# ECO of the filler revision
# The revision goes into the routed base databases as a patch: the fan-in
# cones of its new and changed registers are copied from its netlist, placed
# and routed around the base cells, which stay where they are.
ECO_CELL_PREFIX := eco_filler
ECO_HOLD_MARGIN := 10
ECO_SETUP_MARGIN := 10
eco_settings = ECO_THREADS=$(THREADS) ECO_SLOW_LIBS="$(SLOW_LIBS) $(MEMORY_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS) $(MEMORY_LIBS)" \
  ECO_RC=$(ASAP7_RC) ECO_RCX=$(ASAP7)/rcx_patterns.rules ECO_DONT_USE="$(FLOW_CELLS_BARRED)" \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
ECO_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# The ECO follows the revision's patched copy and netlist. FILLER_FROZEN=1
# takes them as they stand, so that the ECO can run while they are rebuilt.
filler_input = $(if $(FILLER_FROZEN),,$(1))

# partition
FILLER_PORT := $(FILLER)/port
FILLER_PORT_FLOW := $(FILLER_PORT)/flow
FILLER_PORT_RESULTS := $(FILLER_PORT_FLOW)/results/asap7/osb_port/eco
FILLER_PORT_FINAL := $(FILLER_PORT_RESULTS)/6_final.odb
FILLER_PORT_VIEWS := $(FILLER_PORT)/views
# The routed base stands as the content of its database, so that no rule of
# the base's is ever a prerequisite here.
eco-port-base.inputs = $(PORT_FINAL) $(PORT_RESULTS)/6_1_fill.sdc $(PORT_VIEWS)/osb_port.lef
eco-port-cones.inputs = eco/filler/cones.py
eco-port-edit.inputs = eco/filler/eco_edit.tcl eco/filler/spares.tcl constraints/osb_port.func.sdc
eco-port-edit.options = $(ECO_HOLD_MARGIN) $(FLOW_CELLS_BARRED)
eco-port-route.inputs = eco/filler/eco_route.tcl eco/filler/spares.tcl
eco-port-route.options = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_FILL_CELLS)
eq-port-filler.inputs = tools/prove.sh tools/tools.mk

.PHONY: eco-port eco-port-timing equiv-port-filler
eco-port: $(addprefix $(FILLER_PORT)/,final.def final.gds final.v final.spef) \
  $(FILLER_PORT_VIEWS)/osb_port.lef $(foreach corner,slow typical fast,$(FILLER_PORT_VIEWS)/osb_port_$(corner).lib)
eco-port-timing: $(FILLER_PORT)/timing-slow.rpt $(FILLER_PORT)/timing-fast.rpt

$(FILLER_PORT)/base.v: $(STAMPS)/eco-port-base.sum
	@mkdir -p $(@D)
	$(call logical_netlist,$(PORT_FINAL),$@)

$(FILLER_PORT)/patch.txt: $(FILLER_PORT)/base.v $(call filler_input,$(FILLER)/synth/synth.v) $(STAMPS)/eco-port-cones.sum
	python3 eco/filler/cones.py --top osb_port $(addprefix --liberty ,$(SLOW_LIBS)) --prefix $(ECO_CELL_PREFIX) \
	  --base $< --new $(FILLER)/synth/synth.v --patch $@ --report $(@D)/cones.rpt

# edit, placement of the new cells and their repair, with the base held
$(FILLER_PORT)/1_edit.odb: $(FILLER_PORT)/patch.txt $(STAMPS)/eco-port-base.sum $(STAMPS)/eco-port-edit.sum
	$(call layout_script,eco/filler/eco_edit.tcl,$(@D)/edit.log,$(eco_settings) ECO_ODB=$(PORT_FINAL) \
	  ECO_SDC=constraints/osb_port.func.sdc ECO_PATCH=$< ECO_NETS=$(@D)/nets.txt ECO_CELLS=$(@D)/cells.txt \
	  ECO_SPEF=$(@D)/base.spef ECO_OUT=$@)

# the changed nets routed again, repaired on extracted wires, and filled
$(FILLER_PORT)/2_route.odb: $(FILLER_PORT)/1_edit.odb $(STAMPS)/eco-port-route.sum
	@mkdir -p $(@D)/reports
	$(call layout_script,eco/filler/eco_route.tcl,$(@D)/route.log,$(eco_settings) ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M6 \
	  ECO_MIN_CLOCK_LAYER=M4 ECO_ODB=$< \
	  ECO_SDC=constraints/osb_port.func.sdc ECO_NETS=$(@D)/nets.txt ECO_CELLS=$(@D)/cells.txt \
	  ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_REPORTS=$(@D)/reports ECO_SPEF=$(@D)/route.spef ECO_OUT=$@)

# The flow's own final report and GDS merge take the routed database as the
# fill stage of a variant of their own.
$(FILLER_PORT_FINAL): $(FILLER_PORT)/2_route.odb
	rm -rf $(FILLER_PORT_FLOW)
	mkdir -p $(FILLER_PORT_RESULTS)
	cp $< $(FILLER_PORT_RESULTS)/6_1_fill.odb
	cp $(PORT_RESULTS)/6_1_fill.sdc $(FILLER_PORT_RESULTS)/6_1_fill.sdc
	$(call flow,flow/osb_port.mk,$(FILLER_PORT_FLOW),FLOW_VARIANT=eco do-6_report do-gds) \
	  > $(FILLER_PORT)/finish.log 2>&1 || { tail -n 30 $(FILLER_PORT)/finish.log; exit 1; }

$(FILLER_PORT)/final.def: $(FILLER_PORT_FINAL)
	cp $(FILLER_PORT_RESULTS)/6_final.def $@

$(FILLER_PORT)/final.gds: $(FILLER_PORT_FINAL)
	cp $(FILLER_PORT_RESULTS)/6_final.gds $@

$(FILLER_PORT)/final.spef: $(FILLER_PORT_FINAL)
	cp $(FILLER_PORT_RESULTS)/6_final.spef $@

$(FILLER_PORT)/final.v: $(FILLER_PORT_FINAL)
	$(call logical_netlist,$<,$@)

$(FILLER_PORT)/timing-%.rpt: $(FILLER_PORT_FINAL) $(call content_of,eco/filler/eco_timing.tcl)
	$(call layout_script,eco/filler/eco_timing.tcl,$@,REPORT_LIBS="$(call view_libs,$*)" REPORT_ODB=$< \
	  REPORT_SDC=constraints/osb_port.func.sdc REPORT_RC=$(ASAP7_RC) REPORT_RCX=$(ASAP7)/rcx_patterns.rules \
	  REPORT_SPEF=$(@:.rpt=.spef))

# views, as the base's, one corner a session
$(FILLER_PORT_VIEWS)/views.sdc: $(call content_of,constraints/osb_port.func.sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/osb_port.func.sdc > $@

$(FILLER_PORT_VIEWS)/osb_port_%.lib: $(FILLER_PORT_FINAL) $(FILLER_PORT_VIEWS)/views.sdc
	$(call layout_script,flow/scripts/partition_views.tcl,$(@:.lib=.log),VIEW_ODB=$< VIEW_SDC=$(FILLER_PORT_VIEWS)/views.sdc \
	  VIEW_LIBS="$(call view_libs,$*)" VIEW_RC=$(ASAP7_RC) VIEW_RCX=$(ASAP7)/rcx_patterns.rules VIEW_LIBERTY=$@)

# the abstract must come out exactly as the base's, so that the top keeps it
$(FILLER_PORT_VIEWS)/osb_port.lef: $(FILLER_PORT_FINAL) $(call content_of,scripts/abstract_pins.py)
	@mkdir -p $(@D)
	$(call layout_script,flow/scripts/partition_views.tcl,$(@:.lef=_lef.log),VIEW_ODB=$< VIEW_LEF=$(@:.lef=_closed.lef))
	python3 scripts/abstract_pins.py $(@:.lef=_closed.lef) $(@:.lef=_new.lef)
	cmp $(@:.lef=_new.lef) $(PORT_VIEWS)/osb_port.lef || { echo "the ECO's abstract differs from the base's"; exit 1; }
	cp $(@:.lef=_new.lef) $@

# equivalence of the routed partition with the revision's RTL
$(FILLER_PORT)/equiv/pass: $(FILLER_PORT)/final.v $(call filler_input,$(FILLER)/patched) $(STAMPS)/eq-port-filler.sum
	$(call prove,osb_port,$(@D),$(addprefix $(FILLER)/,$(PORT_RTL)),$<,$(FILLER)/synth/stages)
	touch $@

equiv-port-filler: $(FILLER_PORT)/equiv/pass

# top
# The top takes the partition's ECO views and GDS in place of the base's.
# Its own change is the BLOCK_ID constant in the register block.
FILLER_TOP := $(FILLER)/top
FILLER_TOP_FLOW := $(FILLER_TOP)/flow
FILLER_TOP_RESULTS := $(FILLER_TOP_FLOW)/results/asap7/osb_top/eco
FILLER_TOP_FINAL := $(FILLER_TOP_RESULTS)/6_final.odb
FILLER_PORT_SLOW_VIEW := $(FILLER_PORT_VIEWS)/osb_port_slow.lib
FILLER_PORT_FAST_VIEW := $(FILLER_PORT_VIEWS)/osb_port_fast.lib
eco-top-base.inputs = $(TOP_FINAL) $(TOP_RESULTS)/6_1_fill.sdc
eco-top-synth.inputs = constraints/osb_top.func.sdc $(SYNTH_SCRIPT) tools/tools.mk scripts/rtl_register_names.py
eco-top-synth.options = $(TOP_RTL_ARRAYS)
eco-top-cones.inputs = eco/filler/cones.py
eco-top-edit.inputs = eco/filler/eco_edit.tcl eco/filler/spares.tcl constraints/osb_top.func.sdc
eco-top-edit.options = $(ECO_HOLD_MARGIN) $(FLOW_CELLS_BARRED)
eco-top-route.inputs = eco/filler/eco_route.tcl eco/filler/spares.tcl
eco-top-route.options = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_FILL_CELLS)
eq-top-filler.inputs = tools/prove.sh tools/tools.mk
eco_top_libs = ECO_SLOW_LIBS="$(SLOW_LIBS) $(MEMORY_LIBS) $(FILLER_PORT_SLOW_VIEW)" \
  ECO_FAST_LIBS="$(FAST_LIBS) $(MEMORY_LIBS) $(FILLER_PORT_FAST_VIEW)"

.PHONY: eco-top eco-top-timing equiv-top-filler
eco-top: $(addprefix $(FILLER_TOP)/,final.def final.gds final.v)
eco-top-timing: $(FILLER_TOP)/timing-slow.rpt $(FILLER_TOP)/timing-fast.rpt

# the revision's top, synthesized as the base's, with the partition as a black box
$(FILLER_TOP)/synth.v: $(call filler_input,$(FILLER)/patched) $(STAMPS)/eco-top-synth.sum
	@mkdir -p $(FILLER_TOP)/synth
	$(call synthesize,osb_top,$(FILLER_TOP)/synth,constraints/osb_top.func.sdc,$(addprefix $(FILLER)/,$(TOP_RTL)),osb_port)
	python3 scripts/rtl_register_names.py $(FILLER_TOP)/synth/synth.v $@ $(TOP_RTL_ARRAYS)

$(FILLER_TOP)/base.v: $(STAMPS)/eco-top-base.sum
	@mkdir -p $(@D)
	$(call logical_netlist,$(TOP_FINAL),$@)

$(FILLER_TOP)/patch.txt: $(FILLER_TOP)/base.v $(FILLER_TOP)/synth.v $(FILLER_PORT_VIEWS)/osb_port.lef $(STAMPS)/eco-top-cones.sum
	python3 eco/filler/cones.py --top osb_top $(addprefix --liberty ,$(SLOW_LIBS)) --lef $(FILLER_PORT_VIEWS)/osb_port.lef \
	  --prefix $(ECO_CELL_PREFIX) --base $< --new $(FILLER_TOP)/synth.v --patch $@ --report $(@D)/cones.rpt

$(FILLER_TOP)/1_edit.odb: $(FILLER_TOP)/patch.txt $(FILLER_PORT_SLOW_VIEW) $(FILLER_PORT_FAST_VIEW) \
  $(STAMPS)/eco-top-base.sum $(STAMPS)/eco-top-edit.sum
	$(call layout_script,eco/filler/eco_edit.tcl,$(@D)/edit.log,$(eco_settings) $(eco_top_libs) ECO_ODB=$(TOP_FINAL) \
	  ECO_SDC=constraints/osb_top.func.sdc ECO_PATCH=$< ECO_NETS=$(@D)/nets.txt ECO_CELLS=$(@D)/cells.txt \
	  ECO_SPEF=$(@D)/base.spef ECO_OUT=$@)

$(FILLER_TOP)/2_route.odb: $(FILLER_TOP)/1_edit.odb $(STAMPS)/eco-top-route.sum
	@mkdir -p $(@D)/reports
	$(call layout_script,eco/filler/eco_route.tcl,$(@D)/route.log,$(eco_settings) $(eco_top_libs) ECO_MIN_LAYER=M2 \
	  ECO_MAX_LAYER=M7 ECO_MIN_CLOCK_LAYER=M4 ECO_ODB=$< ECO_SDC=constraints/osb_top.func.sdc ECO_NETS=$(@D)/nets.txt \
	  ECO_CELLS=$(@D)/cells.txt ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_REPORTS=$(@D)/reports ECO_SPEF=$(@D)/route.spef \
	  ECO_OUT=$@)

# the flow's report and GDS merge, with the partition's ECO views and GDS
$(FILLER_TOP_FINAL): $(FILLER_TOP)/2_route.odb $(FILLER_PORT)/final.gds
	rm -rf $(FILLER_TOP_FLOW)
	mkdir -p $(FILLER_TOP_RESULTS)
	cp $< $(FILLER_TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(FILLER_TOP_RESULTS)/6_1_fill.sdc
	$(call flow,flow/osb_top.mk,$(FILLER_TOP_FLOW),FLOW_VARIANT=eco PORT_VIEWS=$(abspath $(FILLER_PORT_VIEWS)) \
	  ADDITIONAL_GDS=$(abspath $(FILLER_PORT)/final.gds) do-6_report do-gds) \
	  > $(FILLER_TOP)/finish.log 2>&1 || { tail -n 30 $(FILLER_TOP)/finish.log; exit 1; }

$(FILLER_TOP)/final.def: $(FILLER_TOP_FINAL)
	cp $(FILLER_TOP_RESULTS)/6_final.def $@

$(FILLER_TOP)/final.gds: $(FILLER_TOP_FINAL)
	cp $(FILLER_TOP_RESULTS)/6_final.gds $@

$(FILLER_TOP)/final.v: $(FILLER_TOP_FINAL)
	$(call logical_netlist,$<,$@)

$(FILLER_TOP)/timing-%.rpt: $(FILLER_TOP_FINAL) $(call content_of,eco/filler/eco_timing.tcl)
	$(call layout_script,eco/filler/eco_timing.tcl,$@,REPORT_LIBS="$(call view_libs,$*) $(FILLER_PORT_VIEWS)/osb_port_$*.lib" \
	  REPORT_ODB=$< REPORT_SDC=constraints/osb_top.func.sdc REPORT_RC=$(ASAP7_RC) REPORT_RCX=$(ASAP7)/rcx_patterns.rules \
	  REPORT_SPEF=$(@:.rpt=.spef))

# equivalence of the routed top with the revision's RTL, the partition a black box
$(FILLER_TOP)/equiv/pass: $(FILLER_TOP)/final.v $(FILLER_TOP)/synth.v $(STAMPS)/eq-top-filler.sum
	PROVE_CLOCKS="clk axi_clk" $(call prove,osb_top,$(@D),--blackbox osb_port $(addprefix $(FILLER)/,$(TOP_RTL)),$<,$(FILLER_TOP)/synth/stages)
	touch $@

equiv-top-filler: $(FILLER_TOP)/equiv/pass

# sign-off of the revision, the partition first, since the top's run reads
# the partition's report; whole runs go one at a time
.PHONY: signoff-port-filler signoff-top-filler signoff-port-filler-layout signoff-top-filler-layout
FILLER_LAYOUT_CHECKS := equiv,rtl,frozen,slack,electrical,routing

signoff-port-filler-layout: $(FILLER_PORT)/final.def $(FILLER_PORT)/final.gds
	signoff run signoff/osb_port_filler.toml --only $(FILLER_LAYOUT_CHECKS) --out $(BUILD)/signoff-port-filler-layout

signoff-port-filler: $(FILLER_PORT)/final.def $(FILLER_PORT)/final.gds $(FILLER)/patched $(FILLER)/bench-patched
	signoff run signoff/osb_port_filler.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/osb_port_filler

signoff-top-filler-layout: $(FILLER_TOP)/final.def $(FILLER_TOP)/final.gds
	signoff run signoff/osb_top_filler.toml --only $(FILLER_LAYOUT_CHECKS) --out $(BUILD)/signoff-top-filler-layout

signoff-top-filler: $(FILLER_TOP)/final.def $(FILLER_TOP)/final.gds eco-port $(FILLER)/patched $(FILLER)/bench-patched
	signoff run signoff/osb_top_filler.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/osb_top_filler

# power density around the keep-out and worst drop points, from the revision's own sign-off
FILLER_TOP_POWER_RUN := $(BUILD)/signoff/osb_top_filler/power/instances.tsv

# where the revision's partition drops most, as drop-map-port does for the base
.PHONY: drop-map-port-filler
drop-map-port-filler:
	@mkdir -p $(BUILD)/pictures
	$(call drop_map,$(BUILD)/signoff/osb_port_filler,$(FILLER_PORT)/final.def,osb_port_filler,osb_port) > $(FILLER)/drop-map-port.rpt
	@cat $(FILLER)/drop-map-port.rpt

.PHONY: power-density-filler ir-worst-filler
power-density-filler:
	python3 scripts/power_density.py --limits signoff/osb_top.limits.toml $(FILLER_TOP)/final.def $(FILLER_TOP_POWER_RUN) \
	  $(BUILD)/signoff/osb_port_filler/report.json $(KIT_LEFS) $(FILLER_PORT_VIEWS)/osb_port.lef > $(FILLER)/power-density.rpt
	@cat $(FILLER)/power-density.rpt

ir-worst-filler: power-density-filler
	python3 scripts/ir_worst.py $(dir $(FILLER_TOP_POWER_RUN))../ir \
	  --keepout $$(sed -n 's/^keep-out \(.*\) um$$/\1/p' $(FILLER)/power-density.rpt) | tee $(FILLER)/ir-worst.rpt

# The cone copy must catch a change that random patterns miss: the case's
# flag register takes a 32-bit compare in the revision and a tie in the base.
ECO_CONES_FAULT := $(BUILD)/eco-cones-fault
.PHONY: eco-cones-fault
eco-cones-fault: eco/filler/cones.py tests/cases/eco_rare_base.v tests/cases/eco_rare_new.v
	@mkdir -p $(ECO_CONES_FAULT)
	python3 eco/filler/cones.py --top eco_rare $(addprefix --liberty ,$(SLOW_LIBS)) \
	  --base tests/cases/eco_rare_base.v --new tests/cases/eco_rare_new.v \
	  --patch $(ECO_CONES_FAULT)/patch.txt --report $(ECO_CONES_FAULT)/cones.rpt > $(ECO_CONES_FAULT)/cones.log
	@grep -q '^cones: .* endpoints proved unchanged, 1 not: flag_reg$$' $(ECO_CONES_FAULT)/cones.log \
	  || { echo "cones.py took the rare change for no change"; cat $(ECO_CONES_FAULT)/cones.log; exit 1; }
	@grep -q '^rewired flag_reg ' $(ECO_CONES_FAULT)/cones.rpt \
	  || { echo "cones.py found the rare change but did not rewire the register"; exit 1; }
	@echo "rare change that the patterns miss: caught and copied"

# flat timing of the revision across both levels, with the same verdict as the base's
FILLER_FLAT := $(FILLER)/flat
.PHONY: flat-timing-filler-check
flat-timing-filler-check: $(FILLER_FLAT)/flat-slow.rpt $(FILLER_FLAT)/flat-fast.rpt
	@for report in $^; do \
	  grep -E '^(setup|hold)_slack_ps ' $$report; \
	  $(call flat_verdict,$$report) || { echo "$$report: negative or unread slack"; exit 1; }; \
	done

$(FILLER_FLAT)/flat-%.rpt: $(FILLER_TOP)/final.v $(FILLER_PORT)/final.v $(FILLER_PORT)/final.spef \
  $(call content_of,scripts/flat_timing.tcl constraints/osb_top.func.sdc)
	@mkdir -p $(@D)
	$(call layout_script,scripts/flat_timing.tcl,$(@:.rpt=.log),FLAT_LIBS="$(call view_libs,$*)" \
	  FLAT_NETLISTS="$(FILLER_PORT)/final.v $(FILLER_TOP)/final.v" FLAT_SDC=constraints/osb_top.func.sdc \
	  FLAT_TOP_SPEF=$(FILLER_TOP_RESULTS)/6_final.spef FLAT_PORT_SPEF=$(FILLER_PORT)/final.spef FLAT_REPORT=$@)

# scan shift through every chain of the revision's routed levels
.PHONY: scan-shift-port-filler scan-shift-top-filler
scan-shift-port-filler: $(FILLER_PORT)/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=osb_port SCAN_OUT=$(SCAN_CHECK)/osb_port-filler SCAN_NETLISTS=$<

scan-shift-top-filler: $(FILLER_TOP)/final.v $(FILLER_PORT)/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=osb_top SCAN_OUT=$(SCAN_CHECK)/osb_top-filler SCAN_NETLISTS="$^"
