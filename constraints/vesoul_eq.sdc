# --------------------------------------------------------------
# vesoul_eq.sdc    Top-level timing constraints
# --------------------------------------------------------------

# SDC_MODE selects the mode: func, shift, or flow for the layout runs,
# which time func with the scan enable free.
set mode $::env(SDC_MODE)
if {$mode ni {func shift flow}} {
    error "vesoul_eq.sdc: SDC_MODE is '$mode', not func, shift or flow"
}

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

# Both clocks shift the chains at 25 MHz.
set eq_period   [dict get {func 8.474  flow 8.474  shift 40.0} $mode]
set apb_period  [dict get {func 20.0   flow 20.0   shift 40.0} $mode]

create_clock -name eq_clk -period $eq_period  [get_ports eq_clk]
create_clock -name pclk   -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Scan mode selects the raw reset pin over the reset stages in
# every region. It is held
# low in func and in layout, and high in shift.
set_case_analysis [dict get {func 0 flow 0 shift 1} $mode] [get_ports scan_mode]

# Scan enable is held low in func and high in shift. Layout leaves it
# free, so that the shift paths get hold repair as well.
if {$mode ne "flow"} {
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# --------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

source /opt/signoff/sdc.tcl
set eq_outside  [at_mean_arrival eq_clk]
set apb_outside [at_mean_arrival pclk]

# Branch input streams
set_input_delay  {*}$eq_outside  -max 4.2 [get_ports fft*]
set_input_delay  {*}$eq_outside  -min 0   [get_ports fft*]

# Demapper
set dm_outputs [get_ports {dm_valid dm_i[*] dm_q[*] dm_rel[*] dm_carrier[*] dm_symbol[*] dm_last}]

set_output_delay {*}$eq_outside  -max 3.0 $dm_outputs
set_output_delay {*}$eq_outside  -min 0   $dm_outputs
set_input_delay  {*}$eq_outside  -max 3.0 [get_ports dm_ready]
set_input_delay  {*}$eq_outside  -min 0   [get_ports dm_ready]

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]

set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0   $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0   $apb_outputs

# Scan
# Test ports get 40% of the period outside the block. The bits that
# run straight to a partition then leave 20% for the top's wiring
# within the partition's own 60%.
# Chain 3 of the top shifts on pclk, so its ports are timed against
# pclk alone. Against eq_clk they would put the eq_clk tree's latency
# into the crossing bound to its first flop.
set scan_budget  [expr {0.4 * $eq_period}]
set test_inputs  [get_ports {scan_en scan_mode}]
set test_outputs {}
for {set bit 0} {$bit < 20} {incr bit} {
    if {$bit != 3} {
        set test_inputs  [concat $test_inputs  [get_ports scan_in\[$bit\]]]
        set test_outputs [concat $test_outputs [get_ports scan_out\[$bit\]]]
    }
}

set_input_delay  {*}$eq_outside  -max $scan_budget $test_inputs
set_input_delay  {*}$eq_outside  -min 0            $test_inputs
set_output_delay {*}$eq_outside  -max $scan_budget $test_outputs
set_output_delay {*}$eq_outside  -min 0            $test_outputs

set apb_scan_budget [expr {0.4 * $apb_period}]

set_input_delay  {*}$apb_outside -max $apb_scan_budget [get_ports scan_in[3]]
set_input_delay  {*}$apb_outside -min 0                [get_ports scan_in[3]]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports scan_out[3]]
set_output_delay {*}$apb_outside -min 0                [get_ports scan_out[3]]

# --------------------------------------------------------------
# Clock crossings
# --------------------------------------------------------------

# eq_clk and pclk are asynchronous, and every path between them ends
# in a two-flop synchronizer or in data held by a handshake. Setup is
# bounded to one eq_clk period so the handshake latency holds, and
# hold is not checked between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks eq_clk] -to [get_clocks pclk]   $eq_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk]   -to [get_clocks eq_clk] $eq_period
set_false_path -hold -from [get_clocks eq_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]   -to [get_clocks eq_clk]

# --------------------------------------------------------------
# Resets
# --------------------------------------------------------------

# eq_rst_n and presetn are asynchronous and are released through a
# synchronizer in their own domain. Their delay to every clear pin is
# bounded to one eq_clk period, and they have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {eq_rst_n presetn}] $eq_period
set_false_path -hold -from [get_ports {eq_rst_n presetn}]
