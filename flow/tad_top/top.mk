# --------------------------------------------------------------------------------------------------
# top.mk: tad_top stages, included by the Makefile
# --------------------------------------------------------------------------------------------------

TOP        ?= build/tad_top
TOP_DIR    := $(TOP)
export TOP_DIR TOP_SRAM_END
TOP_LOGS   := $(TOP)/logs
TOP_STAMPS := $(TOP)/stamps
TOP_JSON   := design.json
TOP_RTL    := $(shell $(PYTHON) flow/common/design_files.py $(TOP_JSON))
TOP_CONFIG := flow/tad_top/config.tcl $(COMMON_TCL)
TOP_SDC    := constraints/tad_top.sdc

# The partition is a black box in synthesis and a macro in layout. Its regfiles' Liberty is read
# only so that the RTL elaborates; the reset synchronizers take DFFASRHQNx1 back from dont_use.
# Each reader's read multiplexer stays a unit through mapping, so that its first levels take the
# reader's own registers and can stand beside them in the channel.
TOP_KEEP     := tad_bridge tad_rdmux
TOP_MACROS   := fakeram_256x64 fakeregfile_128x64
TOP_ALLOW    := DFFASRHQN*
# ABC maps against a delay target tighter than the 889 ps clock: at 889 it spends every spare
# picosecond on area, and at 720 the worst ideal-wire path gained 37 ps for the same cell count.
TOP_PERIOD   := 720
TOP_CELL_MAX := 42000

# The partition's hand-off views. TOP_PART_LIB names the Liberty of each corner, CORNER standing
# for it; $(PART)/abstract/tad_part.lef with a Liberty of the same database serves an early top.
TOP_PART_LEF ?= $(PART)/views/tad_part.lef
TOP_PART_LIB ?= $(PART)/views/tad_part_CORNER.lib
# The budget views (flow/tad_part/budget_view.tcl) serve the placement and repair sessions.
TOP_PART_BUDGET_LIB ?= $(PART)/views/tad_budget_CORNER.lib
export TOP_PART_LEF TOP_PART_LIB TOP_PART_BUDGET_LIB
TOP_PART_VIEWS := $(TOP_PART_LEF) $(subst CORNER,SS,$(TOP_PART_LIB))
TOP_PART_BUDGET_SS := $(subst CORNER,SS,$(TOP_PART_BUDGET_LIB))

.PHONY: top-synth top-floorplan top-pdn top-gpl top-place top-early

top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn:       $(TOP)/pdn.odb
top-gpl:       $(TOP)/gpl.odb
top-place:     $(TOP)/place.odb

# Synthesis
$(TOP_STAMPS)/synth.sha: $(KIT_LIBS) FORCE
	@$(STAMP) $@ --text "$(TOP_KEEP) $(TOP_MACROS) $(TOP_ALLOW) $(TOP_PERIOD) $(NUM_THREADS)" \
	  $(TOP_JSON) $(TOP_RTL) flow/synth.tcl flow/common/platform.tcl scripts/synth_report.py

$(TOP)/synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_LOGS) $(TOP)/reports
	SYNTH_TOP=tad_top SYNTH_FILES="$(TOP_RTL)" SYNTH_KEEP="$(TOP_KEEP)" \
	SYNTH_BLACKBOXES=tad_part SYNTH_MACROS="$(TOP_MACROS)" SYNTH_ALLOW="$(TOP_ALLOW)" \
	SYNTH_PERIOD_PS=$(TOP_PERIOD) SYNTH_OUT=$@ SYNTH_REPORTS=$(TOP)/reports \
	  $(YOSYS) -q -l $(TOP_LOGS)/synth.log -c flow/synth.tcl > /dev/null
	$(PYTHON) scripts/synth_report.py $(TOP)/reports/synth_stat.txt $(TOP_CELL_MAX) 32 \
	  | tee $(TOP)/reports/synth_cells.txt

# OpenROAD writes a Tcl error only to its standard output, so each stage keeps that as STAGE.out
# beside its log and shows the last lines when it fails.

# Floorplan: outline, partitions, SRAMs, keep-out, rows, taps, staging region, pins
$(TOP_STAMPS)/floorplan.sha: $(TOP)/synth.v $(TOP_PART_VIEWS) FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS) $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_SRAM_END)" \
	  $(TOP)/synth.v \
	  $(TOP_SDC) $(TOP_CONFIG) $(TOP_PART_VIEWS) flow/tad_top/floorplan.tcl

