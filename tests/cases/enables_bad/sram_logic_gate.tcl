# Gate enable case: an AND gate between the enable register and the ENA pin of one SRAM clock gate

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set database $::env(CHECK_DB)
set gate_name u_sram_gate_obuf0_rclk.u_icg
if {![file exists $database]} {
  stop "database $database is missing"
}
read_views
read_db $database
set block [ord::get_db_block]

# Find the gate by its plain name
set gate NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $gate_name} {
    set gate $inst
  }
}
if {$gate eq "NULL"} {
  stop "no gate $gate_name in $database"
}

# Feed the enable net into both inputs of an AND gate that drives ENA
set enable [$gate findITerm ENA]
set net [$enable getNet]
set logic [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] bad_enable_and]
set output [odb::dbNet_create $block bad_enable_and_y]
$enable disconnect
$enable connect $output
[$logic findITerm A] connect $net
[$logic findITerm B] connect $net
[$logic findITerm Y] connect $output
lassign [$gate getLocation] x y
$logic setLocation $x $y
$logic setPlacementStatus PLACED
puts "bad case: $gate_name ENA behind bad_enable_and (AND2x2_ASAP7_75t_R) on [$net getName]"

write_db $::env(BAD_DB)
write_def $::env(BAD_DEF)
