set end_strip_width 10.0
set slice_channel 30.0
set spine_height 40.0
set slice_halo 5.0
set signal_layers Metal1-Metal6
