# the tools every check needs, with the kit and the flow scripts
REQUIRED_TOOLS := make python3 yosys verilator openroad sta klayout signoff gatesyn laypnr eqcheck poppy

.PHONY: tools-present
tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@test -d $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd || { echo "tools: sky130_fd_sc_hd is not installed"; exit 1; }
	@test -d $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros || { echo "tools: sky130_sram_macros is not installed"; exit 1; }
	@test -f $(FLOW_HOME)/Makefile || { echo "tools: the flow scripts are not installed"; exit 1; }
	@echo "tools: all present"
