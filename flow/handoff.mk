# --------------------------------------------------------------------------------------------------
# handoff.mk: hand-off views of both levels for chip integration, included by the Makefile
# --------------------------------------------------------------------------------------------------

# make handoff HANDOFF_RUN=NAME writes, for each level NAME in tad_part and tad_top, into
# HANDOFF_OUT/NAME/: the GDS, an abstract LEF, the Liberty of SS, TT and FF, the final netlist, the
# SPEF of each corner, the SDC of the func and shift modes, and manifest.txt, which lists each file
# with its size, SHA-256, the run and its source, under the git commit of the working tree.
#
# The target only reads the levels' signed-off outputs and never builds them, so that it can run
# beside a build: a missing or empty input stops it before the first session, and a missing,
# empty or foreign view stops it at the manifest. The inputs are the final database, netlist and
# GDS of each level and the SPEF of each corner that sign-off extracted
# (SIGNOFF/parasitics/CORNER.spef). HANDOFF_PART_DIR, HANDOFF_TOP_DIR and the variables below name
# saved copies in their place. Every view is written again on each run.

HANDOFF_RUN          ?=
HANDOFF_OUT          ?= build/handoff
HANDOFF_PART_DIR     ?= build/tad_part
HANDOFF_TOP_DIR      ?= build/tad_top
HANDOFF_PART_SIGNOFF ?= $(HANDOFF_PART_DIR)/signoff
HANDOFF_TOP_SIGNOFF  ?= $(HANDOFF_TOP_DIR)/signoff
# The partition's GDS as the top merges it (TOP_PART_GDS), and the top's own with the copies merged
HANDOFF_PART_GDS     ?= $(HANDOFF_PART_DIR)/views/tad_part.gds
HANDOFF_TOP_GDS      ?= $(HANDOFF_TOP_DIR)/final.gds
HANDOFF_THREADS      ?= 2

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_LOGS    := $(HANDOFF_OUT)/logs
HANDOFF_WORK    := $(HANDOFF_OUT)/work
HANDOFF_PART    := $(HANDOFF_OUT)/tad_part
HANDOFF_TOP     := $(HANDOFF_OUT)/tad_top
HANDOFF_TCL     := flow/common/handoff_views.tcl
HANDOFF_PY      := $(PYTHON) flow/common/handoff.py

# --------------------------------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------------------------------

HANDOFF_PART_INPUTS := $(HANDOFF_PART_DIR)/final.odb $(HANDOFF_PART_DIR)/final.v \
                       $(HANDOFF_PART_GDS) constraints/tad_part.sdc \
                       $(foreach corner,$(HANDOFF_CORNERS),\
                         $(HANDOFF_PART_SIGNOFF)/parasitics/$(corner).spef)
HANDOFF_TOP_INPUTS  := $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_TOP_DIR)/final.v \
                       $(HANDOFF_TOP_GDS) constraints/tad_top.sdc \
                       $(foreach corner,$(HANDOFF_CORNERS),\
                         $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef)

# The output folders may not be input folders: their views would land among the build's files.
HANDOFF_CLASH := $(filter $(realpath $(HANDOFF_PART_DIR) $(HANDOFF_TOP_DIR)), \
                   $(realpath $(HANDOFF_PART) $(HANDOFF_TOP)))

.PHONY: handoff handoff-inputs

handoff-inputs: $(KIT_LIBS)
	$(if $(HANDOFF_CLASH),@echo "handoff: $(HANDOFF_CLASH) is an input folder"; false)
	$(HANDOFF_PY) inputs --run "$(HANDOFF_RUN)" $(HANDOFF_PART_INPUTS) $(HANDOFF_TOP_INPUTS)
	@mkdir -p $(HANDOFF_PART) $(HANDOFF_TOP) $(HANDOFF_LOGS) $(HANDOFF_WORK)

# --------------------------------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------------------------------

