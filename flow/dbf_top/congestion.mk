# dbf_top congestion picture

# The picture's rule needs the level's configuration, which only the stages'
# makefile reads, so the target below runs it there with this file added.
ifneq ($(filter flow/dbf_top/stages.mk,$(MAKEFILE_LIST)),)

CONGESTION_SETUP := flow/dbf_top/global_route.tcl
CONGESTION_ODB ?= $(TOP)/results/9_global_route.odb

# Route the database again as the global-route stage does and draw its map
$(TOP)/reports/congestion.png $(TOP)/reports/congestion.txt &: $(TOP)/stamps/congestion.inputs
	@echo "== dbf_top congestion, run $(RUN_NAME)"
	@command -v xvfb-run >/dev/null || { echo "congestion: xvfb-run is missing (Debian package xvfb)"; exit 1; }
	@mkdir -p $(TOP)/logs $(TOP)/reports
	FLOW_IN=$(CONGESTION_ODB) FLOW_OUT=$(TOP)/reports/congestion.png \
	  FLOW_REPORT=$(TOP)/reports/congestion.txt CONGESTION_SETUP=$(CONGESTION_SETUP) RUN_NAME="$(RUN_NAME)" \
	  xvfb-run -a -s "-screen 0 1280x1024x24" $(OPENROAD) flow/scripts/congestion_image.tcl \
	  2>&1 | tee $(TOP)/logs/congestion.log

$(TOP)/stamps/congestion.inputs: $(CONGESTION_ODB) flow/scripts/congestion_image.tcl \
    $(CONGESTION_SETUP) $(TIMING) $(CONFIG) flow/dbf_top/congestion.mk FORCE
	$(if $(RUN_NAME),,$(error RUN_NAME must name the run for the caption, as in RUN_NAME=top-12))
	@$(STAMP) $@ $(filter-out FORCE,$^) THREADS=$(THREADS) "RUN_NAME=$(RUN_NAME)"

else

.PHONY: top-congestion
top-congestion:
	$(if $(RUN_NAME),,$(error RUN_NAME must name the run for the caption, as in RUN_NAME=top-12))
	$(TOP_STAGES) -f flow/dbf_top/congestion.mk RUN_NAME="$(RUN_NAME)" $(TOP)/reports/congestion.png

endif
