# Tool commands and the recipes that call them

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(ASAP7_LIBS)/asap7sc7p5t_$(group)))

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/equiv.yaml

# $(call synthesize,top,sdc,folder,macro libs,black boxes,sources)
define synthesize
	rm -rf $(3)/stages && mkdir -p $(3)/stages $(3)/reports
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3)/synth.v SYNTH_STAGES=$(3)/stages SYNTH_REPORTS=$(3)/reports \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_SOURCES="$(6)" \
	SIGNOFF_SDC_DIR=/opt/signoff THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(3)/synth.log || true
endef

# $(call layout,script,level,folder,variables[,log name])
define layout
	mkdir -p $(3)
	LEVEL=$(2) STAGE_DIR=$(3) THREADS=$(THREADS) $(4) \
	$(PNR) -exit $(1) > $(3)/$(or $(5),log) 2>&1 || { tail -30 $(3)/$(or $(5),log); exit 1; }
endef

# $(call equivalence,top,folder,netlist,stages,sources,macro libs)
# The checker refuses links and inputs in its working folder, so it runs in
# the real folder with its inputs one level below.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(3) $(2)/in/net.v
	cp -r $(4) $(2)/in/stages
	$(SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_CELL_LIBS) $(6),--lib $(lib)) --remove-port scan_out -o $(2)/in/ref.v $(5) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $() ,$(comma) ,$(strip $(SYNTH_CELL_LIBS) $(6)))|' tools/equiv.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef
comma := ,

# $(call netlist_simulation,folder,file list,bench top)
# The cell models run without their timing checks, since the netlist has no
# delays to check them against.
define netlist_simulation
	cd $(1) && $(SIM) sim -f $(2) --top $(3) --seed 1 -nospecify --timescale 1ps/1ps > sim.log 2>&1 \
	  || { tail -20 sim.log; exit 1; }
endef
