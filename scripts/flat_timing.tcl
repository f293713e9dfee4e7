# FLAT TIMING OF THE BLOCK WITH ITS TILES
# Run by scripts/check_timing.py from the project's root, one corner a session.
set corner $::env(FLAT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]

# LIBRARIES
# The versions are those of the platform's configuration.
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# NETLISTS
# The tile's module comes from its own netlist, so no timing model of the tile is read.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design saale_tcl

set tiles [get_cells -filter "ref_name == saale_tile"]
puts "FIGURE tiles [llength $tiles]"

# PARASITICS
if {$::env(FLAT_BLOCK_SPEF) ne ""} {
  read_spef $::env(FLAT_BLOCK_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
  report_parasitic_annotation
}

# CONSTRAINTS
set sdc_mode func
set ::clock_tree_built 1
source constraints/saale_tcl.sdc

# The block's SDC does not reach into the tiles, so the window buffer gets the
# derate that the tile's SDC gives it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# FIGURES
puts "FIGURE registers [llength [all_registers]]"
if {$corner eq "slow"} {
  puts "FIGURE setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 3]"
  puts "FIGURE setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 3]"
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay max -fields {fanout slew cap} -digits 1
  report_clock_latency

  # Clock arrival at every register and macro clock pin, taken midway between
  # the early and the late arrival so that the symmetric 5% derate cancels.
  # Clock gates are no sinks of the tree and stay out.
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  foreach clock [all_clocks] {
    set spread {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        puts "FIGURE unclocked_[get_name $clock] [get_full_name $pin]"
        continue
      }
      set latency [expr {($late + $early) / 2.0}]
      set level block
      foreach tile $tile_names {
        if {[string first "$tile/" [get_full_name $pin]] == 0} {
          set level tile
          break
        }
      }
      foreach key [list all $level] {
        if {![dict exists $spread $key]} {
          dict set spread $key [list $latency [get_full_name $pin] $latency [get_full_name $pin] 0]
        }
        lassign [dict get $spread $key] low low_pin high high_pin count
        if {$latency < $low} {
          set low $latency
          set low_pin [get_full_name $pin]
        }
        if {$latency > $high} {
          set high $latency
          set high_pin [get_full_name $pin]
        }
        dict set spread $key [list $low $low_pin $high $high_pin [incr count]]
      }
    }
    dict for {key values} $spread {
      lassign $values low low_pin high high_pin count
      puts [format "LATENCY %s %s %d %.1f %.1f %s %s" [get_name $clock] $key $count $low $high $low_pin $high_pin]
    }
  }
} else {
  puts "FIGURE hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 3]"
  report_checks -path_delay min -format end -group_path_count 5
  report_checks -path_delay min -fields {fanout slew cap} -digits 1
}
puts "FIGURE done 1"
