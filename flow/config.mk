# kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef
TECH_LEF      = $(LEF_DIR)/asap7_tech_1x_201209.lef
MACROS        = fakeram_256x128 fakeram7_64x256 fakeram7_128x64

# LVT comes first, so flops, ties and clock buffers are LVT
VT_TAGS       = L R SL
VT_NAMES      = LVT RVT SLVT
cell_libs     = $(foreach vt,$(VT_NAMES),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS     = $(call cell_libs,SS)
FAST_LIBS     = $(call cell_libs,FF)
MACRO_LIBS    = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
FLOP_LIB      = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
CELL_LEFS     = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS    = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH later
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_UNITS   = pucch_ingress pucch_regs pucch_sched pucch_seqgen pucch_chest \
                pucch_chol pucch_rebuf pucch_combine pucch_search pucch_egress
# ABC's delay model leaves out clock-to-Q and the derate, and at 620 its stages measured about 720 ps in STA
SYNTH_DELAY_PS = 500
TIE_HIGH      = TIEHIx1_ASAP7_75t_L H
TIE_LOW       = TIELOx1_ASAP7_75t_L L
PASS_BUFFER   = BUFx2_ASAP7_75t_L A Y

# floorplan
CORE_UTILIZATION = 46
DIE_ASPECT    = 1.4
# the outline that these gave at RTL freeze (run 013), on the row and site grid
DIE_WIDTH     = 286.524
DIE_HEIGHT    = 204.660
CORE_MARGIN   = 2.16
MACRO_HALO    = 2.16
PIN_CHANNEL   = 20
EAST_BAND     = 84
TAP_CELL      = TAPCELL_ASAP7_75t_L
TAP_DISTANCE  = 25

# power grid
POWER_PIN_LAYER = M9

# placement
# at 0.58 the cells filled about four fifths of the core and detailed routing did not converge (run 009);
# at 0.44 they fill the whole core, but hold repair on routing estimates ran for over half an hour, and
# 0.50 reached global routing with setup and hold met (run 011)
PLACE_DENSITY = 0.50
PLACE_TIMING_DRIVEN = 1
CLOCK_LATENCY_PS = 300
CLOCK_SKEW_PS = 30

# scan
SCAN_CHAINS   = 8
SCAN_BAND     = 2.16
SCAN_OUT_GATE = AND2x2_ASAP7_75t_L

# clock tree and repair
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS   = BUFx12_ASAP7_75t_L
# leaves of 16 sinks within 20 um: run 020's routed leaves of 30 sinks within 40 um clocked up to 66.5 ps
# at TT against the 60 ps limit (regs' context gates), and on run 019's placement 16 within 20 left the
# mean register clock 6 ps later than 30 within 40 and the worst skew 13 ps smaller
CTS_CLUSTER_SIZE = 16
CTS_CLUSTER_DIAMETER = 20
# registers of a leaf whose clock edge at SS exceeds this on the placement's wires get a leaf buffer of
# their own (the routed wires of run 020 read up to 50% more than the placement's at dense leaves)
CTS_LEAF_SLEW_PS = 40
# memory clock pins arrive this much ahead of the mean register clock at SS
MEMORY_CLOCK_LEAD_PS = 50
# port registers later than this against the mean register clock at SS are clocked earlier
PORT_CLOCK_LIMIT_PS = 20
# run 011 lost 10 ps of setup from global routing to the extracted wires (-4.2 ps against a margin of
# 5), and routed wires took 24 loads of buffered nets in pucch_chol 27 ps over the 320 ps slew limit
# with a 10% slew margin. A hold margin of 20 ps put 17,464 hold buffers on 15,802 endpoints, most of
# them scan inputs between neighbouring flops (run 012), so hold keeps 10 ps
SETUP_MARGIN_PS = 15
HOLD_MARGIN_PS = 10
MAX_UTILIZATION = 70
SLEW_MARGIN_PCT = 25

# routing
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS  = M4-M7
# half of each layer's tracks are kept from global routing for pin access and detours in detailed routing
ROUTE_ADJUSTMENT = 0.5
ROUTE_ITERATIONS = 64
# the ECO on extracted parasitics repairs hold to this margin
# routed wires took about 30 ps of hold from paths that global routing left at +9.8 ps (run 012)
ECO_HOLD_MARGIN_PS = 5
# ECO_REPAIR 1 inserts hold buffers and routes again; its detailed route reworks the whole block like a
# first routing iteration (36 min on 12 threads in run 012), and on run 012's database it ran out of
# memory at 39 GB (run 016). ECO_REPAIR 2 swaps cells on the missing paths to their RVT versions, which
# keeps every cell and wire in place: on run 013's routed database it took hold at FF from -12.7 ps to
# -7.4 ps with 82 swaps and left setup at +17.9 ps (run 018). It first puts in RVT the port taps whose
# registers the routed wires clock more than PORT_CLOCK_LIMIT_PS ahead of the mean register clock.
ECO_REPAIR = 2
# a cell is swapped only where its output has this much setup slack at SS, and the swaps stop after
# this many rounds
ECO_SWAP_SETUP_GUARD_PS = 40
# an endpoint under the hold margin whose path has no cell to swap (a port straight into a flop) is
# clocked earlier by swaps on its clock path until it has this much hold slack: sign-off's shift mode
# counts the scan port budgets from a mean register clock 12 to 14 ps earlier than the flow's (run 022)
ECO_CAPTURE_MARGIN_PS = 30
ECO_SWAP_ROUNDS = 20
# sign-off holds register clock pins to 60 ps at TT, and its figure equalled the flow's to 0.001 ps on
# run 020 (83.765 ps at chest.pushed), so the clock slew ECO, whose detailed route reworks the whole
# block, acts only on pins within 2 ps of the limit
ECO_SLEW_TARGET_PS = 58
TYPICAL_LIBS  = $(call cell_libs,TT)

# finishing
# each threshold flavour needs fill of its own (DPL-0050 with LVT fill alone, run 011)
FILL_CELLS    = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L $(FILL_CELLS)
KLAYOUT_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS      = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# tools
PYTHON_EXE ?= python3
