# Vt mix and standard-cell leakage at TT

set odb_file $::env(DRU_ODB)
set slvt_max [expr {[info exists ::env(DRU_SLVT_MAX)] ? $::env(DRU_SLVT_MAX) : 25.0}]
set rvt_min [expr {[info exists ::env(DRU_RVT_MIN)] ? $::env(DRU_RVT_MIN) : 0.0}]
puts "reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Count logic cells by threshold voltage
source [file join [file dirname [info script]] .. flow lib vt.tcl]
array set count {L 0 SL 0 R 0}
set total 0
set spares 0
set unknown {}
set masters {}
foreach inst [$block getInsts] {
  set vt [dru::cell_vt $inst]
  if {$vt eq ""} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
  set name [[$inst getMaster] getName]
  if {$vt eq "?"} {
    lappend unknown $name
    continue
  }
  dict set masters $name 1
  incr count($vt)
  incr total
}
if {[llength $unknown] > 0 || $total == 0} {
  puts "FAIL cells of no known Vt: [lsort -unique $unknown]"
  exit 1
}
foreach vt {SL L R} {
  set share($vt) [expr {100.0 * $count($vt) / $total}]
  puts [format "vt %-3s %6d cells %5.1f%%" $vt $count($vt) $share($vt)]
}
puts "counted cells: $total, of which $spares are spare and tie cells (spare_*)"


# Leakage at TT, 0.7 V, 25 C, standard cells only
set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach file [glob $directory/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_TT_nldm_{211120,220122,220123}.lib*] {
    read_liberty $file
  }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $directory/$macro.lib
}

# Every counted cell needs its TT view, or its leakage would be left out
set unlinked {}
foreach name [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unlinked $name
  }
}
if {[llength $unlinked] > 0} {
  puts "FAIL cells without a TT view: [lsort $unlinked]"
  exit 1
}

# design_power gives total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  puts "FAIL unexpected power report: $power"
  exit 1
}
set leakage_uw [expr {1e6 * ([lindex $power 6] + [lindex $power 10] + [lindex $power 14])}]
set macro_uw [expr {1e6 * [lindex $power 18]}]
puts [format "standard-cell leakage at TT: %.2f uW (macros, typical view: %.2f uW)" $leakage_uw $macro_uw]

# Judge the mix
set failed 0
if {$share(SL) > $slvt_max} {
  puts [format "FAIL SLVT %.1f%% is over %.1f%%" $share(SL) $slvt_max]
  set failed 1
}
if {$share(R) < $rvt_min} {
  puts [format "FAIL RVT %.1f%% is under %.1f%%" $share(R) $rvt_min]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "PASS Vt mix: SLVT %.1f%% at most %.1f%%, RVT %.1f%% at least %.1f%%" $share(SL) $slvt_max $share(R) $rvt_min]
