# Dacnis-UDF build: synthesis, floorplan and placement of both levels

include tools/tools.mk
include tools/reset_check.mk
include tools/unit_benches.mk
include tools/block_bench.mk

BUILD := build
SIGNOFF := signoff
# RTL of each level, as the design files list it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PORT_RTL ?= $(call design_files,designs/udf_port.json)
TOP_RTL ?= $(call design_files,designs/udf_top.json)
STAMP := flow/scripts/stamp.sh
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
PORT := $(BUILD)/udf_port
TOP := $(BUILD)/udf_top

PORT_MACRO_LIBS := $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeram7_128x64.lib
TOP_MACRO_LIBS := $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib

FLOW_COMMON := flow/settings/kit.tcl flow/scripts/load_views.tcl
FLOORPLAN_SCRIPTS := flow/scripts/floorplan.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl
PLACE_SCRIPTS := flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/check_design.tcl

.PHONY: all synth outline floorplan place route gds top-route top-gds flat-timing paths early early-port early-top equiv scan-flush scan-flush-top check-floorplan ci-flow ci signoff release handoff eco eco-top flat-timing-b pictures clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(PORT)/synth/synth.v $(TOP)/synth/synth.v
floorplan: $(PORT)/floorplan/floorplan.odb $(TOP)/floorplan/floorplan.odb
place: $(PORT)/place/place.odb $(TOP)/place/place.odb

# Stage stamps hold a hash of each stage's inputs, so a stage reruns only
# when their content changes.
$(BUILD)/%.hash: FORCE
	@$(STAMP) $@ $(STAMP_INPUTS)

# Partition
$(PORT)/synth.hash: STAMP_INPUTS = $(PORT_RTL) flow/constraints/udf_port.func.sdc $(TOOL_FILES)
$(PORT)/synth/synth.v: $(PORT)/synth.hash
	$(call synthesize,udf_port,flow/constraints/udf_port.func.sdc,$(PORT)/synth,$(PORT_MACRO_LIBS),,$(PORT_RTL))

# Outline of the die and the partitions, solved from the synthesized areas
# of both levels. The flow no longer runs it: its result at RTL freeze is
# fixed in the partition's settings. The top is synthesized once more for
# this with the partitions as empty boxes, since its own synthesis needs the
# placed partition's views.
$(TOP)/size.hash: STAMP_INPUTS = $(TOP_RTL) flow/constraints/udf_top.func.sdc $(TOOL_FILES)
$(TOP)/size/synth.v: $(TOP)/size.hash
	$(call synthesize,udf_top,flow/constraints/udf_top.func.sdc,$(TOP)/size,$(TOP_MACRO_LIBS),udf_port,$(TOP_RTL))

outline: $(PORT)/synth/synth.v $(TOP)/size/synth.v
	python3 flow/scripts/outline.py --partition $(PORT)/synth/synth.v --top $(TOP)/size/synth.v

$(PORT)/floorplan.hash: $(PORT)/synth/synth.v
$(PORT)/floorplan.hash: STAMP_INPUTS = $(PORT)/synth/synth.v flow/constraints/udf_port.func.sdc \
  $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) flow/settings/udf_port.tcl flow/scripts/udf_port.outline.tcl \
  flow/scripts/udf_port.macros.tcl flow/scripts/udf_port.pdn.tcl
$(PORT)/floorplan/floorplan.odb: $(PORT)/floorplan.hash
	$(call layout,flow/scripts/floorplan.tcl,udf_port,$(PORT)/floorplan,NETLIST=$(PORT)/synth/synth.v SDC=flow/constraints/udf_port.func.sdc)

$(PORT)/place.hash: $(PORT)/floorplan/floorplan.odb
$(PORT)/place.hash: STAMP_INPUTS = $(PORT)/floorplan/floorplan.odb flow/constraints/udf_port.func.sdc $(FLOW_COMMON) \
  $(PLACE_SCRIPTS) flow/settings/udf_port.tcl
$(PORT)/place/place.odb: $(PORT)/place.hash
	$(call layout,flow/scripts/place.tcl,udf_port,$(PORT)/place,FLOORPLAN_ODB=$(PORT)/floorplan/floorplan.odb SDC=flow/constraints/udf_port.func.sdc)
	cat $(PORT)/place/reports/summary.rpt

# Partition clock tree, repair on the tree, routing and fill, layout
$(PORT)/cts.hash: $(PORT)/place/place.odb
$(PORT)/cts.hash: STAMP_INPUTS = $(PORT)/place/place.odb flow/constraints/udf_port.func.sdc $(FLOW_COMMON) \
  flow/scripts/cts.tcl flow/scripts/scan_order.tcl flow/settings/udf_port.tcl
$(PORT)/cts/cts.odb: $(PORT)/cts.hash
	$(call layout,flow/scripts/cts.tcl,udf_port,$(PORT)/cts,PLACED_ODB=$(PORT)/place/place.odb SDC=flow/constraints/udf_port.func.sdc)

$(PORT)/repair.hash: $(PORT)/cts/cts.odb
$(PORT)/repair.hash: STAMP_INPUTS = $(PORT)/cts/cts.odb flow/constraints/udf_port.func.sdc $(FLOW_COMMON) \
  flow/scripts/repair.tcl flow/scripts/check_design.tcl flow/settings/udf_port.tcl
