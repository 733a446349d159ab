# dbf_top synthesis and implementation

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = sky130hd
export DESIGN_NAME = dbf_top

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
    dbf_pkg.sv dbf_top_pkg.sv dbf_clock_gate.sv dbf_clock_mux.sv dbf_sync.sv dbf_reset_sync.sv \
    dbf_align_ram.sv dbf_ref_ctrl.sv dbf_elem_in.sv dbf_calib.sv dbf_align.sv dbf_power_acc.sv \
    dbf_coef_ram.sv dbf_coef_load.sv dbf_cmd_port.sv dbf_cmd.sv dbf_regs.sv dbf_sched.sv dbf_port_stage.sv dbf_top.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dbf_top.sdc

# Macro views
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS ?= $(PROJECT_DIR)/build/flow/dbf_top/sram
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)
PLL_VIEWS ?= $(PROJECT_DIR)/views
BEAM_VIEWS ?= $(PROJECT_DIR)/build/flow/dbf_beam/views
export MACRO_LEFS = $(SRAM_LEFS) $(PLL_VIEWS)/dbf_pll.lef $(BEAM_VIEWS)/dbf_beam.lef
export MACRO_LIBS_SLOW = $(SRAM_LIBS) $(PLL_VIEWS)/dbf_pll_ss_100C_1v60.lib \
    $(BEAM_VIEWS)/dbf_beam_ss_100C_1v60.lib
export MACRO_LIBS_TYPICAL = $(SRAM_LIBS) $(PLL_VIEWS)/dbf_pll_tt_025C_1v80.lib \
    $(BEAM_VIEWS)/dbf_beam_tt_025C_1v80.lib
export MACRO_LIBS_FAST = $(SRAM_LIBS) $(PLL_VIEWS)/dbf_pll_ff_n40C_1v95.lib \
    $(BEAM_VIEWS)/dbf_beam_ff_n40C_1v95.lib

# Synthesis
# Take dbf_beam from its timing view, as a black box without parameters. The
# netlist reader would stop on the parameters that a black box from RTL keeps.
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PLL_VIEWS)/dbf_pll_tt_025C_1v80.lib \
    $(BEAM_VIEWS)/dbf_beam_tt_025C_1v80.lib
# Keep the four port stages apart. Flat synthesis merges equal registers across
# copies, which would leave one port stage driving all four partitions. The
# front end names each copy of a module after its instance.
export SYNTH_KEEP_MODULES = $(foreach k,0 1 2 3,dbf_port_stage$$dbf_top.u_port_stage$(k))
# Give ABC the period in ps. The stock rule reads the SDC's -period, which is in
# ns here, and ABC would then map for a 12 ps clock.
export ABC_CLOCK_PERIOD_IN_PS = 12120

# Floorplan
# Three columns and an east strip: the west column (x 0 to 720 um) with the
# PLL, the alignment SRAMs and the shared logic, the middle column with one
# coefficient SRAM and one row band per partition, and the partitions.
export DIE_AREA = 0 0 2388 2404
export CORE_AREA = 4.6 5.44 2383.26 2399.04
export PLACE_SITE = unithd
export PIN_LAYER_H = met3
export PIN_LAYER_V = met2
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PLL_HALO = 25
export SRAM_HALO = 10
export COEF_TIE_HALO = 15
export SRAM_STRIP_ROWS = 60
export CHANNEL_WIDTH = 40
export WEST_X = 720.0
export ALIGN_A_Y = 620.0
export ALIGN_B_Y = 1320.0
export COEF_X = 760.0
export BEAM_X = 1500.0

# Power grid
# The met4 pitch and offset keep every core strap at least 16 um from each
# macro edge (x 25, 40, 225, 519.8, 760, 1,443.1, 1,500 and 2,340 um), so that
# no strap's via stacks stand beside a macro's pins. At a pitch of 54 um no
# offset clears every edge by more than 3.9 um, and the old offset left a
# strap 0.8 um from the partitions' east edge, beside 118 spacing violations
# at their pins (run top-14). One pair runs in the strip between the
# coefficient SRAMs and the partitions (x 1,461 to 1,470 um). The grid
# generator adds the pairs of the strips that the pitch misses: west of the
# alignment SRAMs (x 13.5 and 20.8 um) and in the east strip (x 2,360.4 and
# 2,376.4 um), as a grid-only trial of this pitch showed.
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_SPACING = 5.0
export PDN_MET4_PITCH = 61.0
export PDN_MET4_OFFSET = 54.6
export PDN_MET5_WIDTH = 3.2
export PDN_MET5_PAIRS = 7
export PDN_MET5_CLEARANCE = 2.0

# Clock tree
# The trunk runs north in the row strip between the west column and the
# coefficient SRAMs. Clock wires are repeated every 700 um: at 300 um the
# repeaters on the 1.3 mm from the root mux to the tree's root and on the
# trunk added 0.9 ns of insertion, while the leaves that set the clock-pin
# slew are far shorter than either length.
export CLOCK_TRUNK_X = 705.0
export CLOCK_MAX_WIRE = 700

# Taps
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

# Scan
export SCAN_CHAINS = 5
export SCAN_MAX_LENGTH = 1000
export SCAN_SKIP = *sync?stage1_q*
export SCAN_STITCH_STAGE = global_place

# Placement
# Run top-12 placed the shared logic at 50 to 94% of the row area in the
# west band, the strip west of the coefficient SRAMs and bands 2 and 3, while
# the rest of the rows stayed empty (the top fills 11% of its rows). Global
# routing then overflowed at the west mouth of band 2 (197 tracks, GRT-0116).
# At a lower target the same logic spreads over about 1.6 times the area.
export PLACE_DENSITY = 0.35
