# Two faults on the lock filter ECO's top, on gates that its list names: one
# left out of the list while it stays at work, and one whose output is cut
# from its load.
set block [ord::get_db_block]
set gates [lsearch -all -inline -not -regexp $used {_flop\d+$}]

# USED SPARE NOT LISTED
set used [lsearch -all -inline -not -exact $used [lindex $gates 0]]

# LISTED SPARE WITH ITS OUTPUT OPEN
set gate [$block findInst [lindex $gates end]]
$gate setDoNotTouch 0
foreach iterm [$gate getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
