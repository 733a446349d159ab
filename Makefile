# Landshut-DBF build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Pin the thread count, so that every run repeats exactly
THREADS ?= 4

BUILD := $(CURDIR)/build/flow
STAMP := flow/scripts/stamp.sh
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)

.PHONY: help
help:
	@echo "beam-synth beam-floorplan beam-pdn beam-taps beam-scan beam-global-place"
	@echo "beam-place beam-report beam-cts beam-route beam-final beam-gds beam-views"
	@echo "ci-beam fd-taps   (THREADS=$(THREADS))"
	@echo "top-synth top-floorplan top-pdn top-taps top-scan top-place top-report"
	@echo "top-cts top-global-route top-route top-final top-gds"
	@echo "layouts signoff own-checks handoff handoff-check-bad"

.PHONY: FORCE
FORCE:

# One OpenROAD stage of a design, rerun when its inputs' content changes
# $(1) design, $(2) stage, $(3) script, $(4) input, $(5) other inputs
define stage
$(BUILD)/$(1)/results/$(2).odb: $(BUILD)/$(1)/stamps/$(2).inputs
	@echo "== $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	FLOW_IN=$(4) FLOW_OUT=$$@ $$(OPENROAD) $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log

$(BUILD)/$(1)/stamps/$(2).inputs: $(3) $(4) $(5) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) THREADS=$$(THREADS)
endef

# dbf_beam
BEAM := $(BUILD)/dbf_beam
BEAM_SDC ?= constraints/dbf_beam.sdc
BEAM_RTL := rtl/dbf_pkg.sv rtl/dbf_clock_gate.sv $(sort $(wildcard rtl/dbf_beam*.sv))
BEAM_TIMING := flow/common/corners.tcl $(BEAM_SDC)

$(BEAM)/%: export FLOW_SDC = $(abspath $(BEAM_SDC))
$(BEAM)/%: export FLOW_REPORTS = $(BEAM)/reports
$(BEAM)/%: export MACRO_LEFS =
$(BEAM)/%: export MACRO_LIBS_SLOW =
$(BEAM)/%: export MACRO_LIBS_TYPICAL =
$(BEAM)/%: export MACRO_LIBS_FAST =
# Pin each level's thread count, since the placer and router repeat a layout
# exactly only at the same count
$(BEAM)/%: override THREADS = 6
$(BEAM)/%: export SCAN_CHAINS = 4
$(BEAM)/%: export SCAN_MAX_LENGTH = 1000
$(BEAM)/%: export SCAN_SKIP =

# Synthesize in ORFS
BEAM_ORFS = $(ORFS) DESIGN_CONFIG=flow/dbf_beam/config.mk SDC_FILE=$(abspath $(BEAM_SDC))

$(BEAM)/results/1_synth.v: $(BEAM)/stamps/1_synth.inputs
	@echo "== dbf_beam 1_synth"
	@mkdir -p $(BEAM)/logs $(BEAM)/results
	rm -rf $(BEAM)/orfs
	$(BEAM_ORFS) WORK_HOME=$(BEAM)/orfs NUM_CORES=$(THREADS) do-yosys-canonicalize do-yosys >$(BEAM)/logs/1_synth.log 2>&1
	cp $(BEAM)/orfs/results/sky130hd/dbf_beam/base/1_2_yosys.v $@
	flow/scripts/cell_counts.sh $(BEAM)/orfs/reports/sky130hd/dbf_beam/base/synth_stat.txt

$(BEAM)/stamps/1_synth.inputs: $(BEAM_RTL) $(BEAM_SDC) flow/dbf_beam/config.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Floorplan, power grid, taps and scan
$(eval $(call stage,dbf_beam,2_floorplan,flow/dbf_beam/floorplan.tcl,$(BEAM)/results/1_synth.v,flow/common/corners.tcl))
$(eval $(call stage,dbf_beam,3_pdn,flow/dbf_beam/pdn.tcl,$(BEAM)/results/2_floorplan.odb))
$(eval $(call stage,dbf_beam,4_taps,flow/dbf_beam/taps.tcl,$(BEAM)/results/3_pdn.odb))
$(eval $(call stage,dbf_beam,5_scan,flow/common/scan_swap.tcl,$(BEAM)/results/4_taps.odb))

