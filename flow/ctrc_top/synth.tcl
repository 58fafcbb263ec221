# Top synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Flatten and map to generic gates
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate the clock of every register group that shares an enable. The TAP keeps its enables as
# logic, because its registers hold test mode through scan and must not shift with scan_en.
# clockgate works on whole modules only, so the TAP's enables are unmapped first.
dffunmap -ce-only t:\$_*DFF*E_* w:u_tap.* {%ci1:+[Q]} %i
set gate_cell ICGx1_ASAP7_75t_R
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size $::env(CTRC_GATE_MIN_FLOPS)

# Tie each gate's test enable to scan_en, so that shift clocks every gated register
set gates [tee -q -s result.string select -list t:$gate_cell]
foreach gate $gates {
  connect -port [lindex [split $gate /] end] SE scan_en
}
log "clock gating: [llength $gates] $gate_cell gates, SE on scan_en"

# Map flops, then logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