$(TOP)/floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	@mkdir -p $(TOP_LOGS)
	$(OPENROAD) -log $(TOP_LOGS)/floorplan.log flow/tad_top/floorplan.tcl \
	  > $(TOP_LOGS)/floorplan.out 2>&1 || (tail -n 3 $(TOP_LOGS)/floorplan.out; false)

# Power grid and bumps
$(TOP_STAMPS)/pdn.sha: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/floorplan.odb $(TOP_CONFIG) flow/tad_top/pdn.tcl

$(TOP)/pdn.odb: $(TOP_STAMPS)/pdn.sha
	$(OPENROAD) -log $(TOP_LOGS)/pdn.log flow/tad_top/pdn.tcl > $(TOP_LOGS)/pdn.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/pdn.out; false)

# Scan flops, global placement, chains
$(TOP_STAMPS)/gpl.sha: $(TOP)/pdn.odb $(TOP_PART_BUDGET_SS) FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/pdn.odb $(TOP_SDC) $(TOP_CONFIG) $(SCAN_TCL) \
	  $(TOP_PART_BUDGET_SS) flow/tad_top/gpl.tcl

$(TOP)/gpl.odb: $(TOP_STAMPS)/gpl.sha
	$(OPENROAD) -log $(TOP_LOGS)/gpl.log flow/tad_top/gpl.tcl > $(TOP_LOGS)/gpl.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/gpl.out; false)

# Repair, detailed placement, timing repair and the placement report
$(TOP_STAMPS)/place.sha: $(TOP)/gpl.odb $(TOP_PART_BUDGET_SS) FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/gpl.odb $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_PART_BUDGET_SS) flow/tad_top/place.tcl

$(TOP)/place.odb: $(TOP_STAMPS)/place.sha
	$(OPENROAD) -log $(TOP_LOGS)/place.log flow/tad_top/place.tcl > $(TOP_LOGS)/place.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/place.out; false)

# Constraints and taps by signoff, before routing
top-early: $(TOP)/place.odb
	signoff run signoff/tad_top.toml --early $(TOP)/place.odb -j $(NUM_THREADS)

# Four-state simulation of the RTL from unknown registers and memory words
TOP_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv

.PHONY: top-xcheck

top-xcheck: $(TOP_RTL) $(TOP_MODELS) tests/xcheck/tad_top_xcheck_tb.sv
	@mkdir -p $(TOP)/reports
	$(PYTHON) scripts/xcheck.py --design $(TOP_JSON) --bench tests/xcheck/tad_top_xcheck_tb.sv \
	  $(addprefix --model ,$(TOP_MODELS)) --work $(TOP)/xcheck | tee $(TOP)/reports/xcheck.txt

# --------------------------------------------------------------------------------------------------
# Clock trees, routing and the final database
# --------------------------------------------------------------------------------------------------

TOP_PART_LIBS  := $(foreach corner,SS FF TT,$(subst CORNER,$(corner),$(TOP_PART_LIB))) \
                  $(foreach corner,SS FF TT,$(subst CORNER,$(corner),$(TOP_PART_BUDGET_LIB)))
TOP_CLOCK_TCL  := flow/tad_top/clock.tcl
TOP_PART_GDS   ?= $(PART)/views/tad_part.gds
TOP_FINAL      := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds \
                  $(TOP)/final.spef

.PHONY: top-htree top-cts top-grt top-grt-repair top-drt top-drt-eco top-eco top-final

top-htree: $(TOP)/htree.odb
top-cts:   $(TOP)/cts.odb
top-grt:   $(TOP)/grt.odb
top-grt-repair: $(TOP)/grt_repair.odb
top-drt:   $(TOP)/drt.odb
top-drt-eco: $(TOP)/drt_eco.odb
top-eco:   $(TOP)/eco.odb
top-final: $(TOP)/final.odb

# H-tree of core_clk from clk_i to the four taps and the root of the top's tree
$(TOP_STAMPS)/htree.sha: $(TOP)/place.odb $(TOP_PART_LIBS) FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/place.odb $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_PART_LIBS) $(TOP_CLOCK_TCL) flow/tad_top/htree.tcl

