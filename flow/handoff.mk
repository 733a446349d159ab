# Hand-off views

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_RECORD ?= runs/handoff.rst
HANDOFF_PERTURB_PS ?= 80
HANDOFF_CHECK_CORNER := ss_100C_1v60

ifneq ($(DESIGN_NAME),dbf_top)

# Views of both levels and of the PLL, in the release folder
# The top's views are written by a sub-make that reads the top's configuration
# first, the same way as the top's stages.
RELEASE ?= $(CURDIR)/build/release
TOP_SDC := $(or $(SDC_FILE),constraints/dbf_top.sdc)
HANDOFF_TOP = $(MAKE) --no-print-directory -f flow/dbf_top/config.mk -f flow/handoff.mk \
  TOP=$(TOP) BEAM_VIEWS=$(BEAM_VIEWS) RELEASE=$(RELEASE) THREADS=$(THREADS)

.PHONY: handoff handoff-views handoff-check-bad
handoff: layouts
	$(MAKE) --no-print-directory handoff-views THREADS=$(THREADS)

# Write the views, check the top's timing model and write the record. Every
# step runs, and the target fails at the end if one of them failed.
handoff-views: beam-handoff pll-handoff
	$(HANDOFF_TOP) top-handoff
	@status=0; \
	$(HANDOFF_TOP) -k liberty-check || status=1; \
	$(HANDOFF_TOP) liberty-check-bad || status=1; \
	python3 scripts/handoff_record.py --release $(RELEASE) --record $(HANDOFF_RECORD) \
	  --database dbf_beam=$(BEAM)/final.odb --database dbf_top=$(TOP)/final.odb \
	  --sdc dbf_beam=$(BEAM_SDC) --sdc dbf_top=$(TOP_SDC) || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff: failed, see $(HANDOFF_RECORD)"; fi; \
	exit $$status

# Check the top's model on a copy with one arc perturbed, which must fail
handoff-check-bad:
	$(HANDOFF_TOP) liberty-check-bad

# Partition
BEAM_RELEASE := $(RELEASE)/dbf_beam
BEAM_HANDOFF := $(addprefix $(BEAM_RELEASE)/dbf_beam,.gds .lef .v .cdl \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: beam-handoff
beam-handoff: $(BEAM_HANDOFF)

$(BEAM_RELEASE)/dbf_beam.gds: $(BEAM)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(BEAM_RELEASE)/dbf_beam.v: $(BEAM)/final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(filter-out %.gds %.v,$(BEAM_HANDOFF)): $(BEAM_RELEASE)/%: $(BEAM_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(BEAM_VIEWS)/dbf_beam_%.spef: $(BEAM_VIEWS)/dbf_beam_%.lib
	test -f $@

# Write the partition's constraints of each mode
$(BEAM_VIEWS)/dbf_beam_%.sdc: $(BEAM)/stamps/views.inputs flow/scripts/mode_sdc.tcl \
    $(BEAM_VIEWS)/dbf_beam_ss_100C_1v60.lib $(BEAM_VIEWS)/dbf_beam_ff_n40C_1v95.lib
	@echo "== dbf_beam constraints, $* mode"
	@mkdir -p $(BEAM)/logs
	FLOW_MODE=$* FLOW_IN=$(BEAM)/final.odb FLOW_VIEWS=$(BEAM_VIEWS) FLOW_OUT=$@ \
	  $(OPENROAD) flow/scripts/mode_sdc.tcl 2>&1 | tee $(BEAM)/logs/sdc_$*.log

# PLL
PLL_RELEASE := $(RELEASE)/dbf_pll
PLL_HANDOFF := $(addprefix $(PLL_RELEASE)/dbf_pll,.lef .spice $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

.PHONY: pll-handoff
pll-handoff: $(PLL_HANDOFF)

$(PLL_RELEASE)/%: views/%
	@mkdir -p $(dir $@)
	cp $< $@

else

# dbf_top, in the sub-make
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
STAMP := flow/scripts/stamp.sh
TOP_VIEWS := $(TOP)/views
TOP_RELEASE := $(RELEASE)/dbf_top
TOP_HANDOFF := $(addprefix $(TOP_RELEASE)/dbf_top,.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
VIEW_CORNER_ss_100C_1v60 := slow
VIEW_CORNER_tt_025C_1v80 := typical
VIEW_CORNER_ff_n40C_1v95 := fast

export FLOW_SDC := $(SDC_FILE)

# Keep the views that only pattern rules name
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/dbf_top_$(corner).lib $(TOP_VIEWS)/dbf_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_VIEWS)/dbf_top_$(mode).sdc)

.PHONY: FORCE top-handoff liberty-check liberty-check-bad
FORCE:

top-handoff: $(TOP_HANDOFF)

$(TOP_RELEASE)/dbf_top.gds: $(TOP)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_RELEASE)/dbf_top.v: $(TOP)/final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(filter-out %.gds %.v,$(TOP_HANDOFF)): $(TOP_RELEASE)/%: $(TOP_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_VIEWS)/dbf_top_%.spef: $(TOP_VIEWS)/dbf_top_%.lib
	test -f $@

# Write the top's views, one corner a session
$(TOP_VIEWS)/dbf_top_%.lib: $(TOP)/stamps/views.inputs
	@echo "== dbf_top views $*"
	@mkdir -p $(TOP_VIEWS) $(TOP)/logs
	FLOW_CORNER=$(VIEW_CORNER_$*) FLOW_IN=$(TOP)/final.odb FLOW_VIEWS=$(TOP_VIEWS) \
	  $(OPENROAD) flow/common/views.tcl 2>&1 | tee $(TOP)/logs/views_$*.log
	test -f $@

$(TOP_VIEWS)/dbf_top.lef: $(TOP_VIEWS)/dbf_top_tt_025C_1v80.lib
	test -f $@

$(TOP)/stamps/views.inputs: $(TOP)/final.odb flow/common/views.tcl flow/common/corners.tcl $(SDC_FILE) \
    $(MACRO_LIBS_SLOW) $(MACRO_LIBS_TYPICAL) $(MACRO_LIBS_FAST) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) THREADS=$(THREADS)

