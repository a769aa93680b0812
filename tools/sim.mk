# Simulator commands of the project's own checks

KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(addprefix -v $(KIT_VERILOG)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
RTL_LIST = $(shell sed -e 's://.*::' -e 's:#.*::' $(PROJECT_DIR)/rtl/files.f)

# four-state reset check: no control output is unknown after reset
.PHONY: xcheck
xcheck:
	@mkdir -p $(BUILD)/xcheck
	cd $(PROJECT_DIR) && poppy sim --top zdba_xcheck_tb --seed 1 $(RTL_LIST) tb/models/fakeram7_128x64.sv \
	  tb/models/fakeram_256x128.sv tb/zdba_xcheck_tb.sv $(KIT_CELL_MODELS) 2>&1 | tee $(BUILD)/xcheck/xcheck.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "XCHECK PASS" $(BUILD)/xcheck/xcheck.log