# One OpenROAD session writes one view (flow/common/handoff_views.tcl). $(1) is the level's
# environment, $(2) the view (lef, a corner or a mode) and $(3) the name of its log. The session's
# own output is kept beside its log and its last lines shown when it fails, as the flow does.
HANDOFF_SESSION := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

define handoff_session
NUM_THREADS=$(HANDOFF_THREADS) $(1) HANDOFF_VIEW=$(2) HANDOFF_FILE=$@ HANDOFF_WORK=$(HANDOFF_WORK) \
  $(HANDOFF_SESSION) -log $(HANDOFF_LOGS)/$(3).log $(HANDOFF_TCL) \
  > $(HANDOFF_LOGS)/$(3).out 2>&1 || (tail -n 3 $(HANDOFF_LOGS)/$(3).out; false)
endef

# Files copied as they are, through a temporary name
define handoff_copy
cp $(1) $@.tmp
mv $@.tmp $@
endef

# --------------------------------------------------------------------------------------------------
# Reader partition tad_part
# --------------------------------------------------------------------------------------------------

HANDOFF_PART_ENV := HANDOFF_LEVEL=tad_part HANDOFF_DB=$(HANDOFF_PART_DIR)/final.odb \
                    HANDOFF_SPEF=$(HANDOFF_PART_SIGNOFF)/parasitics/CORNER.spef

HANDOFF_PART_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/tad_part_$(corner).lib)
HANDOFF_PART_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/tad_part_$(corner).spef)
HANDOFF_PART_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PART)/tad_part_$(mode).sdc)
HANDOFF_PART_VIEWS := $(HANDOFF_PART)/tad_part.gds $(HANDOFF_PART)/tad_part.lef \
                      $(HANDOFF_PART_LIBS) $(HANDOFF_PART)/tad_part.v $(HANDOFF_PART_SPEFS) \
                      $(HANDOFF_PART_SDCS)

$(HANDOFF_PART)/tad_part.gds: handoff-inputs
	$(call handoff_copy,$(HANDOFF_PART_GDS))

$(HANDOFF_PART)/tad_part.v: handoff-inputs
	$(call handoff_copy,$(HANDOFF_PART_DIR)/final.v)

$(HANDOFF_PART)/tad_part_%.spef: handoff-inputs
	$(call handoff_copy,$(HANDOFF_PART_SIGNOFF)/parasitics/$*.spef)

$(HANDOFF_PART)/tad_part.lef: handoff-inputs
	$(call handoff_session,$(HANDOFF_PART_ENV),lef,tad_part_lef)

$(HANDOFF_PART)/tad_part_%.lib: handoff-inputs
	$(call handoff_session,$(HANDOFF_PART_ENV),$*,tad_part_$*)

$(HANDOFF_PART)/tad_part_%.sdc: handoff-inputs
	$(call handoff_session,$(HANDOFF_PART_ENV),$*,tad_part_$*)

$(HANDOFF_PART)/manifest.txt: $(HANDOFF_PART_VIEWS)
	$(HANDOFF_PY) manifest --level tad_part --run "$(HANDOFF_RUN)" --folder $(HANDOFF_PART) \
	  $(addprefix --input ,$(HANDOFF_PART_INPUTS)) \
	  --view $(HANDOFF_PART)/tad_part.gds "copy of $(HANDOFF_PART_GDS)" \
	  --view $(HANDOFF_PART)/tad_part.lef "write_abstract_lef of $(HANDOFF_PART_DIR)/final.odb" \
	  $(foreach corner,$(HANDOFF_CORNERS),--view $(HANDOFF_PART)/tad_part_$(corner).lib \
	    "write_timing_model at $(corner), $(HANDOFF_PART_SIGNOFF)/parasitics/$(corner).spef") \
	  --view $(HANDOFF_PART)/tad_part.v "copy of $(HANDOFF_PART_DIR)/final.v" \
	  $(foreach corner,$(HANDOFF_CORNERS),--view $(HANDOFF_PART)/tad_part_$(corner).spef \
	    "copy of $(HANDOFF_PART_SIGNOFF)/parasitics/$(corner).spef") \
	  $(foreach mode,$(HANDOFF_MODES),--view $(HANDOFF_PART)/tad_part_$(mode).sdc \
	    "write_sdc of constraints/tad_part.sdc, SIGNOFF_MODE=$(mode)")

