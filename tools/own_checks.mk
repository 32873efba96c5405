# OWN SIGN-OFF CHECKS
# Commands for the checks that sign-off does not make: the layout tool for the layout and flat timing
# figures, Verilator for the scan shift of the stitched netlists, and poppy for the four-state run.
OWN_PNR_CMD = $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES)
OWN_NETLIST_SIM = $(TOOLS_DIR)/netlist_sim.sh
OWN_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OWN_FOUR_STATE_SIM = $(SIM_EXE) sim -v $(OWN_SEQ_MODEL) --top four_state_tb --seed 1

# CELL MODELS FOR THE NETLISTS
# Yosys turns the function of every cell in the kit's typical Liberty into a model; it leaves out the clock
# gates, which the scan check writes itself.
OWN_CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

define own_cell_models
	@mkdir -p $(dir $(1))
	TMPDIR=/tmp yosys -q -p '$(foreach lib,$(OWN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(1)' \
	  > $(1).log 2>&1 || { tail -5 $(1).log ; exit 1 ; }
endef
