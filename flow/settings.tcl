# Kinabalu-RSSE flow settings

# Kit
set pdk $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $pdk/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $pdk/libs.ref/sky130_sram_macros/lef/$sram_master.lef
# The layout reads a run-time copy of the memory LEF in which every input has an antenna gate area
if {[info exists ::env(FLOW_SRAM_LEF)]} { set sram_lef $::env(FLOW_SRAM_LEF) }
set site unithd
set row_height 2.72
set site_width 0.46
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# Timing corners and their cell Liberty; the memories have a typical view only, used at both
set corners {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# Cells kept out of synthesis and repair. bufinv is an inverter that the scan check does not trace, and
# repair put three of them on chains. and2_0 has an npc tab 0.16 um inside its west edge, so an abutting
# neighbour whose npc rises above the common band leaves a notch under the 0.27 um npc.2 spacing; and2_1
# has the same footprint without the tab.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__bufinv_*
    sky130_fd_sc_hd__and2_0
}

# Synthesis. Scan and enable flops are barred, so that every flop has a scan twin for the swap. The extra
# late derate leaves room for the longer setup of the scan flops and for the wires of placement.
set synth_dont_use_cells [concat $dont_use_cells {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}]
set synth_extra_derate 0.05

# Floorplan
set core_utilization 0.45
set core_aspect 1.6
set macro_halo 30.0
set macro_column_gap 60.0
set macro_outer_margin 20.0
set channel_mouth_size 40.0
set signal_layers met1-met4

# Power grid
set pdn_met4_pitch 27.2
set pdn_met5_width 3.2
set pdn_met5_pitch 54.4

# Constraints of the base. It is built for the 85 MHz grade, whose clk period and crossing bound are the
# tighter of the commercial stepping's two grades; every other figure is the same at both.
set flow_func_sdc constraints/func_f85.sdc
set flow_shift_sdc constraints/shift_f85.sdc

# Constraint checks: inputs bounded by set_max_delay instead of a budget
set asynchronous_inputs {rst_n}

# Scan. Chain 0 shifts on hclk, as the constraints time it; the reset synchronizer stays off the chains.
set scan_chains 8
set scan_hclk_chains {0}
set scan_skip_patterns {u_reset_sync.*}
set sync_pattern {*u_sync_*}
set scan_band_height 40.0
set scan_port_buffer sky130_fd_sc_hd__buf_2
set scan_masters {
    sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_2 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfrtp_2 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__sdfstp_1 sky130_fd_sc_hd__sdfstp_2 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__sdfrbp_1 sky130_fd_sc_hd__sdfrbp_2 sky130_fd_sc_hd__sdfsbp_1 sky130_fd_sc_hd__sdfsbp_2
    sky130_fd_sc_hd__sdfxbp_1 sky130_fd_sc_hd__sdfxbp_2 sky130_fd_sc_hd__sdfbbp_1
    sky130_fd_sc_hd__sdfbbn_1 sky130_fd_sc_hd__sdfbbn_2 sky130_fd_sc_hd__sdfrtn_1
}

# Placement. The lane cells get a site of room on either side, which lowers the density of the crowded
# lane region and leaves space there for the hold buffers of the ECO.
set place_density 0.55
set lane_cells {u_trellis.*}
set lane_padding 1

# Spare cells for a later metal-only change, in clusters of the mix below with one tie cell each. A cluster
# stands on each point of a square grid that falls on free rows and outside the blockages. A 250 um grid
# leaves only 12 points on these rows, and parts of them up to 177 um from a point. The 160 um grid puts 32
# clusters on them, 1.2% of the cell area, and no row lies more than 113 um from a point.
set spare_prefix spare_
set spare_pitch 160.0
set spare_mix {
    flop  sky130_fd_sc_hd__sdfrtp_1 2
    nand2 sky130_fd_sc_hd__nand2_1  2
    nor2  sky130_fd_sc_hd__nor2_1   2
    inv   sky130_fd_sc_hd__inv_1    2
    mux2  sky130_fd_sc_hd__mux2_1   2
    xor2  sky130_fd_sc_hd__xor2_1   1
    xnor2 sky130_fd_sc_hd__xnor2_1  1
    a21oi sky130_fd_sc_hd__a21oi_1  1
    o21ai sky130_fd_sc_hd__o21ai_1  1
    buf4  sky130_fd_sc_hd__buf_4    1
    diode sky130_fd_sc_hd__diode_2  2
}

# Clusters at the registers that the change will reach: the register bank's read-out and control flops,
# whose spare flops clock on hclk, the LLR output register and the output banks' capture flops, which carry
# eight XOR cells between them, and the clk-side tap copy. Each takes the place of the nearest grid cluster
# within one pitch, or is added where none is left.
set spare_anchors {
    regbank0 u_regbank.hrdata*   hclk {}
    regbank1 u_regbank.shift*    hclk {}
    llr      u_reorder.llr_data* clk  {xor2 1 xnor2 1}
    readout  u_reorder.captured* clk  {xor2 1 xnor2 1}
    tapcopy  u_tap_set.staged*   clk  {}
}

# Scan, timing repair and buffers raise the 45% start, and the clock tree adds a few points more. Placed
# at 60% or less, the block should stay under the 68% that was seen to route clean on met1 to met4.
set max_placed_utilization 0.60

# Repair. The slew margin is set from the ECO forecast (see the run record of the base closure): it keeps the
# nets that the flight ECO must bring under 1.0 ns to a few hundred, well inside its cell budget.
set repair_slew_margin 5
set repair_cap_margin 20

# Clock tree. The skew bound keeps each tree well inside 2.5% of the clk period (0.333 ns), the share that
# the budgets leave to skew between placed and routed timing.
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_max_skew 0.15
# Aim the leaves at 0.2 ns at ss, which keeps clock pins under the 150 ps that sign-off allows at tt. A leaf
# buffer drives 30 register clock pins over 100 um at most, which stays within that slew. Of the trials in
# the clock tree study these clusters gave the shortest insertion delay.
set cts_max_slew 0.20
set cts_cluster_size 30
set cts_cluster_diameter 100
set cts_setup_margin 0.10

# Resistance of one cut in ohms, from the contact resistances of sky130A's Magic technology file. The
# technology LEF has none, and sign-off extracts with them.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Clock balance on the routed tree. A leaf that drives spare flops alone and switches before every
# functional sink may take another clock buffer in its place, or a delay buffer after it, whichever leaves
# the least skew.
set balance_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
set balance_delay_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1}

# Hold repair, in both modes and at both corners. Sign-off's extraction read the fast corner 27 ps worse
# than the repair's last estimate on the same layout, so the repair works to 40 ps of hold uncertainty, as
# the constraints give, and 30 ps more.
set hold_uncertainty 0.04
set hold_margin 0.03

# Global routing. The capacity cuts go in only now, since the placer would read them as well and inflate the
# cells. met1 is cut most, where the pins and rails take tracks. Cuts of 0.45 and 0.35 on met1 and met2 left
# 3,085 tracks over the cut capacity between the lanes and at the macro corners, and these cuts leave under
# ten, none of them over the real capacity.
set clock_layers met3-met4
set route_adjustments {met1 0.25 met2 0.10 met3 0.10 met4 0.10}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set route_setup_margin 0.05

# Flight ECO. Slew is repaired 12% under the 1.0 ns limit, which covers the difference between the repair's
# view of a new net and its routed wire with the metal fill beside it (see the flight ECO's run record).
set eco_slew_margin 12

# Detailed routing and fill
set route_threads 8
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