$(TOP)/htree.odb: $(TOP_STAMPS)/htree.sha
	$(OPENROAD) -log $(TOP_LOGS)/htree.log flow/tad_top/htree.tcl > $(TOP_LOGS)/htree.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/htree.out; false)

# Trees below the H-tree, SRAM clock pins, setup and hold repair at SS and FF
$(TOP_STAMPS)/cts.sha: $(TOP)/htree.odb $(TOP_PART_LIBS) FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/htree.odb $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_PART_LIBS) $(TOP_CLOCK_TCL) flow/tad_top/cts.tcl

$(TOP)/cts.odb: $(TOP_STAMPS)/cts.sha
	$(OPENROAD) -log $(TOP_LOGS)/cts.log flow/tad_top/cts.tcl > $(TOP_LOGS)/cts.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/cts.out; false)

# Global route and repair on its parasitics
$(TOP_STAMPS)/grt.sha: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/cts.odb $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_PART_LIBS) $(TOP_CLOCK_TCL) flow/tad_top/grt.tcl flow/tad_top/htree_guides.tcl

$(TOP)/grt.odb: $(TOP_STAMPS)/grt.sha
	$(OPENROAD) -log $(TOP_LOGS)/grt.log flow/tad_top/grt.tcl > $(TOP_LOGS)/grt.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/grt.out; false)

# Setup and hold repair on the global route's parasitics, in a session of its own
$(TOP_STAMPS)/grt_repair.sha: $(TOP)/grt.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/grt.odb $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_PART_LIBS) $(TOP_CLOCK_TCL) flow/tad_top/grt_repair.tcl flow/tad_top/htree_guides.tcl

$(TOP)/grt_repair.odb: $(TOP_STAMPS)/grt_repair.sha
	$(OPENROAD) -log $(TOP_LOGS)/grt_repair.log flow/tad_top/grt_repair.tcl \
	  > $(TOP_LOGS)/grt_repair.out 2>&1 || (tail -n 3 $(TOP_LOGS)/grt_repair.out; false)

# Detailed route
$(TOP_STAMPS)/drt.sha: $(TOP)/grt_repair.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/grt_repair.odb $(TOP_CONFIG) flow/tad_top/drt.tcl

$(TOP)/drt.odb: $(TOP_STAMPS)/drt.sha
	$(OPENROAD) -log $(TOP_LOGS)/drt.log flow/tad_top/drt.tcl > $(TOP_LOGS)/drt.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/drt.out; false)

# Extracted parasitics of a routed checkpoint, in a session of its own (rcx.tcl)
$(TOP_STAMPS)/drt_rcx.sha: $(TOP)/drt.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/drt.odb $(TOP_CONFIG) flow/tad_top/rcx.tcl

$(TOP)/drt.spef: $(TOP_STAMPS)/drt_rcx.sha
	RCX_STAGE=drt $(OPENROAD) -log $(TOP_LOGS)/drt_rcx.log flow/tad_top/rcx.tcl \
	  > $(TOP_LOGS)/drt_rcx.out 2>&1 || (tail -n 3 $(TOP_LOGS)/drt_rcx.out; false)

$(TOP_STAMPS)/drt_eco_rcx.sha: $(TOP)/drt_eco.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/drt_eco.odb $(TOP_CONFIG) flow/tad_top/rcx.tcl

$(TOP)/drt_eco.spef: $(TOP_STAMPS)/drt_eco_rcx.sha
	RCX_STAGE=drt_eco $(OPENROAD) -log $(TOP_LOGS)/drt_eco_rcx.log flow/tad_top/rcx.tcl \
	  > $(TOP_LOGS)/drt_eco_rcx.out 2>&1 || (tail -n 3 $(TOP_LOGS)/drt_eco_rcx.out; false)

# Slew repair on extracted parasitics (slew.tcl), clock skew through the hierarchy by Vt swaps of the late
# branches' clock cells, hold repair, and the route's last violations: the changed nets are routed
# again
$(TOP_STAMPS)/drt_eco.sha: $(TOP)/drt.odb $(TOP)/drt.spef FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/drt.odb $(TOP)/drt.spef $(TOP)/reports/drt_drc.rpt \
	  $(TOP_SDC) \
	  $(TOP_CONFIG) $(TOP_PART_LIBS) $(TOP_CLOCK_TCL) flow/tad_top/skew.tcl flow/common/slew.tcl \
	  flow/tad_top/drt_eco.tcl

