# Slice constraints shared by every mode

source /opt/signoff/sdc.tcl

# core clock
set core_period [expr {$mode eq "shift" ? 4000.0 : 1000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Limit the slew on the clock tree to a tenth of the at-speed period
set_max_transition -clock_path 100 [get_clocks core_clk]

# Leave drivers and derates out of the slice's timing views. A view would count the clock
# port's driver into every arc, and the top derates the slice's arcs itself.
if {$mode ne "views"} {

  # drivers and loads
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

  # on-chip variation
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # Derate the SRAMs 10% each way, because the kit gives them one typical view only.
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64 */fakeram_256x128}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64 */fakeram_256x128}]
}
set_load 5 [all_outputs]

# Hold the scan enable in each mode. The flow and the views leave it free, so that shift
# paths get their hold repair and reach the top.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ni {flow views}} {
  set_case_analysis 0 [get_ports scan_en]
}

set core [at_mean_arrival core_clk]

# Slice inputs come from registers of the top within about 150 um of the slice edge and leave
# 300 ps for the top's clock-to-output, a mux and the wire. Outputs leave the top 300 ps unless
# the top's logic behind them is deeper, as noted for each.

# Reset, identity and statistics. The reset comes straight from the top's reset synchroniser
# and is given 200 ps.
set_input_delay -max 200 {*}$core [get_ports rst_n]
set_input_delay -min 0 {*}$core [get_ports rst_n]
set_input_delay -max 300 {*}$core [get_ports {slice_id[*]}]
set_input_delay -min 0 {*}$core [get_ports {slice_id[*]}]
set_output_delay -max 300 {*}$core [get_ports {stat_event[*]}]
set_output_delay -min 0 {*}$core [get_ports {stat_event[*]}]

# Requests from the input queue. The queue pops on in_ready and steers all its slot writes by
# it, so in_ready leaves the top 600 ps.
set_input_delay -max 300 {*}$core [get_ports {in_valid in_port in_data[*]}]
set_input_delay -min 0 {*}$core [get_ports {in_valid in_port in_data[*]}]
set_output_delay -max 600 {*}$core [get_ports in_ready]
set_output_delay -min 0 {*}$core [get_ports in_ready]

# Responses and credits. The top's response merge turns every slice's rsp_valid and rsp_port
# into a grant for each port within the cycle and selects the payload by it into the port
# register and the queue enables, so those two leave the top 650 ps, as out_valid does.
set_output_delay -max 650 {*}$core [get_ports {rsp_valid rsp_port}]
set_output_delay -min 0 {*}$core [get_ports {rsp_valid rsp_port}]
set_output_delay -max 300 {*}$core [get_ports {rsp_tag[*] rsp_major[*] rsp_minor[*]}]
set_output_delay -min 0 {*}$core [get_ports {rsp_tag[*] rsp_major[*] rsp_minor[*]}]
set_input_delay -max 300 {*}$core [get_ports {rsp_credit[*]}]
set_input_delay -min 0 {*}$core [get_ports {rsp_credit[*]}]

# Outbound channel. The top's round robin turns every slice's out_valid and out_kind into each
# slice's out_ready within the cycle, so those outputs leave the top 650 ps and out_ready
# arrives at 450 ps. The selected block goes through a 4:1 mux into the request register.
set_output_delay -max 650 {*}$core [get_ports {out_valid out_kind[*]}]
set_output_delay -min 0 {*}$core [get_ports {out_valid out_kind[*]}]
set_output_delay -max 400 {*}$core [get_ports {out_page[*] out_entry[*] out_line[*] out_data[*]}]
set_output_delay -min 0 {*}$core [get_ports {out_page[*] out_entry[*] out_line[*] out_data[*]}]
set_input_delay -max 450 {*}$core [get_ports out_ready]
set_input_delay -min 0 {*}$core [get_ports out_ready]

# Fill data. The top's fill register holds its data on fill_ready, so that leaves the top 500 ps.
set_input_delay -max 300 {*}$core [get_ports {fill_valid fill_entry[*] fill_data[*]}]
set_input_delay -min 0 {*}$core [get_ports {fill_valid fill_entry[*] fill_data[*]}]
set_output_delay -max 500 {*}$core [get_ports fill_ready]
set_output_delay -min 0 {*}$core [get_ports fill_ready]

# re-encryption release
set_input_delay -max 300 {*}$core [get_ports {reenc_release reenc_entry[*]}]
set_input_delay -min 0 {*}$core [get_ports {reenc_release reenc_entry[*]}]

# memory BIST
set_input_delay -max 300 {*}$core [get_ports bist_start]
set_input_delay -min 0 {*}$core [get_ports bist_start]
set_output_delay -max 300 {*}$core [get_ports {bist_busy bist_done bist_fail[*]}]
set_output_delay -min 0 {*}$core [get_ports {bist_busy bist_done bist_fail[*]}]

# Give the scan ports 40% of the core period, which is the tester's share in shift.
set scan_delay [expr {0.4 * $core_period}]
set_input_delay -max $scan_delay {*}$core [get_ports {scan_en scan_in[*]}]
set_input_delay -min 0 {*}$core [get_ports {scan_en scan_in[*]}]
set_output_delay -max $scan_delay {*}$core [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$core [get_ports {scan_out[*]}]

# Leave out the setup check on the scan outputs at speed. Each is driven by a lockup latch
# that opens on the falling edge, so its bit leaves half a cycle after the flops' edge, and
# the tester strobes the scan outputs only in shift, which is timed in full at 4 ns. The hold
# check stays.
if {$mode in {func capture bist flow}} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
