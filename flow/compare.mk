# layout comparison of the filler revision with the base, and of the 1.2 GHz
# grade with the filler revision
# The DEFs are not prerequisites, so that a comparison never rebuilds a
# level; a missing DEF stops the script with exit 2.
COMPARE := $(BUILD)/compare
COMPARE_PORT_BASE := $(PORT_WORK)/final.def
COMPARE_TOP_BASE := $(TOP_WORK)/final.def
COMPARE_PORT_REVISION := $(BUILD)/filler/port/final.def
COMPARE_TOP_REVISION := $(BUILD)/filler/top/final.def

# $(call compare_layouts,BASE,REVISION,NAME[,FLAGS])
compare_layouts = mkdir -p $(COMPARE) && \
  python3 scripts/compare_layouts.py $(4) $(1) $(2) --json $(COMPARE)/$(3).json | tee $(COMPARE)/$(3).txt

.PHONY: compare-layouts-port compare-layouts-top compare-layouts-fault
compare-layouts-port:
	@$(call compare_layouts,$(COMPARE_PORT_BASE),$(COMPARE_PORT_REVISION),osb_port)

compare-layouts-top:
	@$(call compare_layouts,$(COMPARE_TOP_BASE),$(COMPARE_TOP_REVISION),osb_top)

# The 1.2 GHz grade against filler of the 1.125 GHz grade: outline, rows,
# pins with the supply pins, grid and macros, the partitions among them at
# the top, stay as they are. In the partition the grade's VDD straps on M5
# stand apart from the VSS straps, so VDD's M5 wires and its via stacks
# between M2 and M6 differ, listed with their reason; VDD's rails and M6
# straps, and all of VSS, are compared as they stand.
GRADE_BUILD := $(BUILD)/g1200
# (the reason is passed in single quotes, so it holds none)
GRADE_PORT_GRID_CHANGE := VDD:M2,M3,M4,M5:the VDD straps on M5 start at 0.924 um so that each clears the north \
  pins and reaches the top VDD rail, whose section east of the profile-zone macro had one via stack
.PHONY: compare-layouts-grade-port compare-layouts-grade-top
compare-layouts-grade-port:
	@$(call compare_layouts,$(COMPARE_PORT_REVISION),$(GRADE_BUILD)/osb_port/final.def,osb_port_1200,--frozen-pins \
	  --grid-change '$(GRADE_PORT_GRID_CHANGE)')

compare-layouts-grade-top:
	@$(call compare_layouts,$(COMPARE_TOP_REVISION),$(GRADE_BUILD)/osb_top/final.def,osb_top_1200,--frozen-pins)

# The comparison must reject a macro moved by one site and a missing stripe
# of the grid, naming each, and must stop on a DEF that is cut short. A
# missing VDD rail must fail under the grade's listed change too, which
# covers only stripes and vias. The placed DEF serves as well as the final
# one, since both hold the grid.
COMPARE_FAULT_BASE := $(COMPARE_PORT_BASE)
COMPARE_FAULTS := $(COMPARE)/faults
compare_fault = python3 scripts/compare_layouts.py --frozen-pins $(COMPARE_FAULT_BASE) $(COMPARE_FAULTS)/$(1).def \
  --json $(COMPARE_FAULTS)/$(1).json > $(COMPARE_FAULTS)/$(1).log 2>&1

compare-layouts-fault:
	python3 scripts/layout_faults.py $(COMPARE_FAULT_BASE) $(COMPARE_FAULTS)
	head -n $$(( $$(wc -l < $(COMPARE_FAULT_BASE)) / 2 )) $(COMPARE_FAULT_BASE) > $(COMPARE_FAULTS)/cut.def
	@for fault in macro_moved:1 grid_shape_removed:1 pin_moved:1 cut:2; do \
	  copy=$${fault%%:*}; expected=$${fault##*:}; status=0; \
	  $(call compare_fault,$$copy) || status=$$?; \
	  if [ $$status -ne $$expected ]; then \
	    echo "$$copy.def: exit $$status where $$expected was due"; cat $(COMPARE_FAULTS)/$$copy.log; exit 1; \
	  fi; \
	done
	@grep -q '^FAIL  macros' $(COMPARE_FAULTS)/macro_moved.log && grep -qF -f $(COMPARE_FAULTS)/macro_moved.name $(COMPARE_FAULTS)/macro_moved.log \
	  || { echo "macro_moved.def: rejected, but the macro is not named"; exit 1; }
	@echo "macro_moved.def: rejected for macros: $$(grep -A1 '^FAIL  macros' $(COMPARE_FAULTS)/macro_moved.log | tail -n 1 | sed 's/^ *//')"
	@grep -q '^FAIL  power grid' $(COMPARE_FAULTS)/grid_shape_removed.log \
	  && grep -qF "missing from the revision: $$(cat $(COMPARE_FAULTS)/grid_shape_removed.shape)" $(COMPARE_FAULTS)/grid_shape_removed.log \
	  || { echo "grid_shape_removed.def: rejected, but the shape is not named"; exit 1; }
	@echo "grid_shape_removed.def: rejected for the power grid: $$(grep -A1 '^FAIL  power grid' $(COMPARE_FAULTS)/grid_shape_removed.log | tail -n 1 | sed 's/^ *//')"
	@grep -q '^FAIL  pins' $(COMPARE_FAULTS)/pin_moved.log && grep -qF "pin $$(cat $(COMPARE_FAULTS)/pin_moved.name)" $(COMPARE_FAULTS)/pin_moved.log \
	  || { echo "pin_moved.def: rejected, but the pin is not named"; exit 1; }
	@echo "pin_moved.def: rejected for pins: $$(grep -A1 '^FAIL  pins' $(COMPARE_FAULTS)/pin_moved.log | tail -n 1 | sed 's/^ *//')"
	@echo "cut.def: stopped, $$(cat $(COMPARE_FAULTS)/cut.log)"
	@status=0; python3 scripts/compare_layouts.py --frozen-pins --grid-change '$(GRADE_PORT_GRID_CHANGE)' \
	  $(COMPARE_FAULT_BASE) $(COMPARE_FAULTS)/rail_removed.def --json $(COMPARE_FAULTS)/rail_removed.json \
	  > $(COMPARE_FAULTS)/rail_removed.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "rail_removed.def: exit $$status where 1 was due"; cat $(COMPARE_FAULTS)/rail_removed.log; exit 1; fi
	@grep -qF "missing from the revision: $$(cat $(COMPARE_FAULTS)/rail_removed.shape)" $(COMPARE_FAULTS)/rail_removed.log \
	  || { echo "rail_removed.def: rejected, but the rail is not named"; exit 1; }
	@echo "rail_removed.def: rejected under the grade's listed change: $$(grep -A1 '^FAIL  power grid' $(COMPARE_FAULTS)/rail_removed.log | tail -n 1 | sed 's/^ *//')"

# CI builds the partition only to placement, whose DEF serves as the base
.PHONY: compare-layouts-fault-placed
compare-layouts-fault-placed: $(PORT_WORK)/placed.def
	@$(MAKE) --no-print-directory compare-layouts-fault COMPARE_FAULT_BASE=$<