# Write the top's constraints of each mode
$(TOP_VIEWS)/dbf_top_%.sdc: $(TOP)/stamps/views.inputs flow/scripts/mode_sdc.tcl \
    $(TOP_VIEWS)/dbf_top_ss_100C_1v60.lib $(TOP_VIEWS)/dbf_top_ff_n40C_1v95.lib
	@echo "== dbf_top constraints, $* mode"
	@mkdir -p $(TOP)/logs
	FLOW_MODE=$* FLOW_IN=$(TOP)/final.odb FLOW_VIEWS=$(TOP_VIEWS) FLOW_OUT=$@ \
	  $(OPENROAD) flow/scripts/mode_sdc.tcl 2>&1 | tee $(TOP)/logs/sdc_$*.log

# Check the top's timing model against its routed timing at each corner
CHECKS := $(RELEASE)/checks
CHECK_TOP = CHECK_LEVEL=dbf_top CHECK_RELEASE=$(TOP_RELEASE) CHECK_ODB=$(TOP)/final.odb CHECK_SDC=$(SDC_FILE)

liberty-check: $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/checks/liberty_$(corner).pass)

$(TOP)/checks/liberty_%.pass: $(TOP_RELEASE)/dbf_top_%.lib $(TOP_RELEASE)/dbf_top_%.spef $(TOP)/final.odb scripts/check_liberty.tcl
	@echo "== dbf_top Liberty check, $*"
	@mkdir -p $(dir $@) $(CHECKS)
	$(CHECK_TOP) CHECK_CORNER=$* CHECK_REPORT=$(CHECKS)/liberty_dbf_top_$*.txt \
	  $(OPENROAD) scripts/check_liberty.tcl 2>&1 | tee $(TOP)/logs/liberty_check_$*.log
	touch $@

# Passes only if the check fails on the perturbed arc
PERTURBED_REPORT := $(CHECKS)/liberty_dbf_top_$(HANDOFF_CHECK_CORNER)_perturbed.txt
PERTURBED_ARC_FAILS := awk '/^perturbed / { kind = $$2; port = $$3; type = $$5 } \
  /^arc / && $$2 == kind && $$3 == port && $$5 == type && $$NF == "FAIL" { found = 1 } END { exit !found }'

liberty-check-bad: $(TOP_RELEASE)/dbf_top_$(HANDOFF_CHECK_CORNER).lib $(TOP_RELEASE)/dbf_top_$(HANDOFF_CHECK_CORNER).spef
	@echo "== dbf_top Liberty check on a model with $(HANDOFF_PERTURB_PS) ps on one arc, which must fail"
	@mkdir -p $(CHECKS)
	if $(CHECK_TOP) CHECK_CORNER=$(HANDOFF_CHECK_CORNER) CHECK_PERTURB_PS=$(HANDOFF_PERTURB_PS) CHECK_REPORT=$(PERTURBED_REPORT) \
	    $(OPENROAD) scripts/check_liberty.tcl 2>&1 | tee $(TOP)/logs/liberty_check_perturbed.log; then \
	  echo "liberty-check-bad: the check passed a perturbed model"; exit 1; \
	fi
	$(PERTURBED_ARC_FAILS) $(PERTURBED_REPORT)
	@echo "liberty-check-bad: the check failed on the perturbed arc, as it must"

endif
