# CONSTANT NETS
# Buffers and inverters behind a tie cell carry a constant, so the flow's
# timer gives their nets no slew and repair never sizes them, while
# sign-off's electrical check reads the slew of every driver. A buffer on
# such a net serves nothing: each load behind one gets a tie cell of its
# own beside it, and the buffers and inverters go.
proc tie_constant_loads {prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master(1) [$db findMaster sg13g2_tiehi]
  set tie_pin(1) L_HI
  set tie_master(0) [$db findMaster sg13g2_tielo]
  set tie_pin(0) L_LO
  set chain_cells {}
  set loads {}
  set kept 0
  foreach tie [$block getInsts] {
    set master_name [[$tie getMaster] getName]
    if {$master_name ni {sg13g2_tiehi sg13g2_tielo} || [$tie isDoNotTouch]} {
      continue
    }
    set value [expr {$master_name eq "sg13g2_tiehi"}]
    set output [$tie findITerm $tie_pin($value)]
    set queue [list [list [$output getNet] $value 0]]
    set tree_cells {}
    set tree_loads {}
    set to_port 0
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net level depth
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set to_port 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} $name -> kind]} {
          lappend tree_cells $inst
          set next [expr {$kind eq "inv" ? !$level : $level}]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend queue [list [$out getNet] $next [expr {$depth + 1}]]
            }
          }
        } elseif {$depth > 0} {
          lappend tree_loads [list $iterm $level]
        }
      }
    }
    # A constant that reaches a port keeps its buffers.
    if {$to_port} {
      incr kept
    } else {
      lappend chain_cells {*}$tree_cells
      lappend loads {*}$tree_loads
    }
  }

  # A new tie beside each load, on a net of its own.
  set index 0
  foreach entry $loads {
    lassign $entry iterm level
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set tie [odb::dbInst_create $block $tie_master($level) "${prefix}_tie_$index"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    $iterm disconnect
    $iterm connect $net
    [$tie findITerm $tie_pin($level)] connect $net
    incr index
  }

  # The chains, and the nets that they leave without a load.
  set removed 0
  foreach inst [lsort -unique $chain_cells] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && ![$tie isDoNotTouch]} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1)} {
          set net [$iterm getNet]
          odb::dbInst_destroy $tie
          if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
          }
          break
        }
      }
    }
  }
  puts "constant nets: [llength $loads] loads behind buffers tied on their own, $removed buffers and inverters removed, $kept tie cells reaching a port left as they are"
}

# The functional constraints hold scan_en and test_mode at 0, so the timer
# reads their nets as constant and gives them a slew far below the one that
# sign-off reads (0.46 against 1.56 ns on the top's test_mode net in run
# R34). Repair reads them as switching, and the case analysis is set back.
# The repair is repair_design or a procedure that calls it.
proc repair_design_switching {ports {repair repair_design}} {
  set pins [get_ports $ports]
  unset_case_analysis $pins
  $repair
  set_case_analysis 0 $pins
}
