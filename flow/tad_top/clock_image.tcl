# --------------------------------------------------------------------------------------------------
# clock_image.tcl: picture of the top's routed clock nets
# --------------------------------------------------------------------------------------------------

# Clock wiring on every layer, the clock buffers, the macros and the blockages (the keep-out and
# the centre's reserved area); signal and supply wiring and the other cells are hidden.
set db_file  $::env(IMAGE_DB)
set out_file $::env(IMAGE_OUT)

read_db $db_file

save_image -width 900 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Clock} true} \
  -display_option {{Instances/StdCells/Clock tree/*} true} \
  -display_option {{Instances/StdCells/Sequential} false} \
  -display_option {{Instances/Macro} true} \
  -display_option {{Misc/Instances/Blockages} true} \
  $out_file
