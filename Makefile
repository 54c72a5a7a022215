# --------------------------------------------------------------------------------------------------
# Makefile: Turin-TAD build, one target per flow stage
# --------------------------------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes: each stage depends on a stamp file
# that flow/common/stamp.py rewrites only when the hash of those inputs (and of the settings
# named in it) differs from the last one. Dates alone never start a stage.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow
export NUM_THREADS FLOW_HOME

PYTHON   := python3
YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
STAMP    := $(PYTHON) flow/common/stamp.py

.PHONY: all FORCE
all: part-place

# A stage whose recipe fails leaves no output behind, so the next make runs it again.
.DELETE_ON_ERROR:

FORCE:

include flow/common/kit.mk

# --------------------------------------------------------------------------------------------------
# Shared inputs
# --------------------------------------------------------------------------------------------------

COMMON_TCL := flow/common/platform.tcl flow/common/openroad.tcl
SCAN_TCL   := flow/scan/swap.tcl flow/scan/stitch.tcl

# --------------------------------------------------------------------------------------------------
# Reader partition tad_part
# --------------------------------------------------------------------------------------------------

PART        := build/tad_part
PART_LOGS   := $(PART)/logs
PART_STAMPS := $(PART)/stamps
PART_JSON   := designs/tad_part.json
PART_RTL    := $(shell $(PYTHON) flow/common/design_files.py $(PART_JSON))
PART_CONFIG := flow/tad_part/config.tcl $(COMMON_TCL)
PART_SDC    := constraints/tad_part.sdc

# Units kept as their own modules through mapping; 889 ps is the core clock
PART_KEEP   := tad_blr tad_tad tad_dod tad_dly
PART_PERIOD := 889

.PHONY: part-synth part-floorplan part-pdn part-gpl part-place part-check part-abstract part-early

part-synth:     $(PART)/synth.v
part-floorplan: $(PART)/floorplan.odb
part-pdn:       $(PART)/pdn.odb
part-gpl:       $(PART)/gpl.odb
part-place:     $(PART)/place.odb
part-abstract:  $(PART)/abstract/tad_part.lef

# Synthesis
$(PART_STAMPS)/synth.sha: $(KIT_LIBS) FORCE
	@$(STAMP) $@ --text "$(PART_KEEP) $(PART_PERIOD) $(NUM_THREADS)" \
	  $(PART_JSON) $(PART_RTL) flow/synth.tcl flow/common/platform.tcl scripts/synth_report.py

$(PART)/synth.v: $(PART_STAMPS)/synth.sha
	@mkdir -p $(PART_LOGS) $(PART)/reports
	SYNTH_TOP=tad_part SYNTH_FILES="$(PART_RTL)" SYNTH_KEEP="$(PART_KEEP)" \
	SYNTH_BLACKBOXES="" SYNTH_MACROS=fakeregfile_128x64 SYNTH_PERIOD_PS=$(PART_PERIOD) \
	SYNTH_OUT=$@ SYNTH_REPORTS=$(PART)/reports \
	  $(YOSYS) -q -l $(PART_LOGS)/synth.log -c flow/synth.tcl > /dev/null
	$(PYTHON) scripts/synth_report.py $(PART)/reports/synth_stat.txt 72000 32 \
	  | tee $(PART)/reports/synth_cells.txt

# Floorplan: outline, regfiles, pins, keep-out margin, taps
$(PART_STAMPS)/floorplan.sha: $(PART)/synth.v FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/synth.v $(PART_SDC) $(PART_CONFIG) \
	  flow/tad_part/floorplan.tcl

$(PART)/floorplan.odb: $(PART_STAMPS)/floorplan.sha
	@mkdir -p $(PART_LOGS)
	$(OPENROAD) -log $(PART_LOGS)/floorplan.log flow/tad_part/floorplan.tcl > /dev/null

# Power grid
$(PART_STAMPS)/pdn.sha: $(PART)/floorplan.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/floorplan.odb $(PART_CONFIG) flow/tad_part/pdn.tcl

$(PART)/pdn.odb: $(PART_STAMPS)/pdn.sha
	$(OPENROAD) -log $(PART_LOGS)/pdn.log flow/tad_part/pdn.tcl > /dev/null

