source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $slice_lef
read_def $build/place.def

# placement picture
# Metal layers are left out so that the cells in the spine and the end strips
# stay visible beside the slice outlines.
save_image -resolution 2.5 -display_option {Layers/* false} -display_option {Nets/* false} \
  [file normalize runs/$::top_name-place.png]
