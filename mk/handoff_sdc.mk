# HAND-OFF SDC
# The top's func and shift SDCs for chip integration, generated from the
# constraints on the routed top, with each mean arrival budget written out as
# its clock and reference pin. They read the layout and parasitics that
# sign-off wrote, whose names match, and every hand-off corner at once. Their
# logs stay out of the hand-off folder.
HANDOFF ?= build/handoff
HANDOFF_SDC_LAYOUT ?= build/signoff/sdi_gateway
HANDOFF_SDC_THREADS ?= 2
HANDOFF_SDC_DB = $(HANDOFF_SDC_LAYOUT)/layout/final.odb
HANDOFF_SDC_SPEF = $(addprefix $(HANDOFF_SDC_LAYOUT)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
HANDOFF_SDC_CHECK ?= build/own_checks/handoff_sdc
HANDOFF_SDC_LOGS ?= build/handoff_sdc

# The partition's view for a mode and corner; make passes $mode and $corner
# to the shell.
HANDOFF_VIEW ?= build/sdi_channel/views/sdi_channel_$$corner.lib

handoff_kit = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
handoff_libs = $(handoff_kit)/sg13g2_stdcell_$(1).lib build/sdi_channel/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(2).lib

.PHONY: handoff-sdc handoff-sdc-check

handoff-sdc: $(HANDOFF)/sdi_gateway.func.sdc $(HANDOFF)/sdi_gateway.shift.sdc

# Each mode's SDC also reads the other modes' clock declarations, for the
# clock ports that it leaves idle (flow/lib/handoff_sdc.tcl).
HANDOFF_SDC_MODES := constraints/sdi_gateway.func.sdc constraints/sdi_gateway.shift.sdc

$(HANDOFF)/sdi_gateway.%.sdc: $(HANDOFF_SDC_MODES) flow/lib/handoff_sdc.tcl $(HANDOFF_SDC_DB) $(HANDOFF_SDC_SPEF)
	@mkdir -p $(HANDOFF) $(HANDOFF_SDC_LOGS)
	mode=$*; \
	LIBS_SLOW="$(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C) $$(corner=slow; echo $(HANDOFF_VIEW))" \
	LIBS_TYP="$(call handoff_libs,typ_1p20V_25C,typ_1p20V_25C) $$(corner=typ; echo $(HANDOFF_VIEW))" \
	LIBS_FAST="$(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C) $$(corner=fast; echo $(HANDOFF_VIEW))" \
	SPEF_SLOW=$(word 1,$(HANDOFF_SDC_SPEF)) SPEF_TYP=$(word 2,$(HANDOFF_SDC_SPEF)) SPEF_FAST=$(word 3,$(HANDOFF_SDC_SPEF)) \
	CORNERS="slow typ fast" DB=$(HANDOFF_SDC_DB) SDC=constraints/sdi_gateway.$*.sdc OUT=$@ PROJECT_DIR=$(CURDIR) \
	OTHER_SDCS="$(filter-out constraints/sdi_gateway.$*.sdc,$(HANDOFF_SDC_MODES))" \
	openroad -no_splash -no_init -threads $(HANDOFF_SDC_THREADS) -exit flow/lib/handoff_sdc.tcl > $(HANDOFF_SDC_LOGS)/sdi_gateway.$*.log 2>&1 \
	|| { tail -n 20 $(HANDOFF_SDC_LOGS)/sdi_gateway.$*.log; exit 1; }
	grep '^handoff_sdc:' $(HANDOFF_SDC_LOGS)/sdi_gateway.$*.log

# READ-BACK
# Each generated SDC against the constraints, mode by mode at the slow and
# fast corners, on the same layout.
handoff-sdc-check: handoff-sdc
	for mode in func shift; do \
	  LIBS_SLOW="$(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C) $$(corner=slow; echo $(HANDOFF_VIEW))" \
	  LIBS_FAST="$(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C) $$(corner=fast; echo $(HANDOFF_VIEW))" \
	  SPEF_SLOW=$(word 1,$(HANDOFF_SDC_SPEF)) SPEF_FAST=$(word 3,$(HANDOFF_SDC_SPEF)) DB=$(HANDOFF_SDC_DB) \
	  HANDOFF_DIR=$(CURDIR)/$(HANDOFF) MODES=$$mode THREADS=$(HANDOFF_SDC_THREADS) \
	  scripts/handoff_sdc_check.sh $(HANDOFF_SDC_CHECK)/$$mode || exit $$?; \
	done
