foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MFP_IMAGE_DEF)

# the supply mesh would hide the cells
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(MFP_IMAGE)
