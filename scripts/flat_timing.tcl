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
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  puts $annotation

  # Sort the drivers without parasitics. An output left open (no net) or a net
  # with no load has no wire for the extractor to write, so it needs none. A
  # driver with a load anywhere in the hierarchy is a miss.
  set unannotated 0
  set kinds {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partially_unannotated"}]
      puts "FIGURE $section $count"
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq "partially_unannotated"} {
      continue
    }
    if {$section eq ""} {
      puts "UNPARSED $name"
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 && [llength [get_ports -quiet $name]] == 1} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[llength $pin] != 1} {
      puts "UNPARSED $name"
      continue
    }
    incr unannotated
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $iterator finish
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
    if {$loads > 0} {
      puts "MISSING $name $cell $loads"
      set kind missing
    } elseif {[$pin net] eq "NULL"} {
      set kind open
    } else {
      set kind unloaded
    }
    dict incr kinds "$kind $cell"
  }
  puts "FIGURE unannotated_listed $unannotated"
  dict for {key count} $kinds {
    puts "NOWIRE $key $count"
  }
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
