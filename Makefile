SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := ci

include tools/tools.mk

BUILD := build
STAMPS := $(BUILD)/stamps

# speed grade
# The 1.125 GHz grade is built in build/. A make run with GRADE=1200 builds the
# 1.2 GHz grade in build/g1200 from the filler RTL, with the grade's designs,
# constraints, flow configurations and sign-off configurations, which carry
# the suffix _1200; make g1200-TARGET starts such a run.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
PORT_CONFIG := osb_port$(GRADE_SUFFIX)
TOP_CONFIG := osb_top$(GRADE_SUFFIX)
PORT_SDC := constraints/$(PORT_CONFIG).func.sdc
TOP_SDC := constraints/$(TOP_CONFIG).func.sdc
PORT_FLOW := flow/$(PORT_CONFIG).mk
TOP_FLOW := flow/$(TOP_CONFIG).mk
# a grade's flow configuration includes the 1.125 GHz one
PORT_FLOWS := flow/osb_port.mk $(filter-out flow/osb_port.mk,$(PORT_FLOW))
TOP_FLOWS := flow/osb_top.mk $(filter-out flow/osb_top.mk,$(TOP_FLOW))
# the grade's RTL is a patched copy, made before anything reads it
RTL_COPY := $(if $(GRADE),$(BUILD)/filler/patched)
GRADE_SOURCES := $(if $(GRADE),$(BUILD)/filler/patched $(BUILD)/filler/bench-patched)

# a target of the 1.2 GHz grade, from the 1.125 GHz grade's make
ifeq ($(GRADE),)
g1200-%:
	@$(MAKE) --no-print-directory GRADE=1200 BUILD=$(BUILD)/g1200 $*
endif

# design files, as the design descriptions list them
# A bench run is named by its plusargs, with every other character than a
# letter, digit, dot or dash made an underscore (test_workload).
design_field = $(shell python3 -c 'import json, re; d = json.load(open("designs/$(1).json")); \
  run_name = lambda p: re.sub(r"[^A-Za-z0-9.-]+", "_", p.strip("+")); print(" ".join($(2)))')
