# Scan flip-flop swap

source [file dirname [info script]]/load.tcl
read_db $build/2_3_pins.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flip-flop by its scan twin; its data, clock and reset stay, and SCE joins scan_en
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} {
    continue
  }
  if {[excluded_from_scan $inst]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [$db findMaster [dict get $scan_twins $name]]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped to scan twins, $kept left out of the chains"

save_stage 2_4_scan
