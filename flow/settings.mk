# constraints: mode pins that layout leaves free
export FLOW_FREE_PORTS ?= scan_en bist_mode

# synthesis
export TAPS ?= 77
export SYNTH_EFFORT ?= medium
export SYNTH_CLOCK_GATE ?= sg13g2_slgcp_1
export SYNTH_CLOCK_GATE_MIN_BITS ?= 4

# floorplan
export CORE_UTILIZATION ?= 0.52
# the frozen outline: core width and height in um (the die follows)
export CORE_SIZE ?= 2089.92 1920.24
export CORE_ASPECT ?= 1.09
export CELL_GROWTH ?= 1.22
# the log SRAMs stack beside the left groups (left) or beside the notch (notch)
export LOG_STACK ?= left
# rows kept free above the log SRAMs, in um
export LOG_TOP_GAP ?= 0
export BAND_DEPTH ?= 150
export BAND_LANE_DEPTH ?= 100
export MACRO_HALO ?= 10
export CHANNEL_USAGE ?= 0.85
export CHANNEL_LENGTHWISE ?= 0.25
export PITCH_VERTICAL ?= 0.42
export PITCH_HORIZONTAL ?= 0.48
export ROW_HEIGHT ?= 3.78
export SITE_WIDTH ?= 0.48
export CORE_TO_PADS ?= 40
export IO_LENGTH ?= 180
export IO_BONDPAD_SIZE ?= 70
export IO_SEALRING_OFFSET ?= 70

# cells that the RTL instantiates and layout must keep
export KEEP_MASTERS ?= sg13g2_dlygate4sd2_1 sg13g2_mux4_1 sg13g2_mux2_1 sg13g2_slgcp_1
export KEEP_NET_MASTERS ?= sg13g2_dlygate4sd2_1 sg13g2_mux4_1

# pad order: left and right from top and bottom ends as listed, bottom and top left to right
export PADS_LEFT ?= VDD dq0[7] dq0[6] dq0[5] dq0[4] dqs0 dq0[3] dq0[2] dq0[1] dq0[0] VSS \
  dq1[7] dq1[6] dq1[5] dq1[4] dqs1 dq1[3] dq1[2] dq1[1] dq1[0] VDD
export PADS_BOTTOM ?= VSS dq2[7] dq2[6] dq2[5] dq2[4] dqs2 dq2[3] dq2[2] dq2[1] dq2[0] VDD \
  dq3[7] dq3[6] dq3[5] dq3[4] dqs3 dq3[3] dq3[2] dq3[1] dq3[0] VSS
export PADS_TOP ?= rst_n cmd_valid cmd_pos[5] cmd_pos[4] cmd_pos[3] cmd_pos[2] cmd_pos[1] cmd_pos[0] \
  clk sts_done sts_fail sts_alert VDD VSS IOVDD IOVSS
export PADS_RIGHT ?= ring_clk ring_rst_n ring_en ring_in ring_out test_mode scan_en bist_mode \
  scan_in[1] scan_in[0] scan_out[1] scan_out[0] VDD VSS IOVDD IOVSS

# placement and routing
export SIGNAL_LAYERS ?= Metal2-Metal5
export PLACE_DENSITY ?= 0.60

# scan
export SCAN_SYNC_FIRST ?= *stage1*
# flops that hold still in the functional mode, for the chains' last flops
# (the ring's settings: sign-off holds the BIST's registers constant in scan
# shift, where bist_mode is low, and then leaves a scan output on one untimed)
export SCAN_CHAIN_END ?= u_core.u_ring.read_latency* u_core.u_ring.group_adjust* u_core.u_ring.hold_release* \
  u_core.u_ring.vote_threshold* u_core.u_ring.tap_offset* u_core.u_ring.min_window*

