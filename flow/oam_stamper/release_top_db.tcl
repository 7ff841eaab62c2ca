# The release top's routed layout as a database that the sign-off command's reader opens:
# the release DEF read with the cell, SRAM, PLL and release partition LEFs and written again.
# It is the start of the ECO top's [frozen] check, whose final layout is the release DEF itself.
foreach lef $::env(RELEASE_TOP_LEFS) { read_lef $lef }
read_def $::env(RELEASE_TOP_DEF)
set block [ord::get_db_block]
puts "release top: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
write_db $::env(RELEASE_TOP_DB)
