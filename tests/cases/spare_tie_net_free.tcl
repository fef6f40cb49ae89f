# Spare tie net left open to repair

read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]

# Lift dont_touch from one group's tie net
set net [$block findNet spare_g03_tie_lo]
$net setDoNotTouch 0
puts "Damaged: net [$net getName] is no longer dont_touch ([llength [$net getITerms]] pins)"
write_db $::env(SPARE_CASE_OUT)
