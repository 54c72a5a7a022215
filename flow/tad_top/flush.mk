# --------------------------------------------------------------------------------------------------
# flush.mk: scan flush through the top's 21 chains
# --------------------------------------------------------------------------------------------------

# The target reads the top's stitched database and the partition's netlist and never builds them: a
# missing input makes the check fail. TOP_FLUSH_DB=build/tad_top/place.odb flushes the placed top.
TOP_FLUSH_DB      ?= $(TOP)/final.odb
TOP_FLUSH_NETLIST ?= $(PART)/final.v
TOP_FLUSH_WORK    ?= $(TOP)/flush
TOP_FLUSH_REPORT  ?= $(TOP)/reports/scan_flush.txt
TOP_FLUSH_TIMEOUT ?= 3600

# Chain 4r + c is chain c of copy r, 16 to 19 are the top's core chains and 20 its ring chain
# (Turin-TAD interface, Scan).
TOP_FLUSH_BLOCKS := --block u_part_0=0-3 --block u_part_1=4-7 --block u_part_2=8-11 \
                    --block u_part_3=12-15
TOP_FLUSH_CLOCKS := --clock clk_i=0-19 --clock clk_ring_i=20

.PHONY: top-flush

top-flush:
	@mkdir -p $(dir $(TOP_FLUSH_REPORT))
	$(PYTHON) scripts/scan_flush.py --top tad_top --chains 21 --odb $(TOP_FLUSH_DB) \
	  --netlist $(TOP_FLUSH_NETLIST) $(TOP_FLUSH_BLOCKS) $(TOP_FLUSH_CLOCKS) \
	  $(addprefix --model ,$(TOP_MODELS)) --timeout $(TOP_FLUSH_TIMEOUT) --work $(TOP_FLUSH_WORK) \
	  | tee $(TOP_FLUSH_REPORT)
