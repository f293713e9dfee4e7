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
  # Shift: every flop takes its scan input. OpenSTA passes no rising edge
  # through a clock gate whose test enable is held at 1, which would leave
  # every gated register unclocked. test_mode drives only those test
  # enables, so it is held at 0: the clock then reaches the gated registers
  # through the same cells, with the functional enables as data.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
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
# From the block's floorplan (run tile-budget-1). Every input is launched by
# a block register: clock-to-output at SS about 80 ps, some 300 um of buffered
# wire along a fetch set's four tiles, and half of the block's skew, 400 ps.
# res_credit comes from the collection queues in the south strip and crosses
# the macro column, 500 ps. Every output is captured there: the wire to the
# strip, the queue's enable logic and its clock gate's setup, and skew, 600 ps,
# which leaves the tile 370 ps after uncertainty, so each output must come
# straight from a flop. Both minima are 0, since hold is repaired at the block.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400.0 $data_inputs
set_input_delay {*}$outside -max 500.0 [get_ports res_credit]
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 600.0 [all_outputs]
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
