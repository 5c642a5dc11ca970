read_db $::env(INPUT_DB)

# Macros, pins and placement density. At this size single cells are not drawn, and the supply
# straps would hide the rest.
save_image -resolution 0.3 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(IMAGE)