# Scan flops, global placement, chains
$(PART_STAMPS)/gpl.sha: $(PART)/pdn.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/pdn.odb $(PART_SDC) $(PART_CONFIG) $(SCAN_TCL) \
	  flow/tad_part/gpl.tcl

$(PART)/gpl.odb: $(PART_STAMPS)/gpl.sha
	$(OPENROAD) -log $(PART_LOGS)/gpl.log flow/tad_part/gpl.tcl > /dev/null

# Repair, detailed placement, timing repair and the placement report
$(PART_STAMPS)/place.sha: $(PART)/gpl.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/gpl.odb $(PART_SDC) $(PART_CONFIG) \
	  flow/tad_part/place.tcl

$(PART)/place.odb: $(PART_STAMPS)/place.sha
	$(OPENROAD) -log $(PART_LOGS)/place.log flow/tad_part/place.tcl > /dev/null

# Abstract view of the latest database, for the top's floorplan
$(PART_STAMPS)/abstract.sha: $(PART)/place.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/place.odb flow/tad_part/abstract.tcl

$(PART)/abstract/tad_part.lef: $(PART_STAMPS)/abstract.sha
	$(OPENROAD) -log $(PART_LOGS)/abstract.log flow/tad_part/abstract.tcl > /dev/null

# Floorplan and scan targets, and signoff's constraints and taps, on a placed database: by default
# the global placement, which is as far as CI runs the partition
PART_PLACED ?= $(PART)/gpl.odb

part-check: $(PART_PLACED)
	openroad -no_init -no_splash -python -exit scripts/check_floorplan.py $(PART_PLACED) placed \
	  | tee $(PART)/reports/check_floorplan.txt

part-early: $(PART_PLACED)
	signoff run signoff/tad_part.toml --early $(PART_PLACED) -j $(NUM_THREADS)

# Scan flush through the four chains of a stitched database: by default the placed one, and
# PART_FLUSH_DB=build/tad_part/final.odb for the final netlist
PART_FLUSH_DB ?= $(PART)/place.odb
PART_MODELS   := rtl/models/fakeregfile_128x64.sv

.PHONY: part-flush part-xcheck

part-flush: $(PART_FLUSH_DB)
	@mkdir -p $(PART)/reports
	$(PYTHON) scripts/scan_flush.py --top tad_part --chains 4 --odb $(PART_FLUSH_DB) \
	  --model $(PART_MODELS) --work $(PART)/flush | tee $(PART)/reports/scan_flush.txt

# Four-state simulation of the RTL from unknown registers and regfile words
part-xcheck: $(PART_RTL) $(PART_MODELS) tests/xcheck/tad_part_xcheck_tb.sv
	@mkdir -p $(PART)/reports
	$(PYTHON) scripts/xcheck.py --design $(PART_JSON) --bench tests/xcheck/tad_part_xcheck_tb.sv \
	  --model $(PART_MODELS) --work $(PART)/xcheck | tee $(PART)/reports/xcheck.txt

# Clock tree, hold and setup repair at SS and FF
PART_FINAL    := $(PART)/final.odb $(PART)/final.def $(PART)/final.v $(PART)/final.gds \
                 $(PART)/final.spef
PART_VIEW_DIR := $(PART)/views
PART_VIEWS    := $(PART_VIEW_DIR)/tad_part.lef $(PART_VIEW_DIR)/tad_part.gds \
                 $(foreach corner,SS FF TT,$(PART_VIEW_DIR)/tad_part_$(corner).lib) \
                 $(foreach corner,SS FF TT,$(PART_VIEW_DIR)/tad_budget_$(corner).lib)

.PHONY: part-cts part-grt part-drt part-drt-eco part-final part-views part-signoff

part-cts:   $(PART)/cts.odb
part-grt:   $(PART)/grt.odb
part-drt:   $(PART)/drt.odb
part-drt-eco: $(PART)/drt_eco.odb
part-final: $(PART)/final.odb
part-views: $(PART_VIEWS)

# OpenROAD writes a Tcl error only to its standard output, so each stage from the clock tree on
# keeps that as STAGE.out beside its log and shows the last lines when it fails.
$(PART_STAMPS)/cts.sha: $(PART)/place.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/place.odb $(PART_SDC) $(PART_CONFIG) \
	  flow/tad_part/cts.tcl

