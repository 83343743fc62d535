SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# SYNTHESIS
# $(call synthesize,LEVEL,RTL,SDC,BLACKBOXES,LIBS,LEFS)
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
SYNTH_MEMORY_BITS := 65536

define synthesize
mkdir -p build/$(1)/synth build/$(1)/logs
start=$$(date +%s); TOP=$(1) SYNTH_DIR=build/$(1)/synth THREADS=$(THREADS) MEMORY_BITS=$(SYNTH_MEMORY_BITS) \
  DONT_USE="$(SYNTH_DONT_USE)" RESETS="$(RESETS)" RTL_FILES="$(2)" SYNTH_SDC=$(3) BLACKBOXES="$(4)" \
  SLOW_LIBS="$(CELL_SLOW_LIB) $(5)" LEFS="$(TECH_LEFS) $(6)" \
  $(SYNTH_TOOL) tools/synth.tcl > build/$(1)/logs/synth.log 2>&1 || { tail -20 build/$(1)/logs/synth.log; exit 1; }; \
  echo "TIME $(1) synth $$(( $$(date +%s) - start )) s"
grep -h "FLOW-040" build/$(1)/logs/synth.log
endef

# LAYOUT
# The hooks hold the layout tool's own commands and options behind procs that the flow calls.
LAYOUT_HOOKS := tools/hooks.tcl
# $(call layout,SCRIPT,LEVEL[,VARIABLES[,LOG SUFFIX]])
define layout
mkdir -p build/$(2)/logs
start=$$(date +%s); DESIGN=$(2) BUILD=build/$(2) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) $(PNR_TOOL) -exit flow/$(1).tcl > build/$(2)/logs/$(1)$(4).log 2>&1 \
  || { tail -30 build/$(2)/logs/$(1)$(4).log; exit 1; }; echo "TIME $(2) $(1)$(4) $$(( $$(date +%s) - start )) s"
endef
