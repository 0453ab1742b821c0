# Liberty model against the block's own timing

set root [file normalize [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [pwd]}]]
set build [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build"}]]
set views [file normalize [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/final/views"}]]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final/tpe.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build/signoff/tpe/parasitics"}]
set work [file normalize [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build/views_check/model"}]]
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set corners {slow SS typical TT fast FF}

# The model may be optimistic by this much, in ps, at any port: under one
# percent of the 1250 ps clock period. A Liberty pin holds the wire behind a
# port as one capacitance, so the wrapper's driver sees no wire resistance and
# times its edge differently from the block, clock pins included; that
# difference has to stay within the bound too.
set tolerance 10.0

# Interfaces by port name
set interfaces {
  lookup {lookup_req_* lookup_rsp_*}
  prefetch {prefetch_req_* completion_*}
  invalidation {inval_req_* inval_cpl_*}
  apb {apb_*}
}

proc say {text} {
  puts "model: $text"
}

proc read_corner_libraries {tag} {
  set libs [lsort [glob -nocomplain $::build/kit/lib/asap7sc7p5t_*_${tag}_nldm_*.lib]]
  if {[llength $libs] != 15} {
    error "expected 15 $tag cell libraries in $::build/kit/lib, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# Write the timing of every signal port from the clock edge, in ps: for an
# input the latest and earliest arrival that its register accepts, for an
# output the latest and earliest arrival
proc write_port_timing {path} {
  set stream [open $path w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*|scan_out.*)$} $name]} {
      continue
    }
    set direction [get_property $port direction]
    set values {}
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -sort_by_slack]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -sort_by_slack]
      }
      if {[llength $ends] == 0} {
        lappend values - -
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set points [get_property $end points]
      if {$direction eq "input"} {
        set arrival [get_property [lindex $points 0] arrival]
        set limit [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      } else {
        set limit [get_property [lindex $points end] arrival]
      }
      lappend values [format %.1f $limit] [format %.1f $slack]
    }
    puts $stream [join [list $name $direction {*}$values] \t]
  }
  close $stream
}

# Block session: the routed database with sign-off's parasitics of one corner
if {[info exists ::env(MODEL_SIDE)] && $::env(MODEL_SIDE) eq "block"} {
  set corner $::env(MODEL_CORNER)
  set tag [dict get $corners $corner]
  read_corner_libraries $tag
  read_liberty $build/kit/lib/fakeram7_128x64.lib
  read_liberty $build/kit/lib/fakeregfile_32x46.lib
  read_db $database
  set ::clock_tree_built 1
  read_sdc $root/constraints/tpe_func.sdc
  read_spef $parasitics/$tag.spef
  foreach clock {clk pclk} {
    say "$clock mean arrival at $corner [format %.1f [mean_clock_arrival $clock]] ps"
  }
  write_port_timing $::env(MODEL_DATA)
  exit 0
}

# Model session: the Liberty model of one corner around a one-instance
# wrapper, with the budgets of the hand-off SDC counted from the clock edge,
# since the model's arcs hold the insertion delay
if {[info exists ::env(MODEL_SIDE)] && $::env(MODEL_SIDE) eq "model"} {
  set corner $::env(MODEL_CORNER)
  read_corner_libraries [dict get $corners $corner]
  # The late model times max paths, the early model min paths
  read_liberty -max $views/tpe_$corner.lib
  read_liberty -min $views/tpe_${corner}_early.lib
  read_verilog $::env(MODEL_WRAPPER)
  link_design tpe_wrapper
  create_clock -name clk -period 1250 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_clock_uncertainty -setup 35 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]

  # Derate the wrapper as the block's constraints do, but not the model, whose
  # arcs already carry the block's derates
  set stream [open $root/constraints/tpe_func.sdc]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_timing_derate -(early|late) ([\d.]+) -(cell_delay|net_delay)$} $line -> side factor kind]} {
      set_timing_derate -$side -$kind $factor
      say "derate $side $factor on every $kind"
    }
  }
  close $stream
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0 [get_cells u_block]
  }

  # Propagate the clocks, or OpenSTA takes the model's clock tree path out of its arcs
  set_propagated_clock [all_clocks]
  set stream [open $views/tpe_func.sdc]
  set count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
        $line -> kind delay clock side port]} {
      set_${kind}_delay $delay -clock $clock -$side -add_delay [get_ports $port]
      incr count
    }
  }
  close $stream
  say "$count port delays taken from $views/tpe_func.sdc"
  write_port_timing $::env(MODEL_DATA)
  exit 0
}

# Run one session and stop on its failure
proc run_session {side corner} {
  set data $::work/${side}_$corner.tsv
  set log $::work/${side}_$corner.log
  set ::env(MODEL_SIDE) $side
  set ::env(MODEL_CORNER) $corner
  set ::env(MODEL_DATA) $data
  say "timing the $side at $corner, log in $log"
  file delete $data
  set tool [dict get {block openroad model sta} $side]
  if {[catch {exec $tool -exit -no_init -threads $::threads [info script] >& $log}] || ![file exists $data]} {
    say "FAIL: the $side session at $corner failed: [exec tail -3 $log]"
    exit 1
  }
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[string match "model: *" $line]} {
      puts "  $line"
    }
  }
  close $stream
  set table [dict create]
  set stream [open $data]
  foreach line [split [string trim [read $stream]] \n] {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  return $table
}

