# Tool command lines

# The flow scripts of the open tools, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STANDARD_LIBS = $(foreach flavour,LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

# synthesis (gatesyn)
export SYNTH_THREADS = 4
export SYNTH_FLAVOURS = LVT SLVT
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF*
SYNTH = gatesyn --run-record $(SYNTH_OUT)/run.json tools/synth.tcl
SYNTH_SUMMARY = grep -E "FLOW-04[0-2]"
SYNTH_REFERENCE = gatesyn ref --threads $(SYNTH_THREADS) $(addprefix --lib ,$(STANDARD_LIBS))

# layout (laypnr)
LAYOUT_THREADS = 6
export LAYOUT_HOOKS = tools/hooks/layout.tcl
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# pictures (OpenROAD)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# equivalence (eqcheck)
export EQUIV_LIBS = $(STANDARD_LIBS)
export EQUIV_THREADS = 4
export EQUIV_WALL = 1200
EQUIV = tools/equiv.sh

# simulation (Poppy)
SIMULATE = poppy sim
