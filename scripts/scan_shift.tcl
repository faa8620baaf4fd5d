set options [dict create -top "" -chains "" -out "" -block_chains "" -threads 3 -models liberty -simulator ""]
set netlists {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {[dict exists $options $word]} {
    dict set options $word [lindex $argv [incr index]]
  } else {
    lappend netlists $word
  }
}
set top [dict get $options -top]
set out_dir [file normalize [dict get $options -out]]
set script_dir [file dirname [file normalize [info script]]]

proc fail {message} {
  puts "FAIL scan_shift $::top: $message"
  exit 1
}

foreach name {-top -chains -out} {
  if {[dict get $options $name] eq ""} {
    fail "option $name is missing"
  }
}
if {[llength $netlists] == 0} {
  fail "usage: scan_shift.tcl -top NAME -chains FILE -out DIR \[-block_chains FILE\] \[-threads N\] \[-models kit|liberty\] \[-simulator COMMAND\] NETLIST..."
}
foreach file [concat $netlists [dict get $options -chains] [dict get $options -block_chains]] {
  if {$file ne "" && ![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $out_dir

# CHAIN LENGTHS
proc read_chains {file} {
  set lengths [dict create]
  set channel [open $file]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^chain (\d+) clock \S+ length (\d+)$} $line -> chain length]} {
      dict set lengths $chain $length
    } elseif {[regexp {^chain (\d+) block (\S+) scan_in\[(\d+)\]$} $line -> chain block block_chain]} {
      dict set lengths $chain [list block $block $block_chain]
    } elseif {![regexp {^  \S+$} $line]} {
      close $channel
      fail "$file line $line_number not understood: $line"
    }
  }
  close $channel
  return $lengths
}

set chains [read_chains [dict get $options -chains]]
set block_lengths {}
if {[dict get $options -block_chains] ne ""} {
  set block_lengths [read_chains [dict get $options -block_chains]]
}
set lengths {}
for {set chain 0} {$chain < [dict size $chains]} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain is not listed"
  }
  set entry [dict get $chains $chain]
  if {[lindex $entry 0] eq "block"} {
    set block_chain [lindex $entry 2]
    if {![dict exists $block_lengths $block_chain]} {
      fail "chain $chain runs through [lindex $entry 1] chain $block_chain, whose length is not known"
    }
    set entry [dict get $block_lengths $block_chain]
  }
  lappend lengths $entry
}

# PORTS OF THE TOP
set ports {}
foreach netlist $netlists {
  set channel [open $netlist]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $top\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports $direction $name
    } elseif {$inside && [regexp {^\s*(wire|assign|endmodule|\w+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $channel
  if {$inside} {
    break
  }
}
if {[llength $ports] == 0} {
  fail "module $top not found in $netlists"
}

set connections {}
foreach {direction name} $ports {
  switch -regexp -- $name {
    {^(core|apb)_clk$} {set value clock}
    {_rst_n$} -
    {^scan_en$} -
    {^test_mode$} {set value "1'b1"}
    {^scan_in$} {set value scan_in}
    {^scan_out$} {set value scan_out}
    default {set value [expr {$direction eq "input" ? "'0" : ""}]}
  }
  lappend connections "    .$name\($value\)"
}
foreach needed {scan_in scan_out scan_en test_mode} {
  if {[lsearch -exact $ports $needed] < 0} {
    fail "$top has no port $needed"
  }
}

set channel [open $out_dir/scan_chains.svh w]
puts $channel "  localparam int CHAINS = [llength $lengths];"
puts $channel "  localparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};"
close $channel
set channel [open $out_dir/scan_dut.svh w]
puts $channel "  $top dut (\n[join $connections ",\n"]\n  );"
close $channel

# CELL MODELS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- [dict get $options -models] {
  kit {
    set cells [list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
  }
  liberty {
    # Verilator does not run the kit's cell models, which are built on
    # primitives, so the cells are rebuilt from the functions in the Liberty.
    # The clock gate has none there and is modelled in scan_clock_gate.v.
    set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $out_dir/cells.v" \
        >& $out_dir/cells.log}]} {
      fail "cell models not written, see $out_dir/cells.log"
    }
    set cells [list $out_dir/cells.v $script_dir/scan_clock_gate.v]
  }
  default {
    fail "cell models [dict get $options -models] unknown, kit or liberty"
  }
}

# SOURCES
set sram $kit/sg13g2_sram/verilog
set channel [open $out_dir/sources.f w]
puts $channel "--top-module scan_shift_tb"
puts $channel "+define+FUNCTIONAL"
puts $channel "+incdir+$out_dir"
foreach file [list $script_dir/scan_shift_tb.sv {*}$cells $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v {*}$netlists] {
  puts $channel [file normalize $file]
}
close $channel

# BUILD AND RUN
# A simulator command given with -simulator builds and runs the testbench
# from the source list in one call. Without one, Verilator runs it two-state
# from random register values.
set simulator [dict get $options -simulator]
if {$simulator ne ""} {
  if {[catch {exec timeout 3600 {*}$simulator -f $out_dir/sources.f > $out_dir/run.log 2>@1}]} {
    fail "simulation did not finish, see $out_dir/run.log"
  }
} else {
  set threads [dict get $options -threads]
  if {[catch {exec timeout 3600 verilator --binary --timing -j $threads \
      --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --Mdir $out_dir/obj -o scan_shift -f $out_dir/sources.f >& $out_dir/build.log}]} {
    fail "simulation not built, see $out_dir/build.log"
  }
  if {[catch {exec timeout 1800 $out_dir/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+7 \
      > $out_dir/run.log 2>@1}]} {
    fail "simulation did not finish, see $out_dir/run.log"
  }
}

# VERDICT
set channel [open $out_dir/run.log]
set text [read $channel]
close $channel
if {![string match "*shift done*" $text]} {
  fail "simulation ended early, see $out_dir/run.log"
}
set broken {}
set checked 0
foreach {line chain length mismatches} [regexp -all -inline -line {^chain (\d+) length (\d+) mismatches (\d+) of \d+$} $text] {
  incr checked
  if {$mismatches > 0} {
    lappend broken "chain $chain ($length flops, $mismatches bits wrong)"
  }
}
if {$checked != [llength $lengths]} {
  fail "$checked of [llength $lengths] chains reported, see $out_dir/run.log"
}
set flops [tcl::mathop::+ {*}$lengths]
if {[llength $broken] > 0} {
  fail "[join $broken {, }]"
}
puts "PASS scan_shift $top: $checked chains, $flops flops, each passes 256 bits in exactly its length"
