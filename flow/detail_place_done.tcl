# improve_placement may take engine cells back into the square
source $::env(BWE_FLOW)/keepout.tcl
bwe_keep_engines_clear
