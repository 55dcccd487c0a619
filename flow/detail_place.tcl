source $::env(BWE_FLOW)/keepout.tcl

set block [ord::get_db_block]
set moved [bwe_keepout_move $block [bwe_engine_cone $block]]
puts "keep-out: [llength $moved] engine cells moved out of the square before legalizing"
