# THREADS
# Placement and repair give the same result only at the same thread count
THREADS ?= 8

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
MACRO_NAMES := fakeregfile_32x46 fakeregfile_64x64
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# THRESHOLD VOLTAGES
# The first Vt gives the flops, ties and taps. SLVT LEF is loaded from the floorplan on, so that a
# later repair can swap to it without a new database.
VT_LIST := LVT RVT
REPAIR_VT_LIST := LVT RVT
LEF_VT_LIST := LVT RVT SLVT
SLVT_LIMIT_PCT := 28

vt_tag = $(patsubst %VT,%,$(1))
cell_lefs = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
corner_libs = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)

PRIMARY_TAG := $(call vt_tag,$(firstword $(VT_LIST)))
CELL_LEFS := $(call cell_lefs,$(LEF_VT_LIST))
SYNTH_LIBS := $(call corner_libs,$(VT_LIST),SS)
FLOP_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
SLOW_LIBS := $(call corner_libs,$(REPAIR_VT_LIST),SS) $(MACRO_LIBS)
FAST_LIBS := $(call corner_libs,$(REPAIR_VT_LIST),FF) $(MACRO_LIBS)

# CELLS
# The platform's list, plus DFFHQx4 (no scan twin), the flops with asynchronous set or reset, the
# falling-edge flops and the latches, so that every flop maps to a DFFHQN
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*
TIE_HIGH := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIE_LOW := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
SITE := asap7sc7p5t

# SYNTHESIS
CLOCK_PERIOD_PS := 1250
ABC_DRIVER := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
ABC_LOAD_FF := 3.898

# FLOORPLAN
# Core outline in um, 1.6 to 1 with the long edge north, in whole sites and rows. The tree and repair
# took cells, taps and macros from 7,978 to 8,429 um2 (run place4 to its tree), and 46 % of the core is
# the final target, so the core is 18,412 um2 with room for the routed repair. The placed database,
# before the tree, is held to the share that leaves that growth.
CORE_WIDTH := 171.774
CORE_HEIGHT := 107.19
CORE_MARGIN := 4
PLACED_UTILISATION_PCT := 43.4
FINAL_UTILISATION_PCT := 46
TAP_DISTANCE := 25
MACRO_HALO := 2.0
PAIR_CHANNEL := 10.0
PAIR_ROW_CENTRE := 0.62
HOLD_ROOM := 5.0
HOLD_ROOM_DENSITY := 50

# PLACEMENT
PLACE_DENSITY := 0.62
SCAN_CHAINS := 16

# CLOCK TREE AND REPAIR
# Repair after the tree may also use SLVT. The share is counted at every stage against SLVT_LIMIT_PCT.
CLOSE_VT_LIST := LVT RVT SLVT
CLOSE_SLOW_LIBS := $(call corner_libs,$(CLOSE_VT_LIST),SS) $(MACRO_LIBS)
CLOSE_FAST_LIBS := $(call corner_libs,$(CLOSE_VT_LIST),FF) $(MACRO_LIBS)
# The clock report also holds the tree to its limits at TT
CLOSE_TYPICAL_LIBS := $(call corner_libs,$(CLOSE_VT_LIST),TT) $(MACRO_LIBS)
SHIFT_SDC := constraints/vds_shift.sdc
CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_$(PRIMARY_TAG)
CTS_BUFFERS := BUFx4_ASAP7_75t_$(PRIMARY_TAG) BUFx8_ASAP7_75t_$(PRIMARY_TAG) BUFx12f_ASAP7_75t_$(PRIMARY_TAG)
# A bank's clock buffer is fed from two levels above the flops' leaf buffers. Fed from one level above,
# the long feed wire left the banks about 40 ps behind the flops at SS.
CTS_MACRO_FEED_LEVEL := 2
# Routed setup came out about 25 ps below the global-route estimate, so repair aims 40 ps above zero
SETUP_MARGIN_PS := 40
HOLD_MARGIN_PS := 5

# ROUTING
# Detailed routing starts only when repair at global route has come within these floors
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
ROUTE_LAYER_ADJUSTMENT := 0.25
ROUTE_SETUP_FLOOR_PS := -150
ROUTE_HOLD_FLOOR_PS := -50
ROUTE_END_ITERATION := 64
# Repair on the routed database reads the extracted wires, which sign-off's matched within 1 ps on
# run route1, so its margins are small
ROUTED_SETUP_MARGIN_PS := 10
ROUTED_HOLD_MARGIN_PS := 5
ROUTED_SLEW_MARGIN_PCT := 5
# Cells within this reach of a new or resized cell are routed again as well
ROUTED_REROUTE_REACH_UM := 0.3
# Routing fix after repair: the cells within this reach of a violation are routed again, for at most
# this many rounds; above this many violations, every signal net is routed again
FIX_REACH_UM := 1.0
FIX_ROUNDS := 3
FIX_LOCAL_MAX := 200
# Setup slack at SS that stages A and S hold for the late changes: the larger patch cost in each stage
# (412.4 ps in A and 330.5 ps in S, ECO (b) on run route4's database) and 25 ps for legalisation and routing
RESERVE_A_PS := 440
RESERVE_S_PS := 360
# An ECO's repair estimates the nets it changes from placement, which read 65 ps better than the wires
# routed after it on ECO (b), so it runs again on the new extraction up to this many times
ECO_REPAIR_ROUNDS := 3

# FINISHING
# The banks have no layout in the kit, so their cells stay empty in the GDS
FILL_CELLS := $(foreach vt,$(LEF_VT_LIST),FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)) FILLER_ASAP7_75t_$(call vt_tag,$(vt)))
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES := $(foreach vt,$(LEF_VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*

# CLOCK LIMITS
# At every flop and bank clock pin, at SS and FF
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_SKEW_LIMIT_PS := 80
