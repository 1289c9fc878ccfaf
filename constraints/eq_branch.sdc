# --------------------------------------------------------------
# eq_branch.sdc    Branch partition timing constraints
# --------------------------------------------------------------

# SDC_MODE selects the mode: func, shift, or flow for the layout runs,
# which time func with the scan enable free.
set mode $::env(SDC_MODE)
if {$mode ni {func shift flow}} {
    error "eq_branch.sdc: SDC_MODE is '$mode', not func, shift or flow"
}

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

set eq_period [dict get {func 8.474  flow 8.474  shift 40.0} $mode]

create_clock -name eq_clk -period $eq_period [get_ports eq_clk]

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

# Scan mode selects the raw reset pin over the reset stage. It is held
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

# The partition budget leaves 60% of the period outside the
# partition on every port, in each direction, and 40% to the port
# register inside: 0.6 x 8.474 ns = 5.084 ns in func, 24 ns in shift.
# The top drives and captures every port in a flop near the pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival eq_clk]
set budget  [expr {0.6 * $eq_period}]

# FFT stream
set_input_delay  {*}$outside -max $budget [get_ports fft_*]
set_input_delay  {*}$outside -min 0       [get_ports fft_*]

# Pass commands
set_input_delay  {*}$outside -max $budget [get_ports seq_*]
set_input_delay  {*}$outside -min 0       [get_ports seq_*]

# Soft symbols
set_input_delay  {*}$outside -max $budget [get_ports soft_*]
set_input_delay  {*}$outside -min 0       [get_ports soft_*]

# Gram beats and status
set_output_delay {*}$outside -max $budget [get_ports {gram_* stat_*}]
set_output_delay {*}$outside -min 0       [get_ports {gram_* stat_*}]

# Reset
# The top drives eq_rst_n from its last reset stage on eq_clk, so
# the port is timed like the others. In shift the raw pin passes the
# top's bypass and the branch's, and the shift budget covers it.
set_input_delay  {*}$outside -max $budget [get_ports eq_rst_n]
set_input_delay  {*}$outside -min 0       [get_ports eq_rst_n]

# Scan
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0       [get_ports scan_out[*]]