$(PORT)/repair/repair.odb: $(PORT)/repair.hash
	$(call layout,flow/scripts/repair.tcl,udf_port,$(PORT)/repair,CTS_ODB=$(PORT)/cts/cts.odb SDC=flow/constraints/udf_port.func.sdc)
	cat $(PORT)/repair/reports/summary.rpt

$(PORT)/route.hash: $(PORT)/repair/repair.odb
$(PORT)/route.hash: STAMP_INPUTS = $(PORT)/repair/repair.odb flow/constraints/udf_port.func.sdc $(FLOW_COMMON) \
  flow/scripts/route.tcl flow/scripts/check_design.tcl flow/settings/udf_port.tcl
$(PORT)/route/route.odb: $(PORT)/route.hash
	$(call layout,flow/scripts/route.tcl,udf_port,$(PORT)/route,REPAIRED_ODB=$(PORT)/repair/repair.odb SDC=flow/constraints/udf_port.func.sdc)
	cat $(PORT)/route/reports/summary.rpt

# Timing ECO round, or stepping A's hold repair, one corner a session: hold
# of the start, setup repair, hold repair, setup again where hold repair
# took some, and hold after the round with its record. Each session hands
# its layout and extracted wires on to the next.
# $(call timing_eco,level,folder,start without extension,variables)
ECO_SCRIPTS := flow/scripts/eco_session.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_report.tcl
define timing_eco
	rm -rf $(2)/steps
	$(call layout,flow/scripts/eco_report.tcl,$(1),$(2),STEP=before CORNER=fast START_ODB=$(3).odb IN_ODB=$(3).odb \
	  IN_SPEF=$(3).spef $(4),before.log)
	$(call layout,flow/scripts/eco_timing.tcl,$(1),$(2),STEP=setup CORNER=slow IN_ODB=$(3).odb IN_SPEF=$(3).spef $(4),setup.log)
	$(call layout,flow/scripts/eco_timing.tcl,$(1),$(2),STEP=hold CORNER=fast IN_ODB=$(2)/steps/setup.odb \
	  IN_SPEF=$(2)/steps/setup.spef $(4),hold.log)
	$(call layout,flow/scripts/eco_timing.tcl,$(1),$(2),STEP=guard CORNER=slow IN_ODB=$(2)/steps/hold.odb \
	  IN_SPEF=$(2)/steps/hold.spef $(4),guard.log)
	$(call layout,flow/scripts/eco_report.tcl,$(1),$(2),STEP=after CORNER=fast START_ODB=$(3).odb \
	  IN_ODB=$(2)/$(notdir $(2)).odb IN_SPEF=$(2)/$(notdir $(2)).spef $(4),after.log)
endef

# Hold repair on the routed partition, with its extracted wires, and setup
# brought back to the level's margin where the route lost it. Stepping A's
# layouts and views and stepping B's rounds start from it.
$(PORT)/hold.hash: $(PORT)/route/route.odb
$(PORT)/hold.hash: STAMP_INPUTS = $(PORT)/route/route.odb $(PORT)/route/route.spef flow/constraints/udf_port.func.sdc \
  flow/settings/kit.tcl $(ECO_SCRIPTS) flow/scripts/check_design.tcl flow/settings/udf_port.tcl
$(PORT)/hold/hold.odb: $(PORT)/hold.hash
	$(call timing_eco,udf_port,$(PORT)/hold,$(PORT)/route/route,SDC=flow/constraints/udf_port.func.sdc)
	cat $(PORT)/hold/record.txt

# The kit's memories have no drawn layout, so they stay as their abstracts.
PORT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram7_128x64.lef
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
$(PORT)/gds/udf_port.gds: $(PORT)/hold/hold.odb flow/scripts/merge_gds.py
	mkdir -p $(PORT)/gds
	klayout -zz -r flow/scripts/merge_gds.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(PORT_LEFS)" \
	  -rd gds="$(CELL_GDS)" -rd allow_empty='fake.*' -rd routed=$(PORT)/hold/hold.def -rd level=udf_port \
	  -rd out=$@ > $(PORT)/gds/log 2>&1 || { tail -20 $(PORT)/gds/log; exit 1; }
	tail -2 $(PORT)/gds/log

route: $(PORT)/hold/hold.odb
gds: $(PORT)/gds/udf_port.gds

# Partition views for the top, from the routed partition after its hold repair
PORT_VIEW_VARIABLES := ROUTED_ODB=$(PORT)/hold/hold.odb SPEF=$(PORT)/hold/hold.spef SDC=flow/constraints/udf_port.func.sdc
$(PORT)/abstract.hash: $(PORT)/hold/hold.odb
$(PORT)/abstract.hash: STAMP_INPUTS = $(PORT)/hold/hold.odb $(PORT)/hold/hold.spef flow/constraints/udf_port.func.sdc \
  flow/scripts/abstract.tcl flow/settings/kit.tcl flow/settings/udf_port.tcl
