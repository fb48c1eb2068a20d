# SCAN FLOPS
# Every flop takes its scan twin, which adds SCD and SCE. The database cannot swap masters with different pins,
# so each flop is made anew under its own name, with its nets, and the old one is removed.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm test_scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# CLOCK GATES
# Synthesis ties the scan enable of the gates it inferred low. It is tied to test_scan_en like the others, so
# that every gate is open during shift.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set gates_tied 0
foreach inst $gates {
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
  incr gates_tied
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

puts "Scan swap: $swapped flops, $gates_tied clock gates tied to test_scan_en"
