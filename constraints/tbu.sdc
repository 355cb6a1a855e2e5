# ============================================================================
# tbu.sdc: timing constraints of the tbu block
# ============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Sign-off names its mode (func or shift). Synthesis and layout read the file
# without one and get the functional clock with scan_en left free, so that
# shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}

# ============================================================================
# Clock
# ============================================================================

# The functional period is that of the 850 MHz grade unless TBU_PERIOD_PS
# gives another: a speed grade's settings set it for synthesis and layout,
# and its sign-off level for the functional mode. Shift stays at 100 MHz.
if {[info exists ::env(TBU_PERIOD_PS)]} {
  set func_period $::env(TBU_PERIOD_PS)
} else {
  set func_period 1176
}
set period [dict get [list func $func_period shift 10000 layout $func_period] $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- Mode --------------------------------------------------------------------

# Shift leaves scan_en free, so that its paths to every scan multiplexer and
# clock-gate test enable are timed over one shift cycle, which the test
# leaves between the last shift edge and the capture edge for scan_en to
# settle
if {$mode eq "func"} {
  # Functional operation and capture: scan multiplexers and gate test enables off
  set_case_analysis 0 [get_ports scan_en]
}

# ---- Derates -----------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory views are typical only, so their delays carry twice the derate
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ============================================================================
# Interfaces
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
set outside [at_mean_arrival clk]

# Functional budgets by interface; scan shift gives every port 3 ns
proc port_budget {ports func_delay} {
  global mode outside
  set delay   [expr {$mode eq "shift" ? 3000 : $func_delay}]
  set inputs  [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0      $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0      $outputs
  }
}

# ---- Descriptor stream, west -------------------------------------------------

port_budget desc_* 530

# ---- Translated output, east -------------------------------------------------

port_budget out_* 590

# ---- AXI4 read port, east ----------------------------------------------------

port_budget axi_* 640

# ---- Walker link and page requests, north ------------------------------------

port_budget ptw_* 640
port_budget pri_* 640

# ---- Reset and scan, south ---------------------------------------------------

port_budget {rst_n scan_en scan_in* scan_out*} 640