$(TOP)/drt_eco.odb: $(TOP_STAMPS)/drt_eco.sha
	$(OPENROAD) -log $(TOP_LOGS)/drt_eco.log flow/tad_top/drt_eco.tcl > $(TOP_LOGS)/drt_eco.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/drt_eco.out; false)

# Timing ECO on the routed database: Vt swaps on extracted parasitics
$(TOP_STAMPS)/eco.sha: $(TOP)/drt_eco.odb $(TOP)/drt_eco.spef FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/drt_eco.odb $(TOP)/drt_eco.spef $(TOP_SDC) \
	  $(TOP_CONFIG) \
	  $(TOP_PART_LIBS) $(TOP_CLOCK_TCL) flow/tad_top/skew.tcl flow/common/slew.tcl \
	  flow/tad_top/eco.tcl

$(TOP)/eco.odb: $(TOP_STAMPS)/eco.sha
	$(OPENROAD) -log $(TOP_LOGS)/eco.log flow/tad_top/eco.tcl > $(TOP_LOGS)/eco.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/eco.out; false)

# Fill, final checks, netlist, DEF, the GDS with the partitions' layout, extracted timing
$(TOP_STAMPS)/final.sha: $(TOP)/eco.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(TOP)/eco.odb $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_PART_LIBS) $(TOP_PART_GDS) $(TOP_CLOCK_TCL) flow/tad_top/final.tcl \
	  flow/common/stream_gds.py flow/tad_top/restore_wire_ends.py flow/tad_top/merge_gds.py

$(TOP)/final.odb: $(TOP_STAMPS)/final.sha
	$(OPENROAD) -log $(TOP_LOGS)/final.log flow/tad_top/final.tcl > $(TOP_LOGS)/final.out 2>&1 \
	  || (tail -n 3 $(TOP_LOGS)/final.out; false)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds $(TOP)/final.spef: $(TOP)/final.odb

# Picture of the placed top (or of the tree stage's database, TOP_PLACE_IMAGE_DB)
TOP_PLACE_IMAGE_DB ?= $(TOP)/place.odb

.PHONY: top-place-image
top-place-image: $(TOP_PLACE_IMAGE_DB)
	IMAGE_DB=$(TOP_PLACE_IMAGE_DB) IMAGE_OUT=doc/images/tad_top_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(TOP_LOGS)/place_image.log flow/tad_top/place_image.tcl > /dev/null

# Pictures for the documents: the routed clock nets with the H-tree and the keep-out, and the
# routed layout on M2 to M7
.PHONY: top-image
top-image: $(TOP)/final.odb $(TOP)/final.gds
	IMAGE_DB=$(TOP)/final.odb IMAGE_OUT=doc/images/tad_top_clock.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(TOP_LOGS)/clock_image.log flow/tad_top/clock_image.tcl > /dev/null
	klayout -zz -r flow/common/layout_image.py -rd gds_file=$(TOP)/final.gds \
	  -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd show="20/0=#c8c8c8 30/0=#7fb07f 40/0=#d06060 50/0=#5070d0 60/0=#d0a040 70/0=#a050c0" \
	  -rd width=700 -rd out_file=doc/images/tad_top_routed.png

# Picture for the README: the standard cells of the top and of the partitions, the SRAMs and
# regfiles and the partitions' outlines, without the wiring and the power mesh. It reads the
# merged GDS and has no prerequisite, so that it never starts a stage; the script stops when the
# GDS is missing or holds no cells. The fakeram and fakeregfile streams are empty, so the macros'
# outlines come from the kit's LEF.
TOP_PICTURE_GDS ?= $(TOP)/final.gds
TOP_PICTURE_OUT ?= doc/images/tad_top_layout.png
TOP_PICTURE_LEF := $(foreach macro,$(TOP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: top-picture
top-picture:
	klayout -zz -r flow/common/cells_image.py -rd gds_file=$(TOP_PICTURE_GDS) \
	  -rd partitions=tad_part -rd macros="$(TOP_MACROS)" -rd macro_lefs="$(TOP_PICTURE_LEF)" \
	  -rd width=700 -rd out_file=$(TOP_PICTURE_OUT)
