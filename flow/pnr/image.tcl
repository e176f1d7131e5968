read_db $::env(PNR_IN)

# rails and the top's dense M7 straps would hide the cells and signal wires
save_image \
  -width 1200 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNR_IMAGE)