$(PORT)/abstract/udf_port.lef: $(PORT)/abstract.hash
	$(call layout,flow/scripts/abstract.tcl,udf_port,$(PORT)/abstract,CORNER=slow $(PORT_VIEW_VARIABLES),slow.log)
	$(call layout,flow/scripts/abstract.tcl,udf_port,$(PORT)/abstract,CORNER=fast $(PORT_VIEW_VARIABLES),fast.log)
	$(call layout,flow/scripts/abstract.tcl,udf_port,$(PORT)/abstract,CORNER=typical $(PORT_VIEW_VARIABLES),typical.log)

# Top
TOP_VARIABLES := PARTITION_VIEWS=$(PORT)/abstract
$(TOP)/synth.hash: $(PORT)/abstract/udf_port.lef
$(TOP)/synth.hash: STAMP_INPUTS = $(TOP_RTL) flow/constraints/udf_top.func.sdc $(TOOL_FILES) $(PORT)/abstract/udf_port_slow.lib
$(TOP)/synth/synth.v: $(TOP)/synth.hash
	$(call synthesize,udf_top,flow/constraints/udf_top.func.sdc,$(TOP)/synth,$(TOP_MACRO_LIBS) $(PORT)/abstract/udf_port_slow.lib,udf_port,$(TOP_RTL))

$(TOP)/floorplan.hash: $(TOP)/synth/synth.v
$(TOP)/floorplan.hash: STAMP_INPUTS = $(TOP)/synth/synth.v flow/constraints/udf_top.func.sdc $(FLOW_COMMON) \
  $(FLOORPLAN_SCRIPTS) flow/settings/udf_top.tcl flow/scripts/udf_top.outline.tcl flow/scripts/udf_top.macros.tcl \
  flow/scripts/udf_top.pdn.tcl $(PORT)/abstract/udf_port.lef
$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan.hash
	$(call layout,flow/scripts/floorplan.tcl,udf_top,$(TOP)/floorplan,$(TOP_VARIABLES) NETLIST=$(TOP)/synth/synth.v SDC=flow/constraints/udf_top.func.sdc)

$(TOP)/place.hash: $(TOP)/floorplan/floorplan.odb
$(TOP)/place.hash: STAMP_INPUTS = $(TOP)/floorplan/floorplan.odb flow/constraints/udf_top.func.sdc $(FLOW_COMMON) \
  $(PLACE_SCRIPTS) flow/settings/udf_top.tcl
$(TOP)/place/place.odb: $(TOP)/place.hash
	$(call layout,flow/scripts/place.tcl,udf_top,$(TOP)/place,$(TOP_VARIABLES) FLOORPLAN_ODB=$(TOP)/floorplan/floorplan.odb SDC=flow/constraints/udf_top.func.sdc)
	cat $(TOP)/place/reports/summary.rpt

# Top clock trees, repair, routing and fill, layout. The views carry the
# partition's clock latency, so they are inputs of the tree.
PORT_VIEWS := $(PORT)/abstract/udf_port.lef $(PORT)/abstract/udf_port_slow.lib $(PORT)/abstract/udf_port_fast.lib
TOP_SDC := flow/constraints/udf_top.func.sdc
$(TOP)/cts.hash: $(TOP)/place/place.odb
$(TOP)/cts.hash: STAMP_INPUTS = $(TOP)/place/place.odb $(TOP_SDC) $(FLOW_COMMON) flow/scripts/cts.tcl flow/scripts/scan_order.tcl \
  flow/settings/udf_top.tcl $(PORT_VIEWS)
$(TOP)/cts/cts.odb: $(TOP)/cts.hash
	$(call layout,flow/scripts/cts.tcl,udf_top,$(TOP)/cts,$(TOP_VARIABLES) PLACED_ODB=$(TOP)/place/place.odb SDC=$(TOP_SDC))

$(TOP)/repair.hash: $(TOP)/cts/cts.odb
$(TOP)/repair.hash: STAMP_INPUTS = $(TOP)/cts/cts.odb $(TOP_SDC) $(FLOW_COMMON) flow/scripts/repair.tcl \
  flow/scripts/check_design.tcl flow/settings/udf_top.tcl
$(TOP)/repair/repair.odb: $(TOP)/repair.hash
	$(call layout,flow/scripts/repair.tcl,udf_top,$(TOP)/repair,$(TOP_VARIABLES) CTS_ODB=$(TOP)/cts/cts.odb SDC=$(TOP_SDC))
	cat $(TOP)/repair/reports/summary.rpt

$(TOP)/global_route.hash: $(TOP)/repair/repair.odb
$(TOP)/global_route.hash: STAMP_INPUTS = $(TOP)/repair/repair.odb $(TOP_SDC) $(FLOW_COMMON) flow/scripts/global_route.tcl \
  flow/scripts/check_design.tcl flow/settings/udf_top.tcl
$(TOP)/global_route/global_route.odb: $(TOP)/global_route.hash
	$(call layout,flow/scripts/global_route.tcl,udf_top,$(TOP)/global_route,$(TOP_VARIABLES) REPAIRED_ODB=$(TOP)/repair/repair.odb \
	  SDC=$(TOP_SDC))
	grep -h '^Total' $(TOP)/global_route/log | tail -1
	cat $(TOP)/global_route/reports/summary.rpt

