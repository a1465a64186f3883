# DOCUMENT TABLES
# The pin maps of both levels from their final databases, the worst hold
# slack by domain and path group from each level's sign-off and the own hold
# buffer check, and the window for the chip's interface registers from the
# top's port slacks. DOC_RUN names the run that made them, and every table says
# so (DOC_RUN_CHANNEL and DOC_RUN_GATEWAY where the levels come from two
# runs). They only read build results.
DOC_TABLES := doc/tables
DOC_RUN ?=
DOC_RUN_CHANNEL ?= $(DOC_RUN)
DOC_RUN_GATEWAY ?= $(DOC_RUN)
DOC_PARTITION_LIB ?= build/sdi_channel/views/sdi_channel_fast.lib

.PHONY: doc-tables

doc-tables:
	@test -n "$(DOC_RUN_CHANNEL)" -a -n "$(DOC_RUN_GATEWAY)" || { echo "doc-tables: give DOC_RUN, the run that made the results"; exit 2; }
	@mkdir -p $(DOC_TABLES) build/doc_tables
	DB=build/sdi_channel/final/sdi_channel.odb OUT=build/doc_tables/pins_sdi_channel.tsv RST=$(DOC_TABLES)/pins_sdi_channel.inc \
	  RUN=$(DOC_RUN_CHANNEL) openroad -no_splash -no_init -threads 2 -exit scripts/pin_table.tcl
	DB=build/sdi_gateway/final/sdi_gateway.odb OUT=build/doc_tables/pins_sdi_gateway.tsv RST=$(DOC_TABLES)/pins_sdi_gateway.inc \
	  RUN=$(DOC_RUN_GATEWAY) openroad -no_splash -no_init -threads 2 -exit scripts/pin_table.tcl
	tclsh scripts/hold_table.tcl sdi_channel $(SIGNOFF_OUT)/sdi_channel $(OWN_OUT)/hold_classes $(DOC_RUN_CHANNEL) \
	  build/doc_tables/hold_sdi_channel
	tclsh scripts/hold_table.tcl sdi_gateway $(SIGNOFF_OUT)/sdi_gateway $(OWN_OUT)/hold_classes $(DOC_RUN_GATEWAY) \
	  build/doc_tables/hold_sdi_gateway $(DOC_PARTITION_LIB)
	tclsh scripts/port_windows.tcl $(SIGNOFF_OUT)/sdi_gateway $(DOC_RUN_GATEWAY) $(DOC_TABLES)/windows_sdi_gateway.inc
	cp build/doc_tables/hold_sdi_channel.rst $(DOC_TABLES)/hold_sdi_channel.inc
	cp build/doc_tables/hold_sdi_gateway.rst $(DOC_TABLES)/hold_sdi_gateway.inc
