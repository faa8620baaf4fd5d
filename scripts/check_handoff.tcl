set level $::env(FLOW_LEVEL)
set mode $::env(CHECK_MODE)
set handoff [file normalize $::env(HANDOFF_ROOT)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set slice_master link_slice
set corners {slow fast}

# KIT VIEWS
set lef_files [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$sram_master.lef]
set lib_files(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set lib_files(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

proc fail {message} {
  puts "FAIL handoff $::level $::mode: $message"
  exit 1
}

# Signal pins of a LEF macro against the pins of its Liberty cell.
proc compare_pins {master_name lib_file} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no LEF macro $master_name"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set lib_pins [lmap {whole name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} $text] {set name}]
  set lef_only {}
  foreach pin $lef_pins {
    if {$pin ni $lib_pins} {
      lappend lef_only $pin
    }
  }
  set lib_only {}
  foreach pin $lib_pins {
    if {$pin ni $lef_pins} {
      lappend lib_only $pin
    }
  }
  if {[llength $lef_only] > 0 || [llength $lib_only] > 0} {
    fail "$master_name: pins only in the LEF: [join [lrange $lef_only 0 9]],\
      only in [file tail $lib_file]: [join [lrange $lib_only 0 9]]"
  }
  return [llength $lef_pins]
}

# VIEWS OF BOTH LEVELS
# Each level's LEF abstract against its Liberty at both corners.
if {$mode eq "views"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  set summary {}
  foreach name [list $slice_master $level] {
    read_lef $handoff/$name/$name.lef
    foreach corner $corners {
      set count [compare_pins $name $handoff/$name/${name}_$corner.lib]
    }
    lappend summary "$name $count pins"
  }
  puts "PASS handoff views: [join $summary {, }], LEF and Liberty agree at $corners"
  return
}

# NETLIST
# The top links the slice as a macro from its hand-off LEF and Liberty.
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$handoff/$level/$level.v"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$handoff/$level/$level.$mode.sdc"}]
if {$level ne $slice_master} {
  lappend lef_files $handoff/$slice_master/$slice_master.lef
  foreach corner $corners {
    lappend lib_files($corner) $handoff/$slice_master/${slice_master}_$corner.lib
  }
}
foreach lef $lef_files {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $netlist
link_design $level

# Every cell of the netlist must have a Liberty cell at each corner.
proc library_name {lib_file} {
  set channel [open $lib_file]
  set head [read $channel 4096]
  close $channel
  if {![regexp {library\s*\(\s*"?([^")\s]+)} $head whole name]} {
    fail "no library name in $lib_file"
  }
  return $name
}

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach corner $corners {
  set libraries [lmap lib $lib_files($corner) {library_name $lib}]
  set unresolved {}
  foreach name [dict keys $masters] {
    set found 0
    foreach library $libraries {
      if {[llength [get_lib_cells -quiet $library/$name]] > 0} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend unresolved $name
    }
  }
  if {[llength $unresolved] > 0} {
    fail "cells without a $corner timing view: [join [lsort $unresolved]]"
  }
}
set slices [expr {[dict exists $masters $slice_master] ? [dict get $masters $slice_master] : 0}]

# CONSTRAINTS
read_sdc $sdc_file
puts [format "PASS handoff %s %s: %s, %d instances of %d cells linked (%d slices), %s read" \
  $level $mode [file tail $netlist] [tcl::mathop::+ {*}[dict values $masters]] [dict size $masters] $slices \
  [file tail $sdc_file]]