$(PART)/cts.odb: $(PART_STAMPS)/cts.sha
	$(OPENROAD) -log $(PART_LOGS)/cts.log flow/tad_part/cts.tcl > $(PART_LOGS)/cts.out 2>&1 \
	  || (tail -n 3 $(PART_LOGS)/cts.out; false)

# Global route, antennas and repair on global-route parasitics
$(PART_STAMPS)/grt.sha: $(PART)/cts.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/cts.odb $(PART_SDC) $(PART_CONFIG) \
	  flow/common/slew.tcl flow/tad_part/grt.tcl

$(PART)/grt.odb: $(PART_STAMPS)/grt.sha
	$(OPENROAD) -log $(PART_LOGS)/grt.log flow/tad_part/grt.tcl > $(PART_LOGS)/grt.out 2>&1 \
	  || (tail -n 3 $(PART_LOGS)/grt.out; false)

# Detailed route
$(PART_STAMPS)/drt.sha: $(PART)/grt.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/grt.odb $(PART_CONFIG) flow/tad_part/drt.tcl

$(PART)/drt.odb: $(PART_STAMPS)/drt.sha
	$(OPENROAD) -log $(PART_LOGS)/drt.log flow/tad_part/drt.tcl > $(PART_LOGS)/drt.out 2>&1 \
	  || (tail -n 3 $(PART_LOGS)/drt.out; false)

# Extracted parasitics of the route, in a session of its own (rcx.tcl)
$(PART_STAMPS)/drt_rcx.sha: $(PART)/drt.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/drt.odb $(PART_CONFIG) flow/tad_part/rcx.tcl

$(PART)/drt.spef: $(PART_STAMPS)/drt_rcx.sha
	$(OPENROAD) -log $(PART_LOGS)/drt_rcx.log flow/tad_part/rcx.tcl > $(PART_LOGS)/drt_rcx.out \
	  2>&1 || (tail -n 3 $(PART_LOGS)/drt_rcx.out; false)

# Hold repair on the extracted parasitics and the route of the changed nets
$(PART_STAMPS)/drt_eco.sha: $(PART)/drt.odb $(PART)/drt.spef FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/drt.odb $(PART)/drt.spef $(PART_SDC) \
	  $(PART_CONFIG) flow/common/slew.tcl flow/tad_part/drt_eco.tcl

$(PART)/drt_eco.odb: $(PART_STAMPS)/drt_eco.sha
	$(OPENROAD) -log $(PART_LOGS)/drt_eco.log flow/tad_part/drt_eco.tcl \
	  > $(PART_LOGS)/drt_eco.out 2>&1 || (tail -n 3 $(PART_LOGS)/drt_eco.out; false)

# Fill, final checks, netlist, DEF and the GDS stream
$(PART_STAMPS)/final.sha: $(PART)/drt_eco.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART)/drt_eco.odb $(PART_SDC) $(PART_CONFIG) \
	  flow/tad_part/final.tcl flow/common/stream_gds.py

$(PART)/final.odb: $(PART_STAMPS)/final.sha
	$(OPENROAD) -log $(PART_LOGS)/final.log flow/tad_part/final.tcl > $(PART_LOGS)/final.out 2>&1 \
	  || (tail -n 3 $(PART_LOGS)/final.out; false)

$(PART)/final.def $(PART)/final.v $(PART)/final.gds $(PART)/final.spef: $(PART)/final.odb

# Hand-off views: abstract LEF, the GDS, and Liberty of each corner, each from a session of its own
$(PART_STAMPS)/views.sha: $(PART)/final.odb FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART_FINAL) $(PART_SDC) $(PART_CONFIG) \
	  flow/tad_part/views.tcl

