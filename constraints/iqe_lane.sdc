# =============================================================================
# iqe_lane.sdc
# Lane constraints for layout and sign-off modes
# =============================================================================
# Times in ps, loads in fF. The mode comes from sdc_mode: flow (the default,
# scan_en free), func or shift. sdc_drivers 0 leaves out the driving cells for
# the timing views.

if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {![info exists sdc_drivers]} {
    set sdc_drivers 1
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    set period 10000
} else {
    set period 1250
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set inputs_all  [get_ports {clk rst_n scan_en scan_in* lnk_valid lnk_kind* lnk_last lnk_data* res_ready}]
set outputs_all [get_ports {scan_out* lnk_ready lnk_credit* res_valid res_last res_data* sts_busy sts_error sts_fed sts_postings*}]
if {$sdc_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs_all
}
set_load 4 $outputs_all

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The top keeps 40% of the period on each side of every lane port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# Reset from the top's reset pipeline
set reset_in [get_ports rst_n]
set_input_delay {*}$outside -max $budget $reset_in
set_input_delay {*}$outside -min 0 $reset_in

# Link from the station
set link_in  [get_ports {lnk_valid lnk_kind* lnk_last lnk_data*}]
set link_out [get_ports {lnk_ready lnk_credit*}]
set_input_delay  {*}$outside -max $budget $link_in
set_input_delay  {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max $budget $link_out
set_output_delay {*}$outside -min 0 $link_out

# Result list to the merge
set result_in  [get_ports res_ready]
set result_out [get_ports {res_valid res_last res_data*}]
set_input_delay  {*}$outside -max $budget $result_in
set_input_delay  {*}$outside -min 0 $result_in
set_output_delay {*}$outside -max $budget $result_out
set_output_delay {*}$outside -min 0 $result_out

# Status to the lane adapter
set status_out [get_ports {sts_busy sts_error sts_fed sts_postings*}]
set_output_delay {*}$outside -max $budget $status_out
set_output_delay {*}$outside -min 0 $status_out

# Scan chains
if {$sdc_mode ne "func"} {
    set scan_in [get_ports {scan_en scan_in*}]
} else {
    set scan_in [get_ports scan_in*]
}
set scan_out [get_ports scan_out*]
set_input_delay  {*}$outside -max $budget $scan_in
set_input_delay  {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $budget $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
