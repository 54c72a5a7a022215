# --------------------------------------------------------------------------------------------------
# kit.mk: run-time copies of the ASAP7 Liberty files
# --------------------------------------------------------------------------------------------------

KIT_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIB_DIR := build/kit/lib

KIT_VTS     := LVT RVT SLVT
KIT_CORNERS := SS FF TT

# File names as the kit dates them
kit_names = asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib \
            asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib \
            asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib \
            asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib \
            asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

KIT_LIBS := $(foreach vt,$(KIT_VTS),$(foreach corner,$(KIT_CORNERS),\
  $(addprefix $(KIT_LIB_DIR)/,$(call kit_names,$(vt),$(corner)))))

$(KIT_LIB_DIR)/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp
	mv $@.tmp $@

$(KIT_LIB_DIR)/%.lib: $(KIT_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

kit-libs: $(KIT_LIBS)

.PHONY: kit-libs
