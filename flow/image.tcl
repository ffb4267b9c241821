set level $::env(LEVEL)
read_db build/$level/final.odb

save_image -width 400 -display_option {{Instances/Physical/Fill cell} false} runs/${level}_routed.png
