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

# --------------------------------------------------------------------------------------------------
# Top level
# --------------------------------------------------------------------------------------------------

-include flow/tad_top/top.mk