# Check the inputs
file mkdir $work
foreach {corner tag} $corners {
  foreach path [list $views/tpe_$corner.lib $views/tpe_${corner}_early.lib $parasitics/$tag.spef] {
    if {![file exists $path]} {
      say "FAIL: cannot run, $path is missing"
      exit 1
    }
  }
}
foreach path [list $database $views/tpe.v $views/tpe_func.sdc] {
  if {![file exists $path]} {
    say "FAIL: cannot run, $path is missing"
    exit 1
  }
}

# Write the wrapper from the netlist's port declarations
set stream [open $views/tpe.v]
set names {}
set declarations {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range $name;"
  } elseif {[llength $declarations] > 0 && ![regexp {^\s*(input|output|inout)} $line]} {
    break
  }
}
close $stream
set wrapper $work/tpe_wrapper.v
set stream [open $wrapper w]
puts $stream "module tpe_wrapper ([join $names {, }]);"
puts $stream [join $declarations \n]
puts $stream "  tpe u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
set ::env(MODEL_WRAPPER) $wrapper
say "wrapper of [llength $declarations] port declarations in $wrapper"

# Compare each corner
#
# A difference is model minus block. The model is optimistic where an input
# accepts a later or earlier arrival than the block does, or an output arrives
# earlier at its latest or later at its earliest.
set failures 0
set report [open $work/model.txt w]
puts $report "Liberty model against the routed block, ps from the clock edge at the driver of the clock pin"
puts $report "input: latest and earliest arrival that the registers accept; output: latest and earliest arrival"
puts $report "difference: model - block, as the range over the interface's timed ports"
puts $report "both sides with the block's driving cell, load, uncertainty and derates; the model's arcs carry their own"
foreach {corner tag} $corners {
  set block [run_session block $corner]
  set model [run_session model $corner]
  puts $report ""
  puts $report [format "%-8s %-13s %-7s %5s %-18s %-18s %s" corner interface dir ports "late diff" "early diff" \
    "least setup slack in the block"]
  set optimistic 0.0
  set optimistic_at ""
  set worst [dict create]
  foreach key {{input late} {input early} {output late} {output early}} {
    dict set worst $key {0.0 -}
  }
  dict for {interface patterns} $interfaces {
    foreach direction {input output} {
      set late_diffs {}
      set early_diffs {}
      set least ""
      set earliest ""
      dict for {port values} $block {
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $port]} {
            set matched 1
          }
        }
        lassign $values port_direction late late_slack early early_slack
        if {!$matched || $port_direction ne $direction} {
          continue
        }
        if {![dict exists $model $port]} {
          puts $report "$corner $port: missing from the model"
          incr failures
          continue
        }
        lassign [dict get $model $port] - model_late - model_early -
        if {$late eq "-" && $model_late eq "-"} {
          continue
        }
        if {"-" in [list $late $model_late $early $model_early]} {
          puts $report "$corner $port: timed on one side only (block $late $early, model $model_late $model_early)"
          incr failures
          continue
        }
        set late_diff [expr {$model_late - $late}]
        set early_diff [expr {$model_early - $early}]
        lappend late_diffs $late_diff
        lappend early_diffs $early_diff
        if {$least eq "" || $late_slack < [lindex $least 1]} {
          set least [list $port $late_slack]
        }
        if {$earliest eq "" || $early < [lindex $earliest 1]} {
          set earliest [list $port $early]
        }

        # Keep the worst optimism
        set sign [expr {$direction eq "input" ? 1 : -1}]
        foreach {difference side} [list [expr {$sign * $late_diff}] late [expr {-$sign * $early_diff}] early] {
          if {$difference > $optimistic} {
            set optimistic $difference
            set optimistic_at "$port $side"
          }
          if {$difference > [lindex [dict get $worst [list $direction $side]] 0]} {
            dict set worst [list $direction $side] [list $difference $port]
          }
        }
      }
      if {[llength $late_diffs] == 0} {
        continue
      }
      set line [format "%-8s %-13s %-7s %5d %+7.1f to %+7.1f %+7.1f to %+7.1f %s %.1f" $corner $interface $direction \
        [llength $late_diffs] [tcl::mathfunc::min {*}$late_diffs] [tcl::mathfunc::max {*}$late_diffs] \
        [tcl::mathfunc::min {*}$early_diffs] [tcl::mathfunc::max {*}$early_diffs] {*}$least]
      if {$direction eq "output"} {
        append line [format ", earliest arrival %s %.1f" {*}$earliest]
      }
      puts $report $line
    }
  }
  set summary [format "%s: the model is optimistic by up to %.1f ps (%s)" $corner $optimistic $optimistic_at]
  say $summary
  puts $report $summary
  dict for {key value} $worst {
    set line [format "%s: %s %s optimism %.1f ps (%s)" $corner {*}$key {*}$value]
    say $line
    puts $report $line
  }
  if {$optimistic > $tolerance} {
    incr failures
  }
}
close $report
set stream [open $work/model.txt]
puts [read $stream]
close $stream
if {$failures > 0} {
  say "verdict FAIL, see $work/model.txt"
  exit 1
}
say "verdict PASS, the model is within $tolerance ps of the block at every port, see $work/model.txt"
