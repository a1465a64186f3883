# HAND-OFF
# The views for chip integration, from the final databases of both levels, in
# one folder with a manifest of checksums and the commit. The partition's
# views come from its views stage and must have been written from its final
# layout. The top's SDC is generated from the constraints (handoff_sdc.mk).
HANDOFF := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PARTITION := build/sdi_channel
HANDOFF_TOP := build/sdi_gateway
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC := $(HANDOFF)/sdi_gateway.func.sdc $(HANDOFF)/sdi_gateway.shift.sdc

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

# Each partition file with its name in the hand-off.
PARTITION_VIEWS_DIR := $(HANDOFF_PARTITION)/views
HANDOFF_PARTITION_FILES := \
	$(HANDOFF_PARTITION)/final/sdi_channel.gds:sdi_channel.gds \
	$(PARTITION_VIEWS_DIR)/sdi_channel.lef:sdi_channel.lef \
	$(PARTITION_VIEWS_DIR)/sdi_channel.v:sdi_channel.v \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(PARTITION_VIEWS_DIR)/sdi_channel_$(corner).lib:sdi_channel_func_$(corner).lib \
	  $(PARTITION_VIEWS_DIR)/sdi_channel_shift_$(corner).lib:sdi_channel_shift_$(corner).lib \
	  $(PARTITION_VIEWS_DIR)/sdi_channel_$(corner).spef:sdi_channel_$(corner).spef)

$(HANDOFF)/MANIFEST: $(HANDOFF_TOP)/final/sdi_gateway.odb $(HANDOFF_TOP)/final/sdi_gateway.gds \
	$(foreach pair,$(HANDOFF_PARTITION_FILES),$(firstword $(subst :, ,$(pair)))) $(HANDOFF_SDC) \
	flow/lib/extract.tcl scripts/manifest.sh
	grep -qx final $(PARTITION_VIEWS_DIR)/source.txt || { echo "handoff: partition views not from the final layout"; exit 1; }
	@mkdir -p $(HANDOFF)
	rm -f $@
	for pair in $(HANDOFF_PARTITION_FILES); do cp $${pair%%:*} $(HANDOFF)/$${pair##*:} || exit 1; done
	cp $(HANDOFF_TOP)/final/sdi_gateway.gds $(HANDOFF)/sdi_gateway.gds
	DB=$(HANDOFF_TOP)/final/sdi_gateway.odb DESIGN=sdi_gateway CORNERS="$(HANDOFF_CORNERS)" OUT=$(HANDOFF) \
	  RCX_RULES=$(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/lib/extract.tcl > build/handoff_extract.log 2>&1 \
	  || { tail -n 20 build/handoff_extract.log; exit 1; }
	scripts/manifest.sh $(HANDOFF) > $@.new
	mv $@.new $@