# Placement
$(eval $(call stage,dbf_beam,6_global_place,flow/common/global_place.tcl,$(BEAM)/results/5_scan.odb,flow/common/scan_stitch.tcl $(BEAM_TIMING)))
$(eval $(call stage,dbf_beam,7_place,flow/common/place.tcl,$(BEAM)/results/6_global_place.odb,$(BEAM_TIMING)))

# Report the placement at the slow corner, with a picture
$(BEAM)/reports/place_slow.txt: $(BEAM)/stamps/report.inputs
	@echo "== dbf_beam report"
	FLOW_IN=$(BEAM)/results/7_place.odb FLOW_OUT=$(BEAM)/results/7_place.def \
	  $(OPENROAD) flow/common/report_place.tcl 2>&1 | tee $(BEAM)/logs/report_place.log

$(BEAM)/stamps/report.inputs: $(BEAM)/results/7_place.odb flow/common/report_place.tcl $(BEAM_TIMING) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BEAM)/reports/place.png: $(BEAM)/reports/place_slow.txt flow/scripts/layout_image.py
	klayout -zz -r flow/scripts/layout_image.py -rd def_file=$(BEAM)/results/7_place.def -rd png=$@ \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"

# Clock tree and routing
$(eval $(call stage,dbf_beam,8_cts,flow/dbf_beam/cts.tcl,$(BEAM)/results/7_place.odb,$(BEAM_TIMING)))
$(eval $(call stage,dbf_beam,9_route,flow/dbf_beam/route.tcl,$(BEAM)/results/8_cts.odb,$(BEAM_TIMING)))

# Write the final database, DEF and netlist, and report the routed design
$(BEAM)/final.odb $(BEAM)/final.def $(BEAM)/final.v &: $(BEAM)/stamps/final.inputs
	@echo "== dbf_beam final"
	FLOW_IN=$(BEAM)/results/9_route.odb FLOW_OUT=$(BEAM)/final.odb \
	  $(OPENROAD) flow/common/finish.tcl 2>&1 | tee $(BEAM)/logs/final.log

$(BEAM)/stamps/final.inputs: $(BEAM)/results/9_route.odb flow/common/finish.tcl flow/common/via_resistance.tcl $(BEAM_TIMING) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) THREADS=$(THREADS)

PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(BEAM)/reports/route.png: $(BEAM)/final.def flow/scripts/layout_image.py
	klayout -zz -r flow/scripts/layout_image.py -rd def_file=$(BEAM)/final.def -rd png=$@ \
	  -rd lefs="$(PLATFORM_LEFS)"

# Stream the GDS with the layouts of the kit's cells
BEAM_CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds

$(BEAM)/final.gds: $(BEAM)/stamps/gds.inputs
	@echo "== dbf_beam gds"
	flow/common/gds.sh $(BEAM)/final.def $@ "$(PLATFORM_LEFS)" "$(BEAM_CELL_GDS)" \
	  2>&1 | tee $(BEAM)/logs/gds.log

