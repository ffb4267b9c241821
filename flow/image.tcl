set level $::env(LEVEL)
read_db build/$level/final.odb

# the top's M8 and M9 straps cover the die, so the picture leaves them out
save_image -width 800 -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Layers/M8} false} -display_option {{Layers/M9} false} runs/${level}_routed.png
