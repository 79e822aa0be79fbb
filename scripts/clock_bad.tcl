# Bad clock case: one clock gate behind a buffer chain

source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(CHECK_DB)
set bad_database $::env(BAD_DB)
if {![file exists $database]} {
  stop "database $database is missing"
}
read_views
read_db $database
set block [ord::get_db_block]

# Pick the gate that BAD_GATE names, else the first regional gate by name
set chosen [expr {[info exists ::env(BAD_GATE)] ? $::env(BAD_GATE) : ""}]
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$chosen ne "" && [regexp {^ICG} $master] && [string map {\\ {}} [$inst getName]] eq $chosen} {
    lappend gates $inst
  } elseif {$chosen eq "" && [regexp {^ICG} $master] && ![sram_gate $inst]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  stop "no clock gate in $database"
}
set gate [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] 0]
lassign [$gate getLocation] x y
set pin [sta::db_to_sta_pin [$gate findITerm CLK]]

# Insert six small buffers in front of its clock pin
for {set index 0} {$index < 6} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [microns $x] [microns $y]] \
    -buffer_name bad_clock_delay_$index -net_name bad_clock_delay_$index
}
puts "bad case: [$gate getName] clock pin behind 6 BUFx2 cells"
write_db $bad_database
