# Views by corner

# Read the ASAP7 LEFs and the Liberty of the given corners (slow, typical or
# fast). Each corner takes the slow list that synthesis used with its process
# tag changed. The SRAM has a typical view only, so it serves every corner and
# the constraints derate it.
proc afc_read_corners {corners} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach lib $::env(AFC_LIBERTY) {
      lappend files [string map [list _SS_ _${tag}_] $lib]
    }
    lappend files $::env(AFC_SRAM_LIBERTY)
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Return the SDC path of a copy of the slice constraints without the port
# drivers, for timing views. A view that knows the clock driver counts it into
# every arc, and the top adds its own drivers.
proc afc_views_sdc {source folder} {
  set input [open $source r]
  set text [read $input]
  close $input
  set kept {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  set path $folder/[file rootname [file tail $source]]_views.sdc
  set output [open $path w]
  puts $output [join $kept "\n"]
  close $output
  return $path
}

# Report the worst setup and hold endpoints of each corner to
# reports/STAGE.corners.rpt.
proc afc_report_corners {results stage corners} {
  set path $results/reports/$stage.corners.rpt
  file delete $path
  foreach corner $corners {
    foreach delay {max min} {
      report_checks -corner $corner -path_delay $delay -format end -group_path_count 20 >> $path
    }
  }
  puts "stage: corner endpoints in $path"
}
