read_db $::env(INPUT_DB)

# Cells and macros. Supply straps and signal wires would hide the macros at the picture's size.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} \
  $::env(IMAGE)
