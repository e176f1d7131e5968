read_db $::env(PNR_IN)

save_image \
  -width 1200 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(PNR_IMAGE)
