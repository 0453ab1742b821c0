# Bacolod-TPE shared stage procedures

set root $::env(ROOT)
set build $::env(BUILD)
set kit $::env(FLOW_HOME)/platforms/asap7
set top tpe
set macro_masters {fakeram7_128x64 fakeregfile_32x46}

# Read the technology, the cells of the three Vt and the macros
proc read_physical {} {
  global kit macro_masters
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
  }
}

# Read Liberty at SS for setup and, when asked, at FF for hold; the macros have one typical view for both
proc read_timing {{corners slow}} {
  global kit macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$name
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $kit/lib/NLDM/$master.lib
    }
  }
}

# Set layer and wire parasitics for estimates
proc set_parasitics {} {
  global kit
  source $kit/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance, which the kit's settings leave at zero
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Read the functional or shift constraints
proc read_constraints {{mode func}} {
  global root
  read_sdc $root/constraints/tpe_$mode.sdc
}

# Open the checkpoint of an earlier stage with its libraries
proc load_checkpoint {stage {corners slow}} {
  global build top
  read_timing $corners
  read_db $build/$stage/$top.odb
  set_parasitics
  puts "load: $build/$stage/$top.odb"
}

# Write this stage's checkpoint
proc write_checkpoint {stage} {
  global build top
  file mkdir $build/$stage
  write_db $build/$stage/$top.odb
  puts "write: $build/$stage/$top.odb"
}

# Source the manufacturability rules and check that the procedures a stage needs are there
proc require_rules {procedures} {
  global root
  set path $root/flow/rules.tcl
  if {![file exists $path]} {
    error "flow/rules.tcl is missing; this stage needs [join $procedures {, }] from it"
  }
  uplevel #0 [list source $path]
  foreach name $procedures {
    if {[info procs $name] eq ""} {
      error "flow/rules.tcl defines no procedure $name, which this stage needs"
    }
  }
}

# Snap a length in microns down to a grid in microns
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Run a script in a fresh session with the given flow files and variables and
# every procedure named after the stage, and echo its progress
proc run_session {stage name files variables body} {
  global out root
  set script $out/$name.tcl
  set stream [open $script w]
  puts $stream [list source $root/flow/common.tcl]
  foreach file $files {
    puts $stream [list source $root/flow/$file]
  }
  foreach variable $variables {
    puts $stream [list set $variable [set ::$variable]]
  }
  foreach procedure [info procs ${stage}_*] {
    if {$procedure ne "${stage}_session"} {
      puts $stream [list proc $procedure [info args $procedure] [info body $procedure]]
    }
  }
  puts $stream $body
  close $stream
  set log $out/$name.log
  puts "$stage: running $name, log in $log"
  set code [catch {exec openroad -exit -no_init -threads $::env(THREADS) $script >& $log}]
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp [format {^(%s:|rules:|Error|\[ERROR)} $stage] $line]} {
      puts "  $line"
    }
  }
  close $stream
  if {$code} {
    error "$stage: $name failed"
  }
}
