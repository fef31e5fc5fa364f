THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM

# kit views
VTS := RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VTS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MEMORY_LIBS := $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib
ASAP7_RC := $(ASAP7)/setRC.tcl
KIT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef

# synthesis
# $(call synthesize,TOP,OUT,SDC,SOURCES,BLACKBOXES)
SYNTH_SCRIPT := tools/synth.tcl
synthesize = gatesyn $(SYNTH_SCRIPT) top=$(1) out=$(2) sdc=$(3) threads=$(THREADS) \
  $(addprefix box=,$(5)) $(addprefix lib=,$(SLOW_LIBS) $(MEMORY_LIBS)) \
  $(addprefix lef=,$(KIT_LEFS)) $(4) > $(2)/synth.log 2>&1 \
  || { tail -n 20 $(2)/synth.log; exit 1; }

# $(call count_cells,TOP,NETLIST,BLACKBOXES,OUT)
count_cells = gatesyn counts --lib "$(SLOW_LIBS)" --macro-lib "$(MEMORY_LIBS)" --top $(1) -o $(4) $(2)

# lint
# $(call lint,TOP,CELL_MODELS,SOURCES)
lint = gatesyn lint --rules chip --top $(1) $(addprefix --ours ,$(2)) $(3)

# simulation
# $(call simulate,TOP,SOURCES,PLUSARGS,LOG)
simulate = poppy sim --top $(1) $(2) $(3) > $(4) 2>&1

# scan shift and reset checks, in four states from power-up
# $(call simulate_check,TOP,SOURCES,PLUSARGS,LOG)
CHECK_THREADS ?= 2
simulate_check = poppy sim --threads $(CHECK_THREADS) --top $(1) $(2) $(3) > $(4) 2>&1

# equivalence, run from the real folder with inputs one folder below
# $(call prove,TOP,FOLDER,SOURCES,NETLIST,STAGES)
prove = tools/prove.sh $(1) $(2) $(4) $(5) "$(SLOW_LIBS) $(MEMORY_LIBS)" $(THREADS) $(3)

# one module without scan, against its RTL, with an x of the reference free
# $(call prove_module,TOP,FOLDER,SOURCES,NETLIST,STAGES)
prove_module = tools/prove_module.sh $(1) $(2) $(4) $(5) "$(SLOW_LIBS) $(MEMORY_LIBS)" $(THREADS) $(3)

# place and route through the flow
PNR_EXE := $(shell command -v laypnr)
FLOW_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(shell command -v yosys) NUM_CORES=$(THREADS)

# The tree builder spends skew on the data paths unless a bound is given.
# $(call tree_options,MAX_SKEW_PS)
tree_options = -sink_clustering_enable -repair_clock_nets -max_skew $(1)

# The top's trees are built only from the nets that its tree hook names, and
# none of them waits for another (-no_tree_balance), because the hook sets
# the trunks between them itself.
# $(call top_tree_options,MAX_SKEW_PS,NETS)
top_tree_options = $(call tree_options,$(1)) -no_tree_balance -clk_nets {$(2)}

# $(call flow,CONFIG,WORK,TARGETS)
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) $(FLOW_TOOL_VARS) $(3)

# The run record ends in failure where a named check fails, and no-guess
# stops at a constraint that matches nothing. ORD-2056 only says that the
# Liberty files hold cells of flavours that the layout does not use.
# $(call check_layout,ODB,SDC,CHECKS,RECORD)
check_layout = CHECK_ODB=$(1) CHECK_SDC="$(2)" CHECK_RUN="$(3)" CHECK_LIBS="$(SLOW_LIBS) $(MEMORY_LIBS)" \
  $(PNR_EXE) -no_init --run-record $(4) --no-guess --allow ORD-2056 -exit tools/placed_check.tcl \
  > $(4:.json=.log) 2>&1 || { grep -E '^Check|ERROR|run ends' $(4:.json=.log); exit 1; }

# $(call layout_to_def,ODB,DEF)
layout_to_def = echo 'read_db $(1); write_def $(2)' > $(2).tcl && \
  $(PNR_EXE) -no_init -exit $(2).tcl > $(2).log 2>&1

# $(call layout_to_verilog,ODB,NETLIST)
layout_to_verilog = echo 'read_db $(1); write_verilog -remove_cells {TAPCELL*} $(2)' > $(2).tcl && \
  $(PNR_EXE) -no_init -exit $(2).tcl > $(2).log 2>&1

# a layout script of the project's own, with its inputs in the environment
# $(call layout_script,SCRIPT,LOG,VARIABLES)
layout_script = $(3) $(PNR_EXE) -no_init -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
