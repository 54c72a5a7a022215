# --------------------------------------------------------------------------------------------------
# place_image.tcl: picture of the placed top
# --------------------------------------------------------------------------------------------------

# Cells, macros and blockages (the keep-out and the centre's reserved area); nets hidden. The
# clock-tree buffers show in their own colour.
set db_file  $::env(IMAGE_DB)
set out_file $::env(IMAGE_OUT)

read_db $db_file

save_image -width 900 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Instances/Macro} true} \
  -display_option {{Misc/Instances/Blockages} true} \
  $out_file