$(TOP)/route.hash: $(TOP)/global_route/global_route.odb
$(TOP)/route.hash: STAMP_INPUTS = $(TOP)/global_route/global_route.odb $(TOP_SDC) $(FLOW_COMMON) \
  flow/scripts/detailed_route.tcl flow/scripts/check_design.tcl flow/settings/udf_top.tcl
$(TOP)/route/route.odb: $(TOP)/route.hash
	$(call layout,flow/scripts/detailed_route.tcl,udf_top,$(TOP)/route,$(TOP_VARIABLES) \
	  GLOBAL_ROUTE_ODB=$(TOP)/global_route/global_route.odb SDC=$(TOP_SDC))
	cat $(TOP)/route/reports/summary.rpt

$(TOP)/hold.hash: $(TOP)/route/route.odb
$(TOP)/hold.hash: STAMP_INPUTS = $(TOP)/route/route.odb $(TOP)/route/route.spef $(TOP_SDC) flow/settings/kit.tcl \
  $(ECO_SCRIPTS) flow/scripts/check_design.tcl flow/settings/udf_top.tcl $(PORT_VIEWS)
$(TOP)/hold/hold.odb: $(TOP)/hold.hash
	$(call timing_eco,udf_top,$(TOP)/hold,$(TOP)/route/route,$(TOP_VARIABLES) SDC=$(TOP_SDC))
	cat $(TOP)/hold/record.txt

# The top's layout takes the partition's GDS for its four copies. Its
# memories have no drawn layout either and stay as their abstracts.
TOP_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef \
  $(PORT)/abstract/udf_port.lef
$(TOP)/gds/udf_top.gds: $(TOP)/hold/hold.odb $(PORT)/gds/udf_port.gds flow/scripts/merge_gds.py
	mkdir -p $(TOP)/gds
	klayout -zz -r flow/scripts/merge_gds.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd gds="$(CELL_GDS) $(PORT)/gds/udf_port.gds" -rd allow_empty='fake.*' -rd routed=$(TOP)/hold/hold.def \
	  -rd level=udf_top -rd out=$@ > $(TOP)/gds/log 2>&1 || { tail -20 $(TOP)/gds/log; exit 1; }
	tail -2 $(TOP)/gds/log

top-route: $(TOP)/hold/hold.odb
top-gds: $(TOP)/gds/udf_top.gds

# Flat timing of both routed levels, each mode and corner in a session of
# its own with a quarter of the threads. The sign-off run times the top
# through the partition's views, so this is where paths that cross into a
# partition are judged on both netlists.
STA ?= sta
FLAT := $(BUILD)/flat_timing
FLAT_INPUTS ?= TOP_NETLIST=$(TOP)/hold/hold.v TOP_SPEF=$(TOP)/hold/hold.spef \
  PARTITION_NETLIST=$(PORT)/hold/hold.v PARTITION_SPEF=$(PORT)/hold/hold.spef
