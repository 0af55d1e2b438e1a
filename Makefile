# ==============================================================================
# Makefile
# Build stages of the Winch-CSA block
# ==============================================================================

SHELL          = /bin/bash

TOP            = winch_csa
RTN_SKID_DEPTH ?= 8
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
LAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

BUILD          = build
BUILD_REAL     = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
PLATFORM_DIR   = $(BUILD)/platform/asap7_m7
SYNTH_DIR      = $(BUILD)/synth
EQUIV_DIR      = $(BUILD_REAL)/equiv

RTL_LIST       = rtl/files.f
RTL_FILES      = $(wildcard rtl/*.sv)
# The layout is built at the 1.0 GHz grade and signed off at both grades;
# each grade's SDC is generated from one template a mode (make sdc)
GRADE_PREFIXES = $(TOP) $(TOP)_1ghz
FUNC_SDC      ?= constraints/$(TOP)_1ghz_func.sdc
SHIFT_SDC     ?= constraints/$(TOP)_1ghz_shift.sdc

# Feed points of sign-off's drop check, built from the final layout; set
# here, ahead of the sign-off rule that needs them
IR_DIR         = $(BUILD)/ir
FEEDS          = signoff/$(TOP).feeds.toml
BUILT_FEEDS    = $(IR_DIR)/$(TOP).feeds.toml

TB_LIST        ?= tb/files.f
TB_TOP         ?= winch_csa_tb
TEST           ?= workload
SIM_MODELS     = $(wildcard models/*.v) \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

include tools/tools.mk

.PHONY: all stack check_stack synth floorplan place layout_picture cts route final eco views doc-picture \
        sim bench bench-faults bench-long traces traces-check survivors proofs cases cases-check equiv equiv-placed ci signoff own-checks \
        check-floorplan-final scan-sim-routed xprop-final feeds feeds-update \
        ir-breakdown ir-pins-fed ir-south-missing ir-rail-estimate ir-grid-trial views-update

all: synth

# ------------------------------------------------------------------------------
# Metal stack
# ------------------------------------------------------------------------------

STACK_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

stack: $(STACK_LEF)

$(STACK_LEF): scripts/derive_stack.py scripts/check_stack.py
	$(PYTHON) scripts/derive_stack.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_DIR)
	$(PYTHON) scripts/check_stack.py --platform $(PLATFORM_DIR)

# Layers of the final layout
GDS ?= $(BUILD)/final/$(TOP).gds

check_stack:
	$(LAYOUT_PYTHON) scripts/check_stack.py --gds $(GDS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR     = $(BUILD)/place
FLOORPLAN_DEF = $(FLOORPLAN_DIR)/$(TOP)_floorplan.def
PLACED_DEF    = $(PLACE_DIR)/$(TOP)_placed.def
LAYOUT_PNG    = $(PLACE_DIR)/$(TOP)_placed.png

CTS_DIR       = $(BUILD)/cts
ROUTE_DIR     = $(BUILD)/route
FINAL_DIR     = $(BUILD)/final
CTS_DB        = $(CTS_DIR)/$(TOP)_cts.odb
ROUTED_DB     = $(ROUTE_DIR)/$(TOP)_routed.odb
FINAL_DEF     = $(FINAL_DIR)/$(TOP).def
FINAL_GDS     = $(FINAL_DIR)/$(TOP).gds
FINAL_NETLIST = $(FINAL_DIR)/$(TOP).v
ROUTED_PNG    = $(FINAL_DIR)/$(TOP)_routed.png

# PLACE_FROM, CTS_FROM and ROUTE_FROM restart a script at a stage from the
# saved database before it
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) \
             FLOORPLAN_DIR=$(FLOORPLAN_DIR) PLACE_DIR=$(PLACE_DIR) FLOW_HOOKS=$(PNR_HOOKS) \
             CTS_DIR=$(CTS_DIR) ROUTE_DIR=$(ROUTE_DIR) FINAL_DIR=$(FINAL_DIR) \
             FLOW_THREADS=$(TOOL_THREADS) PLACE_FROM=$(PLACE_FROM) CTS_FROM=$(CTS_FROM) \
             ROUTE_FROM=$(ROUTE_FROM)

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) \
                  --pin-order flow/pin_order.cfg --floorplan-def $(FLOORPLAN_DEF)

floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(STACK_LEF) $(SYNTH_NETLIST) $(FUNC_SDC) flow/setup.tcl flow/checks.tcl flow/floorplan.tcl \
                  flow/scan.tcl flow/pdn.tcl flow/pins.tcl flow/pin_order.cfg
	mkdir -p $(FLOORPLAN_DIR)
	$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log; test $${PIPESTATUS[0]} -eq 0
	$(CHECK_FLOORPLAN) --def $@ --stage floorplan || { rm -f $@; exit 1; }

place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOORPLAN_DEF) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl flow/checks.tcl \
               scripts/spare_islands.py $(PNR_HOOKS)
	mkdir -p $(PLACE_DIR)
	$(LAYOUT_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log; test $${PIPESTATUS[0]} -eq 0
	$(CHECK_FLOORPLAN) --def $@ --chains 16 || { rm -f $@; exit 1; }

layout_picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PLACED_DEF) \
	  LAYOUT_PNG=$(LAYOUT_PNG) openroad -no_init -no_splash -exit scripts/layout_picture.tcl

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DEF) flow/setup.tcl flow/checks.tcl flow/cts.tcl flow/spares.tcl $(PNR_HOOKS)
	mkdir -p $(CTS_DIR)
	$(LAYOUT_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log; test $${PIPESTATUS[0]} -eq 0

route: $(ROUTED_DB)

$(ROUTED_DB): $(CTS_DB) flow/setup.tcl flow/checks.tcl flow/fences.tcl flow/route.tcl $(PNR_HOOKS)
	mkdir -p $(ROUTE_DIR)
	$(LAYOUT_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log; test $${PIPESTATUS[0]} -eq 0

# The final layout is the routed one, or the ECO's where FINAL_FROM names it
FINAL_FROM ?= $(ROUTED_DB)
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: $(FINAL_GDS) $(ROUTED_PNG)

$(FINAL_DEF): $(FINAL_FROM) flow/setup.tcl flow/checks.tcl flow/finish.tcl
	mkdir -p $(FINAL_DIR)
	$(LAYOUT_ENV) FINAL_FROM=$(FINAL_FROM) $(PNR) flow/finish.tcl 2>&1 | tee $(FINAL_DIR)/finish.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The fake SRAMs have no layout and stay empty cells in the GDS
$(FINAL_GDS): $(FINAL_DEF) scripts/stream_gds.py
	$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(FINAL_DEF) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --cells ,$(STREAM_GDS)) --allow-empty '^fake' --out $@
	$(LAYOUT_PYTHON) scripts/check_stack.py --gds $@ || { rm -f $@; exit 1; }

$(ROUTED_PNG): $(FINAL_DEF) scripts/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_DEF) \
	  LAYOUT_PNG=$@ openroad -no_init -no_splash -exit scripts/routed_picture.tcl

# The pictures of the documents, committed and made again by these targets
DOC_PNG        = doc/$(TOP)_floorplan.png
DOC_ROUTED_PNG = doc/$(TOP)_routed.png

.PHONY: doc-routed-picture

doc-picture: $(FINAL_DEF) scripts/floorplan_picture.py doc-routed-picture
	$(LAYOUT_PYTHON) scripts/floorplan_picture.py --def $(FINAL_DEF) $(addprefix --lef ,$(STREAM_LEFS)) \
	  --width 900 --out $(DOC_PNG)

# The committed island table, from the final layout and the flow's plan
SPARE_TABLE = runs/spare_islands.rst

.PHONY: spare-table

spare-table: $(FINAL_DEF) scripts/spare_islands.py
	$(PYTHON) scripts/spare_islands.py table --def $(FINAL_DEF) $(addprefix --lef ,$(STREAM_LEFS)) \
	  --plan $(PLACE_DIR)/$(TOP)_spare_islands.txt --out $(SPARE_TABLE)

doc-routed-picture: $(FINAL_DEF) scripts/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_DEF) LAYOUT_WIDTH=900 \
	  LAYOUT_PNG=$(DOC_ROUTED_PNG) openroad -no_init -no_splash -exit scripts/routed_picture.tcl

# A round of repair on the routed block, only where sign-off found misses.
# It reads sign-off's parasitics, and FINAL_FROM=$(ECO_DB) then finishes from it.
ECO_DIR = $(ROUTE_DIR)/eco
ECO_DB  = $(ECO_DIR)/$(TOP)_eco.odb
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(TOP)_1ghz/parasitics

eco: $(ECO_DB)

$(ECO_DB): $(ROUTED_DB) flow/setup.tcl flow/checks.tcl flow/fences.tcl flow/eco.tcl
	mkdir -p $(ECO_DIR)
	$(LAYOUT_ENV) ECO_DIR=$(ECO_DIR) SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(PNR) flow/eco.tcl 2>&1 | \
	  tee $(ECO_DIR)/eco.log; test $${PIPESTATUS[0]} -eq 0

# Worst setup paths at SS and hold paths at FF of the final layout, and the
# clock arrivals, on the parasitics of the last sign-off, one session a corner
WORST_DIR = $(BUILD)/worst_paths

.PHONY: worst-paths

worst-paths:
	test -f $(FINAL_DEF)
	mkdir -p $(WORST_DIR)
	for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_DEF) FUNC_SDC=$(FUNC_SDC) WORST_CORNER=$$corner \
	    WORST_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef WORST_DIR=$(WORST_DIR) \
	    openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit scripts/worst_paths.tcl \
	    > $(WORST_DIR)/worst_paths_$$corner.log 2>&1 || { tail $(WORST_DIR)/worst_paths_$$corner.log; exit 1; }; \
	done
	cat $(WORST_DIR)/SS/slack.txt $(WORST_DIR)/FF/slack.txt $(WORST_DIR)/SS/clocks.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# One session a corner for the parasitics, the timing model, the abstract and
# the netlist, from the functional constraints without driver and case
# analysis. Each mode then gets one hand-off SDC per corner, with the mean
# clock arrival of that corner measured on those parasitics, for each grade.
VIEWS_DIR    = $(BUILD)/views
VIEWS_SDC    = $(VIEWS_DIR)/$(TOP)_views.sdc
VIEWS_ENV    = $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC)
MODES        = func shift
VIEW_CORNERS = SS TT FF
SDC_CORNERS  = $(VIEW_CORNERS)
flow_corner  = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))
VIEW_LIBS    = $(foreach tag,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(tag).lib)
VIEW_SPEFS   = $(foreach tag,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(tag).spef)
VIEW_STAMP   = Generated by make views (flow/views.tcl) from the final layout

.PHONY: views-sdc views-readback views-wrapper views-check-lef views-check-lib views-check-gds

views: $(FINAL_GDS) flow/views.tcl flow/clock_arrival.tcl scripts/handoff_sdc.py scripts/clip_abstract.py \
       scripts/derate_model.py
	mkdir -p $(VIEWS_DIR)
	grep -v -e set_driving_cell -e set_case_analysis $(FUNC_SDC) > $(VIEWS_SDC)
	for corner in slow typical fast; do \
	  $(VIEWS_ENV) FLOW_CORNERS=$$corner \
	    $(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/derate_model.py --sdc $(VIEWS_SDC) $(VIEW_LIBS)
	cp $(FINAL_GDS) $(VIEWS_DIR)/
	$(VIEW_STAMP_FILTER) $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SPEFS)
	$(PYTHON) scripts/clip_abstract.py --tech-lef $(STACK_LEF) $(VIEWS_DIR)/$(TOP).lef
	$(MAKE) views-sdc views-readback views-check-lef views-check-lib views-check-gds views-wrapper

# Hand-off SDC of each grade, mode and corner, from the parasitics just written
views-sdc:
	for prefix in $(GRADE_PREFIXES); do \
	  for mode in $(MODES); do \
	    for pair in $(foreach tag,$(SDC_CORNERS),$(call flow_corner,$(tag)):$(tag)); do \
	      corner=$${pair%:*}; tag=$${pair#*:}; name=$${prefix}_$${mode}_$$tag; \
	      $(VIEWS_ENV) FLOW_CORNERS=$$corner MODE_SDC=constraints/$${prefix}_$$mode.sdc \
	        ARRIVAL_FILE=$(VIEWS_DIR)/arrival_$$name.txt \
	        $(PNR) flow/clock_arrival.tcl > $(VIEWS_DIR)/arrival_$$name.log 2>&1 || \
	        { tail $(VIEWS_DIR)/arrival_$$name.log; exit 1; }; \
	      $(PYTHON) scripts/handoff_sdc.py --sdc constraints/$${prefix}_$$mode.sdc --corner $$tag \
	        --arrival $(VIEWS_DIR)/arrival_$$name.txt --gate-enable scan_en \
	        --out $(VIEWS_DIR)/$$name.sdc || exit 1; \
	    done; \
	  done; \
	done

# Each hand-off SDC alone in the timer, with the netlist, Liberty and SPEF
# of its corner. Any name that matches nothing, any warning of the read and
# any endpoint without a check fails. Every read-back also writes the paths
# of every port with a port delay for the wrapper. Each session runs on one
# core, VIEW_JOBS side by side.
VIEW_JOBS    ?= 4
READBACK_RUNS = $(foreach prefix,$(GRADE_PREFIXES),$(foreach mode,$(MODES),$(foreach tag,$(SDC_CORNERS), \
                  readback/$(prefix)/$(mode)/$(tag))))
view_run      = $(word $(1),$(subst /, ,$@))

.PHONY: $(READBACK_RUNS)

views-readback:
	$(MAKE) --no-print-directory -k -O -j$(VIEW_JOBS) $(READBACK_RUNS)

$(READBACK_RUNS):
	name=readback$(subst $(TOP),,$(call view_run,2))_$(call view_run,3)_$(call view_run,4); \
	VIEWS_DIR=$(VIEWS_DIR) LIB_DIR=$(PLATFORM_DIR)/lib/NLDM CORNER=$(call view_run,4) \
	  HANDOFF_SDC=$(VIEWS_DIR)/$(call view_run,2)_$(call view_run,3)_$(call view_run,4).sdc \
	  PORT_REPORT=$(VIEWS_DIR)/$${name}_ports.rpt \
	  sta -no_init -no_splash -exit scripts/read_handoff.tcl > $(VIEWS_DIR)/$$name.log 2>&1; \
	status=$$?; cat $(VIEWS_DIR)/$$name.log; exit $$status

# The LEF and Liberty of each corner read alone in a wrapper, with a kit
# register on every port with a port delay, for each grade, mode and corner.
# A wrapper slack may exceed the one that the read-back implies by
# WRAPPER_TOLERANCE ps, and fall short of it by WRAPPER_PESSIMISM ps. A
# slower model is safe for the chip, and the wider bound still catches one
# that has gone wrong. The wrapper takes the case analysis and false paths
# of its SDC on the block's pins, and the netlist holds the ports of the
# first mode and corner, which every read-back must match.
WRAPPER_DIR       = $(VIEWS_DIR)/wrapper
WRAPPER_TOLERANCE = 5
WRAPPER_PESSIMISM = 25
WRAPPER_RUNS      = $(foreach prefix,$(GRADE_PREFIXES),$(foreach mode,$(MODES),$(foreach tag,$(SDC_CORNERS), \
                      wrapper/$(prefix)/$(mode)/$(tag))))
WRAPPER_FIRST     = $(firstword $(MODES))_$(firstword $(SDC_CORNERS))

# Paths allowed beyond WRAPPER_TOLERANCE, as PORT:CHECK:PS, each with the
# margin that the integration notes must then ask of the chip. Release 1.1's
# layout needed three and release 2.0's none. On the release 3.0 layout the
# model is up to 7.1 ps optimistic on return data setup at SS and 8.8 ps on
# scan_in hold.
WRAPPER_ALLOW = rtn_valid:setup:8 rtn_data:setup:8 scan_in:hold:9

# Ports that a mode holds constant in the block while the model keeps their
# arcs, as MODE:PORT. In functional mode scan_en at 0 holds scan_out low
# through the gates at the chain ends, and the model still times it from clk.
WRAPPER_ONLY = func:scan_out

.PHONY: $(WRAPPER_RUNS)

views-wrapper:
	status=0; \
	for prefix in $(GRADE_PREFIXES); do \
	  grade=$${prefix#$(TOP)}; folder=$(WRAPPER_DIR)$$grade; \
	  mkdir -p $$folder; \
	  $(PYTHON) scripts/readback_wrapper.py netlist --netlist $(VIEWS_DIR)/$(TOP).v \
	    --sdc $(VIEWS_DIR)/$${prefix}_$(WRAPPER_FIRST).sdc --mode $(firstword $(MODES)) \
	    --limits signoff/$$prefix.limits.toml --block $(VIEWS_DIR)/readback$${grade}_$(WRAPPER_FIRST)_ports.rpt \
	    --out $$folder/$(TOP)_wrapper.v --port-list $$folder/ports.txt || status=1; \
	done; \
	test $$status -eq 0
	$(MAKE) --no-print-directory -k -O -j$(VIEW_JOBS) $(WRAPPER_RUNS)

$(WRAPPER_RUNS):
	prefix=$(call view_run,2); mode=$(call view_run,3); tag=$(call view_run,4); \
	folder=$(WRAPPER_DIR)$(subst $(TOP),,$(call view_run,2)); name=$${mode}_$$tag; \
	block=$(VIEWS_DIR)/readback$(subst $(TOP),,$(call view_run,2))_$${name}_ports.rpt; \
	VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$tag WRAPPER_NETLIST=$$folder/$(TOP)_wrapper.v \
	  HANDOFF_SDC=$(VIEWS_DIR)/$${prefix}_$$name.sdc PORT_LIST=$$folder/ports.txt \
	  BLOCK_REPORT=$$block PORT_REPORT=$$folder/wrapper_$${name}_ports.rpt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/read_wrapper.tcl \
	  > $$folder/wrapper_$$name.log 2>&1 || { tail $$folder/wrapper_$$name.log; exit 1; }; \
	$(PYTHON) scripts/readback_wrapper.py compare --grade $$prefix --mode $$mode --corner $$tag \
	  --netlist $(VIEWS_DIR)/$(TOP).v --limits signoff/$$prefix.limits.toml \
	  --liberty $(VIEWS_DIR)/$(TOP)_$$tag.lib --clock clk --clock s_axil_aclk \
	  --block $$block --wrapper $$folder/wrapper_$${name}_ports.rpt --port-list $$folder/ports.txt \
	  --log $$folder/wrapper_$$name.log --tolerance $(WRAPPER_TOLERANCE) --pessimism $(WRAPPER_PESSIMISM) \
	  $(foreach allow,$(WRAPPER_ALLOW),--allow '$(allow)') $(foreach port,$(WRAPPER_ONLY),--wrapper-only '$(port)') \
	  --table $$folder/table_$$name.txt > $$folder/compare_$$name.txt; \
	status=$$?; cat $$folder/compare_$$name.txt; exit $$status

views-check-lef:
	$(PYTHON) scripts/check_views.py lef --netlist $(VIEWS_DIR)/$(TOP).v --pin-order flow/pin_order.cfg \
	  --stamp "$(VIEW_STAMP)" --tech-lef $(STACK_LEF) $(VIEWS_DIR)/$(TOP).lef

views-check-lib:
	$(PYTHON) scripts/check_views.py liberty --netlist $(VIEWS_DIR)/$(TOP).v --clock clk --clock s_axil_aclk \
	  --stamp "$(VIEW_STAMP)" $(VIEW_LIBS)

views-check-gds:
	$(MAKE) check_stack GDS=$(VIEWS_DIR)/$(TOP).gds

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

sim:
	test -f $(TB_LIST)
	$(SIM) +test=$(TEST)

# Every run of the bench that the sign-off design file lists
BENCH_DESIGN ?= design.json

bench:
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' | \
	  { failed=""; \
	    while read -r plusargs; do echo "== $$plusargs"; $(SIM) $$plusargs || failed="$$failed [$$plusargs]"; done; \
	    test -z "$$failed" || { echo "bench runs failed:$$failed" >&2; exit 1; }; }

# Case files of the bench, written by the reference model
# Functional and shift SDC of each grade, from constraints/grades.toml
.PHONY: sdc sdc-check

sdc:
	$(PYTHON) scripts/gen_sdc.py

sdc-check:
	$(PYTHON) scripts/gen_sdc.py --check

cases:
	$(PYTHON) tests/gen_cases.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check

# Port traces of the bench runs, written from the simulation of the RTL
traces:
	$(PYTHON) tests/gen_traces.py --sim "$(SIM)"

traces-check:
	$(PYTHON) tests/gen_traces.py --sim "$(SIM)" --check

# Long run of the activity counters past bit 26 (over 80 million cycles)
LONG_ARGS ?=
bench-long: TB_LIST = tests/long/files.f
bench-long: TB_TOP  = count_tb
bench-long:
	$(SIM) $(LONG_ARGS)

# The bench on sign-off's mutated netlist of one draw (MUTANTS_DIR, the
# mutants folder of a sign-off run), first with no mutant, then with each of
# MUTANTS switched on; CATCH_BENCH=long runs the long counter bench instead.
# A run that outlasts CATCH_TIMEOUT seconds counts as a hang; the long bench
# on a mutated netlist takes over an hour in the simulator, so it gets three.
MUTANTS_DIR   ?=
MUTANTS       ?=
CATCH_BENCH   ?= main
CATCH_TIMEOUT ?= $(if $(filter long,$(CATCH_BENCH)),10800,300)
survivors: RTL_LIST = @RTL_LIST@
survivors: TB_LIST  = $(if $(filter long,$(CATCH_BENCH)),tests/long/files.f,tb/files.f)
survivors: TB_TOP   = $(if $(filter long,$(CATCH_BENCH)),count_tb,winch_csa_tb)
survivors:
	test -n "$(MUTANTS_DIR)" -a -n "$(MUTANTS)"
	$(PYTHON) tests/survivors/catch.py --sim '$(SIM)' --mutants $(MUTANTS_DIR) --mutant $(MUTANTS) \
	  --bench $(CATCH_BENCH) --timeout $(CATCH_TIMEOUT)

# The workload's third retire window with other commands, outside the
# bench; PROBE_RTL_LIST may name another RTL
PROBE_RTL_LIST ?= $(RTL_LIST)

.PHONY: retire-probes

retire-probes:
	$(PYTHON) tests/probes/retire_probe.py --scratch $(BUILD)/probes --rtl-list $(PROBE_RTL_LIST)

# Channel pause checks of the bench, each seen failing on a planted fault
bench-faults:
	$(PYTHON) tests/bench_faults/run_faults.py

# Equivalence proofs of mutant survivors and the faults their harnesses show
proofs:
	$(PYTHON) tests/proofs/prove.py

# ------------------------------------------------------------------------------
# Four-state and scan checks
# ------------------------------------------------------------------------------

# These targets set the file lists per target, and make hands such values on
# to prerequisites, so they depend on nothing that builds a netlist.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VT_MODELS      = $(BUILD)/sim/asap7_vt_models.v
NETLIST_MODELS = $(wildcard models/*.v) $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) \
                 $(CELL_MODEL_DIR)/empty.v $(VT_MODELS)
XPROP_NETLIST ?= $(SYNTH_NETLIST)
SCAN_DIR       = $(BUILD)/scan
SCAN_DEF      ?= $(BUILD)/place/$(TOP)_placed.def
SCAN_NETLIST  ?= $(SCAN_DIR)/$(TOP)_placed.v
SCAN_CHAINS   ?= $(BUILD)/place/$(TOP)_scan_chains.txt

.PHONY: xprop xprop-netlist scan-netlist scan-check scan-sim

$(VT_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --out $@

XPROP_TB_LIST ?= tests/xprop/files.f

xprop: TB_LIST = $(XPROP_TB_LIST)
xprop: TB_TOP  = xprop_tb
xprop:
	$(SIM)

xprop-netlist: RTL_LIST    = $(BUILD)/sim/xprop_netlist.f
xprop-netlist: SIM_MODELS  = $(NETLIST_MODELS)
xprop-netlist: SIM_OPTIONS = $(SIM_NETLIST_OPTIONS)
xprop-netlist: TB_LIST     = $(XPROP_TB_LIST)
xprop-netlist: TB_TOP      = xprop_tb
xprop-netlist: $(VT_MODELS)
	test -f $(XPROP_NETLIST)
	echo $(XPROP_NETLIST) > $(RTL_LIST)
	$(SIM)

scan-netlist:
	test -f $(SCAN_DEF)
	mkdir -p $(SCAN_DIR)
	DEF=$(SCAN_DEF) NETLIST=$(SCAN_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) tests/scan/def_netlist.tcl

scan-check: scan-netlist
	$(PYTHON) scripts/check_scan.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

scan-sim: RTL_LIST    = $(SCAN_DIR)/netlist.f
scan-sim: SIM_MODELS  = $(NETLIST_MODELS)
scan-sim: SIM_OPTIONS = $(SIM_NETLIST_OPTIONS)
scan-sim: TB_LIST     = $(SCAN_DIR)/bench.f
scan-sim: TB_TOP      = scan_shift_tb
scan-sim: scan-netlist $(VT_MODELS)
	$(PYTHON) tests/scan/chain_setup.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/scan_chains.sv \
	  --held-netlist $(SCAN_NETLIST:.v=_held.v)
	echo $(SCAN_NETLIST:.v=_held.v) > $(RTL_LIST)
	printf '%s\n' $(SCAN_DIR)/scan_chains.sv tests/scan/scan_shift_tb.sv > $(TB_LIST)
	$(SIM)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed netlist carries the stitched scan outputs, which the RTL ties
# low, so they are taken off both designs and scan_en is held at 0.
EQUIV_NETLIST      ?= $(SYNTH_NETLIST)
EQUIV_REMOVE_PORTS ?=

equiv:
	test -f $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE)
	$(if $(EQUIV_REMOVE_PORTS),$(PYTHON) scripts/strip_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/$(TOP).v \
	  --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVE_PORTS)),cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/$(TOP).v)
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	$(EQUIV)

equiv-placed:
	$(MAKE) equiv EQUIV_NETLIST=$(PLACE_DIR)/$(TOP)_placed.v EQUIV_REMOVE_PORTS=scan_out

# ------------------------------------------------------------------------------
# Metal-only ECO on spare cells
# ------------------------------------------------------------------------------

# A change list rewires spare cells on the routed database, fill and decap
# included, and the router takes only the changed nets. The script stops if
# any cell is added, removed, moved or resized. ECO_METAL_FROM may name
# another start database.
ECO_METAL_DIR   = $(BUILD)/eco_metal
ECO_METAL_FROM ?= $(ROUTED_DB)
ECO_CHANGES    ?=
ECO_METAL_DEF   = $(ECO_METAL_DIR)/$(TOP).def
ECO_METAL_GDS   = $(ECO_METAL_DIR)/$(TOP).gds

.PHONY: eco-metal eco-metal-gds

# ECO_NEIGHBOURS lets up to that many routed plain signal nets move for the
# change, each counted as rerouted. Clock, supply, dont_touch, scan enable
# and reset nets never move.
ECO_NEIGHBOURS ?= 0
ECO_PLAN       ?= 0

eco-metal:
	test -n "$(ECO_CHANGES)" -a -f "$(ECO_CHANGES)"
	mkdir -p $(ECO_METAL_DIR)
	$(LAYOUT_ENV) ECO_METAL_DIR=$(ECO_METAL_DIR) ECO_METAL_FROM=$(ECO_METAL_FROM) ECO_CHANGES=$(ECO_CHANGES) \
	  ECO_NEIGHBOURS=$(ECO_NEIGHBOURS) ECO_PLAN=$(ECO_PLAN) $(PNR) flow/eco_metal.tcl 2>&1 | tee $(ECO_METAL_DIR)/eco_metal.log; \
	  test $${PIPESTATUS[0]} -eq 0
	test "$(ECO_PLAN)" = 1 || $(PYTHON) scripts/eco_wires.py --start $(ECO_METAL_FROM:.odb=.def) \
	  --final $(ECO_METAL_DIR)/$(TOP).def --nets $(ECO_METAL_DIR)/reports/nets.txt --out $(ECO_METAL_DIR)/reports/wires.txt

eco-metal-gds:
	test -f $(ECO_METAL_DEF)
	$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(ECO_METAL_DEF) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --cells ,$(STREAM_GDS)) --allow-empty '^fake' --out $(ECO_METAL_GDS)
	$(LAYOUT_PYTHON) scripts/check_stack.py --gds $(ECO_METAL_GDS) || { rm -f $(ECO_METAL_GDS); exit 1; }

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	scripts/ci_steps.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The hand-off views and their checks, the sign-off command, which compares
# the committed views with the ones just built, then the project's own checks
# of what it does not measure, on the final layout. The own checks run even
# when sign-off fails. The scan checks read the routed layout before fill,
# whose fill cells have no simulation model. Each grade's configuration
# signs off the same layout, and SIGNOFF_ARGS passes --record or --release
# to both.
SIGNOFF_STATUS  = $(BUILD)/signoff.status
SIGNOFF_CONFIGS = $(GRADE_PREFIXES)
SIGNOFF_ARGS   ?=

signoff: $(FINAL_GDS) $(BUILT_FEEDS)
	$(MAKE) views
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	echo $$status > $(SIGNOFF_STATUS)
	$(MAKE) own-checks
	test "$$(cat $(SIGNOFF_STATUS))" -eq 0

ROUTED_SCAN = SCAN_DEF=$(ROUTE_DIR)/$(TOP)_detail_route.def SCAN_NETLIST=$(BUILD)/scan/$(TOP)_routed.v

# ------------------------------------------------------------------------------
# Supply feed and static drop
# ------------------------------------------------------------------------------

# Sign-off feeds the grid where a chip without layers above M7 joins it: at
# the M7 strap ends on the north and south edges. The feed points follow the
# final layout; the committed copy is checked against them by sign-off.
feeds: $(BUILT_FEEDS)

$(BUILT_FEEDS): $(FINAL_DEF) scripts/strap_end_sources.py
	mkdir -p $(IR_DIR)
	$(PYTHON) scripts/strap_end_sources.py --def $(FINAL_DEF) --out $@

feeds-update: $(BUILT_FEEDS)
	cp $(BUILT_FEEDS) $(FEEDS)

# Copies the views just built over the committed ones, which sign-off holds
# to the build
COMMITTED_VIEWS = $(TOP).lef $(foreach c,SS TT FF,$(TOP)_$(c).lib) \
                  $(foreach g,$(GRADE_PREFIXES),$(foreach m,func shift,$(foreach c,SS TT FF,$(g)_$(m)_$(c).sdc)))

COMMITTED_VIEWS_DIR ?= views

views-update:
	mkdir -p $(COMMITTED_VIEWS_DIR)
	for file in $(COMMITTED_VIEWS); do cp $(VIEWS_DIR)/$$file $(COMMITTED_VIEWS_DIR)/$$file; done

# The drop split by layer, the drop with the pins fed over their whole
# length or without some joints, and grid trials on the placed design. They take the instance
# powers of a sign-off power run, and solve as sign-off does, one thread a
# run. A trial builds the grid of flow/pdn.tcl, with any settings given on
# the command line, on the floorplan and splices it into the final layout.
# The 1.0 GHz grade draws the most current, so its sign-off run's powers are
# the default.
IR_GRADE  ?= $(TOP)_1ghz
IR_POWER  ?= $(BUILD)/signoff/$(IR_GRADE)/power/instances.tsv
IR_SOLVER  = openroad -no_init -no_splash -threads 1 -exit
IR_JOBS   ?= 8
TRIAL     ?= grid
IR_RUN     = $(PYTHON) scripts/ir_breakdown.py --config signoff/$(IR_GRADE).toml --power $(IR_POWER) \
             --platform $(PLATFORM_DIR) --jobs $(IR_JOBS) --solver "$(IR_SOLVER)"

ir-breakdown: $(FINAL_DEF)
	$(IR_RUN) --def $(FINAL_DEF) --out $(IR_DIR)/breakdown

ir-pins-fed: $(FINAL_DEF)
	$(IR_RUN) --def $(FINAL_DEF) --feed pins --no-split --out $(IR_DIR)/pins_fed

# The drop when the chip leaves out the south joints over the macros
ir-south-missing: $(FINAL_DEF)
	$(IR_RUN) --def $(FINAL_DEF) --omit-south-macros --no-split --out $(IR_DIR)/south_missing

# The solver ties each macro's rails into one node. The estimate lets every
# rail draw its own share instead, on M4 to M7 rebuilt from the solve at the
# strap ends and checked against it.
RAIL_DIR ?= $(IR_DIR)/rail_estimate

ir-rail-estimate: $(FINAL_DEF)
	$(IR_RUN) --def $(FINAL_DEF) --no-split --out $(RAIL_DIR)
	$(PYTHON) scripts/ir_rail_estimate.py --config signoff/$(IR_GRADE).toml --def $(FINAL_DEF) \
	  --platform $(PLATFORM_DIR) --solved $(RAIL_DIR) --out $(RAIL_DIR)

ir-grid-trial: $(FLOORPLAN_DEF) $(FINAL_DEF)
	mkdir -p $(IR_DIR)/trial_$(TRIAL)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FLOORPLAN_DEF) IR_NET=VDD IR_GRID=flow/pdn.tcl \
	  IR_SAVE_DEF=$(IR_DIR)/trial_$(TRIAL)/grid.def $(PNR) scripts/ir_solve.tcl > $(IR_DIR)/trial_$(TRIAL)/grid.log
	$(PYTHON) scripts/splice_grid.py --layout $(FINAL_DEF) --grid $(IR_DIR)/trial_$(TRIAL)/grid.def \
	  --out $(IR_DIR)/trial_$(TRIAL)/layout.def
	$(IR_RUN) --def $(IR_DIR)/trial_$(TRIAL)/layout.def --no-split --out $(IR_DIR)/trial_$(TRIAL)

own-checks: $(FINAL_GDS)
	$(MAKE) check_stack GDS=$(FINAL_GDS)
	$(MAKE) check-floorplan-final
	$(MAKE) scan-check scan-sim $(ROUTED_SCAN)
	$(MAKE) xprop-final

# Each own check alone, building nothing
check-floorplan-final:
	$(CHECK_FLOORPLAN) --def $(FINAL_DEF) --chains 16

scan-sim-routed:
	$(MAKE) scan-sim $(ROUTED_SCAN)

xprop-final:
	$(MAKE) xprop-netlist XPROP_NETLIST=$(FINAL_NETLIST)
