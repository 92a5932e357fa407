# Bad input for the reset tree report, the core tree with its first leaf buffer split into two buffers in series

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# The tree is dont_touch, which the database enforces on connections, so it is lifted for the edit.
set leaf [$block findInst reset_core_3_000]
set input [$leaf findITerm A]
set parent [$input getNet]
$leaf setDoNotTouch 0
$parent setDoNotTouch 0

set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] reset_core_3_000_extra]
set between [odb::dbNet_create $block reset_core_3_000_extra_out]
$input disconnect
[$extra findITerm A] connect $parent
[$extra findITerm X] connect $between
$input connect $between
$extra setLocation {*}[$leaf getLocation]
$extra setPlacementStatus PLACED
write_db $::env(CHAINED_DB)
