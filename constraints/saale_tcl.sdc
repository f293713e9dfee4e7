# Shared by the block's modes. The including file sets sdc_mode to func, shift
# or flow (scan controls left free for hold repair).

# CLOCKS
set period [dict get {func 1000.0 shift 10000.0 flow 1000.0} $sdc_mode]
set axi_period [dict get {func 2000.0 shift 10000.0 flow 2000.0} $sdc_mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty 60.0 [get_clocks axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The template SRAMs have only a typical view, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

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
} elseif {$sdc_mode eq "func"} {
  # Function: scan and test held off.
  set_case_analysis 0 $test_ports
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# WINDOW ROWS
set_input_delay {*}$core_outside -max 550.0 [get_ports win_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports win_*]

# TRACK BUS
set_input_delay {*}$core_outside -max 500.0 [get_ports trk_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports trk_in*]
set_output_delay {*}$core_outside -max 500.0 [get_ports trk_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports trk_out*]

# RESULTS
set_output_delay {*}$core_outside -max 450.0 [get_ports res_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports res_*]

# SCAN AND TEST
# scan_en and test_mode change only between test cycles and the tester sets
# them up ahead, so all of the cycle goes to their trees across the block.
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]


# The tiles' chains, 0 to 15, pass straight between pins and tiles. The
# block's registers on clk are split by location over chains 16 and 17, and
# chain 17 ends on the registers of axi_clk, behind a lockup latch.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
lappend core_scan_in "scan_in\[17\]"
set_input_delay {*}$core_outside -max 500.0 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 500.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]

set_output_delay {*}$axi_outside -max 500.0 [get_ports {scan_out[17]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[17]}]

# In function mode scan_en is held at 0, so every scan flop takes D, and the
# scan inputs reach only SI pins, here and inside the tiles, whose Liberty
# views keep their scan inputs' setup checks without that condition
# (scripts/check_scan.py --structure proves the isolation on the netlists of
# both levels). Their setup is false in function mode. Hold stays, and the
# shift SDC times the same paths at 10 ns.
if {$sdc_mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
}

# The flow leaves scan_en and test_mode free so that shift paths get hold
# repair, but at the 1 ns clock it would buffer and speed up their trees, and
# the scan inputs' paths, for a timing that no mode has: function holds the
# controls at 0 and never uses the chains, and shift clocks at 10 ns. These
# sources get the ten cycles of the shift clock for setup, and their hold
# stays at the launch edge. The hold count is taken at the capture clock, so
# that it also returns to the launch edge for the registers of axi_clk.
# Proof that no signed-off path is relaxed: the exceptions exist in the flow's
# mode only, the function SDC holds scan_en and test_mode at 0, so that no SI
# pin or tile scan input is observed there, and the shift SDC times every one
# of these paths at its own 10 ns.
if {$sdc_mode eq "flow"} {
  set scan_sources [get_ports {scan_en test_mode scan_in*}]
  set_multicycle_path 10 -setup -from $scan_sources
  set_multicycle_path 9 -hold -end -from $scan_sources

  # The lockup latch hands chain 17 to the registers of axi_clk, a path that
  # only shift uses, with both clocks at 10 ns. The flow's 1 ns and 2 ns
  # would leave it half a core cycle. It gets the shift period, five cycles
  # of axi_clk, and its hold stays at the launch edge. The latch exists once
  # the chains are stitched.
  set lockups [get_cells -quiet scan_lockup*]
  if {[llength $lockups]} {
    set_multicycle_path 5 -setup -from $lockups -to [get_clocks axi_clk]
    set_multicycle_path 4 -hold -end -from $lockups -to [get_clocks axi_clk]
  }
}

# SCAN OUTPUTS
# The tiles' chains reach their ports on the south edge up to about 650 um from
# tile 0, so in one core cycle with 500 ps outside their last registers cannot
# get there. Only the tester reads the scan outputs, in shift mode at 10 ns
# (Saale-TCL interface, Ports), and the shift SDC times every one of these
# paths at that period. In function mode nothing samples them, so the paths to
# them are false there. The flow's mode gives them the shift period, as for the
# scan sources above.
set scan_outputs [get_ports scan_out*]
if {$sdc_mode eq "func"} {
  set_false_path -to $scan_outputs
} elseif {$sdc_mode eq "flow"} {
  set_multicycle_path 10 -setup -to $scan_outputs
  set_multicycle_path 9 -hold -end -to $scan_outputs
}

# AXI4-LITE
set_input_delay {*}$axi_outside -max 900.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -max 900.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# RESETS
# Both reset pins are asynchronous and go only into their two-flop
# synchronisers. Each path is bounded to one core period from the pin, clock
# latency aside, so that the first stage sees the edge within a cycle; hold
# has no meaning against an asynchronous source. Each pin gets a clock of its
# own domain so that the bound applies.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0.0 [get_ports axi_rst_n]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins u_reset.u_sync.meta*/D]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports axi_rst_n] \
  -to [get_pins u_axi.u_reset_sync.meta*/D]
set_false_path -hold -from [get_ports axi_rst_n]

# CLOCK CROSSINGS
# clk and axi_clk are asynchronous. Every crossing ends in a two-flop
# synchroniser or in a register that takes held data only after a
# synchronised handshake. Each is bounded to one core period, clock latency
# aside, so the skew between bits stays within a cycle of the slower side;
# hold is not checked between unrelated clocks.

# Request and acknowledge of the four-phase handshake.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks axi_clk] \
  -to [get_pins u_bridge.u_req_sync.meta*/D]
set_false_path -hold -from [get_clocks axi_clk] -to [get_pins u_bridge.u_req_sync.meta*/D]
# The acknowledge from the core into the AXI side's synchroniser.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins u_axi.u_ack_sync.meta*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_axi.u_ack_sync.meta*/D]

# Reset state of each side, seen by the other before the handshake starts.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks axi_clk] \
  -to [get_pins u_bridge.u_axi_sync.meta*/D]
set_false_path -hold -from [get_clocks axi_clk] -to [get_pins u_bridge.u_axi_sync.meta*/D]
# The core's reset state into the AXI side's synchroniser.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins u_axi.u_core_sync.meta*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_axi.u_core_sync.meta*/D]

# Request data, held by the AXI side while the request is high and taken by
# the core two cycles after the request is seen.
set request_data [get_cells {u_axi.req_write* u_axi.req_addr* u_axi.req_wdata* u_axi.req_full_strobe*}]
set_max_delay 1000.0 -ignore_clock_latency -from $request_data -to [get_clocks clk]
# No hold check between the unrelated clocks.
set_false_path -hold -from $request_data -to [get_clocks clk]

# Chain 17's lockup latch on clk feeds the SI pin of the first register of
# axi_clk, which takes it only in shift mode (the isolation is proved as for
# the scan inputs). In function mode it is bounded like the other crossings.
set lockups [get_cells -quiet scan_lockup*]
if {$sdc_mode eq "func" && [llength $lockups]} {
  set_max_delay 1000.0 -ignore_clock_latency -from $lockups -to [get_clocks axi_clk]
  set_false_path -hold -from $lockups -to [get_clocks axi_clk]
}

# Answer data, held by the core while the acknowledge is high and taken by
# the AXI side once the acknowledge is seen.
set answer_data [get_cells {u_bridge.ack_rdata* u_bridge.ack_error*}]
set_max_delay 1000.0 -ignore_clock_latency -from $answer_data -to [get_clocks axi_clk]
# No hold check between the unrelated clocks.
set_false_path -hold -from $answer_data -to [get_clocks axi_clk]