# clk tree: regions with a tap each, taps per hub, the root buffer's drop
# below the pad in um, cells by stage, and the slew that sizing aims at on
# every load (slow corner, placement estimates); the trunk and the upper
# stages route on CLOCK_LAYERS
export CLOCK_REGIONS ?= 8
export CLOCK_HUB_FANOUT ?= 4
export CLOCK_ROOT_DROP ?= 20
export CLOCK_CELL_TRUNK ?= sg13g2_buf_16
export CLOCK_CELL_TAP ?= sg13g2_buf_16
export CLOCK_CELL_UPPER ?= sg13g2_buf_8
export CLOCK_CELL_LEAF ?= sg13g2_buf_4
export CLOCK_LEAF_SPAN ?= 150
export CLOCK_UPPER_SPAN ?= 400
export CLOCK_CELL_PASS ?= sg13g2_buf_1
export CLOCK_CELL_STATUS ?= sg13g2_buf_4
export CLOCK_SLEW_TARGET ?= 0.15
export CLOCK_LAYERS ?= Metal4-Metal5

# balance on the routed wires: rounds, the share of registers below the
# aim, the slew allowed on a resized buffer's loads and on an early pin
# (slow; sign-off's clock check allows 150 ps at typical, about 0.24 ns at
# slow), the weight of fast-corner errors (the ratio of the spread targets
# 0.25 and 0.15 ns), how early a whole branch must be for a delay cell, the
# largest size a buffer may grow to, and the window that the taps are
# trimmed to
export CLOCK_BALANCE_ROUNDS ?= 3
export CLOCK_BALANCE_AIM ?= 0.5
export CLOCK_BALANCE_SLEW ?= 0.2
export CLOCK_BALANCE_FAST_WEIGHT ?= 1.67
export CLOCK_BALANCE_EARLY ?= 0.05
export CLOCK_BALANCE_LARGEST ?= sg13g2_buf_8
export CLOCK_TAP_WINDOW ?= 0.03

# tree builder, for the strobe and ring clocks, and routing
export CTS_MAX_SKEW ?= 0.3
export CTS_MAX_SLEW ?= 0.2
export CLOCK_ADVANCE ?= 0.25
export CLOCK_ADVANCE_SRAM ?= 1.0
export CLOCK_ADVANCE_SRAM_FAST ?= 0.4
# how far, in um, the buffer that an advanced clock pin hangs on may stand
# from it; a log SRAM's clock pin hung on a buffer across its macro came to
# 1.3 to 1.7 ns of slew at slow
export CLOCK_ADVANCE_REACH ?= 300

# hold margins of the repairs, from the timer correlation (make hold_margins)
include flow/hold_margins.mk

# load margin of the repairs on the routed layout, in percent
export ECO_CAP_MARGIN ?= 10
# rounds of moving the cells at the router's last markers and routing again
export ECO_MARKER_ROUNDS ?= 3

# spare cells: a cluster at the registers' centre of each unit listed, more on
# a grid between them, none within SPARE_KEEPOUT um of a fence, blockage or
# macro halo
export SPARE_UNITS ?= u_core.u_sequencer.group[0]. u_core.u_sequencer.group[1]. u_core.u_sequencer.group[2]. \
  u_core.u_sequencer.group[3]. u_core.group[0].u_tracker. u_core.group[1].u_tracker. u_core.group[2].u_tracker. \
  u_core.group[3].u_tracker. u_core.group[0].u_checker. u_core.group[1].u_checker. u_core.group[2].u_checker. \
  u_core.group[3].u_checker. u_core.u_fail_log.u_log0. u_core.u_fail_log.u_log1. u_core.u_ring. u_core.u_status. \
  u_core.u_bist.
export SPARE_CLUSTER ?= sg13g2_inv_1 4 sg13g2_nand2_1 6 sg13g2_nor2_1 4 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 \
  sg13g2_mux2_1 2 sg13g2_buf_2 2 sg13g2_sdfrbpq_1 3
export SPARE_GRID ?= 360
export SPARE_KEEPOUT ?= 20
