# design and inputs
set DESIGN_NAME kvsq
set PLATFORM_TCL build/platform/platform.tcl
set SYNTH_NETLIST [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/synth/kvsq.v"}]
set SDC_FILE constraints/kvsq_func.sdc
set PNR_DIR [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set REPORTS_DIR $PNR_DIR/reports
set NUM_CORES 8

# libraries
set LIB_CORNER SS
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
set CORE_UTILIZATION 48
# die at RTL freeze, width and height in um
set FROZEN_DIE {254.394 65.340}
# height over width
set CORE_ASPECT_RATIO 0.25
set CORE_MARGIN 1.08
set SLICE_COUNT 8
set SLICE_PATTERN {slice\D{0,2}(\d+)}
set CENTRAL_MODULES {u_cam|u_ctl|u_enq}
set MACRO_MASTER fakeregfile_64x64
set MACRO_ORIENTATION R0
set MACRO_HALO_X 2.16
set MACRO_HALO_Y 1.08
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAP_DISTANCE 30

# pins
set IO_PLACER_H M4
set IO_PLACER_V {M3 M5}
set IO_MIN_TRACKS 2
set IO_EDGE_MARGIN 1.0

# power grid
set PDN_PIN_LAYER M7
set PDN_M6_LINE_WIDTH 0.032
set PDN_M6_LINES 6
set PDN_M6_STRAP_PITCH 10.26
# The kit's wide power vias make V6 bars as wide as the strap only at 0.288 um.
set PDN_M7_STRAP_WIDTH 0.288
set PDN_M7_STRAP_SPACING 0.16
set PDN_M7_STRAP_PITCH 6.4
set PDN_CUT_PITCH {0.322 0.078}
set PDN_BANK_M5_WIDTH 0.216
set PDN_BANK_M5_PITCH 2.4
set PDN_BANK_M6_WIDTH 0.288
set PDN_BANK_M6_PITCH 4.32
set PDN_BANK_HALO 0.54

# scan
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_CORE_CLOCK clk
set SCAN_CORE_CHAINS 16
set SCAN_REGISTER_CLOCK apb_clk
set SCAN_ENABLE scan_en
set SCAN_IN scan_in
set SCAN_OUT scan_out
set SCAN_BALANCE_PCT 5
set SCAN_SYNC_PATTERN {sync}
set SCAN_ASYNC_PORTS {rst_n apb_rst_n}
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_L
# longest detour, in um, that a chain takes to stay on one clock net
set SCAN_DOMAIN_DETOUR 15

# routing layers
set MIN_ROUTING_LAYER M2
set MIN_CLK_ROUTING_LAYER M4
set MAX_ROUTING_LAYER M7

# placement
set PLACE_DENSITY 0.62
set REGION_FANOUT 32
set GPL_TIMING_DRIVEN 1

# repair
set SLEW_MARGIN 10
set CAP_MARGIN 10
set SETUP_SLACK_MARGIN 0.0

# detailed placement
set DPL_MAX_DISPLACEMENT {40 10}

# timing corners from the clock tree on, each with its process
set TIMING_CORNERS {slow SS fast FF}

# buffers that the clock tree stage puts at unbuffered ports
set PORT_BUFFER BUFx2_ASAP7_75t_L

# clock tree, times in ps
set CTS_TRUNK_CLOCK clk
set CTS_TRUNK_LEVELS 3
set CTS_TRUNK_BUFFER BUFx16f_ASAP7_75t_L
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set CTS_SINK_CLUSTER_SIZE 24
set CTS_MAX_SKEW 20
set CTS_TAP_TOLERANCE 15
set CTS_TAP_DELAY_BUFFER BUFx12f_ASAP7_75t_L
set CTS_TAP_DELAY_ROUNDS 4
set CTS_WIRE_LAYER M5
set CTS_NDR_WIDTH *1
set CTS_NDR_SPACING *2
set CTS_TRUNK_LAYERS M6-M7
# banks clocked this much before the registers that drive them
set CTS_BANK_EARLY 60
set CTS_BANK_RADIUS 30
set CTS_BANK_BUFFER BUFx12f_ASAP7_75t_L

# repair after the tree, in ps
set CTS_SETUP_MARGIN 0
set HOLD_SLACK_MARGIN 5
# delay cells, barred from every other repair
set HOLD_DELAY_CELLS {HB*xp67_ASAP7_75t_*}
# delay cell at a pin by the hold slack that it must make up, at the fast corner
set HOLD_DELAY_TABLE {8 HB1xp67_ASAP7_75t_L 1e9 HB4xp67_ASAP7_75t_L}
set HOLD_DELAY_ROUNDS 4

# global route
set GRT_LAYER_ADJUSTMENTS {M2-M7 0.25}
set GRT_CONGESTION_ITERATIONS 100
set GRT_SETUP_MARGIN 0
set GRT_HOLD_MARGIN 5
set GRT_HOLD_PIN_LIMIT 300

# detailed route
set DRT_END_ITERATION 64

# fill
set FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scripted repair on the routed database, in ps, one corner a session
# Setup reads about 15 ps better at sign-off than here, so the margin keeps
# the routed block at the slack it closed with before the hold work.
set ECO_SETUP_MARGIN 115
set ECO_HOLD_MARGIN 6
set ECO_HOLD_PIN_LIMIT 100

# GDS; the banks have no layout of their own
set GDS_ALLOW_EMPTY {fake.*}

# a speed grade's own settings, read over these
if {[info exists ::env(PNR_GRADE)] && $::env(PNR_GRADE) ne ""} {
    source [file join [file dirname [info script]] grade_$::env(PNR_GRADE).tcl]
}
