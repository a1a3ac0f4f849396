# ============================================================================
# picture.tcl : layout picture from a DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Instance pins and names are left out, as they only blur at this size.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