$(PART_VIEW_DIR)/tad_part.lef: $(PART_STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=lef $(OPENROAD) -log $(PART_LOGS)/views_lef.log flow/tad_part/views.tcl \
	  > $(PART_LOGS)/views_lef.out 2>&1 || (tail -n 3 $(PART_LOGS)/views_lef.out; false)

$(PART_VIEW_DIR)/tad_part_%.lib: $(PART_STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=$* $(OPENROAD) -log $(PART_LOGS)/views_$*.log flow/tad_part/views.tcl \
	  > $(PART_LOGS)/views_$*.out 2>&1 || (tail -n 3 $(PART_LOGS)/views_$*.out; false)

# Budget views for the top's placement and repair sessions: the Liberty of each corner with its
# port arcs set from the port budgets (flow/tad_part/budget_view.tcl), one corner a session
$(PART_STAMPS)/budget_%.sha: $(PART_VIEW_DIR)/tad_part_%.lib FORCE
	@$(STAMP) $@ --text "$(NUM_THREADS)" $(PART_FINAL) $(PART_VIEW_DIR)/tad_part_$*.lib \
	  $(PART_SDC) $(PART_CONFIG) flow/common/budgets.tcl flow/tad_part/budget_view.tcl

# The stamps are made by a pattern rule, so make would delete them as intermediate files.
.PRECIOUS: $(PART_STAMPS)/budget_%.sha

$(PART_VIEW_DIR)/tad_budget_%.lib: $(PART_STAMPS)/budget_%.sha
	VIEW=$* $(OPENROAD) -log $(PART_LOGS)/budget_$*.log flow/tad_part/budget_view.tcl \
	  > $(PART_LOGS)/budget_$*.out 2>&1 || (tail -n 3 $(PART_LOGS)/budget_$*.out; false)

$(PART_VIEW_DIR)/tad_part.gds: $(PART_STAMPS)/views.sha
	@mkdir -p $(@D)
	cp $(PART)/final.gds $@.tmp
	mv $@.tmp $@

# The project's own figures of the routed partition: utilization, Vt mix and hold-buffer share,
# then clock insertion and skew at SS and FF
.PHONY: part-figures
part-figures: $(PART_FINAL)
	openroad -no_init -no_splash -python -exit scripts/check_routed_partition.py $(PART)/final.odb \
	  | tee $(PART)/reports/check_routed_partition.txt
	for corner in SS FF; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(PART)/final.odb CHECK_SPEF=$(PART)/final.spef \
	    $(OPENROAD) scripts/check_clock_tree.tcl | tee $(PART)/reports/check_clock_tree_$$corner.txt \
	    || exit 1; \
	done

# Picture of the routed partition for the documents: M2 to M5
.PHONY: part-image
part-image: $(PART)/final.gds
	klayout -zz -r flow/common/layout_image.py -rd gds_file=$(PART)/final.gds \
	  -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd show="20/0=#c8c8c8 30/0=#7fb07f 40/0=#d06060 50/0=#5070d0" -rd width=700 \
	  -rd out_file=doc/images/tad_part_routed.png

# Sign-off of the routed partition, then the project's own figures whatever its verdict
part-signoff: $(PART_FINAL) $(PART_VIEWS)
	signoff run signoff/tad_part.toml --out $(PART)/signoff -j $(NUM_THREADS); \
	  verdict=$$?; $(MAKE) part-figures && exit $$verdict

# --------------------------------------------------------------------------------------------------
# Top level
# --------------------------------------------------------------------------------------------------

-include flow/tad_top/top.mk
-include flow/tad_top/flush.mk

# The project's own checks across levels: flat timing, keep-out, channels, Vt and IR sums
-include flow/checks.mk

# --------------------------------------------------------------------------------------------------
# Continuous integration: the checks of every landing
# --------------------------------------------------------------------------------------------------

.PHONY: ci

ci:
	bash scripts/ci.sh

# --------------------------------------------------------------------------------------------------
# Full sign-off: every level from the RTL to GDS, signoff at each level, then the own checks
# --------------------------------------------------------------------------------------------------

# Each level's verdict is kept and the run goes on, so that one run shows every failure; the
# target fails if any level or check failed.
.PHONY: signoff top-signoff

top-signoff: $(TOP)/final.odb
	signoff run signoff/tad_top.toml --out $(TOP)/signoff -j $(NUM_THREADS)

signoff:
	status=0; \
	$(MAKE) part-signoff || status=1; \
	$(MAKE) part-flush PART_FLUSH_DB=$(PART)/final.odb || status=1; \
	$(MAKE) part-xcheck || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) top-flush || status=1; \
	$(MAKE) top-xcheck || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# --------------------------------------------------------------------------------------------------
# Hand-off views of both levels for chip integration (make handoff HANDOFF_RUN=NAME)
# --------------------------------------------------------------------------------------------------

include flow/handoff.mk