PORT_RTL := $(call design_field,$(PORT_CONFIG),d["files"])
TOP_RTL := $(call design_field,$(TOP_CONFIG),d["files"])
BENCH_TOP := $(call design_field,$(TOP_CONFIG),[d["bench"]["top"]])
BENCH_FILES := $(call design_field,$(TOP_CONFIG),d["bench"]["files"])
BENCH_RUNS := $(call design_field,$(TOP_CONFIG),[run_name(p) for p in d["bench"]["plusargs"]])
CLOCK_PERIOD := $(call design_field,$(TOP_CONFIG),[str(d["clocks"][0]["period_ns"])])
CELL_MODELS := $(wildcard tb/cells/*.sv)

# a setting of a level's flow configuration
flow_setting = $(shell sed -n ':a;/\\$$/{N;ba};s/\\\n//g;s/^export $(2) = //p' flow/$(1).mk)

# content stamps
# A stamp is rewritten only when the content of its inputs changes, so stages
# follow content and not the dates that a fresh checkout gives.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*.inputs); echo '$($*.options)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A source file that a rule reads directly stands in its prerequisites by
# such a stamp of its own content, $(call content_of,FILE), so that the new
# dates of a fresh checkout rebuild nothing.
$(STAMPS)/file/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
content_of = $(patsubst %,$(STAMPS)/file/%.sum,$(1))

.PHONY: FORCE
FORCE:

# lint
.PHONY: lint
lint:
	$(call lint,osb_top,$(CELL_MODELS),$(TOP_RTL))

# testbench
.PHONY: bench
bench: $(addprefix $(BUILD)/bench/,$(addsuffix .pass,$(BENCH_RUNS)))

$(BUILD)/bench/%.pass: FORCE $(GRADE_SOURCES)
	@mkdir -p $(@D)
	$(call simulate,$(BENCH_TOP),$(CELL_MODELS) $(TOP_RTL) $(BENCH_FILES),$(call design_field,$(TOP_CONFIG),[p for p in d["bench"]["plusargs"] if run_name(p) == "$*"]) +period_ns=$(CLOCK_PERIOD),$(@:.pass=.log)) \
	  || { tail -n 5 $(@:.pass=.log); exit 1; }
	@tail -n 1 $(@:.pass=.log) | grep -qx 'BENCH PASS' || { echo "bench run $* failed, see $(@:.pass=.log)"; exit 1; }
	touch $@

# The registers run against two faulty copies of the AXI4-Lite slave, each
# of which must fail it for its own reason: write data taken whenever wvalid
# or wready is high (the next write's data then replaces a held write's), and
# wready that ignores a held beat (the next write's data is taken early).
BENCH_FAULTS := wdata-or wready-held
bench-fault.wdata-or := s/if (s_axi_wvalid \&\& s_axi_wready) begin/if (s_axi_wvalid || s_axi_wready) begin/
bench-fault.wdata-or.line := 73
bench-fault.wdata-or.expect := read of [0-9a-f]* gave [0-9a-f]*, model expects
bench-fault.wready-held := s/assign s_axi_wready = (accepting | aw_held) \& ~w_held;/assign s_axi_wready = (accepting | aw_held);/
bench-fault.wready-held.line := 65
bench-fault.wready-held.expect := write data [0-9]* taken before write [0-9]* was answered

.PHONY: bench-faults
bench-faults: $(addprefix $(BUILD)/bench-fault/,$(addsuffix .rejected,$(BENCH_FAULTS)))

$(BUILD)/bench-fault/%.rejected: FORCE $(GRADE_SOURCES)
	@rm -rf $(@D)/$* && mkdir -p $(@D)/$*/rtl/top
	@sed '$(bench-fault.$*.line)$(bench-fault.$*)' rtl/top/osb_regs_axi.sv > $(@D)/$*/rtl/top/osb_regs_axi.sv
	@if cmp -s rtl/top/osb_regs_axi.sv $(@D)/$*/rtl/top/osb_regs_axi.sv; then echo "bench fault $*: the copy is unchanged"; exit 1; fi
	@$(call simulate,$(BENCH_TOP),$(CELL_MODELS) $(patsubst rtl/top/osb_regs_axi.sv,$(@D)/$*/rtl/top/osb_regs_axi.sv,$(TOP_RTL)) $(BENCH_FILES),+test=registers +period_ns=$(CLOCK_PERIOD),$(@D)/$*/registers.log) || true
	@if tail -n 1 $(@D)/$*/registers.log | grep -qx 'BENCH PASS'; then echo "bench fault $*: the registers run passed"; exit 1; fi
	@tail -n 1 $(@D)/$*/registers.log | grep -qx 'BENCH FAIL' || { echo "bench fault $*: the registers run did not end"; tail -n 5 $(@D)/$*/registers.log; exit 1; }
	@grep -q '^ERROR .*$(bench-fault.$*.expect)' $(@D)/$*/registers.log \
	  || { echo "bench fault $*: the registers run failed, but not for the fault"; grep -m 3 '^ERROR' $(@D)/$*/registers.log; exit 1; }
	@echo "bench fault $*: $$(grep -m 1 '^ERROR' $(@D)/$*/registers.log)"
	@touch $@

# The symbol period at the largest data load: 4,056 data subcarriers a
# symbol and codewords of 14,000 to 16,383 bits, in the simulator at its
# default seed. It is not a sign-off bench run.
.PHONY: workload-peak
workload-peak: $(GRADE_SOURCES)
	@mkdir -p $(BUILD)/bench
	$(call simulate,$(BENCH_TOP),$(CELL_MODELS) $(TOP_RTL) $(BENCH_FILES),+test=workload +load=peak +period_ns=$(CLOCK_PERIOD),$(BUILD)/bench/workload-peak.log) \
	  || { tail -n 5 $(BUILD)/bench/workload-peak.log; exit 1; }
	@tail -n 1 $(BUILD)/bench/workload-peak.log | grep -qx 'BENCH PASS' || { echo "workload-peak failed, see $(BUILD)/bench/workload-peak.log"; exit 1; }
	@grep -E '^(FIGURE|symbol_cycles)' $(BUILD)/bench/workload-peak.log

# synthesis
synth-port.inputs = $(PORT_RTL) $(PORT_SDC) $(SYNTH_SCRIPT) tools/tools.mk
synth-top.inputs = $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk scripts/rtl_register_names.py

# Register arrays of the PLC queue that the sign-off's rtl check reads as
# stores of whole words, with the inner index reversed; their registers get
# the names that the check gives them (scripts/rtl_register_names.py).
# Without this it paired none of them and failed 53 registers of u_plc.
TOP_RTL_ARRAYS := u_plc.words:8:4 u_plc.read_ptr:8:3 u_plc.upper_half:8:1

.PHONY: synth
synth: $(BUILD)/osb_port/synth.v $(BUILD)/osb_top/synth.v

# the grade's copy of the RTL must stand before its content is stamped
$(STAMPS)/synth-port.sum $(STAMPS)/synth-top.sum: | $(RTL_COPY)

$(BUILD)/osb_port/synth.v: $(STAMPS)/synth-port.sum
	@mkdir -p $(BUILD)/synth-port $(@D)
	$(call synthesize,osb_port,$(BUILD)/synth-port,$(PORT_SDC),$(PORT_RTL),)
	cp $(BUILD)/synth-port/synth.v $@

# the partition stands as a black box at the top
$(BUILD)/osb_top/synth.v: $(STAMPS)/synth-top.sum
	@mkdir -p $(BUILD)/synth-top $(@D)
	$(call synthesize,osb_top,$(BUILD)/synth-top,$(TOP_SDC),$(TOP_RTL),osb_port)
	python3 scripts/rtl_register_names.py $(BUILD)/synth-top/synth.v $@ $(TOP_RTL_ARRAYS)

# the renaming must refuse an array that it cannot find whole
.PHONY: rtl-names-fault
rtl-names-fault: $(BUILD)/osb_top/synth.v
	@if python3 scripts/rtl_register_names.py $(BUILD)/synth-top/synth.v $(BUILD)/rtl-names-fault.v u_plc.words:7:4 \
	    > $(BUILD)/rtl-names-fault.log 2>&1; then \
	  echo "rtl_register_names.py renamed an array with the wrong inner count"; exit 1; fi
	@grep -q 'out of range' $(BUILD)/rtl-names-fault.log \
	  || { echo "rtl_register_names.py failed, but not for the range"; cat $(BUILD)/rtl-names-fault.log; exit 1; }
	@echo "array with the wrong inner count: rejected"

# place through global placement
PORT_WORK := $(BUILD)/osb_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/osb_port/base
PORT_PLACED := $(PORT_RESULTS)/3_3_place_gp.odb
FLOW_CELLS_BARRED := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*
PORT_BACK_END_SCRIPTS := $(wildcard flow/scripts/osb_port_tree*.tcl flow/scripts/osb_port_route*.tcl) flow/scripts/partition_views.tcl
place-port.inputs = $(PORT_FLOWS) flow/floorplan.mk flow/spares.mk \
  $(filter-out $(PORT_BACK_END_SCRIPTS) $(wildcard flow/scripts/osb_top_*.tcl),$(wildcard flow/scripts/*.tcl)) \
  $(PORT_SDC) tools/tools.mk tools/placed_check.tcl
place-port.options = $(FLOW_CELLS_BARRED)

.PHONY: place-port place-top
place-port: $(PORT_WORK)/placed.check $(PORT_WORK)/placed.def $(PORT_WORK)/placed.v

# The flow goes by dates, so it starts afresh whenever this stage runs, with
# the netlist and constraints already in place as its synthesis results.
$(PORT_PLACED): $(BUILD)/osb_port/synth.v $(STAMPS)/place-port.sum
	rm -rf $(PORT_WORK)/results $(PORT_WORK)/logs $(PORT_WORK)/reports $(PORT_WORK)/objects
	mkdir -p $(PORT_RESULTS)
	cp $(BUILD)/osb_port/synth.v $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	$(call flow,$(PORT_FLOW),$(PORT_WORK),-o $(abspath $(PORT_RESULTS)/1_2_yosys.v) \
	  -o $(abspath $(PORT_RESULTS)/1_2_yosys.sdc) 'DONT_USE_CELLS=$(FLOW_CELLS_BARRED)' $(abspath $@)) \
	  > $(PORT_WORK)/flow.log 2>&1 || { tail -n 30 $(PORT_WORK)/flow.log; exit 1; }

# The grid is judged where it is built, since cells that are only globally
# placed stand off their rails. Unconstrained endpoints, constraints that
# match nothing, macros off the floorplan and open supply pins stop here too.
$(PORT_WORK)/placed.check: $(PORT_PLACED)
	$(call check_layout,$(PORT_RESULTS)/2_4_floorplan_pdn.odb,,power_grid,$(PORT_WORK)/grid-check.json)
	$(call check_layout,$<,$(PORT_SDC),clocked timed,$(PORT_WORK)/placed-check.json)
	touch $@

$(PORT_WORK)/placed.def: $(PORT_PLACED)
	$(call layout_to_def,$<,$@)

$(PORT_WORK)/placed.v: $(PORT_PLACED)
	$(call layout_to_verilog,$<,$@)

# full placement of the partition, timed at the slow corner with ideal clocks
PORT_DETAILED := $(PORT_RESULTS)/3_place.odb
SLOW_REPORT = REPORT_SDC=$(2) REPORT_LIBS="$(SLOW_LIBS) $(MEMORY_LIBS) $(3)" REPORT_RC=$(ASAP7_RC) REPORT_ODB=$(1)

.PHONY: place-port-full
place-port-full: $(PORT_WORK)/detailed.def $(PORT_WORK)/detailed-timing.rpt

$(PORT_DETAILED): $(PORT_PLACED)
	$(call flow,$(PORT_FLOW),$(PORT_WORK),-o $(abspath $(PORT_RESULTS)/1_2_yosys.v) \
	  -o $(abspath $(PORT_RESULTS)/1_2_yosys.sdc) 'DONT_USE_CELLS=$(FLOW_CELLS_BARRED)' $(abspath $@)) \
	  > $(PORT_WORK)/flow-detail.log 2>&1 || { tail -n 30 $(PORT_WORK)/flow-detail.log; exit 1; }

$(PORT_WORK)/detailed.def: $(PORT_DETAILED)
	$(call layout_to_def,$<,$@)

$(PORT_WORK)/detailed-timing.rpt: $(PORT_DETAILED)
	$(call layout_script,flow/scripts/report_placed.tcl,$@,$(call SLOW_REPORT,$<,$(PORT_SDC)))

# clock tree, routing and finish of the partition
# The flow goes by dates, so each stage removes its own results before the
# flow runs it, and a later stage follows from the newer database.
PORT_CTS := $(PORT_RESULTS)/4_cts.odb
PORT_GLOBAL := $(PORT_RESULTS)/5_1_grt.odb
PORT_ROUTED := $(PORT_RESULTS)/5_route.odb
PORT_FINAL := $(PORT_RESULTS)/6_final.odb
PORT_TREE_SKEW := 30
port_flow = $(call flow,$(PORT_FLOW),$(PORT_WORK),-o $(abspath $(PORT_RESULTS)/1_2_yosys.v) \
  -o $(abspath $(PORT_RESULTS)/1_2_yosys.sdc) 'DONT_USE_CELLS=$(FLOW_CELLS_BARRED)' \
  'CTS_ARGS=$(call tree_options,$(PORT_TREE_SKEW))' $(abspath $(1))) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
cts-port.inputs = $(wildcard flow/scripts/osb_port_tree*.tcl)
cts-port.options = $(PORT_TREE_SKEW)
grt-port.inputs = $(wildcard flow/scripts/osb_port_route*.tcl) flow/scripts/route_swap.tcl

.PHONY: cts-port grt-port route-port finish-port
cts-port: $(PORT_CTS)
grt-port: $(PORT_GLOBAL)
route-port: $(PORT_ROUTED)
finish-port: $(PORT_WORK)/final.def $(PORT_WORK)/final.gds

$(PORT_CTS): $(PORT_DETAILED) $(STAMPS)/cts-port.sum
	rm -f $(PORT_RESULTS)/4_*
	$(call port_flow,$@,$(PORT_WORK)/flow-cts.log)

$(PORT_GLOBAL): $(PORT_CTS) $(STAMPS)/grt-port.sum
	rm -f $(PORT_RESULTS)/5_* $(PORT_RESULTS)/route.guide
	$(call port_flow,$@,$(PORT_WORK)/flow-grt.log)

# detailed routing, antenna repair and filler cells
$(PORT_ROUTED): $(PORT_GLOBAL)
	rm -f $(PORT_RESULTS)/5_2_* $(PORT_RESULTS)/5_3_* $(PORT_RESULTS)/5_route.*
	$(call port_flow,$@,$(PORT_WORK)/flow-route.log)

$(PORT_FINAL): $(PORT_ROUTED)
	rm -f $(PORT_RESULTS)/6_*
	$(call port_flow,$(PORT_RESULTS)/6_final.gds,$(PORT_WORK)/flow-finish.log)

$(PORT_WORK)/final.def: $(PORT_FINAL)
	cp $(PORT_RESULTS)/6_final.def $@

$(PORT_WORK)/final.gds: $(PORT_FINAL)
	cp $(PORT_RESULTS)/6_final.gds $@

# partition views
# Each corner is written in a session of its own, from constraints without
# the driving cell, because a loaded slow corner or the port driver would
# leak into the other corners' arcs.
PORT_VIEWS := $(PORT_WORK)/views
view_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS))) $(MEMORY_LIBS)

.PHONY: views-port
views-port: $(PORT_VIEWS)/osb_port.lef $(foreach corner,slow typical fast,$(PORT_VIEWS)/osb_port_$(corner).lib)

$(PORT_VIEWS)/views.sdc: $(call content_of,$(PORT_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(PORT_SDC) > $@

$(PORT_VIEWS)/osb_port_%.lib: $(PORT_FINAL) $(PORT_VIEWS)/views.sdc
	$(call layout_script,flow/scripts/partition_views.tcl,$(@:.lib=.log),VIEW_ODB=$< VIEW_SDC=$(PORT_VIEWS)/views.sdc \
	  VIEW_LIBS="$(call view_libs,$*)" VIEW_RC=$(ASAP7_RC) VIEW_RCX=$(ASAP7)/rcx_patterns.rules VIEW_LIBERTY=$@)

# The abstract closes every layer up to M6 over the partition, its pins too;
# the pins are then cut open in the plane of their layer, out to the edge.
$(PORT_VIEWS)/osb_port.lef: $(PORT_FINAL) $(call content_of,scripts/abstract_pins.py)
	@mkdir -p $(@D)
	$(call layout_script,flow/scripts/partition_views.tcl,$(@:.lef=_lef.log),VIEW_ODB=$< VIEW_LEF=$(@:.lef=_closed.lef))
	python3 scripts/abstract_pins.py $(@:.lef=_closed.lef) $@

# the cut must be checked: a clearance below zero leaves every pin covered
.PHONY: abstract-pins-fault
abstract-pins-fault: $(PORT_VIEWS)/osb_port.lef
	@if python3 scripts/abstract_pins.py $(PORT_VIEWS)/osb_port_closed.lef $(BUILD)/abstract-fault.lef --side -0.05 \
	    > $(BUILD)/abstract-fault.log 2>&1; then \
	  echo "abstract_pins.py passed an abstract with covered pins"; exit 1; fi
	@grep -q '^abstract_pins: still covered: ' $(BUILD)/abstract-fault.log \
	  || { echo "abstract_pins.py failed, but not for covered pins"; cat $(BUILD)/abstract-fault.log; exit 1; }
	@echo "abstract with covered pins: rejected"

# top, with the partition as its abstract
TOP_WORK := $(BUILD)/osb_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/osb_top/base
TOP_PLACED := $(TOP_RESULTS)/3_place.odb
PORT_SLOW_VIEW := $(PORT_VIEWS)/osb_port_slow.lib
PORT_FAST_VIEW := $(PORT_VIEWS)/osb_port_fast.lib
TOP_BACK_END_SCRIPTS := $(wildcard flow/scripts/osb_top_tree*.tcl flow/scripts/osb_top_route*.tcl)

# The top follows the partition's views and GDS. PORT_FROZEN=1 takes them as
# they stand, so that the top can be built while the partition is rebuilt.
port_input = $(if $(PORT_FROZEN),,$(1))

place-top.inputs = $(TOP_FLOWS) flow/floorplan.mk flow/spares.mk \
  $(filter-out $(PORT_BACK_END_SCRIPTS) $(TOP_BACK_END_SCRIPTS),$(wildcard flow/scripts/*.tcl)) \
  $(TOP_SDC) tools/tools.mk
place-top.options = $(FLOW_CELLS_BARRED)

place-top: $(TOP_WORK)/placed.check $(TOP_WORK)/placed.def $(TOP_WORK)/placed-timing.rpt

$(TOP_PLACED): $(BUILD)/osb_top/synth.v $(call port_input,$(PORT_VIEWS)/osb_port.lef $(PORT_SLOW_VIEW) $(PORT_FAST_VIEW)) \
  $(STAMPS)/place-top.sum
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(BUILD)/osb_top/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow,$(TOP_FLOW),$(TOP_WORK),-o $(abspath $(TOP_RESULTS)/1_2_yosys.v) \
	  -o $(abspath $(TOP_RESULTS)/1_2_yosys.sdc) 'DONT_USE_CELLS=$(FLOW_CELLS_BARRED)' $(abspath $@)) \
	  > $(TOP_WORK)/flow.log 2>&1 || { tail -n 30 $(TOP_WORK)/flow.log; exit 1; }

# the grid joins the partitions' M6 straps from M7, and is judged where it is built
$(TOP_WORK)/placed.check: $(TOP_PLACED)
	CHECK_ORIENTATIONS="R0 MY MX" $(call check_layout,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,,power_grid,$(TOP_WORK)/grid-check.json)
	touch $@

$(TOP_WORK)/placed.def: $(TOP_PLACED)
	$(call layout_to_def,$<,$@)

$(TOP_WORK)/placed-timing.rpt: $(TOP_PLACED)
	$(call layout_script,flow/scripts/report_placed.tcl,$@,$(call SLOW_REPORT,$<,$(TOP_SDC),$(PORT_SLOW_VIEW)))

# clock tree, routing and finish of the top
# As at the partition, each stage removes its own results before the flow
# runs it, and a later stage follows from the newer database.
TOP_CTS := $(TOP_RESULTS)/4_cts.odb
TOP_GLOBAL := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED := $(TOP_RESULTS)/5_route.odb
TOP_FINAL := $(TOP_RESULTS)/6_final.odb
TOP_TREE_SKEW := 30
TOP_TREE_NETS := clk_partitions clk_registers axi_clk_spine
top_flow = $(call flow,$(TOP_FLOW),$(TOP_WORK),-o $(abspath $(TOP_RESULTS)/1_2_yosys.v) \
  -o $(abspath $(TOP_RESULTS)/1_2_yosys.sdc) 'DONT_USE_CELLS=$(FLOW_CELLS_BARRED)' \
  'CTS_ARGS=$(call top_tree_options,$(TOP_TREE_SKEW),$(TOP_TREE_NETS))' $(abspath $(1))) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
cts-top.inputs = $(wildcard flow/scripts/osb_top_tree*.tcl)
cts-top.options = $(TOP_TREE_SKEW) $(TOP_TREE_NETS)
grt-top.inputs = $(wildcard flow/scripts/osb_top_route*.tcl) flow/scripts/route_swap.tcl tools/global_route_repair.tcl

.PHONY: cts-top grt-top route-top finish-top
cts-top: $(TOP_CTS) $(TOP_WORK)/clock-slow.rpt $(TOP_WORK)/clock-fast.rpt
grt-top: $(TOP_GLOBAL)
route-top: $(TOP_ROUTED)
finish-top: $(TOP_WORK)/final.def $(TOP_WORK)/final.gds $(TOP_WORK)/final.v

$(TOP_CTS): $(TOP_PLACED) $(STAMPS)/cts-top.sum
	rm -f $(TOP_RESULTS)/4_*
	$(call top_flow,$@,$(TOP_WORK)/flow-cts.log)

$(TOP_GLOBAL): $(TOP_CTS) $(STAMPS)/grt-top.sum
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/route.guide
	$(call top_flow,$@,$(TOP_WORK)/flow-grt.log)

# detailed routing, antenna repair and filler cells
$(TOP_ROUTED): $(TOP_GLOBAL)
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.*
	$(call top_flow,$@,$(TOP_WORK)/flow-route.log)

# the GDS takes in the partition's own, once for each of the four copies
$(TOP_FINAL): $(TOP_ROUTED) $(call port_input,$(PORT_WORK)/final.gds)
	rm -f $(TOP_RESULTS)/6_*
	$(call top_flow,$(TOP_RESULTS)/6_final.gds,$(TOP_WORK)/flow-finish.log)

$(TOP_WORK)/final.def: $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_WORK)/final.gds: $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.gds $@

# netlists without taps, fillers and decaps, which have no timing view
physical_cells := TAPCELL* FILLER* DECAP*
logical_netlist = echo 'read_db $(1); write_verilog -remove_cells {$(physical_cells)} $(2)' > $(2).tcl && \
  $(PNR_EXE) -no_init -exit $(2).tcl > $(2).log 2>&1

$(TOP_WORK)/final.v: $(TOP_FINAL)
	$(call logical_netlist,$<,$@)

$(TOP_WORK)/osb_port.v: $(call port_input,$(PORT_FINAL))
	$(call logical_netlist,$(PORT_FINAL),$@)

# clock tree figures, one corner a session, since the partition's views
# give each corner's insertion delay only when read alone
TOP_CLOCK_ODB ?= $(TOP_CTS)
$(TOP_WORK)/clock-%.rpt: $(TOP_CLOCK_ODB) $(call content_of,scripts/clock_report.tcl)
	$(call layout_script,scripts/clock_report.tcl,$(@:.rpt=.log),CLOCK_ODB=$< CLOCK_SDC=$(TOP_SDC) \
	  CLOCK_LIBS="$(call view_libs,$*) $(PORT_VIEWS)/osb_port_$*.lib" CLOCK_RC=$(ASAP7_RC) CLOCK_REPORT=$@)

# flat timing across both levels
# Each level's final netlist and parasitics are read, the partition's once for
# every copy, at the slow and fast corners in sessions of their own.
FLAT := $(BUILD)/flat
PORT_PARASITICS := $(PORT_RESULTS)/6_final.spef
TOP_PARASITICS := $(TOP_RESULTS)/6_final.spef

.PHONY: flat-timing
flat-timing: $(FLAT)/flat-slow.rpt $(FLAT)/flat-fast.rpt

$(FLAT)/flat-%.rpt: $(TOP_WORK)/final.v $(TOP_WORK)/osb_port.v $(call content_of,scripts/flat_timing.tcl $(TOP_SDC))
	@mkdir -p $(@D)
	$(call layout_script,scripts/flat_timing.tcl,$(@:.rpt=.log),FLAT_LIBS="$(call view_libs,$*)" \
	  FLAT_NETLISTS="$(TOP_WORK)/osb_port.v $(TOP_WORK)/final.v" FLAT_SDC=$(TOP_SDC) \
	  FLAT_TOP_SPEF=$(TOP_PARASITICS) FLAT_PORT_SPEF=$(PORT_PARASITICS) FLAT_REPORT=$@)

# The terms of the grade's thinnest flat port paths at SS (record
# release-1.2.1, Flat timing against the tops' sign-off), on the flow's
# parasitics as flat timing reads them and on the sign-off's, against the
# register that flat timing picked before it read the wires first, the top's
# sign-off's and the one that flat timing picks now; the setup path from
# tx0_ready and the hold path from plc_data[4].
PORT_PATH_REFERENCES_1200 := u_port1/u_writer.g_macro[0].u_sram.held_rdata[14]$$_DFF_P_/CLK | \
  u_plc.words[1][19]$$_DFF_P_/CLK | u_credits.pending[23][5]$$_DFF_P_/CLK
PORT_PATH_CASES_1200 := max | tx0_ready | u_slice0.fill[1]$$_DFF_P_/D | 330 | $(PORT_PATH_REFERENCES_1200) ; \
  min | plc_data[4] | u_plc.stage_data[4]$$_DFFE_PP_/D | 0 | $(PORT_PATH_REFERENCES_1200)
port_path_terms = $(call layout_script,scripts/port_path_terms.tcl,$(@:.tsv=.log),TERMS_LIBS="$(SLOW_LIBS) $(MEMORY_LIBS)" \
  TERMS_NETLISTS="$(TOP_WORK)/osb_port.v $(TOP_WORK)/final.v" TERMS_SDC=$(TOP_SDC) TERMS_TOP_SPEF=$(1) TERMS_PORT_SPEF=$(2) \
  TERMS_CASES='$(PORT_PATH_CASES$(GRADE_SUFFIX))' TERMS_REPORT=$@)

.PHONY: port-path-terms
port-path-terms: $(FLAT)/terms-flow.tsv $(FLAT)/terms-signoff.tsv

$(FLAT)/terms-flow.tsv: $(TOP_WORK)/final.v $(TOP_WORK)/osb_port.v $(call content_of,scripts/port_path_terms.tcl $(TOP_SDC))
	@test -n '$(PORT_PATH_CASES$(GRADE_SUFFIX))' || { echo "port-path-terms: no cases for this grade"; exit 1; }
	@mkdir -p $(@D)
	$(call port_path_terms,$(TOP_PARASITICS),$(PORT_PARASITICS))

$(FLAT)/terms-signoff.tsv: $(TOP_WORK)/final.v $(TOP_WORK)/osb_port.v $(call content_of,scripts/port_path_terms.tcl $(TOP_SDC))
	@test -n '$(PORT_PATH_CASES$(GRADE_SUFFIX))' || { echo "port-path-terms: no cases for this grade"; exit 1; }
	@mkdir -p $(@D)
	$(call port_path_terms,$(BUILD)/signoff/$(TOP_CONFIG)/parasitics/SS.spef,$(BUILD)/signoff/$(PORT_CONFIG)/parasitics/SS.spef)

# Port budgets count from a register of the top. Constraints that ask for no
# mean arrival would leave the flat session's port paths against the clock
# pin, so the script must stop on them.
.PHONY: flat-timing-reference-fault
flat-timing-reference-fault: $(TOP_WORK)/final.v $(TOP_WORK)/osb_port.v $(call content_of,scripts/flat_timing.tcl $(TOP_SDC))
	@mkdir -p $(FLAT)/fault
	@sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $(TOP_SDC) > $(FLAT)/fault/no-mean.sdc
	@if grep -q at_mean_arrival $(FLAT)/fault/no-mean.sdc; then echo "the fault's constraints still ask for the mean"; exit 1; fi
	@if ($(call layout_script,scripts/flat_timing.tcl,$(FLAT)/fault/flat.log,FLAT_LIBS="$(call view_libs,slow)" \
	    FLAT_NETLISTS="$(TOP_WORK)/osb_port.v $(TOP_WORK)/final.v" FLAT_SDC=$(FLAT)/fault/no-mean.sdc \
	    FLAT_TOP_SPEF=$(TOP_PARASITICS) FLAT_PORT_SPEF=$(PORT_PARASITICS) FLAT_REPORT=$(FLAT)/fault/flat.rpt)) > /dev/null; then \
	  echo "flat_timing.tcl timed ports against no register of the top"; exit 1; fi
	@grep -q 'asks for no mean arrival' $(FLAT)/fault/flat.log \
	  || { echo "flat_timing.tcl failed, but not for the missing mean"; tail -n 5 $(FLAT)/fault/flat.log; exit 1; }
	@echo "constraints without a mean arrival: rejected"

# Port budgets reach the flat session as numbers against the clock. A scan
# output budget of 400 ps in place of 200 must leave a scan output short, or
# the resolved output delays would not be timed.
.PHONY: flat-timing-budget-fault
flat-timing-budget-fault: $(TOP_WORK)/final.v $(TOP_WORK)/osb_port.v $(call content_of,scripts/flat_timing.tcl $(TOP_SDC))
	@mkdir -p $(FLAT)/budget-fault
	@sed 's/-max 200 \[get_ports scan_out/-max 400 [get_ports scan_out/' $(TOP_SDC) > $(FLAT)/budget-fault/wide.sdc
	@if cmp -s $(TOP_SDC) $(FLAT)/budget-fault/wide.sdc; then echo "the fault's constraints keep the scan output budget"; exit 1; fi
	@$(call layout_script,scripts/flat_timing.tcl,$(FLAT)/budget-fault/flat.log,FLAT_LIBS="$(call view_libs,slow)" \
	  FLAT_NETLISTS="$(TOP_WORK)/osb_port.v $(TOP_WORK)/final.v" FLAT_SDC=$(FLAT)/budget-fault/wide.sdc \
	  FLAT_TOP_SPEF=$(TOP_PARASITICS) FLAT_PORT_SPEF=$(PORT_PARASITICS) FLAT_REPORT=$(FLAT)/budget-fault/flat.rpt)
	@if $(call flat_verdict,$(FLAT)/budget-fault/flat.rpt); then \
	  echo "flat timing passed a scan output budget 200 ps too wide"; exit 1; fi
	@grep -Eq '^max top +-[0-9.]+ scan_out\[' $(FLAT)/budget-fault/flat.rpt \
	  || { echo "flat timing failed, but not at a scan output"; grep '^max top' $(FLAT)/budget-fault/flat.rpt; exit 1; }
	@echo "scan output budget 200 ps too wide: rejected"

# worst setup and hold by path class, for the cycle budgets, read from the
# databases as they stand (no stage is built for them): at placement with
# ideal clocks, after the tree on estimates, and on the final parasitics;
# at the slow corner (classes-STAGE-slow.rpt) or the fast one
class_odb = $(if $(filter placed,$(1)),$(2)_DETAILED_ODB,$(if $(filter cts,$(1)),$(2)_CTS,$(2)_FINAL))
PORT_DETAILED_ODB = $(PORT_DETAILED)
TOP_DETAILED_ODB = $(TOP_PLACED)
path_classes = $(call layout_script,scripts/path_classes.tcl,$(@:.rpt=.log),CLASS_LEVEL=$(1) \
  CLASS_ODB=$($(call class_odb,$(2),$(3))) CLASS_SDC=$(4) CLASS_LIBS="$(call view_libs,$(5)) $(6)" CLASS_RC=$(ASAP7_RC) \
  CLASS_PROPAGATED=$(if $(filter placed,$(2)),0,1) CLASS_SPEF=$(if $(filter final,$(2)),$(7)) CLASS_REPORT=$@)

.PHONY: path-classes-port path-classes-top
path-classes-port: $(foreach stage,placed cts final,$(PORT_WORK)/classes-$(stage)-slow.rpt)
path-classes-top: $(foreach stage,placed cts final,$(TOP_WORK)/classes-$(stage)-slow.rpt)

$(PORT_WORK)/classes-%.rpt: scripts/path_classes.tcl FORCE
	$(call path_classes,osb_port,$(word 1,$(subst -, ,$*)),PORT,$(PORT_SDC),$(word 2,$(subst -, ,$*)),,$(PORT_PARASITICS))

$(TOP_WORK)/classes-%.rpt: scripts/path_classes.tcl FORCE
	$(call path_classes,osb_top,$(word 1,$(subst -, ,$*)),TOP,$(TOP_SDC),$(word 2,$(subst -, ,$*)),$(PORT_VIEWS)/osb_port_$(word 2,$(subst -, ,$*)).lib,$(TOP_PARASITICS))

# global routing of the placed levels, for congestion in the pin channels and
# the channel between the rows
.PHONY: route-estimate
route-estimate: $(PORT_WORK)/global-route.rpt $(TOP_WORK)/global-route.rpt

$(PORT_WORK)/global-route.rpt: $(PORT_DETAILED)
	$(call layout_script,flow/scripts/global_route_check.tcl,$@,$(call SLOW_REPORT,$<,$(PORT_SDC)) \
	  ROUTE_LAYERS=M2-M6 ROUTE_CONGESTION=$(@:.rpt=-congestion.rpt))

$(TOP_WORK)/global-route.rpt: $(TOP_PLACED)
	$(call layout_script,flow/scripts/global_route_check.tcl,$@,$(call SLOW_REPORT,$<,$(TOP_SDC),$(PORT_SLOW_VIEW)) \
	  ROUTE_LAYERS=M2-M7 ROUTE_CONGESTION=$(@:.rpt=-congestion.rpt))

# layout pictures for the documents
# They are drawn fine enough to show the cells and then scaled down, so that
# each stays under a few hundred kB.
layout_picture = mkdir -p $(BUILD)/pictures && \
  $(5) PICTURE_LEFS="$(2)" PICTURE_DEF=$(1) PICTURE_RESOLUTION=$(3) PICTURE_PNG=$(BUILD)/pictures/$(@F) \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/pictures/$(@F:.png=.log) 2>&1 && \
  magick $(BUILD)/pictures/$(@F) -resize $(4)x -colors 32 $@

.PHONY: pictures
pictures: doc/images/osb_port_routed.png doc/images/osb_top_placed.png doc/images/osb_top_routed.png

doc/images/osb_port_routed.png: $(PORT_WORK)/final.def
	@mkdir -p $(@D)
	$(call layout_picture,$<,$(KIT_LEFS),0.12,600,PICTURE_WIRES=1)

doc/images/osb_top_placed.png: $(TOP_WORK)/placed.def $(PORT_VIEWS)/osb_port.lef
	@mkdir -p $(@D)
	$(call layout_picture,$<,$(KIT_LEFS) $(PORT_VIEWS)/osb_port.lef,0.25,900)

doc/images/osb_top_routed.png: $(TOP_WORK)/final.def $(call port_input,$(PORT_VIEWS)/osb_port.lef)
	@mkdir -p $(@D)
	$(call layout_picture,$<,$(KIT_LEFS) $(PORT_VIEWS)/osb_port.lef,0.25,900)

# the 1.2 GHz grade's routed partition, from a make run of the grade
# (make g1200-pictures-grade)
.PHONY: pictures-grade
ifneq ($(GRADE),)
pictures-grade: doc/images/osb_port_$(GRADE)_routed.png

doc/images/osb_port_$(GRADE)_routed.png: $(PORT_WORK)/final.def
	@mkdir -p $(@D)
	$(call layout_picture,$<,$(KIT_LEFS),0.12,600,PICTURE_WIRES=1)
endif

# spare cells, framed cluster by cluster, over the registers of the blocks
# where late fixes are expected
spare_picture = mkdir -p $(BUILD)/pictures && \
  python3 scripts/spare_picture.py $(1) $(BUILD)/pictures/$(@F:.png=.svg) $(2) $(foreach module,$(3),--mark '$(module)') && \
  magick +antialias $(BUILD)/pictures/$(@F:.png=.svg) png8:$@

.PHONY: spare-pictures
spare-pictures: doc/images/osb_port_spares.png doc/images/osb_top_spares.png

doc/images/osb_port_spares.png: $(PORT_WORK)/final.def scripts/spare_picture.py
	$(call spare_picture,$<,$(KIT_LEFS),$(call flow_setting,osb_port,SPARE_DENSE_MODULES))

doc/images/osb_top_spares.png: $(TOP_WORK)/final.def scripts/spare_picture.py $(call port_input,$(PORT_VIEWS)/osb_port.lef)
	$(call spare_picture,$<,$(KIT_LEFS) $(PORT_VIEWS)/osb_port.lef,$(call flow_setting,osb_top,SPARE_DENSE_MODULES))

# equivalence
eq-port.inputs = $(PORT_RTL) tools/prove.sh tools/tools.mk

.PHONY: equiv-port equiv-port-synth equiv-port-placed
equiv-port: equiv-port-synth equiv-port-placed
equiv-port-synth: $(BUILD)/eq-port-synth/pass
equiv-port-placed: $(BUILD)/eq-port-placed/pass

$(BUILD)/eq-port-synth/pass: $(BUILD)/osb_port/synth.v $(STAMPS)/eq-port.sum
	$(call prove,osb_port,$(@D),$(PORT_RTL),$<,$(BUILD)/synth-port/stages)
	touch $@

$(BUILD)/eq-port-placed/pass: $(PORT_WORK)/placed.v $(STAMPS)/eq-port.sum
	$(call prove,osb_port,$(@D),$(PORT_RTL),$<,$(BUILD)/synth-port/stages)
	touch $@

# The top's routed netlist against its RTL, with the partition as a black box
# at its pins and both clocks listed
eq-top.inputs = $(TOP_RTL) tools/prove.sh tools/tools.mk

.PHONY: equiv-top-final
equiv-top-final: $(BUILD)/eq-top-final/pass

$(BUILD)/eq-top-final/pass: $(TOP_WORK)/final.v $(STAMPS)/eq-top.sum
	PROVE_CLOCKS="clk axi_clk" $(call prove,osb_top,$(@D),--blackbox osb_port $(TOP_RTL),$<,$(BUILD)/synth-top/stages)
	touch $@

# sign-off
# Every run has its own output folder, and whole runs go one at a time.
.PHONY: function-port function-top function-bench-port function-bench-top early early-port early-top signoff
function-port: $(GRADE_SOURCES)
	signoff run signoff/$(PORT_CONFIG).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff-port-function

function-top: $(GRADE_SOURCES)
	signoff run signoff/$(TOP_CONFIG).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff-top-function

# the lock, design and bench runs alone, without coverage and mutants
function-bench-port: $(GRADE_SOURCES)
	signoff run signoff/$(PORT_CONFIG).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff-port-bench

function-bench-top: $(GRADE_SOURCES)
	signoff run signoff/$(TOP_CONFIG).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff-top-bench

early:
	$(MAKE) -k early-port early-top

early-port: $(PORT_WORK)/placed.def
	signoff run signoff/$(PORT_CONFIG).toml --early $< --out $(BUILD)/signoff-port-early

early-top: $(BUILD)/osb_top/synth.v $(GRADE_SOURCES)
	signoff run signoff/$(TOP_CONFIG).toml --early $< --out $(BUILD)/signoff-top-early

# The partition goes first, since the top's run reads the partition's report.
# The project's own checks of both levels follow, then the filler revision as
# an ECO on the base's routed databases, its sign-off and its checks. Every
# step runs, so that one log shows all that failed.
SIGNOFF_BASE_STEPS := signoff-port signoff-top scan-shift-port-final scan-shift-top reset-check flat-timing-check \
  flat-timing-reference-fault flat-timing-budget-fault \
  floorplan-check clock-final power-density ir-worst drop-map-port drop-map-fault equiv-top-final
SIGNOFF_FILLER_STEPS := filler eco-port equiv-port-filler signoff-port-filler eco-top equiv-top-filler signoff-top-filler ir-worst-filler drop-map-port-filler \
  scan-shift-port-filler scan-shift-top-filler flat-timing-filler-check compare-layouts-port compare-layouts-top
# The 1.2 GHz grade's steps are the base's, run on the grade, and the
# comparison of its layouts with filler.
SIGNOFF_GRADE_STEPS := $(addprefix g1200-,$(SIGNOFF_BASE_STEPS)) compare-layouts-grade-port compare-layouts-grade-top \
  equiv-plc-grade equiv-plc-fault
SIGNOFF_STEPS := $(SIGNOFF_BASE_STEPS) $(SIGNOFF_FILLER_STEPS) $(SIGNOFF_GRADE_STEPS)
signoff:
	@$(MAKE) --no-print-directory ci-steps STEPS="$(SIGNOFF_STEPS)"

# the base alone, and the 1.2 GHz grade alone
.PHONY: signoff-base signoff-grade
signoff-base:
	@$(MAKE) --no-print-directory ci-steps STEPS="$(SIGNOFF_BASE_STEPS)"

signoff-grade:
	@$(MAKE) --no-print-directory ci-steps STEPS="$(SIGNOFF_GRADE_STEPS)"

# the grade's copies of the RTL and the testbench
.PHONY: grade-sources
grade-sources: $(GRADE_SOURCES)

# The grade's osb_plc against filler's. The PLC ingress patch keeps every
# register of the module, so one netlist of the grade's osb_plc is proved
# equal to the grade's RTL and to filler's, and the two modules agree. A
# wrong copy of the grade's module, which loads the held channel's fill on a
# header, has to fail against filler's RTL.
PLC_PROOF := $(BUILD)/eq-plc
PLC_SDC := constraints/osb_plc_1200.sdc
PLC_FILE := rtl/top/osb_plc.sv
PLC_FAULT_FROM := msg_words <= header_words_next;
PLC_FAULT_TO := msg_words <= held_words_next;
plc_sources = $(addprefix $(1)/,$(TOP_RTL))

.PHONY: equiv-plc-grade equiv-plc-fault
equiv-plc-grade: $(BUILD)/filler/patched
	@$(MAKE) --no-print-directory g1200-grade-sources
	@if cmp -s $(BUILD)/filler/$(PLC_FILE) $(BUILD)/g1200/filler/$(PLC_FILE); then \
	  echo "the grade's $(PLC_FILE) equals filler's: nothing to prove"; exit 1; fi
	rm -rf $(PLC_PROOF) && mkdir -p $(PLC_PROOF)/synth
	$(call synthesize,osb_plc,$(PLC_PROOF)/synth,$(PLC_SDC),$(call plc_sources,$(BUILD)/g1200/filler))
	$(call prove_module,osb_plc,$(PLC_PROOF)/grade,$(call plc_sources,$(BUILD)/g1200/filler),$(PLC_PROOF)/synth/synth.v,$(PLC_PROOF)/synth/stages)
	$(call prove_module,osb_plc,$(PLC_PROOF)/filler,$(call plc_sources,$(BUILD)/filler),$(PLC_PROOF)/synth/synth.v,$(PLC_PROOF)/synth/stages)
	@echo "the grade's osb_plc netlist is equal to the grade's RTL and to filler's"

equiv-plc-fault: $(BUILD)/filler/patched
	@$(MAKE) --no-print-directory g1200-grade-sources
	rm -rf $(PLC_PROOF)-fault && mkdir -p $(PLC_PROOF)-fault/synth
	cp -r $(BUILD)/g1200/filler/rtl $(PLC_PROOF)-fault/rtl
	@test "$$(grep -cF '$(PLC_FAULT_FROM)' $(PLC_PROOF)-fault/$(PLC_FILE))" = 1 \
	  || { echo "$(PLC_FILE): the line to change is not there once"; exit 1; }
	sed -i 's/$(PLC_FAULT_FROM)/$(PLC_FAULT_TO)/' $(PLC_PROOF)-fault/$(PLC_FILE)
	$(call synthesize,osb_plc,$(PLC_PROOF)-fault/synth,$(PLC_SDC),$(call plc_sources,$(PLC_PROOF)-fault))
	@status=0; $(call prove_module,osb_plc,$(PLC_PROOF)-fault/filler,$(call plc_sources,$(BUILD)/filler),$(PLC_PROOF)-fault/synth/synth.v,$(PLC_PROOF)-fault/synth/stages) \
	  > $(PLC_PROOF)-fault/filler.log 2>&1 || status=$$?; \
	  cat $(PLC_PROOF)-fault/filler.log; \
	  if [ $$status -ne 1 ]; then echo "the wrong copy ended with exit $$status where 1, a difference, was due"; exit 1; fi; \
	  echo "the wrong copy is rejected against filler's osb_plc"

# Whole runs record their figures. A release run compares them with the
# committed record and lets nothing stay open, so it comes after a recorded
# run whose record is committed.
SIGNOFF_FLAGS := --record
RELEASE_CONFIGS := osb_port osb_top osb_port_filler osb_top_filler osb_port_1200 osb_top_1200

.PHONY: release
# FILLER is set further down, so the revision's copies are named by BUILD here
release: $(BUILD)/filler/patched $(BUILD)/filler/bench-patched g1200-grade-sources
	@for config in $(RELEASE_CONFIGS); do \
	  signoff run signoff/$$config.toml --release --out $(BUILD)/release/$$config || exit 1; \
	done

# the partition's routed layout, in part between layouts and whole at the end
.PHONY: signoff-port signoff-port-slack
signoff-port-slack: $(PORT_WORK)/final.def $(PORT_WORK)/final.gds $(GRADE_SOURCES)
	signoff run signoff/$(PORT_CONFIG).toml --only slack,electrical --out $(BUILD)/signoff-port-slack

signoff-port: $(PORT_WORK)/final.def $(PORT_WORK)/final.gds $(GRADE_SOURCES)
	signoff run signoff/$(PORT_CONFIG).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PORT_CONFIG)

# the top's routed layout, in part between layouts and whole at the end
.PHONY: signoff-top signoff-top-slack
signoff-top-slack: $(TOP_WORK)/final.def $(TOP_WORK)/final.gds $(GRADE_SOURCES)
	signoff run signoff/$(TOP_CONFIG).toml --only slack,electrical --out $(BUILD)/signoff-top-slack

# the top's run reads the partition's views at every corner, the typical one too
signoff-top: $(TOP_WORK)/final.def $(TOP_WORK)/final.gds $(call port_input,views-port) $(GRADE_SOURCES)
	signoff run signoff/$(TOP_CONFIG).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP_CONFIG)

# Where the partition's static drop is worst: the rail section and its via
# stacks, the straps, macros and instances around the worst pin of each
# rail, from the partition's sign-off run (power and ir) on its final DEF;
# drop-picture-port draws the map into doc/images.
# $(call drop_map,RUN,DEF,NAME,LIMITS)
drop_map = python3 scripts/drop_map.py $(1) $(2) $(KIT_LEFS) --limits signoff/$(4).limits.toml \
  --title "$(3), static drop at the workload's power" --svg $(BUILD)/pictures/$(3)_drop.svg
.PHONY: drop-map-port drop-picture-port
drop-map-port:
	@mkdir -p $(BUILD)/pictures
	$(call drop_map,$(BUILD)/signoff/$(PORT_CONFIG),$(PORT_WORK)/final.def,$(PORT_CONFIG),$(PORT_CONFIG)) > $(BUILD)/drop-map-port.rpt
	@cat $(BUILD)/drop-map-port.rpt

# the map must stop on a pin of an instance that the layout lacks
.PHONY: drop-map-fault
drop-map-fault:
	rm -rf $(BUILD)/drop-map-fault && mkdir -p $(BUILD)/drop-map-fault/ir $(BUILD)/drop-map-fault/power
	cp $(BUILD)/signoff/$(PORT_CONFIG)/power/instances.tsv $(BUILD)/drop-map-fault/power/
	cp $(BUILD)/signoff/$(PORT_CONFIG)/ir/*.csv $(BUILD)/drop-map-fault/ir/
	echo 'u_missing,VDD,M1,1.0000,1.0000,0.690000' >> $(BUILD)/drop-map-fault/ir/VDD.voltage.csv
	@status=0; $(call drop_map,$(BUILD)/drop-map-fault,$(PORT_WORK)/final.def,$(PORT_CONFIG),$(PORT_CONFIG)) \
	  > $(BUILD)/drop-map-fault.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q 'not in the layout: u_missing' $(BUILD)/drop-map-fault.log; then \
	    echo "drop_map.py took a pin of an instance that is not in the layout (exit $$status)"; exit 1; fi
	@echo "drop map with a pin of u_missing: stopped, $$(cat $(BUILD)/drop-map-fault.log)"

drop-picture-port: drop-map-port
	magick +antialias $(BUILD)/pictures/$(PORT_CONFIG)_drop.svg png8:doc/images/$(PORT_CONFIG)_drop.png

# flat timing must close at both corners
flat_verdict = awk '/^(setup|hold)_slack_ps / {seen++; if ($$2 !~ /^-?[0-9.]+$$/ || $$2 + 0 < 0) bad++} \
  END {exit !(seen == 2 && !bad)}' $(1)

.PHONY: flat-timing-check flat-timing-fault
flat-timing-check: $(FLAT)/flat-slow.rpt $(FLAT)/flat-fast.rpt
	@for report in $^; do \
	  grep -E '^(setup|hold)_slack_ps ' $$report; \
	  $(call flat_verdict,$$report) || { echo "$$report: negative or unread slack"; exit 1; }; \
	done

flat-timing-fault:
	@if $(call flat_verdict,tests/cases/flat_timing_negative.rpt); then \
	  echo "flat timing verdict passed a negative hold slack"; exit 1; fi
	@echo "flat timing report with negative hold slack: rejected"

# clock arrivals of the routed top, with its parasitics, one corner a session
.PHONY: clock-final
clock-final: $(TOP_WORK)/clock-final-slow.rpt $(TOP_WORK)/clock-final-fast.rpt
	@grep -hv '^#' $^

$(TOP_WORK)/clock-final-%.rpt: $(TOP_FINAL) $(call content_of,scripts/clock_report.tcl)
	$(call layout_script,scripts/clock_report.tcl,$(@:.rpt=.log),CLOCK_ODB=$< CLOCK_SDC=$(TOP_SDC) \
	  CLOCK_LIBS="$(call view_libs,$*) $(PORT_VIEWS)/osb_port_$*.lib" CLOCK_RC=$(ASAP7_RC) \
	  CLOCK_SPEF=$(TOP_PARASITICS) CLOCK_REPORT=$@)

# power density around the keep-out, from the top's last whole sign-off run
TOP_POWER_RUN := $(BUILD)/signoff/$(TOP_CONFIG)/power/instances.tsv
PORT_REPORT := $(BUILD)/signoff/$(PORT_CONFIG)/report.json
power_density = python3 scripts/power_density.py --limits signoff/$(TOP_CONFIG).limits.toml $(TOP_WORK)/final.def $(1) $(PORT_REPORT) \
  $(KIT_LEFS) $(PORT_VIEWS)/osb_port.lef

.PHONY: power-density power-density-fault
power-density:
	$(call power_density,$(TOP_POWER_RUN)) > $(BUILD)/power-density.rpt
	@cat $(BUILD)/power-density.rpt

# worst static drop of each rail, overall, at the top's own cells and beside the keep-out
.PHONY: ir-worst
ir-worst: power-density
	python3 scripts/ir_worst.py $(dir $(TOP_POWER_RUN))../ir \
	  --keepout $$(sed -n 's/^keep-out \(.*\) um$$/\1/p' $(BUILD)/power-density.rpt) | tee $(BUILD)/ir-worst.rpt

# an instance that the layout does not hold must stop it
power-density-fault:
	{ cat $(TOP_POWER_RUN); printf 'u_missing\tBUFx2_ASAP7_75t_R\t0.001\t0.0\t0.0\t0.001\n'; } > $(BUILD)/power-density-fault.tsv
	@if $(call power_density,$(BUILD)/power-density-fault.tsv) > $(BUILD)/power-density-fault.log 2>&1; then \
	  echo "power_density.py passed an instance that is not in the layout"; exit 1; fi
	@grep 'not in the layout' $(BUILD)/power-density-fault.log

# floorplan and scan targets
.PHONY: floorplan-check floorplan-check-port floorplan-check-top
floorplan-check:
	$(MAKE) -k floorplan-check-port floorplan-check-top

floorplan-check-port: $(PORT_WORK)/placed.def
	python3 scripts/check_floorplan.py osb_port $< flow/osb_port.mk

floorplan-check-top: $(TOP_WORK)/placed.def
	python3 scripts/check_floorplan.py osb_top $< flow/osb_top.mk $(KIT_LEFS) $(PORT_VIEWS)/osb_port.lef

# the check must reject a mirrored macro, a pin on the wrong side and a
# spare cell that is free to move
FLOORPLAN_FAULTS := $(BUILD)/floorplan-faults
.PHONY: floorplan-check-faults
floorplan-check-faults: $(PORT_WORK)/placed.def
	python3 scripts/floorplan_faults.py $< $(FLOORPLAN_FAULTS)
	@for fault in macro_flipped:macro_orientation pin_moved:pins_west spare_free:spares; do \
	  copy=$${fault%%:*}; item=$${fault##*:}; \
	  if python3 scripts/check_floorplan.py osb_port $(FLOORPLAN_FAULTS)/$$copy.def flow/osb_port.mk \
	      > $(FLOORPLAN_FAULTS)/$$copy.log 2>&1; then \
	    echo "$$copy.def: passed the floorplan check"; exit 1; \
	  fi; \
	  grep -q "^FAIL  $${item/_/ }" $(FLOORPLAN_FAULTS)/$$copy.log \
	    || { echo "$$copy.def: rejected, but not for $${item/_/ }"; exit 1; }; \
	  echo "$$copy.def: rejected for $${item/_/ }"; \
	done

# scan shift
# The chains are traced in the stitched netlist and shifted in the simulator,
# with cell models written from the Liberty into the check's own folder.
SCAN_CHECK := $(BUILD)/scan-check
MACRO_MODELS := tb/cells/fakeram_256x128.sv tb/cells/fakeram_256x64.sv
SCAN_FAULTS := swapped cut held joined

.PHONY: scan-shift scan-shift-port scan-shift-port-final scan-shift-top scan-shift-case scan-shift-faults
scan-shift-port: $(PORT_WORK)/placed.v
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=osb_port SCAN_OUT=$(SCAN_CHECK)/osb_port SCAN_NETLISTS=$<

# the top's netlist comes first, and the partition's copies are traced in its own
scan-shift-top: $(TOP_WORK)/final.v $(TOP_WORK)/osb_port.v
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=osb_top SCAN_OUT=$(SCAN_CHECK)/osb_top SCAN_NETLISTS="$^"

# the partition's routed netlist alone
scan-shift-port-final: $(TOP_WORK)/osb_port.v
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=osb_port SCAN_OUT=$(SCAN_CHECK)/osb_port-final SCAN_NETLISTS=$<

scan-shift-case:
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=case_top SCAN_OUT=$(SCAN_CHECK)/case \
	  SCAN_NETLISTS=tests/cases/scan_two_level.v

# every faulted copy of the partition's netlist must be rejected
scan-shift-faults: scan-shift-port
	python3 scripts/scan_shift.py faults --chains $(SCAN_CHECK)/osb_port --out $(SCAN_CHECK)/faults $(PORT_WORK)/placed.v
	@for fault in $(SCAN_FAULTS); do \
	  if $(MAKE) --no-print-directory scan-shift SCAN_TOP=osb_port SCAN_OUT=$(SCAN_CHECK)/faults/$$fault \
	      SCAN_NETLISTS=$(SCAN_CHECK)/faults/$$fault.v > $(SCAN_CHECK)/faults/$$fault.log 2>&1; then \
	    echo "$$fault.v: passed the scan check"; exit 1; \
	  fi; \
	  echo "$$fault.v: rejected"; \
	  grep -h -m 4 -E '^(error|scan check|ERROR)' $(SCAN_CHECK)/faults/$$fault.log; \
	done

scan-shift:
	rm -rf $(SCAN_OUT)
	mkdir -p $(SCAN_OUT)
	python3 scripts/scan_shift.py chains --top $(SCAN_TOP) --out $(SCAN_OUT) \
	  $(addprefix --liberty ,$(SLOW_LIBS)) $(addprefix --model ,$(MACRO_MODELS)) $(SCAN_NETLISTS)
	$(call simulate_check,scan_shift_tb,$(SCAN_OUT)/scan_chains_pkg.sv $(SCAN_OUT)/cells.v $(MACRO_MODELS) \
	  $(SCAN_NETLISTS) $(SCAN_OUT)/scan_dut.sv tests/scan/scan_shift_tb.sv,,$(SCAN_OUT)/shift.log) \
	  || { grep -E '^(chain|ERROR)' $(SCAN_OUT)/shift.log | head -n 20; exit 1; }
	@grep '^chain' $(SCAN_OUT)/shift.log
	@tail -n 1 $(SCAN_OUT)/shift.log | grep -qx 'SCAN SHIFT PASS' \
	  || { echo "scan shift of $(SCAN_TOP) failed, see $(SCAN_OUT)/shift.log"; exit 1; }

# reset check
# The top's RTL runs from power-up in four states, both resets are held for
# their minimum and released, and every control output must then be known.
RESET_CHECK := $(BUILD)/reset-check
# $(call reset_run,SOURCES,LOG)
reset_run = $(call simulate_check,reset_check_tb,$(CELL_MODELS) $(1) tests/reset/reset_check_tb.sv,+period_ns=$(CLOCK_PERIOD),$(2))

.PHONY: reset-check reset-check-fault
reset-check: $(GRADE_SOURCES)
	@mkdir -p $(RESET_CHECK)
	$(call reset_run,$(TOP_RTL),$(RESET_CHECK)/reset.log) \
	  || { grep -E '^(ERROR|resets|[0-9]+ samples)' $(RESET_CHECK)/reset.log; exit 1; }
	@tail -n 1 $(RESET_CHECK)/reset.log | grep -qx 'RESET CHECK PASS' \
	  || { echo "reset check failed, see $(RESET_CHECK)/reset.log"; exit 1; }

# a copy of the AXI4-Lite slave without the reset of s_axi_bvalid must fail
RESET_FAULT := $(RESET_CHECK)/fault
reset-check-fault:
	rm -rf $(RESET_FAULT)
	python3 scripts/reset_check_fault.py rtl/top/osb_regs_axi.sv $(RESET_FAULT)/osb_regs_axi.sv s_axi_bvalid
	@if $(call reset_run,$(patsubst rtl/top/osb_regs_axi.sv,$(RESET_FAULT)/osb_regs_axi.sv,$(TOP_RTL)),$(RESET_FAULT)/reset.log); then \
	  echo "reset check passed a reset-less s_axi_bvalid"; exit 1; \
	fi
	@grep -E '^ERROR' $(RESET_FAULT)/reset.log
	@grep -q 's_axi_bvalid unknown' $(RESET_FAULT)/reset.log \
	  || { echo "reset check did not name s_axi_bvalid"; exit 1; }

# revision filler
# The revision's patches apply to a copy of the RTL and testbench, in which
# every bench run and the revision's own run pass and the partition is
# synthesized. A hunk that no longer fits exactly stops the copy.
FILLER := $(BUILD)/filler
FILLER_RUNS := $(BENCH_RUNS) test_filler
filler_plusargs = $(if $(filter test_filler,$(1)),+test=filler,$(call design_field,osb_top,[p for p in d["bench"]["plusargs"] if run_name(p) == "$(1)"]))
# The 1.2 GHz grade's copy also takes the grade's own patch of the filler RTL.
GRADE_RTL_PATCH := $(if $(GRADE),eco/g$(GRADE)/rtl.patch)
filler-rtl.inputs = $(sort $(wildcard rtl/*/*.sv)) eco/filler/rtl.patch $(GRADE_RTL_PATCH)
filler-bench.inputs = $(sort $(wildcard tb/*.sv tb/*.f tb/*/*.sv)) eco/filler/test.patch
filler-synth.inputs = constraints/osb_port.func.sdc $(SYNTH_SCRIPT) tools/tools.mk

.PHONY: filler filler-bench
filler: filler-bench $(FILLER)/synth/synth.v
	@cat $(FILLER)/synth/results.rpt

filler-bench: $(addprefix $(FILLER)/bench/,$(addsuffix .pass,$(FILLER_RUNS)))
	@echo "bench runs passed on the filler revision: $(FILLER_RUNS)"

# The RTL and the testbench are copied apart, so that a new test leaves the
# revision's netlist and its ECO alone.
$(FILLER)/patched: $(STAMPS)/filler-rtl.sum
	rm -rf $(FILLER)/rtl $@
	mkdir -p $(FILLER)
	cp -r rtl $(FILLER)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FILLER) -i $(abspath eco/filler/rtl.patch)
	$(if $(GRADE_RTL_PATCH),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FILLER) -i $(abspath $(GRADE_RTL_PATCH)))
	touch $@

