read_db $::env(INPUT_DB)

# Cells, macros and pins. The supply straps would hide the rest.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
