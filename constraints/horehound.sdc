# Times in ps, capacitances in fF.

# MODE
# func and shift are the sign-off modes. merged is the implementation mode: functional clocks with scan_en left
# free, so that the flow repairs the shift paths too.
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    error "horehound.sdc: set MODE to func, shift or merged"
}
if {$mode ni {func shift merged}} {
    error "horehound.sdc: unknown MODE '$mode'"
}

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000 : 943}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set ahb_period [expr {$mode eq "shift" ? 10000 : 2500}]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
if {$mode eq "func"} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift holds every scan flop on SI and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views exist at the typical corner only, so their own delays carry 10% in place of the 5%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ahb_reference [at_mean_arrival hclk]

# Video in, west edge
set video_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_reference -max 380 $video_inputs
set_input_delay {*}$core_reference -min 0 $video_inputs
set_output_delay {*}$core_reference -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0 [get_ports s_axis_tready]

# Video out, east edge
set video_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_reference -max 380 $video_outputs
set_output_delay {*}$core_reference -min 0 $video_outputs

# AHB-Lite, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_reference -max 1100 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$ahb_reference -max 1100 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# Scan, north edge
# Chain 0 starts on the hclk registers and the other chains on clk registers. Every chain ends on a clk register.
set scan_budget [expr {$mode eq "shift" ? 2000 : 380}]
set_input_delay {*}$ahb_reference -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$ahb_reference -min 0 [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_reference -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

if {$mode eq "merged"} {
    set_input_delay {*}$core_reference -max 380 [get_ports scan_en]
    set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

    # scan_en only switches between shift cycles, so it gets the shift period of ten core cycles here. The flow
    # then buffers its tree to every SE pin and clock gate without chasing the core period.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]

    # The hclk registers' SE pins would otherwise take the one-period bound of the clk to hclk crossing below,
    # which outranks a multicycle. The same ten core cycles apply to them.
    set_max_delay 9430 -from [get_ports scan_en] -to [get_clocks hclk]
}

# RESETS
# rst_n is asynchronous and reaches only the first flop of the core reset synchronizer. One core period bounds
# that wire, and hold has no meaning for a pin that no clock launches.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The zero input delay only names the reference clock, so that the input is not left without one.
set_input_delay -clock clk 0 [get_ports rst_n]

# hresetn is released on hclk and resets the hclk registers synchronously, so it is timed as an AHB input.
set_input_delay {*}$ahb_reference -max 1100 [get_ports hresetn]
set_input_delay {*}$ahb_reference -min 0 [get_ports hresetn]

# CLOCK CROSSING
# clk and hclk are asynchronous and meet only in the register bridge. Request and acknowledge pass two-flop
# synchronizers, and the held address, write data and read data stay stable for at least two cycles of the
# sampling clock before use. One core period bounds the skew between the bits of each transfer, and hold has
# no meaning between unrelated clocks. In shift the same bound covers the lockup latch of chain 0, which holds
# its data for half a shift cycle.
set_max_delay -ignore_clock_latency 943 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Same bound in the other direction, for acknowledge and read data.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
