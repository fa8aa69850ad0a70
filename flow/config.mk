# Taree flow settings

# Design
DESIGN                  := taree
RANKS_PER_CYCLE         := 2
THREADS                 := 8
PLATFORM_DIR            := $(FLOW_HOME)/platforms/asap7
LIB_DIR                 := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR                 := $(PLATFORM_DIR)/lef

# Libraries
# The first threshold voltage gives the flops, clock gates and clock buffers.
VT_TAGS                 := L R SL
VT_NAMES                := LVT RVT SLVT
PRIMARY_VT              := L
corner_libs             = $(foreach vt,$(VT_NAMES),\
                           $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS                 := $(call corner_libs,SS)
LIBS_FF                 := $(call corner_libs,FF)
LIBS_TT                 := $(call corner_libs,TT)
FLOP_LIB                := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TECH_LEF                := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS               := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS                := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACROS                  := fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
MACRO_LEFS              := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS              := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
RC_TCL                  := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES               := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH            := $(PLATFORM_DIR)/KLayout/asap7.lyt
TRACKS_TCL              := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SITE                    := asap7sc7p5t

# Synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, and no flop may have an asynchronous set or reset.
CLOCK_GATE_CELL         := ICGx1_ASAP7_75t_$(PRIMARY_VT)
CLOCK_GATE_MIN          := 4
TIE_HIGH                := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
TIE_LOW                 := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
DONT_USE                := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNTH_PERIOD_PS         := 1250
ABC_DRIVER              := BUFx4_ASAP7_75t_$(PRIMARY_VT)
ABC_LOAD_FF             := 4
SLVT_MAX_PCT            := 28

# Floorplan
CORE_UTIL_PCT           := 50
OUTLINE_ASPECT          := 0.5
CORE_MARGIN_UM          := 2.16
MACRO_HALO_UM           := 2.0
LANE_CHANNEL_UM         := 15.0
LANE_GAP_UM             := 4.0
TAP_CELL                := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
TAP_DISTANCE_UM         := 25
ROW_MIN_WIDTH_UM        := 6.5
PIN_LAYER_H             := M4
PIN_LAYER_V             := M5

# Power grid
# The straps' widths and pitches follow from the current and the drop budget in doc/floorplan.rst (Power grid).
M5_STRAP_WIDTH_UM       := 0.12
M5_STRAP_SPACING_UM     := 0.168
M5_STRAP_PITCH_UM       := 10.8
M5_STRAP_OFFSET_UM      := 1.38
M8_STRAP_WIDTH_UM       := 0.288
M8_STRAP_PITCH_UM       := 2.7
M8_STRAP_OFFSET_UM      := 1.35
M9_STRAP_WIDTH_UM       := 1.6
M9_STRAP_PITCH_UM       := 5.4
M9_STRAP_OFFSET_UM      := 4.0
MACRO_M5_WIDTH_UM       := 0.216
MACRO_M5_SPACING_UM     := 0.216
MACRO_M5_PITCH_UM       := 1.08
MACRO_M5_OFFSET_UM      := 0.3

# Scan
SCAN_CHAINS             := 8

# Placement
# The movable cells fill 39% of the area that the macros and halos leave. At a target of 0.62 (run r06) the placer packed them
# into three fifths of it, left the eastern fifth empty, and detailed routing found 41,000 violations, most of them on M2.
# A target just above the fill spreads them over the whole core.
PLACE_DENSITY           := 0.45
PAD_CELLS               := AO221x* AO32x* OA22x* OA211x*
PAD_SITES               := 1
MAX_FANOUT              := 32
MIN_LAYER               := M2
MAX_LAYER               := M7
MIN_CLOCK_LAYER         := M4

# Clock tree and timing repair
CLOCK_WIRE_LAYER        := M5
CLOCK_GATE_FANOUT       := 16
CLOCK_GATE_DRIVE_CELL   := ICGx5_ASAP7_75t_$(PRIMARY_VT)
CLOCK_GATE_SPAN_UM      := 40
CLOCK_GATE_CLUSTER      := 8
CLOCK_GATE_CLUSTER_UM   := 50
CLOCK_SLEW_PS           := 60
CLOCK_PORT_MARGIN_PS    := 30
CLOCK_SINK_SPAN_UM      := 40
CLOCK_SINK_CELL         := BUFx4_ASAP7_75t_$(PRIMARY_VT)
MACRO_CLOCK_LEVELS      := 2
CLOCK_BUFFERS           := BUFx4_ASAP7_75t_$(PRIMARY_VT) BUFx8_ASAP7_75t_$(PRIMARY_VT) BUFx12_ASAP7_75t_$(PRIMARY_VT)
HOLD_MARGIN_PS          := 10
HOLD_CELLS              := HB1xp67_ASAP7_75t_$(PRIMARY_VT) HB2xp67_ASAP7_75t_$(PRIMARY_VT) HB3xp67_ASAP7_75t_$(PRIMARY_VT) HB4xp67_ASAP7_75t_$(PRIMARY_VT)
SETUP_REPAIR_TNS_PCT    := 5
SETUP_REPAIR_ITERATIONS := 10

# Timing ECO on the routed database
# Between the hold repair and sign-off, routing every net again took up to 7.7 ps of hold at FF from an endpoint that the
# repair left under 30 ps, and 5.6 ps at the 99.9th percentile, in run r16 with the nets of new cells and the signal nets
# whose pins changed estimated (runs/r19_hold_margin.rst). The repair keeps that percentile plus 8 ps, so that such an
# endpoint keeps at least 6 ps after routing. Paths from the inputs keep 8 ps more: the routing after the ECO moved the
# path from scan_in[1] to a scan input by 14.5 ps in run r11.
ECO_HOLD_MARGIN_PS      := 14
# Rounds of hold repair, each followed by a fresh estimate of the new and changed nets
ECO_HOLD_ROUNDS         := 2
ECO_PORT_HOLD_EXTRA_PS  := 8
# Nets whose wires the ECO drops before routing again: 'changed' (nets on new, resized or moved cells) or 'all' (every
# signal net, keeping its guides), for when the router cannot finish around the old wires.
ECO_REROUTE             := all
# Sizing on the extracted wires: paths below this setup slack, cells on them slewing slower than this, and passes
ECO_SIZE_MARGIN_PS      := 10
ECO_SIZE_SLEW_PS        := 80
ECO_SIZE_PASSES         := 3
# Passes of threshold voltage swaps on the paths still under the sizing margin, before the ECO's routing and after it
ECO_VT_PASSES           := 3
# Slew bound of the ECO session, below the cells' own 320 ps: the pins over it get stronger drivers. Run r11 sized up to
# the 320 ps limit on the ECO's extraction and left 15 pins between 320 and 332.4 ps in sign-off, 4% over.
ECO_SLEW_LIMIT_PS       := 295
# Buffer beside the driver of each net that sizing and the resizer leave over that bound
ECO_SLEW_BUFFER         := BUFx6f_ASAP7_75t_$(PRIMARY_VT)
# Buffers in front of the clock pins of gates whose enables miss setup: cell, setup margin kept, and most buffers a gate
ECO_SKEW_CELL           := BUFx2_ASAP7_75t_$(PRIMARY_VT)
ECO_SKEW_MARGIN_PS      := 10
ECO_SKEW_BUFFERS        := 4
# Port registers later than the clk registers' mean by more than this, at SS on the extracted wires, move one buffer up
# the tree (sign-off bounds the distance at 62.5 ps)
ECO_PORT_MARGIN_PS      := 40
# Each leaf net's late port registers move onto a buffer of their own, beside the driver of the net above the leaf and fed
# from the net one or two levels above the leaf; its output wire is estimated at the clock layer's capacitance (M5 in the
# platform's RC table) over the half perimeter of its pins. Run r13 hung the registers on the net above directly, which
# met the port skew and broke the clock slew at TT (102.5 ps); one level above with a buffer of their own brought them
# only from 392.0 to 378.2 ps against a mean of 331.6 on the ECO's estimate of run r13's routed database, two levels to
# 326.8 ps.
ECO_TAP_CELL            := BUFx12_ASAP7_75t_$(PRIMARY_VT)
ECO_TAP_CAP_FF_PER_UM   := 0.17
ECO_TAP_LEVELS          := 2

# Hold left after the ECO's routing, on its extraction: cells of the paths under this margin move to a slower threshold
# voltage of the same outline, while every path through them keeps the setup margin. It catches what no margin of the
# repair covers: in run r16 the ECO's routing made net13779 half as resistive as the first routing had (3.0 against
# 5.9 kOhm), and u_lane_2.content_first[8]_reg, which the repair had seen at 46.9 ps, kept 3.2 ps of hold at FF.
ECO_ROUTED_HOLD_MARGIN_PS := 8
ECO_SWAP_SETUP_MARGIN_PS  := 10

# Routed fix of what the ECO leaves: setup margin sought at the failing registers, hold margin kept by the repair that
# follows, the hold floor a capture buffer may reach before that repair, the capture buffer and at most this many a leaf
# net, and the buffer set at the centre of the loads of a net over its slew limit
FIX_SETUP_MARGIN_PS     := 10
FIX_HOLD_MARGIN_PS      := 8
FIX_HOLD_FLOOR_PS       := -30
FIX_SKEW_CELL           := BUFx2_ASAP7_75t_$(PRIMARY_VT)
FIX_SKEW_BUFFERS        := 3
FIX_SLEW_CELL           := BUFx6f_ASAP7_75t_$(PRIMARY_VT)

# Legalization after the clock tree, the repairs on the global routes and the ECO may move a cell this far (x y, um).
# The default search of 500 sites by 100 rows (27 um each way) did not reach out of a macro: in run r14 the repair on the
# global routes put a long-wire buffer (wire23226) where no row lay within it, and legalization stopped (DPL-0036). The
# search takes the nearest legal site, so a cell that the default search places lands where it did.
DPL_MAX_DISPLACEMENT_UM := 100 60

# Routing and fill
ROUTE_ADJUSTMENT        := 0.25
# M2 carries most of the cells' pin access, and held 21,000 of the 46,370 detailed-routing violations of run r06 at 0.25.
ROUTE_ADJUSTMENT_M2     := 0.5
# M3 and M4 take the common adjustment unless a run sets its own (a trial of run r09 set 0.5 and 0.35 with 0.65 on M2).
ROUTE_ADJUSTMENT_M3     := 0.25
ROUTE_ADJUSTMENT_M4     := 0.25
# The last detailed-routing iteration, counted from 0; the router stops earlier once it finds no violation.
ROUTE_ITERATIONS        := 64
# Detailed routing keeps 8 threads. Its memory does not depend on the count: at 4 threads the first iteration held as much
# as at 8 (run r17), since the router keeps every worker of a batch until the batch ends, whatever the threads.
ROUTE_THREADS           := 8
# The detailed router's gcells are this many of the global router's on each side. Doubled, the stage peaked at 21.1 GB and
# took 58 minutes, where it took 38.1 GB and 50 minutes on the global router's grid (run r17).
ROUTE_GCELL_SCALE       := 2
FILL_CELLS              := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                           DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