flat-timing:
	rm -rf $(FLAT) && mkdir -p $(FLAT)
	jobs=""; for mode in func shift; do for corner in slow fast; do \
	  env MODE=$$mode CORNER=$$corner STAGE_DIR=$(FLAT) $(FLAT_INPUTS) $(STA) -no_init -no_splash \
	    -threads $$(( ($(THREADS) + 3) / 4 )) -exit flow/scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(FLAT)/*.log; exit 1; fi
	python3 flow/scripts/check_flat_timing.py $(FLAT) > $(FLAT)/summary.txt; status=$$?; cat $(FLAT)/summary.txt; exit $$status

# Worst paths of each routed level and of both flat, for the route and
# sign-off records: three setup paths at the slow corner, one hold path at
# the fast one, and the burst-start decision at both steppings' periods.
# Each session reads one corner. An ECO round's databases and constraints
# go in through the variables.
PATHS ?= $(BUILD)/paths
PATHS_PORT ?= $(PORT)/hold/hold
PATHS_TOP ?= $(TOP)/hold/hold
PATHS_VIEWS ?= $(PORT)/abstract
PATHS_PORT_SDC ?= flow/constraints/udf_port.func.sdc
PATHS_TOP_SDC ?= flow/constraints/udf_top.func.sdc
PATHS_PORT_VARIABLES = ODB=$(PATHS_PORT).odb SPEF=$(PATHS_PORT).spef
PATHS_TOP_VARIABLES = ODB=$(PATHS_TOP).odb SPEF=$(PATHS_TOP).spef PARTITION_VIEWS=$(PATHS_VIEWS)
PATHS_FLAT_VARIABLES = TOP_NETLIST=$(PATHS_TOP).v TOP_SPEF=$(PATHS_TOP).spef PARTITION_NETLIST=$(PATHS_PORT).v \
  PARTITION_SPEF=$(PATHS_PORT).spef
paths:
	rm -rf $(PATHS) && mkdir -p $(PATHS)
	$(call layout,flow/scripts/worst_paths.tcl,udf_port,$(PATHS),CORNER=slow SECTIONS="setup decision" \
	  SDC=$(PATHS_PORT_SDC) OUT=$(PATHS)/udf_port_slow.txt $(PATHS_PORT_VARIABLES),udf_port_slow.log)
	$(call layout,flow/scripts/worst_paths.tcl,udf_port,$(PATHS),CORNER=slow SECTIONS=decision \
	  SDC=flow/constraints/udf_port_b.func.sdc OUT=$(PATHS)/udf_port_slow_b.txt $(PATHS_PORT_VARIABLES),udf_port_slow_b.log)
	$(call layout,flow/scripts/worst_paths.tcl,udf_port,$(PATHS),CORNER=fast SECTIONS=hold \
	  SDC=$(PATHS_PORT_SDC) OUT=$(PATHS)/udf_port_fast.txt $(PATHS_PORT_VARIABLES),udf_port_fast.log)
	$(call layout,flow/scripts/worst_paths.tcl,udf_top,$(PATHS),CORNER=slow SECTIONS=setup \
	  SDC=$(PATHS_TOP_SDC) OUT=$(PATHS)/udf_top_slow.txt $(PATHS_TOP_VARIABLES),udf_top_slow.log)
	$(call layout,flow/scripts/worst_paths.tcl,udf_top,$(PATHS),CORNER=fast SECTIONS=hold \
	  SDC=$(PATHS_TOP_SDC) OUT=$(PATHS)/udf_top_fast.txt $(PATHS_TOP_VARIABLES),udf_top_fast.log)
	$(call layout,flow/scripts/worst_paths.tcl,flat,$(PATHS),CORNER=slow SECTIONS="setup decision" \
	  SDC=$(PATHS_TOP_SDC) OUT=$(PATHS)/flat_slow.txt $(PATHS_FLAT_VARIABLES),flat_slow.log)
	$(call layout,flow/scripts/worst_paths.tcl,flat,$(PATHS),CORNER=fast SECTIONS=hold \
	  SDC=$(PATHS_TOP_SDC) OUT=$(PATHS)/flat_fast.txt $(PATHS_FLAT_VARIABLES),flat_fast.log)
	for part in udf_port_slow udf_port_slow_b udf_port_fast udf_top_slow udf_top_fast flat_slow flat_fast; do \
	  cat $(PATHS)/$$part.txt && echo; \
	done > $(PATHS)/worst_paths.txt
	cat $(PATHS)/worst_paths.txt

# Equivalence of the placed partition against its RTL
$(PORT)/equiv.hash: $(PORT)/place/place.odb
$(PORT)/equiv.hash: STAMP_INPUTS = $(PORT)/place/place.odb $(PORT_RTL) $(TOOL_FILES)
$(PORT)/equiv/pass: $(PORT)/equiv.hash
	$(call equivalence,udf_port,$(PORT)/equiv,$(PORT)/place/place_equiv.v,$(PORT)/synth/stages,$(PORT_RTL),$(PORT_MACRO_LIBS))
	touch $@
equiv: $(PORT)/equiv/pass

# Shift through every chain of the placed partition, scan_en held at 1. The
# kit's cell models come as RVT only, so the LVT names are copies of them,
# and the primitives that every model file defines go in once.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
$(PORT)/flush/pass: $(PORT)/place/place.odb flow/scripts/scan_flush.py
	rm -rf $(PORT)/flush && mkdir -p $(PORT)/flush/cells
	sed -n '/^primitive/,/^endprimitive/p' $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(PORT)/flush/cells/primitives.v
	for file in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$file .v); \
	  sed '/^primitive/,/^endprimitive/d' $$file > $(PORT)/flush/cells/$$name.v; \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' $$file > $(PORT)/flush/cells/$${name}_L.v; \
	done
	echo 'module TAPCELL_ASAP7_75t_R; endmodule' > $(PORT)/flush/cells/tap.v
	python3 flow/scripts/scan_flush.py --netlist $(PORT)/place/place.v --top udf_port --chains 4 \
	  --out $(PORT)/flush/scan_flush_tb.sv
	ls $(abspath $(PORT)/flush/cells)/*.v $(abspath tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_128x64.sv \
	  $(PORT)/place/place.v $(PORT)/flush/scan_flush_tb.sv) > $(PORT)/flush/files.f
	$(call netlist_simulation,$(PORT)/flush,files.f,scan_flush_tb)
	grep '^chain' $(PORT)/flush/sim.log
	touch $@
scan-flush: $(PORT)/flush/pass

# Shift through every chain of the routed top, its partitions included. The
# kit's empty models cover the fill, tap and decap cells of the routed
# netlists, and the script stops on any cell that has no model.
$(TOP)/flush/pass: $(TOP)/hold/hold.odb $(PORT)/hold/hold.odb flow/scripts/scan_flush.py
	rm -rf $(TOP)/flush && mkdir -p $(TOP)/flush/cells
	sed -n '/^primitive/,/^endprimitive/p' $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(TOP)/flush/cells/primitives.v
	for file in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(CELL_MODELS)/empty.v; do \
	  name=$$(basename $$file .v); \
	  sed '/^primitive/,/^endprimitive/d' $$file > $(TOP)/flush/cells/$$name.v; \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' $$file > $(TOP)/flush/cells/$${name}_L.v; \
	done
	ls $(abspath $(TOP)/flush/cells)/*.v $(abspath $(wildcard tb/macros/fake*.sv) $(TOP)/hold/hold.v $(PORT)/hold/hold.v) \
	  > $(TOP)/flush/models.f
	python3 flow/scripts/scan_flush.py --netlist $(TOP)/hold/hold.v --netlist $(PORT)/hold/hold.v --top udf_top \
	  --chains 20 --clock clk_core:0-18 --clock clk_cfg:19 --models $(TOP)/flush/models.f --out $(TOP)/flush/scan_flush_tb.sv
	{ cat $(TOP)/flush/models.f; echo $(abspath $(TOP)/flush/scan_flush_tb.sv); } > $(TOP)/flush/files.f
	$(call netlist_simulation,$(TOP)/flush,files.f,scan_flush_tb)
	grep '^chain' $(TOP)/flush/sim.log
	grep -q '^scan flush: PASS' $(TOP)/flush/sim.log
	touch $@
scan-flush-top: $(TOP)/flush/pass

# Floorplan and scan targets
check-floorplan: $(PORT)/place/place.odb
	python3 flow/scripts/check_floorplan.py --level udf_port --floorplan $(PORT)/floorplan/floorplan.def --placed $(PORT)/place/place.def
	$(if $(wildcard $(TOP)/place/place.def),python3 flow/scripts/check_floorplan.py --level udf_top \
	  --floorplan $(TOP)/floorplan/floorplan.def --placed $(TOP)/place/place.def)

# Constraints and taps before routing, each level and mode. The levels run
# apart, so that under make -j the partition's starts once it is placed.
EARLY_CORES ?= $(THREADS)
early: early-port early-top
early-port: $(PORT)/place/place.odb
	$(SIGNOFF) run signoff/udf_port.toml --early $(PORT)/place/place.def -j $(EARLY_CORES) --out $(BUILD)/signoff/udf_port.early
early-top: $(TOP)/synth/synth.v
	$(SIGNOFF) run signoff/udf_top.toml --early $(if $(wildcard $(TOP)/place/place.def),$(TOP)/place/place.def,$(TOP)/synth/synth.v) \
	  -j $(EARLY_CORES) --out $(BUILD)/signoff/udf_top.early

# Layout pictures from the placed DEFs, without wiring
PICTURE_LEFS := $(PORT_LEFS) $(filter-out $(PORT_LEFS),$(TOP_LEFS))
pictures: $(PORT)/place/place.odb $(TOP)/place/place.odb flow/scripts/picture.py
	for level in udf_port udf_top; do \
	  klayout -zz -r flow/scripts/picture.py -rd lefs="$(PICTURE_LEFS)" -rd partitions=udf_port \
	    -rd placed=$(BUILD)/$$level/place/place.def -rd image=$(BUILD)/$$level/place/$$level.png -rd image_width=800 \
	    > $(BUILD)/$$level/place/picture.log 2>&1 || { tail -5 $(BUILD)/$$level/place/picture.log; exit 1; }; \
	  tail -1 $(BUILD)/$$level/place/picture.log; \
	done

# The top's early run waits on the partition's route and views and the
# top's synthesis, the longest chain, so it comes first for make -j.
ci-flow: early-top early-port equiv scan-flush check-floorplan

# Stepping B: a timing ECO round on stepping A's partition at 1.000 ns
ECO_SDC := flow/constraints/udf_port_b.func.sdc
$(PORT)/eco.hash: $(PORT)/hold/hold.odb
$(PORT)/eco.hash: STAMP_INPUTS = $(PORT)/hold/hold.odb $(PORT)/hold/hold.spef $(ECO_SDC) \
  flow/constraints/udf_port.func.sdc flow/settings/kit.tcl $(ECO_SCRIPTS) flow/scripts/check_design.tcl \
  flow/settings/udf_port.tcl
$(PORT)/eco/eco.odb: $(PORT)/eco.hash
	$(call timing_eco,udf_port,$(PORT)/eco,$(PORT)/hold/hold,SDC=$(ECO_SDC))
	cat $(PORT)/eco/record.txt
$(PORT)/eco/udf_port.gds: $(PORT)/eco/eco.odb flow/scripts/merge_gds.py
	klayout -zz -r flow/scripts/merge_gds.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(PORT_LEFS)" \
	  -rd gds="$(CELL_GDS)" -rd allow_empty='fake.*' -rd routed=$(PORT)/eco/eco.def -rd level=udf_port \
	  -rd out=$@ > $(PORT)/eco/gds.log 2>&1 || { tail -20 $(PORT)/eco/gds.log; exit 1; }
	tail -2 $(PORT)/eco/gds.log
eco: $(PORT)/eco/udf_port.gds

# Stepping B: views of the partition's round, one corner a session. The
# stepping B constraints source stepping A's file from their own folder, so
# a copy of it without the driving cells goes beside the views' copy.
PORT_B_VIEWS := $(PORT)/eco/abstract
PORT_B_VIEW_VARIABLES := ROUTED_ODB=$(PORT)/eco/eco.odb SPEF=$(PORT)/eco/eco.spef SDC=flow/constraints/udf_port_b.func.sdc
$(PORT)/eco_abstract.hash: $(PORT)/eco/eco.odb
$(PORT)/eco_abstract.hash: STAMP_INPUTS = $(PORT)/eco/eco.odb $(PORT)/eco/eco.spef flow/constraints/udf_port_b.func.sdc \
  flow/constraints/udf_port.func.sdc flow/scripts/abstract.tcl flow/settings/kit.tcl flow/settings/udf_port.tcl
$(PORT_B_VIEWS)/udf_port.lef: $(PORT)/eco_abstract.hash
	rm -rf $(PORT_B_VIEWS) && mkdir -p $(PORT_B_VIEWS)
	sed '/^set_driving_cell /d' flow/constraints/udf_port.func.sdc > $(PORT_B_VIEWS)/udf_port.func.sdc
	$(call layout,flow/scripts/abstract.tcl,udf_port,$(PORT_B_VIEWS),CORNER=slow $(PORT_B_VIEW_VARIABLES),slow.log)
	$(call layout,flow/scripts/abstract.tcl,udf_port,$(PORT_B_VIEWS),CORNER=fast $(PORT_B_VIEW_VARIABLES),fast.log)
	$(call layout,flow/scripts/abstract.tcl,udf_port,$(PORT_B_VIEWS),CORNER=typical $(PORT_B_VIEW_VARIABLES),typical.log)

# Stepping B: a timing ECO round on stepping A's top at 1.000 ns, timed
# through the views of the partition's round
TOP_ECO_SDC := flow/constraints/udf_top_b.func.sdc
$(TOP)/eco.hash: $(TOP)/hold/hold.odb $(PORT_B_VIEWS)/udf_port.lef
$(TOP)/eco.hash: STAMP_INPUTS = $(TOP)/hold/hold.odb $(TOP)/hold/hold.spef $(TOP_ECO_SDC) \
  flow/constraints/udf_top.func.sdc flow/settings/kit.tcl $(ECO_SCRIPTS) flow/scripts/check_design.tcl \
  flow/settings/udf_top.tcl $(PORT_B_VIEWS)/udf_port_slow.lib $(PORT_B_VIEWS)/udf_port_fast.lib
$(TOP)/eco/eco.odb: $(TOP)/eco.hash
	$(call timing_eco,udf_top,$(TOP)/eco,$(TOP)/hold/hold,PARTITION_VIEWS=$(PORT_B_VIEWS) SDC=$(TOP_ECO_SDC))
	cat $(TOP)/eco/record.txt
TOP_B_LEFS := $(filter-out $(PORT)/abstract/udf_port.lef,$(TOP_LEFS)) $(PORT_B_VIEWS)/udf_port.lef
$(TOP)/eco/udf_top.gds: $(TOP)/eco/eco.odb $(PORT)/eco/udf_port.gds flow/scripts/merge_gds.py
	klayout -zz -r flow/scripts/merge_gds.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TOP_B_LEFS)" \
	  -rd gds="$(CELL_GDS) $(PORT)/eco/udf_port.gds" -rd allow_empty='fake.*' -rd routed=$(TOP)/eco/eco.def \
	  -rd level=udf_top -rd out=$@ > $(TOP)/eco/gds.log 2>&1 || { tail -20 $(TOP)/eco/gds.log; exit 1; }
	tail -2 $(TOP)/eco/gds.log
eco-top: $(TOP)/eco/udf_top.gds

# Flat timing of both rounds at 1.000 ns. Shift keeps stepping A's
# constraints.
flat-timing-b: $(TOP)/eco/eco.odb
	$(MAKE) flat-timing FLAT=$(BUILD)/flat_timing_b FLAT_INPUTS="TOP_NETLIST=$(TOP)/eco/eco.v TOP_SPEF=$(TOP)/eco/eco.spef \
	  PARTITION_NETLIST=$(PORT)/eco/eco.v PARTITION_SPEF=$(PORT)/eco/eco.spef SDC_func=$(TOP_ECO_SDC)"

# Hand-off views of both steppings, each in a folder of its own: the
# layouts, abstracts and timing views of both levels, their routed netlists
# and parasitics, the constraints of every mode and a manifest. The
# partition's views are the ones that the top was built against, and the
# top's are written here, one corner a session. The kit's extraction rules
# hold one corner, so each level has one SPEF for every corner.
HANDOFF := $(BUILD)/handoff
HANDOFF_A := $(HANDOFF)/stepping_a
HANDOFF_B := $(HANDOFF)/stepping_b
handoff: $(HANDOFF_A)/manifest.sha256 $(HANDOFF_B)/manifest.sha256

HANDOFF_A_CONSTRAINTS := $(addprefix flow/constraints/,udf_port.func.sdc udf_port.shift.sdc udf_top.func.sdc \
  udf_top.shift.sdc)
$(HANDOFF_A)/manifest.sha256: $(PORT)/gds/udf_port.gds $(TOP)/gds/udf_top.gds $(PORT)/abstract/udf_port.lef \
  $(HANDOFF_A_CONSTRAINTS)
$(HANDOFF_A)/manifest.sha256: HANDOFF_LAYOUTS = $(PORT)/gds/udf_port.gds $(TOP)/gds/udf_top.gds
$(HANDOFF_A)/manifest.sha256: HANDOFF_PORT = $(PORT)/hold/hold
$(HANDOFF_A)/manifest.sha256: HANDOFF_TOP = $(TOP)/hold/hold
$(HANDOFF_A)/manifest.sha256: HANDOFF_PORT_VIEWS = $(PORT)/abstract
$(HANDOFF_A)/manifest.sha256: HANDOFF_SDC = $(TOP_SDC)
$(HANDOFF_A)/manifest.sha256: HANDOFF_CONSTRAINTS = $(HANDOFF_A_CONSTRAINTS)

# Stepping B's functional constraints source stepping A's from their own
# folder, so stepping A's go beside them.
HANDOFF_B_CONSTRAINTS := $(addprefix flow/constraints/,udf_port_b.func.sdc udf_top_b.func.sdc udf_port.func.sdc \
  udf_top.func.sdc udf_port.shift.sdc udf_top.shift.sdc)
$(HANDOFF_B)/manifest.sha256: $(PORT)/eco/udf_port.gds $(TOP)/eco/udf_top.gds $(PORT_B_VIEWS)/udf_port.lef \
  $(HANDOFF_B_CONSTRAINTS)
$(HANDOFF_B)/manifest.sha256: HANDOFF_LAYOUTS = $(PORT)/eco/udf_port.gds $(TOP)/eco/udf_top.gds
$(HANDOFF_B)/manifest.sha256: HANDOFF_PORT = $(PORT)/eco/eco
$(HANDOFF_B)/manifest.sha256: HANDOFF_TOP = $(TOP)/eco/eco
$(HANDOFF_B)/manifest.sha256: HANDOFF_PORT_VIEWS = $(PORT_B_VIEWS)
$(HANDOFF_B)/manifest.sha256: HANDOFF_SDC = $(TOP_ECO_SDC)
$(HANDOFF_B)/manifest.sha256: HANDOFF_CONSTRAINTS = $(HANDOFF_B_CONSTRAINTS)

HANDOFF_TOP_VIEWS = PARTITION_VIEWS=$(HANDOFF_PORT_VIEWS) ROUTED_ODB=$(HANDOFF_TOP).odb SPEF=$(HANDOFF_TOP).spef \
  SDC=$(HANDOFF_SDC)
$(HANDOFF)/%/manifest.sha256: flow/scripts/views.tcl flow/settings/kit.tcl flow/settings/udf_top.tcl
	rm -rf $(@D) $(HANDOFF)/logs/$* && mkdir -p $(@D)/gds $(@D)/lef $(@D)/lib $(@D)/netlist $(@D)/spef $(@D)/sdc
	cp $(HANDOFF_LAYOUTS) $(@D)/gds/
	cp $(HANDOFF_PORT_VIEWS)/udf_port.lef $(@D)/lef/
	cp $(HANDOFF_PORT_VIEWS)/udf_port_slow.lib $(HANDOFF_PORT_VIEWS)/udf_port_fast.lib \
	  $(HANDOFF_PORT_VIEWS)/udf_port_typical.lib $(@D)/lib/
	$(call layout,flow/scripts/views.tcl,udf_top,$(HANDOFF)/logs/$*,CORNER=slow $(HANDOFF_TOP_VIEWS) \
	  LIBERTY=$(@D)/lib/udf_top_slow.lib LEF=$(@D)/lef/udf_top.lef,slow.log)
	$(call layout,flow/scripts/views.tcl,udf_top,$(HANDOFF)/logs/$*,CORNER=fast $(HANDOFF_TOP_VIEWS) \
	  LIBERTY=$(@D)/lib/udf_top_fast.lib,fast.log)
	$(call layout,flow/scripts/views.tcl,udf_top,$(HANDOFF)/logs/$*,CORNER=typical $(HANDOFF_TOP_VIEWS) \
	  LIBERTY=$(@D)/lib/udf_top_typical.lib,typical.log)
	cp $(HANDOFF_PORT).v $(@D)/netlist/udf_port.v
	cp $(HANDOFF_TOP).v $(@D)/netlist/udf_top.v
	cp $(HANDOFF_PORT).spef $(@D)/spef/udf_port.spef
	cp $(HANDOFF_TOP).spef $(@D)/spef/udf_top.spef
	cp $(HANDOFF_CONSTRAINTS) $(@D)/sdc/
	cd $(@D) && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256
	cat $@

clean:
	rm -rf $(PORT) $(TOP) $(FLAT) $(BUILD)/signoff/udf_port.early $(BUILD)/signoff/udf_top.early

# Unit benches, each with its own file list in tb/unit. The front end's and
# the parser's benches play one generated case a run, chosen by plusarg.
UNIT_BENCHES := udf_cfg_tb udf_delin_tb udf_gnt_tb udf_hec_tb udf_parse_tb udf_prof_tb udf_rsdec_tb udf_top_units_tb
UNIT_CASES_udf_delin_tb := $(addprefix test=,offsets idle b2b b2bidle lost priority long switch lostwait queuefull)
UNIT_CASES_udf_parse_tb := $(addprefix case=,xgs epon lost mixed reset late)

# Landing checks
ci:
	scripts/ci.sh

# Whole sign-off of both levels and both steppings, and the project's own
# checks
signoff: gds top-gds eco-top
	scripts/signoff.sh

# The same runs under the release bars, which admit no open item
release: gds top-gds eco-top
	SIGNOFF_ARGS=--release scripts/signoff.sh