$(BEAM)/stamps/gds.inputs: $(BEAM)/final.def flow/common/gds.sh $(BEAM_CELL_GDS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Write the hand-off views, one corner a session
BEAM_VIEWS := $(BEAM)/views
VIEW_CORNER_ss_100C_1v60 := slow
VIEW_CORNER_tt_025C_1v80 := typical
VIEW_CORNER_ff_n40C_1v95 := fast

$(BEAM_VIEWS)/dbf_beam_%.lib: $(BEAM)/stamps/views.inputs
	@echo "== dbf_beam views $*"
	@mkdir -p $(BEAM_VIEWS)
	WRITE_TIMING_VIEWS=1 FLOW_CORNER=$(VIEW_CORNER_$*) FLOW_IN=$(BEAM)/final.odb FLOW_VIEWS=$(BEAM_VIEWS) \
	  $(OPENROAD) flow/common/views.tcl 2>&1 | tee $(BEAM)/logs/views_$*.log
	test -f $@

$(BEAM_VIEWS)/dbf_beam.lef: $(BEAM_VIEWS)/dbf_beam_tt_025C_1v80.lib
	test -f $@

$(BEAM)/stamps/views.inputs: $(BEAM)/final.odb flow/common/views.tcl $(BEAM_TIMING) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Write the netlist that the top's LVS compares the partition with
$(BEAM_VIEWS)/dbf_beam.cdl: $(BEAM)/stamps/cdl.inputs
	@mkdir -p $(BEAM_VIEWS)
	FLOW_IN=$(BEAM)/final.odb FLOW_OUT=$@ $(OPENROAD) flow/dbf_beam/cdl.tcl 2>&1 | tee $(BEAM)/logs/cdl.log

$(BEAM)/stamps/cdl.inputs: $(BEAM)/final.odb flow/dbf_beam/cdl.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# dbf_beam targets
.PHONY: beam-synth beam-floorplan beam-pdn beam-taps beam-scan beam-global-place beam-place beam-report
.PHONY: beam-cts beam-route beam-final beam-gds beam-views ci-beam
beam-synth: $(BEAM)/results/1_synth.v
beam-floorplan: $(BEAM)/results/2_floorplan.odb
beam-pdn: $(BEAM)/results/3_pdn.odb
beam-taps: $(BEAM)/results/4_taps.odb
beam-scan: $(BEAM)/results/5_scan.odb
beam-global-place: $(BEAM)/results/6_global_place.odb
beam-place: $(BEAM)/results/7_place.odb
beam-report: $(BEAM)/reports/place.png
beam-cts: $(BEAM)/results/8_cts.odb
beam-route: $(BEAM)/results/9_route.odb
beam-final: $(BEAM)/final.odb $(BEAM)/reports/route.png
beam-gds: $(BEAM)/final.gds
beam-views: $(BEAM_VIEWS)/dbf_beam_ss_100C_1v60.lib $(BEAM_VIEWS)/dbf_beam_tt_025C_1v80.lib $(BEAM_VIEWS)/dbf_beam_ff_n40C_1v95.lib $(BEAM_VIEWS)/dbf_beam.lef \
  $(BEAM_VIEWS)/dbf_beam.cdl

# Check the globally placed partition for CI
ci-beam: $(BEAM)/results/6_global_place.odb
	@echo "== dbf_beam checks"
	FLOW_IN=$< FLOW_SDC=$(abspath $(BEAM_SDC)) \
	  $(OPENROAD) flow/common/ci_checks.tcl 2>&1 | tee $(BEAM)/logs/ci_checks.log

# FD_TAPS trials, one thread each: make -j5 fd-taps
FD_TAPS_TRIALS := 2 3 4 5 6
.PRECIOUS: $(BUILD)/fdtaps_%/dbf_pkg.sv $(BUILD)/fdtaps_%/synth.inputs

$(BUILD)/fdtaps_%/dbf_pkg.sv: rtl/dbf_pkg.sv
	@mkdir -p $(dir $@)
	sed -E 's/(localparam int FD_TAPS = )[0-9]+;/\1$*;/' $< >$@
	grep -q 'localparam int FD_TAPS = $*;' $@

$(BUILD)/fdtaps_%/synth_stat.txt: $(BUILD)/fdtaps_%/synth.inputs
	@echo "== dbf_beam synthesis at FD_TAPS = $*"
	rm -rf $(BUILD)/fdtaps_$*/orfs
	$(BEAM_ORFS) WORK_HOME=$(BUILD)/fdtaps_$*/orfs NUM_CORES=1 BEAM_PKG=$(BUILD)/fdtaps_$*/dbf_pkg.sv \
	  do-yosys-canonicalize do-yosys >$(BUILD)/fdtaps_$*/synth.log 2>&1
	cp $(BUILD)/fdtaps_$*/orfs/reports/sky130hd/dbf_beam/base/synth_stat.txt $@

$(BUILD)/fdtaps_%/synth.inputs: $(BUILD)/fdtaps_%/dbf_pkg.sv $(filter-out rtl/dbf_pkg.sv,$(BEAM_RTL)) $(BEAM_SDC) flow/dbf_beam/config.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

.PHONY: fd-taps
fd-taps: $(foreach taps,$(FD_TAPS_TRIALS),$(BUILD)/fdtaps_$(taps)/synth_stat.txt)
	@for taps in $(FD_TAPS_TRIALS); do echo -n "FD_TAPS = $$taps: "; flow/scripts/cell_counts.sh $(BUILD)/fdtaps_$$taps/synth_stat.txt; done

-include flow/dbf_top/top.mk
include flow/signoff.mk
include flow/release.mk
include flow/handoff.mk
