# DIE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# KEEP-OUT

# A square of a fifth of the die height, centred 40% in from the west edge at
# mid-height, for the process monitor and thermal sensor.
set keepout_side [expr {$die_height / 5.0}]
set keepout_x [expr {0.4 * $die_width - $keepout_side / 2.0}]
set keepout_y [expr {0.5 * $die_height - $keepout_side / 2.0}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_side}] [expr {$keepout_y + $keepout_side}]]

# MACROS

# Every macro has pins on all four sides, so each side that faces a die edge keeps
# a routing channel, and the two macros of a ring row keep a wider one between them.
set channel 25.0
set ring_gap 45.0
set ring_width 683.1
set ring_height 416.54
set delay_width 455.3
set delay_height 446.46
set hist_width 479.78

# {instance x y orientation}, lower-left corners. Ring A is mirrored so that its
# read port faces lane A below it, and u_delay_a so that its read port faces the
# blender.
set ring_top [expr {$die_height - $channel - $ring_height}]
set ring_east [expr {$channel + $ring_width + $ring_gap}]
set xpose_y [expr {0.5 * ($die_height - $ring_height)}]
set delay_x [expr {$die_width - $channel - $delay_width}]
set delay_top [expr {$die_height - $channel - $delay_height}]
set hist_x [expr {0.5 * (0.5 * $die_width + $delay_x - $hist_width)}]
set macro_sites [list \
    u_ring_a0 $channel $ring_top MX \
    u_ring_a1 $ring_east $ring_top MX \
    u_ring_b0 $channel $channel R0 \
    u_ring_b1 $ring_east $channel R0 \
    u_xpose $channel $xpose_y R0 \
    u_delay_a $delay_x $delay_top MX \
    u_delay_b $delay_x $channel R0 \
    u_hist $hist_x $channel R0]

# PINS

# {edge from to ports}; each group is spread evenly over its stretch of edge.
set mid_x [expr {0.5 * $die_width}]
set mid_y [expr {0.5 * $die_height}]
set lane_a_low [expr {$xpose_y + $ring_height}]
set lane_b_high $xpose_y
set pin_groups [list \
    left [expr {$lane_a_low + 20.0}] [expr {$ring_top - 20.0}] \
        {clk_pix_a rst_pix_a_n cam_a_frame_start cam_a_line_start cam_a_valid cam_a_data*} \
    left [expr {$channel + $ring_height + 20.0}] [expr {$lane_b_high - 20.0}] \
        {clk_pix_b rst_pix_b_n cam_b_frame_start cam_b_line_start cam_b_valid cam_b_data*} \
    bottom [expr {$mid_x - 6.0}] [expr {$mid_x + 6.0}] \
        {clk_cfg clk_core} \
    bottom [expr {$mid_x + 20.0}] [expr {$mid_x + 40.0}] \
        {rst_core_n rst_cfg_n} \
    bottom [expr {$mid_x + 60.0}] [expr {$hist_x - 20.0}] \
        {test_mode scan_en scan_in* scan_out*} \
    right [expr {$mid_y - 160.0}] [expr {$mid_y + 160.0}] \
        {m_axis_est_* m_axis_pix_*} \
    top [expr {$ring_east + $ring_width + $channel + 40.0}] [expr {$delay_x - 40.0}] \
        {s_axil_*}]
