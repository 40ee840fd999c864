# Layout picture from a DEF

source $::env(LAYOUT_TECH)
foreach lef $tech(lef) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid covers the whole die and would hide the cells, so it is left out.
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
