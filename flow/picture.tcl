foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(PNR_DEF)

# cells, macros, blockages and pins; the supply wires would hide the rest
set options {
  {Nets/Power false} {Nets/Ground false}
  {Layers/M8 false} {Layers/M9 false}
  {Misc/Instances/Names false}
}
save_image -width 1000 {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PNR_IMAGE)
