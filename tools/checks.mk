# FOUR-STATE SIMULATION
# Netlists run from unknown state on the kit's cell models, with timing checks off.
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# $(call four_state_sim,TOP,FILES AND PLUSARGS)
four_state_sim = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --seed 1 \
  -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v --top $(1) $(2)
