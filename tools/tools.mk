# ==============================================================================
# tools.mk
# Tool command lines behind the make targets
# ==============================================================================

TOOL_THREADS ?= 4

comma := ,
empty :=
space := $(empty) $(empty)

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

SYNTH_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT      ?= R L

SYNTH = SYNTH_TOP=$(TOP) \
        SYNTH_FILE_LIST=$(RTL_LIST) \
        SYNTH_SDC=$(FUNC_SDC) \
        SYNTH_OUT=$(SYNTH_DIR) \
        SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) \
        SYNTH_VT="$(SYNTH_VT)" \
        SYNTH_PARAMETERS="RTN_SKID_DEPTH=$(RTN_SKID_DEPTH)" \
        gatesyn --run-record $(SYNTH_DIR)/run_record.txt tools/synth.tcl

SYNTH_LIBERTY = $(foreach vt,$(SYNTH_VT), \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
                $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32, \
                  $(SYNTH_LIB_DIR)/$(macro).lib)

# ------------------------------------------------------------------------------
# Equivalence (gatesyn reference, eqcheck)
# ------------------------------------------------------------------------------

# The reference is the RTL as read, with the parameter that synthesis used
REFERENCE = gatesyn ref --top $(TOP) -G RTN_SKID_DEPTH=$(RTN_SKID_DEPTH) \
            --threads $(TOOL_THREADS) $(addprefix --lib ,$(SYNTH_LIBERTY)) -f $(RTL_LIST) \
            $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
            --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v

# Layout repair may also use the SLVT cells
EQUIV_LIBERTY = $(SYNTH_LIBERTY) \
                $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
                $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz

EQUIV_CLOCKS ?= clk s_axil_aclk
EQUIV_WALL_S ?= 3600

# The checker refuses links and inputs in its own folder, so it runs in the
# resolved build folder with its inputs in in/.
EQUIV_JOB = sed -e 's|@TOP@|$(TOP)|g' \
                -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBERTY)))|' \
                -e 's|@CLOCKS@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CLOCKS)))|' \
                -e 's|@WALL@|$(EQUIV_WALL_S)|' \
                -e 's|@THREADS@|$(TOOL_THREADS)|' \
                tools/equiv.yaml.in
EQUIV = cd $(EQUIV_DIR) && eqcheck --config job.yaml

# The checker's verdict lines, which a caller may read from the log
EQUIV_EQUAL_LINE  = Verdict: EQUIVALENT
EQUIV_DIFFER_LINE = Verdict: NOT-EQUIVALENT

# ------------------------------------------------------------------------------
# Layout (laypnr)
# ------------------------------------------------------------------------------

PNR       = laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit
PNR_HOOKS ?= tools/laypnr_hooks.tcl

# laypnr heads its LEF and Liberty with a generated-by line, and names itself
# in the SPEF header. The views carry the project's VIEW_STAMP there instead.
VIEW_STAMP_FILTER = sed -i \
  -e '1s|^\# generated-by: laypnr .*$$|\# $(VIEW_STAMP)|' \
  -e '1s|^/\* generated-by: laypnr .*\*/$$|/* $(VIEW_STAMP) */|' \
  -e '1,10s|^\*PROGRAM "laypnr"$$|*PROGRAM "make views (flow/views.tcl)"|' \
  -e '1,10s|^\*VERSION "generated-by: laypnr .*"$$|*VERSION "final layout"|'

# ------------------------------------------------------------------------------
# Simulation (Poppy)
# ------------------------------------------------------------------------------

SIM_SEED    ?= 1
SIM_OPTIONS ?=
SIM = poppy sim --seed $(SIM_SEED) $(SIM_OPTIONS) -f $(RTL_LIST) $(addprefix -v ,$(SIM_MODELS)) \
      -f $(TB_LIST) --top $(TB_TOP)

# Netlists run from X with the kit's cell models and without timing
SIM_NETLIST_OPTIONS = --timescale 1ns/1ps -nospecify
