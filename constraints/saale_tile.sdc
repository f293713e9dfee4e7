# Shared by the tile's modes. The including file sets sdc_mode to func, shift,
# flow (scan controls left free for hold repair) or views (no port drivers).

# CLOCK
set period [dict get {func 1000.0 shift 10000.0 flow 1000.0 views 1000.0} $sdc_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The window buffer has only a typical view, so it is derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# TEST CONTROLS
set test_ports [get_ports {scan_en test_mode}]
if {$sdc_mode eq "shift"} {
  # Shift: every flop takes its scan input and every clock gate is open.
  set_case_analysis 1 $test_ports
} elseif {$sdc_mode ne "flow"} {
  # Function: scan and test held off.
  set_case_analysis 0 $test_ports
}

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# PARTITION BUDGETS
# Every tile input is launched by a block register, and every output is
# captured by one, placed in the column east of the tiles. Block side of an
# input: clock-to-output at SS about 80 ps, one buffer and the channel wire
# about 50 ps, and half of the block's 100 ps skew, rounded to 200 ps. Block
# side of an output: setup about 20 ps, the same 50 ps of wire and buffer and
# 50 ps of skew, with 80 ps kept for the block's own repair, again 200 ps.
# The tile keeps 770 ps after uncertainty. Both minima are 0, since the block
# registers sit within 10 um of the edge and hold is repaired at the block.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 200.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# SCAN AND TEST
# The flow leaves both free so that shift paths get hold repair, but at the
# 1 ns clock it would buffer and speed up their trees for a path that no mode
# has: function holds them at 0, and shift clocks at 10 ns. Their setup gets
# the ten cycles of the shift clock, and their hold stays at the launch edge.
if {$sdc_mode eq "flow"} {
  set_multicycle_path 10 -setup -from $test_ports
  set_multicycle_path 9 -hold -from $test_ports
}
