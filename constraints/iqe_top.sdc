# =============================================================================
# iqe_top.sdc
# Top constraints for layout and sign-off modes
# =============================================================================
# Times in ps, loads in fF. The mode comes from sdc_mode: flow (the default,
# scan_en free), func or shift.

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1250
}
set reg_period 10000
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period  [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8   [get_clocks {clk reg_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional capture: the scan multiplexers select D.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Scan shift: every register loads SI and every clock gate is held open.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set reg_side  [at_mean_arrival reg_clk]

# Ingress from the far fabric, tready included
set ingress_in  [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tdest* s_axis_tuser* s_axis_tlast}]
set ingress_out [get_ports s_axis_tready]
set_input_delay  {*}$core_side -max 600 $ingress_in
set_input_delay  {*}$core_side -min 0   $ingress_in
set_output_delay {*}$core_side -max 600 $ingress_out
set_output_delay {*}$core_side -min 0   $ingress_out

# Result egress, tready included
set egress_in  [get_ports m_axis_tready]
set egress_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast}]
set_input_delay  {*}$core_side -max 500 $egress_in
set_input_delay  {*}$core_side -min 0   $egress_in
set_output_delay {*}$core_side -max 500 $egress_out
set_output_delay {*}$core_side -min 0   $egress_out

# Register port
set register_in  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_err reg_rdata*}]
set_input_delay  {*}$reg_side -max 4000 $register_in
set_input_delay  {*}$reg_side -min 0    $register_in
set_output_delay {*}$reg_side -max 4000 $register_out
set_output_delay {*}$reg_side -min 0    $register_out

# Scan: chains 0 to 67 on clk, chain 68 on reg_clk. The tester keeps 40% of
# the shift period; in capture the ports are held to a fifth of the core
# period, as they reach the lanes' scan inputs across the die.
if {$sdc_mode eq "shift"} {
    set scan_budget [expr {0.4 * $core_period}]
} else {
    set scan_budget [expr {0.2 * $core_period}]
}
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 68} {incr chain} {
    lappend scan_core_in  "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in  [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_reg_in   [get_ports {scan_in[68]}]
set scan_reg_out  [get_ports {scan_out[68]}]
set_input_delay  {*}$core_side -max $scan_budget $scan_core_in
set_input_delay  {*}$core_side -min 0            $scan_core_in
set_output_delay {*}$core_side -max $scan_budget $scan_core_out
set_output_delay {*}$core_side -min 0            $scan_core_out
set_input_delay  {*}$reg_side  -max [expr {0.4 * $reg_period}] $scan_reg_in
set_input_delay  {*}$reg_side  -min 0                          $scan_reg_in
set_output_delay {*}$reg_side  -max [expr {0.4 * $reg_period}] $scan_reg_out
set_output_delay {*}$reg_side  -min 0                          $scan_reg_out
# scan_en is timed at the core period in layout only, so that shift paths get
# hold repair. The tester changes it between idle cycles, so it takes no time
# outside the die and the whole period is left to its tree across the spine.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core_side -max 0 [get_ports scan_en]
    set_input_delay {*}$core_side -min 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
set reset_pins  [get_ports {rst_n reg_rst_n}]
set reset_syncs [get_cells {u_bridge.u_sync_*_pin_*.first_stage*}]
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$reg_side  0 [get_ports reg_rst_n]
# rst_n and reg_rst_n are asynchronous at the pins and reach only the first
# stages of their synchronizers in both domains: bound each wire to one core
# period, clock latency aside.
set_max_delay 1250 -ignore_clock_latency -from $reset_pins -to $reset_syncs
# An asynchronous edge has no hold relation to either clock.
set_false_path -hold -from $reset_pins -to $reset_syncs

# -----------------------------------------------------------------------------
# Register bridge crossings
# -----------------------------------------------------------------------------
# reg_clk is asynchronous to clk. The bridge passes handshake levels through
# two-stage synchronizers, and its address and data registers hold still for
# the whole handshake, so a crossing needs only a bound of one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge, reset levels and read data back to the register side,
# bounded alike.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing: the edges of the two clocks have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous crossing, the other way.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
