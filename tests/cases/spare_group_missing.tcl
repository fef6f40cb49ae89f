# Spare group 11 removed

read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]

# Lift dont_touch from the group and its tie nets
# The database refuses to disconnect a pin of a dont_touch cell or net.
set cells [lmap inst [$block getInsts] { if {![string match spare_g11_* [$inst getName]]} continue; set inst }]
set nets [lmap name {spare_g11_tie_lo spare_g11_tie_hi} { set net [$block findNet $name]; if {$net eq "NULL"} continue; set net }]
foreach item [concat $cells $nets] {
  $item setDoNotTouch 0
}

# Delete every cell of the group, then its tie nets
foreach inst $cells {
  odb::dbInst_destroy $inst
}
set names [lmap net $nets { $net getName }]
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "Damaged: deleted [llength $cells] cells of group spare_g11 and net [join $names {, }]"
write_db $::env(SPARE_CASE_OUT)
