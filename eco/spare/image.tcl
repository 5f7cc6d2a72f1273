foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MFP_IMAGE_DEF)

# spares in the highlight colour, fill and supply mesh hidden
select -type Inst -name spare_* -highlight 0
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Instances/Physical/Fill cell false} \
  $::env(MFP_IMAGE)
