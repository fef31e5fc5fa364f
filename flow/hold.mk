# hold buffers of the routed top by path class, one corner a session
# An empty HOLD_SPEF times the layout on placement estimates, as for the
# databases of the tree and global route.
HOLD_WORK ?= $(BUILD)/hold-dev
HOLD_ODB ?= $(TOP_FINAL)
HOLD_SPEF ?= $(TOP_PARASITICS)
HOLD_VIEWS ?= $(PORT_VIEWS)
HOLD_SDC ?= $(TOP_SDC)

.PHONY: hold-buffers hold-buffers-fault
hold-buffers: $(HOLD_WORK)/hold-slow.rpt $(HOLD_WORK)/hold-fast.rpt

# scan_en is left free as in the flow's repair, so that shift paths are traced
# in the function mode too
$(HOLD_WORK)/hold-%.rpt: $(HOLD_ODB) $(call content_of,scripts/hold_buffers.tcl)
	@mkdir -p $(@D)
	$(call layout_script,scripts/hold_buffers.tcl,$(@:.rpt=.log),HOLD_LIBS="$(call view_libs,$*) $(HOLD_VIEWS)/osb_port_$*.lib" \
	  HOLD_ODB=$(HOLD_ODB) HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(HOLD_SDC) HOLD_SCAN_FREE=1 \
	  HOLD_RC=$(ASAP7_RC) HOLD_THREADS=$(THREADS) HOLD_REPORT=$@)

# the synthesized top has no hold buffers, and the script must refuse it
hold-buffers-fault: scripts/hold_buffers.tcl
	@mkdir -p $(HOLD_WORK)
	@if ($(call layout_script,scripts/hold_buffers.tcl,$(HOLD_WORK)/fault.log,HOLD_LIBS="$(call view_libs,fast) $(HOLD_VIEWS)/osb_port_fast.lib" \
	    HOLD_ODB=$(TOP_RESULTS)/1_synth.odb HOLD_SDC=$(TOP_SDC) HOLD_RC=$(ASAP7_RC) \
	    HOLD_THREADS=$(THREADS) HOLD_REPORT=$(HOLD_WORK)/fault.rpt)) > /dev/null; then \
	  echo "hold_buffers.tcl passed a layout without hold buffers"; exit 1; fi
	@grep -q 'no hold buffers in' $(HOLD_WORK)/fault.log \
	  || { echo "hold_buffers.tcl failed, but not for the missing buffers"; tail -n 5 $(HOLD_WORK)/fault.log; exit 1; }