# --------------------------------------------------------------------------------------------------
# Top level tad_top
# --------------------------------------------------------------------------------------------------

# The top's sessions read the partition's Liberty as this hand-off writes it.
HANDOFF_TOP_ENV := HANDOFF_LEVEL=tad_top HANDOFF_DB=$(HANDOFF_TOP_DIR)/final.odb \
                   HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/CORNER.spef \
                   HANDOFF_PART_LIB=$(HANDOFF_PART)/tad_part_CORNER.lib

HANDOFF_TOP_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tad_top_$(corner).lib)
HANDOFF_TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tad_top_$(corner).spef)
HANDOFF_TOP_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/tad_top_$(mode).sdc)
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/tad_top.gds $(HANDOFF_TOP)/tad_top.lef $(HANDOFF_TOP_LIBS) \
                     $(HANDOFF_TOP)/tad_top.v $(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP_SDCS)

$(HANDOFF_TOP)/tad_top.gds: handoff-inputs
	$(call handoff_copy,$(HANDOFF_TOP_GDS))

$(HANDOFF_TOP)/tad_top.v: handoff-inputs
	$(call handoff_copy,$(HANDOFF_TOP_DIR)/final.v)

$(HANDOFF_TOP)/tad_top_%.spef: handoff-inputs
	$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/parasitics/$*.spef)

$(HANDOFF_TOP)/tad_top.lef: handoff-inputs
	$(call handoff_session,$(HANDOFF_TOP_ENV),lef,tad_top_lef)

$(HANDOFF_TOP)/tad_top_%.lib: $(HANDOFF_PART)/tad_part_%.lib handoff-inputs
	$(call handoff_session,$(HANDOFF_TOP_ENV),$*,tad_top_$*)

$(HANDOFF_TOP)/tad_top_%.sdc: $(HANDOFF_PART_LIBS) handoff-inputs
	$(call handoff_session,$(HANDOFF_TOP_ENV),$*,tad_top_$*)

$(HANDOFF_TOP)/manifest.txt: $(HANDOFF_TOP_VIEWS)
	$(HANDOFF_PY) manifest --level tad_top --run "$(HANDOFF_RUN)" --folder $(HANDOFF_TOP) \
	  $(addprefix --input ,$(HANDOFF_TOP_INPUTS)) \
	  --view $(HANDOFF_TOP)/tad_top.gds "copy of $(HANDOFF_TOP_GDS)" \
	  --view $(HANDOFF_TOP)/tad_top.lef "write_abstract_lef of $(HANDOFF_TOP_DIR)/final.odb" \
	  $(foreach corner,$(HANDOFF_CORNERS),--view $(HANDOFF_TOP)/tad_top_$(corner).lib \
	    "write_timing_model at $(corner), $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef") \
	  --view $(HANDOFF_TOP)/tad_top.v "copy of $(HANDOFF_TOP_DIR)/final.v" \
	  $(foreach corner,$(HANDOFF_CORNERS),--view $(HANDOFF_TOP)/tad_top_$(corner).spef \
	    "copy of $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef") \
	  $(foreach mode,$(HANDOFF_MODES),--view $(HANDOFF_TOP)/tad_top_$(mode).sdc \
	    "write_sdc of constraints/tad_top.sdc, SIGNOFF_MODE=$(mode)")

# --------------------------------------------------------------------------------------------------
# Both levels
# --------------------------------------------------------------------------------------------------

handoff: $(HANDOFF_PART)/manifest.txt $(HANDOFF_TOP)/manifest.txt
	@echo "handoff: run $(HANDOFF_RUN) written to $(HANDOFF_OUT)"
