# --------------------------------------------------------------------------------------------------
# checks.mk: the project's own checks across levels, included by the Makefile
# --------------------------------------------------------------------------------------------------

# These targets only read the levels' databases and signoff's outputs, and never build them: a
# missing input makes the check fail. Reports go to build/checks.

CHECKS        := build/checks
CHECK_THREADS := 4
CHECK_PYTHON  := openroad -no_init -no_splash -threads $(CHECK_THREADS) -python -exit

# The top's database to judge: the final one by default, CHECK_TOP_DB=build/tad_top/place.odb
# before routing
CHECK_TOP_DB  ?= build/tad_top/final.odb
CHECK_PART_DB ?= build/tad_part/final.odb

.PHONY: checks flat-timing flat-timing-placed check-hierarchy-clock check-keepout check-channels \
        check-vt-hold ir-sum check-budgets

checks: flat-timing check-hierarchy-clock check-keepout check-channels check-vt-hold ir-sum \
        check-budgets

# --------------------------------------------------------------------------------------------------
# Flat timing across both levels
# --------------------------------------------------------------------------------------------------

# The levels' final netlists and SPEF, as the flows write them. For signoff's own, name
# OUT/layout/final.v and OUT/parasitics/CORNER.spef of each level (CORNER stands for SS or FF).
# FLAT_TOP_SPEF=none with FLAT_TOP_PARASITICS=none times the top's nets without parasitics.
FLAT_TOP_NETLIST    ?= build/tad_top/final.v
FLAT_TOP_SPEF       ?= build/tad_top/final.spef
FLAT_TOP_PARASITICS ?= extracted
FLAT_PART_NETLIST   ?= build/tad_part/final.v
FLAT_PART_SPEF      ?= build/tad_part/final.spef
FLAT_OUT            ?= $(CHECKS)/flat

# One session for each mode and corner: setup and hold at SS, hold at FF. Every session runs, and
# the target fails after the last if any failed.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	    FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	    FLAT_OUT=$(FLAT_OUT) \
	      sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	      > $(FLAT_OUT)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E "^(setup|hold|unclocked|partition pin|flat_timing|FAIL)" \
	      $(FLAT_OUT)/flat_$${mode}_$${corner}.log || true; \
	  done; \
	done; \
	exit $$status

# Before the top is routed: its placed database's netlist and placement estimate, clearly labelled
PLACED_TOP_DB  ?= build/tad_top/place.odb
PLACED_TOP_OUT := $(CHECKS)/placed_top

flat-timing-placed:
	@mkdir -p $(PLACED_TOP_OUT)
	NUM_THREADS=$(CHECK_THREADS) PLACED_DB=$(PLACED_TOP_DB) PLACED_OUT=$(PLACED_TOP_OUT) \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/write_placed_top.tcl \
	  > $(PLACED_TOP_OUT)/write_placed_top.log 2>&1 \
	  || (tail -n 3 $(PLACED_TOP_OUT)/write_placed_top.log; false)
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(PLACED_TOP_OUT)/tad_top.v \
	  FLAT_TOP_SPEF=$(PLACED_TOP_OUT)/tad_top_estimated.spef FLAT_TOP_PARASITICS=estimated \
	  FLAT_OUT=$(CHECKS)/flat_placed

# --------------------------------------------------------------------------------------------------
# Clock insertion, skew and tap spread through the hierarchy, from the flat run's func sessions
# --------------------------------------------------------------------------------------------------

check-hierarchy-clock:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_hierarchy_clock.py $(FLAT_OUT)/clock_SS.txt $(FLAT_OUT)/clock_FF.txt \
	  | tee $(CHECKS)/check_hierarchy_clock.txt

# --------------------------------------------------------------------------------------------------
# Layout of the top: the monitor's keep-out, the channels between partitions
# --------------------------------------------------------------------------------------------------

check-keepout:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/check_keepout.py $(CHECK_TOP_DB) $(CHECK_PART_DB) \
	  | tee $(CHECKS)/check_keepout.txt

check-channels:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/check_channels.py $(CHECK_TOP_DB) | tee $(CHECKS)/check_channels.txt

# --------------------------------------------------------------------------------------------------
# Partition port budgets against the top's distances in all four placements
# --------------------------------------------------------------------------------------------------

# The budgets come from the floorplan's distances, where each port still sits on its copy pin's net;
# from the tree stage on, a port buffer stands between them.
BUDGET_TOP_DB ?= build/tad_top/floorplan.odb

check-budgets:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/derive_budgets.py $(BUDGET_TOP_DB) constraints/tad_part.sdc \
	  | tee $(CHECKS)/check_budgets.txt
	$(PYTHON) scripts/min_budgets.py build/tad_part/views constraints/tad_part.sdc \
	  | tee -a $(CHECKS)/check_budgets.txt

# --------------------------------------------------------------------------------------------------
# Vt mix and hold-buffer share of each level
# --------------------------------------------------------------------------------------------------

check-vt-hold:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/check_routed_partition.py $(CHECK_PART_DB) part \
	  | tee $(CHECKS)/check_vt_hold_part.txt
	$(CHECK_PYTHON) scripts/check_routed_partition.py $(CHECK_TOP_DB) top \
	  | tee $(CHECKS)/check_vt_hold_top.txt

# --------------------------------------------------------------------------------------------------
# Static IR drop of both levels added per copy, from signoff's IR runs
# --------------------------------------------------------------------------------------------------

IR_TOP_DIR  ?= build/tad_top/signoff
IR_PART_DIR ?= build/tad_part/signoff

ir-sum:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/ir_sum.py $(IR_TOP_DIR) $(IR_PART_DIR) | tee $(CHECKS)/ir_sum.txt