$(FILLER)/bench-patched: $(STAMPS)/filler-bench.sum
	rm -rf $(FILLER)/tb $@
	mkdir -p $(FILLER)
	cp -r tb $(FILLER)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FILLER) -i $(abspath eco/filler/test.patch)
	touch $@

$(FILLER)/bench/%.pass: $(FILLER)/patched $(FILLER)/bench-patched
	@mkdir -p $(@D)
	$(call simulate,$(BENCH_TOP),$(addprefix $(FILLER)/,$(CELL_MODELS) $(TOP_RTL) $(BENCH_FILES)),$(call filler_plusargs,$*) +period_ns=$(CLOCK_PERIOD),$(@:.pass=.log)) \
	  || { tail -n 5 $(@:.pass=.log); exit 1; }
	@tail -n 1 $(@:.pass=.log) | grep -qx 'BENCH PASS' || { echo "filler bench run $* failed, see $(@:.pass=.log)"; exit 1; }
	touch $@

$(FILLER)/synth/synth.v: $(FILLER)/patched $(STAMPS)/filler-synth.sum
	@mkdir -p $(@D)
	$(call synthesize,osb_port,$(@D),constraints/osb_port.func.sdc,$(addprefix $(FILLER)/,$(PORT_RTL)),)

# The revision goes through the partition's own flow and floorplan, in a work
# folder of its own, through detailed placement with the chains stitched.
FILLER_WORK := $(FILLER)/osb_port
FILLER_RESULTS := $(FILLER_WORK)/results/asap7/osb_port/filler
FILLER_DETAILED := $(FILLER_RESULTS)/3_place.odb

