# Tools

ifndef TOOLS_DIR
SYNTHESIS := gatesyn
PLACE_ROUTE := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIMULATE := poppy sim
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Router settings that the top's floorplan hook reads
PLACE_ROUTE_TOP_SETTINGS := $(TOOLS_DIR)/top_settings.tcl

# The router's command that keeps nets on given layers, which the top's routing hooks read
PLACE_ROUTE_NET_LAYERS := $(TOOLS_DIR)/net_layers.tcl

# The tree builder's option that builds a clock pin's set latency as skew, which the top's clock tree stage adds
PLACE_ROUTE_CTS_FLAGS := -latency_as_skew

# The repair's option that mends the ends that miss hold and pads none that meet it, which the top's ECO adds
PLACE_ROUTE_ECO_HOLD_FLAGS := -hold_missed_only

# synthesize(top, files, sdc, out, black boxes, threads)
define synthesize
	@echo "synthesis: $(1)"
	@SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLACKBOXES="$(5)" SYNTH_THREADS=$(6) \
	SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_LIBS="$(KIT_LIBS_SS) $(KIT_SRAM_LIB)" SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	$(SYNTHESIS) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(4)/synth.log
endef

# equivalence(top, rtl files, netlist, out, synthesis stages)
define equivalence
	@rm -rf $(4) && mkdir -p $(4)/in && cp -r $(5) $(4)/in/stages
	@$(SYNTHESIS) ref --top $(1) -y $(RTL_DIR) +libext+.sv $(foreach lib,$(KIT_LIBS_SS) $(KIT_SRAM_LIB),--lib $(lib)) \
	  --remove-port scan_out -o $(4)/in/ref.v --findings $(4)/findings.txt $(2) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	@$(PYTHON) $(TOOLS_DIR)/eqcheck_job.py --top $(1) --netlist $(3) --drop scan_out --hold scan_en --clock clk --findings $(4)/findings.txt \
	  --lib $(KIT_LIBS_SS) $(KIT_SRAM_LIB) --threads $(FLOW_THREADS) --out $(4)
	@echo "equivalence: $(1)"
	@cd $$(realpath $(4)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

endif
