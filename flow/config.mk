# DESIGN
export DESIGN := lochan_fw
export DESIGN_JSON ?= design.json
export BUILD := build/$(DESIGN)
export RTL_FILES = $(shell jq -r '.files | join(" ")' $(DESIGN_JSON))

# Runs repeat exactly only at a fixed thread count.
export THREADS := 8

# KIT AND PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export SLOW_LIBS := $(CELL_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIBS := $(CELL_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_fast_1p32V_m55C.lib)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export SRAM_GDS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)

# SYNTHESIS
export CLOCK_PERIOD_PS := 8000
export DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*
export TIEHI_CELL := sg13g2_tiehi L_HI
export TIELO_CELL := sg13g2_tielo L_LO
export MIN_BUFFER_CELL := sg13g2_buf_1 A X

# CONSTRAINTS
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc

# PLACEMENT
export PLACE_DENSITY := 0.60
export TIMING_DRIVEN := 1
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# CLOCK TREE
export CTS_INPUT := 5_1_stitch.odb
export SETUP_MARGIN := 0.05
export HOLD_MARGIN := 0.08

# GLOBAL ROUTE
# Setup margin of the repairs at the end of the tree stage and at global route, whose estimates
# read 0.28 to 0.54 ns better than the extraction on run 14's worst paths even with fitted layer
# values (flow/layer_rc.tcl).
export GRT_SETUP_MARGIN := 0.30
# The stash compare registers are repaired at global route to a margin of their own, which
# covers their gap of up to 0.47 ns between estimate and extraction (run 15) and leaves the
# routed repair its 0.05 ns (flow/grt.tcl).
export GRT_STASH_MARGIN := 0.55
# Hold at global route: every endpoint to GRT_HOLD_MARGIN, which covers the largest loss of
# 0.120 ns from estimate to extraction outside the scan inputs, and the scan chains' first
# registers to GRT_SCAN_HOLD_MARGIN, which covers their loss of up to 0.247 ns (run 17,
# runs/17_hold_gap.txt; flow/grt.tcl).
export GRT_HOLD_MARGIN := 0.14
export GRT_SCAN_HOLD_MARGIN := 0.30

# ROUTING
# Global-route adjustments by layer. Metal2 carries most pin access and is kept emptier. Metal3
# and Metal5 carry the offer channel's traffic west through its mouth, where 0.50 and 0.25 on
# Metal3 overflowed.
export LAYER_ADJUSTMENTS := Metal2 0.40 Metal3 0.15 Metal4 0.10 Metal5 0.05
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# STREAM
# The SRAM views hold empty placeholder cells.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