.PHONY: place-filler route-estimate-filler floorplan-check-filler
place-filler: $(FILLER_WORK)/detailed.def $(FILLER_WORK)/detailed-timing.rpt
route-estimate-filler: $(FILLER_WORK)/global-route.rpt

$(FILLER_DETAILED): $(FILLER)/synth/synth.v $(STAMPS)/place-port.sum
	rm -rf $(FILLER_WORK)/results $(FILLER_WORK)/logs $(FILLER_WORK)/reports $(FILLER_WORK)/objects
	mkdir -p $(FILLER_RESULTS)
	cp $< $(FILLER_RESULTS)/1_2_yosys.v
	cp constraints/osb_port.func.sdc $(FILLER_RESULTS)/1_2_yosys.sdc
	$(call flow,flow/osb_port.mk,$(FILLER_WORK),FLOW_VARIANT=filler VERILOG_FILES=$(abspath $<) \
	  -o $(abspath $(FILLER_RESULTS)/1_2_yosys.v) -o $(abspath $(FILLER_RESULTS)/1_2_yosys.sdc) \
	  'DONT_USE_CELLS=$(FLOW_CELLS_BARRED)' $(abspath $@)) \
	  > $(FILLER_WORK)/flow.log 2>&1 || { tail -n 30 $(FILLER_WORK)/flow.log; exit 1; }

