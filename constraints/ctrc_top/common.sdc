# Top constraints shared by every mode

source /opt/signoff/sdc.tcl

# core clock
set core_period [expr {$mode eq "shift" ? 4000.0 : 1000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AHB clock, present where it clocks the AHB domain. In shift and capture the test clock mux
# hands that domain to core_clk, and ahb_hclk stops at the mux.
set ahb_running [expr {$mode in {func bist flow}}]
if {$ahb_running} {
  create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
}

# TAP clock
create_clock -name tap_tck -period 20000 [get_ports tap_tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Limit the slew on the clock trees to a tenth of the core clock's at-speed period
set_max_transition -clock_path 100 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the park queues 10% each way, because the kit gives them one typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold the TAP's test mode register and the scan enable in each mode. Test mode selects the
# AHB domain's clock, so only one clock passes the test clock mux in any mode. The flow leaves
# both free, so that one set of constraints times every mode. ASAP7 registers have a QN output
# alone, so the register's pin carries the complement of test mode.
set test_mode_inverted [get_pins -of_objects [get_cells u_tap.test_mode*] -filter "name == QN"]
if {[llength $test_mode_inverted] != 1} {
  error "constraints: expected one test mode register in u_tap, found [llength $test_mode_inverted]"
}
if {$mode in {shift capture}} {
  set_case_analysis 0 $test_mode_inverted
} elseif {$mode ne "flow"} {
  set_case_analysis 1 $test_mode_inverted
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "flow"} {
  set_case_analysis 0 [get_ports scan_en]
}

set core [at_mean_arrival core_clk]
set tck [at_mean_arrival tap_tck]

# Give a functional port its budget at speed. In shift the functional ports only hold still, and
# they get 40% of the shift period, the tester's share.
proc port_budget {at_speed} {
  upvar #0 mode mode core_period core_period
  return [expr {$mode eq "shift" ? 0.4 * $core_period : $at_speed}]
}

# requests
set requests_in [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set requests_out [get_ports {req0_ready req1_ready}]
set_input_delay -max [port_budget 400] {*}$core $requests_in
set_input_delay -min 0 {*}$core $requests_in
set_output_delay -max [port_budget 400] {*}$core $requests_out
set_output_delay -min 0 {*}$core $requests_out

# responses
set responses [get_ports {rsp0_* rsp1_*}]
set_output_delay -max [port_budget 450] {*}$core $responses
set_output_delay -min 0 {*}$core $responses

# fill and eviction
set memory_in [get_ports {mem_req_ready mem_fill_valid mem_fill_id[*] mem_fill_data[*]}]
set memory_out [get_ports {mem_req_valid mem_req_write mem_req_page[*] mem_req_id[*] mem_req_data[*] mem_fill_ready}]
set_input_delay -max [port_budget 500] {*}$core $memory_in
set_input_delay -min 0 {*}$core $memory_in
set_output_delay -max [port_budget 500] {*}$core $memory_out
set_output_delay -min 0 {*}$core $memory_out

# re-encryption command
set reenc_in [get_ports {reenc_ready reenc_done}]
set reenc_out [get_ports {reenc_valid reenc_page[*] reenc_line[*] reenc_block[*]}]
set_input_delay -max [port_budget 450] {*}$core $reenc_in
set_input_delay -min 0 {*}$core $reenc_in
set_output_delay -max [port_budget 450] {*}$core $reenc_out
set_output_delay -min 0 {*}$core $reenc_out

# crossing bus
set xbus_in [get_ports {xbus_in_valid xbus_in_data[*]}]
set xbus_out [get_ports {xbus_out_valid xbus_out_data[*]}]
set_input_delay -max [port_budget 400] {*}$core $xbus_in
set_input_delay -min 0 {*}$core $xbus_in
set_output_delay -max [port_budget 400] {*}$core $xbus_out
set_output_delay -min 0 {*}$core $xbus_out

# AHB-Lite against ahb_hclk where it runs. In capture and shift the domain runs on core_clk,
# and the ports get 40% of that period, the tester's share.
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
if {$ahb_running} {
  set ahb [at_mean_arrival ahb_hclk]
  set_input_delay -max 1200 {*}$ahb $ahb_in
  set_input_delay -min 0 {*}$ahb $ahb_in
  set_output_delay -max 1200 {*}$ahb $ahb_out
  set_output_delay -min 0 {*}$ahb $ahb_out
}
if {!$ahb_running || $mode eq "flow"} {
  set test_delay [expr {0.4 * $core_period}]
  set_input_delay -max $test_delay {*}$core -add_delay $ahb_in
  set_input_delay -min 0 {*}$core -add_delay $ahb_in
  set_output_delay -max $test_delay {*}$core -add_delay $ahb_out
  set_output_delay -min 0 {*}$core -add_delay $ahb_out
}

# TAP
set tap_in [get_ports {tap_trst_n tap_tms tap_tdi}]
set_input_delay -max 10000 {*}$tck $tap_in
set_input_delay -min 0 {*}$tck $tap_in

# State the TDO budget against the falling edge of TCK, which launches TDO as IEEE 1149.1
# requires. Against the rising edge the outside's 10 ns would leave no time inside.
set_output_delay -max 10000 {*}$tck -clock_fall [get_ports tap_tdo]
set_output_delay -min 0 {*}$tck -clock_fall [get_ports tap_tdo]

# Give the scan ports 40% of the core period, the tester's share in shift
set scan_delay [expr {0.4 * $core_period}]
set_input_delay -max $scan_delay {*}$core [get_ports {scan_en scan_in[*]}]
set_input_delay -min 0 {*}$core [get_ports {scan_en scan_in[*]}]
set_output_delay -max $scan_delay {*}$core [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$core [get_ports {scan_out[*]}]

# Leave out the setup check on the scan outputs at speed. Each is driven through a slice's
# lockup latch, which opens on the falling edge, and the tester strobes the scan outputs only in
# shift, which is timed in full at 4 ns. The hold check stays.
if {$mode in {func capture bist}} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Time the scan ports at the shift rate in the flow, which runs core_clk at 1 GHz. Every
# at-speed mode holds scan_en by case analysis, scan_en changes only around a shift, and the
# chains move data only in shift, so these paths get four core cycles and the shift budget, as
# in shift mode.
if {$mode eq "flow"} {
  set shift_budget [expr {0.4 * 4000.0}]
  set_input_delay -max $shift_budget {*}$core [get_ports {scan_en scan_in[*]}]
  set_output_delay -max $shift_budget {*}$core [get_ports {scan_out[*]}]
  set_multicycle_path -setup 4 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -hold 3 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -setup 4 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 3 -to [get_ports {scan_out[*]}]
}

# Bound the core reset, which is asserted asynchronously and released through the reset
# synchroniser, by one core period to every register it reaches
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]

# Drop the reset's hold check, since its assertion is asynchronous to every clock
set_false_path -hold -from [get_ports core_rst_n]

# Bound each crossing between unrelated clocks by the faster clock's period, so that a
# synchroniser sees settled data within one of its cycles, and drop the hold checks, which
# have no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck]
# Bound the TAP to core crossing alike
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]

# The flow runs both clocks through the test clock mux at once, which would join AHB ports timed
# against ahb_hclk to AHB registers on core_clk. The flow takes the two clocks as exclusive; the
# mode constraints bound the real crossings between them. With test mode free, the flow also
# sees a clock gating check of test mode (TCK) against ahb_hclk at that mux, which no buffer can
# meet. Every mode holds test mode by case analysis, and a glitch when it changes is harmless,
# because scan overwrites every register and every domain is reset after test mode is left, so
# the flow drops the paths between TCK and ahb_hclk. They are false paths and not clock groups,
# because the flow reads these constraints again over a stage's own, and OpenSTA then ignores an
# added clock group.
if {$mode eq "flow"} {
  set_clock_groups -logically_exclusive -group core_clk -group ahb_hclk
  set_false_path -from [get_clocks tap_tck] -to [get_clocks ahb_hclk]
  set_false_path -from [get_clocks ahb_hclk] -to [get_clocks tap_tck]
} elseif {$ahb_running} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
  set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
}
