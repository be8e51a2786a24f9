# the middle flop of chain 3 loses its scan input
set found {}
set inside 0
set stream [open $chain_list]
while {[gets $stream line] >= 0} {
  if {[string match "chain *" $line]} {
    set inside [expr {[lindex $line 1] == 3}]
  } elseif {$inside} {
    lappend found [string trim $line]
  }
}
close $stream

set name [lindex $found [expr {[llength $found] / 2}]]
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
  error "no instance $name"
}
[$inst findITerm SCD] disconnect
puts "cut chain 3 at $name"