$(FILLER_WORK)/detailed.def: $(FILLER_DETAILED)
	$(call layout_to_def,$<,$@)

$(FILLER_WORK)/detailed-timing.rpt: $(FILLER_DETAILED)
	$(call layout_script,flow/scripts/report_placed.tcl,$@,$(call SLOW_REPORT,$<,constraints/osb_port.func.sdc))

$(FILLER_WORK)/global-route.rpt: $(FILLER_DETAILED)
	$(call layout_script,flow/scripts/global_route_check.tcl,$@,$(call SLOW_REPORT,$<,constraints/osb_port.func.sdc) \
	  ROUTE_LAYERS=M2-M6 ROUTE_CONGESTION=$(@:.rpt=-congestion.rpt))

floorplan-check-filler: $(FILLER_WORK)/detailed.def
	python3 scripts/check_floorplan.py osb_port $< flow/osb_port.mk

include eco/filler/filler.mk

include flow/handoff.mk

include flow/compare.mk
include flow/hold.mk

# continuous integration
# Every step runs, so that one report shows all that failed.
# Three lanes run side by side: the two function checks, whose mutant runs
# take most of the time, and the layout lane, whose steps follow each other.
# Every step runs, so that one report shows all that failed.
CI_LANES := function-port function-top layout grade
CI_LAYOUT_STEPS := filler-bench bench-faults place-port equiv-port-placed early-port early-top floorplan-check floorplan-check-faults \
  abstract-pins-fault rtl-names-fault flat-timing-fault compare-layouts-fault-placed eco-cones-fault

.PHONY: ci ci-lane-function-port ci-lane-function-top ci-lane-layout ci-lane-grade
ci:
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	pids=""; \
	for lane in $(CI_LANES); do \
	  $(MAKE) --no-print-directory ci-lane-$$lane > $(BUILD)/ci/$$lane.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(addprefix $(BUILD)/ci/,$(addsuffix .log,$(CI_LANES))); \
	echo "== ci: $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-lane-function-port ci-lane-function-top:
	@$(MAKE) --no-print-directory ci-steps STEPS=$(@:ci-lane-%=%)

ci-lane-layout:
	@$(MAKE) --no-print-directory ci-steps STEPS="$(CI_LAYOUT_STEPS)"

# the 1.2 GHz grade: lock, design and bench runs, the early sign-off, and the
# proof of its osb_plc against filler's
CI_GRADE_STEPS := g1200-function-bench-port g1200-function-bench-top g1200-early-port g1200-early-top \
  equiv-plc-grade equiv-plc-fault

ci-lane-grade:
	@$(MAKE) --no-print-directory ci-steps STEPS="$(CI_GRADE_STEPS)"

.PHONY: ci-steps
ci-steps:
	@failed=""; \
	for step in $(STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "== $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
